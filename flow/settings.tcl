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
# exactly on the core edge. The specification's floorplan section derives it and gives the outlines
# that were tried below it: with release 1.0's width of 2,268.00 um every core height from 1,814.40 um
# (a die of 7,604,629 um2, 85% of release 1.0's) to 2,177.28 um left global routing over the adjusted
# capacity, so release 2.0 keeps release 1.0's square core.
set core_step 30.24
# The floorplan stops on a die above this area (the specification's ceiling)
set die_area_max 8962600

# Outline: core 2,268.00 um square (75 x 30.24 um), die 2,993.76 um square (8,962,599 um2)
set core_width_fixed 2268.00
set core_height_fixed 2268.00
# The synthesized cells and the SRAMs may fill at most this share of the core when it is drawn
set core_utilization_max 0.53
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
# Logic strips between the core edge and the macros hold each port's lanes beside its pads.
# Because the SRAMs block Metal2 to Metal4, the strips and the centre channel between the two
# macro columns carry all vertical wiring past the banks. Global routing overflowed in the east
# strip (270 tracks) with strips of 120 um, and in the centre channel between the schedule
# SRAMs (737 tracks, strips clear) with strips of 200 um. At 160 um the overflow is about 20
# tracks and the centre channel is about 350 um wide.
# The north and south banks stand 60 um off the core's top and bottom edges. Flush with the
# edge, they left the pads above and below them no room for their first cells: the input buffer
# of spi_mosi landed 400 um away under u_fbank0, and the MOSI setup, with 2.5 ns inside the chip,
# missed by 0.66 ns at placement.
set macro_strip 160
set macro_edge_channel 60
set macro_channel_north 150
set macro_channel_south 150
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
# The capacity cuts follow the kit's crowding: Metal2 carries the cells' pin access.
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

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
# Groups are added where logic lies over 180 um from the grid. Both keep room in hand for
# legalization against the specification's 200 um: at 250 um the farthest instance was 187 um away.
set spare_pitch 230
set spare_reach 180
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

# Placement
# Cells within four gates of an input pad, up to eight registers, are moved beside the pad.
set capture_depth 4
set capture_registers 8
# At a target density of 0.6 the densest spot of the centre band needed 110% of what detailed
# routing can fill at global routing. At 0.5 it needs 101%, for 7% more wire and the same slack.
# Scan, repair and spares take the starting 53% to about 59% here; the limit leaves the
# clock tree, hold buffers and decap room before routing. The release 2.1 netlist, 2.6% larger,
# overflowed by 11 to 16 tracks at 0.50; 0.48 is the lowest target that the placer takes here.
set place_density 0.48
# Around each inner macro corner, three squares of this side outside the macro are held to this
# cell density, in percent. A side of 75 um closes the 150 um north and south channels at their ends.
# At 100 um the cells pushed out of the corners filled the crossing of the north channels with the
# centre channel, which then overflowed by 116 tracks. Release 2.1 left 1 to 4 tracks over beside
# the corners at 75 um and 30%, and 0 to 1 at 85 um and 20% (runs/gr-05.rst).
set corner_zone 85
set corner_density 20
# The inner end of each north channel, this far into the channel, is held to this cell density, in
# percent. Every bus of a north frame bank leaves its channel through the ends, and the inner end
# also takes the north lanes' wires to the centre. With the corner squares alone, release 2.3's
# netlist crowded one inner end or the other and overflowed by 115 to 570 tracks (runs/gr-07.rst).
set mouth_zone 200
set mouth_density 30
# Sites of padding on each side of the cells of the modules below, during global placement. Their buses
# reach every port, and packed at the target density the timer and host registers took the mouth of the
# north-west channel 1,300 tracks over the adjusted capacity at global routing (runs/gr-06.rst). Three
# sites rather than two, with the channel ends held, kept them in the east strip (runs/gr-07.rst).
set wide_modules {u_core.u_cycle_timer u_core.u_host_regs}
set wide_module_padding 3
set place_utilization_max 0.65

# Picture
set picture_width 1000
