# Nets that changed between two databases of one block
#
# openroad -exit scripts/changed_nets_report.tcl with CHANGED_FROM (the
# earlier database), CHANGED_TO (the later one) and, optionally,
# CHANGED_NAMES (nets to look up). It prints the closing stage's count of
# changed nets (flow/changed_nets.tcl) and lists the nets whose pins changed
# while none of their cells did, with their pins before and after.

source flow/changed_nets.tcl
foreach var {CHANGED_FROM CHANGED_TO} {
  if {![info exists ::env($var)] || ![file exists $::env($var)]} {
    error "$var must name a database"
  }
}
set from_db [odb::dbDatabase_create]
odb::read_db $from_db $::env(CHANGED_FROM)
set from [layout_snapshot [[$from_db getChip] getBlock]]
set to_db [odb::dbDatabase_create]
odb::read_db $to_db $::env(CHANGED_TO)
set to_block [[$to_db getChip] getBlock]
set changed [changed_nets $to_block $from]

set pin_nets [dict keys [dict filter $changed value pins]]
puts "Nets whose pins changed with no changed cell: [llength $pin_nets]"
foreach name [lsort $pin_nets] {
  set before {}
  if {[dict exists $from nets $name]} {
    set before [dict get $from nets $name]
  }
  puts "  $name: before {$before} after {[net_pin_list [$to_block findNet $name]]}"
}
if {[info exists ::env(CHANGED_NAMES)]} {
  foreach name $::env(CHANGED_NAMES) {
    set reason [expr {[dict exists $changed $name] ? [dict get $changed $name] : "unchanged"}]
    puts "Net $name: $reason"
  }
}
