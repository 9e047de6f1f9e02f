# dts detailed routing

source flow/load.tcl
set ::clock_tree_built 1
open_stage 5_1_grt
set_propagated_clock [all_clocks]

# Route in detail on the layers of the global routes
# The router runs to its own limit of iterations (flow/settings.tcl) and
# writes its violations after every iteration, so that they can be sorted by
# place while it runs.
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M4-$max_signal_layer
detailed_route -output_drc $build_dir/logs/5_route_drc.rpt \
  -drc_report_iter_step 1 -droute_end_iter $droute_end_iter -verbose 1

# Check the routed design
check_antennas -report_file $build_dir/logs/5_route_antennas.rpt

write_db $build_dir/5_route.odb
