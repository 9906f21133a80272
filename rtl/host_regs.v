// Host register file

module host_regs #(
  parameter QUEUES = 4
) (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        host_valid,
  input  wire        host_write,
  input  wire [15:0] host_addr,
  input  wire [31:0] host_wdata,
  output reg         host_busy,
  output reg         host_rvalid,
  output reg  [31:0] host_rdata,

  output reg         switch_en,
  output reg         timer_en,
  output reg         sched_en,
  output reg  [3:0]  port_en,
  output reg  [3:0]  preempt_en,
  output reg  [23:0] rate_corr,
  output reg  [23:0] cycle_len,
  output reg  [23:0] red_len,
  output wire [63:0] line_delay,
  output reg  [15:0] ct_window,
  output reg  [15:0] age_time,
  output reg  [5:0]  host_cells,
  output reg         time_load,
  output wire [63:0] time_load_value,
  output reg         cycle_base_load,
  output wire [63:0] cycle_base,

  input  wire [63:0] time_now,
  input  wire [63:0] ts_latch0,
  input  wire [63:0] ts_latch1,
  input  wire        red_phase,
  input  wire [3:0]  cut_pending,
  input  wire [8:0]  free_cells,
  input  wire [127:0] rx_stamp,

  input  wire [3:0]  ev_rx_good,
  input  wire [3:0]  ev_tx_frame,
  input  wire [3:0]  ev_rx_error,
  input  wire [3:0]  ev_drop,
  input  wire [3:0]  ev_sched_miss,
  input  wire        ev_cycle_start,
  input  wire [1:0]  ev_ts_latch,
  input  wire [3:0]  ev_rx_stored,

  output reg  [1:0]  sched_req,
  output reg  [1:0]  desc_req,
  output reg  [3:0]  bank_req,
  output reg         mem_we,
  output reg  [10:0] mem_addr,
  output reg  [31:0] mem_wdata,
  input  wire [1:0]  sched_ack,
  input  wire [31:0] sched_rdata0,
  input  wire [31:0] sched_rdata1,
  input  wire [1:0]  desc_ack,
  input  wire [31:0] desc_rdata0,
  input  wire [31:0] desc_rdata1,
  input  wire [3:0]  bank_ack,
  input  wire [31:0] bank_rdata0,
  input  wire [31:0] bank_rdata1,
  input  wire [31:0] bank_rdata2,
  input  wire [31:0] bank_rdata3,

  output reg         irq
);

  localparam [31:0] CHIP_ID = 32'h4C49_5254;

  localparam [5:0] ADDR_ID            = 6'h00;
  localparam [5:0] ADDR_CONTROL       = 6'h01;
  localparam [5:0] ADDR_STATUS        = 6'h02;
  localparam [5:0] ADDR_IRQ_STATUS    = 6'h03;
  localparam [5:0] ADDR_IRQ_ENABLE    = 6'h04;
  localparam [5:0] ADDR_QUEUES        = 6'h05;
  localparam [5:0] ADDR_TIME_LO       = 6'h08;
  localparam [5:0] ADDR_TIME_HI       = 6'h09;
  localparam [5:0] ADDR_RATE_CORR     = 6'h0A;
  localparam [5:0] ADDR_CYCLE_LEN     = 6'h0B;
  localparam [5:0] ADDR_RED_LEN       = 6'h0C;
  localparam [5:0] ADDR_CYCLE_BASE_LO = 6'h0D;
  localparam [5:0] ADDR_CYCLE_BASE_HI = 6'h0E;
  localparam [5:0] ADDR_TS_LATCH0_LO  = 6'h10;
  localparam [5:0] ADDR_TS_LATCH0_HI  = 6'h11;
  localparam [5:0] ADDR_TS_LATCH1_LO  = 6'h12;
  localparam [5:0] ADDR_TS_LATCH1_HI  = 6'h13;
  localparam [5:0] ADDR_LINE_DELAY0   = 6'h18;
  localparam [5:0] ADDR_LINE_DELAY1   = 6'h19;
  localparam [5:0] ADDR_LINE_DELAY2   = 6'h1A;
  localparam [5:0] ADDR_LINE_DELAY3   = 6'h1B;
  localparam [5:0] ADDR_CT_WINDOW     = 6'h1C;
  localparam [5:0] ADDR_AGE_TIME      = 6'h1D;
  localparam [5:0] ADDR_HOST_CELLS    = 6'h1E;
  localparam [5:0] ADDR_RX_STAMP0     = 6'h34;
  localparam [5:0] ADDR_RX_STAMP1     = 6'h35;
  localparam [5:0] ADDR_RX_STAMP2     = 6'h36;
  localparam [5:0] ADDR_RX_STAMP3     = 6'h37;

  localparam COUNTERS = 20;

  // Register the command and decode its region
  reg        command_valid;
  reg        command_write;
  reg [12:0] command_addr;
  reg [31:0] command_wdata;
  reg        region_regs;
  reg        region_sched;
  reg        region_desc;
  reg        region_bank;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      command_write <= 1'b0;
      command_addr  <= 13'd0;
      command_wdata <= 32'd0;
      region_regs   <= 1'b0;
      region_sched  <= 1'b0;
      region_desc   <= 1'b0;
      region_bank   <= 1'b0;
    end else begin
      command_valid <= host_valid;
      if (host_valid) begin
        command_write <= host_write;
        command_addr  <= host_addr[12:0];
        command_wdata <= host_wdata;
        region_regs   <= (host_addr[15:6] == 10'd0);
        region_sched  <= (host_addr[15:11] == 5'b00010);
        region_desc   <= (host_addr[15:9] == 7'b0010000);
        region_bank   <= (host_addr[15:13] == 3'b100);
      end
    end
  end

  wire [5:0] reg_index = command_addr[5:0];
  wire       reg_write = command_valid && command_write && region_regs;
  wire       reg_read  = command_valid && !command_write && region_regs;

  // Register the event strobes
  reg  [COUNTERS-1:0] count_event;
  reg                 cycle_event;
  reg  [1:0]          latch_event;
  reg  [3:0]          stamp_event;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_event <= {COUNTERS{1'b0}};
      cycle_event <= 1'b0;
      latch_event <= 2'b00;
      stamp_event <= 4'b0000;
    end else begin
      count_event <= {ev_sched_miss, ev_drop, ev_rx_error, ev_tx_frame, ev_rx_good};
      cycle_event <= ev_cycle_start;
      latch_event <= ev_ts_latch;
      stamp_event <= ev_rx_stored;
    end
  end

  // Keep the start time of the last good stored frame of each port
  // The lane holds sof_time until the next delimiter, at least a gap and a
  // preamble after the end of the frame, so it is still this frame's time
  // in the cycle after the registered strobe.
  reg [31:0] rx_stamp0;
  reg [31:0] rx_stamp1;
  reg [31:0] rx_stamp2;
  reg [31:0] rx_stamp3;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_stamp0 <= 32'd0;
      rx_stamp1 <= 32'd0;
      rx_stamp2 <= 32'd0;
      rx_stamp3 <= 32'd0;
    end else begin
      if (stamp_event[0])
        rx_stamp0 <= rx_stamp[31:0];
      if (stamp_event[1])
        rx_stamp1 <= rx_stamp[63:32];
      if (stamp_event[2])
        rx_stamp2 <= rx_stamp[95:64];
      if (stamp_event[3])
        rx_stamp3 <= rx_stamp[127:96];
    end
  end

  // Count events, cleared by a write to the counter, or by its read once READ_CLEAR is set
  reg                    read_clear;
  wire                   counter_clear = read_clear ? reg_read : reg_write;
  wire [COUNTERS*16-1:0] counter_values;

  genvar i;
  generate
    for (i = 0; i < COUNTERS; i = i + 1) begin : g_counter
      event_counter u_counter (
        .clk   (clk),
        .rst_n (rst_n),
        .count (count_event[i]),
        .clear (counter_clear && (reg_index == 6'h20 + i)),
        .value (counter_values[16*i+15:16*i])
      );
    end
  endgenerate

  // Keep the configuration registers
  reg [4:0]  irq_status;
  reg [4:0]  irq_enable;
  reg [31:0] time_write_lo;
  reg [31:0] time_hold_hi;
  reg [31:0] cycle_base_lo;
  reg [31:0] cycle_base_hi;
  reg [15:0] line_delay0;
  reg [15:0] line_delay1;
  reg [15:0] line_delay2;
  reg [15:0] line_delay3;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      switch_en       <= 1'b0;
      timer_en        <= 1'b0;
      sched_en        <= 1'b0;
      port_en         <= 4'd0;
      preempt_en      <= 4'd0;
      read_clear      <= 1'b0;
      irq_enable      <= 5'd0;
      rate_corr       <= 24'd0;
      cycle_len       <= 24'd0;
      red_len         <= 24'd0;
      time_write_lo   <= 32'd0;
      time_load       <= 1'b0;
      cycle_base_lo   <= 32'd0;
      cycle_base_hi   <= 32'd0;
      cycle_base_load <= 1'b0;
      line_delay0     <= 16'd0;
      line_delay1     <= 16'd0;
      line_delay2     <= 16'd0;
      line_delay3     <= 16'd0;
      ct_window       <= 16'd1000;
      age_time        <= 16'd300;
      host_cells      <= 6'd0;
    end else begin
      time_load       <= 1'b0;
      cycle_base_load <= 1'b0;
      if (reg_write) begin
        case (reg_index)
          ADDR_CONTROL: begin
            switch_en  <= command_wdata[0];
            timer_en   <= command_wdata[1];
            sched_en   <= command_wdata[2];
            read_clear <= command_wdata[3];
            port_en    <= command_wdata[7:4];
            preempt_en <= command_wdata[11:8];
          end
          ADDR_IRQ_ENABLE: begin
            irq_enable <= command_wdata[4:0];
          end
          ADDR_TIME_LO: begin
            time_write_lo <= command_wdata;
          end
          ADDR_TIME_HI: begin
            time_load <= 1'b1;
          end
          ADDR_RATE_CORR: begin
            rate_corr <= command_wdata[23:0];
          end
          ADDR_CYCLE_LEN: begin
            cycle_len <= command_wdata[23:0];
          end
          ADDR_RED_LEN: begin
            red_len <= command_wdata[23:0];
          end
          ADDR_CYCLE_BASE_LO: begin
            cycle_base_lo <= command_wdata;
          end
          ADDR_CYCLE_BASE_HI: begin
            cycle_base_hi   <= command_wdata;
            cycle_base_load <= 1'b1;
          end
          ADDR_LINE_DELAY0: begin
            line_delay0 <= command_wdata[15:0];
          end
          ADDR_LINE_DELAY1: begin
            line_delay1 <= command_wdata[15:0];
          end
          ADDR_LINE_DELAY2: begin
            line_delay2 <= command_wdata[15:0];
          end
          ADDR_LINE_DELAY3: begin
            line_delay3 <= command_wdata[15:0];
          end
          ADDR_CT_WINDOW: begin
            ct_window <= command_wdata[15:0];
          end
          ADDR_AGE_TIME: begin
            age_time <= command_wdata[15:0];
          end
          ADDR_HOST_CELLS: begin
            host_cells <= command_wdata[5:0];
          end
          default: begin
          end
        endcase
      end
    end
  end

  assign line_delay = {line_delay3, line_delay2, line_delay1, line_delay0};

  // Take the load value from the command register, which holds the TIME_HI
  // data until the next command, well after the time_load strobe
  assign time_load_value = {command_wdata, time_write_lo};
  assign cycle_base = {cycle_base_hi, cycle_base_lo};

  // Set interrupt flags on events and clear them by writing ones. A new
  // event on a bit that is cleared in the same cycle leaves the bit set.
  wire [4:0] irq_event = {
    (|count_event[15:12]),
    (|count_event[19:16]),
    latch_event[1],
    latch_event[0],
    cycle_event
  };

  wire [4:0] irq_clear = (reg_write && (reg_index == ADDR_IRQ_STATUS)) ? command_wdata[4:0] : 5'd0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= 5'd0;
      irq        <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_event;
      irq        <= |(irq_status & irq_enable);
    end
  end

  // Select the register read data, with 0 for the unused counter addresses
  wire [32*16-1:0] counter_table = {{(32-COUNTERS)*16{1'b0}}, counter_values};
  reg  [31:0]      read_word;

  always @(*) begin
    case (reg_index)
      ADDR_ID:            read_word = CHIP_ID;
      ADDR_CONTROL:       read_word = {20'd0, preempt_en, port_en, read_clear, sched_en, timer_en, switch_en};
      ADDR_STATUS:        read_word = {8'd0, free_cells[8:1], 8'd0, cut_pending, 3'd0, red_phase};
      ADDR_IRQ_STATUS:    read_word = {27'd0, irq_status};
      ADDR_IRQ_ENABLE:    read_word = {27'd0, irq_enable};
      ADDR_QUEUES:        read_word = QUEUES;
      ADDR_TIME_LO:       read_word = time_now[31:0];
      ADDR_TIME_HI:       read_word = time_hold_hi;
      ADDR_RATE_CORR:     read_word = {8'd0, rate_corr};
      ADDR_CYCLE_LEN:     read_word = {8'd0, cycle_len};
      ADDR_RED_LEN:       read_word = {8'd0, red_len};
      ADDR_CYCLE_BASE_LO: read_word = cycle_base_lo;
      ADDR_CYCLE_BASE_HI: read_word = cycle_base_hi;
      ADDR_TS_LATCH0_LO:  read_word = ts_latch0[31:0];
      ADDR_TS_LATCH0_HI:  read_word = ts_latch0[63:32];
      ADDR_TS_LATCH1_LO:  read_word = ts_latch1[31:0];
      ADDR_TS_LATCH1_HI:  read_word = ts_latch1[63:32];
      ADDR_LINE_DELAY0:   read_word = {16'd0, line_delay0};
      ADDR_LINE_DELAY1:   read_word = {16'd0, line_delay1};
      ADDR_LINE_DELAY2:   read_word = {16'd0, line_delay2};
      ADDR_LINE_DELAY3:   read_word = {16'd0, line_delay3};
      ADDR_CT_WINDOW:     read_word = {16'd0, ct_window};
      ADDR_AGE_TIME:      read_word = {16'd0, age_time};
      ADDR_HOST_CELLS:    read_word = {26'd0, host_cells};
      ADDR_RX_STAMP0:     read_word = rx_stamp0;
      ADDR_RX_STAMP1:     read_word = rx_stamp1;
      ADDR_RX_STAMP2:     read_word = rx_stamp2;
      ADDR_RX_STAMP3:     read_word = rx_stamp3;
      default: begin
        if (reg_index[5])
          read_word = {16'd0, counter_table[16*reg_index[4:0] +: 16]};
        else
          read_word = 32'd0;
      end
    endcase
  end

  // Copy the upper time word when the lower one is read
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      time_hold_hi <= 32'd0;
    else if (reg_read && (reg_index == ADDR_TIME_LO))
      time_hold_hi <= time_now[63:32];
  end

  // Open a memory window, or finish a register access at once
  wire window_start = command_valid && (region_sched || region_bank || (region_desc && !command_write));
  wire window_active = (|sched_req) || (|desc_req) || (|bank_req);
  wire window_done = (|(sched_req & sched_ack)) || (|(desc_req & desc_ack)) || (|(bank_req & bank_ack));
  wire command_done = command_valid && !window_start;

  wire [31:0] window_rdata =
      ({32{sched_req[0]}} & sched_rdata0) |
      ({32{sched_req[1]}} & sched_rdata1) |
      ({32{desc_req[0]}}  & desc_rdata0)  |
      ({32{desc_req[1]}}  & desc_rdata1)  |
      ({32{bank_req[0]}}  & bank_rdata0)  |
      ({32{bank_req[1]}}  & bank_rdata1)  |
      ({32{bank_req[2]}}  & bank_rdata2)  |
      ({32{bank_req[3]}}  & bank_rdata3);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sched_req <= 2'b00;
      desc_req  <= 2'b00;
      bank_req  <= 4'b0000;
      mem_we    <= 1'b0;
      mem_addr  <= 11'd0;
      mem_wdata <= 32'd0;
    end else if (window_start) begin
      mem_we    <= command_write;
      mem_wdata <= command_wdata;
      if (region_sched) begin
        sched_req[command_addr[10]] <= 1'b1;
        mem_addr <= {1'b0, command_addr[9:0]};
      end
      if (region_desc) begin
        desc_req[command_addr[8]] <= 1'b1;
        mem_addr <= {3'b000, command_addr[7:0]};
      end
      if (region_bank) begin
        bank_req[command_addr[12:11]] <= 1'b1;
        mem_addr <= command_addr[10:0];
      end
    end else if (window_done) begin
      sched_req <= 2'b00;
      desc_req  <= 2'b00;
      bank_req  <= 4'b0000;
    end
  end

  // Answer reads and hold off the next command until this one is finished
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_busy   <= 1'b0;
      host_rvalid <= 1'b0;
      host_rdata  <= 32'd0;
    end else begin
      host_rvalid <= 1'b0;
      if (host_valid)
        host_busy <= 1'b1;
      else if (command_done || (window_active && window_done))
        host_busy <= 1'b0;
      if (command_done && !command_write) begin
        host_rvalid <= 1'b1;
        host_rdata  <= region_regs ? read_word : 32'd0;
      end
      if (window_active && window_done && !mem_we) begin
        host_rvalid <= 1'b1;
        host_rdata  <= window_rdata;
      end
    end
  end

endmodule
