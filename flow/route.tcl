# dts detailed routing

source flow/load.tcl
set ::clock_tree_built 1
open_stage 5_1_grt
set_propagated_clock [all_clocks]

# Route in detail
detailed_route -output_drc $build_dir/logs/5_route_drc.rpt \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
  -drc_report_iter_step 5 -verbose 1

# Check the routed design
check_antennas -report_file $build_dir/logs/5_route_antennas.rpt

write_db $build_dir/5_route.odb
