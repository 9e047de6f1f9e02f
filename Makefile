# Murmanite-DTS build

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 6
BUILD ?= build/dts

# Synthesis
# The platform sets DONT_USE_CELLS itself, so the flop without a scan twin is
# barred here on make's command line.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS_RESULTS = $(BUILD)/orfs/results/asap7/dts/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(BUILD)/orfs FLOW_VARIANT=base \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)"
RTL = $(wildcard rtl/*.sv)

.PHONY: synth floorplan place ci-flow

synth: $(BUILD)/1_synth.v

$(BUILD)/1_synth.v: $(RTL) flow/config.mk constraints/dts_func.sdc
	mkdir -p $(BUILD)/logs
	$(ORFS) $(CURDIR)/$(ORFS_RESULTS)/1_2_yosys.v
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(BUILD)/orfs/reports/asap7/dts/base/synth_stat.txt $(BUILD)/logs/1_synth_stat.txt

# Floorplan, power grid and placement
OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES) -exit
STAGE = DTS_BUILD=$(BUILD) NUM_CORES=$(NUM_CORES) $(OPENROAD)
FLOW_COMMON = flow/settings.tcl flow/load.tcl constraints/dts_func.sdc constraints/dts_common.sdc

floorplan: $(BUILD)/2_power.odb

$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v flow/floorplan.tcl scripts/scan_swap.tcl $(FLOW_COMMON)
	$(STAGE) flow/floorplan.tcl 2>&1 | tee $(BUILD)/logs/2_floorplan.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/2_power.odb: $(BUILD)/2_floorplan.odb flow/power.tcl $(FLOW_COMMON)
	$(STAGE) flow/power.tcl 2>&1 | tee $(BUILD)/logs/2_power.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/3_global_place.odb: $(BUILD)/2_power.odb flow/global_place.tcl $(FLOW_COMMON)
	$(STAGE) flow/global_place.tcl 2>&1 | tee $(BUILD)/logs/3_global_place.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/3_scan.odb: $(BUILD)/3_global_place.odb flow/scan.tcl scripts/scan_stitch.tcl $(FLOW_COMMON)
	$(STAGE) flow/scan.tcl 2>&1 | tee $(BUILD)/logs/3_scan.log; test $${PIPESTATUS[0]} -eq 0

place: $(BUILD)/3_place.odb

$(BUILD)/3_place.odb: $(BUILD)/3_scan.odb flow/place.tcl $(FLOW_COMMON)
	$(STAGE) flow/place.tcl 2>&1 | tee $(BUILD)/logs/3_place.log; test $${PIPESTATUS[0]} -eq 0
	openroad -no_init -no_splash -exit -python scripts/layout_image.py $@ $(BUILD)/placed.png

# Continuous integration through global placement and scan stitching
ci-flow: $(BUILD)/3_scan.odb
	$(STAGE) flow/check_design.tcl 2>&1 | tee $(BUILD)/logs/check_design.log; test $${PIPESTATUS[0]} -eq 0
	openroad -no_init -no_splash -exit -python scripts/check_floorplan.py \
		--floorplan $(BUILD)/2_floorplan.odb --placed $(BUILD)/3_scan.odb
	DTS_BUILD=$(BUILD) tests/check_floorplan_test.sh

# Protocol models, run outside CI
include model/model.mk
