// RMII transmit lane

module rmii_tx (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       test_mode,
  input  wire       phase,
  input  wire       start,
  input  wire [1:0] kind,
  input  wire [1:0] frame_num,
  input  wire [1:0] frag_count,
  input  wire       through,
  input  wire       append_fcs,
  input  wire       sfd,
  input  wire       byte_valid,
  input  wire [7:0] byte_data,
  input  wire       byte_last,
  input  wire       cut,
  input  wire       stomp,
  output reg        byte_req,
  output wire       busy,
  output reg        done,
  output reg        cnt_tx_frame,
  output reg  [1:0] txd,
  output reg        tx_en
);

  // The first preamble dibit leaves on the falling edge START_LEAD ns after
  // the core edge that raises start, when start is high in a cycle with
  // phase at 0, and 10 ns sooner when phase is 1. A through frame's first
  // dibit waits for an odd-numbered step after its command instead.
  localparam START_LEAD = 25;

  // A pushed byte that is first seen in a cycle with phase at 0 leaves its
  // first dibit 25 ns after the core edge that raised byte_valid. With the
  // receive tap and the two registers of the egress select this makes the
  // cut-through latency 14 core cycles, reference edge to reference edge.
  localparam CT_LATENCY = 14;

  localparam [2:0] IDLE           = 3'd0;
  localparam [2:0] PREAMBLE       = 3'd1;
  localparam [2:0] DELIMITER      = 3'd2;
  localparam [2:0] FRAGMENT_COUNT = 3'd3;
  localparam [2:0] DATA           = 3'd4;
  localparam [2:0] CHECK          = 3'd5;
  localparam [2:0] GAP            = 3'd6;

  localparam [5:0] GAP_DIBITS = 6'd48;

  // The next start is taken during the last dibits of the gap and held until
  // the gap is complete, because the egress select needs a few cycles from done
  // to its start command and a later start would stretch the gap past 96 bits.
  localparam [5:0] GAP_EARLY = 6'd4;

  // A through preamble runs at most twice the normal length, so a preemptable
  // frame on the source port cannot hold the line.
  localparam [5:0] THROUGH_PREAMBLE_LIMIT = 6'd56;

  reg  [2:0]  state;
  reg  [1:0]  dibit_index;
  reg  [5:0]  count;
  reg  [1:0]  mode_kind;
  reg  [1:0]  mode_number;
  reg  [1:0]  mode_fragment;
  reg         mode_through;
  reg         mode_append;
  reg  [1:0]  sfd_countdown;
  reg  [7:0]  hold_data;
  reg         hold_valid;
  reg         hold_last;
  reg         hold_cut;
  reg         request_pending;
  reg         last_received;
  reg  [7:2]  current_byte;
  reg         current_last;
  reg         current_cut;
  reg         fragment_cut;
  reg  [31:0] crc;
  reg  [31:0] crc_saved;
  reg  [31:0] check_word;
  reg         stomp_active;
  reg  [1:0]  dibit_next;
  reg         enable_next;

  reg  start_held;
  reg  step_odd;

  wire gap_open = state == GAP && count >= GAP_DIBITS - GAP_EARLY && !start_held;
  wire start_now = state == IDLE && start;
  wire start_early = gap_open && start;
  wire step = phase;
  wire stomp_now = stomp_active || stomp;

  // Code the delimiter and the fragment count
  reg [7:0] smd_start_byte;
  reg [7:0] smd_continue_byte;
  reg [7:0] fragment_byte;

  always @(*) begin
    case (mode_number)
      2'd0: smd_start_byte = 8'hE6;
      2'd1: smd_start_byte = 8'h4C;
      2'd2: smd_start_byte = 8'h7F;
      default: smd_start_byte = 8'hB3;
    endcase
  end

  always @(*) begin
    case (mode_number)
      2'd0: smd_continue_byte = 8'h61;
      2'd1: smd_continue_byte = 8'h52;
      2'd2: smd_continue_byte = 8'h2A;
      default: smd_continue_byte = 8'h9E;
    endcase
  end

  always @(*) begin
    case (mode_fragment)
      2'd0: fragment_byte = 8'hE6;
      2'd1: fragment_byte = 8'h4C;
      2'd2: fragment_byte = 8'h7F;
      default: fragment_byte = 8'hB3;
    endcase
  end

  wire [7:0] delimiter_byte = mode_kind == 2'd0 ? 8'hD5
                            : mode_kind == 2'd2 ? smd_continue_byte
                            : smd_start_byte;

  // Pick the byte that starts at this step
  reg [7:0] source_byte;

  always @(*) begin
    case (state)
      DELIMITER: source_byte = delimiter_byte;
      FRAGMENT_COUNT: source_byte = fragment_byte;
      DATA: source_byte = hold_data;
      default: source_byte = check_word[7:0];
    endcase
  end

  wire [1:0] byte_dibit = dibit_index == 2'd0 ? source_byte[1:0]
                        : dibit_index == 2'd1 ? current_byte[3:2]
                        : dibit_index == 2'd2 ? current_byte[5:4]
                        : current_byte[7:6];
  wire       stomp_dibit = stomp_now && (state == DATA || state == CHECK);
  wire [5:0] preamble_dibits = mode_kind == 2'd2 ? 6'd24 : 6'd28;

  wire [31:0] crc_stepped;

  crc32_byte u_crc (
    .crc_in  (crc),
    .data    (hold_data),
    .crc_out (crc_stepped)
  );

  // Step the serializer once per reference period
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      dibit_index <= 2'd0;
      count <= 6'd0;
      mode_kind <= 2'd0;
      mode_number <= 2'd0;
      mode_fragment <= 2'd0;
      mode_through <= 1'b0;
      mode_append <= 1'b0;
      sfd_countdown <= 2'd0;
      current_byte <= 6'd0;
      current_last <= 1'b0;
      current_cut <= 1'b0;
      fragment_cut <= 1'b0;
      crc <= 32'hFFFFFFFF;
      crc_saved <= 32'hFFFFFFFF;
      check_word <= 32'h0;
      stomp_active <= 1'b0;
      dibit_next <= 2'b00;
      enable_next <= 1'b0;
      done <= 1'b0;
      cnt_tx_frame <= 1'b0;
      start_held <= 1'b0;
      step_odd <= 1'b0;
    end else begin
      done <= 1'b0;
      cnt_tx_frame <= 1'b0;
      if (state != IDLE && stomp) begin
        stomp_active <= 1'b1;
      end

      // Hold a command that comes at the end of the gap
      if (start_early) begin
        mode_kind <= kind;
        mode_number <= frame_num;
        mode_fragment <= frag_count;
        mode_through <= through;
        mode_append <= append_fcs;
        stomp_active <= 1'b0;
        sfd_countdown <= 2'd0;
        fragment_cut <= 1'b0;
        start_held <= 1'b1;
        if (kind == 2'd2) begin
          crc <= crc_saved;
        end else begin
          crc <= 32'hFFFFFFFF;
        end
      end

      // Count the steps after a command, first step odd
      // The egress select issues a through command in a fixed nibble position of the incoming frame. Sending the
      // first preamble dibit on an odd step only, also after a held command, keeps an even number of dibits
      // between tx_en's rise and the end of the delimiter.
      if (start_now || start_early) begin
        step_odd <= 1'b1;
      end else if (step) begin
        step_odd <= !step_odd;
      end

      // Take the command
      if (start_now) begin
        mode_kind <= kind;
        mode_number <= frame_num;
        mode_fragment <= frag_count;
        mode_through <= through;
        mode_append <= append_fcs;
        stomp_active <= 1'b0;
        sfd_countdown <= 2'd0;
        fragment_cut <= 1'b0;
        state <= PREAMBLE;
        count <= 6'd0;
        if (kind == 2'd2) begin
          crc <= crc_saved;
        end else begin
          crc <= 32'hFFFFFFFF;
        end
        if (step && !through) begin
          dibit_next <= 2'b01;
          enable_next <= 1'b1;
          count <= 6'd1;
        end
      end

      if (step && !start_now) begin
        case (state)
          IDLE: begin
            dibit_next <= 2'b00;
            enable_next <= 1'b0;
          end

          PREAMBLE: begin
            dibit_next <= 2'b01;
            enable_next <= 1'b1;
            dibit_index <= 2'd0;
            if (mode_through && count == 6'd0 && !step_odd && sfd_countdown == 2'd0) begin
              // Wait one step for the nibble position
              dibit_next <= 2'b00;
              enable_next <= 1'b0;
            end else if (mode_through) begin
              count <= count + 6'd1;
              if (sfd_countdown == 2'd1) begin
                dibit_next <= 2'b11;
                state <= DATA;
              end
              if (sfd_countdown != 2'd0) begin
                sfd_countdown <= sfd_countdown - 2'd1;
              end

              // Give up when the incoming frame brings no start delimiter
              if (sfd_countdown == 2'd0 && count == THROUGH_PREAMBLE_LIMIT) begin
                dibit_next <= 2'b00;
                enable_next <= 1'b0;
                state <= GAP;
                count <= 6'd1;
              end
            end else begin
              count <= count + 6'd1;
              if (count + 6'd1 == preamble_dibits) begin
                state <= DELIMITER;
              end
            end
          end

          GAP: begin
            dibit_next <= 2'b00;
            enable_next <= 1'b0;
            count <= count + 6'd1;
            if (count + 6'd1 == GAP_DIBITS - GAP_EARLY) begin
              done <= 1'b1;
            end
            if (count + 6'd1 == GAP_DIBITS) begin
              if (start_held || start_early) begin
                state <= PREAMBLE;
                count <= 6'd0;
                start_held <= 1'b0;
              end else begin
                state <= IDLE;
              end
            end
          end

          default: begin
            dibit_next <= byte_dibit ^ {2{stomp_dibit}};
            enable_next <= 1'b1;
            dibit_index <= dibit_index + 2'd1;

            // Load the byte at its first dibit
            if (dibit_index == 2'd0) begin
              current_byte <= source_byte[7:2];
              if (state == DATA) begin
                current_last <= hold_last;
                current_cut <= hold_cut && !mode_through;
                crc <= crc_stepped;
              end
            end

            // End the frame when no byte is ready for its slot
            if (state == DATA && dibit_index == 2'd0 && !hold_valid) begin
              dibit_next <= 2'b00;
              enable_next <= 1'b0;
              dibit_index <= 2'd0;
              state <= GAP;
              count <= 6'd1;
              cnt_tx_frame <= 1'b1;
            end

            // Choose what follows the byte
            if (dibit_index == 2'd3) begin
              case (state)
                DELIMITER: begin
                  state <= mode_kind == 2'd2 ? FRAGMENT_COUNT : DATA;
                end
                FRAGMENT_COUNT: begin
                  state <= DATA;
                end
                DATA: begin
                  if (current_last && current_cut) begin
                    state <= CHECK;
                    count <= 6'd0;
                    check_word <= ~crc ^ 32'hFFFF0000;
                    crc_saved <= crc;
                    fragment_cut <= 1'b1;
                  end else if (current_last && mode_append) begin
                    state <= CHECK;
                    count <= 6'd0;
                    check_word <= ~crc;
                  end else if (current_last) begin
                    state <= GAP;
                    count <= 6'd0;
                    cnt_tx_frame <= 1'b1;
                  end
                end
                default: begin
                  check_word <= {8'h00, check_word[31:8]};
                  count <= count + 6'd1;
                  if (count == 6'd3) begin
                    state <= GAP;
                    count <= 6'd0;
                    cnt_tx_frame <= !fragment_cut;
                  end
                end
              endcase
            end
          end
        endcase
      end

      // Count the reference periods from the incoming delimiter
      if (sfd && mode_through && state == PREAMBLE) begin
        sfd_countdown <= 2'd3;
      end
    end
  end

  assign busy = state != IDLE && !gap_open;

  // Hold the next byte and ask for the one after it
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_data <= 8'h00;
      hold_valid <= 1'b0;
      hold_last <= 1'b0;
      hold_cut <= 1'b0;
      request_pending <= 1'b0;
      last_received <= 1'b0;
      byte_req <= 1'b0;
    end else begin
      byte_req <= 1'b0;
      request_pending <= (request_pending || byte_req) && !byte_valid;
      if (step && state == DATA && dibit_index == 2'd0) begin
        hold_valid <= 1'b0;
      end
      if (byte_valid && busy) begin
        hold_data <= byte_data;
        hold_valid <= 1'b1;
        hold_last <= byte_last;
        hold_cut <= cut;
        last_received <= byte_last;
      end
      if (start_now || start_early) begin
        hold_valid <= 1'b0;
        last_received <= 1'b0;
        request_pending <= 1'b0;
      end else if (!mode_through && !hold_valid && !request_pending && !byte_req
                   && !last_received && !(byte_valid && busy)
                   && (state == PREAMBLE || state == DELIMITER || state == FRAGMENT_COUNT
                       || state == DATA)) begin
        byte_req <= 1'b1;
      end
    end
  end

  // Release the pin registers through a register pair beside them
  // rst_n comes from a rising-edge register across the die, which would leave
  // the falling-edge pin registers half a cycle for recovery. The rising-edge
  // register below takes it with a full cycle and clears the falling-edge
  // register, so only the short path between the two has half a cycle.
  reg  reset_rise;
  reg  reset_fall;
  wire reset_fall_rst_n;
  wire pin_rst_n;

  // Take the release on the rising edge
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      reset_rise <= 1'b0;
    else
      reset_rise <= 1'b1;
  end

  // Clear the falling-edge register from it, or from rst_n in test mode
  // Both bypasses are clock mux cells so that synthesis builds no consensus
  // term, which would let the raw reset reach these registers in functional
  // mode.
  clock_mux u_reset_fall_bypass (
    .clk0    (reset_rise),
    .clk1    (rst_n),
    .select  (test_mode),
    .clk_out (reset_fall_rst_n)
  );

  // Pass the release on at the following falling edge
  always @(negedge clk or negedge reset_fall_rst_n) begin
    if (!reset_fall_rst_n)
      reset_fall <= 1'b0;
    else
      reset_fall <= 1'b1;
  end

  // Reset the pin registers from it, or from rst_n in test mode
  clock_mux u_pin_reset_bypass (
    .clk0    (reset_fall),
    .clk1    (rst_n),
    .select  (test_mode),
    .clk_out (pin_rst_n)
  );

  // Drive the pins just after the rising reference edge
  // These falling-edge registers load only in the cycle after the edge, so
  // the PHY samples each dibit one reference period after it is launched.
  always @(negedge clk or negedge pin_rst_n) begin
    if (!pin_rst_n) begin
      txd <= 2'b00;
      tx_en <= 1'b0;
    end else if (!phase) begin
      txd <= dibit_next;
      tx_en <= enable_next;
    end
  end

  // Check the loading phase of the pin registers
  a_transmit_phase: assert property (@(negedge clk) disable iff (!rst_n) phase |=> $stable({txd, tx_en}));

  // Check the arrival phase of cut-through delimiters and bytes
  assert property (@(posedge clk) disable iff (!rst_n) (sfd && mode_through && busy) |-> phase);
  assert property (@(posedge clk) disable iff (!rst_n) (byte_valid && mode_through && busy) |-> !phase);

  // Check that a command comes only while the lane is free
  assert property (@(posedge clk) disable iff (!rst_n) start |-> !busy);

endmodule
