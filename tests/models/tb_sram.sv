// Unit test of the single-port fakeram models
`timescale 1ns/1ps
module tb_sram;

  parameter int DEPTH = 256;
  parameter bit WRAPPER = 1'b0;
  localparam int ADDR_BITS = $clog2(DEPTH);
  localparam string UNIT = WRAPPER ? (DEPTH == 256 ? "eqm_sp256x64_ram" : "eqm_sp128x64_ram")
                                   : (DEPTH == 256 ? "fakeram_256x64" : "fakeram7_128x64");

  logic clk = 1'b0;

  logic                 ce_in = 1'b0;
  logic                 we_in = 1'b0;
  logic [ADDR_BITS-1:0] addr_in = '0;
  logic [63:0]          wd_in = '0;
  logic [63:0]          rd_out;

  logic [63:0] expected [DEPTH];
  logic [63:0] expected_read;
  logic        read_done = 1'b0;

  always #0.5 clk = ~clk;

  if (WRAPPER && DEPTH == 256) begin : g_wrapper_256
    eqm_sp256x64_ram u_dut (
      .clk(clk),
      .en(ce_in),
      .wr(we_in),
      .addr(addr_in),
      .wr_data(wd_in),
      .rd_data(rd_out)
    );
  end else if (WRAPPER) begin : g_wrapper_128
    eqm_sp128x64_ram u_dut (
      .clk(clk),
      .en(ce_in),
      .wr(we_in),
      .addr(addr_in),
      .wr_data(wd_in),
      .rd_data(rd_out)
    );
  end else if (DEPTH == 256) begin : g_256
    fakeram_256x64 u_dut (.*);
  end else begin : g_128
    fakeram7_128x64 u_dut (.*);
  end

  `include "result.svh"

  // One clock edge. rd_out must take the stored word on a read and hold its
  // value on a write or while ce_in is low.
  task automatic step(input logic enable, input logic write, input int row, input logic [63:0] data);
    ce_in = enable;
    we_in = write;
    addr_in = row[ADDR_BITS-1:0];
    wd_in = data;
    if (enable && !write) begin
      expected_read = expected[row];
      read_done = 1'b1;
    end
    if (enable && write)
      expected[row] = data;

    @(posedge clk);
    #0.1;
    if (read_done)
      check(rd_out, expected_read, "rd_out");
  endtask

  task automatic fill_and_check(input logic [63:0] data);
    for (int row = 0; row < DEPTH; row++)
      step(1'b1, 1'b1, row, data);
    for (int row = 0; row < DEPTH; row++)
      step(1'b1, 1'b0, row, '0);
  endtask

  initial begin
    repeat (2) @(posedge clk);
    #0.1;

    phase = "ones";
    fill_and_check('1);

    phase = "zeros over ones";
    fill_and_check('0);

    phase = "patterns";
    fill_and_check(64'hA5A5_5A5A_0F0F_F0F0);
    fill_and_check(64'h5A5A_A5A5_F0F0_0F0F);

    phase = "hold during write and idle";
    step(1'b1, 1'b0, 9, '0);
    for (int cycle = 0; cycle < 16; cycle++)
      step(1'b1, 1'b1, 9, {$urandom, $urandom});
    for (int cycle = 0; cycle < 16; cycle++)
      step(1'b0, 1'($urandom_range(0, 1)), 9, {$urandom, $urandom});
    step(1'b1, 1'b0, 9, '0);

    phase = "random traffic";
    for (int cycle = 0; cycle < 4000; cycle++)
      step(1'($urandom_range(0, 1)), 1'($urandom_range(0, 1)), $urandom_range(0, 3), {$urandom, $urandom});
    for (int cycle = 0; cycle < 4000; cycle++)
      step(1'($urandom_range(0, 1)), 1'($urandom_range(0, 1)), $urandom_range(0, DEPTH - 1), {$urandom, $urandom});

    report(UNIT);
  end

  initial begin
    #2ms;
    $fatal(1, "MODEL FAIL %s: watchdog", UNIT);
  end

endmodule
