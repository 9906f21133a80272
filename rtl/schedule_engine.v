// Schedule engine of two egress ports

module schedule_engine #(
  parameter [23:0] LEAD = 24'd65,
  parameter [23:0] CT_LEAD = 24'd80
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        sched_en,
  input  wire [1:0]  port_phase,
  input  wire        cycle_start,
  input  wire [23:0] cycle_offset,
  input  wire [15:0] line_delay0,
  input  wire [15:0] line_delay1,
  input  wire [15:0] ct_window,
  output reg         sram_men,
  output reg         sram_wen,
  output reg         sram_ren,
  output reg  [8:0]  sram_addr,
  output reg  [63:0] sram_din,
  output reg  [63:0] sram_bm,
  input  wire [63:0] sram_dout,
  input  wire        host_req,
  input  wire        host_we,
  input  wire [9:0]  host_addr,
  input  wire [31:0] host_wdata,
  output reg         host_ack,
  output reg  [31:0] host_rdata,
  input  wire [1:0]  port_busy,
  input  wire [1:0]  ct_taken,
  input  wire [1:0]  ct_hold,
  output wire [1:0]  local_start,
  output wire [1:0]  ct_open,
  output wire [1:0]  miss,
  output wire [10:0] frame_length0,
  output wire [1:0]  local_bank0,
  output wire [5:0]  local_cell0,
  output wire [1:0]  ct_source0,
  output wire [15:0] ct_frame_id0,
  output wire [10:0] frame_length1,
  output wire [1:0]  local_bank1,
  output wire [5:0]  local_cell1,
  output wire [1:0]  ct_source1,
  output wire [15:0] ct_frame_id1
);

  reg  [1:0] slot;
  reg        slot_parity;
  reg        host_busy;
  reg  [2:0] tag_valid;
  reg  [2:0] tag_host;
  reg  [2:0] tag_port;
  reg  [2:0] tag_half;
  reg  [7:0] tag_index0;
  reg  [7:0] tag_index1;
  reg  [7:0] tag_index2;
  wire [1:0] fetch_need;
  wire [7:0] fetch_index0;
  wire [7:0] fetch_index1;

  // Share the memory in a round of three slots: port 0, port 1, and a
  // host slot. A port slot goes to the host when its port has nothing to
  // read, and the host slot to the ports when the host is idle, so the
  // memory is read every cycle and the host waits at most two cycles.
  wire host_pending = host_req & ~host_busy & ~host_ack;
  wire slot_port0 = (slot == 2'd0);
  wire slot_port1 = (slot == 2'd1);
  wire slot_host = (slot == 2'd2);
  wire spare_port = slot_parity ? fetch_need[1] : ~fetch_need[0];
  wire grant0 = (slot_port0 & fetch_need[0]) | (slot_host & ~host_pending & fetch_need[0] & ~spare_port);
  wire grant1 = (slot_port1 & fetch_need[1]) | (slot_host & ~host_pending & fetch_need[1] & spare_port);
  wire grant_host = host_pending & ~grant0 & ~grant1;

  // Count the slots
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 2'd0;
      slot_parity <= 1'b0;
    end else if (slot_host) begin
      slot <= 2'd0;
      slot_parity <= ~slot_parity;
    end else begin
      slot <= slot + 2'd1;
    end
  end

  // Issue the access from registers
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_men <= 1'b0;
      sram_wen <= 1'b0;
      sram_ren <= 1'b0;
      sram_addr <= 9'd0;
      sram_din <= 64'd0;
      sram_bm <= 64'd0;
    end else begin
      sram_men <= grant0 | grant1 | grant_host;
      sram_wen <= grant_host & host_we;
      sram_ren <= grant0 | grant1 | (grant_host & ~host_we);
      if (grant_host)
        sram_addr <= host_addr[9:1];
      else if (grant1)
        sram_addr <= {1'b1, fetch_index1};
      else
        sram_addr <= {1'b0, fetch_index0};
      sram_din <= {host_wdata, host_wdata};
      if (host_addr[0])
        sram_bm <= {{32{1'b1}}, 32'd0};
      else
        sram_bm <= {32'd0, {32{1'b1}}};
    end
  end

  // Track each access to its read data, two registers behind the issue
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= 3'd0;
      tag_host <= 3'd0;
      tag_port <= 3'd0;
      tag_half <= 3'd0;
      tag_index0 <= 8'd0;
      tag_index1 <= 8'd0;
      tag_index2 <= 8'd0;
    end else begin
      tag_valid <= {tag_valid[1:0], grant0 | grant1 | grant_host};
      tag_host <= {tag_host[1:0], grant_host};
      tag_port <= {tag_port[1:0], grant1};
      tag_half <= {tag_half[1:0], host_addr[0]};
      tag_index0 <= grant1 ? fetch_index1 : fetch_index0;
      tag_index1 <= tag_index0;
      tag_index2 <= tag_index1;
    end
  end

  // Answer the host
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_busy <= 1'b0;
      host_ack <= 1'b0;
      host_rdata <= 32'd0;
    end else begin
      host_ack <= tag_valid[2] & tag_host[2];
      if (grant_host)
        host_busy <= 1'b1;
      else if (host_ack)
        host_busy <= 1'b0;
      if (tag_valid[2] & tag_host[2])
        host_rdata <= tag_half[2] ? sram_dout[63:32] : sram_dout[31:0];
    end
  end

  wire read_valid0 = tag_valid[2] & ~tag_host[2] & ~tag_port[2];
  wire read_valid1 = tag_valid[2] & ~tag_host[2] & tag_port[2];

  schedule_port #(
    .LEAD    (LEAD),
    .CT_LEAD (CT_LEAD)
  ) u_port0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .sched_en     (sched_en),
    .phase        (port_phase[0]),
    .cycle_start  (cycle_start),
    .cycle_offset (cycle_offset),
    .line_delay   (line_delay0),
    .ct_window    (ct_window),
    .fetch_index  (fetch_index0),
    .fetch_need   (fetch_need[0]),
    .read_valid   (read_valid0),
    .read_index   (tag_index2),
    .read_data    (sram_dout),
    .port_busy    (port_busy[0]),
    .ct_taken     (ct_taken[0]),
    .ct_hold      (ct_hold[0]),
    .local_start  (local_start[0]),
    .ct_open      (ct_open[0]),
    .frame_length (frame_length0),
    .local_bank   (local_bank0),
    .local_cell   (local_cell0),
    .ct_source    (ct_source0),
    .ct_frame_id  (ct_frame_id0),
    .miss         (miss[0])
  );

  schedule_port #(
    .LEAD    (LEAD),
    .CT_LEAD (CT_LEAD)
  ) u_port1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .sched_en     (sched_en),
    .phase        (port_phase[1]),
    .cycle_start  (cycle_start),
    .cycle_offset (cycle_offset),
    .line_delay   (line_delay1),
    .ct_window    (ct_window),
    .fetch_index  (fetch_index1),
    .fetch_need   (fetch_need[1]),
    .read_valid   (read_valid1),
    .read_index   (tag_index2),
    .read_data    (sram_dout),
    .port_busy    (port_busy[1]),
    .ct_taken     (ct_taken[1]),
    .ct_hold      (ct_hold[1]),
    .local_start  (local_start[1]),
    .ct_open      (ct_open[1]),
    .frame_length (frame_length1),
    .local_bank   (local_bank1),
    .local_cell   (local_cell1),
    .ct_source    (ct_source1),
    .ct_frame_id  (ct_frame_id1),
    .miss         (miss[1])
  );

endmodule
