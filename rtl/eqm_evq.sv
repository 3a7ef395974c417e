// Event request queue with two write ports and a registered output
module eqm_evq #(
  parameter int EVQ_DEPTH = 16
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         event0_valid,
  input  logic [eqm_pkg::EVENT_ENTRY_BITS-1:0] event0_data,
  input  logic         event1_valid,
  input  logic [eqm_pkg::EVENT_ENTRY_BITS-1:0] event1_data,
  output logic [5:0]   evq_free,
  output logic         evq_valid,
  output logic [eqm_pkg::EVENT_ENTRY_BITS-1:0] evq_data,
  input  logic         evq_ready,
  output logic         busy
);

  localparam int POINTER_BITS = $clog2(EVQ_DEPTH);
  localparam logic [POINTER_BITS-1:0] LAST = POINTER_BITS'(EVQ_DEPTH - 1);
  localparam logic [5:0] DEPTH = 6'(EVQ_DEPTH);

  logic [eqm_pkg::EVENT_ENTRY_BITS-1:0] entries [EVQ_DEPTH];
  logic [POINTER_BITS-1:0] head;
  logic [POINTER_BITS-1:0] tail;
  logic [POINTER_BITS-1:0] tail_plus1;
  logic [5:0]              count;
  logic [5:0]              count_next;
  logic [1:0]              writes;
  logic                    pop;

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    return (pointer == LAST) ? '0 : pointer + 1'b1;
  endfunction

  assign tail_plus1 = advance(tail);
  assign writes = {1'b0, event0_valid} + {1'b0, event1_valid};
  assign pop = evq_ready & (count != 6'd0);
  assign count_next = count + {4'd0, writes} - {5'd0, pop};

  // Storage, event0 ahead of event1
  always_ff @(posedge clk) begin
    if (event0_valid)
      entries[tail] <= event0_data;
    if (event1_valid)
      entries[event0_valid ? tail_plus1 : tail] <= event1_data;
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      evq_free <= DEPTH;
    end else begin
      if (pop)
        head <= advance(head);
      if (writes == 2'd2)
        tail <= advance(tail_plus1);
      else if (writes == 2'd1)
        tail <= tail_plus1;
      count <= count_next;
      evq_free <= DEPTH - count_next;
    end
  end

  // Output register. A word is shown only after an edge at which evq_ready
  // was high, and the receiver takes it at the next edge.
  always_ff @(posedge clk) begin
    if (rst)
      evq_valid <= 1'b0;
    else
      evq_valid <= pop;
  end

  always_ff @(posedge clk) begin
    if (pop)
      evq_data <= entries[head];
  end

  assign busy = (count != 6'd0) | evq_valid;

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

  no_overflow: assert property (@(posedge clk) disable iff (rst || !checks_on) count_next <= DEPTH);
`endif

endmodule
