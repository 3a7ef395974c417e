// Event collection at the taps and the event bus east to the EQ producer.
// Each slice's event port ends in a two-entry buffer at its tap, because the
// slice may send one more word after evq_ready falls. A buffer reports every
// word that it takes to the arbiter and pops its head onto the bus when the
// arbiter's grant comes back. The bus has one register per tap, and a tap
// loads its own word in place of the passing one, which the arbiter keeps
// empty for it.
module eqm_collect (
  input  logic                                      clk,
  input  logic                                      rst,
  input  logic [7:0]                                evq_valid,
  input  logic [7:0][eqm_pkg::EVENT_ENTRY_BITS-1:0] evq_data,
  output logic [7:0]                                evq_ready,
  output logic [7:0]                                arrived,
  input  logic [7:0]                                grant,
  output logic                                      bus_valid,
  output logic [eqm_pkg::EVENT_ENTRY_BITS+2:0]      bus_data
);

  localparam int TAPS = 4;
  localparam int BUS_BITS = eqm_pkg::EVENT_ENTRY_BITS + 3;

  logic [7:0][1:0]                                  held;
  logic [7:0][eqm_pkg::EVENT_ENTRY_BITS-1:0]        head;
  logic [7:0][eqm_pkg::EVENT_ENTRY_BITS-1:0]        second;
  logic [TAPS-1:0]                                  stage_valid;
  logic [TAPS-1:0][BUS_BITS-1:0]                    stage_data;

  // Receivers
  for (genvar slice = 0; slice < 8; slice++) begin : g_receiver
    logic [1:0] held_next;

    assign held_next = held[slice] + {1'b0, evq_valid[slice]} - {1'b0, grant[slice]};

    always_ff @(posedge clk) begin
      if (rst) begin
        held[slice] <= 2'd0;
        evq_ready[slice] <= 1'b0;
        arrived[slice] <= 1'b0;
      end else begin
        held[slice] <= held_next;
        evq_ready[slice] <= {1'b0, held_next} + {2'd0, evq_ready[slice]} <= 3'd1;
        arrived[slice] <= evq_valid[slice];
      end
    end

    // The head is entry 0, and a word goes into the first free entry
    always_ff @(posedge clk) begin
      if (grant[slice]) begin
        if (held[slice] == 2'd2)
          head[slice] <= second[slice];
        else
          head[slice] <= evq_data[slice];
      end else if (held[slice] == 2'd0) begin
        head[slice] <= evq_data[slice];
      end
      if (evq_valid[slice])
        second[slice] <= evq_data[slice];
    end
  end

  // Event bus
  for (genvar tap = 0; tap < TAPS; tap++) begin : g_stage
    localparam int WEST = tap;
    localparam int EAST = 7 - tap;

    logic             passing_valid;
    logic [BUS_BITS-1:0] passing_data;

    if (tap == 0) begin : g_first
      assign passing_valid = 1'b0;
      assign passing_data = '0;
    end else begin : g_next
      assign passing_valid = stage_valid[tap-1];
      assign passing_data = stage_data[tap-1];
    end

    always_ff @(posedge clk) begin
      if (rst)
        stage_valid[tap] <= 1'b0;
      else
        stage_valid[tap] <= passing_valid || grant[WEST] || grant[EAST];
      if (grant[WEST])
        stage_data[tap] <= {3'(WEST), head[WEST]};
      else if (grant[EAST])
        stage_data[tap] <= {3'(EAST), head[EAST]};
      else
        stage_data[tap] <= passing_data;
    end
  end

  assign bus_valid = stage_valid[TAPS-1];
  assign bus_data = stage_data[TAPS-1];

endmodule
