EQUIV_VERSION = $(SYNTH_EXE) --version; $(EQUIV_EXE) --version

# Proves a layout netlist equal to the source. The caller sets EQUIV_DIR, EQUIV_TOP,
# EQUIV_RTL, EQUIV_LIBS, EQUIV_CLOCKS, EQUIV_REMOVE (outputs that only the layout drives),
# EQUIV_CONSTANTS (name: value pairs) and EQUIV_HINTS (the stages of synthesis), and writes
# the netlist to $(EQUIV_DIR)/in/netlist.v first. The checker refuses links in a path and
# inputs in its own folder, so it runs in the real folder with the inputs one level below.
define equiv_run
	@cp -r $(EQUIV_HINTS) $(EQUIV_DIR)/in/stages
	@$(SYNTH_EXE) ref --top $(EQUIV_TOP) $(addprefix --lib ,$(EQUIV_LIBS)) \
	    $(addprefix --remove-port ,$(EQUIV_REMOVE)) -o $(EQUIV_DIR)/in/ref.v \
	    --findings $(EQUIV_DIR)/in/ref.findings $(EQUIV_RTL) > $(EQUIV_DIR)/ref.log 2>&1
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: $(EQUIV_TOP)"; \
	  echo "verilog_design2_top: $(EQUIV_TOP)"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(strip $(EQUIV_CLOCKS)))]"; \
	  echo "constants: {$(EQUIV_CONSTANTS)}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(EQUIV_DIR)/job.yaml
	@cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_EXE) --config job.yaml > eqcheck.out 2>&1 \
	    || { tail -5 eqcheck.out; exit 1; }
	@tail -1 $(EQUIV_DIR)/eqcheck.out
endef

empty :=
space := $(empty) $(empty)
comma := ,
