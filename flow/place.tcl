# dts placement repair and legalization

source flow/load.tcl
open_stage 3_scan

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Legalize the repaired placement
detailed_placement -max_displacement {1000 200}

# Repair setup at the slow corner
# Both corners are loaded, and setup binds at the slow one.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

# Repair slew and capacitance that timing repair left
repair_design

# Legalize again
detailed_placement -max_displacement {1000 200}
optimize_mirroring
check_placement -verbose

# Connect and check the supplies of the new cells
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Report slew, capacitance and fanout
report_check_types -max_slew -max_capacitance -max_fanout

# Report setup at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 3 -format end
report_checks -path_delay max -corner slow -fields {slew cap fanout}
report_worst_slack -max
report_tns

# Report the grant loop
# The loop starts and ends in the scheduler's grant and in-flight registers.
set grant_registers [get_cells -quiet {u_sched/*grant* u_sched/*flight*}]
if {[llength $grant_registers]} {
  report_checks -path_delay max -corner slow -from $grant_registers -to $grant_registers
}

# Report hold before the clock tree
report_worst_slack -min

# Report utilization
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set used 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set used [expr {$used + $area}]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "Cell area %.0f um2, utilization %.1f%%" $cell_area \
  [expr {100 * $used / ([$core dx] / double($dbu) * [$core dy] / $dbu)}]]

# Count threshold voltage flavours
set flavours {R 0 L 0 SL 0}
set total 0
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
    dict incr flavours $flavour
    incr total
  }
}
dict for {flavour count} $flavours {
  puts [format "%-3s %6d cells, %.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
