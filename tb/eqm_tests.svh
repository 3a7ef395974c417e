// Runs of eqm_tb, selected by +test=NAME

  function automatic int global_cq(int slice, int local_cq);
    return slice * 512 + local_cq;
  endfunction

  task automatic setup_cq(int cq, bit [1:0] arm_state, int period, int threshold, int eq, bit host_arms);
    write_context(cq, context_word(arm_state, 6'(period), 8'(threshold), 7'(eq)));
    auto_arm[cq] = host_arms;
  endtask

  task automatic arm_again(int cqs[$]);
    foreach (cqs[i])
      arm(cqs[i], 1'b0, model.producer_of(cqs[i]));
  endtask

  // Accepted completions per cycle of each slice over a window
  task automatic measure(int cycles, output real rate[8]);
    longint start[8];
    @(posedge clk_core);
    start = accepted;
    core_cycles(cycles);
    foreach (rate[s])
      rate[s] = real'(accepted[s] - start[s]) / cycles;
  endtask

  // Marks each slice whose cplS_ready is low while it has a completion waiting
  task automatic wait_for_ready_drop(output bit [7:0] seen, input int limit);
    seen = '0;
    repeat (limit) begin
      @(posedge clk_core);
      for (int slice = 0; slice < 8; slice++)
        if (cpl_valid[slice] && cpl_ready[slice] !== 1'b1 && wake_sampled[slice])
          seen[slice] = 1'b1;
    end
  endtask

  // Sustained completions on every slice, then an EQE-saturated phase
  task automatic test_workload();
    int cqs[8][$];
    int all[$];
    real rate[8];
    real lowest;
    longint eqe_start;
    longint dma_start;
    int eq;
    ring_period = ring_setup_period;
    credit_mode = 1;
    host_delay = 200;
    model.event_latency = 20000;
    lost_bound = 20000;
    power_up();

    // 16 CQs per slice, four in each bank, each on its own EQ and vector
    for (int s = 0; s < 8; s++)
      for (int i = 0; i < 16; i++) begin
        eq = s * 16 + i;
        cqs[s].push_back(i * 3);
        all.push_back(global_cq(s, i * 3));
        if (i < 2)
          setup_eq(eq, 64'h0000_1000_0000_0000 + 64'(eq) * 64'h10_0000, 4, eq);
        else
          setup_eq(eq, 64'd0, 4, eq);
        setup_msix(eq, 8 + eq % 32, 1'b0);
        setup_cq(global_cq(s, i * 3), 2'd1, 0, 32, eq, 1'b1);
      end

    // Sustained window at the real clock periods
    ring_period = 10.0;
    for (int s = 0; s < 8; s++)
      stream(s, cqs[s], 1'b1, 2, 1);
    core_cycles(2000);
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    measure(8000, rate);
    lowest = 1.0;
    foreach (rate[s]) begin
      $display("slice %0d: %0.4f completions per cycle", s, rate[s]);
      if (rate[s] < lowest)
        lowest = rate[s];
    end
    figure("completions_per_slice_cycle", lowest);
    check(lowest >= 1.0, $sformatf("sustained rate %0.4f below one completion per slice-cycle", lowest));
    $display("events so far: count %0d, solicited %0d, error %0d, timer %0d, arm %0d",
             events_by_kind[0], events_by_kind[1], events_by_kind[2], events_by_kind[3],
             events_by_kind[4]);

    // Every completion solicited: each armed CQ fires at once and the host arms it again quickly.
    // Arms then wait behind full event queues, so they settle late.
    host_delay = 10;
    model.arm_settle = 4000;
    for (int s = 0; s < 8; s++)
      stream_solicited[s] = 1000;
    core_cycles(1500);
    eqe_start = eqes;
    dma_start = dma_cycle;
    repeat (3200) @(posedge clk_dma);
    figure("dma_cycles_per_eqe", real'(dma_cycle - dma_start) / real'(eqes - eqe_start));
    check(eqes - eqe_start > 0, "no EQE left in the saturated window");
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    $display("interrupts %0d, arms %0d, arm stall cycles %0d", interrupts, arms_accepted, arm_stall_cycles);

    stream_on = '0;
    drain(40000);
    for (int e = 0; e < 128; e += 9)
      check_eq_control(e);
    foreach (all[i])
      if (i % 16 == 0)
        read_context(all[i]);
  endtask

  // No wake, no completions, every clock at its real period
  task automatic test_idle();
    int arm_low;
    power_up();
    core_cycles(500);
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    arm_low = 0;
    repeat (10000) begin
      @(posedge clk_core);
      if (arm_ready !== 1'b1)
        arm_low++;
      if (cpl_ready != 0)
        fail("cpl_ready high with no wake");
    end
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    check(arm_low == 0, $sformatf("arm_ready low for %0d idle cycles", arm_low));
    check(beats == 0 && interrupts == 0 && frames_out == 0, "output seen while idle");
  endtask

  // Bank patterns. Every slice runs each of the eight patterns once, in turn.
  localparam int PATTERNS = 10;
  int controls_running = 0;

  function automatic void pattern_cqs(int pattern, output int cqs[$]);
    cqs.delete();
    case (pattern)
      0: cqs = '{7};
      1: cqs = '{1, 2, 3};
      2: cqs = '{33, 37, 41};
      3: cqs = '{64, 68, 72, 76, 80};
      4: begin
        for (int i = 0; i < 48; i++) begin
          cqs.push_back(98);
          cqs.push_back(102);
        end
        cqs.push_back(106);
        cqs.push_back(110);
      end
      5: cqs = '{140};
      6: for (int c = 160; c < 172; c++) cqs.push_back(c);
      7: begin
        for (int i = 0; i < 20; i++)
          cqs = {cqs, 192, 196, 200, 204, 208};
        cqs.push_back(212);
        cqs.push_back(216);
      end
      // Each CQ comes back after 4, 5, 6 and 7 cycles, around the end of its write-back
      8: for (int length = 4; length <= 7; length++)
        for (int i = 0; i < 80 / length; i++)
          for (int c = 0; c < length; c++)
            cqs.push_back(240 + c);
      // Pattern 9 has no stream: its completions and arms come from pattern_control
      default: cqs.delete();
    endcase
  endfunction

  task automatic pattern_setup(int slice);
    int eq;
    int group[$];
    int thresholds[4];
    eq = slice;
    thresholds = '{0, 1, 2, 5};
    setup_cq(global_cq(slice, 7), 2'd1, 0, 8, eq, 1'b1);
    group = '{1, 2, 3, 33, 37, 41};
    foreach (group[i])
      setup_cq(global_cq(slice, group[i]), 2'd1, 0, 16, eq, 1'b1);
    group = '{64, 68, 72, 76, 80, 192, 196, 200, 204, 208};
    foreach (group[i])
      setup_cq(global_cq(slice, group[i]), 2'd1, 0, 64, eq, 1'b1);
    for (int c = 84; c <= 92; c += 4) begin
      setup_cq(global_cq(slice, c), 2'd0, 0, 1, eq, 1'b0);
      send(global_cq(slice, c), 1'b0, 1'b0);
    end
    setup_cq(global_cq(slice, 98), 2'd1, 0, 16, eq, 1'b1);
    setup_cq(global_cq(slice, 102), 2'd1, 0, 16, eq, 1'b1);
    setup_cq(global_cq(slice, 106), 2'd1, 1, 255, eq, 1'b1);
    setup_cq(global_cq(slice, 110), 2'd1, 2, 255, eq, 1'b1);
    setup_cq(global_cq(slice, 133), 2'd0, 0, 255, eq, 1'b0);
    setup_cq(global_cq(slice, 140), 2'd1, 0, 16, eq, 1'b1);
    setup_cq(global_cq(slice, 141), 2'd1, 0, 16, eq, 1'b1);
    for (int c = 160; c < 172; c++)
      setup_cq(global_cq(slice, c), (c % 4 == 1) ? 2'd3 : 2'd1, 0, thresholds[c % 4], eq, 1'b1);
    setup_cq(global_cq(slice, 212), 2'd1, 1, 255, eq, 1'b1);
    setup_cq(global_cq(slice, 216), 2'd1, 1, 255, eq, 1'b1);
    for (int c = 11; c <= 15; c += 4) begin
      setup_cq(global_cq(slice, c), 2'd0, 0, 1, eq, 1'b0);
      send(global_cq(slice, c), 1'b0, 1'b0);
    end
    for (int c = 240; c < 247; c++)
      setup_cq(global_cq(slice, c), 2'd1, 0, 16, eq, 1'b1);
    // Pending above 63, so that bit 6 of pending passes the control lane's forward
    setup_cq(global_cq(slice, 250), 2'd0, 0, 255, eq, 1'b0);
    repeat (70)
      send(global_cq(slice, 250), 1'b0, 1'b0);
  endtask

  // Control traffic that goes with a pattern while it runs
  task automatic pattern_control(int slice, int pattern, int cycles);
    int lone;
    bit [63:0] word;
    lone = global_cq(slice, 133);
    controls_running++;
    for (int elapsed = 0; elapsed < cycles; elapsed += 140) begin
      if (pattern == 3)
        for (int c = 84; c <= 92; c += 4)
          arm(global_cq(slice, c), 1'b0, 16'd0);
      if (pattern == 0)
        for (int c = 11; c <= 15; c += 4)
          arm(global_cq(slice, c), 1'b0, 16'd0);
      // A solicited-only arm, then a completion on the same CQ 0 to 13 cycles later
      if (pattern == 9)
        for (int offset = 0; offset < 14; offset += 3) begin
          @(negedge clk_core);
          arm_queue.push_front(arm_word(global_cq(slice, 250), 1'b1, 16'd0));
          core_cycles(offset);
          send(global_cq(slice, 250), 1'b0, 1'b0);
          core_cycles(20);
        end
      if (pattern == 5) begin
        @(negedge clk_core);
        arm_queue.push_front(arm_word(lone, 1'b0, model.producer_of(lone)));
        send(lone, 1'b0, 1'b0);
      end
      core_cycles(140);
    end
    controls_running--;
  endtask

  // A ring write that lands among the completions of a busy CQ. Host arms on
  // that CQ stop first, since the order between ring accesses and arms is free.
  // They stay off afterwards: an EQE does not say which completion caused it,
  // so the model cannot tell where the write landed until the CQ is read, and
  // every host arm in between would multiply the histories that it keeps.
  task automatic write_busy_context(int cq, bit [63:0] word);
    auto_arm[cq] = 1'b0;
    while (model.busy(cq) || host_arm_pending(cq))
      core_cycles(4);
    model.start_write(cq, word);
    ring_write(4'(cq >> 9), 2'd0, 16'(cq % 512), word);
    model.finish_write(cq);
  endtask

  task automatic test_bank();
    int cqs[$];
    int pattern;
    real rate[8];
    real lowest[PATTERNS];
    ring_period = 1.1;
    credit_mode = 1;
    host_delay = 40;
    model.arm_settle = 250;
    stall_bound = 200;
    power_up();
    for (int eq = 0; eq < 8; eq++)
      setup_eq(eq, 64'h10_0000 * (eq + 1), 6, eq);
    for (int slice = 0; slice < 8; slice++)
      pattern_setup(slice);
    foreach (lowest[p])
      lowest[p] = 1.0;
    core_cycles(50);

    for (int turn = 0; turn < PATTERNS; turn++) begin
      for (int slice = 0; slice < 8; slice++) begin
        pattern = (slice + turn) % PATTERNS;
        pattern_cqs(pattern, cqs);
        stream(slice, cqs, pattern == 6, (pattern == 6) ? 20 : 4, (pattern == 6) ? 5 : 1);
      end
      core_cycles(200);
      for (int slice = 0; slice < 8; slice++)
        fork
          automatic int s = slice;
          pattern_control(s, (s + turn) % PATTERNS, 1400);
        join_none
      fork
        measure(1400, rate);
        begin
          core_cycles(300);
          if ((15 - turn) % PATTERNS < 8)
            write_busy_context(global_cq((15 - turn) % PATTERNS, 140),
                               context_word(2'd1, 6'd0, 8'd16, 7'((15 - turn) % PATTERNS)) | 64'h0000_4000_0000_0000);
        end
      join
      wait (controls_running == 0);
      for (int slice = 0; slice < 8; slice++) begin
        pattern = (slice + turn) % PATTERNS;
        if (rate[slice] < lowest[pattern])
          lowest[pattern] = rate[slice];
      end
      stream_on = '0;
      drain(20000);
    end

    figure("bank_one_cq", lowest[0]);
    figure("bank_rotation_three_banks", lowest[1]);
    figure("bank_rotation_one_bank", lowest[2]);
    figure("bank_five_cqs_with_arms", lowest[3]);
    figure("bank_two_busy_with_fires", lowest[4]);
    figure("bank_ring_write_on_busy_cq", lowest[5]);
    figure("bank_mixed", lowest[6]);
    figure("bank_five_cqs_with_fires", lowest[7]);
    figure("bank_rotation_four_to_seven", lowest[8]);
    check(lowest[0] == 1.0, $sformatf("one CQ back to back: %0.4f per cycle", lowest[0]));
    check(lowest[1] == 1.0, $sformatf("CQs 1, 2, 3 in rotation: %0.4f per cycle", lowest[1]));
    check(lowest[2] == 1.0, $sformatf("three CQs of one bank: %0.4f per cycle", lowest[2]));
    check(lowest[3] >= 16.0 / 17.0 - 0.002, $sformatf("five CQs of one bank with arms: %0.4f per cycle", lowest[3]));
    check(lowest[4] == 1.0, $sformatf("two busy CQs of one bank with fires: %0.4f per cycle", lowest[4]));
    check(lowest[5] == 1.0, $sformatf("two busy CQs with a ring write: %0.4f per cycle", lowest[5]));
    check(lowest[7] >= 16.0 / 17.0 - 0.002, $sformatf("five CQs of one bank with fires: %0.4f per cycle", lowest[7]));
    check(lowest[8] == 1.0, $sformatf("rotations of four to seven CQs: %0.4f per cycle", lowest[8]));
    check(events_by_kind[EVENT_TIMER] > 0, "no timer event in the bank run");
    check(events_by_kind[EVENT_ARM] > 0, "no arm event in the bank run");
    for (int slice = 0; slice < 8; slice++) begin
      read_context(global_cq(slice, 7));
      read_context(global_cq(slice, 64));
      read_context(global_cq(slice, 133));
      read_context(global_cq(slice, 140));
      read_context(global_cq(slice, 250));
    end
  endtask

  // Deadlines started at every phase of the tick, and the wheel wrapping, on every slice
  task automatic send_round(int first, int count);
    int cqs[$];
    for (int i = 0; i < count; i++)
      cqs.push_back(first + i);
    send_list(cqs);
  endtask

  // Sends one completion to each listed CQ of every slice, on consecutive cycles
  task automatic send_list(int cqs[$]);
    foreach (cqs[i])
      for (int slice = 0; slice < 8; slice++)
        send(global_cq(slice, cqs[i]), 1'b0, 1'b0);
  endtask

  // CQs of the timer run sit in word group 3 of each bank, apart from the lone-bit
  // CQs, which use groups 0 to 2 and one bit of each pair of neighbours.
  function automatic int lone_cq(int index);
    int word;
    word = index % 6;
    return (word / 3) * 256 + (word % 3) * 64 + 2 * index;
  endfunction

  task automatic test_timer();
    int sweep[$];
    int longer[$];
    int wrap[$];
    int lone[$];
    int queued[$];
    longint timers;
    int cq;
    ring_period = 1.1;
    credit_mode = 1;
    host_delay = 30;
    model.fire_latency = 80;
    model.event_latency = 400;
    model.min_event_latency = 10;
    stall_bound = 50;
    power_up();
    for (int eq = 0; eq < 8; eq++)
      setup_eq(eq, 64'h20_0000 * (eq + 1), 5, eq);
    for (int i = 0; i < 10; i++) begin
      sweep.push_back(192 + i);
      sweep.push_back(448 + i);
      longer.push_back(202 + i);
      wrap.push_back(212 + i);
    end
    for (int i = 0; i < 3; i++)
      wrap.push_back(458 + i);
    for (int slice = 0; slice < 8; slice++) begin
      // One tick, for the phase sweep, in both banks
      foreach (sweep[i])
        setup_cq(global_cq(slice, sweep[i]), (i % 5 == 0) ? 2'd3 : 2'd1, 1, 255, slice, 1'b1);
      // Two and three ticks
      foreach (longer[i])
        setup_cq(global_cq(slice, longer[i]), 2'd1, 2 + i % 2, 255, slice, 1'b1);
      // Long periods across the wrap, some also moderated by count
      for (int i = 0; i < 10; i++)
        setup_cq(global_cq(slice, wrap[i]), 2'd1, (i < 3) ? 63 - i : (i < 6) ? 33 + i : 1 + i,
                 (i % 3 == 0) ? 4 : 255, slice, i % 4 != 3);
      // Solicited-only arms start no deadline
      for (int i = 10; i < 13; i++) begin
        cq = global_cq(slice, wrap[i]);
        setup_cq(cq, 2'd2, 2, 255, slice, 1'b1);
        auto_arm_solicited[cq] = 1'b1;
      end
      // Lone bits: each deadline alone in its wheel word
      for (int i = 0; i < 32; i++)
        setup_cq(global_cq(slice, lone_cq(i)), 2'd1, 1 + (i / 6) % 3, 255, slice, 1'b1);
      setup_cq(global_cq(slice, 508), 2'd1, 2, 255, slice, 1'b1);
    end

    // Tick of 200 cycles and few deadlines at once, so that the fire time is measured closely
    set_tick(200);
    model.fire_latency = 30;
    model.event_latency = 60;
    for (int round = 0; round < 6; round++) begin
      send_list('{508});
      core_cycles(700 + $urandom_range(199));
    end
    model.fire_latency = 80;
    model.event_latency = 400;

    // Tick of 100 cycles: five rounds of 20 starts on consecutive cycles, each
    // round 20 cycles later in the tick, so every slice starts a deadline in
    // every cycle of the tick, the one just before it included.
    set_tick(100);
    for (int round = 0; round < 5; round++) begin
      send_list(sweep);
      core_cycles(1020);
    end
    send_list(longer);
    core_cycles(1000);

    // Sixteen deadlines to sixteen different wheel words on consecutive cycles,
    // more than the set queue holds unless sets are written as they come. Each
    // bit stands alone in its word.
    for (int round = 0; round < 2; round++) begin
      lone.delete();
      for (int i = round * 16; i < round * 16 + 16; i++)
        lone.push_back(lone_cq(i));
      send_list(lone);
      core_cycles(700);
    end

    // Tick of 20 cycles: 64 slots pass in 1,280 cycles
    set_tick(20);
    for (int slice = 0; slice < 8; slice++) begin
      stream(slice, wrap, 1'b0, 60, 0);
      stream_gap[slice] = 29;
    end
    core_cycles(3000);
    stream_on = '0;
    drain(8000);

    // One-tick deadlines in all eight words of a slot, one per cycle, come faster
    // than the wheel writes them. Sets are then still queued when the scan
    // reaches their slot, and they fire from the queue one after another.
    for (int k = 0; k < 4; k++)
      for (int word = 0; word < 8; word++)
        queued.push_back((word % 2) * 256 + (word / 2) * 64 + 33 + 2 * k);
    for (int slice = 0; slice < 8; slice++)
      foreach (queued[i])
        setup_cq(global_cq(slice, queued[i]), 2'd1, 1, 255, slice, 1'b1);
    // The top sends one EQE per 2.5 core cycles, so a round's 256 timer events
    // take about 640 cycles to leave.
    model.event_latency = 1500;
    timers = events_by_kind[EVENT_TIMER];

    // Rounds 1,007 cycles apart, so that each meets the tick at another phase
    for (int round = 0; round < 3; round++) begin
      send_list(queued);
      core_cycles(1007);
    end
    drain(8000);
    check(events_by_kind[EVENT_TIMER] - timers == 3 * 8 * queued.size(),
          $sformatf("%0d timer events from %0d queued deadlines", events_by_kind[EVENT_TIMER] - timers,
                    3 * 8 * queued.size()));
    check(events_by_kind[EVENT_TIMER] >= 8 * 140, $sformatf("only %0d timer events", events_by_kind[EVENT_TIMER]));
    for (int slice = 0; slice < 8; slice++) begin
      read_context(global_cq(slice, sweep[slice]));
      read_context(global_cq(slice, wrap[slice]));
      read_context(global_cq(slice, lone_cq(slice * 4)));
      read_context(global_cq(slice, queued[slice * 4]));
    end
  endtask

  // Owner bit at wrap, credits at zero and between beats, a lagging timer scan, a disabled EQ
  task automatic test_eq_credit();
    int narrow[$];
    int crowd[$];
    bit [63:0] word;
    bit [63:0] dropped;
    bit [7:0] seen_stall;
    int lone;
    int periods[6];
    ring_period = 1.1;
    credit_mode = 2;
    credit_gap = 6;
    host_delay = 20;
    model.arm_settle = 4000;
    model.event_latency = 60000;
    lost_bound = 60000;
    power_up();
    setup_eq(0, 64'hffff_0000_0000_003f, 1, 0);
    setup_eq(1, 64'h0000_0000_0001_0000, 2, 1);
    setup_eq(2, 64'h0000_00ff_fff0_0000, 15, 2);
    setup_eq(5, 64'h0000_0001_0000_0000, 3, 5);
    setup_eq(9, 64'h0000_0002_0000_0000, 3, 9);
    // Slices 0 to 3 on three small EQs, slices 4 to 7 back to back into EQ 5
    for (int i = 0; i < 4; i++)
      narrow.push_back(i);
    for (int slice = 0; slice < 8; slice++)
      if (slice < 4)
        for (int i = 0; i < 4; i++)
          setup_cq(global_cq(slice, i), 2'd1, 0, 1, i % 3, 1'b1);
      else
        setup_cq(global_cq(slice, 40), 2'd1, 0, 1, 5, 1'b1);
    // Armed CQs that fill every slice's event queue, and deadlines that start while the scan lags
    periods = '{1, 5, 30, 60, 63, 2};
    // More events than a slice's event queue (32), its tap buffer and its share of the FIFO hold
    for (int i = 0; i < 56; i++)
      crowd.push_back(100 + i);
    for (int slice = 0; slice < 8; slice++) begin
      foreach (crowd[i])
        setup_cq(global_cq(slice, crowd[i]), 2'd1, 0, 1, crowd[i] % 3, 1'b0);
      for (int i = 0; i < 12; i++)
        setup_cq(global_cq(slice, 450 + i), 2'd1, periods[i % 6], 255, 5, 1'b0);
    end
    lone = global_cq(6, 77);
    setup_cq(lone, 2'd1, 0, 1, 9, 1'b0);

    // Credits one at a time, so beats of one EQE are split. Events queue up, so
    // back-to-back events meet on each EQ.
    for (int slice = 0; slice < 8; slice++) begin
      if (slice < 4)
        stream(slice, narrow, 1'b0, 0, 0);
      else
        stream(slice, '{40}, 1'b0, 0, 0);
      stream_gap[slice] = 8;
    end
    core_cycles(4000);

    // No credits: the output stops, every slice fills and holds off completions,
    // fires are held up and the timer scan falls behind, more than a turn at the end
    credit_mode = 0;
    stream_on = '0;
    stream_gap = '{default: 0};
    core_cycles(200);
    set_tick(20);
    model.scan_may_lag = 1'b1;
    model.fire_latency = 60000;
    send_round(450, 6);
    for (int slice = 0; slice < 8; slice++)
      stream(slice, crowd, 1'b0, 0, 0);
    beats = 0;
    wait_for_ready_drop(seen_stall, 1200);
    send_round(456, 6);
    core_cycles(1600);
    check(beats == 0, "beats sent with no credit returned");
    check(seen_stall == 8'hff, $sformatf("cplS_ready fell only in slices %b while the EQE output had no credits",
                                         seen_stall));

    // Full rate again
    credit_mode = 1;
    core_cycles(3000);
    stream_on = '0;
    drain(30000);
    model.scan_may_lag = 1'b0;
    model.fire_latency = 200;
    for (int e = 0; e < 10; e++)
      if (e < 3 || e == 5 || e == 9)
        check_eq_control(e);
    ring_read(4'd8, 2'd0, 16'd0, word);
    check(word == 64'hffff_0000_0000_003f, $sformatf("eq 0 base read %h", word));
    for (int slice = 0; slice < 8; slice++)
      read_context(global_cq(slice, 450 + slice));

    // A disabled EQ drops events and counts them
    ring_read(4'd10, 2'd0, 16'd1, dropped);
    write_eq_control(9, model.eq_control[9] & ~(64'd1 << 29));
    send(lone, 1'b1, 1'b0);
    core_cycles(50);
    for (int i = 0; i < 3; i++) begin
      arm(lone, 1'b0, 16'd0);
      core_cycles(60);
    end
    ring_read(4'd10, 2'd0, 16'd1, word);
    check(word == dropped + 4, $sformatf("register 1 counts %0d dropped events, expected %0d", word, dropped + 4));
    ring_write(4'd10, 2'd0, 16'd1, 64'd0);
    ring_read(4'd10, 2'd0, 16'd1, word);
    check(word == 0, $sformatf("register 1 reads %0d after a write", word));
    read_context(lone);
  endtask

  // Masks, windows and more than 16 windows at once
  task automatic test_msix();
    int quick[$];
    int windowed[$];
    int crowd[$];
    int shared[$];
    bit [63:0] word;
    longint masked_count;
    ring_period = 1.1;
    credit_mode = 1;
    host_delay = 20;
    lost_bound = 3000;
    power_up();
    // Vectors 0 to 3 without window, 4 to 7 with 300 cycles, 8 masked, 10 to 29 with 500 cycles
    for (int v = 0; v < 30; v++) begin
      if (v == 9)
        continue;
      setup_eq(v, 64'h40_0000 * (v + 1), 4, v);
      setup_msix(v, (v < 4) ? 0 : (v < 8) ? 300 : (v == 8) ? 0 : 500, v == 8);
    end
    setup_eq(30, 64'h80_0000, 3, 30);
    setup_eq(31, 64'h90_0000, 3, 30);
    setup_msix(30, 40, 1'b0);
    for (int v = 0; v < 8; v++) begin
      quick.push_back(v);
      setup_cq(global_cq(0, v), 2'd1, 0, 1, v, 1'b1);
    end
    setup_cq(global_cq(1, 8), 2'd1, 0, 1, 8, 1'b1);
    for (int v = 10; v < 30; v++) begin
      crowd.push_back(v);
      setup_cq(global_cq(2, v), 2'd1, 0, 1, v, 1'b1);
    end
    shared = '{30, 31};
    setup_cq(global_cq(3, 30), 2'd1, 0, 1, 30, 1'b1);
    setup_cq(global_cq(3, 31), 2'd1, 0, 1, 31, 1'b1);

    stream(0, quick, 1'b1, 0, 0);
    stream_gap[0] = 3;
    stream(1, '{8}, 1'b0, 0, 0);
    stream_gap[1] = 20;
    stream(2, crowd, 1'b0, 0, 0);
    stream_gap[2] = 2;
    stream(3, shared, 1'b1, 0, 0);
    stream_gap[3] = 5;
    core_cycles(3000);
    check(interrupts_by_vector[8] == 0, "masked vector 8 raised an interrupt");
    masked_count = interrupts_by_vector[8];

    // Unmask vector 8: its pending EQEs raise one interrupt
    stream_on[1] = 1'b0;
    core_cycles(200);
    model.msix_word[8][16] = 1'b0;
    ring_write(4'd9, 2'd0, 16'd8, 64'd0);
    core_cycles(300);
    check(interrupts_by_vector[8] == masked_count + 1, $sformatf("vector 8 raised %0d interrupts once unmasked",
                                                                 interrupts_by_vector[8] - masked_count));
    // Mask it again while its CQ runs
    ring_write(4'd9, 2'd0, 16'd8, 64'h1_0000);
    model.msix_word[8] = 64'h1_0000;
    core_cycles(20);
    masked_count = interrupts_by_vector[8];
    stream_on[1] = 1'b1;
    core_cycles(2000);
    check(interrupts_by_vector[8] == masked_count, "masked vector 8 raised an interrupt");
    model.msix_word[8] = 64'h8000_0000_0000_0000;
    ring_write(4'd9, 2'd0, 16'd8, 64'h8000_0000_0000_0000);
    ring_read(4'd9, 2'd0, 16'd8, word);
    check(word == 64'h8000_0000_0000_0000, $sformatf("msix word 8 read %h", word));
    stream_on = '0;
    drain(30000);
    for (int v = 4; v < 8; v++)
      $display("vector %0d: %0d interrupts", v, interrupts_by_vector[v]);
    check(interrupts_by_vector[10] > 0 && interrupts_by_vector[29] > 0, "crowded vectors raised nothing");
  endtask

  // Arm queue full, idle slices, and every ring table
  task automatic test_arm_ring();
    int five[$];
    real rate[8];
    bit [63:0] word;
    bit [63:0] pattern;
    bit done;
    frame_t words;
    frame_t frame;
    bit ok;
    int slot;
    longint stalls;
    real lowest;
    int riders[$];
    int fires_before[8];
    bit [7:0] rode;
    ring_period = 1.1;
    credit_mode = 1;
    host_delay = 30;
    model.arm_settle = 250;
    stall_bound = 200;
    power_up();
    for (int eq = 0; eq < 8; eq++)
      setup_eq(eq, 64'h100_0000 * (eq + 1), 5, eq);

    // Every ring table: CQ context and both timer banks of every slice
    for (int slice = 0; slice < 8; slice++) begin
      write_context(global_cq(slice, 300 + slice),
                    64'hff80_1234_5600_0000 | context_word(2'd3, 6'(5 + slice), 8'd9, 7'(slice)));
      read_context(global_cq(slice, 300 + slice));
      write_context(global_cq(slice, 300 + slice), 64'd0);
      read_context(global_cq(slice, 300 + slice));
    end
    // A slot about half a turn ahead of the scan
    slot = int'((core_cycle / 1000 + 32) % 64);
    for (int slice = 0; slice < 8; slice++)
      for (int bank = 0; bank < 2; bank++) begin
        pattern = 64'hdead_beef_0bad_f00d ^ 64'(slice * 2 + bank);
        ring_write(4'(slice), 2'd1, 16'(bank * 256 + slot * 4 + slice % 4), pattern);
        ring_read(4'(slice), 2'd1, 16'(bank * 256 + slot * 4 + slice % 4), word);
        check(word == pattern, $sformatf("slice %0d timer word read %h", slice, word));
        ring_write(4'(slice), 2'd1, 16'(bank * 256 + slot * 4 + slice % 4), 64'd0);
        ring_read(4'(slice), 2'd1, 16'(bank * 256 + slot * 4 + slice % 4), word);
        check(word == 0, $sformatf("slice %0d timer word read %h after clearing", slice, word));
      end
    ring_write(4'd8, 2'd0, 16'd100, 64'h1234_5678_9abc_def0);
    ring_read(4'd8, 2'd0, 16'd100, word);
    check(word == 64'h1234_5678_9abc_def0, $sformatf("eq base read %h", word));
    ring_write(4'd8, 2'd1, 16'd100, 64'hffff_fffc_0000_0000);
    ring_read(4'd8, 2'd1, 16'd100, word);
    check(word == 64'hffff_fffc_0000_0000, $sformatf("eq control read %h", word));
    ring_write(4'd9, 2'd0, 16'd200, 64'hfffe_0000_0001_1234);
    ring_read(4'd9, 2'd0, 16'd200, word);
    check(word == 64'hfffe_0000_0001_1234, $sformatf("msix word read %h", word));
    ring_write(4'd9, 2'd0, 16'd200, 64'd0);
    ring_read(4'd10, 2'd0, 16'd0, word);
    check(word[15:0] == 16'd999, $sformatf("tick register reads %0d after reset", word[15:0]));
    ring_write(4'd10, 2'd0, 16'd0, 64'd1499);
    ring_read(4'd10, 2'd0, 16'd0, word);
    check(word[15:0] == 16'd1499, $sformatf("tick register reads %0d", word[15:0]));
    ring_write(4'd10, 2'd0, 16'd0, 64'd999);
    // Targets and tables that do not exist
    for (int t = 11; t < 16; t++) begin
      ring_access(4'(t), 2'd0, 1'b0, 16'd0, 64'd0, done, word);
      check(!done, $sformatf("target %0d served", t));
    end
    for (int t = 2; t < 4; t++) begin
      ring_access(4'(t + 1), 2'(t), 1'b0, 16'd1, 64'd0, done, word);
      check(!done, $sformatf("slice table %0d served", t));
      ring_access(4'd8, 2'(t), 1'b0, 16'd1, 64'd0, done, word);
      check(!done, $sformatf("eq table %0d served", t));
    end
    // A frame sent while one is in flight is dropped and counted
    ring_read(4'd10, 2'd0, 16'd2, word);
    words = '0;
    words[0] = {4'd10, 2'd0, 1'b0, 1'b0, 8'h51};
    ring_send(words, 6);
    words[0][7:0] = 8'h52;
    ring_send(words, 6);
    ring_wait(frame, ok);
    check(ok && frame[0][7:0] == 8'h51, "first of two frames not served");
    core_cycles(2000);
    check(ring_frames.size() == 0, "frame sent while another was in flight came back");
    ring_frames.delete();
    ring_read(4'd10, 2'd0, 16'd2, pattern);
    check(pattern == word + 1, $sformatf("register 2 went from %0d to %0d", word, pattern));
    ring_write(4'd10, 2'd0, 16'd2, 64'd0);
    ring_read(4'd10, 2'd0, 16'd2, word);
    check(word == 0, $sformatf("register 2 reads %0d after a write", word));
    // A frame bit inside a frame starts a new frame
    words = '0;
    words[0] = {4'd10, 2'd0, 1'b0, 1'b0, 8'h61};
    ring_send(words, 3);
    ring_access(4'd10, 2'd0, 1'b0, 16'd0, 64'd0, done, word);
    check(done && word[15:0] == 16'd999, "frame after a cut frame not served");
    core_cycles(500);
    check(ring_frames.size() == 0, "cut frame came back");

    // Arms and frames to idle slices: a few completions, then a long idle gap
    for (int slice = 0; slice < 8; slice++) begin
      setup_cq(global_cq(slice, 5), 2'd0, 0, 255, slice, 1'b0);
      setup_cq(global_cq(slice, 9), 2'd0, 0, 255, slice, 1'b0);
      repeat (3)
        send(global_cq(slice, 5), 1'b0, 1'b0);
      repeat (2)
        send(global_cq(slice, 9), 1'b0, 1'b0);
    end
    core_cycles(600);
    for (int slice = 0; slice < 8; slice++)
      arm(global_cq(slice, 5), 1'b0, 16'd0);
    core_cycles(600);
    for (int slice = 0; slice < 8; slice++)
      arm(global_cq(slice, 9), 1'b0, 16'd0);
    core_cycles(600);
    for (int slice = 0; slice < 8; slice++) begin
      read_context(global_cq(slice, 5));
      read_context(global_cq(slice, 9));
    end
    core_cycles(600);
    write_context(global_cq(7, 3), context_word(2'd1, 6'd0, 8'd4, 7'd7));
    core_cycles(600);
    read_context(global_cq(7, 3));

    // Arm queue full: one slice at a time reads bank 0 in every cycle, and arms
    // to other CQs of that bank wait, with one arm for the next slice behind them
    five = '{0, 4, 8, 12, 16};
    for (int slice = 0; slice < 8; slice++) begin
      foreach (five[i])
        setup_cq(global_cq(slice, five[i]), 2'd1, 0, 64, slice, 1'b1);
      for (int c = 20; c < 80; c += 4) begin
        setup_cq(global_cq(slice, c), 2'd0, 0, 255, slice, 1'b0);
        send(global_cq(slice, c), 1'b0, 1'b0);
      end
      setup_cq(global_cq(slice, 2), 2'd0, 0, 255, slice, 1'b0);
      send(global_cq(slice, 2), 1'b0, 1'b0);
    end
    lowest = 1.0;
    for (int slice = 0; slice < 8; slice++) begin
      core_cycles(100);
      stream(slice, five, 1'b0, 0, 0);
      core_cycles(100);
      stalls = arm_stall_cycles;
      fork
        measure(1000, rate);
        begin
          for (int c = 20; c < 80; c += 4)
            arm(global_cq(slice, c), 1'b0, 16'd0);
          arm(global_cq((slice + 1) % 8, 2), 1'b0, 16'd0);
        end
      join
      check(arm_stall_cycles - stalls > 0, $sformatf("arm_ready never fell while slice %0d's arm queue was full", slice));
      if (rate[slice] < lowest)
        lowest = rate[slice];
      $display("slice %0d: %0d stalled arm cycles, %0.4f completions per cycle", slice, arm_stall_cycles - stalls,
               rate[slice]);
      stream_on = '0;
      drain(20000);
    end
    figure("bank_five_cqs_with_queued_arms", lowest);
    check(lowest >= 16.0 / 17.0 - 0.002, $sformatf("five CQs of one bank with queued arms: %0.4f per cycle", lowest));
    check(events_by_kind[EVENT_ARM] >= 8 * 18, $sformatf("only %0d arm events", events_by_kind[EVENT_ARM]));

    // Arms that ride on a count fire. Each arm carries the consumer index that
    // the next completion brings, and it rides on that completion only if the
    // completion is taken two to five cycles after the arm, depending on the
    // slice, so the lead is swept. A CQ armed again by its fire's rider must
    // fire on the next completion too.
    model.arm_settle = 48;
    for (int slice = 0; slice < 8; slice++) begin
      riders.push_back(global_cq(slice, 400 + slice));
      setup_cq(riders[slice], 2'd1, 0, 1, slice, 1'b0);
    end
    rode = '0;
    core_cycles(50);
    for (int lead = 0; lead < 8; lead++) begin
      foreach (riders[slice]) begin
        fires_before[slice] = count_fires_by_cq[riders[slice]];
        arm(riders[slice], 1'b0, model.producer_of(riders[slice]) + 16'd1);
      end

      // Arms leave one per cycle, so each slice's completions start a cycle later
      for (int cycle = 0; cycle < lead + 8; cycle++) begin
        if (cycle >= lead)
          repeat (4)
            send(riders[cycle - lead], 1'b0, 1'b0);
        core_cycles(1);
      end
      core_cycles(40);
      arm_again(riders);
      core_cycles(60);

      // Two count fires mean that the arm fell between the first two completions
      foreach (riders[slice])
        if (count_fires_by_cq[riders[slice]] - fires_before[slice] == 2)
          rode[slice] = 1'b1;
    end
    drain(20000);
    check(rode == 8'hff, $sformatf("an arm rode on a count fire only in slices %b", rode));
    foreach (riders[slice])
      read_context(riders[slice]);
  endtask

  // Shared traffic for the reset runs: four slices busy, the other four idle
  int busy_cqs[$];

  task automatic reset_traffic_setup(int first, bit program_eqs, bit program_msix);
    int cq;
    busy_cqs.delete();
    for (int eq = 0; eq < 16; eq++) begin
      if (program_eqs)
        setup_eq(eq, 64'h200_0000 * (eq + 1), 3, eq);
      if (program_msix)
        setup_msix(eq, (eq % 4) * 20, 1'b0);
    end
    for (int s = first; s < first + 4; s++)
      for (int i = 0; i < 4; i++) begin
        cq = global_cq(s, i * 5);
        busy_cqs.push_back(cq);
        setup_cq(cq, 2'd1, 0, 16 + i, (s % 4) * 4 + i, 1'b1);
      end
  endtask

  task automatic reset_traffic_start(int first);
    int local_cqs[$];
    for (int i = 0; i < 4; i++)
      local_cqs.push_back(i * 5);
    for (int s = first; s < first + 4; s++)
      stream(s, local_cqs, 1'b1, 10, 2);
  endtask

  // One rst_core_n pulse while slices first to first + 3 stream and the others are idle
  task automatic core_reset_pulse(int first);
    bit [63:0] word;
    bit [63:0] msix_before;
    longint fall_cycle;
    int waiting;
    waiting = global_cq((first + 6) % 8, 44);
    ring_read(4'd9, 2'd0, 16'd3, msix_before);
    arm(global_cq((first + 7) % 8, 1), 1'b0, 16'd0);
    core_cycles(1500);

    // Assert between edges, with completions and arms waiting at every busy port
    reset_checks = 1'b1;
    for (int i = 0; i < 8; i++)
      arm(busy_cqs[i], 1'b0, 16'd0);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    fall_cycle = core_cycle;
    model.lose_events(fall_cycle + 24);
    model.all_optional = 1'b1;
    model.optional_stale = fall_cycle + 24;
    model.clear_eqs(fall_cycle + 24);
    first_cpl_edge = 0;
    first_arm_edge = 0;

    // A ring write that arrives during the reset waits for the sweeps
    fork
      begin
        repeat (6) @(posedge clk_ring);
        @(negedge clk_core);
        rst_core_n = 1'b1;
        model.clear_contexts();
        model.all_optional = 1'b0;
      end
      begin
        core_cycles(10);
        ring_write(4'(waiting >> 9), 2'd0, 16'd44, context_word(2'd1, 6'd0, 8'd1, 7'd1));
      end
    join
    model.write_context(waiting, context_word(2'd1, 6'd0, 8'd1, 7'd1));

    // Completions and arms waiting at the ports are taken at the first edge with ready high
    wait_core_ready();
    $display("FIGURE first_completion_edge_after_reset %0d", first_cpl_edge);
    $display("FIGURE first_arm_edge_after_reset %0d", first_arm_edge);
    check(first_cpl_edge > min_slice_sweep && first_arm_edge > min_eq_sweep,
          $sformatf("first completion and arm taken at edges %0d and %0d after reset", first_cpl_edge,
                    first_arm_edge));
    reset_checks = 1'b0;
    stream_on = '0;
    core_cycles(20);
    read_context(waiting);
    ring_read(4'd10, 2'd0, 16'd0, word);
    check(word[15:0] == 16'd999, $sformatf("tick register reads %0d after rst_core_n", word[15:0]));
    ring_read(4'd9, 2'd0, 16'd3, word);
    check(word == msix_before, "MSI-X table changed by rst_core_n");
    foreach (busy_cqs[i])
      if (i % 3 == 0)
        read_context(busy_cqs[i]);
  endtask

  // rst_core_n alone in mid-traffic, twice, so that every slice is reset once busy and once idle
  task automatic test_reset_core();
    ring_period = 1.1;
    credit_mode = 1;
    host_delay = 20;
    power_up();
    reset_traffic_setup(0, 1'b1, 1'b1);
    reset_traffic_start(0);
    core_reset_pulse(0);
    reset_traffic_setup(4, 1'b1, 1'b0);
    reset_traffic_start(4);
    core_reset_pulse(4);

    // Traffic again on all slices
    reset_traffic_setup(0, 1'b1, 1'b0);
    reset_traffic_start(0);
    core_cycles(1000);
    reset_traffic_setup(4, 1'b0, 1'b0);
    reset_traffic_start(4);
    core_cycles(2000);
    stream_on = '0;
    drain(20000);
    foreach (busy_cqs[i])
      if (i % 5 == 0)
        read_context(busy_cqs[i]);
  endtask

  // rst_dma_n alone in mid-traffic
  task automatic test_reset_dma();
    bit [63:0] word;
    bit done;
    longint eqes_before;
    ring_period = 1.1;
    credit_mode = 1;
    host_delay = 20;
    power_up();
    reset_traffic_setup(0, 1'b1, 1'b1);
    reset_traffic_start(0);
    core_cycles(1500);

    reset_checks = 1'b1;
    @(negedge clk_dma);
    rst_dma_n = 1'b0;
    model.lose_events(NEVER);
    model.clear_eqs(core_cycle + 4);
    repeat (4) @(posedge clk_dma);
    model.clear_msix();
    clear_msix_state();
    credits = 0;
    credit_mode = 0;

    // An MSI-X table access during the reset must still come back, served or not
    fork
      ring_access(4'd9, 2'd0, 1'b0, 16'd2, 64'd0, done, word);
      repeat (20) @(posedge clk_dma);
    join
    @(negedge clk_dma);
    rst_dma_n = 1'b1;
    $display("MSI-X access during rst_dma_n came back with done %0d", done);
    if (done)
      check(word == 0, $sformatf("msix word 2 read %h during rst_dma_n", word));

    // A credit and an ack at edge 4 after the rise
    repeat (3) @(posedge clk_dma);
    force_credit_and_ack();
    reset_checks = 1'b0;

    // EQs are disabled, the MSI-X table is clear
    for (int eq = 0; eq < 16; eq += 5) begin
      ring_read(4'd8, 2'd1, 16'(eq), word);
      check(word == 0, $sformatf("eq %0d control reads %h after rst_dma_n", eq, word));
    end
    ring_read(4'd9, 2'd0, 16'd1, word);
    check(word == 0, $sformatf("msix word 1 reads %h after rst_dma_n", word));
    ring_read(4'd10, 2'd0, 16'd1, word);
    $display("events dropped for disabled EQs during the reset: %0d", word[15:0]);

    // The edge-4 credit and one more carry exactly one EQE
    stream_on = '0;
    core_cycles(100);
    reset_traffic_setup(0, 1'b1, 1'b1);
    eqes_before = eqes;
    credits_one();
    arm_again(busy_cqs);
    send(busy_cqs[0], 1'b1, 1'b0);
    repeat (400) @(posedge clk_dma);
    check(eqes == eqes_before + 1, $sformatf("%0d EQEs sent on two credits after rst_dma_n", eqes - eqes_before));
    credit_mode = 1;
    reset_traffic_start(0);
    core_cycles(2000);
    stream_on = '0;
    drain(20000);
    foreach (busy_cqs[i])
      if (i % 5 == 0)
        read_context(busy_cqs[i]);
  endtask

  task automatic force_credit_and_ack();
    force_credit = 1'b1;
    force_ack = 1'b1;
    @(posedge clk_dma);
    #0.01;
    check(dma_high_edges == 4, $sformatf("credit driven for edge %0d after rst_dma_n rose", dma_high_edges));
    check(credits == 1, "credit at edge 4 after rst_dma_n rose was not counted by the bench");
  endtask

  task automatic credits_one();
    @(negedge clk_dma);
    force_credit = 1'b1;
    @(posedge clk_dma);
  endtask

  // rst_ring_n alone, while frames are received, in flight and sent
  task automatic test_reset_ring();
    frame_t words;
    frame_t frame;
    bit ok;
    int quiet_cq;
    ring_period = 1.1;
    credit_mode = 1;
    host_delay = 20;
    power_up();
    reset_traffic_setup(0, 1'b1, 1'b1);
    quiet_cq = global_cq(5, 100);
    setup_cq(quiet_cq, 2'd2, 3, 7, 4, 1'b0);
    reset_traffic_start(0);
    core_cycles(500);
    reset_checks = 1'b1;
    words = '0;
    words[0] = {4'd5, 2'd0, 1'b0, 1'b0, 8'h71};
    words[1] = 16'd100;

    // While the frame is being received
    ring_send(words, 3);
    ring_reset_pulse();
    ring_read_at_edge4(words, 8'h72);

    // While the frame is in flight inside the core part
    words[0][7:0] = 8'h73;
    ring_send(words, 6);
    core_cycles(12);
    ring_reset_pulse();
    ring_read_at_edge4(words, 8'h74);

    // While the frame is being sent on ring_out
    words[0][7:0] = 8'h75;
    ring_send(words, 6);
    while (ring_out_frame !== 1'b1)
      @(posedge clk_ring);
    @(posedge clk_ring);
    ring_reset_pulse();
    ring_read_at_edge4(words, 8'h76);

    reset_checks = 1'b0;
    core_cycles(1000);
    stream_on = '0;
    drain(20000);
    read_context(quiet_cq);
    foreach (busy_cqs[i])
      if (i % 5 == 0)
        read_context(busy_cqs[i]);
  endtask

  task automatic ring_reset_pulse();
    @(negedge clk_ring);
    rst_ring_n = 1'b0;
    repeat (6) @(posedge clk_ring);
    ring_frames.delete();
    @(negedge clk_ring);
    rst_ring_n = 1'b1;
  endtask

  // Sends word 0 at edge 4 after rst_ring_n rose and expects only that frame back.
  task automatic ring_read_at_edge4(frame_t words, bit [7:0] tag);
    frame_t frame;
    bit ok;
    repeat (3) @(posedge clk_ring);
    words[0][7:0] = tag;
    for (int i = 0; i < 6; i++) begin
      @(negedge clk_ring);
      ring_in_frame = i == 0;
      ring_in_data = words[i];
      if (i == 0)
        check(ring_high_edges == 3, $sformatf("word 0 driven after edge %0d", ring_high_edges));
    end
    @(negedge clk_ring);
    ring_in_frame = 1'b0;
    ring_in_data = 16'd0;
    ring_wait(frame, ok);
    check(ok && frame[0][7:0] == tag && frame[0][8], $sformatf("frame %h at edge 4 after rst_ring_n came back as %h",
                                                              words[0], ok ? frame[0] : 16'd0));
    if (ok)
      void'(model.read_context(global_cq(5, 100), {frame[5], frame[4], frame[3], frame[2]}));
    core_cycles(400);
    check(ring_frames.size() == 0, "a frame lost in the ring reset came back");
    ring_frames.delete();
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "idle": test_idle();
      "bank": test_bank();
      "timer": test_timer();
      "eq_credit": test_eq_credit();
      "msix": test_msix();
      "arm_ring": test_arm_ring();
      "reset_core": test_reset_core();
      "reset_dma": test_reset_dma();
      "reset_ring": test_reset_ring();
      default: fail($sformatf("no run named '%s'", name));
    endcase
  endtask
