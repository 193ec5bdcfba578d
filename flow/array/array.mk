# array top
# The 8-lane part runs these rules again with its own top, RTL, build folder and pictures.
ARRAY_TOP ?= dfe_array
ARRAY_BUILD ?= build/$(ARRAY_TOP)
ARRAY_RTL ?= rtl/dfe_pkg.sv rtl/sync_cell.sv rtl/clock_gate.sv $(sort $(wildcard rtl/top_*.sv)) rtl/dfe_array.sv
ARRAY_PICTURE ?= doc/images/dfe_array.png
ARRAY_PICTURE_COLUMN ?= doc/images/dfe_array_column.png
ARRAY_SDC = constraints/dfe_array_func.sdc
ARRAY_MODES = constraints/dfe_array_func.sdc constraints/dfe_array_shift.sdc
ARRAY_SETTINGS = flow/array/settings.tcl flow/array/common.tcl flow/array/checks.tcl flow/check/stage.tcl
ARRAY_LOGS = $(ARRAY_BUILD)/logs

# The tile enters as a macro, by the hand-off views of its routed layout. Point LANE_LEF
# and LANE_LIB elsewhere to run the top against other views.
LANE_LEF ?= $(LANE_VIEWS)/dfe_lane.lef
LANE_LIB ?= $(LANE_VIEWS)/dfe_lane_ss.lib
LANE_READY = $(LANE_VIEWS)/passed
ARRAY_CELL_LIBS = $(LANE_LIBS)
ARRAY_DONT_USE = $(LANE_DONT_USE)

array_env = ARRAY_TOP=$(ARRAY_TOP) ARRAY_BUILD=$(ARRAY_BUILD) ARRAY_LIBS='$(ARRAY_CELL_LIBS)' ARRAY_DONT_USE='$(ARRAY_DONT_USE)' \
    LANE_LEF=$(LANE_LEF) LANE_LIB=$(LANE_LIB)

.PHONY: array-synth array-floorplan array-place array-all array-check-selftest

array-all: array-place array-check-selftest array-gds array-picture

array-synth: $(ARRAY_BUILD)/1_synth.v
array-floorplan: $(ARRAY_BUILD)/2_floorplan.odb
array-place: $(ARRAY_BUILD)/3_place.odb $(ARRAY_BUILD)/modes.passed

# synthesis, with the tile as a macro of its Liberty view
$(ARRAY_BUILD)/1_synth.sha: $(LANE_READY) FORCE
	$(call hash_inputs,$(ARRAY_RTL) $(ARRAY_SDC) $(SYNTH_SCRIPT) $(LANE_LIB),$(SYNTH_VERSION); \
	    echo '$(ARRAY_CELL_LIBS) $(ARRAY_DONT_USE)')

$(ARRAY_BUILD)/1_synth.v: $(ARRAY_BUILD)/1_synth.sha
	@mkdir -p $(ARRAY_LOGS)
	SYNTH_TOP=$(ARRAY_TOP) SYNTH_RTL='$(ARRAY_RTL)' SYNTH_SDC=$(ARRAY_SDC) \
	SYNTH_LIBS='$(ARRAY_CELL_LIBS) $(LANE_LIB)' SYNTH_DONT_USE='$(ARRAY_DONT_USE)' \
	SYNTH_NETLIST=$@ SYNTH_REPORTS=$(ARRAY_BUILD)/reports SYNTH_STAGES=$(ARRAY_BUILD)/synth_stages \
	SYNTH_THREADS=$(THREADS) $(call synth_run,$(ARRAY_LOGS)/1_synth.log)
	$(call no_unmatched,$(ARRAY_LOGS)/1_synth.log,$(SYNTH_UNMATCHED))
	@grep -E '^(cells|registers|area)' $(ARRAY_BUILD)/reports/synth_results.txt
	@echo "tiles $$(grep -c '^ *dfe_lane ' $@)"

# floorplan, tiles, taps and scan flops
$(ARRAY_BUILD)/2_1_floorplan.sha: $(ARRAY_BUILD)/1_synth.v $(LANE_READY) FORCE
	$(call hash_inputs,$(ARRAY_BUILD)/1_synth.v $(LANE_LEF) $(ARRAY_SDC) $(ARRAY_SETTINGS) flow/array/floorplan.tcl \
	    flow/scan/swap.tcl,$(PNR_VERSION); echo '$(ARRAY_CELL_LIBS) $(ARRAY_DONT_USE)')

$(ARRAY_BUILD)/2_1_floorplan.odb: $(ARRAY_BUILD)/2_1_floorplan.sha
	@mkdir -p $(ARRAY_LOGS)
	$(array_env) $(call pnr_run,flow/array/floorplan.tcl,$(ARRAY_LOGS)/2_1_floorplan.log)
	$(call no_unmatched,$(ARRAY_LOGS)/2_1_floorplan.log,$(PNR_UNMATCHED))
	@grep -E '^(floorplan:|scan swap:|check:)' $(ARRAY_LOGS)/2_1_floorplan.log

# power grid
$(ARRAY_BUILD)/2_2_pdn.sha: $(ARRAY_BUILD)/2_1_floorplan.odb FORCE
	$(call hash_inputs,$< $(ARRAY_SETTINGS) flow/array/pdn.tcl,$(PNR_VERSION))

$(ARRAY_BUILD)/2_2_pdn.odb: $(ARRAY_BUILD)/2_2_pdn.sha
	$(array_env) $(call pnr_run,flow/array/pdn.tcl,$(ARRAY_LOGS)/2_2_pdn.log)
	@grep -E '^check:' $(ARRAY_LOGS)/2_2_pdn.log

# pins, placed after the grid so that they keep clear of its straps
$(ARRAY_BUILD)/2_floorplan.sha: $(ARRAY_BUILD)/2_2_pdn.odb FORCE
	$(call hash_inputs,$< $(ARRAY_SETTINGS) flow/array/pins.tcl,$(PNR_VERSION))

$(ARRAY_BUILD)/2_floorplan.odb: $(ARRAY_BUILD)/2_floorplan.sha
	$(array_env) $(call pnr_run,flow/array/pins.tcl,$(ARRAY_LOGS)/2_3_pins.log)
	@grep -E '^check:' $(ARRAY_LOGS)/2_3_pins.log

# global placement and the strip's scan chains
$(ARRAY_BUILD)/3_1_place_global.sha: $(ARRAY_BUILD)/2_floorplan.odb FORCE
	$(call hash_inputs,$< $(ARRAY_SDC) $(ARRAY_SETTINGS) flow/array/place_global.tcl flow/array/scan.tcl,$(PNR_VERSION))

$(ARRAY_BUILD)/3_1_place_global.odb: $(ARRAY_BUILD)/3_1_place_global.sha
	$(array_env) $(call pnr_run,flow/array/place_global.tcl,$(ARRAY_LOGS)/3_1_place_global.log)
	$(call no_unmatched,$(ARRAY_LOGS)/3_1_place_global.log,$(PNR_UNMATCHED))
	@grep -E '^scan:' $(ARRAY_LOGS)/3_1_place_global.log

# port buffers, repair, legal placement and placed timing
$(ARRAY_BUILD)/3_place.sha: $(ARRAY_BUILD)/3_1_place_global.odb FORCE
	$(call hash_inputs,$< $(ARRAY_SDC) $(ARRAY_SETTINGS) flow/array/place_detail.tcl,$(PNR_VERSION))

$(ARRAY_BUILD)/3_place.odb: $(ARRAY_BUILD)/3_place.sha
	$(array_env) $(call pnr_run,flow/array/place_detail.tcl,$(ARRAY_LOGS)/3_place.log)
	$(call no_unmatched,$(ARRAY_LOGS)/3_place.log,$(PNR_UNMATCHED))
	@grep -E '^check:' $(ARRAY_LOGS)/3_place.log
	@cat $(ARRAY_BUILD)/3_place_slack.rpt

# every mode constrained, as sign-off reads it
$(ARRAY_BUILD)/modes.sha: $(ARRAY_BUILD)/3_place.odb FORCE
	$(call hash_inputs,$< $(ARRAY_MODES) $(ARRAY_SETTINGS) flow/array/modes.tcl,$(PNR_VERSION))

$(ARRAY_BUILD)/modes.passed: $(ARRAY_BUILD)/modes.sha
	$(foreach mode,$(ARRAY_MODES),$(array_env) ARRAY_MODE_SDC=$(mode) \
	    $(call pnr_run,flow/array/modes.tcl,$(ARRAY_LOGS)/check_$(basename $(notdir $(mode))).log) && \
	    grep -H '^check:' $(ARRAY_LOGS)/check_$(basename $(notdir $(mode))).log &&) true
	@touch $@

# Each stage check must fail once on a design with the fault that it looks for.
array-check-selftest: $(ARRAY_BUILD)/3_place.odb
	$(array_env) $(call pnr_run,flow/array/selftest.tcl,$(ARRAY_LOGS)/selftest.log)
	@grep -E '^selftest:' $(ARRAY_LOGS)/selftest.log

# clock trees and repair at both corners
ARRAY_LANE_LIBS = $(LANE_LIB) $(subst _ss.lib,_tt.lib,$(LANE_LIB)) $(subst _ss.lib,_ff.lib,$(LANE_LIB))
ARRAY_LAYOUT = $(ARRAY_SETTINGS) flow/array/timing.tcl $(ARRAY_LANE_LIBS)

.PHONY: array-cts
array-cts: $(ARRAY_BUILD)/4_cts.odb

$(ARRAY_BUILD)/4_cts.sha: $(ARRAY_BUILD)/3_place.odb FORCE
	$(call hash_inputs,$< $(ARRAY_SDC) $(ARRAY_LAYOUT) flow/array/trunk.tcl flow/array/clock_tree.tcl,$(PNR_VERSION))

$(ARRAY_BUILD)/4_cts.odb: $(ARRAY_BUILD)/4_cts.sha
	$(array_env) $(call pnr_run,flow/array/clock_tree.tcl,$(ARRAY_LOGS)/4_cts.log)
	$(call no_unmatched,$(ARRAY_LOGS)/4_cts.log,$(PNR_UNMATCHED))
	$(call tree_limits_kept,$(ARRAY_LOGS)/4_cts.log)
	@cat $(ARRAY_BUILD)/reports/4_cts_clock.txt $(ARRAY_BUILD)/reports/4_cts_slack.txt

# global and detailed routing, fill
.PHONY: array-route array-eco array-final array-gds array-picture
array-route: $(ARRAY_BUILD)/5_route.odb
array-eco: $(ARRAY_BUILD)/5_eco.odb
array-final: $(ARRAY_BUILD)/6_final.odb
array-gds: $(ARRAY_BUILD)/6_final.gds
array-picture: $(ARRAY_PICTURE) $(ARRAY_PICTURE_COLUMN)

$(ARRAY_BUILD)/5_route.sha: $(ARRAY_BUILD)/4_cts.odb FORCE
	$(call hash_inputs,$< $(ARRAY_SDC) $(ARRAY_LAYOUT) flow/array/route.tcl,$(PNR_VERSION))

$(ARRAY_BUILD)/5_route.odb: $(ARRAY_BUILD)/5_route.sha
	$(array_env) $(call pnr_run,flow/array/route.tcl,$(ARRAY_LOGS)/5_route.log)
	$(call no_unmatched,$(ARRAY_LOGS)/5_route.log,$(PNR_UNMATCHED))
	@cat $(ARRAY_BUILD)/reports/5_global_repaired_slack.txt
	@grep -E '^\[INFO DRT-0199\]' $(ARRAY_LOGS)/5_route.log | tail -1

# repair of what the routed layout misses, or the routed layout passed through
$(ARRAY_BUILD)/5_eco.sha: $(ARRAY_BUILD)/5_route.odb FORCE
	$(call hash_inputs,$< $(ARRAY_SDC) $(ARRAY_LAYOUT) $(FLOW_EXTRACTION) $(FLOW_ECO) flow/array/eco.tcl,$(PNR_VERSION); $(EXTRACT_VERSION))

$(ARRAY_BUILD)/5_eco.odb: $(ARRAY_BUILD)/5_eco.sha
	$(array_env) $(call pnr_run,flow/array/eco.tcl,$(ARRAY_LOGS)/5_eco.log)
	$(call no_unmatched,$(ARRAY_LOGS)/5_eco.log,$(PNR_UNMATCHED))
	@cat $(ARRAY_BUILD)/reports/5_eco.txt

# final layout, netlist, parasitics and timing
$(ARRAY_BUILD)/6_final.sha: $(ARRAY_BUILD)/5_eco.odb FORCE
	$(call hash_inputs,$< $(ARRAY_SDC) $(ARRAY_LAYOUT) $(FLOW_EXTRACTION) flow/array/final.tcl,$(PNR_VERSION); $(EXTRACT_VERSION))

$(ARRAY_BUILD)/6_final.odb: $(ARRAY_BUILD)/6_final.sha
	$(array_env) $(call pnr_run,flow/array/final.tcl,$(ARRAY_LOGS)/6_final.log)
	$(call no_unmatched,$(ARRAY_LOGS)/6_final.log,$(PNR_UNMATCHED))
	@cat $(ARRAY_BUILD)/reports/6_final_clock.txt $(ARRAY_BUILD)/reports/6_final_slack.txt
	@head -1 $(ARRAY_BUILD)/reports/6_final_cells.txt

# GDS from the DEF, the kit's cell layouts and the tile's own GDS
ARRAY_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(LANE_LEF)
ARRAY_CELL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
LANE_GDS ?= $(LANE_BUILD)/6_final.gds

$(ARRAY_BUILD)/6_gds.sha: $(ARRAY_BUILD)/6_final.odb FORCE
	$(call hash_inputs,$(ARRAY_BUILD)/6_final.def $(LANE_GDS) $(LANE_LEF) flow/array/gds.py,klayout -v; \
	    echo '$(ARRAY_LEFS) $(ARRAY_CELL_GDS)')

$(ARRAY_BUILD)/6_final.gds: $(ARRAY_BUILD)/6_gds.sha
	klayout -zz -r flow/array/gds.py -rd design_def=$(ARRAY_BUILD)/6_final.def -rd lefs='$(ARRAY_LEFS)' \
	    -rd cells='$(ARRAY_CELL_GDS)' -rd blocks=$(LANE_GDS) -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd out=$@ > $(ARRAY_LOGS)/6_gds.log 2>&1 || { tail -3 $(ARRAY_LOGS)/6_gds.log; exit 1; }
	@tail -1 $(ARRAY_LOGS)/6_gds.log

# pictures of the south end and of the whole column
$(ARRAY_BUILD)/picture.sha: $(ARRAY_BUILD)/6_final.odb FORCE
	$(call hash_inputs,$(ARRAY_BUILD)/6_final.def $(LANE_LEF) flow/array/picture.tcl,openroad -version)

$(ARRAY_PICTURE): $(ARRAY_BUILD)/picture.sha
	@mkdir -p $(@D)
	$(array_env) PICTURE_DEF=$(ARRAY_BUILD)/6_final.def PICTURE_PNG=$@ PICTURE_AREA=south PICTURE_WIDTH=360 \
	    QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/array/picture.tcl > $(ARRAY_LOGS)/picture.log 2>&1 \
	    || { tail -3 $(ARRAY_LOGS)/picture.log; exit 1; }

$(ARRAY_PICTURE_COLUMN): $(ARRAY_BUILD)/picture.sha
	@mkdir -p $(@D)
	$(array_env) PICTURE_DEF=$(ARRAY_BUILD)/6_final.def PICTURE_PNG=$@ PICTURE_AREA=column PICTURE_WIDTH=28 \
	    QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/array/picture.tcl > $(ARRAY_LOGS)/picture_column.log 2>&1 \
	    || { tail -3 $(ARRAY_LOGS)/picture_column.log; exit 1; }
