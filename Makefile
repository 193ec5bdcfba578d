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

# A clock tree stage fails where the tree builder says that it could not keep a limit that the
# stage gave it; the log must exist and hold the builder's run.
define tree_limits_kept
	@test -s $(1) || { echo "$(1): no log of the clock tree stage"; exit 1; }
	@grep -q -E '$(PNR_TREE_BUILT)' $(1) || { echo "$(1): the tree builder's summary is missing"; exit 1; }
	@if grep -n -E '$(PNR_TREE_UNKEPT)' $(1); then echo "$(1): the tree builder did not keep a limit that it was given"; exit 1; fi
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
# shared by both levels: the extraction of routed wires, and the ECO stage's procedures
FLOW_EXTRACTION = flow/common/extraction.tcl flow/common/extract_def.tcl
FLOW_ECO = flow/common/eco.tcl
FLOW_PORT_HOLD = flow/common/port_hold.tcl

# Synthesis and repair share one cell set: no scan flop or clock gate is added, and flops
# without a scan twin, latches and the platform's thin cells stay barred.
LANE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*

lane_env = FLOW_BUILD=$(LANE_BUILD) FLOW_LIBS='$(LANE_LIBS)' FLOW_DONT_USE='$(LANE_DONT_USE)'
lane_check_env = CHECK_LIBS='$(LANE_LIBS)' CHECK_DB=$(LANE_BUILD)/3_place.odb

.PHONY: lane-all lane-synth lane-floorplan lane-pdn lane-place lane-report lane-abstract \
    lane-equiv lane-check-floorplan lane-check-selftest lane-cts lane-route lane-eco lane-final lane-gds \
    lane-picture lane-views lane-check-views-selftest

lane-all: lane-place lane-report lane-abstract lane-equiv lane-check-floorplan lane-final lane-gds \
    lane-views lane-picture

lane-synth: $(LANE_BUILD)/1_synth.v
lane-floorplan: $(LANE_BUILD)/2_floorplan.odb
lane-pdn: $(LANE_BUILD)/2_pdn.odb
lane-place: $(LANE_BUILD)/3_place.odb $(LANE_BUILD)/modes.passed
lane-report: $(LANE_BUILD)/reports/3_place_timing.txt
lane-abstract: $(LANE_BUILD)/abstract/dfe_lane_ss.lib
lane-equiv: $(LANE_BUILD)/equiv/passed
lane-check-floorplan: $(LANE_BUILD)/floorplan.passed
lane-cts: $(LANE_BUILD)/4_cts.odb
lane-route: $(LANE_BUILD)/5_route.odb
lane-eco: $(LANE_BUILD)/5_eco.odb
lane-final: $(LANE_BUILD)/6_final.odb
lane-gds: $(LANE_BUILD)/6_final.gds
lane-picture: doc/images/dfe_lane.png
lane-views: $(LANE_BUILD)/views/passed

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

# One corner a session: with several loaded, every view would get the slow corner's arcs.
$(LANE_BUILD)/abstract/dfe_lane_ss.lib: $(LANE_BUILD)/abstract.sha
	@echo "lane: abstract"
	@for corner in ss tt ff; do \
	    libs=$$(echo '$(LANE_LIBS)' | sed "s/_SS_/_$$(echo $$corner | tr a-z A-Z)_/g"); \
	    $(lane_env) FLOW_LIBS="$$libs" FLOW_CORNER=$$corner \
	        $(call pnr_run,flow/lane/4_abstract.tcl,$(LANE_LOGS)/4_abstract_$$corner.log) || exit 1; \
	    ! grep -n -E '$(PNR_UNMATCHED)' $(LANE_LOGS)/4_abstract_$$corner.log || exit 1; \
	done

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

# clock tree, port buffers and repair at both corners
LANE_LAYOUT = flow/lane/timing.tcl flow/check/stage.tcl

$(LANE_BUILD)/4_cts.sha: $(LANE_BUILD)/3_place.odb FORCE
	$(call hash_inputs,$< $(LANE_SDC) $(LANE_SETTINGS) $(LANE_LAYOUT) $(FLOW_PORT_HOLD) flow/lane/4_cts.tcl,$(PNR_VERSION))

$(LANE_BUILD)/4_cts.odb: $(LANE_BUILD)/4_cts.sha
	@echo "lane: clock tree"
	@$(lane_env) $(call pnr_run,flow/lane/4_cts.tcl,$(LANE_LOGS)/4_cts.log)
	$(call no_unmatched,$(LANE_LOGS)/4_cts.log,$(PNR_UNMATCHED))
	$(call tree_limits_kept,$(LANE_LOGS)/4_cts.log)
	@cat $(LANE_BUILD)/reports/4_cts.txt

# global and detailed routing, fill
$(LANE_BUILD)/5_route.sha: $(LANE_BUILD)/4_cts.odb FORCE
	$(call hash_inputs,$< $(LANE_SDC) $(LANE_SETTINGS) $(LANE_LAYOUT) flow/lane/5_route.tcl,$(PNR_VERSION))

$(LANE_BUILD)/5_route.odb: $(LANE_BUILD)/5_route.sha
	@echo "lane: routing"
	@$(lane_env) $(call pnr_run,flow/lane/5_route.tcl,$(LANE_LOGS)/5_route.log)
	$(call no_unmatched,$(LANE_LOGS)/5_route.log,$(PNR_UNMATCHED))
	@grep -E '^(Total wire length =|\[INFO DRT-0199\])' $(LANE_LOGS)/5_route.log | tail -2

# repair of what the routed layout misses, or the routed layout passed through
$(LANE_BUILD)/5_eco.sha: $(LANE_BUILD)/5_route.odb FORCE
	$(call hash_inputs,$< $(LANE_SDC) $(LANE_SETTINGS) $(LANE_LAYOUT) $(FLOW_EXTRACTION) $(FLOW_ECO) flow/lane/5_eco.tcl,$(PNR_VERSION); $(EXTRACT_VERSION))

$(LANE_BUILD)/5_eco.odb: $(LANE_BUILD)/5_eco.sha
	@echo "lane: eco"
	@$(lane_env) $(call pnr_run,flow/lane/5_eco.tcl,$(LANE_LOGS)/5_eco.log)
	$(call no_unmatched,$(LANE_LOGS)/5_eco.log,$(PNR_UNMATCHED))
	@cat $(LANE_BUILD)/reports/5_eco.txt

# final layout, netlist, parasitics and timing
$(LANE_BUILD)/6_final.sha: $(LANE_BUILD)/5_eco.odb FORCE
	$(call hash_inputs,$< $(LANE_SDC) $(LANE_SETTINGS) $(LANE_LAYOUT) $(FLOW_EXTRACTION) flow/lane/6_final.tcl,$(PNR_VERSION); $(EXTRACT_VERSION))

$(LANE_BUILD)/6_final.odb: $(LANE_BUILD)/6_final.sha
	@echo "lane: final"
	@$(lane_env) $(call pnr_run,flow/lane/6_final.tcl,$(LANE_LOGS)/6_final.log)
	$(call no_unmatched,$(LANE_LOGS)/6_final.log,$(PNR_UNMATCHED))
	@cat $(LANE_BUILD)/reports/6_final.txt

# GDS from the DEF and the kit's cell layouts
LANE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
LANE_CELL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds

$(LANE_BUILD)/6_gds.sha: $(LANE_BUILD)/6_final.odb FORCE
	$(call hash_inputs,$(LANE_BUILD)/6_final.def flow/lane/6_gds.py,klayout -v; echo '$(LANE_LEFS) $(LANE_CELL_GDS)')

$(LANE_BUILD)/6_final.gds: $(LANE_BUILD)/6_gds.sha
	@echo "lane: gds"
	@klayout -zz -r flow/lane/6_gds.py -rd design_def=$(LANE_BUILD)/6_final.def -rd lefs='$(LANE_LEFS)' \
	    -rd gds='$(LANE_CELL_GDS)' -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd out=$@ \
	    > $(LANE_LOGS)/6_gds.log 2>&1 || { tail -3 $(LANE_LOGS)/6_gds.log; exit 1; }
	@tail -1 $(LANE_LOGS)/6_gds.log

# picture of the routed tile
$(LANE_BUILD)/picture.sha: $(LANE_BUILD)/6_final.odb FORCE
	$(call hash_inputs,$(LANE_BUILD)/6_final.def flow/lane/picture.tcl,openroad -version)

doc/images/dfe_lane.png: $(LANE_BUILD)/picture.sha
	@echo "lane: picture"
	@mkdir -p $(@D)
	@$(lane_env) PICTURE_DEF=$(LANE_BUILD)/6_final.def PICTURE_PNG=$@ PICTURE_WIDTH=320 QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_splash flow/lane/picture.tcl > $(LANE_LOGS)/picture.log 2>&1 \
	    || { tail -3 $(LANE_LOGS)/picture.log; exit 1; }

# hand-off views, one corner a session, and their check
LANE_VIEWS = $(LANE_BUILD)/views
# the views read the final parasitics, which the final stage writes beside its database
LANE_FINAL_SPEFS = $(foreach corner,ss tt ff,$(LANE_BUILD)/6_final_$(corner).spef)

$(LANE_BUILD)/views.sha: $(LANE_BUILD)/6_final.odb FORCE
	$(call hash_inputs,$< $(LANE_FINAL_SPEFS) $(LANE_SDC) $(LANE_SETTINGS) flow/lane/views.tcl flow/lane/abstract.tcl flow/lane/check_views.tcl,$(PNR_VERSION))

$(LANE_VIEWS)/passed: $(LANE_BUILD)/views.sha
	@echo "lane: views"
	@rm -rf $(LANE_VIEWS)
	@for corner in ss tt ff; do \
	    $(lane_env) VIEW_CORNER=$$corner $(call pnr_run,flow/lane/views.tcl,$(LANE_LOGS)/views_$$corner.log) || exit 1; \
	    ! grep -n -E '$(PNR_UNMATCHED)' $(LANE_LOGS)/views_$$corner.log || exit 1; \
	done
	@$(lane_env) VIEWS_DIR=$(LANE_VIEWS) tclsh flow/lane/check_views.tcl
	@touch $@

# The views check has to refuse a north pin off its partner, a scan input without its
# setup arc, and a fast view that is the slow one.
lane-check-views-selftest: $(LANE_VIEWS)/passed
	@rm -rf $(LANE_BUILD)/selftest/views && mkdir -p $(LANE_BUILD)/selftest/views
	@sed '/PIN scan_out\[3\]$$/,/END scan_out\[3\]/ s/RECT  *[0-9.]* /RECT  9.999 /' \
	    $(LANE_VIEWS)/dfe_lane.lef > $(LANE_BUILD)/selftest/views/dfe_lane.lef
	@sed '/pin("scan_in\[3\]")/,/^ *pin(/ s/setup_rising/setup_falling/' \
	    $(LANE_VIEWS)/dfe_lane_ss.lib > $(LANE_BUILD)/selftest/views/dfe_lane_ss.lib
	@cp $(LANE_VIEWS)/dfe_lane_tt.lib $(LANE_BUILD)/selftest/views/
	@cp $(LANE_VIEWS)/dfe_lane_ss.lib $(LANE_BUILD)/selftest/views/dfe_lane_ff.lib
	@! $(lane_env) VIEWS_DIR=$(LANE_BUILD)/selftest/views tclsh flow/lane/check_views.tcl \
	    > $(LANE_BUILD)/selftest/views.log
	@grep -E '^FAIL' $(LANE_BUILD)/selftest/views.log
	@grep -q 'scan_out\[3\] at' $(LANE_BUILD)/selftest/views.log
	@grep -q 'ss view: scan_in\[3\] has no setup_rising arc' $(LANE_BUILD)/selftest/views.log
	@grep -q 'not ordered by corner' $(LANE_BUILD)/selftest/views.log
	@echo "lane: the views check refused each fault"


# continuous integration
# The function steps need no layout, so they run beside the flow steps, which run in order.
# The tile's early sign-off starts once lane-all has passed and takes the placement as lane-all
# left it (make -o), because a second make that checked the tile's stages would hash them at
# the same time as the flow and could break their files.
# Thread and job counts are pinned so that the groups share 15 cores: the function steps 7, the
# flow 6 and the early run 2. The 16-lane top's function step follows the flow steps, which
# are done in about 7 minutes, so that the two tops' bench and mutant runs, the longest steps,
# run side by side.
# Each step runs even when an earlier one fails and writes its own log, shown whole when the
# step ends. The last line counts the steps, and a step without a result counts as failed.
CI_BUILD = build/ci
CI_LOGS = $(CI_BUILD)/logs
CI_FUNCTION_STEPS = ci-lane-function ci-array8-function ci-array-lanes8 ci-array-lanes8-selftest \
    ci-array-lanes8-kept-write ci-register-map
CI_FLOW_STEPS = lane-all lane-check-selftest array-place ci-array-early array8-place ci-array8-early ci-array-function
CI_AFTER_LANE_STEPS = ci-lane-early
CI_STEPS = $(CI_FUNCTION_STEPS) $(CI_FLOW_STEPS) $(CI_AFTER_LANE_STEPS)
CI_FUNCTION_SETTINGS = SIGNOFF_JOBS=7 THREADS=2
CI_FLOW_SETTINGS = THREADS=6 SIGNOFF_JOBS=6
CI_AFTER_LANE_SETTINGS = SIGNOFF_JOBS=2 -o $(LANE_BUILD)/3_place.odb -o $(LANE_BUILD)/modes.passed
SIGNOFF_JOBS ?= $(THREADS)

.PHONY: ci ci-lane-function ci-array-function ci-array8-function ci-lane-early ci-array-early ci-array8-early \
    ci-array-lanes8 ci-array-lanes8-selftest ci-array-lanes8-kept-write ci-register-map

# $(1) steps, $(2) settings
ci_group = for step in $(1); do \
    start=$$(date +%s); \
    if $(MAKE) --no-print-directory $$step $(2) > $(CI_LOGS)/$$step.log 2>&1; then result=passed; else result=FAILED; fi; \
    { flock 9; echo "$$step $$result" >> $(CI_LOGS)/results; \
      echo "== $$step $$result in $$(( $$(date +%s) - start )) s"; cat $(CI_LOGS)/$$step.log; } 9> $(CI_LOGS)/lock; \
done

ci_after_lane = until grep -q '^lane-all ' $(CI_LOGS)/results || test -f $(CI_LOGS)/flow.done; do sleep 5; done; \
    if grep -q '^lane-all passed$$' $(CI_LOGS)/results; then \
        $(call ci_group,$(CI_AFTER_LANE_STEPS),$(CI_AFTER_LANE_SETTINGS)); \
    else { flock 9; echo "== $(CI_AFTER_LANE_STEPS) not run, because lane-all failed"; } 9> $(CI_LOGS)/lock; fi

ci:
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS) && touch $(CI_LOGS)/results
	@{ $(call ci_group,$(CI_FUNCTION_STEPS),$(CI_FUNCTION_SETTINGS)); } & \
	{ $(call ci_group,$(CI_FLOW_STEPS),$(CI_FLOW_SETTINGS)); touch $(CI_LOGS)/flow.done; } & \
	{ $(ci_after_lane); } & \
	wait; \
	passed=$$(grep -c ' passed$$' $(CI_LOGS)/results); \
	failed=$$(($(words $(CI_STEPS)) - passed)); \
	for step in $(CI_STEPS); do grep -q "^$$step passed$$" $(CI_LOGS)/results || echo "== $$step FAILED"; done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-lane-function:
	signoff run signoff/dfe_lane.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(CI_BUILD)/dfe_lane.function

ci-array-function:
	signoff run signoff/dfe_array.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(CI_BUILD)/dfe_array.function

ci-array8-function:
	signoff run signoff/dfe_array8.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(CI_BUILD)/dfe_array8.function

ci-lane-early: lane-place
	signoff run signoff/dfe_lane.toml -j $(SIGNOFF_JOBS) --early $(LANE_BUILD)/3_place.def --out $(CI_BUILD)/dfe_lane.early

ci-array-early: array-place
	signoff run signoff/dfe_array.toml -j $(SIGNOFF_JOBS) --early $(ARRAY_BUILD)/3_place.def --out $(CI_BUILD)/dfe_array.early

ci-array8-early: array8-place
	signoff run signoff/dfe_array8.toml -j $(SIGNOFF_JOBS) --early $(ARRAY8_BUILD)/3_place.def --out $(CI_BUILD)/dfe_array8.early

# The array bench on the 800G part's top, in its workload run against the model, in the
# simulator that the project's own scripts use. The bench ends a failed run without an error,
# so the run passes only on its own verdict, and only if it carried the 400 symbols a cycle
# of 8 lanes.
LANES8_BUILD = $(CI_BUILD)/lanes8
lanes8_files = { echo '+define+DFE_ARRAY_TB_LANES=8'; sed 's|^model/dfe_array_model.sv$$|$(2)|; s|^rtl/dfe_array.sv$$|&\nrtl/dfe_array8.sv|' \
    tb/dfe_array_tb.f; } > $(1)

ci-array-lanes8:
	@mkdir -p $(LANES8_BUILD)
	@$(call lanes8_files,$(LANES8_BUILD)/files.f,model/dfe_array_model.sv)
	@$(call sim_run,$(LANES8_BUILD)/files.f,dfe_array_tb,$(LANES8_BUILD)/sim.log); status=$$?; \
	    grep -E '^(FIGURE|run |BENCH )' $(LANES8_BUILD)/sim.log || tail -5 $(LANES8_BUILD)/sim.log; \
	    test $$status -eq 0 && grep -q '^BENCH PASS' $(LANES8_BUILD)/sim.log \
	    && grep -q '^FIGURE symbols_per_cycle 400$$' $(LANES8_BUILD)/sim.log

# A model that sends lanes 8 to 15 down the chain of 8 tiles has to disagree with the design.
ci-array-lanes8-selftest:
	@rm -rf $(LANES8_BUILD)/selftest && mkdir -p $(LANES8_BUILD)/selftest
	@sed -f tests/cases/lanes8_model_sixteen/sixteen_lanes.sed model/dfe_array_model.sv \
	    > $(LANES8_BUILD)/selftest/dfe_array_model.sv
	@$(call lanes8_files,$(LANES8_BUILD)/selftest/files.f,$(LANES8_BUILD)/selftest/dfe_array_model.sv)
	@$(call sim_run,$(LANES8_BUILD)/selftest/files.f,dfe_array_tb,$(LANES8_BUILD)/selftest/sim.log); \
	    ! grep -q '^BENCH PASS' $(LANES8_BUILD)/selftest/sim.log
	@grep -E '^BENCH FAIL' $(LANES8_BUILD)/selftest/sim.log
	@while read -r line; do grep -q -F -e "$$line" $(LANES8_BUILD)/selftest/sim.log \
	    || { echo "$(LANES8_BUILD)/selftest/sim.log lacks '$$line'"; exit 1; }; done \
	    < tests/cases/lanes8_model_sixteen/expected.txt
	@echo "lanes8: the bench refused the model with 16 lanes"

# A top whose lane 9, which has no tile at 8 lanes, keeps a write to its ERR_LIMIT has to fail
# the bench as well.
LANES8_KEPT = $(LANES8_BUILD)/kept_write

ci-array-lanes8-kept-write:
	@rm -rf $(LANES8_KEPT) && mkdir -p $(LANES8_KEPT)
	@sed -f tests/cases/lanes8_kept_write/keep_lane9.sed rtl/top_chain_master.sv > $(LANES8_KEPT)/top_chain_master.sv
	@$(call lanes8_files,$(LANES8_KEPT)/files.f,model/dfe_array_model.sv)
	@sed -i 's|^rtl/top_chain_master.sv$$|$(LANES8_KEPT)/top_chain_master.sv|' $(LANES8_KEPT)/files.f
	@$(call sim_run,$(LANES8_KEPT)/files.f,dfe_array_tb,$(LANES8_KEPT)/sim.log); \
	    ! grep -q '^BENCH PASS' $(LANES8_KEPT)/sim.log
	@grep -E '^BENCH FAIL' $(LANES8_KEPT)/sim.log
	@while read -r line; do grep -q -F -e "$$line" $(LANES8_KEPT)/sim.log \
	    || { echo "$(LANES8_KEPT)/sim.log lacks '$$line'"; exit 1; }; done \
	    < tests/cases/lanes8_kept_write/expected.txt
	@echo "lanes8: the bench refused the top that keeps a write to lane 9"

# the register map of the lanes without a tile at both tops' RTL, and its refusals
ci-register-map:
	@$(MAKE) --no-print-directory check-register_map CHECKS_BUILD=$(CI_BUILD)/register_map
	@$(MAKE) --no-print-directory check-register_map ARRAY_TOP=dfe_array8 CHECKS_BUILD=$(CI_BUILD)/register_map/dfe_array8
	@$(MAKE) --no-print-directory check-register_map-selftest CHECKS_BUILD=$(CI_BUILD)/register_map

-include $(wildcard flow/array/*.mk)

# the project's own sign-off scripts
-include scripts/checks.mk
include scripts/hold_budget.mk

# the hand-off set for chip integration
-include flow/handoff/handoff.mk

# hand-off views of every level
.PHONY: views signoff
views: lane-final lane-gds lane-views array-final array-gds array8-final array8-gds

# Every level from the committed files to GDS, then the sign-off command on each level and
# the project's own scripts. All of them run; the target fails if any of them fails.
signoff: views
	@failed=0; \
	signoff run signoff/dfe_lane.toml -j $(SIGNOFF_JOBS) --out build/signoff/dfe_lane || failed=1; \
	signoff run signoff/dfe_array.toml -j $(SIGNOFF_JOBS) --out build/signoff/dfe_array || failed=1; \
	signoff run signoff/dfe_array8.toml -j $(SIGNOFF_JOBS) --out build/signoff/dfe_array8 || failed=1; \
	$(MAKE) --no-print-directory checks || failed=1; \
	$(MAKE) --no-print-directory checks8 || failed=1; \
	test $$failed -eq 0
