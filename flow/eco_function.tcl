# dts functional ECO on a placed or routed database

source flow/load.tcl
set start_db $::env(ECO_START)
set revision_netlist $::env(ECO_REVISION)
set tag $::env(ECO_TAG)
set eco_dir $build_dir/eco
file mkdir $eco_dir

read_libraries
read_db $start_db
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Record every instance's place and master and every net's pins, so that a
# net whose pins change without an edit recording it is routed again too
source flow/changed_nets.tcl
set start_layout [layout_snapshot $block]

# Find what the start database holds
# A clock port that drives only a few buffers has its tree built.
set clock_tree [expr {[llength [[[$block findBTerm clk] getNet] getITerms]] < 64}]
set guides 0
set wires 0
set fill 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  if {!$guides && [llength [$net getGuides]] > 0} {
    set guides 1
  }
  if {!$wires && [$net getWire] ne "NULL"} {
    set wires 1
  }
  if {$guides && $wires} break
}
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    set fill 1
    break
  }
}
puts "ECO start $start_db: clock tree $clock_tree, global routes $guides, detailed routes $wires, fill $fill"

if {$clock_tree} {
  set ::clock_tree_built 1
}
read_constraints
set_placement_padding -global -left $::cell_padding -right $::cell_padding
if {$clock_tree} {
  set_propagated_clock [all_clocks]
  set_false_path -setup -from [get_ports {scan_en scan_mode}] -to [get_clocks ring_clk]
}

# Report the grant loop
# The loop starts and ends in the scheduler's grant, in-flight and class-count
# registers. Both reports use placement parasitics, so that they compare.
proc report_grant_loop {when} {
  estimate_parasitics -placement
  set registers [get_cells -quiet {u_sched/*grant* u_sched/*flight* u_sched/*class_1_count*}]
  set paths [find_timing_paths -path_delay max -from $registers -to $registers -group_path_count 1]
  if {[llength $paths] == 0} {
    error "no grant loop path found $when the ECO"
  }
  set slack [get_property [lindex $paths 0] slack]
  report_checks -path_delay max -corner slow -from $registers -to $registers
  puts [format "Grant loop slack %s the ECO: %.2f ps" $when $slack]
}
report_grant_loop before

# Report the worst path through the pins that the patch touches
proc report_touched {pins when} {
  estimate_parasitics -placement
  # Look each pin up alone: get_pins matches nothing in a list of names
  # that hold escaped brackets.
  set pin_objects {}
  foreach pin $pins {
    lappend pin_objects {*}[get_pins -quiet $pin]
  }
  if {[llength $pin_objects] == 0} {
    puts "No pin touched by the ECO $when it"
    return
  }
  set paths [find_timing_paths -path_delay max -through $pin_objects -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "No timed path through the ECO's pins $when the ECO"
    return
  }
  set path [lindex $paths 0]
  puts [format "Worst path through the ECO's %d pins %s the ECO: %.2f ps, %s to %s" [llength $pin_objects] $when \
    [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

# Start an incremental global route
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M4-$max_signal_layer
foreach {layer share} $route_reserve {
  set_global_routing_layer_adjustment $layer $share
}
if {$guides || $wires} {
  global_route -start_incremental
}

# Write the start netlist and compute the patch
set physical {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $eco_dir/start.v
set liberty {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO_ INVBUF_ OA_ SIMPLE_ SEQ_} release {211120.lib.gz 220122.lib.gz 211120.lib.gz 211120.lib.gz 220123.lib} {
    lappend liberty $platform_dir/lib/NLDM/asap7sc7p5t_$group${vt}_SS_nldm_$release
  }
}
foreach macro {fakeram7_64x256 fakeram_256x128 fakeram_256x64} {
  lappend liberty $platform_dir/lib/NLDM/$macro.lib
}
set rewire {}
if {[info exists ::env(ECO_REWIRE)] && $::env(ECO_REWIRE) ne ""} {
  set rewire [list --rewire $::env(ECO_REWIRE)]
}
puts [exec python3 scripts/eco_cones.py --start $eco_dir/start.v --revision $revision_netlist \
  {*}$rewire --liberty {*}$liberty --tag $tag --out $eco_dir/patch.tcl 2>@1]

# Netlist edits that the patch calls
set new_insts {}
set new_flops {}
set rewired_from {}
set dirty_nets {}
set rewired 0

proc eco_add_net {name} {
  global block
  odb::dbNet_create $block $name
}

proc eco_add_cell {name master} {
  global block db new_insts
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  lappend new_insts $inst
}

proc eco_add_flop {name master output_net peers} {
  global block db new_insts new_flops
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  [$inst findITerm QN] connect [$block findNet $output_net]
  lappend new_insts $inst
  lappend new_flops [list $inst $peers]
}

proc eco_connect {inst_name pin net_name} {
  global block dirty_nets
  set net [$block findNet $net_name]
  [[$block findInst $inst_name] findITerm $pin] connect $net
  dict set dirty_nets $net 1
}

proc eco_rewire {inst_name pin net_name} {
  global block dirty_nets rewired rewired_from
  set iterm [[$block findInst $inst_name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set dirty_nets $old 1
    dict set rewired_from "$inst_name/$pin" [$old getName]
  }
  set net [$block findNet $net_name]
  $iterm connect $net
  dict set dirty_nets $net 1
  incr rewired
}

proc eco_rewire_port {port_name net_name} {
  global block dirty_nets rewired
  set bterm [$block findBTerm $port_name]
  dict set dirty_nets [$bterm getNet] 1
  $bterm disconnect
  $bterm connect [$block findNet $net_name]
  dict set dirty_nets [$block findNet $net_name] 1
  incr rewired
}

# A removed flop leaves its chain joined around it
proc eco_remove_flop {name} {
  global block dirty_nets removed_count
  set inst [$block findInst $name]
  set scan_in [[$inst findITerm SI] getNet]
  set output [[$inst findITerm QN] getNet]
  if {$output ne "NULL"} {
    foreach iterm [$output getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        $iterm disconnect
        $iterm connect $scan_in
        dict set dirty_nets $scan_in 1
      }
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set dirty_nets [$iterm getNet] 1
    }
  }
  odb::dbInst_destroy $inst
  incr removed_count
}

# Follow a scan net through buffers and inverters to the next scan input or port
proc scan_next {net} {
  set found {}
  set stack [list $net]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match SDFH* $master_name] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
        lappend stack [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# Count the flops of every chain from its scan input
proc chain_lengths {} {
  global block scan_chains
  set lengths {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set count 0
    set end ""
    while {$end eq "" && $count < 100000} {
      set next [scan_next $net]
      if {[llength $next] != 1} {
        set end "broken after $count flops"
        break
      }
      lassign [lindex $next 0] kind object
      if {$kind eq "port"} {
        set end [$object getName]
        break
      }
      incr count
      set net [[$object findITerm QN] getNet]
    }
    lappend lengths $count
    if {$end ne "scan_out\[$chain\]"} {
      puts "Chain $chain: $end"
    }
  }
  return $lengths
}
set chains_before [chain_lengths]

# Time the pins that the patch rewires, as the base has them
set rewired_pins {}
set patch_file [open $eco_dir/patch.tcl]
foreach line [split [read $patch_file] \n] {
  if {[regexp {^eco_rewire \{(.+)\} (\S+) } $line -> inst_name pin]} {
    lappend rewired_pins $inst_name/$pin
  }
}
close $patch_file
report_touched $rewired_pins before

# Apply the patch
set removed_count 0
source $eco_dir/patch.tcl

# Remove the gates that no longer drive anything
# Only cells behind the nets that the patch touched are candidates, so that
# nothing else in the base changes.
set removed_cells {}
set candidates {}
dict for {net flag} $dirty_nets {
  lappend candidates $net
}
set destroyed {}
while {[llength $candidates]} {
  set net [lindex $candidates end]
  set candidates [lrange $candidates 0 end-1]
  if {[dict exists $destroyed $net]} continue
  if {[llength [$net getBTerms]] > 0} continue
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} continue
  foreach inst $drivers {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|ICG|TAPCELL|FILLER|DECAP|fakeram)} $master_name]} continue
    set unloaded 1
    set inputs {}
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
      if {[$iterm isOutputSignal]} {
        foreach load [$other getITerms] {
          if {![$load isOutputSignal]} {
            set unloaded 0
          }
        }
        if {[llength [$other getBTerms]]} {
          set unloaded 0
        }
      } else {
        lappend inputs $other
      }
    }
    if {!$unloaded} continue
    lappend removed_cells "[$inst getName] $master_name"
    odb::dbInst_destroy $inst
    foreach input $inputs {
      lappend candidates $input
      dict set dirty_nets $input 1
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset dirty_nets $net
    dict set destroyed $net 1
    odb::dbNet_destroy $net
  }
}
puts "Removed [llength $removed_cells] cells that drive nothing"
foreach entry $removed_cells {
  puts "  removed $entry"
}

# Place each new cell at the mean of the cells it connects to
# Cells that connect only to new cells take the mean of those, so the
# estimate is repeated until it settles.
proc connected_mean {inst} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pins [$net getITerms]
    if {[llength $pins] > 40} continue
    foreach other $pins {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} continue
      lassign [$other_inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}
for {set round 0} {$round < 4} {incr round} {
  foreach inst $new_insts {
    set place [connected_mean $inst]
    if {[llength $place]} {
      $inst setLocation {*}$place
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $new_insts {
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "new cell [$inst getName] connects to no placed cell"
  }
}

# Take each new gate's inputs from the best copy of a buffered net
# The patch takes the least loaded copy of a buffer tree, which can be a
# root far from the gate. Every buffer below it carries the same function.
# Among the copies whose driver lies within the reach of the gate's own
# loads, the one that arrives first is taken, else the nearest. A gate that
# took over base loads of the same tree takes the earliest copy that fed
# them instead, because the base may have hung its most critical load on a
# copy above the reach of the rest.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc driver_distance {net x y} {
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return 1e30
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  return [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
}
proc driver_arrival {net} {
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return 1e30
  }
  set pin [get_pins -quiet "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  if {$pin eq ""} {
    return 1e30
  }
  set arrival 1e30
  catch {
    set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
  }
  return $arrival
}
proc load_reach {inst x y} {
  set reach 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {$load eq $iterm} continue
      lassign [[$load getInst] getLocation] load_x load_y
      set reach [expr {max($reach, abs($load_x - $x) + abs($load_y - $y))}]
    }
  }
  return $reach
}
proc copies_below {net} {
  global new_set
  set copies [list $net]
  set stack [list $net]
  while {[llength $stack]} {
    set copy [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach load [$copy getITerms] {
      set buffer [$load getInst]
      if {[$load isOutputSignal] || [dict exists $new_set $buffer]} continue
      if {![string match BUF* [[$buffer getMaster] getName]]} continue
      set output [[$buffer findITerm Y] getNet]
      if {$output eq "NULL"} continue
      lappend stack $output
      lappend copies $output
    }
  }
  return $copies
}
proc tree_root {net} {
  global new_set
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return $net
    }
    set buffer [$driver getInst]
    if {[dict exists $new_set $buffer] || ![string match BUF* [[$buffer getMaster] getName]]} {
      return $net
    }
    set net [[$buffer findITerm A] getNet]
  }
}

# Find the base nets that fed the loads now on a new gate's output
proc feed_nets {inst} {
  global block rewired_from
  set feeds {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set key "[[$load getInst] getName]/[[$load getMTerm] getName]"
      if {![dict exists $rewired_from $key]} continue
      set feed [$block findNet [dict get $rewired_from $key]]
      if {$feed ne "NULL"} {
        dict set feeds $feed 1
      }
    }
  }
  return [dict keys $feeds]
}
set new_set {}
foreach inst $new_insts {
  dict set new_set $inst 1
}
set moved_inputs 0
foreach inst $new_insts {
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set reach [load_reach $inst $x $y]
  set feeds [feed_nets $inst]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isOutputSignal] || [$net getSigType] ne "SIGNAL"} continue

    # Take the earliest copy that fed the moved loads
    set fed {}
    if {[llength $feeds]} {
      foreach copy [copies_below [tree_root $net]] {
        if {$copy in $feeds} {
          lappend fed $copy
        }
      }
    }
    if {[llength $fed]} {
      set best ""
      set best_arrival 1e30
      foreach copy $fed {
        set arrival [driver_arrival $copy]
        if {$best eq "" || $arrival < $best_arrival} {
          set best $copy
          set best_arrival $arrival
        }
      }
      if {$best ne $net} {
        $iterm disconnect
        $iterm connect $best
        dict set dirty_nets $net 1
        dict set dirty_nets $best 1
        incr moved_inputs
      }
      puts [format "Took %s/%s from %s, the earliest of %d copies that fed its loads in the base (%.1f ps)" \
        [$inst getName] [[$iterm getMTerm] getName] [$best getName] [llength $fed] $best_arrival]
      continue
    }

    set copies [copies_below $net]
    if {[llength $copies] == 1} continue
    set best ""
    set best_arrival 1e30
    foreach copy $copies {
      if {[driver_distance $copy $x $y] > $reach} continue
      set arrival [driver_arrival $copy]
      if {$best eq "" || $arrival < $best_arrival} {
        set best $copy
        set best_arrival $arrival
      }
    }
    if {$best eq ""} {
      set best $net
      set best_distance [driver_distance $net $x $y]
      foreach copy $copies {
        set distance [driver_distance $copy $x $y]
        if {$distance < $best_distance} {
          set best $copy
          set best_distance $distance
        }
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      dict set dirty_nets $net 1
      dict set dirty_nets $best 1
      puts "Took [$inst getName]/[[$iterm getMTerm] getName] from [$best getName] in place of [$net getName]"
      incr moved_inputs
    }
  }
}
if {$moved_inputs} {
  for {set round 0} {$round < 4} {incr round} {
    foreach inst $new_insts {
      set place [connected_mean $inst]
      if {[llength $place]} {
        $inst setLocation {*}$place
      }
    }
  }
}

# Free the fill around new cells
# Only fill cells within a few microns of a new cell are taken out, so the
# rest of the base's fill keeps its names and places.
set fill_removed 0
set fill_bins {}
set fill_bin [expr {5 * $dbu}]
if {$fill} {
  foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      dict lappend fill_bins "[expr {$x / $fill_bin}] [expr {$y / $fill_bin}]" $inst
    }
  }
}
proc free_fill {insts} {
  global fill_bins fill_bin fill_removed
  foreach inst $insts {
    lassign [$inst getLocation] x y
    for {set column -1} {$column <= 1} {incr column} {
      for {set row -1} {$row <= 1} {incr row} {
        set key "[expr {$x / $fill_bin + $column}] [expr {$y / $fill_bin + $row}]"
        if {![dict exists $fill_bins $key]} continue
        foreach filler [dict get $fill_bins $key] {
          odb::dbInst_destroy $filler
          incr fill_removed
        }
        dict unset fill_bins $key
      }
    }
  }
}

# Legalize the new cells alone
# Every other placed cell is locked around the legalizer and released after.
proc legalize_new {} {
  global block new_insts
  set new_set {}
  foreach inst $new_insts {
    dict set new_set $inst 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_set $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "Legalized [llength $new_insts] new cells with [llength $locked] cells locked"
}
# Size the new gates by their load
# The patch copies gates as synthesis sized them for a netlist without wires.
# A new gate that drives four or more pins takes the strongest drive of its
# function and flavour, and a new gate that drives such a gate takes the next
# drive up.
proc drive_of {name} {
  if {[regexp {x(\d+)_ASAP7_75t_} $name -> drive]} {
    return $drive
  }
  return 0
}
proc drives {master_name} {
  global db
  set found {}
  if {![regexp {^([A-Za-z0-9]+?)x(\d+)_ASAP7_75t_(R|L|SL)$} $master_name -> function drive flavour]} {
    return {}
  }
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      set candidate [$master getName]
      if {[regexp "^${function}x(\\d+)_ASAP7_75t_${flavour}\$" $candidate]} {
        lappend found [list [drive_of $candidate] $candidate]
      }
    }
  }
  return [lsort -integer -index 0 $found]
}
proc output_loads {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set loads {}
      foreach load [[$iterm getNet] getITerms] {
        if {$load ne $iterm} {
          lappend loads [$load getInst]
        }
      }
      return $loads
    }
  }
  return {}
}
proc resize {inst choice reason} {
  global db
  set master_name [[$inst getMaster] getName]
  set options [drives $master_name]
  if {[llength $options] == 0} return
  if {$choice eq "largest"} {
    set target [lindex $options end 1]
  } else {
    set target $master_name
    foreach option $options {
      if {[lindex $option 0] > [drive_of $master_name]} {
        set target [lindex $option 1]
        break
      }
    }
  }
  if {$target ne $master_name} {
    $inst swapMaster [$db findMaster $target]
    puts "Sized [$inst getName] from $master_name to $target ($reason)"
  }
}
set strong {}
foreach inst $new_insts {
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  set loads [output_loads $inst]
  if {[llength $loads] >= 4} {
    resize $inst largest "[llength $loads] loads"
    dict set strong $inst 1
  }
}
foreach inst $new_insts {
  if {[dict exists $strong $inst] || [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  foreach load [output_loads $inst] {
    if {[dict exists $strong $load]} {
      resize $inst next "drives [$load getName]"
      break
    }
  }
}

free_fill $new_insts
legalize_new
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set dirty_nets [$iterm getNet] 1
    }
  }
}

# Hang each new flop on the clock leaf and in the chain of its nearest peer
# The peers are the flops that share the new flop's clock in the revision's
# synthesis, so a gated clock gives the cells behind its own clock gate.
foreach entry $new_flops {
  lassign $entry flop peers
  lassign [$flop getLocation] x y
  set nearest NULL
  set best 1e30
  foreach peer_name $peers {
    set peer [$block findInst $peer_name]
    if {$peer eq "NULL" || [[$peer findITerm SI] getNet] eq "NULL"} continue
    lassign [$peer getLocation] peer_x peer_y
    set distance [expr {abs($peer_x - $x) + abs($peer_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $peer
    }
  }
  if {$nearest eq "NULL"} {
    error "no chained peer found for [$flop getName]"
  }
  foreach pin {CLK SE} {
    [$flop findITerm $pin] connect [[$nearest findITerm $pin] getNet]
  }

  # Insert the flop ahead of its peer in the peer's chain
  set scan_in [[$nearest findITerm SI] getNet]
  [$flop findITerm SI] connect $scan_in
  [$nearest findITerm SI] disconnect
  [$nearest findITerm SI] connect [[$flop findITerm QN] getNet]
  foreach net [list $scan_in [[$flop findITerm QN] getNet] [[$flop findITerm CLK] getNet] [[$flop findITerm SE] getNet]] {
    dict set dirty_nets $net 1
  }
  puts [format "New flop %s: clock %s and chain of %s, %.1f um away" [$flop getName] \
    [[[$flop findITerm CLK] getNet] getName] [$nearest getName] [expr {$best / double($dbu)}]]
}
set chains_after [chain_lengths]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set before [lindex $chains_before $chain]
  set after [lindex $chains_after $chain]
  puts [format "Chain %2d: %5d flops%s" $chain $after [expr {$after != $before ? " (was $before)" : ""}]]
}

# Repair hold on the new paths
# Only endpoints that the patch touched are repaired, each with a delay cell
# ahead of its pin, because repair_timing would also change paths of the base.
global_connect
estimate_parasitics -placement
set endpoints {}
foreach entry $new_flops {
  foreach pin {D SI} {
    dict set endpoints "[[lindex $entry 0] getName]/$pin" 1
  }
}
dict for {net flag} $dirty_nets {
  foreach load [$net getITerms] {
    set load_inst [$load getInst]
    if {[regexp {^(SDF|DFF|ICG)} [[$load_inst getMaster] getName]] && [$load isInputSignal] \
        && [[$load getMTerm] getName] ni {CLK}} {
      dict set endpoints "[$load_inst getName]/[[$load getMTerm] getName]" 1
    }
  }
}
set delay_cells [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
set hold_buffers 0
for {set round 0} {$round < 4} {incr round} {
  set fixed 0
  foreach endpoint [dict keys $endpoints] {
    set pin [get_pins -quiet $endpoint]
    if {$pin eq ""} continue
    set slack [get_property $pin slack_min]
    if {$slack eq "INF" || $slack eq "" || $slack >= 0.0} continue
    incr hold_buffers
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $pin \
      -buffer_name ${tag}_hold$hold_buffers -net_name ${tag}_hold_net$hold_buffers
    set buffer [$block findInst ${tag}_hold$hold_buffers]
    lappend new_insts $buffer
    foreach iterm [$buffer getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set dirty_nets [$iterm getNet] 1
      }
    }
    puts [format "Hold %s: %.1f ps, delay cell %s" $endpoint $slack [$buffer getName]]
    incr fixed
  }
  if {$fixed == 0} break
  free_fill $new_insts
  legalize_new
  estimate_parasitics -placement
}
set_dont_use $delay_cells
set worst_hold 1e30
set worst_setup 1e30
foreach endpoint [dict keys $endpoints] {
  set pin [get_pins -quiet $endpoint]
  if {$pin eq ""} continue
  set slack [get_property $pin slack_min]
  if {$slack ne "INF" && $slack ne "" && $slack < $worst_hold} {
    set worst_hold $slack
  }
  set slack [get_property $pin slack_max]
  if {$slack ne "INF" && $slack ne "" && $slack < $worst_setup} {
    set worst_setup $slack
  }
}
puts [format "Hold on the %d ECO endpoints after %d delay cells: worst %.1f ps" \
  [dict size $endpoints] $hold_buffers $worst_hold]
puts [format "Setup on the %d ECO endpoints: worst %.1f ps" [dict size $endpoints] $worst_setup]

# Route the changed nets
# Wires of every net whose pins changed or moved are destroyed, so that the
# incremental global route and the detailed router take them again.
set unrecorded 0
dict for {name reason} [changed_nets $block $start_layout] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![dict exists $dirty_nets $net]} {
    dict set dirty_nets $net 1
    incr unrecorded
  }
}
puts "Changed nets that the patch's own record left out: $unrecorded"
set rerouted 0
dict for {net flag} $dirty_nets {
  if {[$net getSigType] ne "SIGNAL"} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
if {$guides || $wires} {
  global_route -end_incremental
  puts "Global routes renewed on $rerouted changed nets"
} else {
  puts "Not routed: the start database has no routes, $rerouted nets would be rerouted"
}
if {$wires} {
  source flow/route_changed.tcl
  route_changed_nets $build_dir/logs/6_eco_drc.rpt $build_dir/logs/6_eco_route.log
} elseif {$guides} {
  puts "Not routed in detail: the start database has only global routes"
}

# Fill every free site and connect the supplies
set fill_masters {}
foreach flavour {R L SL} {
  lappend fill_masters FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fill_masters
global_connect

report_grant_loop after
set touched_pins $rewired_pins
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend touched_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
report_touched $touched_pins after
puts "Fill: $fill_removed cells taken out around the new cells before filling again"
puts "ECO cells: [llength $new_insts] added ([llength $new_flops] flops, $hold_buffers delay cells), [llength $removed_cells] combinational cells and $removed_count flops removed, $rewired pins rewired"

# Check the placement before anything is written
check_placement -verbose

# Write the final database, DEF and netlist
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells $physical $build_dir/6_final.v
