// EQE FIFO, EQE output and MSI-X on unrelated clocks, with each reset alone
`timescale 1ps / 1ps

module tb_eqe_path;

  // Clocks and resets
  logic clk_core = 1'b0;
  logic clk_dma = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_dma_n = 1'b0;

  always #500 clk_core = ~clk_core;

  initial begin
    #317;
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

  // Units under test
  logic         fifo_space;
  logic         fifo_write = 1'b0;
  logic [255:0] fifo_row = '0;
  logic         fifo_last = 1'b0;
  logic         rd_available;
  logic         rd_row_select;
  logic         rd_request;
  logic [255:0] rd_row;
  logic         rd_flush;
  logic         eqe_credit = 1'b0;
  logic         eqe_valid;
  logic [255:0] eqe_data;
  logic [63:0]  eqe_addr;
  logic         eqe_sent;
  logic [7:0]   eqe_vector;
  logic [6:0]   credit_count;
  logic         msix_valid;
  logic [7:0]   msix_vector;
  logic         msix_ack = 1'b0;
  logic         mgmt_done_msix;
  logic         mgmt_fail_msix;
  logic [63:0]  mgmt_rdata_msix;
  logic         sweep_done;

  eqm_eqe_fifo u_fifo (
    .clk_core(clk_core), .core_rst(core_rst), .dma_rst_in_core(dma_rst_in_core),
    .fifo_space(fifo_space), .fifo_write(fifo_write), .fifo_row(fifo_row), .fifo_last(fifo_last),
    .clk_dma(clk_dma), .dma_rst(dma_rst), .core_rst_in_dma(core_rst_in_dma),
    .rd_available(rd_available), .rd_row_select(rd_row_select), .rd_request(rd_request),
    .rd_row(rd_row), .rd_flush(rd_flush)
  );

  eqm_eqe_out u_out (
    .clk_dma(clk_dma), .dma_rst(dma_rst), .dma_port_rst(dma_port_rst), .scan_en(1'b0),
    .rd_available(rd_available), .rd_row_select(rd_row_select), .rd_request(rd_request),
    .rd_row(rd_row), .rd_flush(rd_flush),
    .eqe_credit(eqe_credit), .eqe_valid(eqe_valid), .eqe_data(eqe_data), .eqe_addr(eqe_addr),
    .eqe_sent(eqe_sent), .eqe_vector(eqe_vector), .credit_count(credit_count)
  );

  eqm_msix u_msix (
    .clk_core(clk_core), .core_rst(core_rst), .dma_rst_in_core(dma_rst_in_core),
    .mgmt_valid(1'b0), .mgmt_target(4'd0), .mgmt_table(2'd0), .mgmt_write(1'b0),
    .mgmt_addr(16'd0), .mgmt_wdata(64'd0),
    .mgmt_done_msix(mgmt_done_msix), .mgmt_fail_msix(mgmt_fail_msix), .mgmt_rdata_msix(mgmt_rdata_msix),
    .clk_dma(clk_dma), .dma_rst(dma_rst), .dma_port_rst(dma_port_rst), .scan_en(1'b0), .core_rst_in_dma(core_rst_in_dma),
    .eqe_sent(eqe_sent), .eqe_vector(eqe_vector),
    .msix_valid(msix_valid), .msix_vector(msix_vector), .msix_ack(msix_ack),
    .sweep_done(sweep_done)
  );

  // EQE rows carry their sequence number
  function automatic logic [255:0] row0_of(input int unsigned seq);
    return {8{seq}};
  endfunction

  function automatic logic [7:0] vector_of(input int unsigned seq);
    return 8'(seq % 13);
  endfunction

  function automatic logic [63:0] addr_of(input int unsigned seq);
    return 64'h1000_0000 + 64'(seq) * 64;
  endfunction

  function automatic logic [255:0] row1_of(input int unsigned seq);
    logic [255:0] row;
    row = {8{~seq}};
    row[191:128] = addr_of(seq) | 64'h15;
    row[199:192] = vector_of(seq);
    return row;
  endfunction

  // Producer
  int unsigned write_seq = 0;
  int          produce_percent = 0;
  logic        second_row = 1'b0;

  always @(posedge clk_core) begin
    fifo_write <= 1'b0;
    if (core_rst) begin
      second_row <= 1'b0;
    end else if (second_row) begin
      fifo_write <= 1'b1;
      fifo_last <= 1'b1;
      fifo_row <= row1_of(write_seq);
      write_seq <= write_seq + 1;
      second_row <= 1'b0;
    end else if (fifo_space && $urandom_range(99) < produce_percent) begin
      fifo_write <= 1'b1;
      fifo_last <= 1'b0;
      fifo_row <= row0_of(write_seq);
      second_row <= 1'b1;
    end
  end

  // Receiver, returning credits from edge 4 after rst_dma_n rises
  int credit_percent = 0;
  int capacity = 8;
  int outstanding = 0;
  int dma_edges_high = 0;

  always @(posedge clk_dma) begin
    dma_edges_high = rst_dma_n ? dma_edges_high + 1 : 0;
    if (eqe_valid && rst_dma_n)
      outstanding = outstanding - 1;
    eqe_credit <= 1'b0;
    if (!rst_dma_n) begin
      outstanding = 0;
    end else if (dma_edges_high == 3) begin
      eqe_credit <= 1'b1;
      outstanding = outstanding + 1;
    end else if (dma_edges_high > 3 && outstanding < capacity && $urandom_range(99) < credit_percent) begin
      eqe_credit <= 1'b1;
      outstanding = outstanding + 1;
    end
  end

  // Interrupt acknowledge after a random delay
  int ack_wait = 0;

  always @(posedge clk_dma) begin
    msix_ack <= 1'b0;
    if (msix_valid && !msix_ack) begin
      if (ack_wait == 0) begin
        msix_ack <= 1'b1;
        ack_wait = $urandom_range(4);
      end else begin
        ack_wait = ack_wait - 1;
      end
    end
  end

  // Checks
  int errors = 0;
  int beats = 0;
  int eqes = 0;
  int lost = 0;
  int last_seq = -1;
  int current_seq = 0;
  logic expect_second = 1'b0;
  logic reset_seen = 1'b0;
  int unsigned stale_limit = 0;
  int dma_edges_low = 0;
  int core_edges_low = 0;
  int completed [256];
  logic msix_in_service = 1'b0;

  task automatic fail(input string text);
    $display("FAIL %0t: %s", $time, text);
    errors++;
  endtask

  always @(posedge clk_core) begin
    core_edges_low = rst_core_n ? 0 : core_edges_low + 1;
  end

  always @(posedge clk_dma) begin
    dma_edges_low = rst_dma_n ? 0 : dma_edges_low + 1;
    if (!rst_dma_n || !rst_core_n)
      reset_seen = 1'b1;
    if (dma_edges_low == 10 || core_edges_low == 10)
      stale_limit = write_seq;

    // Interrupts first, so a beat at this edge cannot excuse them
    if (!rst_dma_n) begin
      foreach (completed[v])
        completed[v] = 0;
      msix_in_service = 1'b0;
    end else if (msix_valid) begin
      if (!msix_in_service && completed[msix_vector] == 0)
        fail($sformatf("interrupt for vector %0d before the last beat of its EQE", msix_vector));
      msix_in_service = 1'b1;
      if (msix_ack) begin
        completed[msix_vector] = 0;
        msix_in_service = 1'b0;
      end
    end

    // Outputs are low from edge 4 after rst_dma_n falls, and a second beat
    // that has not left by then is dropped.
    if (!rst_dma_n && dma_edges_low >= 4) begin
      expect_second = 1'b0;
      if (eqe_valid || msix_valid)
        fail("output valid during the dma reset");
    end

    if (eqe_valid) begin
      beats++;
      if (!expect_second) begin
        current_seq = int'(eqe_data[31:0]);
        if (eqe_data != row0_of(current_seq))
          fail("beat 0 data");
        if (eqe_addr != addr_of(current_seq))
          fail("beat 0 address");
        if (current_seq <= last_seq)
          fail($sformatf("EQE %0d after EQE %0d", current_seq, last_seq));
        if (current_seq != last_seq + 1 && !reset_seen)
          fail($sformatf("EQE %0d lost without a reset", last_seq + 1));
        if (current_seq != last_seq + 1)
          lost += current_seq - last_seq - 1;
        if (32'(current_seq) < stale_limit)
          fail($sformatf("stale EQE %0d", current_seq));
        last_seq = current_seq;
        reset_seen = 1'b0;
        expect_second = 1'b1;
      end else begin
        logic [255:0] expected;
        expected = row1_of(current_seq);
        expected[199:128] = '0;
        if (eqe_data != expected)
          fail("beat 1 data");
        if (eqe_addr != addr_of(current_seq) + 32)
          fail("beat 1 address");
        completed[vector_of(current_seq)]++;
        eqes++;
        expect_second = 1'b0;
      end
    end
  end

  // Sequence
  task automatic dma_cycles(input int count);
    repeat (count) @(posedge clk_dma);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic drain;
    produce_percent = 0;
    credit_percent = 100;
    capacity = 16;
    wait (!second_row);
    dma_cycles(400);
    if (last_seq != int'(write_seq) - 1)
      fail($sformatf("EQEs %0d to %0d never left", last_seq + 1, write_seq - 1));
    if (int'(credit_count) != outstanding)
      fail($sformatf("block holds %0d credits, receiver gave %0d", credit_count, outstanding));
    foreach (completed[v])
      if (completed[v] != 0)
        fail($sformatf("vector %0d pending with no interrupt", v));
  endtask

  int window_start_beats;
  int errors_before;
  real cycles_per_eqe;

  initial begin
    dma_cycles(8);
    rst_core_n = 1'b1;
    rst_dma_n = 1'b1;
    wait (sweep_done);

    // Credit starvation between beats
    produce_percent = 60;
    credit_percent = 30;
    capacity = 3;
    dma_cycles(1500);
    drain();
    $display("starved: %0d EQEs", eqes);

    // Saturated output
    produce_percent = 100;
    credit_percent = 100;
    capacity = 64;
    dma_cycles(300);
    window_start_beats = beats;
    dma_cycles(1000);
    cycles_per_eqe = 1000.0 / ((beats - window_start_beats) / 2.0);
    $display("dma_cycles_per_eqe %0.3f", cycles_per_eqe);
    if (cycles_per_eqe > 2.0)
      fail("output below one EQE per two cycles");

    // Core reset alone in mid-traffic, while beat 1 waits for its credit
    credit_percent = 0;
    dma_cycles(200);
    credit_percent = 4;
    capacity = 1;
    wait (expect_second);
    rst_core_n = 1'b0;
    dma_cycles(80);
    rst_core_n = 1'b1;
    dma_cycles(600);
    drain();
    $display("core reset: %0d EQEs lost", lost);

    // DMA reset alone in mid-traffic, first credit at edge 4
    lost = 0;
    produce_percent = 100;
    credit_percent = 50;
    capacity = 4;
    dma_cycles(300);
    rst_dma_n = 1'b0;
    dma_cycles(80);
    rst_dma_n = 1'b1;
    wait (sweep_done);
    dma_cycles(600);
    drain();
    $display("dma reset: %0d EQEs lost", lost);

    // Both resets overlapping
    produce_percent = 100;
    dma_cycles(200);
    rst_dma_n = 1'b0;
    dma_cycles(13);
    rst_core_n = 1'b0;
    dma_cycles(40);
    rst_dma_n = 1'b1;
    dma_cycles(21);
    rst_core_n = 1'b1;
    wait (sweep_done);
    dma_cycles(600);
    drain();

    // Shortest dma reset with EQEs waiting in the FIFO, at ten phases of
    // clk_core. The first EQE written afterwards must leave whole.
    for (int offset = 0; offset < 1000; offset += 100) begin
      errors_before = errors;
      lost = 0;
      credit_percent = 0;
      produce_percent = 100;
      core_cycles(80);
      produce_percent = 0;
      wait (!second_row);
      wait (credit_count == 0);
      dma_cycles(8);
      if (!rd_available)
        fail("FIFO empty before the short dma reset");
      @(posedge clk_core);
      #(offset);
      rst_dma_n = 1'b0;
      #5000;
      rst_dma_n = 1'b1;
      dma_cycles(8);
      expect_second = 1'b0;
      stale_limit = write_seq;
      wait (sweep_done);
      produce_percent = 100;
      core_cycles(8);
      drain();
      if (lost == 0)
        fail($sformatf("no EQE lost to the dma reset at offset %0d ps", offset));
      $display("short dma reset %0d ps after a clk_core edge: %0d EQEs lost, %0d errors", offset, lost, errors - errors_before);
    end

    $display("%0d EQEs, %0d beats", eqes, beats);
    if (errors == 0)
      $display("UNIT PASS eqe_path");
    else
      $display("UNIT FAIL eqe_path: %0d errors", errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("UNIT FAIL eqe_path: watchdog");
    $finish;
  end

endmodule
