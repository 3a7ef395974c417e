// Arm doorbell distribution: the port register at the west end, one arm bus
// east along the middle channel and a four-entry queue per slice at its tap.
// The west end keeps a count of free entries per slice that covers arms still
// on the bus, and each queue returns its pops along a registered chain. So
// arm_ready needs no information from the taps in its own cycle.
module eqm_arm_dist (
  input  logic                                   clk,
  input  logic                                   port_rst,
  input  logic                                   rst,
  input  logic [3:0]                             tap_rst,
  input  logic                                   scan_en,
  input  logic                                   swept,
  input  logic                                   arm_valid,
  // Bits 15:13 of the doorbell are reserved
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                            arm_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                                   arm_ready,
  output logic [7:0]                             slice_arm_valid,
  output logic [7:0][eqm_pkg::ARM_ENTRY_BITS-1:0] slice_arm_data,
  input  logic [7:0]                             slice_arm_ready
);

  localparam int DEPTH = 4;
  localparam int TAPS = 4;

  logic [TAPS-1:0]                       bus_valid;
  logic [TAPS-1:0][2:0]                  bus_slice;
  eqm_pkg::arm_entry_t [TAPS-1:0]        bus_entry;
  logic [7:0][2:0]                       free;
  logic [7:0]                            taken;
  logic [7:0]                            room;
  logic [7:0]                            popped;
  logic [TAPS-1:0][7:0]                  returned;

  function automatic int tap_of(input int slice);
    return slice < 4 ? slice : 7 - slice;
  endfunction

  // Port register, which is also the bus stage of tap 0
  always_ff @(posedge clk) begin
    if (rst)
      bus_valid[0] <= 1'b0;
    else
      bus_valid[0] <= arm_valid && arm_ready;
    bus_slice[0] <= arm_data[11:9];
    bus_entry[0].consumer <= arm_data[31:16];
    bus_entry[0].solicited <= arm_data[12];
    bus_entry[0].cq <= arm_data[8:0];
  end

  // Arm bus, one stage per tap
  for (genvar tap = 1; tap < TAPS; tap++) begin : g_bus
    always_ff @(posedge clk) begin
      if (tap_rst[tap])
        bus_valid[tap] <= 1'b0;
      else
        bus_valid[tap] <= bus_valid[tap-1];
      bus_slice[tap] <= bus_slice[tap-1];
      bus_entry[tap] <= bus_entry[tap-1];
    end
  end

  // Free entries per slice
  // An arm in the port register is not yet taken off its count, and the arm
  // accepted at this edge is not known at all, so ready needs two free entries
  // beyond the port register's arm.
  for (genvar slice = 0; slice < 8; slice++) begin : g_free
    assign taken[slice] = bus_valid[0] && bus_slice[0] == 3'(slice);
    assign room[slice] = taken[slice] ? free[slice] >= 3'd3 : free[slice] >= 3'd2;

    always_ff @(posedge clk) begin
      if (rst)
        free[slice] <= 3'(DEPTH);
      else
        free[slice] <= free[slice] - {2'd0, taken[slice]} + {2'd0, returned[0][slice]};
    end
  end

  // Ready waits for the first sweep after a core reset, but a later sweep
  // after a clk_dma reset alone does not close the port.
  logic opened;

  always_ff @(posedge clk) begin
    if (port_rst || rst) begin
      opened <= 1'b0;
      arm_ready <= 1'b0;
    end else begin
      opened <= opened || swept;
      arm_ready <= (opened || swept) && &room;
    end
  end

  // Queues at the taps
  for (genvar slice = 0; slice < 8; slice++) begin : g_queue
    localparam int TAP = tap_of(slice);

    eqm_queue #(
      .WIDTH(eqm_pkg::ARM_ENTRY_BITS),
      .DEPTH(DEPTH)
    ) u_queue (
      .clk(clk),
      .rst(tap_rst[TAP]),
      .scan_en(scan_en),
      .push(bus_valid[TAP] && bus_slice[TAP] == 3'(slice)),
      .push_data(bus_entry[TAP]),
      .pop(popped[slice]),
      .head_valid(slice_arm_valid[slice]),
      .head_data(slice_arm_data[slice])
    );

    assign popped[slice] = slice_arm_valid[slice] && slice_arm_ready[slice];
  end

  // Pops back to the west end, one stage per tap
  for (genvar tap = 0; tap < TAPS; tap++) begin : g_return
    logic [7:0] local_pops;
    logic [7:0] from_east;

    assign local_pops = popped & ((8'd1 << tap) | (8'd1 << (7 - tap)));

    if (tap == TAPS - 1) begin : g_east
      assign from_east = 8'd0;
    end else begin : g_chain
      assign from_east = returned[tap+1];
    end

    always_ff @(posedge clk) begin
      if (tap_rst[tap])
        returned[tap] <= 8'd0;
      else
        returned[tap] <= local_pops | from_east;
    end
  end

endmodule
