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
report_checks -path_delay min -corner fast -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -format end -group_path_count 10
report_clock_skew -setup -corner slow
report_clock_skew -hold -corner fast

# Repair timing on the global routes
# In run dts_r6 one round reached -0.18 ps, and the incremental route of
# the repaired nets then lost 280 ps on one net of 69 loads whose new route
# was far longer than the estimate that repair had used. A second round
# repairs on the routes of the first.
for {set round 1} {$round <= $route_repair_rounds} {incr round} {
  global_route -start_incremental
  repair_timing -setup -repair_tns 100 -verbose
  detailed_placement
  global_route -end_incremental \
    -congestion_report_file $build_dir/logs/5_1_congestion_repair_$round.rpt
  estimate_parasitics -global_routing
  puts "After repair round $round:"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

# Repair hold on the global routes
# On the first full global route (run dts_r6) hold repair found 8,199
# endpoints behind clock gates whose registers lay on both sides of a
# context-bank column, and had not converged after 3 hours 20 minutes. With
# the gates split at the columns and the placement at a density of 0.45, a
# trial on the same netlist found 714 endpoints within the 5 ps margin and
# reached +0.24 ps with 899 buffers in about two minutes, setup unchanged
# (runs/route.rst).
global_route -start_incremental
repair_timing -hold -hold_margin 5 -verbose
detailed_placement
global_route -end_incremental \
  -congestion_report_file $build_dir/logs/5_1_congestion_hold.rpt

# Check antennas
# The kit's technology LEF has no antenna rules and no diode cell, so the
# check is run only to confirm that nothing is found.
check_antennas -report_file $build_dir/logs/5_1_antennas.rpt

# Report timing after repair
estimate_parasitics -global_routing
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
