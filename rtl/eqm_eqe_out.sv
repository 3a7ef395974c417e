// EQE output on clk_dma. Rows come from the FIFO's register files into two
// row registers (row 0 and row 1 of one EQE), and a beat leaves from the
// output registers whenever a credit is at hand. An EQE starts only once both
// rows are held, because beat 0 needs the address carried in row 1, and so a
// started EQE can always finish. The register file output holds its last row
// while the row registers are full, which lets reads run one per cycle.
module eqm_eqe_out (
  input  logic         clk_dma,
  input  logic         dma_rst,
  input  logic         dma_port_rst = 1'b0,
  input  logic         scan_en,

  // FIFO read side
  input  logic         rd_available,
  input  logic         rd_row_select,
  output logic         rd_request,
  input  logic [255:0] rd_row,
  input  logic         rd_flush,

  // EQE port
  input  logic         eqe_credit,
  output logic         eqe_valid,
  output logic [255:0] eqe_data,
  output logic [63:0]  eqe_addr,

  // To the MSI-X unit
  output logic         eqe_sent,
  output logic [7:0]   eqe_vector,

  // Observation
  output logic [6:0]   credit_count
);

  // Credits
  logic credit_in;
  logic credit_ok;

  always_ff @(posedge clk_dma) begin
    if (dma_rst)
      credit_in <= 1'b0;
    else
      credit_in <= eqe_credit;
  end

  assign credit_ok = (credit_count != 7'd0) | credit_in;

  // Beat choice
  logic         row0_full;
  logic         row1_full;
  logic [255:0] row0_data;
  logic [255:0] row1_data;
  logic         second_beat;
  logic         send_first;
  logic         send_second;
  logic         send;

  assign send_first = credit_ok & ~second_beat & row0_full & row1_full & ~rd_flush;
  assign send_second = credit_ok & second_beat;
  assign send = send_first | send_second;

  always_ff @(posedge clk_dma) begin
    if (dma_rst)
      credit_count <= '0;
    else
      credit_count <= credit_count + {6'd0, credit_in} - {6'd0, send};
  end

  // Row loading
  logic in_flight;
  logic in_flight_row;
  logic load;
  logic load_first;
  logic load_second;

  assign load = in_flight & (in_flight_row ? (~row1_full | send_second) : (~row0_full | send_first));
  assign load_first = load & ~in_flight_row;
  assign load_second = load & in_flight_row;
  assign rd_request = rd_available & (~in_flight | load) & ~rd_flush;

  always_ff @(posedge clk_dma) begin
    if (dma_rst) begin
      in_flight <= 1'b0;
      in_flight_row <= 1'b0;
    end else begin
      in_flight <= ~rd_flush & (rd_request | (in_flight & ~load));
      if (rd_request)
        in_flight_row <= rd_row_select;
    end
  end

  // The wide registers sit behind clock gates, so that they draw no clock
  // power while no EQE moves.
  logic row0_clk;
  logic row1_clk;
  logic beat_clk;

  eqm_clock_gate u_row0_gate (
    .clk(clk_dma),
    .enable(load_first),
    .test_enable(scan_en),
    .gated_clk(row0_clk)
  );

  eqm_clock_gate u_row1_gate (
    .clk(clk_dma),
    .enable(load_second),
    .test_enable(scan_en),
    .gated_clk(row1_clk)
  );

  eqm_clock_gate u_beat_gate (
    .clk(clk_dma),
    .enable(send),
    .test_enable(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge row0_clk) begin
    row0_data <= rd_row;
  end

  always_ff @(posedge row1_clk) begin
    row1_data <= rd_row;
  end

  // A flush keeps the second row of an EQE whose first beat has left.
  always_ff @(posedge clk_dma) begin
    if (dma_rst) begin
      row0_full <= 1'b0;
      row1_full <= 1'b0;
      second_beat <= 1'b0;
    end else begin
      if (send_first)
        second_beat <= 1'b1;
      else if (send_second)
        second_beat <= 1'b0;

      if (rd_flush)
        row0_full <= 1'b0;
      else
        row0_full <= (row0_full & ~send_first) | load_first;

      if (rd_flush)
        row1_full <= second_beat & ~send_second;
      else
        row1_full <= (row1_full & ~send_second) | load_second;
    end
  end

  // Output registers, cleared by the port reset one edge before the logic
  always_ff @(posedge clk_dma) begin
    if (dma_rst || dma_port_rst) begin
      eqe_valid <= 1'b0;
      eqe_sent <= 1'b0;
    end else begin
      eqe_valid <= send;
      eqe_sent <= send_second;
    end
  end

  // Row 1 carries the EQE address in bits 191:128 and the vector in 199:192.
  // Both are zero on the port, and the address is 64-byte aligned.
  always_ff @(posedge beat_clk) begin
    if (send_first) begin
      eqe_data <= row0_data;
      eqe_addr <= row1_data[191:128] & ~64'd63;
    end else if (send_second) begin
      eqe_data <= {row1_data[255:200], 72'd0, row1_data[127:0]};
      eqe_addr[5] <= 1'b1;
      eqe_vector <= row1_data[199:192];
    end
  end

  // Checks
`ifndef SYNTHESIS
  // Checks start once reset has been seen, because registers start at random
  // values and the synchronized reset reaches the unit some edges late
  logic checks_on;

  initial
    checks_on = 1'b0;

  always @(posedge clk_dma) begin
    if (dma_rst)
      checks_on <= 1'b1;
  end

  always_ff @(posedge clk_dma) begin
    if (!dma_rst && checks_on) begin
      assert (!send || credit_count != 7'd0 || credit_in);
      assert (!(credit_in && !send && credit_count == 7'd127));
      assert (!second_beat || row1_full);
    end
  end
`endif

endmodule
