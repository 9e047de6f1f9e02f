# Murmanite-DTS build

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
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

# Content stamps
# A stage runs again when the content of its inputs changes, not their dates.
# Each stamp holds the checksums of a stage's inputs and is rewritten only when
# they differ, so the stage's output depends on the stamp alone.
STAMPS = $(BUILD)/stamps

define stamp
$(STAMPS)/$(1).sum: $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $$(filter-out FORCE,$$^) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: FORCE
FORCE:

.PHONY: synth floorplan place ci-flow

synth: $(BUILD)/1_synth.v

$(eval $(call stamp,1_synth,$(RTL) flow/config.mk constraints/dts_func.sdc constraints/dts_common.sdc))
$(BUILD)/1_synth.v: $(STAMPS)/1_synth.sum
	mkdir -p $(BUILD)/logs
	$(ORFS) $(CURDIR)/$(ORFS_RESULTS)/1_2_yosys.v
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(BUILD)/orfs/reports/asap7/dts/base/synth_stat.txt $(BUILD)/logs/1_synth_stat.txt

# Floorplan, power grid and placement
OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES) -exit
STAGE = DTS_BUILD=$(BUILD) NUM_CORES=$(NUM_CORES) $(OPENROAD)
FLOW_COMMON = flow/settings.tcl flow/load.tcl constraints/dts_func.sdc constraints/dts_common.sdc

floorplan: $(BUILD)/2_power.odb

$(eval $(call stamp,2_floorplan,$(BUILD)/1_synth.v flow/floorplan.tcl scripts/scan_swap.tcl $(FLOW_COMMON)))
$(BUILD)/2_floorplan.odb: $(STAMPS)/2_floorplan.sum
	$(STAGE) flow/floorplan.tcl 2>&1 | tee $(BUILD)/logs/2_floorplan.log; test $${PIPESTATUS[0]} -eq 0

$(eval $(call stamp,2_power,$(BUILD)/2_floorplan.odb flow/power.tcl $(FLOW_COMMON)))
$(BUILD)/2_power.odb: $(STAMPS)/2_power.sum
	$(STAGE) flow/power.tcl 2>&1 | tee $(BUILD)/logs/2_power.log; test $${PIPESTATUS[0]} -eq 0

$(eval $(call stamp,3_global_place,$(BUILD)/2_power.odb flow/global_place.tcl $(FLOW_COMMON)))
$(BUILD)/3_global_place.odb: $(STAMPS)/3_global_place.sum
	$(STAGE) flow/global_place.tcl 2>&1 | tee $(BUILD)/logs/3_global_place.log; test $${PIPESTATUS[0]} -eq 0

$(eval $(call stamp,3_scan,$(BUILD)/3_global_place.odb flow/scan.tcl scripts/scan_stitch.tcl $(FLOW_COMMON)))
$(BUILD)/3_scan.odb: $(STAMPS)/3_scan.sum
	$(STAGE) flow/scan.tcl 2>&1 | tee $(BUILD)/logs/3_scan.log; test $${PIPESTATUS[0]} -eq 0

place: $(BUILD)/3_place.odb

$(eval $(call stamp,3_place,$(BUILD)/3_scan.odb flow/place.tcl $(FLOW_COMMON)))
$(BUILD)/3_place.odb: $(STAMPS)/3_place.sum
	$(STAGE) flow/place.tcl 2>&1 | tee $(BUILD)/logs/3_place.log; test $${PIPESTATUS[0]} -eq 0
	openroad -no_init -no_splash -exit -python scripts/layout_image.py $@ $(BUILD)/placed.png

# Continuous integration through global placement and scan stitching
ci-flow: $(BUILD)/3_scan.odb
	$(STAGE) flow/check_design.tcl 2>&1 | tee $(BUILD)/logs/check_design.log; test $${PIPESTATUS[0]} -eq 0
	openroad -no_init -no_splash -exit -python scripts/check_floorplan.py \
		--floorplan $(BUILD)/2_floorplan.odb --placed $(BUILD)/3_scan.odb
	DTS_BUILD=$(BUILD) tests/check_floorplan_test.sh
	DTS_BUILD=$(BUILD) tests/test_bump_sources.sh

# Clock tree, routing, final views and sign-off
include flow/backend.mk

# Protocol models, run outside CI
include model/model.mk

# Source copies of the functional ECO revisions
include eco/eco.mk

# Physical ECOs of the revisions
include flow/eco.mk

# Sign-off
SIGNOFF = signoff run signoff/dts.toml -j $(SIGNOFF_CORES)
SIGNOFF_CORES ?= 8

.PHONY: test ci ci-targets bench function early

bench:
	$(SIGNOFF) --only design,bench --out build/signoff/bench

function:
	mkdir -p $(BUILD)/logs
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff/function \
		2>&1 | tee $(BUILD)/logs/function.log; test $${PIPESTATUS[0]} -eq 0

early: $(BUILD)/3_scan.odb
	$(SIGNOFF) --early $(BUILD)/3_scan.odb 2>&1 | tee $(BUILD)/logs/early.log; test $${PIPESTATUS[0]} -eq 0

# Continuous integration
# The function checks read only the sources, so they run beside synthesis and
# placement, and the early check runs beside the design checks once the scan
# chains are stitched. Two jobs at a time, with their pinned threads (sign-off
# 8, flow 6), stay within the 15 cores of a CI machine.
CI_JOBS ?= 2

test: ci

# Repeat both verdicts at the end, since the two runs print between the flow's lines
ci:
	@rm -f $(BUILD)/logs/function.log $(BUILD)/logs/early.log
	@status=0; \
	$(MAKE) --no-print-directory -j $(CI_JOBS) --keep-going ci-targets || status=1; \
	for run in function early; do \
	  echo "$$run: $$(tail -n 1 $(BUILD)/logs/$$run.log 2>/dev/null || echo 'no verdict, the run did not start')"; \
	done; \
	if [ $$status -eq 0 ]; then echo "CI checks passed"; else echo "CI checks failed"; fi; \
	exit $$status

ci-targets: function ci-flow early changed-nets

# The rule of flow/changed_nets.tcl for the nets that a routed database's
# repair or ECO changes, on the stock flow's small example block
# (tests/test_changed_nets.sh)
.PHONY: changed-nets
changed-nets:
	DTS_BUILD=$(BUILD) tests/test_changed_nets.sh

# Own sign-off checks
include scripts/checks.mk

# Full sign-off of the base and both revisions
# Each revision starts from the base's final database, so the base is built
# first. Every level is judged even when an earlier one fails, and the own
# checks follow. SIGNOFF_FLAGS=--record renews each level's record.
SIGNOFF_FLAGS ?=
SIGNOFF_LEVELS = dts $(ECO_REVISIONS)
.PHONY: signoff

signoff: $(BUILD)/6_final.gds
	@status=0; \
	for revision in $(ECO_REVISIONS); do \
	  $(MAKE) --no-print-directory $$revision-final $$revision-gds || status=1; \
	done; \
	for level in $(SIGNOFF_LEVELS); do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) 2>&1 | tee $(BUILD)/logs/signoff_$$level.log; \
	  test $${PIPESTATUS[0]} -eq 0 || status=1; \
	done; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status
