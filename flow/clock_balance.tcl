# dts leaf balancing of the clk tree
#
# The tree builder builds the 400 clock gates' branches apart from the free
# registers and balances the two only coarsely: on the placed database of
# run dts_r5 the register clock pins arrived between 441.6 and 603.3 ps at
# the slow corner, with 95% of them between 501.6 and 573.5 ps. This step
# delays each early branch towards a high quantile of the arrivals of all
# clk registers. A leaf net is a clock net that drives register clock pins.
# A free leaf, with no clock gate above it, gets buffers between its driver
# and its registers, at the centre of the registers. The registers behind a
# clock gate are delayed together by buffers in front of the gate's clock
# pin, so that the gate's clock is delayed with its registers and its
# enable check loses no time to the buffers. Behind the gates, the same
# balance took 1,738 buffers on the placed database of run dts_r6, and in
# front of them 446.
# The buffers are legalized with the rest of the stage.
#
# Procedures only: flow/cts.tcl calls balance_leaves after the tree is built
# and parasitics are estimated.

# Register clock pins of clk, grouped by the net that drives them
proc clock_leaves {clock_net} {
  set block [ord::get_db_block]
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm CLK]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    dict lappend leaves [$net getName] [$inst getName]/CLK
  }
  # Keep the leaves whose root is the clk port
  set kept {}
  dict for {name pins} $leaves {
    set net [$block findNet $name]
    for {set depth 0} {$depth < 40} {incr depth} {
      set driver [leaf_driver $net]
      if {$driver eq "NULL"} break
      set master [[$driver getMaster] getName]
      set input [$driver findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} break
      set net [$input getNet]
    }
    if {[$net getName] eq [$clock_net getName]} {
      dict set kept $name $pins
    }
  }
  return $kept
}

# The instance that drives a net, or NULL
proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The nearest clock gate above a leaf net, or NULL
proc leaf_gate {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [leaf_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return $driver
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return NULL
    }
    set net [$input getNet]
  }
  return NULL
}

# Put a buffer in front of one clock input pin
proc insert_pin_buffer {iterm master_name index} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set name "clkbal_${index}"
  set buffer [odb::dbInst_create $block $master $name]
  set new_net [odb::dbNet_create $block "${name}_net"]
  $new_net setSigType CLOCK
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  $iterm disconnect
  $iterm connect $new_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Mean late arrival of pins at the slow corner, in ps
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Median of a list of numbers
proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Put a buffer between a net's driver and its register loads
# Other loads, such as clock gates that a leaf net also drives, stay on the
# net, since their own leaves are measured and delayed apart.
proc insert_leaf_buffer {net master_name index} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set name "clkbal_${index}"
  set buffer [odb::dbInst_create $block $master $name]
  set new_net [odb::dbNet_create $block "${name}_net"]
  $new_net setSigType CLOCK
  set sum_x 0
  set sum_y 0
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
    $iterm disconnect
    $iterm connect $new_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  set count [llength $loads]
  $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $buffer setPlacementStatus PLACED
  return $new_net
}

# Balance the leaves of clk
# The target is a quantile of the register arrivals, high enough that few
# leaves are late: a late leaf cannot be made earlier here. It is taken
# once, before any buffer is added. Moving late
# leaves up one level of the tree was tried and loaded the upper nets so
# much that the whole tree arrived later (95% point from 573.5 to 711.6 ps).
# Returns the number of buffers added.
proc balance_leaves {clock_net passes tolerance step quantile buffer_master} {
  set block [ord::get_db_block]
  set index 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set leaves [clock_leaves $clock_net]
    set arrivals {}
    set all {}
    dict for {name pins} $leaves {
      dict set arrivals $name [mean_arrival $pins]
      foreach pin $pins {
        lappend all [get_property [get_pins $pin] arrival_max_rise]
      }
    }
    set sorted [lsort -real $all]
    if {$pass == 0} {
      set target [lindex $sorted [expr {int([llength $sorted] * $quantile)}]]
    }
    puts [format "Balance pass %d: %d leaves, %d registers, %.1f to %.1f ps (5%% %.1f, 95%% %.1f), target %.1f ps" \
      $pass [dict size $leaves] [llength $all] [lindex $sorted 0] [lindex $sorted end] \
      [lindex $sorted [expr {[llength $sorted] / 20}]] [lindex $sorted [expr {[llength $sorted] * 19 / 20}]] $target]
    if {$pass == $passes - 1} break
    # Group the gated leaves by their clock gate
    set gates {}
    set free {}
    dict for {name pins} $leaves {
      set gate [leaf_gate [$block findNet $name]]
      if {$gate eq "NULL"} {
        dict set free $name [dict get $arrivals $name]
      } else {
        dict lappend gates [$gate getName] {*}$pins
      }
    }
    # At most two buffers a pass, so that each pass measures the last
    set early 0
    dict for {name mean} $free {
      if {$mean < $target - $tolerance} {
        set count [expr {($target - $mean) > 2.5 * $step ? 2 : 1}]
        set net [$block findNet $name]
        for {set i 0} {$i < $count} {incr i} {
          set net [insert_leaf_buffer $net $buffer_master $index]
          incr index
        }
        incr early
      }
    }
    set early_gates 0
    dict for {name pins} $gates {
      set mean [mean_arrival $pins]
      if {$mean < $target - $tolerance} {
        set count [expr {($target - $mean) > 2.5 * $step ? 2 : 1}]
        set clock_pin [[$block findInst $name] findITerm CLK]
        for {set i 0} {$i < $count} {incr i} {
          insert_pin_buffer $clock_pin $buffer_master $index
          incr index
        }
        incr early_gates
      }
    }
    puts "Balance pass $pass: delayed $early early free leaves and $early_gates early clock gates"
    estimate_parasitics -placement
  }
  return $index
}
