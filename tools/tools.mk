SYNTH_EXE ?= gatesyn
PNR_EXE ?= laypnr
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck

# synthesis: a Tcl script that takes its inputs from the environment
SYNTH_SCRIPT = tools/synth.tcl
synth_run = $(SYNTH_EXE) $(SYNTH_SCRIPT) > $(1) 2>&1
SYNTH_VERSION = $(SYNTH_EXE) --version

# place and route: OpenROAD's command line and Tcl, one session a stage
pnr_run = $(PNR_EXE) -exit -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null
# hold repair pads only the ends under the margin, and keeps nothing in hand at the others
PNR_HOLD_REPAIR_OPTIONS ?= -hold_missed_only
export PNR_HOLD_REPAIR_OPTIONS
PNR_VERSION = $(PNR_EXE) --version; echo 'hold repair options: $(PNR_HOLD_REPAIR_OPTIONS)'

# extraction of routed layouts: the open extractor, the one that sign-off runs, in a session of
# its own on a stage's DEF (flow/common/extraction.tcl); the router's own extraction disagreed
# with sign-off's (README.rst)
EXTRACT_EXE ?= openroad
export EXTRACT_EXE
EXTRACT_VERSION = $(EXTRACT_EXE) -version

# simulation: a bench from a file list, in four states; $error or a failed assertion exits 1
sim_run = $(SIM_EXE) sim -f $(1) --top $(2) --seed 1 --threads $(THREADS) > $(3) 2>&1

# warnings that a constraint names nothing or does nothing
SYNTH_UNMATCHED = \[SDC-002\]
PNR_UNMATCHED = STA-0349|STA-0351|STA-0354|STA-0361|STA-0363|STA-0366|STA-0471
# warnings that the tree builder could not keep a limit on skew, slew or load that it was
# given: it then builds to other limits of its own (CTS-0906: to the least slew that the cells
# allow; the text: to a multiple of the limits), or the tree ends over -max_skew (CTS-0929),
# over -max_sink_slew on the wires (CTS-0972), or with clock pins of blocks over their slew
# limit (CTS-0989)
PNR_TREE_UNKEPT = CTS-0906|CTS-0929|CTS-0972|CTS-0989|cannot keep the limits
# the tree builder's summary of each tree that it built
PNR_TREE_BUILT = CTS-0901

include tools/equiv.mk

# every tool of the flow is on the path
.PHONY: tools-present
tools-present:
	@for tool in $(SYNTH_EXE) $(PNR_EXE) $(EXTRACT_EXE) $(SIM_EXE) $(EQUIV_EXE); do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done
