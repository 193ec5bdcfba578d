# project checks beside sign-off
# They run at one top, ARRAY_TOP, whose layout is in ARRAY_BUILD: the 16-lane array by default,
# the 8-lane part through checks8.
CHECKS_BUILD ?= build/checks
CHECK_NAMES = extraction tile_utilization vt_share clock_insertion flat_timing model_vs_flat ir_sum scan_shift four_state \
    register_map
ARRAY_TOP ?= dfe_array
ARRAY_BUILD ?= build/$(ARRAY_TOP)
LANE_BUILD ?= build/dfe_lane
SIGNOFF_BUILD = build/signoff

# The libraries are the slow corner's, at both threshold voltages. The scripts find the other
# corners by name, and CORNER in a file name stands for ss, tt or ff.
CHECK_LIBS = $(LANE_LIBS) $(subst _LVT_,_SLVT_,$(LANE_LIBS))
TILE_NETLIST = $(LANE_BUILD)/6_final.v
TILE_SPEF = $(LANE_BUILD)/6_final_CORNER.spef
TILE_VIEW = $(LANE_BUILD)/views/dfe_lane_CORNER.lib
TOP_NETLIST = $(ARRAY_BUILD)/6_final.v
TOP_SPEF = $(ARRAY_BUILD)/6_final_CORNER.spef

tile_env = CHECK_LIBS='$(CHECK_LIBS)' CHECK_TOP=dfe_lane CHECK_TOP_NETLIST=$(TILE_NETLIST) CHECK_TOP_SPEF=$(1)
flat_env = CHECK_LIBS='$(CHECK_LIBS)' CHECK_TOP=$(ARRAY_TOP) CHECK_TOP_NETLIST=$(TOP_NETLIST) CHECK_TOP_SPEF=$(TOP_SPEF) \
    CHECK_BLOCK=dfe_lane CHECK_BLOCK_NETLIST=$(TILE_NETLIST) CHECK_BLOCK_SPEF=$(TILE_SPEF)

# the session's verdict, or a FAIL line with its first errors when it stopped without one
show_verdict = grep -E '^(PASS|FAIL) ' $(2) || { echo "FAIL $(1): no verdict, see $(2)"; grep -m 3 -E '^Error' $(2); }

# every line of a case's expected.txt must be in the log of the refused run
expect_refusal = while read -r line; do grep -q -F -e "$$line" $(2) \
    || { echo "$(2) lacks '$$line'"; exit 1; }; done < $(1)/expected.txt

.PHONY: checks checks8 checks-selftest $(addprefix check-,$(CHECK_NAMES)) $(addsuffix -selftest,$(addprefix check-,$(CHECK_NAMES)))

checks:
	@passed=0; failed=0; \
	for name in $(CHECK_NAMES); do \
	    if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-$$name; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); fi; \
	done; \
	echo "checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# the same checks at the 8-lane part, in a folder of their own
checks8:
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory ARRAY_TOP=dfe_array8 ARRAY_BUILD=build/dfe_array8 \
	    CHECKS_BUILD=build/checks/dfe_array8 checks

checks-selftest:
	@passed=0; failed=0; \
	for name in $(CHECK_NAMES); do \
	    if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-$$name-selftest; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "check-$$name-selftest FAILED"; fi; \
	done; \
	echo "checks-selftest: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# tile utilization
check-tile_utilization:
	@mkdir -p $(CHECKS_BUILD)/tile_utilization
	@CHECK_LEFS='$(LANE_LEFS)' CHECK_DEF=$(LANE_BUILD)/6_final.def \
	    $(call pnr_run,scripts/tile_utilization.tcl,$(CHECKS_BUILD)/tile_utilization/check.log); \
	    status=$$?; $(call show_verdict,tile_utilization,$(CHECKS_BUILD)/tile_utilization/check.log); exit $$status

check-tile_utilization-selftest:
	@mkdir -p $(CHECKS_BUILD)/selftest/tile_utilization
	@awk -f tests/cases/tile_utilization_wide_core/widen_rows.awk $(LANE_BUILD)/6_final.def \
	    > $(CHECKS_BUILD)/selftest/tile_utilization/wide.def
	@! CHECK_LEFS='$(LANE_LEFS)' CHECK_DEF=$(CHECKS_BUILD)/selftest/tile_utilization/wide.def \
	    $(call pnr_run,scripts/tile_utilization.tcl,$(CHECKS_BUILD)/selftest/tile_utilization/check.log)
	@grep -E '^FAIL' $(CHECKS_BUILD)/selftest/tile_utilization/check.log
	@$(call expect_refusal,tests/cases/tile_utilization_wide_core,$(CHECKS_BUILD)/selftest/tile_utilization/check.log)
	@echo "tile_utilization: the check refused the widened core"

# share of SLVT cells
check-vt_share:
	@python3 scripts/vt_share.py --tile $(TILE_NETLIST) $(if $(wildcard $(TOP_NETLIST)),--top $(TOP_NETLIST))

check-vt_share-selftest:
	@mkdir -p $(CHECKS_BUILD)/selftest/vt_share
	@awk -f tests/cases/vt_share_slvt_tile/to_slvt.awk $(TILE_NETLIST) > $(CHECKS_BUILD)/selftest/vt_share/6_final.v
	@! python3 scripts/vt_share.py --tile $(CHECKS_BUILD)/selftest/vt_share/6_final.v \
	    > $(CHECKS_BUILD)/selftest/vt_share/check.log
	@grep -E '^FAIL' $(CHECKS_BUILD)/selftest/vt_share/check.log
	@$(call expect_refusal,tests/cases/vt_share_slvt_tile,$(CHECKS_BUILD)/selftest/vt_share/check.log)
	@echo "vt_share: the check refused a tile of half SLVT cells"

# clock insertion and skew, on the flat array, or on the tile alone until the top is routed
check-clock_insertion:
	@mkdir -p $(CHECKS_BUILD)/clock_insertion
	@$(call show_parasitics,clock_insertion)
	@$(if $(wildcard $(TOP_NETLIST)),$(flat_env) CHECK_SDC=constraints/dfe_array_func.sdc, \
	    $(call tile_env,$(TILE_SPEF)) CHECK_SDC=constraints/dfe_lane_func.sdc) \
	    $(call pnr_run,scripts/clock_insertion.tcl,$(CHECKS_BUILD)/clock_insertion/check.log); \
	    status=$$?; grep -E '^(tile|block) ' $(CHECKS_BUILD)/clock_insertion/check.log | head -20; \
	    $(call show_verdict,clock_insertion,$(CHECKS_BUILD)/clock_insertion/check.log); exit $$status

check-clock_insertion-selftest:
	@mkdir -p $(CHECKS_BUILD)/selftest/clock_insertion
	@for corner in ss tt ff; do \
	    awk -f tests/cases/clock_insertion_slow_clock/slow_clock.awk $(LANE_BUILD)/6_final_$$corner.spef \
	        > $(CHECKS_BUILD)/selftest/clock_insertion/6_final_$$corner.spef || exit 1; \
	done
	@! $(call tile_env,$(CHECKS_BUILD)/selftest/clock_insertion/6_final_CORNER.spef) \
	    CHECK_SDC=constraints/dfe_lane_func.sdc \
	    $(call pnr_run,scripts/clock_insertion.tcl,$(CHECKS_BUILD)/selftest/clock_insertion/check.log)
	@grep -E '^FAIL' $(CHECKS_BUILD)/selftest/clock_insertion/check.log
	@$(call expect_refusal,tests/cases/clock_insertion_slow_clock,$(CHECKS_BUILD)/selftest/clock_insertion/check.log)
	@echo "clock_insertion: the check refused the slow clock tree"

# flat timing of the array, one session for each mode and corner
FLAT_MODES = func shift
FLAT_CORNERS = ss ff
FLAT_RESULTS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(CHECKS_BUILD)/flat/$(mode).$(corner).txt))
# The parasitics are the flow's final extraction of each level, which the extraction check
# compares with sign-off's.
FLAT_SPEFS = $(foreach corner,$(FLAT_CORNERS),$(subst CORNER,$(corner),$(TOP_SPEF) $(TILE_SPEF)))
PARASITICS_NOTE = parasitics of the flow's final extraction: $(TOP_SPEF) and $(TILE_SPEF) (CORNER for ss or ff)
show_parasitics = echo "$(1): $(PARASITICS_NOTE)"
FLAT_INPUTS = $(TOP_NETLIST) $(TILE_NETLIST) $(FLAT_SPEFS) $(foreach mode,$(FLAT_MODES),constraints/dfe_array_$(mode).sdc) \
    scripts/flat_design.tcl scripts/flat_timing.tcl
mode_of = $(firstword $(subst ., ,$(1)))
corner_of = $(lastword $(subst ., ,$(1)))

$(CHECKS_BUILD)/flat/%.txt: $(FLAT_INPUTS)
	@mkdir -p $(@D)
	@echo "flat timing: $(call mode_of,$*) at $(call corner_of,$*)"
	@$(flat_env) CHECK_RESULTS=$(@D) CHECK_MODE=$(call mode_of,$*) CHECK_CORNER=$(call corner_of,$*) \
	    CHECK_SDC=constraints/dfe_array_$(call mode_of,$*).sdc \
	    $(call pnr_run,scripts/flat_timing.tcl,$(@D)/$*.log) || { grep -m 3 -E '^Error' $(@D)/$*.log; exit 1; }

check-flat_timing:
	@test -f $(TOP_NETLIST) || { echo "FAIL flat_timing: the top is not routed ($(TOP_NETLIST) is missing)"; exit 1; }
	@$(call show_parasitics,flat_timing)
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k $(FLAT_RESULTS) || true
	@CHECK_STAGE=summary CHECK_RESULTS=$(CHECKS_BUILD)/flat CHECK_MODES='$(FLAT_MODES)' CHECK_CORNERS='$(FLAT_CORNERS)' \
	    tclsh scripts/flat_timing.tcl

# The case runs on the tile alone, whose flat timing is one level deep.
check-flat_timing-selftest:
	@rm -rf $(CHECKS_BUILD)/selftest/flat_timing && mkdir -p $(CHECKS_BUILD)/selftest/flat_timing
	@for corner in $(FLAT_CORNERS); do \
	    awk -f tests/cases/flat_timing_heavy_wires/heavy_wires.awk $(LANE_BUILD)/6_final_$$corner.spef \
	        > $(CHECKS_BUILD)/selftest/flat_timing/6_final_$$corner.spef || exit 1; \
	done
	@for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	    $(call tile_env,$(CHECKS_BUILD)/selftest/flat_timing/6_final_CORNER.spef) \
	        CHECK_RESULTS=$(CHECKS_BUILD)/selftest/flat_timing CHECK_MODE=$$mode CHECK_CORNER=$$corner \
	        CHECK_SDC=constraints/dfe_lane_$$mode.sdc \
	        $(call pnr_run,scripts/flat_timing.tcl,$(CHECKS_BUILD)/selftest/flat_timing/$$mode.$$corner.log) || exit 1; \
	done; done
	@! CHECK_STAGE=summary CHECK_RESULTS=$(CHECKS_BUILD)/selftest/flat_timing CHECK_MODES='$(FLAT_MODES)' \
	    CHECK_CORNERS='$(FLAT_CORNERS)' tclsh scripts/flat_timing.tcl > $(CHECKS_BUILD)/selftest/flat_timing/check.log
	@grep -E '^FAIL' $(CHECKS_BUILD)/selftest/flat_timing/check.log
	@$(call expect_refusal,tests/cases/flat_timing_heavy_wires,$(CHECKS_BUILD)/selftest/flat_timing/check.log)
	@echo "flat_timing: the check refused the heavy wires"
	@mkdir -p $(CHECKS_BUILD)/selftest/flat_timing/stopped_gates
	@$(call tile_env,$(TILE_SPEF)) CHECK_RESULTS=$(CHECKS_BUILD)/selftest/flat_timing/stopped_gates \
	    CHECK_MODE=shift CHECK_CORNER=ff CHECK_SDC=constraints/dfe_lane_shift.sdc \
	    CHECK_EXTRA_SDC=tests/cases/flat_timing_stopped_gates/stop_gates.sdc \
	    $(call pnr_run,scripts/flat_timing.tcl,$(CHECKS_BUILD)/selftest/flat_timing/stopped_gates/shift.ff.log)
	@! CHECK_STAGE=summary CHECK_RESULTS=$(CHECKS_BUILD)/selftest/flat_timing/stopped_gates CHECK_MODES=shift \
	    CHECK_CORNERS=ff tclsh scripts/flat_timing.tcl > $(CHECKS_BUILD)/selftest/flat_timing/stopped_gates/check.log
	@$(call expect_refusal,tests/cases/flat_timing_stopped_gates,$(CHECKS_BUILD)/selftest/flat_timing/stopped_gates/check.log)
	@echo "flat_timing: the check refused the clock gates that pass no clock"

# the tiles as their views against the flat array, pin by pin, from one reference
MODEL_SESSIONS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode).$(corner)))
MODEL_RESULTS = $(foreach session,$(MODEL_SESSIONS),$(CHECKS_BUILD)/model/$(session).views.pins.txt \
    $(CHECKS_BUILD)/model/$(session).flat.pins.txt)
MODEL_INPUTS = $(TOP_NETLIST) $(TILE_NETLIST) $(FLAT_SPEFS) $(foreach mode,$(FLAT_MODES),constraints/dfe_array_$(mode).sdc) \
    scripts/flat_design.tcl scripts/model_vs_flat.tcl

# The views session records the reference that the flat session then takes.
$(CHECKS_BUILD)/model/%.views.pins.txt: $(MODEL_INPUTS) $(LANE_BUILD)/views/passed
	@mkdir -p $(@D)
	@echo "views: $(call mode_of,$*) at $(call corner_of,$*)"
	@$(flat_env) CHECK_STAGE=views CHECK_BLOCK_VIEW=$(TILE_VIEW) CHECK_RESULTS=$(@D) CHECK_MODE=$(call mode_of,$*) \
	    CHECK_CORNER=$(call corner_of,$*) CHECK_SDC=constraints/dfe_array_$(call mode_of,$*).sdc \
	    $(call pnr_run,scripts/model_vs_flat.tcl,$(@D)/$*.views.log) || { grep -m 3 -E '^(Error|FAIL)' $(@D)/$*.views.log; exit 1; }

$(CHECKS_BUILD)/model/%.flat.pins.txt: $(CHECKS_BUILD)/model/%.views.pins.txt $(TILE_NETLIST)
	@echo "flat against views: $(call mode_of,$*) at $(call corner_of,$*)"
	@$(flat_env) CHECK_STAGE=flat CHECK_RESULTS=$(@D) CHECK_MODE=$(call mode_of,$*) \
	    CHECK_CORNER=$(call corner_of,$*) CHECK_SDC=constraints/dfe_array_$(call mode_of,$*).sdc \
	    $(call pnr_run,scripts/model_vs_flat.tcl,$(@D)/$*.flat.log) || { grep -m 3 -E '^(Error|FAIL)' $(@D)/$*.flat.log; exit 1; }

check-model_vs_flat:
	@test -f $(TOP_NETLIST) || { echo "FAIL model_vs_flat: the top is not routed ($(TOP_NETLIST) is missing)"; exit 1; }
	@$(call show_parasitics,model_vs_flat)
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k $(MODEL_RESULTS) || true
	@mkdir -p $(CHECKS_BUILD)/model
	@CHECK_STAGE=compare CHECK_RESULTS=$(CHECKS_BUILD)/model CHECK_BLOCK_VIEW=$(TILE_VIEW) \
	    CHECK_MODES='$(FLAT_MODES)' CHECK_CORNERS='$(FLAT_CORNERS)' \
	    tclsh scripts/model_vs_flat.tcl > $(CHECKS_BUILD)/model/check.log; \
	    status=$$?; tail -25 $(CHECKS_BUILD)/model/check.log; exit $$status

# The typical view stands in for the slow one, with the setup arc of scan_in[3] moved to the
# falling edge, and is compared with the flat array in the functional mode at the slow corner.
# The flat slacks are those of the check itself, whose reference is the same top's.
check-model_vs_flat-selftest:
	@test -f $(TOP_NETLIST) || { echo "model_vs_flat: the case needs the routed top ($(TOP_NETLIST) is missing)"; exit 1; }
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $(CHECKS_BUILD)/model/func.ss.flat.pins.txt
	@rm -rf $(CHECKS_BUILD)/selftest/model_vs_flat && mkdir -p $(CHECKS_BUILD)/selftest/model_vs_flat/views
	@sed -f tests/cases/model_vs_flat_wrong_view/wrong_view.sed $(LANE_BUILD)/views/dfe_lane_tt.lib \
	    > $(CHECKS_BUILD)/selftest/model_vs_flat/views/dfe_lane_ss.lib
	@cp $(LANE_BUILD)/views/dfe_lane_tt.lib $(LANE_BUILD)/views/dfe_lane_ff.lib $(CHECKS_BUILD)/selftest/model_vs_flat/views/
	@$(flat_env) CHECK_STAGE=views CHECK_BLOCK_VIEW=$(CHECKS_BUILD)/selftest/model_vs_flat/views/dfe_lane_CORNER.lib \
	    CHECK_RESULTS=$(CHECKS_BUILD)/selftest/model_vs_flat CHECK_MODE=func CHECK_CORNER=ss \
	    CHECK_SDC=constraints/dfe_array_func.sdc \
	    $(call pnr_run,scripts/model_vs_flat.tcl,$(CHECKS_BUILD)/selftest/model_vs_flat/func.ss.views.log)
	@cp $(CHECKS_BUILD)/model/func.ss.flat.pins.txt $(CHECKS_BUILD)/selftest/model_vs_flat/
	@! CHECK_STAGE=compare CHECK_RESULTS=$(CHECKS_BUILD)/selftest/model_vs_flat \
	    CHECK_BLOCK_VIEW=$(CHECKS_BUILD)/selftest/model_vs_flat/views/dfe_lane_CORNER.lib CHECK_MODES=func \
	    CHECK_CORNERS=ss tclsh scripts/model_vs_flat.tcl > $(CHECKS_BUILD)/selftest/model_vs_flat/check.log
	@grep -E '^FAIL' $(CHECKS_BUILD)/selftest/model_vs_flat/check.log
	@$(call expect_refusal,tests/cases/model_vs_flat_wrong_view,$(CHECKS_BUILD)/selftest/model_vs_flat/check.log)
	@echo "model_vs_flat: the check refused the typical view in the slow view's place"

# The flow's parasitics of each level against sign-off's extraction of the same layout, net by
# net: the other checks read the flow's, and they stand for sign-off's only while every clock
# net agrees within 1%. All signal nets are compared and reported too.
extraction_compare = python3 scripts/spef_compare.py --def $(1)/6_final.def --flow $(1)/6_final_ss.spef \
    --signoff $(2) --limit-pct 1 --name $(3)

check-extraction:
	@mkdir -p $(CHECKS_BUILD)/extraction
	@status=0; \
	$(call extraction_compare,$(LANE_BUILD),$(SIGNOFF_BUILD)/dfe_lane/parasitics/SS.spef,dfe_lane) \
	    > $(CHECKS_BUILD)/extraction/dfe_lane.log || status=1; \
	$(call extraction_compare,$(ARRAY_BUILD),$(SIGNOFF_BUILD)/$(ARRAY_TOP)/parasitics/SS.spef,$(ARRAY_TOP)) \
	    > $(CHECKS_BUILD)/extraction/$(ARRAY_TOP).log || status=1; \
	for name in dfe_lane $(ARRAY_TOP); do grep -E '^(clock nets|signal nets|PASS|FAIL)' $(CHECKS_BUILD)/extraction/$$name.log \
	    || echo "FAIL extraction $$name: no verdict, see $(CHECKS_BUILD)/extraction/$$name.log"; done; \
	exit $$status

# The check has to refuse the tile's parasitics with every resistor tripled.
check-extraction-selftest:
	@mkdir -p $(CHECKS_BUILD)/selftest/extraction
	@awk -f tests/cases/extraction_tripled_resistors/triple_resistors.awk $(LANE_BUILD)/6_final_ss.spef \
	    > $(CHECKS_BUILD)/selftest/extraction/6_final_ss.spef
	@! python3 scripts/spef_compare.py --def $(LANE_BUILD)/6_final.def \
	    --flow $(CHECKS_BUILD)/selftest/extraction/6_final_ss.spef --signoff $(LANE_BUILD)/6_final_ss.spef \
	    --limit-pct 1 --name dfe_lane > $(CHECKS_BUILD)/selftest/extraction/check.log
	@grep -E '^FAIL' $(CHECKS_BUILD)/selftest/extraction/check.log
	@$(call expect_refusal,tests/cases/extraction_tripled_resistors,$(CHECKS_BUILD)/selftest/extraction/check.log)
	@echo "extraction: the check refused the tile's parasitics with tripled resistors"

# IR drop of both levels, each from its own sign-off run
check-ir_sum:
	@python3 scripts/ir_sum.py --tile $(SIGNOFF_BUILD)/dfe_lane/report.json --top $(SIGNOFF_BUILD)/$(ARRAY_TOP)/report.json

check-ir_sum-selftest:
	@mkdir -p $(CHECKS_BUILD)/selftest/ir_sum
	@! python3 scripts/ir_sum.py --tile tests/cases/ir_sum_over_budget/tile.json \
	    --top tests/cases/ir_sum_over_budget/top.json > $(CHECKS_BUILD)/selftest/ir_sum/check.log
	@grep -E '^FAIL' $(CHECKS_BUILD)/selftest/ir_sum/check.log
	@$(call expect_refusal,tests/cases/ir_sum_over_budget,$(CHECKS_BUILD)/selftest/ir_sum/check.log)
	@echo "ir_sum: the check refused a sum over the budget"

# Simulation models of the kit's cells, from their Liberty functions. The clock gate has
# none there and comes from its own model.
SIM_CELLS = $(CHECKS_BUILD)/cells/cells.v tb/cells/icg_model.sv

$(CHECKS_BUILD)/cells/cells.v:
	@mkdir -p $(@D)
	@yosys -q -p 'read_liberty -ignore_miss_func $(CHECK_LIBS); write_verilog -noattr $@' > $(@D)/cells.log 2>&1 \
	    || { tail -3 $(@D)/cells.log; exit 1; }

# benches of the top: scan_shift_array_tb for dfe_array, scan_shift_array8_tb for dfe_array8
top_bench = $(1)_$(patsubst dfe_%,%,$(ARRAY_TOP))_tb

sim_missing = test -n '$(value sim_run)' || { echo "FAIL $(1): tools/tools.mk defines no sim_run"; exit 1; }

# Traces the chains of a netlist, then shifts a pattern through every one of them.
# $(1) folder, $(2) design, $(3) bench, $(4) netlists
scan_shift_run = mkdir -p $(1) && \
    if ! python3 scripts/scan_chains.py --top $(2) --netlist $(4) --cells $(SIM_CELLS) \
        --package $(1)/scan_chains.sv > $(1)/chains.log; then grep -E '^FAIL' $(1)/chains.log || tail -3 $(1)/chains.log; false; \
    else printf '%s\n' $(SIM_CELLS) $(4) $(1)/scan_chains.sv scripts/scan_shift_tb.sv > $(1)/files.f && \
        tail -1 $(1)/chains.log && \
        { $(call sim_run,$(1)/files.f,$(3),$(1)/sim.log); status=$$?; \
          $(call show_verdict,scan_shift,$(1)/sim.log); test $$status -eq 0; }; fi

check-scan_shift: $(CHECKS_BUILD)/cells/cells.v
	@$(call sim_missing,scan_shift)
	@status=0; \
	$(call scan_shift_run,$(CHECKS_BUILD)/scan_shift/dfe_lane,dfe_lane,scan_shift_lane_tb,$(TILE_NETLIST)) || status=1; \
	if test -f $(TOP_NETLIST); then \
	    $(call scan_shift_run,$(CHECKS_BUILD)/scan_shift/$(ARRAY_TOP),$(ARRAY_TOP),$(call top_bench,scan_shift), \
	        $(TILE_NETLIST) $(TOP_NETLIST)) || status=1; \
	else echo "FAIL scan_shift: $(ARRAY_TOP) has no final netlist yet ($(TOP_NETLIST) is missing)"; status=1; fi; \
	exit $$status

check-scan_shift-selftest: $(CHECKS_BUILD)/cells/cells.v
	@$(call sim_missing,scan_shift)
	@rm -rf $(CHECKS_BUILD)/selftest/scan_shift && mkdir -p $(CHECKS_BUILD)/selftest/scan_shift
	@awk -f tests/cases/scan_shift_gate_closed/cut_test_enable.awk $(TILE_NETLIST) \
	    > $(CHECKS_BUILD)/selftest/scan_shift/6_final.v
	@! { $(call scan_shift_run,$(CHECKS_BUILD)/selftest/scan_shift,dfe_lane,scan_shift_lane_tb, \
	    $(CHECKS_BUILD)/selftest/scan_shift/6_final.v); } > $(CHECKS_BUILD)/selftest/scan_shift/check.log
	@grep -E '^FAIL' $(CHECKS_BUILD)/selftest/scan_shift/check.log
	@$(call expect_refusal,tests/cases/scan_shift_gate_closed,$(CHECKS_BUILD)/selftest/scan_shift/check.log)
	@echo "scan_shift: the check refused the clock gates without test enable"

# four states from the start: the top's RTL, then the tile's synthesized netlist
FOUR_STATE_RTL = rtl/dfe_pkg.sv rtl/sync_cell.sv rtl/clock_gate.sv $(sort $(wildcard rtl/lane_*.sv)) rtl/dfe_lane.sv \
    $(sort $(wildcard rtl/top_*.sv)) rtl/dfe_array.sv $(filter-out rtl/dfe_array.sv,rtl/$(ARRAY_TOP).sv) \
    tb/cells/icg_model.sv

# $(1) folder, $(2) bench, $(3) sources
four_state_run = mkdir -p $(1) && printf '%s\n' $(3) scripts/four_state_tb.sv > $(1)/files.f && \
    { $(call sim_run,$(1)/files.f,$(2),$(1)/sim.log); status=$$?; \
      $(call show_verdict,four_state,$(1)/sim.log); test $$status -eq 0; }

check-four_state: $(CHECKS_BUILD)/cells/cells.v
	@$(call sim_missing,four_state)
	@status=0; \
	$(call four_state_run,$(CHECKS_BUILD)/four_state/rtl,$(call top_bench,four_state),$(FOUR_STATE_RTL)) || status=1; \
	$(call four_state_run,$(CHECKS_BUILD)/four_state/netlist,four_state_lane_tb,$(SIM_CELLS) $(LANE_BUILD)/1_synth.v) \
	    || status=1; \
	exit $$status

check-four_state-selftest:
	@$(call sim_missing,four_state)
	@rm -rf $(CHECKS_BUILD)/selftest/four_state && mkdir -p $(CHECKS_BUILD)/selftest/four_state
	@sed -f tests/cases/four_state_report_unreset/drop_reset.sed rtl/lane_chain.sv \
	    > $(CHECKS_BUILD)/selftest/four_state/lane_chain.sv
	@! { $(call four_state_run,$(CHECKS_BUILD)/selftest/four_state,$(call top_bench,four_state), \
	    $(subst rtl/lane_chain.sv,$(CHECKS_BUILD)/selftest/four_state/lane_chain.sv,$(FOUR_STATE_RTL))); } > /dev/null
	@grep -E '^FAIL' $(CHECKS_BUILD)/selftest/four_state/sim.log
	@$(call expect_refusal,tests/cases/four_state_report_unreset,$(CHECKS_BUILD)/selftest/four_state/sim.log)
	@echo "four_state: the check refused the report register without its reset"

# register map at the top's RTL: every address of the lanes without a tile reads 0 after a write
register_map_rtl = rtl/dfe_pkg.sv rtl/sync_cell.sv rtl/clock_gate.sv $(sort $(wildcard rtl/lane_*.sv)) rtl/dfe_lane.sv \
    $(sort $(wildcard rtl/top_*.sv)) rtl/dfe_array.sv $(filter-out rtl/dfe_array.sv,rtl/$(1).sv) tb/cells/icg_model.sv
top_lanes = $(if $(filter dfe_array8,$(1)),8,16)

# The bench takes the top and the lane count of its expectations from the file list. A run
# passes only on its own PASS line.
# $(1) folder, $(2) top, $(3) lanes expected, $(4) sources
register_map_run = mkdir -p $(1) && \
    printf '%s\n' +define+REGISTER_MAP_TOP=$(2) +define+REGISTER_MAP_LANES=$(3) $(4) scripts/register_map_tb.sv \
        > $(1)/files.f && \
    { $(call sim_run,$(1)/files.f,register_map_tb,$(1)/sim.log); status=$$?; \
      $(call show_verdict,register_map,$(1)/sim.log); test $$status -eq 0 && grep -q '^PASS register_map:' $(1)/sim.log; }

check-register_map:
	@$(call sim_missing,register_map)
	@$(call register_map_run,$(CHECKS_BUILD)/register_map,$(ARRAY_TOP),$(call top_lanes,$(ARRAY_TOP)), \
	    $(call register_map_rtl,$(ARRAY_TOP)))

# The 16-lane top under the 8-lane part's map answers at lanes 8 to 15, and the chain master
# that sends every lane access down the chain leaves lane 8 of the 8-lane part unanswered.
check-register_map-selftest:
	@$(call sim_missing,register_map)
	@rm -rf $(CHECKS_BUILD)/selftest/register_map && mkdir -p $(CHECKS_BUILD)/selftest/register_map
	@! { $(call register_map_run,$(CHECKS_BUILD)/selftest/register_map/sixteen_tiles,dfe_array,8, \
	    $(call register_map_rtl,dfe_array)); } > /dev/null
	@grep -E '^FAIL' $(CHECKS_BUILD)/selftest/register_map/sixteen_tiles/sim.log
	@$(call expect_refusal,tests/cases/register_map_sixteen_tiles,$(CHECKS_BUILD)/selftest/register_map/sixteen_tiles/sim.log)
	@echo "register_map: the check refused the 16-lane top under the 8-lane part's map"
	@mkdir -p $(CHECKS_BUILD)/selftest/register_map/chain_beyond_tiles
	@sed -f tests/cases/register_map_chain_beyond_tiles/every_lane.sed rtl/top_chain_master.sv \
	    > $(CHECKS_BUILD)/selftest/register_map/chain_beyond_tiles/top_chain_master.sv
	@! { $(call register_map_run,$(CHECKS_BUILD)/selftest/register_map/chain_beyond_tiles,dfe_array8,8, \
	    $(subst rtl/top_chain_master.sv,$(CHECKS_BUILD)/selftest/register_map/chain_beyond_tiles/top_chain_master.sv, \
	    $(call register_map_rtl,dfe_array8))); } > /dev/null
	@grep -E '^FAIL' $(CHECKS_BUILD)/selftest/register_map/chain_beyond_tiles/sim.log
	@$(call expect_refusal,tests/cases/register_map_chain_beyond_tiles,$(CHECKS_BUILD)/selftest/register_map/chain_beyond_tiles/sim.log)
	@echo "register_map: the check refused the chain master that sends lanes without a tile down the chain"
