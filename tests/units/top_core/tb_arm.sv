// Arm distribution: delivery per slice, and a full queue stalling every slice
`timescale 1ns/1ps
module tb_arm;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic swept = 1'b0;

  always #0.5 clk = ~clk;

  logic                                    arm_valid = 1'b0;
  logic [31:0]                             arm_data = '0;
  logic                                    arm_ready;
  logic [7:0]                              slice_arm_valid;
  logic [7:0][eqm_pkg::ARM_ENTRY_BITS-1:0] slice_arm_data;
  logic [7:0]                              slice_arm_ready = 8'hff;

  eqm_arm_dist u_arm_dist (
    .clk(clk),
    .port_rst(rst),
    .rst(rst),
    .tap_rst({4{rst}}),
    .scan_en(1'b0),
    .swept(swept),
    .arm_valid(arm_valid),
    .arm_data(arm_data),
    .arm_ready(arm_ready),
    .slice_arm_valid(slice_arm_valid),
    .slice_arm_data(slice_arm_data),
    .slice_arm_ready(slice_arm_ready)
  );

  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  `include "bench.svh"

  // Doorbells to send, and what each slice should see
  logic [31:0]                  doorbells [$];
  eqm_pkg::arm_entry_t          expected [8][$];
  int                           delivered = 0;
  int                           accepted = 0;

  function automatic void ring_doorbell(input int slice);
    logic [31:0] data;
    eqm_pkg::arm_entry_t entry;

    data = $urandom();
    data[11:9] = 3'(slice);
    doorbells.push_back(data);
    entry.consumer = data[31:16];
    entry.solicited = data[12];
    entry.cq = data[8:0];
    expected[slice].push_back(entry);
  endfunction

  // Doorbell sender, valid held until ready
  always @(posedge clk) begin
    if (arm_valid && arm_ready) begin
      accepted++;
      void'(doorbells.pop_front());
    end
    if (doorbells.size() != 0) begin
      arm_valid <= 1'b1;
      arm_data <= doorbells[0];
    end else begin
      arm_valid <= 1'b0;
    end
  end

  // Slices
  always @(posedge clk) begin
    for (int slice = 0; slice < 8; slice++) begin
      if (slice_arm_valid[slice] && slice_arm_ready[slice]) begin
        if (expected[slice].size() == 0) begin
          fail($sformatf("slice %0d got an arm it was not sent", slice));
        end else if (slice_arm_data[slice] !== expected[slice][0]) begin
          fail($sformatf("slice %0d got %h, expected %h", slice, slice_arm_data[slice], expected[slice][0]));
          void'(expected[slice].pop_front());
        end else begin
          void'(expected[slice].pop_front());
        end
        delivered++;
      end
    end
  end

  // No queue overflows, and ready is low whenever a queue has fewer than two free entries
  for (genvar slice = 0; slice < 8; slice++) begin : g_check
    always @(posedge clk) begin
      if (!rst) begin
        if (u_arm_dist.g_queue[slice].u_queue.push && u_arm_dist.g_queue[slice].u_queue.count == 3'd4
            && !u_arm_dist.g_queue[slice].u_queue.pop)
          fail($sformatf("arm queue of slice %0d overflows", slice));
        if (arm_ready && u_arm_dist.g_queue[slice].u_queue.count >= 3'd3)
          fail($sformatf("arm_ready high with slice %0d's queue at three entries", slice));
      end
    end
  end

  task automatic wait_delivered(input int limit);
    int waited;

    waited = 0;
    while (waited < limit) begin
      @(posedge clk);
      waited++;
      if (doorbells.size() == 0 && !arm_valid && all_delivered())
        break;
    end
    if (waited >= limit)
      fail("arms not delivered");
  endtask

  function automatic bit all_delivered();
    for (int slice = 0; slice < 8; slice++)
      if (expected[slice].size() != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  initial begin
    int stalled;

    repeat (3) @(posedge clk);
    rst <= 1'b0;
    repeat (3) @(posedge clk);
    if (arm_ready)
      fail("arm_ready high before the sweep is done");
    swept <= 1'b1;

    // Free flow to all slices
    $display("test: free flow");
    for (int count = 0; count < 200; count++)
      ring_doorbell(int'($urandom_range(7)));
    wait_delivered(2000);

    // Slices that take an arm every few cycles
    $display("test: slow slices");
    for (int count = 0; count < 200; count++)
      ring_doorbell(int'($urandom_range(7)));
    for (int step = 0; step < 4000 && !(doorbells.size() == 0 && all_delivered()); step++) begin
      @(posedge clk);
      slice_arm_ready <= 8'($urandom());
    end
    slice_arm_ready <= 8'hff;
    wait_delivered(2000);

    // Slice 3 stops taking arms: its queue fills and the port stalls for every slice
    $display("test: full queue of slice 3 stalls every slice");
    slice_arm_ready[3] <= 1'b0;
    for (int count = 0; count < 6; count++)
      ring_doorbell(3);
    for (int count = 0; count < 6; count++)
      ring_doorbell(0);
    repeat (40) @(posedge clk);
    if (arm_ready)
      fail("arm_ready high with slice 3's queue full");
    stalled = doorbells.size();
    if (stalled != 8)
      fail($sformatf("%0d doorbells waiting, expected 8 (four in slice 3's queue)", stalled));
    if (expected[0].size() != 6)
      fail("an arm for slice 0 passed the stalled port");
    slice_arm_ready[3] <= 1'b1;
    wait_delivered(400);

    $display("%0d arms accepted, %0d delivered in %0d cycles", accepted, delivered, cycle);
    finish_bench();
  end

  initial begin
    #50000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
