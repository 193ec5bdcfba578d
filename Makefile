THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

.DELETE_ON_ERROR:
.PHONY: FORCE
FORCE:

include tools/tools.mk

# Writes the sha256 sums of the inputs, with the tool versions, and touches the file only
# when they differ. Stages depend on these files alone, so a fresh checkout with an older
# build folder rebuilds only what changed in content.
define hash_inputs
	@mkdir -p $(@D)
	@{ $(2); sha256sum $(1); } > $@.next
	@cmp -s $@.next $@ && rm $@.next || mv $@.next $@
endef

define no_unmatched
	@if grep -n -E '$(2)' $(1); then echo "$(1): a constraint names nothing"; exit 1; fi
endef

# lane tile
LANE_BUILD ?= build/dfe_lane
LANE_LOGS = $(LANE_BUILD)/logs
LANE_RTL ?= rtl/dfe_pkg.sv rtl/clock_gate.sv $(sort $(wildcard rtl/lane_*.sv)) rtl/dfe_lane.sv
LANE_SDC = constraints/dfe_lane_func.sdc
LANE_LIBS = \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz
LANE_SETTINGS = flow/lane/settings.tcl flow/lane/common.tcl

# Synthesis and repair share one cell set: no scan flop or clock gate is added, and flops
# without a scan twin, latches and the platform's thin cells stay barred.
LANE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*

lane_env = FLOW_BUILD=$(LANE_BUILD) FLOW_LIBS='$(LANE_LIBS)' FLOW_DONT_USE='$(LANE_DONT_USE)'
lane_check_env = CHECK_LIBS='$(LANE_LIBS)' CHECK_DB=$(LANE_BUILD)/3_place.odb

.PHONY: lane-all lane-synth lane-floorplan lane-pdn lane-place lane-report lane-abstract \
    lane-equiv lane-check-floorplan lane-check-selftest

lane-all: lane-place lane-report lane-abstract lane-equiv lane-check-floorplan

lane-synth: $(LANE_BUILD)/1_synth.v
lane-floorplan: $(LANE_BUILD)/2_floorplan.odb
lane-pdn: $(LANE_BUILD)/2_pdn.odb
lane-place: $(LANE_BUILD)/3_place.odb $(LANE_BUILD)/modes.passed
lane-report: $(LANE_BUILD)/reports/3_place_timing.txt
lane-abstract: $(LANE_BUILD)/abstract/dfe_lane_ss.lib
lane-equiv: $(LANE_BUILD)/equiv/passed
lane-check-floorplan: $(LANE_BUILD)/floorplan.passed

# synthesis
$(LANE_BUILD)/1_synth.sha: FORCE
	$(call hash_inputs,$(LANE_RTL) $(LANE_SDC) $(SYNTH_SCRIPT),$(SYNTH_VERSION); echo '$(LANE_LIBS) $(LANE_DONT_USE)')

$(LANE_BUILD)/1_synth.v: $(LANE_BUILD)/1_synth.sha
	@echo "lane: synthesis"
	@mkdir -p $(LANE_LOGS)
	@SYNTH_TOP=dfe_lane SYNTH_RTL='$(LANE_RTL)' SYNTH_SDC=$(LANE_SDC) SYNTH_LIBS='$(LANE_LIBS)' \
	    SYNTH_DONT_USE='$(LANE_DONT_USE)' SYNTH_NETLIST=$@ SYNTH_REPORTS=$(LANE_BUILD)/reports \
	    SYNTH_STAGES=$(LANE_BUILD)/synth_stages SYNTH_THREADS=$(THREADS) \
	    $(call synth_run,$(LANE_LOGS)/1_synth.log)
	$(call no_unmatched,$(LANE_LOGS)/1_synth.log,$(SYNTH_UNMATCHED))
	@grep -E '^(cells|registers|area)' $(LANE_BUILD)/reports/synth_results.txt

# floorplan, pins and scan flops
$(LANE_BUILD)/2_floorplan.sha: $(LANE_BUILD)/1_synth.v FORCE
	$(call hash_inputs,$< $(LANE_SDC) $(LANE_SETTINGS) flow/lane/pins.tcl flow/lane/2_floorplan.tcl \
	    flow/scan/swap.tcl,$(PNR_VERSION); echo '$(LANE_LIBS) $(LANE_DONT_USE)')

$(LANE_BUILD)/2_floorplan.odb: $(LANE_BUILD)/2_floorplan.sha
	@echo "lane: floorplan"
	@$(lane_env) $(call pnr_run,flow/lane/2_floorplan.tcl,$(LANE_LOGS)/2_floorplan.log)
	$(call no_unmatched,$(LANE_LOGS)/2_floorplan.log,$(PNR_UNMATCHED))

# power grid
$(LANE_BUILD)/2_pdn.sha: $(LANE_BUILD)/2_floorplan.odb FORCE
	$(call hash_inputs,$< $(LANE_SETTINGS) flow/lane/2_pdn.tcl flow/check/stage.tcl,$(PNR_VERSION))

$(LANE_BUILD)/2_pdn.odb: $(LANE_BUILD)/2_pdn.sha
	@echo "lane: power grid"
	@$(lane_env) $(call pnr_run,flow/lane/2_pdn.tcl,$(LANE_LOGS)/2_pdn.log)

# placement, scan chains and repair
$(LANE_BUILD)/3_place.sha: $(LANE_BUILD)/2_pdn.odb FORCE
	$(call hash_inputs,$< $(LANE_SDC) $(LANE_SETTINGS) flow/lane/3_place.tcl flow/scan/stitch.tcl \
	    flow/check/stage.tcl,$(PNR_VERSION))

$(LANE_BUILD)/3_place.odb: $(LANE_BUILD)/3_place.sha
	@echo "lane: placement"
	@$(lane_env) $(call pnr_run,flow/lane/3_place.tcl,$(LANE_LOGS)/3_place.log)
	$(call no_unmatched,$(LANE_LOGS)/3_place.log,$(PNR_UNMATCHED))
	@grep -E '^(scan |check:|Design area)' $(LANE_LOGS)/3_place.log

# both sign-off modes constrained
$(LANE_BUILD)/modes.sha: $(LANE_BUILD)/3_place.odb FORCE
	$(call hash_inputs,$< constraints/dfe_lane_func.sdc constraints/dfe_lane_shift.sdc \
	    flow/check/constraints.tcl flow/check/stage.tcl,$(PNR_VERSION))

$(LANE_BUILD)/modes.passed: $(LANE_BUILD)/modes.sha
	@echo "lane: constraints of each mode"
	@$(lane_check_env) CHECK_SDC=constraints/dfe_lane_func.sdc CHECK_SCAN_FREE=0 \
	    $(call pnr_run,flow/check/constraints.tcl,$(LANE_LOGS)/check_func.log)
	$(call no_unmatched,$(LANE_LOGS)/check_func.log,$(PNR_UNMATCHED))
	@$(lane_check_env) CHECK_SDC=constraints/dfe_lane_shift.sdc CHECK_SCAN_FREE=0 \
	    $(call pnr_run,flow/check/constraints.tcl,$(LANE_LOGS)/check_shift.log)
	$(call no_unmatched,$(LANE_LOGS)/check_shift.log,$(PNR_UNMATCHED))
	@touch $@

# placed timing
$(LANE_BUILD)/3_report.sha: $(LANE_BUILD)/3_place.odb FORCE
	$(call hash_inputs,$< $(LANE_SDC) $(LANE_SETTINGS) flow/lane/3_report.tcl,$(PNR_VERSION))

$(LANE_BUILD)/reports/3_place_timing.txt: $(LANE_BUILD)/3_report.sha
	@echo "lane: placed timing"
	@$(lane_env) $(call pnr_run,flow/lane/3_report.tcl,$(LANE_LOGS)/3_report.log)
	@cat $@

# provisional views for the top
$(LANE_BUILD)/abstract.sha: $(LANE_BUILD)/3_place.odb FORCE
	$(call hash_inputs,$< $(LANE_SDC) $(LANE_SETTINGS) flow/lane/4_abstract.tcl,$(PNR_VERSION))

$(LANE_BUILD)/abstract/dfe_lane_ss.lib: $(LANE_BUILD)/abstract.sha
	@echo "lane: abstract"
	@$(lane_env) $(call pnr_run,flow/lane/4_abstract.tcl,$(LANE_LOGS)/4_abstract.log)
	$(call no_unmatched,$(LANE_LOGS)/4_abstract.log,$(PNR_UNMATCHED))

# equivalence of the placed, stitched netlist with the source
$(LANE_BUILD)/equiv.sha: $(LANE_BUILD)/3_place.odb FORCE
	$(call hash_inputs,$< $(LANE_RTL) $(LANE_SETTINGS) flow/lane/4_equiv_netlist.tcl \
	    tools/equiv.mk,$(EQUIV_VERSION))

$(LANE_BUILD)/equiv/passed: EQUIV_DIR = $(LANE_BUILD)/equiv
$(LANE_BUILD)/equiv/passed: EQUIV_TOP = dfe_lane
$(LANE_BUILD)/equiv/passed: EQUIV_RTL = $(LANE_RTL)
$(LANE_BUILD)/equiv/passed: EQUIV_LIBS = $(LANE_LIBS)
$(LANE_BUILD)/equiv/passed: EQUIV_CLOCKS = clk
$(LANE_BUILD)/equiv/passed: EQUIV_REMOVE = scan_out
$(LANE_BUILD)/equiv/passed: EQUIV_CONSTANTS = scan_en_in: 0
$(LANE_BUILD)/equiv/passed: EQUIV_HINTS = $(LANE_BUILD)/synth_stages
$(LANE_BUILD)/equiv/passed: $(LANE_BUILD)/equiv.sha
	@echo "lane: equivalence"
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	@$(lane_env) EQUIV_NETLIST=$(EQUIV_DIR)/in/netlist.v \
	    $(call pnr_run,flow/lane/4_equiv_netlist.tcl,$(LANE_LOGS)/4_equiv_netlist.log)
	$(equiv_run)
	@touch $@

# floorplan and scan check of the placed tile
$(LANE_BUILD)/floorplan.sha: $(LANE_BUILD)/3_place.odb FORCE
	$(call hash_inputs,$(LANE_BUILD)/3_place.def $(LANE_SETTINGS) flow/check/floorplan.tcl,$(PNR_VERSION))

$(LANE_BUILD)/floorplan.passed: $(LANE_BUILD)/floorplan.sha
	@echo "lane: floorplan and scan check"
	@$(lane_env) CHECK_DEF=$(LANE_BUILD)/3_place.def \
	    $(call pnr_run,flow/check/floorplan.tcl,$(LANE_LOGS)/check_floorplan.log) \
	    || { grep -E '^FAIL' $(LANE_LOGS)/check_floorplan.log | head -20; exit 1; }
	@grep -E '^(utilization|[0-9]+ |routing|floorplan)' $(LANE_LOGS)/check_floorplan.log
	@touch $@

# The floorplan check has to refuse a tile whose scan_out[3] has moved off its partner, and
# the stage checks a loose constraint file, overlapping cells, an open supply pin and a pin
# on a strap.
lane-check-selftest: $(LANE_BUILD)/3_place.odb
	@mkdir -p $(LANE_BUILD)/selftest
	@$(lane_env) $(call pnr_run,tests/cases/lane_stage_checks/run.tcl,$(LANE_BUILD)/selftest/stage_checks.log)
	@grep -E '^refused as expected' $(LANE_BUILD)/selftest/stage_checks.log
	@grep -q -E '$(PNR_UNMATCHED)' $(LANE_BUILD)/selftest/stage_checks.log
	@echo "lane: the stage checks refused each fault, and the log shows the unmatched port"
	@awk -f tests/cases/lane_pin_moved/move_pin.awk $(LANE_BUILD)/3_place.def \
	    > $(LANE_BUILD)/selftest/pin_moved.def
	@! $(lane_env) CHECK_DEF=$(LANE_BUILD)/selftest/pin_moved.def \
	    $(call pnr_run,flow/check/floorplan.tcl,$(LANE_BUILD)/selftest/pin_moved.log)
	@grep -F -f tests/cases/lane_pin_moved/expected.txt $(LANE_BUILD)/selftest/pin_moved.log
	@echo "lane: the check refused the moved pin"

-include $(wildcard flow/array/*.mk)
