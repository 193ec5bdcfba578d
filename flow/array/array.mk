# array top
ARRAY_BUILD ?= build/dfe_array
ARRAY_RTL ?= rtl/dfe_pkg.sv rtl/sync_cell.sv rtl/clock_gate.sv $(sort $(wildcard rtl/top_*.sv)) rtl/dfe_array.sv
ARRAY_SDC = constraints/dfe_array_func.sdc
ARRAY_MODES = constraints/dfe_array_func.sdc constraints/dfe_array_shift.sdc
ARRAY_SETTINGS = flow/array/settings.tcl flow/array/common.tcl flow/array/checks.tcl flow/check/stage.tcl
ARRAY_LOGS = $(ARRAY_BUILD)/logs

# The tile enters as a macro, by the views that its own flow writes. Point LANE_LEF and
# LANE_LIB elsewhere to run the top against other views.
LANE_LEF ?= $(LANE_BUILD)/abstract/dfe_lane.lef
LANE_LIB ?= $(LANE_BUILD)/abstract/dfe_lane_ss.lib
ARRAY_CELL_LIBS = $(LANE_LIBS)
ARRAY_DONT_USE = $(LANE_DONT_USE)

array_env = ARRAY_BUILD=$(ARRAY_BUILD) ARRAY_LIBS='$(ARRAY_CELL_LIBS)' ARRAY_DONT_USE='$(ARRAY_DONT_USE)' \
    LANE_LEF=$(LANE_LEF) LANE_LIB=$(LANE_LIB)

.PHONY: array-synth array-floorplan array-place array-all array-check-selftest

array-all: array-place array-check-selftest

array-synth: $(ARRAY_BUILD)/1_synth.v
array-floorplan: $(ARRAY_BUILD)/2_floorplan.odb
array-place: $(ARRAY_BUILD)/3_place.odb $(ARRAY_BUILD)/modes.passed

# synthesis, with the tile as a macro of its Liberty view
$(ARRAY_BUILD)/1_synth.sha: $(LANE_LIB) FORCE
	$(call hash_inputs,$(ARRAY_RTL) $(ARRAY_SDC) $(SYNTH_SCRIPT) $(LANE_LIB),$(SYNTH_VERSION); \
	    echo '$(ARRAY_CELL_LIBS) $(ARRAY_DONT_USE)')

$(ARRAY_BUILD)/1_synth.v: $(ARRAY_BUILD)/1_synth.sha
	@mkdir -p $(ARRAY_LOGS)
	SYNTH_TOP=dfe_array SYNTH_RTL='$(ARRAY_RTL)' SYNTH_SDC=$(ARRAY_SDC) \
	SYNTH_LIBS='$(ARRAY_CELL_LIBS) $(LANE_LIB)' SYNTH_DONT_USE='$(ARRAY_DONT_USE)' \
	SYNTH_NETLIST=$@ SYNTH_REPORTS=$(ARRAY_BUILD)/reports SYNTH_STAGES=$(ARRAY_BUILD)/synth_stages \
	SYNTH_THREADS=$(THREADS) $(call synth_run,$(ARRAY_LOGS)/1_synth.log)
	$(call no_unmatched,$(ARRAY_LOGS)/1_synth.log,$(SYNTH_UNMATCHED))
	@grep -E '^(cells|registers|area)' $(ARRAY_BUILD)/reports/synth_results.txt
	@echo "tiles $$(grep -c '^ *dfe_lane ' $@)"

# floorplan, tiles, taps and scan flops
$(ARRAY_BUILD)/2_1_floorplan.sha: $(ARRAY_BUILD)/1_synth.v $(LANE_LEF) FORCE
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
