# dts final database

source flow/load.tcl
set ::clock_tree_built 1
open_stage 5_closing
set_propagated_clock [all_clocks]

# Drop the scan enable paths into ring_clk
# As in the clock tree stage, the flow's free scan_en and scan_mode would
# otherwise reach ring_clk flops under the one-period bound of the core to
# ring crossings, which sign-off never times.
set_false_path -setup -from [get_ports {scan_en scan_mode}] -to [get_clocks ring_clk]

set block [ord::get_db_block]

# Fill every free site
# The placer wants fill of each threshold voltage, to match the implant of
# its neighbours. The taps are placed already and stay.
set fill_masters {}
foreach flavour {R L SL} {
  lappend fill_masters FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fill_masters
check_placement -verbose

# Connect the supplies of fill and new cells
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Count cells and area
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set counts {}
set areas {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [expr {[$master isBlock] ? "macro" : [string tolower [$master getType]]}]
  dict incr counts $kind
  dict set areas $kind [expr {([dict exists $areas $kind] ? [dict get $areas $kind] : 0.0) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
dict for {kind count} $counts {
  puts [format "%-14s %7d cells %10.1f um2" $kind $count [dict get $areas $kind]]
}
set placed [expr {[dict get $areas core] + [dict get $areas macro] + [dict get $areas core_welltap]}]
puts [format "Utilization without fill: %.1f%%" [expr {100 * $placed / ([$core dx] / double($dbu) * [$core dy] / $dbu)}]]

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def

# Write the final netlist
# Fill and taps have no function and no Liberty, so the netlist leaves them out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build_dir/6_final.v

# Extract parasitics for the report
# The kit has one set of extraction rules, which serves both corners. The
# hand-off views are extracted again by make views.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_spef -corner slow $build_dir/6_final.spef
read_spef -corner fast $build_dir/6_final.spef

# Report timing on the extracted wires
report_checks -path_delay max -corner slow -format end -group_path_count 5
report_checks -path_delay min -corner fast -format end -group_path_count 5
report_checks -path_delay max -corner slow -fields {slew cap fanout}
report_checks -path_delay min -corner fast -fields {slew cap fanout}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout

# Save a picture of the routed block
save_image -resolution 0.25 $build_dir/final.png
