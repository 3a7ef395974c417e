// Unit bench of eqm_timer_wheel, acting as the pipe
module timer_wheel_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int TICK_CYCLES = 40;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        tick = 1'b0;
  logic        tset_valid = 1'b0;
  logic [8:0]  tset_cq = '0;
  logic [5:0]  tset_slot = '0;
  logic        tset_room;
  logic [5:0]  slot_now;
  logic [5:0]  slot_scan;
  logic        fire_valid;
  logic [8:0]  fire_cq;
  logic [5:0]  fire_slot;
  logic        fire_ready = 1'b1;
  logic        ring_valid = 1'b0;
  logic        ring_write = 1'b0;
  logic [8:0]  ring_address = '0;
  logic [63:0] ring_wdata = '0;
  logic        ring_ready;
  logic        ring_done;
  logic [63:0] ring_rdata;
  logic        swept;
  logic        busy;

  always #0.5 clk = !clk;

  eqm_timer_wheel dut (.*);

  // Scoreboard: one deadline per CQ at a time, as the pipe keeps it
  bit          pending [512];
  logic [5:0]  pending_slot [512];
  int          first_scan [512];
  int          last_scan [512];
  int          scans = 0;
  int          ticks = 0;
  int          fires = 0;
  int          errors = 0;
  int          set_writes = 0;
  logic [5:0]  last_scan_slot = '0;

  task automatic fail(input string message);
    errors++;
    $display("FAIL %0t %s", $time, message);
  endtask

  // Handshakes are sampled at the edge, pointers between edges
  always @(posedge clk) begin
    if (!rst) begin
      if (tick)
        ticks++;
      if (fire_valid && fire_ready) begin
        fires++;
        if (!pending[fire_cq])
          fail($sformatf("fire of CQ %0d with no deadline", fire_cq));
        else if (fire_slot != pending_slot[fire_cq])
          fail($sformatf("CQ %0d fired for slot %0d, deadline %0d", fire_cq, fire_slot, pending_slot[fire_cq]));
        else if (scans < first_scan[fire_cq])
          fail($sformatf("CQ %0d fired before its slot was scanned", fire_cq));
        pending[fire_cq] = 1'b0;
      end
      if (dut.memory_enable[0] && dut.memory_write[0] && dut.bank_state[0] == 2'd3)
        set_writes++;
      if (dut.memory_enable[1] && dut.memory_write[1] && dut.bank_state[1] == 2'd3)
        set_writes++;
    end
  end

  always @(negedge clk) begin
    if (!rst) begin
      if (slot_scan != last_scan_slot) begin
        if (slot_scan != last_scan_slot + 6'd1)
          fail($sformatf("scan pointer jumped from %0d to %0d", last_scan_slot, slot_scan));
        scans++;
      end
      last_scan_slot = slot_scan;
      check_lag(ticks - scans);
      for (int cq = 0; cq < 512; cq++) begin
        if (pending[cq] && scans > last_scan[cq])
          fail($sformatf("CQ %0d missed its scan of slot %0d", cq, pending_slot[cq]));
      end
    end
  end

  // Deadline rule of the pipe
  function automatic logic [5:0] deadline(input int period);
    int lag;
    lag = int'(6'(slot_now - slot_scan));
    if (lag + period <= 63)
      return slot_now + 6'(period);
    return slot_scan + 6'd63;
  endfunction

  // Issue one set in this cycle; the scan that reaches the slot may be the
  // current one when the slot is already under the pointer.
  task automatic set_deadline(input int cq, input logic [5:0] slot);
    int distance;
    distance = int'(6'(slot - slot_scan));
    tset_valid = 1'b1;
    tset_cq = 9'(cq);
    tset_slot = slot;
    pending[cq] = 1'b1;
    pending_slot[cq] = slot;
    first_scan[cq] = scans + distance;
    last_scan[cq] = scans + distance + 1;
    @(negedge clk);
    tset_valid = 1'b0;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic pulse_tick();
    tick = 1'b1;
    @(negedge clk);
    tick = 1'b0;
  endtask

  task automatic wait_idle();
    int guard;
    guard = 0;
    while (busy && guard < 20000) begin
      @(negedge clk);
      guard++;
    end
    if (busy)
      fail("wheel never went idle");
  endtask

  function automatic int free_cq(input int start);
    for (int step = 0; step < 512; step++) begin
      if (!pending[(start + step) % 512])
        return (start + step) % 512;
    end
    return -1;
  endfunction

  task automatic check_lag(input int expected);
    int lag;
    lag = int'(6'(slot_now - slot_scan));
    if (lag != ((expected > 63) ? 63 : expected))
      fail($sformatf("slot_now - slot_scan is %0d, owed %0d", lag, expected));
  endtask

  // Watchdog
  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    int cq;
    int writes_before;
    logic [5:0] slot;

    for (int index = 0; index < 512; index++)
      pending[index] = 1'b0;
    wait_cycles(5);
    rst = 1'b0;
    wait (swept);
    @(negedge clk);

    // Merge: eight CQs of one word in eight cycles
    writes_before = set_writes;
    for (int index = 0; index < 8; index++)
      set_deadline(64 + index, deadline(3));
    wait_cycles(20);
    if (set_writes - writes_before > 4)
      fail($sformatf("eight sets to one word took %0d writes", set_writes - writes_before));
    $display("merge: 8 sets, %0d writes", set_writes - writes_before);
    repeat (4) begin
      pulse_tick();
      wait_cycles(TICK_CYCLES);
    end
    wait_idle();

    // A one-tick deadline set in the cycle before the tick
    tset_valid = 1'b1;
    tset_cq = 9'd300;
    tset_slot = deadline(1);
    pending[300] = 1'b1;
    pending_slot[300] = deadline(1);
    first_scan[300] = scans + 1;
    last_scan[300] = scans + 2;
    tick = 1'b1;
    @(negedge clk);
    tset_valid = 1'b0;
    tick = 1'b0;
    wait_cycles(60);
    if (pending[300])
      fail("one-tick deadline set before the tick did not fire at the next scan");
    wait_idle();

    // Late set for the slot just scanned
    slot = slot_scan;
    set_deadline(301, slot);
    wait_cycles(10);
    if (pending[301])
      fail("set for the scanned slot did not fire at once");
    wait_idle();

    // Lagging scan: fires held back while ticks go on, sets take the clamp
    fire_ready = 1'b0;
    set_deadline(302, deadline(1));
    for (int index = 0; index < 40; index++) begin
      pulse_tick();
      cq = free_cq(400 + index);
      set_deadline(cq, deadline(1 + (index * 7) % 63));
      wait_cycles(TICK_CYCLES);
    end
    $display("lag: %0d slots owed, slot_now %0d, slot_scan %0d", ticks - scans, slot_now, slot_scan);
    fire_ready = 1'b1;
    wait_idle();
    if (scans != ticks)
      fail($sformatf("%0d ticks but %0d scans", ticks, scans));

    // Random traffic across several turns of the wheel
    for (int index = 0; index < 200; index++) begin
      pulse_tick();
      for (int cycle = 0; cycle < TICK_CYCLES; cycle++) begin
        fire_ready = ($urandom % 4) != 0;
        if (tset_room && ($urandom % 3) == 0) begin
          cq = free_cq($urandom % 512);
          if (cq >= 0)
            set_deadline(cq, deadline(1 + $urandom % 63));
          else
            @(negedge clk);
        end else begin
          @(negedge clk);
        end
      end
    end
    fire_ready = 1'b1;
    repeat (64) begin
      pulse_tick();
      wait_cycles(TICK_CYCLES);
    end
    wait_idle();
    if (scans != ticks)
      fail($sformatf("%0d ticks but %0d scans", ticks, scans));
    for (int index = 0; index < 512; index++) begin
      if (pending[index])
        fail($sformatf("CQ %0d never fired", index));
    end

    $display("FIGURE wheel_fires %0d", fires);
    $display("FIGURE wheel_scans %0d", scans);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
