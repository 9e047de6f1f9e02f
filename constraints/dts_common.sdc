# dts shared constraints

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 4 [all_inputs]

# On-chip variation on cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Typical-only macro views
set macro_cells [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells

# Core to ring crossings
# Quanta, counters and the injection request cross by a request and acknowledge handshake with the data held stable, so a bound of one core period on the data is enough.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Ring to core crossings
# Same handshake in the other direction, bounded to one core period.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Reset pins
# rst_n and ring_rst_n are asynchronous and meet a two-flop synchronizer, or in scan_mode the reset tree itself. The bound keeps the release within one core period across the block.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# An asynchronous reset edge has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
