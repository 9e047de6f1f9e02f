# Static IR estimate

# Estimates the static drop of VDD and VSS on a placed database, with the
# feed points of a [power] table as voltage sources, until sign-off's ir check
# runs on the final layout (doc/flow.rst, Power grid):
#
#   IR_DATABASE=DB [IR_SOURCES=TOML] [IR_OUT=DIR] \
#     openroad -no_init -no_splash -exit -threads 4 scripts/ir_estimate.tcl

source flow/load.tcl

set database $::env(IR_DATABASE)
set sources_file [expr {[info exists ::env(IR_SOURCES)] ? $::env(IR_SOURCES) : "signoff/dts_common.toml"}]
set out_dir [expr {[info exists ::env(IR_OUT)] ? $::env(IR_OUT) : "$build_dir/ir"}]
file mkdir $out_dir
set supply 0.7
set limit_pct 2.5
set macro_watts {fakeram7_64x256 3.0e-3 fakeram_256x128 3.0e-3 fakeram_256x64 2.0e-3}

# Write the feed points of each net as voltage sources
# Each point becomes a source 1 um across at the rail's level.
set input [open $sources_file]
set text [read $input]
close $input
foreach {net_name level} [list VDD $supply VSS 0.0] {
  if {![regexp "sources\\.$net_name = \\\[(.*?)\n\\\]" $text -> body]} {
    error "no sources.$net_name in $sources_file"
  }
  set output [open $out_dir/$net_name.src w]
  set count 0
  foreach {-> x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $body] {
    puts $output "$x, $y, 1.0, $level"
    incr count
  }
  close $output
  if {$count == 0} {
    error "sources.$net_name in $sources_file holds no M9 point"
  }
  dict set source_count $net_name $count
}
puts "Database $database, sources $sources_file ([dict get $source_count VDD] VDD and [dict get $source_count VSS] VSS points)"

# Read the kit and macro views at TT
set lib_dir $platform_dir/lib/NLDM
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro [dict keys $macro_watts] {
  read_lef $platform_dir/lef/$macro.lef
}
suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
  foreach group {AO_ INVBUF_ OA_ SIMPLE_ SEQ_} release {211120.lib.gz 220122.lib.gz 211120.lib.gz 211120.lib.gz 220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_$group${vt}_TT_nldm_$release
  }
}
foreach macro [dict keys $macro_watts] {
  read_liberty $lib_dir/$macro.lib
}

# Open the database with the flow's constraints and layer resistances
read_db $database
read_constraints
estimate_parasitics -placement

# Set the macro powers
# Every macro takes the power that the specification states for it, in
# place of its Liberty figure.
set block [ord::get_db_block]
set macro_total 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_watts $master]} {
    set watts [dict get $macro_watts $master]
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set macro_total [expr {$macro_total + $watts}]
  }
}
puts [format "Macros %.1f mW" [expr {$macro_total * 1e3}]]

# Drive the receive bus at the bench's rate
# The bench gives rx_in new random data every cycle, so every net from a pin
# to the column flop and on to rx_out toggles half the cycles.
set bus_rate 0.5
set bus_pins {}
foreach port [get_ports rx_in*] {
  set net [get_nets [get_full_name $port]]
  while {[llength [set loads [get_pins -of_objects $net -filter "direction==input"]]] == 1} {
    set cell [get_cells -of_objects $loads]
    set out [get_pins -of_objects $cell -filter "direction==output"]
    lappend bus_pins $out
    if {![get_property [get_lib_cells -of_objects $cell] is_buffer]} {
      break
    }
    set net [get_nets -of_objects $out]
  }
}
foreach port [get_ports rx_out*] {
  set net [get_nets [get_full_name $port]]
  while {[llength [set driver [get_pins -of_objects $net -filter "direction==output"]]] == 1} {
    lappend bus_pins $driver
    set cell [get_cells -of_objects $driver]
    if {![get_property [get_lib_cells -of_objects $cell] is_buffer]} {
      break
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==input"]]
  }
}
set bus_pins [lsort -unique $bus_pins]
puts "Receive bus: [llength $bus_pins] driver pins at $bus_rate"

# Scale the toggle rate of every other pin to the workload's logic power
# OpenSTA's propagated activity makes the XOR trees of the SEC-DED decoders
# toggle up to 6.6 times a cycle, which no registered design does without
# glitches, so every pin takes one rate instead. The workload gave the logic
# 52.9 mW of the block's 99.5 mW in the full sign-off run.
set logic_target [expr {[info exists ::env(IR_LOGIC_MW)] ? $::env(IR_LOGIC_MW) : 52.9}]
proc logic_power {rate} {
  global bus_pins bus_rate
  set_power_activity -global -activity $rate
  set_power_activity -input_ports [get_ports rx_in*] -activity $bus_rate
  set_power_activity -pins $bus_pins -activity $bus_rate
  set groups [sta::design_power [sta::cmd_scene]]
  set logic_mw [expr {([lindex $groups 3] - [lindex $groups 19]) * 1e3}]
  puts [format "Toggle rate %.4f: logic %.1f mW" $rate $logic_mw]
  return $logic_mw
}
set low 0.0
set high 0.5
for {set step 0} {$step < 12} {incr step} {
  set rate [expr {($low + $high) / 2}]
  set logic_mw [logic_power $rate]
  if {abs($logic_mw - $logic_target) < 0.5} {
    break
  }
  if {$logic_mw < $logic_target} {
    set low $rate
  } else {
    set high $rate
  }
}
report_power

# Solve each net and find its worst pin
set misses 0
foreach {net_name level} [list VDD $supply VSS 0.0] {
  set_pdnsim_net_voltage -net $net_name -voltage $level
  puts "Solving $net_name from [dict get $source_count $net_name] feed points"
  analyze_power_grid -net $net_name -vsrc $out_dir/$net_name.src \
    -voltage_file $out_dir/$net_name.voltage.csv -error_file $out_dir/$net_name.error.txt

  set input [open $out_dir/$net_name.voltage.csv]
  gets $input
  set worst -1.0
  while {[gets $input line] >= 0} {
    lassign [split $line ,] inst term layer x y volts
    set drop [expr {abs($volts - $level)}]
    if {$drop > $worst} {
      set worst $drop
      set where [format "%s (%.2f, %.2f)" $inst $x $y]
    }
  }
  close $input
  set pct [expr {100.0 * $worst / $supply}]
  set verdict [expr {$pct <= $limit_pct ? "within" : "above"}]
  if {$pct > $limit_pct} {
    incr misses
  }
  puts [format "IR %s %.2f mV, %.2f%% of %.2f V, %s %.1f%%, at %s" \
    $net_name [expr {$worst * 1e3}] $pct $supply $verdict $limit_pct $where]
}
puts "IR estimate done, $misses of 2 nets above $limit_pct%"
