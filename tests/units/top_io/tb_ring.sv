// Ring node: frame round trips through a slice stub and the management bus,
// dropped frames, and each reset alone
`timescale 1ps / 1ps

module tb_ring;

  // Clocks and resets
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;

  always #500 clk_core = ~clk_core;

  initial begin
    #2317;
    forever #5000 clk_ring = ~clk_ring;
  end

  logic core_rst;
  logic ring_port_rst;
  logic ring_rst;
  logic ring_rst_in_core;
  logic core_rst_in_ring;

  bench_domain_resets u_resets (
    .clk_core(clk_core), .clk_other(clk_ring), .rst_core_n(rst_core_n), .rst_other_n(rst_ring_n),
    .core_rst(core_rst), .other_port_rst(ring_port_rst), .other_rst(ring_rst),
    .other_rst_in_core(ring_rst_in_core), .core_rst_in_other(core_rst_in_ring)
  );

  // Unit under test
  logic [15:0] ring_in_data = '0;
  logic        ring_in_frame = 1'b0;
  logic [15:0] ring_out_data;
  logic        ring_out_frame;
  logic        to_slice_valid;
  logic [15:0] to_slice_data;
  logic        to_slice_frame;
  logic        to_slice_ready = 1'b0;
  logic        from_slice_valid = 1'b0;
  logic [15:0] from_slice_data = '0;
  logic        from_slice_frame = 1'b0;
  logic        from_slice_ready;
  logic        mgmt_valid;
  logic [3:0]  mgmt_target;
  logic [1:0]  mgmt_table;
  logic        mgmt_write;
  logic [15:0] mgmt_addr;
  logic [63:0] mgmt_wdata;
  logic        mgmt_done_eq = 1'b0;
  logic [63:0] mgmt_rdata_eq = '0;
  logic        mgmt_done_tick = 1'b0;
  logic [63:0] mgmt_rdata_tick = '0;
  logic        mgmt_done_msix = 1'b0;
  logic        mgmt_fail_msix = 1'b0;
  logic [63:0] mgmt_rdata_msix = '0;
  logic [15:0] dropped_frames;

  eqm_ring_node u_node (
    .clk_ring(clk_ring), .ring_rst(ring_rst), .core_rst_in_ring(core_rst_in_ring),
    .ring_in_data(ring_in_data), .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data), .ring_out_frame(ring_out_frame),
    .clk_core(clk_core), .core_rst(core_rst), .ring_rst_in_core(ring_rst_in_core),
    .to_slice_valid(to_slice_valid), .to_slice_data(to_slice_data), .to_slice_frame(to_slice_frame),
    .to_slice_ready(to_slice_ready),
    .from_slice_valid(from_slice_valid), .from_slice_data(from_slice_data), .from_slice_frame(from_slice_frame),
    .from_slice_ready(from_slice_ready),
    .mgmt_valid(mgmt_valid), .mgmt_target(mgmt_target), .mgmt_table(mgmt_table), .mgmt_write(mgmt_write),
    .mgmt_addr(mgmt_addr), .mgmt_wdata(mgmt_wdata),
    .mgmt_done_eq(mgmt_done_eq), .mgmt_rdata_eq(mgmt_rdata_eq),
    .mgmt_done_tick(mgmt_done_tick), .mgmt_rdata_tick(mgmt_rdata_tick),
    .mgmt_done_msix(mgmt_done_msix), .mgmt_fail_msix(mgmt_fail_msix), .mgmt_rdata_msix(mgmt_rdata_msix),
    .dropped_frames(dropped_frames)
  );

  int errors = 0;

  task automatic fail(input string text);
    $display("FAIL %0t: %s", $time, text);
    errors++;
  endtask

  // Answers of the slice stub and the management stubs
  function automatic logic [63:0] slice_answer(input logic [15:0] header, input logic [15:0] addr);
    return {header[15:12], 12'h5c1, addr, 16'hd00d, header[7:0], 8'h11};
  endfunction

  function automatic logic [63:0] unit_answer(input logic [3:0] target, input logic [1:0] table_select,
                                              input logic [15:0] addr);
    return {8'h7e, 4'(target), 2'(table_select), 2'd0, addr, 32'hfeed_0000 + 32'(addr)};
  endfunction

  // Slice stub: eight slices as one queue with a random ready and a delay
  int          slice_delay = 10;
  logic [16:0] slice_queue [$];
  longint      slice_time [$];
  longint      core_cycle = 0;
  logic        ready_seen = 1'b0;
  logic        from_ready_seen = 1'b0;
  logic [15:0] stub_header;
  logic [15:0] stub_addr;
  int          stub_index = 0;

  always @(posedge clk_core) begin
    core_cycle++;
    if (to_slice_valid && !ready_seen)
      fail("word sent to slice 0 without ready");
    if (from_slice_valid && !from_ready_seen)
      fail("word sent by slice 7 without ready");
    ready_seen = to_slice_ready;
    from_ready_seen = from_slice_ready;

    if (core_rst) begin
      slice_queue.delete();
      slice_time.delete();
      to_slice_ready <= 1'b0;
      from_slice_valid <= 1'b0;
    end else begin
      to_slice_ready <= $urandom_range(99) < 80;

      // Slices answer their own targets: done set, read data filled in
      if (to_slice_valid) begin
        logic [15:0] word;
        word = to_slice_data;
        stub_index = to_slice_frame ? 0 : stub_index + 1;
        if (stub_index == 0)
          stub_header = word;
        if (stub_index == 1)
          stub_addr = word;
        if (!stub_header[15]) begin
          if (stub_index == 0)
            word[8] = 1'b1;
          if (stub_index >= 2 && !stub_header[9])
            word = slice_answer(stub_header, stub_addr)[16 * (stub_index - 2) +: 16];
        end
        slice_queue.push_back({to_slice_frame, word});
        slice_time.push_back(core_cycle + slice_delay);
      end

      from_slice_valid <= 1'b0;
      if (from_slice_ready && slice_queue.size() != 0 && slice_time[0] <= core_cycle) begin
        from_slice_valid <= 1'b1;
        from_slice_frame <= slice_queue[0][16];
        from_slice_data <= slice_queue[0][15:0];
        void'(slice_queue.pop_front());
        void'(slice_time.pop_front());
      end
    end
  end

  // Management stubs; valid must fall at the edge that samples done
  int   answer_wait = 0;
  logic answer_taken = 1'b0;

  always @(posedge clk_core) begin
    if (answer_taken && mgmt_valid)
      fail("management request held after its answer");
    answer_taken = mgmt_done_eq | mgmt_done_tick | mgmt_done_msix;
    mgmt_done_eq <= 1'b0;
    mgmt_done_tick <= 1'b0;
    mgmt_done_msix <= 1'b0;
    mgmt_fail_msix <= 1'b0;
    if (mgmt_valid && !core_rst && !answer_taken) begin
      if (!(mgmt_target == 4'd8 && mgmt_table < 2'd2 && mgmt_addr < 16'd128)
          && !(mgmt_target == 4'd9 && mgmt_table == 2'd0 && mgmt_addr < 16'd256)
          && !(mgmt_target == 4'd10 && mgmt_table == 2'd0 && mgmt_addr < 16'd2))
        fail($sformatf("request for target %0d table %0d address %0d on the bus", mgmt_target, mgmt_table, mgmt_addr));
      if (answer_wait < 3) begin
        answer_wait++;
      end else begin
        answer_wait = 0;
        if (mgmt_target == 4'd9) begin
          mgmt_done_msix <= 1'b1;
          mgmt_fail_msix <= mgmt_addr == 16'h55;
          mgmt_rdata_msix <= unit_answer(mgmt_target, mgmt_table, mgmt_addr);
        end else if (mgmt_target == 4'd10 && mgmt_addr == 16'd0) begin
          mgmt_done_tick <= 1'b1;
          mgmt_rdata_tick <= unit_answer(mgmt_target, mgmt_table, mgmt_addr);
        end else begin
          mgmt_done_eq <= 1'b1;
          mgmt_rdata_eq <= unit_answer(mgmt_target, mgmt_table, mgmt_addr);
        end
      end
    end
  end

  // Expected answers, by tag
  logic [95:0] expected [int];
  logic [95:0] optional [int];
  int          drops = 0;

  function automatic logic [95:0] answer_of(input logic [95:0] frame, input int drop_count);
    logic [15:0] header;
    logic [15:0] addr;
    logic        served;
    logic [63:0] data;
    header = frame[15:0];
    addr = frame[31:16];
    data = frame[95:32];
    served = 1'b0;
    if (!header[15]) begin
      served = 1'b1;
      data = slice_answer(header, addr);
    end else if ((header[15:12] == 4'd8 && header[11:10] < 2'd2 && addr < 16'd128)
                 || (header[15:12] == 4'd9 && header[11:10] == 2'd0 && addr < 16'd256 && addr != 16'h55)
                 || (header[15:12] == 4'd10 && header[11:10] == 2'd0 && addr < 16'd2)) begin
      served = 1'b1;
      data = unit_answer(header[15:12], header[11:10], addr);
    end else if (header[15:12] == 4'd10 && header[11:10] == 2'd0 && addr == 16'd2) begin
      served = 1'b1;
      data = 64'(drop_count);
    end
    header[8] = served;
    if (header[9])
      data = frame[95:32];
    return {data, addr, header};
  endfunction

  // Ring output: six words with the frame bit on word 0, zero between frames
  int          out_index = -1;
  logic [95:0] out_frame;
  int          answers = 0;

  always @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      out_index = -1;
    end else if (ring_out_frame) begin
      if (out_index >= 0)
        fail("frame bit inside an output frame");
      out_frame[15:0] = ring_out_data;
      out_index = 1;
    end else if (out_index > 0) begin
      out_frame[16 * out_index +: 16] = ring_out_data;
      out_index++;
      if (out_index == 6) begin
        int tag;
        tag = int'(out_frame[7:0]);
        if (optional.exists(tag)) begin
          if (out_frame != optional[tag])
            fail($sformatf("answer %h, expected %h", out_frame, optional[tag]));
          optional.delete(tag);
        end else if (!expected.exists(tag)) begin
          fail($sformatf("answer with tag %0d that is not awaited", tag));
        end else if (out_frame != expected[tag]) begin
          fail($sformatf("answer %h, expected %h", out_frame, expected[tag]));
        end
        expected.delete(tag);
        answers++;
        out_index = -1;
      end
    end else if (ring_out_data != 16'd0) begin
      fail("ring output not zero between frames");
    end
  end

  // Ring input
  // Words change at the falling edge, so each is taken at the next rising one.
  task automatic send_words(input logic [95:0] frame);
    for (int i = 0; i < 6; i++) begin
      @(negedge clk_ring);
      ring_in_frame = i == 0;
      ring_in_data = frame[16 * i +: 16];
    end
    @(negedge clk_ring);
    ring_in_frame = 1'b0;
    ring_in_data = '0;
  endtask

  int next_tag = 1;

  // A frame caught by a reset may be lost, but it is never answered wrongly
  // or twice.
  task automatic may_lose(input logic [7:0] tag);
    if (expected.exists(int'(tag)))
      optional[int'(tag)] = expected[int'(tag)];
    expected.delete(int'(tag));
  endtask

  function automatic logic [95:0] make_frame(input logic [3:0] target, input logic [1:0] table_select,
                                             input logic write, input logic [15:0] addr);
    logic [95:0] frame;
    frame = {$urandom(), $urandom(), addr, target, table_select, write, 1'b0, 8'(next_tag)};
    next_tag = next_tag % 255 + 1;
    return frame;
  endfunction

  // Sends one frame and, unless told not to, waits for its answer
  task automatic transact(input logic [95:0] frame, input bit wait_answer);
    expected[int'(frame[7:0])] = answer_of(frame, drops);
    send_words(frame);
    if (wait_answer) begin
      int waited;
      waited = 0;
      while (expected.exists(int'(frame[7:0])) && waited < 200) begin
        @(posedge clk_ring);
        waited++;
      end
      if (expected.exists(int'(frame[7:0]))) begin
        fail($sformatf("no answer for tag %0d", frame[7:0]));
        expected.delete(int'(frame[7:0]));
      end
    end
  endtask

  task automatic random_frame(input bit wait_answer);
    logic [3:0] target;
    target = 4'($urandom_range(11));
    transact(make_frame(target, 2'($urandom_range(3) == 3 ? 2 : $urandom_range(1)), 1'($urandom_range(1)),
                        16'($urandom_range(3) == 0 ? $urandom_range(300) : $urandom_range(3))), wait_answer);
  endtask

  logic [95:0] frame;

  initial begin
    repeat (6) @(posedge clk_ring);
    #3000;
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    repeat (4) @(posedge clk_ring);

    // Round trips to every kind of target
    repeat (60)
      random_frame(1'b1);
    transact(make_frame(4'd9, 2'd0, 1'b0, 16'h55), 1'b1);
    transact(make_frame(4'd12, 2'd0, 1'b0, 16'd1), 1'b1);

    // Writes with an address bit set above each table come back with done clear
    transact(make_frame(4'd8, 2'd0, 1'b1, 16'h8005), 1'b1);
    transact(make_frame(4'd8, 2'd1, 1'b1, 16'h0085), 1'b1);
    transact(make_frame(4'd9, 2'd0, 1'b1, 16'h0105), 1'b1);
    transact(make_frame(4'd10, 2'd0, 1'b1, 16'h0100), 1'b1);
    transact(make_frame(4'd10, 2'd0, 1'b1, 16'd3), 1'b1);
    $display("%0d answers", answers);

    // A frame while one is in flight is dropped and counted
    transact(make_frame(4'd3, 2'd0, 1'b0, 16'd7), 1'b0);
    send_words(make_frame(4'd4, 2'd0, 1'b0, 16'd8));
    drops++;
    repeat (100) @(posedge clk_ring);
    transact(make_frame(4'd10, 2'd0, 1'b0, 16'd2), 1'b1);
    transact(make_frame(4'd10, 2'd0, 1'b1, 16'd2), 1'b1);
    drops = 0;
    transact(make_frame(4'd10, 2'd0, 1'b0, 16'd2), 1'b1);
    if (dropped_frames != 16'd0)
      fail("register 2 not cleared");

    // Ring reset alone with a frame in the core part, which comes back
    // after the reset; word 0 of the next frame is taken at edge 4
    slice_delay = 300;
    frame = make_frame(4'd8, 2'd1, 1'b0, 16'd5);
    transact(frame, 1'b0);
    repeat (2) @(posedge clk_ring);
    #3000;
    rst_ring_n = 1'b0;
    may_lose(frame[7:0]);
    repeat (6) @(posedge clk_ring);
    #3000;
    rst_ring_n = 1'b1;
    repeat (3) @(posedge clk_ring);
    slice_delay = 10;
    transact(make_frame(4'd2, 2'd0, 1'b0, 16'd9), 1'b1);
    repeat (10)
      random_frame(1'b1);

    // Core reset alone with a frame in the core part
    frame = make_frame(4'd6, 2'd0, 1'b0, 16'd3);
    transact(frame, 1'b0);
    repeat (2) @(posedge clk_ring);
    rst_core_n = 1'b0;
    may_lose(frame[7:0]);
    repeat (4) @(posedge clk_ring);

    // A frame that arrives while the core is in reset waits for it
    frame = make_frame(4'd1, 2'd0, 1'b0, 16'd4);
    expected[int'(frame[7:0])] = answer_of(frame, 0);
    send_words(frame);
    repeat (4) @(posedge clk_ring);
    if (!expected.exists(int'(frame[7:0])) || ring_out_frame)
      fail("frame answered while the core was in reset");
    rst_core_n = 1'b1;
    repeat (40) @(posedge clk_ring);
    if (expected.exists(int'(frame[7:0])))
      fail("frame held over the core reset was not answered");
    repeat (10)
      random_frame(1'b1);

    repeat (20) @(posedge clk_ring);
    if (expected.size() != 0)
      fail($sformatf("%0d answers missing", expected.size()));
    $display("%0d answers", answers);
    if (errors == 0)
      $display("UNIT PASS ring");
    else
      $display("UNIT FAIL ring: %0d errors", errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("UNIT FAIL ring: watchdog");
    $finish;
  end

endmodule
