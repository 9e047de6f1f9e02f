# dts power grid

source flow/load.tcl
open_stage 2_floorplan

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Define the core grid
# The M9 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Add rails and straps
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 straps stand at 10.8 um, twice the kit's pitch, because each one takes
# a via stack from M2 at every rail of its net, and those stacks block M3 and
# M4. At three times the mean logic power density the rails then drop about
# 0.11% and the M5 straps 0.08% (doc/flow.rst, Power grid).
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 2.7
# M8 and M9 carry power only, so their straps stand at half the pitch of
# M7's: the first full run (dts_r7) at a pitch of 21.6 um dropped 3.73% on
# VDD and 5.71% on VSS against 2.5%, worst at the core's edges, the farthest
# from the feed points (runs/signoff.rst).
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0

# Add vias between layers
# pdngen's default cut arrays break the deck's via spacing from M6 up, so
# those connections get an explicit cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the macro rails
# Every macro has its supply rails on M4 under the M5 straps.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $macro_masters} {
    lappend macro_masters [$master getName]
  }
}
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}

# Build the grid
pdngen

# Check every supply
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $build_dir/2_power.odb
