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
# a square grid of 32.4 um, 12 columns by 7 rows centred on the die, with
# the rails alternating along every row and column, 42 bumps on each rail.
# A bump feeds the M9 strap of its rail under it at three points 6 um apart,
# along its 16 um pad. The points below are generated from the power
# database by scripts/bump_sources.py and must follow the grid.
[power]
workload = "test=workload"
from_ns = "payload_rate_pct_start_ns"
to_ns = "payload_rate_pct_end_ns"
sources.VDD = [
  ["M9", 9.90, 15.06], ["M9", 9.90, 21.06], ["M9", 9.90, 27.06],
  ["M9", 74.70, 15.06], ["M9", 74.70, 21.06], ["M9", 74.70, 27.06],
  ["M9", 139.50, 15.06], ["M9", 139.50, 21.06], ["M9", 139.50, 27.06],
  ["M9", 204.30, 15.06], ["M9", 204.30, 21.06], ["M9", 204.30, 27.06],
  ["M9", 269.10, 15.06], ["M9", 269.10, 21.06], ["M9", 269.10, 27.06],
  ["M9", 333.90, 15.06], ["M9", 333.90, 21.06], ["M9", 333.90, 27.06],
  ["M9", 42.30, 47.46], ["M9", 42.30, 53.46], ["M9", 42.30, 59.46],
  ["M9", 107.10, 47.46], ["M9", 107.10, 53.46], ["M9", 107.10, 59.46],
  ["M9", 171.90, 47.46], ["M9", 171.90, 53.46], ["M9", 171.90, 59.46],
  ["M9", 236.70, 47.46], ["M9", 236.70, 53.46], ["M9", 236.70, 59.46],
  ["M9", 301.50, 47.46], ["M9", 301.50, 53.46], ["M9", 301.50, 59.46],
  ["M9", 366.30, 47.46], ["M9", 366.30, 53.46], ["M9", 366.30, 59.46],
  ["M9", 9.90, 79.86], ["M9", 9.90, 85.86], ["M9", 9.90, 91.86],
  ["M9", 74.70, 79.86], ["M9", 74.70, 85.86], ["M9", 74.70, 91.86],
  ["M9", 139.50, 79.86], ["M9", 139.50, 85.86], ["M9", 139.50, 91.86],
  ["M9", 204.30, 79.86], ["M9", 204.30, 85.86], ["M9", 204.30, 91.86],
  ["M9", 269.10, 79.86], ["M9", 269.10, 85.86], ["M9", 269.10, 91.86],
  ["M9", 333.90, 79.86], ["M9", 333.90, 85.86], ["M9", 333.90, 91.86],
  ["M9", 42.30, 112.26], ["M9", 42.30, 118.26], ["M9", 42.30, 124.26],
  ["M9", 107.10, 112.26], ["M9", 107.10, 118.26], ["M9", 107.10, 124.26],
  ["M9", 171.90, 112.26], ["M9", 171.90, 118.26], ["M9", 171.90, 124.26],
  ["M9", 236.70, 112.26], ["M9", 236.70, 118.26], ["M9", 236.70, 124.26],
  ["M9", 301.50, 112.26], ["M9", 301.50, 118.26], ["M9", 301.50, 124.26],
  ["M9", 366.30, 112.26], ["M9", 366.30, 118.26], ["M9", 366.30, 124.26],
  ["M9", 9.90, 144.66], ["M9", 9.90, 150.66], ["M9", 9.90, 156.66],
  ["M9", 74.70, 144.66], ["M9", 74.70, 150.66], ["M9", 74.70, 156.66],
  ["M9", 139.50, 144.66], ["M9", 139.50, 150.66], ["M9", 139.50, 156.66],
  ["M9", 204.30, 144.66], ["M9", 204.30, 150.66], ["M9", 204.30, 156.66],
  ["M9", 269.10, 144.66], ["M9", 269.10, 150.66], ["M9", 269.10, 156.66],
  ["M9", 333.90, 144.66], ["M9", 333.90, 150.66], ["M9", 333.90, 156.66],
  ["M9", 42.30, 177.06], ["M9", 42.30, 183.06], ["M9", 42.30, 189.06],
  ["M9", 107.10, 177.06], ["M9", 107.10, 183.06], ["M9", 107.10, 189.06],
  ["M9", 171.90, 177.06], ["M9", 171.90, 183.06], ["M9", 171.90, 189.06],
  ["M9", 236.70, 177.06], ["M9", 236.70, 183.06], ["M9", 236.70, 189.06],
  ["M9", 301.50, 177.06], ["M9", 301.50, 183.06], ["M9", 301.50, 189.06],
  ["M9", 366.30, 177.06], ["M9", 366.30, 183.06], ["M9", 366.30, 189.06],
  ["M9", 9.90, 209.46], ["M9", 9.90, 215.46], ["M9", 9.90, 221.46],
  ["M9", 74.70, 209.46], ["M9", 74.70, 215.46], ["M9", 74.70, 221.46],
  ["M9", 139.50, 209.46], ["M9", 139.50, 215.46], ["M9", 139.50, 221.46],
  ["M9", 204.30, 209.46], ["M9", 204.30, 215.46], ["M9", 204.30, 221.46],
  ["M9", 269.10, 209.46], ["M9", 269.10, 215.46], ["M9", 269.10, 221.46],
  ["M9", 333.90, 209.46], ["M9", 333.90, 215.46], ["M9", 333.90, 221.46],
]
sources.VSS = [
  ["M9", 39.10, 15.06], ["M9", 39.10, 21.06], ["M9", 39.10, 27.06],
  ["M9", 103.90, 15.06], ["M9", 103.90, 21.06], ["M9", 103.90, 27.06],
  ["M9", 168.70, 15.06], ["M9", 168.70, 21.06], ["M9", 168.70, 27.06],
  ["M9", 233.50, 15.06], ["M9", 233.50, 21.06], ["M9", 233.50, 27.06],
  ["M9", 298.30, 15.06], ["M9", 298.30, 21.06], ["M9", 298.30, 27.06],
  ["M9", 363.10, 15.06], ["M9", 363.10, 21.06], ["M9", 363.10, 27.06],
  ["M9", 17.50, 47.46], ["M9", 17.50, 53.46], ["M9", 17.50, 59.46],
  ["M9", 71.50, 47.46], ["M9", 71.50, 53.46], ["M9", 71.50, 59.46],
  ["M9", 136.30, 47.46], ["M9", 136.30, 53.46], ["M9", 136.30, 59.46],
  ["M9", 201.10, 47.46], ["M9", 201.10, 53.46], ["M9", 201.10, 59.46],
  ["M9", 265.90, 47.46], ["M9", 265.90, 53.46], ["M9", 265.90, 59.46],
  ["M9", 330.70, 47.46], ["M9", 330.70, 53.46], ["M9", 330.70, 59.46],
  ["M9", 39.10, 79.86], ["M9", 39.10, 85.86], ["M9", 39.10, 91.86],
  ["M9", 103.90, 79.86], ["M9", 103.90, 85.86], ["M9", 103.90, 91.86],
  ["M9", 168.70, 79.86], ["M9", 168.70, 85.86], ["M9", 168.70, 91.86],
  ["M9", 233.50, 79.86], ["M9", 233.50, 85.86], ["M9", 233.50, 91.86],
  ["M9", 298.30, 79.86], ["M9", 298.30, 85.86], ["M9", 298.30, 91.86],
  ["M9", 363.10, 79.86], ["M9", 363.10, 85.86], ["M9", 363.10, 91.86],
  ["M9", 17.50, 112.26], ["M9", 17.50, 118.26], ["M9", 17.50, 124.26],
  ["M9", 71.50, 112.26], ["M9", 71.50, 118.26], ["M9", 71.50, 124.26],
  ["M9", 136.30, 112.26], ["M9", 136.30, 118.26], ["M9", 136.30, 124.26],
  ["M9", 201.10, 112.26], ["M9", 201.10, 118.26], ["M9", 201.10, 124.26],
  ["M9", 265.90, 112.26], ["M9", 265.90, 118.26], ["M9", 265.90, 124.26],
  ["M9", 330.70, 112.26], ["M9", 330.70, 118.26], ["M9", 330.70, 124.26],
  ["M9", 39.10, 144.66], ["M9", 39.10, 150.66], ["M9", 39.10, 156.66],
  ["M9", 103.90, 144.66], ["M9", 103.90, 150.66], ["M9", 103.90, 156.66],
  ["M9", 168.70, 144.66], ["M9", 168.70, 150.66], ["M9", 168.70, 156.66],
  ["M9", 233.50, 144.66], ["M9", 233.50, 150.66], ["M9", 233.50, 156.66],
  ["M9", 298.30, 144.66], ["M9", 298.30, 150.66], ["M9", 298.30, 156.66],
  ["M9", 363.10, 144.66], ["M9", 363.10, 150.66], ["M9", 363.10, 156.66],
  ["M9", 17.50, 177.06], ["M9", 17.50, 183.06], ["M9", 17.50, 189.06],
  ["M9", 71.50, 177.06], ["M9", 71.50, 183.06], ["M9", 71.50, 189.06],
  ["M9", 136.30, 177.06], ["M9", 136.30, 183.06], ["M9", 136.30, 189.06],
  ["M9", 201.10, 177.06], ["M9", 201.10, 183.06], ["M9", 201.10, 189.06],
  ["M9", 265.90, 177.06], ["M9", 265.90, 183.06], ["M9", 265.90, 189.06],
  ["M9", 330.70, 177.06], ["M9", 330.70, 183.06], ["M9", 330.70, 189.06],
  ["M9", 39.10, 209.46], ["M9", 39.10, 215.46], ["M9", 39.10, 221.46],
  ["M9", 103.90, 209.46], ["M9", 103.90, 215.46], ["M9", 103.90, 221.46],
  ["M9", 168.70, 209.46], ["M9", 168.70, 215.46], ["M9", 168.70, 221.46],
  ["M9", 233.50, 209.46], ["M9", 233.50, 215.46], ["M9", 233.50, 221.46],
  ["M9", 298.30, 209.46], ["M9", 298.30, 215.46], ["M9", 298.30, 221.46],
  ["M9", 363.10, 209.46], ["M9", 363.10, 215.46], ["M9", 363.10, 221.46],
]
