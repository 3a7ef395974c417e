// Checks bound into every slice: idle closing of the clock gate, and context bank reads

package eqm_watch_pkg;

  // Idle closing rule of the slice's clock gate
  localparam int GATE_LIMIT = 64;
  localparam int SWEEP_EDGES = 256;

  // Set by the bench while a deadline of the slice may fire
  bit [7:0] timer_due = '0;

  int gate_watchers = 0;
  int bank_watchers = 0;
  int errors = 0;
  int closings[8] = '{default: 0};
  int longest[8] = '{default: 0};
  longint bank_reads = 0;

  // The slice number is the digit after "u_slice" in an instance path, else 0.
  function automatic int slice_of(string path);
    for (int i = 0; i + 7 < path.len(); i++)
      if (path.substr(i, i + 6) == "u_slice")
        return path.getc(i + 7) - "0";
    return 0;
  endfunction

endpackage

// Builds with more than one top module (the power dumps) leave the checkers out,
// since an unbound checker would stand as a top of its own
`ifndef EQM_NO_WATCHERS

module eqm_gate_watch (
  input logic clk_core,
  input logic rst_n,
  input logic enable,
  input logic cpl_wake,
  input logic arm_valid,
  input logic tick,
  input logic ring_in_valid,
  input logic ring_out_valid,
  input logic ring_out_ready,
  input logic evq_valid,
  input logic evq_ready
);
  import eqm_watch_pkg::*;

  int     slice;
  longint cycle = 0;
  longint last = 0;
  longint reset_rise = 0;
  bit     counted = 1'b0;
  bit     reported = 1'b0;

  initial begin
    slice = slice_of($sformatf("%m"));
    gate_watchers++;
  end

  // Port activity, sampled at each edge
  always @(posedge clk_core) begin
    cycle++;
    if (!rst_n)
      reset_rise = cycle + 1;
    if (!rst_n || cycle < reset_rise + SWEEP_EDGES || cpl_wake || arm_valid || tick || ring_in_valid
        || ring_out_valid || !ring_out_ready || evq_valid || !evq_ready || timer_due[slice]) begin
      last = cycle;
      counted = 1'b0;
      reported = 1'b0;
    end
  end

  // The enable seen while clk_core is low decides whether the gate passes the next edge
  always @(negedge clk_core) begin
    longint idle;
    idle = cycle + 1 - last;
    if (enable === 1'b1) begin
      if (idle > longest[slice])
        longest[slice] = int'(idle);
      if (idle > GATE_LIMIT && !reported) begin
        $display("ERROR at %0.1f ns: slice %0d clock gate passes edge %0d after the last port activity, limit %0d",
                 $realtime, slice, idle, GATE_LIMIT);
        errors++;
        reported = 1'b1;
      end
    end else if (idle > GATE_LIMIT && !counted) begin
      closings[slice]++;
      counted = 1'b1;
    end
  end

endmodule

// A bank read at one edge must be followed by S2 or K2 holding an operation on
// the CQ read, with the bank word as its source.
module eqm_bank_watch (
  input logic       clk,
  input logic       rst,
  input logic [3:0] read_enable,
  input logic [6:0] read_row [4],
  input logic       s2_valid,
  input logic [8:0] s2_cq,
  input logic [3:0] s2_select,
  input logic       k2_valid,
  input logic [8:0] k2_cq,
  input logic [3:0] k2_select
);
  import eqm_watch_pkg::*;

  int       slice;
  int       reset_edges = 0;
  bit       armed = 1'b0;
  bit [3:0] read_before = '0;
  logic [6:0] row_before [4];

  initial begin
    slice = slice_of($sformatf("%m"));
    bank_watchers++;
  end

  always @(posedge clk) begin
    bit taken;
    if (armed)
      for (int bank = 0; bank < 4; bank++)
        if (read_before[bank]) begin
          bank_reads++;
          taken = (s2_valid && s2_cq == {row_before[bank], 2'(bank)} && s2_select == 4'd0)
               || (k2_valid && k2_cq == {row_before[bank], 2'(bank)} && k2_select == 4'd0);
          if (!taken) begin
            $display("ERROR at %0.1f ns: slice %0d context bank %0d row %0d read with no operation taking the word",
                     $realtime, slice, bank, row_before[bank]);
            errors++;
          end
        end

    // Registers start at random values, and the reset reaches the slice only after
    // a few edges that may show it low, so reads count once a long reset has been seen
    reset_edges = rst ? reset_edges + 1 : 0;
    armed = armed || reset_edges >= 8;
    read_before = (rst || !armed) ? '0 : read_enable;
    row_before = read_row;
  end

endmodule

`endif
