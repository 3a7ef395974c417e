// Completion intake: the port registers form a two-entry skid buffer.
// cpl_ready is a register on the ungated branch, decided one edge ahead from
// the wake and the skid occupancy, so an idle slice can raise it while its
// gate is still closed. The pipe's hold applies to the cycle in which it is
// shown, so it cannot warn a cycle ahead: ready stays high only while one
// entry is free after the deciding edge, and each held cycle costs the port
// one cycle.
module eqm_intake (
  input  logic         clk,
  input  logic         clk_core,
  input  logic         rst,
  input  logic         ports_enable,
  input  logic         cpl_valid,
  input  logic [13:0]  cpl_data,
  input  logic         cpl_wake,
  output logic         cpl_ready,
  output logic         head_valid,
  output logic [8:0]   head_cq,
  output logic         head_solicited,
  output logic         head_error,
  input  logic         head_take,
  output logic         busy
);

  logic [1:0]   count;
  logic [1:0]   count_next;
  logic [10:0]  entry0;
  logic [10:0]  entry1;
  logic [10:0]  entry_in;
  logic         push;
  logic         pop;

  assign push = cpl_valid & cpl_ready;

  // Only the CQ number and the solicited and error bits are read
  assign entry_in = {cpl_data[eqm_pkg::RECORD_ERROR], cpl_data[eqm_pkg::RECORD_SOLICITED], cpl_data[8:0]};
  assign pop = head_valid & head_take;

  always_comb begin
    count_next = count;
    if (push & !pop)
      count_next = count + 2'd1;
    else if (pop & !push)
      count_next = count - 2'd1;
  end

  // Skid entries, head in entry0
  always_ff @(posedge clk) begin
    if (rst)
      count <= 2'd0;
    else
      count <= count_next;
  end

  always_ff @(posedge clk) begin
    if (count == 2'd2 && pop)
      entry0 <= entry1;
    else if (push && (count == 2'd0 || (count == 2'd1 && pop)))
      entry0 <= entry_in;

    if (push && count_next == 2'd2)
      entry1 <= entry_in;
  end

  // Ready for the next edge
  always_ff @(posedge clk_core) begin
    cpl_ready <= ports_enable & cpl_wake & (count_next != 2'd2);
  end

  assign head_valid = count != 2'd0;
  assign head_cq = entry0[8:0];
  assign head_solicited = entry0[9];
  assign head_error = entry0[10];
  assign busy = head_valid;

`ifndef SYNTHESIS
  // Checks start once reset has been seen, because registers start at random
  // values and the synchronized reset reaches the unit some edges late
  logic checks_on;

  initial
    checks_on = 1'b0;

  always @(posedge clk) begin
    if (rst)
      checks_on <= 1'b1;
  end

  no_overflow: assert property (@(posedge clk) disable iff (rst || !checks_on) !(push && !pop && count == 2'd2));
`endif

endmodule
