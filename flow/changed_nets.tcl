# Nets to route again after repairs on a routed database
#
# A net's wires stay right only while its pins and their cells stay where
# the router left them. A net is changed when it is new, when one of its
# cells moved, turned or changed master, or when its set of pins differs
# from the routed database's. The last case has no changed cell of its
# own: a removed buffer hands its loads to its input net, a gate clone takes
# loads from a net, and a pin swap exchanges the nets of two inputs of one
# gate, each leaving the kept net's old wires apart from its pins (where a
# kept wire misses a pin that the net now has, the router's connectivity
# check stops with "checkConnectivity break").

# Record every instance's place, orientation and master, and every signal
# net's pins, as a dict with the keys insts and nets
proc layout_snapshot {block} {
  set insts {}
  foreach inst [$block getInsts] {
    dict set insts [$inst getName] \
      [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] [net_pin_list $net]
  }
  return [dict create insts $insts nets $nets]
}

# A net's pins as a sorted list of instance/terminal and port names
proc net_pin_list {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "port:[$bterm getName]"
  }
  return [lsort $pins]
}

# True where an instance is new or differs in place, orientation or master
proc instance_changed {snapshot inst} {
  set name [$inst getName]
  if {![dict exists $snapshot insts $name]} {
    return 1
  }
  set now [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  return [expr {$now ne [dict get $snapshot insts $name]}]
}

# Names of the signal nets changed since the snapshot, as a dict of name to
# reason (cell or pins). With pins_too 0 only the nets of changed cells are
# returned, which misses the two cases above; the flow always passes 1, and
# tests/test_changed_nets.sh passes 0 to show the miss.
proc changed_nets {block snapshot {pins_too 1}} {
  set changed {}
  set changed_insts 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![instance_changed $snapshot $inst]} continue
    incr changed_insts
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] cell
      }
    }
  }
  set pin_nets 0
  if {$pins_too} {
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} continue
      set name [$net getName]
      if {[dict exists $changed $name]} continue
      if {![dict exists $snapshot nets $name] \
          || [net_pin_list $net] ne [dict get $snapshot nets $name]} {
        dict set changed $name pins
        incr pin_nets
      }
    }
  }
  puts "Changed against the recorded layout: $changed_insts instances, [dict size $changed]\
    nets ($pin_nets of them with changed pins and no changed cell)"
  return $changed
}
