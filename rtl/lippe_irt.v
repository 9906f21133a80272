// Lippe-IRT chip top with pad ring

module lippe_irt (
  output wire       p0_ref_clk,
  output wire [1:0] p0_txd,
  output wire       p0_tx_en,
  input  wire [1:0] p0_rxd,
  input  wire       p0_crs_dv,
  input  wire       p0_rx_er,
  output wire       p1_ref_clk,
  output wire [1:0] p1_txd,
  output wire       p1_tx_en,
  input  wire [1:0] p1_rxd,
  input  wire       p1_crs_dv,
  input  wire       p1_rx_er,
  output wire       p2_ref_clk,
  output wire [1:0] p2_txd,
  output wire       p2_tx_en,
  input  wire [1:0] p2_rxd,
  input  wire       p2_crs_dv,
  input  wire       p2_rx_er,
  output wire       p3_ref_clk,
  output wire [1:0] p3_txd,
  output wire       p3_tx_en,
  input  wire [1:0] p3_rxd,
  input  wire       p3_crs_dv,
  input  wire       p3_rx_er,
  input  wire       spi_sck,
  input  wire       spi_cs_n,
  input  wire       spi_mosi,
  output wire       spi_miso,
  output wire       irq,
  output wire       sync_cycle,
  output wire       sync_red,
  input  wire [1:0] ts_latch,
  input  wire       clk,
  input  wire       rst_n,
  input  wire       test_mode,
  input  wire       scan_en,
  input  wire [3:0] scan_in,
  output wire [3:0] scan_out,
  input  wire       bist_en,
  output wire       bist_done,
  output wire       bist_fail
);

  // Core side of the pads
  wire [1:0] p0_rxd_core;
  wire p0_crs_dv_core;
  wire p0_rx_er_core;
  wire [1:0] p1_rxd_core;
  wire p1_crs_dv_core;
  wire p1_rx_er_core;
  wire [1:0] p2_rxd_core;
  wire p2_crs_dv_core;
  wire p2_rx_er_core;
  wire [1:0] p3_rxd_core;
  wire p3_crs_dv_core;
  wire p3_rx_er_core;
  wire spi_sck_core;
  wire spi_cs_n_core;
  wire spi_mosi_core;
  wire [1:0] ts_latch_core;
  wire clk_core;
  wire rst_n_core;
  wire test_mode_core;
  wire scan_en_core;
  wire [3:0] scan_in_core;
  wire bist_en_core;
  wire [1:0] p0_txd_core;
  wire p0_tx_en_core;
  wire [1:0] p1_txd_core;
  wire p1_tx_en_core;
  wire [1:0] p2_txd_core;
  wire p2_tx_en_core;
  wire [1:0] p3_txd_core;
  wire p3_tx_en_core;
  wire spi_miso_core;
  wire irq_core;
  wire sync_cycle_core;
  wire sync_red_core;
  wire [3:0] scan_out_core;
  wire bist_done_core;
  wire bist_fail_core;
  wire p0_ref_clk_out;
  wire p1_ref_clk_out;
  wire p2_ref_clk_out;
  wire p3_ref_clk_out;

  // Input pads
  sg13g2_IOPadIn u_pad_p0_rxd_0 (.pad(p0_rxd[0]), .p2c(p0_rxd_core[0]));
  sg13g2_IOPadIn u_pad_p0_rxd_1 (.pad(p0_rxd[1]), .p2c(p0_rxd_core[1]));
  sg13g2_IOPadIn u_pad_p0_crs_dv (.pad(p0_crs_dv), .p2c(p0_crs_dv_core));
  sg13g2_IOPadIn u_pad_p0_rx_er (.pad(p0_rx_er), .p2c(p0_rx_er_core));
  sg13g2_IOPadIn u_pad_p1_rxd_0 (.pad(p1_rxd[0]), .p2c(p1_rxd_core[0]));
  sg13g2_IOPadIn u_pad_p1_rxd_1 (.pad(p1_rxd[1]), .p2c(p1_rxd_core[1]));
  sg13g2_IOPadIn u_pad_p1_crs_dv (.pad(p1_crs_dv), .p2c(p1_crs_dv_core));
  sg13g2_IOPadIn u_pad_p1_rx_er (.pad(p1_rx_er), .p2c(p1_rx_er_core));
  sg13g2_IOPadIn u_pad_p2_rxd_0 (.pad(p2_rxd[0]), .p2c(p2_rxd_core[0]));
  sg13g2_IOPadIn u_pad_p2_rxd_1 (.pad(p2_rxd[1]), .p2c(p2_rxd_core[1]));
  sg13g2_IOPadIn u_pad_p2_crs_dv (.pad(p2_crs_dv), .p2c(p2_crs_dv_core));
  sg13g2_IOPadIn u_pad_p2_rx_er (.pad(p2_rx_er), .p2c(p2_rx_er_core));
  sg13g2_IOPadIn u_pad_p3_rxd_0 (.pad(p3_rxd[0]), .p2c(p3_rxd_core[0]));
  sg13g2_IOPadIn u_pad_p3_rxd_1 (.pad(p3_rxd[1]), .p2c(p3_rxd_core[1]));
  sg13g2_IOPadIn u_pad_p3_crs_dv (.pad(p3_crs_dv), .p2c(p3_crs_dv_core));
  sg13g2_IOPadIn u_pad_p3_rx_er (.pad(p3_rx_er), .p2c(p3_rx_er_core));
  sg13g2_IOPadIn u_pad_spi_sck (.pad(spi_sck), .p2c(spi_sck_core));
  sg13g2_IOPadIn u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(spi_cs_n_core));
  sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi), .p2c(spi_mosi_core));
  sg13g2_IOPadIn u_pad_ts_latch_0 (.pad(ts_latch[0]), .p2c(ts_latch_core[0]));
  sg13g2_IOPadIn u_pad_ts_latch_1 (.pad(ts_latch[1]), .p2c(ts_latch_core[1]));
  sg13g2_IOPadIn u_pad_clk (.pad(clk), .p2c(clk_core));
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_n_core));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_core));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(scan_en_core));
  sg13g2_IOPadIn u_pad_scan_in_0 (.pad(scan_in[0]), .p2c(scan_in_core[0]));
  sg13g2_IOPadIn u_pad_scan_in_1 (.pad(scan_in[1]), .p2c(scan_in_core[1]));
  sg13g2_IOPadIn u_pad_scan_in_2 (.pad(scan_in[2]), .p2c(scan_in_core[2]));
  sg13g2_IOPadIn u_pad_scan_in_3 (.pad(scan_in[3]), .p2c(scan_in_core[3]));
  sg13g2_IOPadIn u_pad_bist_en (.pad(bist_en), .p2c(bist_en_core));

  // Output pads
  sg13g2_IOPadOut30mA u_pad_p0_txd_0 (.pad(p0_txd[0]), .c2p(p0_txd_core[0]));
  sg13g2_IOPadOut30mA u_pad_p0_txd_1 (.pad(p0_txd[1]), .c2p(p0_txd_core[1]));
  sg13g2_IOPadOut30mA u_pad_p0_tx_en (.pad(p0_tx_en), .c2p(p0_tx_en_core));
  sg13g2_IOPadOut30mA u_pad_p1_txd_0 (.pad(p1_txd[0]), .c2p(p1_txd_core[0]));
  sg13g2_IOPadOut30mA u_pad_p1_txd_1 (.pad(p1_txd[1]), .c2p(p1_txd_core[1]));
  sg13g2_IOPadOut30mA u_pad_p1_tx_en (.pad(p1_tx_en), .c2p(p1_tx_en_core));
  sg13g2_IOPadOut30mA u_pad_p2_txd_0 (.pad(p2_txd[0]), .c2p(p2_txd_core[0]));
  sg13g2_IOPadOut30mA u_pad_p2_txd_1 (.pad(p2_txd[1]), .c2p(p2_txd_core[1]));
  sg13g2_IOPadOut30mA u_pad_p2_tx_en (.pad(p2_tx_en), .c2p(p2_tx_en_core));
  sg13g2_IOPadOut30mA u_pad_p3_txd_0 (.pad(p3_txd[0]), .c2p(p3_txd_core[0]));
  sg13g2_IOPadOut30mA u_pad_p3_txd_1 (.pad(p3_txd[1]), .c2p(p3_txd_core[1]));
  sg13g2_IOPadOut30mA u_pad_p3_tx_en (.pad(p3_tx_en), .c2p(p3_tx_en_core));
  sg13g2_IOPadOut30mA u_pad_spi_miso (.pad(spi_miso), .c2p(spi_miso_core));
  sg13g2_IOPadOut30mA u_pad_irq (.pad(irq), .c2p(irq_core));
  sg13g2_IOPadOut30mA u_pad_sync_cycle (.pad(sync_cycle), .c2p(sync_cycle_core));
  sg13g2_IOPadOut30mA u_pad_sync_red (.pad(sync_red), .c2p(sync_red_core));
  sg13g2_IOPadOut30mA u_pad_scan_out_0 (.pad(scan_out[0]), .c2p(scan_out_core[0]));
  sg13g2_IOPadOut30mA u_pad_scan_out_1 (.pad(scan_out[1]), .c2p(scan_out_core[1]));
  sg13g2_IOPadOut30mA u_pad_scan_out_2 (.pad(scan_out[2]), .c2p(scan_out_core[2]));
  sg13g2_IOPadOut30mA u_pad_scan_out_3 (.pad(scan_out[3]), .c2p(scan_out_core[3]));
  sg13g2_IOPadOut30mA u_pad_bist_done (.pad(bist_done), .c2p(bist_done_core));
  sg13g2_IOPadOut30mA u_pad_bist_fail (.pad(bist_fail), .c2p(bist_fail_core));

  // RMII reference pads
  sg13g2_IOPadOut30mA u_pad_p0_ref_clk (.pad(p0_ref_clk), .c2p(p0_ref_clk_out));
  sg13g2_IOPadOut30mA u_pad_p1_ref_clk (.pad(p1_ref_clk), .c2p(p1_ref_clk_out));
  sg13g2_IOPadOut30mA u_pad_p2_ref_clk (.pad(p2_ref_clk), .c2p(p2_ref_clk_out));
  sg13g2_IOPadOut30mA u_pad_p3_ref_clk (.pad(p3_ref_clk), .c2p(p3_ref_clk_out));

  // Supply pads
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south ();

  irt_core u_core (
    .p0_ref_clk_out (p0_ref_clk_out),
    .p0_txd         (p0_txd_core),
    .p0_tx_en       (p0_tx_en_core),
    .p0_rxd         (p0_rxd_core),
    .p0_crs_dv      (p0_crs_dv_core),
    .p0_rx_er       (p0_rx_er_core),
    .p1_ref_clk_out (p1_ref_clk_out),
    .p1_txd         (p1_txd_core),
    .p1_tx_en       (p1_tx_en_core),
    .p1_rxd         (p1_rxd_core),
    .p1_crs_dv      (p1_crs_dv_core),
    .p1_rx_er       (p1_rx_er_core),
    .p2_ref_clk_out (p2_ref_clk_out),
    .p2_txd         (p2_txd_core),
    .p2_tx_en       (p2_tx_en_core),
    .p2_rxd         (p2_rxd_core),
    .p2_crs_dv      (p2_crs_dv_core),
    .p2_rx_er       (p2_rx_er_core),
    .p3_ref_clk_out (p3_ref_clk_out),
    .p3_txd         (p3_txd_core),
    .p3_tx_en       (p3_tx_en_core),
    .p3_rxd         (p3_rxd_core),
    .p3_crs_dv      (p3_crs_dv_core),
    .p3_rx_er       (p3_rx_er_core),
    .spi_sck        (spi_sck_core),
    .spi_cs_n       (spi_cs_n_core),
    .spi_mosi       (spi_mosi_core),
    .spi_miso       (spi_miso_core),
    .irq            (irq_core),
    .sync_cycle     (sync_cycle_core),
    .sync_red       (sync_red_core),
    .ts_latch       (ts_latch_core),
    .clk            (clk_core),
    .rst_n          (rst_n_core),
    .test_mode      (test_mode_core),
    .scan_en        (scan_en_core),
    .scan_in        (scan_in_core),
    .scan_out       (scan_out_core),
    .bist_en        (bist_en_core),
    .bist_done      (bist_done_core),
    .bist_fail      (bist_fail_core)
  );

endmodule
