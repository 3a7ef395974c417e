// Event collection at the taps and the event bus east to the EQ producer.
// Each slice's event port ends in a two-entry buffer at its tap, because the
// slice may send one more word after evq_ready falls. A buffer reports every
// word that it takes to the arbiter and puts its oldest word on the bus when
// the arbiter's grant comes back. The bus has one register per tap, and the
// arbiter keeps the incoming register empty in the cycle that a tap adds its
// word. Every buffer entry has its own clock gate, which saves the hold mux
// that each of these 560 flops would otherwise need.
//
// The south slices stand rotated by 180 degrees, so the pin of their entry bit
// i faces the north slice's pin of bit 34 - i. A south slice's word travels on
// the bus with its entry bits in reverse order, which puts both slices' bits of
// one bus lane above each other at the tap, and the bus output turns the word
// round again by its slice number. The channel then carries no wire from a
// north pin to the south pin of the same bit (design review R6).
module eqm_collect (
  input  logic                                      clk,
  input  logic [3:0]                                tap_rst,
  input  logic                                      scan_en,
  input  logic [7:0]                                evq_valid,
  input  logic [7:0][eqm_pkg::EVENT_ENTRY_BITS-1:0] evq_data,
  output logic [7:0]                                evq_ready,
  output logic [7:0]                                arrived,
  input  logic [7:0]                                grant,
  output logic                                      bus_valid,
  output logic [eqm_pkg::EVENT_ENTRY_BITS+2:0]      bus_data
);

  localparam int TAPS = 4;
  localparam int ENTRY_BITS = eqm_pkg::EVENT_ENTRY_BITS;
  localparam int BUS_BITS = ENTRY_BITS + 3;

  function automatic logic [ENTRY_BITS-1:0] reversed(input logic [ENTRY_BITS-1:0] word);
    for (int i = 0; i < ENTRY_BITS; i++)
      reversed[i] = word[ENTRY_BITS-1-i];
  endfunction

  logic [7:0][1:0]                                  held;
  logic [7:0]                                       write_index;
  logic [7:0]                                       read_index;
  logic [7:0][1:0][eqm_pkg::EVENT_ENTRY_BITS-1:0]   entry;
  logic [7:0][BUS_BITS-1:0]                         offered;
  logic [TAPS-1:0]                                  stage_valid;
  logic [TAPS-1:0][BUS_BITS-1:0]                    stage_data;

  // Receivers
  for (genvar slice = 0; slice < 8; slice++) begin : g_receiver
    localparam int TAP = slice < 4 ? slice : 7 - slice;

    logic [1:0] held_next;

    assign held_next = held[slice] + {1'b0, evq_valid[slice]} - {1'b0, grant[slice]};

    always_ff @(posedge clk) begin
      if (tap_rst[TAP]) begin
        held[slice] <= 2'd0;
        write_index[slice] <= 1'b0;
        read_index[slice] <= 1'b0;
        evq_ready[slice] <= 1'b0;
        arrived[slice] <= 1'b0;
      end else begin
        held[slice] <= held_next;
        write_index[slice] <= write_index[slice] ^ evq_valid[slice];
        read_index[slice] <= read_index[slice] ^ grant[slice];
        evq_ready[slice] <= {1'b0, held_next} + {2'd0, evq_ready[slice]} <= 3'd1;
        arrived[slice] <= evq_valid[slice];
      end
    end

    for (genvar position = 0; position < 2; position++) begin : g_entry
      logic                                entry_clk;
      logic [eqm_pkg::EVENT_ENTRY_BITS-1:0] value;

      eqm_clock_gate u_gate (
        .clk(clk),
        .enable(evq_valid[slice] && write_index[slice] == 1'(position)),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= evq_data[slice];
      end

      assign entry[slice][position] = value;
    end

    // Zero unless granted, so the bus can merge words with an OR. A south
    // slice's entry goes on the bus in reverse bit order.
    logic [ENTRY_BITS-1:0] word;

    assign word = entry[slice][read_index[slice]];
    assign offered[slice] = grant[slice] ? {3'(slice), slice < 4 ? word : reversed(word)} : '0;
  end

  // Event bus
  // The arbiter never grants a tap whose incoming bus register is busy, and an
  // idle bus register holds zero, so each stage is the OR of its inputs.
  for (genvar tap = 0; tap < TAPS; tap++) begin : g_stage
    logic                passing_valid;
    logic [BUS_BITS-1:0] passing_data;

    if (tap == 0) begin : g_first
      assign passing_valid = 1'b0;
      assign passing_data = '0;
    end else begin : g_next
      assign passing_valid = stage_valid[tap-1];
      assign passing_data = stage_data[tap-1];
    end

    always_ff @(posedge clk) begin
      if (tap_rst[tap])
        stage_valid[tap] <= 1'b0;
      else
        stage_valid[tap] <= passing_valid || grant[tap] || grant[7-tap];
    end

    // No reset needed: grants are low in reset, so the bus is zero four
    // cycles in, long before the slices can send their first event.
    always_ff @(posedge clk) begin
      stage_data[tap] <= passing_data | offered[tap] | offered[7-tap];
    end
  end

  // Slices 4 to 7 are the south row: their words are turned round again
  assign bus_valid = stage_valid[TAPS-1];
  assign bus_data = stage_data[TAPS-1][BUS_BITS-1]
    ? {stage_data[TAPS-1][BUS_BITS-1:ENTRY_BITS], reversed(stage_data[TAPS-1][ENTRY_BITS-1:0])}
    : stage_data[TAPS-1];

endmodule
