# Clock pin slew at TT

source flow/settings.tcl
set_thread_count 4

# Read the kit and macro views at TT
# The macros have a typical view only, which serves here as it is.
set lib_dir $platform_dir/lib/NLDM
set macro_names {fakeram7_64x256 fakeram_256x128 fakeram_256x64}
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_names {
  read_lef $platform_dir/lef/$macro.lef
}
suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
  foreach group {AO_ INVBUF_ OA_ SIMPLE_ SEQ_} release {211120.lib.gz 220122.lib.gz 211120.lib.gz 211120.lib.gz 220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_$group${vt}_TT_nldm_$release
  }
}
foreach macro $macro_names {
  read_liberty $lib_dir/$macro.lib
}

# Pick the database
set database [expr {[info exists ::env(SLEW_DATABASE)] ? $::env(SLEW_DATABASE) : "$build_dir/4_cts.odb"}]
if {![file exists $database]} {
  puts "ERROR no database $database"
  exit 1
}
puts "Reading $database"
read_db $database
set ::clock_tree_built 1
read_sdc constraints/dts_func.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# Read extracted wires where the database has them
set spef [file rootname $database].spef
if {[file exists $spef]} {
  read_spef $spef
  puts "Parasitics read from $spef"
} else {
  estimate_parasitics -placement
  puts "Parasitics estimated from placement"
}
set_propagated_clock [all_clocks]
report_worst_slack -max

# Collect the register clock pins by their driver
set limit [expr {[info exists ::env(SLEW_LIMIT)] ? $::env(SLEW_LIMIT) : 60.0}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set worst 0.0
set worst_pin ""
set pins 0
set over 0
set drivers {}
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  incr pins
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew <= $limit} continue
  incr over
  set iterm [sta::sta_to_db_pin $pin]
  dict lappend drivers [[$iterm getNet] getName] $slew
}
if {!$pins} {
  puts "ERROR no register clock pin"
  exit 1
}

# Describe each driver of slow pins
# The length is the sum of the Manhattan distances from the driver to its
# loads, which a star route would take.
set out_dir [expr {[info exists ::env(SLEW_OUT)] ? $::env(SLEW_OUT) : "build/owncheck/clock_pin_slew"}]
file mkdir $out_dir
set table [open $out_dir/drivers.tsv w]
puts $table "net\tdriver\tmaster\tloads\tover\tworst_ps\tspan_um\tstar_um\tgate_above"
set rows {}
dict for {net_name slews} $drivers {
  set net [$block findNet $net_name]
  set driver ""
  set master ""
  set driver_x 0
  set driver_y 0
  set loads 0
  set x_low 1e12
  set x_high -1e12
  set y_low 1e12
  set y_high -1e12
  set sink_points {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
      set master [[[$iterm getInst] getMaster] getName]
      set driver_x $x
      set driver_y $y
      continue
    }
    incr loads
    lappend sink_points $x $y
    set x_low [expr {min($x_low, $x)}]
    set x_high [expr {max($x_high, $x)}]
    set y_low [expr {min($y_low, $y)}]
    set y_high [expr {max($y_high, $y)}]
  }
  set star 0.0
  foreach {x y} $sink_points {
    set star [expr {$star + (abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
  }
  set span [expr {($x_high - $x_low + $y_high - $y_low) / double($dbu)}]

  # Find the nearest clock gate above the driver
  set gate -
  set above $net
  for {set depth 0} {$depth < 40} {incr depth} {
    set up NULL
    foreach iterm [$above getITerms] {
      if {[$iterm isOutputSignal]} {
        set up [$iterm getInst]
      }
    }
    if {$up eq "NULL"} break
    if {[string match ICG* [[$up getMaster] getName]]} {
      set gate [$up getName]
      break
    }
    set input [$up findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set above [$input getNet]
  }
  set row [list $net_name $driver $master $loads [llength $slews] [tcl::mathfunc::max {*}$slews] $span $star $gate]
  lappend rows $row
  puts $table [format "%s\t%s\t%s\t%d\t%d\t%.1f\t%.1f\t%.1f\t%s" {*}$row]
}
close $table

# Report the worst drivers
puts [format "%d register clock pins, worst slew %.1f ps at %s" $pins $worst $worst_pin]
puts [format "%d pins over %.1f ps at TT on %d nets" $over $limit [llength $rows]]
foreach row [lrange [lsort -real -decreasing -index 5 $rows] 0 39] {
  puts [format "  %6.1f ps  %3d of %3d loads  span %5.1f um  star %6.1f um  %s (%s) gate %s" \
    [lindex $row 5] [lindex $row 4] [lindex $row 3] [lindex $row 6] [lindex $row 7] [lindex $row 1] [lindex $row 2] [lindex $row 8]]
}
puts "Drivers written to $out_dir/drivers.tsv"
