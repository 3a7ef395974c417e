// Small queue whose head is always entry 0, so it leaves straight from a register
module eqm_shift_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  logic [DEPTH-1:0]            occupied;
  logic [DEPTH-1:0][WIDTH-1:0] entry;

  for (genvar position = 0; position < DEPTH; position++) begin : g_entry
    logic             upper_valid;
    logic [WIDTH-1:0] upper_data;
    logic             lower_valid;

    if (position == DEPTH - 1) begin : g_last
      assign upper_valid = 1'b0;
      assign upper_data = '0;
    end else begin : g_inner
      assign upper_valid = occupied[position+1];
      assign upper_data = entry[position+1];
    end

    if (position == 0) begin : g_head
      assign lower_valid = 1'b1;
    end else begin : g_body
      assign lower_valid = occupied[position-1];
    end

    // Shift down on a pop, and take a pushed word into the first free entry
    always_ff @(posedge clk) begin
      if (rst)
        occupied[position] <= 1'b0;
      else if (pop)
        occupied[position] <= upper_valid || (push && occupied[position]);
      else
        occupied[position] <= occupied[position] || (push && lower_valid);
      if (pop) begin
        if (upper_valid)
          entry[position] <= upper_data;
        else if (push && occupied[position])
          entry[position] <= push_data;
      end else if (push && lower_valid && !occupied[position]) begin
        entry[position] <= push_data;
      end
    end
  end

  assign head_valid = occupied[0];
  assign head_data = entry[0];

endmodule
