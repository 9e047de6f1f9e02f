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
set context_channel 24.0
set macro_halo 2.0
set mouth_depth 8.0
set tap_distance 25

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Routing
set min_signal_layer M2
set max_signal_layer M7

# Scan
set scan_chains 16
set ring_chain 15

# Placement
set place_density 0.60
