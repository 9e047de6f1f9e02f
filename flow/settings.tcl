# dts flow settings

# Session
set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 6}]
set build_dir [expr {[info exists ::env(DTS_BUILD)] ? $::env(DTS_BUILD) : "build/dts"}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# Floorplan
set core_utilization 0.46
set aspect_ratio 1.6

# Outline fixed at RTL freeze (commit ccee8df), in sites and rows
set frozen_core_sites 6837
set frozen_core_rows 856
set core_margin 2.7
set pair_channel 10.0
set context_strip 30.0
set macro_halo 2.0
set mouth_depth 8.0
set tap_distance 25

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Routing
set min_signal_layer M2
set max_signal_layer M7

# Global-route reserve, the share of each layer's tracks kept back
# The global router already counts straps, via stacks and macro obstructions
# as blockages, and the reserve is kept for pin access on M2 to M4. On the
# padded placement of run dts_r9, reserves of 35, 30 and 25% on M2 to M4 and
# 15% on M5 to M7 were still removing overflow after 17 extra iterations and
# 90 minutes, against 23 minutes for these (runs/route.rst). A trial may give
# other figures in DTS_ROUTE_RESERVE, as layer and share pairs.
set route_reserve {M2 0.2 M3 0.2 M4 0.2 M5 0.0 M6 0.0 M7 0.0}
if {[info exists ::env(DTS_ROUTE_RESERVE)]} {
  set route_reserve $::env(DTS_ROUTE_RESERVE)
}

# Last iteration of the detailed router (its own default is 64)
set droute_end_iter 64
if {[info exists ::env(DTS_DROUTE_END_ITER)]} {
  set droute_end_iter $::env(DTS_DROUTE_END_ITER)
}

# Scan
set scan_chains 16
set ring_chain 15

# Placement
set place_density 0.45

# Placement keeps two sites free on each side of every cell, so that no 10
# um tile fills beyond about 75% of its area after the tree and the repairs
# (doc/flow.rst, Local density). The clock tree and global-route stages
# measure that ceiling (flow/backend.mk).
set cell_padding 2
