# dts synthesis settings

DTS_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))..)

export PLATFORM = asap7
export DESIGN_NAME = dts
export DESIGN_NICKNAME = dts

# Sources
# The package must be read first. Simulation models of the macros are never synthesized.
DTS_PACKAGE = $(DTS_ROOT)/rtl/dts_pkg.sv
export VERILOG_FILES ?= $(DTS_PACKAGE) $(filter-out $(DTS_PACKAGE),$(sort $(wildcard $(DTS_ROOT)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(DTS_ROOT)/constraints/dts_func.sdc

# Macros
DTS_MACROS = fakeram7_64x256 fakeram_256x128 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach macro,$(DTS_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(DTS_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Mapping
# The platform defaults to the fast corner, so synthesis is told the slow one.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1250

# The stock adder map (FAx1, HAxp5) and the default coarse synthesis left the
# 48-bit adds and the grant search too slow for 1.25 ns at this size.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Floorplan, placement and the later stages are the project's own scripts
# under flow/, which read 1_synth.v from the synthesis results.
