diff --git a/design.json b/design.json
index 923486a..dafd834 100644
--- a/design.json
+++ b/design.json
@@ -73,7 +73,8 @@
       "+test=memory",
       "+test=spi",
       "+test=reset",
-      "+test=bist"
+      "+test=bist",
+      "+test=counter_race"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/rtl/event_counter.v b/rtl/event_counter.v
index ace503a..b74ce95 100644
--- a/rtl/event_counter.v
+++ b/rtl/event_counter.v
@@ -8,12 +8,12 @@ module event_counter (
   output reg  [15:0] value
 );
 
-  // Clear wins over a count in the same cycle, then stop at the top
+  // A clear leaves 0, or 1 when it meets a count, so that no event is lost; then stop at the top
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n)
       value <= 16'd0;
     else if (clear)
-      value <= 16'd0;
+      value <= {15'd0, count};
     else if (count && (value != 16'hFFFF))
       value <= value + 16'd1;
   end
diff --git a/tb/README.rst b/tb/README.rst
index 5830606..9d32d8a 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -12,12 +12,12 @@ The sign-off command runs the bench in Verilator, from a two-state start.
 ``make bench-4state`` runs every run on the RTL in the simulator in four
 states, with registers and memories starting at X. It prints the verdict and
 time of each run, and fails when a run exits non-zero or does not end with
-``BENCH PASS``. The nine runs take about 45 seconds together.
+``BENCH PASS``. The ten runs take about 60 seconds together.
 
 Runs
 ----
 
-You select a run with ``+test=NAME``. The sign-off command runs all nine.
+You select a run with ``+test=NAME``. The sign-off command runs all ten.
 
 .. list-table::
    :header-rows: 1
@@ -55,6 +55,11 @@ You select a run with ``+test=NAME``. The sign-off command runs all nine.
        interrupt the free-list initialization
    * - ``bist``
      - the memory test in mid-traffic, twice, and traffic after it
+   * - ``counter_race``
+     - a host clear of each of the 20 counters in every core cycle from 4
+       before to 4 after its count, from a value of 2 or more, against a read
+       at the same request time, writes to the addresses beside the counters
+       during a count, and all 20 counters read after each race
 
 Four-state start
 ----------------
@@ -177,6 +182,58 @@ cycles, so every cycle starts at the same phase of the slot round and of the
 reference. The step is repeated at four send times 10 ns apart, which moves the
 decision across the phases of the round.
 
+The counter race
+----------------
+
+From release 1.1 a counter that the hardware counts in the same core cycle as
+a host clear ends at 1. The pins do not show the core cycle of a count, so the
+``counter_race`` run judges each clear against a read. The core takes a read
+and a write of a register one cycle after the request reaches it, and the read
+returns the counts made before that cycle while the clear removes exactly
+those (Lippe-IRT interface, section Register map). The request is the SCK rise
+of the last address bit of a read, and of the last data bit of a write. Both
+cross to ``core_clk`` through the same synchronizer, so requests that come at
+the same time reach the core together. A clear must therefore leave 1 when the
+read with the same request time misses the count, and 0 when the read sees
+it. Release 1.0 differs at the one request time whose clear meets the count.
+
+The run sets a cycle of 8,000 ns, a whole number of slot rounds and reference
+periods, with ``RATE_CORR`` at 0, so that every counter counts once a cycle in
+the same core cycle of each cycle. Good frames into every port, each sent to
+the next port in the following green phase, make ``RX_FRAMES`` and
+``TX_FRAMES``. A red phase of 4,000 ns then leaves too short a green phase for
+any frame, so each port discards one frame a cycle (``DROPS``). Frames with a
+CRC error make ``RX_ERRORS``, and a cut-through entry whose window no frame
+reaches makes ``SCHED_MISS``. For each counter the run first clears it half a
+cycle away from the count. A read some cycles later returns that number of
+counts, plus 1 if it came after this cycle's count, and reads at different
+offsets in the cycle find the last request offset whose read misses the count.
+The run then clears the counter with the request in each core cycle from 4
+before to 4 after that offset, 3 ns after the core edge, and reads what is
+left. Before each of these clears the counter counts on until a read 200
+cycles after the count returns 2 or more, and the run fails if it does not.
+From such a value N a kept count leaves 1 and release 1.0 leaves 0, while an
+ignored clear leaves N + 1 and a clear that loses the count as well leaves N,
+so the four outcomes differ. One more clear at the offset that meets the count
+then races it from the 0 that the last clear left, where a clock gate that
+stays shut at 0 would keep 0. After that the run writes the unused address
+0x001F or one of the read-only ``RX_STAMP`` registers (0x0034 to 0x0037), in
+turn over the counters, with the request at the same offset. Reads at one
+offset before and after the write must differ by exactly the number of cycles
+between them.
+
+After each counter's race the run reads all 20 counters. A counter that was
+not raced since the previous set of reads must not fall or grow by more than
+one a cycle, plus one. Within a step, where the frames and the schedule stay
+as they are, it must also either stay or grow by one a cycle, so that a clear
+that reaches the wrong counter shows. Each step begins with a new set of
+reads three cycles after its change, which is held to the first rule alone.
+
+The run prints, for each counter, the reads of the search, the values that
+the clears start from and leave, the reads around the write, and each set of
+20 values. No counter reaches 0xFFFF in the run, so neither the stop there nor
+a clear that meets a count at 0xFFFF is tested.
+
 Mutants that survived the check
 --------------------------------
 
diff --git a/tb/irt_model.sv b/tb/irt_model.sv
index 44a21c0..c23144a 100644
--- a/tb/irt_model.sv
+++ b/tb/irt_model.sv
@@ -33,6 +33,9 @@ package irt_model_pkg;
   localparam int INIT_READ_EDGE = 8;
   localparam int INIT_RESUME_EDGE = 12;
 
+  // Counts that the model takes this close to a host clear of their counter may fall before, with or after it in the chip
+  localparam realtime CLEAR_MEET_WINDOW = 2000.0;
+
   function automatic realtime need_ns(int length);
     return (length + 20) * 80.0;
   endfunction
@@ -90,6 +93,8 @@ package irt_model_pkg;
     red_entry red[4][$];
     int counter_low[5][4];
     int counter_high[5][4];
+    realtime count_time[5][4];
+    realtime clear_time[5][4];
     int missing_drops[4];
     int ct_windows[4];
     int ct_cycles[4];
@@ -182,6 +187,8 @@ package irt_model_pkg;
         for (int c = 0; c < 5; c++) begin
           counter_low[c][p] = 0;
           counter_high[c][p] = 0;
+          count_time[c][p] = -1.0e9;
+          clear_time[c][p] = -1.0e9;
         end
       end
       cycle_start = -1.0;
@@ -212,8 +219,9 @@ package irt_model_pkg;
       if (address >= 16'h0020 && address < 16'h0034) begin
         int counter = (address - 16'h0020) / 4;
         int port = (address - 16'h0020) % 4;
-        counter_low[counter][port] = 0;
-        counter_high[counter][port] = 0;
+        counter_low[counter][port] = cleared_value(0, 0);
+        counter_high[counter][port] = cleared_value(now - count_time[counter][port] < CLEAR_MEET_WINDOW, 0);
+        clear_time[counter][port] = now;
       end
     endfunction
 
@@ -228,9 +236,20 @@ package irt_model_pkg;
         end
     endfunction
 
+    // Value that a host clear leaves on a counter: a count in the clear's own core cycle is kept
+    function int cleared_value(bit counted_with_clear, int counted_after);
+      int value = int'(counted_with_clear) + counted_after;
+      return value > 16'hFFFF ? 16'hFFFF : value;
+    endfunction
+
+    // Add a range of counts, which stop at 0xFFFF
     function void count(int counter, int port, int low, int high);
-      counter_low[counter][port] += low;
-      counter_high[counter][port] += high;
+      if (high > 0)
+        count_time[counter][port] = $realtime;
+      if ($realtime - clear_time[counter][port] < CLEAR_MEET_WINDOW)
+        low = 0;
+      counter_low[counter][port] = counter_low[counter][port] + low > 16'hFFFF ? 16'hFFFF : counter_low[counter][port] + low;
+      counter_high[counter][port] = counter_high[counter][port] + high > 16'hFFFF ? 16'hFFFF : counter_high[counter][port] + high;
     endfunction
 
     function int queue_of(byte_queue_t data);
diff --git a/tb/lippe_irt_tb.sv b/tb/lippe_irt_tb.sv
index ac1fb02..01ea09c 100644
--- a/tb/lippe_irt_tb.sv
+++ b/tb/lippe_irt_tb.sv
@@ -1812,6 +1812,319 @@ module lippe_irt_tb;
     check_counters("after BIST");
   endtask
 
+  // Counter race: every counter counts once a cycle of 800 core cycles (8000 ns of the timer), in the same core cycle of each
+  localparam int RACE_CYCLE = 800;
+  localparam int RACE_FRAME_START = 100;
+  localparam int RACE_SWEEP = 4;
+  localparam int RACE_REACH = 190;
+  localparam int RACE_AWAY = 200;
+  localparam logic [15:0] RACE_NEIGHBOURS[5] = '{16'h001F, 16'h0034, 16'h0035, 16'h0036, 16'h0037};
+  realtime race_origin;
+  int race_cycle;
+  int race_stimulus = 0;
+
+  // Last snapshot of every counter: value, request time of its read, and whether it was raced since
+  int snapshot_value[20];
+  realtime snapshot_time[20];
+  bit snapshot_raced[20];
+
+  function automatic string counter_name(int index);
+    string names[5] = '{"RX_FRAMES", "TX_FRAMES", "RX_ERRORS", "DROPS", "SCHED_MISS"};
+    return $sformatf("%s[%0d]", names[index / 4], index % 4);
+  endfunction
+
+  // Request time of a host access: 3 ns after the core edge at an offset in core cycles from the start of a cycle
+  function automatic realtime race_time(int cycle, int offset);
+    return race_origin + (cycle * RACE_CYCLE + offset) * period_ns + 3.0;
+  endfunction
+
+  function automatic int race_now();
+    return int'($floor(($realtime - race_origin) / (RACE_CYCLE * period_ns)));
+  endfunction
+
+  // Wait for the first cycle, from race_cycle on, in which a transfer can still put its request at the offset
+  task automatic race_wait(int offset, realtime lead, output int cycle);
+    cycle = race_cycle;
+    while (race_time(cycle, offset) - lead < $realtime)
+      cycle++;
+    race_cycle = cycle;
+    wait_until(race_time(cycle, offset) - lead);
+  endtask
+
+  // Read a counter with the request (last address bit) at an offset
+  task automatic race_read(int counter, int port, int offset, output int cycle, output int value);
+    logic [31:0] data;
+    race_wait(offset, spi.setup + spi.half_period + 23 * 2.0 * spi.half_period, cycle);
+    reg_read(A_COUNTERS + 16'(4 * counter + port), data);
+    value = $isunknown(data) ? -1 : int'(data);
+  endtask
+
+  // Write a register with the request (last data bit) at an offset
+  task automatic race_write(logic [15:0] address, logic [31:0] data, int offset, output int cycle);
+    race_wait(offset, spi.setup + spi.half_period + 55 * 2.0 * spi.half_period, cycle);
+    reg_write(address, data);
+  endtask
+
+  // Clear a counter with the request at an offset
+  task automatic race_clear(int counter, int port, int offset, output int cycle);
+    race_write(A_COUNTERS + 16'(4 * counter + port), 0, offset, cycle);
+  endtask
+
+  // Read all 20 counters and judge each one not raced since the last snapshot against its own last read. Any counter
+  // grows by at most one a cycle, plus one for the read offsets; within a step it either stays or counts once a cycle.
+  task automatic race_snapshot(string what, bit steady);
+    string values = "";
+    int judged = 0;
+    for (int index = 0; index < 20; index++) begin
+      string name = counter_name(index);
+      realtime request = $realtime + spi.setup + spi.half_period + 23 * 2.0 * spi.half_period;
+      logic [31:0] data;
+      int value;
+      reg_read(A_COUNTERS + 16'(index), data);
+      value = $isunknown(data) ? -1 : int'(data);
+      values = {values, index % 4 == 0 && index > 0 ? " |" : "", $sformatf(" %0d", value)};
+
+      // Allow the synchronizer a few core cycles either way
+      if (snapshot_time[index] >= 0.0 && !snapshot_raced[index]) begin
+        real cycles = (request - snapshot_time[index]) / (RACE_CYCLE * period_ns);
+        int least = int'($floor(cycles - 0.01));
+        int most = int'($floor(cycles + 0.01)) + 1;
+        int growth = value - snapshot_value[index];
+        judged++;
+        if (value < 0 || growth < 0 || growth > most)
+          model.fail($sformatf("counter race: %s reads %0d after %s, %0d before, %.2f cycles apart", name, value, what,
+                               snapshot_value[index], cycles));
+        else if (steady && growth != 0 && growth < least)
+          model.fail($sformatf("counter race: %s grows from %0d to %0d after %s in %.2f cycles, neither none nor one a cycle",
+                               name, snapshot_value[index], value, what, cycles));
+      end
+      snapshot_value[index] = value;
+      snapshot_time[index] = request;
+      snapshot_raced[index] = 0;
+    end
+    if (steady)
+      $display("  counters after %s:%s (%0d judged)", what, values, judged);
+    else
+      $display("  counters after %s:%s (%0d judged, new baseline)", what, values, judged);
+  endtask
+
+  // Send a 64-byte frame into every port in every cycle, to the next port's station: 1 good frames, 2 bad frames
+  task automatic race_frames(int first_cycle);
+    for (int cycle = first_cycle; ; cycle++) begin
+      wait_until(race_time(cycle, RACE_FRAME_START) - 2000.0);
+      if (race_stimulus > 0)
+        for (int p = 0; p < 4; p++) begin
+          rx_job job = make_job(p, station((p + 1) % 4), -1, 64);
+          if (race_stimulus == 2)
+            job.corrupt_byte = 20;
+          job.not_before = race_time(cycle, RACE_FRAME_START);
+          send(job);
+        end
+    end
+  endtask
+
+  // Read a counter at an offset and tell whether this cycle's count was seen: 0 or 1, and -1 for any other value
+  task automatic race_seen(string name, int counter, int port, int offset, int clear_cycle, output int seen,
+                           inout string offsets, inout string reads);
+    int cycle;
+    int value;
+    race_read(counter, port, offset, cycle, value);
+    seen = value - (cycle - clear_cycle);
+    offsets = {offsets, $sformatf(" %0d", offset)};
+    reads = {reads, $sformatf(" %0d", seen)};
+    if (seen != 0 && seen != 1) begin
+      model.fail($sformatf("counter race: %s reads %0d at offset %0d, %0d cycles after the clear", name, value, offset, cycle - clear_cycle));
+      seen = -1;
+    end
+  endtask
+
+  // Race a clear against one counter's count near an offset, and return the offset at which a request meets the count.
+  // The search starts 16 cycles wide around a guessed offset, or 1 wide at the offset that the previous port met.
+  task automatic race_counter(int counter, int port, int center, bit known, output int meet);
+    string name = counter_name(4 * counter + port);
+    string offsets = "";
+    string reads = "";
+    string clears = "";
+    string expected_clears = "";
+    string starts = "";
+    int clear_cycle;
+    int level_cycle;
+    int level;
+    int later_cycle;
+    int later;
+    int write_cycle;
+    logic [15:0] neighbour;
+    int low = known ? center : center - 8;
+    int high = known ? center + 1 : center + 8;
+    int step = 16;
+    int seen;
+    meet = -1;
+
+    // Clear half a cycle from the count, then widen the window until one read misses the count and another sees it.
+    // Reads stay within RACE_REACH cycles of the center, so each follows exactly one count per cycle since the clear.
+    race_clear(counter, port, center - RACE_CYCLE / 2, clear_cycle);
+    race_seen(name, counter, port, low, clear_cycle, seen, offsets, reads);
+    if (seen == 1) begin
+      while (seen == 1 && low > center - RACE_REACH) begin
+        high = low;
+        low = high - step < center - RACE_REACH ? center - RACE_REACH : high - step;
+        step *= 2;
+        race_seen(name, counter, port, low, clear_cycle, seen, offsets, reads);
+      end
+      seen = seen == 0 ? 1 : -1;
+    end else if (seen == 0) begin
+      race_seen(name, counter, port, high, clear_cycle, seen, offsets, reads);
+      while (seen == 0 && high < center + RACE_REACH) begin
+        low = high;
+        high = low + step > center + RACE_REACH ? center + RACE_REACH : low + step;
+        step *= 2;
+        race_seen(name, counter, port, high, clear_cycle, seen, offsets, reads);
+      end
+    end
+    if (seen != 1) begin
+      model.fail($sformatf("counter race: %s, no count found within %0d cycles of offset %0d (reads at%s see%s)", name, RACE_REACH,
+                           center, offsets, reads));
+      return;
+    end
+
+    // Halve the window to the last offset whose read misses the count
+    while (high - low > 1) begin
+      int middle = (low + high) / 2;
+      race_seen(name, counter, port, middle, clear_cycle, seen, offsets, reads);
+      if (seen < 0)
+        return;
+      if (seen == 1)
+        high = middle;
+      else
+        low = middle;
+    end
+    meet = low;
+    $display("  %s: reads at offsets%s see%s, so a request at offset %0d meets the count", name, offsets, reads, meet);
+
+    // Clear at every offset around the count and read what is left. A read and a write whose requests come at the same
+    // time are handled in the same core cycle, so the clear must keep the count exactly where the read missed it.
+    // Each clear races from a value N of 2 or more, read away from the count in the cycle before, so that a kept
+    // count (1), an ignored clear (N + 1) and a lost clear and count (N) all end differently.
+    race_read(counter, port, meet + RACE_AWAY, level_cycle, level);
+    for (int offset = meet - RACE_SWEEP; offset <= meet + RACE_SWEEP; offset++) begin
+      int expected = model.cleared_value(offset == meet, offset < meet ? 1 : 0);
+      logic [31:0] data;
+      int cycle;
+      starts = {starts, $sformatf(" %0d", level)};
+      if (level < 2)
+        model.fail($sformatf("counter race: %s reads %0d before the clear at %0d cycles from the count, expected 2 or more",
+                             name, level, offset - meet));
+      race_clear(counter, port, offset, cycle);
+      reg_read(A_COUNTERS + 16'(4 * counter + port), data);
+      clears = {clears, $sformatf(" %0d", data)};
+      expected_clears = {expected_clears, $sformatf(" %0d", expected)};
+      if (data !== expected)
+        model.fail($sformatf("counter race: %s, a clear %0d cycles from the count left %0d, expected %0d", name, offset - meet, data, expected));
+
+      // Let the counter count once or twice more, until it reaches 2
+      if (offset < meet + RACE_SWEEP) begin
+        race_read(counter, port, meet + RACE_AWAY, level_cycle, level);
+        if (level < 2)
+          race_read(counter, port, meet + RACE_AWAY, level_cycle, level);
+      end
+    end
+    $display("  %s: clears at offsets %0d to %0d race from%s and leave%s, expected%s", name, meet - RACE_SWEEP, meet + RACE_SWEEP,
+             starts, clears, expected_clears);
+
+    // Race the count again from the 0 that the last clear left, because a clock gate that stays shut at 0 would lose it
+    begin
+      int expected = model.cleared_value(1, 0);
+      logic [31:0] data;
+      int cycle;
+      race_clear(counter, port, meet, cycle);
+      reg_read(A_COUNTERS + 16'(4 * counter + port), data);
+      if (data !== expected)
+        model.fail($sformatf("counter race: %s, a clear that meets the count from 0 left %0d, expected %0d", name, data, expected));
+      $display("  %s: a clear at offset %0d from 0 leaves %0d, expected %0d", name, meet, data, expected);
+    end
+    race_read(counter, port, meet + RACE_AWAY, level_cycle, level);
+    if (level < 2)
+      race_read(counter, port, meet + RACE_AWAY, level_cycle, level);
+
+    // Write a neighbouring address with the request where a clear would meet the count, and see the counter count on
+    neighbour = RACE_NEIGHBOURS[(4 * counter + port) % 5];
+    race_write(neighbour, 32'hFFFF_FFFF, meet, write_cycle);
+    race_read(counter, port, meet + RACE_AWAY, later_cycle, later);
+    if (later != level + later_cycle - level_cycle)
+      model.fail($sformatf("counter race: %s reads %0d in cycle %0d and %0d in cycle %0d, across a write to 0x%04x at offset %0d",
+                           name, level, level_cycle, later, later_cycle, neighbour, meet));
+    $display("  %s: reads %0d and %0d at offset %0d of cycles %0d and %0d, across a write to 0x%04x at offset %0d", name, level,
+             later, meet + RACE_AWAY, level_cycle, later_cycle, neighbour, meet);
+  endtask
+
+  // Race the counter of every port, starting each search where the previous port's count was
+  task automatic race_ports(int counter, int center);
+    bit known = 0;
+    for (int p = 0; p < 4; p++) begin
+      int meet;
+      race_counter(counter, p, center, known, meet);
+      known = meet >= 0;
+      if (known)
+        center = meet;
+      snapshot_raced[4 * counter + p] = 1;
+      race_snapshot(counter_name(4 * counter + p), 1);
+    end
+  endtask
+
+  // Take a fresh snapshot where a step changes the stimulus, once the counters follow the new stimulus
+  task automatic race_baseline();
+    wait_until(race_time(race_cycle, 0));
+    race_snapshot("the change of stimulus", 0);
+  endtask
+
+  // Host clear against the count of every counter
+  task automatic test_counter_race();
+    int frame_end = RACE_FRAME_START + (64 + 8) * 8;
+    step("counter_race", "a host clear meets the count of each of the 20 counters, in every core cycle from 4 before to 4 after");
+    watchdog_us = 10000.0;
+    for (int index = 0; index < 20; index++)
+      snapshot_time[index] = -1.0;
+    bring_up(10 * RACE_CYCLE, 500, 4'b0000);
+    enable_switch(4'b0000);
+    model.enabled = 0;
+    wait_cycle_start();
+    @(posedge clk);
+    race_origin = $realtime;
+    race_stimulus = 1;
+    fork
+      race_frames(1);
+    join_none
+    race_cycle = 4;
+
+    // Search from the end of the received frame and from the end of the one sent in the next green phase
+    step("race good frames", "every port receives a good frame and sends one to the next port in every cycle");
+    race_baseline();
+    race_ports(RX_FRAMES, frame_end);
+    race_ports(TX_FRAMES, (500 + 25) / 10 + (64 + 8) * 8);
+
+    // Lengthen red so that no frame ever fits the green phase, and every port discards one frame a cycle
+    step("race discarded frames", "a red phase of 4000 ns leaves too short a green phase, and each port discards one frame a cycle");
+    reg_write(A_RED_LEN, 4000);
+    race_cycle = race_now() + 3;
+    race_baseline();
+    race_ports(DROPS, frame_end);
+
+    step("race bad frames", "every port receives a frame with a CRC error in every cycle");
+    race_stimulus = 2;
+    race_cycle = race_now() + 3;
+    race_baseline();
+    race_ports(RX_ERRORS, frame_end);
+
+    // Stop the frames and give each port a cut-through entry whose window from 1000 to 3000 ns stays empty
+    step("race missed windows", "every port skips a cut-through entry whose window no frame reaches, in every cycle");
+    race_stimulus = 0;
+    for (int p = 0; p < 4; p++)
+      write_entry(p, 0, 2000, 16'h8000 + p, 64, (p + 1) % 4, 0, 0, 1);
+    race_cycle = race_now() + 3;
+    race_baseline();
+    race_ports(SCHED_MISS, 300);
+  endtask
+
   // Pick the test from the plusargs
   initial begin
     string test;
@@ -1832,6 +2145,7 @@ module lippe_irt_tb;
       "spi": test_spi();
       "reset": test_reset();
       "bist": test_bist();
+      "counter_race": test_counter_race();
       default: model.fail($sformatf("unknown test %s", test));
     endcase
     report_cut_through();
