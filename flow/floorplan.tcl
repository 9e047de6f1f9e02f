# dts floorplan

source flow/load.tcl
read_libraries
read_verilog $build_dir/1_synth.v
link_design dts
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Quiet the pin placer
# It reports every pin that it moves onto the die edge, once for each of 2,300 pins.
suppress_message PPL 70

# Measure cells and macros
# Each flop will become its scan twin before the floorplan is written, so the
# difference in area is counted with the synthesized cells.
set db [ord::get_db]
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQN(x[1-3]_ASAP7_75t_\w+)$} [$master getName] -> suffix]} {
    set twin [$db findMaster SDFH$suffix]
    set scan_area [expr {$scan_area + double([$twin getWidth] - [$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
puts [format "Synthesized cells %.0f um2, scan flops add %.0f um2, macros %.0f um2" $cell_area $scan_area $macro_area]

# Count cells by unit
set units {}
foreach inst [$block getInsts] {
  set unit [lindex [split [$inst getName] /] 0]
  if {[string first / [$inst getName]] < 0} {
    set unit top
  }
  dict incr units $unit
}
foreach unit [lsort [dict keys $units]] {
  puts [format "Unit %-22s %7d cells" $unit [dict get $units $unit]]
}

# Find macros by master, sorted by name
proc find_macros {master_name {pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    if {![string match $pattern [$inst getName]]} continue
    lappend found [list [$inst getName] $inst]
  }
  set sorted {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

set context_banks [find_macros fakeram7_64x256]
set staging_macros [find_macros fakeram_256x128 *cpl*]
set datatype_macros {}
foreach inst [find_macros fakeram_256x128] {
  if {$inst ni $staging_macros} {
    lappend datatype_macros $inst
  }
}
set record_macros [find_macros fakeram_256x64]
foreach {group expected} {context_banks 4 datatype_macros 2 staging_macros 8 record_macros 2} {
  set count [llength [set $group]]
  puts "Found $count macros for [string map {_ { }} $group]"
  if {$count != $expected} {
    error "expected $expected macros for $group, found $count"
  }
}

# Size the core
# Utilization counts cells, taps and macros over the core. Taps are under
# half a percent, so the cells with scan and the macros set the area.
set core_area [expr {($cell_area + $scan_area + $macro_area) / $core_utilization}]
set row_height 0.27
set site_width 0.054
set core_height [expr {ceil(sqrt($core_area / $aspect_ratio) / $row_height) * $row_height}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
puts [format "Core for %.0f%% utilization: %.2f x %.2f um (%.0f um2)" \
  [expr {100 * $core_utilization}] $core_width $core_height [expr {$core_width * $core_height}]]

# Hold the outline of the RTL freeze
# Later netlists differ by a few cells, which would move the die by a site.
set core_width [expr {$frozen_core_sites * $site_width}]
set core_height [expr {$frozen_core_rows * $row_height}]
puts [format "Core held at the frozen outline: %.3f x %.2f um" $core_width $core_height]

# Check that the macro columns fit
# The west side stacks the datatype pair over the context block, and the
# north edge holds the datatype, record and staging pairs side by side.
set ram_128 [[lindex $staging_macros 0] getMaster]
set ram_64x256 [[lindex $context_banks 0] getMaster]
set ram_64 [[lindex $record_macros 0] getMaster]
set tall_width [expr {[$ram_128 getWidth] / double($dbu)}]
set tall_height [expr {[$ram_128 getHeight] / double($dbu)}]
set bank_width [expr {[$ram_64x256 getWidth] / double($dbu)}]
set bank_height [expr {[$ram_64x256 getHeight] / double($dbu)}]
set record_height [expr {[$ram_64 getHeight] / double($dbu)}]
set pair_width [expr {2 * $tall_width + $pair_channel}]
set stack_gap 12.0
set ring_space 14.0
set bank_gap 1.08
set needed_height [expr {$tall_height + $stack_gap + 2 * $bank_height + $bank_gap + $ring_space}]
if {$core_height < $needed_height} {
  set core_height [expr {ceil($needed_height / $row_height) * $row_height}]
  set core_width [expr {ceil($core_height * $aspect_ratio / $site_width) * $site_width}]
  puts [format "Core raised to %.2f x %.2f um to fit the west macro column" $core_width $core_height]
}
set rx_gap 12.0
set needed_width [expr {6 * $pair_width + $rx_gap + 40.0}]
if {$core_width < $needed_width} {
  error [format "core width %.2f um is below the %.2f um that the north macro row needs" $core_width $needed_width]
}

# Create the outline
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M4-$max_signal_layer
puts [format "Die %.2f x %.2f um, aspect %.2f" $die_width $die_height [expr {$die_width / $die_height}]]

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]

# Place a mirrored pair with its pins facing the shared channel
# place_macro moves a macro up onto the M4 pin tracks, by less than one
# track. A macro that would then stand out of the core is placed a track lower.
proc place_pair {left right x y channel} {
  global core_top
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {[[$left getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$left getMaster] getHeight] / double($dbu)}]
  foreach inst [list $left $right] orient {MY R0} left_x [list $x [expr {$x + $width + $channel}]] {
    place_macro -macro_name [$inst getName] -location [list $left_x $y] -orientation $orient
    if {[lindex [$inst getLocation] 1] / double($dbu) + $height > $core_top + 0.0005} {
      $inst setPlacementStatus UNPLACED
      place_macro -macro_name [$inst getName] -location [list $left_x [expr {$y - 0.048}]] -orientation $orient
    }
  }
  puts [format "Placed %s (MY) and %s (R0) at %.3f %.3f" [$left getName] [$right getName] $x \
    [expr {[lindex [$left getLocation] 1] / double($dbu)}]]
}

# Place the datatype pair under the command pins
set datatype_x $core_left
set datatype_y [expr {$core_top - $tall_height}]
place_pair {*}$datatype_macros $datatype_x $datatype_y $pair_channel

# Place a macro with its pins on its east side
proc place_facing_east {inst x y} {
  global core_top
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY
  if {[lindex [$inst getLocation] 1] / double($dbu) + $height > $core_top + 0.0005} {
    $inst setPlacementStatus UNPLACED
    place_macro -macro_name [$inst getName] -location [list $x [expr {$y - 0.048}]] -orientation MY
  }
  puts [format "Placed %s (MY) at %.3f %.3f" [$inst getName] $x [expr {[lindex [$inst getLocation] 1] / double($dbu)}]]
}

# Place the context block at the west middle
# Banks 0 and 1 form the west column and face the central channel, which
# holds their address and write-data registers. Banks 2 and 3 form the east
# column and face east, towards the bank muxes, decoders and lanes. In the
# first floorplan the east column faced the channel as well, and global
# routing overflowed over it by 47,634 at the platform's reserves, because
# both columns' 1,040 data wires had to cross it on M6 beside the receive
# bus (runs/route.rst). Facing east, only the west column's wires cross it.
# The banks of a column stand four rows apart. Abutted (run dts_r11), the
# lower bank's top pin met the upper bank's M4 obstruction, and the detailed
# router left one metal-spacing marker at each column.
set context_y [expr {$datatype_y - $stack_gap - 2 * $bank_height - $bank_gap}]
lassign $context_banks bank_0 bank_1 bank_2 bank_3
set context_east_x [expr {$core_left + $bank_width + $context_channel}]
set upper_bank_y [expr {$context_y + $bank_height + $bank_gap}]
place_facing_east $bank_0 $core_left $context_y
place_facing_east $bank_2 $context_east_x $context_y
place_facing_east $bank_1 $core_left $upper_bank_y
place_facing_east $bank_3 $context_east_x $upper_bank_y

# Place the staging pairs along the north edge at the east
# Pair k holds bits 128k to 128k+127 of both banks, so the pairs go west to
# east in slice order under their cpl_data pins.
set staging_x [expr {$core_right - 4 * $pair_width}]
set staging_y [expr {$core_top - $tall_height}]
set slices {}
foreach inst $staging_macros {
  lassign [regexp -all -inline {\d+} [$inst getName]] bank slice
  dict lappend slices $slice $inst
}
foreach slice [lsort -integer [dict keys $slices]] {
  set x [expr {$staging_x + $slice * $pair_width}]
  place_pair {*}[dict get $slices $slice] $x $staging_y $pair_channel
}

# Place the record pair west of the receive bus column
set record_x [expr {$staging_x - $rx_gap - $pair_width}]
set record_y [expr {$core_top - $record_height}]
place_pair {*}$record_macros $record_x $record_y $pair_channel
set rx_column [expr {$staging_x - $rx_gap / 2}]

# Fix every macro and cut rows around it
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Block the channel mouths for the global placer
# The channels hold their macros' registers, and logic that the placer puts
# at their open ends crowds the wires that leave them.
proc block_mouth {x1 y1 x2 y2} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $box setSoft
  puts [format "Soft blockage %.2f %.2f %.2f %.2f" $x1 $y1 $x2 $y2]
}

foreach {x bottom} [list \
  $datatype_x $datatype_y \
  $record_x $record_y \
  $staging_x $staging_y \
  [expr {$staging_x + $pair_width}] $staging_y \
  [expr {$staging_x + 2 * $pair_width}] $staging_y \
  [expr {$staging_x + 3 * $pair_width}] $staging_y] {
  set channel_left [expr {$x + $tall_width}]
  block_mouth $channel_left $bottom [expr {$channel_left + $pair_channel}] [expr {$bottom + $mouth_depth}]
}
set context_channel_left [expr {$core_left + $bank_width}]
set context_channel_right [expr {$context_channel_left + $context_channel}]
set context_top [expr {$upper_bank_y + $bank_height}]
block_mouth $context_channel_left $context_y $context_channel_right [expr {$context_y + $mouth_depth}]
block_mouth $context_channel_left [expr {$context_top - $mouth_depth}] $context_channel_right $context_top

# Block the bank gaps
# The 1.104 um between the banks of a column holds three whole rows, and
# cells there would crowd the pins that the gap frees.
foreach x [list $core_left $context_east_x] {
  set gap [odb::dbBlockage_create $block \
    [expr {round(($x - $macro_halo) * $dbu)}] [expr {round(($context_y + $bank_height) * $dbu)}] \
    [expr {round(($x + $bank_width + $macro_halo) * $dbu)}] [expr {round($upper_bank_y * $dbu)}]]
  puts [format "Placement blockage over the bank gap at x = %.2f um" $x]
}

# Place pins along one edge in the order given
# Pins sit on the layer's tracks, evenly spread between the two positions.
proc place_pin_row {names side from to} {
  global die_width die_height pin_layer_horizontal pin_layer_vertical
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    if {$side in {north south}} {
      set along [expr {0.012 + round(($along - 0.012) / 0.048) * 0.048}]
      set y [expr {$side eq "north" ? $die_height : 0}]
      place_pin -pin_name $name -layer $pin_layer_vertical -location [list $along $y] -pin_size {0.024 0.240} -force_to_die_boundary
    } else {
      set along [expr {0.012 + round(($along - 0.012) / 0.048) * 0.048}]
      set x [expr {$side eq "east" ? $die_width : 0}]
      place_pin -pin_name $name -layer $pin_layer_horizontal -location [list $x $along] -pin_size {0.240 0.024} -force_to_die_boundary
    }
    incr index
  }
  puts [format "Placed %d pins on the %s edge from %.2f to %.2f um" $count $side $from $to]
}

# List the bits of a bus from 0 upwards
proc bus {name width {first 0}} {
  set bits {}
  for {set i $first} {$i < $first + $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Place the command pins over the datatype pair
place_pin_row [concat cmd_valid cmd_ready [bus cmd_data 128]] north \
  $datatype_x [expr {$datatype_x + $pair_width + 20.0}]

# Place the read pins over the record pair
place_pin_row [concat rd_valid rd_ready [bus rd_addr 48] [bus rd_len 7] [bus rd_tag 9]] north \
  [expr {$record_x - 10.0}] [expr {$record_x + $pair_width}]

# Place the completion pins over the staging pairs
# Each 128-bit slice of cpl_data stands over its own pair.
place_pin_row [concat cpl_valid cpl_ready [bus cpl_tag 9]] north \
  [expr {$staging_x - $rx_gap / 2}] [expr {$staging_x + 2.0}]
for {set slice 0} {$slice < 4} {incr slice} {
  set x [expr {$staging_x + $slice * $pair_width}]
  place_pin_row [bus cpl_data 128 [expr {128 * $slice}]] north [expr {$x + 2.0}] [expr {$x + $pair_width}]
}

# Place the payload pins under the staging pairs
# The payload data follows the same slices, with crd_valid at the east end.
place_pin_row [concat pay_valid [bus pay_msg 8] pay_sop pay_eop pay_last pay_err [bus pay_bytes 7]] south \
  [expr {$staging_x - 14.0}] [expr {$staging_x + 2.0}]
for {set slice 0} {$slice < 4} {incr slice} {
  set x [expr {$staging_x + $slice * $pair_width}]
  set last [expr {$slice == 3 ? $core_right - 4.0 : $x + $pair_width}]
  place_pin_row [bus pay_data 128 [expr {128 * $slice}]] south [expr {$x + 2.0}] $last
}
place_pin_row crd_valid south [expr {$core_right - 3.0}] [expr {$core_right - 1.0}]

# Place the clock and core reset at the south middle
# They stay west of the payload pins, which start under the staging pairs.
set middle [expr {min($die_width / 2, $staging_x - 24.0)}]
place_pin_row {rst_n clk} south [expr {$middle - 1.0}] [expr {$middle + 1.0}]

# Place the ring pins in the south part of the west edge
set ring_pins [concat ring_clk ring_rst_n ring_in_valid ring_in_sop [bus ring_in_data 32] \
  ring_out_valid ring_out_sop [bus ring_out_data 32]]
set rx_bottom [expr {$core_bottom + 32.0}]
place_pin_row $ring_pins west [expr {$core_bottom + 1.0}] [expr {$rx_bottom - 2.0}]

# Place the scan pins in the south part of the east edge
place_pin_row [concat scan_en scan_mode [bus scan_in 16] [bus scan_out 16]] east \
  [expr {$core_bottom + 1.0}] [expr {$rx_bottom - 2.0}]

# Place the receive bus across the block
# Bit 0 is southmost on both edges, and each bit leaves at the height where it enters.
set rx_top [expr {$core_top - 1.0}]
place_pin_row [bus rx_in 544] west $rx_bottom $rx_top
place_pin_row [bus rx_out 544] east $rx_bottom $rx_top

# Swap flops for scan flops
source scripts/scan_swap.tcl

# Fence the central channel for the west column's inputs
# The channel admits only the queue entries of banks 0 and 1, their clock
# gates and the logic that feeds nothing but those banks' inputs. Without
# the fence, the placer filled it with bank muxes, decoders and the east
# banks' queues (run dts_r11), whose wires then crossed the east column.
# The region holds through global placement and scan stitching only, so
# that repair and hold buffers can later stand beside the bank pins.
set west_banks [list $bank_0 $bank_1]
set members {}
foreach inst [$block getInsts] {
  if {[regexp {^u_ctx/gen_queue\\?\[[01]\\?\]\.} [$inst getName]]} {
    dict set members [$inst getName] $inst
  }
}
set queue_cells [dict size $members]
if {$queue_cells == 0} {
  error "found no queue entry of banks 0 and 1"
}

# Collect the logic cone in front of the west banks' inputs
proc drivers_of {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        lappend found [$driver getInst]
      }
    }
  }
  return $found
}
set cone {}
set pending {}
foreach bank $west_banks {
  lappend pending {*}[drivers_of $bank]
}
while {[llength $pending]} {
  set inst [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  set name [$inst getName]
  if {[dict exists $cone $name] || [dict exists $members $name]} continue
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} continue
  if {[string match ICG* [$master getName]]} continue
  dict set cone $name $inst
  lappend pending {*}[drivers_of $inst]
}

# Keep only the cells whose every load is a member or a west bank
set changed 1
while {$changed} {
  set changed 0
  dict for {name inst} $cone {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set load_inst [$load getInst]
        set load_name [$load_inst getName]
        if {$load_inst in $west_banks || [dict exists $cone $load_name] || [dict exists $members $load_name]} continue
        dict unset cone $name
        set changed 1
        break
      }
      if {![dict exists $cone $name]} break
    }
  }
}
set members [dict merge $members $cone]

# Create the fence
# It spans the whole channel, mouths included, because the queue entries
# alone fill about 60% of its rows with their padding.
set fence_box [list [expr {round($context_channel_left * $dbu)}] [expr {round($context_y * $dbu)}] \
  [expr {round($context_channel_right * $dbu)}] [expr {round($context_top * $dbu)}]]
set region [odb::dbRegion_create $block context_channel]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region {*}$fence_box
set group [odb::dbGroup_create $region context_channel]
set member_area 0.0
dict for {name inst} $members {
  $group addInst $inst
  set master [$inst getMaster]
  set member_area [expr {$member_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
lassign $fence_box x1 y1 x2 y2
puts [format "Fence over the central channel: %d queue cells and %d cone cells, %.0f um2 in %.0f um2" \
  $queue_cells [dict size $cone] $member_area [expr {double($x2 - $x1) * ($y2 - $y1) / $dbu / $dbu}]]

# Find the flop behind an output port
# The path from a receive bus flop to its pin holds at most an inverter or a buffer.
proc port_flop {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      error "no flop drives $name"
    }
    if {[string match SDFH* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Place the receive bus flops in one column
# Each flop stands in the row at its pins' height in the gap between the
# record and staging pairs, a few sites aside where a tap is in the way. The
# flops stay fixed through global placement only.
set taps {}
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    dict lappend taps $y [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
  }
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set site [expr {round($site_width * $dbu)}]
set row_step [expr {round($row_height * $dbu)}]
set core_y0 [expr {round($core_bottom * $dbu)}]
set core_x0 [expr {round($core_left * $dbu)}]
set column_x [expr {$core_x0 + round(($rx_column - $core_left - 0.7) / $site_width) * $site}]
for {set bit 0} {$bit < 544} {incr bit} {
  set flop [port_flop "rx_out\[$bit\]"]
  set width [[$flop getMaster] getWidth]
  set pin_y [lindex [[[$block findBTerm "rx_out\[$bit\]"] getBBox] yMin] 0]
  set row [expr {($pin_y - $core_y0) / $row_step}]
  set y [expr {$core_y0 + $row * $row_step}]
  set orient ""
  foreach shift {0 4 -4 8 -8 12 -12} {
    set x [expr {$column_x + $shift * $site}]
    set orient ""
    foreach segment [dict get $rows $y] {
      lassign $segment left right segment_orient
      if {$x >= $left && $x + $width <= $right} {
        set orient $segment_orient
      }
    }
    foreach span [expr {[dict exists $taps $y] ? [dict get $taps $y] : {}}] {
      lassign $span left right
      if {$x < $right && $left < $x + $width} {
        set orient ""
      }
    }
    if {$orient ne ""} break
  }
  if {$orient eq ""} {
    error "no free site for the flop of rx_out\[$bit\]"
  }
  $flop setOrient $orient
  $flop setLocation $x $y
  $flop setPlacementStatus FIRM
}
puts [format "Placed 544 receive bus flops in a column at x = %.2f um" [expr {$column_x / double($dbu)}]]

# Report the starting utilization
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "Utilization with scan flops, taps and macros: %.1f%%" [expr {100 * $used / ($core_width * $core_height)}]]

write_db $build_dir/2_floorplan.odb
