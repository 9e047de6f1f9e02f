# dts scan chains

source flow/load.tcl
open_stage 3_global_place

# Stitch the scan chains by placement
source scripts/scan_stitch.tcl

# Legalize inside the channel fence
# Global placement keeps the fence loosely, and stitching puts scan buffers
# beside their flops. Buffers in the channel on a net of a fence cell or a
# west bank join the group. The legalizer then moves every other cell out,
# which can take it across a bank or to the channel's far mouth.
set block [ord::get_db_block]
set region [$block findRegion context_channel]
set group [lindex [$region getGroups] 0]
set fence [lindex [$region getBoundaries] 0]
set west_banks {}
foreach bank {0 1} {
  set bank_inst [$block findInst "u_ctx/gen_bank\\\[$bank\\\].u_bank/u_macro"]
  if {$bank_inst eq "NULL"} {
    error "context bank $bank not found"
  }
  lappend west_banks $bank_inst
}
set joined 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || ![string match BUF* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  if {$x < [$fence xMin] || $x >= [$fence xMax] || $y < [$fence yMin] || $y >= [$fence yMax]} continue
  set feeds_fence 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set load_inst [$load getInst]
      if {$load_inst eq $inst} continue
      if {[$load_inst getGroup] ne "NULL" || $load_inst in $west_banks} {
        set feeds_fence 1
      }
    }
  }
  if {$feeds_fence} {
    $group addInst $inst
    incr joined
  }
}
puts "Buffers joining the channel fence: $joined"
detailed_placement -max_displacement {1000 200}

write_db $build_dir/3_scan.odb
