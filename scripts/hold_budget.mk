# hold accounting of both routed levels (array run 006)
# make hold-budget writes build/hold_budget/report.txt from the layouts in LANE_BUILD and
# ARRAY_BUILD. It is a report, not a check, and runs outside CI and sign-off.
HOLD_BUILD ?= build/hold_budget
HOLD_VIEW_LEF = $(LANE_BUILD)/views/dfe_lane.lef
HOLD_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(HOLD_VIEW_LEF)

hold_lane_env = $(lane_env) SLACK_LEVEL=lane
hold_array_env = $(array_env) SLACK_LEVEL=array
# $(1) environment, $(2) stage, $(3) wires, $(4) corners, $(5) output name, $(6) FF parasitics
hold_slack = $(1) SLACK_STAGE=$(2) SLACK_WIRES=$(3) SLACK_CORNERS='$(4)' SLACK_SPEF=$(6) \
    SLACK_OUT=$(HOLD_BUILD)/$(5).txt $(call pnr_run,scripts/hold_stage_slack.tcl,$(HOLD_BUILD)/$(5).log)

.PHONY: hold-budget
hold-budget:
	@rm -rf $(HOLD_BUILD) && mkdir -p $(HOLD_BUILD)
	@echo "hold budget: slack of each stage's estimate"
	@$(call hold_slack,$(hold_lane_env),3_place,ideal,ss ff,lane_placement,)
	@$(call hold_slack,$(hold_lane_env),4_cts,placement,ss ff,lane_clock_tree,)
	@$(call hold_slack,$(hold_lane_env),5_route,global,ss ff,lane_global_route,)
	@$(call hold_slack,$(hold_lane_env),6_final,spef,ss ff,lane_two_corners,$(LANE_BUILD)/6_final_ff.spef)
	@$(call hold_slack,$(hold_lane_env) SLACK_JSON=$(HOLD_BUILD)/lane_west.json SLACK_JSON_FROM='ffe_*',6_final,spef,ff,lane_final,$(LANE_BUILD)/6_final_ff.spef)
	@EXTRACT_LEFS='$(HOLD_LEFS)' EXTRACT_DEF=$(ARRAY_BUILD)/5_route.def EXTRACT_SPEF=$(HOLD_BUILD)/array_5_route.spef \
	    $(EXTRACT_EXE) -exit -no_splash -threads $(THREADS) flow/common/extract_def.tcl > $(HOLD_BUILD)/array_extract.log 2>&1
	@$(call hold_slack,$(hold_array_env),4_cts,global,ss ff,array_clock_tree,)
	@$(call hold_slack,$(hold_array_env),5_route,global,ss ff,array_global_route,)
	@$(call hold_slack,$(hold_array_env),5_route,spef,ss ff,array_detailed_route,$(HOLD_BUILD)/array_5_route.spef)
	@$(call hold_slack,$(hold_array_env),6_final,spef,ss ff,array_two_corners,$(ARRAY_BUILD)/6_final_ff.spef)
	@$(call hold_slack,$(hold_array_env) SLACK_JSON=$(HOLD_BUILD)/array_west.json SLACK_JSON_FROM='ffe_*',6_final,spef,ff,array_final,$(ARRAY_BUILD)/6_final_ff.spef)
	@echo "hold budget: flat timing of the west inputs"
	@mkdir -p $(HOLD_BUILD)/flat
	@$(flat_env) CHECK_RESULTS=$(HOLD_BUILD)/flat CHECK_MODE=func CHECK_CORNER=ff CHECK_SDC=constraints/dfe_array_func.sdc \
	    CHECK_JSON_FROM='ffe_*' $(call pnr_run,scripts/flat_timing.tcl,$(HOLD_BUILD)/flat/func.ff.log)
	@{ \
	    echo "== tile"; \
	    python3 scripts/hold_buffers.py --level lane --netlist $(LANE_BUILD)/6_final.v \
	        --stage placement=$(LANE_BUILD)/3_place.def --stage "clock tree"=$(LANE_BUILD)/4_cts.def \
	        --stage routing=$(LANE_BUILD)/5_route.def --stage eco=$(LANE_BUILD)/5_eco.def && \
	    python3 scripts/hold_loss.py --final $(HOLD_BUILD)/lane_final.txt \
	        --stage placement=$(HOLD_BUILD)/lane_placement.txt=$(LANE_BUILD)/3_place.def \
	        --stage "clock tree"=$(HOLD_BUILD)/lane_clock_tree.txt=$(LANE_BUILD)/4_cts.def \
	        --stage "global route"=$(HOLD_BUILD)/lane_global_route.txt=$(LANE_BUILD)/5_route.def \
	        --stage "two corners"=$(HOLD_BUILD)/lane_two_corners.txt=$(LANE_BUILD)/6_final.def && \
	    python3 scripts/hold_budget.py $(HOLD_BUILD)/lane_west.json && \
	    echo "== top" && \
	    python3 scripts/hold_buffers.py --level array --netlist $(ARRAY_BUILD)/6_final.v --macro-lef $(HOLD_VIEW_LEF) \
	        --stage "clock tree"=$(ARRAY_BUILD)/4_cts.def --stage routing=$(ARRAY_BUILD)/5_route.def \
	        --stage eco=$(ARRAY_BUILD)/5_eco.def && \
	    python3 scripts/hold_loss.py --final $(HOLD_BUILD)/array_final.txt \
	        --stage "clock tree"=$(HOLD_BUILD)/array_clock_tree.txt=$(ARRAY_BUILD)/4_cts.def \
	        --stage "global route"=$(HOLD_BUILD)/array_global_route.txt=$(ARRAY_BUILD)/5_route.def \
	        --stage "detailed route"=$(HOLD_BUILD)/array_detailed_route.txt=$(ARRAY_BUILD)/5_route.def \
	        --stage "two corners"=$(HOLD_BUILD)/array_two_corners.txt=$(ARRAY_BUILD)/6_final.def && \
	    python3 scripts/hold_budget.py $(HOLD_BUILD)/array_west.json && \
	    echo "== flat" && \
	    python3 scripts/hold_budget.py $(HOLD_BUILD)/flat/func.ff.ports.json; \
	} > $(HOLD_BUILD)/report.txt
	@cat $(HOLD_BUILD)/report.txt

# what each top asks of the east outputs beyond the tile's own hold timing, by lane, on the
# layouts in LANE_BUILD, build/dfe_array and build/dfe_array8 (specification, timing budgets),
# by the flow's timer and again by the open timer that sign-off runs
EAST_BUILD ?= build/east_hold
EAST_TOPS = dfe_array dfe_array8
SIGNOFF_TIMER ?= sta
# $(1) top, $(2) mode, $(3) corner, $(4) folder
east_top_env = CHECK_LIBS='$(CHECK_LIBS)' CHECK_TOP=$(1) CHECK_TOP_NETLIST=build/$(1)/6_final.v \
    CHECK_TOP_SPEF=build/$(1)/6_final_CORNER.spef CHECK_BLOCK=dfe_lane CHECK_BLOCK_VIEW=$(TILE_VIEW) \
    CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_SDC=constraints/dfe_array_$(2).sdc EAST_JSON=$(4)/$(1).$(2).$(3).json
# $(1) timer command with its log as $$log, $(2) folder
east_runs = for mode in func shift; do for corner in ff ss; do \
	    log=$(2)/dfe_lane.$$mode.$$corner.log; \
	    $(call tile_env,$(TILE_SPEF)) CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_SDC=constraints/dfe_lane_$$mode.sdc \
	        EAST_JSON=$(2)/dfe_lane.$$mode.$$corner.json $(1) || exit 1; \
	    for top in $(EAST_TOPS); do \
	        log=$(2)/$$top.$$mode.$$corner.log; \
	        $(call east_top_env,$$top,$$mode,$$corner,$(2)) $(1) || exit 1; \
	    done; \
	    echo "== $$mode $$corner"; \
	    python3 scripts/east_hold.py $(2)/dfe_lane.$$mode.$$corner.json \
	        $(foreach top,$(EAST_TOPS),$(2)/$(top).$$mode.$$corner.json) || exit 1; \
	done; done

.PHONY: east-hold
east-hold:
	@rm -rf $(EAST_BUILD) && mkdir -p $(EAST_BUILD)/flow $(EAST_BUILD)/signoff
	@( \
	    echo "=== the flow's timer"; \
	    $(call east_runs,$(call pnr_run,scripts/east_hold.tcl,$$log),$(EAST_BUILD)/flow) && \
	    echo "=== sign-off's timer" && \
	    $(call east_runs,$(SIGNOFF_TIMER) -no_splash -exit -threads $(THREADS) scripts/east_hold.tcl > $$log 2>&1,$(EAST_BUILD)/signoff) \
	) > $(EAST_BUILD)/report.txt; status=$$?; cat $(EAST_BUILD)/report.txt; exit $$status
