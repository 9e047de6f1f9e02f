# dts clock tree, routing, final views and sign-off

# Runs repeat exactly only at one thread count, so the back end pins its own.
BACKEND_CORES := 8
BACKEND_STAGE = DTS_BUILD=$(BUILD) NUM_CORES=$(BACKEND_CORES) openroad -no_init -no_splash -threads $(BACKEND_CORES) -exit
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

.PHONY: cts groute route closing final gds views signoff

# Clock tree
cts: $(BUILD)/4_cts.odb

$(eval $(call stamp,4_cts,$(BUILD)/3_place.odb flow/cts.tcl flow/clock_balance.tcl flow/gate_split.tcl $(FLOW_COMMON)))
$(BUILD)/4_cts.odb: $(STAMPS)/4_cts.sum
	$(BACKEND_STAGE) flow/cts.tcl 2>&1 | tee $(BUILD)/logs/4_cts.log; test $${PIPESTATUS[0]} -eq 0
	-SKEW_DATABASE=$@ SKEW_OUT=$(BUILD)/logs/4_cts_port_skew DTS_BUILD=$(BUILD) \
		openroad -no_init -no_splash -exit -threads 4 scripts/port_clock_skew.tcl 2>&1 | tee $(BUILD)/logs/4_cts_port_skew.log
	openroad -no_init -no_splash -exit -python scripts/cell_density.py --ceiling=0.75 $@ 2>&1 | tee $(BUILD)/logs/4_cts_density.log

# Global routing and repair on the global routes
groute: $(BUILD)/5_1_grt.odb

$(eval $(call stamp,5_1_grt,$(BUILD)/4_cts.odb flow/groute.tcl $(FLOW_COMMON)))
$(BUILD)/5_1_grt.odb: $(STAMPS)/5_1_grt.sum
	QT_QPA_PLATFORM=offscreen $(BACKEND_STAGE) flow/groute.tcl 2>&1 | tee $(BUILD)/logs/5_1_grt.log; test $${PIPESTATUS[0]} -eq 0
	openroad -no_init -no_splash -exit -python scripts/congestion_image.py $@ $(BUILD)/congestion.png \
		2>&1 | tee $(BUILD)/logs/5_1_congestion_image.log; test $${PIPESTATUS[0]} -eq 0
	openroad -no_init -no_splash -exit -python scripts/cell_density.py --ceiling=0.75 $@ 2>&1 | tee $(BUILD)/logs/5_1_density.log

# Detailed routing
# The router runs on ten threads, pinned like the other stages. Twelve
# (run dts_r7) peaked at 47.8 GB in its first iteration.
ROUTE_CORES := 10
ROUTE_STAGE = DTS_BUILD=$(BUILD) NUM_CORES=$(ROUTE_CORES) openroad -no_init -no_splash -threads $(ROUTE_CORES) -exit
route: $(BUILD)/5_route.odb

$(eval $(call stamp,5_route,$(BUILD)/5_1_grt.odb flow/route.tcl $(FLOW_COMMON)))
$(BUILD)/5_route.odb: $(STAMPS)/5_route.sum
	QT_QPA_PLATFORM=offscreen $(ROUTE_STAGE) flow/route.tcl 2>&1 | tee $(BUILD)/logs/5_route.log; test $${PIPESTATUS[0]} -eq 0

# Closing repairs on the routed database
# Slew, setup and hold are repaired on the extracted wires, slow clock
# leaves are split, and only the changed nets are routed again.
closing: $(BUILD)/5_closing.odb

$(eval $(call stamp,5_closing,$(BUILD)/5_route.odb flow/closing.tcl flow/changed_nets.tcl flow/clock_leaves.tcl flow/route_changed.tcl $(FLOW_COMMON)))
$(BUILD)/5_closing.odb: $(STAMPS)/5_closing.sum
	$(ROUTE_STAGE) flow/closing.tcl 2>&1 | tee $(BUILD)/logs/5_closing.log; test $${PIPESTATUS[0]} -eq 0

# Fill, final database, netlist and the timing report on extracted wires
final: $(BUILD)/6_final.odb

$(eval $(call stamp,6_final,$(BUILD)/5_closing.odb flow/final.tcl $(FLOW_COMMON)))
$(BUILD)/6_final.odb: $(STAMPS)/6_final.sum
	QT_QPA_PLATFORM=offscreen $(BACKEND_STAGE) flow/final.tcl 2>&1 | tee $(BUILD)/logs/6_final.log; test $${PIPESTATUS[0]} -eq 0
	openroad -no_init -no_splash -exit -python scripts/layout_image.py $@ $(BUILD)/final_units.png

# GDS, streamed from the final DEF with the platform's layer map
# The technology file names its LEFs relative to the DEF's folder, so it is
# written there. The fakeram macros have no layout and stay empty cells.
gds: $(BUILD)/6_final.gds

$(BUILD)/6_final.gds: $(BUILD)/6_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(BUILD)/klayout.lyt \
		--lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
			$(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
			$(foreach macro,fakeram7_64x256 fakeram_256x128 fakeram_256x64,$(PLATFORM_DIR)/lef/$(macro).lef) \
		--reference-dir $(BUILD)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=dts \
		-rd in_def=$(BUILD)/6_final.def \
		-rd in_files="$(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)" \
		-rd seal_file="" -rd layer_map="" \
		-rd tech_file=$(BUILD)/klayout.lyt \
		-rd out_file=$@ \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD)/logs/6_gds.log; test $${PIPESTATUS[0]} -eq 0

# Hand-off views
# An ECO revision's views are built from its own build folder under its own
# name, for example make views BUILD=build/dts_eco1 VIEW_NAME=dts_eco1. The
# cell in every view stays dts, so the chip takes either revision unchanged.
VIEW_NAME ?= dts
VIEWS = $(BUILD)/views
VIEW_CORNERS = SS TT FF
VIEW_MODES = func shift
VIEW_SDC_CORNER = TT
VIEW_CORES := 4
VIEW_STAGE = DTS_BUILD=$(BUILD) DTS_VIEW_NAME=$(VIEW_NAME) NUM_CORES=$(VIEW_CORES) \
	openroad -no_init -no_splash -threads $(VIEW_CORES) -exit flow/views.tcl
VIEW_LAYOUT = $(VIEWS)/$(VIEW_NAME).lef $(VIEWS)/$(VIEW_NAME).v $(VIEWS)/$(VIEW_NAME)_physical.v \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(VIEW_NAME)_$(corner).spef)
VIEW_FILES = $(VIEWS)/$(VIEW_NAME).gds $(VIEW_LAYOUT) \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(VIEW_NAME)_$(corner).lib) \
	$(foreach mode,$(VIEW_MODES),$(VIEWS)/$(VIEW_NAME)_$(mode).sdc)

.PHONY: check-views

views: $(VIEW_FILES)
	$(MAKE) --no-print-directory check-views

# Each session holds the final database and one corner (about 3.5 GB), so the
# sessions run one at a time.
.NOTPARALLEL: views

# Parasitics, abstract and netlists
$(eval $(call stamp,views_layout,$(BUILD)/6_final.odb flow/views.tcl flow/settings.tcl))
$(VIEW_LAYOUT) &: $(STAMPS)/views_layout.sum
	mkdir -p $(VIEWS) $(BUILD)/logs
	DTS_VIEW_STEP=layout DTS_VIEW_CORNERS="$(VIEW_CORNERS)" $(VIEW_STAGE) \
		2>&1 | tee $(BUILD)/logs/views_layout.log; test $${PIPESTATUS[0]} -eq 0

# Timing models, one session a corner, from the functional constraints
$(foreach corner,$(VIEW_CORNERS),$(eval $(call stamp,views_lib_$(corner),$(BUILD)/6_final.odb \
	$(VIEWS)/$(VIEW_NAME)_$(corner).spef flow/views.tcl flow/settings.tcl constraints/dts_func.sdc constraints/dts_common.sdc)))
$(VIEWS)/$(VIEW_NAME)_%.lib: $(STAMPS)/views_lib_%.sum
	DTS_VIEW_STEP=liberty DTS_VIEW_CORNER=$* $(VIEW_STAGE) \
		2>&1 | tee $(BUILD)/logs/views_lib_$*.log; test $${PIPESTATUS[0]} -eq 0

# Constraints of each mode, resolved on the typical corner
$(foreach mode,$(VIEW_MODES),$(eval $(call stamp,views_sdc_$(mode),$(BUILD)/6_final.odb \
	$(VIEWS)/$(VIEW_NAME)_$(VIEW_SDC_CORNER).spef flow/views.tcl flow/settings.tcl constraints/dts_$(mode).sdc constraints/dts_common.sdc)))
$(VIEWS)/$(VIEW_NAME)_%.sdc: $(STAMPS)/views_sdc_%.sum
	DTS_VIEW_STEP=sdc DTS_VIEW_MODE=$* DTS_VIEW_CORNER=$(VIEW_SDC_CORNER) $(VIEW_STAGE) \
		2>&1 | tee $(BUILD)/logs/views_sdc_$*.log; test $${PIPESTATUS[0]} -eq 0

# Layout
$(eval $(call stamp,views_gds,$(BUILD)/6_final.gds))
$(VIEWS)/$(VIEW_NAME).gds: $(STAMPS)/views_gds.sum
	mkdir -p $(VIEWS)
	cp $(BUILD)/6_final.gds $@

# Check that every view is there and loads
check-views:
	python3 scripts/check_views.py --views $(VIEWS) --name $(VIEW_NAME) \
		--corners "$(VIEW_CORNERS)" --modes "$(VIEW_MODES)" --threads $(VIEW_CORES) \
		2>&1 | tee $(BUILD)/logs/check_views.log; test $${PIPESTATUS[0]} -eq 0
