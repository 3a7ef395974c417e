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
  logic [7:0]              pick;
  logic [2:0]              last;
  logic [2:0]              pick_index;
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

  // Round-robin choice after the last grant
  always_comb begin
    found = 1'b0;
    pick_index = 3'd0;
    for (int offset = 1; offset <= 8; offset++) begin
      if (!found && eligible[3'(last + 3'(offset))]) begin
        found = 1'b1;
        pick_index = 3'(last + 3'(offset));
      end
    end
  end

  assign pick = found ? 8'd1 << pick_index : 8'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      grant <= 8'd0;
      last <= 3'd7;
      credit <= CREDIT_BITS'(CREDITS);
    end else begin
      grant <= pick;
      if (found)
        last <= pick_index;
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
