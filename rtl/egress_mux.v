// Egress select of one port

module egress_mux #(
  parameter QUEUES = 4,
  parameter [1:0] PORT = 2'd0
) (
  input  wire                  clk,
  input  wire                  rst_n,

  input  wire                  grant,
  input  wire [2:0]            grant_queue,
  input  wire [1:0]            grant_kind,
  input  wire [23:0]           time_left,
  output reg                   ready,
  output reg                   cut_pending,
  output reg  [10:0]           cut_length,

  input  wire [11*QUEUES-1:0]  head_length,
  input  wire [2*QUEUES-1:0]   head_bank,
  input  wire [6*QUEUES-1:0]   head_cell,
  output reg                   deq,
  output reg  [2:0]            deq_queue,

  output reg                   rd_req,
  output reg  [1:0]            rd_bank,
  output reg  [5:0]            rd_cell,
  output reg  [3:0]            rd_word,
  output reg                   rd_half,
  input  wire [127:0]          rd_data,
  input  wire [3:0]            rd_valid,
  input  wire [31:0]           link_data,
  input  wire [3:0]            link_valid,

  output reg                   rel_req,
  output wire [7:0]            rel_first,
  output wire [3:0]            rel_cells,
  output wire [1:0]            rel_dec,
  input  wire                  rel_ack,
  output reg                   drop,

  input  wire                  sched_local_start,
  input  wire [10:0]           sched_length,
  input  wire [1:0]            sched_bank,
  input  wire [5:0]            sched_cell,
  input  wire                  sched_ct_open,
  input  wire [1:0]            sched_source,
  input  wire [15:0]           sched_frame_id,
  output reg                   ct_taken,
  output wire                  ct_hold,
  output reg                   port_busy,

  input  wire [3:0]            ct_carrier,
  input  wire [3:0]            ct_sfd,
  input  wire [3:0]            ct_valid,
  input  wire [31:0]           ct_data,
  input  wire [3:0]            ct_eof,
  input  wire [3:0]            ct_bad,
  input  wire [3:0]            ct_error,
  input  wire [63:0]           ct_frame_id,
  input  wire [3:0]            ct_frame_id_valid,

  output reg                   tx_start,
  output reg  [1:0]            tx_kind,
  output reg  [1:0]            tx_frame_num,
  output reg  [1:0]            tx_frag_count,
  output reg                   tx_through,
  output reg                   tx_append_fcs,
  output reg                   tx_sfd,
  output reg                   tx_byte_valid,
  output reg  [7:0]            tx_byte_data,
  output reg                   tx_byte_last,
  output reg                   tx_cut,
  output reg                   tx_stomp,
  input  wire                  tx_byte_req,
  input  wire                  tx_busy,
  input  wire                  tx_done
);

  localparam KIND_WHOLE    = 2'd0;
  localparam KIND_PREEMPT  = 2'd1;
  localparam KIND_CONTINUE = 2'd2;
  localparam KIND_DISCARD  = 2'd3;

  localparam M_IDLE    = 3'd0;
  localparam M_SEND    = 3'd1;
  localparam M_THROUGH = 3'd2;
  localparam M_DISCARD = 3'd3;
  localparam M_FLUSH   = 3'd4;
  localparam M_DRAIN   = 3'd5;

  // Time of one 64-byte step of the first fragment, and of its fixed part
  localparam [23:0] STEP_NS  = 24'd5120;
  localparam [23:0] FIXED_NS = 24'd1920;

  integer i;

  reg [2:0] state;
  reg [2:0] settle;

  // Slot round, in step with the banks
  reg [3:0] slot;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      slot <= 4'd0;
    else
      slot <= slot + 4'd1;
  end

  wire fetch_turn = (slot == {2'b00, PORT} + 4'd3);

  // Cut-through frame checks
  reg [15:0] expect_id;
  reg [10:0] expect_length;
  reg        id_seen;
  reg [10:0] through_count;
  reg        rise_refused;
  reg [1:0]  through_source;

  // Take the carrier rise of each receive port ahead of the source select
  // A rise taken behind the select would read a source change as a rise when a window opens on a port whose
  // frame is already running.
  reg  [3:0] carrier_last;
  wire [3:0] port_rise = ct_carrier & ~carrier_last;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      carrier_last <= 4'd0;
    else
      carrier_last <= ct_carrier;
  end

  // Select the tap of the frame in flight, else the window's source
  // The schedule opens the next window while a through frame still runs, so the frame keeps its own source.
  wire [1:0] tap_source = (state == M_THROUGH) ? through_source : sched_source;

  // Centre crossing register for the cut-through tap, with the checks against the entry
  reg        s1_open;
  reg        s1_rise;
  reg        s1_sfd;
  reg        s1_valid;
  reg [7:0]  s1_data;
  reg        s1_eof;
  reg        s1_bad;
  reg        s1_error;
  reg        s1_frame_id_valid;
  reg        s1_id_wrong;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_open           <= 1'b0;
      s1_rise           <= 1'b0;
      s1_sfd            <= 1'b0;
      s1_valid          <= 1'b0;
      s1_data           <= 8'd0;
      s1_eof            <= 1'b0;
      s1_bad            <= 1'b0;
      s1_error          <= 1'b0;
      s1_frame_id_valid <= 1'b0;
      s1_id_wrong       <= 1'b0;

    end else begin
      s1_open           <= sched_ct_open;
      s1_rise           <= port_rise[sched_source];
      s1_sfd            <= ct_sfd[tap_source];
      s1_valid          <= ct_valid[tap_source];
      s1_data           <= ct_data[8*tap_source +: 8];
      s1_eof            <= ct_eof[tap_source];
      s1_bad            <= ct_bad[tap_source];
      s1_error          <= ct_error[tap_source];
      s1_frame_id_valid <= ct_frame_id_valid[tap_source];
      s1_id_wrong       <= ct_frame_id[16*tap_source +: 16] != expect_id;

    end
  end

  // Take a rise only in a window that was already open when it was sampled
  // The source changes when a window opens, so a rise sampled in that cycle belongs to the last entry's port.
  wire window_rise = s1_rise && s1_open && sched_ct_open;

  // Start a through frame only in the cycle that takes its rise
  // The transmit lane holds a start that comes in the last dibits of its gap to the gap's end, which leaves the
  // outgoing preamble at least as long as the incoming one. Any later start shortens it further, and the
  // delimiter's closing dibit is the first that tells it from the preamble, so a later start could leave without
  // a preamble nibble. Such a frame is left to the store lane.
  wire through_go = (state == M_IDLE) && !tx_busy && !local_pending && !sched_local_start && window_rise;

  // Hold the window for a cycle after a refused rise, so that it closes as a miss
  assign ct_hold = rise_refused;

  // Frame being read
  reg        local_frame;
  reg [7:0]  first_cell;
  reg [10:0] frame_length;
  reg [10:0] end_byte;
  reg [10:0] stop_byte;
  reg        cutting;
  reg [10:0] hand_byte;
  reg [10:0] fetch_byte;
  reg [7:0]  fetch_cell;
  reg [7:0]  prev_cell;
  reg        fetch_cell_ok;
  reg        outstanding;
  reg [1:0]  frame_num;

  // Cut point search
  reg        searching;
  reg [23:0] search_left;
  reg [4:0]  search_steps;
  reg [4:0]  search_limit;

  // Resume point of a cut frame
  reg [10:0] resume_byte;
  reg [7:0]  resume_cell;

  // Local frame held while the port is busy
  reg        local_pending;
  reg [10:0] local_length;
  reg [7:0]  local_cell;

  // Read buffer, eight bytes
  reg [7:0] buffer [0:7];
  reg [2:0] buffer_wr;
  reg [2:0] buffer_rd;
  reg [3:0] buffer_count;
  reg       byte_owed;
  reg       done_seen;

  wire [31:0] return_data  = rd_data[32*rd_bank +: 32];
  wire        return_valid = rd_valid[rd_bank];
  wire [7:0]  return_link  = link_data[8*rd_bank +: 8];
  wire        link_back    = link_valid[rd_bank];

  wire        reading      = (state == M_SEND);
  wire [10:0] fetch_next   = fetch_byte + 11'd4;
  wire        fetch_ok     = reading && fetch_cell_ok && (fetch_byte < end_byte)
                             && (buffer_count + (outstanding ? 4'd4 : 4'd0) <= 4'd4);
  wire        give_byte    = reading && (tx_byte_req || byte_owed) && (buffer_count != 4'd0);
  wire        last_give    = give_byte && (hand_byte + 11'd1 == stop_byte);

  // Select the granted head
  // The select compares with each queue in turn, so that no index reaches past the last queue.
  reg  [10:0] grant_length;
  reg  [1:0]  grant_bank;
  reg  [5:0]  grant_cell;
  integer     head_index;

  always @(*) begin
    grant_length = head_length[10:0];
    grant_bank   = head_bank[1:0];
    grant_cell   = head_cell[5:0];
    for (head_index = 1; head_index < QUEUES; head_index = head_index + 1) begin
      if (grant_queue == head_index[2:0]) begin
        grant_length = head_length[11*head_index +: 11];
        grant_bank   = head_bank[2*head_index +: 2];
        grant_cell   = head_cell[6*head_index +: 6];
      end
    end
  end
  wire [3:0]  frame_cells  = frame_length[10:7] + {3'd0, (frame_length[6:0] != 7'd0)};

  // Release a sent or discarded frame once, by its first cell
  assign rel_first = first_cell;
  assign rel_cells = frame_cells;
  assign rel_dec   = 2'd1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= M_IDLE;
      settle        <= 3'd4;
      ready         <= 1'b0;
      cut_pending   <= 1'b0;
      cut_length    <= 11'd0;
      deq           <= 1'b0;
      deq_queue     <= 3'd0;
      rd_req        <= 1'b0;
      rd_bank       <= 2'd0;
      rd_cell       <= 6'd0;
      rd_word       <= 4'd0;
      rd_half       <= 1'b0;
      rel_req       <= 1'b0;
      drop          <= 1'b0;
      ct_taken      <= 1'b0;
      port_busy     <= 1'b0;
      tx_start      <= 1'b0;
      tx_kind       <= KIND_WHOLE;
      tx_frame_num  <= 2'd0;
      tx_frag_count <= 2'd0;
      tx_through    <= 1'b0;
      tx_append_fcs <= 1'b0;
      tx_sfd        <= 1'b0;
      tx_byte_valid <= 1'b0;
      tx_byte_data  <= 8'd0;
      tx_byte_last  <= 1'b0;
      tx_cut        <= 1'b0;
      tx_stomp      <= 1'b0;
      local_frame   <= 1'b0;
      first_cell    <= 8'd0;
      frame_length  <= 11'd0;
      end_byte      <= 11'd0;
      stop_byte     <= 11'd0;
      cutting       <= 1'b0;
      hand_byte     <= 11'd0;
      fetch_byte    <= 11'd0;
      fetch_cell    <= 8'd0;
      prev_cell     <= 8'd0;
      fetch_cell_ok <= 1'b0;
      outstanding   <= 1'b0;
      frame_num     <= 2'd0;
      searching     <= 1'b0;
      search_left   <= 24'd0;
      search_steps  <= 5'd0;
      search_limit  <= 5'd0;
      resume_byte   <= 11'd0;
      resume_cell   <= 8'd0;
      expect_id     <= 16'd0;
      expect_length <= 11'd0;
      id_seen       <= 1'b0;
      through_count <= 11'd0;
      rise_refused  <= 1'b0;
      through_source <= 2'd0;
      local_pending <= 1'b0;
      local_length  <= 11'd0;
      local_cell    <= 8'd0;
      for (i = 0; i < 8; i = i + 1)
        buffer[i] <= 8'd0;
      buffer_wr     <= 3'd0;
      buffer_rd     <= 3'd0;
      buffer_count  <= 4'd0;
      byte_owed     <= 1'b0;
      done_seen     <= 1'b0;
    end else begin
      deq           <= 1'b0;
      drop          <= 1'b0;
      ct_taken      <= 1'b0;
      tx_start      <= 1'b0;
      tx_sfd        <= 1'b0;
      tx_byte_valid <= 1'b0;
      tx_byte_last  <= 1'b0;
      tx_cut        <= 1'b0;
      rd_req        <= 1'b0;

      // Hold a local start that meets a busy port
      if (sched_local_start && !(state == M_IDLE && !tx_busy)) begin
        local_pending <= 1'b1;
        local_length  <= sched_length;
        local_cell    <= {sched_bank, sched_cell};
      end

      // Report readiness already in the cycle that ends the gap, so the next frame follows at once
      if (state == M_DISCARD)
        settle <= 3'd4;
      else if (state == M_IDLE && settle != 3'd0)
        settle <= settle - 3'd1;
      ready <= (((state == M_IDLE) && (settle == 3'd0) && !tx_busy && !grant)
                || ((state == M_DRAIN) && (tx_done || done_seen) && !rel_req))
               && !local_pending && !rise_refused && !sched_local_start && !window_rise;

      // Refuse a frame that rises while the port cannot start it
      // The store lane keeps it for the green phase.
      rise_refused <= window_rise && !through_go;

      // Fetch the next half word in the port's own slot
      if (fetch_turn && fetch_ok) begin
        rd_req      <= 1'b1;
        rd_bank     <= fetch_cell[7:6];
        rd_cell     <= fetch_cell[5:0];
        rd_word     <= fetch_byte[6:3];
        rd_half     <= fetch_byte[2];
        outstanding <= 1'b1;
        fetch_byte  <= fetch_next;
        if (fetch_next[6:0] == 7'd0) begin
          prev_cell <= fetch_cell;
          if (local_frame) begin
            fetch_cell <= {fetch_cell[7:6], fetch_cell[5:0] + 6'd1};
          end else begin
            fetch_cell_ok <= 1'b0;
          end
        end
      end

      // Follow the link of the cell just read
      if (link_back && outstanding && !fetch_cell_ok) begin
        fetch_cell    <= return_link;
        fetch_cell_ok <= 1'b1;
      end

      // Fill and drain the read buffer
      if (return_valid && outstanding) begin
        outstanding <= 1'b0;
        if (reading) begin
          for (i = 0; i < 4; i = i + 1)
            buffer[buffer_wr + i[2:0]] <= return_data[8*i +: 8];
          buffer_wr <= buffer_wr + 3'd4;
        end
      end

      if (tx_byte_req && reading && buffer_count == 4'd0)
        byte_owed <= 1'b1;

      if (give_byte) begin
        byte_owed     <= 1'b0;
        tx_byte_valid <= 1'b1;
        tx_byte_data  <= buffer[buffer_rd];
        tx_byte_last  <= last_give;
        tx_cut        <= last_give && cutting;
        buffer_rd     <= buffer_rd + 3'd1;
        hand_byte     <= hand_byte + 11'd1;
      end

      case ({return_valid && outstanding && reading, give_byte})
        2'b10:   buffer_count <= buffer_count + 4'd4;
        2'b01:   buffer_count <= buffer_count - 4'd1;
        2'b11:   buffer_count <= buffer_count + 4'd3;
        default: buffer_count <= buffer_count;
      endcase

      // Search the last cut boundary that still ends by the red start
      if (searching) begin
        if ((search_steps < search_limit) && (search_left >= STEP_NS)) begin
          search_left  <= search_left - STEP_NS;
          search_steps <= search_steps + 5'd1;
        end else begin
          searching <= 1'b0;
          stop_byte <= {search_steps, 6'd0};
        end
      end

      case (state)
        M_IDLE: begin
          port_busy <= 1'b0;
          tx_stomp  <= 1'b0;
          if (local_pending && !tx_busy) begin
            // Send a local frame held from the schedule
            local_pending <= 1'b0;
            state         <= M_SEND;
            port_busy     <= 1'b1;
            tx_start      <= 1'b1;
            tx_kind       <= KIND_WHOLE;
            tx_through    <= 1'b0;
            tx_append_fcs <= 1'b1;
            local_frame   <= 1'b1;
            end_byte      <= local_length - 11'd4;
            stop_byte     <= local_length - 11'd4;
            cutting       <= 1'b0;
            hand_byte     <= 11'd0;
            fetch_byte    <= 11'd0;
            fetch_cell    <= local_cell;
            fetch_cell_ok <= 1'b1;
          end else if (sched_local_start && !tx_busy) begin
            state         <= M_SEND;
            port_busy     <= 1'b1;
            tx_start      <= 1'b1;
            tx_kind       <= KIND_WHOLE;
            tx_through    <= 1'b0;
            tx_append_fcs <= 1'b1;
            local_frame   <= 1'b1;
            end_byte      <= sched_length - 11'd4;
            stop_byte     <= sched_length - 11'd4;
            cutting       <= 1'b0;
            hand_byte     <= 11'd0;
            fetch_byte    <= 11'd0;
            fetch_cell    <= {sched_bank, sched_cell};
            fetch_cell_ok <= 1'b1;
          end else if (through_go) begin
            // Forward the frame of the window's source, which stays its source to the end
            state         <= M_THROUGH;
            port_busy     <= 1'b1;
            tx_start      <= 1'b1;
            tx_kind       <= KIND_WHOLE;
            tx_through    <= 1'b1;
            tx_append_fcs <= 1'b0;
            id_seen       <= 1'b0;
            through_count <= 11'd0;
            ct_taken      <= 1'b1;
            through_source <= sched_source;
            expect_id     <= sched_frame_id;
            expect_length <= sched_length;
          end else if (grant) begin
            case (grant_kind)
              KIND_DISCARD: begin
                state     <= M_DISCARD;
                drop      <= 1'b1;
                rel_req   <= 1'b1;
                if (cut_pending) begin
                  // Release a held remainder that can never fit, by its frame's first cell
                  cut_pending <= 1'b0;
                end else begin
                  deq          <= 1'b1;
                  deq_queue    <= grant_queue;
                  first_cell   <= {grant_bank, grant_cell};
                  frame_length <= grant_length;
                end
              end
              KIND_CONTINUE: begin
                state         <= M_SEND;
                cut_pending   <= 1'b0;
                tx_start      <= 1'b1;
                tx_kind       <= KIND_CONTINUE;
                tx_frag_count <= 2'd0;
                tx_through    <= 1'b0;
                tx_append_fcs <= 1'b0;
                local_frame   <= 1'b0;
                end_byte      <= frame_length;
                stop_byte     <= frame_length;
                cutting       <= 1'b0;
                hand_byte     <= resume_byte;
                fetch_byte    <= resume_byte;
                fetch_cell    <= resume_cell;
                fetch_cell_ok <= 1'b1;
              end
              default: begin
                state         <= M_SEND;
                deq           <= 1'b1;
                deq_queue     <= grant_queue;
                tx_start      <= 1'b1;
                tx_kind       <= grant_kind;
                tx_frame_num  <= frame_num + {1'b0, (grant_kind == KIND_PREEMPT)};
                tx_through    <= 1'b0;
                tx_append_fcs <= 1'b0;
                local_frame   <= 1'b0;
                first_cell    <= {grant_bank, grant_cell};
                frame_length  <= grant_length;
                end_byte      <= grant_length;
                stop_byte     <= grant_length;
                cutting       <= (grant_kind == KIND_PREEMPT);
                hand_byte     <= 11'd0;
                fetch_byte    <= 11'd0;
                fetch_cell    <= {grant_bank, grant_cell};
                fetch_cell_ok <= 1'b1;
                if (grant_kind == KIND_PREEMPT) begin
                  frame_num    <= frame_num + 2'd1;
                  searching    <= 1'b1;
                  search_left  <= (time_left >= FIXED_NS + STEP_NS) ? time_left - FIXED_NS - STEP_NS : 24'd0;
                  search_steps <= 5'd1;
                  search_limit <= grant_length[10:6] - 5'd1;
                end
              end
            endcase
          end
        end

        M_SEND: begin
          if (last_give) begin
            if (cutting) begin
              cut_pending  <= 1'b1;
              cut_length   <= frame_length - stop_byte;
              resume_byte  <= stop_byte;
              state        <= M_FLUSH;
            end else begin
              state <= M_DRAIN;
              if (!local_frame)
                rel_req <= 1'b1;
            end
          end
        end

        M_FLUSH: begin
          // Wait for the read in flight and the next cell, then note where to resume
          if (!outstanding && fetch_cell_ok) begin
            resume_cell  <= (resume_byte[10:7] == fetch_byte[10:7]) ? fetch_cell : prev_cell;
            buffer_count <= 4'd0;
            buffer_rd    <= 3'd0;
            buffer_wr    <= 3'd0;
            state        <= M_DRAIN;
          end
        end

        M_THROUGH: begin
          // Pass the tap through the transmit input register
          tx_sfd        <= s1_sfd;
          tx_byte_valid <= s1_valid;
          tx_byte_data  <= s1_data;
          if (s1_frame_id_valid)
            id_seen <= 1'b1;
          if (s1_valid)
            through_count <= through_count + 11'd1;

          // Count the bytes here, because the tap's own count lags its bytes and keeps the last frame's value
          if ((s1_frame_id_valid && s1_id_wrong)
              || (s1_valid && (through_count >= expect_length))
              || s1_error
              || (s1_eof && (s1_bad || (through_count != expect_length) || !(id_seen || s1_frame_id_valid))))
            tx_stomp <= 1'b1;
          if (s1_eof)
            state <= M_DRAIN;
        end

        M_DISCARD: begin
          if (rel_ack)
            state <= M_IDLE;
        end

        M_DRAIN: begin
          // Wait for the release and the end of the gap
          if ((tx_done || done_seen) && !rel_req) begin
            state         <= M_IDLE;
            port_busy     <= 1'b0;
            buffer_count  <= 4'd0;
            buffer_rd     <= 3'd0;
            buffer_wr     <= 3'd0;
          end
        end

        default: begin
          state <= M_IDLE;
        end
      endcase

      if (rel_ack)
        rel_req <= 1'b0;

      // Remember the end of the gap until the release is done
      if (state == M_IDLE)
        done_seen <= 1'b0;
      else if (tx_done)
        done_seen <= 1'b1;
    end
  end

  // Check the read stream
  a_buffer_bound: assert property (@(posedge clk) disable iff (!rst_n)
    buffer_count <= 4'd8);
  a_cut_found: assert property (@(posedge clk) disable iff (!rst_n)
    (cutting && give_byte && hand_byte >= 11'd63) |-> !searching);

endmodule
