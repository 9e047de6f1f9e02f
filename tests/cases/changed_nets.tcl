# Reroute after a buffer removal and a pin swap on a routed database
#
# Run by tests/test_changed_nets.sh on a small block routed by the stock
# flow. The two edits are those of a setup repair (as in the closing stage)
# that change a net's pins without changing any of its cells. The nets that
# flow/changed_nets.tcl names lose their wires, and the detailed router
# takes them again, as the ECO stage routes its changed nets
# (flow/eco_function.tcl).
#
# The global routes are not renewed: every net keeps the guides of the
# routed database. A net that keeps its wires and its guides after its pins
# changed ends with a pin that the router does not reach, and the router
# stops with "checkConnectivity break" (DRT-0206).
#
# Environment: CHANGED_DB (routed database), CHANGED_PINS (1: the flow's
# rule; 0: nets of changed cells alone).

source flow/changed_nets.tcl
read_db $::env(CHANGED_DB)
set block [ord::get_db_block]
set snapshot [layout_snapshot $block]
set_routing_layers -signal M2-M7 -clock M2-M7

proc signal_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    return ""
  }
  return $net
}

# Remove one buffer whose input is driven by a cell: its loads go to its
# input net, and its output net is destroyed
set removed ""
foreach inst [$block getInsts] {
  if {![string match BUFx* [[$inst getMaster] getName]]} continue
  set in_net [signal_net [$inst findITerm A]]
  set out_net [signal_net [$inst findITerm Y]]
  if {$in_net eq "" || $out_net eq ""} continue
  if {[llength [$in_net getBTerms]] || [llength [$out_net getBTerms]]} continue
  set loads [lsearch -all -inline -not -exact [$out_net getITerms] [$inst findITerm Y]]
  if {[llength $loads] == 0} continue
  foreach load $loads {
    $load disconnect
    $load connect $in_net
  }
  [$inst findITerm A] disconnect
  [$inst findITerm Y] disconnect
  set removed "[$inst getName] ([llength $loads] loads to [$in_net getName])"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  break
}
if {$removed eq ""} {
  error "no buffer to remove in $::env(CHANGED_DB)"
}
puts "Removed buffer $removed"

# Swap the nets of the two inputs of one NAND2
set swapped ""
foreach inst [$block getInsts] {
  if {![string match NAND2x* [[$inst getMaster] getName]]} continue
  set a [$inst findITerm A]
  set b [$inst findITerm B]
  set net_a [signal_net $a]
  set net_b [signal_net $b]
  if {$net_a eq "" || $net_b eq "" || $net_a eq $net_b} continue
  $a disconnect
  $b disconnect
  $a connect $net_b
  $b connect $net_a
  set swapped "[$inst getName] ([$net_a getName], [$net_b getName])"
  break
}
if {$swapped eq ""} {
  error "no NAND2 with two input nets in $::env(CHANGED_DB)"
}
puts "Swapped the inputs of $swapped"

# Route the changed nets again
set touched [changed_nets $block $snapshot $::env(CHANGED_PINS)]
set rewired 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
puts "Took the wires off $rewired nets"
detailed_route -droute_end_iter 10 -verbose 1
puts "Detailed route of the changed nets ended"
