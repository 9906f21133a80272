// Learned address table

module address_table (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_enable,
  input  wire [3:0]  port_en,
  input  wire [15:0] age_time,
  input  wire [3:0]  lookup_req,
  input  wire [3:0]  learn_req,
  input  wire [47:0] hdr_da0,
  input  wire [47:0] hdr_sa0,
  input  wire [47:0] hdr_da1,
  input  wire [47:0] hdr_sa1,
  input  wire [47:0] hdr_da2,
  input  wire [47:0] hdr_sa2,
  input  wire [47:0] hdr_da3,
  input  wire [47:0] hdr_sa3,
  output reg  [3:0]  lookup_ack,
  output reg  [3:0]  dest_mask0,
  output reg  [3:0]  dest_mask1,
  output reg  [3:0]  dest_mask2,
  output reg  [3:0]  dest_mask3
);

  // Core cycles per millisecond at 100 MHz
  localparam [16:0] TICK_LAST = 17'd99999;

  // Group bit of an address: the first octet on the wire is bits 47:40
  localparam GROUP_BIT = 40;

  reg  [3:0]  lookup_pending;
  reg  [3:0]  learn_pending;
  reg         key_valid;
  reg         key_learn;
  reg  [1:0]  key_port;
  reg  [47:0] key;
  reg         match_valid;
  reg         match_learn;
  reg  [1:0]  match_port;
  reg  [47:0] match_key;
  reg  [31:0] match_vector;
  reg  [31:0] free_vector;
  reg  [31:0] valid;
  reg  [16:0] tick_count;
  reg  [16:0] now_ms;
  reg  [4:0]  scan_index;
  reg         scan_read_valid;
  reg  [4:0]  scan_read_index;
  reg  [16:0] scan_read_stamp;
  reg         scan_age_valid;
  reg  [4:0]  scan_age_index;
  reg  [16:0] scan_age;
  reg         written;
  reg  [4:0]  written_index;
  wire [31:0] oldest_vector;
  wire [4:0]  order_next [0:32];
  wire [31:0] entry_match;
  wire [1:0]  entry_port [0:31];
  wire [16:0] entry_stamp [0:31];
  wire [31:0] write_enable;

  // Queue the requests of the four receive ports
  wire [3:0] lookup_grant;
  wire [3:0] learn_grant;
  wire learn_in_flight = (key_valid & key_learn) | (match_valid & match_learn);

  assign lookup_grant[0] = lookup_pending[0];
  assign lookup_grant[1] = lookup_pending[1] & ~lookup_pending[0];
  assign lookup_grant[2] = lookup_pending[2] & ~(|lookup_pending[1:0]);
  assign lookup_grant[3] = lookup_pending[3] & ~(|lookup_pending[2:0]);

  // Serialize learning, so a learn always sees the table after the last one
  wire learn_allowed = ~(|lookup_pending) & ~learn_in_flight;
  assign learn_grant[0] = learn_allowed & learn_pending[0];
  assign learn_grant[1] = learn_allowed & learn_pending[1] & ~learn_pending[0];
  assign learn_grant[2] = learn_allowed & learn_pending[2] & ~(|learn_pending[1:0]);
  assign learn_grant[3] = learn_allowed & learn_pending[3] & ~(|learn_pending[2:0]);

  wire [3:0] grant = lookup_grant | learn_grant;
  wire [1:0] grant_port = {grant[3] | grant[2], grant[3] | grant[1]};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_pending <= 4'd0;
      learn_pending <= 4'd0;
    end else begin
      lookup_pending <= (lookup_pending & ~lookup_grant) | lookup_req;
      learn_pending <= (learn_pending & ~learn_grant) | learn_req;
    end
  end

  // Select the key of the granted port
  reg [47:0] key_select;

  always @(*) begin
    case (grant_port)
      2'd0: key_select = (|lookup_grant) ? hdr_da0 : hdr_sa0;
      2'd1: key_select = (|lookup_grant) ? hdr_da1 : hdr_sa1;
      2'd2: key_select = (|lookup_grant) ? hdr_da2 : hdr_sa2;
      default: key_select = (|lookup_grant) ? hdr_da3 : hdr_sa3;
    endcase
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      key_valid <= 1'b0;
      key_learn <= 1'b0;
      key_port <= 2'd0;
      key <= 48'd0;
    end else begin
      key_valid <= |grant;
      key_learn <= ~(|lookup_grant);
      key_port <= grant_port;
      key <= key_select;
    end
  end

  // Compare the key with all entries
  wire [31:0] free_now = ~valid;
  wire [31:0] first_free = free_now & ~(free_now - 32'd1);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_valid <= 1'b0;
      match_learn <= 1'b0;
      match_port <= 2'd0;
      match_key <= 48'd0;
      match_vector <= 32'd0;
      free_vector <= 32'd0;
    end else begin
      match_valid <= key_valid;
      match_learn <= key_learn;
      match_port <= key_port;
      match_key <= key;
      match_vector <= entry_match & valid;
      free_vector <= first_free;
    end
  end

  // Resolve a lookup into a destination mask
  wire hit = |match_vector;
  reg  [1:0] hit_port;
  integer i;

  always @(*) begin
    hit_port = 2'd0;
    for (i = 0; i < 32; i = i + 1)
      hit_port = hit_port | (match_vector[i] ? entry_port[i] : 2'd0);
  end

  wire [3:0] receive_mask = 4'd1 << match_port;
  wire [3:0] known_mask = 4'd1 << hit_port;
  wire flood = match_key[GROUP_BIT] | ~hit;
  wire [3:0] forward_mask = (flood ? 4'hF : known_mask) & port_en & ~receive_mask;
  wire lookup_done = match_valid & ~match_learn;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_ack <= 4'd0;
      dest_mask0 <= 4'd0;
      dest_mask1 <= 4'd0;
      dest_mask2 <= 4'd0;
      dest_mask3 <= 4'd0;
    end else begin
      lookup_ack <= lookup_done ? receive_mask : 4'd0;
      if (lookup_done & (match_port == 2'd0))
        dest_mask0 <= forward_mask;
      if (lookup_done & (match_port == 2'd1))
        dest_mask1 <= forward_mask;
      if (lookup_done & (match_port == 2'd2))
        dest_mask2 <= forward_mask;
      if (lookup_done & (match_port == 2'd3))
        dest_mask3 <= forward_mask;
    end
  end

  // Learn into the matching entry, a free one or the oldest
  wire learn_done = match_valid & match_learn & ~match_key[GROUP_BIT];
  wire table_full = ~(|free_vector);
  wire [31:0] target_vector = hit ? match_vector : (table_full ? oldest_vector : free_vector);

  assign write_enable = learn_done ? target_vector : 32'd0;

  // Keep the entries in the order of their last write, newest first. The
  // last place names the oldest entry, the one whose address has gone
  // longest without a frame. The order follows a write one cycle later,
  // which is safe because learns are serialized and two writes are at
  // least three cycles apart.
  reg [4:0] write_index;
  integer j;

  always @(*) begin
    write_index = 5'd0;
    for (j = 0; j < 32; j = j + 1)
      write_index = write_index | (write_enable[j] ? j[4:0] : 5'd0);
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= 1'b0;
      written_index <= 5'd0;
    end else begin
      written <= |write_enable;
      written_index <= write_index;
    end
  end

  // Check that no write meets the order update of the write before it
  a_write_spacing: assert property (@(posedge clk) disable iff (!rst_n)
    written |-> ~(|write_enable));

  // Count milliseconds
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_count <= 17'd0;
      now_ms <= 17'd0;
    end else if (tick_count == TICK_LAST) begin
      tick_count <= 17'd0;
      now_ms <= now_ms + 17'd1;
    end else begin
      tick_count <= tick_count + 17'd1;
    end
  end

  // Scan one entry per cycle for aging. A write to an entry already read by
  // the scan voids that reading, so a refreshed entry is never aged out on
  // its old stamp.
  wire [31:0] scan_read_hit = write_enable & (32'd1 << scan_index);
  wire [31:0] scan_age_hit = write_enable & (32'd1 << scan_read_index);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_index <= 5'd0;
      scan_read_valid <= 1'b0;
      scan_read_index <= 5'd0;
      scan_read_stamp <= 17'd0;
      scan_age_valid <= 1'b0;
      scan_age_index <= 5'd0;
      scan_age <= 17'd0;
    end else begin
      scan_index <= scan_index + 5'd1;
      scan_read_valid <= valid[scan_index] & ~(|scan_read_hit);
      scan_read_index <= scan_index;
      scan_read_stamp <= entry_stamp[scan_index];
      scan_age_valid <= scan_read_valid & ~(|scan_age_hit);
      scan_age_index <= scan_read_index;
      scan_age <= now_ms - scan_read_stamp;
    end
  end

  // Age out only after AGE_TIME whole milliseconds have passed. The stamps
  // have one bit more than AGE_TIME, so an entry is scanned out long before
  // its age could wrap.
  wire expire = scan_age_valid & (age_time != 16'd0) & (scan_age > {1'b0, age_time});
  wire [31:0] expire_vector = expire ? (32'd1 << scan_age_index) : 32'd0;

  // Set on learning, clear on aging; a learn wins over aging
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      valid <= 32'd0;
    else
      valid <= (valid & ~expire_vector) | write_enable;
  end

  // Hold the entries
  genvar n;

  generate
    for (n = 0; n < 32; n = n + 1) begin : g_entry
      address_entry u_entry (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_enable   (test_enable),
        .write         (write_enable[n]),
        .write_address (match_key),
        .write_port    (match_port),
        .write_stamp   (now_ms),
        .key           (key),
        .match         (entry_match[n]),
        .port          (entry_port[n]),
        .stamp         (entry_stamp[n])
      );
    end
  endgenerate

  // Move the written entry to the first place and the entries ahead of its
  // old place one place back
  wire [32:0] behind_write;

  assign behind_write[32] = 1'b0;
  assign order_next[0] = written_index;

  generate
    for (n = 0; n < 32; n = n + 1) begin : g_order
      localparam [4:0] FIRST_ENTRY = 31 - n;
      reg [4:0] entry;

      assign behind_write[n] = behind_write[n + 1] | (entry == written_index);

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          entry <= FIRST_ENTRY;
        else if (written & behind_write[n])
          entry <= order_next[n];
      end

      assign order_next[n + 1] = entry;
    end
  endgenerate

  assign oldest_vector = 32'd1 << order_next[32];

endmodule
