# Functional ECO revisions

ECO_REVISIONS := dts_eco1 dts_eco2
ECO_SOURCES := $(sort $(shell find rtl tb -type f))

# Each revision is a copy of rtl/ and tb/ with its own patches applied, the
# RTL patch first and then the bench patch when there is one. The copy is made
# beside the target and renamed into place only after every patch has applied,
# so a patch that fails leaves no source copy behind. Run patch with --forward
# and --fuzz=0, so that a hunk that looks reversed or whose context matches
# only in part fails instead of being applied.
define eco_revision
$(1)_PATCHES := eco/$(1).patch $$(wildcard eco/$(1)_tb.patch)

.PHONY: $(1)
$(1): build/$(1)/src/patches.sum

build/$(1)/stamps/src.sum: $$(ECO_SOURCES) $$($(1)_PATCHES) eco/eco.mk FORCE
	@mkdir -p $$(@D)
	@sha256sum $$(filter-out FORCE,$$^) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

build/$(1)/src/patches.sum: build/$(1)/stamps/src.sum
	@echo "$(1): copying rtl/ and tb/ to build/$(1)/src"
	@rm -rf build/$(1)/src build/$(1)/src.new
	@mkdir -p build/$(1)/src.new
	@cp -r rtl tb build/$(1)/src.new/
	@for patch_file in $$($(1)_PATCHES); do \
	  echo "$(1): applying $$$$patch_file"; \
	  patch -d build/$(1)/src.new -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch \
	    < $$$$patch_file || { echo "$(1): $$$$patch_file does not apply"; exit 1; }; \
	done
	@sha256sum $$($(1)_PATCHES) > build/$(1)/src.new/patches.sum
	@mv build/$(1)/src.new build/$(1)/src
	@echo "$(1): source copy ready in build/$(1)/src"
endef

$(foreach revision,$(ECO_REVISIONS),$(eval $(call eco_revision,$(revision))))

.PHONY: eco
eco: $(ECO_REVISIONS)

# Synthesis of each revision
# The revision's sources replace the base's through VERILOG_FILES on ORFS's
# command line, and its results go to a work folder of its own, so the base's
# synthesis is untouched. Everything else comes from flow/config.mk.
ECO_CORES := 4

define eco_synthesis
$(1)_RTL_DIR := $(CURDIR)/build/$(1)/src/rtl
$(1)_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/build/$(1)/orfs FLOW_VARIANT=base \
	NUM_CORES=$(ECO_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	VERILOG_FILES="$$($(1)_RTL_DIR)/dts_pkg.sv $$(filter-out %/dts_pkg.sv,$$(sort $$(wildcard $$($(1)_RTL_DIR)/*.sv)))"

.PHONY: $(1)-synth
$(1)-synth: build/$(1)/1_synth.v

build/$(1)/stamps/1_synth.sum: build/$(1)/src/patches.sum build/$(1)/stamps/src.sum flow/config.mk \
		constraints/dts_func.sdc constraints/dts_common.sdc FORCE
	@sha256sum $$(filter-out FORCE,$$^) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

build/$(1)/1_synth.v: build/$(1)/stamps/1_synth.sum
	mkdir -p build/$(1)/logs
	$$($(1)_ORFS) $(CURDIR)/build/$(1)/orfs/results/asap7/dts/base/1_2_yosys.v
	cp build/$(1)/orfs/results/asap7/dts/base/1_2_yosys.v $$@
	cp build/$(1)/orfs/reports/asap7/dts/base/synth_stat.txt build/$(1)/logs/1_synth_stat.txt
endef

$(foreach revision,$(ECO_REVISIONS),$(eval $(call eco_synthesis,$(revision))))
