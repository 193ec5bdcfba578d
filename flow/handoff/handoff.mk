# hand-off set for chip integration
HANDOFF ?= build/handoff
HANDOFF_MODES = func shift
HANDOFF_CORNERS = ss tt ff
HANDOFF_TILE = dfe_lane
HANDOFF_DESIGNS = $(HANDOFF_TILE) dfe_array dfe_array8
HANDOFF_SIGNOFF = build/signoff

# build folder and constraints of each design
HANDOFF_BUILD_dfe_lane = $(LANE_BUILD)
HANDOFF_BUILD_dfe_array = $(ARRAY_BUILD)
HANDOFF_BUILD_dfe_array8 = $(ARRAY8_BUILD)
HANDOFF_CONSTRAINTS_dfe_lane = dfe_lane
HANDOFF_CONSTRAINTS_dfe_array = dfe_array
HANDOFF_CONSTRAINTS_dfe_array8 = dfe_array

# The constraints are resolved in the timer that sign-off runs. On the same parasitics the
# router's own timer took another reference register and a mean arrival 0.3 ps apart. The
# read-back takes a timer with nothing of the flow loaded.
HANDOFF_TIMER ?= openroad
HANDOFF_STA ?= sta

# The final layouts, GDS and views of every design. Empty it to collect what is already built.
HANDOFF_BUILT ?= $(LANE_VIEWS)/passed \
    $(foreach design,$(HANDOFF_DESIGNS),$(call handoff_build,$(design))/6_final.gds)

# The 8-lane part's layout is built by a make of its own, which runs the top's rules in its
# build folder. That make reads this file too, and must keep the top's rule for the folder.
ifneq ($(ARRAY8_BUILD),$(ARRAY_BUILD))
$(ARRAY8_BUILD)/6_final.gds: FORCE
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory array8-gds
endif

handoff_upper = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))
handoff_signoff_spef = $(HANDOFF_SIGNOFF)/$(1)/parasitics/$(call handoff_upper,$(2)).spef
handoff_part = $(word $(1),$(subst _, ,$(2)))
handoff_field = $(word $(1),$(subst ., ,$(2)))
handoff_build = $(HANDOFF_BUILD_$(1))
handoff_is_top = $(filter-out $(HANDOFF_TILE),$(1))
handoff_tile_lib = $(if $(call handoff_is_top,$(1)),$(HANDOFF)/$(HANDOFF_TILE)_$(2).lib)

# The tile is read with its own LEF files, a top with the tile's hand-off views.
handoff_lefs = $(if $(call handoff_is_top,$(1)), \
    $(filter-out $(LANE_LEF),$(ARRAY_LEFS)) $(HANDOFF)/$(HANDOFF_TILE).lef,$(LANE_LEFS))

# The kit's clock gates carry a condition on their clock arcs, under which the timer passes no
# clock through a gate whose scan enable is held high, and the registers behind it drop out of
# shift timing and of the mean clock arrival. Sign-off reads the gates without the condition,
# and so do these sessions, from run-time copies of the sequential libraries.
HANDOFF_CELL_LIBS = $(LANE_LIBS) $(subst _LVT_,_SLVT_,$(LANE_LIBS))
handoff_libs = $(foreach lib,$(subst _SS_,_$(call handoff_upper,$(1))_,$(HANDOFF_CELL_LIBS)), \
    $(if $(findstring _SEQ_,$(lib)),$(HANDOFF)/liberty/$(notdir $(lib)),$(lib)))

$(HANDOFF)/liberty/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	@sed '/^ *when : "(ENA) + (!ENA \* SE)";/d' $< > $@
	@test $$(grep -c 'when : "(ENA) + (!ENA \* SE)"' $<) -gt 0

.PHONY: handoff handoff-check handoff-check-selftest

handoff: $(HANDOFF)/MANIFEST.txt
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory handoff-check

# views, layouts, netlists and parasitics
$(HANDOFF)/files.done: $(HANDOFF_BUILT)
	@mkdir -p $(HANDOFF)
	@rm -f $(HANDOFF)/$(HANDOFF_TILE)*.lib
	@cp $(LANE_VIEWS)/$(HANDOFF_TILE).lef $(LANE_VIEWS)/*.lib $(HANDOFF)/
	@$(foreach design,$(HANDOFF_DESIGNS), \
	    echo "handoff: collecting $(design) from $(call handoff_build,$(design))" && \
	    cp $(call handoff_build,$(design))/6_final.gds $(HANDOFF)/$(design).gds && \
	    cp $(call handoff_build,$(design))/6_final.v $(HANDOFF)/$(design).v && \
	    $(foreach corner,$(HANDOFF_CORNERS), \
	        cp $(call handoff_build,$(design))/6_final_$(corner).spef $(HANDOFF)/$(design)_$(corner).spef &&)) true
	@touch $@

# Each constraint is resolved with sign-off's extraction of the same layout, so the port
# budgets and bounds take the clock arrivals that sign-off took. A top is matched on the
# tile's views too.
handoff_signed_files = $(call handoff_build,$(1))/6_final.def $(call handoff_build,$(1))/6_final.gds \
    $(if $(call handoff_is_top,$(1)),$(LANE_VIEWS)/$(HANDOFF_TILE).lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(LANE_VIEWS)/$(HANDOFF_TILE)_$(corner).lib))

$(HANDOFF)/signoff.matched: $(HANDOFF)/files.done $(wildcard $(HANDOFF_SIGNOFF)/*/report.json)
	@$(foreach design,$(HANDOFF_DESIGNS), \
	    python3 flow/handoff/handoff.py same $(HANDOFF_SIGNOFF)/$(design)/report.json \
	        $(call handoff_signed_files,$(design)) &&) true
	@touch $@

# constraints of each mode and corner, one session each as sign-off reads them
HANDOFF_CASES = $(foreach mode,$(HANDOFF_MODES),$(addprefix $(mode)_,$(HANDOFF_CORNERS)))
HANDOFF_SDC = $(foreach design,$(HANDOFF_DESIGNS),$(HANDOFF_CASES:%=$(HANDOFF)/$(design)_%.sdc))
HANDOFF_SDC_INPUTS = $(HANDOFF)/signoff.matched flow/handoff/write_sdc.tcl \
    $(foreach corner,$(HANDOFF_CORNERS),$(filter $(HANDOFF)/%,$(call handoff_libs,$(corner))))

# $(1) design
handoff_write_sdc = mkdir -p $(HANDOFF)/logs && \
    HANDOFF_DESIGN=$(1) HANDOFF_MODE=$(call handoff_part,1,$*) HANDOFF_CORNER=$(call handoff_part,2,$*) \
    HANDOFF_SOURCE_SDC=constraints/$(HANDOFF_CONSTRAINTS_$(1))_$(call handoff_part,1,$*).sdc \
    HANDOFF_DEF=$(call handoff_build,$(1))/6_final.def HANDOFF_LEFS='$(call handoff_lefs,$(1))' \
    HANDOFF_LIBS='$(call handoff_libs,$(call handoff_part,2,$*)) \
    $(call handoff_tile_lib,$(1),$(call handoff_part,2,$*))' \
    HANDOFF_SPEF=$(call handoff_signoff_spef,$(1),$(call handoff_part,2,$*)) HANDOFF_OUT=$@ \
    $(HANDOFF_TIMER) -exit -no_splash -threads $(THREADS) flow/handoff/write_sdc.tcl \
    > $(HANDOFF)/logs/$(notdir $@).log 2>&1 || { grep -m 3 -E '^Error' $(HANDOFF)/logs/$(notdir $@).log; exit 1; }; \
    ! grep -n -E '$(PNR_UNMATCHED)' $(HANDOFF)/logs/$(notdir $@).log || { rm -f $@; exit 1; }

# $(1) design
define handoff_sdc_rules
$(HANDOFF_CASES:%=$(HANDOFF)/$(1)_%.sdc): $(HANDOFF)/$(1)_%.sdc: $(HANDOFF_SDC_INPUTS) \
    $(HANDOFF_MODES:%=constraints/$(HANDOFF_CONSTRAINTS_$(1))_%.sdc)
	@echo "handoff: $(1) constraints, $$(subst _, at ,$$*)"
	@$$(call handoff_write_sdc,$(1))
endef

$(foreach design,$(HANDOFF_DESIGNS),$(eval $(call handoff_sdc_rules,$(design))))

# file sums, commit and state of the checkout
$(HANDOFF)/MANIFEST.txt: $(HANDOFF)/files.done $(HANDOFF_SDC) FORCE
	@python3 flow/handoff/handoff.py manifest $(HANDOFF) $(HANDOFF_DESIGNS) > $@.next && mv $@.next $@
	@head -3 $@

# Each constraint file is read back with the set's netlist and views alone, once with
# sign-off's extraction and once with the set's own parasitics; both have to give sign-off's
# slacks.
HANDOFF_PARASITICS = signoff flow
HANDOFF_READ_BACK = $(foreach design,$(HANDOFF_DESIGNS),$(foreach mode,$(HANDOFF_MODES), \
    $(foreach corner,$(HANDOFF_CORNERS),$(foreach source,$(HANDOFF_PARASITICS), \
    $(HANDOFF)/check/$(design).$(mode).$(corner).$(source).txt))))

# $(1) result, $(2) design, $(3) corner, $(4) constraints, $(5) parasitics
handoff_read_back = mkdir -p $(dir $(1)) && \
    HANDOFF_LIBS='$(call handoff_libs,$(3)) $(call handoff_tile_lib,$(2),$(3))' \
    HANDOFF_NETLIST=$(HANDOFF)/$(2).v HANDOFF_TOP=$(2) HANDOFF_SDC=$(strip $(4)) HANDOFF_SPEF=$(strip $(5)) \
    HANDOFF_RESULT=$(1) \
    $(HANDOFF_STA) -no_splash -exit -threads $(THREADS) flow/handoff/read_back.tcl > $(basename $(1)).log 2>&1

handoff_check_sdc = $(HANDOFF)/$(call handoff_field,1,$(1))_$(call handoff_field,2,$(1))_$(call handoff_field,3,$(1)).sdc
handoff_check_spef = $(if $(filter flow,$(call handoff_field,4,$(1))), \
    $(HANDOFF)/$(call handoff_field,1,$(1))_$(call handoff_field,3,$(1)).spef, \
    $(call handoff_signoff_spef,$(call handoff_field,1,$(1)),$(call handoff_field,3,$(1))))

$(HANDOFF_READ_BACK): $(HANDOFF)/check/%.txt: $(HANDOFF_SDC) flow/handoff/read_back.tcl \
    $(wildcard $(HANDOFF_SIGNOFF)/*/parasitics/*.spef)
	@echo "handoff: reading back $(subst ., ,$*)"
	@$(call handoff_read_back,$@,$(call handoff_field,1,$*),$(call handoff_field,3,$*), \
	    $(call handoff_check_sdc,$*),$(call handoff_check_spef,$*))

# $(1) folder, $(2) designs, $(3) modes, $(4) corners, $(5) parasitics
handoff_compare = python3 flow/handoff/handoff.py compare --results $(1) --signoff $(HANDOFF_SIGNOFF) \
    --designs '$(2)' --modes '$(3)' --corners '$(4)' --parasitics '$(5)' --judged signoff flow

handoff-check:
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k $(HANDOFF_READ_BACK) || true
	@mkdir -p $(HANDOFF)/check
	@$(call handoff_compare,$(HANDOFF)/check,$(HANDOFF_DESIGNS),$(HANDOFF_MODES),$(HANDOFF_CORNERS), \
	    $(HANDOFF_PARASITICS)) > $(HANDOFF)/check/summary.txt; \
	    status=$$?; cat $(HANDOFF)/check/summary.txt; exit $$status

# The check has to refuse the tile's constraints at SS with one port renamed, and with a
# period 10 ps short, and the set's parasitics of the tile at SS with every resistor tripled.
HANDOFF_SELFTEST = $(HANDOFF)/selftest
HANDOFF_SELFTEST_CASES = handoff_renamed_port handoff_short_period

handoff-check-selftest: $(HANDOFF)/dfe_lane_func_ss.sdc
	@for case in $(HANDOFF_SELFTEST_CASES); do \
	    folder=$(HANDOFF_SELFTEST)/$$case; \
	    rm -rf $$folder && mkdir -p $$folder || exit 1; \
	    sed -f tests/cases/$$case/change.sed $(HANDOFF)/dfe_lane_func_ss.sdc > $$folder/dfe_lane_func_ss.sdc; \
	    ! cmp -s $$folder/dfe_lane_func_ss.sdc $(HANDOFF)/dfe_lane_func_ss.sdc || exit 1; \
	    $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -s handoff-selftest-run \
	        HANDOFF_SELFTEST_FOLDER=$$folder || true; \
	    ! $(call handoff_compare,$$folder,dfe_lane,func,ss,signoff) > $$folder/check.log || exit 1; \
	    grep -E '^FAIL' $$folder/check.log; \
	    test -s tests/cases/$$case/expected.txt || exit 1; \
	    while read -r line; do grep -q -F -e "$$line" $$folder/check.log \
	        || { echo "$$folder/check.log lacks '$$line'"; exit 1; }; done < tests/cases/$$case/expected.txt || exit 1; \
	    echo "handoff: the check refused $$case"; \
	done

	@folder=$(HANDOFF_SELFTEST)/handoff_scaled_parasitics; \
	    rm -rf $$folder && mkdir -p $$folder && \
	    awk -f tests/cases/handoff_scaled_parasitics/triple_resistors.awk $(HANDOFF)/dfe_lane_ss.spef \
	        > $$folder/dfe_lane_ss.spef && \
	    ! cmp -s $$folder/dfe_lane_ss.spef $(HANDOFF)/dfe_lane_ss.spef && \
	    { $(call handoff_read_back,$$folder/dfe_lane.func.ss.flow.txt,dfe_lane,ss, \
	        $(HANDOFF)/dfe_lane_func_ss.sdc,$$folder/dfe_lane_ss.spef) || true; } && \
	    ! $(call handoff_compare,$$folder,dfe_lane,func,ss,flow) > $$folder/check.log && \
	    grep -E '^FAIL' $$folder/check.log && \
	    while read -r line; do grep -q -F -e "$$line" $$folder/check.log \
	        || { echo "$$folder/check.log lacks '$$line'"; exit 1; }; done \
	        < tests/cases/handoff_scaled_parasitics/expected.txt && \
	    echo "handoff: the check refused handoff_scaled_parasitics"

.PHONY: handoff-selftest-run
handoff-selftest-run:
	@$(call handoff_read_back,$(HANDOFF_SELFTEST_FOLDER)/dfe_lane.func.ss.signoff.txt,dfe_lane,ss, \
	    $(HANDOFF_SELFTEST_FOLDER)/dfe_lane_func_ss.sdc,$(call handoff_signoff_spef,dfe_lane,ss))
