# Clock arrival at port registers

source flow/load.tcl
set_thread_count 4
read_libraries

# Pick the database
set database [expr {[info exists ::env(SKEW_DATABASE)] ? $::env(SKEW_DATABASE) : ""}]
if {$database eq ""} {
  foreach stage {6_final 5_route 4_cts 3_place 3_scan} {
    if {[file exists $build_dir/$stage.odb]} {
      set database $build_dir/$stage.odb
      break
    }
  }
}
if {$database eq "" || ![file exists $database]} {
  puts "ERROR no database to read (SKEW_DATABASE '$database')"
  exit 1
}
puts "Reading $database"
read_db $database
read_sdc constraints/dts_func.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# Propagate the clocks from the tree on
# Before the tree the timer keeps the clocks ideal, so every register sees the ideal latency.
# The clocks are propagated before the wires are estimated, because the estimate leaves ideal clock nets without
# wires: on the tree of run dts_r12 that put the mean clk arrival at SS 192 ps early and 586 port registers more
# than 30 ps from it, against one with the wires.
set propagated [regexp {^[4-6]_} [file tail $database]]
if {$propagated} {
  set_propagated_clock [all_clocks]
  puts "Clocks propagated through the tree"
} else {
  puts "Clocks are ideal in this database, which has no clock tree yet: every arrival is the ideal latency"
}

# Read the extracted wires of the final database
# The routed clock wires differ from the placement estimate, so the final
# database is judged only with its SPEF, as sign-off times it.
set spef [file rootname $database].spef
if {[file tail $database] eq "6_final.odb"} {
  if {![file exists $spef]} {
    puts "ERROR no extracted parasitics $spef for the final database"
    exit 1
  }
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  puts "Parasitics read from $spef"
} else {
  estimate_parasitics -placement
  puts "Parasitics estimated from placement"
}

# Time the design, which fills in the arrivals read below
report_worst_slack -max

# Find the macros
set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macro_masters [$master getName]
    }
  }
}

# Measure every register clock pin
# A propagated arrival is taken midway between the early and the late latency of the rising edge.
set clock_pins {}
set domain {}
set arrival {}
set macros {}
foreach pin [all_registers -clock_pins] {
  set inst_name [get_full_name [$pin instance]]
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> corner clock_name]} continue
      set edge_time [[sta::find_clock $clock_name] time rise]
      dict lappend times $corner [expr {1e12 * ([$path arrival] - $edge_time)}]
      dict set domain $inst_name $clock_name
    }
    $paths finish
  }
  if {![dict size $times]} continue
  dict set clock_pins [get_full_name $pin] $inst_name
  if {[[[$pin instance] cell] name] in $macro_masters} {
    dict set macros $inst_name 1
  }
  if {$propagated} {
    dict for {corner values} $times {
      dict set arrival $inst_name $corner [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
    }
  }
}
puts "Found [dict size $clock_pins] register clock pins, [dict size $macros] of them on macros"
if {![dict size $clock_pins]} {
  puts "ERROR no register clock pin has a clock"
  exit 1
}

# Record a port of a register once
proc add_port {inst_name port} {
  global port_registers
  if {![dict exists $port_registers $inst_name] || $port ni [dict get $port_registers $inst_name]} {
    dict lappend port_registers $inst_name $port
  }
}

# Find the registers on port paths
# Input paths end at the first register, and output paths start at the last one, whose clock pin is on the path.
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk ring_clk}} {
    lappend inputs $port
  }
}
set port_registers {}
set ideal {}
set skipped {}
foreach corner {slow fast} {
  set started [clock seconds]
  set input_ends [find_timing_paths -from $inputs -path_delay max -corner $corner -group_path_count 1000000 -endpoint_path_count 1]
  foreach path_end $input_ends {
    if {[$path_end is_output_delay]} continue
    set inst_name [get_full_name [[$path_end pin] instance]]
    if {![dict exists $domain $inst_name]} {
      dict set skipped [get_full_name [$path_end pin]] [get_full_name [lindex [[$path_end path] pins] end]]
      continue
    }
    add_port $inst_name [get_full_name [lindex [[$path_end path] pins] end]]
    dict set ideal $inst_name $corner [expr {1e12 * [$path_end target_clk_delay]}]
  }
  set output_ends [find_timing_paths -to [all_outputs] -path_delay max -corner $corner -group_path_count 1000000 -endpoint_path_count 1]
  foreach path_end $output_ends {
    foreach pin [[$path_end path] pins] {
      set name [get_full_name $pin]
      if {[dict exists $clock_pins $name]} {
        set inst_name [dict get $clock_pins $name]
        add_port $inst_name [get_full_name [$path_end pin]]
        dict set ideal $inst_name $corner [expr {1e12 * [$path_end source_clk_latency]}]
        break
      }
    }
  }
  puts "Corner $corner: [llength $input_ends] input and [llength $output_ends] output path ends in [expr {[clock seconds] - $started}] s"
}
puts "Found [dict size $port_registers] registers on port paths"
dict for {pin port} $skipped {
  puts "  not a register: $pin after $port"
}
if {!$propagated} {
  set arrival $ideal
}

# Compare each domain at each corner
set out_dir [expr {[info exists ::env(SKEW_OUT)] ? $::env(SKEW_OUT) : "build/owncheck/port_clock_skew"}]
file mkdir $out_dir
set table [open $out_dir/arrivals.tsv w]
puts $table "corner\tclock\tregister\tport\tarrival_ps\toffset_ps"
set misses 0
foreach corner {slow fast} {
  foreach clock_name {clk ring_clk} {
    set clock [sta::find_clock $clock_name]
    set period_ps [expr {1e12 * [$clock period]}]
    set limit_ps [expr {min(0.05 * $period_ps, 30.0)}]

    # Collect the domain and its port registers
    set all_times {}
    set port_times {}
    dict for {inst_name clock_of} $domain {
      if {$clock_of ne $clock_name || ![dict exists $arrival $inst_name $corner]} continue
      set time [dict get $arrival $inst_name $corner]
      if {![dict exists $macros $inst_name]} {
        lappend all_times $time
      }
      if {[dict exists $port_registers $inst_name]} {
        lappend port_times [list $inst_name $time]
      }
    }
    if {![llength $port_times]} {
      puts "ERROR corner $corner, $clock_name: no register on a port path"
      incr misses
      continue
    }

    # Take the mean over every register of the domain
    # Ideal clocks give every register the same latency, so the port registers stand for the domain there.
    if {!$propagated} {
      set all_times [lmap entry $port_times {lindex $entry 1}]
    }
    set mean [expr {[tcl::mathop::+ {*}$all_times] / [llength $all_times]}]
    set earliest [tcl::mathfunc::min {*}$all_times]
    set latest [tcl::mathfunc::max {*}$all_times]
    set port_values [lmap entry $port_times {lindex $entry 1}]
    set port_mean [expr {[tcl::mathop::+ {*}$port_values] / [llength $port_values]}]
    set spread [expr {[tcl::mathfunc::max {*}$port_values] - [tcl::mathfunc::min {*}$port_values]}]

    # Judge each port register against the domain mean
    set worst 0.0
    set worst_name [lindex $port_times 0 0]
    set far {}
    foreach entry $port_times {
      lassign $entry inst_name time
      set offset [expr {$time - $mean}]
      puts $table [format "%s\t%s\t%s\t%s\t%.1f\t%.1f" $corner $clock_name $inst_name [join [dict get $port_registers $inst_name] ,] $time $offset]
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_name $inst_name
      }
      if {abs($offset) > $limit_ps} {
        lappend far [list [expr {abs($offset)}] $offset $inst_name]
      }
    }
    if {$propagated} {
      puts [format "Corner %s, %s: %d registers, insertion delay %.1f ps (%.1f to %.1f), skew %.1f ps" \
        $corner $clock_name [llength $all_times] $mean $earliest $latest [expr {$latest - $earliest}]]
      puts [format "  %d port registers: mean %.1f ps, spread %.1f ps, furthest %+.1f ps from the domain mean at %s" \
        [llength $port_times] $port_mean $spread $worst $worst_name]
    } else {
      puts [format "Corner %s, %s: ideal latency %.1f ps at all %d port registers" \
        $corner $clock_name $port_mean [llength $port_times]]
    }
    if {[llength $far]} {
      puts [format "  MISS %d port registers lie more than %.1f ps from the mean" [llength $far] $limit_ps]
      foreach entry [lrange [lsort -real -decreasing -index 0 $far] 0 19] {
        lassign $entry distance offset inst_name
        puts [format "    %+.1f ps  %s (%s)" $offset $inst_name [join [dict get $port_registers $inst_name] ", "]]
      }
      incr misses
    } else {
      puts [format "  every port register within %.1f ps of the mean" $limit_ps]
    }
  }
}
close $table
puts "Arrivals written to $out_dir/arrivals.tsv"

if {$misses} {
  puts "PORT CLOCK SKEW FAIL: $misses domain and corner misses"
  exit 1
}
if {$propagated} {
  puts "PORT CLOCK SKEW PASS"
} else {
  puts "PORT CLOCK SKEW PASS with ideal clocks, before the clock tree"
}
