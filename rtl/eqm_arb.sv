// Round-robin arbiter over the eight slices' event buffers.
// It counts the words that each tap reports and grants one at a time while
// the EQ producer's input queue has a free entry (credits). A grant to a tap is
// held back while the bus register just west of that tap carries an earlier
// word, which the arbiter knows from a shadow of the bus one cycle ahead.
module eqm_arb #(
  parameter int CREDITS = 4
) (
  input  logic       clk,
  input  logic       rst,
  input  logic [7:0] arrived,
  input  logic       event_taken,
  output logic [7:0] grant
);

  localparam int TAPS = 4;
  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  logic [7:0][1:0]         waiting;
  logic [CREDIT_BITS-1:0]  credit;
  logic [TAPS-2:0]         shadow;
  logic [TAPS-1:0]         tap_free;
  logic [7:0]              eligible;
  logic [7:0]              above_last;
  logic [7:0]              above_pick;
  logic [7:0]              candidates;
  logic [7:0]              pick;
  logic                    found;
  logic [TAPS-2:0]         tap_grant;

  // Words known per slice and not yet granted
  for (genvar slice = 0; slice < 8; slice++) begin : g_waiting
    always_ff @(posedge clk) begin
      if (rst)
        waiting[slice] <= 2'd0;
      else
        waiting[slice] <= waiting[slice] + {1'b0, arrived[slice]} - {1'b0, pick[slice]};
    end
  end

  // Bus places free at the next edge
  assign tap_free = {~shadow, 1'b1};

  for (genvar slice = 0; slice < 8; slice++) begin : g_eligible
    localparam int TAP = slice < 4 ? slice : 7 - slice;
    assign eligible[slice] = waiting[slice] != 2'd0 && tap_free[TAP] && credit != '0;
  end

  // Round-robin choice: the lowest eligible slice above the last grant, else
  // the lowest eligible slice
  assign candidates = |(eligible & above_last) ? eligible & above_last : eligible;
  assign pick = candidates & (~candidates + 8'd1);
  assign found = |eligible;

  for (genvar slice = 0; slice < 8; slice++) begin : g_above
    assign above_pick[slice] = |(pick & ((8'd1 << slice) - 8'd1));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      grant <= 8'd0;
      above_last <= 8'd0;
      credit <= CREDIT_BITS'(CREDITS);
    end else begin
      grant <= pick;
      if (found)
        above_last <= above_pick;
      credit <= credit - CREDIT_BITS'(found) + CREDIT_BITS'(event_taken);
    end
  end

  // Bus shadow, one cycle ahead of the bus registers
  assign tap_grant = {pick[2] | pick[5], pick[1] | pick[6], pick[0] | pick[7]};

  always_ff @(posedge clk) begin
    if (rst)
      shadow <= '0;
    else
      shadow <= tap_grant | {shadow[TAPS-3:0], 1'b0};
  end

endmodule
