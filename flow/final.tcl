# dts final database and views

source flow/load.tcl
set ::clock_tree_built 1
set views_dir $build_dir/views
file mkdir $views_dir

# Write one corner's timing view
# A session with several corners loaded gives the fast view the slow
# clock-to-output, so backend.mk runs this once for each corner.
if {[info exists ::env(DTS_VIEW_CORNER)]} {
  set corner $::env(DTS_VIEW_CORNER)
  set lib_dir $platform_dir/lib/NLDM
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro {fakeram7_64x256 fakeram_256x128 fakeram_256x64} {
    read_lef $platform_dir/lef/$macro.lef
  }
  suppress_message STA 1212
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_ INVBUF_ OA_ SIMPLE_ SEQ_} release {211120.lib.gz 220122.lib.gz 211120.lib.gz 211120.lib.gz 220123.lib} {
      read_liberty $lib_dir/asap7sc7p5t_$group${vt}_${corner}_nldm_$release
    }
  }
  foreach macro {fakeram7_64x256 fakeram_256x128 fakeram_256x64} {
    read_liberty $lib_dir/$macro.lib
  }
  read_db $build_dir/6_final.odb
  read_spef $views_dir/dts.spef

  # Read the functional constraints without port drivers
  # write_timing_model counts a port's driving cell into every arc, and at
  # the top the block's ports are driven by real cells, so the drivers are
  # skipped here. The typical session also writes the hand-off SDC.
  proc set_driving_cell {args} {}
  read_sdc constraints/dts_func.sdc
  set_propagated_clock [all_clocks]
  report_worst_slack -max
  report_worst_slack -min
  if {$corner eq "TT"} {
    write_sdc $views_dir/dts.sdc
  }

  write_timing_model -library_name dts_$corner -cell_name dts $views_dir/dts_$corner.lib
  puts "Wrote $views_dir/dts_$corner.lib"
  exit
}

open_stage 5_route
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
file copy -force $build_dir/6_final.v $views_dir/dts.v

# Extract parasitics
# The kit has one set of extraction rules, which serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/dts.spef
read_spef -corner slow $views_dir/dts.spef
read_spef -corner fast $views_dir/dts.spef

# Report timing on the extracted wires
report_checks -path_delay max -corner slow -format end -group_path_count 5
report_checks -path_delay min -corner fast -format end -group_path_count 5
report_checks -path_delay max -corner slow -fields {slew cap fanout}
report_checks -path_delay min -corner fast -fields {slew cap fanout}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout

# Write the abstract
write_abstract_lef -bloat_occupied_layers $views_dir/dts.lef

# Save a picture of the routed block
save_image -resolution 0.25 $build_dir/final.png
