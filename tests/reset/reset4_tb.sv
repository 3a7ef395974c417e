// Four-state power-up and reset run of eqm_top
`timescale 1ps/1ps

module reset4_tb;

  localparam int CORE_HALF_PS = 500;
  localparam int DMA_HALF_PS = 625;
  localparam int RING_HALF_PS = 5000;

  // Minimum assertion of each reset pin, from the first clock edge on
  localparam int DMA_RELEASE_PS = 5000;
  localparam int CORE_RELEASE_PS = 40000;
  localparam int RING_RELEASE_PS = 40000;

  // Every register with a reset holds its value before the pin rises, so
  // checking starts at the first edge after each release.
  parameter int CHECK_FROM_EDGE = 1;

  localparam int IDLE_CORE_CYCLES = 1500;
  localparam int WATCHDOG_PS = 30_000_000;
  localparam int REPORT_LIMIT = 30;

  // Clocks, with unrelated first edges
  logic clk_core = 1'b0;
  logic clk_dma = 1'b0;
  logic clk_ring = 1'b0;

  always #CORE_HALF_PS clk_core = ~clk_core;

  initial begin
    #300;
    forever begin
      clk_dma = 1'b1;
      #DMA_HALF_PS;
      clk_dma = 1'b0;
      #DMA_HALF_PS;
    end
  end

  initial begin
    #2200;
    forever begin
      clk_ring = 1'b1;
      #RING_HALF_PS;
      clk_ring = 1'b0;
      #RING_HALF_PS;
    end
  end

  // Inputs
  logic                rst_core_n = 1'b0;
  logic                rst_dma_n = 1'b0;
  logic                rst_ring_n = 1'b0;
  logic [7:0]          cpl_valid = '0;
  logic [7:0]          cpl_wake = '0;
  logic [7:0][127:0]   cpl_data = '0;
  logic [7:0]          cpl_ready;
  logic                arm_valid = 1'b0;
  logic [31:0]         arm_data = '0;
  logic                arm_ready;
  logic                eqe_valid;
  logic [255:0]        eqe_data;
  logic [63:0]         eqe_addr;
  logic                eqe_credit = 1'b0;
  logic                msix_valid;
  logic [7:0]          msix_vector;
  logic                msix_ack = 1'b0;
  logic [15:0]         ring_in_data = '0;
  logic                ring_in_frame = 1'b0;
  logic [15:0]         ring_out_data;
  logic                ring_out_frame;
  logic                scan_en = 1'b0;
  logic [35:0]         scan_in = '0;
  logic [35:0]         scan_out;

  `define CPL_PORTS(n) \
    .cpl``n``_valid(cpl_valid[n]), \
    .cpl``n``_data(cpl_data[n]), \
    .cpl``n``_wake(cpl_wake[n]), \
    .cpl``n``_ready(cpl_ready[n]),

  eqm_top dut (
    .clk_core(clk_core),
    .clk_dma(clk_dma),
    .clk_ring(clk_ring),
    .rst_core_n(rst_core_n),
    .rst_dma_n(rst_dma_n),
    .rst_ring_n(rst_ring_n),
    `CPL_PORTS(0)
    `CPL_PORTS(1)
    `CPL_PORTS(2)
    `CPL_PORTS(3)
    `CPL_PORTS(4)
    `CPL_PORTS(5)
    `CPL_PORTS(6)
    `CPL_PORTS(7)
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

  // Edges since each release
  int core_edge = 0;
  int dma_edge = 0;
  int ring_edge = 0;

  always @(posedge clk_core)
    if (rst_core_n)
      core_edge++;

  always @(posedge clk_dma)
    if (rst_dma_n)
      dma_edge++;

  always @(posedge clk_ring)
    if (rst_ring_n)
      ring_edge++;

  // Unknown reporting, one line per signal at its first X
  int    unknowns = 0;
  int    checked_edges = 0;
  string domain;
  int    edge_number;
  string unknown_signals [$];
  time   last_unknown = 0;

  task automatic check(input string name, input logic unknown);
    logic seen;
    if (unknown) begin
      unknowns++;
      last_unknown = $time;
      seen = 1'b0;
      foreach (unknown_signals[index])
        if (unknown_signals[index] == name)
          seen = 1'b1;
      if (!seen) begin
        unknown_signals.push_back(name);
        if (unknown_signals.size() <= REPORT_LIMIT)
          $display("RESET4 X %s from %s edge %0d after release (%0t ps)", name, domain, edge_number, $time);
      end
    end
  endtask

  `define CHECK(signal) check(`"signal`", $isunknown(signal));

  `define CHECK_SLICE(n) \
    `CHECK(dut.u_slice``n.u_clock.rst_q1) \
    `CHECK(dut.u_slice``n.u_clock.rst) \
    `CHECK(dut.u_slice``n.u_clock.wake_q) \
    `CHECK(dut.u_slice``n.u_clock.arm_q) \
    `CHECK(dut.u_slice``n.u_clock.tick_q) \
    `CHECK(dut.u_slice``n.u_clock.busy_q) \
    `CHECK(dut.u_slice``n.u_clock.enable) \
    `CHECK(dut.u_slice``n.u_clock.u_gate.enable_latched) \
    `CHECK(dut.u_slice``n.clk) \
    `CHECK(dut.u_slice``n.ports_enable) \
    `CHECK(dut.u_slice``n.ports_open) \
    `CHECK(dut.u_slice``n.pipe_swept) \
    `CHECK(dut.u_slice``n.wheel_swept) \
    `CHECK(dut.u_slice``n.busy) \
    `CHECK(dut.u_slice``n.ring_wake) \
    `CHECK(dut.u_slice``n.head_valid) \
    `CHECK(dut.u_slice``n.head_take) \
    `CHECK(dut.u_slice``n.arm_buffer_valid) \
    `CHECK(dut.u_slice``n.arm_take) \
    `CHECK(dut.u_slice``n.fire_valid) \
    `CHECK(dut.u_slice``n.fire_ready) \
    `CHECK(dut.u_slice``n.cq_valid) \
    `CHECK(dut.u_slice``n.cq_ready) \
    `CHECK(dut.u_slice``n.cq_done) \
    `CHECK(dut.u_slice``n.timer_valid) \
    `CHECK(dut.u_slice``n.timer_ready) \
    `CHECK(dut.u_slice``n.timer_done) \
    `CHECK(dut.u_slice``n.tset_valid) \
    `CHECK(dut.u_slice``n.tset_room) \
    `CHECK(dut.u_slice``n.event0_valid) \
    `CHECK(dut.u_slice``n.event1_valid) \
    `CHECK(dut.u_slice``n.evq_free)

  task automatic check_core();
    domain = "clk_core";
    edge_number = core_edge;

    // Ports
    `CHECK(cpl_ready)
    `CHECK(arm_ready)

    // Reset registers
    `CHECK(dut.u_reset.u_core_sync.stage1)
    `CHECK(dut.u_reset.u_dma_in_core_sync.stage1)
    `CHECK(dut.u_reset.u_ring_in_core_sync.stage1)
    `CHECK(dut.u_reset.core_port_rst)
    `CHECK(dut.u_reset.core_rst)
    `CHECK(dut.u_reset.dma_rst_in_core)
    `CHECK(dut.u_reset.ring_rst_in_core)
    `CHECK(dut.u_reset.slice_rst_n)

    // Between the top units and the slices
    `CHECK(dut.tick)
    `CHECK(dut.evq_valid)
    `CHECK(dut.evq_ready)
    `CHECK(dut.slice_arm_valid)
    `CHECK(dut.slice_arm_ready)
    `CHECK(dut.ring_valid)
    `CHECK(dut.ring_frame)
    `CHECK(dut.ring_ready)

    // Between the top units
    `CHECK(dut.arrived)
    `CHECK(dut.grant)
    `CHECK(dut.event_valid)
    `CHECK(dut.event_taken)
    `CHECK(dut.swept)
    `CHECK(dut.fifo_space)
    `CHECK(dut.fifo_write)
    `CHECK(dut.mgmt_valid)
    `CHECK(dut.mgmt_done_eq)
    `CHECK(dut.mgmt_done_tick)
    `CHECK(dut.mgmt_done_msix)
    `CHECK(dut.mgmt_fail_msix)
    `CHECK(dut.mgmt_eq_valid)
    `CHECK(dut.mgmt_msix_valid)
    `CHECK(dut.request_valid)
    `CHECK(dut.answer_valid)
    `CHECK(dut.west_done_eq)
    `CHECK(dut.west_done_msix)
    `CHECK(dut.west_fail_msix)

    // Slices
    `CHECK_SLICE(0)
    `CHECK_SLICE(1)
    `CHECK_SLICE(2)
    `CHECK_SLICE(3)
    `CHECK_SLICE(4)
    `CHECK_SLICE(5)
    `CHECK_SLICE(6)
    `CHECK_SLICE(7)
  endtask

  task automatic check_dma();
    domain = "clk_dma";
    edge_number = dma_edge;
    `CHECK(eqe_valid)
    `CHECK(msix_valid)
    `CHECK(dut.u_reset.u_dma_sync.stage1)
    `CHECK(dut.u_reset.u_core_in_dma_sync.stage1)
    `CHECK(dut.u_reset.dma_port_rst)
    `CHECK(dut.u_reset.dma_rst)
    `CHECK(dut.u_reset.core_rst_in_dma)
    `CHECK(dut.rd_available)
    `CHECK(dut.rd_request)
    `CHECK(dut.rd_flush)
    `CHECK(dut.eqe_sent)
    `CHECK(dut.credit_count)
    `CHECK(dut.msix_swept)
  endtask

  task automatic check_ring();
    domain = "clk_ring";
    edge_number = ring_edge;
    `CHECK(ring_out_frame)
    `CHECK(dut.u_reset.u_ring_sync.stage1)
    `CHECK(dut.u_reset.u_core_in_ring_sync.stage1)
    `CHECK(dut.u_reset.ring_port_rst)
    `CHECK(dut.u_reset.ring_rst)
    `CHECK(dut.u_reset.core_rst_in_ring)
  endtask

  // Checks a quarter period after each rising edge, in the high phase, when
  // the flops have settled and a gated clock with an unknown enable shows X.
  always @(posedge clk_core) begin
    #(CORE_HALF_PS / 2);
    if (core_edge >= CHECK_FROM_EDGE) begin
      check_core();
      checked_edges++;
    end
  end

  always @(posedge clk_dma) begin
    #(DMA_HALF_PS / 2);
    if (dma_edge >= CHECK_FROM_EDGE) begin
      check_dma();
      checked_edges++;
    end
  end

  always @(posedge clk_ring) begin
    #(RING_HALF_PS / 2);
    if (ring_edge >= CHECK_FROM_EDGE) begin
      check_ring();
      checked_edges++;
    end
  end

  // Idle slices must reach a closed gate
  logic [7:0] gate_closed;
  logic       idle_phase = 1'b0;

  `define GATE_CLOSED(n) \
    if (idle_phase && dut.u_slice``n.u_clock.enable === 1'b0 && dut.u_slice``n.u_clock.rst === 1'b0) \
      gate_closed[n] = 1'b1;

  initial
    gate_closed = '0;

  always @(posedge clk_core) begin
    #(CORE_HALF_PS / 2);
    `GATE_CLOSED(0)
    `GATE_CLOSED(1)
    `GATE_CLOSED(2)
    `GATE_CLOSED(3)
    `GATE_CLOSED(4)
    `GATE_CLOSED(5)
    `GATE_CLOSED(6)
    `GATE_CLOSED(7)
  end

  // Events offered by the slices
  int slice_events [8];

  initial
    for (int slice = 0; slice < 8; slice++)
      slice_events[slice] = 0;

  always @(posedge clk_core)
    for (int slice = 0; slice < 8; slice++)
      if (dut.evq_valid[slice] === 1'b1)
        slice_events[slice]++;

  // Watchdog
  initial begin
    #WATCHDOG_PS;
    $display("RESET4 FAIL watchdog at %0t ps", $time);
    $finish;
  end

  // Reset sequence
  initial begin
    #DMA_RELEASE_PS;
    rst_dma_n = 1'b1;
  end

  initial begin
    #CORE_RELEASE_PS;
    rst_core_n = 1'b1;
  end

  initial begin
    #RING_RELEASE_PS;
    rst_ring_n = 1'b1;
  end

  // Ring frame: write CQ 0 of slice 0 as enabled, armed, threshold 1
  localparam logic [15:0] FRAME_HEADER = 16'h025a;
  localparam logic [63:0] CQ_CONTEXT = 64'h0000_0000_0001_0003;

  logic [15:0] frame_words [6];
  logic [15:0] returned_words [6];
  logic        frame_back = 1'b0;
  int          completions_taken = 0;
  int          failures = 0;

  task automatic send_frame();
    frame_words[0] = FRAME_HEADER;
    frame_words[1] = 16'd0;
    for (int word = 0; word < 4; word++)
      frame_words[2 + word] = CQ_CONTEXT[16 * word +: 16];
    for (int word = 0; word < 6; word++) begin
      @(negedge clk_ring);
      ring_in_frame = word == 0;
      ring_in_data = frame_words[word];
    end
    @(negedge clk_ring);
    ring_in_frame = 1'b0;
    ring_in_data = '0;
  endtask

  task automatic receive_frame();
    do
      @(posedge clk_ring);
    while (ring_out_frame !== 1'b1);
    returned_words[0] = ring_out_data;
    for (int word = 1; word < 6; word++) begin
      @(posedge clk_ring);
      returned_words[word] = ring_out_data;
    end
    frame_back = 1'b1;
  endtask

  // One completion per slice on local CQ 0, with wake a cycle ahead
  task automatic send_completions();
    logic [7:0] pending;
    for (int slice = 0; slice < 8; slice++)
      cpl_data[slice] = {96'h5eed_0000_0000_0000_0000_0000, 20'd0, 3'(slice), 9'd0};
    @(negedge clk_core);
    cpl_wake = '1;
    @(negedge clk_core);
    cpl_valid = '1;
    pending = '1;
    for (int cycle = 0; cycle < 1000 && pending != 0; cycle++) begin
      @(posedge clk_core);
      for (int slice = 0; slice < 8; slice++)
        if (cpl_valid[slice] && cpl_ready[slice] === 1'b1) begin
          pending[slice] = 1'b0;
          completions_taken++;
        end
      @(negedge clk_core);
      cpl_valid = pending;
    end
    cpl_wake = '0;
    cpl_valid = '0;
  endtask

  initial begin
    wait (rst_core_n && rst_ring_n);
    $display("RESET4 released: rst_dma_n at %0d ps, rst_core_n and rst_ring_n at %0d ps", DMA_RELEASE_PS, CORE_RELEASE_PS);

    // Idle
    idle_phase = 1'b1;
    repeat (IDLE_CORE_CYCLES) @(posedge clk_core);
    idle_phase = 1'b0;
    $display("RESET4 idle: gates seen closed %b, ports open %b", gate_closed,
             {dut.u_slice7.ports_open, dut.u_slice6.ports_open, dut.u_slice5.ports_open, dut.u_slice4.ports_open,
              dut.u_slice3.ports_open, dut.u_slice2.ports_open, dut.u_slice1.ports_open, dut.u_slice0.ports_open});
    if (gate_closed !== 8'hff) begin
      $display("RESET4 FAIL not every idle slice closed its gate");
      failures++;
    end

    // Ring frame
    fork
      send_frame();
      receive_frame();
    join_none
    for (int cycle = 0; cycle < 5000 && !frame_back; cycle++)
      @(posedge clk_core);
    if (!frame_back) begin
      $display("RESET4 FAIL the ring frame did not return");
      failures++;
    end else begin
      $display("RESET4 ring frame back: %h %h %h %h %h %h", returned_words[0], returned_words[1],
               returned_words[2], returned_words[3], returned_words[4], returned_words[5]);
      if (returned_words[0] !== (FRAME_HEADER | 16'h0100)) begin
        $display("RESET4 FAIL the ring write came back without its done bit");
        failures++;
      end
    end

    // Completions
    send_completions();
    $display("RESET4 completions taken: %0d of 8", completions_taken);
    if (completions_taken != 8) begin
      $display("RESET4 FAIL not every slice took its completion");
      failures++;
    end

    repeat (IDLE_CORE_CYCLES) @(posedge clk_core);
    $display("RESET4 events offered by slices 0 to 7: %0d %0d %0d %0d %0d %0d %0d %0d", slice_events[0],
             slice_events[1], slice_events[2], slice_events[3], slice_events[4], slice_events[5],
             slice_events[6], slice_events[7]);
    if (slice_events[0] != 1) begin
      $display("RESET4 FAIL slice 0 did not offer exactly one event for its armed CQ");
      failures++;
    end

    // Verdict
    if (unknowns == 0 && failures == 0)
      $display("RESET4 PASS %0d checked edges, last at clk_core edge %0d, clk_dma edge %0d, clk_ring edge %0d",
               checked_edges, core_edge, dma_edge, ring_edge);
    else
      $display("RESET4 FAIL %0d unknown values on %0d signals (last at %0t ps), %0d other failures", unknowns,
               unknown_signals.size(), last_unknown, failures);
    $finish;
  end

endmodule
