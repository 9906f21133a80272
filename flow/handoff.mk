# Hand-off to chip integration

# The database to hand off, the run that made it, and where the views go
HANDOFF_LAYOUT ?= $(LAYOUT_BUILD)
HANDOFF_DIR ?= build/handoff
HANDOFF_WORK ?= build/handoff-work
RUN ?=

# Parasitics as the sign-off timed the design: its own extraction of this database at each corner
SIGNOFF_OUT ?= build/signoff/lippe_irt
HANDOFF_SPEF_CORNERS := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
HANDOFF_CORNERS := $(foreach corner,$(HANDOFF_SPEF_CORNERS),$(word 1,$(subst :, ,$(corner))))
HANDOFF_MODES := func shift bist

# What the back end has written, copied as it is
HANDOFF_DEF := $(HANDOFF_LAYOUT)/final.def
HANDOFF_COPIES := lippe_irt.gds:final.gds lippe_irt.v:final.v lippe_irt.lef:views/lippe_irt.lef \
  lippe_irt_slow.lib:views/lippe_irt_slow.lib lippe_irt_fast.lib:views/lippe_irt_fast.lib
HANDOFF_SPEF_SOURCES := $(foreach corner,$(HANDOFF_SPEF_CORNERS),$(SIGNOFF_OUT)/parasitics/$(word 2,$(subst :, ,$(corner))).spef)
HANDOFF_INPUTS := $(HANDOFF_DEF) $(foreach copy,$(HANDOFF_COPIES),$(HANDOFF_LAYOUT)/$(word 2,$(subst :, ,$(copy)))) \
  $(SIGNOFF_OUT)/layout/final.def $(HANDOFF_SPEF_SOURCES)

# What the hand-off adds from the final DEF
HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),lippe_irt_$(mode)_$(corner).sdc))
HANDOFF_MADE := lippe_irt_pg.v $(foreach corner,$(HANDOFF_CORNERS),lippe_irt_$(corner).spef) \
  $(HANDOFF_SDC) lippe_irt_pads.csv
HANDOFF_FILES := $(foreach copy,$(HANDOFF_COPIES),$(HANDOFF_DIR)/$(word 1,$(subst :, ,$(copy)))) \
  $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_MADE))
HANDOFF_STAMP := $(HANDOFF_WORK)/inputs.sha
HANDOFF_SCRIPT := flow/handoff_views.tcl $(BACKEND_COMMON) $(LAYOUT_COMMON)

# Sign-off checklist inputs
CHECK_LOGS ?= $(CHECKS_BUILD)/logs

.PHONY: handoff handoff-clean pad-list signoff-checklist checks-log

# Time the delivered views of every mode and corner against the sign-off's own timing of the database, and show
# that the check fails on the slow corner's constraints timed at the fast corner
handoff: $(HANDOFF_DIR)/manifest.txt
	@echo "handoff: $(words $(HANDOFF_FILES)) files in $(HANDOFF_DIR) from $(HANDOFF_DEF), run $(RUN)"
	@$(MAKE) --no-print-directory check-handoff-timing CHECK_HANDOFF=$(HANDOFF_DIR) CHECK_SIGNOFF=$(SIGNOFF_OUT) \
	  CHECKS_BUILD=$(HANDOFF_WORK)
	@$(MAKE) --no-print-directory check-handoff-timing-fail CHECK_HANDOFF=$(HANDOFF_DIR) CHECK_SIGNOFF=$(SIGNOFF_OUT) \
	  CHECKS_BUILD=$(HANDOFF_WORK)

# Stamp the database and views by content; nothing here starts a layout stage
# The inputs are no prerequisites, so that make never rebuilds the database on the way to a hand-off.
$(HANDOFF_STAMP): FORCE
	@test -n "$(RUN)" || { echo "handoff: set RUN to the run that made $(HANDOFF_DEF)"; exit 1; }
	@missing=""; for file in $(HANDOFF_INPUTS); do test -s $$file || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "handoff: missing$$missing"; \
	  echo "handoff: the back end writes the database and views (make backend), and the sign-off run its parasitics; the hand-off only copies them"; exit 1; fi
	@cmp -s $(HANDOFF_DEF) $(SIGNOFF_OUT)/layout/final.def || \
	  { echo "handoff: $(SIGNOFF_OUT) timed another database than $(HANDOFF_DEF)"; exit 1; }
	$(call content-stamp,$(HANDOFF_INPUTS),$(HANDOFF_LAYOUT))

# Copy the GDS, netlist, LEF and Liberty
define handoff-copy
$(HANDOFF_DIR)/$(1): $(HANDOFF_STAMP)
	@mkdir -p $$(@D)
	cp $(HANDOFF_LAYOUT)/$(2) $$@
endef
$(foreach copy,$(HANDOFF_COPIES),$(eval $(call handoff-copy,$(word 1,$(subst :, ,$(copy))),$(word 2,$(subst :, ,$(copy))))))

# Run one step of flow/handoff_views.tcl: $(1) the step, $(2) its settings, $(3) the log name
define handoff-session
@mkdir -p $(HANDOFF_WORK)/logs
HANDOFF_STEP=$(1) $(2) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_DEF=$(HANDOFF_DEF) \
  LAYOUT_BUILD=$(HANDOFF_WORK) $(PNR) $(PNR_ARGS) -log $(HANDOFF_WORK)/logs/$(3).log flow/handoff_views.tcl > /dev/null \
  || { tail -20 $(HANDOFF_WORK)/logs/$(3).log; exit 1; }
@test -s $@
endef

# Netlist with supply pins
$(HANDOFF_DIR)/lippe_irt_pg.v: $(HANDOFF_STAMP) $(HANDOFF_SCRIPT)
	$(call handoff-session,netlist,,netlist)

# Routed wires at each corner, the sign-off's own extraction of the same database
define handoff-spef
$(HANDOFF_DIR)/lippe_irt_$(1).spef: $(HANDOFF_STAMP)
	@mkdir -p $$(@D)
	cp $(SIGNOFF_OUT)/parasitics/$(2).spef $$@
endef
$(foreach corner,$(HANDOFF_SPEF_CORNERS),$(eval $(call handoff-spef,$(word 1,$(subst :, ,$(corner))),$(word 2,$(subst :, ,$(corner))))))

# Constraints of each mode at each corner, each written with that corner alone from its delivered SPEF
# The forwarded references' source latency in them is that corner's, so no file serves another corner.
define handoff-sdc
$(HANDOFF_DIR)/lippe_irt_$(1)_$(2).sdc: $(HANDOFF_STAMP) $(HANDOFF_DIR)/lippe_irt_$(2).spef $(HANDOFF_SCRIPT) $(SDC_FILES)
	$$(call handoff-session,sdc,HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_SPEF=$(HANDOFF_DIR)/lippe_irt_$(2).spef,sdc_$(1)_$(2))
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff-sdc,$(mode),$(corner)))))

# Pad list
$(HANDOFF_DIR)/lippe_irt_pads.csv: $(HANDOFF_STAMP) scripts/pad_list.py scripts/layout_data.py
	$(PYTHON) scripts/pad_list.py --def $(HANDOFF_DEF) --lef $(LEF_FILES) --run $(RUN) --csv $@

# Write the manifest: each file's sum, the commit and the run
$(HANDOFF_DIR)/manifest.txt: $(HANDOFF_FILES) FORCE
	@{ echo "# Lippe-IRT hand-off"; echo "# run $(RUN)"; \
	  echo "# commit $$(git rev-parse HEAD)$$(test -z "$$(git status --porcelain)" || echo ', with local changes')"; \
	  echo "# database $(abspath $(HANDOFF_DEF)) $$(sha256sum $(HANDOFF_DEF) | cut -c1-64)"; \
	  echo "# parasitics from the sign-off output $(abspath $(SIGNOFF_OUT)), which timed the same database"; \
	  echo "# constraints by mode and corner, each to be read only with the SPEF and Liberty of its own corner"; \
	  cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF_FILES)); } > $@.new
	@mv $@.new $@
	@echo "handoff: wrote $@"

handoff-clean:
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)

# Pad list document from the final DEF
pad-list:
	@test -n "$(RUN)" || { echo "pad-list: set RUN to the run that made $(HANDOFF_DEF)"; exit 1; }
	$(PYTHON) scripts/pad_list.py --def $(HANDOFF_DEF) --lef $(LEF_FILES) --run $(RUN) --rst doc/pad_list.rst

# Run the project's checks, keeping each one's output for the checklist
checks-log:
	@mkdir -p $(CHECK_LOGS)
	@for check in $(CHECKS); do name=$$(echo $$check | sed 's/^check-//; s/-/_/g'); echo "checks-log: $$check"; \
	  $(MAKE) --no-print-directory $$check > $(CHECK_LOGS)/$$name.log 2>&1; echo "exit $$?" >> $(CHECK_LOGS)/$$name.log; \
	  tail -2 $(CHECK_LOGS)/$$name.log | head -1; done

# Sign-off checklist from a sign-off output folder and the checks' logs
signoff-checklist:
	@test -n "$(RUN)" || { echo "signoff-checklist: set RUN to the sign-off run of $(SIGNOFF_OUT)"; exit 1; }
	$(PYTHON) scripts/signoff_checklist.py --signoff $(SIGNOFF_OUT) --checks $(CHECK_LOGS) --run $(RUN) \
	  --limits signoff/lippe_irt.limits.toml --rst doc/signoff.rst --picture doc/ir_drop.png
