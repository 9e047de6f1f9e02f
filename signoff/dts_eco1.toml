# DTS revision dts_eco1 sign-off configuration

include = ["signoff/dts.limits.toml", "signoff/dts_common.toml"]
design = "eco/dts_eco1.json"
patience = 4

# The revision's build folder and the base database that its ECO started
# from are variables, so that a trial on an earlier base stage can be judged
# with -D start=FILE.
[vars]
build = "build/dts_eco1"
start = "build/dts/6_final.odb"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

# What the ECO keeps of the base
# The two flops of the class-1 count are new sinks of the clock tree, hung on
# an existing leaf. The cells that the patch adds are placed in free sites
# with every base cell locked, so no base cell moves. The base's inverter of
# found_1 at the head of the grant-select tree is removed, because the NAND
# class_1_withheld takes its loads.
[frozen]
start = "$start"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_sched/class_1_count*", "u_sched._13657_"]
reason = "the class-1 grant count of the revision adds two flops on an existing leaf of the clk tree, and its NAND class_1_withheld replaces the base's inverter of found_1, which is removed with nothing left to drive"

# Revision targets
# A functional ECO adds or moves at most 300 instances.
[[goal]]
figure = "eco_instances"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 300

# Class 1 takes at most three grants in a row while class 0 waits.
[[goal]]
figure = "bench_eco1_class1_run_max"
max = 3
