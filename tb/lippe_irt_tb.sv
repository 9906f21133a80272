// Lippe-IRT chip testbench

`timescale 1ns/1ps

module lippe_irt_tb;

  import irt_frame_pkg::*;
  import irt_model_pkg::*;

  // Register addresses
  localparam logic [15:0] A_ID = 16'h0000;
  localparam logic [15:0] A_CONTROL = 16'h0001;
  localparam logic [15:0] A_STATUS = 16'h0002;
  localparam logic [15:0] A_IRQ_STATUS = 16'h0003;
  localparam logic [15:0] A_IRQ_ENABLE = 16'h0004;
  localparam logic [15:0] A_QUEUES = 16'h0005;
  localparam logic [15:0] A_TIME_LO = 16'h0008;
  localparam logic [15:0] A_TIME_HI = 16'h0009;
  localparam logic [15:0] A_RATE_CORR = 16'h000A;
  localparam logic [15:0] A_CYCLE_LEN = 16'h000B;
  localparam logic [15:0] A_RED_LEN = 16'h000C;
  localparam logic [15:0] A_CYCLE_BASE_LO = 16'h000D;
  localparam logic [15:0] A_CYCLE_BASE_HI = 16'h000E;
  localparam logic [15:0] A_LINE_DELAY = 16'h0018;
  localparam logic [15:0] A_CT_WINDOW = 16'h001C;
  localparam logic [15:0] A_AGE_TIME = 16'h001D;
  localparam logic [15:0] A_HOST_CELLS = 16'h001E;
  localparam logic [15:0] A_COUNTERS = 16'h0020;
  localparam logic [15:0] A_RX_STAMP = 16'h0034;
  localparam logic [15:0] A_SCHED_WEST = 16'h1000;
  localparam logic [15:0] A_SCHED_EAST = 16'h1400;
  localparam logic [15:0] A_DESC_WEST = 16'h2000;
  localparam logic [15:0] A_DESC_EAST = 16'h2100;
  localparam logic [15:0] A_FRAME_MEMORY = 16'h8000;
  localparam logic [31:0] CHIP_ID = 32'h4C495254;

  // Clock, reset and test pins
  real period_ns = 10.0;
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = 4'b0;
  logic bist_en = 1'b0;
  logic [1:0] ts_latch = 2'b0;

  wire p0_ref_clk, p1_ref_clk, p2_ref_clk, p3_ref_clk;
  wire [1:0] p0_txd, p1_txd, p2_txd, p3_txd;
  wire p0_tx_en, p1_tx_en, p2_tx_en, p3_tx_en;
  wire [1:0] p0_rxd, p1_rxd, p2_rxd, p3_rxd;
  wire p0_crs_dv, p1_crs_dv, p2_crs_dv, p3_crs_dv;
  wire p0_rx_er, p1_rx_er, p2_rx_er, p3_rx_er;
  wire spi_sck, spi_cs_n, spi_mosi, spi_miso;
  wire irq, sync_cycle, sync_red;
  wire [3:0] scan_out;
  wire bist_done, bist_fail;

  lippe_irt dut (
    .p0_ref_clk (p0_ref_clk), .p0_txd (p0_txd), .p0_tx_en (p0_tx_en), .p0_rxd (p0_rxd), .p0_crs_dv (p0_crs_dv), .p0_rx_er (p0_rx_er),
    .p1_ref_clk (p1_ref_clk), .p1_txd (p1_txd), .p1_tx_en (p1_tx_en), .p1_rxd (p1_rxd), .p1_crs_dv (p1_crs_dv), .p1_rx_er (p1_rx_er),
    .p2_ref_clk (p2_ref_clk), .p2_txd (p2_txd), .p2_tx_en (p2_tx_en), .p2_rxd (p2_rxd), .p2_crs_dv (p2_crs_dv), .p2_rx_er (p2_rx_er),
    .p3_ref_clk (p3_ref_clk), .p3_txd (p3_txd), .p3_tx_en (p3_tx_en), .p3_rxd (p3_rxd), .p3_crs_dv (p3_crs_dv), .p3_rx_er (p3_rx_er),
    .spi_sck (spi_sck), .spi_cs_n (spi_cs_n), .spi_mosi (spi_mosi), .spi_miso (spi_miso),
    .irq (irq), .sync_cycle (sync_cycle), .sync_red (sync_red), .ts_latch (ts_latch),
    .clk (clk), .rst_n (rst_n), .test_mode (test_mode), .scan_en (scan_en), .scan_in (scan_in), .scan_out (scan_out),
    .bist_en (bist_en), .bist_done (bist_done), .bist_fail (bist_fail)
  );

  // PHY models; BIST holds the functional logic in reset, so the monitors treat it as one
  wire functional_n = rst_n & ~bist_en;

  rmii_phy #(.PORT(0)) phy0 (.ref_clk (p0_ref_clk), .chip_rst_n (functional_n), .rxd (p0_rxd), .crs_dv (p0_crs_dv), .rx_er (p0_rx_er),
                             .txd (p0_txd), .tx_en (p0_tx_en), .loop_txd (p1_txd), .loop_tx_en (p1_tx_en));
  rmii_phy #(.PORT(1)) phy1 (.ref_clk (p1_ref_clk), .chip_rst_n (functional_n), .rxd (p1_rxd), .crs_dv (p1_crs_dv), .rx_er (p1_rx_er),
                             .txd (p1_txd), .tx_en (p1_tx_en), .loop_txd (p0_txd), .loop_tx_en (p0_tx_en));
  rmii_phy #(.PORT(2)) phy2 (.ref_clk (p2_ref_clk), .chip_rst_n (functional_n), .rxd (p2_rxd), .crs_dv (p2_crs_dv), .rx_er (p2_rx_er),
                             .txd (p2_txd), .tx_en (p2_tx_en), .loop_txd (p3_txd), .loop_tx_en (p3_tx_en));
  rmii_phy #(.PORT(3)) phy3 (.ref_clk (p3_ref_clk), .chip_rst_n (functional_n), .rxd (p3_rxd), .crs_dv (p3_crs_dv), .rx_er (p3_rx_er),
                             .txd (p3_txd), .tx_en (p3_tx_en), .loop_txd (p1_txd), .loop_tx_en (p1_tx_en));

  spi_host spi (.sck (spi_sck), .cs_n (spi_cs_n), .mosi (spi_mosi), .miso (spi_miso));

  // Core clock from the period_ns plusarg
  initial begin
    $timeformat(-9, 1, " ns", 0);
    if ($value$plusargs("period_ns=%f", period_ns))
      $display("clock period %.2f ns", period_ns);
    model.period = period_ns;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Watchdog
  real watchdog_us = 4000.0;
  initial begin
    #1;
    while ($realtime < watchdog_us * 1000.0)
      #(10000.0);
    model.fail($sformatf("watchdog: test did not finish within %.0f us", watchdog_us));
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // Follow the cycle-sync outputs
  always @(posedge sync_cycle)
    if (rst_n === 1'b1)
      model.on_cycle_start($realtime);

  always @(negedge sync_red)
    if (rst_n === 1'b1)
      model.on_red_end($realtime);

  // Random numbers of the bench's own, so runs repeat in every simulator
  int unsigned seed = 1;
  function automatic int unsigned random_next();
    seed = seed * 32'd1103515245 + 32'd12345;
    return seed >> 8;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  int unsigned serial = 1;
  rx_job sent_jobs[4][$];

  // Draw priority and length in a fixed order, because argument order differs between simulators
  function automatic rx_job random_job(int ingress, int egress, int shortest, int longest);
    int pcp = random_range(-1, 7);
    int length = random_range(shortest, longest);
    return make_job(ingress, station(egress), pcp, length);
  endfunction

  // Build a job for a PHY model
  function automatic rx_job make_job(int ingress, bit [47:0] destination, int pcp, int length);
    byte_queue_t frame = make_frame(destination, station(ingress), pcp, ETHERTYPE_TEST, serial, length);
    rx_job job = new(ingress, frame, serial);
    serial++;
    return job;
  endfunction

  // Build a job with a source address other than the port's station
  function automatic rx_job make_job_from(int ingress, bit [47:0] source, bit [47:0] destination, int length);
    byte_queue_t frame = make_frame(destination, source, -1, ETHERTYPE_TEST, serial, length);
    rx_job job = new(ingress, frame, serial);
    serial++;
    return job;
  endfunction

  task automatic send(rx_job job);
    sent_jobs[job.port].push_back(job);
    case (job.port)
      0: phy0.send(job);
      1: phy1.send(job);
      2: phy2.send(job);
      default: phy3.send(job);
    endcase
  endtask

  function automatic bit phys_idle();
    return phy0.idle() && phy1.idle() && phy2.idle() && phy3.idle();
  endfunction

  task automatic set_board_delay(realtime delay);
    phy0.board_delay = delay;
    phy1.board_delay = delay;
    phy2.board_delay = delay;
    phy3.board_delay = delay;
  endtask

  // Allowance on RX_STAMP for the delimiter's own dibits, the hand-over and the read of TIME_LO
  localparam int STAMP_TOLERANCE = 100;

  // Host access
  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    spi.write(address, data);
    model.on_write(address, data, $realtime);
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] data);
    spi.read(address, data);
  endtask

  task automatic expect_reg(logic [15:0] address, logic [31:0] mask, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask))
      model.fail($sformatf("%s: register 0x%04x reads 0x%08x, expected 0x%08x", what, address, data & mask, expected & mask));
  endtask

  // Pulse the chip reset for its minimum length, then wait until the SPI may start
  realtime last_reset_end = 0;
  task automatic chip_reset(realtime length = 100.0);
    rst_n = 1'b0;
    model.on_reset($realtime);
    #(length);
    rst_n = 1'b1;
    last_reset_end = $realtime;
    #(100.0);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic step(string name, string what);
    $display("[%0t] TEST %s: %s", $realtime, name, what);
  endtask

  // Write a schedule entry of one port
  task automatic write_entry(int port, int index, int send_time, int frame_id, int length, int source, int bank, int cell_index, bit last);
    logic [63:0] entry;
    logic [15:0] address;
    entry = {1'b1, last, 6'(cell_index), 2'(bank), 3'(source), 11'(length), 16'(frame_id), 24'(send_time)};
    address = (port < 2 ? A_SCHED_WEST : A_SCHED_EAST) + 16'(2 * ((port % 2) * 256 + index));
    reg_write(address, entry[31:0]);
    reg_write(address + 16'd1, entry[63:32]);
  endtask

  function automatic logic [15:0] frame_word_address(int bank, int word);
    return A_FRAME_MEMORY + 16'(bank * 16'h800) + 16'(2 * word);
  endfunction

  // Write bytes into host cells, eight bytes a word
  task automatic write_cells(int bank, int cell_index, byte_queue_t bytes, int first_word = 0, int words = -1);
    int count = (bytes.size() + 7) / 8;
    if (words < 0)
      words = count - first_word;
    for (int w = first_word; w < first_word + words; w++) begin
      logic [63:0] word = '0;
      for (int b = 0; b < 8; b++)
        if (8 * w + b < bytes.size())
          word[8*b +: 8] = bytes[8 * w + b];
      reg_write(frame_word_address(bank, cell_index * 16 + w), word[31:0]);
      reg_write(frame_word_address(bank, cell_index * 16 + w) + 16'd1, word[63:32]);
    end
  endtask

  // Compare every counter with the model's range
  task automatic check_counters(string what);
    string names[5] = '{"RX_FRAMES", "TX_FRAMES", "RX_ERRORS", "DROPS", "SCHED_MISS"};
    logic [31:0] data;
    int mismatches = 0;
    for (int c = 0; c < 5; c++)
      for (int p = 0; p < 4; p++) begin
        int low;
        int high;

        // Accept any count the model held while the read was in flight
        model.settle_misses();
        low = model.counter_low[c][p];
        reg_read(A_COUNTERS + 16'(4 * c + p), data);
        model.settle_misses();
        high = model.counter_high[c][p];
        if ($isunknown(data) || int'(data) < low || int'(data) > high) begin
          model.fail($sformatf("%s: %s[%0d] reads %0d, the model expects %0d to %0d", what, names[c], p, data, low, high));
          mismatches++;
        end
      end
    if (mismatches == 0)
      $display("  counters match the model (%s)", what);
  endtask

  // Bring the chip out of reset and configure cycles and ports
  task automatic bring_up(int cycle_len, int red_len, bit [3:0] preempt, int host_cells = 0, int rate_corr = 0,
                          int line_delay1 = 0, bit learn = 1);
    logic [31:0] data;
    chip_reset();
    model.enabled = 1;
    reg_read(A_ID, data);
    if (data !== CHIP_ID)
      model.fail($sformatf("ID reads 0x%08x after reset", data));
    reg_read(A_QUEUES, data);
    if (data < 2 || data > 8)
      model.fail($sformatf("QUEUES reads %0d, outside 2 to 8", data));
    else
      model.queues = int'(data);
    if (host_cells > 0)
      reg_write(A_HOST_CELLS, host_cells);
    reg_write(A_LINE_DELAY + 16'd1, line_delay1);
    reg_write(A_RATE_CORR, rate_corr);
    reg_write(A_CYCLE_LEN, cycle_len);
    reg_write(A_RED_LEN, red_len);
    reg_write(A_CYCLE_BASE_LO, 40000);
    reg_write(A_CYCLE_BASE_HI, 0);

    // Empty every port's list, because the schedule memory keeps its entries through a reset
    for (int p = 0; p < 4; p++)
      reg_write((p < 2 ? A_SCHED_WEST : A_SCHED_EAST) + 16'(512 * (p % 2) + 1), 0);
  endtask

  task automatic enable_switch(bit [3:0] preempt);
    reg_write(A_CONTROL, 32'h0000_00F7 | {20'd0, preempt, 8'd0});
  endtask

  // Let every port announce its station so that unicast frames have a known port
  task automatic learn_stations();
    #(1000.0);
    for (int p = 0; p < 4; p++)
      send(make_job(p, 48'hFFFF_FFFF_FFFF, -1, 64));
    wait_delivered(30000.0);
  endtask

  // Wait until the PHY models are idle and the model expects nothing more
  task automatic wait_delivered(realtime timeout);
    realtime limit = $realtime + timeout;
    while ($realtime < limit) begin
      bit left = !phys_idle();
      for (int p = 0; p < 4; p++)
        for (int i = 0; i < model.green[p].size(); i++)
          if (!model.green[p][i].optional && !model.green[p][i].long_drop && !model.green[p][i].droppable)
            left = 1;
      if (!left)
        break;
      #(500.0);
    end
  endtask

  task automatic wait_cycle_start();
    @(posedge sync_cycle);
  endtask

  task automatic wait_red_end();
    @(negedge sync_red);
  endtask

  // Print the cut-through figure of the run
  task automatic report_cut_through();
    if (model.ct_frames > 0)
      $display("FIGURE cut_through_cycles %.1f", model.ct_latency_max);
  endtask

  // Keep every port receiving frames for the next port until traffic_on falls
  bit traffic_on = 0;
  task automatic background_traffic();
    while (traffic_on) begin
      for (int p = 0; p < 4; p++) begin
        int queued;
        case (p)
          0: queued = phy0.jobs.size();
          1: queued = phy1.jobs.size();
          2: queued = phy2.jobs.size();
          default: queued = phy3.jobs.size();
        endcase

        // Keep lengths clear of the green length, since a frame just shorter than it can never start
        if (queued == 0 && random_range(0, 9) < 4) begin
          if (random_range(0, 9) < 8)
            send(random_job(p, (p + 1) % 4, 64, 200));
          else
            send(random_job(p, (p + 1) % 4, 300, 340));
        end
      end
      #(3000.0);
    end
  endtask

  // Cut-through job from a source port toward an egress port
  function automatic rx_job make_ct_job(int source, int egress, int frame_id, int length, realtime not_before);
    byte_queue_t frame = make_frame(station(egress), station(source), -1, ETHERTYPE_PROFINET, serial, length, 16'(frame_id));
    rx_job job = new(source, frame, serial);
    serial++;
    job.ct_egress = egress;
    job.not_before = not_before;
    return job;
  endfunction

  // Write an unused entry of one west and one east port and read both back while the engines read their lists
  task automatic check_schedule_access(int pass);
    for (int side = 0; side < 2; side++) begin
      int port = 2 * side + pass % 2;
      logic [15:0] address = (side == 0 ? A_SCHED_WEST : A_SCHED_EAST) + 16'(2 * ((port % 2) * 256 + 100 + pass));
      logic [31:0] low_word = 32'h1357_0000 + 32'(256 * port + pass);
      logic [31:0] high_word = 32'h0246_8000 + 32'(256 * port + pass);
      logic [31:0] data;
      reg_write(address, low_word);
      reg_write(address + 16'd1, high_word);
      reg_read(address, data);
      if (data !== low_word)
        model.fail($sformatf("schedule access: port %0d entry %0d bits 31:0 read 0x%08x, written 0x%08x", port, 100 + pass, data, low_word));
      reg_read(address + 16'd1, data);
      if (data !== high_word)
        model.fail($sformatf("schedule access: port %0d entry %0d bits 63:32 read 0x%08x, written 0x%08x", port, 100 + pass, data, high_word));
    end
    $display("  schedule entries of ports %0d and %0d read back while the engines run", pass % 2, 2 + pass % 2);
  endtask

  // Peak workload
  task automatic test_workload();
    int ct_source[4] = '{1, 3, 0, 2};
    int lengths[2] = '{120, 64};
    int offsets[2] = '{1000, 12200};
    real figure;
    string worst;
    step("workload", "four ports cut-through planned red frames at line rate, green queues drain at line rate");
    watchdog_us = 1500.0;
    bring_up(60000, 20000, 4'b0000);
    for (int e = 0; e < 4; e++)
      for (int k = 0; k < 2; k++)
        write_entry(e, k, offsets[k] + 150, 16'h8000 + 16 * e + k, lengths[k], ct_source[e], 0, 0, k == 1);
    enable_switch(4'b0000);
    for (int e = 0; e < 4; e++)
      model.ct_windows[e] = 2;
    learn_stations();
    wait_cycle_start();
    for (int cycle = 0; cycle < 5; cycle++) begin
      realtime start = $realtime;
      $display("[%0t] workload cycle %0d", $realtime, cycle);
      for (int e = 0; e < 4; e++) begin
        int source = ct_source[e];
        realtime used = 0;
        realtime green_from = start + 20500.0;
        for (int k = 0; k < 2; k++)
          send(make_ct_job(source, e, 16'h8000 + 16 * e + k, lengths[k], start + offsets[k] - 20.0));
        while (1) begin
          int length = random_range(64, 240);
          rx_job job;
          if (used + (length + 20) * 80.0 > 38000.0)
            break;
          job = make_job(source, station((source + 1 + (used > 19000.0)) % 4), random_range(-1, 7), length);
          job.not_before = green_from;
          send(job);
          used += (length + 20) * 80.0;
        end
      end
      check_schedule_access(cycle);
      wait_cycle_start();
    end
    wait_delivered(130000.0);
    model.finish_step("workload");
    check_counters("workload");
    figure = model.cycles_per_byte(sent_jobs, worst);
    $display("  slowest port direction: %s", worst);
    $display("FIGURE cycles_per_byte %.3f", figure);
    if (figure <= 0.0)
      model.fail("workload: no back-to-back frames were seen, so the line rate was not measured");
    else if (figure > 8.0)
      model.fail($sformatf("workload: %.3f cycles per byte on %s, above 8.0", figure, worst));
  endtask

  // Cut-through timing, stomping and windows
  task automatic test_cut_through();
    int send_times[3] = '{3000, 12000, 21000};
    rx_job job;
    realtime start;
    step("cut_through", "early and late arrival in the window, CRC error and wrong FrameID, missed window, board delays");
    watchdog_us = 700.0;
    bring_up(50000, 30000, 4'b0000);
    for (int k = 0; k < 3; k++)
      write_entry(2, k, send_times[k], 16'h8100 + k, 64, 0, 0, 0, k == 2);
    enable_switch(4'b0000);
    model.ct_windows[2] = 3;
    learn_stations();
    wait_cycle_start();

    // Arrive 600 ns early and 600 ns late, and leave the third window empty
    step("cut-through window", "the outgoing preamble follows an early and a late frame and the latency stays fixed");
    start = $realtime;
    send(make_ct_job(0, 2, 16'h8100, 64, start + send_times[0] - 750.0));
    send(make_ct_job(0, 2, 16'h8101, 64, start + send_times[1] + 450.0));
    wait_cycle_start();

    // Flip a payload bit on the cable, then send the wrong FrameID
    step("cut-through errors", "a frame corrupted on the cable keeps its received CRC, a wrong FrameID is stomped");
    start = $realtime;
    job = make_ct_job(0, 2, 16'h8100, 64, start + send_times[0] - 150.0);
    job.corrupt_byte = 30;
    job.ct_mode = 1;
    send(job);
    job = make_ct_job(0, 2, 16'h8111, 64, start + send_times[1] - 150.0);
    job.ct_mode = 2;
    send(job);
    send(make_ct_job(0, 2, 16'h8102, 64, start + send_times[2] - 150.0));
    wait_cycle_start();

    // Run at the shortest and longest board delay with green traffic too
    for (int pass = 0; pass < 2; pass++) begin
      realtime delay = pass == 0 ? 2.0 : 13.0;
      step("R7", $sformatf("receive launched %.0f ns after the reference edge, transmit checked in its 2 to 7 ns window", delay));
      set_board_delay(delay);
      start = $realtime;
      for (int k = 0; k < 3; k++)
        send(make_ct_job(0, 2, 16'h8100 + k, 64, start + send_times[k] - 150.0));
      for (int p = 1; p < 4; p++) begin
        job = random_job(p, (p + 1) % 4, 64, 200);
        job.not_before = start + 31000.0;
        send(job);
      end
      wait_cycle_start();
    end
    set_board_delay(4.0);
    wait_delivered(600000.0);
    model.finish_step("cut_through");
    check_counters("cut_through");
  endtask

  // Learn the store-and-forward latency on an idle port
  task automatic measure_latency(int from, int to, realtime start);
    for (int i = 0; i < 3; i++) begin
      rx_job job = make_job(from, station(to), -1, 64 + 40 * i);
      job.not_before = start + 12000.0 + 4000.0 * i;
      send(job);
    end
  endtask

  // Send one frame so that it can start a given time before a coming red start of its port
  task automatic timed_frame(int from, int to, int length, int pcp, int line_delay, realtime left, bit fits,
                             output rx_job job, output realtime boundary);
    realtime latency = fits ? model.store_latency_max : model.store_latency_min;
    realtime period = measured_period();
    realtime arrival;
    boundary = model.cycle_start + period;
    arrival = boundary - line_delay - left - latency - (length + 8) * 80.0;
    while (arrival < $realtime + 200.0) begin
      boundary += period;
      arrival += period;
    end
    job = make_job(from, station(to), pcp, length);
    job.not_before = arrival;
    send(job);
    $display("  frame %0d of %0d bytes for port %0d, planned to start %.0f ns before the red start at %0t",
             job.serial, length, to, left, boundary - line_delay);
  endtask

  task automatic wait_until(realtime when);
    if (when > $realtime)
      #(when - $realtime);
  endtask

  function automatic realtime measured_period();
    if (model.previous_cycle_start > 0)
      return model.cycle_start - model.previous_cycle_start;
    return model.cycle_len;
  endfunction

  // Gate decisions against the port's own red start
  task automatic test_gate();
    byte_queue_t frame;
    byte_queue_t local_frame;
    byte_queue_t stored;
    rx_job job;
    rx_job fits_job;
    rx_job misses_job;
    realtime start;
    realtime boundary;
    logic [31:0] status_before;
    logic [31:0] status_after;
    int rates[2] = '{16777, -16777};
    step("gate", "gate decisions against the port's own red start");
    watchdog_us = 6000.0;

    // Give port 1 a large compensation and a local red frame 400 ns after the cycle start
    step("R3", "600 ns line-delay compensation on port 1, a green frame that just fits and one that just does not");
    bring_up(40000, 10000, 4'b0100, 2, 0, 600);
    local_frame = make_frame(station(3), station(1), -1, ETHERTYPE_TEST, serial++, 100);
    stored = local_frame[0:95];
    write_cells(0, 63, stored);
    write_entry(1, 0, 1000, 0, 100, 4, 0, 63, 1);
    model.plan_local(1, 1000, local_frame);
    enable_switch(4'b0100);
    learn_stations();
    wait_cycle_start();
    measure_latency(0, 1, $realtime);
    wait_cycle_start();
    $display("  store-and-forward latency %.0f to %.0f ns", model.store_latency_min, model.store_latency_max);
    timed_frame(0, 1, 150, -1, 600, need_ns(150) + 300.0, 1, fits_job, boundary);
    wait_until(boundary + 100.0);
    if (!model.delivered.exists(fits_job.serial) || model.delivered[fits_job.serial] > boundary)
      model.fail("R3: the frame that fit 300 ns before the port's own red start was not sent in its green phase");
    timed_frame(0, 1, 150, -1, 600, need_ns(150) - 150.0, 0, misses_job, boundary);
    wait_until(boundary + 100.0);
    if (model.delivered.exists(misses_job.serial) && model.delivered[misses_job.serial] < boundary)
      model.fail("R3: the frame that missed the port's own red start by 150 ns was sent before it");
    wait_cycle_start();
    wait_cycle_start();
    wait_delivered(100000.0);
    model.finish_step("R3");
    check_counters("R3");

    // Drain a backlog into the red start of a long cycle at both rate-correction extremes
    foreach (rates[r]) begin
      step("R4", $sformatf("rate correction %0d: a back-to-back chain drains into the red start of a 400 us cycle", rates[r]));
      bring_up(400000, 10000, 4'b0100, 0, rates[r], 600);
      enable_switch(4'b0100);
      learn_stations();
      wait_cycle_start();
      start = $realtime;
      for (int i = 0; i < 12; i++) begin
        job = make_job(i % 2 == 0 ? 0 : 2, station(1), -1, random_range(64, 340));
        job.not_before = start + 340000.0;
        send(job);
      end
      wait_cycle_start();
      $display("  cycle length at the pins %.0f ns", measured_period());
      wait_delivered(450000.0);
      model.finish_step("R4");
      check_counters("R4");
    end

    // Return to the 40 us cycle for the remaining steps
    bring_up(40000, 10000, 4'b0100, 0, 0, 600);
    enable_switch(4'b0100);
    learn_stations();
    wait_cycle_start();
    measure_latency(0, 3, $realtime);
    wait_cycle_start();
    wait_cycle_start();

    // Queue a low-priority and then a high-priority frame for port 3 during red
    step("priority", "frames queued for port 3 before and during red leave highest priority first when green starts");
    for (int pass = 0; pass < 3; pass++) begin
      rx_job low_job;
      rx_job high_job;
      wait_cycle_start();
      start = $realtime;

      // Hold the low-priority frame over red in the last pass: it becomes ready too late to fit
      if (pass < 2) begin
        low_job = make_job(0, station(3), -1, 64 + 40 * pass);
        low_job.not_before = start + 500.0;
        send(low_job);
      end else begin
        rx_job busy_job = make_job(1, station(3), 7, 200);
        busy_job.not_before = start;
        send(busy_job);
        low_job = make_job(0, station(3), -1, 120);
        low_job.not_before = start + 20000.0 - (120 + 8) * 80.0;
        send(low_job);
        wait_cycle_start();
        start = $realtime;
      end
      high_job = make_job(2, station(3), 7, 64);
      high_job.not_before = start + 1500.0 + 1000.0 * pass;
      send(high_job);
      wait_until(start + measured_period() - 100.0);
      if (!model.delivered.exists(low_job.serial) || !model.delivered.exists(high_job.serial))
        model.fail("priority: a frame queued during red did not leave in the next green phase");
      else if (model.delivered[low_job.serial] > start && model.delivered[high_job.serial] > model.delivered[low_job.serial])
        model.fail($sformatf("priority: port 3 sent queue 0 at %0t ahead of queue %0d, which was ready during red",
                             model.delivered[low_job.serial], model.queue_of(high_job.data)));
      else
        $display("  port 3 sent the high-priority frame first at %0t", model.delivered[high_job.serial]);
    end

    // Sweep the arrival of a frame across the last moment at which it still fits
    step("gate edge", "frames ready from 200 ns before to 180 ns after the last moment they fit, at both reference phases, never overrun the red start");
    bring_up(40010, 10000, 4'b0100, 0, 0, 600);
    enable_switch(4'b0100);
    learn_stations();
    wait_cycle_start();
    wait_cycle_start();
    begin
      rx_job edge_jobs[$];
      realtime edge_boundaries[$];
      int sent_in_time = 0;
      for (int k = 0; k < 20; k++) begin
        rx_job edge_job;
        timed_frame(0, 1, 120, -1, 600, need_ns(120) - 200.0 + 20.0 * k, 1, edge_job, boundary);
        edge_jobs.push_back(edge_job);
        edge_boundaries.push_back(boundary - 600.0);
        timed_frame(2, 3, 120, -1, 0, need_ns(120) - 190.0 + 20.0 * k, 1, edge_job, boundary);
        edge_jobs.push_back(edge_job);
        edge_boundaries.push_back(boundary);
        wait_cycle_start();
      end
      wait_cycle_start();
      wait_delivered(100000.0);
      foreach (edge_jobs[i])
        if (model.delivered.exists(edge_jobs[i].serial) && model.delivered[edge_jobs[i].serial] < edge_boundaries[i])
          sent_in_time++;
      $display("  %0d of %0d swept frames left before their red start, the others in the next green phase", sent_in_time, edge_jobs.size());
    end

    // Sweep the end of a frame ahead of a waiting one across the last moment at which the waiting one fits
    step("gate edge behind a frame", "a frame queued behind another starts only if it fits after that one and its gap");
    begin
      rx_job behind_jobs[$];
      realtime behind_boundaries[$];
      int sent_in_time = 0;
      for (int k = 0; k < 20; k++) begin
        rx_job ahead_job;
        rx_job behind_job;
        timed_frame(0, 3, 150, -1, 0, need_ns(150) + need_ns(64) - 200.0 + 20.0 * k, 1, ahead_job, boundary);
        behind_job = make_job(2, station(3), -1, 64);
        behind_job.not_before = ahead_job.not_before + (150 + 8) * 80.0 + 3000.0 - (64 + 8) * 80.0;
        send(behind_job);
        behind_jobs.push_back(behind_job);
        behind_boundaries.push_back(boundary);
        wait_cycle_start();
      end
      wait_cycle_start();
      wait_delivered(100000.0);
      foreach (behind_jobs[i])
        if (model.delivered.exists(behind_jobs[i].serial) && model.delivered[behind_jobs[i].serial] < behind_boundaries[i])
          sent_in_time++;
      $display("  %0d of %0d frames queued behind another left before the red start", sent_in_time, behind_jobs.size());
    end
    model.finish_step("gate edge");
    check_counters("gate edge");

    // Return to the 40 us cycle for the remaining steps
    bring_up(40000, 10000, 4'b0100, 0, 0, 600);
    enable_switch(4'b0100);
    learn_stations();
    wait_cycle_start();
    measure_latency(0, 3, $realtime);
    wait_cycle_start();
    wait_cycle_start();

    // Offer one frame per port that fits 300 ns before its own red start, in every queue
    step("fit margin", "on every port and in every queue a frame that fits 300 ns before the port's own red start leaves in that green phase");
    for (int q = 0; q < model.queues; q++) begin
      rx_job margin_jobs[4];
      realtime margin_boundaries[4];
      realtime last_boundary = 0;
      int pcp = q == 0 ? -1 : (8 * q + model.queues - 1) / model.queues;
      wait_cycle_start();
      for (int e = 0; e < 4; e++) begin
        int line_delay = e == 1 ? 600 : 0;
        timed_frame((e + 1) % 4, e, 150, pcp, line_delay, need_ns(150) + 300.0, 1, margin_jobs[e], boundary);
        margin_boundaries[e] = boundary - line_delay;
        if (boundary > last_boundary)
          last_boundary = boundary;
      end
      wait_until(last_boundary + 100.0);
      for (int e = 0; e < 4; e++)
        if (!model.delivered.exists(margin_jobs[e].serial) || model.delivered[margin_jobs[e].serial] > margin_boundaries[e])
          model.fail($sformatf("fit margin: port %0d held a queue %0d frame that fit 300 ns before its own red start", e, q));
      $display("  queue %0d: every port sent the frame that fit by 300 ns", q);
    end
    wait_cycle_start();
    wait_delivered(100000.0);
    model.finish_step("fit margin");
    check_counters("fit margin");

    // Discard a frame longer than the green phase on a port without preemption
    step("long green frame", "a green frame longer than the green phase is discarded at the head and the queue behind it moves");
    reg_read(A_STATUS, status_before);
    wait_red_end();
    start = $realtime;
    job = make_job(0, station(3), -1, 500);
    send(job);
    for (int i = 0; i < 3; i++)
      send(make_job(0, station(3), -1, 80 + 20 * i));
    wait_cycle_start();
    wait_cycle_start();
    wait_cycle_start();
    wait_delivered(600000.0);
    model.finish_step("long green frame");
    check_counters("long green frame");
    reg_read(A_STATUS, status_after);
    if (status_after[23:16] !== status_before[23:16])
      model.fail($sformatf("long green frame: free cells / 2 reads %0d after the drop, %0d before", status_after[23:16], status_before[23:16]));
    else
      $display("  free cells / 2 back to %0d: the discarded frame's cells were released", status_after[23:16]);

    // Offer frames that can and cannot be cut to preemption-capable port 2
    step("cut rules", "a frame that does not fit starts only if both fragments reach 64 bytes and the first ends by the red start");
    timed_frame(0, 2, 400, -1, 0, 20000.0, 1, job, boundary);
    wait_until(boundary + 12000.0);
    timed_frame(0, 2, 100, -1, 0, 7000.0, 1, job, boundary);
    wait_until(boundary + 12000.0);
    timed_frame(0, 2, 200, -1, 0, 6500.0, 1, job, boundary);
    wait_until(boundary + 12000.0);
    wait_cycle_start();
    wait_delivered(600000.0);
    model.finish_step("cut rules");
    check_counters("cut rules");

    // End frames with crs_dv toggling, as a PHY does while it empties its FIFO after the carrier is lost
    step("carrier toggling", "frames whose crs_dv toggles over their last bytes are received whole, and a rejected fragment counts once");
    for (int p = 0; p < 4; p++) begin
      job = make_job(p, station((p + 1) % 4), -1, 100);
      job.crs_toggle_bytes = 6;
      send(job);
    end
    frame = make_frame(station(0), station(2), -1, ETHERTYPE_TEST, serial++, 200);
    job = new(2, frame, serial++);
    job.raw = 1;
    job.wire_bytes = wire_continuation(1, 0, frame, 128, 72);
    job.crs_toggle_bytes = 8;
    send(job);
    model.count(RX_ERRORS, 2, 1, 1);
    for (int p = 0; p < 4; p++) begin
      job = make_job(p, station((p + 3) % 4), -1, 80);
      job.crs_toggle_bytes = 4;
      send(job);
    end
    wait_delivered(100000.0);
    model.finish_step("carrier toggling");
    check_counters("carrier toggling");

    // Toggle crs_dv from the first preamble nibble on, as a PHY may for as long as it still holds bits after the carrier
    step("carrier toggling from the preamble", "frames whose crs_dv is low on the first dibit of every nibble, preamble included, are received whole on every port");
    for (int p = 0; p < 4; p++) begin
      job = make_job(p, station((p + 2) % 4), -1, 90);
      job.crs_toggle_bytes = job.wire_bytes.size();
      send(job);
    end
    wait_delivered(100000.0);
    model.finish_step("carrier toggling from the preamble");
    check_counters("carrier toggling from the preamble");
  endtask

  // Fragments on the wire and the gate while a cut frame is open
  task automatic test_preempt();
    rx_job job;
    rx_job looped;
    byte_queue_t frame;
    realtime boundary;
    logic [31:0] status;
    step("preempt", "802.3br fragments, reassembly in the chip and the gate while a cut frame is open");
    watchdog_us = 1500.0;
    bring_up(40000, 10000, 4'b1011);
    enable_switch(4'b1011);
    learn_stations();
    wait_cycle_start();
    measure_latency(0, 1, $realtime);
    wait_cycle_start();

    // Cut a frame on port 1 and loop its fragments into port 3
    step("R5", "a frame cut on port 1 is looped into port 3, reassembled by the chip and forwarded whole");
    timed_frame(0, 1, 300, -1, 0, 15000.0, 1, looped, boundary);
    wait_until(boundary - 17000.0);
    phy3.loop_enable = 1;
    while (!model.delivered.exists(looped.serial) && $realtime < boundary + 40000.0)
      #(100.0);
    if (!model.delivered.exists(looped.serial)) begin
      model.fail("R5: the cut frame never completed on port 1");
    end else begin
      model.count(RX_FRAMES, 3, 1, 1);
      model.forward(3, looped.data, $realtime, 0, 0, looped.serial, $realtime - 30000.0);
    end
    #(1000.0);
    phy3.loop_enable = 0;
    wait_cycle_start();
    wait_cycle_start();

    // Send an orphan continuation, a wrong fragment count, an interrupted frame and a good pair
    step("R5", "an orphan continuation and a wrong fragment count are dropped, an interrupted frame gives way");
    frame = make_frame(station(2), station(0), -1, ETHERTYPE_TEST, serial++, 200);
    job = new(0, frame, serial++);
    job.raw = 1;
    job.wire_bytes = wire_continuation(1, 0, frame, 128, 72);
    send(job);
    model.count(RX_ERRORS, 0, 1, 1);
    frame = make_frame(station(2), station(0), -1, ETHERTYPE_TEST, serial++, 200);
    job = new(0, frame, serial++);
    job.raw = 1;
    job.wire_bytes = wire_start_fragment(2, frame, 128, 0);
    send(job);
    job = new(0, frame, serial++);
    job.raw = 1;
    job.wire_bytes = wire_continuation(2, 1, frame, 128, 72);
    send(job);
    model.count(RX_ERRORS, 0, 1, 1);
    frame = make_frame(station(2), station(0), -1, ETHERTYPE_TEST, serial++, 256);
    job = new(0, frame, serial++);
    job.raw = 1;
    job.wire_bytes = wire_start_fragment(3, frame, 128, 0);
    send(job);
    model.count(RX_ERRORS, 0, 0, 1);
    frame = make_frame(station(2), station(0), -1, ETHERTYPE_TEST, serial++, 90);
    job = new(0, frame, serial++);
    job.raw = 1;
    job.wire_bytes = wire_start_fragment(0, frame, frame.size(), 1);
    job.reassembled = frame;
    send(job);
    frame = make_frame(station(2), station(0), -1, ETHERTYPE_TEST, serial++, 300);
    job = new(0, frame, serial++);
    job.raw = 1;
    job.wire_bytes = wire_start_fragment(1, frame, 192, 0);
    send(job);
    job = new(0, frame, serial++);
    job.raw = 1;
    job.wire_bytes = wire_continuation(1, 0, frame, 192, 108);
    job.reassembled = frame;
    send(job);
    wait_cycle_start();

    // Hold a frame that does not fit on port 2, whose partner cannot take fragments
    step("R5", "port 2 without preemption holds a frame that does not fit instead of cutting it");
    timed_frame(0, 2, 300, -1, 0, 15000.0, 1, job, boundary);
    wait_until(boundary + 45000.0);

    // Cut a low-priority frame on port 1, then queue a high-priority one during red
    step("cut remainder first", "while port 1 holds a cut frame only its remainder is granted, ahead of a higher-priority frame");
    timed_frame(0, 1, 300, -1, 0, 15000.0, 1, job, boundary);
    wait_until(boundary + 100.0);
    job = make_job(2, station(1), 7, 64);
    send(job);
    #(3000.0);
    reg_read(A_STATUS, status);
    if (status[5] !== 1'b1)
      model.fail($sformatf("cut remainder first: STATUS cut_pending reads %b during red, port 1 holds a cut frame", status[7:4]));
    else
      $display("  STATUS shows port 1 holding a cut frame during red");
    wait_cycle_start();
    wait_cycle_start();

    // Cut frames on the other preemption-capable ports
    step("cut on ports 0 and 3", "frames that do not fit are cut and completed on ports 0 and 3");
    begin
      rx_job cut_jobs[2];
      realtime first_boundary;
      timed_frame(1, 0, 300, -1, 0, 15000.0, 1, cut_jobs[0], first_boundary);
      timed_frame(2, 3, 260, -1, 0, 12000.0, 1, cut_jobs[1], boundary);
      wait_until((first_boundary > boundary ? first_boundary : boundary) + 45000.0);
      foreach (cut_jobs[i])
        if (!model.delivered.exists(cut_jobs[i].serial))
          model.fail($sformatf("cut on ports 0 and 3: frame %0d never completed on port %0d", cut_jobs[i].serial, i == 0 ? 0 : 3));
    end

    // Send frames of five fragments with each frame count, their data full of continuation delimiters
    step("fragment numbers", "frames of five fragments with frame counts 0 to 3 into ports 0, 1 and 3, their data holding SMD-C bytes, are reassembled");
    begin
      int sources[3] = '{0, 1, 3};
      int targets[3] = '{2, 3, 1};
      for (int frame_count = 0; frame_count < 4; frame_count++)
        foreach (sources[s]) begin
          byte_queue_t body = make_frame(station(targets[s]), station(sources[s]), -1, ETHERTYPE_TEST, serial++, 320);
          body = body[0:315];
          for (int i = 20; i < 316; i++)
            body[i] = i % 8 < 6 ? PREAMBLE : (i % 8 == 6 ? SMD_C[(i / 8) % 4] : FRAG_COUNT[(i / 8) % 4]);
          append_fcs(body);
          job = new(sources[s], body, serial++);
          job.raw = 1;
          job.wire_bytes = wire_start_fragment(frame_count, body, 64, 0);
          send(job);
          for (int fragment = 0; fragment < 4; fragment++) begin
            job = new(sources[s], body, serial++);
            job.raw = 1;
            job.wire_bytes = wire_continuation(frame_count, fragment, body, 64 * (fragment + 1), 64);
            if (fragment == 3)
              job.reassembled = body;
            send(job);
          end
        end
    end
    wait_delivered(400000.0);
    wait_delivered(600000.0);
    model.finish_step("preempt");
    check_counters("preempt");
  endtask

  // Local red frames from host cells
  task automatic test_local();
    byte_queue_t first_frame;
    byte_queue_t second_frame;
    logic [31:0] status_before;
    logic [31:0] status_after;
    step("R11", "local frames sent in every cycle from host cells and rewritten by the host between cycles");
    watchdog_us = 1500.0;
    bring_up(40000, 18000, 4'b0000, 4);
    first_frame = make_frame(station(1), station(0), -1, ETHERTYPE_TEST, serial++, 100);
    second_frame = make_frame(station(2), station(3), 5, ETHERTYPE_TEST, serial++, 140);
    write_cells(2, 62, first_frame[0:95]);
    write_cells(0, 60, second_frame[0:135]);
    write_entry(0, 0, 2000, 0, 100, 4, 2, 62, 1);
    write_entry(3, 0, 4000, 0, 140, 4, 0, 60, 1);
    model.plan_local(0, 2000, first_frame);
    model.plan_local(3, 4000, second_frame);
    enable_switch(4'b0000);
    learn_stations();
    reg_read(A_STATUS, status_before);
    traffic_on = 1;
    fork
      background_traffic();
    join_none
    wait_cycle_start();
    for (int cycle = 0; cycle < 4; cycle++) begin
      byte_queue_t changed = first_frame;
      wait_red_end();

      // Rewrite three words of the first frame while the green phase runs
      for (int i = 16; i < 40; i++)
        changed[i] = 8'(changed[i] + cycle + 1);
      changed = changed[0:95];
      append_fcs(changed);
      write_cells(2, 62, changed[0:95], 2, 3);
      model.clear_local();
      model.plan_local(0, 2000, changed);
      model.plan_local(3, 4000, second_frame);
      $display("[%0t] host rewrote the local frame of port 0 (pass %0d)", $realtime, cycle);
      wait_cycle_start();
    end
    traffic_on = 0;
    wait_cycle_start();
    wait_delivered(600000.0);
    model.finish_step("R11");
    check_counters("R11");
    reg_read(A_STATUS, status_after);
    if (status_after[23:16] !== status_before[23:16])
      model.fail($sformatf("R11: free cells / 2 reads %0d after the local frames, %0d before", status_after[23:16], status_before[23:16]));
    else
      $display("  free cells / 2 stays %0d: host cells were never freed", status_after[23:16]);
  endtask

  // Give each extra station of a port its own unicast address
  function automatic bit [47:0] extra_station(int port, int index);
    return 48'h02_00_5E_01_00_00 + 48'(16 * index + port);
  endfunction

  // Shared frame memory under overload
  task automatic test_memory();
    rx_job jobs[$];
    logic [31:0] status;
    int first_loss = -1;
    int stored;
    step("R12", "three ports at line rate into port 2 until the shared memory is full, no loss before that");
    watchdog_us = 8000.0;
    bring_up(16000000, 1000, 4'b0000, 32);
    enable_switch(4'b0000);
    learn_stations();

    // Learn 24 more stations, then send a unicast frame to each from another port
    step("address table", "24 more stations are learned on their ports, and frames to each leave only on that port");
    for (int k = 0; k < 6; k++)
      for (int p = 0; p < 4; p++)
        send(make_job_from(p, extra_station(p, k), station((p + 1) % 4), 64 + 8 * k));
    wait_delivered(100000.0);
    for (int k = 0; k < 6; k++)
      for (int p = 0; p < 4; p++)
        send(make_job_from((p + 2) % 4, station((p + 2) % 4), extra_station(p, k), 72 + 8 * k));
    wait_delivered(100000.0);
    model.finish_step("address table");
    check_counters("address table");

    reg_read(A_STATUS, status);
    $display("  free cells / 2 with 32 host cells per bank: %0d", status[23:16]);
    for (int i = 0; i < 60; i++)
      for (int p = 0; p < 4; p++) begin
        rx_job job = make_job(p, station(p == 2 ? 0 : 2), -1, 129);
        job.droppable = 1;
        jobs.push_back(job);
        send(job);
      end
    wait_delivered(400000.0);
    wait_quiet(20000.0);

    // Find the first lost frame and the frames held in the chip when it started
    foreach (jobs[i])
      if (first_loss < 0 && !model.delivered.exists(jobs[i].serial))
        first_loss = i;
    if (first_loss < 0) begin
      model.fail("R12: no frame was lost, so the memory never filled");
    end else begin
      realtime when = jobs[first_loss].start_time;
      stored = 0;
      foreach (jobs[i])
        if (jobs[i].end_time <= when && model.delivered.exists(jobs[i].serial) && model.delivered[jobs[i].serial] > when)
          stored++;
      $display("  first loss: frame %0d from port %0d, with %0d two-cell frames held", jobs[first_loss].serial, jobs[first_loss].port, stored);
      if (stored * 2 < status[23:16] * 2 - 8)
        model.fail($sformatf("R12: a frame was dropped with %0d cells in use out of %0d", stored * 2, status[23:16] * 2));
    end
    begin
      int lost[4] = '{0, 0, 0, 0};
      foreach (jobs[i])
        if (!model.delivered.exists(jobs[i].serial))
          lost[jobs[i].port]++;
      $display("  frames lost per receive port: %0d %0d %0d %0d of 60 each", lost[0], lost[1], lost[2], lost[3]);
    end
    model.finish_step("R12");
    check_counters("R12");
    reg_read(A_STATUS, status);
    $display("  free cells / 2 after the drain: %0d", status[23:16]);

    recycle_descriptors(2, 3, 0, 1, 2);
    recycle_descriptors(0, 1, 2, 3, 0);
  endtask

  // Run more than all 256 descriptors of one side through a long queue and a short one, whose frees interleave
  task automatic recycle_descriptors(int backlog_port, int light_port, int backlog_from0, int backlog_from1, int light_from);
    step("descriptor recycling", $sformatf("ports %0d and %0d feed a growing queue on port %0d while port %0d empties its own, 420 frames in all",
                                           backlog_from0, backlog_from1, backlog_port, light_port));
    bring_up(16000000, 1000, 4'b0000);
    enable_switch(4'b0000);
    learn_stations();
    for (int i = 0; i < 140; i++) begin
      send(make_job(backlog_from0, station(backlog_port), -1, 64));
      send(make_job(backlog_from1, station(backlog_port), -1, 64));
      send(make_job(light_from, station(light_port), -1, 64));
    end
    wait_delivered(2500000.0);
    model.finish_step("descriptor recycling");
    check_counters("descriptor recycling");
  endtask

  // Start a transfer at a given core cycle of the 16-cycle round counted from the reset release
  task automatic slot_phase(int phase, realtime fraction);
    realtime round = 16.0 * period_ns;
    realtime target = last_reset_end + phase * period_ns + fraction;
    while (target < $realtime + 1.0)
      target += round;
    #(target - $realtime);
  endtask

  // Wait until no frame has left for a while
  task automatic wait_quiet(realtime quiet_time);
    int frames = model.green_frames;
    realtime since = $realtime;
    while ($realtime - since < quiet_time) begin
      #(1000.0);
      if (model.green_frames != frames) begin
        frames = model.green_frames;
        since = $realtime;
      end
    end
  endtask

  // Measure the timer rate over 20 us against the bench time
  task automatic check_rate(logic [31:0] rate_corr);
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] high;
    realtime first_at;
    real expected;
    real measured;
    real correction = real'(signed'(rate_corr[23:0])) / 16777216.0;
    reg_write(A_RATE_CORR, rate_corr);
    reg_write(A_CONTROL, 32'h0000_0002);
    #(1000.0);
    first_at = $realtime;
    reg_read(A_TIME_LO, first);
    #(20000.0);
    expected = ($realtime - first_at) / period_ns * (10.0 + correction);
    reg_read(A_TIME_LO, second);
    reg_read(A_TIME_HI, high);
    measured = real'(second - first);
    if (measured < expected - 60.0 || measured > expected + 60.0)
      model.fail($sformatf("timer: RATE_CORR 0x%06x moved the time by %.0f ns in %.0f ns, expected %.0f", rate_corr[23:0], measured,
                           $realtime - first_at, expected));
    else
      $display("  RATE_CORR 0x%06x: the time moved %.0f ns, expected %.0f", rate_corr[23:0], measured, expected);
    if (high !== 32'h0000_1235)
      model.fail($sformatf("timer: TIME_HI reads 0x%08x after the low word passed 0xFFFFFFFF, expected 0x00001235", high));
    reg_write(A_CONTROL, 0);
  endtask

  // Record where transmissions start on the first port of each side
  realtime tx_starts[4][$];
  always @(posedge p0_tx_en) tx_starts[0].push_back($realtime);
  always @(posedge p2_tx_en) tx_starts[2].push_back($realtime);

  function automatic bit started_between(int port, realtime from, realtime to);
    foreach (tx_starts[port][i])
      if (tx_starts[port][i] >= from && tx_starts[port][i] <= to)
        return 1;
    return 0;
  endfunction

  // Clear entry 0 of a port with a write whose last SCK rise comes a number of core cycles from its send time,
  // and tell whether the local frame still left
  task automatic race_entry(int port, int send_time, int offset, output bit sent);
    logic [15:0] address = (port < 2 ? A_SCHED_WEST : A_SCHED_EAST) + 16'd1;
    logic [31:0] high_word = {1'b1, 1'b1, 6'd63, 2'd0, 3'd4, 11'd64, 8'h00};
    realtime start;
    realtime last_rise;
    wait_cycle_start();
    start = $realtime;
    last_rise = start + send_time + offset * period_ns;
    wait_until(last_rise - (spi.setup + spi.half_period + 55 * 2.0 * spi.half_period));
    reg_write(address, {1'b0, high_word[30:0]});
    wait_until(start + send_time + 7000.0);
    sent = started_between(port, start + send_time - 500.0, start + send_time + 500.0);
    reg_write(address, high_word);
  endtask

  // Compare each port's RX_STAMP with the time at the delimiter of its last good frame
  task automatic receive_stamps();
    logic [31:0] time_low;
    logic [31:0] stamp;
    realtime read_at;
    step("receive stamps", "RX_STAMP of every port follows the delimiter of its last good frame");
    for (int pass = 0; pass < 2; pass++)
      for (int p = 0; p < 4; p++) begin
        rx_job job;
        longint offset;
        read_at = $realtime;
        reg_read(A_TIME_LO, time_low);
        job = make_job(p, station((p + 1) % 4), -1, 64 + 40 * pass);
        job.not_before = $realtime + 500.0 * p;
        send(job);
        wait_delivered(20000.0);
        #(1000.0);
        wait_delivered(20000.0);
        reg_read(A_RX_STAMP + 16'(p), stamp);

        // Take TIME_LO as sampled when the core takes the read, 1250 ns after the transfer starts
        offset = longint'(stamp) - (longint'(time_low) + longint'(job.delimiter_time - read_at - 1250.0));
        if ($isunknown(stamp) || offset < -STAMP_TOLERANCE || offset > STAMP_TOLERANCE + 200)
          model.fail($sformatf("receive stamps: RX_STAMP[%0d] reads %0d, %0d ns from the time at the delimiter", p, stamp, offset));
        else
          $display("  RX_STAMP[%0d] is %0d ns after the time at the delimiter", p, offset);
      end
    model.finish_step("receive stamps");
    check_counters("receive stamps");
  endtask

  // Race a host write against the engine's read of the same entry on a west and an east port
  task automatic schedule_race();
    int send_times[4] = '{5000, 5010, 5020, 5030};
    int low = -60;
    int high = 0;
    bit sent;
    watchdog_us = 2500.0;
    step("schedule race", "a write that clears entry 0 of ports 0 and 2 races their local start, and both sides decide it at the same write time");
    bring_up(16200, 12000, 4'b0000, 2);
    write_cells(0, 63, make_frame(station(1), station(0), -1, ETHERTYPE_TEST, serial++, 64), 0, 8);
    enable_switch(4'b0000);
    model.enabled = 0;
    foreach (send_times[t]) begin
      int won;
      int lost;
      for (int side = 0; side < 2; side++)
        write_entry(2 * side, 0, send_times[t], 0, 64, 4, 0, 63, 1);

      // Bracket the last write that still clears entry 0 of port 0, then halve the bracket
      race_entry(0, send_times[t], low, sent);
      if (sent)
        model.fail($sformatf("schedule race: a write %0d cycles ahead of the send time did not clear entry 0 of port 0", -low));
      race_entry(0, send_times[t], high, sent);
      if (!sent)
        model.fail($sformatf("schedule race: a write %0d cycles from the send time cleared entry 0 of port 0 before it was read", high));
      won = low;
      lost = high;
      while (lost - won > 1) begin
        int middle = (won + lost) / 2;
        race_entry(0, send_times[t], middle, sent);
        if (sent)
          lost = middle;
        else
          won = middle;
      end

      // Repeat the two closest writes on port 2
      race_entry(2, send_times[t], won, sent);
      if (sent)
        model.fail($sformatf("schedule race: send time %0d, a write %0d cycles from it cleared port 0 but not port 2", send_times[t], won));
      race_entry(2, send_times[t], lost, sent);
      if (!sent)
        model.fail($sformatf("schedule race: send time %0d, a write %0d cycles from it cleared port 2 but not port 0", send_times[t], lost));
      $display("  send time %0d: a write whose last SCK rise is %0d cycles from it clears the entry on both sides, one at %0d cycles does not",
               send_times[t], won, lost);
      low = won - 8;
      high = lost + 8;
    end
    model.enabled = 1;
  endtask

  // Host interface
  task automatic test_spi();
    logic [31:0] data;
    step("spi", "SPI timing, windows, transfer resets and registers");
    watchdog_us = 1500.0;

    // Write in the first transfer allowed after reset
    step("R1", "a write right after reset ends at 20 MHz");
    chip_reset();
    model.enabled = 1;
    reg_write(A_IRQ_ENABLE, 32'h0000_001F);
    expect_reg(A_IRQ_ENABLE, 32'h1F, 32'h1F, "R1 write right after reset");
    expect_reg(A_ID, 32'hFFFF_FFFF, CHIP_ID, "ID");
    expect_reg(A_CONTROL, 32'hFFFF_FFFF, 0, "CONTROL reset value");
    expect_reg(A_CT_WINDOW, 32'hFFFF_FFFF, 1000, "CT_WINDOW reset value");
    expect_reg(A_AGE_TIME, 32'hFFFF_FFFF, 300, "AGE_TIME reset value");

    // Check that reset left no output floating or unknown
    step("outputs", "every output pin is driven to 0 or 1 once reset has acted");
    if ($isunknown({p0_txd, p0_tx_en, p1_txd, p1_tx_en, p2_txd, p2_tx_en, p3_txd, p3_tx_en, p0_ref_clk, p1_ref_clk, p2_ref_clk,
                    p3_ref_clk, spi_miso, irq, sync_cycle, sync_red, scan_out, bist_done, bist_fail}))
      model.fail("an output pin is unknown or floating after reset");

    // Load the time with the timer stopped, then run it at both ends of the rate correction
    step("timer", "a loaded time holds while timer_en is 0, TIME_HI reads the copy taken by TIME_LO, RATE_CORR sets the rate");
    reg_write(A_RATE_CORR, 32'h007F_FFFF);
    reg_write(A_TIME_LO, 32'hFFFF_F000);
    reg_write(A_TIME_HI, 32'h0000_1234);
    for (int i = 0; i < 2; i++) begin
      expect_reg(A_TIME_LO, 32'hFFFF_FFFF, 32'hFFFF_F000, "TIME_LO with the timer stopped");
      expect_reg(A_TIME_HI, 32'hFFFF_FFFF, 32'h0000_1234, "TIME_HI with the timer stopped");
      #(3000.0);
    end
    check_rate(32'h007F_FFFF);
    check_rate(32'h0080_0000);
    reg_write(A_CONTROL, 0);
    reg_write(A_RATE_CORR, 0);

    // Raise cs_n half an SCK period after the last rise
    step("R1", "cs_n raised 25 ns after the last SCK rise, transfers 100 ns apart");
    spi.lag = 25.0;
    spi.gap = 100.0;
    reg_write(A_CT_WINDOW, 1234);
    reg_write(A_LINE_DELAY + 2, 16'hBEEF);
    reg_write(A_AGE_TIME, 77);
    expect_reg(A_CT_WINDOW, 32'hFFFF_FFFF, 1234, "R1 short lag");
    expect_reg(A_LINE_DELAY + 2, 32'hFFFF_FFFF, 16'hBEEF, "R1 short lag");
    expect_reg(A_AGE_TIME, 32'hFFFF_FFFF, 77, "R1 short lag");

    // Cut transfers short
    step("SPI transfer reset", "cs_n raised in the middle of a word writes nothing, and the next transfer works");
    bring_up(40000, 20000, 4'b0000);
    enable_switch(4'b0000);
    learn_stations();
    traffic_on = 1;
    fork
      background_traffic();
    join_none
    for (int stop = 4; stop < 56; stop += 9) begin
      spi.stop_after = stop;
      spi.write(A_IRQ_ENABLE, 32'h0000_0015);
      spi.stop_after = 0;
      expect_reg(A_IRQ_ENABLE, 32'hFFFF_FFFF, 0, $sformatf("write cut after %0d bits", stop));
    end
    spi.stop_after = 40;
    spi.read(A_ID, data);
    spi.stop_after = 0;
    expect_reg(A_ID, 32'hFFFF_FFFF, CHIP_ID, "read after a cut read");

    // Read every memory window at each phase of the slot round
    step("R2", "reads of every memory window at 20 MHz at every phase of the 16-cycle slot round");
    reg_write(A_SCHED_WEST + 16'h1FE, 32'hA5A5_0001);
    reg_write(A_SCHED_EAST + 16'h1FF, 32'h5A5A_0002);
    for (int b = 0; b < 4; b++)
      reg_write(frame_word_address(b, 1023) + 1, 32'hC0DE_0000 + b);
    for (int phase = 0; phase < 16; phase++) begin
      int bank = phase % 4;
      slot_phase(phase, 0.7);
      expect_reg(frame_word_address(bank, 1023) + 1, 32'hFFFF_FFFF, 32'hC0DE_0000 + bank, $sformatf("R2 bank %0d, phase %0d", bank, phase));
      if (phase % 4 == 0) begin
        slot_phase(phase / 4, 1.3);
        expect_reg(A_SCHED_WEST + 16'h1FE, 32'hFFFF_FFFF, 32'hA5A5_0001, $sformatf("R2 schedule west, phase %0d", phase / 4));
        slot_phase(phase / 4, 2.1);
        expect_reg(A_SCHED_EAST + 16'h1FF, 32'hFFFF_FFFF, 32'h5A5A_0002, $sformatf("R2 schedule east, phase %0d", phase / 4));
        slot_phase(phase / 4, 3.3);
        reg_read(A_DESC_WEST + 16'(phase), data);
        if ($isunknown(data))
          model.fail($sformatf("R2 descriptor west %0d reads 0x%08x", phase, data));
        slot_phase(phase / 4, 4.1);
        reg_read(A_DESC_EAST + 16'(phase), data);
        if ($isunknown(data))
          model.fail($sformatf("R2 descriptor east %0d reads 0x%08x", phase, data));
      end
    end

    // Clear a counter and an interrupt flag
    step("registers", "counters clear on write, the cycle-start flag drives irq and clears on a write of 1");
    reg_write(A_IRQ_ENABLE, 1);
    wait_cycle_start();
    #(500.0);
    if (irq !== 1'b1)
      model.fail("irq stays low after a cycle start with the flag enabled");
    reg_write(A_IRQ_STATUS, 1);
    if (irq !== 1'b0)
      model.fail("irq stays high after IRQ_STATUS bit 0 was cleared");
    traffic_on = 0;
    wait_delivered(600000.0);
    model.finish_step("spi");
    check_counters("spi");
    reg_write(A_COUNTERS, 0);
    expect_reg(A_COUNTERS, 32'hFFFF_FFFF, 0, "RX_FRAMES[0] after a clear");
    receive_stamps();
    schedule_race();
  endtask

  // Drive random pins before the first reset
  task automatic random_start();
    realtime finish_at = $realtime + random_range(2000, 20000);
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < 3; i++) begin
        rx_job job = random_job(p, random_range(0, 3), 64, 200);
        job.not_before = random_range(0, 15000);
        job.optional = 1;
        send(job);
      end
    while ($realtime < finish_at) begin
      logic [63:0] bits;
      logic [63:0] ignored;
      bits[63:32] = random_next();
      bits[31:0] = random_next();
      spi.stop_after = random_range(1, 64);
      spi.transfer(bits, 64, ignored);
      #(random_range(100, 3000));
    end
    spi.stop_after = 0;
  endtask

  // Write a frame memory word and pulse rst_n a given time after the last SCK rise
  task automatic write_with_reset(logic [15:0] address, logic [31:0] value, realtime after_last_rise);
    fork
      spi.write(address, value);
      begin
        repeat (56) @(posedge spi_sck);
        #(after_last_rise);
        rst_n = 1'b0;
        model.on_reset($realtime);
        #(100.0);
        rst_n = 1'b1;
      end
    join
    #(100.0);
  endtask

  task automatic check_idle_pins(string when);
    if (p0_ref_clk !== 1'b0 || p1_ref_clk !== 1'b0 || p2_ref_clk !== 1'b0 || p3_ref_clk !== 1'b0)
      model.fail($sformatf("%s: RMII references are not low during reset", when));
    if (p0_tx_en !== 1'b0 || p1_tx_en !== 1'b0 || p2_tx_en !== 1'b0 || p3_tx_en !== 1'b0)
      model.fail($sformatf("%s: tx_en is not low during reset", when));
  endtask

  // Read a word, cut after a number of bits if given, and note the SCK rise of the last address bit
  task automatic timed_read(logic [15:0] address, int stop, output logic [31:0] data, output realtime address_rise);
    logic [31:0] word;
    realtime rise;
    fork
      begin
        spi.stop_after = stop;
        spi.read(address, word);
        spi.stop_after = 0;
      end
      begin
        repeat (24) @(posedge spi_sck);
        rise = $realtime;
      end
    join
    data = word;
    address_rise = rise;
  endtask

  // Number of the first core edge after a time, counted like the arming from the first edge with rst_n high
  function automatic int edge_after(realtime first_edge, realtime when);
    return int'($floor((when - first_edge) / period_ns)) + 2;
  endfunction

  // Start a read whose last address bit rises 7 ns before a given core edge
  task automatic timed_read_at(realtime first_edge, int read_edge, logic [15:0] address, int stop,
                               output logic [31:0] data, output int seen_edge);
    realtime rise;
    realtime cs_fall = first_edge + (read_edge - 2) * period_ns + 3.0 - spi.setup - 47 * spi.half_period;
    if (cs_fall < $realtime)
      model.fail($sformatf("free list: a read cannot end its address before edge %0d", read_edge));
    wait_until(cs_fall);
    timed_read(address, stop, data, rise);
    seen_edge = edge_after(first_edge, rise);
    if (seen_edge != read_edge)
      model.fail($sformatf("free list: a read ended its address before edge %0d, planned %0d", seen_edge, read_edge));
  endtask

  // Interrupt the west free-list initialization with two descriptor reads and check the second one's word
  task automatic free_list_shot(int second_edge, int descriptor, bit counters);
    logic [31:0] old_word;
    logic [31:0] data;
    logic [31:0] expected;
    realtime first_edge;
    int first_seen;
    int second_seen;
    int read_edges[$];
    bit initialized;
    string seen;

    // Use every west descriptor once by flooding frames that no port can ever send
    reg_write(A_CYCLE_LEN, 10000);
    reg_write(A_RED_LEN, 5000);
    reg_write(A_CYCLE_BASE_LO, 10000);
    reg_write(A_CYCLE_BASE_HI, 0);
    enable_switch(4'b0000);
    wait_cycle_start();
    for (int i = 0; i < 44; i++)
      for (int p = 0; p < 4; p++)
        send(make_job(p, 48'hFFFF_FFFF_FFFF, -1, 64));
    wait_delivered(400000.0);
    #(2000.0);
    model.finish_step("free list");
    if (counters)
      check_counters("free list");
    reg_read(A_DESC_WEST + 16'(descriptor), old_word);
    if ($isunknown(old_word) || old_word === model.init_descriptor(descriptor)) begin
      model.fail($sformatf("free list: descriptor %0d reads 0x%08x after the traffic, not a word of its own", descriptor, old_word));
      return;
    end

    // Release rst_n 1 ns after a core edge
    rst_n = 1'b0;
    model.on_reset($realtime);
    #(100.0);
    @(posedge clk);
    #(1.0);
    rst_n = 1'b1;
    first_edge = $realtime - 1.0 + period_ns;

    // End the first read after its address, with spi_cs_n falling 3 ns after the fourth edge.
    // A whole read would leave the second one no time before the initialization ends.
    timed_read_at(first_edge, 125, A_DESC_WEST, 24, data, first_seen);
    timed_read_at(first_edge, second_edge, A_DESC_WEST + 16'(descriptor), 0, data, second_seen);
    read_edges = '{first_seen, second_seen};

    // Expect the initialized word once the initialization has written it, else the word from before the reset
    initialized = model.init_seen(descriptor, read_edges, 1);
    expected = initialized ? model.init_descriptor(descriptor) : old_word;
    if (data !== expected)
      model.fail($sformatf("free list: descriptor %0d read with its address ending before edge %0d gives 0x%08x, expected the %s word 0x%08x",
                           descriptor, read_edges[1], data, initialized ? "initialized" : "old", expected));
    if (data === old_word)
      seen = "old";
    else if (data === model.init_descriptor(descriptor))
      seen = "initialized";
    else
      seen = "wrong";
    $display("  reads before edges %0d and %0d: descriptor %0d, written at edge %0d, reads 0x%08x, the %s word",
             read_edges[0], read_edges[1], descriptor, model.init_write_edge(descriptor, read_edges), data, seen);
    expect_reg(A_DESC_WEST + 16'(descriptor), 32'hFFFF_FFFF, model.init_descriptor(descriptor), "free list after the initialization");
  endtask

  // Resets alone and together, and accesses right after them
  task automatic test_reset();
    logic [31:0] data;
    logic [31:0] previous;
    logic [31:0] value;
    int second_read_edges[4] = '{258, 259, 260, 262};
    rx_job job;
    step("reset", "resets from a random start, in mid-traffic, at minimum length, alone and together");
    watchdog_us = 4000.0;

    // Start from whatever state the chip powers up in
    // Hold the chip's assertions off until the first reset has ended. Without a reset the synchronizers release
    // the functional reset within three edges, while the registers behind it keep their power-up values (X in four states).
    step("random start", "random frames and SPI bits before the first reset of minimum length");
    rst_n = 1'b1;
    $assertoff(0, dut);
    random_start();
    rst_n = 1'b0;
    model.on_reset($realtime);
    #(30.0);
    check_idle_pins("first reset");
    #(70.0);
    rst_n = 1'b1;
    $asserton(0, dut);
    #(100.0);
    model.enabled = 1;
    expect_reg(A_ID, 32'hFFFF_FFFF, CHIP_ID, "ID after the first reset");
    expect_reg(A_CONTROL, 32'hFFFF_FFFF, 0, "CONTROL after the first reset");
    for (int p = 0; p < 4; p++)
      begin
        case (p)
          0: phy0.flush();
          1: phy1.flush();
          2: phy2.flush();
          default: phy3.flush();
        endcase
      end
    wait_delivered(5000.0);

    // Reset in mid-traffic, then use the chip again
    step("rst_n alone", "rst_n of 100 ns in mid-traffic clears the chip, which then works again");
    bring_up(40000, 20000, 4'b0000);
    enable_switch(4'b0000);
    learn_stations();
    traffic_on = 1;
    fork
      background_traffic();
    join_none
    wait_cycle_start();
    #(random_range(3000, 30000));
    chip_reset();
    expect_reg(A_CONTROL, 32'hFFFF_FFFF, 0, "CONTROL after reset in mid-traffic");
    reg_write(A_CYCLE_LEN, 40000);
    reg_write(A_RED_LEN, 20000);
    reg_write(A_CYCLE_BASE_LO, 40000);
    reg_write(A_CYCLE_BASE_HI, 0);
    traffic_on = 0;
    wait_delivered(10000.0);
    enable_switch(4'b0000);
    learn_stations();
    traffic_on = 1;
    fork
      background_traffic();
    join_none
    wait_cycle_start();
    wait_cycle_start();
    traffic_on = 0;
    wait_delivered(600000.0);
    model.finish_step("rst_n in mid-traffic");
    check_counters("rst_n in mid-traffic");

    // Access in the first core cycle after rst_n rises
    step("first cycle after rst_n", "a frame and an SPI transfer that start in the first core cycle after reset are not accepted");
    rst_n = 1'b0;
    model.on_reset($realtime);
    #(100.0);
    @(posedge clk);
    #(1.0);
    rst_n = 1'b1;
    job = make_job(1, station(2), -1, 64);
    send(job);
    #(4.0);
    spi.write(A_IRQ_ENABLE, 32'h0000_001F);
    expect_reg(A_IRQ_ENABLE, 32'hFFFF_FFFF, 0, "write started 5 ns after rst_n rose");
    expect_reg(A_COUNTERS + 1, 32'hFFFF_FFFF, 0, "RX_FRAMES[1] for a frame started right after reset");

    // Start the first transfer in each core cycle around the arming of the SPI
    step("arm edge", "first transfers whose spi_cs_n falls 0 to 6 core cycles after rst_n rises are taken only from the fourth edge on");
    for (int k = 0; k < 7; k++) begin
      realtime first_edge;
      realtime cs_fall;
      bit taken;
      rst_n = 1'b0;
      model.on_reset($realtime);
      #(100.0);
      @(posedge clk);
      #(1.0);
      rst_n = 1'b1;
      first_edge = $realtime - 1.0 + period_ns;
      cs_fall = first_edge + (k - 1) * period_ns + 3.0;
      wait_until(cs_fall);
      taken = model.spi_taken(first_edge, cs_fall, cs_fall + spi.setup + spi.half_period);
      spi.write(A_IRQ_ENABLE, 32'h0000_0010 + k);
      expect_reg(A_IRQ_ENABLE, 32'hFFFF_FFFF, taken ? 32'h0000_0010 + k : 32'h0,
                 $sformatf("first transfer with spi_cs_n falling %.0f ns after the first edge", cs_fall - first_edge));
      if (taken)
        $display("  spi_cs_n fell in core cycle %0d after rst_n rose: the write was taken", k);
      else
        $display("  spi_cs_n fell in core cycle %0d after rst_n rose: the write was ignored", k);
    end

    // Abort a transfer with the SPI reset alone, then start the next at the minimum gap
    step("spi_cs_n alone", "cs_n high for 100 ns in the middle of a word, then the next transfer with its first SCK rise 25 ns after cs_n falls");
    spi.gap = 100.0;
    spi.stop_after = 30;
    spi.write(A_IRQ_ENABLE, 32'h0000_0007);
    spi.stop_after = 0;
    spi.setup = 0.0;
    reg_write(A_IRQ_ENABLE, 32'h0000_0003);
    spi.setup = 25.0;
    expect_reg(A_IRQ_ENABLE, 32'hFFFF_FFFF, 3, "transfer after cs_n reset of minimum length");

    // Assert both resets together at their minimum length
    step("both resets", "rst_n and cs_n reset together for 100 ns in the middle of a word, then a transfer 100 ns later");
    reg_write(frame_word_address(1, 900), 32'h1111_1111);
    fork
      begin
        spi.stop_after = 36;
        spi.gap = 0.0;
        spi.write(frame_word_address(1, 900), 32'h2222_2222);
        spi.stop_after = 0;
      end
      begin
        repeat (36) @(posedge spi_sck);
        #(25.0);
        rst_n = 1'b0;
        model.on_reset($realtime);
        #(100.0);
        rst_n = 1'b1;
      end
    join
    spi.gap = 100.0;
    #(100.0);
    expect_reg(frame_word_address(1, 900), 32'hFFFF_FFFF, 32'h1111_1111, "both resets together");

    // Pulse rst_n in the middle of a long write, whose rest must write nothing
    step("reset during a write", "rst_n pulsed in the middle of a write: the rest of that transfer writes nothing");
    reg_write(frame_word_address(2, 700), 0);
    for (int bit_index = 10; bit_index < 56; bit_index += 15) begin
      fork
        spi.write(frame_word_address(2, 700), 32'h3000_0000 + bit_index);
        begin
          repeat (bit_index) @(posedge spi_sck);
          #(5.0);
          rst_n = 1'b0;
          model.on_reset($realtime);
          #(100.0);
          rst_n = 1'b1;
        end
      join
      expect_reg(frame_word_address(2, 700), 32'hFFFF_FFFF, 32'h0, $sformatf("reset after bit %0d of a write", bit_index));
      reg_write(frame_word_address(2, 700), 0);
    end

    // Reset at each core cycle while a finished word crosses to core_clk
    step("reset during the crossing", "rst_n at each core cycle after the last SCK rise of a memory write");
    previous = 32'h0;
    reg_write(frame_word_address(3, 500), previous);
    for (int k = 0; k < 26; k++) begin
      value = 32'h5000_0000 + k;
      write_with_reset(frame_word_address(3, 500), value, k * period_ns + 3.0);
      reg_read(frame_word_address(3, 500), data);
      if (data !== value && data !== previous)
        model.fail($sformatf("reset %0d cycles after the last rise left 0x%08x, neither 0x%08x nor 0x%08x", k, data, value, previous));
      if (data === value)
        previous = value;
      reg_write(frame_word_address(3, 501), 32'h6000_0000 + k);
      expect_reg(frame_word_address(3, 500), 32'hFFFF_FFFF, previous, $sformatf("word after the next write, reset at cycle %0d", k));
      expect_reg(frame_word_address(3, 501), 32'hFFFF_FFFF, 32'h6000_0000 + k, "write after a reset during the crossing");
    end

    // Move a descriptor read across the end of the interrupted free-list initialization
    step("free list", "a descriptor read interrupts the west free-list initialization, a second one reads descriptor 254 around its write");
    foreach (second_read_edges[i])
      free_list_shot(second_read_edges[i], 254, i == 0);

    // Traffic once more after all of it
    step("after resets", "traffic and counters after the reset sequence");
    bring_up(40000, 20000, 4'b0000);
    enable_switch(4'b0000);
    learn_stations();
    traffic_on = 1;
    fork
      background_traffic();
    join_none
    wait_cycle_start();
    wait_cycle_start();
    traffic_on = 0;
    wait_delivered(600000.0);
    model.finish_step("after resets");
    check_counters("after resets");
  endtask

  // Memory BIST in mid-traffic
  task automatic test_bist();
    realtime started;
    real bist_cycles = 0;
    step("R6", "bist_en in mid-traffic, bist_done with bist_fail 0, then reset and traffic again");
    watchdog_us = 2500.0;
    bring_up(40000, 20000, 4'b0000);
    enable_switch(4'b0000);
    learn_stations();
    traffic_on = 1;
    fork
      background_traffic();
    join_none
    wait_cycle_start();
    #(random_range(2000, 20000));
    if (bist_done !== 1'b0 || bist_fail !== 1'b0)
      model.fail("bist_done or bist_fail is set before BIST");
    bist_en = 1'b1;
    model.on_reset($realtime);
    started = $realtime;
    fork
      begin
        wait (bist_done === 1'b1);
      end
      begin
        #(1500000.0);
      end
    join_any
    if (bist_done !== 1'b1) begin
      model.fail("bist_done did not rise within 1.5 ms");
    end else begin
      bist_cycles = ($realtime - started) / period_ns;
      $display("  BIST finished after %.0f core cycles", bist_cycles);
      if (bist_cycles < 2048.0)
        model.fail($sformatf("bist_done rose after %.0f core cycles, too soon to write and read every word of a frame bank", bist_cycles));
      if (bist_fail !== 1'b0)
        model.fail("bist_fail is set after BIST");
    end
    if (p0_tx_en !== 1'b0 || p1_tx_en !== 1'b0 || p2_tx_en !== 1'b0 || p3_tx_en !== 1'b0)
      model.fail("a port transmits during BIST");
    bist_en = 1'b0;
    #(200.0);
    if (bist_done !== 1'b0)
      model.fail("bist_done stays high after bist_en fell");
    traffic_on = 0;
    phy0.flush();
    phy1.flush();
    phy2.flush();
    phy3.flush();
    wait_delivered(10000.0);

    // Enter BIST a second time without a chip reset in between
    step("second BIST", "bist_en raised again: bist_done is low while the test runs and rises after as many cycles as before");
    #(1000.0);
    bist_en = 1'b1;
    started = $realtime;
    fork
      begin
        wait (bist_done === 1'b1);
      end
      begin
        #(1500000.0);
      end
    join_any
    if (bist_done !== 1'b1) begin
      model.fail("second BIST: bist_done did not rise within 1.5 ms");
    end else begin
      real cycles = ($realtime - started) / period_ns;
      $display("  second BIST finished after %.0f core cycles", cycles);
      if (cycles < bist_cycles - 20.0 || cycles > bist_cycles + 20.0)
        model.fail($sformatf("second BIST: bist_done rose after %.0f core cycles, the first run took %.0f", cycles, bist_cycles));
      if (bist_fail !== 1'b0)
        model.fail("second BIST: bist_fail is set");
    end
    bist_en = 1'b0;
    #(200.0);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0)
      model.fail("second BIST: bist_done or bist_fail stays high after bist_en fell");

    step("after BIST", "reset, configuration and traffic after BIST");
    bring_up(40000, 20000, 4'b0000);
    enable_switch(4'b0000);
    learn_stations();
    traffic_on = 1;
    fork
      background_traffic();
    join_none
    wait_cycle_start();
    wait_cycle_start();
    traffic_on = 0;
    wait_delivered(600000.0);
    model.finish_step("after BIST");
    check_counters("after BIST");
  endtask

  // Counter race: every counter counts once a cycle of 800 core cycles (8000 ns of the timer), in the same core cycle of each
  localparam int RACE_CYCLE = 800;
  localparam int RACE_FRAME_START = 100;
  localparam int RACE_SWEEP = 4;
  localparam int RACE_REACH = 190;
  localparam int RACE_AWAY = 200;
  localparam logic [15:0] RACE_NEIGHBOURS[5] = '{16'h001F, 16'h0034, 16'h0035, 16'h0036, 16'h0037};
  realtime race_origin;
  int race_cycle;
  int race_stimulus = 0;

  // Last snapshot of every counter: value, request time of its read, and whether it was raced since
  int snapshot_value[20];
  realtime snapshot_time[20];
  bit snapshot_raced[20];

  function automatic string counter_name(int index);
    string names[5] = '{"RX_FRAMES", "TX_FRAMES", "RX_ERRORS", "DROPS", "SCHED_MISS"};
    return $sformatf("%s[%0d]", names[index / 4], index % 4);
  endfunction

  // Request time of a host access: 3 ns after the core edge at an offset in core cycles from the start of a cycle
  function automatic realtime race_time(int cycle, int offset);
    return race_origin + (cycle * RACE_CYCLE + offset) * period_ns + 3.0;
  endfunction

  function automatic int race_now();
    return int'($floor(($realtime - race_origin) / (RACE_CYCLE * period_ns)));
  endfunction

  // Wait for the first cycle, from race_cycle on, in which a transfer can still put its request at the offset
  task automatic race_wait(int offset, realtime lead, output int cycle);
    cycle = race_cycle;
    while (race_time(cycle, offset) - lead < $realtime)
      cycle++;
    race_cycle = cycle;
    wait_until(race_time(cycle, offset) - lead);
  endtask

  // Read a counter with the request (last address bit) at an offset
  task automatic race_read(int counter, int port, int offset, output int cycle, output int value);
    logic [31:0] data;
    race_wait(offset, spi.setup + spi.half_period + 23 * 2.0 * spi.half_period, cycle);
    reg_read(A_COUNTERS + 16'(4 * counter + port), data);
    value = $isunknown(data) ? -1 : int'(data);
  endtask

  // Write a register with the request (last data bit) at an offset
  task automatic race_write(logic [15:0] address, logic [31:0] data, int offset, output int cycle);
    race_wait(offset, spi.setup + spi.half_period + 55 * 2.0 * spi.half_period, cycle);
    reg_write(address, data);
  endtask

  // Clear a counter with the request at an offset
  task automatic race_clear(int counter, int port, int offset, output int cycle);
    race_write(A_COUNTERS + 16'(4 * counter + port), 0, offset, cycle);
  endtask

  // Read all 20 counters and judge each one not raced since the last snapshot against its own last read. Any counter
  // grows by at most one a cycle, plus one for the read offsets; within a step it either stays or counts once a cycle.
  task automatic race_snapshot(string what, bit steady);
    string values = "";
    int judged = 0;
    for (int index = 0; index < 20; index++) begin
      string name = counter_name(index);
      realtime request = $realtime + spi.setup + spi.half_period + 23 * 2.0 * spi.half_period;
      logic [31:0] data;
      int value;
      reg_read(A_COUNTERS + 16'(index), data);
      value = $isunknown(data) ? -1 : int'(data);
      values = {values, index % 4 == 0 && index > 0 ? " |" : "", $sformatf(" %0d", value)};

      // Allow the synchronizer a few core cycles either way
      if (snapshot_time[index] >= 0.0 && !snapshot_raced[index]) begin
        real cycles = (request - snapshot_time[index]) / (RACE_CYCLE * period_ns);
        int least = int'($floor(cycles - 0.01));
        int most = int'($floor(cycles + 0.01)) + 1;
        int growth = value - snapshot_value[index];
        judged++;
        if (value < 0 || growth < 0 || growth > most)
          model.fail($sformatf("counter race: %s reads %0d after %s, %0d before, %.2f cycles apart", name, value, what,
                               snapshot_value[index], cycles));
        else if (steady && growth != 0 && growth < least)
          model.fail($sformatf("counter race: %s grows from %0d to %0d after %s in %.2f cycles, neither none nor one a cycle",
                               name, snapshot_value[index], value, what, cycles));
      end
      snapshot_value[index] = value;
      snapshot_time[index] = request;
      snapshot_raced[index] = 0;
    end
    if (steady)
      $display("  counters after %s:%s (%0d judged)", what, values, judged);
    else
      $display("  counters after %s:%s (%0d judged, new baseline)", what, values, judged);
  endtask

  // Send a 64-byte frame into every port in every cycle, to the next port's station: 1 good frames, 2 bad frames
  task automatic race_frames(int first_cycle);
    for (int cycle = first_cycle; ; cycle++) begin
      wait_until(race_time(cycle, RACE_FRAME_START) - 2000.0);
      if (race_stimulus > 0)
        for (int p = 0; p < 4; p++) begin
          rx_job job = make_job(p, station((p + 1) % 4), -1, 64);
          if (race_stimulus == 2)
            job.corrupt_byte = 20;
          job.not_before = race_time(cycle, RACE_FRAME_START);
          send(job);
        end
    end
  endtask

  // Read a counter at an offset and tell whether this cycle's count was seen: 0 or 1, and -1 for any other value
  task automatic race_seen(string name, int counter, int port, int offset, int clear_cycle, output int seen,
                           inout string offsets, inout string reads);
    int cycle;
    int value;
    race_read(counter, port, offset, cycle, value);
    seen = value - (cycle - clear_cycle);
    offsets = {offsets, $sformatf(" %0d", offset)};
    reads = {reads, $sformatf(" %0d", seen)};
    if (seen != 0 && seen != 1) begin
      model.fail($sformatf("counter race: %s reads %0d at offset %0d, %0d cycles after the clear", name, value, offset, cycle - clear_cycle));
      seen = -1;
    end
  endtask

  // Race a clear against one counter's count near an offset, and return the offset at which a request meets the count.
  // The search starts 16 cycles wide around a guessed offset, or 1 wide at the offset that the previous port met.
  task automatic race_counter(int counter, int port, int center, bit known, output int meet);
    string name = counter_name(4 * counter + port);
    string offsets = "";
    string reads = "";
    string clears = "";
    string expected_clears = "";
    string starts = "";
    int clear_cycle;
    int level_cycle;
    int level;
    int later_cycle;
    int later;
    int write_cycle;
    logic [15:0] neighbour;
    int low = known ? center : center - 8;
    int high = known ? center + 1 : center + 8;
    int step = 16;
    int seen;
    meet = -1;

    // Clear half a cycle from the count, then widen the window until one read misses the count and another sees it.
    // Reads stay within RACE_REACH cycles of the center, so each follows exactly one count per cycle since the clear.
    race_clear(counter, port, center - RACE_CYCLE / 2, clear_cycle);
    race_seen(name, counter, port, low, clear_cycle, seen, offsets, reads);
    if (seen == 1) begin
      while (seen == 1 && low > center - RACE_REACH) begin
        high = low;
        low = high - step < center - RACE_REACH ? center - RACE_REACH : high - step;
        step *= 2;
        race_seen(name, counter, port, low, clear_cycle, seen, offsets, reads);
      end
      seen = seen == 0 ? 1 : -1;
    end else if (seen == 0) begin
      race_seen(name, counter, port, high, clear_cycle, seen, offsets, reads);
      while (seen == 0 && high < center + RACE_REACH) begin
        low = high;
        high = low + step > center + RACE_REACH ? center + RACE_REACH : low + step;
        step *= 2;
        race_seen(name, counter, port, high, clear_cycle, seen, offsets, reads);
      end
    end
    if (seen != 1) begin
      model.fail($sformatf("counter race: %s, no count found within %0d cycles of offset %0d (reads at%s see%s)", name, RACE_REACH,
                           center, offsets, reads));
      return;
    end

    // Halve the window to the last offset whose read misses the count
    while (high - low > 1) begin
      int middle = (low + high) / 2;
      race_seen(name, counter, port, middle, clear_cycle, seen, offsets, reads);
      if (seen < 0)
        return;
      if (seen == 1)
        high = middle;
      else
        low = middle;
    end
    meet = low;
    $display("  %s: reads at offsets%s see%s, so a request at offset %0d meets the count", name, offsets, reads, meet);

    // Clear at every offset around the count and read what is left. A read and a write whose requests come at the same
    // time are handled in the same core cycle, so the clear must keep the count exactly where the read missed it.
    // Each clear races from a value N of 2 or more, read away from the count in the cycle before, so that a kept
    // count (1), an ignored clear (N + 1) and a lost clear and count (N) all end differently.
    race_read(counter, port, meet + RACE_AWAY, level_cycle, level);
    for (int offset = meet - RACE_SWEEP; offset <= meet + RACE_SWEEP; offset++) begin
      int expected = model.cleared_value(offset == meet, offset < meet ? 1 : 0);
      logic [31:0] data;
      int cycle;
      starts = {starts, $sformatf(" %0d", level)};
      if (level < 2)
        model.fail($sformatf("counter race: %s reads %0d before the clear at %0d cycles from the count, expected 2 or more",
                             name, level, offset - meet));
      race_clear(counter, port, offset, cycle);
      reg_read(A_COUNTERS + 16'(4 * counter + port), data);
      clears = {clears, $sformatf(" %0d", data)};
      expected_clears = {expected_clears, $sformatf(" %0d", expected)};
      if (data !== expected)
        model.fail($sformatf("counter race: %s, a clear %0d cycles from the count left %0d, expected %0d", name, offset - meet, data, expected));

      // Let the counter count once or twice more, until it reaches 2
      if (offset < meet + RACE_SWEEP) begin
        race_read(counter, port, meet + RACE_AWAY, level_cycle, level);
        if (level < 2)
          race_read(counter, port, meet + RACE_AWAY, level_cycle, level);
      end
    end
    $display("  %s: clears at offsets %0d to %0d race from%s and leave%s, expected%s", name, meet - RACE_SWEEP, meet + RACE_SWEEP,
             starts, clears, expected_clears);

    // Race the count again from the 0 that the last clear left, because a clock gate that stays shut at 0 would lose it
    begin
      int expected = model.cleared_value(1, 0);
      logic [31:0] data;
      int cycle;
      race_clear(counter, port, meet, cycle);
      reg_read(A_COUNTERS + 16'(4 * counter + port), data);
      if (data !== expected)
        model.fail($sformatf("counter race: %s, a clear that meets the count from 0 left %0d, expected %0d", name, data, expected));
      $display("  %s: a clear at offset %0d from 0 leaves %0d, expected %0d", name, meet, data, expected);
    end
    race_read(counter, port, meet + RACE_AWAY, level_cycle, level);
    if (level < 2)
      race_read(counter, port, meet + RACE_AWAY, level_cycle, level);

    // Write a neighbouring address with the request where a clear would meet the count, and see the counter count on
    neighbour = RACE_NEIGHBOURS[(4 * counter + port) % 5];
    race_write(neighbour, 32'hFFFF_FFFF, meet, write_cycle);
    race_read(counter, port, meet + RACE_AWAY, later_cycle, later);
    if (later != level + later_cycle - level_cycle)
      model.fail($sformatf("counter race: %s reads %0d in cycle %0d and %0d in cycle %0d, across a write to 0x%04x at offset %0d",
                           name, level, level_cycle, later, later_cycle, neighbour, meet));
    $display("  %s: reads %0d and %0d at offset %0d of cycles %0d and %0d, across a write to 0x%04x at offset %0d", name, level,
             later, meet + RACE_AWAY, level_cycle, later_cycle, neighbour, meet);
  endtask

  // Race the counter of every port, starting each search where the previous port's count was
  task automatic race_ports(int counter, int center);
    bit known = 0;
    for (int p = 0; p < 4; p++) begin
      int meet;
      race_counter(counter, p, center, known, meet);
      known = meet >= 0;
      if (known)
        center = meet;
      snapshot_raced[4 * counter + p] = 1;
      race_snapshot(counter_name(4 * counter + p), 1);
    end
  endtask

  // Take a fresh snapshot where a step changes the stimulus, once the counters follow the new stimulus
  task automatic race_baseline();
    wait_until(race_time(race_cycle, 0));
    race_snapshot("the change of stimulus", 0);
  endtask

  // Host clear against the count of every counter
  task automatic test_counter_race();
    int frame_end = RACE_FRAME_START + (64 + 8) * 8;
    step("counter_race", "a host clear meets the count of each of the 20 counters, in every core cycle from 4 before to 4 after");
    watchdog_us = 10000.0;
    for (int index = 0; index < 20; index++)
      snapshot_time[index] = -1.0;
    bring_up(10 * RACE_CYCLE, 500, 4'b0000);
    enable_switch(4'b0000);
    model.enabled = 0;
    wait_cycle_start();
    @(posedge clk);
    race_origin = $realtime;
    race_stimulus = 1;
    fork
      race_frames(1);
    join_none
    race_cycle = 4;

    // Search from the end of the received frame and from the end of the one sent in the next green phase
    step("race good frames", "every port receives a good frame and sends one to the next port in every cycle");
    race_baseline();
    race_ports(RX_FRAMES, frame_end);
    race_ports(TX_FRAMES, (500 + 25) / 10 + (64 + 8) * 8);

    // Lengthen red so that no frame ever fits the green phase, and every port discards one frame a cycle
    step("race discarded frames", "a red phase of 4000 ns leaves too short a green phase, and each port discards one frame a cycle");
    reg_write(A_RED_LEN, 4000);
    race_cycle = race_now() + 3;
    race_baseline();
    race_ports(DROPS, frame_end);

    step("race bad frames", "every port receives a frame with a CRC error in every cycle");
    race_stimulus = 2;
    race_cycle = race_now() + 3;
    race_baseline();
    race_ports(RX_ERRORS, frame_end);

    // Stop the frames and give each port a cut-through entry whose window from 1000 to 3000 ns stays empty
    step("race missed windows", "every port skips a cut-through entry whose window no frame reaches, in every cycle");
    race_stimulus = 0;
    for (int p = 0; p < 4; p++)
      write_entry(p, 0, 2000, 16'h8000 + p, 64, (p + 1) % 4, 0, 0, 1);
    race_cycle = race_now() + 3;
    race_baseline();
    race_ports(SCHED_MISS, 300);
  endtask

  // Pick the test from the plusargs
  initial begin
    string test;
    test = "workload";
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    if (test != "reset")
      rst_n = 1'b0;
    #(1.0);
    $display("[%0t] bench start, test %s", $realtime, test);
    case (test)
      "workload": test_workload();
      "cut_through": test_cut_through();
      "gate": test_gate();
      "preempt": test_preempt();
      "local": test_local();
      "memory": test_memory();
      "spi": test_spi();
      "reset": test_reset();
      "bist": test_bist();
      "counter_race": test_counter_race();
      default: model.fail($sformatf("unknown test %s", test));
    endcase
    report_cut_through();
    $display("scoreboard: %0d green frames and %0d cut-through frames matched, %0d held-frame checks",
             model.green_frames, model.ct_frames, model.held_checks);
    if (model.failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures, first: %s", model.failures, model.first_failure);
    $finish;
  end

endmodule
