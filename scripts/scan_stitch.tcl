# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set band_height 10.0

# Find the driving instance terminal of a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Follow a net back through buffers, inverters and clock gates
# Returns the port or the flop that the signal starts from.
proc net_source {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [list none {}]
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB|CKINV)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list inst $inst]
    }
  }
}

# Sort the scan flops by clock
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [net_source [[$inst findITerm CLK] getNet]] kind root
  if {$kind ne "port"} {
    error "scan flop [$inst getName] has no clock port at the root of its clock"
  }
  dict lappend domains $root $inst
}
dict for {clock flops} $domains {
  puts "Clock $clock reaches [llength $flops] scan flops"
}

# Mark first synchronizer stages
# A flop whose data comes from the other clock or from a reset pin is the first
# stage of a synchronizer, and a chain must never end there.
set first_stages {}
dict for {clock flops} $domains {
  foreach inst $flops {
    lassign [net_source [[$inst findITerm D] getNet]] kind source
    if {$kind eq "port" && $source in {rst_n ring_rst_n}} {
      dict set first_stages $inst 1
    } elseif {$kind eq "inst" && [string match SDFH* [[$source getMaster] getName]]} {
      lassign [net_source [[$source findITerm CLK] getNet]] source_kind source_clock
      if {$source_clock ne $clock} {
        dict set first_stages $inst 1
      }
    }
  }
}
puts "Found [dict size $first_stages] first synchronizer stages"

# Order flops along a serpentine of horizontal bands
proc serpentine {flops} {
  global band_height dbu
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {int($y / ($band_height * $dbu))}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Split the core clock flops into chains 0 to 14
if {[dict size $domains] != 2} {
  error "expected scan flops on clk and ring_clk only, found [dict keys $domains]"
}
set core_flops [serpentine [dict get $domains clk]]
set core_chains [expr {$scan_chains - 1}]
set chains {}
set total [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  lappend chains [lrange $core_flops $first $last]
}

# Give the ring clock flops chain 15
set chains [linsert $chains $ring_chain [serpentine [dict get $domains ring_clk]]]

# End each chain at the flop nearer its scan_out pin
# Serpentine chains end anywhere on the die, and a tail far from the east edge
# left scan_out short of its budget in the functional mode.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set flops [lindex $chains $chain]
  set box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [[lindex $flops 0] getLocation] head_x head_y
  lassign [[lindex $flops end] getLocation] tail_x tail_y
  set head_distance [expr {abs($head_x - $pin_x) + abs($head_y - $pin_y)}]
  set tail_distance [expr {abs($tail_x - $pin_x) + abs($tail_y - $pin_y)}]
  if {$head_distance < $tail_distance} {
    lset chains $chain [lreverse $flops]
  }
}

# Move a first stage off the end of its chain
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set flops [lindex $chains $chain]
  set end [expr {[llength $flops] - 1}]
  while {$end > 0 && [dict exists $first_stages [lindex $flops $end]]} {
    incr end -1
  }
  if {$end < [llength $flops] - 1} {
    set flops [concat [lrange $flops 0 [expr {$end - 1}]] [lrange $flops [expr {$end + 1}] end] [list [lindex $flops $end]]]
    lset chains $chain $flops
  }
}

# Add a buffer next to a flop
proc place_buffer {name near {master BUFx2_ASAP7_75t_L}} {
  global block db
  set buffer [odb::dbInst_create $block [$db findMaster $master] $name]
  $buffer setLocation {*}[$near getLocation]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Remove the constant that drove a scan output
# The RTL ties scan_out low until the chains exist. Buffers on the way are
# removed with the tie cell once nothing else reads them.
proc remove_unused_tie {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_unused_tie $input
    }
  }
}

# Stitch each chain from scan_in to scan_out
# Both ends get a buffer of their own, so that every scan port is buffered.
# The enable trees hang on the buffer that buffer_ports gave scan_en.
set scan_enable [[$block findBTerm scan_en] getNet]
set port_loads [$scan_enable getITerms]
if {[llength $port_loads] == 1} {
  set port_buffer [[lindex $port_loads 0] getInst]
  if {[string match BUF* [[$port_buffer getMaster] getName]]} {
    set scan_enable [[$port_buffer findITerm Y] getNet]
  }
}
set enable_group 32
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set flops [lindex $chains $chain]
  set head [lindex $flops 0]
  set tail [lindex $flops end]

  set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set in_buffer [place_buffer scan_in_buffer_$chain $head]
  [$in_buffer findITerm A] connect $in_net
  set net [odb::dbNet_create $block scan_in_net_$chain]
  [$in_buffer findITerm Y] connect $net

  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }

  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied_net [$port getNet]
  $port disconnect
  set out_net [odb::dbNet_create $block scan_out_net_$chain]
  $port connect $out_net
  remove_unused_tie $tied_net

  set out_buffer [place_buffer scan_out_buffer_$chain $tail]
  [$out_buffer findITerm A] connect $net
  [$out_buffer findITerm Y] connect $out_net

  # Feed the chain's scan enables through a small tree
  # Every 32 flops along the chain share a buffer, and one buffer for the
  # chain drives those. Global placement never saw the enable, so the tree is
  # built here from the chain order rather than by repair of a net that
  # reaches every flop.
  set middle [lindex $flops [expr {[llength $flops] / 2}]]
  set chain_buffer [place_buffer scan_enable_buffer_$chain $middle BUFx12f_ASAP7_75t_L]
  [$chain_buffer findITerm A] connect $scan_enable
  set chain_net [odb::dbNet_create $block scan_enable_net_$chain]
  [$chain_buffer findITerm Y] connect $chain_net
  for {set first 0} {$first < [llength $flops]} {incr first $enable_group} {
    set group [lrange $flops $first [expr {$first + $enable_group - 1}]]
    set index [expr {$first / $enable_group}]
    set group_buffer [place_buffer scan_enable_buffer_${chain}_$index [lindex $group [expr {[llength $group] / 2}]] BUFx4f_ASAP7_75t_L]
    [$group_buffer findITerm A] connect $chain_net
    set group_net [odb::dbNet_create $block scan_enable_net_${chain}_$index]
    [$group_buffer findITerm Y] connect $group_net
    foreach inst $group {
      [$inst findITerm SE] connect $group_net
    }
  }

  lassign [net_source [[$head findITerm CLK] getNet]] kind clock
  puts [format "Chain %2d: %5d flops on %s, from %s to %s" $chain [llength $flops] $clock [$head getName] [$tail getName]]
}
