// Lippe-IRT core

module irt_core #(
  parameter QUEUES = 2
) (
  output wire       p0_ref_clk_out,
  output wire [1:0] p0_txd,
  output wire       p0_tx_en,
  input  wire [1:0] p0_rxd,
  input  wire       p0_crs_dv,
  input  wire       p0_rx_er,
  output wire       p1_ref_clk_out,
  output wire [1:0] p1_txd,
  output wire       p1_tx_en,
  input  wire [1:0] p1_rxd,
  input  wire       p1_crs_dv,
  input  wire       p1_rx_er,
  output wire       p2_ref_clk_out,
  output wire [1:0] p2_txd,
  output wire       p2_tx_en,
  input  wire [1:0] p2_rxd,
  input  wire       p2_crs_dv,
  input  wire       p2_rx_er,
  output wire       p3_ref_clk_out,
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

  // Transmit lead of the lanes: start command to the first preamble dibit
  localparam [23:0] START_LEAD = 24'd25;

  // The schedule engine starts a local frame this long before its send
  // time: its compare and start registers, the select's transmit command
  // register, the lane's own lead and up to one cycle of waiting for the
  // phase, less half of that wait, so that the first dibit lands within
  // 10 ns of the send time.
  localparam [23:0] ENGINE_LEAD = START_LEAD + 24'd40;

  // A through window is centred on the preamble arrival whose forwarded
  // preamble leaves at the send time. The transmit lane starts about 100 ns
  // after the incoming preamble reaches the receive pin, and the select sees
  // the window 20 ns after the cycle offset passes its edge.
  localparam [23:0] THROUGH_LEAD = 24'd80;

  // Test and reset control
  wire core_rst_n;
  wire func_rst_n;
  wire func_en;
  wire sram_bist_en;
  wire clock_gate_te;
  wire mbist_start;
  wire mbist_done;
  wire mbist_fail;

  // Host registers
  wire        switch_en;
  wire        timer_en;
  wire        sched_en;
  wire [3:0]  port_en;
  wire [3:0]  preempt_en;
  wire [23:0] rate_corr;
  wire [23:0] cycle_len;
  wire [23:0] red_len;
  wire [63:0] line_delay;
  wire [15:0] ct_window;
  wire [15:0] age_time;
  wire [5:0]  host_cells;
  wire        time_load;
  wire [63:0] time_load_value;
  wire        cycle_base_load;
  wire [63:0] cycle_base;
  wire        host_valid;
  wire        host_write;
  wire [15:0] host_addr;
  wire [31:0] host_wdata;
  wire        host_busy;
  wire        host_rvalid;
  wire [31:0] host_rdata;
  wire [1:0]  sched_req;
  wire [1:0]  desc_req;
  wire [3:0]  bank_req;
  wire        mem_we;
  wire [10:0] mem_addr;
  wire [31:0] mem_wdata;
  wire [1:0]  sched_ack;
  wire [31:0] sched_rdata0;
  wire [31:0] sched_rdata1;
  wire [1:0]  desc_ack;
  wire [63:0] desc_rdata;
  wire [3:0]  bank_ack;
  wire [127:0] bank_rdata;

  // Events and status
  wire [3:0] ev_rx_good;
  wire [3:0] ev_rx_stored;
  wire [3:0] ev_tx_frame;
  wire [3:0] ev_rx_error;
  wire [3:0] ev_drop;
  wire [3:0] ev_sched_miss;
  wire [1:0] ev_ts_latch;
  wire [3:0] cut_pending;
  wire [8:0] free_cells;

  // Cycle timer
  wire [63:0] time_now;
  wire [31:0] time_ns;
  wire [23:0] cycle_offset;
  wire        red_phase;
  wire        cycle_start;
  wire [23:0] ns_to_red;
  wire [23:0] green_len;
  wire [63:0] ts_latch0;
  wire [63:0] ts_latch1;

  // Port clocks
  wire [3:0] rx_clk;
  wire [3:0] phase;

  // Cut-through taps of the receive lanes
  wire [3:0]  ct_carrier;
  wire [3:0]  ct_sfd;
  wire [3:0]  ct_valid;
  wire [31:0] ct_data;
  wire [3:0]  ct_eof;
  wire [3:0]  ct_bad;
  wire [63:0] ct_frame_id;
  wire [3:0]  ct_frame_id_valid;
  wire [43:0] ct_length;
  wire [3:0]  ct_error;

  // Store streams and headers of the receive lanes
  wire [3:0]  st_valid;
  wire [31:0] st_data;
  wire [3:0]  st_sof;
  wire [3:0]  st_eof;
  wire [3:0]  st_good;
  wire [43:0] st_length;
  wire [3:0]  st_abort;
  wire [3:0]  hdr_valid;
  wire [47:0] hdr_da0;
  wire [47:0] hdr_sa0;
  wire [47:0] hdr_da1;
  wire [47:0] hdr_sa1;
  wire [47:0] hdr_da2;
  wire [47:0] hdr_sa2;
  wire [47:0] hdr_da3;
  wire [47:0] hdr_sa3;
  wire [3:0]  hdr_vlan;
  wire [11:0] hdr_pcp;
  wire [127:0] rx_stamp;

  // Transmit commands
  wire [3:0]  tx_start;
  wire [7:0]  tx_kind;
  wire [7:0]  tx_frame_num;
  wire [7:0]  tx_frag_count;
  wire [3:0]  tx_through;
  wire [3:0]  tx_append_fcs;
  wire [3:0]  tx_sfd;
  wire [3:0]  tx_byte_valid;
  wire [31:0] tx_byte_data;
  wire [3:0]  tx_byte_last;
  wire [3:0]  tx_cut;
  wire [3:0]  tx_stomp;
  wire [3:0]  tx_byte_req;
  wire [3:0]  tx_busy;
  wire [3:0]  tx_done;

  // Schedule commands
  wire [3:0]  sched_local_start;
  wire [3:0]  sched_ct_open;
  wire [43:0] sched_length;
  wire [7:0]  sched_bank;
  wire [23:0] sched_cell;
  wire [7:0]  sched_source;
  wire [63:0] sched_frame_id;
  wire [3:0]  ct_taken;
  wire [3:0]  ct_hold;
  wire [3:0]  port_busy;

  // Address lookups
  wire [3:0]  lookup_req;
  wire [3:0]  lookup_ack;
  wire [3:0]  dest_mask0;
  wire [3:0]  dest_mask1;
  wire [3:0]  dest_mask2;
  wire [3:0]  dest_mask3;
  wire [3:0]  learn_req;


  // SRAM functional ports
  wire [3:0]   fbank_men;
  wire [3:0]   fbank_wen;
  wire [3:0]   fbank_ren;
  wire [39:0]  fbank_addr;
  wire [255:0] fbank_din;
  wire [255:0] fbank_bm;
  wire [255:0] fbank_dout;
  wire [1:0]   sched_men;
  wire [1:0]   sched_wen;
  wire [1:0]   sched_ren;
  wire [17:0]  sched_addr;
  wire [127:0] sched_din;
  wire [127:0] sched_bm;
  wire [127:0] sched_dout;
  wire [1:0]   desc_men;
  wire [1:0]   desc_wen;
  wire [1:0]   desc_ren;
  wire [15:0]  desc_addr;
  wire [63:0]  desc_din;
  wire [63:0]  desc_bm;
  wire [63:0]  desc_dout;

  // SRAM test ports
  wire [3:0]   fbank_bist_men;
  wire [3:0]   fbank_bist_wen;
  wire [3:0]   fbank_bist_ren;
  wire [39:0]  fbank_bist_addr;
  wire [255:0] fbank_bist_din;
  wire [1:0]   sched_bist_men;
  wire [1:0]   sched_bist_wen;
  wire [1:0]   sched_bist_ren;
  wire [17:0]  sched_bist_addr;
  wire [127:0] sched_bist_din;
  wire [1:0]   desc_bist_men;
  wire [1:0]   desc_bist_wen;
  wire [1:0]   desc_bist_ren;
  wire [15:0]  desc_bist_addr;
  wire [63:0]  desc_bist_din;

  // Stamp a frame when its store stream ends good
  // cnt_rx_good also counts express frames that arrive while a preemptable
  // frame is held, which are not stored and leave sof_time with the held frame.
  assign ev_rx_stored = st_eof & st_good;

  // Leave the scan outputs to the layout, which stitches the chains
  assign scan_out = 4'b0000;

  // Generate resets, SRAM enables and the BIST sequence
  test_control u_test_control (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .bist_en       (bist_en),
    .core_rst_n    (core_rst_n),
    .func_rst_n    (func_rst_n),
    .func_en       (func_en),
    .sram_bist_en  (sram_bist_en),
    .clock_gate_te (clock_gate_te),
    .mbist_start   (mbist_start),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  // Host interface
  spi_slave u_spi_slave (
    .clk         (clk),
    .rst_n       (func_rst_n),
    .test_mode   (test_mode),
    .spi_sck     (spi_sck),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .host_valid  (host_valid),
    .host_write  (host_write),
    .host_addr   (host_addr),
    .host_wdata  (host_wdata),
    .host_busy   (host_busy),
    .host_rvalid (host_rvalid),
    .host_rdata  (host_rdata)
  );

  host_regs #(
    .QUEUES (QUEUES)
  ) u_host_regs (
    .clk             (clk),
    .rst_n           (func_rst_n),
    .host_valid      (host_valid),
    .host_write      (host_write),
    .host_addr       (host_addr),
    .host_wdata      (host_wdata),
    .host_busy       (host_busy),
    .host_rvalid     (host_rvalid),
    .host_rdata      (host_rdata),
    .switch_en       (switch_en),
    .timer_en        (timer_en),
    .sched_en        (sched_en),
    .port_en         (port_en),
    .preempt_en      (preempt_en),
    .rate_corr       (rate_corr),
    .cycle_len       (cycle_len),
    .red_len         (red_len),
    .line_delay      (line_delay),
    .ct_window       (ct_window),
    .age_time        (age_time),
    .host_cells      (host_cells),
    .time_load       (time_load),
    .time_load_value (time_load_value),
    .cycle_base_load (cycle_base_load),
    .cycle_base      (cycle_base),
    .time_now        (time_now),
    .ts_latch0       (ts_latch0),
    .ts_latch1       (ts_latch1),
    .red_phase       (red_phase),
    .cut_pending     (cut_pending),
    .free_cells      (free_cells),
    .rx_stamp        (rx_stamp),
    .ev_rx_good      (ev_rx_good),
    .ev_tx_frame     (ev_tx_frame),
    .ev_rx_error     (ev_rx_error),
    .ev_drop         (ev_drop),
    .ev_sched_miss   (ev_sched_miss),
    .ev_cycle_start  (cycle_start),
    .ev_ts_latch     (ev_ts_latch),
    .ev_rx_stored    (ev_rx_stored),
    .sched_req       (sched_req),
    .desc_req        (desc_req),
    .bank_req        (bank_req),
    .mem_we          (mem_we),
    .mem_addr        (mem_addr),
    .mem_wdata       (mem_wdata),
    .sched_ack       (sched_ack),
    .sched_rdata0    (sched_rdata0),
    .sched_rdata1    (sched_rdata1),
    .desc_ack        (desc_ack),
    .desc_rdata0     (desc_rdata[31:0]),
    .desc_rdata1     (desc_rdata[63:32]),
    .bank_ack        (bank_ack),
    .bank_rdata0     (bank_rdata[31:0]),
    .bank_rdata1     (bank_rdata[63:32]),
    .bank_rdata2     (bank_rdata[95:64]),
    .bank_rdata3     (bank_rdata[127:96]),
    .irq             (irq)
  );

  // Cycle timer
  cycle_timer u_cycle_timer (
    .clk             (clk),
    .rst_n           (func_rst_n),
    .test_enable     (clock_gate_te),
    .timer_en        (timer_en),
    .rate_corr       (rate_corr),
    .cycle_len       (cycle_len),
    .red_len         (red_len),
    .time_load       (time_load),
    .time_load_value (time_load_value),
    .cycle_base_load (cycle_base_load),
    .cycle_base      (cycle_base),
    .rmii_phase      (phase[0]),
    .ts_latch        (ts_latch),
    .time_now        (time_now),
    .time_ns         (time_ns),
    .cycle_offset    (cycle_offset),
    .red_phase       (red_phase),
    .cycle_start     (cycle_start),
    .ns_to_red       (ns_to_red),
    .green_len       (green_len),
    .sync_cycle      (sync_cycle),
    .sync_red        (sync_red),
    .ts_latch0       (ts_latch0),
    .ts_latch1       (ts_latch1),
    .ev_ts_latch     (ev_ts_latch)
  );

  // Port 0 clock and lanes
  rmii_clock u_rmii_clock0 (
    .clk       (clk),
    .rst_n     (func_rst_n),
    .test_mode (test_mode),
    .ref_out   (p0_ref_clk_out),
    .rx_clk    (rx_clk[0]),
    .phase     (phase[0])
  );

  rmii_rx u_rmii_rx0 (
    .clk               (clk),
    .rst_n             (func_rst_n),
    .rx_clk            (rx_clk[0]),
    .phase             (phase[0]),
    .rxd               (p0_rxd),
    .crs_dv            (p0_crs_dv),
    .rx_er             (p0_rx_er),
    .port_en           (port_en[0]),
    .switch_en         (switch_en),
    .preempt_en        (preempt_en[0]),
    .time_ns           (time_ns),
    .ct_carrier        (ct_carrier[0]),
    .ct_sfd            (ct_sfd[0]),
    .ct_valid          (ct_valid[0]),
    .ct_data           (ct_data[7:0]),
    .ct_eof            (ct_eof[0]),
    .ct_bad            (ct_bad[0]),
    .ct_frame_id       (ct_frame_id[15:0]),
    .ct_frame_id_valid (ct_frame_id_valid[0]),
    .ct_length         (ct_length[10:0]),
    .ct_error          (ct_error[0]),
    .st_valid          (st_valid[0]),
    .st_data           (st_data[7:0]),
    .st_sof            (st_sof[0]),
    .st_eof            (st_eof[0]),
    .st_good           (st_good[0]),
    .st_length         (st_length[10:0]),
    .st_abort          (st_abort[0]),
    .hdr_valid         (hdr_valid[0]),
    .hdr_da            (hdr_da0),
    .hdr_sa            (hdr_sa0),
    .hdr_vlan          (hdr_vlan[0]),
    .hdr_pcp           (hdr_pcp[2:0]),
    .hdr_ethertype     (),
    .hdr_frame_id      (),
    .sof_time          (rx_stamp[31:0]),
    .cnt_rx_good       (ev_rx_good[0]),
    .cnt_rx_error      (ev_rx_error[0])
  );

  rmii_tx u_rmii_tx0 (
    .clk          (clk),
    .rst_n        (func_rst_n),
    .test_mode    (test_mode),
    .phase        (phase[0]),
    .start        (tx_start[0]),
    .kind         (tx_kind[1:0]),
    .frame_num    (tx_frame_num[1:0]),
    .frag_count   (tx_frag_count[1:0]),
    .through      (tx_through[0]),
    .append_fcs   (tx_append_fcs[0]),
    .sfd          (tx_sfd[0]),
    .byte_valid   (tx_byte_valid[0]),
    .byte_data    (tx_byte_data[7:0]),
    .byte_last    (tx_byte_last[0]),
    .cut          (tx_cut[0]),
    .stomp        (tx_stomp[0]),
    .byte_req     (tx_byte_req[0]),
    .busy         (tx_busy[0]),
    .done         (tx_done[0]),
    .cnt_tx_frame (ev_tx_frame[0]),
    .txd          (p0_txd),
    .tx_en        (p0_tx_en)
  );

  // Port 1 clock and lanes
  rmii_clock u_rmii_clock1 (
    .clk       (clk),
    .rst_n     (func_rst_n),
    .test_mode (test_mode),
    .ref_out   (p1_ref_clk_out),
    .rx_clk    (rx_clk[1]),
    .phase     (phase[1])
  );

  rmii_rx u_rmii_rx1 (
    .clk               (clk),
    .rst_n             (func_rst_n),
    .rx_clk            (rx_clk[1]),
    .phase             (phase[1]),
    .rxd               (p1_rxd),
    .crs_dv            (p1_crs_dv),
    .rx_er             (p1_rx_er),
    .port_en           (port_en[1]),
    .switch_en         (switch_en),
    .preempt_en        (preempt_en[1]),
    .time_ns           (time_ns),
    .ct_carrier        (ct_carrier[1]),
    .ct_sfd            (ct_sfd[1]),
    .ct_valid          (ct_valid[1]),
    .ct_data           (ct_data[15:8]),
    .ct_eof            (ct_eof[1]),
    .ct_bad            (ct_bad[1]),
    .ct_frame_id       (ct_frame_id[31:16]),
    .ct_frame_id_valid (ct_frame_id_valid[1]),
    .ct_length         (ct_length[21:11]),
    .ct_error          (ct_error[1]),
    .st_valid          (st_valid[1]),
    .st_data           (st_data[15:8]),
    .st_sof            (st_sof[1]),
    .st_eof            (st_eof[1]),
    .st_good           (st_good[1]),
    .st_length         (st_length[21:11]),
    .st_abort          (st_abort[1]),
    .hdr_valid         (hdr_valid[1]),
    .hdr_da            (hdr_da1),
    .hdr_sa            (hdr_sa1),
    .hdr_vlan          (hdr_vlan[1]),
    .hdr_pcp           (hdr_pcp[5:3]),
    .hdr_ethertype     (),
    .hdr_frame_id      (),
    .sof_time          (rx_stamp[63:32]),
    .cnt_rx_good       (ev_rx_good[1]),
    .cnt_rx_error      (ev_rx_error[1])
  );

  rmii_tx u_rmii_tx1 (
    .clk          (clk),
    .rst_n        (func_rst_n),
    .test_mode    (test_mode),
    .phase        (phase[1]),
    .start        (tx_start[1]),
    .kind         (tx_kind[3:2]),
    .frame_num    (tx_frame_num[3:2]),
    .frag_count   (tx_frag_count[3:2]),
    .through      (tx_through[1]),
    .append_fcs   (tx_append_fcs[1]),
    .sfd          (tx_sfd[1]),
    .byte_valid   (tx_byte_valid[1]),
    .byte_data    (tx_byte_data[15:8]),
    .byte_last    (tx_byte_last[1]),
    .cut          (tx_cut[1]),
    .stomp        (tx_stomp[1]),
    .byte_req     (tx_byte_req[1]),
    .busy         (tx_busy[1]),
    .done         (tx_done[1]),
    .cnt_tx_frame (ev_tx_frame[1]),
    .txd          (p1_txd),
    .tx_en        (p1_tx_en)
  );

  // Port 2 clock and lanes
  rmii_clock u_rmii_clock2 (
    .clk       (clk),
    .rst_n     (func_rst_n),
    .test_mode (test_mode),
    .ref_out   (p2_ref_clk_out),
    .rx_clk    (rx_clk[2]),
    .phase     (phase[2])
  );

  rmii_rx u_rmii_rx2 (
    .clk               (clk),
    .rst_n             (func_rst_n),
    .rx_clk            (rx_clk[2]),
    .phase             (phase[2]),
    .rxd               (p2_rxd),
    .crs_dv            (p2_crs_dv),
    .rx_er             (p2_rx_er),
    .port_en           (port_en[2]),
    .switch_en         (switch_en),
    .preempt_en        (preempt_en[2]),
    .time_ns           (time_ns),
    .ct_carrier        (ct_carrier[2]),
    .ct_sfd            (ct_sfd[2]),
    .ct_valid          (ct_valid[2]),
    .ct_data           (ct_data[23:16]),
    .ct_eof            (ct_eof[2]),
    .ct_bad            (ct_bad[2]),
    .ct_frame_id       (ct_frame_id[47:32]),
    .ct_frame_id_valid (ct_frame_id_valid[2]),
    .ct_length         (ct_length[32:22]),
    .ct_error          (ct_error[2]),
    .st_valid          (st_valid[2]),
    .st_data           (st_data[23:16]),
    .st_sof            (st_sof[2]),
    .st_eof            (st_eof[2]),
    .st_good           (st_good[2]),
    .st_length         (st_length[32:22]),
    .st_abort          (st_abort[2]),
    .hdr_valid         (hdr_valid[2]),
    .hdr_da            (hdr_da2),
    .hdr_sa            (hdr_sa2),
    .hdr_vlan          (hdr_vlan[2]),
    .hdr_pcp           (hdr_pcp[8:6]),
    .hdr_ethertype     (),
    .hdr_frame_id      (),
    .sof_time          (rx_stamp[95:64]),
    .cnt_rx_good       (ev_rx_good[2]),
    .cnt_rx_error      (ev_rx_error[2])
  );

  rmii_tx u_rmii_tx2 (
    .clk          (clk),
    .rst_n        (func_rst_n),
    .test_mode    (test_mode),
    .phase        (phase[2]),
    .start        (tx_start[2]),
    .kind         (tx_kind[5:4]),
    .frame_num    (tx_frame_num[5:4]),
    .frag_count   (tx_frag_count[5:4]),
    .through      (tx_through[2]),
    .append_fcs   (tx_append_fcs[2]),
    .sfd          (tx_sfd[2]),
    .byte_valid   (tx_byte_valid[2]),
    .byte_data    (tx_byte_data[23:16]),
    .byte_last    (tx_byte_last[2]),
    .cut          (tx_cut[2]),
    .stomp        (tx_stomp[2]),
    .byte_req     (tx_byte_req[2]),
    .busy         (tx_busy[2]),
    .done         (tx_done[2]),
    .cnt_tx_frame (ev_tx_frame[2]),
    .txd          (p2_txd),
    .tx_en        (p2_tx_en)
  );

  // Port 3 clock and lanes
  rmii_clock u_rmii_clock3 (
    .clk       (clk),
    .rst_n     (func_rst_n),
    .test_mode (test_mode),
    .ref_out   (p3_ref_clk_out),
    .rx_clk    (rx_clk[3]),
    .phase     (phase[3])
  );

  rmii_rx u_rmii_rx3 (
    .clk               (clk),
    .rst_n             (func_rst_n),
    .rx_clk            (rx_clk[3]),
    .phase             (phase[3]),
    .rxd               (p3_rxd),
    .crs_dv            (p3_crs_dv),
    .rx_er             (p3_rx_er),
    .port_en           (port_en[3]),
    .switch_en         (switch_en),
    .preempt_en        (preempt_en[3]),
    .time_ns           (time_ns),
    .ct_carrier        (ct_carrier[3]),
    .ct_sfd            (ct_sfd[3]),
    .ct_valid          (ct_valid[3]),
    .ct_data           (ct_data[31:24]),
    .ct_eof            (ct_eof[3]),
    .ct_bad            (ct_bad[3]),
    .ct_frame_id       (ct_frame_id[63:48]),
    .ct_frame_id_valid (ct_frame_id_valid[3]),
    .ct_length         (ct_length[43:33]),
    .ct_error          (ct_error[3]),
    .st_valid          (st_valid[3]),
    .st_data           (st_data[31:24]),
    .st_sof            (st_sof[3]),
    .st_eof            (st_eof[3]),
    .st_good           (st_good[3]),
    .st_length         (st_length[43:33]),
    .st_abort          (st_abort[3]),
    .hdr_valid         (hdr_valid[3]),
    .hdr_da            (hdr_da3),
    .hdr_sa            (hdr_sa3),
    .hdr_vlan          (hdr_vlan[3]),
    .hdr_pcp           (hdr_pcp[11:9]),
    .hdr_ethertype     (),
    .hdr_frame_id      (),
    .sof_time          (rx_stamp[127:96]),
    .cnt_rx_good       (ev_rx_good[3]),
    .cnt_rx_error      (ev_rx_error[3])
  );

  rmii_tx u_rmii_tx3 (
    .clk          (clk),
    .rst_n        (func_rst_n),
    .test_mode    (test_mode),
    .phase        (phase[3]),
    .start        (tx_start[3]),
    .kind         (tx_kind[7:6]),
    .frame_num    (tx_frame_num[7:6]),
    .frag_count   (tx_frag_count[7:6]),
    .through      (tx_through[3]),
    .append_fcs   (tx_append_fcs[3]),
    .sfd          (tx_sfd[3]),
    .byte_valid   (tx_byte_valid[3]),
    .byte_data    (tx_byte_data[31:24]),
    .byte_last    (tx_byte_last[3]),
    .cut          (tx_cut[3]),
    .stomp        (tx_stomp[3]),
    .byte_req     (tx_byte_req[3]),
    .busy         (tx_busy[3]),
    .done         (tx_done[3]),
    .cnt_tx_frame (ev_tx_frame[3]),
    .txd          (p3_txd),
    .tx_en        (p3_tx_en)
  );

  // Schedule engine west (ports 0 and 1)
  schedule_engine #(
    .LEAD    (ENGINE_LEAD),
    .CT_LEAD (THROUGH_LEAD)
  ) u_schedule_west (
    .clk           (clk),
    .rst_n         (func_rst_n),
    .sched_en      (sched_en),
    .port_phase    (phase[1:0]),
    .cycle_start   (cycle_start),
    .cycle_offset  (cycle_offset),
    .line_delay0   (line_delay[15:0]),
    .line_delay1   (line_delay[31:16]),
    .ct_window     (ct_window),
    .sram_men      (sched_men[0]),
    .sram_wen      (sched_wen[0]),
    .sram_ren      (sched_ren[0]),
    .sram_addr     (sched_addr[8:0]),
    .sram_din      (sched_din[63:0]),
    .sram_bm       (sched_bm[63:0]),
    .sram_dout     (sched_dout[63:0]),
    .host_req      (sched_req[0]),
    .host_we       (mem_we),
    .host_addr     (mem_addr[9:0]),
    .host_wdata    (mem_wdata),
    .host_ack      (sched_ack[0]),
    .host_rdata    (sched_rdata0),
    .port_busy     (port_busy[1:0]),
    .ct_taken      (ct_taken[1:0]),
    .ct_hold       (ct_hold[1:0]),
    .local_start   (sched_local_start[1:0]),
    .ct_open       (sched_ct_open[1:0]),
    .miss          (ev_sched_miss[1:0]),
    .frame_length0 (sched_length[10:0]),
    .local_bank0   (sched_bank[1:0]),
    .local_cell0   (sched_cell[5:0]),
    .ct_source0    (sched_source[1:0]),
    .ct_frame_id0  (sched_frame_id[15:0]),
    .frame_length1 (sched_length[21:11]),
    .local_bank1   (sched_bank[3:2]),
    .local_cell1   (sched_cell[11:6]),
    .ct_source1    (sched_source[3:2]),
    .ct_frame_id1  (sched_frame_id[31:16])
  );

  sram_512x64 u_sched0 (
    .clk       (clk),
    .func_en   (func_en),
    .men       (sched_men[0]),
    .wen       (sched_wen[0]),
    .ren       (sched_ren[0]),
    .addr      (sched_addr[8:0]),
    .din       (sched_din[63:0]),
    .bm        (sched_bm[63:0]),
    .dout      (sched_dout[63:0]),
    .rst_n     (core_rst_n),
    .bist_en   (sram_bist_en),
    .bist_men  (sched_bist_men[0]),
    .bist_wen  (sched_bist_wen[0]),
    .bist_ren  (sched_bist_ren[0]),
    .bist_addr (sched_bist_addr[8:0]),
    .bist_din  (sched_bist_din[63:0])
  );

  // Descriptor memory west
  sram_256x32 u_desc0 (
    .clk       (clk),
    .func_en   (func_en),
    .men       (desc_men[0]),
    .wen       (desc_wen[0]),
    .ren       (desc_ren[0]),
    .addr      (desc_addr[7:0]),
    .din       (desc_din[31:0]),
    .bm        (desc_bm[31:0]),
    .dout      (desc_dout[31:0]),
    .rst_n     (core_rst_n),
    .bist_en   (sram_bist_en),
    .bist_men  (desc_bist_men[0]),
    .bist_wen  (desc_bist_wen[0]),
    .bist_ren  (desc_bist_ren[0]),
    .bist_addr (desc_bist_addr[7:0]),
    .bist_din  (desc_bist_din[31:0])
  );

  // Schedule engine east (ports 2 and 3)
  schedule_engine #(
    .LEAD    (ENGINE_LEAD),
    .CT_LEAD (THROUGH_LEAD)
  ) u_schedule_east (
    .clk           (clk),
    .rst_n         (func_rst_n),
    .sched_en      (sched_en),
    .port_phase    (phase[3:2]),
    .cycle_start   (cycle_start),
    .cycle_offset  (cycle_offset),
    .line_delay0   (line_delay[47:32]),
    .line_delay1   (line_delay[63:48]),
    .ct_window     (ct_window),
    .sram_men      (sched_men[1]),
    .sram_wen      (sched_wen[1]),
    .sram_ren      (sched_ren[1]),
    .sram_addr     (sched_addr[17:9]),
    .sram_din      (sched_din[127:64]),
    .sram_bm       (sched_bm[127:64]),
    .sram_dout     (sched_dout[127:64]),
    .host_req      (sched_req[1]),
    .host_we       (mem_we),
    .host_addr     (mem_addr[9:0]),
    .host_wdata    (mem_wdata),
    .host_ack      (sched_ack[1]),
    .host_rdata    (sched_rdata1),
    .port_busy     (port_busy[3:2]),
    .ct_taken      (ct_taken[3:2]),
    .ct_hold       (ct_hold[3:2]),
    .local_start   (sched_local_start[3:2]),
    .ct_open       (sched_ct_open[3:2]),
    .miss          (ev_sched_miss[3:2]),
    .frame_length0 (sched_length[32:22]),
    .local_bank0   (sched_bank[5:4]),
    .local_cell0   (sched_cell[17:12]),
    .ct_source0    (sched_source[5:4]),
    .ct_frame_id0  (sched_frame_id[47:32]),
    .frame_length1 (sched_length[43:33]),
    .local_bank1   (sched_bank[7:6]),
    .local_cell1   (sched_cell[23:18]),
    .ct_source1    (sched_source[7:6]),
    .ct_frame_id1  (sched_frame_id[63:48])
  );

  sram_512x64 u_sched1 (
    .clk       (clk),
    .func_en   (func_en),
    .men       (sched_men[1]),
    .wen       (sched_wen[1]),
    .ren       (sched_ren[1]),
    .addr      (sched_addr[17:9]),
    .din       (sched_din[127:64]),
    .bm        (sched_bm[127:64]),
    .dout      (sched_dout[127:64]),
    .rst_n     (core_rst_n),
    .bist_en   (sram_bist_en),
    .bist_men  (sched_bist_men[1]),
    .bist_wen  (sched_bist_wen[1]),
    .bist_ren  (sched_bist_ren[1]),
    .bist_addr (sched_bist_addr[17:9]),
    .bist_din  (sched_bist_din[127:64])
  );

  // Descriptor memory east
  sram_256x32 u_desc1 (
    .clk       (clk),
    .func_en   (func_en),
    .men       (desc_men[1]),
    .wen       (desc_wen[1]),
    .ren       (desc_ren[1]),
    .addr      (desc_addr[15:8]),
    .din       (desc_din[63:32]),
    .bm        (desc_bm[63:32]),
    .dout      (desc_dout[63:32]),
    .rst_n     (core_rst_n),
    .bist_en   (sram_bist_en),
    .bist_men  (desc_bist_men[1]),
    .bist_wen  (desc_bist_wen[1]),
    .bist_ren  (desc_bist_ren[1]),
    .bist_addr (desc_bist_addr[15:8]),
    .bist_din  (desc_bist_din[63:32])
  );

  // Frame memory, queues, egress gates and selects
  frame_store #(
    .QUEUES     (QUEUES),
    .START_LEAD (START_LEAD)
  ) u_frame_store (
    .clk               (clk),
    .rst_n             (func_rst_n),
    .host_cells        (host_cells),
    .port_en           (port_en),
    .preempt_en        (preempt_en),
    .sched_en          (sched_en),
    .red_phase         (red_phase),
    .ns_to_red         (ns_to_red),
    .green_len         (green_len),
    .line_delay        (line_delay),
    .fbank_men         (fbank_men),
    .fbank_wen         (fbank_wen),
    .fbank_ren         (fbank_ren),
    .fbank_addr        (fbank_addr),
    .fbank_din         (fbank_din),
    .fbank_bm          (fbank_bm),
    .fbank_dout        (fbank_dout),
    .desc_men          (desc_men),
    .desc_wen          (desc_wen),
    .desc_ren          (desc_ren),
    .desc_addr         (desc_addr),
    .desc_din          (desc_din),
    .desc_bm           (desc_bm),
    .desc_dout         (desc_dout),
    .st_valid          (st_valid),
    .st_data           (st_data),
    .st_sof            (st_sof),
    .st_eof            (st_eof),
    .st_good           (st_good),
    .st_length         (st_length),
    .st_abort          (st_abort),
    .hdr_valid         (hdr_valid),
    .hdr_vlan          (hdr_vlan),
    .hdr_pcp           (hdr_pcp),
    .ct_carrier        (ct_carrier),
    .ct_sfd            (ct_sfd),
    .ct_valid          (ct_valid),
    .ct_data           (ct_data),
    .ct_eof            (ct_eof),
    .ct_bad            (ct_bad),
    .ct_error          (ct_error),
    .ct_frame_id       (ct_frame_id),
    .ct_frame_id_valid (ct_frame_id_valid),
    .ct_length         (ct_length),
    .lookup_req        (lookup_req),
    .lookup_ack        (lookup_ack),
    .dest_mask         ({dest_mask3, dest_mask2, dest_mask1, dest_mask0}),
    .learn_req         (learn_req),
    .sched_local_start (sched_local_start),
    .sched_length      (sched_length),
    .sched_bank        (sched_bank),
    .sched_cell        (sched_cell),
    .sched_ct_open     (sched_ct_open),
    .sched_source      (sched_source),
    .sched_frame_id    (sched_frame_id),
    .ct_taken          (ct_taken),
    .ct_hold           (ct_hold),
    .port_busy         (port_busy),
    .tx_start          (tx_start),
    .tx_kind           (tx_kind),
    .tx_frame_num      (tx_frame_num),
    .tx_frag_count     (tx_frag_count),
    .tx_through        (tx_through),
    .tx_append_fcs     (tx_append_fcs),
    .tx_sfd            (tx_sfd),
    .tx_byte_valid     (tx_byte_valid),
    .tx_byte_data      (tx_byte_data),
    .tx_byte_last      (tx_byte_last),
    .tx_cut            (tx_cut),
    .tx_stomp          (tx_stomp),
    .tx_byte_req       (tx_byte_req),
    .tx_busy           (tx_busy),
    .tx_done           (tx_done),
    .bank_req          (bank_req),
    .desc_req          (desc_req),
    .mem_we            (mem_we),
    .mem_addr          (mem_addr),
    .mem_wdata         (mem_wdata),
    .bank_ack          (bank_ack),
    .bank_rdata        (bank_rdata),
    .desc_ack          (desc_ack),
    .desc_rdata        (desc_rdata),
    .free_cells        (free_cells),
    .cut_pending       (cut_pending),
    .ev_drop           (ev_drop)
  );

  // Forwarding table
  address_table u_address_table (
    .clk         (clk),
    .rst_n       (func_rst_n),
    .test_enable (clock_gate_te),
    .port_en     (port_en),
    .age_time    (age_time),
    .lookup_req  (lookup_req),
    .learn_req   (learn_req),
    .hdr_da0     (hdr_da0),
    .hdr_sa0     (hdr_sa0),
    .hdr_da1     (hdr_da1),
    .hdr_sa1     (hdr_sa1),
    .hdr_da2     (hdr_da2),
    .hdr_sa2     (hdr_sa2),
    .hdr_da3     (hdr_da3),
    .hdr_sa3     (hdr_sa3),
    .lookup_ack  (lookup_ack),
    .dest_mask0  (dest_mask0),
    .dest_mask1  (dest_mask1),
    .dest_mask2  (dest_mask2),
    .dest_mask3  (dest_mask3)
  );

  // Frame memory bank 0
  sram_1024x64 u_fbank0 (
    .clk       (clk),
    .func_en   (func_en),
    .men       (fbank_men[0]),
    .wen       (fbank_wen[0]),
    .ren       (fbank_ren[0]),
    .addr      (fbank_addr[9:0]),
    .din       (fbank_din[63:0]),
    .bm        (fbank_bm[63:0]),
    .dout      (fbank_dout[63:0]),
    .rst_n     (core_rst_n),
    .bist_en   (sram_bist_en),
    .bist_men  (fbank_bist_men[0]),
    .bist_wen  (fbank_bist_wen[0]),
    .bist_ren  (fbank_bist_ren[0]),
    .bist_addr (fbank_bist_addr[9:0]),
    .bist_din  (fbank_bist_din[63:0])
  );

  // Frame memory bank 1
  sram_1024x64 u_fbank1 (
    .clk       (clk),
    .func_en   (func_en),
    .men       (fbank_men[1]),
    .wen       (fbank_wen[1]),
    .ren       (fbank_ren[1]),
    .addr      (fbank_addr[19:10]),
    .din       (fbank_din[127:64]),
    .bm        (fbank_bm[127:64]),
    .dout      (fbank_dout[127:64]),
    .rst_n     (core_rst_n),
    .bist_en   (sram_bist_en),
    .bist_men  (fbank_bist_men[1]),
    .bist_wen  (fbank_bist_wen[1]),
    .bist_ren  (fbank_bist_ren[1]),
    .bist_addr (fbank_bist_addr[19:10]),
    .bist_din  (fbank_bist_din[127:64])
  );

  // Frame memory bank 2
  sram_1024x64 u_fbank2 (
    .clk       (clk),
    .func_en   (func_en),
    .men       (fbank_men[2]),
    .wen       (fbank_wen[2]),
    .ren       (fbank_ren[2]),
    .addr      (fbank_addr[29:20]),
    .din       (fbank_din[191:128]),
    .bm        (fbank_bm[191:128]),
    .dout      (fbank_dout[191:128]),
    .rst_n     (core_rst_n),
    .bist_en   (sram_bist_en),
    .bist_men  (fbank_bist_men[2]),
    .bist_wen  (fbank_bist_wen[2]),
    .bist_ren  (fbank_bist_ren[2]),
    .bist_addr (fbank_bist_addr[29:20]),
    .bist_din  (fbank_bist_din[191:128])
  );

  // Frame memory bank 3
  sram_1024x64 u_fbank3 (
    .clk       (clk),
    .func_en   (func_en),
    .men       (fbank_men[3]),
    .wen       (fbank_wen[3]),
    .ren       (fbank_ren[3]),
    .addr      (fbank_addr[39:30]),
    .din       (fbank_din[255:192]),
    .bm        (fbank_bm[255:192]),
    .dout      (fbank_dout[255:192]),
    .rst_n     (core_rst_n),
    .bist_en   (sram_bist_en),
    .bist_men  (fbank_bist_men[3]),
    .bist_wen  (fbank_bist_wen[3]),
    .bist_ren  (fbank_bist_ren[3]),
    .bist_addr (fbank_bist_addr[39:30]),
    .bist_din  (fbank_bist_din[255:192])
  );

  // Memory test of all eight SRAMs
  mbist u_mbist (
    .clk   (clk),
    .rst_n (core_rst_n),
    .start (mbist_start),
    .done  (mbist_done),
    .fail  (mbist_fail),
    .fbank0_bist_men   (fbank_bist_men[0]),
    .fbank0_bist_wen   (fbank_bist_wen[0]),
    .fbank0_bist_ren   (fbank_bist_ren[0]),
    .fbank0_bist_addr  (fbank_bist_addr[9:0]),
    .fbank0_bist_din   (fbank_bist_din[63:0]),
    .fbank0_dout       (fbank_dout[63:0]),
    .fbank1_bist_men   (fbank_bist_men[1]),
    .fbank1_bist_wen   (fbank_bist_wen[1]),
    .fbank1_bist_ren   (fbank_bist_ren[1]),
    .fbank1_bist_addr  (fbank_bist_addr[19:10]),
    .fbank1_bist_din   (fbank_bist_din[127:64]),
    .fbank1_dout       (fbank_dout[127:64]),
    .fbank2_bist_men   (fbank_bist_men[2]),
    .fbank2_bist_wen   (fbank_bist_wen[2]),
    .fbank2_bist_ren   (fbank_bist_ren[2]),
    .fbank2_bist_addr  (fbank_bist_addr[29:20]),
    .fbank2_bist_din   (fbank_bist_din[191:128]),
    .fbank2_dout       (fbank_dout[191:128]),
    .fbank3_bist_men   (fbank_bist_men[3]),
    .fbank3_bist_wen   (fbank_bist_wen[3]),
    .fbank3_bist_ren   (fbank_bist_ren[3]),
    .fbank3_bist_addr  (fbank_bist_addr[39:30]),
    .fbank3_bist_din   (fbank_bist_din[255:192]),
    .fbank3_dout       (fbank_dout[255:192]),
    .sched0_bist_men   (sched_bist_men[0]),
    .sched0_bist_wen   (sched_bist_wen[0]),
    .sched0_bist_ren   (sched_bist_ren[0]),
    .sched0_bist_addr  (sched_bist_addr[8:0]),
    .sched0_bist_din   (sched_bist_din[63:0]),
    .sched0_dout       (sched_dout[63:0]),
    .sched1_bist_men   (sched_bist_men[1]),
    .sched1_bist_wen   (sched_bist_wen[1]),
    .sched1_bist_ren   (sched_bist_ren[1]),
    .sched1_bist_addr  (sched_bist_addr[17:9]),
    .sched1_bist_din   (sched_bist_din[127:64]),
    .sched1_dout       (sched_dout[127:64]),
    .desc0_bist_men    (desc_bist_men[0]),
    .desc0_bist_wen    (desc_bist_wen[0]),
    .desc0_bist_ren    (desc_bist_ren[0]),
    .desc0_bist_addr   (desc_bist_addr[7:0]),
    .desc0_bist_din    (desc_bist_din[31:0]),
    .desc0_dout        (desc_dout[31:0]),
    .desc1_bist_men    (desc_bist_men[1]),
    .desc1_bist_wen    (desc_bist_wen[1]),
    .desc1_bist_ren    (desc_bist_ren[1]),
    .desc1_bist_addr   (desc_bist_addr[15:8]),
    .desc1_bist_din    (desc_bist_din[63:32]),
    .desc1_dout        (desc_dout[63:32])
  );

endmodule
