# dts scan shift mode

# Core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Scan held on
# Shift mode holds the scan enable high.
set_case_analysis 1 [get_ports scan_en]
# Shift mode takes both resets straight from their pins.
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] dts_common.sdc]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Reset pins
# The delays only give the reset bounds in the shared file a clock to start from.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]

# Ring domain ports
# Chain 15 runs on ring_clk with the register ring.
set ring_inputs [get_ports {ring_in_* scan_in[15]}]
set ring_outputs [get_ports {ring_out_* scan_out[15]}]
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Core domain ports
# Clocks and reset pins are left out, since the resets carry their own bound.
set core_inputs {}
foreach port [get_ports *] {
  set name [get_name $port]
  if {[get_property $port direction] ne "input"} continue
  if {$name in {clk ring_clk rst_n ring_rst_n}} continue
  if {[string match ring_in_* $name] || $name eq "scan_in\[15\]"} continue
  lappend core_inputs $port
}
set core_outputs {}
foreach port [get_ports *] {
  set name [get_name $port]
  if {[get_property $port direction] ne "output"} continue
  if {[string match ring_out_* $name] || $name eq "scan_out\[15\]"} continue
  lappend core_outputs $port
}
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
