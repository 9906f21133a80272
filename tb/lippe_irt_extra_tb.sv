// Lippe-IRT extra testbench

`timescale 1ns/1ps

module lippe_irt_extra_tb;

  import irt_frame_pkg::*;
  import irt_model_pkg::*;

  // Register addresses
  localparam logic [15:0] A_ID = 16'h0000;
  localparam logic [15:0] A_CONTROL = 16'h0001;
  localparam logic [15:0] A_STATUS = 16'h0002;
  localparam logic [15:0] A_IRQ_STATUS = 16'h0003;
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
  localparam logic [15:0] A_HOST_CELLS = 16'h001E;
  localparam logic [15:0] A_COUNTERS = 16'h0020;
  localparam logic [15:0] A_RX_STAMP = 16'h0034;
  localparam logic [15:0] A_SCHED_WEST = 16'h1000;
  localparam logic [15:0] A_SCHED_EAST = 16'h1400;
  localparam logic [15:0] A_FRAME_MEMORY = 16'h8000;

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

  // Draw priority and length in a fixed order, because argument order differs between simulators
  function automatic rx_job random_job(int ingress, int egress, int shortest, int longest);
    int pcp = random_range(-1, 7);
    int length = random_range(shortest, longest);
    return make_job(ingress, station(egress), pcp, length);
  endfunction

  function automatic rx_job make_job(int ingress, bit [47:0] destination, int pcp, int length);
    byte_queue_t frame = make_frame(destination, station(ingress), pcp, ETHERTYPE_TEST, serial, length);
    rx_job job = new(ingress, frame, serial);
    serial++;
    return job;
  endfunction

  function automatic rx_job make_job_from(int ingress, bit [47:0] source, bit [47:0] destination, int length);
    byte_queue_t frame = make_frame(destination, source, -1, ETHERTYPE_TEST, serial, length);
    rx_job job = new(ingress, frame, serial);
    serial++;
    return job;
  endfunction

  function automatic rx_job make_ct_job(int source, int egress, int frame_id, int length, realtime not_before);
    byte_queue_t frame = make_frame(station(egress), station(source), -1, ETHERTYPE_PROFINET, serial, length, 16'(frame_id));
    rx_job job = new(source, frame, serial);
    serial++;
    job.not_before = not_before;
    return job;
  endfunction

  function automatic void send(rx_job job);
    case (job.port)
      0: phy0.send(job);
      1: phy1.send(job);
      2: phy2.send(job);
      default: phy3.send(job);
    endcase
  endfunction

  function automatic bit phys_idle();
    return phy0.idle() && phy1.idle() && phy2.idle() && phy3.idle();
  endfunction

  // Pulse the chip reset for its minimum length, then wait until the SPI may start
  task automatic chip_reset(realtime length = 100.0);
    rst_n = 1'b0;
    model.on_reset($realtime);
    #(length);
    rst_n = 1'b1;
    #(100.0);
  endtask

  task automatic step(string name, string what);
    $display("[%0t] TEST %s: %s", $realtime, name, what);
  endtask

  task automatic wait_until(realtime when);
    if (when > $realtime)
      #(when - $realtime);
  endtask

  task automatic wait_cycle_start();
    @(posedge sync_cycle);
  endtask

  function automatic logic [15:0] frame_word_address(int bank, int word);
    return A_FRAME_MEMORY + 16'(bank * 16'h800) + 16'(2 * word);
  endfunction

  // Write bytes into host cells, eight bytes a word
  task automatic write_cells(int bank, int cell_index, byte_queue_t bytes);
    for (int w = 0; w < (bytes.size() + 7) / 8; w++) begin
      logic [63:0] word = '0;
      for (int b = 0; b < 8; b++)
        if (8 * w + b < bytes.size())
          word[8*b +: 8] = bytes[8 * w + b];
      for (int half = 0; half < 2; half++)
        host_write(frame_word_address(bank, cell_index * 16 + w) + 16'(half), half == 0 ? word[31:0] : word[63:32]);
    end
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

  // Counter race grid: every counter counts once a cycle of 800 core cycles (8000 ns of the timer)
  localparam int RACE_CYCLE = 800;
  localparam int RACE_FRAME_START = 100;
  localparam int RACE_REACH = 190;
  localparam int RACE_AWAY = 200;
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

  // Clear-on-read rule: bit 3 of CONTROL
  localparam logic [31:0] READ_CLEAR = 32'h0000_0008;
  localparam logic [31:0] SWITCH_ON = 32'h0000_00F7;
  logic [31:0] control_word = 32'h0;

  // Host transfers of the release 2.1 runs go through one process, so that the simulator builds the transfer once
  // rather than at every call. The process starts each transfer in the same time step as the request.
  logic [63:0] host_bits_out;
  logic [63:0] host_bits_in;
  int host_count = 0;
  bit host_request = 0;
  bit host_done = 0;

  initial forever begin
    wait (host_request);
    spi.transfer(host_bits_out, host_count, host_bits_in);
    host_done = 1;
    wait (!host_request);
    host_done = 0;
  end

  task automatic host_transfer(logic [63:0] bits_out, int count, output logic [63:0] bits_in);
    host_bits_out = bits_out;
    host_count = count;
    host_request = 1;
    wait (host_done);
    bits_in = host_bits_in;
    host_request = 0;
    wait (!host_done);
  endtask

  task automatic host_read(logic [15:0] address, output logic [31:0] data);
    logic [63:0] bits_in;
    host_transfer({8'h03, address, 8'h00, 32'h0}, 64, bits_in);
    data = bits_in[31:0];
  endtask

  task automatic host_write(logic [15:0] address, logic [31:0] data);
    logic [63:0] ignored;
    host_transfer({8'h00, 8'h02, address, data}, 56, ignored);
    model.on_write(address, data, $realtime);
  endtask

  task automatic host_expect(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    host_read(address, data);
    if (data !== expected)
      model.fail($sformatf("%s: register 0x%04x reads 0x%08x, expected 0x%08x", what, address, data, expected));
  endtask

  // Bring the chip out of reset with cycles configured and every list empty
  task automatic host_bring_up(int cycle_len, int red_len, int host_cells);
    logic [31:0] data;
    chip_reset();
    model.enabled = 1;
    host_read(A_QUEUES, data);
    if (data >= 2 && data <= 8)
      model.queues = int'(data);
    else
      model.fail($sformatf("QUEUES reads %0d, outside 2 to 8", data));

    // Empty every port's list too, because the schedule memory keeps its entries through a reset
    for (int i = 0; i < 10; i++) begin
      logic [15:0] addresses[10] = '{A_HOST_CELLS, A_RATE_CORR, A_CYCLE_LEN, A_RED_LEN, A_CYCLE_BASE_LO, A_CYCLE_BASE_HI,
                                     A_SCHED_WEST + 16'd1, A_SCHED_WEST + 16'd513, A_SCHED_EAST + 16'd1, A_SCHED_EAST + 16'd513};
      logic [31:0] values[10] = '{host_cells, 0, cycle_len, red_len, 40000, 0, 0, 0, 0, 0};
      host_write(addresses[i], values[i]);
    end
  endtask

  // Write a schedule entry of one port
  task automatic host_entry(int port, int index, int send_time, int frame_id, int length, int source, int bank, int cell_index,
                            bit last);
    logic [63:0] entry;
    logic [15:0] address;
    entry = {1'b1, last, 6'(cell_index), 2'(bank), 3'(source), 11'(length), 16'(frame_id), 24'(send_time)};
    address = (port < 2 ? A_SCHED_WEST : A_SCHED_EAST) + 16'(2 * ((port % 2) * 256 + index));
    for (int half = 0; half < 2; half++)
      host_write(address + 16'(half), half == 0 ? entry[31:0] : entry[63:32]);
  endtask

  // Read and write on the race grid, with the request at an offset of a cycle
  task automatic grid_read(int index, int offset, output int cycle, output int value);
    logic [31:0] data;
    race_wait(offset, spi.setup + spi.half_period + 23 * 2.0 * spi.half_period, cycle);
    host_read(A_COUNTERS + 16'(index), data);
    value = $isunknown(data) ? -1 : int'(data);
  endtask

  task automatic grid_write(logic [15:0] address, logic [31:0] data, int offset, output int cycle);
    race_wait(offset, spi.setup + spi.half_period + 55 * 2.0 * spi.half_period, cycle);
    host_write(address, data);
  endtask

  // Read a counter at an offset and tell whether this cycle's count was seen since a clear: 0, 1, or -1 for another value
  task automatic grid_seen(int index, int offset, int clear_cycle, output int seen, inout string offsets, inout string reads);
    int cycle;
    int value;
    grid_read(index, offset, cycle, value);
    seen = value - (cycle - clear_cycle);
    offsets = {offsets, $sformatf(" %0d", offset)};
    reads = {reads, $sformatf(" %0d", seen)};
    if (seen != 0 && seen != 1) begin
      model.fail($sformatf("counter search: %s reads %0d at offset %0d, %0d cycles after the clear", counter_name(index), value, offset,
                           cycle - clear_cycle));
      seen = -1;
    end
  endtask

  // Read all 20 counters with READ_CLEAR at 0 and judge each one not raced since the last snapshot, as the counter race does
  task automatic grid_snapshot(string what, bit steady);
    string values = "";
    int judged = 0;
    for (int index = 0; index < 20; index++) begin
      realtime request = request_after(24);
      logic [31:0] data;
      int value;
      host_read(A_COUNTERS + 16'(index), data);
      value = $isunknown(data) ? -1 : int'(data);
      values = {values, index % 4 == 0 && index > 0 ? " |" : "", $sformatf(" %0d", value)};
      if (snapshot_time[index] >= 0.0 && !snapshot_raced[index]) begin
        real cycles = (request - snapshot_time[index]) / (RACE_CYCLE * period_ns);
        int least = int'($floor(cycles - 0.01));
        int most = int'($floor(cycles + 0.01)) + 1;
        int growth = value - snapshot_value[index];
        judged++;
        if (value < 0 || growth < 0 || growth > most)
          model.fail($sformatf("counter check: %s reads %0d after %s, %0d before, %.2f cycles apart", counter_name(index), value, what,
                               snapshot_value[index], cycles));
        else if (steady && growth != 0 && growth < least)
          model.fail($sformatf("counter check: %s grows from %0d to %0d after %s in %.2f cycles, neither none nor one a cycle",
                               counter_name(index), snapshot_value[index], value, what, cycles));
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

  task automatic write_control(logic [31:0] value);
    control_word = value;
    host_write(A_CONTROL, value);
  endtask

  // Absolute core cycle of the request of a transfer, counted from the race origin
  function automatic int race_cycle_of(realtime request);
    return int'($floor((request - race_origin) / period_ns));
  endfunction

  function automatic int race_point(int cycle, int offset);
    return cycle * RACE_CYCLE + offset;
  endfunction

  // Counts of a counter that counts once a cycle at request offset meet, made from the core cycle of
  // one request up to the cycle before another. A count in the first request's own cycle is in the range.
  function automatic int race_counts(int meet, int from_point, int to_point);
    int counts = 0;
    int first = int'($floor(real'(from_point - meet) / RACE_CYCLE)) - 1;
    for (int k = first; k * RACE_CYCLE + meet < to_point; k++)
      if (k * RACE_CYCLE + meet >= from_point)
        counts++;
    return counts;
  endfunction

  // Request time of a transfer started now, at the SCK rise of a given bit
  function automatic realtime request_after(int bits);
    return $realtime + spi.setup + spi.half_period + (bits - 1) * 2.0 * spi.half_period;
  endfunction

  // Read a counter now and return the core cycle of its request
  task automatic counter_read_now(int index, output int point, output int value);
    logic [31:0] data;
    point = race_cycle_of(request_after(24));
    host_read(A_COUNTERS + 16'(index), data);
    value = $isunknown(data) ? -1 : int'(data);
  endtask

  // Read a counter with the request at an offset of the race grid, and return its point
  task automatic race_read_point(int index, int offset, output int point, output int value);
    int cycle;
    grid_read(index, offset, cycle, value);
    point = race_point(cycle, offset);
  endtask

  // Write a register with the request at an offset of the race grid, and return its point
  task automatic race_write_point(logic [15:0] address, logic [31:0] data, int offset, output int point);
    int cycle;
    grid_write(address, data, offset, cycle);
    point = race_point(cycle, offset);
  endtask

  // Send a transfer with another command byte, with the SCK rise of its last address bit at an offset of the race grid
  task automatic race_command(logic [7:0] command, int index, int offset, output logic [31:0] data);
    int cycle;
    logic [63:0] bits_in;
    race_wait(offset, spi.setup + spi.half_period + 23 * 2.0 * spi.half_period, cycle);
    host_transfer({command, A_COUNTERS + 16'(index), 8'h00, 32'h0}, 64, bits_in);
    data = bits_in[31:0];
  endtask

  // Read a counter cut after some bits, with its 24th SCK rise at an offset of the race grid
  task automatic race_cut_read(int index, int bits, int offset, output int point);
    int cycle;
    logic [31:0] data;
    race_wait(offset, spi.setup + spi.half_period + 23 * 2.0 * spi.half_period, cycle);
    spi.stop_after = bits;
    host_read(A_COUNTERS + 16'(index), data);
    spi.stop_after = 0;
    point = race_point(cycle, offset);
  endtask

  // Find the offset at which a read request meets one counter's count, with READ_CLEAR at 0.
  // The search starts with a clear half a cycle away, then reads like the counter race.
  task automatic race_search(int counter, int port, int center, bit known, output int meet, output int clear_point);
    string name = counter_name(4 * counter + port);
    string offsets = "";
    string reads = "";
    int clear_cycle;
    int low = known ? center : center - 8;
    int high = known ? center + 1 : center + 8;
    int step = 16;
    int seen;
    meet = -1;
    grid_write(A_COUNTERS + 16'(4 * counter + port), 0, center - RACE_CYCLE / 2, clear_cycle);
    clear_point = race_point(clear_cycle, center - RACE_CYCLE / 2);
    grid_seen(4 * counter + port, low, clear_cycle, seen, offsets, reads);
    if (seen == 1) begin
      while (seen == 1 && low > center - RACE_REACH) begin
        high = low;
        low = high - step < center - RACE_REACH ? center - RACE_REACH : high - step;
        step *= 2;
        grid_seen(4 * counter + port, low, clear_cycle, seen, offsets, reads);
      end
      seen = seen == 0 ? 1 : -1;
    end else if (seen == 0) begin
      grid_seen(4 * counter + port, high, clear_cycle, seen, offsets, reads);
      while (seen == 0 && high < center + RACE_REACH) begin
        low = high;
        high = low + step > center + RACE_REACH ? center + RACE_REACH : low + step;
        step *= 2;
        grid_seen(4 * counter + port, high, clear_cycle, seen, offsets, reads);
      end
    end
    if (seen != 1) begin
      model.fail($sformatf("counter search: %s, no count found within %0d cycles of offset %0d (reads at%s see%s)", name,
                           RACE_REACH, center, offsets, reads));
      return;
    end
    while (high - low > 1) begin
      int middle = (low + high) / 2;
      grid_seen(4 * counter + port, middle, clear_cycle, seen, offsets, reads);
      if (seen < 0)
        return;
      if (seen == 1)
        high = middle;
      else
        low = middle;
    end
    meet = low;
    $display("  %s: reads at offsets%s see%s, so a request at offset %0d meets the count", name, offsets, reads, meet);
  endtask

  // Judge one read of a raced counter against the counts made since the counter was last cleared
  function automatic void expect_count(string run, string what, int index, int value, int expected);
    if (value != expected)
      model.fail($sformatf("%s: %s, %s returns %0d, expected %0d", run, counter_name(index), what, value, expected));
  endfunction

  // Start the race grid: a cycle of RACE_CYCLE core cycles in which every counter of a step counts once
  task automatic race_start(bit [3:0] preempt);
    for (int index = 0; index < 20; index++)
      snapshot_time[index] = -1.0;
    host_bring_up(10 * RACE_CYCLE, 500, 0);
    control_word = SWITCH_ON;
    host_write(A_CONTROL, control_word);
    model.enabled = 0;
    wait_cycle_start();
    @(posedge clk);
    race_origin = $realtime;
    race_stimulus = 1;
    fork
      race_frames(1);
    join_none
    race_cycle = 4;
  endtask

  // Walk through the four stimuli of the counter race and hand every counter to a test
  task automatic race_steps(int kind);
    int frame_end = RACE_FRAME_START + (64 + 8) * 8;
    for (int stage = 0; stage < 5; stage++) begin
      int counter;
      int center = frame_end;
      case (stage)
        0: begin
          step("good frames", "every port receives a good frame and sends one to the next port in every cycle");
          counter = RX_FRAMES;
        end
        1: begin
          counter = TX_FRAMES;
          center = (500 + 25) / 10 + (64 + 8) * 8;
        end
        2: begin
          step("discarded frames", "a red phase of 4000 ns leaves too short a green phase, and each port discards one frame a cycle");
          host_write(A_RED_LEN, 4000);
          counter = DROPS;
        end
        3: begin
          step("bad frames", "every port receives a frame with a CRC error in every cycle");
          race_stimulus = 2;
          counter = RX_ERRORS;
        end
        default: begin
          step("missed windows", "every port skips a cut-through entry whose window no frame reaches, in every cycle");
          race_stimulus = 0;
          for (int p = 0; p < 4; p++)
            host_entry(p, 0, 2000, 16'h8000 + p, 64, (p + 1) % 4, 0, 0, 1);
          counter = SCHED_MISS;
          center = 300;
        end
      endcase

      // Take a fresh snapshot once the counters follow the new stimulus
      if (stage != 1) begin
        if (stage > 0)
          race_cycle = race_now() + 3;
        begin
          wait_until(race_time(race_cycle, 0));
          grid_snapshot("the change of stimulus", 0);
        end
      end
      race_kind(kind, counter, center);
    end
  endtask

  task automatic race_kind(int kind, int counter, int center);
    if (kind == 0)
      mode_ports(counter, center);
    else
      clear_race_ports(counter, center);
  endtask

  // Release 2.0's rule with READ_CLEAR at 0: a clear meets the count and keeps it, reads clear nothing,
  // and a change of the bit while the counter counts
  task automatic mode_ports(int counter, int center);
    bit known = 0;
    for (int p = 0; p < 4; p++) begin
      int index = 4 * counter + p;
      string name = counter_name(index);
      int meet;
      int clear_point;
      int point;
      int value;
      int first_point;
      int last_fetch;
      int values[$];
      race_search(counter, p, center, known, meet, clear_point);
      if (meet < 0)
        return;
      known = 1;
      center = meet;

      // Clear with the request where it meets the count, from 2 or more
      race_read_point(index, meet + RACE_AWAY, point, value);
      if (value < 2)
        race_read_point(index, meet + RACE_AWAY, point, value);
      expect_count("read_clear_mode", "a read away from the count at READ_CLEAR 0", index, value, race_counts(meet, clear_point, point));
      race_write_point(A_COUNTERS + 16'(index), 0, meet, clear_point);
      counter_read_now(index, point, value);
      expect_count("read_clear_mode", "a read right after a clear that meets the count at READ_CLEAR 0", index, value, 1);

      // Read twice more, which must not clear
      race_read_point(index, meet + RACE_AWAY, first_point, value);
      values.push_back(value);
      expect_count("read_clear_mode", "a read one cycle after a clear at READ_CLEAR 0", index, value,
                   race_counts(meet, clear_point, first_point));
      race_cycle++;
      race_read_point(index, meet + RACE_AWAY, point, value);
      values.push_back(value);
      expect_count("read_clear_mode", "a second read at READ_CLEAR 0 (reads must not clear)", index, value,
                   race_counts(meet, clear_point, point));

      // Set the bit while the counter counts, with ones in the reserved bits as release 2.0 software may write them:
      // the first read takes every count since the clear
      write_control(control_word | 32'hFFFF_F008);
      race_read_point(index, meet + RACE_AWAY, point, value);
      values.push_back(value);
      expect_count("read_clear_mode", "the first read after READ_CLEAR went to 1", index, value, race_counts(meet, clear_point, point));
      last_fetch = point;
      race_read_point(index, meet + RACE_AWAY, point, value);
      values.push_back(value);
      expect_count("read_clear_mode", "the second read at READ_CLEAR 1", index, value, race_counts(meet, last_fetch, point));
      last_fetch = point;

      // Clear the bit again: the counter holds the counts since its last read, and reads stop clearing
      write_control(control_word & ~32'hFFFF_F008);
      race_read_point(index, meet + RACE_AWAY, point, value);
      values.push_back(value);
      expect_count("read_clear_mode", "the first read after READ_CLEAR went back to 0", index, value, race_counts(meet, last_fetch, point));
      race_read_point(index, meet + RACE_AWAY, point, value);
      values.push_back(value);
      expect_count("read_clear_mode", "the second read after READ_CLEAR went back to 0", index, value, race_counts(meet, last_fetch, point));
      $display("  %s: a clear at offset %0d leaves 1; reads at 0, then 1, then 0 return%s", name, meet,
               $sformatf(" %0d %0d, %0d %0d, %0d %0d", values[0], values[1], values[2], values[3], values[4], values[5]));
      snapshot_raced[index] = 1;
    end
    grid_snapshot($sformatf("the %s counters", counter_name(4 * counter).substr(0, counter_name(4 * counter).len() - 4)), 1);
  endtask

  // Reset value and read-back of READ_CLEAR, and release 2.0's counter rule with the bit at 0
  task automatic test_read_clear_mode();
    logic [31:0] data;
    step("read_clear_mode", "READ_CLEAR resets to 0 and reads back, counters keep release 2.0's rule at 0");
    watchdog_us = $realtime / 1000.0 + 8000.0;

    step("reset value", "CONTROL reads 0 after the chip reset, READ_CLEAR included");
    chip_reset();
    model.enabled = 1;
    host_expect(A_CONTROL, 32'h0, "read_clear_mode: CONTROL after the chip reset");

    step("read back", "READ_CLEAR written alone, with every other field and with all 32 bits reads back, reserved bits as 0");
    for (int i = 0; i < 5; i++) begin
      logic [31:0] values[5] = '{32'h8, 32'hFF0, 32'hFF8, 32'hFFFF_FFFF, 32'h0};
      host_write(A_CONTROL, values[i]);
      host_read(A_CONTROL, data);
      if (data !== (values[i] & 32'hFFF))
        model.fail($sformatf("read_clear_mode: CONTROL reads 0x%08x after a write of 0x%08x, expected 0x%08x (READ_CLEAR %0d written, %0d read)",
                             data, values[i], values[i] & 32'hFFF, values[i][3], data[3]));
      else
        $display("  CONTROL write 0x%08x reads back 0x%08x", values[i], data);
    end

    step("reset clears the bit", "READ_CLEAR set to 1, then the chip reset");
    host_write(A_CONTROL, READ_CLEAR);
    chip_reset();
    host_expect(A_CONTROL, 32'h0, "read_clear_mode: CONTROL after a chip reset with READ_CLEAR at 1");

  endtask

  // Race a read against every counter's count with READ_CLEAR at 1, and the release 2.0 cases of R49 at both settings
  task automatic clear_race_ports(int counter, int center);
    int meets[4];
    int last_fetch[4];
    bit known = 0;
    int extra = counter % 4;
    for (int p = 0; p < 4; p++) begin
      race_search(counter, p, center, known, meets[p], last_fetch[p]);
      if (meets[p] < 0)
        return;
      known = 1;
      center = meets[p];
    end
    write_control(control_word | READ_CLEAR);
    for (int p = 0; p < 4; p++) begin
      int index = 4 * counter + p;
      string name = counter_name(index);
      int meet = meets[p];
      string reads = "";
      string expected_reads = "";
      int point;
      int value;
      int expected;

      // Take every count since the search's clear
      race_read_point(index, meet + RACE_AWAY, point, value);
      expect_count("read_clear_race", "the first read after READ_CLEAR went to 1", index, value, race_counts(meet, last_fetch[p], point));
      last_fetch[p] = point;

      // Read once a cycle with the request from 3 before to 3 after the count, then once away from it
      for (int offset = meet - 3; offset <= meet + 4; offset++) begin
        int at = offset > meet + 3 ? meet + RACE_AWAY : offset;
        race_read_point(index, at, point, value);
        expected = race_counts(meet, last_fetch[p], point);
        reads = {reads, $sformatf(" %0d", value)};
        expected_reads = {expected_reads, $sformatf(" %0d", expected)};
        if (offset > meet - 3)
          expect_count("read_clear_race", $sformatf("the read after one %0d cycles from the count", offset - 1 - meet), index, value, expected);
        else
          expect_count("read_clear_race", "a read 3 cycles before the count", index, value, expected);
        last_fetch[p] = point;
      end
      $display("  %s: reads at offsets %0d to %0d and %0d return%s, expected%s", name, meet - 3, meet + 3, meet + RACE_AWAY,
               reads, expected_reads);

      if (p == extra)
        race_cases_read_clear(index, meet, last_fetch[p]);
      snapshot_raced[index] = 1;
    end

    // Back to release 2.0's rule for its R49 cases on one port
    write_control(control_word & ~READ_CLEAR);
    race_cases_write_clear(4 * counter + extra, meets[extra], last_fetch[extra]);
    grid_snapshot($sformatf("the %s counters", counter_name(4 * counter).substr(0, counter_name(4 * counter).len() - 4)), 1);
  endtask

  // With READ_CLEAR at 1: writes ignored, reads cut short, other command bytes, a HOST_CELLS write, all during counts
  task automatic race_cases_read_clear(int index, int meet, inout int last_fetch);
    string name = counter_name(index);
    int point;
    int value;
    int cut_point;
    logic [31:0] data;
    logic [7:0] commands[3] = '{8'h0B, 8'h01, 8'hFF};

    // Counter writes meeting the count and beside it, which must clear nothing
    for (int i = 0; i < 2; i++) begin
      logic [31:0] write_data[2] = '{32'h0, 32'hFFFF_FFFF};
      int written;
      race_write_point(A_COUNTERS + 16'(index), write_data[i], meet + i, written);
      counter_read_now(index, point, value);
      expect_count("read_clear_race", $sformatf("a read after a counter write of 0x%08x at READ_CLEAR 1", write_data[i]), index, value,
                   race_counts(meet, last_fetch, point));
      last_fetch = point;
    end

    // HOST_CELLS written with the value that it holds, where a clear would meet the count
    begin
      int written;
      race_write_point(A_HOST_CELLS, 0, meet, written);
      race_read_point(index, meet + RACE_AWAY, point, value);
      expect_count("read_clear_race", "a read after a HOST_CELLS write at READ_CLEAR 1", index, value, race_counts(meet, last_fetch, point));
      last_fetch = point;
    end

    // A read cut after 23 bits makes no request
    race_cut_read(index, 23, meet, cut_point);
    race_read_point(index, meet + RACE_AWAY, point, value);
    expect_count("read_clear_race", "a read after one cut after 23 bits (no request)", index, value, race_counts(meet, last_fetch, point));
    last_fetch = point;

    // A read cut after its 24th bit fetches and clears; one meets the count, one is cut in the data phase
    race_cut_read(index, 24, meet, cut_point);
    race_read_point(index, meet + RACE_AWAY, point, value);
    expect_count("read_clear_race", "a read after one cut after 24 bits that met the count", index, value, race_counts(meet, cut_point, point));
    last_fetch = point;
    race_cut_read(index, 45, meet + 1, cut_point);
    race_read_point(index, meet + RACE_AWAY, point, value);
    expect_count("read_clear_race", "a read after one cut in its data phase", index, value, race_counts(meet, cut_point, point));
    last_fetch = point;

    // Other command bytes with the counter's address fetch nothing and leave spi_miso at 0
    foreach (commands[i]) begin
      race_command(commands[i], index, meet, data);
      if (data !== 32'h0)
        model.fail($sformatf("read_clear_race: command 0x%02x to %s returned 0x%08x on spi_miso, expected 0", commands[i], name, data));
      race_read_point(index, meet + RACE_AWAY, point, value);
      expect_count("read_clear_race", $sformatf("a read after command byte 0x%02x at READ_CLEAR 1", commands[i]), index, value,
                   race_counts(meet, last_fetch, point));
      last_fetch = point;
    end
    $display("  %s: writes, a HOST_CELLS write, reads cut after 23, 24 and 45 bits and command bytes 0x0B, 0x01, 0xFF at READ_CLEAR 1 checked",
             name);
  endtask

  // With READ_CLEAR at 0: clears with data 1 and 0xFFFFFFFF, a write cut short, another command byte, a HOST_CELLS write
  task automatic race_cases_write_clear(int index, int meet, int last_fetch);
    string name = counter_name(index);
    int cleared;
    int point;
    int value;
    logic [31:0] data;

    // Data 1 meeting the count leaves the kept count, 0xFFFFFFFF after it leaves 0
    race_write_point(A_COUNTERS + 16'(index), 32'h1, meet, cleared);
    counter_read_now(index, point, value);
    expect_count("read_clear_race", "a read right after a clear with data 1 that met the count at READ_CLEAR 0", index, value,
                 race_counts(meet, cleared, point));
    race_write_point(A_COUNTERS + 16'(index), 32'hFFFF_FFFF, meet + 3, cleared);
    counter_read_now(index, point, value);
    expect_count("read_clear_race", "a read right after a clear with data 0xFFFFFFFF 3 cycles after the count at READ_CLEAR 0", index,
                 value, race_counts(meet, cleared, point));

    // A write cut before its last data bit, another command byte and a HOST_CELLS write clear nothing
    spi.stop_after = 55;
    race_write_point(A_COUNTERS + 16'(index), 32'h0, meet, point);
    spi.stop_after = 0;
    race_read_point(index, meet + RACE_AWAY, point, value);
    expect_count("read_clear_race", "a read after a counter write cut after 55 bits at READ_CLEAR 0", index, value,
                 race_counts(meet, cleared, point));
    race_command(8'h0B, index, meet, data);
    race_read_point(index, meet + RACE_AWAY, point, value);
    expect_count("read_clear_race", "a read after command byte 0x0B at READ_CLEAR 0", index, value, race_counts(meet, cleared, point));
    race_write_point(A_HOST_CELLS, 0, meet, point);
    race_read_point(index, meet + RACE_AWAY, point, value);
    expect_count("read_clear_race", "a read after a HOST_CELLS write at READ_CLEAR 0", index, value, race_counts(meet, cleared, point));
    $display("  %s: clears with data 1 and 0xFFFFFFFF, a write cut after 55 bits, command byte 0x0B and a HOST_CELLS write at READ_CLEAR 0 checked",
             name);
  endtask

  // Read every register address and a word of each memory window at READ_CLEAR 1; no counter may change
  task automatic other_reads_clear_nothing();
    logic [31:0] data;
    logic [15:0] memory_words[4] = '{16'h1020, 16'h1430, 16'h2025, 16'h8033};
    int cleared_before = 0;
    step("other reads", "with READ_CLEAR at 1, reads of the 44 other register addresses and of memory words clear no counter");
    race_cycle = race_now() + 1;
    grid_snapshot("the start of the other reads", 1);
    for (int index = 0; index < 20; index++)
      if (snapshot_value[index] == 0)
        cleared_before++;
    if (cleared_before > 0)
      $display("  %0d counters read 0 before the other reads, so a clear of them cannot show", cleared_before);
    write_control(control_word | READ_CLEAR);
    for (int address = 0; address < 64; address++)
      if (address < 16'h20 || address >= 16'h34)
        host_read(16'(address), data);
    foreach (memory_words[i])
      host_read(memory_words[i], data);
    write_control(control_word & ~READ_CLEAR);
    grid_snapshot("the other reads", 1);
  endtask

  // A read meets the chip reset and BIST
  task automatic read_meets_resets();
    logic [31:0] data;
    step("chip reset in mid-read", "rst_n falls from 1 cycle before to 8 after the last address bit of a counter read at READ_CLEAR 1");
    for (int k = -1; k <= 8; k++) begin
      race_stimulus = 0;
      chip_reset();
      write_control(SWITCH_ON | READ_CLEAR);
      for (int i = 0; i < 2; i++)
        send(make_job(0, station(1), -1, 64));
      wait_delivered(40000.0);
      fork
        host_read(A_COUNTERS, data);
        begin
          if (k < 0) begin
            repeat (23) @(posedge spi_sck);
            #(spi.half_period);
          end else begin
            repeat (24) @(posedge spi_sck);
            repeat (k) @(posedge clk);
            #(1.0);
          end
          rst_n = 1'b0;
          model.on_reset($realtime);
          #(100.0);
          rst_n = 1'b1;
        end
      join
      #(200.0);
      if (data !== 32'h0)
        model.fail($sformatf("read_clear_race: a read of RX_FRAMES[0] met rst_n %0d cycles after its last address bit and returned 0x%08x, expected 0",
                             k, data));
      host_expect(A_CONTROL, 32'h0, $sformatf("read_clear_race: CONTROL after rst_n %0d cycles into a counter read", k));
      host_expect(A_COUNTERS, 32'h0, $sformatf("read_clear_race: RX_FRAMES[0] after rst_n %0d cycles into its read", k));
      host_expect(A_COUNTERS + 16'd5, 32'h0, $sformatf("read_clear_race: TX_FRAMES[1] after rst_n %0d cycles into a read", k));
    end
    $display("  reads met rst_n from 1 cycle before to 8 after the last address bit: CONTROL and the counters read 0 after each");

    step("BIST in mid-read", "bist_en rises 2 cycles after the last address bit of a counter read at READ_CLEAR 1");
    chip_reset();
    write_control(SWITCH_ON | READ_CLEAR);
    for (int i = 0; i < 2; i++)
      send(make_job(0, station(1), -1, 64));
    wait_delivered(40000.0);
    fork
      host_read(A_COUNTERS, data);
      begin
        repeat (24) @(posedge spi_sck);
        repeat (2) @(posedge clk);
        #(1.0);
        bist_en = 1'b1;
        model.on_reset($realtime);
      end
    join
    wait (bist_done === 1'b1);
    bist_en = 1'b0;
    #(200.0);
    if (data !== 32'h0)
      model.fail($sformatf("read_clear_race: a read of RX_FRAMES[0] met bist_en and returned 0x%08x, expected 0", data));
    host_expect(A_CONTROL, 32'h0, "read_clear_race: CONTROL after BIST in mid-read");
    host_expect(A_COUNTERS, 32'h0, "read_clear_race: RX_FRAMES[0] after BIST in mid-read");
    $display("  a read met BIST: CONTROL and RX_FRAMES[0] read 0 after it");
    chip_reset();
  endtask

  // Both runs on the race grid: release 2.0's rule at READ_CLEAR 0, or reads that race the counts at 1
  task automatic test_read_clear_grid(bit race);
    if (race) begin
      step("read_clear_race", "reads with READ_CLEAR at 1 race the count of each of the 20 counters, from 3 cycles before to 3 after");
      watchdog_us = $realtime / 1000.0 + 12000.0;
    end else begin
      test_read_clear_mode();
      step("release 2.0 rule", "with READ_CLEAR at 0 a clear that meets a count leaves 1 and reads clear nothing, for all 20 counters");
    end
    race_start(4'b0000);
    race_steps(race);
    if (race) begin
      other_reads_clear_nothing();
      read_meets_resets();
    end
  endtask

  // Sustained traffic with READ_CLEAR at 1: every counter's reads add up to the bench's own count of its events
  localparam int SUM_CYCLE = 40000;
  localparam int SUM_RED = 10000;
  localparam int SUM_CT_SEND = 6000;
  localparam int SUM_QUIET_FROM = 4000;
  localparam int SUM_QUIET_TO = 8000;
  int sum_events[20];
  int sums[20];
  int reads[20];
  int sum_cycles = 0;
  bit sum_counting = 0;
  bit sum_traffic = 0;

  always @(posedge sync_cycle)
    if (sum_counting && rst_n === 1'b1)
      sum_cycles++;

  // Frames seen whole on each transmit port since the start of the sums. The model keeps every decoded
  // transmission, and only the front fragment of a cut frame is not a whole frame.
  int frames_base[4];

  function automatic int frames_seen(int port);
    int count = 0;
    for (int i = frames_base[port]; i < model.all_tx[port].size(); i++)
      if (!model.all_tx[port][i].first_of_cut)
        count++;
    return count;
  endfunction

  // Start time for a frame that is on the wire neither during nor close to the cut-through windows. A frame in
  // progress when a window opens is not the window's frame, and the windows are kept clear of such frames too.
  function automatic realtime sum_start(realtime wanted, realtime duration);
    realtime position;
    if (model.cycle_start < 0)
      return wanted;
    position = wanted - model.cycle_start;
    position = position - SUM_CYCLE * $floor(position / SUM_CYCLE);
    if (position < SUM_QUIET_FROM && position + duration <= SUM_QUIET_FROM)
      return wanted;
    if (position >= SUM_QUIET_TO && position + duration <= SUM_CYCLE + SUM_QUIET_FROM)
      return wanted;
    if (position >= SUM_QUIET_TO)
      return wanted + (SUM_CYCLE + SUM_QUIET_TO - position);
    return wanted + (SUM_QUIET_TO - position);
  endfunction

  // Frames into every port: good frames of 64 to 300 bytes, bad frames, frames of 370 to 400 bytes that are too long for
  // any green phase, and pauses
  task automatic sum_ports();
    realtime resume[4] = '{0.0, 0.0, 0.0, 0.0};
    while (sum_traffic) begin
      for (int port = 0; port < 4; port++) begin
        int choice;
        int destination;
        rx_job job;
        bit idle;
        case (port)
          0: idle = phy0.idle();
          1: idle = phy1.idle();
          2: idle = phy2.idle();
          default: idle = phy3.idle();
        endcase
        if (!idle || $realtime < resume[port])
          continue;
        choice = random_range(0, 99);
        destination = (port + random_range(1, 3)) % 4;
        if (choice < 50) begin
          job = random_job(port, destination, 64, 300);
          sum_events[RX_FRAMES * 4 + port]++;
        end else if (choice < 62) begin
          job = random_job(port, destination, 64, 200);
          if (random_range(0, 1) == 0)
            job.corrupt_byte = random_range(14, 50);
          else
            job.rx_error_byte = random_range(14, 50);
          sum_events[RX_ERRORS * 4 + port]++;
        end else if (choice < 80) begin
          job = random_job(port, destination, 370, 400);
          sum_events[RX_FRAMES * 4 + port]++;
          sum_events[DROPS * 4 + destination]++;
        end else begin
          resume[port] = $realtime + random_range(2000, 8000);
          continue;
        end
        job.not_before = sum_start($realtime + 1000.0 + random_range(0, 2000), (job.data.size() + 8) * 80.0 + 100.0);
        send(job);
      end
      #(200.0);
    end
  endtask

  // Host reads of random counters at random times, with counter writes and other reads that must change nothing
  task automatic sum_host(realtime finish_at);
    logic [15:0] others[8] = '{A_ID, A_CONTROL, A_STATUS, A_IRQ_STATUS, A_TIME_LO, A_TIME_HI, 16'h001F, A_RX_STAMP};
    logic [31:0] write_data[4] = '{32'h0, 32'h1, 32'hFFFF_FFFF, 32'h0000_5A5A};
    while ($realtime < finish_at) begin
      int choice = random_range(0, 99);
      int index = random_range(0, 19);
      logic [31:0] data;
      #(real'(random_range(100, 4000)));
      if (choice < 70) begin
        host_read(A_COUNTERS + 16'(index), data);
        if ($isunknown(data) || data > 32'hFFFF)
          model.fail($sformatf("read_clear_sum: %s reads 0x%08x", counter_name(index), data));
        else
          sums[index] += int'(data);
        reads[index]++;
      end else if (choice < 85) begin
        host_write(A_COUNTERS + 16'(index), write_data[random_range(0, 3)]);
      end else begin
        host_read(others[random_range(0, 7)], data);
      end
    end
  endtask

  task automatic test_read_clear_sum();
    byte_queue_t local_frame;
    logic [31:0] data;
    realtime finish_at;
    step("read_clear_sum", "four ports under traffic, READ_CLEAR at 1, random reads of the 20 counters add up to the events");
    watchdog_us = $realtime / 1000.0 + 3000.0;
    host_bring_up(SUM_CYCLE, SUM_RED, 1);

    // Plan a local frame from the host cell of bank 0, then a cut-through window that no frame reaches, on every port
    local_frame = make_frame(station(2), station(0), -1, ETHERTYPE_TEST, serial++, 64);
    write_cells(0, 63, local_frame[0:59]);
    for (int p = 0; p < 4; p++) begin
      host_entry(p, 0, 1000, 0, 64, 4, 0, 63, 0);
      host_entry(p, 1, SUM_CT_SEND, 16'h8100 + p, 64, (p + 1) % 4, 0, 0, 1);
      model.plan_local(p, 1000, local_frame);
    end

    // Enable the switch and the schedule with READ_CLEAR in the same write, so that every count is made under it
    foreach (sums[i]) begin
      sums[i] = 0;
      reads[i] = 0;
      sum_events[i] = 0;
    end
    for (int p = 0; p < 4; p++)
      frames_base[p] = model.all_tx[p].size();
    sum_cycles = 0;
    sum_counting = 1;
    write_control(SWITCH_ON | READ_CLEAR);
    host_read(A_CONTROL, data);
    if (data !== (SWITCH_ON | READ_CLEAR))
      model.fail($sformatf("read_clear_sum: CONTROL reads 0x%08x after a write of 0x%08x (READ_CLEAR %0d)", data, SWITCH_ON | READ_CLEAR,
                           data[3]));
    learn_stations();
    for (int p = 0; p < 4; p++)
      sum_events[RX_FRAMES * 4 + p]++;

    // Run the traffic and the host for sixteen cycles
    step("traffic", "good, bad and overlong frames on every port, local frames and missed windows, random host reads");
    wait_cycle_start();
    sum_traffic = 1;
    fork
      sum_ports();
    join_none
    finish_at = $realtime + 16 * SUM_CYCLE;
    sum_host(finish_at);
    sum_traffic = 0;
    wait_delivered(200000.0);

    // Stop the schedule in a green phase, after this cycle's windows have closed
    wait_cycle_start();
    #(real'(SUM_RED + 5000));
    write_control(control_word & ~32'h4);
    sum_counting = 0;
    model.clear_local();
    for (int p = 0; p < 4; p++)
      sum_events[SCHED_MISS * 4 + p] = sum_cycles;
    wait_cycle_start();
    wait_delivered(100000.0);
    #(5000.0);
    model.finish_step("read_clear_sum");
    for (int p = 0; p < 4; p++)
      sum_events[TX_FRAMES * 4 + p] = frames_seen(p);

    // Read every counter once more, then once again, when the second read must find nothing
    step("final reads", "every counter read twice more: the sums must equal the events, and the last reads 0");
    for (int index = 0; index < 20; index++) begin
      host_read(A_COUNTERS + 16'(index), data);
      sums[index] += int'(data);
      reads[index]++;
    end
    for (int index = 0; index < 20; index++) begin
      host_read(A_COUNTERS + 16'(index), data);
      if (data !== 32'h0)
        model.fail($sformatf("read_clear_sum: %s reads %0d right after its final read, expected 0", counter_name(index), data));
    end
    for (int index = 0; index < 20; index++) begin
      $display("  %-13s %3d reads sum to %5d, events %5d", counter_name(index), reads[index], sums[index], sum_events[index]);
      if (sums[index] != sum_events[index])
        model.fail($sformatf("read_clear_sum: %s, %0d reads sum to %0d, the bench counted %0d events", counter_name(index),
                             reads[index], sums[index], sum_events[index]));
      if (sum_events[index] == 0)
        model.fail($sformatf("read_clear_sum: %s had no events, so its sum shows nothing", counter_name(index)));
    end
  endtask

  // One counter of each side taken to 0xFFFF by real misses, read there, and cleared under each rule
  localparam int TOP_ENTRIES = 128;
  localparam int TOP_CYCLE = 13500;
  localparam int TOP_LIST_END = 12700;
  int top_cycles = 0;
  bit top_counting = 0;

  always @(posedge sync_cycle)
    if (top_counting && rst_n === 1'b1)
      top_cycles++;

  // Wait for the slack after the lists of the cycle, so that a CONTROL write there leaves every list whole
  task automatic top_slack();
    wait_cycle_start();
    #(real'(TOP_LIST_END) - 30.0 - spi.setup - spi.half_period - 55 * 2.0 * spi.half_period);
  endtask

  task automatic top_schedule(bit on);
    top_slack();
    write_control(on ? (control_word | 32'h4) : (control_word & ~32'h4));
  endtask

  task automatic test_counter_top();
    logic [31:0] data;
    int ports[2] = '{0, 2};
    int expected;
    step("counter_top", "SCHED_MISS of ports 0 and 2 counts 128 missed windows a cycle up to 0xFFFF, then is read and cleared");
    watchdog_us = $realtime / 1000.0 + 14000.0;
    host_bring_up(TOP_CYCLE, TOP_CYCLE - 500, 0);
    model.enabled = 0;

    // Fill the lists of ports 0 and 2 with cut-through entries whose windows of no width have passed at the cycle start,
    // so that the engine skips them as fast as it can read them
    host_write(A_CT_WINDOW, 0);
    for (int k = 0; k < TOP_ENTRIES; k++)
      foreach (ports[i])
        host_entry(ports[i], k, k, 16'h8200 + k, 64, ports[i] + 1, 0, 0, k == TOP_ENTRIES - 1);
    $display("[%0t] %0d entries written on ports 0 and 2", $realtime, TOP_ENTRIES);

    // Run the timer, then the schedule from a cycle start, and check the misses of two whole cycles
    write_control(32'h0000_0002);
    top_counting = 0;
    top_schedule(1);
    top_counting = 1;
    top_cycles = 0;
    top_schedule(0);
    top_counting = 0;
    foreach (ports[i]) begin
      host_read(A_COUNTERS + 16'(4 * SCHED_MISS + ports[i]), data);
      expected = TOP_ENTRIES * top_cycles;
      if (data !== expected)
        model.fail($sformatf("counter_top: SCHED_MISS[%0d] reads %0d after %0d cycles of %0d entries, expected %0d", ports[i], data,
                             top_cycles, TOP_ENTRIES, expected));
    end
    $display("[%0t] SCHED_MISS counts %0d a cycle on ports 0 and 2", $realtime, TOP_ENTRIES);

    // Run on until well past 0xFFFF
    step("to the top", $sformatf("%0d cycles of %0d misses", 65535 / TOP_ENTRIES + 3, TOP_ENTRIES));
    top_schedule(1);
    top_counting = 1;
    while (TOP_ENTRIES * top_cycles < 65535 + 2 * TOP_ENTRIES) begin
      wait_cycle_start();
      if (top_cycles % 64 == 0)
        $display("[%0t] %0d cycles, %0d misses a port", $realtime, top_cycles, TOP_ENTRIES * top_cycles);
    end
    top_schedule(0);
    top_counting = 0;

    // Read at the top with READ_CLEAR at 0, twice, then clear port 2 by a write
    step("read at the top", "both counters read 0xFFFF twice at READ_CLEAR 0, then a write clears SCHED_MISS[2]");
    for (int pass = 0; pass < 2; pass++)
      foreach (ports[i])
        host_expect(A_COUNTERS + 16'(4 * SCHED_MISS + ports[i]), 32'hFFFF,
                   $sformatf("counter_top: SCHED_MISS[%0d] at the top, read %0d at READ_CLEAR 0", ports[i], pass + 1));
    host_write(A_COUNTERS + 16'(4 * SCHED_MISS + 2), 32'h0);
    host_expect(A_COUNTERS + 16'(4 * SCHED_MISS + 2), 32'h0, "counter_top: SCHED_MISS[2] after a write at the top, READ_CLEAR 0");

    // Clear port 0 by a read with READ_CLEAR at 1
    step("read-clear at the top", "with READ_CLEAR at 1 a read of SCHED_MISS[0] returns 0xFFFF and leaves 0");
    write_control(control_word | READ_CLEAR);
    host_expect(A_COUNTERS + 16'(4 * SCHED_MISS), 32'hFFFF, "counter_top: SCHED_MISS[0] read at the top, READ_CLEAR 1");
    host_expect(A_COUNTERS + 16'(4 * SCHED_MISS), 32'h0, "counter_top: SCHED_MISS[0] read after a read at the top, READ_CLEAR 1");

    // Both count again from 0 after one more cycle
    top_schedule(1);
    top_counting = 1;
    top_cycles = 0;
    top_schedule(0);
    top_counting = 0;
    foreach (ports[i])
      host_expect(A_COUNTERS + 16'(4 * SCHED_MISS + ports[i]), TOP_ENTRIES * top_cycles,
                 $sformatf("counter_top: SCHED_MISS[%0d] counting again after its clear at the top", ports[i]));
    $display("[%0t] both counters count again from 0 after the clears at the top", $realtime);
  endtask

  // Transmissions seen at the transmit pins, decoded by the bench itself
  class line_frame;
    int port;
    realtime start;               // reference rise that samples the first dibit
    int dibits;
    int delimiter_at;             // first dibit of the delimiter
    int delimiter_end;            // dibits from the tx_en rise to the end of the delimiter
    byte unsigned delimiter;
    byte_queue_t bytes;           // after the delimiter
    logic [1:0] raw[$];           // every dibit from the tx_en rise
  endclass

  bit line_watching = 0;
  bit line_active[4];
  realtime line_begin[4];
  logic [1:0] line_dibits[4][$];
  line_frame line_seen[4][$];

  function automatic byte unsigned line_byte(int port, int index);
    return {line_dibits[port][index + 3], line_dibits[port][index + 2], line_dibits[port][index + 1], line_dibits[port][index]};
  endfunction

  // Split a transmission at the first dibit that is not 01: a closing 11 ends an express delimiter there,
  // any other dibit lies in a preemption delimiter that starts on a byte of the transmission
  function automatic void line_close(int port);
    line_frame frame = new();
    int first = 0;
    frame.port = port;
    frame.start = line_begin[port];
    frame.dibits = line_dibits[port].size();
    while (first < frame.dibits && line_dibits[port][first] === 2'b01)
      first++;
    if (first < frame.dibits && first >= 3 && line_dibits[port][first] === 2'b11)
      frame.delimiter_at = first - 3;
    else
      frame.delimiter_at = (first / 4) * 4;
    frame.delimiter_end = frame.delimiter_at + 4;
    frame.delimiter = frame.delimiter_end <= frame.dibits ? line_byte(port, frame.delimiter_at) : 8'h00;
    for (int i = frame.delimiter_end; i + 4 <= frame.dibits; i += 4)
      frame.bytes.push_back(line_byte(port, i));
    frame.raw = line_dibits[port];
    line_seen[port].push_back(frame);
  endfunction

  function automatic void line_step(int port, logic enable, logic [1:0] dibit);
    if (!line_watching || rst_n !== 1'b1) begin
      line_active[port] = 0;
      return;
    end
    if (enable === 1'b1) begin
      if (!line_active[port]) begin
        line_active[port] = 1;
        line_begin[port] = $realtime;
        line_dibits[port].delete();
      end
      line_dibits[port].push_back(dibit);
    end else if (line_active[port]) begin
      line_active[port] = 0;
      line_close(port);
    end
  endfunction

  always @(posedge p0_ref_clk) line_step(0, p0_tx_en, p0_txd);
  always @(posedge p1_ref_clk) line_step(1, p1_tx_en, p1_txd);
  always @(posedge p2_ref_clk) line_step(2, p2_tx_en, p2_txd);
  always @(posedge p3_ref_clk) line_step(3, p3_tx_en, p3_txd);

  function automatic void line_watch();
    line_watching = 1;
    for (int p = 0; p < 4; p++)
      line_seen[p].delete();
  endfunction

  // Find the transmission of a port that carries exactly these bytes after an express delimiter
  function automatic line_frame line_find(int port, byte_queue_t bytes);
    for (int i = 0; i < line_seen[port].size(); i++)
      if (line_seen[port][i].delimiter == SFD && line_seen[port][i].bytes == bytes)
        return line_seen[port][i];
    return null;
  endfunction

  function automatic int line_count(int port, realtime from, realtime to);
    int count = 0;
    for (int i = 0; i < line_seen[port].size(); i++)
      if (line_seen[port][i].start >= from && line_seen[port][i].start < to)
        count++;
    return count;
  endfunction

  // Cycle starts seen on sync_cycle
  bit starts_watching = 0;
  realtime starts_seen[$];

  always @(posedge sync_cycle)
    if (starts_watching && rst_n === 1'b1)
      starts_seen.push_back($realtime);

  // Times at which the core takes a read or a write that starts now
  function automatic realtime read_fetch_time();
    return request_after(24) + 50.0;
  endfunction

  function automatic realtime write_effect_time();
    return request_after(56) + 50.0;
  endfunction

  // Cut-through frame from port 0 with a preamble of a given number of 01 dibits; a length of 2 modulo 4 starts
  // with a nibble of 00 under crs_dv, as a PHY gives it before it has found the preamble
  function automatic rx_job preamble_job(int preamble, int frame_id, realtime not_before);
    rx_job job = make_ct_job(0, 1, frame_id, 64, not_before);
    byte_queue_t wire_bytes;
    if (preamble % 4 == 2)
      wire_bytes.push_back(8'h50);
    repeat (preamble / 4) wire_bytes.push_back(PREAMBLE);
    wire_bytes.push_back(SFD);
    foreach (job.data[i]) wire_bytes.push_back(job.data[i]);
    job.wire_bytes = wire_bytes;
    return job;
  endfunction

  // Judge one forwarded frame: an even count of dibits from tx_en's rise to the end of the delimiter, the
  // delimiter dibit 11 at the fixed latency, and the bytes unchanged
  localparam real CT_EDGE_NS = 140.0;
  task automatic check_through(rx_job job, int preamble, string what);
    line_frame frame = line_find(1, job.data);
    realtime launched;
    realtime sampled;
    int sfd_index = 0;
    while (job.wire_bytes[sfd_index] != SFD)
      sfd_index++;
    if (frame == null) begin
      model.fail($sformatf("ct_preamble: %s, preamble of %0d dibits, was not forwarded on port 1 with its bytes", what, preamble));
      return;
    end

    // The PHY launches the closing 11 three dibits after the delimiter begins; port 1's PHY samples it a period after the chip drives it
    launched = job.start_time - phy0.board_delay + 20.0 * (4 * sfd_index + 3);
    sampled = frame.start + 20.0 * (frame.delimiter_end - 1);
    $display("  %s: preamble of %0d dibits in, %0d dibits from tx_en to the end of the delimiter out, latency %.1f ns",
             what, preamble, frame.delimiter_end, sampled - 20.0 - launched);
    if (frame.delimiter_end % 2 != 0)
      model.fail($sformatf("ct_preamble: %s, preamble of %0d dibits in, port 1 sends %0d dibits from tx_en to the end of the delimiter, an odd count",
                           what, preamble, frame.delimiter_end));
    if (sampled - 20.0 - launched < CT_EDGE_NS - 1.0 || sampled - 20.0 - launched > CT_EDGE_NS + 1.0)
      model.fail($sformatf("ct_preamble: %s, the delimiter leaves %.1f ns after it arrived, reference edge to edge, expected %.0f",
                           what, sampled - 20.0 - launched, CT_EDGE_NS));
  endtask

  // Cut-through frames with preambles of several lengths, and frames that arrive while the port ends a local frame
  // The green phase of 10,000 ns holds the stored frame of the third window.
  task automatic test_ct_preamble();
    int preambles[4] = '{28, 4, 12, 26};
    int late_offsets[4] = '{0, 20, 40, 60};
    byte_queue_t local_frame;
    logic [31:0] misses_before;
    logic [31:0] misses;
    step("ct_preamble", "cut-through frames leave with an even count of dibits up to the end of the delimiter, at the fixed latency");
    watchdog_us = $realtime / 1000.0 + 800.0;
    host_bring_up(30000, 20000, 1);
    model.enabled = 0;
    local_frame = make_frame(station(2), station(1), -1, ETHERTYPE_TEST, serial++, 64);
    write_cells(0, 63, local_frame[0:59]);
    host_entry(1, 0, 2000, 16'h8300, 64, 0, 0, 0, 0);
    host_entry(1, 1, 9000, 0, 64, 4, 0, 63, 0);
    host_entry(1, 2, 16000, 16'h8301, 64, 0, 0, 0, 1);
    host_read(A_COUNTERS + 16'(4 * SCHED_MISS + 1), misses_before);
    write_control(SWITCH_ON);
    line_watch();
    wait_cycle_start();
    for (int cycle = 0; cycle < 4; cycle++) begin
      realtime start;
      rx_job early;
      rx_job late;
      int missed;

      // Set the cycle's variables at each pass, since a simulator may run a declaration's initializer once
      start = $realtime;
      early = preamble_job(preambles[cycle], 16'h8300, start + 1700.0);
      late = preamble_job(28, 16'h8301, start + 9000.0 + 6720.0 - 300.0 + late_offsets[cycle]);
      step($sformatf("cycle %0d", cycle),
           $sformatf("a frame with %0d preamble dibits in the first window, one that meets the end of the local frame in the third",
                     preambles[cycle]));
      send(early);
      send(late);
      wait_until(start + 21000.0);
      host_read(A_COUNTERS + 16'(4 * SCHED_MISS + 1), misses);
      missed = $isunknown(misses) || $isunknown(misses_before) ? -1 : int'(misses) - int'(misses_before);
      misses_before = misses;
      wait_cycle_start();
      check_through(early, preambles[cycle], "frame in the window");
      check_stored(late, start, missed, $sformatf("frame arriving %.0f ns before the local frame's gap ends", 300.0 - late_offsets[cycle]));
    end
    for (int i = 0; i < line_seen[1].size(); i++)
      if (line_seen[1][i].delimiter_end % 2 != 0)
        model.fail($sformatf("ct_preamble: port 1 transmission at %0t has %0d dibits up to the end of its delimiter", line_seen[1][i].start,
                             line_seen[1][i].delimiter_end));
  endtask

  // A frame whose preamble began before its window opened, in the first window after the reset
  task automatic test_ct_window_open();
    logic [31:0] misses_before[2];
    logic [31:0] data;
    int egress[2] = '{0, 2};
    int source[2] = '{1, 3};
    realtime early[2] = '{1000.0, 545.0};
    rx_job jobs[2];
    realtime start;
    step("ct_window_open", "a frame already running when the window opens is stored, and the window counts a miss");
    watchdog_us = $realtime / 1000.0 + 400.0;
    host_bring_up(60000, 40000, 0);
    model.enabled = 0;
    host_write(A_CT_WINDOW, 5000);
    foreach (egress[k])
      host_entry(egress[k], 0, 30000, 16'h8400 + egress[k], 64, source[k], 0, 0, 1);

    // Learn the stations with the timer stopped, then start the timer and the schedule
    host_write(A_CONTROL, 32'h0000_00F1);
    line_watch();
    learn_stations();
    #(10000.0);
    foreach (egress[k])
      host_read(A_COUNTERS + 16'(4 * SCHED_MISS + egress[k]), misses_before[k]);
    line_watch();
    write_control(SWITCH_ON);
    wait_cycle_start();
    start = $realtime;
    step("first cycle", "port 1's frame starts 1000 ns and port 3's 545 ns before the windows of ports 0 and 2 open at 25 us");
    foreach (egress[k]) begin
      jobs[k] = make_ct_job(source[k], egress[k], 16'h8400 + egress[k], 64, start + 25000.0 - early[k]);
      send(jobs[k]);
    end

    // Count the misses in the green phase, before the next windows open
    wait_until(start + 41000.0);
    foreach (egress[k]) begin
      host_read(A_COUNTERS + 16'(4 * SCHED_MISS + egress[k]), data);
      if (data !== misses_before[k] + 1)
        model.fail($sformatf("ct_window_open: SCHED_MISS[%0d] reads %0d after the window, %0d before it, expected one more", egress[k], data,
                             misses_before[k]));
    end
    wait_until(start + 59000.0);
    foreach (egress[k]) begin
      line_frame frame = line_find(egress[k], jobs[k].data);
      int red_count = line_count(egress[k], start, start + 40000.0);
      int all_count = line_count(egress[k], start, start + 59000.0);
      $display("  port %0d: %0d transmissions in the red phase, %0d in the cycle", egress[k], red_count, all_count);
      if (red_count != 0)
        model.fail($sformatf("ct_window_open: port %0d transmitted %0d times in the red phase, with a frame that started %.0f ns before its window",
                             egress[k], red_count, early[k]));
      if (frame == null)
        model.fail($sformatf("ct_window_open: port %0d did not forward the frame of port %0d that started %.0f ns before the window",
                             egress[k], source[k], early[k]));
      else if (frame.start < start + 40000.0 - 100.0)
        model.fail($sformatf("ct_window_open: port %0d forwarded the frame at %0t, before the green phase", egress[k], frame.start));
      else if (all_count != 1)
        model.fail($sformatf("ct_window_open: port %0d transmitted %0d times in the cycle, expected the stored frame alone", egress[k], all_count));
    end
  endtask

  // Pin times of the last tx_en rise of each port and of the last end of a red phase
  realtime tx_rise[4] = '{-1.0, -1.0, -1.0, -1.0};
  realtime tx_rises[4][$];
  realtime red_fall = -1.0;

  function automatic void note_rise(int port);
    tx_rise[port] = $realtime;
    tx_rises[port].push_back($realtime);
  endfunction

  always @(posedge p0_tx_en) note_rise(0);
  always @(posedge p1_tx_en) note_rise(1);
  always @(posedge p2_tx_en) note_rise(2);
  always @(posedge p3_tx_en) note_rise(3);

  always @(negedge sync_red)
    red_fall = $realtime;

  function automatic realtime board_delay_of(int port);
    case (port)
      0: return phy0.board_delay;
      1: return phy1.board_delay;
      2: return phy2.board_delay;
      default: return phy3.board_delay;
    endcase
  endfunction

  // Latency of the delimiter's closing 11 on any pair of ports, reference edge to edge, taken as in check_through
  function automatic realtime through_latency(rx_job job, line_frame frame);
    int sfd_index = 0;
    realtime launched;
    realtime sampled;
    while (job.wire_bytes[sfd_index] != SFD)
      sfd_index++;
    launched = job.start_time - board_delay_of(job.port) + 20.0 * (4 * sfd_index + 3);
    sampled = frame.start + 20.0 * (frame.delimiter_end - 1);
    return sampled - 20.0 - launched;
  endfunction

  // Judge a cut-through frame by the rules of check_through, with a preamble nibble at least ahead of the delimiter
  function automatic void judge_through(string what, rx_job job, line_frame frame);
    realtime latency = through_latency(job, frame);
    if (frame.delimiter_end % 2 != 0)
      model.fail($sformatf("%s, port %0d sends %0d dibits from tx_en to the end of the delimiter, an odd count", what, frame.port,
                           frame.delimiter_end));
    if (frame.delimiter_end < 6)
      model.fail($sformatf("%s, port %0d sends %0d dibits from tx_en to the end of the delimiter, no preamble nibble ahead of it",
                           what, frame.port, frame.delimiter_end));
    if (latency < CT_EDGE_NS - 1.0 || latency > CT_EDGE_NS + 1.0)
      model.fail($sformatf("%s, the delimiter leaves port %0d %.1f ns after it arrived, reference edge to edge, expected %.0f", what,
                           frame.port, latency, CT_EDGE_NS));
  endfunction

  typedef line_frame line_list_t[$];

  // Transmissions of a port that start in a time range
  function automatic line_list_t line_range(int port, realtime from, realtime to);
    line_list_t found;
    for (int i = 0; i < line_seen[port].size(); i++)
      if (line_seen[port][i].start >= from && line_seen[port][i].start < to)
        found.push_back(line_seen[port][i]);
    return found;
  endfunction

  // Pin time of a transmission's tx_en rise, in the reference period before the rise that samples its first dibit
  function automatic realtime line_rise(line_frame frame);
    realtime rise = frame.start - 20.0;
    for (int i = 0; i < tx_rises[frame.port].size(); i++)
      if (tx_rises[frame.port][i] > frame.start - 20.0 && tx_rises[frame.port][i] <= frame.start)
        rise = tx_rises[frame.port][i];
    return rise;
  endfunction

  // Count the bytes of a transmission that agree with a frame from its first byte
  function automatic int line_agree(line_frame frame, byte_queue_t bytes);
    int count = 0;
    while (count < frame.bytes.size() && count < bytes.size() && frame.bytes[count] == bytes[count])
      count++;
    return count;
  endfunction

  function automatic string line_text(line_frame frame);
    if (frame.delimiter_end > frame.dibits)
      return $sformatf("%0d dibits from %0t, %0d of them 01, no delimiter", frame.dibits, frame.start, frame.delimiter_at);
    return $sformatf("%0d dibits from %0t, delimiter 0x%02x ending at dibit %0d, %0d bytes after it", frame.dibits, frame.start,
                     frame.delimiter, frame.delimiter_end, frame.bytes.size());
  endfunction

  // Fail on every transmission of the other ports in a time range
  function automatic void line_quiet(string what, int busy, realtime from, realtime to);
    for (int p = 0; p < 4; p++)
      if (p != busy) begin
        line_list_t sent = line_range(p, from, to);
        foreach (sent[i])
          model.fail($sformatf("%s, port %0d sent a transmission that nothing asked for (%s)", what, p, line_text(sent[i])));
      end
  endfunction

  // Judge a frame of ct_preamble that arrives too early to start at the end of the port's gap: stored and sent once
  // in the green phase with its bytes, and one miss of its window
  task automatic check_stored(rx_job job, realtime start, int missed, string what);
    line_list_t sent = line_range(1, start, $realtime);
    line_frame found[$];
    int red_count = 0;
    foreach (sent[i])
      if (sent[i].delimiter == SFD && sent[i].bytes == job.data) begin
        found.push_back(sent[i]);
        if (sent[i].start < red_fall)
          red_count++;
      end
    if (found.size() == 1 && red_count == 0)
      $display("  %s: preamble of 28 dibits in, stored and sent in the green phase with %0d dibits to the end of the delimiter, SCHED_MISS[1] +%0d, expected stored with one miss",
               what, found[0].delimiter_end, missed);
    else
      $display("  %s: preamble of 28 dibits in, %0d transmissions with its bytes, %0d of them in the red phase, SCHED_MISS[1] +%0d, expected stored with one miss",
               what, found.size(), red_count, missed);
    if (found.size() == 0)
      model.fail($sformatf("ct_preamble: %s, preamble of 28 dibits, was not forwarded on port 1 with its bytes in either phase", what));
    else if (found.size() > 1)
      model.fail($sformatf("ct_preamble: %s, preamble of 28 dibits, left port 1 %0d times", what, found.size()));
    else if (red_count != 0)
      model.fail($sformatf("ct_preamble: %s, preamble of 28 dibits, left port 1 in the red phase, where the port cannot start it", what));
    if (missed != 1)
      model.fail($sformatf("ct_preamble: %s, SCHED_MISS[1] rose by %0d in the cycle, expected 1 for the window of the stored frame", what,
                           missed));
  endtask

  // A cut-through frame that arrives while its port ends a local frame, from 300 ns after the gap's end to 900 ns before it.
  // The last point, 1,500 ns before it, starts the preamble before the window opens, so the frame is stored on every release.
  localparam int LATE_CYCLE = 30000;
  localparam int LATE_RED = 20000;
  localparam int LATE_LOCAL = 2000;
  localparam int LATE_WIRE = (64 + 8 + 12) * BYTE_NS;
  localparam int LATE_SEND = LATE_LOCAL + LATE_WIRE;
  localparam logic [15:0] LATE_FRAME_ID = 16'h8500;

  task automatic test_ct_late_start();
    int offsets[19] = '{-300, 0, 300, 500, 560, 580, 600, 620, 640, 660, 680, 700, 720, 740, 760, 780, 800, 900, 1500};
    int source = 0;
    int egress = 1;
    int ports[2] = '{0, 1};
    logic [31:0] ports_on = 32'h0000_0030;  // port_en of ports 0 and 1
    byte_queue_t local_frame;
    logic [31:0] misses_before;
    logic [31:0] misses;
    logic [31:0] drops_before[2];
    logic [31:0] data;
    int red_count = 0;
    int green_count = 0;
    step("ct_late_start", "a frame that arrives while port 1 ends a local frame leaves late with a preamble nibble, or is stored");
    watchdog_us = $realtime / 1000.0 + 1000.0;
    host_bring_up(LATE_CYCLE, LATE_RED, 1);
    model.enabled = 0;
    local_frame = make_frame(station(2), station(egress), -1, ETHERTYPE_TEST, serial++, 64);
    write_cells(0, 63, local_frame[0:59]);
    host_entry(egress, 0, LATE_LOCAL, 0, 64, 4, 0, 63, 0);
    host_entry(egress, 1, LATE_SEND, LATE_FRAME_ID, 64, source, 0, 0, 1);

    // Learn port 1's station with the timer stopped, so that a stored frame has its port
    host_write(A_CONTROL, 32'h0000_0001 | ports_on);
    line_watch();
    send(make_job(egress, 48'hFFFF_FFFF_FFFF, -1, 64));
    wait_delivered(30000.0);
    #(10000.0);
    foreach (ports[k])
      host_read(A_COUNTERS + 16'(4 * DROPS + ports[k]), drops_before[k]);
    write_control(32'h0000_0007 | ports_on);

    // Take the miss count in a cycle without a frame
    wait_cycle_start();
    wait_until($realtime + LATE_RED + 2000.0);
    host_read(A_COUNTERS + 16'(4 * SCHED_MISS + egress), misses_before);
    line_watch();
    wait_cycle_start();

    step("sweep", $sformatf("%0d cycles, the frame's first preamble dibit x ns before port 1's gap ends at %0d ns", $size(offsets),
                            LATE_SEND));
    $display("  x (ns)  left in   dibits to delimiter end  latency (ns)  misses");
    foreach (offsets[i]) begin
      realtime start = $realtime;
      realtime gap_end;
      realtime x;
      rx_job job;
      line_list_t sent;
      line_frame carried[$];
      int locals = 0;
      int missed;
      string what;

      // Place the frame from the local frame's tx_en rise, so that x holds at the pins
      while (tx_rise[egress] < start && $realtime < start + LATE_LOCAL + 1000.0)
        @(posedge clk);
      if (tx_rise[egress] < start) begin
        model.fail($sformatf("ct_late_start: port %0d sent no local frame by %0d ns into the cycle", egress, LATE_LOCAL + 1000));
        gap_end = start + LATE_SEND;
      end else
        gap_end = tx_rise[egress] + LATE_WIRE;
      job = make_ct_job(source, egress, LATE_FRAME_ID, 64, gap_end - offsets[i] - 10.0);
      send(job);
      wait_until(start + LATE_RED + 2000.0);
      host_read(A_COUNTERS + 16'(4 * SCHED_MISS + egress), misses);
      wait_cycle_start();

      // Sort the cycle's transmissions on port 1
      x = gap_end - job.start_time;
      what = $sformatf("ct_late_start: x = %.0f ns", x);
      missed = $isunknown(misses) || $isunknown(misses_before) ? -1 : int'(misses) - int'(misses_before);
      misses_before = misses;
      sent = line_range(egress, start, $realtime);
      foreach (sent[k])
        if (sent[k].delimiter != SFD)
          model.fail($sformatf("%s, port %0d sent a burst without a delimiter (%s)", what, egress, line_text(sent[k])));
        else if (sent[k].bytes == local_frame)
          locals++;
        else if (sent[k].bytes == job.data)
          carried.push_back(sent[k]);
        else
          model.fail($sformatf("%s, port %0d sent an unexpected frame (%s, the first %0d bytes as the frame from port %0d)", what,
                               egress, line_text(sent[k]), line_agree(sent[k], job.data), source));
      if (locals != 1)
        model.fail($sformatf("%s, port %0d sent its local frame %0d times in the cycle", what, egress, locals));
      line_quiet(what, egress, start, $realtime);

      // Judge the frame: cut through in the red phase, or stored and sent in the green phase with one miss
      if (red_fall < start) begin
        model.fail($sformatf("%s, no end of the red phase seen in the cycle", what));
        $display("  %6.0f  -", x);
      end else if (carried.size() == 0) begin
        model.fail($sformatf("%s, the frame from port %0d did not reach port %0d whole, in neither phase (SCHED_MISS[%0d] +%0d)", what,
                             source, egress, egress, missed));
        $display("  %6.0f  lost      -                        -             %0d", x, missed);
      end else if (carried.size() > 1) begin
        model.fail($sformatf("%s, the frame from port %0d reached port %0d %0d times", what, source, egress, carried.size()));
        $display("  %6.0f  %0d times   -                        -             %0d", x, carried.size(), missed);
      end else if (carried[0].start < red_fall) begin
        red_count++;
        $display("  %6.0f  red       %2d                       %5.1f         %0d", x, carried[0].delimiter_end,
                 through_latency(job, carried[0]), missed);
        judge_through(what, job, carried[0]);
        if (missed != 0)
          model.fail($sformatf("%s, the window took the frame in the red phase, but SCHED_MISS[%0d] rose by %0d", what, egress, missed));
      end else begin
        green_count++;
        $display("  %6.0f  green     %2d                       stored        %0d", x, carried[0].delimiter_end, missed);
        if (missed != 1)
          model.fail($sformatf("%s, the frame left port %0d in the green phase, but SCHED_MISS[%0d] rose by %0d, expected 1", what,
                               egress, egress, missed));
      end
    end

    // A frame that can no longer start is stored, not dropped
    foreach (ports[k]) begin
      host_read(A_COUNTERS + 16'(4 * DROPS + ports[k]), data);
      if (data !== drops_before[k])
        model.fail($sformatf("ct_late_start: DROPS[%0d] reads %0d after the sweep, %0d before it", ports[k], data, drops_before[k]));
    end
    $display("  %0d frames cut through in the red phase, %0d stored and sent in the green phase", red_count, green_count);
  endtask

  // Two cut-through entries back to back on port 3, the first frame late in its window
  localparam int HELD_CYCLE = 80000;
  localparam int HELD_RED = 40000;
  localparam int HELD_FIRST_SEND = 10000;
  localparam int HELD_FIRST_LATE = 210;
  localparam int HELD_SECOND_LENGTH = 113;
  localparam logic [15:0] HELD_FIRST_ID = 16'h7101;
  localparam logic [15:0] HELD_SECOND_ID = 16'h7102;

  // Plan the second entry one frame and gap after the first, plus 230 ns
  function automatic int held_second_send(int first_length);
    return HELD_FIRST_SEND + (first_length + 8 + 12) * BYTE_NS + 230;
  endfunction

  task automatic held_schedule(int window, int first_length);
    host_write(A_CT_WINDOW, window);
    host_entry(3, 0, HELD_FIRST_SEND, HELD_FIRST_ID, first_length, 0, 0, 0, 0);
    host_entry(3, 1, held_second_send(first_length), HELD_SECOND_ID, HELD_SECOND_LENGTH, 1, 0, 0, 1);
  endtask

  task automatic test_ct_source_held();
    int windows[4] = '{1000, 1000, 3200, 3200};
    int first_lengths[4] = '{203, 203, 160, 160};
    int second_early[4] = '{0, 300, 0, 300};
    bit second_stored[4] = '{0, 1, 0, 1};
    logic [31:0] misses_before;
    logic [31:0] misses;
    step("ct_source_held", "a window that opens while port 3 still forwards the previous entry's frame leaves that frame whole");
    watchdog_us = $realtime / 1000.0 + 800.0;
    host_bring_up(HELD_CYCLE, HELD_RED, 0);
    model.enabled = 0;
    host_write(A_CONTROL, 32'h0000_00F1);
    line_watch();
    learn_stations();
    #(10000.0);
    held_schedule(windows[0], first_lengths[0]);
    write_control(SWITCH_ON);

    // Take the miss count in a cycle without a frame
    wait_cycle_start();
    wait_until($realtime + HELD_RED + 1000.0);
    host_read(A_COUNTERS + 16'(4 * SCHED_MISS + 3), misses_before);
    line_watch();
    wait_cycle_start();

    foreach (windows[c]) begin
      realtime start;
      int second_send;
      rx_job jobs[2];
      line_frame exact[2];
      line_frame nearest[2];
      int agree[2];
      line_list_t sent;
      line_frame first_sent;
      int missed;
      int misses_expected;
      string frame_what;
      string what;

      // Set the case's variables at each pass, since a simulator may run a declaration's initializer once
      start = $realtime;
      second_send = held_second_send(first_lengths[c]);
      exact = '{null, null};
      nearest = '{null, null};
      what = $sformatf("ct_source_held: case %0d", c);

      // Send the first frame 210 ns after its planned time and the second at or before its own
      step($sformatf("case %0d", c), $sformatf("CT_WINDOW %0d, %0d bytes from port 0 at %0d ns, %0d bytes from port 1 at %0d ns, %s",
                                              windows[c], first_lengths[c], HELD_FIRST_SEND + HELD_FIRST_LATE, HELD_SECOND_LENGTH,
                                              second_send - second_early[c],
                                              second_stored[c] ? "the second stored" : "both cut through"));
      jobs[0] = make_ct_job(0, 3, HELD_FIRST_ID, first_lengths[c], start + HELD_FIRST_SEND + HELD_FIRST_LATE);
      jobs[1] = make_ct_job(1, 3, HELD_SECOND_ID, HELD_SECOND_LENGTH, start + second_send - second_early[c]);
      foreach (jobs[k])
        send(jobs[k]);
      wait_until(start + HELD_RED + 1000.0);
      host_read(A_COUNTERS + 16'(4 * SCHED_MISS + 3), misses);
      if (c + 1 < $size(windows) && (windows[c + 1] != windows[c] || first_lengths[c + 1] != first_lengths[c]))
        held_schedule(windows[c + 1], first_lengths[c + 1]);
      wait_cycle_start();

      // Sort the cycle's transmissions on port 3 by the frame whose bytes they start with
      missed = $isunknown(misses) || $isunknown(misses_before) ? -1 : int'(misses) - int'(misses_before);
      misses_before = misses;
      sent = line_range(3, start, $realtime);
      foreach (agree[k])
        agree[k] = -1;
      foreach (sent[i]) begin
        bit known;
        known = 0;
        if (sent[i].delimiter != SFD)
          model.fail($sformatf("%s, port 3 sent a burst without a delimiter (%s)", what, line_text(sent[i])));
        foreach (jobs[k])
          if (sent[i].delimiter == SFD && line_agree(sent[i], jobs[k].data) >= 22) begin
            known = 1;
            if (sent[i].bytes == jobs[k].data && exact[k] == null)
              exact[k] = sent[i];
            else if (sent[i].bytes == jobs[k].data)
              model.fail($sformatf("%s, the frame from port %0d left port 3 twice", what, jobs[k].port));
            else if (line_agree(sent[i], jobs[k].data) > agree[k]) begin
              nearest[k] = sent[i];
              agree[k] = line_agree(sent[i], jobs[k].data);
            end
          end
        if (!known && sent[i].delimiter == SFD)
          model.fail($sformatf("%s, port 3 sent an unexpected frame (%s)", what, line_text(sent[i])));
      end
      line_quiet(what, 3, start, $realtime);

      // Place the second frame's arrival against the end of the gap behind the whole first frame, from its tx_en rise
      first_sent = exact[0] != null ? exact[0] : nearest[0];
      if (first_sent != null)
        $display("  frame 0x%04x arrived %.0f ns before port 3's gap behind the whole frame 0x%04x ends", HELD_SECOND_ID,
                 line_rise(first_sent) + 20.0 * (first_sent.delimiter_end + 4 * jobs[0].data.size()) + GAP_BYTES * BYTE_NS -
                 jobs[1].start_time, HELD_FIRST_ID);

      // Judge both frames: whole, in the red phase, at the fixed latency
      // A second frame that comes 300 ns early is detected before the last four dibits of port 3's gap, so it
      // must be stored and sent in the green phase instead, with one miss of its window.
      if (red_fall < start)
        model.fail($sformatf("%s, no end of the red phase seen in the cycle", what));
      foreach (jobs[k]) begin
        frame_what = $sformatf("%s, the %0d-byte frame from port %0d", what, jobs[k].data.size(), jobs[k].port);
        if (exact[k] != null && k == 1 && second_stored[c]) begin
          $display("  frame 0x%04x: %0d of %0d bytes, good FCS, %0d dibits to the end of the delimiter, sent in the %s phase, expected stored for the green phase",
                   HELD_SECOND_ID, exact[k].bytes.size(), jobs[k].data.size(), exact[k].delimiter_end,
                   exact[k].start >= red_fall ? "green" : "red");
          if (exact[k].start < red_fall)
            model.fail($sformatf("%s left port 3 in the red phase, although it came before the last four dibits of the gap", frame_what));
        end else if (exact[k] != null) begin
          $display("  frame 0x%04x: %0d of %0d bytes, good FCS, %0d dibits to the end of the delimiter, latency %.1f ns", k == 0 ?
                   HELD_FIRST_ID : HELD_SECOND_ID, exact[k].bytes.size(), jobs[k].data.size(), exact[k].delimiter_end,
                   through_latency(jobs[k], exact[k]));
          judge_through(frame_what, jobs[k], exact[k]);
          if (exact[k].start >= red_fall)
            model.fail($sformatf("%s left port 3 in the green phase", frame_what));
        end else if (nearest[k] != null) begin
          string check_sequence;
          check_sequence = "bad";
          if (fcs_ok(nearest[k].bytes))
            check_sequence = "good";
          $display("  frame 0x%04x: %0d bytes sent, the first %0d of the %0d as received, FCS %s, %0d dibits to the end of the delimiter, latency %.1f ns",
                   k == 0 ? HELD_FIRST_ID : HELD_SECOND_ID, nearest[k].bytes.size(), agree[k], jobs[k].data.size(), check_sequence,
                   nearest[k].delimiter_end, through_latency(jobs[k], nearest[k]));
          model.fail($sformatf("%s left port 3 cut: %0d bytes sent, the first %0d as received, FCS %s", frame_what,
                               nearest[k].bytes.size(), agree[k], check_sequence));
        end else begin
          $display("  frame 0x%04x: not sent", k == 0 ? HELD_FIRST_ID : HELD_SECOND_ID);
          model.fail($sformatf("%s did not leave port 3", frame_what));
        end
      end
      misses_expected = second_stored[c] ? 1 : 0;
      $display("  SCHED_MISS[3] +%0d, expected %0d", missed, misses_expected);
      if (missed != misses_expected)
        model.fail($sformatf("%s, SCHED_MISS[3] rose by %0d in the cycle, expected %0d", what, missed, misses_expected));
    end
  endtask

  // Cut-through frames with short preambles on the cycles of ct_late_start, from port 2 to port 3
  localparam int SHORT_SOURCE = 2;
  localparam int SHORT_EGRESS = 3;
  localparam logic [15:0] SHORT_FRAME_ID = 16'h8600;

  typedef int point_list_t[$];

  // Cut-through frame with a preamble of a given number of 01 dibits, built as preamble_job builds it
  function automatic rx_job short_preamble_job(int preamble, int length, realtime not_before);
    rx_job job = make_ct_job(SHORT_SOURCE, SHORT_EGRESS, SHORT_FRAME_ID, length, not_before);
    byte_queue_t wire_bytes;
    if (preamble % 4 == 2)
      wire_bytes.push_back(8'h50);
    repeat (preamble / 4) wire_bytes.push_back(PREAMBLE);
    wire_bytes.push_back(SFD);
    foreach (job.data[i]) wire_bytes.push_back(job.data[i]);
    job.wire_bytes = wire_bytes;
    return job;
  endfunction

  // Points near release 2.2's failures, by preamble
  function automatic point_list_t short_release_points(int preamble);
    point_list_t points;
    case (preamble)
      12: points = '{334, 363, 384, 395};
      20: points = '{511, 535, 588, 608};
      24: points = '{563, 615, 632, 655};
      26: points = '{637, 656, 699};
      default: points = {};
    endcase
    return points;
  endfunction

  task automatic test_ct_short_preamble();
    int preambles[9] = '{2, 4, 6, 12, 12, 20, 24, 26, 28};
    int line_delays[9] = '{0, 0, 0, 0, 350, 0, 0, 0, 0};
    int lengths[9] = '{64, 69, 75, 81, 96, 87, 92, 97, 103};
    int band_points[8] = '{-40, 20, 80, 120, 140, 160, 180, 200};
    int ports[2] = '{SHORT_SOURCE, SHORT_EGRESS};
    logic [31:0] ports_on = 32'h0000_00C0;  // port_en of ports 2 and 3
    int cycle_group[$];
    int cycle_offset[$];
    point_list_t release_points;
    byte_queue_t local_frame;
    logic [31:0] misses_before;
    logic [31:0] misses;
    logic [31:0] drops_before[2];
    logic [31:0] data;
    int red_count = 0;
    int green_count = 0;

    // List every group's points: after the gap's end, in the band, just past it, release 2.2's failures and 890 ns
    foreach (preambles[g]) begin
      foreach (band_points[i]) begin
        cycle_group.push_back(g);
        cycle_offset.push_back(band_points[i]);
      end
      release_points = short_release_points(preambles[g]);
      foreach (release_points[i]) begin
        cycle_group.push_back(g);
        cycle_offset.push_back(release_points[i]);
      end
      cycle_group.push_back(g);
      cycle_offset.push_back(890);
    end

    step("ct_short_preamble", "a frame that meets the last dibits of port 3's gap starts when the gap ends, an earlier one is stored");
    watchdog_us = $realtime / 1000.0 + 400.0 + cycle_group.size() * LATE_CYCLE / 1000.0;
    host_bring_up(LATE_CYCLE, LATE_RED, 1);
    model.enabled = 0;
    local_frame = make_frame(station(SHORT_SOURCE), station(SHORT_EGRESS), -1, ETHERTYPE_TEST, serial++, 64);
    write_cells(0, 63, local_frame[0:59]);
    host_entry(SHORT_EGRESS, 0, LATE_LOCAL, 0, 64, 4, 0, 63, 0);
    host_entry(SHORT_EGRESS, 1, LATE_SEND, SHORT_FRAME_ID, lengths[0], SHORT_SOURCE, 0, 0, 1);
    host_write(A_LINE_DELAY + 16'(SHORT_EGRESS), line_delays[0]);

    // Learn port 3's station with the timer stopped, so that a stored frame has its port
    host_write(A_CONTROL, 32'h0000_0001 | ports_on);
    line_watch();
    send(make_job(SHORT_EGRESS, 48'hFFFF_FFFF_FFFF, -1, 64));
    wait_delivered(30000.0);
    #(10000.0);
    foreach (ports[k])
      host_read(A_COUNTERS + 16'(4 * DROPS + ports[k]), drops_before[k]);
    write_control(32'h0000_0007 | ports_on);

    // Take the miss count in a cycle without a frame
    wait_cycle_start();
    wait_until($realtime + LATE_RED + 2000.0);
    host_read(A_COUNTERS + 16'(4 * SCHED_MISS + SHORT_EGRESS), misses_before);
    line_watch();
    wait_cycle_start();

    foreach (cycle_group[c]) begin
      realtime start;
      realtime gap_end;
      realtime lead;
      realtime x;
      realtime latency;
      rx_job job;
      line_list_t sent;
      line_frame carried[$];
      int group;
      int locals;
      int missed;
      string expected;
      string what;

      // Set the cycle's variables at each pass, since a simulator may run a declaration's initializer once
      start = $realtime;
      group = cycle_group[c];
      lead = preambles[group] % 4 == 2 ? 40.0 : 0.0;
      carried.delete();
      locals = 0;
      if (c == 0 || cycle_group[c - 1] != group) begin
        step($sformatf("preamble %0d", preambles[group]),
             $sformatf("%0d preamble dibits, %0d bytes, LINE_DELAY %0d ns, the first 01 dibit x ns before port %0d's gap ends",
                       preambles[group], lengths[group], line_delays[group], SHORT_EGRESS));
        $display("  x (ns)  expected  left in   preamble out  dibits to delimiter end  latency (ns)  misses");
      end

      // Place the first 01 dibit from the local frame's tx_en rise; a leading nibble of 00 comes 40 ns ahead of it
      while (tx_rise[SHORT_EGRESS] < start && $realtime < start + LATE_LOCAL + 1000.0)
        @(posedge clk);
      if (tx_rise[SHORT_EGRESS] < start) begin
        model.fail($sformatf("ct_short_preamble: port %0d sent no local frame by %0d ns into the cycle", SHORT_EGRESS, LATE_LOCAL + 1000));
        gap_end = start + LATE_SEND - line_delays[group];
      end else
        gap_end = tx_rise[SHORT_EGRESS] + LATE_WIRE;
      job = short_preamble_job(preambles[group], lengths[group], gap_end - cycle_offset[c] - 10.0 - lead);
      send(job);

      // Write the next group's entry and line delay in the red phase, after this window has closed
      if (c + 1 < cycle_group.size() && cycle_group[c + 1] != group) begin
        wait_until(start + LATE_SEND + 2300.0);
        if (lengths[cycle_group[c + 1]] != lengths[group])
          host_entry(SHORT_EGRESS, 1, LATE_SEND, SHORT_FRAME_ID, lengths[cycle_group[c + 1]], SHORT_SOURCE, 0, 0, 1);
        if (line_delays[cycle_group[c + 1]] != line_delays[group])
          host_write(A_LINE_DELAY + 16'(SHORT_EGRESS), line_delays[cycle_group[c + 1]]);
      end
      wait_until(start + LATE_RED + 2000.0);
      host_read(A_COUNTERS + 16'(4 * SCHED_MISS + SHORT_EGRESS), misses);
      wait_cycle_start();

      // Sort the cycle's transmissions on port 3
      x = gap_end - job.start_time - lead;
      what = $sformatf("ct_short_preamble: preamble %0d, LINE_DELAY %0d, x = %.0f ns", preambles[group], line_delays[group], x);
      expected = x <= 100.0 ? "red" : x >= 200.0 ? "green" : "either";
      missed = $isunknown(misses) || $isunknown(misses_before) ? -1 : int'(misses) - int'(misses_before);
      misses_before = misses;
      sent = line_range(SHORT_EGRESS, start, $realtime);
      foreach (sent[k])
        if (sent[k].delimiter != SFD)
          model.fail($sformatf("%s, port %0d sent a burst without a delimiter (%s)", what, SHORT_EGRESS, line_text(sent[k])));
        else if (sent[k].bytes == local_frame)
          locals++;
        else if (sent[k].bytes == job.data)
          carried.push_back(sent[k]);
        else
          model.fail($sformatf("%s, port %0d sent an unexpected frame (%s, the first %0d bytes as the frame from port %0d)", what,
                               SHORT_EGRESS, line_text(sent[k]), line_agree(sent[k], job.data), SHORT_SOURCE));
      if (locals != 1)
        model.fail($sformatf("%s, port %0d sent its local frame %0d times in the cycle", what, SHORT_EGRESS, locals));
      line_quiet(what, SHORT_EGRESS, start, $realtime);

      // Judge the frame: started at the gap's end in the red phase, or stored and sent in the green phase with one miss
      if (red_fall < start) begin
        model.fail($sformatf("%s, no end of the red phase seen in the cycle", what));
        $display("  %6.0f  %-8s  -", x, expected);
      end else if (carried.size() == 0) begin
        model.fail($sformatf("%s, the frame from port %0d did not reach port %0d whole, in neither phase (SCHED_MISS[%0d] +%0d)", what,
                             SHORT_SOURCE, SHORT_EGRESS, SHORT_EGRESS, missed));
        $display("  %6.0f  %-8s  lost      -             -                        -             %0d", x, expected, missed);
      end else if (carried.size() > 1) begin
        model.fail($sformatf("%s, the frame from port %0d reached port %0d %0d times", what, SHORT_SOURCE, SHORT_EGRESS,
                             carried.size()));
        $display("  %6.0f  %-8s  %0d times   -             -                        -             %0d", x, expected, carried.size(),
                 missed);
      end else if (carried[0].start < red_fall) begin
        red_count++;
        latency = through_latency(job, carried[0]);
        $display("  %6.0f  %-8s  red       %2d            %2d                       %5.1f         %0d", x, expected,
                 carried[0].delimiter_at, carried[0].delimiter_end, latency, missed);
        judge_through(what, job, carried[0]);
        if (carried[0].delimiter_at < preambles[group])
          model.fail($sformatf("%s, port %0d sends %0d preamble dibits ahead of the delimiter, fewer than the %0d that came in", what,
                               SHORT_EGRESS, carried[0].delimiter_at, preambles[group]));
        if (missed != 0)
          model.fail($sformatf("%s, the window took the frame in the red phase, but SCHED_MISS[%0d] rose by %0d", what, SHORT_EGRESS,
                               missed));
        if (x >= 200.0)
          model.fail($sformatf("%s, the frame was started late in the red phase, where the rule stores it", what));
      end else begin
        green_count++;
        $display("  %6.0f  %-8s  green     %2d            %2d                       stored        %0d", x, expected,
                 carried[0].delimiter_at, carried[0].delimiter_end, missed);
        if (missed != 1)
          model.fail($sformatf("%s, the frame left port %0d in the green phase, but SCHED_MISS[%0d] rose by %0d, expected 1", what,
                               SHORT_EGRESS, SHORT_EGRESS, missed));
        if (x <= 100.0)
          model.fail($sformatf("%s, the frame was stored, where the rule starts it when the gap ends", what));
      end
    end

    // A frame that the port does not start is stored, not dropped
    foreach (ports[k]) begin
      host_read(A_COUNTERS + 16'(4 * DROPS + ports[k]), data);
      if (data !== drops_before[k])
        model.fail($sformatf("ct_short_preamble: DROPS[%0d] reads %0d after the sweep, %0d before it", ports[k], data,
                             drops_before[k]));
    end
    $display("  %0d frames cut through in the red phase, %0d stored and sent in the green phase", red_count, green_count);
  endtask

  // Judge the cycle starts after a change: at most one before the first start of the grid after the change, then
  // the starts of the grid, and one local frame on port 0 between each start and the next
  localparam int STEP_CYCLE = 20000;
  task automatic check_grid(string what, realtime changed, realtime grid, realtime finish_at);
    realtime first = grid + STEP_CYCLE * $ceil((changed + 100.0 - grid) / STEP_CYCLE);
    int early = 0;
    int on_grid = 0;
    int expected = 0;
    string times = "";
    realtime previous = -1.0;
    foreach (starts_seen[i]) begin
      realtime seen = starts_seen[i];
      if (seen < changed - 100.0 || seen >= finish_at)
        continue;
      times = {times, $sformatf(" %.0f", seen - changed)};
      if (seen < first - 100.0)
        early++;
      else begin
        realtime off = seen - grid - STEP_CYCLE * $floor((seen - grid + STEP_CYCLE / 2) / STEP_CYCLE);
        if (off < -100.0 || off > 150.0)
          model.fail($sformatf("time_step: %s, a cycle start %.0f ns after it lies %.0f ns off the grid", what, seen - changed, off));
        else
          on_grid++;
      end
    end
    for (realtime at = first; at < finish_at - 200.0; at += STEP_CYCLE)
      expected++;
    $display("  %s: starts at%s ns after it, the grid resumes %.0f ns after it", what, times, first - changed);
    if (early > 1)
      model.fail($sformatf("time_step: %s gives %0d cycle starts before the grid resumes, at most one expected", what, early));
    if (on_grid != expected)
      model.fail($sformatf("time_step: %s, %0d cycle starts on the grid within %.0f ns, expected %0d", what, on_grid, finish_at - changed, expected));

    // Count the local frames of every cycle that began after the change and ended before the check
    foreach (starts_seen[i]) begin
      realtime seen = starts_seen[i];
      if (seen < changed - 100.0 || seen >= finish_at)
        continue;
      if (previous >= 0.0) begin
        int frames = line_count(0, previous, seen);
        if (frames != 1)
          model.fail($sformatf("time_step: %s, port 0 sent its local frame %0d times in the cycle that started %.0f ns after it", what,
                               frames, previous - changed));
      end
      previous = seen;
    end
  endtask

  task automatic read_time(output realtime taken, output logic [63:0] value);
    logic [31:0] low;
    logic [31:0] high;
    taken = read_fetch_time();
    host_read(A_TIME_LO, low);
    host_read(A_TIME_HI, high);
    value = {high, low};
  endtask

  // A time load ahead of the grid, cycles stopped and restarted, and a cycle base in the past
  task automatic test_time_step();
    byte_queue_t local_frame;
    realtime start;
    realtime taken;
    realtime changed;
    logic [63:0] now_value;
    logic [63:0] value;
    step("time_step", "a step of the time gives at most one cycle start, then the grid, and one local frame a cycle");
    watchdog_us = $realtime / 1000.0 + 800.0;
    host_bring_up(STEP_CYCLE, 5000, 1);
    model.enabled = 0;
    local_frame = make_frame(station(2), station(0), -1, ETHERTYPE_TEST, serial++, 64);
    write_cells(0, 63, local_frame[0:59]);
    host_entry(0, 0, 200, 0, 64, 4, 0, 63, 1);
    host_write(A_CYCLE_BASE_LO, STEP_CYCLE);
    host_write(A_CYCLE_BASE_HI, 0);
    write_control(SWITCH_ON);
    line_watch();
    starts_watching = 1;
    repeat (3) wait_cycle_start();

    // Load the time 10.5 cycles ahead, late in a cycle so that the port is idle at the load
    step("time load", "TIME_LO and TIME_HI written with the time just read plus 10.5 cycles");
    wait_cycle_start();
    start = $realtime;
    wait_until(start + 16750.0);
    read_time(taken, now_value);
    value = now_value + 64'(21 * STEP_CYCLE / 2);
    host_write(A_TIME_LO, value[31:0]);
    changed = write_effect_time();
    host_write(A_TIME_HI, value[63:32]);
    wait_until(changed + 3.2 * STEP_CYCLE);
    check_grid("the time load", changed, changed - real'(value % STEP_CYCLE), changed + 3.2 * STEP_CYCLE);

    // Stop the cycles for five cycle lengths
    step("cycles stopped", "CYCLE_LEN written 0 for five cycles, then 20000 again");
    wait_cycle_start();
    start = $realtime;
    wait_until(start + 10000.0 - (write_effect_time() - $realtime));
    changed = write_effect_time();
    host_write(A_CYCLE_LEN, 0);
    wait_until(start + 110000.0 - (write_effect_time() - $realtime));
    begin
      realtime restarted = write_effect_time();
      int stopped = 0;
      host_write(A_CYCLE_LEN, STEP_CYCLE);
      foreach (starts_seen[i])
        if (starts_seen[i] > changed + 100.0 && starts_seen[i] < restarted - 100.0)
          stopped++;
      if (stopped != 0)
        model.fail($sformatf("time_step: %0d cycle starts while CYCLE_LEN was 0", stopped));
      wait_until(restarted + 3.2 * STEP_CYCLE);
      check_grid("the restart of the cycles", restarted, start - 20.0, restarted + 3.2 * STEP_CYCLE);
    end

    // Move the base 3.5 cycles into the past
    step("base in the past", "CYCLE_BASE written with the time just read less 3.5 cycles");
    wait_cycle_start();
    start = $realtime;
    wait_until(start + 16750.0);
    read_time(taken, now_value);
    value = now_value - 64'(7 * STEP_CYCLE / 2);
    host_write(A_CYCLE_BASE_LO, value[31:0]);
    changed = write_effect_time();
    host_write(A_CYCLE_BASE_HI, value[63:32]);
    wait_until(changed + 3.2 * STEP_CYCLE);
    check_grid("the base in the past", changed, taken - 7.0 * STEP_CYCLE / 2.0, changed + 3.2 * STEP_CYCLE);
  endtask

  // A cut frame whose remainder no longer fits once RED_LEN grows
  task automatic test_held_remainder();
    logic [31:0] data;
    logic [31:0] free_before;
    logic [31:0] drops_before;
    rx_job long_job;
    rx_job queued[4];
    realtime start;
    int front = -1;
    step("held_remainder", "a held remainder that can no longer fit is discarded and the queued frames then leave");
    watchdog_us = $realtime / 1000.0 + 900.0;
    host_bring_up(150000, 30000, 0);
    model.enabled = 0;
    write_control(SWITCH_ON | 32'h0000_0100);
    line_watch();
    learn_stations();
    #(40000.0);
    host_read(A_STATUS, free_before);
    host_read(A_COUNTERS + 16'(4 * DROPS), drops_before);

    // Let a 1,500-byte frame for port 0 complete 11.8 us before port 0's red start, so that it is cut after 64 bytes
    step("cut", "a 1500-byte frame for port 0 completes late in the green phase and is cut");
    wait_cycle_start();
    start = $realtime;
    long_job = make_job(1, station(0), -1, 1500);
    long_job.not_before = start + 150000.0 - 11800.0 - (1500 + 8) * 80.0;
    send(long_job);
    wait_cycle_start();
    for (int i = 0; i < line_seen[0].size(); i++)
      if (line_seen[0][i].start > start && line_seen[0][i].delimiter != SFD)
        front = line_seen[0][i].bytes.size() - 4;
    $display("  port 0 sent a front fragment of %0d frame bytes", front);
    host_read(A_STATUS, data);
    if (data[4] !== 1'b1) begin
      model.fail($sformatf("held_remainder: no cut frame is held on port 0 (STATUS 0x%08x), so the case was not set up", data));
      return;
    end

    // Grow the red phase so that the usable green phase is about 20 us, and queue four 100-byte frames
    step("red grows", "RED_LEN written 129865 while the remainder is held, four 100-byte frames queued for port 0");
    host_write(A_RED_LEN, 129865);
    start = $realtime;
    for (int k = 0; k < 4; k++) begin
      queued[k] = make_job(2, station(0), -1, 100);
      send(queued[k]);
    end
    wait_cycle_start();
    wait_cycle_start();
    #(2000.0);

    host_read(A_STATUS, data);
    $display("  STATUS 0x%08x, free cells / 2 %0d (%0d before the frame)", data, data[23:16], free_before[23:16]);
    if (data[4] !== 1'b0)
      model.fail("held_remainder: cut_pending[0] still set two cycles after the remainder could no longer fit");
    if (data[23:16] !== free_before[23:16])
      model.fail($sformatf("held_remainder: free cells / 2 read %0d, %0d before the frame, so cells were not released", data[23:16],
                           free_before[23:16]));
    host_read(A_COUNTERS + 16'(4 * DROPS), data);
    if (data !== drops_before + 1)
      model.fail($sformatf("held_remainder: DROPS[0] reads %0d, %0d before, expected the remainder counted once", data, drops_before));
    for (int k = 0; k < 4; k++)
      if (line_find(0, queued[k].data) == null)
        model.fail($sformatf("held_remainder: port 0 did not send queued 100-byte frame %0d", k));
    for (int i = 0; i < line_seen[0].size(); i++)
      if (line_seen[0][i].start > start && line_seen[0][i].delimiter != SFD)
        model.fail($sformatf("held_remainder: port 0 sent a fragment (delimiter 0x%02x) after the remainder could no longer fit",
                             line_seen[0][i].delimiter));
  endtask

  // A full address table replaces its oldest entries
  localparam logic [47:0] TABLE_BASE = 48'h02_00_5E_00_01_00;
  int table_port[37];

  // Send a unicast frame between two learned addresses
  function automatic rx_job table_probe(int ingress, int source, int target);
    rx_job job = make_job_from(ingress, TABLE_BASE + 48'(source), TABLE_BASE + 48'(target), 64);
    send(job);
    return job;
  endfunction

  function automatic void table_judge(rx_job job, int target, bit known, string what);
    bit [3:0] seen = 0;
    bit [3:0] expected = known ? 4'b1 << table_port[target] : 4'b1111 & ~(4'b1 << job.port);
    for (int p = 0; p < 4; p++)
      if (line_find(p, job.data) != null)
        seen[p] = 1;
    if (seen != expected && known)
      model.fail($sformatf("table_oldest: %s, a frame to address %0d, which must be in the table on port %0d, from port %0d left on ports %b",
                           what, target, table_port[target], job.port, seen));
    else if (seen != expected)
      model.fail($sformatf("table_oldest: %s, a frame to address %0d, which must have been replaced, from port %0d left on ports %b, not flooded",
                           what, target, job.port, seen));
  endfunction

  task automatic test_table_oldest();
    rx_job job;
    rx_job checks[$];
    int targets[$];
    int source_of[4];
    realtime start;
    step("table_oldest", "a full address table replaces its 1st, 2nd, 3rd and 4th learned addresses, in that order");
    watchdog_us = $realtime / 1000.0 + 900.0;
    chip_reset();
    model.enabled = 0;
    host_write(A_CONTROL, 32'h0000_00F1);
    line_watch();

    // Fill the table from 32 new addresses on random ports, 7 us apart
    step("fill", "32 broadcasts from new addresses, 7 us apart");
    start = $realtime;
    for (int i = 1; i <= 32; i++) begin
      table_port[i] = (i >= 5 && i <= 8) ? i - 5 : random_range(0, 3);
      job = make_job_from(table_port[i], TABLE_BASE + 48'(i), 48'hFFFF_FFFF_FFFF, 64);
      job.not_before = start + 7000.0 * (i - 1);
      send(job);
    end
    wait_until(start + 7000.0 * 32 + 10000.0);

    // Add four new addresses, one at a time, and check after each which address left the table
    for (int j = 1; j <= 4; j++) begin
      int ingress = (table_port[j + 1] + 1 + random_range(0, 2)) % 4;
      rx_job gone;
      rx_job kept;
      step($sformatf("new address %0d", j), $sformatf("a broadcast from address %0d on port %0d, then frames to addresses %0d and %0d",
                                                      32 + j, ingress, j, j + 1));
      table_port[32 + j] = ingress;
      job = make_job_from(ingress, TABLE_BASE + 48'(32 + j), 48'hFFFF_FFFF_FFFF, 64);
      send(job);
      #(12000.0);
      gone = table_probe(ingress, 32 + j, j);
      kept = table_probe(ingress, 32 + j, j + 1);
      while (!phys_idle())
        #(1000.0);
      #(15000.0);
      table_judge(gone, j, 0, $sformatf("after %0d new addresses", j));
      table_judge(kept, j + 1, 1, $sformatf("after %0d new addresses", j));
    end

    // Send a frame to each of the 36 addresses, from a port other than its own, with a source learned on that port
    step("all addresses", "a frame to each address: the first four flood, the other 32 go to their own port");
    for (int p = 0; p < 4; p++)
      for (int i = 5; i <= 36; i++)
        if (table_port[i] == p)
          source_of[p] = i;
    for (int target = 1; target <= 36; target++) begin
      int ingress = (table_port[target] + 1) % 4;
      job = make_job_from(ingress, TABLE_BASE + 48'(source_of[ingress]), TABLE_BASE + 48'(target), 64);
      send(job);
      checks.push_back(job);
      targets.push_back(target);
    end
    while (!phys_idle())
      #(1000.0);
    #(20000.0);
    foreach (checks[i])
      table_judge(checks[i], targets[i], targets[i] > 4, "at the end");
    $display("  %0d addresses checked", checks.size());
  endtask

  // Frames that the east queue manager refuses for both of its ports while port 1 takes them
  localparam int REFUSED_CYCLE = 2000000;
  localparam int REFUSED_RED = 600000;
  localparam int REFUSED_FILL = 64;
  localparam int REFUSED_LENGTH = 200;
  localparam bit [47:0] BROADCAST = 48'hFFFF_FFFF_FFFF;
  int refused_free;
  int refused_drops[4];
  bit refused_red;

  // Read free cells / 2, the red phase flag and DROPS of every port
  task automatic refused_read(string when);
    logic [31:0] data;
    host_read(A_STATUS, data);
    refused_free = $isunknown(data[23:16]) ? -1 : int'(data[23:16]);
    refused_red = data[0] === 1'b1;
    for (int p = 0; p < 4; p++) begin
      host_read(A_COUNTERS + 16'(4 * DROPS + p), data);
      refused_drops[p] = $isunknown(data) ? -1 : int'(data);
    end
    $display("  after %s: free cells / 2 %0d, DROPS %0d %0d %0d %0d, red phase %0d", when, refused_free, refused_drops[0],
             refused_drops[1], refused_drops[2], refused_drops[3], refused_red);
  endtask

  function automatic void refused_expect_drops(string when, int expected[4]);
    for (int p = 0; p < 4; p++)
      if (refused_drops[p] != expected[p])
        model.fail($sformatf("refused_release: DROPS[%0d] reads %0d after %s, expected %0d", p, refused_drops[p], when, expected[p]));
  endfunction

  task automatic test_refused_release();
    rx_job fill[$];
    rx_job refused[2];
    rx_job job;
    int free_before;
    int free_filled;
    int drops_expected[4];
    int expected_sent[4];
    int sent[4];
    bit waiting;
    realtime start;
    step("refused_release", "frames refused for ports 2 and 3 for want of descriptors leave port 1, and every cell is freed");
    watchdog_us = $realtime / 1000.0 + 2500.0;
    host_bring_up(REFUSED_CYCLE, REFUSED_RED, 0);
    model.enabled = 0;
    write_control(SWITCH_ON);
    line_watch();
    #(10000.0);
    refused_read("the bring-up");
    free_before = refused_free;
    drops_expected = refused_drops;

    // Fill the east side's 256 descriptors in the red phase, where no green frame leaves
    wait_cycle_start();
    start = $realtime;
    step("fill", $sformatf("%0d 64-byte broadcasts from each of ports 0 and 1 in the red phase, two east descriptors each",
                           REFUSED_FILL));
    for (int k = 0; k < REFUSED_FILL; k++)
      for (int p = 0; p < 2; p++) begin
        job = make_job(p, BROADCAST, -1, 64);
        send(job);
        fill.push_back(job);
      end
    while (!phys_idle())
      #(1000.0);
    #(5000.0);
    refused_read("the fill");
    refused_expect_drops("the fill", drops_expected);
    free_filled = refused_free;
    if (refused_free != free_before - REFUSED_FILL)
      model.fail($sformatf("refused_release: free cells / 2 read %0d after the fill, %0d before, expected %0d fewer", refused_free,
                           free_before, REFUSED_FILL));

    // Two frames that the east manager must refuse for both ports, two cells each
    step("refused", $sformatf("two %0d-byte broadcasts from port 0 find no east descriptor, port 1 queues them", REFUSED_LENGTH));
    foreach (refused[k]) begin
      refused[k] = make_job(0, BROADCAST, -1, REFUSED_LENGTH);
      send(refused[k]);
    end
    while (!phys_idle())
      #(1000.0);
    #(5000.0);
    refused_read("the refused frames");
    drops_expected[2] += 2;
    drops_expected[3] += 2;
    refused_expect_drops("the refused frames", drops_expected);
    if (refused_free != free_filled - 2)
      model.fail($sformatf("refused_release: free cells / 2 read %0d after the refused frames, %0d after the fill, expected 2 fewer",
                           refused_free, free_filled));
    if (!refused_red) begin
      model.fail("refused_release: the red phase ended before the refused frames were queued, so the case was not set up");
      return;
    end
    for (int p = 0; p < 4; p++)
      if (line_count(p, start, $realtime) != 0)
        model.fail($sformatf("refused_release: port %0d sent %0d frames in the red phase", p, line_count(p, start, $realtime)));

    // Let the green phase send every queued frame
    step("drain", "the green phase sends every queued frame");
    expected_sent = '{REFUSED_FILL, REFUSED_FILL + 2, 2 * REFUSED_FILL, 2 * REFUSED_FILL};
    waiting = 1;
    while (waiting && $realtime < start + REFUSED_CYCLE - 20000.0) begin
      #(10000.0);
      waiting = 0;
      for (int p = 0; p < 4; p++)
        if (line_count(p, start, $realtime) < expected_sent[p])
          waiting = 1;
    end
    #(10000.0);
    refused_read("the drain");
    refused_expect_drops("the drain", drops_expected);
    for (int p = 0; p < 4; p++)
      sent[p] = line_count(p, start, $realtime);
    $display("  ports 0 to 3 sent %0d %0d %0d %0d frames, expected %0d %0d %0d %0d", sent[0], sent[1], sent[2], sent[3],
             expected_sent[0], expected_sent[1], expected_sent[2], expected_sent[3]);
    for (int p = 0; p < 4; p++)
      if (sent[p] != expected_sent[p])
        model.fail($sformatf("refused_release: port %0d sent %0d frames, expected %0d", p, sent[p], expected_sent[p]));

    // Judge every frame on every port
    foreach (fill[k])
      for (int p = 0; p < 4; p++)
        if (p != fill[k].port && line_find(p, fill[k].data) == null)
          model.fail($sformatf("refused_release: fill frame %0d from port %0d did not leave port %0d", k / 2, fill[k].port, p));
    foreach (refused[k]) begin
      if (line_find(1, refused[k].data) == null)
        model.fail($sformatf("refused_release: refused frame %0d did not leave port 1", k));
      for (int p = 2; p < 4; p++)
        if (line_find(p, refused[k].data) != null)
          model.fail($sformatf("refused_release: refused frame %0d left port %0d, which had refused it", k, p));
    end
    if (refused_free != free_before)
      model.fail($sformatf("refused_release: free cells / 2 read %0d after the drain, %0d before the fill, so cells were not freed",
                           refused_free, free_before));
  endtask

  // Memory test length, counted in clk edges at the pins
  localparam int BIST_DONE_EDGE = 41130;
  localparam int BIST_HOLD_EDGES = 200;
  localparam int BIST_FALL_LIMIT = 20;
  int clk_edges = 0;
  realtime clk_edge_time = 0;
  bit bist_fail_seen = 0;

  always @(posedge clk) begin
    clk_edges++;
    clk_edge_time = $realtime;
  end

  always @(bist_fail)
    if (bist_en === 1'b1 && bist_fail !== 1'b0)
      bist_fail_seen = 1;

  // Run the memory test once, with bist_en raised and lowered 3 ns after a clk edge
  task automatic bist_length_run(string what);
    int first;
    int done_edge;
    int fall_edge;
    bit held = 1;
    step(what, $sformatf("bist_en raised 3 ns after a clk edge, bist_done expected at edge %0d with bist_fail 0", BIST_DONE_EDGE));
    @(posedge clk);
    #(3.0);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0)
      model.fail($sformatf("bist_length: %s, bist_done %b and bist_fail %b before bist_en rose, expected 0", what, bist_done, bist_fail));
    bist_fail_seen = 0;
    bist_en = 1'b1;
    first = clk_edges;

    // Count the edges up to the rise of bist_done; the first edge after the rise of bist_en is edge 1
    wait (bist_done === 1'b1 || clk_edges - first > BIST_DONE_EDGE + 2000);
    done_edge = clk_edges - first;
    if (bist_done !== 1'b1) begin
      model.fail($sformatf("bist_length: %s, bist_done did not rise within %0d clk edges", what, done_edge));
    end else begin
      $display("  bist_done rose at clk edge %0d, %.1f ns after that edge, bist_fail %b", done_edge, $realtime - clk_edge_time, bist_fail);
      if (done_edge != BIST_DONE_EDGE)
        model.fail($sformatf("bist_length: %s, bist_done rose at clk edge %0d, the specification gives edge %0d (%0d edges %s)", what,
                             done_edge, BIST_DONE_EDGE, done_edge > BIST_DONE_EDGE ? done_edge - BIST_DONE_EDGE : BIST_DONE_EDGE - done_edge,
                             done_edge > BIST_DONE_EDGE ? "late" : "early"));
    end
    if (bist_fail !== 1'b0 || bist_fail_seen)
      model.fail($sformatf("bist_length: %s, bist_fail was not 0 throughout the memory test (now %b)", what, bist_fail));
    if (p0_tx_en !== 1'b0 || p1_tx_en !== 1'b0 || p2_tx_en !== 1'b0 || p3_tx_en !== 1'b0)
      model.fail($sformatf("bist_length: %s, a port transmits during BIST", what));

    // Hold the result, then lower bist_en
    repeat (BIST_HOLD_EDGES) begin
      @(posedge clk);
      if (bist_done !== 1'b1 || bist_fail !== 1'b0)
        held = 0;
    end
    if (!held)
      model.fail($sformatf("bist_length: %s, bist_done or bist_fail changed in the %0d edges before bist_en fell", what, BIST_HOLD_EDGES));
    #(3.0);
    bist_en = 1'b0;
    first = clk_edges;
    wait ((bist_done === 1'b0 && bist_fail === 1'b0) || clk_edges - first > BIST_FALL_LIMIT);
    fall_edge = clk_edges - first;
    if (bist_done !== 1'b0 || bist_fail !== 1'b0)
      model.fail($sformatf("bist_length: %s, bist_done %b and bist_fail %b still %0d clk edges after bist_en fell", what, bist_done, bist_fail,
                           fall_edge));
    else
      $display("  bist_done and bist_fail low at clk edge %0d after bist_en fell", fall_edge);
  endtask

  task automatic test_bist_length();
    logic [31:0] data;
    rx_job jobs[$];
    int left = 0;
    step("bist_length", $sformatf("bist_done rises at clk edge %0d after bist_en, twice, and traffic passes after a reset", BIST_DONE_EDGE));
    watchdog_us = $realtime / 1000.0 + 2000.0;
    chip_reset();
    #(1000.0);
    bist_length_run("after the chip reset");
    #(1000.0);
    bist_length_run("again without a reset");

    // Reset after BIST, because the memories hold test patterns, and pass a little traffic
    step("after BIST", "chip reset, every cell free, broadcasts and unicast frames between all ports");
    host_bring_up(40000, 10000, 0);
    host_expect(A_ID, 32'h4C49_5254, "bist_length: ID after BIST and a reset");
    host_read(A_STATUS, data);
    $display("  free cells / 2 after the reset: %0d", data[23:16]);
    if (data[23:16] !== 8'd128)
      model.fail($sformatf("bist_length: free cells / 2 read %0d after BIST and a reset, expected 128", data[23:16]));
    write_control(SWITCH_ON);
    learn_stations();
    for (int k = 0; k < 8; k++) begin
      rx_job job = random_job(k % 4, (k % 4 + 1 + k / 4) % 4, 64, 300);
      send(job);
      jobs.push_back(job);
    end
    wait_delivered(100000.0);
    model.finish_step("after BIST");
    foreach (jobs[k])
      if (!model.delivered.exists(jobs[k].serial))
        model.fail($sformatf("bist_length: frame %0d from port %0d did not leave after BIST", k, jobs[k].port));
      else
        left++;
    $display("  %0d of %0d frames left their ports after BIST", left, jobs.size());
  endtask

  // Frames cut on port 0 whose continuation follows a local frame of the same port
  localparam int LOCAL_CYCLE = 150000;
  localparam int LOCAL_RED = 30000;
  localparam int LOCAL_SEND = 2000;
  localparam int LOCAL_LENGTH = 300;
  localparam int LOCAL_BANK = 1;
  localparam int LOCAL_CELL = 60;
  localparam int CUT_LENGTH = 1500;

  // Lead before port 0's red start at which a frame must be complete to be cut after front bytes. It is the middle
  // of the span in which the first fragment with its mCRC and gap still ends by the red start, less the gate's
  // 110 ns, and in which the remainder's time (frame time less the time left, plus 100 bytes) still fits the usable
  // green phase. The second bound matters only for the shortest fronts.
  function automatic realtime cut_lead(int front);
    realtime usable = LOCAL_CYCLE - LOCAL_RED - 25.0 - 110.0;
    realtime low = (front + 24) * 80.0 + 110.0;
    realtime high = (front + 88) * 80.0 + 110.0;
    if ((CUT_LENGTH + 120) * 80.0 - usable + 110.0 > low)
      low = (CUT_LENGTH + 120) * 80.0 - usable + 110.0;
    return (low + high) / 2.0;
  endfunction

  // Decode a transmission from a dibit on, first dibit in the low bits
  function automatic byte_queue_t line_bytes_from(line_frame frame, int first);
    byte_queue_t bytes;
    for (int i = first; i + 4 <= frame.raw.size(); i += 4)
      bytes.push_back({frame.raw[i + 3], frame.raw[i + 2], frame.raw[i + 1], frame.raw[i]});
    return bytes;
  endfunction

  function automatic bit line_preamble(line_frame frame, int dibits);
    if (frame.raw.size() < dibits)
      return 0;
    for (int i = 0; i < dibits; i++)
      if (frame.raw[i] !== 2'b01)
        return 0;
    return 1;
  endfunction

  function automatic int bytes_agree(byte_queue_t seen, byte_queue_t expected);
    int count = 0;
    for (int i = 0; i < seen.size() && i < expected.size(); i++)
      if (seen[i] == expected[i])
        count++;
    return count;
  endfunction

  // Judge port 0 over one round: local frame, first fragment, local frame, continuation, local frame
  function automatic void local_judge(int round, int front, byte_queue_t frame, byte_queue_t local_frame, realtime from, realtime to);
    line_list_t sent = line_range(0, from, to);
    string what = $sformatf("preempt_local: round %0d (cut after %0d bytes)", round, front);
    byte_queue_t seen;
    byte_queue_t expected;
    int count = -1;
    if (sent.size() != 5) begin
      model.fail($sformatf("%s, port 0 sent %0d transmissions in three cycles, expected a local frame, a first fragment, a local frame, a continuation and a local frame",
                           what, sent.size()));
      foreach (sent[i])
        $display("    %s", line_text(sent[i]));
      return;
    end
    for (int i = 0; i < 5; i += 2)
      if (sent[i].delimiter != SFD || sent[i].bytes != local_frame)
        model.fail($sformatf("%s, transmission %0d of port 0 is not the local frame (%s)", what, i + 1, line_text(sent[i])));

    // Check the first fragment: seven preamble bytes, SMD-S, the frame's first bytes and their mCRC
    seen = line_bytes_from(sent[1], 28);
    for (int i = 0; i < 4; i++)
      if (seen.size() > 0 && seen[0] == SMD_S[i])
        count = i;
    if (!line_preamble(sent[1], 28) || count < 0)
      model.fail($sformatf("%s, the first fragment does not start with seven preamble bytes and SMD-S (%s)", what, line_text(sent[1])));
    expected = frame[0:front - 1];
    begin
      byte_queue_t mcrc = mcrc_bytes(frame, front);
      foreach (mcrc[i])
        expected.push_back(mcrc[i]);
    end
    if (seen.size() > 0)
      void'(seen.pop_front());
    if (seen != expected)
      model.fail($sformatf("%s, the first fragment carries %0d bytes, %0d of them agree with the frame's first %0d bytes and their mCRC", what,
                           seen.size(), bytes_agree(seen, expected), front));

    // Check the continuation: six preamble bytes, the same frame's SMD-C, fragment count 0 and the rest of the frame
    seen = line_bytes_from(sent[3], 24);
    if (!line_preamble(sent[3], 24) || seen.size() < 2 || count < 0 || seen[0] != SMD_C[count] || seen[1] != FRAG_COUNT[0]) begin
      model.fail($sformatf("%s, the continuation does not start with six preamble bytes, SMD-C of the cut frame and fragment count 0 (%s)",
                           what, line_text(sent[3])));
      return;
    end
    seen = seen[2:seen.size() - 1];
    expected = frame[front:frame.size() - 1];
    if (seen != expected)
      model.fail($sformatf("%s, the continuation carries %0d bytes, %0d of them agree with bytes %0d to %0d of the cut frame", what, seen.size(),
                           bytes_agree(seen, expected), front, frame.size() - 1));
    else
      $display("  round %0d: local frame, first fragment of %0d bytes (SMD-S 0x%02x), local frame, continuation of bytes %0d to %0d, local frame",
               round, front, SMD_S[count], front, frame.size() - 1);
  endfunction

  task automatic test_preempt_local();
    int fronts[5] = '{1024, 384, 64, 640, 128};
    int mix_length[6] = '{150, 70, 250, 110, 200, 64};
    int mix_pcp[6] = '{1, 7, 4, 6, -1, 7};
    byte_queue_t local_frame;
    logic [31:0] data;
    int free_before;
    logic [31:0] drops_before;
    realtime mix_start;
    realtime origin;
    rx_job cut_job;
    string order = "";
    step("preempt_local", "frames cut on preemption-capable port 0 resume after a local frame of that port, and every cell is freed");
    watchdog_us = $realtime / 1000.0 + 4000.0;
    host_bring_up(LOCAL_CYCLE, LOCAL_RED, 4);

    // Plan a local frame of three host cells on port 0 in the red phase of every cycle
    local_frame = make_frame(station(3), station(0), -1, ETHERTYPE_TEST, serial++, LOCAL_LENGTH);
    write_cells(LOCAL_BANK, LOCAL_CELL, local_frame[0:LOCAL_LENGTH - 5]);
    host_entry(0, 0, LOCAL_SEND, 0, LOCAL_LENGTH, 4, LOCAL_BANK, LOCAL_CELL, 1);
    model.plan_local(0, LOCAL_SEND, local_frame);
    write_control(SWITCH_ON | 32'h0000_0100);
    line_watch();
    learn_stations();

    // Hold frames of mixed lengths and priorities over a red phase, so that they leave in another order than they came
    step("mix", "frames of mixed lengths and priorities from ports 2 and 3 for port 1 in the red phase, sent by priority");
    wait_cycle_start();
    mix_start = $realtime;
    for (int k = 0; k < 3; k++) begin
      send(make_job(2, station(1), mix_pcp[k], mix_length[k]));
      send(make_job(3, station(1), mix_pcp[k + 3], mix_length[k + 3]));
    end
    wait_cycle_start();
    wait_delivered(100000.0);
    for (int i = 0; i < line_seen[1].size(); i++)
      if (line_seen[1][i].start > mix_start)
        order = {order, $sformatf(" %0d", line_seen[1][i].bytes.size())};
    $display("  port 1 sent frames of%s bytes, in that order", order);
    host_read(A_STATUS, data);
    free_before = int'(data[23:16]);
    host_read(A_COUNTERS + 16'(4 * DROPS), drops_before);
    $display("  free cells / 2 before the cut frames: %0d", free_before);

    // Run the rounds: cycle A cuts the frame, cycle B sends the local frame and then the continuation, cycle C is quiet
    wait_cycle_start();
    origin = $realtime + LOCAL_CYCLE;
    foreach (fronts[r]) begin
      int front = fronts[r];
      realtime cycle_a = origin + 3 * r * LOCAL_CYCLE;
      realtime arrival = cycle_a + LOCAL_CYCLE - cut_lead(front) - (CUT_LENGTH + 8) * 80.0;
      step($sformatf("round %0d", r), $sformatf("a %0d-byte frame for port 0 completes %.0f ns before the red start, is cut after %0d bytes and resumes behind a local frame",
                                                CUT_LENGTH, cut_lead(front), front));
      cut_job = make_job(1, station(0), -1, CUT_LENGTH);
      cut_job.not_before = arrival;
      send(cut_job);

      // Keep three other receive lanes taking and freeing cells while the cut frame takes its own
      for (int k = 0; k < 3; k++) begin
        int ingress[3] = '{0, 2, 3};
        int egress[3] = '{2, 3, 1};
        for (int p = 0; p < 3; p++) begin
          rx_job job = random_job(ingress[p], egress[p], 64, 400);
          job.not_before = arrival + 10000.0 + 20000.0 * k;
          send(job);
        end
      end

      // Check in the next red phase that port 0 holds the remainder
      wait_until(cycle_a + LOCAL_CYCLE + 8000.0);
      host_read(A_STATUS, data);
      if (data[4] !== 1'b1)
        model.fail($sformatf("preempt_local: round %0d, port 0 holds no cut frame in the red phase after the cut (STATUS 0x%08x), so the case was not set up",
                             r, data));

      // Read the free cells in the green phase of cycle C, when no frame is stored
      wait_until(cycle_a + 2 * LOCAL_CYCLE + LOCAL_RED + 5000.0);
      host_read(A_STATUS, data);
      $display("  round %0d: STATUS 0x%08x, free cells / 2 %0d (%0d before the first cut frame), cut_pending[0] %b", r, data, data[23:16],
               free_before, data[4]);
      if (data[4] !== 1'b0)
        model.fail($sformatf("preempt_local: round %0d, cut_pending[0] still set after the continuation", r));
      if (int'(data[23:16]) != free_before)
        model.fail($sformatf("preempt_local: round %0d, free cells / 2 read %0d after the continuation, %0d before the first cut frame, so cells were not released",
                             r, data[23:16], free_before));
      local_judge(r, front, cut_job.data, local_frame, cycle_a, cycle_a + 2 * LOCAL_CYCLE + LOCAL_RED);
    end

    wait_delivered(100000.0);
    model.finish_step("preempt_local");
    $display("  store-and-forward latency seen by the model: %.0f to %.0f ns", model.store_latency_min, model.store_latency_max);
    host_read(A_COUNTERS + 16'(4 * DROPS), data);
    if (data !== drops_before)
      model.fail($sformatf("preempt_local: DROPS[0] reads %0d, %0d before the cut frames", data, drops_before));
  endtask

  // Pick the run from the plusargs
  initial begin
    string test;
    test = "read_clear_mode";
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    rst_n = 1'b0;
    #(1.0);
    $display("[%0t] bench start, test %s", $realtime, test);
    case (test)
      "read_clear_mode", "read_clear_race": test_read_clear_grid(test == "read_clear_race");
      "read_clear_sum": test_read_clear_sum();
      "counter_top": test_counter_top();
      "ct_preamble": test_ct_preamble();
      "ct_window_open": test_ct_window_open();
      "ct_late_start": test_ct_late_start();
      "ct_source_held": test_ct_source_held();
      "ct_short_preamble": test_ct_short_preamble();
      "time_step": test_time_step();
      "held_remainder": test_held_remainder();
      "table_oldest": test_table_oldest();
      "refused_release": test_refused_release();
      "bist_length": test_bist_length();
      "preempt_local": test_preempt_local();
      default: model.fail($sformatf("unknown test %s", test));
    endcase
    $display("[%0t] test %s done", $realtime, test);
    if (model.failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures, first: %s", model.failures, model.first_failure);
    $finish;
  end

endmodule
