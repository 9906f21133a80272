// Schedule list of one egress port

module schedule_port #(
  parameter [23:0] LEAD = 24'd65,
  parameter [23:0] CT_LEAD = 24'd80
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        sched_en,
  input  wire        phase,
  input  wire        cycle_start,
  input  wire [23:0] cycle_offset,
  input  wire [15:0] line_delay,
  input  wire [15:0] ct_window,
  output reg  [7:0]  fetch_index,
  output wire        fetch_need,
  input  wire        read_valid,
  input  wire [7:0]  read_index,
  input  wire [63:0] read_data,
  input  wire        port_busy,
  input  wire        ct_taken,
  input  wire        ct_hold,
  output reg         local_start,
  output reg         ct_open,
  output reg  [10:0] frame_length,
  output reg  [1:0]  local_bank,
  output reg  [5:0]  local_cell,
  output reg  [1:0]  ct_source,
  output reg  [15:0] ct_frame_id,
  output reg         miss
);

  localparam [2:0] SOURCE_LOCAL = 3'd4;

  reg        active;
  reg        half_valid;
  reg [39:0] half_fields;
  reg [11:0] half_send_high;
  reg [12:0] half_start_low;
  reg [12:0] half_open_low;
  reg [12:0] half_close_low;
  reg        entry_valid;
  reg        entry_checked;
  reg [39:0] entry_fields;
  reg [23:0] start_at;
  reg [23:0] open_at;
  reg [23:0] close_at;
  reg [18:0] start_lead;
  reg [18:0] open_lead;
  reg [18:0] close_lead;
  reg        start_reached;
  reg        open_reached;
  reg        close_passed;
  reg        hold_last;

  // Keep entry 0 fetched between lists, so the first entry is ready at the
  // cycle start instead of a read round trip later.
  assign fetch_need = sched_en;

  // Take read data of the current entry
  wire take_read = read_valid & (read_index == fetch_index) & sched_en;

  // Sum the leads of this port: line delay plus the fixed lead, and for
  // the through window also the window half width. These change only with
  // the configuration.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_lead <= 19'd0;
      open_lead <= 19'd0;
      close_lead <= 19'd0;
    end else begin
      start_lead <= {3'd0, line_delay} + LEAD[18:0];
      open_lead <= {3'd0, line_delay} + {3'd0, ct_window} + CT_LEAD[18:0];
      close_lead <= {3'd0, line_delay} - {3'd0, ct_window} + CT_LEAD[18:0];
    end
  end

  // Subtract the leads from the send time of the read entry in two 12-bit
  // halves, so no borrow runs over more than 14 bits in a cycle.
  // close_lead is signed.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_fields <= 40'd0;
      half_send_high <= 12'd0;
      half_start_low <= 13'd0;
      half_open_low <= 13'd0;
      half_close_low <= 13'd0;
    end else if (take_read) begin
      half_fields <= read_data[63:24];
      half_send_high <= read_data[23:12];
      half_start_low <= {1'b0, read_data[11:0]} - {1'b0, start_lead[11:0]};
      half_open_low <= {1'b0, read_data[11:0]} - {1'b0, open_lead[11:0]};
      half_close_low <= {1'b0, read_data[11:0]} - {1'b0, close_lead[11:0]};
    end
  end

  wire [13:0] start_high = {2'b00, half_send_high} - {{7{start_lead[18]}}, start_lead[18:12]} - {13'd0, half_start_low[12]};
  wire [13:0] open_high = {2'b00, half_send_high} - {{7{open_lead[18]}}, open_lead[18:12]} - {13'd0, half_open_low[12]};
  wire [13:0] close_high = {2'b00, half_send_high} - {{7{close_lead[18]}}, close_lead[18:12]} - {13'd0, half_close_low[12]};

  // Saturate the times to the 24-bit cycle offset
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_fields <= 40'd0;
      start_at <= 24'd0;
      open_at <= 24'd0;
      close_at <= 24'd0;
    end else begin
      entry_fields <= half_fields;
      if (start_high[13])
        start_at <= 24'd0;
      else if (start_high[12])
        start_at <= 24'hFFFFFF;
      else
        start_at <= {start_high[11:0], half_start_low[11:0]};
      if (open_high[13])
        open_at <= 24'd0;
      else if (open_high[12])
        open_at <= 24'hFFFFFF;
      else
        open_at <= {open_high[11:0], half_open_low[11:0]};
      if (close_high[13])
        close_at <= 24'd0;
      else if (close_high[12])
        close_at <= 24'hFFFFFF;
      else
        close_at <= {close_high[11:0], half_close_low[11:0]};
    end
  end

  // Compare with the cycle offset a cycle ahead of the decision. LEAD and
  // CT_LEAD include this cycle.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_reached <= 1'b0;
      open_reached <= 1'b0;
      close_passed <= 1'b0;
      entry_checked <= 1'b0;
    end else begin
      start_reached <= (cycle_offset >= start_at);
      open_reached <= (cycle_offset >= open_at);
      close_passed <= (cycle_offset > close_at);
      entry_checked <= entry_valid;
    end
  end

  // Name the entry fields (word bits 63:24)
  wire        entry_in_use = entry_fields[39];
  wire        entry_last = entry_fields[38];
  wire [5:0]  entry_cell = entry_fields[37:32];
  wire [1:0]  entry_bank = entry_fields[31:30];
  wire [2:0]  entry_source = entry_fields[29:27];
  wire [10:0] entry_length = entry_fields[26:16];
  wire [15:0] entry_frame_id = entry_fields[15:0];

  // Decide on the current entry
  wire ready = active & entry_valid & entry_checked;
  wire is_local = (entry_source == SOURCE_LOCAL);
  wire is_through = ~entry_source[2];

  // Start a local frame only in a cycle with phase 0, so that the start
  // reaches the transmit lane in a phase-0 cycle and its lead is always
  // the same
  wire local_go = ready & entry_in_use & is_local & start_reached & ~port_busy & ~phase;

  // Open, close and skip
  // A window stays open while the egress select holds a frame that rose in it, and closes as a miss when the
  // select gives that frame up.
  wire window_opens = ready & entry_in_use & is_through & ~ct_open & open_reached;
  wire window_expires = ct_open & ~ct_taken & ~ct_hold & (close_passed | hold_last);
  wire window_done = ct_open & ct_taken;
  wire skip = ready & entry_in_use & entry_source[2] & ~is_local;
  wire list_end = ready & ~entry_in_use;
  wire advance = local_go | window_done | window_expires | skip;
  wire final_entry = entry_last | (fetch_index == 8'd255);

  // Step through the list
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      fetch_index <= 8'd0;
      half_valid <= 1'b0;
      entry_valid <= 1'b0;
    end else if (!sched_en) begin
      active <= 1'b0;
      fetch_index <= 8'd0;
      half_valid <= 1'b0;
      entry_valid <= 1'b0;
    end else if (cycle_start) begin
      active <= 1'b1;
      if (fetch_index != 8'd0) begin
        fetch_index <= 8'd0;
        half_valid <= 1'b0;
        entry_valid <= 1'b0;
      end else begin
        half_valid <= half_valid | take_read;
        entry_valid <= half_valid;
      end
    end else if (list_end | (advance & final_entry)) begin
      active <= 1'b0;
      fetch_index <= 8'd0;
      half_valid <= 1'b0;
      entry_valid <= 1'b0;
    end else if (advance) begin
      fetch_index <= fetch_index + 8'd1;
      half_valid <= 1'b0;
      entry_valid <= 1'b0;
    end else begin
      half_valid <= half_valid | take_read;
      entry_valid <= half_valid;
    end
  end

  // Drive the start command and the window
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      local_start <= 1'b0;
      hold_last <= 1'b0;
      ct_open <= 1'b0;
      miss <= 1'b0;
      frame_length <= 11'd0;
      local_bank <= 2'd0;
      local_cell <= 6'd0;
      ct_source <= 2'd0;
      ct_frame_id <= 16'd0;
    end else begin
      local_start <= local_go & ~cycle_start;
      hold_last <= ct_hold;
      miss <= (window_expires | (cycle_start & ct_open & ~ct_taken));
      if (cycle_start | ~sched_en | window_done | window_expires)
        ct_open <= 1'b0;
      else if (window_opens)
        ct_open <= 1'b1;
      if (local_go | window_opens) begin
        frame_length <= entry_length;
        local_bank <= entry_bank;
        local_cell <= entry_cell;
        ct_source <= entry_source[1:0];
        ct_frame_id <= entry_frame_id;
      end
    end
  end

  // Check that a start leaves only in a cycle with phase 1
  a_start_phase: assert property (@(posedge clk) disable iff (!rst_n)
    local_start |-> phase);

endmodule
