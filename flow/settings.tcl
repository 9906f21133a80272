# Layout settings

# Kit
set kit_platform $::env(KIT_PLATFORM)
set kit_sram $::env(KIT_SRAM)
set tech_lef $kit_platform/lef/sg13g2_tech.lef
set cell_lefs [list \
  $kit_platform/lef/sg13g2_stdcell.lef \
  $kit_platform/lef/sg13g2_io.lef \
  $kit_platform/lef/bondpad_70x70.lef]
set sram_masters {
  RM_IHPSG13_1P_1024x64_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
}
set slow_libs [list \
  $kit_platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit_platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
foreach master $sram_masters {
  lappend cell_lefs $kit_sram/lef/$master.lef
  lappend slow_libs $kit_sram/lib/${master}_slow_1p08V_125C.lib
}
set rc_script $kit_platform/setRC.tcl
set dont_use_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Timing
# Placement is judged as sign-off judges it: 5% OCV on cells and nets, 0.3 ns setup uncertainty.
set derate_early 0.95
set derate_late 1.05
set setup_uncertainty 0.3

# Floorplan
# The outline is given as a core width and height, each a multiple of 30.24 um, the least common
# multiple of the site width (0.48 um) and the row height (3.78 um), so that rows and sites end
# exactly on the core edge. The specification's section "Die and core size" derives it.
set core_step 30.24
# The floorplan stops on a die above this area (the release's ceiling)
set die_area_max 7618000

# Outline: core 2,026.08 um square (67 x 30.24 um), die 2,751.84 um square (7,572,623 um2)
set core_width_fixed 2026.08
set core_height_fixed 2026.08
# The synthesized cells and the SRAMs may fill at most this share of the core when it is drawn
set core_utilization_max 0.66
set site CoreSite

# Pad ring depth from the die edge: seal ring 70 um, bond pad 70 um, pad cell 180 um, then
# 42.88 um for the core ring (4.5 + 10 + 2 + 10 um) and the pad straps to it. The total,
# 362.88 um, is a multiple of 30.24 um, so the core origin lies on the site and row grid.
set seal_ring_offset 70
set bond_pad_size 70
set pad_depth 180
set pad_width 80
set ring_channel 42.88

# Tracks, in step with the cell grid
set track_pitch_x 0.48
set track_pitch_y 0.42

# Pads
set pad_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
set pad_corner sg13g2_Corner
set bond_pad bondpad_70x70

# Pad order, west and east from south to north, north and south from west to east.
# Each port keeps its receive pins below its reference clock and its transmit pins above it.
# Each core rail has one pad near a side's end and one near its middle.
set pads_west {
  u_pad_vss_west1
  u_pad_p1_rx_er u_pad_p1_crs_dv u_pad_p1_rxd_1 u_pad_p1_rxd_0
  u_pad_p1_ref_clk
  u_pad_p1_txd_0 u_pad_p1_txd_1 u_pad_p1_tx_en
  u_pad_vdd_west1 u_pad_iovdd_west u_pad_iovss_west u_pad_vss_west0
  u_pad_p0_rx_er u_pad_p0_crs_dv u_pad_p0_rxd_1 u_pad_p0_rxd_0
  u_pad_p0_ref_clk
  u_pad_p0_txd_0 u_pad_p0_txd_1 u_pad_p0_tx_en
  u_pad_vdd_west0
}
set pads_east {
  u_pad_vss_east1
  u_pad_p3_rx_er u_pad_p3_crs_dv u_pad_p3_rxd_1 u_pad_p3_rxd_0
  u_pad_p3_ref_clk
  u_pad_p3_txd_0 u_pad_p3_txd_1 u_pad_p3_tx_en
  u_pad_vdd_east1 u_pad_iovdd_east u_pad_iovss_east u_pad_vss_east0
  u_pad_p2_rx_er u_pad_p2_crs_dv u_pad_p2_rxd_1 u_pad_p2_rxd_0
  u_pad_p2_ref_clk
  u_pad_p2_txd_0 u_pad_p2_txd_1 u_pad_p2_tx_en
  u_pad_vdd_east0
}
set pads_north {
  u_pad_iovdd_north
  u_pad_spi_sck u_pad_spi_cs_n u_pad_spi_mosi u_pad_spi_miso u_pad_irq
  u_pad_vdd_north u_pad_vss_north
  u_pad_sync_cycle u_pad_sync_red u_pad_ts_latch_0 u_pad_ts_latch_1
  u_pad_iovss_north
}
set pads_south {
  u_pad_iovdd_south
  u_pad_scan_in_0 u_pad_scan_in_1 u_pad_scan_in_2 u_pad_scan_in_3
  u_pad_scan_en u_pad_test_mode u_pad_clk
  u_pad_vdd_south u_pad_vss_south
  u_pad_rst_n u_pad_bist_en u_pad_bist_done u_pad_bist_fail
  u_pad_scan_out_0 u_pad_scan_out_1 u_pad_scan_out_2 u_pad_scan_out_3
  u_pad_iovss_south
}

# Macros
# Each SRAM's lower-left corner from the core's lower-left corner (um) and its orientation. The
# places are snapped to the site width and row height. R0 puts the pins on the south edge, MX on
# the north edge. The specification's section "Macro placement" derives the arrangement.
set macro_places {
  u_core.u_fbank0.u_macro {208.32 1655.64 R0}
  u_core.u_fbank2.u_macro {1033.44 1655.64 R0}
  u_core.u_fbank1.u_macro {208.32 34.02 MX}
  u_core.u_fbank3.u_macro {1033.44 34.02 MX}
  u_core.u_sched0.u_macro {140.16 597.24 MX}
  u_core.u_sched1.u_macro {960.00 1239.84 R0}
  u_core.u_desc0.u_macro {140.16 1069.74 R0}
  u_core.u_desc1.u_macro {1469.28 846.72 MX}
}
# Pairs of SRAMs at one height whose channel between them has no rows
set macro_rowless_pairs {}
set macro_edge_channel 34
set macro_min_gap 40
set macro_halo 10
set pin_edge_halo 20

# Power grid
set ring_layers {TopMetal1 TopMetal2}
set ring_width 10.0
set ring_spacing 2.0
set ring_core_offset 4.5
set rail_layer Metal1
set rail_width 0.44
set strap_width 3.0
set strap_pitch 75.6
set strap_offset 13.6
set rail_via_columns 3
# Macro straps on Metal5 take about 11 of every 95 Metal5 tracks over an SRAM, and one pair
# sits 10 um from the pin edge, across the short VDD! pins there.
set macro_strap_layer Metal5
set macro_strap_width 2.0
set macro_strap_spacing 2.0
set macro_strap_pitch 40.0
set macro_strap_edge 10.0

# Routing layers
# The global router takes the macros, the pads and the grid's via stacks and Metal5 straps off each
# layer's tracks itself. The adjustments take off what it cannot see, the cells' pin access, and are
# derived in the specification (section "Global routing capacity"): Metal2 loses one track to each
# pin's via from Metal1 and Metal3 one to each via from Metal2, at 0.31 pins a site in full rows.
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
set route_adjustments {Metal2 0.59 Metal3 0.41 Metal4 0 Metal5 0}

# Scan
set scan_map {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_chains 4
set scan_lockup sg13g2_dllrq_1
set scan_column_width 60
set scan_hop_buffer sg13g2_buf_2
set scan_hop_buffer_length 100
set scan_sync_pattern {*sync_stage1*}

# Spare cells
# Groups on a square grid of at most 230 um pitch put every point of the core within 163 um of one.
# Groups are added where logic or a row lies over 150 um from the grid. The check measures from
# each group's centre after legalization, which lay up to 45 um further than the grid point, against
# the specification's 200 um.
set spare_pitch 230
set spare_reach 150
# A group takes the first cells of this list, as many as 1% of the logic allows.
set spare_group {
  sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_inv_4 sg13g2_dfrbpq_1
  sg13g2_buf_4 sg13g2_mux2_2 sg13g2_a21oi_2 sg13g2_xor2_1
}
set spare_tie sg13g2_tielo

# Trees for scan enable and resets
# A net gets its own tree when 64 or more pins behind it, nine in ten of them reset or scan
# enable pins, hang on placement buffers. The kit's fanout limit is 8.
set tree_buffer sg13g2_buf_4
set tree_inverter sg13g2_inv_2
set tree_fanout 8
set tree_least_loads 64
# The capture registers' reset branches start at the functional reset's mux
set capture_reset_root u_core.u_test_control.u_func_reset.u_cell
set capture_reset_tap sg13g2_buf_8
set capture_reset_buffer sg13g2_buf_4
set capture_reset_spacing 350

# Placement
# Cells within four gates of an input pad, up to eight registers, are moved beside the pad.
set capture_depth 4
set capture_registers 8
# The cells take 48% of the rows at the start, and scan replacement 52% by global placement, so the
# target density is 0.6. Scan, trees, repair and spares take the starting 65.6% of the core to
# 74.3% at detailed placement; the limit leaves the clock tree, hold buffers and decap room.
set place_density 0.60
# Around each inner macro corner, three squares of this side outside the macro are held to this
# cell density, in percent, so that the wires that turn round the corner find tracks there.
set corner_zone 75
set corner_density 30
set place_utilization_max 0.75
# Regions of the core held to a low cell density at global placement, as {left bottom right top}
# from the core's lower-left corner (um). The edge channels behind the bank rows and the gaps
# between the banks keep the pads' first cells. General logic placed there sent its wires to the
# centre through the gap between the banks, and global routing overflowed there by 479 tracks.
set edge_zone_density 10
set edge_zones {
  {208.32 1992.10 1817.92 2026.08}
  {992.80 1655.64 1033.44 1992.10}
  {208.32 0 1817.92 34.02}
  {992.80 34.02 1033.44 370.48}
}

# Picture
set picture_width 1000
