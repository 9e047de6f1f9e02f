# dts clock tree

source flow/load.tcl
open_stage 3_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# Split the clock gates at macro columns (flow/gate_split.tcl)
# The clones stand at the centre of their registers and are legalized here.
source flow/gate_split.tcl
split_clock_gates $block ICG*

# Repair the nets that the split lengthened
# A gate's enable net now reaches each of its clones, on both sides of a
# macro column, and the stages after this one found its slew at 1,025.6 ps
# (run dts_r7) and 1,126.8 ps (trial at density 0.45) against 320 ps.
estimate_parasitics -placement
repair_design
# Cells crowded beside the bank column reach a free site only beyond a bank,
# further than the legalizer's default reach.
detailed_placement -max_displacement {1000 200}
global_connect

# Take the macro clock pins off the net
# The tree builder would give the macros a tree of their own, clocked far
# ahead of their registers, so they are hung on leaves of their own below.
set clock_net [[$block findBTerm clk] getNet]
foreach inst $macros {
  [$inst findITerm clk] disconnect
}
puts "Took [llength $macros] macro clock pins off [$clock_net getName]"

# Build the trees of clk and ring_clk
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list BUFx12f_ASAP7_75t_L \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 40 \
  -apply_ndr none \
  -repair_clock_nets

# Time with the tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance the leaves of clk
# Early branches are delayed towards the 98% point of the register arrivals
# (flow/clock_balance.tcl), in up to five passes of at most two buffers.
source flow/clock_balance.tcl
set added [balance_leaves $clock_net 6 8.0 20.0 0.98 BUFx4f_ASAP7_75t_L]
puts "Added $added leaf buffers to clk"

# Find the registers that launch into a macro input
# The search follows the fan-in for a few gates, since write data and
# enables pass through muxes on their way to the macro.
proc launch_registers {iterm} {
  set found {}
  set seen {}
  set frontier [list $iterm]
  for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
    set next {}
    foreach sink $frontier {
      set net [$sink getNet]
      if {$net eq "NULL"} continue
      foreach candidate [$net getITerms] {
        if {![$candidate isOutputSignal]} continue
        set inst [$candidate getInst]
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        if {[string match SDFH* [[$inst getMaster] getName]]} {
          lappend found [$inst getName]
          continue
        }
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend next $input
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

# Read the early and late clock arrival of a pin, in ps
proc arrival {pin_name} {
  set pin [get_pins $pin_name]
  return [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

# Pair the macros that share a channel
# Macros of one master at one height stand side by side, two to a channel.
set rows {}
foreach inst $macros {
  lassign [$inst getLocation] x y
  dict lappend rows [list [[$inst getMaster] getName] [expr {round($y / (10.0 * $dbu))}]] [list $x $inst]
}
set pairs {}
dict for {key row} $rows {
  set sorted [lmap entry [lsort -integer -index 0 $row] {lindex $entry 1}]
  foreach {left right} $sorted {
    lappend pairs [list $left $right]
  }
}
puts "Found [llength $pairs] macro pairs"

# Find the tree's driver pins
# Gated branches are left out, because no macro clock is gated.
set taps {}
set visit [list $clock_net]
while {[llength $visit]} {
  set net [lindex $visit 0]
  set visit [lrange $visit 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    if {[$output getNet] eq "NULL"} continue
    lappend taps [list [$inst getName]/Y $output]
    lappend visit [$output getNet]
  }
}
puts "Found [llength $taps] buffer outputs on the ungated tree of clk"
set tap_arrivals {}
foreach tap $taps {
  lassign $tap name iterm
  lassign [$iterm getAvgXY] found x y
  dict set tap_arrivals $name [list {*}[arrival $name] $x $y $iterm]
}

# Pick the tap whose early arrival is nearest a target
# Taps further than the reach from the pair's clock pins are not taken.
proc nearest_tap {target x y reach {tried {}}} {
  global tap_arrivals dbu
  set best ""
  set best_error 1e9
  dict for {name entry} $tap_arrivals {
    if {$name in $tried} continue
    lassign $entry early late tap_x tap_y iterm
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
    if {$distance > $reach} continue
    set error [expr {abs($early - $target)}]
    if {$error < $best_error} {
      set best $name
      set best_error $error
    }
  }
  if {$best eq "" && $reach < 1e6} {
    puts [format "No tap within %.0f um of %.1f %.1f um, so the whole tree is searched" $reach [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    return [nearest_tap $target $x $y 1e9 $tried]
  }
  return $best
}

# Measure the channel registers of each pair
# The macros are clocked 45 ps ahead of their channel registers, taken as the
# mean of the fast and slow leads. That holds the macro inputs at the fast
# corner and leaves the read side over 100 ps, while the write paths at the
# slow corner lose about 60 ps instead of the 90 that a 45 ps fast lead costs.
set macro_lead 45.0
set pair_data {}
set pair_index 0
foreach pair $pairs {
  set registers {}
  foreach inst $pair {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} continue
      foreach register [launch_registers $iterm] {
        dict set registers $register 1
      }
    }
  }

  # Leave out registers that the clock does not reach
  set early_sum 0.0
  set late_sum 0.0
  set count 0
  foreach name [dict keys $registers] {
    lassign [arrival $name/CLK] early late
    if {abs($early) > 1e6 || abs($late) > 1e6} {
      dict unset registers $name
      continue
    }
    set early_sum [expr {$early_sum + $early}]
    set late_sum [expr {$late_sum + $late}]
    incr count
  }

  # Find the middle of the two clock pins
  set pin_x 0
  set pin_y 0
  set clock_pins {}
  foreach inst $pair {
    lassign [[$inst findITerm clk] getAvgXY] found x y
    set pin_x [expr {$pin_x + $x / 2}]
    set pin_y [expr {$pin_y + $y / 2}]
    lappend clock_pins [$inst getName]/clk
  }
  set target [expr {$early_sum / $count - $macro_lead / 1.5}]
  puts [format "Pair %d (%s): %d channel registers at %.1f ps fast and %.1f ps slow, target %.1f ps at %.1f %.1f um" \
    $pair_index [[lindex $pair 0] getName] $count [expr {$early_sum / $count}] [expr {$late_sum / $count}] $target \
    [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]]
  dict set pair_data $pair_index [dict create clock_pins $clock_pins registers $registers \
    register_early [expr {$early_sum / $count}] register_late [expr {$late_sum / $count}] \
    target $target x $pin_x y $pin_y tried {} results {}]
  incr pair_index
}

# Hang each pair on the tree ahead of its target
# A leaf buffer adds about 12 ps at the fast corner. Each pair is hung on a
# tap about 40 ps earlier than it needs, and delay buffers in front of its
# leaf buffer then bring it to the target. Moving the leaves between taps
# alone did not converge: a macro leaf changes the arrival of the tap that
# it loads, and in run dts_r6 two pairs ended 70 to 82 ps ahead.
set macro_margin 40.0
dict for {index data} $pair_data {
  set tap [nearest_tap [expr {[dict get $data target] - 12.0 - $macro_margin}] [dict get $data x] [dict get $data y] 100.0]
  dict set pair_data $index tap $tap
  set tap_net [[lindex [dict get $tap_arrivals $tap] 4] getNet]
  foreach pin [dict get $data clock_pins] {
    connect_pin [get_nets [$tap_net getName]] [get_pins $pin]
  }
}

# Give each pair a leaf buffer of its own
# A BUFx6f leaf left the macro clock pins at 94 ps of slew at the slow
# corner, so the leaf is a BUFx12f. insert_buffer stops with EST-0104 after
# an edit that has no estimate yet.
dict for {index data} $pair_data {
  estimate_parasitics -placement
  set load_pins {}
  foreach pin [dict get $data clock_pins] {
    lappend load_pins [get_pins $pin]
  }
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $load_pins \
    -location [list [expr {[dict get $data x] / double($dbu)}] [expr {[dict get $data y] / double($dbu)}]] \
    -buffer_name clock_macro_leaf_$index -net_name clock_macro_net_$index
}

# Find each leaf buffer by its net, since insert_buffer may number its name
dict for {index data} $pair_data {
  set macro_pin [lindex [dict get $data clock_pins] 0]
  set macro [$block findInst [string range $macro_pin 0 end-4]]
  foreach iterm [[[$macro findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set pair_data $index leaf [[$iterm getInst] getName]
    }
  }
}

# Delay each pair to its lead
# A BUFx4f in front of the leaf buffer adds about 13 ps, averaged over both
# corners. A pair that is still late moves to an earlier tap.
set macro_buffers 0
for {set pass 0} {$pass < 10} {incr pass} {
  estimate_parasitics -placement
  set changed 0
  dict for {index data} $pair_data {
    if {[dict exists $data done]} continue
    set tap [dict get $data tap]
    lassign [arrival [lindex [dict get $data clock_pins] 0]] macro_early macro_late
    set lead [expr {([dict get $data register_early] - $macro_early + [dict get $data register_late] - $macro_late) / 2}]
    set error [expr {$macro_lead - $lead}]
    puts [format "Pass %d, pair %d: macros at %.1f / %.1f ps from %s, %.1f ps ahead on average" $pass $index $macro_early $macro_late $tap $lead]
    set leaf [dict get $data leaf]
    if {$error < -7.0} {
      insert_pin_buffer [[$block findInst $leaf] findITerm A] BUFx4f_ASAP7_75t_L macro_$macro_buffers
      incr macro_buffers
      incr changed
    } elseif {$error > 10.0} {
      set tap_early [lindex [dict get $tap_arrivals $tap] 0]
      dict lappend data tried $tap
      set better [nearest_tap [expr {$tap_early - $error / 1.5 - $macro_margin}] [dict get $data x] [dict get $data y] 100.0 [dict get $data tried]]
      if {$better eq ""} {
        dict set data done 1
      } else {
        set input [[$block findInst $leaf] findITerm A]
        # Take off any delay buffers in front of the leaf
        set driver [leaf_driver [$input getNet]]
        while {$driver ne "NULL" && [string match clkbal_macro_* [$driver getName]]} {
          set upstream [[$driver findITerm A] getNet]
          set old_net [$input getNet]
          $input disconnect
          $input connect $upstream
          odb::dbInst_destroy $driver
          odb::dbNet_destroy $old_net
          set driver [leaf_driver $upstream]
        }
        $input disconnect
        $input connect [[lindex [dict get $tap_arrivals $better] 4] getNet]
        dict set data tap $better
        incr changed
      }
    } else {
      dict set data done 1
    }
    dict set pair_data $index $data
  }
  if {!$changed} break
}
puts "Added $macro_buffers delay buffers in front of the macro leaves"

# Size the clock gates to their registers
# Sizing follows the balancing, which can add loads to a gate, and comes
# before the port registers are measured, since it moves their arrival.
# The tree builder puts no buffer below a gate with a small cluster, so an
# ICGx1 drives its registers itself: in run dts_r7 such gates left 43 clock
# pins over the 60 ps slew limit at TT, the worst at 212 ps. The kit's gate
# slews are about 1.6 times larger at SS than at TT, so every gate whose
# registers see more than 80 ps at SS steps up in size, and one that is
# still over at ICGx5 gets a BUFx12f below it.
set gate_sizes {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
set gate_slew_limit 80.0
proc gate_load_slew {inst} {
  set slew 0.0
  set net [[$inst findITerm GCLK] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins [$iterm getName]]
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  return $slew
}
set resized 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(ICGx[0-9]+)_ASAP7_75t_(.+)$} $master_name -> size flavour]} continue
  set step [lsearch $gate_sizes $size]
  if {$step < 0} continue
  while {[gate_load_slew $inst] > $gate_slew_limit && $step < [llength $gate_sizes] - 1} {
    incr step
    $inst swapMaster [[ord::get_db] findMaster [lindex $gate_sizes $step]_ASAP7_75t_$flavour]
  }
  if {[[$inst getMaster] getName] ne $master_name} {
    incr resized
  }
}

# Buffer the gates that are still over
# insert_buffer stops with EST-0104 after an edit that has no estimate yet.
estimate_parasitics -placement
set heavy {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [gate_load_slew $inst] > $gate_slew_limit} {
    lappend heavy $inst
  }
}
foreach inst $heavy {
  estimate_parasitics -placement
  set net [[$inst findITerm GCLK] getNet]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets [$net getName]] \
    -buffer_name gate_leaf -net_name gate_leaf_net
}
estimate_parasitics -placement
set buffered [llength $heavy]
puts "Sized $resized clock gates up and gave $buffered of them a leaf buffer"

# Split the slow leaves
# Registers that the tree builder hangs far from their leaf buffer, or on a
# net that also drives the next level, see the wire's slew, which is about
# the same at SS as at TT (131.8 and 126.2 ps at the worst pin of run
# dts_r12). Such leaves get a twin on the same input net (flow/clock_leaves.tcl)
# until no register sees more than 50 ps at SS, which leaves room for the
# routed wires under the 60 ps limit at TT.
source flow/clock_leaves.tcl
set leaf_slew_limit 50.0
for {set pass 0} {$pass < 3} {incr pass} {
  if {![llength [split_slow_leaves $block $leaf_slew_limit]]} break
  estimate_parasitics -placement
}

# Find the registers behind the ports
# Only buffers and inverters stand between a data port and its register.
# In run dts_r12 some receive bus inputs passed four buffers on their way
# to the flop column, one more than a search of four nets reaches, so the
# search goes eight deep.
# The clocks, resets and scan controls are left out, since no port budget
# applies to them.
set port_registers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] in {clk ring_clk rst_n ring_rst_n scan_en scan_mode}} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set frontier [list $net]
  for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$bterm getIoType] eq "INPUT" && ![$iterm isInputSignal]} continue
        if {[$bterm getIoType] eq "OUTPUT" && ![$iterm isOutputSignal]} continue
        if {[string match SDFH* $master]} {
          dict set port_registers [$inst getName] 1
        } elseif {[regexp {^(BUF|INV)} $master]} {
          set pin [expr {[$bterm getIoType] eq "INPUT" ? "Y" : "A"}]
          lappend next [[$inst findITerm $pin] getNet]
        }
      }
    }
    set frontier $next
  }
}
puts "Found [dict size $port_registers] registers behind the data ports"

# Measure the port registers against the mean of clk
# A register's arrival is taken midway between its early and late latency
# at each corner, as the port skew check takes it, and it is judged at
# both corners.
# Only registers on clk are measured: the ports of ring_clk have budgets of
# their own clock, and in run dts_r6 measuring them against the mean of clk
# put four delay buffers in front of the ring's receive registers, which
# then arrived 110 ps after the rest of ring_clk.
set clk_registers {}
foreach pin [all_registers -clock clk -clock_pins] {
  dict set clk_registers [[sta::sta_to_db_inst [$pin instance]] getName] 1
}
set clk_port_registers 0
foreach name [dict keys $port_registers] {
  if {[dict exists $clk_registers $name]} {
    incr clk_port_registers
  }
}
puts "Of these, $clk_port_registers are clocked by clk"

# Read the midpoint latency of clk at a pin, in ps, as a dict by corner
proc corner_arrivals {pin} {
  set times {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ clk \^ \(clock prop\)} [$path tag] -> corner]} continue
      set time [expr {1e12 * [$path arrival]}]
      if {abs($time) < 1e6} {
        dict lappend times $corner $time
      }
    }
    $paths finish
  }
  set found {}
  dict for {corner values} $times {
    dict set found $corner [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
  }
  return $found
}

# Offsets of the port registers from the mean, as {slow fast} in ps
proc port_offsets {} {
  global port_registers clk_registers
  # Path iterators read stale arrivals until something times the design.
  sta::worst_slack_cmd max
  set sums {slow 0.0 fast 0.0}
  set count 0
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[[[$pin instance] cell] name] in {fakeram7_64x256 fakeram_256x128 fakeram_256x64}} continue
    set times [corner_arrivals $pin]
    if {![dict exists $times slow] || ![dict exists $times fast]} continue
    dict for {corner time} $times {
      dict set sums $corner [expr {[dict get $sums $corner] + $time}]
    }
    incr count
  }
  set slow_mean [expr {[dict get $sums slow] / $count}]
  set fast_mean [expr {[dict get $sums fast] / $count}]
  set offsets {}
  foreach name [dict keys $port_registers] {
    if {![dict exists $clk_registers $name]} continue
    set times [corner_arrivals [get_pins $name/CLK]]
    if {![dict exists $times slow] || ![dict exists $times fast]} continue
    dict set offsets $name [list [expr {[dict get $times slow] - $slow_mean}] [expr {[dict get $times fast] - $fast_mean}]]
  }
  return $offsets
}

# Move the port registers towards the mean
# The tree builder ignores set_clock_latency, so the skew is set by hand.
# Early port registers get a delay buffer on their leaf net with
# insert_buffer -load_pins. A leaf whose port registers are late is moved
# up one level of the tree, to the input net of its own driver.
set window 20.0
for {set pass 0} {$pass < 4} {incr pass} {
  estimate_parasitics -placement
  set early_leaves {}
  set late_leaves {}
  set early_count 0
  set late_count 0
  dict for {name offset} [port_offsets] {
    lassign $offset slow_offset fast_offset
    set net [[[$block findInst $name] findITerm CLK] getNet]
    if {min($slow_offset, $fast_offset) < -$window && max($slow_offset, $fast_offset) < 0} {
      dict lappend early_leaves [$net getName] $name/CLK
      incr early_count
    } elseif {max($slow_offset, $fast_offset) > $window && min($slow_offset, $fast_offset) > 0} {
      dict set late_leaves [$net getName] 1
      incr late_count
    }
  }
  puts "Pass $pass: $early_count early port registers on [dict size $early_leaves] leaves, $late_count late ones on [dict size $late_leaves] leaves"
  if {![dict size $early_leaves] && ![dict size $late_leaves]} break

  # Move the late leaves up one level
  dict for {net_name found} $late_leaves {
    set driver ""
    foreach iterm [[$block findNet $net_name] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set parent_net [[$driver findITerm A] getNet]
    set grandparent ""
    foreach iterm [$parent_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set grandparent [$iterm getInst]
      }
    }
    if {$grandparent eq "" || ![string match BUF* [[$grandparent getMaster] getName]]} continue

    # Keep the leaf below a gate's own buffer
    # In run dts_r10 the passes moved 14 leaf buffers onto the output of
    # u_cpl/u_pin_clock_gate, whose ICGx1 then drove 76 fF at 1,053 ps of
    # slew and clocked the completion port registers 270 ps late.
    set target_net [[$grandparent findITerm A] getNet]
    set target_driver ""
    foreach iterm [$target_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set target_driver [$iterm getInst]
      }
    }
    if {$target_driver eq "" || ![string match BUF* [[$target_driver getMaster] getName]]} continue
    disconnect_pin [get_nets [$parent_net getName]] [get_pins [$driver getName]/A]
    connect_pin [get_nets [[[$grandparent findITerm A] getNet] getName]] [get_pins [$driver getName]/A]
  }

  # Delay the early port registers
  # insert_buffer stops with EST-0104 after an edit that has no estimate yet.
  estimate_parasitics -placement
  dict for {net_name pins} $early_leaves {
    set load_pins {}
    foreach pin $pins {
      lappend load_pins [get_pins $pin]
    }
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $load_pins \
      -buffer_name clock_port_delay -net_name clock_port_net
  }
}

estimate_parasitics -placement

# Take the port budgets from the tree
set ::clock_tree_built 1
read_sdc constraints/dts_func.sdc
set_propagated_clock [all_clocks]

# Drop the scan enable paths into ring_clk
# The flow leaves scan_en and scan_mode free for hold repair, and with the
# tree their paths into ring_clk flops fall under the one-period bound of the
# core to ring crossings. Sign-off holds both inputs constant in every mode,
# so it never times these paths.
set_false_path -setup -from [get_ports {scan_en scan_mode}] -to [get_clocks ring_clk]

# Report timing before repair
estimate_parasitics -placement
report_checks -path_delay max -corner slow -format end -group_path_count 20
report_checks -path_delay min -corner fast -format end -group_path_count 20
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair setup, then hold at both corners
# The hold margin covers the difference between placement estimates and
# extracted wires at the fast corner.
repair_timing -setup -repair_tns 100 -verbose
# The platform bars every *xp* cell, the delay cells HB1xp67 to HB4xp67
# among them, so hold repair would build its delay from chains of buffers.
# They are freed for hold repair alone: each gives several buffers' delay
# on one site's width, which cuts the number of hold cells that detailed
# routing has to reach.
set delay_cells [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 10 -verbose
set_dont_use $delay_cells

# Legalize the repaired placement
detailed_placement -max_displacement {1000 200}
optimize_mirroring
check_placement -verbose

# Connect the supplies of the new cells
global_connect

# Give the trunk double width and spacing on M4 to M7
# The trunk is every clock net that drives only tree buffers. On M1 to M3,
# where its stacks land on the buffer pins, it keeps the default rule, since
# double width there (run dts_r7) left jogs that broke the rectangle-only
# rule. At the default width on M4 to M7 the latest clk arrival on the
# global routes rose from 591 to 838 ps (runs/route.rst). The global-route
# stage takes the rule off again, since the incremental global router fails
# with it in place.
create_ndr -name clock_trunk -spacing {M1:M3 *1 M4:M7 *2} -width {M1:M3 *1 M4:M7 *2}
set trunk 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set buffers 0
  set others 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      incr buffers
    } else {
      incr others
    }
  }
  if {$buffers && !$others} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk
  }
}
puts "Gave $trunk trunk nets the clock_trunk rule"

# Report the clock trees
estimate_parasitics -placement
report_clock_skew

# Report insertion delay and skew at the registers
# Macros are left out, since they are hung ahead of their registers.
foreach clock_name {clk ring_clk} {
  set early {}
  set late {}
  set slew 0.0
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    if {[[[$pin instance] cell] name] in {fakeram7_64x256 fakeram_256x128 fakeram_256x64}} continue
    lappend early [get_property $pin arrival_min_rise]
    lappend late [get_property $pin arrival_max_rise]
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  set mean_late [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  puts [format "Clock %s: %d registers, late insertion %.1f ps (%.1f to %.1f), skew %.1f ps late and %.1f ps early, worst clock pin slew %.1f ps" \
    $clock_name [llength $late] $mean_late [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
    [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}] \
    [expr {[tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early]}] $slew]
}

# Report the macro leaves against their channel registers
dict for {index data} $pair_data {
  set early_sum 0.0
  set late_sum 0.0
  set registers [dict get $data registers]
  foreach name [dict keys $registers] {
    lassign [arrival $name/CLK] early late
    set early_sum [expr {$early_sum + $early}]
    set late_sum [expr {$late_sum + $late}]
  }
  set count [dict size $registers]
  foreach pin [dict get $data clock_pins] {
    lassign [arrival $pin] macro_early macro_late
    puts [format "Macro %s: %d channel registers, fast %.1f ps, %.1f ahead; slow %.1f ps, %.1f ahead; slew %.1f ps" \
      $pin $count $macro_early [expr {$early_sum / $count - $macro_early}] $macro_late [expr {$late_sum / $count - $macro_late}] \
      [get_property [get_pins $pin] slew_max]]
  }
}

# Report timing at both corners
report_checks -path_delay max -corner slow -format end -group_path_count 5
report_checks -path_delay min -corner fast -format end -group_path_count 5
report_checks -path_delay max -corner slow -fields {slew cap fanout}
report_checks -path_delay min -corner fast -fields {slew cap fanout}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout

write_db $build_dir/4_cts.odb
