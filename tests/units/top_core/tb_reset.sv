// Reset edges of the three domains, arm_ready around a core reset, and the tick
`timescale 1ns/1ps
module tb_reset;

  logic clk_core = 1'b0;
  logic clk_dma = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_dma_n = 1'b0;
  logic rst_ring_n = 1'b0;

  always #0.5 clk_core = ~clk_core;
  always #0.625 clk_dma = ~clk_dma;
  always #5 clk_ring = ~clk_ring;

  logic       core_port_rst;
  logic       core_rst;
  logic [3:0] core_tap_rst;
  logic       core_east_rst;
  logic       dma_port_rst;
  logic       dma_rst;
  logic       ring_port_rst;
  logic       ring_rst;
  logic       dma_rst_in_core;
  logic       ring_rst_in_core;
  logic       core_rst_in_dma;
  logic       core_rst_in_ring;
  logic [7:0] slice_rst_n;

  eqm_reset u_reset (
    .clk_core(clk_core),
    .clk_dma(clk_dma),
    .clk_ring(clk_ring),
    .rst_core_n(rst_core_n),
    .rst_dma_n(rst_dma_n),
    .rst_ring_n(rst_ring_n),
    .core_port_rst(core_port_rst),
    .core_rst(core_rst),
    .core_tap_rst(core_tap_rst),
    .core_east_rst(core_east_rst),
    .dma_port_rst(dma_port_rst),
    .dma_rst(dma_rst),
    .ring_port_rst(ring_port_rst),
    .ring_rst(ring_rst),
    .dma_rst_in_core(dma_rst_in_core),
    .ring_rst_in_core(ring_rst_in_core),
    .core_rst_in_dma(core_rst_in_dma),
    .core_rst_in_ring(core_rst_in_ring),
    .slice_rst_n(slice_rst_n)
  );

  // Management bus for register 0
  logic        mgmt_valid = 1'b0;
  logic [3:0]  mgmt_target = '0;
  logic [1:0]  mgmt_table = '0;
  logic        mgmt_write = 1'b0;
  logic [15:0] mgmt_addr = '0;
  logic [63:0] mgmt_wdata = '0;
  logic        mgmt_done_tick;
  logic [63:0] mgmt_rdata_tick;
  logic [7:0]  tick;

  eqm_tick u_tick (
    .clk(clk_core),
    .rst(core_rst),
    .tap_rst(core_tap_rst),
    .mgmt_valid(mgmt_valid),
    .mgmt_target(mgmt_target),
    .mgmt_table(mgmt_table),
    .mgmt_write(mgmt_write),
    .mgmt_addr(mgmt_addr),
    .mgmt_wdata(mgmt_wdata[15:0]),
    .mgmt_done_tick(mgmt_done_tick),
    .mgmt_rdata_tick(mgmt_rdata_tick),
    .tick(tick)
  );

  // The producer gives the sweep that arm_ready waits for
  logic        swept;
  logic        event_taken;
  logic        fifo_write;
  logic [255:0] fifo_row;
  logic        fifo_last;
  logic        mgmt_done_eq;
  logic [63:0] mgmt_rdata_eq;

  eqm_eq_producer u_producer (
    .clk(clk_core),
    .rst(core_east_rst),
    .dma_rst(dma_rst_in_core),
    .scan_en(1'b0),
    .bus_valid(1'b0),
    .bus_data('0),
    .event_taken(event_taken),
    .fifo_space(1'b1),
    .fifo_write(fifo_write),
    .fifo_row(fifo_row),
    .fifo_last(fifo_last),
    .mgmt_valid(1'b0),
    .mgmt_target(4'd0),
    .mgmt_table(2'd0),
    .mgmt_write(1'b0),
    .mgmt_addr(16'd0),
    .mgmt_wdata(64'd0),
    .mgmt_done_eq(mgmt_done_eq),
    .mgmt_rdata_eq(mgmt_rdata_eq),
    .swept(swept)
  );

  logic                                    arm_valid = 1'b0;
  logic [31:0]                             arm_data = 32'h1234_0a05;
  logic                                    arm_ready;
  logic [7:0]                              slice_arm_valid;
  logic [7:0][eqm_pkg::ARM_ENTRY_BITS-1:0] slice_arm_data;

  eqm_arm_dist u_arm_dist (
    .clk(clk_core),
    .port_rst(core_port_rst),
    .rst(core_rst),
    .tap_rst(core_tap_rst),
    .scan_en(1'b0),
    .swept(swept),
    .arm_valid(arm_valid),
    .arm_data(arm_data),
    .arm_ready(arm_ready),
    .slice_arm_valid(slice_arm_valid),
    .slice_arm_data(slice_arm_data),
    .slice_arm_ready(8'h00)
  );


  `include "bench.svh"

  task automatic expect_bit(input string what, input logic seen, input logic expected);
    if (seen !== expected)
      fail($sformatf("%s is %b, expected %b", what, seen, expected));
  endtask

  // Edge numbers: edge 1 is the first rising edge that samples the pin's new level
  task automatic core_edge(input int number);
    @(posedge clk_core);
    #0.05;
  endtask

  task automatic dma_edge();
    @(posedge clk_dma);
    #0.05;
  endtask

  task automatic ring_edge();
    @(posedge clk_ring);
    #0.05;
  endtask

  task automatic access(input logic write, input logic [15:0] addr, input logic [63:0] wdata,
                        output logic [63:0] rdata);
    @(posedge clk_core);
    mgmt_valid <= 1'b1;
    mgmt_target <= eqm_pkg::TARGET_REGISTERS;
    mgmt_table <= 2'd0;
    mgmt_write <= write;
    mgmt_addr <= addr;
    mgmt_wdata <= wdata;
    for (int waited = 0; waited < 20; waited++) begin
      @(posedge clk_core);
      if (mgmt_done_tick)
        break;
    end
    if (!mgmt_done_tick)
      fail("register 0 access not answered");
    rdata = mgmt_rdata_tick;
    mgmt_valid <= 1'b0;
  endtask

  // Tick spacing at each slice
  int last_tick [8];
  int interval [8];
  int core_cycle = 0;

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    for (int slice = 0; slice < 8; slice++) begin
      if (tick[slice]) begin
        interval[slice] = core_cycle - last_tick[slice];
        last_tick[slice] = core_cycle;
      end
    end
  end

  task automatic check_ticks(input int period);
    repeat (3 * period + 10) @(posedge clk_core);
    for (int slice = 0; slice < 8; slice++)
      if (interval[slice] != period)
        fail($sformatf("tick interval at slice %0d is %0d, expected %0d", slice, interval[slice], period));
    if (last_tick[3] - last_tick[0] != 3 || last_tick[7] != last_tick[0] || last_tick[4] != last_tick[3])
      fail("tick copies not one cycle apart per tap");
  endtask

  initial begin
    logic [63:0] word;
    int ready_edge;

    for (int slice = 0; slice < 8; slice++) begin
      last_tick[slice] = 0;
      interval[slice] = 0;
    end

    // Power-up, all three resets released
    #20;
    rst_dma_n = 1'b1;
    rst_ring_n = 1'b1;
    #0.3;
    rst_core_n = 1'b1;
    #200;

    // Core reset falls in mid cycle
    $display("test: rst_core_n falls");
    arm_valid = 1'b0;
    expect_bit("arm_ready before the core reset", arm_ready, 1'b1);
    @(posedge clk_core);
    #0.3;
    rst_core_n = 1'b0;
    core_edge(1);
    expect_bit("core_port_rst after edge 1", core_port_rst, 1'b0);
    core_edge(2);
    expect_bit("core_port_rst after edge 2", core_port_rst, 1'b1);
    expect_bit("core_rst after edge 2", core_rst, 1'b0);
    expect_bit("tap copies after edge 2", |core_tap_rst, 1'b0);
    expect_bit("east copy after edge 2", core_east_rst, 1'b0);
    expect_bit("arm_ready after edge 2 (taken at edge 3)", arm_ready, 1'b1);
    expect_bit("slice rst_n after edge 2", &slice_rst_n, 1'b1);
    core_edge(3);
    expect_bit("core_rst after edge 3", core_rst, 1'b1);
    expect_bit("tap copies after edge 3", &core_tap_rst, 1'b1);
    expect_bit("east copy after edge 3", core_east_rst, 1'b1);
    expect_bit("arm_ready after edge 3 (low at edge 4)", arm_ready, 1'b0);
    expect_bit("slice rst_n after edge 3", |slice_rst_n, 1'b0);
    expect_bit("dma_rst_in_core during the core reset", dma_rst_in_core, 1'b0);
    expect_bit("core_rst_in_dma", core_rst_in_dma, 1'b1);
    expect_bit("dma_rst during the core reset", dma_rst, 1'b0);
    #40;

    // Core reset rises; an arm waits at the port for the first ready edge
    $display("test: rst_core_n rises");
    arm_valid = 1'b1;
    @(posedge clk_core);
    #0.3;
    rst_core_n = 1'b1;
    core_edge(1);
    core_edge(2);
    expect_bit("core_port_rst after edge 2 of the release", core_port_rst, 1'b0);
    expect_bit("core_rst after edge 2 of the release", core_rst, 1'b1);
    expect_bit("tap copies after edge 2 of the release", &core_tap_rst, 1'b1);
    expect_bit("east copy after edge 2 of the release", core_east_rst, 1'b1);
    core_edge(3);
    expect_bit("core_rst after edge 3 of the release", core_rst, 1'b0);
    expect_bit("tap copies after edge 3 of the release", |core_tap_rst, 1'b0);
    expect_bit("east copy after edge 3 of the release", core_east_rst, 1'b0);
    expect_bit("slice rst_n after edge 3 of the release", &slice_rst_n, 1'b1);
    ready_edge = 0;
    for (int number = 4; number < 200; number++) begin
      core_edge(number);
      if (arm_ready) begin
        ready_edge = number + 1;
        break;
      end
    end
    $display("FIGURE arm_ready_edge %0d", ready_edge);
    if (ready_edge < 128)
      fail($sformatf("arm_ready high at edge %0d, before the 128-row sweep", ready_edge));
    core_edge(0);
    arm_valid = 1'b0;
    repeat (3) core_edge(0);
    expect_bit("arm taken at the first ready edge reached slice 5", slice_arm_valid[5], 1'b1);

    // Tick at its reset period, then at a written one
    $display("test: tick");
    check_ticks(1000);
    access(1'b0, 16'd0, 64'd0, word);
    if (word != 64'd999)
      fail($sformatf("register 0 reads %0d after reset", word));
    access(1'b1, 16'd0, 64'hffff_0000_0000_0031, word);
    access(1'b0, 16'd0, 64'd0, word);
    if (word != 64'd49)
      fail($sformatf("register 0 reads %0d after writing 49", word));
    check_ticks(50);

    // clk_dma reset alone
    $display("test: rst_dma_n");
    @(posedge clk_dma);
    #0.3;
    rst_dma_n = 1'b0;
    dma_edge();
    expect_bit("dma_port_rst after edge 1", dma_port_rst, 1'b0);
    dma_edge();
    expect_bit("dma_port_rst after edge 2", dma_port_rst, 1'b1);
    expect_bit("dma_rst after edge 2", dma_rst, 1'b0);
    dma_edge();
    expect_bit("dma_rst after edge 3", dma_rst, 1'b1);
    expect_bit("dma_rst_in_core", dma_rst_in_core, 1'b1);
    expect_bit("core_rst during the clk_dma reset", core_rst, 1'b0);
    expect_bit("swept during the clk_dma reset", swept, 1'b0);
    expect_bit("arm_ready during the clk_dma reset", arm_ready, 1'b1);
    #0.3;
    rst_dma_n = 1'b1;
    #20;
    expect_bit("dma_rst after release", dma_rst, 1'b0);
    expect_bit("dma_rst_in_core after release", dma_rst_in_core, 1'b0);

    // clk_ring reset alone
    $display("test: rst_ring_n");
    @(posedge clk_ring);
    #3;
    rst_ring_n = 1'b0;
    ring_edge();
    ring_edge();
    expect_bit("ring_port_rst after edge 2", ring_port_rst, 1'b1);
    expect_bit("ring_rst after edge 2", ring_rst, 1'b0);
    ring_edge();
    expect_bit("ring_rst after edge 3", ring_rst, 1'b1);
    expect_bit("ring_rst_in_core", ring_rst_in_core, 1'b1);
    #3;
    rst_ring_n = 1'b1;
    ring_edge();
    ring_edge();
    ring_edge();
    expect_bit("ring_rst after edge 3 of the release", ring_rst, 1'b0);
    expect_bit("core_rst_in_ring", core_rst_in_ring, 1'b0);

    // A core reset restores the tick period
    rst_core_n = 1'b0;
    #10;
    rst_core_n = 1'b1;
    #10;
    access(1'b0, 16'd0, 64'd0, word);
    if (word != 64'd999)
      fail($sformatf("register 0 reads %0d after a core reset", word));

    finish_bench();
  end

  initial begin
    #20000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
