# Metal-only change 2: counter reads that clear, selected by CONTROL bit 3

ECO2_DIR := build/eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_PATCH := eco/eco2.patch
ECO2_DESIGN := $(ECO2_DIR)/design.json
ECO2_CONFIG := signoff/$(TOP)_eco2.toml
ECO2_COPIED := $(sort $(wildcard rtl/*.v tb/*.sv tb/*.f)) tb/README.rst design.json

.PHONY: eco2-source eco2-design

eco2-source: $(ECO2_DESIGN)

# Apply the patch to a copy of the frozen RTL and bench
# The design description of the copy names the patched files, from the project's root.
$(ECO2_DIR)/source.sha: FORCE
	$(call content-stamp,$(ECO2_COPIED) $(ECO2_PATCH) eco/eco_design.py,)

$(ECO2_DESIGN): $(ECO2_DIR)/source.sha
	@rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	@tar cf - $(ECO2_COPIED) | tar xf - -C $(ECO2_SRC)
	patch -p1 -s -d $(ECO2_SRC) < $(ECO2_PATCH)
	$(PYTHON) eco/eco_design.py --design $(ECO2_SRC)/design.json --prefix $(ECO2_SRC) --out $@

# Design description and testbench of the patched copy
eco2-design: $(ECO2_DESIGN)
	signoff run $(ECO2_CONFIG) --only lock,design,bench --out build/signoff-eco2-design -j 4

# Synthesis of the patched copy, which the change's sign-off compares the changed netlist with
ECO2_SYN := $(ECO2_DIR)/syn
ECO2_NETLIST := $(ECO2_SYN)/$(TOP).v
ECO2_RTL := $(addprefix $(ECO2_SRC)/,$(RTL_FILES))

$(ECO2_SYN)/inputs.sha: $(ECO2_DESIGN) FORCE
	$(call content-stamp,$(ECO2_RTL) $(SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk,$(shell $(TOOL_VERSIONS)))

$(ECO2_NETLIST): RTL_FILES := $(ECO2_RTL)
$(ECO2_NETLIST): $(ECO2_SYN)/inputs.sha
	@echo "synthesis: $(TOP) from the patched copy"
	@rm -rf $(ECO2_SYN)/stages $(ECO2_SYN)/hints
	@$(call run-synthesis,$(ECO2_SYN),$@)
	@grep '^cells\|^registers\|^worst slack' $(ECO2_SYN)/results.txt

# The change on the routed release database
# The stage writes the changed database, DEF and netlist; the back end's rules then draw the GDS,
# the views, the timing reports and the picture from them in the change's own folder.
ECO2_LAYOUT := $(ECO2_DIR)/layout
ECO2_REROUTE_BOUND := 24
ECO2_FINAL := $(ECO2_LAYOUT)/final.odb $(ECO2_LAYOUT)/final.def $(ECO2_LAYOUT)/final.v
ECO2_PICTURE := $(ECO2_LAYOUT)/reports/eco2_nets.png
ECO2_PICTURE_AREA := 1800 1600 2700 2500
ECO2_INPUTS := $(FINAL_DB) eco/eco2.tcl $(PNR_TRIAL_HOOK) $(BACKEND_COMMON) $(LAYOUT_COMMON) $(SDC_FILES)

# The back end's own rules draw the change's views in a make of its own, in which these rules stand aside
ifneq ($(LAYOUT_BUILD),$(ECO2_LAYOUT))
$(ECO2_LAYOUT)/inputs.sha: $(FINAL_DB) FORCE
	$(call content-stamp,$(ECO2_INPUTS),$(ECO2_REROUTE_BOUND))

$(ECO2_FINAL) &: $(ECO2_LAYOUT)/inputs.sha
	@rm -rf $(ECO2_LAYOUT)/final.* $(ECO2_LAYOUT)/gds $(ECO2_LAYOUT)/views $(ECO2_LAYOUT)/reports
	@mkdir -p $(ECO2_LAYOUT)/logs $(ECO2_LAYOUT)/reports
	LAYOUT_BUILD=$(ECO2_LAYOUT) ECO_START=$(FINAL_DB) ECO_REROUTE_BOUND=$(ECO2_REROUTE_BOUND) LAYOUT_TRIAL_HOOK=$(PNR_TRIAL_HOOK) \
	  $(PNR) $(PNR_ARGS) -log $(ECO2_LAYOUT)/logs/eco2.log eco/eco2.tcl
	@tail -1 $(ECO2_LAYOUT)/reports/eco2_sites.txt

ECO2_BACKEND := $(ECO2_LAYOUT)/gds/merged.gds \
  $(subst $(LAYOUT_BUILD)/,$(ECO2_LAYOUT)/,$(filter-out $(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_GDS),$(SIGNOFF_INPUTS)))

.PHONY: eco2 eco2-layout
eco2-layout: $(ECO2_LAYOUT)/final.gds
	$(MAKE) --no-print-directory LAYOUT_BUILD=$(ECO2_LAYOUT) $(addprefix -o ,$(ECO2_FINAL)) $(ECO2_BACKEND)

$(ECO2_LAYOUT)/gds/merged.gds: $(ECO2_FINAL)
	$(MAKE) --no-print-directory LAYOUT_BUILD=$(ECO2_LAYOUT) $(addprefix -o ,$(ECO2_FINAL)) $@

# Fill only around the change: the release's fill stays wherever the change does not reach it
$(ECO2_LAYOUT)/final.gds: $(ECO2_LAYOUT)/gds/merged.gds $(FINAL_GDS) eco/fill_eco.py
	$(GDS_PYTHON) eco/fill_eco.py --base $(FINAL_GDS) --base-drawn $(LAYOUT_BUILD)/gds/merged.gds \
	  --drawn $< --top $(TOP) --out $@ > $(ECO2_LAYOUT)/logs/fill_eco.log 2>&1 \
	  || { tail -20 $(ECO2_LAYOUT)/logs/fill_eco.log; exit 1; }
	@grep 'removed' $(ECO2_LAYOUT)/logs/fill_eco.log | tail -1

eco2: eco2-layout $(ECO2_NETLIST) $(ECO2_PICTURE)
endif

# The project's own checks on the change's views
# Scan chains are those of the release database, which the change keeps, and the reset check reads the patched RTL.
# The change has no global route: its stage routes the touched nets in detail alone, so the global route gate
# stays with the release's stages, whose logs the release's own checks read.
ECO2_SIGNOFF_OUT := build/signoff/$(TOP)_eco2
ECO2_CHECKS := $(ECO2_DIR)/checks
ECO2_CHECK_VARS = LAYOUT_BUILD=$(ECO2_LAYOUT) CHECKS_BUILD=$(ECO2_CHECKS) \
  CHECK_CHAINS=$(LAYOUT_BUILD)/reports/scan_chains.txt CHECK_CURRENTS=$(ECO2_SIGNOFF_OUT)/ir \
  CHECK_RTL="$(ECO2_RTL)" CHECK_SPARES_ARGS="--used $(ECO2_LAYOUT)/reports/eco2_spares.txt" \
  CHECKS="$(filter-out check-route-overflow,$(CHECKS)) eco2-check-trunk-spacing" ECO2_START_DEF=$(FINAL_DEF)
ECO2_START_DEF ?= $(FINAL_DEF)

.PHONY: eco2-checks eco2-checks-log eco2-checks-fail signoff-eco2
SIGNOFF_CHANGES += signoff-eco2

eco2-checks:
	$(MAKE) --no-print-directory $(ECO2_CHECK_VARS) checks

eco2-checks-log:
	rm -rf $(ECO2_CHECKS)/logs
	$(MAKE) --no-print-directory $(ECO2_CHECK_VARS) CHECK_LOGS=$(ECO2_CHECKS)/logs checks-log

# Whole sign-off of the change, then its own checks with their logs
# The change's runs on faulty copies need only the patched sources, so they run beside the sign-off.
signoff-eco2: eco2
	@mkdir -p $(ECO2_CHECKS); rm -f $(ECO2_CHECKS)/fault-fail.*; \
	{ $(MAKE) --no-print-directory eco2-fault-fail > $(ECO2_CHECKS)/fault-fail.log 2>&1; echo $$? > $(ECO2_CHECKS)/fault-fail.status; } & \
	signoff run $(ECO2_CONFIG) -j 8 $(SIGNOFF_ARGS); status=$$?; \
	$(MAKE) --no-print-directory eco2-checks-log; \
	if grep -L '^exit 0$$' $(ECO2_CHECKS)/logs/*.log | grep -q .; then echo "eco2 checks: failed:"; \
	  grep -L '^exit 0$$' $(ECO2_CHECKS)/logs/*.log; status=1; \
	else echo "eco2 checks: all passed"; fi; \
	$(MAKE) --no-print-directory eco2-checks-fail || status=1; \
	wait; cat $(ECO2_CHECKS)/fault-fail.log; \
	if [ "$$(cat $(ECO2_CHECKS)/fault-fail.status 2> /dev/null)" != 0 ]; then echo "eco2-fault-fail: failed"; status=1; fi; \
	exit $$status

# Changed wires keep the clock trunks' non-default spacing, which sign-off does not judge
.PHONY: eco2-check-trunk-spacing
eco2-check-trunk-spacing:
	$(PYTHON) eco/neighbours.py --base $(ECO2_START_DEF) --changed $(ECO2_LAYOUT)/final.def --rule-spacing

# Show that the spares check fails when a spare that the change wired is left off its list,
# and the trunk check when a changed wire runs one track beside a trunk
eco2-checks-fail eco2-fault-fail: CHECKS_BUILD := $(ECO2_CHECKS)
eco2-checks-fail:
	@mkdir -p $(ECO2_CHECKS)/bad
	@head -n -1 $(ECO2_LAYOUT)/reports/eco2_spares.txt > $(ECO2_CHECKS)/bad/eco2_spares.txt
	@$(call expect-failure,eco2_spares,$(PYTHON) scripts/spares.py --def $(ECO2_LAYOUT)/final.def --lef $(CHECK_LEFS) \
	  --used $(ECO2_CHECKS)/bad/eco2_spares.txt,1 unlisted)
	@$(PYTHON) tests/cases/trunk_neighbour.py --def $(ECO2_LAYOUT)/final.def --out $(ECO2_CHECKS)/bad/eco2_trunk.def
	@$(call expect-failure,eco2_trunk_spacing,$(PYTHON) eco/neighbours.py --base $(ECO2_LAYOUT)/final.def \
	  --changed $(ECO2_CHECKS)/bad/eco2_trunk.def --rule-spacing,inside the spacing of)

# Show that each run of the change fails on a copy of the patched RTL with one fault put in
# Each case names its sed script in tests/cases/read_clear, the file it changes, the run and its failure,
# with a dot for each space or comma. Two of the ten scripts there give one case to each run; the other
# eight were run only while the bench was written, and are not yet cases here.
ECO2_FAULT_CASES := bit_not_reset:rtl/host_regs.v:read_clear_mode:CONTROL.after.the.chip.reset \
  clear_always:rtl/host_regs.v:read_clear_sum:reads.sum.to.[0-9]*..the.bench.counted \
  bit_not_reset:rtl/host_regs.v:read_clear_race:read_clear_race..CONTROL.after.rst_n \
  clear_always:rtl/host_regs.v:counter_top:counter_top..SCHED_MISS.0..at.the.top
.PHONY: eco2-fault-fail
eco2-fault-fail: $(ECO2_DESIGN)
	@if [ -z "$(ECO2_FAULT_CASES)" ]; then echo "eco2-fault-fail: no fault cases"; exit 1; fi
	@mkdir -p $(ECO2_CHECKS)/bad
	@$(foreach case,$(ECO2_FAULT_CASES),$(call expect-failure,fault_$(word 1,$(subst :, ,$(case)))_$(word 3,$(subst :, ,$(case))),$(PYTHON) eco/fault_case.py \
	  --design $(ECO2_DESIGN) --config $(ECO2_CONFIG) --source $(ECO2_SRC) --file $(word 2,$(subst :, ,$(case))) \
	  --sed tests/cases/read_clear/$(word 1,$(subst :, ,$(case))).sed --run $(word 3,$(subst :, ,$(case))) \
	  --out $(ECO2_DIR)/faults/$(word 1,$(subst :, ,$(case)))_$(word 3,$(subst :, ,$(case))),$(word 4,$(subst :, ,$(case))));)

# Hand-off views of the change's database, as the release's are made
.PHONY: eco2-handoff
eco2-handoff:
	$(MAKE) --no-print-directory handoff HANDOFF_LAYOUT=$(ECO2_LAYOUT) HANDOFF_DIR=build/handoff-eco2 \
	  HANDOFF_WORK=$(ECO2_DIR)/handoff-work SIGNOFF_OUT=$(ECO2_SIGNOFF_OUT) RUN=$(RUN)

# Picture of the change's region with its spares and nets highlighted

$(ECO2_PICTURE): $(ECO2_FINAL) eco/picture_eco.tcl
	PICTURE_DEF=$(ECO2_LAYOUT)/final.def PICTURE_PNG=$(ECO2_LAYOUT)/reports/eco2_nets_large.png \
	  PICTURE_NETS=$(ECO2_LAYOUT)/reports/eco2_nets.txt PICTURE_CELLS=$(ECO2_LAYOUT)/reports/eco2_spares.txt \
	  PICTURE_AREA="$(ECO2_PICTURE_AREA)" QT_QPA_PLATFORM=offscreen $(VIEWER) $(VIEWER_ARGS) eco/picture_eco.tcl
	$(IMAGE_CONVERT) $(ECO2_LAYOUT)/reports/eco2_nets_large.png -resize 600x600 $@
