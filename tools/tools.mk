# Tool names and options

# Synthesis
SYNTH         = gatesyn
SYNTH_THREADS = 4
SYNTH_SCRIPT  = tools/synth.tcl

# Place and route, pictures
PNR      = laypnr
PNR_ARGS = -threads 8 -exit
# Procedures that open a trial and take it back, for layout scripts that try an edit
PNR_TRIAL_HOOK = tools/layout_trial.tcl
VIEWER   = openroad
# Reads the global route overflow from the stage logs
ROUTE_OVERFLOW_HOOK = tools/route_overflow.py
PYTHON   = python3

# Simulation
SIM = poppy

# Equivalence checking
EQCHECK         = eqcheck
EQCHECK_THREADS = 4
EQCHECK_HOOK    = tools/eqcheck.sh
# Files of the equivalence step that its stamp follows, under a name that the Makefile uses
EQUIVALENCE_INPUTS = $(EQCHECK_HOOK)

# Print the versions that go into the build stamps
TOOL_VERSIONS = $(SYNTH) --version; $(EQCHECK) --version

# Synthesize in the folder $(1) into the netlist $(2)
define run-synthesis
SYNTH_TOP=$(TOP) SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC="$(SYNTH_SDC)" SYNTH_NETLIST=$(2) \
SYNTH_OUT=$(1) SYNTH_THREADS=$(SYNTH_THREADS) \
$(SYNTH) --run-record $(1)/run-record.json $(SYNTH_SCRIPT) > $(1)/synth.log 2>&1 \
	|| { tail -40 $(1)/synth.log; exit 1; }
endef

# Prove the netlist $(2) equal to the RTL in the folder $(1); $(3) is "scan" for a stitched netlist, $(4) the hints
define run-equivalence
EQ_TOP=$(TOP) EQ_FILES="$(RTL_FILES)" EQ_NETLIST=$(2) EQ_DIR=$(1) EQ_SCAN="$(3)" EQ_HINTS=$(4) \
EQ_THREADS=$(EQCHECK_THREADS) SYNTH=$(SYNTH) EQCHECK=$(EQCHECK) \
sh $(EQCHECK_HOOK)
endef
