// Unit bench of eqm_cq_pipe against a behavioural context model
`timescale 1ns / 1ps

module cq_pipe_tb;
  import eqm_pkg::*;

  localparam int EVQ_DEPTH = 16;
  localparam int WHEEL_QUEUE = 8;
  localparam int TICK_CYCLES = 40;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  // Ports
  logic                        cpl_valid = 1'b0;
  logic [8:0]                  cpl_cq = '0;
  logic                        cpl_solicited = 1'b0;
  logic                        cpl_error = 1'b0;
  logic                        cpl_take;
  logic                        cpl_hold;
  logic                        arm_valid = 1'b0;
  logic [8:0]                  arm_cq = '0;
  logic                        arm_solicited = 1'b0;
  logic [15:0]                 arm_consumer = '0;
  logic                        arm_ready;
  logic                        fire_valid = 1'b0;
  logic [8:0]                  fire_cq = '0;
  logic [5:0]                  fire_slot = '0;
  logic                        fire_ready;
  logic                        ring_valid = 1'b0;
  logic                        ring_write = 1'b0;
  logic [8:0]                  ring_cq = '0;
  logic [63:0]                 ring_wdata = '0;
  logic                        ring_ready;
  logic                        ring_done;
  logic [63:0]                 ring_rdata;
  logic                        tset_valid;
  logic [8:0]                  tset_cq;
  logic [5:0]                  tset_slot;
  logic                        tset_room = 1'b1;
  logic [5:0]                  slot_now = '0;
  logic [5:0]                  slot_scan = '0;
  logic                        event0_valid;
  logic [EVENT_ENTRY_BITS-1:0] event0_data;
  logic                        event1_valid;
  logic [EVENT_ENTRY_BITS-1:0] event1_data;
  logic [5:0]                  evq_free = 6'(EVQ_DEPTH);
  logic                        swept;
  logic                        busy;

  eqm_cq_pipe #(.EVQ_DEPTH(EVQ_DEPTH)) dut (.*);

  // Stimulus queues
  typedef struct {
    int           kind;
    logic [8:0]   cq;
    logic         solicited;
    logic [15:0]  consumer;
    logic [5:0]   slot;
    logic         write;
    logic [63:0]  wdata;
    int           not_before;
  } control_item_t;

  localparam int KIND_ARM = 0;
  localparam int KIND_FIRE = 1;
  localparam int KIND_RING = 2;

  typedef struct {
    logic [8:0] cq;
    logic       solicited;
    logic       error;
  } completion_item_t;

  completion_item_t cpl_queue[$];
  control_item_t    arm_queue[$];
  control_item_t    fire_queue[$];
  control_item_t    ring_queue[$];

  // Taken and not yet executed, in the order the pipe must execute them
  completion_item_t cpl_flight[$];
  control_item_t    control_flight[$];

  // Expected outputs
  logic [EVENT_ENTRY_BITS-1:0] expect_event0[$];
  logic [EVENT_ENTRY_BITS-1:0] expect_event1[$];
  logic [14:0]                 expect_tset[$];
  logic [63:0]                 expect_ring[$];
  logic [63:0]                 ring_replies[$];

  cq_context_t model [512];

  int errors = 0;
  int cycle = 0;
  int gap_percent = 0;
  int drain_percent = 100;
  int lag_percent = 0;
  int wheel_drain_percent = 50;
  int evq_count = 0;
  int wheel_count = 0;
  logic [14:0] wheel_sets[$];

  // Counters
  int taken = 0;
  int first_take = -1;
  int last_take = 0;
  int held = 0;
  int riders = 0;
  int loops = 0;
  int forwards = 0;
  int reads = 0;
  int buffer_waits = 0;
  int issue_holds = 0;
  int buffer_holds = 0;
  int events = 0;
  int control_done = 0;
  int c1_age = 0;
  int kr_age = 0;
  int c1_longest = 0;
  int kr_longest = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  // Model of the moderation rules
  function automatic logic [5:0] deadline_of(input logic [5:0] period);
    logic [5:0] lag;
    lag = slot_now - slot_scan;
    if (int'(lag) + int'(period) <= 63)
      return slot_now + period;
    return slot_scan + 6'd63;
  endfunction

  function automatic void model_completion(input logic [8:0] cq, input logic solicited, input logic error);
    cq_context_t c;
    logic fires;
    logic [7:0] threshold;
    logic [2:0] kind;
    c = model[cq];
    if (!c.enable)
      return;
    c.producer = c.producer + 16'd1;
    if (c.pending != 8'hff)
      c.pending = c.pending + 8'd1;
    threshold = (c.threshold == 8'd0) ? 8'd1 : c.threshold;
    fires = 1'b0;
    if ((c.arm == 2'd1 || c.arm == 2'd3) && (solicited || error || c.pending >= threshold))
      fires = 1'b1;
    if (c.arm == 2'd2 && (solicited || error))
      fires = 1'b1;
    if (fires) begin
      kind = error ? EVENT_ERROR : (solicited ? EVENT_SOLICITED : EVENT_COUNT);
      expect_event0.push_back({c.producer, c.eq, kind, cq});
      c.arm = 2'd0;
      c.pending = 8'd0;
      c.timer_set = 1'b0;
    end else if ((c.arm == 2'd1 || c.arm == 2'd3) && c.period != 6'd0 && !c.timer_set) begin
      c.timer_set = 1'b1;
      c.deadline = deadline_of(c.period);
      expect_tset.push_back({cq, c.deadline});
    end
    model[cq] = c;
  endfunction

  function automatic void model_control(input control_item_t op);
    cq_context_t c;
    logic fires;
    c = model[op.cq];
    fires = 1'b0;
    if (op.kind == KIND_RING) begin
      expect_ring.push_back(c);
      if (op.write)
        c = op.wdata;
    end else if (op.kind == KIND_ARM && c.enable) begin
      c.arm = op.solicited ? 2'd2 : 2'd1;
      if (c.arm == 2'd1 && c.producer != op.consumer)
        fires = 1'b1;
    end else if (op.kind == KIND_FIRE && c.enable && c.timer_set && c.deadline == op.slot) begin
      c.timer_set = 1'b0;
      if ((c.arm == 2'd1 || c.arm == 2'd3) && c.pending != 8'd0)
        fires = 1'b1;
    end
    if (fires) begin
      expect_event1.push_back({c.producer, c.eq, (op.kind == KIND_ARM) ? EVENT_ARM : EVENT_TIMER, op.cq});
      c.arm = 2'd0;
      c.pending = 8'd0;
      c.timer_set = 1'b0;
    end
    model[op.cq] = c;
  endfunction

  function automatic logic same_control(input control_item_t op, input logic [77:0] seen, input logic riding);
    logic [63:0] payload;
    payload = seen[63:0];
    if (seen[72:64] != op.cq)
      return 1'b0;
    case (op.kind)
      KIND_ARM: return seen[77] && seen[74] == op.solicited && payload[15:0] == (riding ? op.consumer - 16'd1 : op.consumer);
      KIND_FIRE: return seen[76] && payload[5:0] == op.slot;
      default: return seen[75] && seen[73] == op.write && (!op.write || payload == op.wdata);
    endcase
  endfunction

  // Execution monitor
  // The model follows the order in which the pipe executes, and every execute
  // step must see exactly the model's context of its CQ.
  always @(posedge clk) begin
    if (!rst) begin
      if (dut.s3.valid) begin
        completion_item_t item;
        if (cpl_flight.size() == 0) begin
          fail("completion executed that was never taken");
        end else begin
          item = cpl_flight.pop_front();
          if (item.cq != dut.s3.cq || item.solicited != dut.s3.solicited || item.error != dut.s3.error)
            fail($sformatf("completion out of order: cq %0d expected %0d", dut.s3.cq, item.cq));
          if (dut.s3_input !== model[item.cq])
            fail($sformatf("completion on cq %0d saw %h, model %h", item.cq, dut.s3_input, model[item.cq]));
          model_completion(item.cq, item.solicited, item.error);
          if (dut.s3_rider_valid) begin
            riders++;
            if (control_flight.size() == 0 || !same_control(control_flight[0], dut.s3_rider, 1'b1))
              fail($sformatf("rider on cq %0d does not match the next control operation", item.cq));
            else
              model_control(control_flight.pop_front());
          end
        end
      end
      if (dut.k3_valid) begin
        if (control_flight.size() == 0 || !same_control(control_flight[0], dut.k3, 1'b0)) begin
          fail($sformatf("control step on cq %0d does not match the next control operation", dut.k3.cq));
        end else begin
          if (dut.k3_input !== model[dut.k3.cq])
            fail($sformatf("control step on cq %0d saw %h, model %h", dut.k3.cq, dut.k3_input, model[dut.k3.cq]));
          model_control(control_flight.pop_front());
        end
      end
      if (dut.s3.valid && (dut.s3_loop_s4 || dut.s3_loop_kr))
        loops++;
      if (dut.s2.valid && dut.s2_select != 4'b0000)
        forwards++;
      reads += $countones(dut.bank_rd_en);
      if (dut.kr_blocked)
        buffer_waits++;
      c1_age = (dut.c1_valid && !dut.c1_ride && !dut.c1_issue) ? c1_age + 1 : 0;
      kr_age = dut.kr_blocked ? kr_age + 1 : 0;
      if (c1_age > c1_longest)
        c1_longest = c1_age;
      if (kr_age > kr_longest)
        kr_longest = kr_age;
      if (dut.c1_expired)
        issue_holds++;
      if (dut.kr_expired)
        buffer_holds++;
    end
  end

  // Stage trace for the directed cases
  bit trace = 0;
  int trace_origin = 0;

  function automatic string stage(input logic valid, input logic [8:0] cq);
    return valid ? $sformatf("%3d", cq) : "  .";
  endfunction

  function automatic string ports(input logic [3:0] enables, input logic [6:0] addresses [4], input string tag);
    string text;
    text = "";
    for (int bank = 0; bank < 4; bank++)
      if (enables[bank])
        text = {text, $sformatf(" %s%0d:%0d", tag, bank, addresses[bank] * 4 + bank)};
    return text;
  endfunction

  always @(posedge clk) begin
    if (trace && trace_origin < 0 && cpl_valid && cpl_take)
      trace_origin = cycle;
    if (trace && trace_origin >= 0 && (busy || cpl_valid)) begin
      string kr;
      kr = !dut.kr_valid ? "  ." : $sformatf("%3d%s", dut.kr_cq, dut.kr_pending ? "w" : "p");
      $display("%4d %s | %s %s %s %s %s | %s %s %s %s |%s%s%s%s", cycle - trace_origin,
               (cpl_valid && cpl_take) ? $sformatf("%3d", cpl_cq) : "  .",
               stage(dut.s1.valid, dut.s1.cq), stage(dut.s2.valid, dut.s2.cq), stage(dut.s3.valid, dut.s3.cq),
               stage(dut.s4.valid, dut.s4.cq), stage(dut.s5.valid, dut.s5.cq),
               stage(dut.c1_valid, dut.c1.cq), stage(dut.k2_valid, dut.k2.cq), stage(dut.k3_valid, dut.k3.cq), kr,
               ports(dut.bank_rd_en, dut.bank_rd_addr, "r"),
               ports(dut.bank_wr_en & {4{swept}}, dut.bank_wr_addr, "w"),
               dut.c1_ride ? " ride" : "", cpl_hold ? " hold" : "");
    end
  end

  // Output checks
  always @(posedge clk) begin
    if (!rst) begin
      if (event0_valid) begin
        events++;
        if (expect_event0.size() == 0)
          fail("unexpected event0");
        else if (event0_data != expect_event0.pop_front())
          fail($sformatf("event0 %h differs from the model", event0_data));
      end
      if (event1_valid) begin
        events++;
        if (expect_event1.size() == 0)
          fail("unexpected event1");
        else if (event1_data != expect_event1.pop_front())
          fail($sformatf("event1 %h differs from the model", event1_data));
      end
      if (tset_valid) begin
        if (expect_tset.size() == 0)
          fail("unexpected deadline set");
        else if ({tset_cq, tset_slot} != expect_tset.pop_front())
          fail($sformatf("deadline set cq %0d slot %0d differs from the model", tset_cq, tset_slot));
        wheel_sets.push_back({tset_cq, tset_slot});
        wheel_count++;
        if (wheel_count > WHEEL_QUEUE)
          fail("deadline set issued with the wheel's set queue full");
      end
      if (ring_done) begin
        control_done++;
        ring_replies.push_back(ring_rdata);
        if (expect_ring.size() == 0)
          fail("unexpected ring reply");
        else if (ring_rdata != expect_ring.pop_front())
          fail($sformatf("ring reply %h differs from the model", ring_rdata));
      end
      evq_count = evq_count + int'(event0_valid) + int'(event1_valid);
      if (evq_count > EVQ_DEPTH)
        fail("event queue overflow");
    end
  end

  // Transfers at the edge, new inputs after it
  always @(posedge clk) begin
    cycle++;
    if (!rst) begin
      if (cpl_valid && cpl_take) begin
        cpl_flight.push_back(cpl_queue.pop_front());
        taken++;
        if (first_take < 0)
          first_take = cycle;
        last_take = cycle;
      end
      if (cpl_hold)
        held++;
      if (arm_valid && arm_ready)
        control_flight.push_back(arm_queue.pop_front());
      if (fire_valid && fire_ready)
        control_flight.push_back(fire_queue.pop_front());
      if (ring_valid && ring_ready)
        control_flight.push_back(ring_queue.pop_front());
      if (evq_count > 0 && $urandom_range(99) < drain_percent)
        evq_count--;
      if (wheel_count > 0 && $urandom_range(99) < wheel_drain_percent)
        wheel_count--;
    end
  end

  always @(negedge clk) begin
    cpl_valid <= (cpl_queue.size() != 0) && ($urandom_range(99) >= gap_percent);
    if (cpl_queue.size() != 0) begin
      cpl_cq <= cpl_queue[0].cq;
      cpl_solicited <= cpl_queue[0].solicited;
      cpl_error <= cpl_queue[0].error;
    end
    arm_valid <= (arm_queue.size() != 0) && (cycle >= arm_queue[0].not_before);
    if (arm_queue.size() != 0) begin
      arm_cq <= arm_queue[0].cq;
      arm_solicited <= arm_queue[0].solicited;
      arm_consumer <= arm_queue[0].consumer;
    end
    fire_valid <= fire_queue.size() != 0;
    if (fire_queue.size() != 0) begin
      fire_cq <= fire_queue[0].cq;
      fire_slot <= fire_queue[0].slot;
    end
    ring_valid <= ring_queue.size() != 0;
    if (ring_queue.size() != 0) begin
      ring_cq <= ring_queue[0].cq;
      ring_write <= ring_queue[0].write;
      ring_wdata <= ring_queue[0].wdata;
    end
    evq_free <= 6'(EVQ_DEPTH - evq_count);
    tset_room <= (WHEEL_QUEUE - wheel_count) >= 6;
  end

  // Wheel: time and scan pointers, and fires for the sets that reach their slot
  always @(posedge clk) begin
    if (!rst && cycle % TICK_CYCLES == 0) begin
      slot_now <= slot_now + 6'd1;
      if ($urandom_range(99) < lag_percent && slot_now - slot_scan < 6'd8) begin
        slot_scan <= slot_scan;
      end else begin
        logic [14:0] keep[$];
        keep.delete();
        for (int i = 0; i < wheel_sets.size(); i++) begin
          if (wheel_sets[i][5:0] == slot_scan)
            fire_queue.push_back('{kind: KIND_FIRE, cq: wheel_sets[i][14:6], slot: slot_scan, default: '0});
          else
            keep.push_back(wheel_sets[i]);
        end
        wheel_sets = keep;
        slot_scan <= slot_scan + 6'd1;
      end
    end
  end

  // Stimulus helpers
  task automatic completion(input int cq, input bit solicited = 0, input bit error = 0);
    completion_item_t item;
    item.cq = 9'(cq);
    item.solicited = solicited;
    item.error = error;
    cpl_queue.push_back(item);
  endtask

  task automatic arm(input int cq, input bit solicited, input int consumer, input int not_before = 0);
    arm_queue.push_back('{kind: KIND_ARM, cq: 9'(cq), solicited: solicited, consumer: 16'(consumer),
                          not_before: not_before, default: '0});
  endtask

  task automatic fire(input int cq, input int slot);
    fire_queue.push_back('{kind: KIND_FIRE, cq: 9'(cq), slot: 6'(slot), default: '0});
  endtask

  task automatic ring(input bit write, input int cq, input logic [63:0] wdata = '0);
    ring_queue.push_back('{kind: KIND_RING, cq: 9'(cq), write: write, wdata: wdata, default: '0});
  endtask

  task automatic setup(input int cq, input int threshold, input int period, input int arm_state, input bit enable = 1);
    cq_context_t c;
    c = '0;
    c.enable = enable;
    c.arm = 2'(arm_state);
    c.threshold = 8'(threshold);
    c.period = 6'(period);
    c.eq = 7'(cq);
    c.reserved = 9'(cq * 3);
    ring(1, cq, c);
  endtask

  task automatic drain(input int limit = 20000);
    int quiet;
    quiet = 0;
    for (int i = 0; i < limit && quiet < 20; i++) begin
      @(posedge clk);
      if (cpl_queue.size() == 0 && arm_queue.size() == 0 && fire_queue.size() == 0 && ring_queue.size() == 0 && !busy)
        quiet++;
      else
        quiet = 0;
    end
    if (quiet < 20)
      fail("pipe did not drain");
  endtask

  // Bank contents against the model once everything is written
  task automatic check_banks();
    for (int cq = 0; cq < 512; cq++) begin
      logic [63:0] word;
      case (cq % 4)
        0: word = dut.u_bank0.u_macro.mem[cq / 4];
        1: word = dut.u_bank1.u_macro.mem[cq / 4];
        2: word = dut.u_bank2.u_macro.mem[cq / 4];
        default: word = dut.u_bank3.u_macro.mem[cq / 4];
      endcase
      if (word !== model[cq])
        fail($sformatf("bank word of cq %0d is %h, model %h", cq, word, model[cq]));
    end
    if (cpl_flight.size() != 0 || control_flight.size() != 0)
      fail("operations taken but never executed");
    if (expect_event0.size() != 0 || expect_event1.size() != 0 || expect_tset.size() != 0 || expect_ring.size() != 0)
      fail("expected outputs never seen");
  endtask

  task automatic restart();
    rst = 1'b1;
    for (int row = 0; row < 128; row++) begin
      dut.u_bank0.u_macro.mem[row] = {$urandom(), $urandom()};
      dut.u_bank1.u_macro.mem[row] = {$urandom(), $urandom()};
      dut.u_bank2.u_macro.mem[row] = {$urandom(), $urandom()};
      dut.u_bank3.u_macro.mem[row] = {$urandom(), $urandom()};
    end
    for (int cq = 0; cq < 512; cq++)
      model[cq] = '0;
    wheel_sets.delete();
    evq_count = 0;
    wheel_count = 0;
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    wait (swept);
    @(posedge clk);
  endtask

  int window_taken;
  int window_holds;

  task automatic open_window();
    first_take = -1;
    window_taken = taken;
    window_holds = issue_holds + buffer_holds;
    c1_longest = 0;
    kr_longest = 0;
  endtask

  function automatic string window_figures();
    return $sformatf("%0d completions in %0d cycles, %0d holds, longest control wait %0d, longest buffered write %0d",
                     taken - window_taken, last_take - first_take + 1, issue_holds + buffer_holds - window_holds,
                     c1_longest, kr_longest);
  endfunction

  initial begin
    int seed;
    string name;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    restart();
    if ($value$plusargs("case=%s", name)) begin
      directed(name);
      finish();
    end
    for (int cq = 0; cq < 40; cq++)
      setup(cq, 4 + cq % 5, (cq % 3 == 0) ? 0 : 2 + cq % 4, 1);
    for (int cq = 100; cq < 104; cq++)
      setup(cq, 1, 2, 1, 0);
    drain();

    // Back to back on one CQ, arms riding on the run
    open_window();
    for (int i = 0; i < 200; i++) begin
      completion(5, i % 37 == 0, i % 53 == 0);
      if (i % 9 == 0)
        arm(5, i % 4 == 0, i);
      if (i % 23 == 0)
        ring(0, 5);
    end
    drain();
    $display("back to back: %s, %0d riders", window_figures(), riders);

    // Three CQs in rotation, in three banks and in one bank
    for (int i = 0; i < 60; i++)
      for (int j = 1; j <= 3; j++)
        completion(j);
    for (int i = 0; i < 60; i++)
      for (int j = 0; j < 3; j++)
        completion(1 + 4 * j);
    drain();

    // Five CQs of one bank in rotation with arms waiting for that bank
    open_window();
    for (int i = 0; i < 120; i++) begin
      for (int j = 0; j < 5; j++)
        completion(4 * j, 0, 0);
      arm(20 + 4 * (i % 3), 0, 0);
    end
    drain();
    $display("five in one bank: %s", window_figures());

    // Alternating CQ 0 and CQ 4 with an arm for CQ 8
    open_window();
    for (int i = 0; i < 80; i++) begin
      completion(0);
      completion(4);
      if (i % 10 == 0)
        arm(8, 0, i);
    end
    drain();
    $display("alternating pair: %s", window_figures());

    // Six CQs of one bank with arms on the same CQs, so that control
    // results wait in the write buffer
    open_window();
    for (int i = 0; i < 100; i++) begin
      for (int j = 0; j < 6; j++)
        completion(4 * j, 0, 0);
      arm(4 * (i % 6), 0, 0);
      arm(4 * ((i + 3) % 6), 1, 0);
    end
    drain();
    $display("six in one bank: %s", window_figures());

    // An arm on a CQ that has just left a run, with five other CQs of its bank
    // reading and writing in every cycle, so its result waits for a gap
    open_window();
    for (int round = 0; round < 8; round++) begin
      int start;
      start = cycle;
      completion(24);
      for (int i = 0; i < 12; i++)
        for (int j = 0; j < 5; j++)
          completion(4 * j, 0, 0);
      arm(24, 0, round, start + 3 + round % 4);
      drain();
    end
    $display("arm behind a run: %s", window_figures());

    // Stale fires, ring reads, disabled CQs
    fire(6, 60);
    fire(9, 61);
    for (int cq = 100; cq < 104; cq++) begin
      completion(cq, 1, 0);
      arm(cq, 0, 7);
      fire(cq, 2);
    end
    for (int cq = 0; cq < 8; cq++)
      ring(0, cq);
    drain();

    // Random mix over a few CQs of every bank
    gap_percent = 20;
    drain_percent = 60;
    lag_percent = 30;
    for (int i = 0; i < 3000; i++) begin
      int cq;
      cq = $urandom_range(11);
      completion(cq, $urandom_range(9) == 0, $urandom_range(29) == 0);
      if ($urandom_range(5) == 0)
        arm($urandom_range(11), $urandom_range(3) == 0, $urandom_range(3));
      if ($urandom_range(40) == 0)
        ring($urandom_range(1), $urandom_range(11), {$urandom(), 16'($urandom()), 15'($urandom()), 1'b1} & 64'hffff_ffff_ffff_fc0f);
      if ($urandom_range(20) == 0)
        fire($urandom_range(11), $urandom_range(63));
    end
    drain(40000);

    // Deadline and event queue pressure over many CQs with timers
    for (int cq = 40; cq < 200; cq++)
      setup(cq, 200, 1 + cq % 60, 1);
    drain();
    wheel_drain_percent = 10;
    drain_percent = 15;
    gap_percent = 0;
    open_window();
    for (int i = 0; i < 2000; i++) begin
      completion(40 + $urandom_range(159), $urandom_range(49) == 0, 0);
      if ($urandom_range(7) == 0)
        arm(40 + $urandom_range(159), 0, $urandom_range(3));
    end
    drain(40000);
    $display("pressure: %s", window_figures());
    check_banks();

    finish();
  end

  task automatic finish();
    $display("taken %0d, held cycles %0d, riders %0d, loops %0d, forwards %0d, bank reads %0d",
             taken, held, riders, loops, forwards, reads);
    $display("buffer wait cycles %0d, issue holds %0d, buffer holds %0d, events %0d, ring replies %0d",
             buffer_waits, issue_holds, buffer_holds, events, control_done);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // Short directed cases with a stage trace: take, S1 to S5, C1, K2, K3, the
  // write buffer (w waiting, p one cycle after its write), bank reads and
  // writes as bank:CQ
  task automatic directed(input string name);
    for (int cq = 0; cq < 32; cq++)
      setup(cq, 200, 0, 1);
    drain();
    trace = 1;
    trace_origin = -1;
    case (name)
      "r1": begin
        for (int i = 0; i < 10; i++)
          completion(5);
        arm(9, 0, 0, cycle + 9);
      end
      "r2": begin
        for (int i = 0; i < 3; i++) begin
          completion(1);
          completion(5);
          completion(9);
        end
      end
      "review": begin
        for (int i = 0; i < 6; i++) begin
          completion(0);
          completion(4);
        end
        arm(8, 0, 0, cycle + 2);
      end
      "rotation": begin
        for (int i = 0; i < 5; i++)
          for (int j = 0; j < 5; j++)
            completion(4 * j);
        arm(20, 0, 0, cycle + 2);
      end
      default: fail($sformatf("no case %s", name));
    endcase
    drain();
    trace = 0;
    check_banks();
  endtask

  initial begin
    #2000000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
