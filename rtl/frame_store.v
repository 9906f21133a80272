// Frame store and egress path

module frame_store #(
  parameter QUEUES     = 4,
  parameter START_LEAD = 25
) (
  input  wire          clk,
  input  wire          rst_n,

  input  wire [5:0]    host_cells,
  input  wire [3:0]    port_en,
  input  wire [3:0]    preempt_en,
  input  wire          sched_en,
  input  wire          red_phase,
  input  wire [23:0]   ns_to_red,
  input  wire [23:0]   green_len,
  input  wire [63:0]   line_delay,

  output wire [3:0]    fbank_men,
  output wire [3:0]    fbank_wen,
  output wire [3:0]    fbank_ren,
  output wire [39:0]   fbank_addr,
  output wire [255:0]  fbank_din,
  output wire [255:0]  fbank_bm,
  input  wire [255:0]  fbank_dout,

  output wire [1:0]    desc_men,
  output wire [1:0]    desc_wen,
  output wire [1:0]    desc_ren,
  output wire [15:0]   desc_addr,
  output wire [63:0]   desc_din,
  output wire [63:0]   desc_bm,
  input  wire [63:0]   desc_dout,

  input  wire [3:0]    st_valid,
  input  wire [31:0]   st_data,
  input  wire [3:0]    st_sof,
  input  wire [3:0]    st_eof,
  input  wire [3:0]    st_good,
  input  wire [43:0]   st_length,
  input  wire [3:0]    st_abort,
  input  wire [3:0]    hdr_valid,
  input  wire [3:0]    hdr_vlan,
  input  wire [11:0]   hdr_pcp,

  input  wire [3:0]    ct_carrier,
  input  wire [3:0]    ct_sfd,
  input  wire [3:0]    ct_valid,
  input  wire [31:0]   ct_data,
  input  wire [3:0]    ct_eof,
  input  wire [3:0]    ct_bad,
  input  wire [3:0]    ct_error,
  input  wire [63:0]   ct_frame_id,
  input  wire [3:0]    ct_frame_id_valid,
  input  wire [43:0]   ct_length,

  output wire [3:0]    lookup_req,
  input  wire [3:0]    lookup_ack,
  input  wire [15:0]   dest_mask,
  output wire [3:0]    learn_req,

  input  wire [3:0]    sched_local_start,
  input  wire [43:0]   sched_length,
  input  wire [7:0]    sched_bank,
  input  wire [23:0]   sched_cell,
  input  wire [3:0]    sched_ct_open,
  input  wire [7:0]    sched_source,
  input  wire [63:0]   sched_frame_id,
  output wire [3:0]    ct_taken,
  output wire [3:0]    ct_hold,
  output wire [3:0]    port_busy,

  output wire [3:0]    tx_start,
  output wire [7:0]    tx_kind,
  output wire [7:0]    tx_frame_num,
  output wire [7:0]    tx_frag_count,
  output wire [3:0]    tx_through,
  output wire [3:0]    tx_append_fcs,
  output wire [3:0]    tx_sfd,
  output wire [3:0]    tx_byte_valid,
  output wire [31:0]   tx_byte_data,
  output wire [3:0]    tx_byte_last,
  output wire [3:0]    tx_cut,
  output wire [3:0]    tx_stomp,
  input  wire [3:0]    tx_byte_req,
  input  wire [3:0]    tx_busy,
  input  wire [3:0]    tx_done,

  input  wire [3:0]    bank_req,
  input  wire [1:0]    desc_req,
  input  wire          mem_we,
  input  wire [10:0]   mem_addr,
  input  wire [31:0]   mem_wdata,
  output wire [3:0]    bank_ack,
  output wire [127:0]  bank_rdata,
  output wire [1:0]    desc_ack,
  output wire [63:0]   desc_rdata,

  output reg  [8:0]    free_cells,
  output wire [3:0]    cut_pending,
  output reg  [3:0]    ev_drop
);

  integer i;

  // Write bus from the store path
  wire        wr_valid;
  wire [1:0]  wr_bank;
  wire [5:0]  wr_cell;
  wire [3:0]  wr_word;
  wire        wr_half;
  wire [31:0] wr_data;
  wire [3:0]  wr_mask;

  // Port reads
  wire [3:0]   rd_req;
  wire [7:0]   rd_bank;
  wire [23:0]  rd_cell;
  wire [15:0]  rd_word;
  wire [3:0]   rd_half;
  wire [127:0] rd_data;
  wire [15:0]  rd_valid;
  wire [31:0]  link_data;
  wire [15:0]  link_valid;

  // Cell bookkeeping
  wire [3:0]  cand_valid;
  wire [23:0] cand_cell;
  wire [27:0] free_count;
  wire [3:0]  take;
  wire [5:0]  take_cell;
  wire [3:0]  link_we;
  wire [5:0]  link_cell;
  wire [7:0]  link_value;
  wire [3:0]  rc_set;
  wire [5:0]  rc_set_cell;
  wire [1:0]  rc_set_value;

  wire [5:0]  rel_cell;
  wire [3:0]  rel_valid;
  wire [31:0] rel_link;
  wire [7:0]  rel_rc;
  wire [5:0]  rel_wcell;
  wire [3:0]  rel_rc_we;
  wire [1:0]  rel_rc_value;
  wire [3:0]  rel_free;

  // Frame banks
  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_bank
      frame_bank #(
        .BANK (b)
      ) u_bank (
        .clk          (clk),
        .rst_n        (rst_n),
        .host_cells   (host_cells),
        .sram_men     (fbank_men[b]),
        .sram_wen     (fbank_wen[b]),
        .sram_ren     (fbank_ren[b]),
        .sram_addr    (fbank_addr[10*b +: 10]),
        .sram_din     (fbank_din[64*b +: 64]),
        .sram_bm      (fbank_bm[64*b +: 64]),
        .sram_dout    (fbank_dout[64*b +: 64]),
        .wr_valid     (wr_valid),
        .wr_bank      (wr_bank),
        .wr_cell      (wr_cell),
        .wr_word      (wr_word),
        .wr_half      (wr_half),
        .wr_data      (wr_data),
        .wr_mask      (wr_mask),
        .rd_req       (rd_req),
        .rd_bank      (rd_bank),
        .rd_cell      (rd_cell),
        .rd_word      (rd_word),
        .rd_half      (rd_half),
        .rd_data      (rd_data[32*b +: 32]),
        .rd_valid     (rd_valid[4*b +: 4]),
        .link_data    (link_data[8*b +: 8]),
        .link_valid   (link_valid[4*b +: 4]),
        .host_req     (bank_req[b]),
        .host_we      (mem_we),
        .host_addr    (mem_addr),
        .host_wdata   (mem_wdata),
        .host_ack     (bank_ack[b]),
        .host_rdata   (bank_rdata[32*b +: 32]),
        .cand_valid   (cand_valid[b]),
        .cand_cell    (cand_cell[6*b +: 6]),
        .take         (take[b]),
        .take_cell    (take_cell),
        .free_count   (free_count[7*b +: 7]),
        .link_we      (link_we[b]),
        .link_cell    (link_cell),
        .link_value   (link_value),
        .rc_set       (rc_set[b]),
        .rc_set_cell  (rc_set_cell),
        .rc_set_value (rc_set_value),
        .rel_cell     (rel_cell),
        .rel_valid    (rel_valid[b]),
        .rel_link     (rel_link[8*b +: 8]),
        .rel_rc       (rel_rc[2*b +: 2]),
        .rel_wcell    (rel_wcell),
        .rel_rc_we    (rel_rc_we[b]),
        .rel_rc_value (rel_rc_value),
        .rel_free     (rel_free[b])
      );
    end
  endgenerate

  // Store path
  wire [1:0]  enq_req;
  wire [3:0]  enq_ports;
  wire [2:0]  enq_queue;
  wire [1:0]  enq_bank;
  wire [5:0]  enq_cell;
  wire [10:0] enq_length;
  wire [1:0]  enq_ack;
  wire [3:0]  enq_ok;

  wire        store_rel_req;
  wire [7:0]  store_rel_first;
  wire [3:0]  store_rel_cells;
  wire [1:0]  store_rel_dec;
  wire [3:0]  drop_rx;
  wire [3:0]  drop_tx;
  wire [3:0]  lane_taken;
  wire [4:0]  release_ack;

  store_control #(
    .QUEUES (QUEUES)
  ) u_store (
    .clk          (clk),
    .rst_n        (rst_n),
    .st_valid     (st_valid),
    .st_data      (st_data),
    .st_sof       (st_sof),
    .st_eof       (st_eof),
    .st_good      (st_good),
    .st_length    (st_length),
    .st_abort     (st_abort),
    .hdr_valid    (hdr_valid),
    .hdr_vlan     (hdr_vlan),
    .hdr_pcp      (hdr_pcp),
    .lookup_req   (lookup_req),
    .lookup_ack   (lookup_ack),
    .dest_mask    (dest_mask),
    .learn_req    (learn_req),
    .ct_taken     (lane_taken),
    .ct_carrier   (ct_carrier),
    .wr_valid     (wr_valid),
    .wr_bank      (wr_bank),
    .wr_cell      (wr_cell),
    .wr_word      (wr_word),
    .wr_half      (wr_half),
    .wr_data      (wr_data),
    .wr_mask      (wr_mask),
    .cand_valid   (cand_valid),
    .cand_cell    (cand_cell),
    .take         (take),
    .take_cell    (take_cell),
    .link_we      (link_we),
    .link_cell    (link_cell),
    .link_value   (link_value),
    .rc_set       (rc_set),
    .rc_set_cell  (rc_set_cell),
    .rc_set_value (rc_set_value),
    .enq_req      (enq_req),
    .enq_ports    (enq_ports),
    .enq_queue    (enq_queue),
    .enq_bank     (enq_bank),
    .enq_cell     (enq_cell),
    .enq_length   (enq_length),
    .enq_ack      (enq_ack),
    .enq_ok       (enq_ok),
    .rel_req      (store_rel_req),
    .rel_first    (store_rel_first),
    .rel_cells    (store_rel_cells),
    .rel_dec      (store_rel_dec),
    .rel_ack      (release_ack[4]),
    .drop_rx      (drop_rx),
    .drop_tx      (drop_tx)
  );

  // Release engine, sources 0 to 3 are the egress ports and 4 the store path
  wire [3:0]  port_rel_req;
  wire [31:0] port_rel_first;
  wire [15:0] port_rel_cells;
  wire [7:0]  port_rel_dec;

  cell_release #(
    .SOURCES (5)
  ) u_release (
    .clk          (clk),
    .rst_n        (rst_n),
    .req          ({store_rel_req, port_rel_req}),
    .req_first    ({store_rel_first, port_rel_first}),
    .req_cells    ({store_rel_cells, port_rel_cells}),
    .req_dec      ({store_rel_dec, port_rel_dec}),
    .ack          (release_ack),
    .rel_cell     (rel_cell),
    .rel_valid    (rel_valid),
    .rel_link     (rel_link),
    .rel_rc       (rel_rc),
    .rel_wcell    (rel_wcell),
    .rel_rc_we    (rel_rc_we),
    .rel_rc_value (rel_rc_value),
    .rel_free     (rel_free)
  );

  // Queue managers, west for ports 0 and 1, east for ports 2 and 3
  wire [3:0]            deq;
  wire [11:0]           deq_queue;
  wire [4*QUEUES-1:0]   head_valid;
  wire [44*QUEUES-1:0]  head_length;
  wire [8*QUEUES-1:0]   head_bank;
  wire [24*QUEUES-1:0]  head_cell;

  genvar s;
  generate
    for (s = 0; s < 2; s = s + 1) begin : g_side
      queue_manager #(
        .QUEUES (QUEUES)
      ) u_queues (
        .clk         (clk),
        .rst_n       (rst_n),
        .sram_men    (desc_men[s]),
        .sram_wen    (desc_wen[s]),
        .sram_ren    (desc_ren[s]),
        .sram_addr   (desc_addr[8*s +: 8]),
        .sram_din    (desc_din[32*s +: 32]),
        .sram_bm     (desc_bm[32*s +: 32]),
        .sram_dout   (desc_dout[32*s +: 32]),
        .enq_req     (enq_req[s]),
        .enq_ports   (enq_ports[2*s +: 2]),
        .enq_queue   (enq_queue),
        .enq_bank    (enq_bank),
        .enq_cell    (enq_cell),
        .enq_length  (enq_length),
        .enq_ack     (enq_ack[s]),
        .enq_ok      (enq_ok[2*s +: 2]),
        .deq         (deq[2*s +: 2]),
        .deq_queue   (deq_queue[6*s +: 6]),
        .head_valid  (head_valid[2*QUEUES*s +: 2*QUEUES]),
        .head_length (head_length[22*QUEUES*s +: 22*QUEUES]),
        .head_bank   (head_bank[4*QUEUES*s +: 4*QUEUES]),
        .head_cell   (head_cell[12*QUEUES*s +: 12*QUEUES]),
        .host_req    (desc_req[s]),
        .host_addr   (mem_addr[7:0]),
        .host_ack    (desc_ack[s]),
        .host_rdata  (desc_rdata[32*s +: 32])
      );
    end
  endgenerate

  // Gate and select per egress port
  wire [3:0]  grant;
  wire [11:0] grant_queue;
  wire [7:0]  grant_kind;
  wire [95:0] time_left;
  wire [3:0]  mux_ready;
  wire [43:0] cut_length;
  wire [3:0]  mux_drop;

  genvar p;
  generate
    for (p = 0; p < 4; p = p + 1) begin : g_port
      wire [3:0] port_rd_valid   = {rd_valid[12 + p], rd_valid[8 + p], rd_valid[4 + p], rd_valid[p]};
      wire [3:0] port_link_valid = {link_valid[12 + p], link_valid[8 + p], link_valid[4 + p], link_valid[p]};

      egress_gate #(
        .QUEUES     (QUEUES),
        .START_LEAD (START_LEAD)
      ) u_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .head_valid  (head_valid[QUEUES*p +: QUEUES]),
        .head_length (head_length[11*QUEUES*p +: 11*QUEUES]),
        .cut_pending (cut_pending[p]),
        .cut_length  (cut_length[11*p +: 11]),
        .ready       (mux_ready[p]),
        .ns_to_red   (ns_to_red),
        .line_delay  (line_delay[16*p +: 16]),
        .red_phase   (red_phase),
        .sched_en    (sched_en),
        .green_len   (green_len),
        .preempt_en  (preempt_en[p]),
        .port_en     (port_en[p]),
        .grant       (grant[p]),
        .grant_queue (grant_queue[3*p +: 3]),
        .grant_kind  (grant_kind[2*p +: 2]),
        .time_left   (time_left[24*p +: 24])
      );

      egress_mux #(
        .QUEUES (QUEUES),
        .PORT   (p)
      ) u_mux (
        .clk               (clk),
        .rst_n             (rst_n),
        .grant             (grant[p]),
        .grant_queue       (grant_queue[3*p +: 3]),
        .grant_kind        (grant_kind[2*p +: 2]),
        .time_left         (time_left[24*p +: 24]),
        .ready             (mux_ready[p]),
        .cut_pending       (cut_pending[p]),
        .cut_length        (cut_length[11*p +: 11]),
        .head_length       (head_length[11*QUEUES*p +: 11*QUEUES]),
        .head_bank         (head_bank[2*QUEUES*p +: 2*QUEUES]),
        .head_cell         (head_cell[6*QUEUES*p +: 6*QUEUES]),
        .deq               (deq[p]),
        .deq_queue         (deq_queue[3*p +: 3]),
        .rd_req            (rd_req[p]),
        .rd_bank           (rd_bank[2*p +: 2]),
        .rd_cell           (rd_cell[6*p +: 6]),
        .rd_word           (rd_word[4*p +: 4]),
        .rd_half           (rd_half[p]),
        .rd_data           (rd_data),
        .rd_valid          (port_rd_valid),
        .link_data         (link_data),
        .link_valid        (port_link_valid),
        .rel_req           (port_rel_req[p]),
        .rel_first         (port_rel_first[8*p +: 8]),
        .rel_cells         (port_rel_cells[4*p +: 4]),
        .rel_dec           (port_rel_dec[2*p +: 2]),
        .rel_ack           (release_ack[p]),
        .drop              (mux_drop[p]),
        .sched_local_start (sched_local_start[p]),
        .sched_length      (sched_length[11*p +: 11]),
        .sched_bank        (sched_bank[2*p +: 2]),
        .sched_cell        (sched_cell[6*p +: 6]),
        .sched_ct_open     (sched_ct_open[p]),
        .sched_source      (sched_source[2*p +: 2]),
        .sched_frame_id    (sched_frame_id[16*p +: 16]),
        .ct_taken          (ct_taken[p]),
        .ct_hold           (ct_hold[p]),
        .port_busy         (port_busy[p]),
        .ct_carrier        (ct_carrier),
        .ct_sfd            (ct_sfd),
        .ct_valid          (ct_valid),
        .ct_data           (ct_data),
        .ct_eof            (ct_eof),
        .ct_bad            (ct_bad),
        .ct_error          (ct_error),
        .ct_frame_id       (ct_frame_id),
        .ct_frame_id_valid (ct_frame_id_valid),
        .tx_start          (tx_start[p]),
        .tx_kind           (tx_kind[2*p +: 2]),
        .tx_frame_num      (tx_frame_num[2*p +: 2]),
        .tx_frag_count     (tx_frag_count[2*p +: 2]),
        .tx_through        (tx_through[p]),
        .tx_append_fcs     (tx_append_fcs[p]),
        .tx_sfd            (tx_sfd[p]),
        .tx_byte_valid     (tx_byte_valid[p]),
        .tx_byte_data      (tx_byte_data[8*p +: 8]),
        .tx_byte_last      (tx_byte_last[p]),
        .tx_cut            (tx_cut[p]),
        .tx_stomp          (tx_stomp[p]),
        .tx_byte_req       (tx_byte_req[p]),
        .tx_busy           (tx_busy[p]),
        .tx_done           (tx_done[p])
      );
    end
  endgenerate

  // Tell each receive lane that its frame went through
  genvar l;
  generate
    for (l = 0; l < 4; l = l + 1) begin : g_taken
      assign lane_taken[l] = (ct_taken[0] && sched_source[1:0] == l)
                             || (ct_taken[1] && sched_source[3:2] == l)
                             || (ct_taken[2] && sched_source[5:4] == l)
                             || (ct_taken[3] && sched_source[7:6] == l);
    end
  endgenerate

  // Count free cells outside the host area
  wire [8:0] free_sum = {2'b00, free_count[6:0]} + {2'b00, free_count[13:7]}
                        + {2'b00, free_count[20:14]} + {2'b00, free_count[27:21]};
  wire [8:0] host_sum = {1'b0, host_cells, 2'b00};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      free_cells <= 9'd0;
    else if (free_sum > host_sum)
      free_cells <= free_sum - host_sum;
    else
      free_cells <= 9'd0;
  end

  // Spread drop events that meet on one port over several cycles
  reg [1:0] drop_backlog [0:3];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_drop <= 4'd0;
      for (i = 0; i < 4; i = i + 1)
        drop_backlog[i] <= 2'd0;
    end else begin
      for (i = 0; i < 4; i = i + 1) begin
        ev_drop[i] <= (drop_backlog[i] != 2'd0) || drop_rx[i] || drop_tx[i] || mux_drop[i];
        drop_backlog[i] <= drop_backlog[i]
                           + {1'b0, drop_rx[i]} + {1'b0, drop_tx[i]} + {1'b0, mux_drop[i]}
                           - {1'b0, ((drop_backlog[i] != 2'd0) || drop_rx[i] || drop_tx[i] || mux_drop[i])};
      end
    end
  end

endmodule
