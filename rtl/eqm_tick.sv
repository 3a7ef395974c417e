// Microsecond tick with its period register (top register 0)
module eqm_tick (
  input  logic        clk,
  input  logic        rst,
  input  logic [3:0]  tap_rst,
  input  logic        mgmt_valid,
  input  logic [3:0]  mgmt_target,
  input  logic [1:0]  mgmt_table,
  input  logic        mgmt_write,
  input  logic [15:0] mgmt_addr,
  input  logic [15:0] mgmt_wdata,
  output logic        mgmt_done_tick,
  output logic [63:0] mgmt_rdata_tick,
  output logic [7:0]  tick
);

  localparam logic [15:0] PERIOD_RESET = 16'd999;

  logic [15:0] period;
  logic [15:0] count;
  logic        pulse;
  logic [3:0]  tap_tick;
  logic        answered;
  logic        request;

  // Register 0 access
  assign request = mgmt_valid && mgmt_target == eqm_pkg::TARGET_REGISTERS && mgmt_table == 2'd0
                   && mgmt_addr == 16'd0 && !answered;

  always_ff @(posedge clk) begin
    if (rst) begin
      period <= PERIOD_RESET;
      mgmt_done_tick <= 1'b0;
      answered <= 1'b0;
    end else begin
      if (request && mgmt_write)
        period <= mgmt_wdata;
      mgmt_done_tick <= request;
      answered <= mgmt_valid && (answered || request);
    end
  end

  assign mgmt_rdata_tick = {48'd0, period};

  // Counter
  // A period written below the running count ends the current tick interval at once.
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 16'd0;
      pulse <= 1'b0;
    end else begin
      pulse <= count >= period;
      if (count >= period)
        count <= 16'd0;
      else
        count <= count + 16'd1;
    end
  end

  // Copies along the channel, one per tap
  logic [3:0] tick_from_west;

  assign tick_from_west = {tap_tick[2:0], pulse};

  for (genvar tap = 0; tap < 4; tap++) begin : g_tap
    always_ff @(posedge clk) begin
      if (tap_rst[tap])
        tap_tick[tap] <= 1'b0;
      else
        tap_tick[tap] <= tick_from_west[tap];
    end
  end

  assign tick = {tap_tick[0], tap_tick[1], tap_tick[2], tap_tick[3],
                 tap_tick[3], tap_tick[2], tap_tick[1], tap_tick[0]};

endmodule
