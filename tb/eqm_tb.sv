// Top-level testbench of eqm_top, checked against the reference model
`timescale 1ns/1ps
`include "eqm_watchers.svh"

module eqm_tb;
  import eqm_model_pkg::*;

  // Clocks
  real core_period = 1.0;
  real dma_period = 1.25;
  real ring_period = 10.0;
  // clk_ring while a test sets its tables up over the ring: faster than the
  // specification to keep runs short, or the specified period when the
  // workload runs for power (+ring_setup_ns=10)
  real ring_setup_period = 1.1;

  logic clk_core = 1'b0;
  logic clk_dma = 1'b0;
  logic clk_ring = 1'b0;

  always #(core_period / 2.0) clk_core = ~clk_core;
  always #(dma_period / 2.0) clk_dma = ~clk_dma;
  always #(ring_period / 2.0) clk_ring = ~clk_ring;

  // Ports
  logic         rst_core_n = 1'b0;
  logic         rst_dma_n = 1'b0;
  logic         rst_ring_n = 1'b0;
  logic [7:0]   cpl_valid = '0;
  logic [7:0]   cpl_wake = '0;
  logic [7:0]   cpl_ready;
  logic [127:0] cpl_data [8] = '{default: '0};
  logic         arm_valid = 1'b0;
  logic [31:0]  arm_data = '0;
  logic         arm_ready;
  logic         eqe_valid;
  logic [255:0] eqe_data;
  logic [63:0]  eqe_addr;
  logic         eqe_credit = 1'b0;
  logic         msix_valid;
  logic [7:0]   msix_vector;
  logic         msix_ack = 1'b0;
  logic [15:0]  ring_in_data = '0;
  logic         ring_in_frame = 1'b0;
  logic [15:0]  ring_out_data;
  logic         ring_out_frame;
  logic         scan_en = 1'b0;
  logic [35:0]  scan_in = '0;
  logic [35:0]  scan_out;

  eqm_top dut (
    .clk_core(clk_core),
    .clk_dma(clk_dma),
    .clk_ring(clk_ring),
    .rst_core_n(rst_core_n),
    .rst_dma_n(rst_dma_n),
    .rst_ring_n(rst_ring_n),
    .cpl0_valid(cpl_valid[0]),
    .cpl0_data(cpl_data[0]),
    .cpl0_wake(cpl_wake[0]),
    .cpl0_ready(cpl_ready[0]),
    .cpl1_valid(cpl_valid[1]),
    .cpl1_data(cpl_data[1]),
    .cpl1_wake(cpl_wake[1]),
    .cpl1_ready(cpl_ready[1]),
    .cpl2_valid(cpl_valid[2]),
    .cpl2_data(cpl_data[2]),
    .cpl2_wake(cpl_wake[2]),
    .cpl2_ready(cpl_ready[2]),
    .cpl3_valid(cpl_valid[3]),
    .cpl3_data(cpl_data[3]),
    .cpl3_wake(cpl_wake[3]),
    .cpl3_ready(cpl_ready[3]),
    .cpl4_valid(cpl_valid[4]),
    .cpl4_data(cpl_data[4]),
    .cpl4_wake(cpl_wake[4]),
    .cpl4_ready(cpl_ready[4]),
    .cpl5_valid(cpl_valid[5]),
    .cpl5_data(cpl_data[5]),
    .cpl5_wake(cpl_wake[5]),
    .cpl5_ready(cpl_ready[5]),
    .cpl6_valid(cpl_valid[6]),
    .cpl6_data(cpl_data[6]),
    .cpl6_wake(cpl_wake[6]),
    .cpl6_ready(cpl_ready[6]),
    .cpl7_valid(cpl_valid[7]),
    .cpl7_data(cpl_data[7]),
    .cpl7_wake(cpl_wake[7]),
    .cpl7_ready(cpl_ready[7]),
    .arm_valid(arm_valid),
    .arm_data(arm_data),
    .arm_ready(arm_ready),
    .eqe_valid(eqe_valid),
    .eqe_data(eqe_data),
    .eqe_addr(eqe_addr),
    .eqe_credit(eqe_credit),
    .msix_valid(msix_valid),
    .msix_vector(msix_vector),
    .msix_ack(msix_ack),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  eqm_model model = new();

  // Run state
  string  test_name = "";
  int     errors = 0;
  int     checks = 0;
  longint core_cycle = 0;
  longint dma_cycle = 0;
  longint ring_cycle = 0;
  bit     finishing = 1'b0;

  function automatic void fail(string text);
    $display("ERROR at %0.1f ns, core cycle %0d: %s", $realtime, core_cycle, text);
    errors++;
  endfunction

  function automatic void check(bit condition, string text);
    checks++;
    if (!condition)
      fail(text);
  endfunction

  function automatic void figure(string name, real value);
    $display("FIGURE %s %0.4f", name, value);
  endfunction

  // Results of the checkers that tb/eqm_watch_bind.sv binds into the slices.
  // Gate closings need an idle stretch on every slice in every run.
  function automatic void report_watchers();
    if (eqm_watch_pkg::gate_watchers == 0)
      $display("clock gates not checked: no checker bound in this build");
    else
      for (int s = 0; s < 8; s++) begin
        $display("slice %0d clock gate: %0d idle closings checked, open at most %0d cycles after the last port activity",
                 s, eqm_watch_pkg::closings[s], eqm_watch_pkg::longest[s]);
        if (eqm_watch_pkg::closings[s] == 0 && test_name != "")
          fail($sformatf("slice %0d was never idle for %0d cycles, so its gate closing went unchecked", s,
                         eqm_watch_pkg::GATE_LIMIT));
      end
    if (eqm_watch_pkg::bank_watchers == 0)
      $display("context bank reads not checked: no checker bound in this build");
    else
      $display("context bank reads checked: %0d", eqm_watch_pkg::bank_reads);
    errors += eqm_watch_pkg::errors;
  endfunction

  // Ends the run once the model has seen every event that it owes.
  task automatic finish_run();
    finishing = 1'b1;
    void'(model.outstanding(1'b1));
    errors += model.errors;
    report_watchers();
    $display("checks %0d, errors %0d, core cycles %0d, dma cycles %0d, ring cycles %0d, EQEs %0d, open orders at most %0d",
             checks, errors, core_cycle, dma_cycle, ring_cycle, eqes, model.most_hypotheses);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  always @(posedge clk_core)
    if (!finishing && errors + model.errors >= 10) begin
      $display("stopping after %0d errors", errors + model.errors);
      finish_run();
    end

  // Reset tracking: edge 1 is the first edge that samples the pin at its new level
  int  core_low_edges = 0;
  int  core_high_edges = 0;
  int  dma_low_edges = 0;
  int  dma_high_edges = 0;
  int  ring_low_edges = 0;
  int  ring_high_edges = 0;
  bit  core_started = 1'b0;
  bit  dma_honoured = 1'b0;
  bit  reset_checks = 1'b0;
  // A sweep clears one row per cycle: 128 rows of EQ context, 256 of each timer bank
  int  min_eq_sweep = 128;
  int  min_slice_sweep = 256;
  int  first_cpl_edge = 0;
  int  first_arm_edge = 0;
  bit [8:0] early_ready = '0;

  function automatic void count_edges(logic level, inout int low_edges, inout int high_edges);
    if (level) begin
      high_edges++;
      low_edges = 0;
    end else begin
      low_edges++;
      high_edges = 0;
    end
  endfunction

  // Completion drivers

  bit [7:0]   stream_on = '0;
  bit [7:0]   stream_random = '0;
  int         stream_solicited[8] = '{default: 0};
  int         stream_error[8] = '{default: 0};
  int         stream_cqs[8][$];
  int         stream_position[8] = '{default: 0};
  int         stream_gap[8] = '{default: 0};
  int         stream_wait[8] = '{default: 0};
  bit [127:0] cpl_queue[8][$];
  bit [7:0]   cpl_taken = '0;
  int         cpl_waits[8] = '{default: 0};
  int         stall_bound = 1000000;
  bit [7:0]   wake_sampled = '0;
  longint     accepted[8] = '{default: 0};
  bit [31:0]  record_sequence = 0;

  function automatic bit [127:0] make_record(int slice, int local_cq, bit solicited, bit failed);
    bit [127:0] record;
    record_sequence++;
    record = {$urandom(), $urandom(), $urandom(), record_sequence[17:0], failed, solicited,
              3'(slice), 9'(local_cq)};
    return record;
  endfunction

  function automatic bit [127:0] next_record(int slice);
    int local_cq;
    bit solicited;
    bit failed;
    if (cpl_queue[slice].size() > 0)
      return cpl_queue[slice].pop_front();
    if (stream_random[slice])
      local_cq = stream_cqs[slice][$urandom_range(stream_cqs[slice].size() - 1)];
    else begin
      local_cq = stream_cqs[slice][stream_position[slice]];
      stream_position[slice] = (stream_position[slice] + 1) % stream_cqs[slice].size();
    end
    failed = stream_error[slice] > 0 && $urandom_range(999) < stream_error[slice];
    solicited = stream_solicited[slice] > 0 && $urandom_range(999) < stream_solicited[slice];
    return make_record(slice, local_cq, solicited, failed);
  endfunction

  always @(negedge clk_core) begin
    bit want;
    for (int s = 0; s < 8; s++) begin
      if (cpl_taken[s]) begin
        cpl_valid[s] = 1'b0;
        cpl_taken[s] = 1'b0;
      end
      if (stream_wait[s] > 0)
        stream_wait[s]--;
      want = cpl_queue[s].size() > 0 || (stream_on[s] && stream_cqs[s].size() > 0 && stream_wait[s] == 0);
      if (!cpl_valid[s] && want && cpl_wake[s]) begin
        if (cpl_queue[s].size() == 0)
          stream_wait[s] = stream_gap[s];
        cpl_data[s] = next_record(s);
        cpl_valid[s] = 1'b1;
      end
      cpl_wake[s] = want || cpl_valid[s];
    end
  end

  // Arm driver and host arms

  typedef struct {
    longint at;
    int     cq;
    bit     solicited;
  } arm_request_t;

  bit [31:0]    arm_queue[$];
  arm_request_t host_arms[$];
  bit           arm_taken = 1'b0;
  bit [4095:0]  auto_arm = '0;
  bit [4095:0]  auto_arm_solicited = '0;
  int           host_delay = 100;
  longint       arms_accepted = 0;
  longint       arm_stall_cycles = 0;

  function automatic bit host_arm_pending(int cq);
    foreach (host_arms[i])
      if (host_arms[i].cq == cq)
        return 1'b1;
    foreach (arm_queue[i])
      if (arm_queue[i][11:0] == 12'(cq))
        return 1'b1;
    return arm_valid && arm_data[11:0] == 12'(cq);
  endfunction

  function automatic bit [31:0] arm_word(int cq, bit solicited, bit [15:0] consumer);
    return {consumer, 3'd0, solicited, 12'(cq)};
  endfunction

  always @(negedge clk_core) begin
    arm_request_t request;
    // The host arms at the producer index that it knows from the model
    while (host_arms.size() > 0 && host_arms[0].at <= core_cycle) begin
      request = host_arms.pop_front();
      arm_queue.push_back(arm_word(request.cq, request.solicited, model.producer_of(request.cq)));
    end
    if (arm_taken) begin
      arm_valid = 1'b0;
      arm_taken = 1'b0;
    end
    if (!arm_valid && arm_queue.size() > 0) begin
      arm_data = arm_queue.pop_front();
      arm_valid = 1'b1;
    end
  end

  // clk_core monitor: transfers into the model, ready rules and reset edges
  always @(posedge clk_core) begin
    core_cycle++;
    model.now = core_cycle;
    count_edges(rst_core_n, core_low_edges, core_high_edges);

    if (reset_checks && !rst_core_n) begin
      if (core_low_edges >= 4 && arm_ready !== 1'b0)
        fail($sformatf("arm_ready high at edge %0d after rst_core_n fell", core_low_edges));
      for (int s = 0; s < 8; s++)
        if (core_low_edges >= 6 && cpl_ready[s] !== 1'b0)
          fail($sformatf("cpl%0d_ready high at edge %0d after rst_core_n fell", s, core_low_edges));
    end
    if (reset_checks && rst_core_n && core_high_edges <= min_slice_sweep) begin
      if (arm_ready === 1'b1 && !early_ready[8] && core_high_edges <= min_eq_sweep)
        fail($sformatf("arm_ready rose at edge %0d after rst_core_n rose, before the EQ context sweep can be done",
                       core_high_edges));
      for (int s = 0; s < 8; s++)
        if (cpl_ready[s] === 1'b1 && !early_ready[s])
          fail($sformatf("cpl%0d_ready rose at edge %0d after rst_core_n rose, before the timer wheel sweep can be done",
                         s, core_high_edges));
      early_ready = early_ready | {arm_ready === 1'b1, cpl_ready};
    end else
      early_ready = '0;
    if (core_started)
      for (int s = 0; s < 8; s++)
        if (cpl_ready[s] === 1'b1 && !wake_sampled[s])
          fail($sformatf("cpl%0d_ready high without cpl%0d_wake at the edge before", s, s));

    for (int s = 0; s < 8; s++) begin
      cpl_waits[s] = (cpl_valid[s] && cpl_ready[s] !== 1'b1) ? cpl_waits[s] + 1 : 0;
      if (cpl_waits[s] == stall_bound)
        fail($sformatf("completion on slice %0d waited %0d cycles", s, stall_bound));
    end
    for (int s = 0; s < 8; s++)
      if (cpl_valid[s] && cpl_ready[s] === 1'b1) begin
        cpl_taken[s] = 1'b1;
        accepted[s]++;
        model.completion(cpl_data[s][11:0], cpl_data[s]);
        if (first_cpl_edge == 0 && reset_checks && rst_core_n)
          first_cpl_edge = core_high_edges;
      end
    if (arm_valid && arm_ready === 1'b1) begin
      if (first_arm_edge == 0 && reset_checks && rst_core_n)
        first_arm_edge = core_high_edges;
      arm_taken = 1'b1;
      arms_accepted++;
      model.arm(arm_data[11:0], arm_data[12], arm_data[31:16]);
    end else if (arm_valid)
      arm_stall_cycles++;
    model.advance(core_cycle);
    for (int s = 0; s < 8; s++)
      eqm_watch_pkg::timer_due[s] = core_cycle <= model.fire_close[s];
    if (core_cycle % 256 == 0)
      model.check_due();
    wake_sampled = cpl_wake;
  end

  // EQE output, credits and MSI-X

  int        credit_mode = 0;
  int        credit_limit = 64;
  int        credit_gap = 20;
  int        credits = 0;
  longint    beats = 0;
  longint    eqes = 0;
  bit        have_beat0 = 1'b0;
  bit [255:0] beat0_data = '0;
  bit [63:0] beat0_address = '0;
  longint    beat0_cycle = 0;
  longint    events_by_kind[8] = '{default: 0};
  int        count_fires_by_cq[4096] = '{default: 0};

  bit        pending_vector[256];
  longint    pending_since[256];
  longint    window_end[256];
  longint    interrupts = 0;
  longint    interrupts_by_vector[256];
  bit        raised = 1'b0;
  bit [7:0]  raised_vector = '0;
  int        lost_bound = 4000;
  int        ack_wait = 0;
  bit        dma_live = 1'b0;
  bit        force_credit = 1'b0;
  bit        force_ack = 1'b0;

  initial
    for (int v = 0; v < 256; v++) begin
      pending_vector[v] = 1'b0;
      pending_since[v] = 0;
      window_end[v] = 0;
      interrupts_by_vector[v] = 0;
    end

  function automatic void clear_msix_state();
    for (int v = 0; v < 256; v++) begin
      pending_vector[v] = 1'b0;
      window_end[v] = 0;
    end
    raised = 1'b0;
  endfunction

  function automatic void host_takes_eqe();
    event_t seen;
    bit [7:0] vector;
    void'(model.check_eqe(beat0_data, eqe_data, beat0_address, eqe_addr, beat0_cycle, seen, vector));
    eqes++;
    events_by_kind[seen.kind]++;
    if (seen.kind == EVENT_COUNT)
      count_fires_by_cq[seen.cq]++;
    if (!pending_vector[vector]) begin
      pending_vector[vector] = 1'b1;
      pending_since[vector] = dma_cycle;
    end
    if (model.observe(seen) && auto_arm[seen.cq])
      host_arms.push_back('{at: core_cycle + host_delay, cq: seen.cq, solicited: auto_arm_solicited[seen.cq]});
  endfunction

  always @(posedge clk_dma) begin
    bit [7:0] vector;
    dma_cycle++;
    count_edges(rst_dma_n, dma_low_edges, dma_high_edges);

    if (reset_checks && !rst_dma_n && dma_low_edges >= 4) begin
      if (eqe_valid !== 1'b0)
        fail($sformatf("eqe_valid high at edge %0d after rst_dma_n fell", dma_low_edges));
      if (msix_valid !== 1'b0)
        fail($sformatf("msix_valid high at edge %0d after rst_dma_n fell", dma_low_edges));
    end

    // Outputs still count at edges 1 to 3 after rst_dma_n falls
    dma_live = dma_honoured && (rst_dma_n || dma_low_edges < 4);
    if (!rst_dma_n && dma_low_edges == 4) begin
      have_beat0 = 1'b0;
      raised = 1'b0;
    end

    // Interrupts, before the EQE of this edge sets its vector again
    if (dma_live && msix_valid === 1'b1) begin
      vector = msix_vector;
      if (!raised) begin
        check(pending_vector[vector] && pending_since[vector] < dma_cycle,
              $sformatf("msix vector %0d raised with no EQE sent since its last interrupt", vector));
        check(!model.msix_word[vector][16], $sformatf("msix vector %0d raised while masked", vector));
        check(dma_cycle >= window_end[vector],
              $sformatf("msix vector %0d raised %0d cycles before its window ends", vector,
                        window_end[vector] - dma_cycle));
        raised = 1'b1;
        raised_vector = vector;
      end else
        check(vector == raised_vector, $sformatf("msix_vector changed from %0d to %0d before the ack",
                                                raised_vector, vector));
      if (msix_ack && rst_dma_n) begin
        interrupts++;
        interrupts_by_vector[vector]++;
        pending_vector[vector] = 1'b0;
        window_end[vector] = dma_cycle + model.msix_word[vector][15:0];
        raised = 1'b0;
      end
    end else if (raised && dma_honoured && rst_dma_n)
      fail($sformatf("msix_valid fell before vector %0d was acked", raised_vector));

    // Beats
    if (dma_live && eqe_valid === 1'b1) begin
      beats++;
      if (credits <= 0)
        fail("eqe_valid without a credit");
      credits--;
      if (!have_beat0) begin
        have_beat0 = 1'b1;
        beat0_data = eqe_data;
        beat0_address = eqe_addr;
        beat0_cycle = core_cycle;
      end else begin
        have_beat0 = 1'b0;
        host_takes_eqe();
      end
    end
    if (dma_honoured && rst_dma_n && eqe_credit) begin
      credits++;
      if (credits > 127)
        fail("more than 127 credits outstanding");
    end

    // Lost interrupts
    if (dma_cycle % 64 == 0 && dma_honoured && rst_dma_n)
      for (int v = 0; v < 256; v++)
        if (pending_vector[v] && !model.msix_word[v][16] && !(raised && raised_vector == v)
            && dma_cycle > pending_since[v] + lost_bound && dma_cycle > window_end[v] + lost_bound)
          fail($sformatf("msix vector %0d pending for %0d cycles with no interrupt", v,
                         dma_cycle - pending_since[v]));

    if (!rst_dma_n && dma_low_edges >= 3)
      dma_honoured = 1'b0;
    else if (rst_dma_n && dma_high_edges == 3)
      dma_honoured = 1'b1;
  end

  // Credits and acks, driven between edges
  always @(negedge clk_dma) begin
    eqe_credit = 1'b0;
    if (force_credit)
      eqe_credit = 1'b1;
    else if (dma_honoured && rst_dma_n)
      case (credit_mode)
        1: eqe_credit = credits < credit_limit;
        2: eqe_credit = credits < 2 && $urandom_range(credit_gap - 1) == 0;
        default: eqe_credit = 1'b0;
      endcase
    force_credit = 1'b0;

    if (force_ack)
      msix_ack = 1'b1;
    else if (msix_ack)
      msix_ack = 1'b0;
    else if (msix_valid === 1'b1 && dma_honoured && rst_dma_n) begin
      if (ack_wait == 0) begin
        msix_ack = 1'b1;
        ack_wait = $urandom_range(3);
      end else
        ack_wait--;
    end
    force_ack = 1'b0;
  end

  // Management ring

  typedef bit [5:0][15:0] frame_t;
  frame_t ring_frames[$];
  frame_t frame_words;
  int     out_index = 0;
  int     frames_out = 0;
  bit [7:0] next_tag = 8'd1;

  always @(posedge clk_ring) begin
    ring_cycle++;
    count_edges(rst_ring_n, ring_low_edges, ring_high_edges);
    if (!rst_ring_n) begin
      out_index = 0;
      if (reset_checks && ring_low_edges >= 5 && (ring_out_frame !== 1'b0 || ring_out_data !== 16'd0))
        fail($sformatf("ring_out not idle at edge %0d after rst_ring_n fell", ring_low_edges));
    end else if (ring_out_frame === 1'b1) begin
      if (out_index != 0)
        fail($sformatf("ring_out_frame high at word %0d of a frame", out_index));
      frame_words[0] = ring_out_data;
      out_index = 1;
    end else if (out_index > 0) begin
      frame_words[out_index] = ring_out_data;
      out_index++;
      if (out_index == 6) begin
        ring_frames.push_back(frame_words);
        frames_out++;
        out_index = 0;
      end
    end else if (ring_out_data !== 16'd0)
      fail($sformatf("ring_out_data %h between frames", ring_out_data));
  end

  task automatic ring_send(frame_t words, int length);
    for (int i = 0; i < length; i++) begin
      @(negedge clk_ring);
      ring_in_frame = i == 0;
      ring_in_data = words[i];
    end
    @(negedge clk_ring);
    ring_in_frame = 1'b0;
    ring_in_data = 16'd0;
  endtask

  task automatic ring_wait(output frame_t frame, output bit ok);
    int waited;
    waited = 0;
    while (ring_frames.size() == 0 && waited < 4000) begin
      @(posedge clk_ring);
      waited++;
    end
    ok = ring_frames.size() > 0;
    if (ok)
      frame = ring_frames.pop_front();
  endtask

  // One access: returns done and the data words
  task automatic ring_access(bit [3:0] target, bit [1:0] table_select, bit write, bit [15:0] address,
                             bit [63:0] data, output bit done, output bit [63:0] read_data);
    frame_t words;
    frame_t frame;
    bit ok;
    words[0] = {target, table_select, write, 1'b0, next_tag};
    words[1] = address;
    words[2] = data[15:0];
    words[3] = data[31:16];
    words[4] = data[47:32];
    words[5] = data[63:48];
    next_tag++;
    ring_send(words, 6);
    ring_wait(frame, ok);
    done = 1'b0;
    read_data = '0;
    if (!ok) begin
      fail($sformatf("ring frame %h %h never came back", words[0], words[1]));
      return;
    end
    check(frame[0][15:9] == words[0][15:9] && frame[0][7:0] == words[0][7:0] && frame[1] == words[1],
          $sformatf("ring frame came back as %h %h for %h %h", frame[0], frame[1], words[0], words[1]));
    done = frame[0][8];
    read_data = {frame[5], frame[4], frame[3], frame[2]};
    if (write && done)
      check(read_data == data, $sformatf("ring write of %h came back with %h", data, read_data));
    @(negedge clk_ring);
  endtask

  task automatic ring_write(bit [3:0] target, bit [1:0] table_select, bit [15:0] address, bit [63:0] data);
    bit done;
    bit [63:0] read_data;
    ring_access(target, table_select, 1'b1, address, data, done, read_data);
    check(done, $sformatf("ring write to target %0d table %0d address %0d not served", target,
                          table_select, address));
  endtask

  task automatic ring_read(bit [3:0] target, bit [1:0] table_select, bit [15:0] address,
                           output bit [63:0] data);
    bit done;
    ring_access(target, table_select, 1'b0, address, 64'd0, done, data);
    check(done, $sformatf("ring read of target %0d table %0d address %0d not served", target,
                          table_select, address));
  endtask

  // Table access through the model

  function automatic bit [63:0] context_word(bit [1:0] arm, bit [5:0] period, bit [7:0] threshold,
                                             bit [6:0] eq);
    return {9'd0, eq, 16'd0, 8'd0, threshold, period, 6'd0, 1'b0, arm, 1'b1};
  endfunction

  task automatic write_context(int cq, bit [63:0] word);
    ring_write(4'(cq >> 9), 2'd0, 16'(cq % 512), word);
    model.write_context(cq, word);
  endtask

  task automatic read_context(int cq);
    bit [63:0] word;
    ring_read(4'(cq >> 9), 2'd0, 16'(cq % 512), word);
    checks++;
    void'(model.read_context(cq, word));
  endtask

  task automatic setup_eq(int eq, bit [63:0] base, int log_size, int vector);
    bit [63:0] control;
    control = {34'd0, 1'b1, 8'(vector), 1'b1, 4'(log_size), 16'd0};
    if (base != 0) begin
      ring_write(4'd8, 2'd0, 16'(eq), base);
      model.eq_base[eq] = base;
    end
    ring_write(4'd8, 2'd1, 16'(eq), control);
    model.eq_control[eq] = control;
  endtask

  task automatic write_eq_control(int eq, bit [63:0] control);
    ring_write(4'd8, 2'd1, 16'(eq), control);
    model.eq_control[eq] = control;
  endtask

  task automatic check_eq_control(int eq);
    bit [63:0] word;
    ring_read(4'd8, 2'd1, 16'(eq), word);
    check(word == model.eq_control[eq], $sformatf("eq %0d control read %h, model %h", eq, word,
                                                  model.eq_control[eq]));
  endtask

  task automatic setup_msix(int vector, int window, bit mask);
    bit [63:0] word;
    word = {47'd0, mask, 16'(window)};
    ring_write(4'd9, 2'd0, 16'(vector), word);
    model.msix_word[vector] = word;
  endtask

  task automatic set_tick(int cycles);
    ring_write(4'd10, 2'd0, 16'd0, 64'(cycles - 1));
    model.tick_cycles = cycles;
  endtask

  // Reset and run control

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_core_ready();
    int waited;
    waited = 0;
    while (arm_ready !== 1'b1 && waited < 5000) begin
      @(posedge clk_core);
      waited++;
    end
    if (arm_ready !== 1'b1)
      fail("arm_ready never rose after reset");
    @(negedge clk_core);
  endtask

  task automatic power_up();
    rst_core_n = 1'b0;
    rst_dma_n = 1'b0;
    rst_ring_n = 1'b0;
    repeat (8) @(posedge clk_ring);
    @(negedge clk_ring);
    rst_ring_n = 1'b1;
    @(negedge clk_dma);
    rst_dma_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    wait_core_ready();
    core_started = 1'b1;
  endtask

  // Waits until no traffic is left and the model owes nothing.
  task automatic drain(int limit);
    int waited;
    stream_on = '0;
    waited = 0;
    while (waited < limit && (cpl_valid != 0 || arm_valid || host_arms.size() > 0
           || arm_queue.size() > 0 || model.open_settles() > 0 || model.windows.size() > 0
           || model.outstanding(1'b0) > 0 || have_beat0 || raised || any_pending_vector())) begin
      core_cycles(64);
      waited += 64;
    end
    if (waited >= limit)
      fail($sformatf("traffic did not drain in %0d cycles: valid %b, arms %0d, settles %0d, windows %0d, CQs owed %0d, half EQE %0d, interrupt %0d",
                     limit, cpl_valid, host_arms.size() + arm_queue.size() + arm_valid, model.open_settles(),
                     model.windows.size(), model.outstanding(1'b0), have_beat0, raised));
  endtask

  function automatic bit any_pending_vector();
    for (int v = 0; v < 256; v++)
      if (pending_vector[v] && !model.msix_word[v][16])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void stream(int slice, int cqs[$], bit random_order, int solicited, int failed);
    stream_cqs[slice] = cqs;
    stream_position[slice] = 0;
    stream_random[slice] = random_order;
    stream_solicited[slice] = solicited;
    stream_error[slice] = failed;
    stream_on[slice] = 1'b1;
  endfunction

  function automatic void send(int cq, bit solicited, bit failed);
    cpl_queue[cq >> 9].push_back(make_record(cq >> 9, cq % 512, solicited, failed));
  endfunction

  function automatic void arm(int cq, bit solicited, bit [15:0] consumer);
    arm_queue.push_back(arm_word(cq, solicited, consumer));
  endfunction

  `include "eqm_tests.svh"

  // Main
  initial begin
    real period;
    int seed;
    int watchdog_us;
    if ($value$plusargs("period_ns=%f", period))
      core_period = period;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if ($value$plusargs("ring_setup_ns=%f", period))
      ring_setup_period = period;
    void'($value$plusargs("test=%s", test_name));
    watchdog_us = 400;
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: run %s still going after %0d us", test_name, watchdog_us));
        finish_run();
      end
    join_none
    run_test(test_name);
    finish_run();
  end

endmodule
