# dts functional mode

# Core clock
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Scan held off
# The flow sets dts_scan_free and leaves both inputs free, so that shift paths also get hold repair.
if {![info exists ::dts_scan_free]} {
  # Functional mode holds the scan enable low.
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode takes both resets from their synchronizers.
  set_case_analysis 0 [get_ports scan_mode]
} else {
  # Both inputs change only between shift and capture, at the 10 ns shift clock, so the flow gives their paths eight core cycles.
  set_multicycle_path 8 -setup -from [get_ports {scan_en scan_mode}]
  # The hold check stays at the launch edge, as for any multicycle setup.
  set_multicycle_path 7 -hold -from [get_ports {scan_en scan_mode}]
}

source [file join [file dirname [info script]] dts_common.sdc]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Reset pins
# The delays only give the reset bounds in the shared file a clock to start from.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]

# Command interface
set_input_delay {*}$core -max 450 [get_ports {cmd_valid cmd_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {cmd_valid cmd_data[*]}]
set_output_delay {*}$core -max 450 [get_ports cmd_ready]
set_output_delay {*}$core -min 0 [get_ports cmd_ready]

# Read request interface
set_output_delay {*}$core -max 550 [get_ports {rd_valid rd_addr[*] rd_len[*] rd_tag[*]}]
set_output_delay {*}$core -min 0 [get_ports {rd_valid rd_addr[*] rd_len[*] rd_tag[*]}]
set_input_delay {*}$core -max 550 [get_ports rd_ready]
set_input_delay {*}$core -min 0 [get_ports rd_ready]

# Completion interface
set_input_delay {*}$core -max 500 [get_ports {cpl_valid cpl_tag[*] cpl_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {cpl_valid cpl_tag[*] cpl_data[*]}]
set_output_delay {*}$core -max 500 [get_ports cpl_ready]
set_output_delay {*}$core -min 0 [get_ports cpl_ready]

# Payload and credit interfaces
set_output_delay {*}$core -max 650 [get_ports pay_*]
set_output_delay {*}$core -min 0 [get_ports pay_*]
set_input_delay {*}$core -max 500 [get_ports crd_valid]
set_input_delay {*}$core -min 0 [get_ports crd_valid]

# Receive bus
set_input_delay {*}$core -max 600 [get_ports {rx_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {rx_in[*]}]
set_output_delay {*}$core -max 600 [get_ports {rx_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {rx_out[*]}]

# Register ring
set_input_delay {*}$ring -max 4000 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# Scan ports
# Chain 15 runs on ring_clk and the other fifteen on clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 600 [get_ports [concat scan_en scan_mode $core_scan_in]]
set_input_delay {*}$core -min 0 [get_ports [concat scan_en scan_mode $core_scan_in]]
set_output_delay {*}$core -max 600 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring -max 600 [get_ports {scan_in[15]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring -max 600 [get_ports {scan_out[15]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[15]}]
