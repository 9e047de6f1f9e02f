# dts detailed routing

source flow/load.tcl
set ::clock_tree_built 1
open_stage 5_1_grt
set_propagated_clock [all_clocks]

# Bound the router
# The first iteration (iteration 0) of run dts_r7 took 93 minutes on
# twelve threads and left 273,487 violations; the next one had reached a
# fifth of the block after 40 minutes, with one worker thread busy and the
# rest waiting on it. The router runs the iterations up to and including
# the bound, so with a bound of 0 it stops after iteration 0 (its own
# default is 64); a routed database, its GDS and a full sign-off run then
# exist, and every violation left is reported by sign-off's routing and drc
# checks. The bound is set here rather than in flow/settings.tcl, which
# every stage reads.
set droute_end_iter 0

# Route in detail on the layers of the global routes
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M4-$max_signal_layer
detailed_route -output_drc $build_dir/logs/5_route_drc.rpt \
  -drc_report_iter_step 5 -droute_end_iter $droute_end_iter -verbose 1

# Check the routed design
check_antennas -report_file $build_dir/logs/5_route_antennas.rpt

write_db $build_dir/5_route.odb
