// Small circular queue. Each entry has its own clock gate, so it needs no
// hold mux, and the head is read through a mux.
module eqm_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [INDEX_BITS-1:0]       write_index;
  logic [INDEX_BITS-1:0]       read_index;
  logic [INDEX_BITS:0]         count;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      if (push)
        write_index <= write_index + 1'b1;
      if (pop)
        read_index <= read_index + 1'b1;
      count <= count + (INDEX_BITS + 1)'(push) - (INDEX_BITS + 1)'(pop);
    end
  end

  for (genvar position = 0; position < DEPTH; position++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    eqm_clock_gate u_gate (
      .clk(clk),
      .enable(push && write_index == INDEX_BITS'(position)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end

    assign entry[position] = value;
  end

  assign head_valid = count != '0;
  assign head_data = entry[read_index];

endmodule
