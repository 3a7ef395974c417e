// MSI-X coalescing on clk_dma. Pending, running, mask and window-enable bits
// of all 256 vectors are flops, so an EQE marks its vector pending without
// waiting for the table. One vector at a time is picked round-robin among
// those ready, its window length is read from the table (only if it has one),
// and the interrupt is held until acknowledged. A registered copy of the ack
// then clears pending and starts the window in one of 16 deadline slots, and
// only after that is the next vector picked. Ring accesses reach the table
// from clk_core through a toggle handshake that either reset cuts.
module eqm_msix (
  // Core side
  input  logic        clk_core,
  input  logic        core_rst,
  input  logic        dma_rst_in_core,
  input  logic        mgmt_valid,
  input  logic [3:0]  mgmt_target,
  input  logic [1:0]  mgmt_table,
  input  logic        mgmt_write,
  input  logic [15:0] mgmt_addr,
  input  logic [63:0] mgmt_wdata,
  output logic        mgmt_done_msix,
  output logic        mgmt_fail_msix,
  output logic [63:0] mgmt_rdata_msix,

  // DMA side
  input  logic        clk_dma,
  input  logic        dma_rst,
  input  logic        dma_port_rst = 1'b0,
  input  logic        scan_en,
  input  logic        core_rst_in_dma,
  input  logic        eqe_sent,
  input  logic [7:0]  eqe_vector,
  output logic        msix_valid,
  output logic [7:0]  msix_vector,
  input  logic        msix_ack,

  // Observation
  output logic        sweep_done
);

  import eqm_pkg::*;

  // Clear flags and their crossings
  logic core_clear;
  logic dma_clear;
  logic dma_clear_in_core;
  logic core_clear_in_dma;
  logic core_idle;
  logic dma_idle;

  always_ff @(posedge clk_core) begin
    core_clear <= core_rst | dma_rst_in_core;
  end

  always_ff @(posedge clk_dma) begin
    dma_clear <= dma_rst | core_rst_in_dma;
  end

  eqm_sync #(.WIDTH(1)) u_dma_clear_sync (
    .clk(clk_core),
    .clear(1'b0),
    .d(dma_clear),
    .q(dma_clear_in_core)
  );

  eqm_sync #(.WIDTH(1)) u_core_clear_sync (
    .clk(clk_dma),
    .clear(1'b0),
    .d(core_clear),
    .q(core_clear_in_dma)
  );

  assign core_idle = core_clear | dma_clear_in_core;
  assign dma_idle = dma_clear | core_clear_in_dma;

  // Ring request, core side
  logic        request_toggle;
  logic        acknowledge_toggle;
  logic        acknowledge_in_core;
  logic        request_in_dma;
  logic        outstanding;
  logic        request_write;
  logic [7:0]  request_addr;
  logic [63:0] request_wdata;
  logic [63:0] ring_rdata;
  logic        addressed;
  logic        answered;
  logic        launch;

  eqm_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk(clk_core),
    .clear(1'b0),
    .d(acknowledge_toggle),
    .q(acknowledge_in_core)
  );

  assign addressed = mgmt_valid & (mgmt_target == TARGET_MSIX) & (mgmt_table == 2'd0) & (mgmt_addr[15:8] == 8'd0);
  assign launch = addressed & ~outstanding & ~mgmt_done_msix & ~answered & ~core_idle;

  // The toggle returns to zero only while the clk_dma side is known to be
  // clearing, so that side never sees a stale request.
  always_ff @(posedge clk_core) begin
    if (dma_clear_in_core)
      request_toggle <= 1'b0;
    else if (launch)
      request_toggle <= ~request_toggle;
  end

  always_ff @(posedge clk_core) begin
    if (launch) begin
      request_write <= mgmt_write;
      request_addr <= mgmt_addr[7:0];
      request_wdata <= mgmt_wdata;
    end
  end

  // A request fails at once while clk_dma is in reset, and when a clear cuts
  // it. In the few cycles after a clear it waits instead.
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      outstanding <= 1'b0;
      mgmt_done_msix <= 1'b0;
      mgmt_fail_msix <= 1'b0;
    end else begin
      mgmt_done_msix <= 1'b0;
      mgmt_fail_msix <= 1'b0;
      if (outstanding && core_idle) begin
        outstanding <= 1'b0;
        mgmt_done_msix <= 1'b1;
        mgmt_fail_msix <= 1'b1;
      end else if (outstanding && acknowledge_in_core == request_toggle) begin
        outstanding <= 1'b0;
        mgmt_done_msix <= 1'b1;
      end else if (addressed && !outstanding && !mgmt_done_msix && !answered && dma_rst_in_core) begin
        mgmt_done_msix <= 1'b1;
        mgmt_fail_msix <= 1'b1;
      end else if (launch) begin
        outstanding <= 1'b1;
      end
    end
  end

  // The bus passes a register stage each way, so the request stays up for a
  // few cycles after done. It is answered once and then ignored until it falls.
  always_ff @(posedge clk_core) begin
    if (core_rst)
      answered <= 1'b0;
    else
      answered <= mgmt_valid && (answered || mgmt_done_msix);
  end

  always_ff @(posedge clk_core) begin
    if (outstanding && !core_idle && acknowledge_in_core == request_toggle)
      mgmt_rdata_msix <= ring_rdata;
  end

  // Ring request, DMA side
  logic        ring_busy;
  logic        ring_reading;
  logic        ring_write;
  logic [7:0]  ring_addr;
  logic [63:0] ring_wdata;
  logic        ring_take;
  logic        ring_grant;

  eqm_sync #(.WIDTH(1)) u_request_sync (
    .clk(clk_dma),
    .clear(1'b0),
    .d(request_toggle),
    .q(request_in_dma)
  );

  assign ring_take = (request_in_dma != acknowledge_toggle) & ~ring_busy & ~dma_idle & sweep_done;

  always_ff @(posedge clk_dma) begin
    if (ring_take) begin
      ring_write <= request_write;
      ring_addr <= request_addr;
      ring_wdata <= request_wdata;
    end
  end

  always_ff @(posedge clk_dma) begin
    if (core_clear_in_dma)
      acknowledge_toggle <= 1'b0;
    else if (!dma_idle && ring_grant && ring_write)
      acknowledge_toggle <= ~acknowledge_toggle;
    else if (!dma_idle && ring_reading)
      acknowledge_toggle <= ~acknowledge_toggle;
  end

  always_ff @(posedge clk_dma) begin
    if (dma_idle) begin
      ring_busy <= 1'b0;
      ring_reading <= 1'b0;
    end else begin
      ring_reading <= ring_grant & ~ring_write;
      if (ring_take)
        ring_busy <= 1'b1;
      else if ((ring_grant && ring_write) || ring_reading)
        ring_busy <= 1'b0;
    end
  end

  // Table sweep after reset
  logic [7:0] sweep_addr;

  always_ff @(posedge clk_dma) begin
    if (dma_rst) begin
      sweep_addr <= '0;
      sweep_done <= 1'b0;
    end else if (!sweep_done) begin
      sweep_addr <= sweep_addr + 8'd1;
      sweep_done <= sweep_addr == 8'd255;
    end
  end

  // Service of one vector
  typedef enum logic [1:0] {
    SERVICE_IDLE,
    SERVICE_READ,
    SERVICE_CAPTURE,
    SERVICE_RAISED
  } service_state_t;

  service_state_t service_state;
  logic [15:0]    service_window;
  logic           acknowledged;
  logic           resent;

  // msix_ack arrives late in the cycle, so it reaches only msix_valid and
  // this register. Pending, running and slot state change one edge later,
  // and the service stays raised until then, so the next pick already sees
  // them. resent remembers an EQE of the same vector at the ack's edge.
  always_ff @(posedge clk_dma) begin
    if (dma_rst)
      acknowledged <= 1'b0;
    else
      acknowledged <= msix_valid & msix_ack;
    resent <= eqe_sent & (eqe_vector == msix_vector);
  end

  // Table port: the sweep, then the window read, then the ring
  logic        ram_en;
  logic        ram_wr;
  logic [7:0]  ram_addr;
  logic [63:0] ram_wdata;
  logic [63:0] ram_rdata;

  assign ring_grant = ring_busy & ~ring_reading & sweep_done & (service_state != SERVICE_READ);

  always_comb begin
    ram_en = 1'b1;
    ram_wr = 1'b1;
    ram_addr = sweep_addr;
    ram_wdata = '0;
    if (sweep_done) begin
      ram_en = (service_state == SERVICE_READ) | ring_grant;
      ram_wr = (service_state != SERVICE_READ) & ring_write;
      ram_addr = (service_state == SERVICE_READ) ? msix_vector : ring_addr;
      ram_wdata = ring_wdata;
    end
  end

  eqm_sp256x64_ram u_msix_ram (
    .clk(clk_dma),
    .en(ram_en),
    .wr(ram_wr),
    .addr(ram_addr),
    .wr_data(ram_wdata),
    .rd_data(ram_rdata)
  );

  always_ff @(posedge clk_dma) begin
    if (ring_reading)
      ring_rdata <= ram_rdata;
  end

  // Vector state
  logic [255:0] pending;
  logic [255:0] running;
  logic [255:0] mask;
  logic [255:0] window_on;
  logic [255:0] ready_window;
  logic [255:0] ready_plain;
  logic [255:0] sent_select;
  logic [255:0] service_select;
  logic [255:0] table_select;
  logic [255:0] end_select;
  logic         slot_free;
  logic         table_write;

  // Two-level decode, so that each vector costs one gate per use
  function automatic logic [255:0] one_hot(input logic [7:0] vector, input logic enable);
    logic [15:0] high;
    logic [15:0] low;
    for (int i = 0; i < 16; i++) begin
      high[i] = enable & (vector[7:4] == i[3:0]);
      low[i] = vector[3:0] == i[3:0];
    end
    for (int i = 0; i < 256; i++) begin
      one_hot[i] = high[i / 16] & low[i % 16];
    end
  endfunction

  assign table_write = ram_en & ram_wr;
  assign sent_select = one_hot(eqe_vector, eqe_sent);
  assign table_select = one_hot(ram_addr, table_write);

  // The 256-bit flag banks and the slots sit behind clock gates that open only
  // for a change, because clocked every cycle they took most of the top's
  // power in idle (record 018).
  logic table_clk;
  logic pending_clk;
  logic running_clk;
  logic slot_clk;

  eqm_clock_gate u_table_gate (
    .clk(clk_dma),
    .enable(table_write),
    .test_enable(scan_en),
    .gated_clk(table_clk)
  );

  eqm_clock_gate u_pending_gate (
    .clk(clk_dma),
    .enable(dma_rst | eqe_sent | acknowledged),
    .test_enable(scan_en),
    .gated_clk(pending_clk)
  );

  // Mask and window flags follow every table write, the sweep included.
  always_ff @(posedge table_clk) begin
    mask <= (mask & ~table_select) | (table_select & {256{ram_wdata[16]}});
    window_on <= (window_on & ~table_select) | (table_select & {256{ram_wdata[15:0] != 16'd0}});
  end

  // An EQE whose last beat leaves at the edge of the ack keeps the vector pending.
  always_ff @(posedge pending_clk) begin
    if (dma_rst)
      pending <= '0;
    else
      pending <= (pending & ~(service_select & {256{acknowledged & ~resent}})) | sent_select;
  end

  // Vectors with a window compete only while a slot is free.
  assign ready_window = pending & ~mask & ~running & window_on & {256{slot_free}};
  assign ready_plain = pending & ~mask & ~running & ~window_on;

  // Round-robin pick in two steps. A group of sixteen vectors is chosen and
  // registered, and in the next cycle a member of that group is chosen from
  // the live flags, so a group that has emptied meanwhile picks nothing.
  // Vectors with and without a window take turns and keep their own
  // pointers. With one set of pointers, picks of vectors without a window
  // kept moving the pointer, and a slot that came free always went to the
  // same few low vectors.
  logic [15:0] groups_window;
  logic [15:0] groups_plain;
  logic        choose_window;
  logic        last_window;
  logic [3:0]  group_pointer [2];
  logic [3:0]  member_pointer [2][16];
  logic [3:0]  pick_group;
  logic        pick_window;
  logic        pick_group_valid;
  logic [15:0] members;
  logic [3:0]  pick_member;
  logic [7:0]  pick;
  logic        pick_valid;

  function automatic logic [3:0] first_set(input logic [15:0] bits);
    first_set = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (bits[i])
        first_set = i[3:0];
    end
  endfunction

  // Lowest set bit at or above the pointer, else the lowest
  function automatic logic [3:0] next_from(input logic [15:0] bits, input logic [3:0] pointer);
    logic [15:0] upper;
    for (int i = 0; i < 16; i++) begin
      upper[i] = bits[i] & (i[3:0] >= pointer);
    end
    next_from = (upper != 16'd0) ? first_set(upper) : first_set(bits);
  endfunction

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      groups_window[g] = ready_window[16*g +: 16] != 16'd0;
      groups_plain[g] = ready_plain[16*g +: 16] != 16'd0;
    end
  end

  assign choose_window = (groups_window != 16'd0) & ((groups_plain == 16'd0) | ~last_window);

  always_ff @(posedge clk_dma) begin
    if (dma_rst) begin
      pick_group <= '0;
      pick_window <= 1'b0;
      pick_group_valid <= 1'b0;
    end else begin
      pick_window <= choose_window;
      if (choose_window)
        pick_group <= next_from(groups_window, group_pointer[1]);
      else
        pick_group <= next_from(groups_plain, group_pointer[0]);
      pick_group_valid <= (groups_window | groups_plain) != 16'd0;
    end
  end

  assign members = pick_window ? ready_window[16*pick_group +: 16] : ready_plain[16*pick_group +: 16];
  assign pick_member = next_from(members, member_pointer[pick_window][pick_group]);
  assign pick = {pick_group, pick_member};
  assign pick_valid = pick_group_valid & (members != 16'd0) & (service_state == SERVICE_IDLE) & sweep_done;

  always_ff @(posedge clk_dma) begin
    if (dma_rst) begin
      last_window <= 1'b0;
      for (int c = 0; c < 2; c++) begin
        group_pointer[c] <= '0;
        for (int g = 0; g < 16; g++) begin
          member_pointer[c][g] <= '0;
        end
      end
    end else if (pick_valid) begin
      last_window <= pick_window;
      group_pointer[pick_window] <= pick_group + 4'd1;
      member_pointer[pick_window][pick_group] <= pick_member + 4'd1;
    end
  end

  always_ff @(posedge clk_dma) begin
    if (dma_rst) begin
      service_state <= SERVICE_IDLE;
    end else begin
      case (service_state)
        SERVICE_IDLE: begin
          if (pick_valid && pick_window)
            service_state <= SERVICE_READ;
          else if (pick_valid)
            service_state <= SERVICE_RAISED;
        end
        SERVICE_READ: begin
          service_state <= SERVICE_CAPTURE;
        end
        SERVICE_CAPTURE: begin
          service_state <= SERVICE_RAISED;
        end
        default: begin
          if (acknowledged)
            service_state <= SERVICE_IDLE;
        end
      endcase
    end
  end

  // The port reset clears the request one edge before the logic reset.
  always_ff @(posedge clk_dma) begin
    if (dma_rst || dma_port_rst)
      msix_valid <= 1'b0;
    else if (service_state == SERVICE_IDLE && pick_valid && !pick_window)
      msix_valid <= 1'b1;
    else if (service_state == SERVICE_CAPTURE)
      msix_valid <= 1'b1;
    else if (msix_ack)
      msix_valid <= 1'b0;
  end

  assign service_select = one_hot(msix_vector, 1'b1);

  always_ff @(posedge clk_dma) begin
    if (service_state == SERVICE_IDLE && pick_valid) begin
      msix_vector <= pick;
      service_window <= '0;
    end else if (service_state == SERVICE_CAPTURE) begin
      service_window <= ram_rdata[15:0];
    end
  end

  // Window slots
  logic [15:0] now;
  logic [15:0] slot_busy;
  logic [15:0] slot_expired;
  logic [7:0]  slot_vector [16];
  logic [15:0] slot_deadline [16];
  logic [3:0]  open_slot;
  logic [3:0]  end_slot;
  logic        window_start;
  logic        window_stop;

  assign open_slot = first_set(~slot_busy);
  assign end_slot = first_set(slot_expired);
  assign window_start = acknowledged & (service_window != 16'd0);
  assign window_stop = slot_expired != 16'd0;

  always_ff @(posedge clk_dma) begin
    if (dma_rst)
      now <= '0;
    else
      now <= now + 16'd1;
  end

  // Slots that reach their deadline together end one per cycle. The free
  // flag is kept as a register because it reaches all 256 ready terms.
  logic [15:0] slot_busy_next;

  always_comb begin
    slot_busy_next = slot_busy;
    if (window_stop)
      slot_busy_next[end_slot] = 1'b0;
    if (window_start)
      slot_busy_next[open_slot] = 1'b1;
  end

  always_ff @(posedge clk_dma) begin
    if (dma_rst) begin
      slot_busy <= '0;
      slot_free <= 1'b1;
      slot_expired <= '0;
    end else begin
      slot_busy <= slot_busy_next;
      slot_free <= slot_busy_next != 16'hffff;
      for (int s = 0; s < 16; s++) begin
        if (slot_busy[s] && slot_deadline[s] == now)
          slot_expired[s] <= 1'b1;
      end
      if (window_stop)
        slot_expired[end_slot] <= 1'b0;
    end
  end

  eqm_clock_gate u_slot_gate (
    .clk(clk_dma),
    .enable(window_start),
    .test_enable(scan_en),
    .gated_clk(slot_clk)
  );

  eqm_clock_gate u_running_gate (
    .clk(clk_dma),
    .enable(dma_rst | window_start | window_stop),
    .test_enable(scan_en),
    .gated_clk(running_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_vector[open_slot] <= msix_vector;
    slot_deadline[open_slot] <= now + service_window;
  end

  assign end_select = one_hot(slot_vector[end_slot], window_stop);

  always_ff @(posedge running_clk) begin
    if (dma_rst)
      running <= '0;
    else
      running <= (running & ~end_select) | (service_select & {256{window_start}});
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
      assert (!msix_valid || pending[msix_vector]);
      assert (!window_start || slot_free);
    end
  end
`endif

endmodule
