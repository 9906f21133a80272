// Reference model and scoreboard

package irt_model_pkg;

  import irt_frame_pkg::*;

  // Counter indices, in register order
  localparam int RX_FRAMES = 0;
  localparam int TX_FRAMES = 1;
  localparam int RX_ERRORS = 2;
  localparam int DROPS = 3;
  localparam int SCHED_MISS = 4;

  // Boundary tolerance: sync_cycle shows the cycle start up to 30 ns late
  localparam realtime EDGE_TOLERANCE = 40.0;

  // Flag a held frame only when it fit by more than the boundary uncertainty and one transmit phase
  localparam realtime HELD_TOLERANCE = 60.0;
  localparam realtime ORDER_WINDOW = 300.0;

  // Margins on the store-and-forward latency, which the specification does not bound
  localparam realtime PRIORITY_MARGIN = 50.0;
  localparam realtime HELD_MARGIN = 50.0;

  // Arming of the SPI after the chip reset, in core clock edges counted from the first edge that finds rst_n high
  localparam int ARM_EDGE = 6;
  localparam int CS_SAMPLE_EDGE = 4;

  // Free-list initialization: the edge that writes descriptor 0, counted like ARM_EDGE, and the edges of a
  // descriptor read's pause, counted from the first core edge after the SCK rise of its last address bit
  localparam int INIT_FIRST_EDGE = 5;
  localparam int INIT_STOP_EDGE = 7;
  localparam int INIT_READ_EDGE = 8;
  localparam int INIT_RESUME_EDGE = 12;

  // Counts that the model takes this close to a host clear of their counter may fall before, with or after it in the chip
  localparam realtime CLEAR_MEET_WINDOW = 2000.0;

  function automatic realtime need_ns(int length);
    return (length + 20) * 80.0;
  endfunction

  // A frame expected on an egress port in the green phase
  class green_entry;
    byte_queue_t bytes;
    int ingress;
    int egress;
    int queue;
    realtime ready;
    bit optional;
    bit droppable;
    bit long_drop;
    int unsigned serial;
  endclass

  // A frame planned for the red phase
  class red_entry;
    int kind;                 // 0 local frame, 1 cut-through
    byte_queue_t bytes;
    rx_job job;
    realtime earliest;
    realtime latest;
    int port;
  endclass

  class irt_model;
    bit enabled = 0;
    int failures = 0;
    string first_failure = "";
    realtime period = 10.0;

    // Register mirror
    bit switch_en = 0;
    bit [3:0] port_en = 0;
    bit [3:0] preempt = 0;
    int queues = 4;
    int cycle_len = 0;
    int red_len = 0;
    int line_delay[4] = '{0, 0, 0, 0};
    realtime switch_times[$];
    bit switch_values[$];
    realtime last_reset = -1.0e9;
    realtime delivered[int unsigned];
    realtime store_latency_min = 1.0e9;
    realtime last_ct_end[4] = '{-1.0e9, -1.0e9, -1.0e9, -1.0e9};

    // Forwarding table: station address to port
    int table_port[bit [47:0]];
    realtime table_time[bit [47:0]];

    // Expectations
    green_entry green[4][$];
    red_entry red[4][$];
    int counter_low[5][4];
    int counter_high[5][4];
    realtime count_time[5][4];
    realtime clear_time[5][4];
    int missing_drops[4];
    int ct_windows[4];
    int ct_cycles[4];
    int ct_taken[4];

    // Local frames planned in every cycle: send time and bytes per port
    int local_time[4][$];
    byte_queue_t local_bytes[4][$];

    // Phase tracking from sync_cycle and sync_red
    realtime cycle_start = -1.0;
    realtime previous_cycle_start = -1.0;
    realtime green_start = 0;
    bit first_cycle_seen = 0;
    tx_record pending_tx[4][$];
    tx_record all_tx[4][$];
    bit cut_open[4];

    // Latency figures
    real ct_latency_max = -1.0;
    real ct_latency_fixed = -1.0;
    int ct_frames = 0;
    realtime store_latency_max = 0;
    int store_samples = 0;
    int green_frames = 0;
    int held_checks = 0;

    function void fail(string reason);
      failures++;
      if (first_failure == "")
        first_failure = reason;
      if (failures <= 30)
        $display("BENCH FAIL: %s (at %0t)", reason, $realtime);
    endfunction

    // Take the first transfer after a chip reset only if spi_cs_n was still high at the sampling edge
    // and the shift logic is released before the first SCK rise
    function bit spi_taken(realtime first_edge, realtime cs_fall, realtime first_rise);
      return cs_fall > first_edge + (CS_SAMPLE_EDGE - 1) * period && first_rise > first_edge + (ARM_EDGE - 1) * period;
    endfunction

    // Word that the initialization writes into a descriptor
    function bit [31:0] init_descriptor(int descriptor);
      return {5'd0, 8'(descriptor + 1), 19'd0};
    endfunction

    // Edge at which the initialization writes a descriptor, given the first core edge after the last
    // address bit of every descriptor read on its side since the reset
    function int init_write_edge(int descriptor, int read_edges[$]);
      int edge_index = INIT_FIRST_EDGE - 1;
      for (int n = 0; n <= descriptor; n++) begin
        edge_index++;
        foreach (read_edges[i])
          if (edge_index >= read_edges[i] + INIT_STOP_EDGE - 1 && edge_index < read_edges[i] + INIT_RESUME_EDGE - 1)
            edge_index = read_edges[i] + INIT_RESUME_EDGE - 1;
      end
      return edge_index;
    endfunction

    // Whether a descriptor read takes the initialized word, or the one held from before the reset
    function bit init_seen(int descriptor, int read_edges[$], int read);
      return init_write_edge(descriptor, read_edges) < read_edges[read] + INIT_READ_EDGE - 1;
    endfunction

    function void note(string text);
      $display("  model: %s", text);
    endfunction

    // Clear everything that a chip reset clears
    function void on_reset(realtime now);
      switch_en = 0;
      port_en = 0;
      preempt = 0;
      cycle_len = 0;
      red_len = 0;
      foreach (line_delay[i]) line_delay[i] = 0;
      table_port.delete();
      table_time.delete();
      for (int p = 0; p < 4; p++) begin
        green[p].delete();
        red[p].delete();
        local_time[p].delete();
        local_bytes[p].delete();
        pending_tx[p].delete();
        cut_open[p] = 0;
        missing_drops[p] = 0;
        ct_windows[p] = 0;
        ct_cycles[p] = 0;
        ct_taken[p] = 0;
        for (int c = 0; c < 5; c++) begin
          counter_low[c][p] = 0;
          counter_high[c][p] = 0;
          count_time[c][p] = -1.0e9;
          clear_time[c][p] = -1.0e9;
        end
      end
      cycle_start = -1.0;
      previous_cycle_start = -1.0;
      first_cycle_seen = 0;
      last_reset = now;
      switch_times.push_back(now);
      switch_values.push_back(1'b0);
    endfunction

    // Mirror a host register write
    function void on_write(bit [15:0] address, bit [31:0] data, realtime now);
      case (address)
        16'h0001: begin
          switch_times.push_back(now);
          switch_values.push_back(data[0]);
          switch_en = data[0];
          port_en = data[7:4];
          preempt = data[11:8];
          if (data[0])
            green_start = now;
        end
        16'h000B: cycle_len = int'(data[23:0]);
        16'h000C: red_len = int'(data[23:0]);
        16'h0018, 16'h0019, 16'h001A, 16'h001B: line_delay[address - 16'h0018] = int'(data[15:0]);
        default: ;
      endcase
      if (address >= 16'h0020 && address < 16'h0034) begin
        int counter = (address - 16'h0020) / 4;
        int port = (address - 16'h0020) % 4;
        counter_low[counter][port] = cleared_value(0, 0);
        counter_high[counter][port] = cleared_value(now - count_time[counter][port] < CLEAR_MEET_WINDOW, 0);
        clear_time[counter][port] = now;
      end
    endfunction

    // Windows that closed with no frame: every window of the finished cycles, and some of the current one
    function void settle_misses();
      for (int p = 0; p < 4; p++)
        if (ct_windows[p] > 0) begin
          counter_low[SCHED_MISS][p] = (ct_cycles[p] - 1) * ct_windows[p] - ct_taken[p];
          counter_high[SCHED_MISS][p] = ct_cycles[p] * ct_windows[p] - ct_taken[p];
          if (counter_low[SCHED_MISS][p] < 0)
            counter_low[SCHED_MISS][p] = 0;
        end
    endfunction

    // Value that a host clear leaves on a counter: a count in the clear's own core cycle is kept
    function int cleared_value(bit counted_with_clear, int counted_after);
      int value = int'(counted_with_clear) + counted_after;
      return value > 16'hFFFF ? 16'hFFFF : value;
    endfunction

    // Add a range of counts, which stop at 0xFFFF
    function void count(int counter, int port, int low, int high);
      if (high > 0)
        count_time[counter][port] = $realtime;
      if ($realtime - clear_time[counter][port] < CLEAR_MEET_WINDOW)
        low = 0;
      counter_low[counter][port] = counter_low[counter][port] + low > 16'hFFFF ? 16'hFFFF : counter_low[counter][port] + low;
      counter_high[counter][port] = counter_high[counter][port] + high > 16'hFFFF ? 16'hFFFF : counter_high[counter][port] + high;
    endfunction

    function int queue_of(byte_queue_t data);
      int pcp = frame_pcp(data);
      return pcp < 0 ? 0 : (pcp * queues) / 8;
    endfunction

    // Decide whether a receive port took a frame: 1 yes, 0 no, 2 either
    function int accepted(rx_job job);
      bit value = 0;
      bit seen_on = 0;
      bit seen_off = 0;
      realtime from = job.start_time - 1000.0;
      realtime to = job.end_time + 1000.0;
      foreach (switch_times[i]) begin
        if (switch_times[i] <= from)
          value = switch_values[i];
        else if (switch_times[i] <= to) begin
          if (switch_values[i])
            seen_on = 1;
          else
            seen_off = 1;
        end
      end
      if (value)
        seen_on = 1;
      else
        seen_off = 1;
      if (seen_on && seen_off)
        return 2;
      return seen_on ? 1 : 0;
    endfunction

    // Add a green expectation on one egress port
    function green_entry expect_green(int egress, byte_queue_t bytes, int ingress, realtime ready, bit optional);
      green_entry entry = new();
      entry.bytes = bytes;
      entry.ingress = ingress;
      entry.egress = egress;
      entry.queue = queue_of(bytes);
      entry.ready = ready;
      entry.optional = optional;
      entry.long_drop = !preempt[egress] && cycle_len > 0 && need_ns(bytes.size()) > real'(cycle_len - red_len);
      green[egress].push_back(entry);
      return entry;
    endfunction

    function void on_rx_start(rx_job job);
      red_entry entry;
      if (!enabled || job.ct_egress < 0)
        return;
      entry = new();
      entry.kind = 1;
      entry.job = job;
      entry.port = job.ct_egress;
      entry.earliest = job.start_time;
      entry.latest = job.start_time + 600.0;
      red[job.ct_egress].push_back(entry);
    endfunction

    // Forward a frame that a PHY model finished sending into the chip
    function void on_rx_done(rx_job job);
      int taken;
      int port = job.port;
      bit [47:0] destination;
      bit [3:0] mask;
      bit optional;
      if (!enabled)
        return;
      if (job.raw) begin
        if (job.reassembled.size() > 0 && accepted(job) == 1) begin
          count(RX_FRAMES, port, 1, 1);
          forward(port, job.reassembled, job.end_time, 0, 0, job.serial, job.start_time);
        end
        return;
      end
      taken = accepted(job);
      if (taken == 0)
        return;
      optional = (taken == 2) || job.optional;
      if (!job.good()) begin
        count(RX_ERRORS, port, optional ? 0 : 1, 1);
        return;
      end
      if (job.ct_egress >= 0) begin
        count(RX_FRAMES, port, 0, 1);
        return;
      end
      count(RX_FRAMES, port, (optional || job.droppable) ? 0 : 1, 1);
      forward(port, job.data, job.end_time, optional, job.droppable, job.serial, job.start_time);
    endfunction

    // Expect a frame on its egress ports as the address table decides
    function void forward(int port, byte_queue_t data, realtime ready, bit optional, bit droppable, int unsigned serial, realtime start);
      bit [47:0] destination = frame_destination(data);
      bit [3:0] mask = 4'b0;
      bit [3:0] maybe = 4'b0;
      if (destination[40] || !table_port.exists(destination)) begin
        mask = port_en;
      end else begin
        mask[table_port[destination]] = 1'b1;
        if (table_time[destination] > start - 1000.0)
          maybe = port_en;
      end
      mask[port] = 1'b0;
      maybe[port] = 1'b0;
      if (!optional) begin
        bit [47:0] source = frame_source(data);
        if (!table_port.exists(source) || table_port[source] != port)
          table_time[source] = ready;
        table_port[source] = port;
      end
      for (int p = 0; p < 4; p++)
        if (mask[p] || maybe[p]) begin
          green_entry entry = expect_green(p, data, port, ready, optional || !mask[p]);
          entry.serial = serial;
          entry.droppable = droppable;
        end
    endfunction

    // Register the planned local frames of one cycle
    function void plan_local(int port, int send_time, byte_queue_t bytes);
      local_time[port].push_back(send_time);
      local_bytes[port].push_back(bytes);
    endfunction

    function void clear_local();
      for (int p = 0; p < 4; p++) begin
        local_time[p].delete();
        local_bytes[p].delete();
      end
    endfunction

    function void on_transmission(tx_record record);
      if (!enabled)
        return;
      pending_tx[record.port].push_back(record);
      all_tx[record.port].push_back(record);
      if (record.first_of_cut) begin
        if (!preempt[record.port])
          fail($sformatf("port %0d cut a frame although its partner is not preemption capable", record.port));
        cut_open[record.port] = 1;
      end
    endfunction

    // Match a complete frame from a transmit port
    function void on_frame(int port, byte_queue_t bytes, tx_record records[$]);
      tx_record first = records[0];
      if (!enabled)
        return;
      for (int i = 0; i < red[port].size(); i++) begin
        red_entry entry = red[port][i];
        if (records.size() == 1 && first.start_time >= entry.earliest && first.start_time <= entry.latest) begin
          first.red = 1;
          check_red(entry, bytes, first);
          red[port].delete(i);
          return;
        end
      end
      check_green(port, bytes, records);
    endfunction

    function void check_red(red_entry entry, byte_queue_t bytes, tx_record record);
      byte_queue_t expected;
      int size;
      int split;
      real latency;
      if (entry.kind == 0) begin
        if (bytes != entry.bytes || !fcs_ok(bytes))
          fail($sformatf("port %0d local frame differs from the host cells (%0d bytes, expected %0d)", entry.port, bytes.size(), entry.bytes.size()));
        else
          note($sformatf("port %0d local frame of %0d bytes left %.0f ns after the cycle start", entry.port, bytes.size(), record.start_time - cycle_start));
        count(TX_FRAMES, entry.port, 1, 1);
        return;
      end

      expected = entry.job.received_bytes();
      size = expected.size();
      ct_taken[entry.port]++;
      count(TX_FRAMES, entry.port, 0, 1);
      if (record.delimiter != DELIM_SFD)
        fail($sformatf("port %0d cut-through frame left with a preemption delimiter", entry.port));
      if (bytes.size() != size) begin
        fail($sformatf("port %0d cut-through frame has %0d bytes, %0d came in on port %0d", entry.port, bytes.size(), size, entry.job.port));
        return;
      end
      split = 0;
      while (split < size && bytes[split] == expected[split])
        split++;
      for (int i = split; i < size; i++)
        if (bytes[i] != ~expected[i] && !(i == split && partly_inverted(bytes[i], expected[i]))) begin
          fail($sformatf("port %0d cut-through byte %0d is 0x%02x, received 0x%02x (neither forwarded nor inverted)", entry.port, i, bytes[i], expected[i]));
          return;
        end
      case (entry.job.ct_mode)
        0: if (split != size)
             fail($sformatf("port %0d cut-through frame inverted from byte %0d although it was good", entry.port, split));
        1: begin
          if (fcs_ok(bytes))
            fail($sformatf("port %0d forwarded a frame corrupted on the cable with a right CRC", entry.port));
          if (split < size - 4)
            fail($sformatf("port %0d stomped a frame with a receive CRC error from byte %0d, ahead of its CRC", entry.port, split));
        end
        2: begin
          if (fcs_ok(bytes) || split == size)
            fail($sformatf("port %0d forwarded a frame with the wrong FrameID unchanged", entry.port));
          if (split < 14)
            fail($sformatf("port %0d stomped from byte %0d, ahead of the FrameID", entry.port, split));
        end
        default: ;
      endcase
      if (entry.job.ct_mode != 0)
        note($sformatf("port %0d cut-through frame from port %0d left with bytes inverted from %0d of %0d", entry.port, entry.job.port, split, size));

      latency = (record.delimiter_time - entry.job.delimiter_time) / period;
      ct_frames++;
      if (latency > ct_latency_max)
        ct_latency_max = latency;
      if (ct_latency_fixed < 0)
        ct_latency_fixed = latency;
      else if (latency > ct_latency_fixed + 0.05 || latency < ct_latency_fixed - 0.05)
        fail($sformatf("port %0d cut-through latency %.1f cycles, earlier frames had %.1f", entry.port, latency, ct_latency_fixed));
      if (latency > 21.0)
        fail($sformatf("port %0d cut-through latency %.1f cycles is above 21", entry.port, latency));
      if (record.start_time < entry.job.start_time)
        fail($sformatf("port %0d cut-through preamble started ahead of the incoming one", entry.port));
      note($sformatf("port %0d cut-through from port %0d: latency %.1f cycles, preamble %0d dibits, input %.0f ns after the cycle start",
                     entry.port, entry.job.port, latency, record.preamble_dibits, entry.job.start_time - cycle_start));
      record.back_to_back_input = entry.job.start_time > last_ct_end[entry.job.port] &&
                                  entry.job.start_time - last_ct_end[entry.job.port] <= 961.0;
      last_ct_end[entry.job.port] = entry.job.end_time;
    endfunction

    // Accept a byte whose first dibits left before the transmit lane started to invert
    function bit partly_inverted(byte unsigned sent, byte unsigned received);
      for (int k = 1; k < 4; k++)
        if (((sent ^ received) & ((8'd1 << (2 * k)) - 8'd1)) == 8'd0 && ((sent ^ ~received) >> (2 * k)) == 8'd0)
          return 1;
      return 0;
    endfunction

    function void check_green(int port, byte_queue_t bytes, tx_record records[$]);
      int found = -1;
      green_entry entry;
      tx_record first = records[0];
      for (int i = 0; i < green[port].size(); i++)
        if (found < 0 && green[port][i].bytes == bytes)
          found = i;
      if (found < 0) begin
        fail($sformatf("port %0d sent an unexpected frame of %0d bytes (%s...)", port, bytes.size(), hex_bytes(bytes, 0, 24)));
        return;
      end
      entry = green[port][found];
      if (entry.long_drop)
        fail($sformatf("port %0d sent a frame of %0d bytes that is longer than the green phase", port, bytes.size()));
      if (cut_open[port] && records.size() == 1)
        fail($sformatf("port %0d sent another frame while it held a cut frame", port));
      if (records.size() > 1)
        cut_open[port] = 0;

      // Check the order within the queue
      for (int i = 0; i < found; i++) begin
        green_entry previous = green[port][i];
        if (previous.queue == entry.queue && !previous.optional && !previous.long_drop && previous.ready < entry.ready - ORDER_WINDOW) begin
          if (previous.droppable) begin
            missing_drops[previous.ingress]++;
            previous.optional = 1;
          end else
            fail($sformatf("port %0d queue %0d sent frame %0d ahead of frame %0d that was queued earlier", port, entry.queue, entry.serial, previous.serial));
        end
      end

      // Note the higher-priority heads that were ready when it started
      for (int q = entry.queue + 1; q < queues; q++)
        for (int i = 0; i < green[port].size(); i++)
          if (green[port][i].queue == q) begin

            // Skip a queue whose head the chip may not hold or must discard first
            if (!green[port][i].long_drop && !green[port][i].optional &&
                green[port][i].ready + store_latency_max + PRIORITY_MARGIN < first.start_time && store_samples > 0) begin
              first.higher_heads.push_back(green[port][i].bytes.size());
              first.higher_serials.push_back(green[port][i].serial);
              first.higher_ready.push_back(green[port][i].ready);
            end
            break;
          end
      green[port].delete(found);
      delivered[entry.serial] = first.start_time;

      // Forget optional frames queued well before this one, since the queue would have sent them first
      begin
        green_entry kept[$];
        for (int i = 0; i < green[port].size(); i++)
          if (!(green[port][i].optional && green[port][i].queue == entry.queue && green[port][i].ready < entry.ready - ORDER_WINDOW))
            kept.push_back(green[port][i]);
          else if (green[port][i].long_drop)
            count(DROPS, port, 0, 1);
        green[port] = kept;
      end
      green_frames++;
      count(TX_FRAMES, port, entry.optional ? 0 : 1, 1);
      foreach (records[i]) begin
        records[i].available = entry.ready;
        records[i].queue = entry.queue;
        records[i].serial = entry.serial;
      end

      // Learn the store-and-forward latency from a frame that found its port idle
      if (records.size() == 1 && first.start_time > green_start + 2000.0 && idle_before(port, first)) begin
        realtime latency = first.start_time - entry.ready;
        if (latency > store_latency_max)
          store_latency_max = latency;
        if (latency < store_latency_min)
          store_latency_min = latency;
        store_samples++;
      end
      if (records.size() > 1)
        check_cut(port, records);
    endfunction

    function bit idle_before(int port, tx_record record);
      for (int i = 0; i < all_tx[port].size(); i++)
        if (all_tx[port][i] != record && all_tx[port][i].end_time <= record.start_time &&
            all_tx[port][i].end_time + 960.0 + 200.0 > record.start_time)
          return 0;
      return 1;
    endfunction

    // Check the cut point against the rules of the gate
    function void check_cut(int port, tx_record records[$]);
      tx_record first = records[0];
      int length = first.frame_length;
      int front = first.cut_bytes;
      int best_low;
      int best_high;
      realtime left;
      if (front % 64 != 0)
        fail($sformatf("port %0d cut a frame after %0d bytes, not a multiple of 64", port, front));
      if (length - front < 64)
        fail($sformatf("port %0d left a last fragment of %0d bytes", port, length - front));
      if (!first.assigned)
        return;
      left = first.port_red_start - first.start_time;
      if (need_ns(length) <= left - EDGE_TOLERANCE)
        fail($sformatf("port %0d cut a frame of %0d bytes that fit before its red start", port, length));
      best_low = best_cut(length, left - EDGE_TOLERANCE);
      best_high = best_cut(length, left + EDGE_TOLERANCE);
      if (front != best_low && front != best_high)
        fail($sformatf("port %0d cut after %0d bytes, the last legal boundary was %0d", port, front, best_high));
      else
        note($sformatf("port %0d cut a %0d-byte frame after %0d bytes, %.0f ns before its red start", port, length, front, left - (front + 24) * 80.0));
    endfunction

    function int best_cut(int length, realtime left);
      int best = 0;
      for (int m = 1; 64 * m + 64 <= length; m++)
        if ((64 * m + 24) * 80.0 <= left)
          best = 64 * m;
      return best;
    endfunction

    // Judge the green phase that has just ended
    function void on_cycle_start(realtime now);
      previous_cycle_start = cycle_start;
      cycle_start = now;
      if (!enabled)
        return;
      for (int p = 0; p < 4; p++) begin
        realtime red_start = now - line_delay[p];
        realtime idle_from = green_start;
        if (ct_windows[p] > 0)
          ct_cycles[p]++;
        for (int i = 0; i < pending_tx[p].size(); i++) begin
          tx_record record = pending_tx[p][i];
          if (record.start_time >= now)
            continue;
          record.assigned = 1;
          record.port_red_start = red_start;
          if (!record.red && first_cycle_seen) begin
            if (record.end_time + 960.0 > red_start + 10.0)
              fail($sformatf("port %0d green transmission ends %.0f ns after its own red start", p, record.end_time + 960.0 - red_start));
            foreach (record.higher_heads[h])
              if (need_ns(record.higher_heads[h]) <= red_start - record.start_time - EDGE_TOLERANCE)
                fail($sformatf("port %0d sent frame %0d of queue %0d at %0t while higher-priority frame %0d of %0d bytes, ready since %0t, fit",
                               p, record.serial, record.queue, record.start_time, record.higher_serials[h], record.higher_heads[h], record.higher_ready[h]));
          end
          if (record.end_time + 960.0 > idle_from)
            idle_from = record.end_time + 960.0;
        end
        begin
          tx_record later[$];
          for (int i = 0; i < pending_tx[p].size(); i++)
            if (pending_tx[p][i].start_time >= now)
              later.push_back(pending_tx[p][i]);
          pending_tx[p] = later;
        end
        if (first_cycle_seen && store_samples > 0 && !cut_open[p])
          check_held(p, idle_from, red_start);
        for (int i = 0; i < red[p].size(); i++)
          if (red[p][i].latest < now - 1000.0) begin
            fail($sformatf("port %0d planned frame expected at %0t did not leave", p, red[p][i].earliest));
            red[p].delete(i);
          end
        for (int i = 0; i < local_time[p].size(); i++) begin
          red_entry entry = new();
          entry.kind = 0;
          entry.port = p;
          entry.bytes = local_bytes[p][i];
          entry.earliest = now + local_time[p][i] - line_delay[p] - 60.0;
          entry.latest = now + local_time[p][i] - line_delay[p] + 60.0;
          red[p].push_back(entry);
        end
      end
      first_cycle_seen = 1;
    endfunction

    // Fail when a queue head that fit before the red start stayed in its queue
    function void check_held(int port, realtime idle_from, realtime red_start);
      bit [7:0] seen = 0;
      for (int i = 0; i < green[port].size(); i++) begin
        green_entry entry = green[port][i];
        realtime start;
        if (entry.long_drop || seen[entry.queue])
          continue;
        seen[entry.queue] = 1;

        // Skip a queue whose head the chip may or may not hold
        if (entry.optional)
          continue;
        start = entry.ready + store_latency_max + HELD_MARGIN;
        if (start < idle_from)
          start = idle_from;
        held_checks++;
        if (start + need_ns(entry.bytes.size()) <= red_start - HELD_TOLERANCE)
          fail($sformatf("port %0d held frame %0d (queue %0d, %0d bytes, ready at %0t) that fit %.0f ns before its red start", port,
                         entry.serial, entry.queue, entry.bytes.size(), entry.ready, red_start - start - need_ns(entry.bytes.size())));
        else if (preempt[port] && best_cut(entry.bytes.size(), red_start - start - HELD_TOLERANCE) > 0)
          fail($sformatf("port %0d held a frame of %0d bytes that could have been cut", port, entry.bytes.size()));
      end
    endfunction

    function void on_red_end(realtime now);
      if (!enabled)
        return;
      for (int p = 0; p < 4; p++)
        for (int i = 0; i < pending_tx[p].size(); i++)
          if (!pending_tx[p][i].red && pending_tx[p][i].start_time >= cycle_start && pending_tx[p][i].start_time < now - EDGE_TOLERANCE)
            fail($sformatf("port %0d started an unplanned transmission in the red phase", p));
      green_start = now;
      red_ends.push_back(now);
    endfunction

    // Settle the expectations at the end of a test step
    function void finish_step(string step);
      int left = 0;
      for (int p = 0; p < 4; p++) begin
        for (int i = 0; i < green[p].size(); i++) begin
          green_entry entry = green[p][i];
          if (entry.long_drop) begin
            count(DROPS, p, entry.optional ? 0 : 1, 1);
          end else if (entry.droppable && !entry.optional) begin
            missing_drops[entry.ingress]++;
          end else if (!entry.optional) begin
            left++;
            if (left <= 5)
              fail($sformatf("%s: port %0d never sent frame %0d of %0d bytes from port %0d", step, p, entry.serial, entry.bytes.size(), entry.ingress));
          end
        end
        green[p].delete();
        for (int i = 0; i < red[p].size(); i++)
          if (red[p][i].kind == 1)
            fail($sformatf("%s: port %0d planned cut-through frame from port %0d did not leave", step, p, red[p][i].job.port));
        red[p].delete();
      end
      for (int p = 0; p < 4; p++) begin
        count(DROPS, p, missing_drops[p], missing_drops[p]);
        missing_drops[p] = 0;
      end
    endfunction

    // Line rate per port direction over frames that had no reason to wait
    function real cycles_per_byte(ref rx_job sent[4][$], output string worst);
      real result = 0;
      worst = "none";
      for (int p = 0; p < 4; p++) begin
        real cycles = 0;
        real bytes = 0;
        for (int i = 1; i < sent[p].size(); i++) begin
          rx_job previous = sent[p][i - 1];
          rx_job job = sent[p][i];
          if (job.start_time - previous.end_time <= 961.0 && job.start_time > previous.end_time) begin
            cycles += (job.start_time - previous.start_time) / period;
            bytes += previous.wire_bytes.size() + GAP_BYTES;
          end
        end
        if (bytes > 0 && cycles / bytes > result) begin
          result = cycles / bytes;
          worst = $sformatf("port %0d receive", p);
        end
        cycles = 0;
        bytes = 0;
        for (int i = 1; i < all_tx[p].size(); i++) begin
          tx_record previous = all_tx[p][i - 1];
          tx_record record = all_tx[p][i];
          bit ready;
          if (record.red)
            ready = previous.red && record.back_to_back_input;
          else
            ready = record.available >= 0 && record.available + store_latency_max + 50.0 <= previous.end_time + 960.0 &&
                    record.start_time > green_start_before(record.start_time) + 2000.0;
          if (record.first_of_cut || previous.first_of_cut || record.reset_seen || previous.reset_seen)
            ready = 0;
          // Count from delimiter to delimiter, so that a preamble stretched for cut-through costs nothing
          if (ready) begin
            cycles += (record.delimiter_time - previous.delimiter_time) / period;
            bytes += previous.bytes.size() + 8 + GAP_BYTES;
          end
        end
        if (bytes > 0 && cycles / bytes > result) begin
          result = cycles / bytes;
          worst = $sformatf("port %0d transmit", p);
        end
      end
      return result;
    endfunction

    // Green phases start one red length after a cycle start
    realtime red_ends[$];
    function realtime green_start_before(realtime when);
      realtime result = 0;
      foreach (red_ends[i])
        if (red_ends[i] <= when)
          result = red_ends[i];
      return result;
    endfunction
  endclass

  irt_model model = new();

endpackage
