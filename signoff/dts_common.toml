# DTS sign-off settings of the base and its revisions

# Modes
[[mode]]
name = "func"
sdc = ["constraints/dts_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dts_shift.sdc"]

# Macros
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/sram_models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/sram_models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/sram_models/fakeram_256x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained on the placed database; functional mode holds scan_en and scan_mode low"

# Structure
[[allow]]
what = "unread_input"
names = ["cmd_data[4]", "cmd_data[5]", "cmd_data[6]", "cmd_data[7]"]
reason = "cmd_data[7:4] lie between the opcode and the id field and are reserved in every command format, so the command unit never reads them"

# Crossings
# The reset entries stand for func alone, because scan_mode takes both resets
# straight from their pins. Shift mode only shifts the chains, and sign-off
# searches it for no crossing, so it has no entry.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.u_sync.first_stage"]
modes = ["func"]
reason = "the asynchronous core reset pin meets only the two-flop synchronizer of clk, whose output resets every core flop synchronously"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.u_sync.first_stage"]
modes = ["func"]
reason = "the asynchronous ring reset pin meets only the two-flop synchronizer of ring_clk, whose output resets every ring flop synchronously"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_quanta_handshake.request", "u_ring.u_quanta_handshake.acknowledge", "u_ring.u_inject_handshake.request", "u_ring.u_inject_handshake.acknowledge", "u_ring.u_counters_handshake.request", "u_ring.u_counters_handshake.acknowledge"]
reason = "request and acknowledge of the three handshakes between clk and ring_clk, each a level into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_core.core_ready"]
reason = "the core-ready level crosses to ring_clk through a two-flop synchronizer, and the ring resends both quanta when it rises"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_registers.quanta_held"]
to = ["u_ring.u_core.quantum_0", "u_ring.u_core.quantum_1"]
reason = "the quanta word is held stable while its request is high, and the core loads it only on the rising edge of the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_registers.inject_held"]
to = ["u_ring.u_core.inject_first", "u_ring.u_core.inject_second", "u_ring.u_core.inject_double"]
reason = "the injection word is held stable while its request is high, and the core loads it only on the rising edge of the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_core.counters_held"]
to = ["u_ring.u_registers.counters"]
reason = "the counter snapshot is held stable while its request is high, and the ring registers load it only on the rising edge of the synchronized request"

# Power
# Until the chip's bump map is known, the feed points stand for a bump array:
# each rail has a bump every 43.2 um across and every 47 um up the block,
# the two rails 18.4 um apart. A bump feeds the M9 strap of its rail under
# it at three points 6 um apart, along its 16 um pad. The points below are
# generated from the power database by scripts/bump_sources.py and must
# follow the grid.
[power]
workload = "test=workload"
from_ns = "payload_rate_pct_start_ns"
to_ns = "payload_rate_pct_end_ns"
sources.VDD = [
  ["M9", 9.90, 18.0], ["M9", 9.90, 24.0], ["M9", 9.90, 30.0],
  ["M9", 9.90, 65.0], ["M9", 9.90, 71.0], ["M9", 9.90, 77.0],
  ["M9", 9.90, 112.0], ["M9", 9.90, 118.0], ["M9", 9.90, 124.0],
  ["M9", 9.90, 159.0], ["M9", 9.90, 165.0], ["M9", 9.90, 171.0],
  ["M9", 9.90, 206.0], ["M9", 9.90, 212.0], ["M9", 9.90, 218.0],
  ["M9", 53.10, 18.0], ["M9", 53.10, 24.0], ["M9", 53.10, 30.0],
  ["M9", 53.10, 65.0], ["M9", 53.10, 71.0], ["M9", 53.10, 77.0],
  ["M9", 53.10, 112.0], ["M9", 53.10, 118.0], ["M9", 53.10, 124.0],
  ["M9", 53.10, 159.0], ["M9", 53.10, 165.0], ["M9", 53.10, 171.0],
  ["M9", 53.10, 206.0], ["M9", 53.10, 212.0], ["M9", 53.10, 218.0],
  ["M9", 96.30, 18.0], ["M9", 96.30, 24.0], ["M9", 96.30, 30.0],
  ["M9", 96.30, 65.0], ["M9", 96.30, 71.0], ["M9", 96.30, 77.0],
  ["M9", 96.30, 112.0], ["M9", 96.30, 118.0], ["M9", 96.30, 124.0],
  ["M9", 96.30, 159.0], ["M9", 96.30, 165.0], ["M9", 96.30, 171.0],
  ["M9", 96.30, 206.0], ["M9", 96.30, 212.0], ["M9", 96.30, 218.0],
  ["M9", 139.50, 18.0], ["M9", 139.50, 24.0], ["M9", 139.50, 30.0],
  ["M9", 139.50, 65.0], ["M9", 139.50, 71.0], ["M9", 139.50, 77.0],
  ["M9", 139.50, 112.0], ["M9", 139.50, 118.0], ["M9", 139.50, 124.0],
  ["M9", 139.50, 159.0], ["M9", 139.50, 165.0], ["M9", 139.50, 171.0],
  ["M9", 139.50, 206.0], ["M9", 139.50, 212.0], ["M9", 139.50, 218.0],
  ["M9", 182.70, 18.0], ["M9", 182.70, 24.0], ["M9", 182.70, 30.0],
  ["M9", 182.70, 65.0], ["M9", 182.70, 71.0], ["M9", 182.70, 77.0],
  ["M9", 182.70, 112.0], ["M9", 182.70, 118.0], ["M9", 182.70, 124.0],
  ["M9", 182.70, 159.0], ["M9", 182.70, 165.0], ["M9", 182.70, 171.0],
  ["M9", 182.70, 206.0], ["M9", 182.70, 212.0], ["M9", 182.70, 218.0],
  ["M9", 225.90, 18.0], ["M9", 225.90, 24.0], ["M9", 225.90, 30.0],
  ["M9", 225.90, 65.0], ["M9", 225.90, 71.0], ["M9", 225.90, 77.0],
  ["M9", 225.90, 112.0], ["M9", 225.90, 118.0], ["M9", 225.90, 124.0],
  ["M9", 225.90, 159.0], ["M9", 225.90, 165.0], ["M9", 225.90, 171.0],
  ["M9", 225.90, 206.0], ["M9", 225.90, 212.0], ["M9", 225.90, 218.0],
  ["M9", 269.10, 18.0], ["M9", 269.10, 24.0], ["M9", 269.10, 30.0],
  ["M9", 269.10, 65.0], ["M9", 269.10, 71.0], ["M9", 269.10, 77.0],
  ["M9", 269.10, 112.0], ["M9", 269.10, 118.0], ["M9", 269.10, 124.0],
  ["M9", 269.10, 159.0], ["M9", 269.10, 165.0], ["M9", 269.10, 171.0],
  ["M9", 269.10, 206.0], ["M9", 269.10, 212.0], ["M9", 269.10, 218.0],
  ["M9", 312.30, 18.0], ["M9", 312.30, 24.0], ["M9", 312.30, 30.0],
  ["M9", 312.30, 65.0], ["M9", 312.30, 71.0], ["M9", 312.30, 77.0],
  ["M9", 312.30, 112.0], ["M9", 312.30, 118.0], ["M9", 312.30, 124.0],
  ["M9", 312.30, 159.0], ["M9", 312.30, 165.0], ["M9", 312.30, 171.0],
  ["M9", 312.30, 206.0], ["M9", 312.30, 212.0], ["M9", 312.30, 218.0],
  ["M9", 355.50, 18.0], ["M9", 355.50, 24.0], ["M9", 355.50, 30.0],
  ["M9", 355.50, 65.0], ["M9", 355.50, 71.0], ["M9", 355.50, 77.0],
  ["M9", 355.50, 112.0], ["M9", 355.50, 118.0], ["M9", 355.50, 124.0],
  ["M9", 355.50, 159.0], ["M9", 355.50, 165.0], ["M9", 355.50, 171.0],
  ["M9", 355.50, 206.0], ["M9", 355.50, 212.0], ["M9", 355.50, 218.0],
]
sources.VSS = [
  ["M9", 28.30, 18.0], ["M9", 28.30, 24.0], ["M9", 28.30, 30.0],
  ["M9", 28.30, 65.0], ["M9", 28.30, 71.0], ["M9", 28.30, 77.0],
  ["M9", 28.30, 112.0], ["M9", 28.30, 118.0], ["M9", 28.30, 124.0],
  ["M9", 28.30, 159.0], ["M9", 28.30, 165.0], ["M9", 28.30, 171.0],
  ["M9", 28.30, 206.0], ["M9", 28.30, 212.0], ["M9", 28.30, 218.0],
  ["M9", 71.50, 18.0], ["M9", 71.50, 24.0], ["M9", 71.50, 30.0],
  ["M9", 71.50, 65.0], ["M9", 71.50, 71.0], ["M9", 71.50, 77.0],
  ["M9", 71.50, 112.0], ["M9", 71.50, 118.0], ["M9", 71.50, 124.0],
  ["M9", 71.50, 159.0], ["M9", 71.50, 165.0], ["M9", 71.50, 171.0],
  ["M9", 71.50, 206.0], ["M9", 71.50, 212.0], ["M9", 71.50, 218.0],
  ["M9", 114.70, 18.0], ["M9", 114.70, 24.0], ["M9", 114.70, 30.0],
  ["M9", 114.70, 65.0], ["M9", 114.70, 71.0], ["M9", 114.70, 77.0],
  ["M9", 114.70, 112.0], ["M9", 114.70, 118.0], ["M9", 114.70, 124.0],
  ["M9", 114.70, 159.0], ["M9", 114.70, 165.0], ["M9", 114.70, 171.0],
  ["M9", 114.70, 206.0], ["M9", 114.70, 212.0], ["M9", 114.70, 218.0],
  ["M9", 157.90, 18.0], ["M9", 157.90, 24.0], ["M9", 157.90, 30.0],
  ["M9", 157.90, 65.0], ["M9", 157.90, 71.0], ["M9", 157.90, 77.0],
  ["M9", 157.90, 112.0], ["M9", 157.90, 118.0], ["M9", 157.90, 124.0],
  ["M9", 157.90, 159.0], ["M9", 157.90, 165.0], ["M9", 157.90, 171.0],
  ["M9", 157.90, 206.0], ["M9", 157.90, 212.0], ["M9", 157.90, 218.0],
  ["M9", 201.10, 18.0], ["M9", 201.10, 24.0], ["M9", 201.10, 30.0],
  ["M9", 201.10, 65.0], ["M9", 201.10, 71.0], ["M9", 201.10, 77.0],
  ["M9", 201.10, 112.0], ["M9", 201.10, 118.0], ["M9", 201.10, 124.0],
  ["M9", 201.10, 159.0], ["M9", 201.10, 165.0], ["M9", 201.10, 171.0],
  ["M9", 201.10, 206.0], ["M9", 201.10, 212.0], ["M9", 201.10, 218.0],
  ["M9", 244.30, 18.0], ["M9", 244.30, 24.0], ["M9", 244.30, 30.0],
  ["M9", 244.30, 65.0], ["M9", 244.30, 71.0], ["M9", 244.30, 77.0],
  ["M9", 244.30, 112.0], ["M9", 244.30, 118.0], ["M9", 244.30, 124.0],
  ["M9", 244.30, 159.0], ["M9", 244.30, 165.0], ["M9", 244.30, 171.0],
  ["M9", 244.30, 206.0], ["M9", 244.30, 212.0], ["M9", 244.30, 218.0],
  ["M9", 287.50, 18.0], ["M9", 287.50, 24.0], ["M9", 287.50, 30.0],
  ["M9", 287.50, 65.0], ["M9", 287.50, 71.0], ["M9", 287.50, 77.0],
  ["M9", 287.50, 112.0], ["M9", 287.50, 118.0], ["M9", 287.50, 124.0],
  ["M9", 287.50, 159.0], ["M9", 287.50, 165.0], ["M9", 287.50, 171.0],
  ["M9", 287.50, 206.0], ["M9", 287.50, 212.0], ["M9", 287.50, 218.0],
  ["M9", 330.70, 18.0], ["M9", 330.70, 24.0], ["M9", 330.70, 30.0],
  ["M9", 330.70, 65.0], ["M9", 330.70, 71.0], ["M9", 330.70, 77.0],
  ["M9", 330.70, 112.0], ["M9", 330.70, 118.0], ["M9", 330.70, 124.0],
  ["M9", 330.70, 159.0], ["M9", 330.70, 165.0], ["M9", 330.70, 171.0],
  ["M9", 330.70, 206.0], ["M9", 330.70, 212.0], ["M9", 330.70, 218.0],
]
