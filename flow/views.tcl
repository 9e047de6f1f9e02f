# dts hand-off views

source flow/settings.tcl
set_thread_count $threads
set view_name $::env(DTS_VIEW_NAME)
set view_dir $build_dir/views
file mkdir $view_dir

# Read one corner's cell and macro Liberty
proc read_corner {process} {
  global platform_dir
  set lib_dir $platform_dir/lib/NLDM
  suppress_message STA 1212
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_ INVBUF_ OA_ SIMPLE_ SEQ_} release {211120.lib.gz 220122.lib.gz 211120.lib.gz 211120.lib.gz 220123.lib} {
      read_liberty $lib_dir/asap7sc7p5t_$group${vt}_${process}_nldm_$release
    }
  }
  foreach macro {fakeram7_64x256 fakeram_256x128 fakeram_256x64} {
    read_liberty $lib_dir/$macro.lib
  }
}

switch $::env(DTS_VIEW_STEP) {
  layout {
    read_db $build_dir/6_final.odb

    # Extract parasitics
    # The kit has one set of extraction rules, so every corner gets the same
    # parasitics. Each corner still gets a file of its own, as the chip's
    # timing reads one a corner.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set corners $::env(DTS_VIEW_CORNERS)
    set first $view_dir/${view_name}_[lindex $corners 0].spef
    write_spef $first
    foreach corner [lrange $corners 1 end] {
      file copy -force $first $view_dir/${view_name}_$corner.spef
    }

    # Write the abstract
    write_abstract_lef -bloat_occupied_layers $view_dir/$view_name.lef

    # Write the netlists
    # The logical netlist leaves out fill and taps, which have no function and
    # no Liberty. The physical one keeps every cell and its supply pins.
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
          lappend physical [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical $view_dir/$view_name.v
    write_verilog -include_pwr_gnd $view_dir/${view_name}_physical.v
  }

  sdc {
    set corner $::env(DTS_VIEW_CORNER)
    set mode $::env(DTS_VIEW_MODE)
    read_corner $corner
    read_db $build_dir/6_final.odb
    read_spef $view_dir/${view_name}_$corner.spef

    # Resolve the mode's constraints on the routed tree
    # The budgets count from a register near the mean clock arrival, which
    # only the layout can find, so the hand-off SDC is written out resolved.
    set ::clock_tree_built 1
    read_sdc constraints/dts_$mode.sdc
    set_propagated_clock [all_clocks]
    report_worst_slack -max
    report_worst_slack -min
    write_sdc -no_timestamp $view_dir/${view_name}_$mode.sdc
  }

  liberty {
    set corner $::env(DTS_VIEW_CORNER)

    # Copy the functional constraints without port drivers
    # write_timing_model counts a port's driving cell into every arc, and the
    # chip drives the ports with its own cells, so the drivers are dropped.
    set model_dir $build_dir/view_model/$corner
    file mkdir $model_dir
    foreach name {dts_func.sdc dts_common.sdc} {
      set source [open constraints/$name]
      set kept {}
      foreach line [split [read $source] \n] {
        if {[lindex [split [string trim $line]] 0] eq "set_driving_cell"} {
          if {[string index $line end] eq "\\"} {
            error "$name: set_driving_cell runs over several lines"
          }
          continue
        }
        lappend kept $line
      }
      close $source
      if {[regexp {set_driving_cell} [join $kept \n]]} {
        error "$name: set_driving_cell is left in the model constraints"
      }
      set copy [open $model_dir/$name w]
      puts -nonewline $copy [join $kept \n]
      close $copy
    }

    read_corner $corner
    read_db $build_dir/6_final.odb
    read_spef $view_dir/${view_name}_$corner.spef

    # Time the routed tree alone at this corner
    # A session with several corners loaded gives the fast view the slow
    # clock-to-output, so the Makefile runs this once for each corner.
    set ::clock_tree_built 1
    read_sdc $model_dir/dts_func.sdc
    set_propagated_clock [all_clocks]
    report_worst_slack -max
    report_worst_slack -min

    set model $view_dir/${view_name}_$corner.lib
    write_timing_model -library_name ${view_name}_$corner -cell_name dts $model

    # Turn the supply pins into power and ground pins
    # write_timing_model lists VDD and VSS as plain inputs, which the chip's
    # netlist would then have to drive.
    set stream [open $model]
    set text [read $stream]
    close $stream
    if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> volts]} {
      error "$model: no nom_voltage"
    }
    foreach {supply type level} [list VDD primary_power $volts VSS primary_ground 0.0] {
      set pattern "pin\\(\"$supply\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
      set group "pg_pin(\"$supply\") {\n      voltage_name : $supply;\n      pg_type : $type;\n    }"
      if {[regsub $pattern $text $group text] != 1} {
        error "$model: no plain $supply pin to turn into a pg_pin"
      }
      regsub {(\n  voltage_unit[^\n]*\n)} $text "\\1  voltage_map ($supply, $level);\n" text
    }
    set stream [open $model w]
    puts -nonewline $stream $text
    close $stream
  }

  default {
    error "unknown view step $::env(DTS_VIEW_STEP)"
  }
}

puts "Views: $::env(DTS_VIEW_STEP) done"
