# dts design loading

source flow/settings.tcl
set_thread_count $threads

# Read the kit and macro views at the slow and fast corners
proc read_libraries {} {
  global platform_dir
  set lib_dir $platform_dir/lib/NLDM
  set macros {fakeram7_64x256 fakeram_256x128 fakeram_256x64}

  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform_dir/lef/$macro.lef
  }

  # The kit's SIMPLE libraries put timing groups on output ports, which
  # STA-1212 reports hundreds of times at each corner.
  suppress_message STA 1212
  define_corners slow fast
  foreach {corner process} {slow SS fast FF} {
    foreach vt {LVT RVT SLVT} {
      foreach group {AO_ INVBUF_ OA_ SIMPLE_ SEQ_} release {211120.lib.gz 220122.lib.gz 211120.lib.gz 211120.lib.gz 220123.lib} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_$group${vt}_${process}_nldm_$release
      }
    }
    foreach macro $macros {
      read_liberty -corner $corner $lib_dir/$macro.lib
    }
  }
}

# Read the flow's constraints and parasitic estimates
# Scan inputs stay free in the flow, so that shift paths also get hold repair.
# The platform gives M8 and M9 no resistance, which the grid analysis needs,
# so they take the extraction rules' figures, with the capacitance of M7,
# since no signal is routed there.
proc read_constraints {} {
  global platform_dir
  set ::dts_scan_free 1
  read_sdc constraints/dts_func.sdc
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
  set_wire_rc -clock -layer M5
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*}
}

# Open the database of the previous stage
proc open_stage {name} {
  global build_dir
  read_libraries
  read_db $build_dir/$name.odb
  read_constraints
  set_placement_padding -global -left $::cell_padding -right $::cell_padding
}
