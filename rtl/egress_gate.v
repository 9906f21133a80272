// Green phase egress gate

module egress_gate #(
  parameter QUEUES     = 4,
  parameter START_LEAD = 25
) (
  input  wire                  clk,
  input  wire                  rst_n,

  input  wire [QUEUES-1:0]     head_valid,
  input  wire [11*QUEUES-1:0]  head_length,
  input  wire                  cut_pending,
  input  wire [10:0]           cut_length,
  input  wire                  ready,

  input  wire [23:0]           ns_to_red,
  input  wire [15:0]           line_delay,
  input  wire                  red_phase,
  input  wire                  sched_en,
  input  wire [23:0]           green_len,
  input  wire                  preempt_en,
  input  wire                  port_en,

  output reg                   grant,
  output reg  [2:0]            grant_queue,
  output reg  [1:0]            grant_kind,
  output reg  [23:0]           time_left
);

  localparam KIND_WHOLE    = 2'd0;
  localparam KIND_PREEMPT  = 2'd1;
  localparam KIND_CONTINUE = 2'd2;
  localparam KIND_DISCARD  = 2'd3;

  // Time left is one cycle old at the decision and the start command leaves two cycles later
  // A start that reaches the transmit lane in the last four dibits of the previous gap waits up to 80 ns for the
  // gap to end, so the lead keeps that too.
  localparam [24:0] LEAD_NS = START_LEAD + 30 + 80;

  // Shortest first fragment: 64 bytes, mCRC, preamble, delimiter and gap
  localparam [23:0] MIN_FRAGMENT_NS = (64 + 4 + 8 + 12) * 80;

  // A cut frame's remainder must fit a whole green phase, since it is never cut again. The remainder is at most
  // the frame less what fits now, plus one 64-byte step, the mCRC, the gap and the continuation's own 20 bytes.
  localparam [24:0] REMAINDER_SLACK_NS = (64 + 4 + 12 + 20) * 80;

  integer q;

  // Sum the port's lead once, since it changes only with the settings
  reg [17:0] lead_total;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      lead_total <= 18'd0;
    else
      lead_total <= {2'b00, line_delay} + LEAD_NS[17:0];
  end

  // Reload the time left every cycle
  // The subtraction and the test for a negative result run side by side, one adder deep.
  wire [24:0] left_full = {1'b0, ns_to_red} - {7'd0, lead_total};
  wire        left_negative = {6'd0, lead_total} > ns_to_red;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      time_left <= 24'd0;
    else if (!sched_en)
      time_left <= 24'hFFFFFF;
    else if (left_negative)
      time_left <= 24'd0;
    else
      time_left <= left_full[23:0];
  end

  // Track the part of a whole green phase that the port can use
  // A frame longer than this can never fit, because the gate counts to the port's own red start.
  wire [24:0] usable_full = {1'b0, green_len} - {7'd0, lead_total};
  reg  [23:0] usable_green;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      usable_green <= 24'd0;
    else if (usable_full[24])
      usable_green <= 24'd0;
    else
      usable_green <= usable_full[23:0];
  end

  // Register the time left plus a whole green phase in two steps
  // The sum takes a registered carry between its halves, so it is one cycle older than the time left. The time
  // falls by 10 ns a cycle, so the offset gives back those 10 ns and the budget never exceeds the true one.
  reg  [26:0] budget_offset;
  reg  [12:0] budget_low;
  reg  [11:0] ns_high;
  reg         negative_held;
  reg         sched_held;
  reg  [24:0] budget;
  wire [14:0] budget_high = {3'b000, ns_high} + budget_offset[26:12] + {14'd0, budget_low[12]};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      budget_offset <= 27'd0;
      budget_low    <= 13'd0;
      ns_high       <= 12'd0;
      negative_held <= 1'b1;
      sched_held    <= 1'b0;
      budget        <= 25'd0;
    end else begin
      budget_offset <= {3'b000, usable_green} - {9'd0, lead_total} - 27'd10;
      budget_low    <= {1'b0, ns_to_red[11:0]} + {1'b0, budget_offset[11:0]};
      ns_high       <= ns_to_red[23:12];
      negative_held <= left_negative;
      sched_held    <= sched_en;
      if (!sched_held)
        budget <= 25'h1FFFFFF;
      else if (negative_held || budget_high[14])
        budget <= {1'b0, usable_green};
      else
        budget <= {budget_high[12:0], budget_low[11:0]};
    end
  end

  // Register head durations as the heads change
  reg [16:0] duration [0:QUEUES-1];
  reg [17:0] duration_slack [0:QUEUES-1];
  reg [QUEUES-1:0] duration_valid;
  reg [QUEUES-1:0] cuttable;
  reg [16:0] cut_duration;
  reg        cut_never;
  reg        cut_held;
  reg        red_held;

  wire [17*QUEUES-1:0] head_duration;
  wire [17:0]          cut_full;

  genvar g;
  generate
    for (g = 0; g < QUEUES; g = g + 1) begin : g_duration
      wire [11:0] length_plus = {1'b0, head_length[11*g +: 11]} + 12'd20;
      wire [17:0] full        = {length_plus, 6'd0} + {2'b00, length_plus, 4'd0};
      assign head_duration[17*g +: 17] = full[16:0];
    end
  endgenerate

  wire [11:0] cut_plus = {1'b0, cut_length} + 12'd20;

  assign cut_full = {cut_plus, 6'd0} + {2'b00, cut_plus, 4'd0};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (q = 0; q < QUEUES; q = q + 1)
        duration[q] <= 17'd0;
      for (q = 0; q < QUEUES; q = q + 1)
        duration_slack[q] <= 18'd0;
      duration_valid <= {QUEUES{1'b0}};
      cuttable       <= {QUEUES{1'b0}};
      cut_duration   <= 17'd0;
      cut_never      <= 1'b0;
      cut_held       <= 1'b0;
      red_held       <= 1'b0;
    end else begin
      for (q = 0; q < QUEUES; q = q + 1) begin
        duration[q] <= head_duration[17*q +: 17];
        duration_slack[q] <= {1'b0, head_duration[17*q +: 17]} + REMAINDER_SLACK_NS[17:0];
        cuttable[q] <= (head_length[11*q +: 11] >= 11'd128);
      end
      duration_valid <= head_valid;
      cut_duration <= cut_full[16:0];
      cut_held     <= cut_pending;
      red_held     <= red_phase && sched_en;

      // Mark a remainder longer than the usable green phase, which can never be sent since it is never cut again
      // The test is registered beside the remainder's duration to keep it out of the one-cycle decision.
      cut_never    <= sched_en && ({7'd0, cut_full[16:0]} > usable_green);
    end
  end

  // Compare every head with the time left
  reg [QUEUES-1:0] fits;
  reg [QUEUES-1:0] remainder_fits;
  reg [QUEUES-1:0] never_fits;
  reg [QUEUES-1:0] preemptable;
  reg [QUEUES-1:0] too_long;
  reg              cut_fits;

  always @(*) begin
    for (q = 0; q < QUEUES; q = q + 1) begin
      fits[q]        = duration_valid[q] && ({7'd0, duration[q]} <= time_left);
      remainder_fits[q] = {7'd0, duration_slack[q]} <= budget;
      never_fits[q]  = (preempt_en && cuttable[q]) ? ({7'd0, duration_slack[q]} > {usable_green, 1'b0})
                                                   : ({7'd0, duration[q]} > usable_green);
      preemptable[q] = duration_valid[q] && preempt_en && cuttable[q] && (time_left >= MIN_FRAGMENT_NS)
                       && remainder_fits[q];
      too_long[q]    = duration_valid[q] && sched_en && never_fits[q];
    end
    cut_fits = cut_held && ({7'd0, cut_duration} <= time_left);
  end

  // Select by priority, highest queue first
  reg       pick;
  reg [2:0] pick_queue;
  reg [1:0] pick_kind;

  always @(*) begin
    pick       = 1'b0;
    pick_queue = 3'd0;
    pick_kind  = KIND_WHOLE;
    if (cut_held) begin
      pick       = cut_fits || cut_never;
      pick_kind  = cut_fits ? KIND_CONTINUE : KIND_DISCARD;
    end else if (|fits) begin
      pick = 1'b1;
      for (q = 0; q < QUEUES; q = q + 1)
        if (fits[q])
          pick_queue = q[2:0];
    end else if (|preemptable) begin
      pick      = 1'b1;
      pick_kind = KIND_PREEMPT;
      for (q = 0; q < QUEUES; q = q + 1)
        if (preemptable[q])
          pick_queue = q[2:0];
    end else if (|too_long) begin
      pick      = 1'b1;
      pick_kind = KIND_DISCARD;
      for (q = 0; q < QUEUES; q = q + 1)
        if (too_long[q])
          pick_queue = q[2:0];
    end
  end

  wire enable = ready && !grant && !red_held && port_en;

  // Register the grant
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant       <= 1'b0;
      grant_queue <= 3'd0;
      grant_kind  <= KIND_WHOLE;
    end else begin
      grant       <= enable && pick;
      grant_queue <= pick_queue;
      grant_kind  <= pick_kind;
    end
  end

  // Check the one-cycle grant
  a_grant_single: assert property (@(posedge clk) disable iff (!rst_n)
    grant |=> !grant);
  a_grant_head: assert property (@(posedge clk) disable iff (!rst_n)
    (grant && !$past(cut_held)) |-> ((($past(duration_valid) >> grant_queue) & 1) != 0));
  a_grant_ready: assert property (@(posedge clk) disable iff (!rst_n)
    grant |-> $past(ready && !red_held));

endmodule
