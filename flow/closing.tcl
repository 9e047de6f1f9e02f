# dts closing repairs on the routed database

source flow/load.tcl
set ::clock_tree_built 1
open_stage 5_route
set_propagated_clock [all_clocks]

# Drop the scan enable paths into ring_clk
# As in the clock tree stage, the flow's free scan_en and scan_mode would
# otherwise reach ring_clk flops under the one-period bound of the core to
# ring crossings, which sign-off never times.
set_false_path -setup -from [get_ports {scan_en scan_mode}] -to [get_clocks ring_clk]

set block [ord::get_db_block]

# Record every instance's place and master and every net's pins
source flow/changed_nets.tcl
set before [layout_snapshot $block]

# Time on the extracted routed wires
# The kit has one set of extraction rules, which serves both corners. New
# buffers have no extracted wires until they are routed, so the repairs
# below see them without wire load; the report at the end is extracted
# again.
define_process_corner -ext_model_index 0 X
proc extract_and_read {label} {
  global platform_dir build_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/5_closing_$label.spef
  read_spef -corner slow $build_dir/5_closing_$label.spef
  read_spef -corner fast $build_dir/5_closing_$label.spef
  puts "Timing on the extracted wires ($label)"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout
}
extract_and_read routed
report_checks -path_delay max -corner slow -format end -group_path_count 10
report_checks -path_delay min -corner fast -format end -group_path_count 10

# Split the clock leaves that break the slew limit
# 80 ps at SS holds about 50 ps at TT, against the 60 ps limit there.
source flow/clock_leaves.tcl
set split_nets [split_slow_leaves $block 80.0]

# Repair slew and capacitance on the routed wires
repair_design -verbose

# Repair setup, then hold
# Hold repair may use the delay cells, as in the clock tree stage. The grant
# loop keeps its 100 ps margin for ECO 1, as in the global-route stage.
set grant_registers [get_cells {u_sched/*grant* u_sched/*flight*}]
set_max_delay [expr {[get_property [get_clocks clk] period] - 100}] -from $grant_registers -to $grant_registers
repair_timing -setup -repair_tns 100 -max_iterations 2000 -verbose
unset_path_exceptions -from $grant_registers -to $grant_registers
set delay_cells [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 5 -max_iterations 4000 -verbose
set_dont_use $delay_cells

# Keep the repaired netlist before legalization, for a restart
write_db $build_dir/5_closing_repaired.odb

# Legalize only what changed
# Unchanged cells are locked, so that only new, resized and moved cells
# move. The leaf split moves clock buffers off the sites
# (flow/clock_leaves.tcl), so a cell counts as unchanged only where its
# master, place and orientation are those of the routed database.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {![instance_changed $before $inst]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement -max_displacement {1000 200}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
global_connect

# Record what the repairs changed
# A net counts as changed where one of its cells is new, moved or resized,
# or where its pins differ from the routed database's, as after a pin swap
# or a load moved to a gate clone (flow/changed_nets.tcl).
set changed [changed_nets $block $before]
puts "Clock leaf nets split: [llength $split_nets]"

# Route every signal net again
# An incremental global route of the changed nets starts on the routed
# database with the detailed wires counted as obstructions, which leaves M3
# a third of its resource (scripts/grt_capacity_probe.tcl); in run dts_r15
# it had not ended after 89 minutes on about 10,000 nets. So the stage takes
# the wires off every signal net and routes the design globally and in
# detail from the start, with the layers, reserve and iterations of the
# global-route and route stages. No net then keeps a wire from before the
# repairs.
set rewired 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
puts "Took the wires off $rewired nets"
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M4-$max_signal_layer
foreach {layer share} $route_reserve {
  set_global_routing_layer_adjustment $layer $share
}
puts "Global-route reserve: $route_reserve"
global_route -congestion_iterations 100 \
  -congestion_report_file $build_dir/logs/5_closing_congestion.rpt -verbose

# Route in detail
# A stop on a pin without an access point (DRT-1231) takes the wires off
# that instance's nets and routes again (flow/route_changed.tcl).
source flow/route_changed.tcl
route_changed_nets $build_dir/logs/5_closing_drc.rpt $build_dir/logs/5_closing_route.log
check_antennas -report_file $build_dir/logs/5_closing_antennas.rpt

# Save the routed database before extraction
# Extraction rewrites each net's wire in its own order and leaves out the
# router's patches (the short M2 and M3 rectangles that give a via its end
# cap), so the database is written with the router's wires as they are.
write_db $build_dir/5_closing.odb

# Report the repaired design
extract_and_read closed
report_checks -path_delay max -corner slow -format end -group_path_count 10
report_checks -path_delay min -corner fast -format end -group_path_count 10
