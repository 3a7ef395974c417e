// Event path from the slices' event ports to the FIFO rows
`timescale 1ns/1ps
module tb_events;

  typedef eqm_pkg::event_entry_t event_t;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic dma_rst = 1'b0;

  always #0.5 clk = ~clk;

  // Slice event ports
  logic [7:0]                                evq_valid;
  logic [7:0][eqm_pkg::EVENT_ENTRY_BITS-1:0] evq_data;
  logic [7:0]                                evq_ready;
  logic [7:0]                                arrived;
  logic [7:0]                                grant;
  logic                                      bus_valid;
  logic [eqm_pkg::EVENT_ENTRY_BITS+2:0]      bus_data;
  logic                                      event_taken;

  // FIFO side
  logic         fifo_space;
  logic         fifo_write;
  logic [255:0] fifo_row;
  logic         fifo_last;

  // Management bus
  logic        mgmt_valid = 1'b0;
  logic [3:0]  mgmt_target = '0;
  logic [1:0]  mgmt_table = '0;
  logic        mgmt_write = 1'b0;
  logic [15:0] mgmt_addr = '0;
  logic [63:0] mgmt_wdata = '0;
  logic        mgmt_done_eq;
  logic [63:0] mgmt_rdata_eq;
  logic        swept;

  eqm_collect u_collect (
    .clk(clk),
    .tap_rst({4{rst}}),
    .scan_en(1'b0),
    .evq_valid(evq_valid),
    .evq_data(evq_data),
    .evq_ready(evq_ready),
    .arrived(arrived),
    .grant(grant),
    .bus_valid(bus_valid),
    .bus_data(bus_data)
  );

  eqm_arb #(
    .CREDITS(4)
  ) u_arb (
    .clk(clk),
    .rst(rst),
    .arrived(arrived),
    .event_taken(event_taken),
    .grant(grant)
  );

  eqm_eq_producer #(
    .QUEUE_DEPTH(4)
  ) u_producer (
    .clk(clk),
    .rst(rst),
    .dma_rst(dma_rst),
    .scan_en(1'b0),
    .bus_valid(bus_valid),
    .bus_data(bus_data),
    .event_taken(event_taken),
    .fifo_space(fifo_space),
    .fifo_write(fifo_write),
    .fifo_row(fifo_row),
    .fifo_last(fifo_last),
    .mgmt_valid(mgmt_valid),
    .mgmt_target(mgmt_target),
    .mgmt_table(mgmt_table),
    .mgmt_write(mgmt_write),
    .mgmt_addr(mgmt_addr),
    .mgmt_wdata(mgmt_wdata),
    .mgmt_done_eq(mgmt_done_eq),
    .mgmt_rdata_eq(mgmt_rdata_eq),
    .swept(swept)
  );

  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  `include "bench.svh"

  // Events waiting in each slice, and every event sent by its number
  event_t  outbox [8][$];
  event_t  sent [int];
  int      sent_slice [int];
  bit      received [int];
  int      next_number = 0;
  logic [7:0] sending = 8'hff;

  function automatic void queue_event(input int slice, input int eq, input logic [2:0] kind);
    event_t item;
    item.cq = 9'($urandom());
    item.kind = kind;
    item.eq = 7'(eq);
    item.producer = 16'(next_number);
    sent[next_number] = item;
    sent_slice[next_number] = slice;
    next_number++;
    outbox[slice].push_back(item);
  endfunction

  // Slice senders, with the registered-ready rule
  for (genvar slice = 0; slice < 8; slice++) begin : g_sender
    always @(posedge clk) begin
      if (rst) begin
        evq_valid[slice] <= 1'b0;
      end else if (evq_ready[slice] && sending[slice] && outbox[slice].size() != 0) begin
        evq_valid[slice] <= 1'b1;
        evq_data[slice] <= outbox[slice].pop_front();
      end else begin
        evq_valid[slice] <= 1'b0;
      end
    end
  end

  // FIFO model with a drain rate and a registered space flag
  localparam int FIFO_EQES = 32;
  int fifo_count = 0;
  int drain_period = 1;
  int drain_timer = 0;
  int eqes = 0;
  logic row1_due = 1'b0;
  logic [255:0] row0_saved;

  always @(posedge clk) begin
    int count_next;
    bit drain;

    count_next = fifo_count;
    drain = drain_timer + 1 >= drain_period && fifo_count != 0;
    drain_timer <= drain ? 0 : drain_timer + 1;
    if (drain)
      count_next--;
    if (rst) begin
      row1_due <= 1'b0;
      count_next = 0;
    end else if (fifo_write && !fifo_last) begin
      if (!fifo_space)
        fail("row 0 written without space");
      if (row1_due)
        fail("row 0 while row 1 was due");
      row0_saved <= fifo_row;
      row1_due <= 1'b1;
      count_next++;
    end else if (fifo_write && fifo_last) begin
      if (!row1_due)
        fail("row 1 without row 0");
      check_eqe(row0_saved, fifo_row);
      row1_due <= 1'b0;
    end else if (row1_due) begin
      fail("row 1 not in the cycle after row 0");
      row1_due <= 1'b0;
    end
    fifo_count <= count_next;
    fifo_space <= count_next < FIFO_EQES;
  end

  // Reference EQ contexts
  logic [63:0] model_base [128];
  logic [15:0] model_producer [128];
  logic [3:0]  model_log_size [128];
  logic        model_phase [128];
  logic [7:0]  model_vector [128];
  logic        model_enable [128];
  int          last_number [8];
  int          dropped_expected = 0;

  task automatic check_eqe(input logic [255:0] row0, input logic [255:0] row1);
    int          number;
    event_t      item;
    int          eq;
    logic [15:0] mask;

    number = int'(row0[167:152]);
    eqes++;
    if (!sent.exists(number)) begin
      fail($sformatf("EQE for unknown event %0d", number));
      return;
    end
    if (received.exists(number))
      fail($sformatf("event %0d written twice", number));
    received[number] = 1'b1;
    item = sent[number];
    eq = int'(item.eq);
    if (number < last_number[sent_slice[number]])
      fail($sformatf("event %0d of slice %0d overtook a later one", number, sent_slice[number]));
    last_number[sent_slice[number]] = number;
    if (!model_enable[eq])
      fail($sformatf("EQE for disabled EQ %0d", eq));
    if (row0[127:0] !== '0 || row0[139:128] !== {3'(sent_slice[number]), item.cq}
        || row0[142:140] !== item.kind || row0[150:144] !== item.eq || row0[255:168] !== '0
        || row0[143] !== 1'b0 || row0[151] !== 1'b0)
      fail($sformatf("row 0 of event %0d wrong: %h", number, row0));
    if (row1[15:0] !== model_producer[eq] || row1[255] !== model_phase[eq]
        || row1[191:128] !== {model_base[eq][63:6] + {42'd0, model_producer[eq]}, 6'd0}
        || row1[199:192] !== model_vector[eq] || row1[127:16] !== '0 || row1[254:200] !== '0)
      fail($sformatf("row 1 of event %0d on EQ %0d wrong: index %0d owner %0d, expected %0d %0d",
                     number, eq, row1[15:0], row1[255], model_producer[eq], model_phase[eq]));
    mask = ~(16'hffff << model_log_size[eq]);
    if ((model_producer[eq] & mask) == mask) begin
      model_producer[eq] = 16'd0;
      model_phase[eq] = ~model_phase[eq];
    end else begin
      model_producer[eq] = model_producer[eq] + 16'd1;
    end
  endtask

  // Management accesses, held until done like the ring node
  task automatic access(input logic [3:0] target, input logic [1:0] table_select, input logic write,
                        input logic [15:0] addr, input logic [63:0] wdata, output logic [63:0] rdata);
    int waited;

    @(posedge clk);
    mgmt_valid <= 1'b1;
    mgmt_target <= target;
    mgmt_table <= table_select;
    mgmt_write <= write;
    mgmt_addr <= addr;
    mgmt_wdata <= wdata;
    waited = 0;
    forever begin
      @(posedge clk);
      if (mgmt_done_eq) begin
        rdata = mgmt_rdata_eq;
        break;
      end
      waited++;
      if (waited > 400) begin
        fail("management access not answered");
        break;
      end
    end
    mgmt_valid <= 1'b0;
    @(posedge clk);
    if (mgmt_done_eq)
      fail("management access answered twice");
  endtask

  task automatic set_eq(input int eq, input logic [3:0] log_size, input logic enable, input logic [63:0] base);
    logic [63:0] ignored;
    eqm_pkg::eq_control_t control;

    control = '0;
    control.reserved = 34'h2_a5a5_0001;
    control.log_size = log_size;
    control.phase = 1'b1;
    control.vector = 8'(eq * 3);
    control.enable = enable;
    access(eqm_pkg::TARGET_EQ_CONTEXT, 2'd0, 1'b1, 16'(eq), base, ignored);
    access(eqm_pkg::TARGET_EQ_CONTEXT, 2'd1, 1'b1, 16'(eq), control, ignored);
    model_base[eq] = base;
    model_producer[eq] = 16'd0;
    model_log_size[eq] = log_size;
    model_phase[eq] = 1'b1;
    model_vector[eq] = 8'(eq * 3);
    model_enable[eq] = enable;
  endtask

  task automatic drain(input int limit);
    int waited;

    waited = 0;
    while (waited < limit) begin
      @(posedge clk);
      waited++;
      if (outbox_empty() && u_collect.held == '0 && u_arb.waiting == '0 && !bus_valid
          && !u_producer.head_valid && !u_producer.reading && !u_producer.computing
          && !u_producer.row0_pending && !u_producer.row1_pending && u_collect.stage_valid == '0)
        break;
    end
    if (waited >= limit)
      fail("event path did not drain");
  endtask

  function automatic bit outbox_empty();
    for (int slice = 0; slice < 8; slice++)
      if (outbox[slice].size() != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // Structural checks
  always @(posedge clk) begin
    if (!rst) begin
      for (int slice = 0; slice < 8; slice++) begin
        if (evq_valid[slice] && u_collect.held[slice] == 2'd2 && !grant[slice])
          fail($sformatf("collect buffer of slice %0d overflows", slice));
        if (grant[slice] && u_collect.held[slice] == 2'd0)
          fail($sformatf("grant to empty buffer of slice %0d", slice));
      end
      for (int tap = 1; tap < 4; tap++)
        if (u_collect.stage_valid[tap-1] && (grant[tap] || grant[7-tap]))
          fail($sformatf("bus collision at tap %0d", tap));
      if (bus_valid && u_producer.u_queue.count == 3'd4 && !u_producer.pop)
        fail("producer queue overflows");
    end
  end

  // Counting
  int busy_cycles = 0;
  int busy_eqes = 0;
  bit measuring = 1'b0;

  always @(posedge clk) begin
    if (measuring) begin
      busy_cycles <= busy_cycles + 1;
      if (fifo_write && fifo_last)
        busy_eqes <= busy_eqes + 1;
    end
  end

  task automatic expect_word(input string what, input logic [63:0] seen, input logic [63:0] expected);
    if (seen !== expected)
      fail($sformatf("%s: read %h, expected %h", what, seen, expected));
  endtask

  initial begin
    logic [63:0] word;
    eqm_pkg::eq_control_t control;
    int disabled_events;

    for (int slice = 0; slice < 8; slice++)
      last_number[slice] = -1;
    for (int eq = 0; eq < 128; eq++) begin
      model_enable[eq] = 1'b0;
      model_base[eq] = '0;
      model_producer[eq] = '0;
      model_log_size[eq] = '0;
      model_phase[eq] = 1'b0;
      model_vector[eq] = '0;
    end

    // Reset and sweep
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    access(eqm_pkg::TARGET_EQ_CONTEXT, 2'd1, 1'b0, 16'd77, 64'd0, word);
    expect_word("EQ 77 control after sweep", word, 64'd0);
    if (!swept)
      fail("sweep not finished when the first access was answered");

    set_eq(5, 4'd2, 1'b1, 64'h0000_1234_5678_0040);
    set_eq(9, 4'd1, 1'b1, 64'h0000_0000_1fff_ffff);
    set_eq(20, 4'd3, 1'b0, 64'h0000_0000_0020_0000);
    set_eq(100, 4'd4, 1'b1, 64'hffff_ffff_ffff_ff80);
    access(eqm_pkg::TARGET_EQ_CONTEXT, 2'd0, 1'b0, 16'd5, 64'd0, word);
    expect_word("EQ 5 base", word, model_base[5]);

    // Back to back on one EQ from one slice, wrapping three times
    $display("test: back to back on EQ 5");
    for (int count = 0; count < 13; count++)
      queue_event(2, 5, 3'(count % 5));
    drain(400);
    access(eqm_pkg::TARGET_EQ_CONTEXT, 2'd1, 1'b0, 16'd5, 64'd0, word);
    control = eqm_pkg::eq_control_t'(word);
    if (control.producer != 16'd1 || control.phase != 1'b0 || control.reserved != 34'h2_a5a5_0001)
      fail($sformatf("EQ 5 control after 13 events: %h", word));

    // All slices at once on one EQ, output never full
    $display("test: eight slices on EQ 100, saturated");
    for (int count = 0; count < 40; count++)
      for (int slice = 0; slice < 8; slice++)
        queue_event(slice, 100, 3'(count % 3));
    measuring = 1'b1;
    drain(2000);
    measuring = 1'b0;
    $display("FIGURE events_per_cycle %0.3f (%0d EQEs in %0d cycles)",
             real'(busy_eqes) / real'(busy_cycles), busy_eqes, busy_cycles);
    if (real'(busy_eqes) / real'(busy_cycles) < 0.4)
      fail("producer below 0.4 events per cycle with eight busy slices");

    // Mixed EQs, a disabled one, and a slow output
    $display("test: mixed EQs with a slow output");
    drain_period = 5;
    disabled_events = 0;
    for (int count = 0; count < 300; count++) begin
      int slice;
      int choice;
      int eqs [4] = '{5, 9, 20, 100};

      slice = int'($urandom_range(7));
      choice = eqs[$urandom_range(3)];
      if (choice == 20)
        disabled_events++;
      queue_event(slice, choice, 3'($urandom_range(4)));
    end
    // A management access in the middle of the traffic
    repeat (50) @(posedge clk);
    access(eqm_pkg::TARGET_EQ_CONTEXT, 2'd0, 1'b0, 16'd9, 64'd0, word);
    expect_word("EQ 9 base under traffic", word, model_base[9]);
    drain(5000);
    drain_period = 1;
    access(eqm_pkg::TARGET_REGISTERS, 2'd0, 1'b0, 16'd1, 64'd0, word);
    expect_word("drop counter", word, 64'(disabled_events));
    access(eqm_pkg::TARGET_REGISTERS, 2'd0, 1'b1, 16'd1, 64'd0, word);
    access(eqm_pkg::TARGET_REGISTERS, 2'd0, 1'b0, 16'd1, 64'd0, word);
    expect_word("drop counter after clear", word, 64'd0);

    // clk_dma reset alone: every EQ disabled, later events dropped and counted
    $display("test: clk_dma reset sweeps the EQ context");
    @(posedge clk);
    dma_rst <= 1'b1;
    repeat (3) @(posedge clk);
    dma_rst <= 1'b0;
    for (int eq = 0; eq < 128; eq++)
      model_enable[eq] = 1'b0;
    access(eqm_pkg::TARGET_EQ_CONTEXT, 2'd1, 1'b0, 16'd5, 64'd0, word);
    expect_word("EQ 5 control after the clk_dma reset", word, 64'd0);
    for (int count = 0; count < 16; count++)
      queue_event(count % 8, 5, 3'd0);
    drain(400);
    access(eqm_pkg::TARGET_REGISTERS, 2'd0, 1'b0, 16'd1, 64'd0, word);
    expect_word("drops after the clk_dma reset", word, 64'd16);

    // Every event for an enabled EQ arrived
    foreach (sent[number]) begin
      if (!received.exists(number) && !(sent[number].eq == 7'd20) && number < next_number - 16)
        fail($sformatf("event %0d never written", number));
    end

    $display("%0d events sent, %0d EQEs written in %0d cycles", next_number, eqes, cycle);
    finish_bench();
  end

  initial begin
    #200000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
