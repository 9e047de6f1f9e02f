# Hand-off view loading

set views $::env(CHECK_VIEWS_DIR)
set name $::env(CHECK_VIEWS_NAME)
set corners $::env(CHECK_VIEWS_CORNERS)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set macros {fakeram7_64x256 fakeram_256x128 fakeram_256x64}

# Read the kit's layout views
proc read_kit_lefs {} {
  global platform_dir macros
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform_dir/lef/$macro.lef
  }
}

proc fail {message} {
  puts "check_views: FAIL $message"
  exit 1
}

switch $::env(CHECK_VIEWS_STEP) {
  abstract {
    # Read the abstract on the kit's technology
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    read_lef $views/$name.lef
    set master [[ord::get_db] findMaster dts]
    if {$master eq "NULL"} {
      fail "$name.lef holds no macro dts"
    }
    set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set signal_pins 0
    set supply_pins {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supply_pins [$mterm getName]
      } else {
        incr signal_pins
      }
    }
    puts [format "check_views: LEF macro dts %.3f x %.3f um, %d signal pins, supplies %s" \
      [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}] \
      $signal_pins [lsort $supply_pins]]
    if {[lsort $supply_pins] ne {VDD VSS}} {
      fail "$name.lef has supply pins {$supply_pins}, not VDD and VSS"
    }

    # Read each corner's timing view
    foreach corner $corners {
      read_liberty $views/${name}_$corner.lib
      set cell [get_lib_cells -quiet ${name}_$corner/dts]
      if {$cell eq ""} {
        fail "${name}_$corner.lib holds no cell dts"
      }
      set ports 0
      foreach port [get_lib_pins ${name}_$corner/dts/*] {
        if {![$port is_bus]} {
          incr ports
        }
      }
      puts "check_views: Liberty ${name}_$corner cell dts, $ports ports"
      if {$ports != $signal_pins} {
        fail "${name}_$corner.lib has $ports ports against $signal_pins signal pins in the LEF"
      }
    }
  }

  netlist {
    # Link the logical netlist on the kit's views
    read_kit_lefs
    suppress_message STA 1212
    foreach vt {LVT RVT SLVT} {
      foreach group {AO_ INVBUF_ OA_ SIMPLE_ SEQ_} release {211120.lib.gz 220122.lib.gz 211120.lib.gz 211120.lib.gz 220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_$group${vt}_TT_nldm_$release
      }
    }
    foreach macro $macros {
      read_liberty $lib_dir/$macro.lib
    }
    read_verilog $views/$name.v
    link_design dts
    set block [ord::get_db_block]
    puts "check_views: netlist $name.v linked, [llength [$block getInsts]] instances, [llength [$block getNets]] nets"

    # Read each corner's parasitics onto it
    foreach corner $corners {
      read_spef $views/${name}_$corner.spef
      with_output_to_variable text { report_parasitic_annotation -report_unannotated }
      if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $text -> unannotated names partial]} {
        fail "no annotation report for ${name}_$corner.spef"
      }

      # Count the unannotated drivers that have loads
      # Clock-tree dummy loads, unread macro outputs and unread inputs drive
      # nothing, so they have no wire to annotate.
      set loaded {}
      foreach driver [split [string trim $names] \n] {
        set driver [string trim $driver]
        if {[get_pins -quiet $driver] ne ""} {
          set net [get_nets -quiet -of_objects [get_pins $driver]]
        } elseif {[get_ports -quiet $driver] ne ""} {
          set net [get_nets -quiet $driver]
        } else {
          fail "unannotated driver $driver not found in $name.v"
        }
        if {$net eq "" || $net eq "NULL"} {
          continue
        }
        set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
        if {$loads > 0} {
          lappend loaded $driver
        }
      }
      puts "check_views: SPEF ${name}_$corner read, $unannotated unannotated drivers ([llength $loaded] with loads), $partial partially unannotated"
      if {[llength $loaded] > 0 || $partial > 0} {
        fail "${name}_$corner.spef leaves [llength $loaded] loaded drivers unannotated, the first [lindex $loaded 0], and $partial partially"
      }
    }

    # Read each mode's constraints onto it
    # Modes are read one after the other, which tests names and syntax only.
    foreach mode $::env(CHECK_VIEWS_MODES) {
      read_sdc $views/${name}_$mode.sdc
      puts "check_views: SDC ${name}_$mode read, [llength [all_clocks]] clocks"
    }
  }

  physical {
    # Link the physical netlist on the kit's layout views
    read_kit_lefs
    read_verilog $views/${name}_physical.v
    link_design dts
    set block [ord::get_db_block]
    set types {}
    foreach inst [$block getInsts] {
      dict incr types [[$inst getMaster] getType]
    }
    puts "check_views: netlist ${name}_physical.v linked, [llength [$block getInsts]] instances: $types"
    foreach type {CORE_SPACER CORE_WELLTAP BLOCK} {
      if {![dict exists $types $type]} {
        fail "${name}_physical.v has no $type cells"
      }
    }
    foreach supply {VDD VSS} {
      set net [$block findNet $supply]
      if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
        fail "${name}_physical.v connects no cell to $supply"
      }
      puts "check_views: $supply reaches [llength [$net getITerms]] cell pins"
    }
  }
}

puts "check_views: $::env(CHECK_VIEWS_STEP) loaded"
