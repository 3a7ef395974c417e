// Reset synchronizers of the three domains and the copies of the core reset
module eqm_reset (
  input  logic       clk_core,
  input  logic       clk_dma,
  input  logic       clk_ring,
  input  logic       rst_core_n,
  input  logic       rst_dma_n,
  input  logic       rst_ring_n,
  output logic       core_port_rst,
  output logic       core_rst,
  output logic [3:0] core_tap_rst,
  output logic       core_east_rst,
  output logic       dma_port_rst,
  output logic       dma_rst,
  output logic       ring_port_rst,
  output logic       ring_rst,
  output logic       dma_rst_in_core,
  output logic       ring_rst_in_core,
  output logic       core_rst_in_dma,
  output logic       core_rst_in_ring,
  output logic [7:0] slice_rst_n
);

  // Own domains
  eqm_sync u_core_sync (
    .clk(clk_core),
    .clear(1'b0),
    .d(~rst_core_n),
    .q(core_port_rst)
  );

  eqm_sync u_dma_sync (
    .clk(clk_dma),
    .clear(1'b0),
    .d(~rst_dma_n),
    .q(dma_port_rst)
  );

  eqm_sync u_ring_sync (
    .clk(clk_ring),
    .clear(1'b0),
    .d(~rst_ring_n),
    .q(ring_port_rst)
  );

  // Core logic reset copies
  // Each copy is placed near its loads (west end, taps, east column). They are
  // marked keep because synthesis would otherwise merge the equal flops into
  // one, which then drives the whole die again.
  (* keep *)
  always_ff @(posedge clk_core) begin
    core_rst <= core_port_rst;
  end

  for (genvar tap = 0; tap < 4; tap++) begin : g_tap
    (* keep *)
    always_ff @(posedge clk_core) begin
      core_tap_rst[tap] <= core_port_rst;
    end
  end

  (* keep *)
  always_ff @(posedge clk_core) begin
    core_east_rst <= core_port_rst;
  end

  // Slices' rst_n, one per slice at its tap
  for (genvar slice = 0; slice < 8; slice++) begin : g_slice
    (* keep *)
    always_ff @(posedge clk_core) begin
      slice_rst_n[slice] <= ~core_port_rst;
    end
  end

  // Other logic resets, one edge after the port resets
  always_ff @(posedge clk_dma) begin
    dma_rst <= dma_port_rst;
  end

  always_ff @(posedge clk_ring) begin
    ring_rst <= ring_port_rst;
  end

  // Other domains' resets at the crossings
  eqm_sync u_dma_in_core_sync (
    .clk(clk_core),
    .clear(1'b0),
    .d(~rst_dma_n),
    .q(dma_rst_in_core)
  );

  eqm_sync u_ring_in_core_sync (
    .clk(clk_core),
    .clear(1'b0),
    .d(~rst_ring_n),
    .q(ring_rst_in_core)
  );

  eqm_sync u_core_in_dma_sync (
    .clk(clk_dma),
    .clear(1'b0),
    .d(~rst_core_n),
    .q(core_rst_in_dma)
  );

  eqm_sync u_core_in_ring_sync (
    .clk(clk_ring),
    .clear(1'b0),
    .d(~rst_core_n),
    .q(core_rst_in_ring)
  );

endmodule
