# dts global routing and timing repair on the global routes

source flow/load.tcl
set ::clock_tree_built 1
open_stage 4_cts
set_propagated_clock [all_clocks]

# Drop the scan enable paths into ring_clk
# As in the clock tree stage, the flow's free scan_en and scan_mode would
# otherwise reach ring_clk flops under the one-period bound of the core to
# ring crossings, which sign-off never times.
set_false_path -setup -from [get_ports {scan_en scan_mode}] -to [get_clocks ring_clk]

# Route the clock trunk at the default width and spacing
# The tree stage's trunk rule (double width and spacing on M4 to M7) broke
# every incremental global route of run dts_r10b with an edge usage below
# zero (GRT-0228, GRT-0229), and with the rule taken off a routed database
# the router failed on signal nets instead (GRT-0183). The rule is taken off
# before the first global route, as in trial d of run dts_r9, whose
# incremental route closed (runs/route.rst).
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "Took the trunk rule off $ndr_nets nets"

# Set the routing layers
# Signals take M2 to M7 and the clock trees M4 to M7. M1 holds only the
# cells' own pins, and M8 and M9 carry power only.
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M4-$max_signal_layer

# Reserve capacity on each layer
# Over the macros only M5 to M7 are free, so their reserve stays below the
# platform's 0.25, at which an early floorplan overflowed there. The region
# form of the adjustment is not used, because over the macros it raised M6
# to more than twice its real capacity.
foreach {layer share} $route_reserve {
  set_global_routing_layer_adjustment $layer $share
}
puts "Global-route reserve: $route_reserve"

# Route globally
global_route -congestion_iterations 100 \
  -congestion_report_file $build_dir/logs/5_1_congestion.rpt -verbose

# Save the routed database ahead of repair
write_db $build_dir/5_1_grt_routed.odb

# Report timing on the global routes
# The worst hold path is printed with its clock paths expanded, since the
# hold misses at this point come from the clock arrivals on routed wires
# rather than from the data paths.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -format end -group_path_count 10
report_clock_skew -setup -corner slow
report_clock_skew -hold -corner fast

# Close an incremental global route
# Where the incremental router still fails, every net is routed globally
# again from the repaired placement.
proc close_incremental_route {label} {
  global build_dir
  if {[catch {global_route -end_incremental \
        -congestion_report_file $build_dir/logs/5_1_congestion_$label.rpt} message]} {
    puts "Incremental global route after $label failed: $message"
    global_route -congestion_iterations 100 \
      -congestion_report_file $build_dir/logs/5_1_congestion_${label}_full.rpt -verbose
  }
  estimate_parasitics -global_routing
  puts "After $label:"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

# Repair slew and capacitance on the global routes
# The worst setup path of run dts_r10b on its global routes (-599.46 ps)
# ran through an INVx1 that drove 66.7 fF of routed wire at 1,077 ps of
# slew, 590 ps on one stage, which placement's estimate had not shown.
global_route -start_incremental
repair_design -verbose
# The legalizer's reach spans a bank, as in the earlier stages.
detailed_placement -max_displacement {1000 200}
close_incremental_route design_repair
report_check_types -max_slew -max_capacitance -max_fanout

# Repair setup and hold on the global routes
# The grant loop keeps 100 ps for the gates of ECO 1, so for this repair a
# path of the loop counts as failing below that slack. Placement left it
# at +84.97 ps in run dts_r13 (runs/route.rst).
global_route -start_incremental
set grant_registers [get_cells {u_sched/*grant* u_sched/*flight*}]
set_max_delay [expr {[get_property [get_clocks clk] period] - 100}] -from $grant_registers -to $grant_registers
repair_timing -setup -repair_tns 100 -verbose
unset_path_exceptions -from $grant_registers -to $grant_registers
detailed_placement -max_displacement {1000 200}

# Repair hold with the delay cells, as in the tree stage
# With buffers alone the repair of run dts_r14 stalled at -70.64 ps on a
# scan input fed from lane 1, whose clock arrives 137 ps earlier. Given the
# delay cells it fixed that input and stalled at -24.10 ps on another, and
# both times it went on inserting buffers without gain. The iteration bound
# ends the repair there, and the closing stage repairs what is left on the
# extracted wires.
set delay_cells [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 5 -max_iterations 100 -verbose
set_dont_use $delay_cells
detailed_placement -max_displacement {1000 200}
close_incremental_route timing_repair

# Check antennas
# The kit's technology LEF has no antenna rules and no diode cell, so the
# check is run only to confirm that nothing is found.
check_antennas -report_file $build_dir/logs/5_1_antennas.rpt

# Report timing after repair
estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -from $grant_registers -to $grant_registers
report_checks -path_delay max -corner slow -format end -group_path_count 5
report_checks -path_delay min -corner fast -format end -group_path_count 5
report_checks -path_delay max -corner slow -fields {slew cap fanout}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout

# Connect the supplies of the new cells
global_connect

write_db $build_dir/5_1_grt.odb
