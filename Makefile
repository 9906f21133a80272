# Lippe-IRT build

TOP := lippe_irt

include tools/tools.mk

# Sources, as the design description lists them
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES := $(sort $(wildcard constraints/*.sdc))
SYNTH_SDC := constraints/func.sdc

SYN_DIR := build/syn
EQ_DIR := build/eq
NETLIST := $(SYN_DIR)/$(TOP).v
SIGNOFF_CONFIG := signoff/$(TOP).toml

# The layout adds its stages here. It names the netlist and DEF after global placement, with scan
# stitched, as PLACED_NETLIST and PLACED_DEF, its CI stages as CI_LAYOUT_STEPS, and the final views as SIGNOFF_INPUTS.
# The hand-off copies those views and adds the rest that chip integration takes.
ifneq ($(wildcard flow/flow.mk),)
include flow/flow.mk
endif
ifneq ($(wildcard flow/backend.mk),)
include flow/backend.mk
endif
ifneq ($(wildcard flow/handoff.mk),)
include flow/handoff.mk
endif

# Protocol models, which run outside CI
ifneq ($(wildcard model/model.mk),)
include model/model.mk
endif

# The project's own checks of what the sign-off command does not measure
ifneq ($(wildcard scripts/checks.mk),)
include scripts/checks.mk
endif

.DEFAULT_GOAL := synth
.PHONY: synth equivalence early signoff-design ci signoff FORCE

# Write a stamp of the inputs' content, and touch it only when that changes
# Stages depend on stamps, so they are redone on a change of content and never on a date alone.
define content-stamp
@mkdir -p $(@D); new=$@.new.$$$$; { sha256sum $(1); echo '$(2)'; } > $$new; \
if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; echo "stamp: $@ changed"; fi
endef

# Synthesis
synth: $(NETLIST)

$(SYN_DIR)/inputs.sha: FORCE
	$(call content-stamp,$(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk,$(shell $(TOOL_VERSIONS)))

$(NETLIST): $(SYN_DIR)/inputs.sha
	@echo "synthesis: $(TOP) from $(words $(RTL_FILES)) files"
	@rm -rf $(SYN_DIR)/stages $(SYN_DIR)/hints
	@$(call run-synthesis,$(SYN_DIR),$@)
	@grep '^cells\|^registers\|^worst slack' $(SYN_DIR)/results.txt

# Equivalence of the last netlist with the RTL: the placed one once the layout gives it, else the synthesized one
EQ_NETLIST := $(if $(PLACED_NETLIST),$(PLACED_NETLIST),$(NETLIST))
EQ_SCAN := $(if $(PLACED_NETLIST),scan,)

equivalence: $(EQ_DIR)/pass

$(EQ_DIR)/inputs.sha: $(EQ_NETLIST) FORCE
	$(call content-stamp,$(RTL_FILES) $(EQ_NETLIST) $(EQUIVALENCE_INPUTS) tools/tools.mk,$(EQ_SCAN) $(shell $(TOOL_VERSIONS)))

$(EQ_DIR)/pass: $(EQ_DIR)/inputs.sha
	@rm -f $@
	@$(call run-equivalence,$(EQ_DIR),$(EQ_NETLIST),$(EQ_SCAN),$(SYN_DIR)/hints)
	@touch $@

# Early sign-off of the constraints on the placed DEF, or on the synthesized netlist before a layout exists
EARLY_INPUT := $(if $(PLACED_DEF),$(PLACED_DEF),$(NETLIST))

early: $(EARLY_INPUT)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT) --out build/signoff-early -j 4

# Design description, testbench, coverage and mutants on the RTL
signoff-design:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-design -j 8

# Checks of every landing, in order
CI_STEPS ?= signoff-design bench-4state synth $(CI_LAYOUT_STEPS) equivalence early

ci:
	@passed=0; for step in $(CI_STEPS); do echo "ci: $$step"; \
	if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	else echo "ci: $$step failed"; echo "$$passed passed, 1 failed"; exit 1; fi; done; \
	echo "$$passed passed, 0 failed"

# Whole sign-off of the final layout, which the layout names as SIGNOFF_INPUTS
# The project's checks keep their logs for the sign-off checklist, and each is shown to fail on its bad input.
# A release run that moves the main figures writes them to runs/signoff.csv: make signoff SIGNOFF_ARGS=--record
SIGNOFF_ARGS ?=
signoff: $(SIGNOFF_INPUTS)
	signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_ARGS); status=$$?; \
	$(MAKE) --no-print-directory checks-log; \
	if grep -L '^exit 0$$' $(CHECKS_BUILD)/logs/*.log | grep -q .; then echo "checks: failed:"; grep -L '^exit 0$$' $(CHECKS_BUILD)/logs/*.log; status=1; \
	else echo "checks: all passed"; fi; \
	$(MAKE) --no-print-directory checks-fail || status=1; exit $$status

FORCE:
