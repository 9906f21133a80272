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

# Metal-only changes on a released database add their sign-off targets to SIGNOFF_CHANGES
SIGNOFF_CHANGES :=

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

# Checks of every landing, in two chains side by side: the RTL's and the netlist's and layout's
# Each chain runs its steps in order and stops at its first failure. Run one after the other, the
# two took 22.9 minutes, 13.4 of them in the mutant check, whose time follows the locked bench's.
CI_RTL_STEPS ?= signoff-design bench-4state bench-4state-extra
CI_LAYOUT_CHAIN ?= synth $(CI_LAYOUT_STEPS) equivalence early
CI_DIR := build/ci

ci:
	@mkdir -p $(CI_DIR); \
	run_chain() { name=$$1; shift; passed=0; \
	  for step in "$$@"; do echo "ci: $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else echo "ci: $$step failed"; echo "$$passed 1" > $(CI_DIR)/$$name.result; return 1; fi; done; \
	  echo "$$passed 0" > $(CI_DIR)/$$name.result; }; \
	rm -f $(CI_DIR)/*.result; \
	run_chain rtl $(CI_RTL_STEPS) > $(CI_DIR)/rtl.log 2>&1 & \
	run_chain layout $(CI_LAYOUT_CHAIN) > $(CI_DIR)/layout.log 2>&1 & \
	wait; passed=0; failed=0; \
	for name in rtl layout; do echo "ci: the $$name chain"; cat $(CI_DIR)/$$name.log; \
	  if [ -f $(CI_DIR)/$$name.result ]; then read chain_passed chain_failed < $(CI_DIR)/$$name.result; \
	  else chain_passed=0; chain_failed=1; echo "ci: the $$name chain left no result"; fi; \
	  passed=$$((passed + chain_passed)); failed=$$((failed + chain_failed)); done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# Whole sign-off of the final layout, which the layout names as SIGNOFF_INPUTS, then of each change to it
# The project's checks keep their logs for the sign-off checklist, and each is shown to fail on its bad input.
# A release run that moves the main figures writes them to runs/signoff.csv: make signoff SIGNOFF_ARGS=--record
# The sign-offs run one after the other: side by side, two of them ran this machine's 47 GB out of memory.
SIGNOFF_ARGS ?=
.PHONY: signoff-release
signoff-release: $(SIGNOFF_INPUTS)
	signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_ARGS); status=$$?; \
	$(MAKE) --no-print-directory checks-log; \
	if grep -L '^exit 0$$' $(CHECKS_BUILD)/logs/*.log | grep -q .; then echo "checks: failed:"; grep -L '^exit 0$$' $(CHECKS_BUILD)/logs/*.log; status=1; \
	else echo "checks: all passed"; fi; \
	$(MAKE) --no-print-directory checks-fail || status=1; exit $$status

signoff: $(SIGNOFF_INPUTS)
	@status=0; for target in signoff-release $(SIGNOFF_CHANGES); do echo "signoff: $$target"; \
	  $(MAKE) --no-print-directory $$target || { echo "signoff: $$target failed"; status=1; }; done; exit $$status

FORCE:
