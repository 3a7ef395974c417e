// Unit test of the fakeregfile models
`timescale 1ns/1ps
module tb_regfile;

  parameter int DEPTH = 128;
  parameter bit WRAPPER = 1'b0;
  localparam int ADDR_BITS = $clog2(DEPTH);
  localparam string UNIT = WRAPPER ? (DEPTH == 128 ? "eqm_rf128x64_ram" : "eqm_rf64x64_ram")
                                   : (DEPTH == 128 ? "fakeregfile_128x64" : "fakeregfile_64x64");

  logic wclk = 1'b0;
  logic read_clock = 1'b0;
  logic split_clocks = 1'b0;
  logic rclk;

  logic                 wen_in = 1'b0;
  logic [ADDR_BITS-1:0] waddr_in = '0;
  logic [63:0]          wdata_in = '0;
  logic [63:0]          wmask_in = '0;
  logic                 ren_in = 1'b0;
  logic [ADDR_BITS-1:0] raddr_in = '0;
  logic [63:0]          rdata_out;

  logic [63:0] expected [DEPTH];
  logic [63:0] expected_read;
  logic        read_done = 1'b0;

  always #0.5 wclk = ~wclk;
  always #0.625 read_clock = ~read_clock;
  assign rclk = split_clocks ? read_clock : wclk;

  // The wrappers write whole words, so the bench forces the mask to ones
  // when it drives one.
  if (WRAPPER && DEPTH == 128) begin : g_wrapper_128
    eqm_rf128x64_ram u_dut (
      .clk(wclk),
      .rd_en(ren_in),
      .rd_addr(raddr_in),
      .rd_data(rdata_out),
      .wr_en(wen_in),
      .wr_addr(waddr_in),
      .wr_data(wdata_in)
    );
  end else if (WRAPPER) begin : g_wrapper_64
    eqm_rf64x64_ram u_dut (
      .wr_clk(wclk),
      .wr_en(wen_in),
      .wr_addr(waddr_in),
      .wr_data(wdata_in),
      .rd_clk(rclk),
      .rd_en(ren_in),
      .rd_addr(raddr_in),
      .rd_data(rdata_out)
    );
  end else if (DEPTH == 128) begin : g_128
    fakeregfile_128x64 u_dut (.*);
  end else begin : g_64
    fakeregfile_64x64 u_dut (.*);
  end

  `include "result.svh"

  task automatic drive_write(input logic write, input int row, input logic [63:0] data,
                             input logic [63:0] mask);
    if (WRAPPER)
      mask = '1;
    wen_in = write;
    waddr_in = row[ADDR_BITS-1:0];
    wdata_in = data;
    wmask_in = mask;
    if (write)
      expected[row] = (data & mask) | (expected[row] & ~mask);
  endtask

  // One edge of the common clock with both ports driven. The bench keeps the
  // expected contents and the word the read port must show after the edge.
  task automatic step(input logic write, input int write_row, input logic [63:0] data,
                      input logic [63:0] mask, input logic read, input int read_row);
    ren_in = read;
    raddr_in = read_row[ADDR_BITS-1:0];
    if (read)
      expected_read = expected[read_row];
    drive_write(write, write_row, data, mask);
    read_done = read_done | read;

    @(posedge wclk);
    #0.1;
    if (read_done)
      check(rdata_out, expected_read, "rdata_out");
  endtask

  task automatic write_row(input int row, input logic [63:0] data, input logic [63:0] mask);
    step(1'b1, row, data, mask, 1'b0, 0);
  endtask

  task automatic read_row(input int row);
    step(1'b0, 0, '0, '0, 1'b1, row);
  endtask

  task automatic fill_and_check(input logic [63:0] data);
    for (int row = 0; row < DEPTH; row++)
      write_row(row, data, '1);
    for (int row = 0; row < DEPTH; row++)
      read_row(row);
  endtask

  task automatic read_on_read_clock(input int row);
    @(negedge read_clock);
    ren_in = 1'b1;
    raddr_in = row[ADDR_BITS-1:0];
    @(posedge read_clock);
    #0.1;
    check(rdata_out, expected[row], "rdata_out");
  endtask

  // Separate read clock at 1.25 ns. The writer fills the upper half while
  // the reader walks the lower half, so no row is read near its write.
  task automatic separate_clocks();
    phase = "separate clocks";
    for (int row = 0; row < DEPTH / 2; row++)
      write_row(row, {$urandom, $urandom}, '1);
    split_clocks = 1'b1;
    fork
      for (int row = DEPTH / 2; row < DEPTH; row++) begin
        drive_write(1'b1, row, {$urandom, $urandom}, '1);
        @(posedge wclk);
        #0.1;
      end
      for (int row = 0; row < DEPTH / 2; row++)
        read_on_read_clock(row);
    join
    wen_in = 1'b0;
    for (int row = DEPTH / 2; row < DEPTH; row++)
      read_on_read_clock(row);

    @(negedge read_clock);
    ren_in = 1'b0;
    expected_read = rdata_out;
    repeat (4) @(posedge read_clock);
    #0.1;
    check(rdata_out, expected_read, "rdata_out");
  endtask

  initial begin
    repeat (2) @(posedge wclk);
    #0.1;

    phase = "ones";
    fill_and_check('1);

    phase = "zeros over ones";
    fill_and_check('0);

    phase = "masks";
    for (int row = 0; row < DEPTH; row++)
      write_row(row, {$urandom, $urandom}, '1);
    for (int row = 0; row < DEPTH; row++) begin
      write_row(row, {$urandom, $urandom}, {$urandom, $urandom});
      read_row(row);
    end
    write_row(3, '1, '0);
    read_row(3);
    write_row(3, '1, 64'hFFFF_0000_0000_0001);
    read_row(3);
    write_row(3, '0, 64'h8000_0000_0000_0001);
    read_row(3);

    phase = "same-edge read and write";
    for (int row = 0; row < DEPTH; row++) begin
      step(1'b1, row, ~expected[row], '1, 1'b1, row);
      read_row(row);
    end
    step(1'b1, 5, 64'h0123_4567_89AB_CDEF, 64'h0000_0000_FFFF_FFFF, 1'b1, 5);
    read_row(5);

    phase = "hold without read";
    read_row(7);
    for (int cycle = 0; cycle < 16; cycle++)
      write_row(7, {$urandom, $urandom}, '1);

    phase = "random traffic";
    for (int cycle = 0; cycle < 4000; cycle++)
      step(1'($urandom_range(0, 1)), $urandom_range(0, 3), {$urandom, $urandom}, {$urandom, $urandom},
           1'($urandom_range(0, 1)), $urandom_range(0, 3));
    for (int cycle = 0; cycle < 4000; cycle++)
      step(1'($urandom_range(0, 1)), $urandom_range(0, DEPTH - 1), {$urandom, $urandom}, {$urandom, $urandom},
           1'($urandom_range(0, 1)), $urandom_range(0, DEPTH - 1));

    if (!(WRAPPER && DEPTH == 128))
      separate_clocks();

    report(UNIT);
  end

  initial begin
    #2ms;
    $fatal(1, "MODEL FAIL %s: watchdog", UNIT);
  end

endmodule
