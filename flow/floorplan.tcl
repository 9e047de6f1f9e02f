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

# Check that the macro column and row fit
# The west edge holds the four context banks in one column, and the north
# edge holds the datatype, record and staging pairs side by side east of it.
set ram_128 [[lindex $staging_macros 0] getMaster]
set ram_64x256 [[lindex $context_banks 0] getMaster]
set ram_64 [[lindex $record_macros 0] getMaster]
set tall_width [expr {[$ram_128 getWidth] / double($dbu)}]
set tall_height [expr {[$ram_128 getHeight] / double($dbu)}]
set bank_width [expr {[$ram_64x256 getWidth] / double($dbu)}]
set bank_height [expr {[$ram_64x256 getHeight] / double($dbu)}]
set record_height [expr {[$ram_64 getHeight] / double($dbu)}]
set pair_width [expr {2 * $tall_width + $pair_channel}]
set ring_space 14.0
set bank_gap 1.08
set needed_height [expr {4 * $bank_height + 3 * $bank_gap + $ring_space}]
if {$core_height < $needed_height} {
  set core_height [expr {ceil($needed_height / $row_height) * $row_height}]
  set core_width [expr {ceil($core_height * $aspect_ratio / $site_width) * $site_width}]
  puts [format "Core raised to %.2f x %.2f um to fit the west macro column" $core_width $core_height]
}
set rx_gap 12.0
set needed_width [expr {$bank_width + $context_strip + 6 * $pair_width + $rx_gap}]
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
# It stands at the north edge east of the bank column, with the strip for
# the upper banks' queues and read data between them.
set datatype_x [expr {$core_left + $bank_width + $context_strip}]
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

# Place the context block in one column at the west edge
# All four banks face east, towards their writeback queues, the bank muxes
# and the decoders, so no bank's wires cross another bank. In run dts_r11
# the banks stood in two columns with a central channel, and the placer
# filled the channel with shared context logic whose wires crossed the east
# column. In run dts_r12 a fence kept the channel for the west banks'
# queues, but each queue entry also feeds the shared load path east of the
# east column, so 2,706 nets still crossed it and the global route did not
# converge (runs/route.rst). Bank 0 is southmost and bank 3 meets the north
# edge; the 40 um below the column keep the ring logic at its pins. The
# banks stand four rows apart. Abutted (run dts_r11), the lower bank's top
# pin met the upper bank's M4 obstruction, and the detailed router left one
# metal-spacing marker at each pair.
set context_banks_by_y {}
set bank_y [expr {$core_top - 4 * $bank_height - 3 * $bank_gap}]
foreach bank $context_banks {
  place_facing_east $bank $core_left $bank_y
  lappend context_banks_by_y [expr {[lindex [$bank getLocation] 1] / double($dbu)}]
  set bank_y [expr {$bank_y + $bank_height + $bank_gap}]
}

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
if {$datatype_x + $pair_width + 20.0 > $record_x - 10.0} {
  error [format "the command pins end at %.2f um, east of the read pins' start at %.2f um" \
    [expr {$datatype_x + $pair_width + 20.0}] [expr {$record_x - 10.0}]]
}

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

# Block the bank gaps
# The 1.104 um between the banks of the column holds three whole rows, and
# cells there would crowd the pins that the gap frees.
foreach lower [lrange $context_banks_by_y 0 end-1] upper [lrange $context_banks_by_y 1 end] {
  set gap [odb::dbBlockage_create $block \
    [expr {round(($core_left - $macro_halo) * $dbu)}] [expr {round(($lower + $bank_height) * $dbu)}] \
    [expr {round(($core_left + $bank_width + $macro_halo) * $dbu)}] [expr {round($upper * $dbu)}]]
  puts [format "Placement blockage over the bank gap at y = %.2f um" [expr {$lower + $bank_height}]]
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
