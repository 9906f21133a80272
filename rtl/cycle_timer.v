// Isochronous cycle timer

module cycle_timer (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_enable,
  input  wire        timer_en,
  input  wire [23:0] rate_corr,
  input  wire [23:0] cycle_len,
  input  wire [23:0] red_len,
  input  wire        time_load,
  input  wire [63:0] time_load_value,
  input  wire        cycle_base_load,
  input  wire [63:0] cycle_base,
  input  wire        rmii_phase,
  input  wire [1:0]  ts_latch,
  output wire [63:0] time_now,
  output wire [31:0] time_ns,
  output wire [23:0] cycle_offset,
  output reg         red_phase,
  output reg         cycle_start,
  output reg  [23:0] ns_to_red,
  output reg  [23:0] green_len,
  output reg         sync_cycle,
  output reg         sync_red,
  output reg  [63:0] ts_latch0,
  output reg  [63:0] ts_latch1,
  output reg  [1:0]  ev_ts_latch
);

  // Cycles to wait after a start or a load until the distance pipeline
  // has seen the new next start
  localparam [3:0] SETTLE_CYCLES = 4'd8;

  // Lead of the catch-up reference over the time at which it is taken. It
  // covers the 81 cycles until the time is first compared with the new next
  // start (850 ns at the fastest rate correction), and puts the reference
  // 1000 ns after the cycle start that came before the catch-up.
  localparam [17:0] CATCH_LEAD = 18'd920;
  localparam [6:0]  CATCH_DIVIDE_END = 7'd68;
  localparam [6:0]  CATCH_LAST = 7'd72;

  // Time counter
  reg  [11:0] fraction_low;
  reg  [11:0] fraction_high;
  reg         fraction_low_carry;
  reg         fraction_high_carry;
  reg  [15:0] ns_segment0;
  reg  [15:0] ns_segment1;
  reg  [15:0] ns_segment2;
  reg  [15:0] ns_segment3;
  reg         ns_carry0;
  reg         ns_carry1;
  reg         ns_carry2;
  reg  [15:0] segment0_delay1;
  reg  [15:0] segment0_delay2;
  reg  [15:0] segment0_delay3;
  reg  [15:0] segment1_delay1;
  reg  [15:0] segment1_delay2;
  reg  [15:0] segment2_delay1;
  reg  [4:0]  step_applied;
  reg  [4:0]  step_delay1;
  reg  [4:0]  step_delay2;
  reg  [4:0]  step_delay3;

  // Cycle state
  reg  [63:0] next_start;
  reg  [3:0]  next_advance;
  reg         next_carry;
  reg         cycles_armed;
  reg         cycle_valid;
  reg  [3:0]  settle;
  reg         after_start;

  // Catch-up after several passed starts
  reg         catching;
  reg  [6:0]  catch_count;
  reg  [63:0] catch_span;
  reg  [1:0]  catch_carry;
  reg  [23:0] catch_len;
  reg  [23:0] remainder;

  // Distance to the next start
  reg  [16:0] distance_part0;
  reg  [16:0] distance_part1;
  reg  [16:0] distance_part2;
  reg  [16:0] distance_part3;
  reg  [31:0] distance;
  reg         distance_in_range;
  reg         distance_small;
  reg         distance_late;
  reg         distance_negative;
  reg  [6:0]  lead_sum3;
  reg  [6:0]  lead_sum4;
  reg  [12:0] to_red_low;
  reg  [11:0] to_red_high;
  reg         to_red_valid;
  reg         to_red_zero;
  reg         to_red_far;

  // Cycle offset
  reg  [11:0] offset_ahead;
  reg         offset_carry;
  reg  [11:0] offset_high;
  reg  [11:0] offset_low;

  // Derived lengths
  reg  [12:0] green_low;
  reg  [11:0] green_cycle_high;
  reg  [11:0] green_red_high;
  reg  [12:0] red_early_low;
  reg  [11:0] red_early_high_source;
  reg  [23:0] red_early;

  reg         start_pending;
  reg         sync_cycle_next;
  reg         sync_red_next;
  reg  [1:0]  latch_previous;
  wire [1:0]  latch_sync;

  // The time is 64 ns bits over 24 fraction bits. Every adder is cut into
  // segments of at most 16 bits with a registered carry between them, so no
  // carry chain is longer than 16 bits. A carry reaches the next segment one
  // cycle later, so each lower segment is delayed by one register per
  // segment above it, and time_now is consistent in every cycle. The cost is
  // three cycles of latency from the step to time_now.

  // Split the step: 10 ns plus the signed correction in 2^-24 ns. The low
  // 24 bits of 10 ns are zero, so the correction is the fraction step and
  // its sign only changes the whole-ns step from 10 to 9.
  wire [3:0] step_ns = rate_corr[23] ? 4'd9 : 4'd10;

  // Add the step segment by segment
  wire [12:0] fraction_low_sum = {1'b0, fraction_low} + {1'b0, rate_corr[11:0]};
  wire [12:0] fraction_high_sum = {1'b0, fraction_high} + {1'b0, rate_corr[23:12]} + {12'd0, fraction_low_carry};
  wire [4:0]  step_now = timer_en ? ({1'b0, step_ns} + {4'd0, fraction_high_carry}) : 5'd0;
  wire [16:0] segment0_sum = {1'b0, ns_segment0} + {12'd0, step_now};
  wire [16:0] segment1_sum = {1'b0, ns_segment1} + {16'd0, ns_carry0};
  wire [16:0] segment2_sum = {1'b0, ns_segment2} + {16'd0, ns_carry1};
  wire [15:0] segment3_sum = ns_segment3 + {15'd0, ns_carry2};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fraction_low <= 12'd0;
      fraction_high <= 12'd0;
      fraction_low_carry <= 1'b0;
      fraction_high_carry <= 1'b0;
      ns_segment0 <= 16'd0;
      ns_segment1 <= 16'd0;
      ns_segment2 <= 16'd0;
      ns_segment3 <= 16'd0;
      ns_carry0 <= 1'b0;
      ns_carry1 <= 1'b0;
      ns_carry2 <= 1'b0;
      segment0_delay1 <= 16'd0;
      segment0_delay2 <= 16'd0;
      segment0_delay3 <= 16'd0;
      segment1_delay1 <= 16'd0;
      segment1_delay2 <= 16'd0;
      segment2_delay1 <= 16'd0;
      step_applied <= 5'd0;
      step_delay1 <= 5'd0;
      step_delay2 <= 5'd0;
      step_delay3 <= 5'd0;
    end else if (time_load) begin
      fraction_low <= 12'd0;
      fraction_high <= 12'd0;
      fraction_low_carry <= 1'b0;
      fraction_high_carry <= 1'b0;
      ns_segment0 <= time_load_value[15:0];
      ns_segment1 <= time_load_value[31:16];
      ns_segment2 <= time_load_value[47:32];
      ns_segment3 <= time_load_value[63:48];
      ns_carry0 <= 1'b0;
      ns_carry1 <= 1'b0;
      ns_carry2 <= 1'b0;
      segment0_delay1 <= time_load_value[15:0];
      segment0_delay2 <= time_load_value[15:0];
      segment0_delay3 <= time_load_value[15:0];
      segment1_delay1 <= time_load_value[31:16];
      segment1_delay2 <= time_load_value[31:16];
      segment2_delay1 <= time_load_value[47:32];
      step_applied <= 5'd0;
      step_delay1 <= 5'd0;
      step_delay2 <= 5'd0;
      step_delay3 <= 5'd0;
    end else begin
      if (timer_en) begin
        fraction_low <= fraction_low_sum[11:0];
        fraction_low_carry <= fraction_low_sum[12];
        fraction_high <= fraction_high_sum[11:0];
        fraction_high_carry <= fraction_high_sum[12];
      end
      ns_segment0 <= segment0_sum[15:0];
      ns_carry0 <= segment0_sum[16];
      ns_segment1 <= segment1_sum[15:0];
      ns_carry1 <= segment1_sum[16];
      ns_segment2 <= segment2_sum[15:0];
      ns_carry2 <= segment2_sum[16];
      ns_segment3 <= segment3_sum;
      segment0_delay1 <= ns_segment0;
      segment0_delay2 <= segment0_delay1;
      segment0_delay3 <= segment0_delay2;
      segment1_delay1 <= ns_segment1;
      segment1_delay2 <= segment1_delay1;
      segment2_delay1 <= ns_segment2;
      step_applied <= step_now;
      step_delay1 <= step_applied;
      step_delay2 <= step_delay1;
      step_delay3 <= step_delay2;
    end
  end

  // Present the aligned segments. The increment of time_now into cycle t is
  // step_delay3 in cycle t, so the increments of the next cycles are
  // already known: step_delay2 for t+1, step_delay1 for t+2.
  assign time_now = {ns_segment3, segment2_delay1, segment1_delay2, segment0_delay3};
  assign time_ns = time_now[31:0];

  wire cycles_run = timer_en & cycles_armed & (cycle_len != 24'd0);

  // Subtract the time from the next start in four segments (stage 1)
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      distance_part0 <= 17'd0;
      distance_part1 <= 17'd0;
      distance_part2 <= 17'd0;
      distance_part3 <= 17'd0;
    end else begin
      distance_part0 <= {1'b0, next_start[15:0]} - {1'b0, time_now[15:0]};
      distance_part1 <= {1'b0, next_start[31:16]} - {1'b0, time_now[31:16]};
      distance_part2 <= {1'b0, next_start[47:32]} - {1'b0, time_now[47:32]};
      distance_part3 <= {1'b0, next_start[63:48]} - {1'b0, time_now[63:48]};
    end
  end

  // Join the segments into the low 32 bits and a range (stage 2)
  wire [15:0] distance_middle = distance_part1[15:0] - {15'd0, distance_part0[16]};
  wire low_borrow = distance_part1[16] | (distance_part0[16] & (distance_part1[15:0] == 16'd0));
  wire high_part3_zero = (distance_part3[15:0] == 16'd0) & ~distance_part3[16];
  wire high_zero = high_part3_zero & (distance_part2[15:0] == 16'd0) & ~distance_part2[16];
  wire high_one = high_part3_zero & (distance_part2[15:0] == 16'd1) & ~distance_part2[16];
  wire high_negative = distance_part3[16] | (distance_part2[16] & (distance_part3[15:0] == 16'd0));
  wire in_range_next = (high_zero & ~low_borrow) | (high_one & low_borrow);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      distance <= 32'd0;
      distance_in_range <= 1'b0;
      distance_small <= 1'b0;
      distance_late <= 1'b0;
      distance_negative <= 1'b0;
    end else begin
      distance <= {distance_middle, distance_part0[15:0]};
      distance_in_range <= in_range_next;
      distance_small <= in_range_next & (distance_middle == 16'd0) & (distance_part0[15:7] == 9'd0);
      distance_late <= high_zero & low_borrow & (distance_middle == 16'hFFFF) & (distance_part0[15:7] == 9'h1FF);
      distance_negative <= high_negative | (high_zero & low_borrow);
    end
  end

  // Sum the known increments for the lead of each result. The distance in
  // cycle t was taken from the time of cycle t-2, so the time of cycle t+1
  // is that time plus lead_sum3, and of cycle t+2 plus lead_sum4.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead_sum3 <= 7'd0;
      lead_sum4 <= 7'd0;
    end else begin
      lead_sum3 <= {2'b00, step_delay1} + {2'b00, step_delay2} + {2'b00, step_delay3};
      lead_sum4 <= {2'b00, step_applied} + {2'b00, step_delay1} + {2'b00, step_delay2} + {2'b00, step_delay3};
    end
  end

  // Decide the start of the next cycle exactly: the time of the next cycle
  // reaches the start when the distance is at most lead_sum3
  wire due = distance_negative | (distance_small & (distance[6:0] <= lead_sum3));
  wire checked = cycles_run & (settle == 4'd0) & ~catching;
  wire passed_again = after_start & distance_negative;
  wire fire = checked & due & ~passed_again;

  // Catch up without a fire when a start is still passed right after one,
  // since the time then passed several starts at once. The new next start
  // is the first of the grid after the time plus CATCH_LEAD, found from the
  // remainder of the span over the cycle length, one bit a cycle.
  wire catch_start = checked & passed_again;
  wire catch_rotate = catching & (catch_count < 7'd4);
  wire catch_divide = catching & ~catch_rotate & (catch_count < CATCH_DIVIDE_END);
  wire catch_gap_low = catching & (catch_count == CATCH_DIVIDE_END);
  wire catch_gap_high = catching & (catch_count == CATCH_DIVIDE_END + 7'd1);
  wire catch_done = catching & (catch_count == CATCH_DIVIDE_END + 7'd2);

  // Measure how far the time is past the start. A start found less than
  // 128 ns late (a base written just ahead of the time) still gets its exact
  // offset; one found later starts the cycle at offset 0.
  wire overshoot_known = distance_small | distance_late;
  wire [7:0] overshoot = overshoot_known ? ({1'b0, lead_sum3} - distance[7:0]) : 8'd0;
  wire [7:0] overshoot_ahead = overshoot_known ? ({1'b0, lead_sum4} - distance[7:0]) : 8'd0;

  // Subtract the next start from the reference one segment per cycle,
  // rotating both words, so the next start ends holding the time taken
  wire [17:0] rotate_lead = (catch_count[1:0] == 2'd0) ? CATCH_LEAD : 18'd0;
  wire [17:0] rotate_sum = {2'b00, catch_span[15:0]} - {2'b00, next_start[15:0]} + {{16{catch_carry[1]}}, catch_carry} + rotate_lead;

  // Reduce one bit of the span per cycle
  wire [25:0] divide_trial = {1'b0, remainder, catch_span[63]} - {2'b00, catch_len};

  // Form the step to the next start in two halves: the cycle length less
  // the remainder, plus the lead
  wire [13:0] gap_low = {2'b00, catch_len[11:0]} - {2'b00, remainder[11:0]} + CATCH_LEAD[13:0];
  wire [12:0] gap_high = {1'b0, catch_len[23:12]} - {1'b0, remainder[23:12]} + {{11{catch_carry[1]}}, catch_carry};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      catching <= 1'b0;
      catch_count <= 7'd0;
      catch_span <= 64'd0;
      catch_carry <= 2'b00;
      catch_len <= 24'd0;
      remainder <= 24'd0;
    end else if (cycle_base_load) begin
      catching <= 1'b0;
      catch_count <= 7'd0;
    end else if (catch_start) begin
      catching <= 1'b1;
      catch_count <= 7'd0;
      catch_span <= time_now;
      catch_carry <= 2'b00;
      catch_len <= cycle_len;
      remainder <= 24'd0;
    end else if (catching) begin
      catch_count <= catch_count + 7'd1;
      if (catch_count == CATCH_LAST)
        catching <= 1'b0;
      if (catch_rotate) begin
        catch_span <= {rotate_sum[15:0], catch_span[63:16]};
        catch_carry <= rotate_sum[17:16];
      end
      if (catch_divide) begin
        catch_span <= {catch_span[62:0], 1'b0};
        remainder <= divide_trial[25] ? {remainder[22:0], catch_span[63]} : divide_trial[23:0];
      end
      if (catch_gap_low) begin
        catch_span[11:0] <= gap_low[11:0];
        catch_carry <= gap_low[13:12];
      end
      if (catch_gap_high)
        catch_span[24:12] <= gap_high;
    end
  end

  // Advance the next start by one cycle length, or by the catch-up step,
  // one segment per cycle
  wire [24:0] advance_len = catching ? catch_span[24:0] : {1'b0, cycle_len};
  wire [16:0] advance_sum0 = {1'b0, next_start[15:0]} + {1'b0, advance_len[15:0]};
  wire [16:0] advance_sum1 = {1'b0, next_start[31:16]} + {8'd0, advance_len[24:16]} + {16'd0, next_carry};
  wire [16:0] advance_sum2 = {1'b0, next_start[47:32]} + {16'd0, next_carry};
  wire [15:0] advance_sum3 = next_start[63:48] + {15'd0, next_carry};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_start <= 64'd0;
      next_advance <= 4'd0;
      next_carry <= 1'b0;
      cycles_armed <= 1'b0;
      settle <= 4'd0;
    end else if (cycle_base_load) begin
      next_start <= cycle_base;
      next_advance <= 4'd0;
      next_carry <= 1'b0;
      cycles_armed <= 1'b1;
      settle <= SETTLE_CYCLES;
    end else begin
      next_advance <= {next_advance[2:0], fire | catch_done};
      if (catch_rotate)
        next_start <= {catch_span[15:0], next_start[63:16]};
      if (next_advance[0]) begin
        next_start[15:0] <= advance_sum0[15:0];
        next_carry <= advance_sum0[16];
      end
      if (next_advance[1]) begin
        next_start[31:16] <= advance_sum1[15:0];
        next_carry <= advance_sum1[16];
      end
      if (next_advance[2]) begin
        next_start[47:32] <= advance_sum2[15:0];
        next_carry <= advance_sum2[16];
      end
      if (next_advance[3])
        next_start[63:48] <= advance_sum3;
      if (fire | catch_done | time_load)
        settle <= SETTLE_CYCLES;
      else if (settle != 4'd0)
        settle <= settle - 4'd1;
    end
  end

  // Note a fire until the next start is seen ahead of the time. A load
  // clears the note, so the first start passed after it fires.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      after_start <= 1'b0;
    else if (!cycles_run | time_load | cycle_base_load)
      after_start <= 1'b0;
    else if (fire)
      after_start <= 1'b1;
    else if (catch_start | (checked & ~due))
      after_start <= 1'b0;
  end

  // Mark the cycle start and whether a cycle runs
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_start <= 1'b0;
      cycle_valid <= 1'b0;
    end else begin
      cycle_start <= fire;
      if (!cycles_run | time_load)
        cycle_valid <= 1'b0;
      else if (fire)
        cycle_valid <= 1'b1;
    end
  end

  // Count the cycle offset one cycle ahead in two halves. The high half
  // takes the carry a cycle later, so the presented low half is the ahead
  // value delayed by one register.
  wire [12:0] offset_ahead_sum = {1'b0, offset_ahead} + {8'd0, step_delay1};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_ahead <= 12'd0;
      offset_carry <= 1'b0;
      offset_high <= 12'd0;
      offset_low <= 12'd0;
    end else if (fire) begin
      offset_ahead <= {4'd0, overshoot_ahead};
      offset_carry <= 1'b0;
      offset_high <= 12'd0;
      offset_low <= {4'd0, overshoot};
    end else if (!cycle_valid) begin
      offset_ahead <= 12'd0;
      offset_carry <= 1'b0;
      offset_high <= 12'd0;
      offset_low <= 12'd0;
    end else begin
      offset_ahead <= offset_ahead_sum[11:0];
      offset_carry <= offset_ahead_sum[12];
      offset_high <= offset_high + {11'd0, offset_carry};
      offset_low <= offset_ahead;
    end
  end

  assign cycle_offset = {offset_high, offset_low};

  // Bring the red end 10 ns forward, since the phase is registered from the
  // offset of the cycle before
  wire [12:0] red_early_low_next = {1'b0, red_len[11:0]} - 13'd10;
  wire [11:0] red_early_high = red_early_high_source - {11'd0, red_early_low[12]};
  wire red_early_negative = red_early_low[12] & (red_early_high_source == 12'd0);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      red_early_low <= 13'd0;
      red_early_high_source <= 12'd0;
      red_early <= 24'd0;
    end else begin
      red_early_low <= red_early_low_next;
      red_early_high_source <= red_len[23:12];
      red_early <= red_early_negative ? 24'd0 : {red_early_high, red_early_low[11:0]};
    end
  end

  // Set the red phase at the start and end it against the offset
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      red_phase <= 1'b0;
    else if (fire)
      red_phase <= (red_len != 24'd0);
    else
      red_phase <= cycle_valid & (cycle_offset < red_early);
  end

  // Subtract the lead from the distance in two halves (stage 3)
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      to_red_low <= 13'd0;
      to_red_high <= 12'd0;
      to_red_valid <= 1'b0;
      to_red_zero <= 1'b1;
      to_red_far <= 1'b0;
    end else begin
      to_red_low <= {1'b0, distance[11:0]} - {6'd0, lead_sum4};
      to_red_high <= distance[23:12];
      to_red_valid <= checked & ~fire;
      to_red_zero <= distance_negative;
      to_red_far <= ~distance_negative & ~(distance_in_range & (distance[31:24] == 8'd0));
    end
  end

  // Give the exact time left to the next red boundary, saturated
  wire [11:0] to_red_high_final = to_red_high - {11'd0, to_red_low[12]};
  wire to_red_below = to_red_low[12] & (to_red_high == 12'd0);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ns_to_red <= 24'hFFFFFF;
    else if (!cycles_run)
      ns_to_red <= 24'hFFFFFF;
    else if (!to_red_valid | to_red_zero)
      ns_to_red <= 24'd0;
    else if (to_red_far)
      ns_to_red <= 24'hFFFFFF;
    else if (to_red_below)
      ns_to_red <= 24'd0;
    else
      ns_to_red <= {to_red_high_final, to_red_low[11:0]};
  end

  // Derive the green length in two halves
  wire [12:0] green_low_next = {1'b0, cycle_len[11:0]} - {1'b0, red_len[11:0]};
  wire [12:0] green_high = {1'b0, green_cycle_high} - {1'b0, green_red_high} - {12'd0, green_low[12]};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      green_low <= 13'd0;
      green_cycle_high <= 12'd0;
      green_red_high <= 12'd0;
      green_len <= 24'd0;
    end else begin
      green_low <= green_low_next;
      green_cycle_high <= cycle_len[23:12];
      green_red_high <= red_len[23:12];
      green_len <= green_high[12] ? 24'd0 : {green_high[11:0], green_low[11:0]};
    end
  end

  // Take the sync levels at the reference edge
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      sync_cycle_next <= 1'b0;
      sync_red_next <= 1'b0;
    end else if (rmii_phase) begin
      start_pending <= 1'b0;
      sync_cycle_next <= start_pending | cycle_start;
      sync_red_next <= red_phase;
    end else if (cycle_start) begin
      start_pending <= 1'b1;
    end
  end

  // Drive the sync pins from falling-edge registers, like the transmit
  // data. They load only in the cycle after the reference edge, so the pins
  // change 5 ns after it and hold for a whole rmii_clk period.
  always @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_cycle <= 1'b0;
      sync_red <= 1'b0;
    end else if (!rmii_phase) begin
      sync_cycle <= sync_cycle_next;
      sync_red <= sync_red_next;
    end
  end

  // Check that the sync pins change only in the cycle after the edge
  a_sync_phase: assert property (@(negedge clk) disable iff (!rst_n)
    rmii_phase |=> $stable({sync_cycle, sync_red}));

  // Synchronize the latch inputs
  sync_2ff u_latch_sync0 (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (ts_latch[0]),
    .data_out (latch_sync[0])
  );

  sync_2ff u_latch_sync1 (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (ts_latch[1]),
    .data_out (latch_sync[1])
  );

  // Latch the time at rising edges
  wire [1:0] latch_edge = latch_sync & ~latch_previous;
  wire [1:0] latch_clk;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latch_previous <= 2'b00;
      ev_ts_latch <= 2'b00;
    end else begin
      latch_previous <= latch_sync;
      ev_ts_latch <= latch_edge;
    end
  end

  // Clock each latch register only at its edge
  clock_gate u_latch_gate0 (
    .clk         (clk),
    .enable      (latch_edge[0]),
    .test_enable (test_enable),
    .gated_clk   (latch_clk[0])
  );

  clock_gate u_latch_gate1 (
    .clk         (clk),
    .enable      (latch_edge[1]),
    .test_enable (test_enable),
    .gated_clk   (latch_clk[1])
  );

  always @(posedge latch_clk[0] or negedge rst_n) begin
    if (!rst_n)
      ts_latch0 <= 64'd0;
    else
      ts_latch0 <= time_now;
  end

  always @(posedge latch_clk[1] or negedge rst_n) begin
    if (!rst_n)
      ts_latch1 <= 64'd0;
    else
      ts_latch1 <= time_now;
  end

endmodule
