# DTS sign-off configuration

# Modes, macros, scan, crossings and power are in signoff/dts_common.toml,
# which the revisions dts_eco1 and dts_eco2 include too.

include = ["signoff/dts.limits.toml", "signoff/dts_common.toml"]
design = "design.json"
patience = 4

# The build folder is a variable, so that a trial on another database can
# be run with -D build=FOLDER.
[vars]
build = "build/dts"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"
