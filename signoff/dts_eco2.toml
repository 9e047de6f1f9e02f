# DTS revision dts_eco2 sign-off configuration

include = ["signoff/dts.limits.toml", "signoff/dts_common.toml"]
design = "eco/dts_eco2.json"
patience = 4

# The revision's build folder and the base database that its ECO started
# from are variables, so that a trial on an earlier base stage can be judged
# with -D start=FILE.
[vars]
build = "build/dts_eco2"
start = "build/dts/6_final.odb"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

# What the ECO keeps of the base
# The patch adds gates in free sites with every base cell locked, so no base
# cell moves, and the clock tree keeps its sinks. The eight gates listed are
# the base's compare of the next credit count against 2, which drive nothing
# once the stall registers read the compare against 4.
[frozen]
start = "$start"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_pay._1285_", "u_pay._1286_", "u_pay._1287_", "u_pay._1288_", "u_pay._1289_", "u_pay._1290_", "u_pay._1292_", "u_pay._1293_"]
reason = "the compare against the old threshold of 2 credits is removed with nothing left to drive"

# Revision targets
# A functional ECO adds or moves at most 300 instances.
[[goal]]
figure = "eco_instances"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 300

# No beat leaves below four credits.
[[goal]]
figure = "bench_eco2_min_credits_at_send"
min = 4
