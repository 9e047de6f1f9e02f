# dts functional ECOs on the base database

# ECO_START names the database that the ECO starts from, normally the base's
# routed one. An earlier stage can be given while the base is still being
# built, for example make dts_eco1-final ECO_START=build/dts/4_cts.odb.
ECO_START ?= build/dts/6_final.odb
ECO_LIMIT ?= 300
ECO_STAGE = DTS_BUILD=build/$(1) NUM_CORES=$(ECO_CORES) \
	openroad -no_init -no_splash -threads $(ECO_CORES) -exit
ECO_PYTHON = openroad -no_init -no_splash -threads $(ECO_CORES) -exit -python

define eco_physical
.PHONY: $(1)-final $(1)-count $(1)-gds

# Flatten the revision's netlist as the flow links the base's
build/$(1)/stamps/1_synth_flat.sum: build/$(1)/1_synth.v flow/eco_netlist.tcl flow/load.tcl flow/settings.tcl FORCE
	@sha256sum $$(filter-out FORCE,$$^) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

build/$(1)/1_synth_flat.v: build/$(1)/stamps/1_synth_flat.sum
	ECO_SYNTH=build/$(1)/1_synth.v ECO_FLAT=$$@ $$(call ECO_STAGE,$(1)) flow/eco_netlist.tcl \
		> build/$(1)/logs/1_synth_flat.log 2>&1 || { tail -20 build/$(1)/logs/1_synth_flat.log; exit 1; }

# Patch, place, route and fill, then count what changed
$(1)-final: build/$(1)/6_final.odb

# The start database is read, never built, from here: a missing one stops
# the checksum instead of starting the base's flow.
build/$(1)/stamps/6_final.sum: build/$(1)/1_synth_flat.v flow/eco_function.tcl flow/changed_nets.tcl flow/route_changed.tcl \
		scripts/eco_cones.py $$(wildcard eco/$(1).rewire) $$(FLOW_COMMON) FORCE
	@mkdir -p $$(@D)
	@sha256sum $$(ECO_START) $$(filter-out FORCE,$$^) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

build/$(1)/6_final.odb: build/$(1)/stamps/6_final.sum
	ECO_START=$$(ECO_START) ECO_REVISION=build/$(1)/1_synth_flat.v ECO_TAG=$(subst dts_,,$(1)) \
		ECO_REWIRE=$$(wildcard eco/$(1).rewire) $$(call ECO_STAGE,$(1)) flow/eco_function.tcl \
		2>&1 | tee build/$(1)/logs/6_eco.log; test $$$${PIPESTATUS[0]} -eq 0
	$$(MAKE) --no-print-directory $(1)-count

$(1)-count:
	$$(ECO_PYTHON) scripts/eco_count.py $$(ECO_START) build/$(1)/6_final.odb --limit $$(ECO_LIMIT) \
		2>&1 | tee build/$(1)/logs/6_eco_count.log; test $$$${PIPESTATUS[0]} -eq 0

# GDS, streamed by the base's gds target from the revision's final DEF
$(1)-gds:
	test -f build/$(1)/6_final.odb
	$$(MAKE) --no-print-directory BUILD=build/$(1) -o build/$(1)/6_final.odb build/$(1)/6_final.gds
endef

$(foreach revision,$(ECO_REVISIONS),$(eval $(call eco_physical,$(revision))))

# Show the instance count failing on a pair over the limit
.PHONY: eco-count-test
eco-count-test:
	tests/test_eco_count.sh
