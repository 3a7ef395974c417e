// Regional clock gate of the slice, its enable and the reset stages.
// The request and reset registers here sit on the ungated branch, so they see
// every edge of clk_core. The enable is an OR of those registers only, which
// keeps every port a full register away from the gate's enable pin.
module eqm_slice_clock (
  input  logic clk_core,
  input  logic rst_n,
  input  logic cpl_wake,
  input  logic arm_valid,
  input  logic ring_wake,
  input  logic tick,
  input  logic busy,
  input  logic scan_en,
  output logic clk,
  output logic rst,
  output logic ports_enable,
  output logic tick_pulse
);

  logic rst_q1;
  logic wake_q;
  logic arm_q;
  logic tick_q;
  logic busy_q;
  logic enable;

  // Reset stages
  always_ff @(posedge clk_core) begin
    rst_q1 <= rst_n;
    rst <= !rst_q1;
  end

  // Requests
  always_ff @(posedge clk_core) begin
    if (rst) begin
      wake_q <= 1'b0;
      arm_q <= 1'b0;
      tick_q <= 1'b0;
    end else begin
      wake_q <= cpl_wake;
      arm_q <= arm_valid;
      tick_q <= tick;
    end
  end

  // The requests are folded into busy_q as well, so the gate stays open for
  // the edge after a request has been taken, when the units only start to
  // report busy. busy_q also holds the gate open through the first cycle after
  // reset, before the sweeps raise busy.
  always_ff @(posedge clk_core) begin
    busy_q <= busy | wake_q | arm_q | ring_wake | tick_q | rst;
  end

  // Gate
  assign enable = !rst_q1 | rst | busy_q | wake_q | arm_q | ring_wake | tick_q;

  eqm_clock_gate u_gate (
    .clk(clk_core),
    .enable(enable),
    .test_enable(scan_en),
    .gated_clk(clk)
  );

  assign ports_enable = rst_q1 & !rst;
  assign tick_pulse = tick_q;

endmodule
