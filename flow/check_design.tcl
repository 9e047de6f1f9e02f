# dts design checks after scan stitching

source flow/load.tcl
read_libraries
read_db $build_dir/3_scan.odb
set failures {}

# Make every object query in the constraints strict
# OpenSTA only warns about a name that matches nothing, so the queries are
# wrapped to stop the read instead.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ${command}_as_read
  proc $command {args} [string map [list COMMAND $command] {
    set found [COMMAND_as_read {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      error "COMMAND [lindex $args end] matches nothing"
    }
    return $found
  }]
}

# Read the constraints
puts "Reading the constraints"
if {[catch {read_constraints} message]} {
  lappend failures "constraints: $message"
}

# Check for unconstrained endpoints and missing clocks
puts "Checking timing setup"
estimate_parasitics -placement
if {![check_setup -verbose]} {
  lappend failures "timing setup has unconstrained endpoints, unclocked registers or loops"
}

# Check the macros
puts "Checking macros"
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] lies outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro [$inst getName] is not fixed"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < [$inst getName]} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro [$inst getName] overlaps [$other getName]"
    }
  }
}
puts "Checked [llength $macros] macros"

# Check every supply
puts "Checking supplies"
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "supply $net: $message"
  }
}

# Report the result
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "Design checks passed"
