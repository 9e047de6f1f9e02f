# dts global placement

source flow/load.tcl
open_stage 2_power

# Buffer the ports
buffer_ports

# Give every constant input a tie cell of its own
# Synthesis leaves one tie cell for each module, and the one in u_ctx drives
# 777 encoder inputs, which no repair buffers.
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H

# Place cells with timing and routability
# One timing iteration, at 64% overflow, in place of the default two. Each
# iteration repairs and rebuffers every net, and the second added over two
# minutes to a stage of about twenty.
# The detailed route of run dts_r7 (placed at a density of 0.60 without the
# routability mode) left violations that follow local cell density, steeply
# above 60%: 121 tiles of 10 um stood above 60% cell area on its global
# routes, led by the scheduler at 93%. Placed at 0.45 with the routability
# mode, the same netlist through the same tree and global route had 17 such
# tiles, led by one at 90% (runs/route.rst).
global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left $cell_padding -pad_right $cell_padding \
  -timing_driven_net_reweight_overflow {64}

# Release the receive bus flops
# They were fixed in their column only to keep the placer from moving them.
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}

write_db $build_dir/3_global_place.odb
