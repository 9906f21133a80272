# Metal-only change 1: counters keep the event that meets a host clear

ECO1_DIR := build/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCH := eco/eco1.patch
ECO1_DESIGN := $(ECO1_DIR)/design.json
ECO1_CONFIG := signoff/$(TOP)_eco1.toml
ECO1_COPIED := $(sort $(wildcard rtl/*.v tb/*.sv tb/*.f)) tb/README.rst design.json

.PHONY: eco1-source eco1-design

eco1-source: $(ECO1_DESIGN)

# Apply the patch to a copy of the frozen RTL and bench
# The design description of the copy names the patched files, from the project's root.
$(ECO1_DIR)/source.sha: FORCE
	$(call content-stamp,$(ECO1_COPIED) $(ECO1_PATCH) eco/eco_design.py,)

$(ECO1_DESIGN): $(ECO1_DIR)/source.sha
	@rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	@tar cf - $(ECO1_COPIED) | tar xf - -C $(ECO1_SRC)
	patch -p1 -s -d $(ECO1_SRC) < $(ECO1_PATCH)
	$(PYTHON) eco/eco_design.py --design $(ECO1_SRC)/design.json --prefix $(ECO1_SRC) --out $@

# Design description and testbench of the patched copy
eco1-design: $(ECO1_DESIGN)
	signoff run $(ECO1_CONFIG) --only lock,design,bench --out build/signoff-eco1-design -j 4

# Synthesis of the patched copy, which the change's sign-off compares the changed netlist with
ECO1_SYN := $(ECO1_DIR)/syn
ECO1_NETLIST := $(ECO1_SYN)/$(TOP).v
ECO1_RTL := $(addprefix $(ECO1_SRC)/,$(RTL_FILES))

$(ECO1_SYN)/inputs.sha: $(ECO1_DESIGN) FORCE
	$(call content-stamp,$(ECO1_RTL) $(SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk,$(shell $(TOOL_VERSIONS)))

$(ECO1_NETLIST): RTL_FILES := $(ECO1_RTL)
$(ECO1_NETLIST): $(ECO1_SYN)/inputs.sha
	@echo "synthesis: $(TOP) from the patched copy"
	@rm -rf $(ECO1_SYN)/stages $(ECO1_SYN)/hints
	@$(call run-synthesis,$(ECO1_SYN),$@)
	@grep '^cells\|^registers\|^worst slack' $(ECO1_SYN)/results.txt

# The change on the routed release database
# The stage writes the changed database, DEF and netlist; the back end's rules then draw the GDS,
# the views, the timing reports and the picture from them in the change's own folder.
ECO1_LAYOUT := $(ECO1_DIR)/layout
ECO1_REROUTE_BOUND := 140
ECO1_FINAL := $(ECO1_LAYOUT)/final.odb $(ECO1_LAYOUT)/final.def $(ECO1_LAYOUT)/final.v
ECO1_INPUTS := $(FINAL_DB) eco/eco1.tcl $(PNR_TRIAL_HOOK) $(BACKEND_COMMON) $(LAYOUT_COMMON) $(SDC_FILES)

# The back end's own rules draw the change's views in a make of its own, in which these rules stand aside
ifneq ($(LAYOUT_BUILD),$(ECO1_LAYOUT))
$(ECO1_LAYOUT)/inputs.sha: $(FINAL_DB) FORCE
	$(call content-stamp,$(ECO1_INPUTS),$(ECO1_REROUTE_BOUND))

$(ECO1_FINAL) &: $(ECO1_LAYOUT)/inputs.sha
	@rm -rf $(ECO1_LAYOUT)/final.* $(ECO1_LAYOUT)/gds $(ECO1_LAYOUT)/views $(ECO1_LAYOUT)/reports
	@mkdir -p $(ECO1_LAYOUT)/logs $(ECO1_LAYOUT)/reports
	LAYOUT_BUILD=$(ECO1_LAYOUT) ECO_START=$(FINAL_DB) ECO_REROUTE_BOUND=$(ECO1_REROUTE_BOUND) LAYOUT_TRIAL_HOOK=$(PNR_TRIAL_HOOK) \
	  $(PNR) $(PNR_ARGS) -log $(ECO1_LAYOUT)/logs/eco1.log eco/eco1.tcl
	@cat $(ECO1_LAYOUT)/reports/eco1_sites.txt

ECO1_BACKEND := $(ECO1_LAYOUT)/gds/merged.gds \
  $(subst $(LAYOUT_BUILD)/,$(ECO1_LAYOUT)/,$(filter-out $(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_GDS),$(SIGNOFF_INPUTS)))

.PHONY: eco1 eco1-layout
eco1-layout: $(ECO1_LAYOUT)/final.gds
	$(MAKE) --no-print-directory LAYOUT_BUILD=$(ECO1_LAYOUT) $(addprefix -o ,$(ECO1_FINAL)) $(ECO1_BACKEND)

$(ECO1_LAYOUT)/gds/merged.gds: $(ECO1_FINAL)
	$(MAKE) --no-print-directory LAYOUT_BUILD=$(ECO1_LAYOUT) $(addprefix -o ,$(ECO1_FINAL)) $@

# Fill only around the change: the release's fill stays wherever the change does not reach it
$(ECO1_LAYOUT)/final.gds: $(ECO1_LAYOUT)/gds/merged.gds $(FINAL_GDS) eco/fill_eco.py
	$(GDS_PYTHON) eco/fill_eco.py --base $(FINAL_GDS) --base-drawn $(LAYOUT_BUILD)/gds/merged.gds \
	  --drawn $< --top $(TOP) --out $@ > $(ECO1_LAYOUT)/logs/fill_eco.log 2>&1 \
	  || { tail -20 $(ECO1_LAYOUT)/logs/fill_eco.log; exit 1; }
	@grep 'removed' $(ECO1_LAYOUT)/logs/fill_eco.log | tail -1

eco1: eco1-layout $(ECO1_NETLIST)
endif

# The project's own checks on the change's views
# Scan chains are those of the release database, which the change keeps, and the reset check reads the patched RTL.
ECO1_SIGNOFF_OUT := build/signoff/$(TOP)_eco1
ECO1_CHECK_VARS = LAYOUT_BUILD=$(ECO1_LAYOUT) CHECKS_BUILD=$(ECO1_DIR)/checks \
  CHECK_CHAINS=$(LAYOUT_BUILD)/reports/scan_chains.txt CHECK_CURRENTS=$(ECO1_SIGNOFF_OUT)/ir \
  CHECK_RTL="$(ECO1_RTL)" CHECK_SPARES_ARGS="--used $(ECO1_LAYOUT)/reports/eco1_spares.txt" \
  CHECKS="$(CHECKS) eco1-check-trunk-spacing" ECO1_START_DEF=$(FINAL_DEF)
ECO1_START_DEF ?= $(FINAL_DEF)

.PHONY: eco1-checks eco1-checks-log eco1-checks-fail signoff-eco1
SIGNOFF_CHANGES += signoff-eco1

eco1-checks:
	$(MAKE) --no-print-directory $(ECO1_CHECK_VARS) checks

eco1-checks-log:
	$(MAKE) --no-print-directory $(ECO1_CHECK_VARS) CHECK_LOGS=$(ECO1_DIR)/checks/logs checks-log

# Whole sign-off of the change, then its own checks with their logs
signoff-eco1: eco1
	signoff run $(ECO1_CONFIG) -j 8; status=$$?; \
	$(MAKE) --no-print-directory eco1-checks-log; \
	if grep -L '^exit 0$$' $(ECO1_DIR)/checks/logs/*.log | grep -q .; then echo "eco1 checks: failed:"; \
	  grep -L '^exit 0$$' $(ECO1_DIR)/checks/logs/*.log; status=1; \
	else echo "eco1 checks: all passed"; fi; \
	$(MAKE) --no-print-directory eco1-checks-fail || status=1; exit $$status

# Changed wires keep the clock trunks' non-default spacing, which sign-off does not judge
.PHONY: eco1-check-trunk-spacing
eco1-check-trunk-spacing:
	$(PYTHON) eco/neighbours.py --base $(ECO1_START_DEF) --changed $(ECO1_LAYOUT)/final.def --rule-spacing

# Show that the spares check fails when a spare that the change wired is left off its list,
# the trunk check when a changed wire runs one track beside a trunk, and the counter race on faulty RTL
eco1-checks-fail:
	@mkdir -p $(CHECKS_BUILD)/bad
	@head -n -1 $(ECO1_LAYOUT)/reports/eco1_spares.txt > $(CHECKS_BUILD)/bad/eco1_spares.txt
	@$(call expect-failure,eco1_spares,$(PYTHON) scripts/spares.py --def $(ECO1_LAYOUT)/final.def --lef $(CHECK_LEFS) \
	  --used $(CHECKS_BUILD)/bad/eco1_spares.txt,1 unlisted)
	@$(PYTHON) tests/cases/trunk_neighbour.py --def $(ECO1_LAYOUT)/final.def --out $(CHECKS_BUILD)/bad/eco1_trunk.def
	@$(call expect-failure,eco1_trunk_spacing,$(PYTHON) eco/neighbours.py --base $(ECO1_LAYOUT)/final.def \
	  --changed $(CHECKS_BUILD)/bad/eco1_trunk.def --rule-spacing,inside the spacing of)
	@$(MAKE) --no-print-directory eco1-race-fail

# Show that the counter race fails on the release's clear and on clears that keep the value, reach a
# neighbouring counter or follow a write to an address beside the counters
ECO1_RACE_CASES := release10:rtl/event_counter.v:a.clear.0.cycles.from.the.count.left.0..expected.1 \
  keep_value:rtl/event_counter.v:cycles.from.the.count.left.[2-9][0-9]*..expected.1 \
  neighbour_clear:rtl/host_regs.v:neither.none.nor.one.a.cycle \
  stamp_clear:rtl/host_regs.v:across.a.write.to.0x00
.PHONY: eco1-race-fail
eco1-race-fail: $(ECO1_DESIGN)
	@mkdir -p $(CHECKS_BUILD)/bad
	@$(foreach case,$(ECO1_RACE_CASES),$(call expect-failure,race_$(word 1,$(subst :, ,$(case))),$(PYTHON) eco/race_case.py \
	  --design $(ECO1_DESIGN) --config $(ECO1_CONFIG) --source $(ECO1_SRC) --file $(word 2,$(subst :, ,$(case))) \
	  --sed tests/cases/race/$(word 1,$(subst :, ,$(case))).sed --out $(ECO1_DIR)/race/$(word 1,$(subst :, ,$(case))),$(word 3,$(subst :, ,$(case))));)

# Hand-off views of the change's database, as the release's are made
.PHONY: eco1-handoff
eco1-handoff:
	$(MAKE) --no-print-directory handoff HANDOFF_LAYOUT=$(ECO1_LAYOUT) HANDOFF_DIR=build/handoff-eco1 \
	  HANDOFF_WORK=$(ECO1_DIR)/handoff-work RUN=$(RUN)

# Picture of the counters' region with the change's spares and nets highlighted
ECO1_PICTURE := $(ECO1_LAYOUT)/reports/eco1_nets.png
ECO1_PICTURE_AREA := 1800 1050 2700 1950

$(ECO1_PICTURE): $(ECO1_FINAL) eco/picture_eco1.tcl
	PICTURE_DEF=$(ECO1_LAYOUT)/final.def PICTURE_PNG=$(ECO1_LAYOUT)/reports/eco1_nets_large.png \
	  PICTURE_NETS=$(ECO1_LAYOUT)/reports/eco1_nets.txt PICTURE_CELLS=$(ECO1_LAYOUT)/reports/eco1_spares.txt \
	  PICTURE_AREA="$(ECO1_PICTURE_AREA)" QT_QPA_PLATFORM=offscreen $(VIEWER) $(VIEWER_ARGS) eco/picture_eco1.tcl
	$(IMAGE_CONVERT) $(ECO1_LAYOUT)/reports/eco1_nets_large.png -resize 600x600 $@
