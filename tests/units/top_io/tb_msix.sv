// MSI-X coalescing: windows, masks, the 16-window limit, table access and resets
`timescale 1ps / 1ps

module tb_msix;

  // Clocks and resets
  logic clk_core = 1'b0;
  logic clk_dma = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_dma_n = 1'b0;

  always #500 clk_core = ~clk_core;

  initial begin
    #211;
    forever #626 clk_dma = ~clk_dma;
  end

  logic core_rst;
  logic dma_port_rst;
  logic dma_rst;
  logic dma_rst_in_core;
  logic core_rst_in_dma;

  bench_domain_resets u_resets (
    .clk_core(clk_core), .clk_other(clk_dma), .rst_core_n(rst_core_n), .rst_other_n(rst_dma_n),
    .core_rst(core_rst), .other_port_rst(dma_port_rst), .other_rst(dma_rst),
    .other_rst_in_core(dma_rst_in_core), .core_rst_in_other(core_rst_in_dma)
  );

  // Unit under test
  logic        mgmt_valid = 1'b0;
  logic [3:0]  mgmt_target = 4'd9;
  logic [1:0]  mgmt_table = 2'd0;
  logic        mgmt_write = 1'b0;
  logic [15:0] mgmt_addr = '0;
  logic [63:0] mgmt_wdata = '0;
  logic        mgmt_done_msix;
  logic        mgmt_fail_msix;
  logic [63:0] mgmt_rdata_msix;
  logic        eqe_sent = 1'b0;
  logic [7:0]  eqe_vector = '0;
  logic        msix_valid;
  logic [7:0]  msix_vector;
  logic        msix_ack = 1'b0;
  logic        sweep_done;

  eqm_msix u_msix (
    .clk_core(clk_core), .core_rst(core_rst), .dma_rst_in_core(dma_rst_in_core),
    .mgmt_valid(mgmt_valid), .mgmt_target(mgmt_target), .mgmt_table(mgmt_table), .mgmt_write(mgmt_write),
    .mgmt_addr(mgmt_addr), .mgmt_wdata(mgmt_wdata),
    .mgmt_done_msix(mgmt_done_msix), .mgmt_fail_msix(mgmt_fail_msix), .mgmt_rdata_msix(mgmt_rdata_msix),
    .clk_dma(clk_dma), .dma_rst(dma_rst), .dma_port_rst(dma_port_rst), .scan_en(1'b0), .core_rst_in_dma(core_rst_in_dma),
    .eqe_sent(eqe_sent), .eqe_vector(eqe_vector),
    .msix_valid(msix_valid), .msix_vector(msix_vector), .msix_ack(msix_ack),
    .sweep_done(sweep_done)
  );

  int errors = 0;

  task automatic fail(input string text);
    $display("FAIL %0t: %s", $time, text);
    errors++;
  endtask

  // Management bus, valid falling at the edge that samples done
  logic [63:0] read_data;
  logic        access_done;
  logic        access_fail;

  task automatic access(input logic write, input logic [15:0] addr, input logic [63:0] data);
    int cycles;
    @(posedge clk_core);
    mgmt_valid <= 1'b1;
    mgmt_write <= write;
    mgmt_addr <= addr;
    mgmt_wdata <= data;
    cycles = 0;
    do begin
      @(posedge clk_core);
      cycles++;
    end while (!mgmt_done_msix && cycles < 2000);
    mgmt_valid <= 1'b0;
    access_done = mgmt_done_msix;
    access_fail = mgmt_fail_msix;
    read_data = mgmt_rdata_msix;
    if (!access_done)
      fail("table access never answered");
  endtask

  // Reference state
  logic [15:0] window_ref [256];
  logic        mask_ref [256];
  logic        pending_ref [256];
  longint      window_end [256];
  int          interrupts [256];
  longint      cycle = 0;
  logic        in_service = 1'b0;
  int          ack_wait = 0;
  logic        traffic = 1'b0;
  int          traffic_vectors = 32;

  // An unmask counts from the request, a mask from the answer.
  task automatic set_vector(input int vector, input logic [15:0] window, input logic masked);
    if (!masked)
      mask_ref[vector] = 1'b0;
    access(1'b1, 16'(vector), {47'h5a5a, masked, window});
    if (access_fail)
      fail($sformatf("write of vector %0d failed", vector));
    window_ref[vector] = window;
    mask_ref[vector] = masked;
  endtask

  task automatic clear_reference;
    foreach (pending_ref[v]) begin
      pending_ref[v] = 1'b0;
      window_end[v] = 0;
      window_ref[v] = '0;
      mask_ref[v] = 1'b0;
    end
    in_service = 1'b0;
  endtask

  // EQE completions and acknowledges
  always @(posedge clk_dma) begin
    cycle++;
    eqe_sent <= 1'b0;
    msix_ack <= 1'b0;
    if (traffic && $urandom_range(99) < 50) begin
      eqe_sent <= 1'b1;
      eqe_vector <= 8'($urandom_range(traffic_vectors - 1));
    end
    if (msix_valid && !msix_ack) begin
      if (ack_wait == 0) begin
        msix_ack <= 1'b1;
        ack_wait = $urandom_range(3);
      end else begin
        ack_wait--;
      end
    end
  end

  // Checks against the reference
  int running;

  always @(posedge clk_dma) begin
    if (!rst_dma_n) begin
      foreach (pending_ref[v])
        pending_ref[v] = 1'b0;
      in_service = 1'b0;
    end else begin
      if (msix_valid && !in_service) begin
        if (!pending_ref[msix_vector])
          fail($sformatf("interrupt for vector %0d with nothing pending", msix_vector));
        if (mask_ref[msix_vector])
          fail($sformatf("interrupt for masked vector %0d", msix_vector));
        if (cycle <= window_end[msix_vector])
          fail($sformatf("interrupt for vector %0d inside its window", msix_vector));
        in_service = 1'b1;
        interrupts[msix_vector]++;
      end
      if (msix_valid && msix_ack) begin
        pending_ref[msix_vector] = 1'b0;
        if (window_ref[msix_vector] != 0)
          window_end[msix_vector] = cycle + longint'(window_ref[msix_vector]);
        in_service = 1'b0;
        running = 0;
        foreach (window_end[v])
          if (window_end[v] > cycle)
            running++;
        if (running > 16)
          fail($sformatf("%0d windows running", running));
      end
      if (eqe_sent)
        pending_ref[eqe_vector] = 1'b1;
    end
  end

  task automatic settle;
    traffic = 1'b0;
    repeat (3000) @(posedge clk_dma);
    foreach (pending_ref[v])
      if (pending_ref[v] && !mask_ref[v])
        fail($sformatf("vector %0d pending and unmasked with no interrupt", v));
  endtask

  task automatic check_table(input int vector, input logic [63:0] expected);
    access(1'b0, 16'(vector), '0);
    if (access_fail || read_data != expected)
      fail($sformatf("vector %0d reads %h, expected %h", vector, read_data, expected));
  endtask

  int burst_start;

  initial begin
    clear_reference();
    repeat (8) @(posedge clk_dma);
    rst_core_n = 1'b1;
    rst_dma_n = 1'b1;

    // First access right after reset waits for the sweep
    repeat (4) @(posedge clk_core);
    check_table(5, 64'd0);

    // Windows of 0, short and long, and four masked vectors
    for (int v = 0; v < 32; v++)
      set_vector(v, (v % 4 == 0) ? 16'd0 : (v < 8 ? 16'(v) : 16'(200 + 10 * v)), v >= 24 && v < 28);
    check_table(9, {47'h5a5a, 1'b0, 16'd290});
    check_table(25, {47'h5a5a, 1'b1, 16'd450});

    traffic = 1'b1;
    repeat (4000) @(posedge clk_dma);
    settle();
    burst_start = interrupts[31];
    $display("vector 31: %0d interrupts", interrupts[31]);

    // Unmasking raises the held interrupts
    for (int v = 24; v < 28; v++)
      set_vector(v, 16'd0, 1'b0);
    settle();

    // Core reset alone keeps the table and the pending bits
    traffic = 1'b1;
    repeat (200) @(posedge clk_dma);
    traffic = 1'b0;
    rst_core_n = 1'b0;
    repeat (30) @(posedge clk_core);
    rst_core_n = 1'b1;
    @(posedge clk_core);
    check_table(9, {47'h5a5a, 1'b0, 16'd290});
    settle();

    // A table access cut by the dma reset fails and does not hang
    fork
      access(1'b0, 16'd9, '0);
      begin
        repeat (2) @(posedge clk_dma);
        rst_dma_n = 1'b0;
      end
    join
    if (!access_fail)
      $display("note: the access finished before the reset reached it");
    repeat (20) @(posedge clk_dma);
    access(1'b0, 16'd9, '0);
    if (!access_fail)
      fail("access during the dma reset did not fail");
    rst_dma_n = 1'b1;
    clear_reference();
    repeat (4) @(posedge clk_core);
    check_table(9, 64'd0);
    check_table(25, 64'd0);

    // While all 16 slots run, vectors without a window must not keep the
    // slots from the others: 8 plain vectors and 32 with 200-cycle windows
    for (int v = 0; v < 40; v++)
      set_vector(v, v < 8 ? 16'd0 : 16'd200, 1'b0);
    foreach (interrupts[v])
      interrupts[v] = 0;
    traffic_vectors = 40;
    traffic = 1'b1;
    repeat (6000) @(posedge clk_dma);
    settle();
    for (int v = 8; v < 40; v++)
      if (interrupts[v] < 6)
        fail($sformatf("vector %0d got %0d interrupts while slots were shared", v, interrupts[v]));
    $display("shared slots: vector 8 %0d, vector 39 %0d, vector 0 %0d interrupts", interrupts[8], interrupts[39], interrupts[0]);
    for (int v = 0; v < 40; v++)
      set_vector(v, 16'd0, 1'b0);

    // Every vector, windows of one and two cycles
    for (int v = 0; v < 256; v += 17)
      set_vector(v, 16'(v % 3), 1'b0);
    traffic_vectors = 256;
    traffic = 1'b1;
    repeat (3000) @(posedge clk_dma);
    settle();

    if (errors == 0)
      $display("UNIT PASS msix");
    else
      $display("UNIT FAIL msix: %0d errors", errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("UNIT FAIL msix: watchdog");
    $finish;
  end

endmodule
