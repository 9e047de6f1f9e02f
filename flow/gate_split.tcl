# dts clock gates split at macro columns
#
# A clock gate whose registers lie on both sides of a macro column gets a
# gated subtree that crosses the macros, where only M5 to M7 are free. In
# run dts_r6 such a net carried 91 fF on the global routes against 47 fF
# estimated, and its leaf arrived 243 ps late at the fast corner
# (runs/route.rst). Before the tree is built, each such gate is cloned once
# for every further side: the clone takes the gate's clock, enable and test
# enable nets, and the registers on its side. Each gate then drives
# registers on one side of every macro column. The gating function of every
# register is unchanged.

# Return the x intervals, in database units, of the macros that overlap a
# span of y, merged where they touch
proc macro_columns {block y_low y_high} {
  set spans {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMax] < $y_low || [$box yMin] > $y_high} continue
    lappend spans [list [$box xMin] [$box xMax]]
  }
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {[llength $merged] && $low <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
    } else {
      lappend merged [list $low $high]
    }
  }
  return $merged
}

# Split every clock gate of the given master pattern; return the clone count
proc split_clock_gates {block pattern} {
  set clones 0
  set split_gates 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [[$inst getMaster] getName]]} continue
    set output_net [[$inst findITerm GCLK] getNet]
    if {$output_net eq "NULL"} continue
    set sinks {}
    foreach iterm [$output_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] < 2} continue

    # Sort the registers by the side of each macro column they stand on
    set y_low 1e12
    set y_high -1e12
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      set y_low [expr {min($y_low, $y)}]
      set y_high [expr {max($y_high, $y)}]
    }
    set columns [macro_columns $block $y_low $y_high]
    if {![llength $columns]} continue
    set sides {}
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      set side 0
      foreach column $columns {
        if {$x >= [lindex $column 1]} {
          incr side
        }
      }
      dict lappend sides $side $iterm
    }
    if {[dict size $sides] < 2} continue

    # The gate keeps the side with the most registers; each other side
    # gets a clone at the centre of its registers
    set keep ""
    set most 0
    dict for {side iterms} $sides {
      if {[llength $iterms] > $most} {
        set most [llength $iterms]
        set keep $side
      }
    }
    incr split_gates
    dict for {side iterms} $sides {
      if {$side == $keep} continue
      set name [$inst getName]_side$side
      set clone [odb::dbInst_create $block [$inst getMaster] $name]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block [$output_net getName]_side$side]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      set x_sum 0
      set y_sum 0
      foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        incr x_sum $x
        incr y_sum $y
        $iterm disconnect
        $iterm connect $net
      }
      $clone setLocation [expr {$x_sum / [llength $iterms]}] [expr {$y_sum / [llength $iterms]}]
      $clone setOrient R0
      $clone setPlacementStatus PLACED
      incr clones
    }
  }
  puts "Split $split_gates clock gates at macro columns with $clones clones"
  return $clones
}
