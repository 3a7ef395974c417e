// EQE FIFO between the EQ producer (clk_core) and the EQE output (clk_dma).
// Rows are kept in four two-clock register files side by side, two rows per
// EQE and 32 EQEs, and each side publishes a Gray pointer counted in whole
// EQEs. A side that clears holds its pointers until it sees the other side
// clearing too, and only then zeroes them, so a pointer never jumps while the
// side that reads it is live. Each side keeps its copy of the other side's
// pointer at zero while it is idle.
module eqm_eqe_fifo (
  // Write side
  input  logic         clk_core,
  input  logic         core_rst,
  input  logic         dma_rst_in_core,
  output logic         fifo_space,
  input  logic         fifo_write,
  input  logic [255:0] fifo_row,
  input  logic         fifo_last,

  // Read side
  input  logic         clk_dma,
  input  logic         dma_rst,
  input  logic         core_rst_in_dma,
  output logic         rd_available,
  output logic         rd_row_select,
  input  logic         rd_request,
  output logic [255:0] rd_row,
  output logic         rd_flush
);

  // Clear flags and their crossings
  logic wr_clear;
  logic rd_clear;
  logic rd_clear_in_core;
  logic wr_clear_in_dma;
  logic wr_idle;
  logic rd_idle;

  // The write flag also stays up while the read flag is seen, so it falls
  // only after the last edge that zeroes the write pointer. Without this a
  // short rst_dma_n let the read side leave idle while its copy of the write
  // pointer still held the count from before the reset.
  always_ff @(posedge clk_core) begin
    wr_clear <= core_rst | dma_rst_in_core | rd_clear_in_core;
  end

  always_ff @(posedge clk_dma) begin
    rd_clear <= dma_rst | core_rst_in_dma;
  end

  eqm_sync #(.WIDTH(1)) u_rd_clear_sync (
    .clk(clk_core),
    .clear(1'b0),
    .d(rd_clear),
    .q(rd_clear_in_core)
  );

  eqm_sync #(.WIDTH(1)) u_wr_clear_sync (
    .clk(clk_dma),
    .clear(1'b0),
    .d(wr_clear),
    .q(wr_clear_in_dma)
  );

  assign wr_idle = wr_clear | rd_clear_in_core;
  assign rd_idle = rd_clear | wr_clear_in_dma;

  // Write pointer
  logic [5:0] wr_eqe;
  logic [5:0] wr_gray;
  logic       wr_half;
  logic [5:0] wr_eqe_next;
  logic       wr_first_row;
  logic       wr_last_row;

  assign wr_first_row = fifo_write & ~fifo_last & ~wr_idle;
  assign wr_last_row = fifo_write & fifo_last & wr_half & ~wr_idle;
  assign wr_eqe_next = wr_eqe + 6'd1;

  // A row 1 without its row 0 is dropped. It can only follow a clear that
  // cut the EQE after row 0 was written.
  always_ff @(posedge clk_core) begin
    if (rd_clear_in_core) begin
      wr_eqe <= '0;
      wr_gray <= '0;
      wr_half <= 1'b0;
    end else if (wr_clear) begin
      wr_half <= 1'b0;
    end else if (wr_last_row) begin
      wr_eqe <= wr_eqe_next;
      wr_gray <= wr_eqe_next ^ (wr_eqe_next >> 1);
      wr_half <= 1'b0;
    end else if (wr_first_row) begin
      wr_half <= 1'b1;
    end
  end

  // Read pointer seen from the write side
  logic [5:0] rd_gray;
  logic [5:0] rd_gray_in_core;
  logic [5:0] rd_eqe_in_core;
  logic [5:0] used_next;
  logic [5:0] started_next;

  eqm_sync #(.WIDTH(6)) u_rd_pointer_sync (
    .clk(clk_core),
    .clear(wr_idle),
    .d(rd_gray),
    .q(rd_gray_in_core)
  );

  always_ff @(posedge clk_core) begin
    for (int i = 0; i < 6; i++) begin
      rd_eqe_in_core[i] <= ~wr_idle & ^(rd_gray_in_core >> i);
    end
  end

  // Space for one more whole EQE, counting one that is half written
  assign started_next = wr_last_row ? wr_eqe_next : wr_eqe + {5'd0, wr_first_row | wr_half};
  assign used_next = started_next - rd_eqe_in_core;

  always_ff @(posedge clk_core) begin
    if (wr_idle)
      fifo_space <= 1'b0;
    else
      fifo_space <= used_next < 6'd32;
  end

  // Row store
  logic        ram_wr_en;
  logic [5:0]  ram_wr_addr;
  logic [6:0]  rd_pointer;

  assign ram_wr_en = wr_first_row | wr_last_row;
  assign ram_wr_addr = {wr_eqe[4:0], fifo_last};

  eqm_rf64x64_ram u_fifo_ram0 (
    .wr_clk(clk_core),
    .wr_en(ram_wr_en),
    .wr_addr(ram_wr_addr),
    .wr_data(fifo_row[63:0]),
    .rd_clk(clk_dma),
    .rd_en(rd_request),
    .rd_addr(rd_pointer[5:0]),
    .rd_data(rd_row[63:0])
  );

  eqm_rf64x64_ram u_fifo_ram1 (
    .wr_clk(clk_core),
    .wr_en(ram_wr_en),
    .wr_addr(ram_wr_addr),
    .wr_data(fifo_row[127:64]),
    .rd_clk(clk_dma),
    .rd_en(rd_request),
    .rd_addr(rd_pointer[5:0]),
    .rd_data(rd_row[127:64])
  );

  eqm_rf64x64_ram u_fifo_ram2 (
    .wr_clk(clk_core),
    .wr_en(ram_wr_en),
    .wr_addr(ram_wr_addr),
    .wr_data(fifo_row[191:128]),
    .rd_clk(clk_dma),
    .rd_en(rd_request),
    .rd_addr(rd_pointer[5:0]),
    .rd_data(rd_row[191:128])
  );

  eqm_rf64x64_ram u_fifo_ram3 (
    .wr_clk(clk_core),
    .wr_en(ram_wr_en),
    .wr_addr(ram_wr_addr),
    .wr_data(fifo_row[255:192]),
    .rd_clk(clk_dma),
    .rd_en(rd_request),
    .rd_addr(rd_pointer[5:0]),
    .rd_data(rd_row[255:192])
  );

  // Write pointer seen from the read side
  logic [5:0] wr_gray_in_dma;
  logic [5:0] wr_eqe_in_dma;

  eqm_sync #(.WIDTH(6)) u_wr_pointer_sync (
    .clk(clk_dma),
    .clear(rd_idle),
    .d(wr_gray),
    .q(wr_gray_in_dma)
  );

  always_ff @(posedge clk_dma) begin
    for (int i = 0; i < 6; i++) begin
      wr_eqe_in_dma[i] <= ~rd_idle & ^(wr_gray_in_dma >> i);
    end
  end

  // Read pointer, in rows
  logic [5:0] rd_eqe_next;

  assign rd_eqe_next = rd_pointer[6:1] + 6'd1;

  // A clear of the read side alone goes back to row 0 of the current EQE, as
  // its row 0 is only ever read, never sent, before row 1 is read too.
  always_ff @(posedge clk_dma) begin
    if (wr_clear_in_dma) begin
      rd_pointer <= '0;
      rd_gray <= '0;
    end else if (rd_clear) begin
      rd_pointer[0] <= 1'b0;
    end else if (rd_request) begin
      rd_pointer <= rd_pointer + 7'd1;
      if (rd_pointer[0])
        rd_gray <= rd_eqe_next ^ (rd_eqe_next >> 1);
    end
  end

  assign rd_available = ~rd_idle & (rd_pointer[6:1] != wr_eqe_in_dma);
  assign rd_row_select = rd_pointer[0];
  assign rd_flush = rd_idle;

  // Checks
`ifndef SYNTHESIS
  // Checks start once each side has been idle, because registers start at
  // random values and the clears reach the FIFO some edges late
  logic wr_checks_on;
  logic rd_checks_on;

  initial begin
    wr_checks_on = 1'b0;
    rd_checks_on = 1'b0;
  end

  always @(posedge clk_core) begin
    if (wr_idle)
      wr_checks_on <= 1'b1;
  end

  always @(posedge clk_dma) begin
    if (rd_idle)
      rd_checks_on <= 1'b1;
  end

  always_ff @(posedge clk_core) begin
    if (!wr_idle && wr_checks_on) begin
      assert (!wr_first_row || fifo_space);
      assert ((wr_eqe - rd_eqe_in_core) <= 6'd32);
    end
  end

  always_ff @(posedge clk_dma) begin
    if (!rd_idle && rd_checks_on)
      assert (!rd_request || rd_available);
  end
`endif

endmodule
