# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Collect the plain flops
# Synthesis maps every flop to DFFHQN, and SDFH of the same drive and flavour
# is its scan twin. SDFH has only QN as well, so the chains invert.
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive flavour]} {
    lappend flops [list $inst SDFHx${drive}_ASAP7_75t_$flavour]
  }
}
puts "Swapping [llength $flops] flops for scan flops"

# Rebuild each flop on its scan master
# odb refuses swapMaster between masters with different pin counts, so each
# instance is recreated under its own name with its nets moved across.
set swapped 0
foreach entry $flops {
  lassign $entry inst scan_name
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $scan_name] $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  incr swapped
}

# Report what remains unscanned
set plain 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
    puts "Not scanned: [$inst getName] ($master_name)"
    incr plain
  }
}
puts "Swapped $swapped flops, $plain flops left without scan"
