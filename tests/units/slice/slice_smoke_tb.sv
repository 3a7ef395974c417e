// Smoke bench of eqm_slice: ring accesses, one completion, an arm to an idle slice
`include "eqm_watchers.svh"

module slice_smoke_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import eqm_pkg::*;

  localparam logic [2:0] SLICE = 3'd3;

  logic         clk_core = 1'b0;
  logic         rst_n = 1'b0;
  logic [2:0]   slice_id = SLICE;
  logic         cpl_valid = 1'b0;
  logic [13:0]  cpl_data = '0;
  logic         cpl_wake = 1'b0;
  logic         cpl_ready;
  logic         evq_valid;
  logic [34:0]  evq_data;
  logic         evq_ready = 1'b1;
  logic         arm_valid = 1'b0;
  logic [25:0]  arm_data = '0;
  logic         arm_ready;
  logic         tick = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [15:0]  ring_in_data = '0;
  logic         ring_in_frame = 1'b0;
  logic         ring_in_ready;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic         ring_out_frame;
  logic         ring_out_ready = 1'b1;
  logic         scan_en = 1'b0;
  logic [3:0]   scan_in = '0;
  logic [3:0]   scan_out;

  always #0.5 clk_core = !clk_core;

  eqm_slice dut (.*);

  bind eqm_slice_clock eqm_gate_watch u_gate_watch (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .enable(enable),
    .cpl_wake(cpl_wake),
    .arm_valid(arm_valid),
    .tick(tick),
    .ring_in_valid(u_ring.ring_in_valid),
    .ring_out_valid(u_ring.ring_out_valid),
    .ring_out_ready(u_ring.ring_out_ready),
    .evq_valid(u_evq.evq_valid),
    .evq_ready(u_evq.evq_ready)
  );

  bind eqm_cq_pipe eqm_bank_watch u_bank_watch (
    .clk(clk),
    .rst(rst),
    .read_enable(bank_rd_en),
    .read_row(bank_rd_addr),
    .s2_valid(s2.valid),
    .s2_cq(s2.cq),
    .s2_select(s2_select),
    .k2_valid(k2_valid),
    .k2_cq(k2.cq),
    .k2_select(k2_select)
  );

  int errors = 0;
  int cycle = 0;

  task automatic fail(input string message);
    errors++;
    $display("FAIL %0t %s", $time, message);
  endtask

  // Monitors
  logic [15:0]    out_words [6];
  int             out_count = 0;
  int             frames_out = 0;
  event_entry_t   events [$];
  int             event_cycle [$];
  logic           ring_ready_seen = 1'b0;

  logic evq_ready_seen = 1'b0;
  logic ring_out_ready_seen = 1'b0;

  always @(posedge clk_core) begin
    cycle++;
    ring_ready_seen <= ring_in_ready;
    evq_ready_seen <= evq_ready;
    ring_out_ready_seen <= ring_out_ready;
    if (evq_valid && !evq_ready_seen)
      fail("evq_valid shown after an edge at which evq_ready was low");
    if (ring_out_valid && !ring_out_ready_seen)
      fail("ring_out_valid shown after an edge at which ring_out_ready was low");
    if (evq_valid) begin
      events.push_back(event_entry_t'(evq_data));
      event_cycle.push_back(cycle);
    end
    if (ring_out_valid) begin
      if (ring_out_frame) begin
        out_count = 0;
        frames_out++;
      end
      if (out_count < 6)
        out_words[out_count] = ring_out_data;
      out_count++;
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  // A word goes out only after an edge at which ring_in_ready was high.
  task automatic ring_access(input logic [15:0] header, input logic [15:0] address,
                             input logic [63:0] data, output logic [15:0] reply [6]);
    logic [15:0] words [6];
    int guard;
    words[0] = header;
    words[1] = address;
    words[2] = data[15:0];
    words[3] = data[31:16];
    words[4] = data[47:32];
    words[5] = data[63:48];
    out_count = 0;
    for (int index = 0; index < 6; index++) begin
      while (!ring_ready_seen)
        @(negedge clk_core);
      ring_in_valid = 1'b1;
      ring_in_data = words[index];
      ring_in_frame = index == 0;
      @(negedge clk_core);
      ring_in_valid = 1'b0;
      ring_in_frame = 1'b0;
    end
    guard = 0;
    while (out_count < 6 && guard < 200) begin
      @(negedge clk_core);
      guard++;
    end
    if (out_count != 6)
      fail($sformatf("frame %h did not come back", header));
    reply = out_words;
  endtask

  function automatic logic [15:0] header_word(input logic [3:0] target, input logic [1:0] table_select,
                                              input logic write, input logic [7:0] tag);
    return {target, table_select, write, 1'b0, tag};
  endfunction

  function automatic logic [63:0] reply_data(input logic [15:0] reply [6]);
    return {reply[5], reply[4], reply[3], reply[2]};
  endfunction

  task automatic wait_gate_closed();
    int guard;
    guard = 0;
    while (dut.u_clock.enable && guard < 5000) begin
      @(negedge clk_core);
      guard++;
    end
    if (dut.u_clock.enable)
      fail("gate never closed");
  endtask

  initial begin
    #200us;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    logic [15:0]  reply [6];
    cq_context_t  context_word;
    event_entry_t entry;
    int           accepted;
    int           guard;

    wait_cycles(10);
    rst_n = 1'b1;

    // Ports open after both sweeps
    cpl_wake = 1'b1;
    guard = 0;
    while (!cpl_ready && guard < 1000) begin
      @(negedge clk_core);
      guard++;
    end
    $display("cpl_ready rose %0d cycles after reset", guard);
    cpl_wake = 1'b0;
    wait_cycles(3);

    // CQ context write and read
    context_word = '0;
    context_word.enable = 1'b1;
    context_word.arm = ARM_ANY;
    context_word.threshold = 8'd1;
    context_word.eq = 7'd7;
    ring_access(header_word({1'b0, SLICE}, TABLE_CQ_CONTEXT, 1'b1, 8'h5a), 16'd5, 64'(context_word), reply);
    if (reply[0] != (header_word({1'b0, SLICE}, TABLE_CQ_CONTEXT, 1'b1, 8'h5a) | 16'h0100))
      fail($sformatf("context write reply header %h", reply[0]));
    ring_access(header_word({1'b0, SLICE}, TABLE_CQ_CONTEXT, 1'b0, 8'h5b), 16'd5, 64'd0, reply);
    if (reply_data(reply) != 64'(context_word) || !reply[0][8])
      fail($sformatf("context read %h, done %b", reply_data(reply), reply[0][8]));

    // Timer word write and read
    ring_access(header_word({1'b0, SLICE}, TABLE_TIMER, 1'b1, 8'h11), 16'h0129, 64'ha5a5_0000_1234_0001, reply);
    ring_access(header_word({1'b0, SLICE}, TABLE_TIMER, 1'b0, 8'h12), 16'h0129, 64'd0, reply);
    if (reply_data(reply) != 64'ha5a5_0000_1234_0001 || !reply[0][8])
      fail($sformatf("timer read %h, done %b", reply_data(reply), reply[0][8]));

    // Addresses beyond the table come back with done clear and change nothing
    ring_access(header_word({1'b0, SLICE}, TABLE_CQ_CONTEXT, 1'b1, 8'h14), 16'h0205, 64'h0123_4567_89ab_cdef, reply);
    if (reply[0][8] || reply_data(reply) != 64'h0123_4567_89ab_cdef)
      fail($sformatf("context write to 0205 done %b", reply[0][8]));
    ring_access(header_word({1'b0, SLICE}, TABLE_CQ_CONTEXT, 1'b0, 8'h15), 16'h8005, 64'h5555_6666_7777_8888, reply);
    if (reply[0][8] || reply_data(reply) != 64'h5555_6666_7777_8888)
      fail($sformatf("context read of 8005 done %b, data %h", reply[0][8], reply_data(reply)));
    ring_access(header_word({1'b0, SLICE}, TABLE_TIMER, 1'b1, 8'h16), 16'h0329, 64'd0, reply);
    if (reply[0][8])
      fail("timer write to 0329 came back with done set");
    ring_access(header_word({1'b0, SLICE}, TABLE_CQ_CONTEXT, 1'b0, 8'h17), 16'd5, 64'd0, reply);
    if (reply_data(reply) != 64'(context_word))
      fail($sformatf("CQ 5 context %h after a write beyond the table", reply_data(reply)));
    ring_access(header_word({1'b0, SLICE}, TABLE_TIMER, 1'b0, 8'h18), 16'h0129, 64'd0, reply);
    if (reply_data(reply) != 64'ha5a5_0000_1234_0001)
      fail($sformatf("timer word %h after a write beyond the table", reply_data(reply)));
    ring_access(header_word({1'b0, SLICE}, TABLE_TIMER, 1'b1, 8'h13), 16'h0129, 64'd0, reply);

    // Other targets pass, an unknown table comes back with done clear
    ring_access(header_word(4'd5, TABLE_CQ_CONTEXT, 1'b0, 8'h21), 16'd5, 64'h1111_2222_3333_4444, reply);
    if (reply[0] != header_word(4'd5, TABLE_CQ_CONTEXT, 1'b0, 8'h21) || reply_data(reply) != 64'h1111_2222_3333_4444)
      fail("frame for another slice was changed");
    ring_access(header_word({1'b0, SLICE}, 2'd2, 1'b0, 8'h22) | 16'h0100, 16'd5, 64'd0, reply);
    if (reply[0][8])
      fail("frame for an unknown table came back with done set");

    // A frame bit in the middle of a frame drops the partial frame
    frames_out = 0;
    for (int index = 0; index < 2; index++) begin
      while (!ring_ready_seen)
        @(negedge clk_core);
      ring_in_valid = 1'b1;
      ring_in_data = (index == 0) ? header_word({1'b0, SLICE}, TABLE_CQ_CONTEXT, 1'b1, 8'h23) : 16'd5;
      ring_in_frame = index == 0;
      @(negedge clk_core);
      ring_in_valid = 1'b0;
      ring_in_frame = 1'b0;
    end
    ring_access(header_word({1'b0, SLICE}, TABLE_CQ_CONTEXT, 1'b0, 8'h24), 16'd5, 64'd0, reply);
    if (frames_out != 1 || reply[0][7:0] != 8'h24 || reply_data(reply) != 64'(context_word))
      fail($sformatf("%0d frames after a restarted frame, tag %h", frames_out, reply[0][7:0]));

    // One completion, armed with threshold 1, so it fires at once
    wait_cycles(5);
    events.delete();
    event_cycle.delete();
    cpl_wake = 1'b1;
    @(negedge clk_core);
    cpl_valid = 1'b1;
    cpl_data = {2'b00, 3'd6, 9'd5};
    while (!cpl_ready)
      @(negedge clk_core);
    accepted = cycle + 1;
    @(negedge clk_core);
    cpl_valid = 1'b0;
    cpl_wake = 1'b0;
    wait_cycles(12);
    if (events.size() != 1) begin
      fail($sformatf("%0d events after one completion", events.size()));
    end else begin
      entry = events.pop_front();
      if (entry.cq != 9'd5 || entry.kind != EVENT_COUNT || entry.eq != 7'd7 || entry.producer != 16'd1)
        fail($sformatf("completion event cq %0d kind %0d eq %0d producer %0d", entry.cq, entry.kind, entry.eq, entry.producer));
      $display("completion to event: %0d edges", event_cycle[0] - accepted);
      if (event_cycle[0] - accepted > 7)
        fail("event later than six cycles after acceptance");
    end

    // Eight CQs, one completion each, while evq_ready comes and goes
    for (int cq = 8; cq < 16; cq++)
      ring_access(header_word({1'b0, SLICE}, TABLE_CQ_CONTEXT, 1'b1, 8'(cq)), 16'(cq), 64'(context_word), reply);
    events.delete();
    cpl_wake = 1'b1;
    @(negedge clk_core);
    for (int cq = 8; cq < 16; cq++) begin
      cpl_valid = 1'b1;
      cpl_data = {2'b00, 3'($urandom()), 9'(cq)};
      evq_ready = ($urandom % 3) != 0;
      while (!cpl_ready) begin
        @(negedge clk_core);
        evq_ready = ($urandom % 3) != 0;
      end
      @(negedge clk_core);
    end
    cpl_valid = 1'b0;
    cpl_wake = 1'b0;
    for (int index = 0; index < 40; index++) begin
      evq_ready = ($urandom % 3) != 0;
      @(negedge clk_core);
    end
    evq_ready = 1'b1;
    wait_cycles(10);
    if (events.size() != 8)
      fail($sformatf("%0d events for eight completions", events.size()));
    for (int index = 0; index < events.size() && index < 8; index++) begin
      if (events[index].cq != 9'(8 + index))
        fail($sformatf("event %0d is for CQ %0d", index, events[index].cq));
    end

    // Arm to an idle slice: ready stays low until the gate opens
    wait_gate_closed();
    if (arm_ready || cpl_ready)
      fail("ready high with the gate closed");
    events.delete();
    arm_valid = 1'b1;
    arm_data = {16'd0, 1'b0, 9'd5};
    @(posedge clk_core);
    if (arm_ready)
      fail("arm_ready high in the cycle the arm arrived at an idle slice");
    @(negedge clk_core);
    while (!arm_ready)
      @(negedge clk_core);
    @(negedge clk_core);
    arm_valid = 1'b0;
    wait_cycles(12);
    if (events.size() != 1 || events[0].kind != EVENT_ARM || events[0].cq != 9'd5)
      fail($sformatf("arm with an old consumer index gave %0d events", events.size()));

    // Ring frame to an idle slice
    wait_gate_closed();
    ring_access(header_word({1'b0, SLICE}, TABLE_CQ_CONTEXT, 1'b0, 8'h31), 16'd5, 64'd0, reply);
    context_word.arm = ARM_OFF;
    context_word.producer = 16'd1;
    if (reply_data(reply) != 64'(context_word))
      fail($sformatf("context after the arm event %h", reply_data(reply)));

    // Reset in mid-traffic: ready falls one edge before the logic resets
    cpl_wake = 1'b1;
    cpl_valid = 1'b1;
    wait_cycles(6);
    rst_n = 1'b0;
    for (int edge_number = 1; edge_number <= 4; edge_number++) begin
      #0.25;
      if (edge_number >= 3 && cpl_ready)
        fail($sformatf("cpl_ready high at edge %0d after rst_n fell", edge_number));
      if ((edge_number >= 3) != dut.rst)
        fail($sformatf("logic reset is %b at edge %0d after rst_n fell", dut.rst, edge_number));
      @(negedge clk_core);
    end
    cpl_valid = 1'b0;
    wait_cycles(5);
    rst_n = 1'b1;

    // First completion after the sweeps finds CQ 5 disabled again
    events.delete();
    while (!cpl_ready)
      @(negedge clk_core);
    cpl_valid = 1'b1;
    @(negedge clk_core);
    cpl_valid = 1'b0;
    cpl_wake = 1'b0;
    wait_cycles(12);
    if (events.size() != 0)
      fail("completion on a swept CQ raised an event");
    ring_access(header_word({1'b0, SLICE}, TABLE_CQ_CONTEXT, 1'b0, 8'h41), 16'd5, 64'd0, reply);
    if (reply_data(reply) != 64'd0)
      fail($sformatf("context after reset %h", reply_data(reply)));

    wait_gate_closed();
    wait_cycles(eqm_watch_pkg::GATE_LIMIT + 2);
    $display("clock gate: %0d idle closings checked, open at most %0d cycles after the last port activity",
             eqm_watch_pkg::closings[0], eqm_watch_pkg::longest[0]);
    $display("context bank reads checked: %0d", eqm_watch_pkg::bank_reads);
    if (eqm_watch_pkg::gate_watchers != 1 || eqm_watch_pkg::bank_watchers != 1)
      fail("the gate and bank checks are not bound into the slice");
    if (eqm_watch_pkg::closings[0] == 0)
      fail("no idle closing of the gate was checked");
    errors += eqm_watch_pkg::errors;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
