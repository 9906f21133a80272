# Layout stages from the clock tree to the GDS

BACKEND_COMMON := flow/corners.tcl

# Stages in order, each with its script and the file it starts from
BACKEND_STAGES := 9_cts 10_decap 10_shift 11_global_route 12_reference 13_route 14_fill
layout_script_9_cts := flow/cts.tcl $(BACKEND_COMMON)
layout_script_10_decap := flow/decap.tcl $(BACKEND_COMMON)
layout_script_10_shift := flow/shift_repair.tcl $(BACKEND_COMMON)
layout_script_11_global_route := flow/global_route.tcl $(BACKEND_COMMON)
layout_script_12_reference := flow/reference_hold.tcl $(BACKEND_COMMON)
layout_script_13_route := flow/detail_route.tcl $(BACKEND_COMMON)
layout_script_14_fill := flow/fill.tcl $(BACKEND_COMMON)
layout_from_9_cts := $(LAYOUT_BUILD)/8_placed.def
layout_from_10_decap := $(LAYOUT_BUILD)/9_cts.def
layout_from_10_shift := $(LAYOUT_BUILD)/10_decap.def
layout_from_11_global_route := $(LAYOUT_BUILD)/10_shift.def
layout_from_12_reference := $(LAYOUT_BUILD)/11_global_route.def
layout_from_13_route := $(LAYOUT_BUILD)/12_reference.def
layout_from_14_fill := $(LAYOUT_BUILD)/13_route.def

$(foreach stage,$(BACKEND_STAGES),$(eval $(LAYOUT_BUILD)/$(stage).sum: $(layout_from_$(stage)) $(LAYOUT_SDC)))
$(foreach stage,$(BACKEND_STAGES),$(eval $(LAYOUT_BUILD)/$(stage).def: $(LAYOUT_BUILD)/$(stage).odb))

# GDS tools and kit scripts
GDS_PYTHON ?= $(PYTHON_EXE)
KLAYOUT ?= klayout
KIT_KLAYOUT ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
GDS_FILES := $(KIT_PLATFORM)/gds/sg13g2_stdcell.gds $(KIT_PLATFORM)/gds/sg13g2_io.gds \
  $(KIT_PLATFORM)/gds/bondpad_70x70.gds \
  $(foreach sram,1024x64 512x64 256x32,$(KIT_SRAM)/gds/RM_IHPSG13_1P_$(sram)_c2_bm_bist.gds)
LEF_FILES := $(KIT_PLATFORM)/lef/sg13g2_tech.lef $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(KIT_PLATFORM)/lef/sg13g2_io.lef $(KIT_PLATFORM)/lef/bondpad_70x70.lef \
  $(foreach sram,1024x64 512x64 256x32,$(KIT_SRAM)/lef/RM_IHPSG13_1P_$(sram)_c2_bm_bist.lef)

# Final database, DEF and netlist
FINAL_DB := $(LAYOUT_BUILD)/final.odb
FINAL_DEF := $(LAYOUT_BUILD)/final.def
FINAL_NETLIST := $(LAYOUT_BUILD)/final.v
FINAL_GDS := $(LAYOUT_BUILD)/final.gds

# Timing reports and views
REPORT_MODES := func shift bist
REPORT_CORNERS := slow fast
ROUTE_REPORTS := $(foreach mode,$(REPORT_MODES),$(foreach corner,$(REPORT_CORNERS),$(LAYOUT_BUILD)/reports/route_timing_$(mode)_$(corner).txt))
VIEW_DIR := $(LAYOUT_BUILD)/views
VIEWS := $(VIEW_DIR)/lippe_irt.lef $(VIEW_DIR)/lippe_irt.v \
  $(foreach corner,$(REPORT_CORNERS),$(VIEW_DIR)/lippe_irt_$(corner).lib $(VIEW_DIR)/lippe_irt_$(corner).spef)
FINAL_PICTURE := $(LAYOUT_BUILD)/reports/lippe_irt_final_small.png

SIGNOFF_INPUTS := $(FINAL_DEF) $(FINAL_GDS) $(FINAL_NETLIST) $(VIEWS) $(ROUTE_REPORTS) $(FINAL_PICTURE)

.PHONY: cts route gds views backend backend-reports

cts: $(LAYOUT_BUILD)/9_cts.odb
route: $(LAYOUT_BUILD)/13_route.odb
gds: $(FINAL_GDS)
views: $(VIEWS)
backend-reports: $(ROUTE_REPORTS) $(FINAL_PICTURE)
backend: $(SIGNOFF_INPUTS)

# Write the final database, DEF and netlist from the filled stage
$(FINAL_DB) $(FINAL_DEF) $(FINAL_NETLIST) &: $(LAYOUT_BUILD)/14_fill.odb flow/finish.tcl $(BACKEND_COMMON) $(LAYOUT_COMMON)
	@mkdir -p $(LAYOUT_BUILD)/logs
	$(PNR) $(PNR_ARGS) -log $(LAYOUT_BUILD)/logs/final.log flow/finish.tcl

# Draw the kit's seal ring at the die's size
$(LAYOUT_BUILD)/gds/sealring.gds: $(FINAL_DEF)
	@mkdir -p $(@D)
	size=$$(awk '/^UNITS DISTANCE MICRONS/ {unit = $$4} /^DIEAREA/ {print "-rd width=" $$7 / unit " -rd height=" $$8 / unit; exit}' $<); \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) $(KLAYOUT) -n sg13g2 -zz \
	  -r $(KIT_KLAYOUT)/tech/scripts/sealring.py $$size -rd output=$(abspath $@) > $(LAYOUT_BUILD)/logs/sealring.log 2>&1 \
	  || { tail -20 $(LAYOUT_BUILD)/logs/sealring.log; exit 1; }
	@test -s $@

# Stream the DEF with the cells' layouts and the seal ring
$(LAYOUT_BUILD)/gds/merged.gds: $(FINAL_DEF) $(LAYOUT_BUILD)/gds/sealring.gds flow/merge_gds.py
	$(GDS_PYTHON) flow/merge_gds.py --def $(FINAL_DEF) --tech $(KIT_PLATFORM)/sg13g2.lyt \
	  --map $(KIT_PLATFORM)/sg13g2.map --lef $(LEF_FILES) --gds $(GDS_FILES) \
	  --seal $(LAYOUT_BUILD)/gds/sealring.gds --top $(TOP) --out $@

# Fill every layer to its density rules
$(FINAL_GDS): $(LAYOUT_BUILD)/gds/merged.gds flow/fill_gds.py
	$(GDS_PYTHON) flow/fill_gds.py --gds $< --top $(TOP) --out $@ --threads 8 \
	  > $(LAYOUT_BUILD)/logs/fill_gds.log 2>&1 || { tail -20 $(LAYOUT_BUILD)/logs/fill_gds.log; exit 1; }
	@grep 'density' $(LAYOUT_BUILD)/logs/fill_gds.log

# Time the routed design, one mode and corner per session
$(LAYOUT_BUILD)/reports/route_timing_%.txt: $(FINAL_DB) flow/report_route.tcl $(BACKEND_COMMON) $(LAYOUT_COMMON) $(SDC_FILES)
	REPORT_MODE=$(word 1,$(subst _, ,$*)) REPORT_CORNER=$(word 2,$(subst _, ,$*)) \
	  $(PNR) $(PNR_ARGS) -log $(LAYOUT_BUILD)/logs/report_route_$*.log flow/report_route.tcl

# Write the views, one corner per session
$(VIEW_DIR)/lippe_irt.lef $(VIEW_DIR)/lippe_irt.v $(VIEW_DIR)/lippe_irt_slow.lib $(VIEW_DIR)/lippe_irt_slow.spef &: \
  $(FINAL_DB) flow/views.tcl $(BACKEND_COMMON) $(LAYOUT_COMMON) $(SDC_FILES)
	VIEW_CORNER=slow $(PNR) $(PNR_ARGS) -log $(LAYOUT_BUILD)/logs/views_slow.log flow/views.tcl

$(VIEW_DIR)/lippe_irt_fast.lib $(VIEW_DIR)/lippe_irt_fast.spef &: $(FINAL_DB) flow/views.tcl $(BACKEND_COMMON) $(LAYOUT_COMMON) $(SDC_FILES)
	VIEW_CORNER=fast $(PNR) $(PNR_ARGS) -log $(LAYOUT_BUILD)/logs/views_fast.log flow/views.tcl

# Draw the final layout, and a small copy for the reports
$(LAYOUT_BUILD)/reports/lippe_irt_final.png: $(FINAL_DEF) flow/picture.tcl flow/settings.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen $(VIEWER) $(VIEWER_ARGS) flow/picture.tcl

$(FINAL_PICTURE): $(LAYOUT_BUILD)/reports/lippe_irt_final.png
	$(IMAGE_CONVERT) $< -resize 480x480 -colors 32 $@
