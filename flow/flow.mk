# Layout stages through placement

LAYOUT_BUILD ?= build/layout
LAYOUT_NETLIST ?= build/syn/lippe_irt.v
LAYOUT_SDC ?= constraints/func.sdc
KIT_PLATFORM ?= $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_SRAM ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
VIEWER_ARGS ?= -no_init -threads 1 -exit
export LAYOUT_BUILD LAYOUT_NETLIST LAYOUT_SDC KIT_PLATFORM KIT_SRAM

LAYOUT_COMMON := flow/lib.tcl flow/settings.tcl

# Stages in order, each with its script and the file it starts from
LAYOUT_STAGES := 1_floorplan 2_scan_swap 3_macros 4_grid 5_global_place 6_scan_stitch 7_spares 8_placed
layout_script_1_floorplan := flow/floorplan.tcl flow/pad_ring.tcl
layout_script_2_scan_swap := flow/scan_swap.tcl
layout_script_3_macros := flow/macros.tcl
layout_script_4_grid := flow/power_grid.tcl
layout_script_5_global_place := flow/global_place.tcl
layout_script_6_scan_stitch := flow/scan_stitch.tcl
layout_script_7_spares := flow/spares.tcl
layout_script_8_placed := flow/detail_place.tcl
layout_from_1_floorplan := $(LAYOUT_NETLIST)
layout_from_2_scan_swap := $(LAYOUT_BUILD)/1_floorplan.def
layout_from_3_macros := $(LAYOUT_BUILD)/2_scan_swap.def
layout_from_4_grid := $(LAYOUT_BUILD)/3_macros.def
layout_from_5_global_place := $(LAYOUT_BUILD)/4_grid.def
layout_from_6_scan_stitch := $(LAYOUT_BUILD)/5_global_place.def
layout_from_7_spares := $(LAYOUT_BUILD)/6_scan_stitch.def
layout_from_8_placed := $(LAYOUT_BUILD)/7_spares.def

# Hand the placed design to equivalence checking, early sign-off and CI
PLACED_NETLIST := $(LAYOUT_BUILD)/8_placed.v
PLACED_DEF := $(LAYOUT_BUILD)/8_placed.def
CI_LAYOUT_STEPS := layout layout-check-fails

.PHONY: floorplan place layout layout-check layout-check-fails layout-clean FORCE

floorplan: $(LAYOUT_BUILD)/4_grid.odb
place: $(LAYOUT_BUILD)/5_global_place.odb
layout: $(LAYOUT_BUILD)/reports/placed_timing.txt $(LAYOUT_BUILD)/lippe_irt_placed_small.png layout-check

# Stamp each stage's inputs by content: the stamp's date moves only when the sum does
$(LAYOUT_BUILD)/%.sum: FORCE
	@mkdir -p $(@D)
	@cat $(layout_from_$*) $(layout_script_$*) $(LAYOUT_COMMON) $(LAYOUT_SDC) $(SDC_FILES) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "layout: $* inputs changed"; fi

$(foreach stage,$(LAYOUT_STAGES),$(eval $(LAYOUT_BUILD)/$(stage).sum: $(layout_from_$(stage)) $(LAYOUT_SDC)))
$(foreach stage,$(LAYOUT_STAGES),$(eval $(LAYOUT_BUILD)/$(stage).def: $(LAYOUT_BUILD)/$(stage).odb))
$(PLACED_NETLIST): $(LAYOUT_BUILD)/8_placed.odb

# Run a stage, which writes its database and DEF
$(LAYOUT_BUILD)/%.odb: $(LAYOUT_BUILD)/%.sum
	@mkdir -p $(LAYOUT_BUILD)/logs
	$(PNR) $(PNR_ARGS) -log $(LAYOUT_BUILD)/logs/$*.log $(firstword $(layout_script_$*))

# Report placed timing and area
$(LAYOUT_BUILD)/reports/placed_timing.txt: $(LAYOUT_BUILD)/8_placed.odb flow/report_place.tcl $(LAYOUT_COMMON) $(LAYOUT_SDC)
	$(PNR) $(PNR_ARGS) -log $(LAYOUT_BUILD)/logs/report_place.log flow/report_place.tcl

# Draw the placed layout, and a small copy for the README
# Cells vanish from a drawing under about 3 um a pixel, so the drawing is made large and scaled down.
IMAGE_CONVERT ?= convert
$(LAYOUT_BUILD)/lippe_irt_placed.png: $(LAYOUT_BUILD)/8_placed.def flow/picture.tcl flow/settings.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen $(VIEWER) $(VIEWER_ARGS) flow/picture.tcl

$(LAYOUT_BUILD)/lippe_irt_placed_small.png: $(LAYOUT_BUILD)/lippe_irt_placed.png
	$(IMAGE_CONVERT) $< -resize 480x480 -colors 32 $@

# Hold the placed design to the floorplan and scan targets
layout-check: $(LAYOUT_BUILD)/8_placed.def
	$(PYTHON) scripts/check_floorplan.py --def $< --settings flow/settings.tcl

# Show that the check fails on a macro turned by 90 degrees, and on a die drawn 30.24 um wider than the outline
layout-check-fails: $(LAYOUT_BUILD)/8_placed.def
	sed '0,/u_fbank0.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( \([0-9]*\) \([0-9]*\) ) N ;/s//u_fbank0.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( \1 \2 ) E ;/' \
	  $< > $(LAYOUT_BUILD)/rotated_macro.def
	! $(PYTHON) scripts/check_floorplan.py --def $(LAYOUT_BUILD)/rotated_macro.def --settings flow/settings.tcl
	awk '$$1 == "DIEAREA" { $$7 += 30240 } { print }' $< > $(LAYOUT_BUILD)/wide_die.def
	! cmp -s $< $(LAYOUT_BUILD)/wide_die.def
	! $(PYTHON) scripts/check_floorplan.py --def $(LAYOUT_BUILD)/wide_die.def --settings flow/settings.tcl \
	  > $(LAYOUT_BUILD)/wide_die.log
	grep 'FAIL  die ' $(LAYOUT_BUILD)/wide_die.log

layout-clean:
	rm -rf $(LAYOUT_BUILD)
