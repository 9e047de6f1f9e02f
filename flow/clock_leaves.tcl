# Clock leaf splitting

# Split the slow leaves of a clock tree
# A leaf buffer whose registers spread along a port edge drove 23 of them at
# 206 ps of slew at SS (run dts_r10). Each such leaf gets a twin on the same
# input net, placed at the centre of the half of its registers that lies
# furthest along their wider spread, which keeps their latency and halves
# the load. Registers on a net that also drives buffers all move to the
# twin. Returns the names of the nets whose pins changed.
proc split_slow_leaves {block limit} {
  set changed {}
  set index 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    # Nets made by insert_buffer keep the signal type, so their clock pins tell.
    set clocked [expr {[$output getSigType] eq "CLOCK"}]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set clocked 1
      }
    }
    if {!$clocked} continue

    # Collect the register loads and their worst slew
    set loads {}
    set buffers 0
    set slew 0.0
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        incr buffers
        continue
      }
      lappend loads $iterm
      set slew [expr {max($slew, [get_property [get_pins [$iterm getName]] slew_max])}]
    }
    if {$slew <= $limit || ![llength $loads]} continue

    # Move a lone leaf buffer to its register
    if {!$buffers && [llength $loads] < 2} {
      lassign [[lindex $loads 0] getAvgXY] found x y
      $inst setLocation $x $y
      lappend changed [$output getName] [[[$inst findITerm A] getNet] getName] [$output getName]
      continue
    }

    # Order the loads along their wider spread
    set xs {}
    set ys {}
    # A macro is measured at its clock pin, so that its twin stands outside it.
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lappend xs $x
      lappend ys $y
    }
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set ordered {}
    foreach iterm $loads x $xs y $ys {
      lappend ordered [list $iterm $x $y]
    }
    set ordered [lsort -integer -index $axis $ordered]
    set moved [lrange $ordered [expr {[llength $ordered] / 2}] end]

    # Move every register of a branch net
    # The tree builder hangs a few registers on nets that also drive the next
    # level of buffers. Such a net is long and loaded, and in run dts_r12 one
    # of them clocked a lane register at 104 ps of slew at TT.
    if {$buffers} {
      set moved $ordered
    }

    # Place the twin at the centre of the moved half
    set sum_x 0
    set sum_y 0
    foreach entry $moved {
      set sum_x [expr {$sum_x + [lindex $entry 1]}]
      set sum_y [expr {$sum_y + [lindex $entry 2]}]
    }
    set name clock_leaf_split_$index
    while {[$block findInst $name] ne "NULL"} {
      set name clock_leaf_split_[incr index]
    }
    set twin [odb::dbInst_create $block $master $name]
    $twin setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
    $twin setPlacementStatus PLACED
    set twin_net [odb::dbNet_create $block ${name}_net]
    $twin_net setSigType CLOCK
    set input [[$inst findITerm A] getNet]
    [$twin findITerm A] connect $input
    [$twin findITerm Y] connect $twin_net
    foreach entry $moved {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $twin_net
    }

    # Move a leaf buffer to the centre of the half it keeps
    # The tree builder places a leaf for its whole cluster, and in run
    # dts_r12c a split leaf still drove three registers 110 um away.
    if {!$buffers} {
      set kept [lrange $ordered 0 [expr {[llength $ordered] / 2 - 1}]]
      set sum_x 0
      set sum_y 0
      foreach entry $kept {
        set sum_x [expr {$sum_x + [lindex $entry 1]}]
        set sum_y [expr {$sum_y + [lindex $entry 2]}]
      }
      $inst setLocation [expr {$sum_x / [llength $kept]}] [expr {$sum_y / [llength $kept]}]
    }
    lappend changed [$output getName] [$input getName] [$twin_net getName]
    incr index
  }
  puts "Split or moved [expr {[llength $changed] / 3}] clock leaves over [format %.0f $limit] ps of slew"
  return $changed
}
