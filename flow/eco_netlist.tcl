# dts revision netlist, flattened

source flow/load.tcl
read_libraries

# Link the revision's synthesis as the flow links the base's
read_verilog $::env(ECO_SYNTH)
link_design dts
write_verilog $::env(ECO_FLAT)
