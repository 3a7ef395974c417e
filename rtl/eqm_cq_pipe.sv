// Context read-modify-write pipeline of one slice. Completions go through
// address, bank data, execute and write-back stages at one per cycle, and
// arms, fires and ring accesses share a control lane that either rides on a
// completion of the same CQ or takes a free bank slot of its own. We never read
// a CQ that is still in flight, because its context comes from the execute
// loop or a result register, and only the last operation of a run writes back.
module eqm_cq_pipe
  import eqm_pkg::*;
#(
  parameter int EVQ_DEPTH = 16
) (
  input  logic                        clk,
  input  logic                        rst,

  input  logic                        cpl_valid,
  input  logic [8:0]                  cpl_cq,
  input  logic                        cpl_solicited,
  input  logic                        cpl_error,
  output logic                        cpl_take,
  output logic                        cpl_hold,

  input  logic                        arm_valid,
  input  logic [8:0]                  arm_cq,
  input  logic                        arm_solicited,
  input  logic [15:0]                 arm_consumer,
  output logic                        arm_ready,

  input  logic                        fire_valid,
  input  logic [8:0]                  fire_cq,
  input  logic [5:0]                  fire_slot,
  output logic                        fire_ready,

  input  logic                        ring_valid,
  input  logic                        ring_write,
  input  logic [8:0]                  ring_cq,
  input  logic [63:0]                 ring_wdata,
  output logic                        ring_ready,
  output logic                        ring_done,
  output logic [63:0]                 ring_rdata,

  output logic                        tset_valid,
  output logic [8:0]                  tset_cq,
  output logic [5:0]                  tset_slot,
  input  logic                        tset_room,
  input  logic [5:0]                  slot_now,
  input  logic [5:0]                  slot_scan,

  output logic                        event0_valid,
  output logic [EVENT_ENTRY_BITS-1:0] event0_data,
  output logic                        event1_valid,
  output logic [EVENT_ENTRY_BITS-1:0] event1_data,
  input  logic [5:0]                  evq_free,

  output logic                        swept,
  output logic                        busy
);

  localparam int BANKS = 4;

  // A control operation. The payload holds the consumer index (arm), the slot
  // (fire) or the write data (ring).
  typedef struct packed {
    logic        arm;
    logic        fire;
    logic        ring;
    logic        solicited;
    logic        write;
    logic [8:0]  cq;
    logic [63:0] payload;
  } control_t;

  typedef struct packed {
    logic       valid;
    logic [8:0] cq;
    logic       solicited;
    logic       error;
  } completion_t;

  typedef struct packed {
    logic        valid;
    logic [8:0]  cq;
    cq_context_t word;
  } result_t;

  // One more completion reaches the threshold (0 behaves as 1)
  function automatic logic reaches(input logic [7:0] pending, input logic [7:0] threshold);
    return ({1'b0, pending} + 9'd1) >= {1'b0, threshold};
  endfunction

  function automatic logic same(input logic valid, input logic [8:0] left, input logic [8:0] right);
    return valid && (left == right);
  endfunction

  // Completion lane
  completion_t s1;
  completion_t s2;
  completion_t s3;
  logic        s2_rider_valid;
  control_t    s2_rider;
  logic        s3_rider_valid;
  control_t    s3_rider;
  cq_context_t s3_context;
  logic        s3_reach;
  logic        s3_loop_s4;
  logic        s3_loop_kr;
  result_t     s4;
  logic        s4_reach;
  logic        s4_write;
  result_t     s5;
  cq_context_t s6_word;

  // Control lane
  logic        c1_valid;
  control_t    c1;
  logic [3:0]  c1_wait;
  logic        k2_valid;
  control_t    k2;
  logic        k3_valid;
  control_t    k3;
  cq_context_t k3_context;
  logic        k3_reach;
  logic        k3_loop_s4;
  logic        kr_valid;
  logic        kr_pending;
  logic [8:0]  kr_cq;
  cq_context_t kr_word;
  logic        kr_reach;
  logic [3:0]  kr_wait;

  // Arbitration, sweep and flow control
  logic [2:0]  grant;
  logic        hold;
  logic [6:0]  sweep_row;

  // Outputs held in registers
  logic                        e0_valid;
  logic [EVENT_ENTRY_BITS-1:0] e0_data;
  logic                        e1_valid;
  logic [EVENT_ENTRY_BITS-1:0] e1_data;

  // Banks
  logic [BANKS-1:0] bank_rd_en;
  logic [6:0]       bank_rd_addr [BANKS];
  logic [63:0]      bank_rd_data [BANKS];
  logic [BANKS-1:0] bank_wr_en;
  logic [6:0]       bank_wr_addr [BANKS];
  logic [63:0]      bank_wr_data [BANKS];

  eqm_rf128x64_ram u_bank0 (
    .clk(clk),
    .rd_en(bank_rd_en[0]),
    .rd_addr(bank_rd_addr[0]),
    .rd_data(bank_rd_data[0]),
    .wr_en(bank_wr_en[0]),
    .wr_addr(bank_wr_addr[0]),
    .wr_data(bank_wr_data[0])
  );

  eqm_rf128x64_ram u_bank1 (
    .clk(clk),
    .rd_en(bank_rd_en[1]),
    .rd_addr(bank_rd_addr[1]),
    .rd_data(bank_rd_data[1]),
    .wr_en(bank_wr_en[1]),
    .wr_addr(bank_wr_addr[1]),
    .wr_data(bank_wr_data[1])
  );

  eqm_rf128x64_ram u_bank2 (
    .clk(clk),
    .rd_en(bank_rd_en[2]),
    .rd_addr(bank_rd_addr[2]),
    .rd_data(bank_rd_data[2]),
    .wr_en(bank_wr_en[2]),
    .wr_addr(bank_wr_addr[2]),
    .wr_data(bank_wr_data[2])
  );

  eqm_rf128x64_ram u_bank3 (
    .clk(clk),
    .rd_en(bank_rd_en[3]),
    .rd_addr(bank_rd_addr[3]),
    .rd_data(bank_rd_data[3]),
    .wr_en(bank_wr_en[3]),
    .wr_addr(bank_wr_addr[3]),
    .wr_data(bank_wr_data[3])
  );

  // Hazard window
  // An operation on a CQ that is still in S2 to S5, in the control lane, or
  // waiting to write makes a new one skip the bank read. S5 is inside the
  // window because an S4 result is not written when a completion on its CQ is
  // taken in the same cycle.
  logic s1_window;
  logic s1_reads;
  logic c1_window;
  logic c1_ride_hit;

  assign s1_window = same(s2.valid, s2.cq, s1.cq)
                  || same(s3.valid, s3.cq, s1.cq)
                  || same(s4.valid, s4.cq, s1.cq)
                  || same(s5.valid, s5.cq, s1.cq)
                  || same(k2_valid, k2.cq, s1.cq)
                  || same(k3_valid, k3.cq, s1.cq)
                  || same(kr_pending, kr_cq, s1.cq);
  assign s1_reads = s1.valid && !s1_window;

  assign c1_window = same(s2.valid, s2.cq, c1.cq)
                  || same(s3.valid, s3.cq, c1.cq)
                  || same(s4.valid, s4.cq, c1.cq)
                  || same(s5.valid, s5.cq, c1.cq)
                  || same(kr_pending, kr_cq, c1.cq);
  assign c1_ride_hit = same(s1.valid, s1.cq, c1.cq);

  // Write-back
  // The S4 write intent is registered. A completion on the same CQ taken in
  // this cycle cancels it, because that completion forwards the result and
  // will write later. The write buffer yields to the intent, not to the
  // actual write, so that the issue decision below never sees input valids.
  logic s4_cancel;
  logic s4_writes;
  logic kr_drop;
  logic kr_writes;
  logic kr_leaving;
  logic take;

  assign take = cpl_valid && cpl_take;
  assign s4_cancel = take && (cpl_cq == s4.cq);
  assign s4_writes = s4_write && !s4_cancel;
  assign kr_drop = kr_pending && same(s3.valid, s3.cq, kr_cq);
  assign kr_writes = kr_pending && !kr_drop && !(s4_write && (s4.cq[1:0] == kr_cq[1:0]));
  assign kr_leaving = kr_drop || kr_writes;

  // Event queue margin
  // Every admitted completion, arm and fire may still add one event. At most
  // two are admitted per cycle, and the completion of the next cycle was
  // promised a cycle earlier. So completions are held below a margin of three,
  // and control operations go on a registered margin of four, which leaves
  // two after the worst cycle and keeps the adder off the issue path.
  logic [3:0] outstanding;
  logic [6:0] slack;
  logic       room;
  logic       control_room;

  assign outstanding = 4'(s1.valid) + 4'(s2.valid) + 4'(s3.valid) + 4'(e0_valid)
                     + 4'(s2_rider_valid && !s2_rider.ring) + 4'(s3_rider_valid && !s3_rider.ring)
                     + 4'(k2_valid && !k2.ring) + 4'(k3_valid && !k3.ring) + 4'(e1_valid);
  assign slack = 7'(evq_free) - 7'(outstanding);
  assign control_room = c1.ring || room;

  // Control issue
  logic kslot_free;
  logic c1_bank_free;
  logic c1_ride;
  logic c1_issue;
  logic c1_reads;
  logic c1_load;

  assign kslot_free = !k2_valid && !k3_valid && (!kr_pending || kr_leaving);
  assign c1_bank_free = !(s1_reads && (s1.cq[1:0] == c1.cq[1:0]));
  assign c1_ride = c1_valid && c1_ride_hit && control_room;
  assign c1_issue = c1_valid && !c1_ride_hit && control_room && kslot_free && (c1_window || c1_bank_free);
  assign c1_reads = c1_issue && !c1_window;
  assign c1_load = swept && (!c1_valid || c1_ride || c1_issue);

  // Source arbitration
  // The grant register picks the next source from last cycle's valids, so no
  // ready depends on a valid in the same cycle.
  logic [2:0] source_valid;
  logic [2:0] transfer;
  logic [2:0] grant_next;
  control_t   source_op;

  assign source_valid = {ring_valid, fire_valid, arm_valid};
  assign arm_ready = grant[0] && c1_load;
  assign fire_ready = grant[1] && c1_load;
  assign ring_ready = grant[2] && c1_load;
  assign transfer = grant & source_valid & {3{c1_load}};

  always_comb begin
    logic [2:0] waiting;
    waiting = source_valid & ~transfer;
    grant_next = grant;
    if ((grant & waiting) == 3'b000) begin
      unique case (grant)
        3'b001: grant_next = waiting[1] ? 3'b010 : (waiting[2] ? 3'b100 : grant);
        3'b010: grant_next = waiting[2] ? 3'b100 : (waiting[0] ? 3'b001 : grant);
        default: grant_next = waiting[0] ? 3'b001 : (waiting[1] ? 3'b010 : grant);
      endcase
    end
  end

  always_comb begin
    source_op = '0;
    unique case (grant)
      3'b001: begin
        source_op.arm = 1'b1;
        source_op.cq = arm_cq;
        source_op.solicited = arm_solicited;
        source_op.payload = 64'(arm_consumer);
      end
      3'b010: begin
        source_op.fire = 1'b1;
        source_op.cq = fire_cq;
        source_op.payload = 64'(fire_slot);
      end
      default: begin
        source_op.ring = 1'b1;
        source_op.cq = ring_cq;
        source_op.write = ring_write;
        source_op.payload = ring_wdata;
      end
    endcase
  end

  // A rider sees the producer after its completion's increment, so its arm
  // compare value is the consumer index less one.
  control_t rider_op;

  always_comb begin
    rider_op = c1;
    if (c1.arm)
      rider_op.payload[15:0] = c1.payload[15:0] - 16'd1;
  end

  // Bank data stage
  // Bank data goes through one bank select and one forward select into the
  // context register. Priority is by age: S4 and the control result were
  // executed last, then S5, then S6. The one-hot select is worked out a cycle
  // ahead from the registers that will hold these results.
  logic        kr_next_valid;
  logic [8:0]  kr_next_cq;
  logic [3:0]  s2_select;
  logic [3:0]  k2_select;
  cq_context_t s2_context_next;
  cq_context_t k2_context_next;

  assign kr_next_valid = k3_valid || (kr_pending && !kr_drop);
  assign kr_next_cq = k3_valid ? k3.cq : kr_cq;

  function automatic logic [3:0] newest(input logic [8:0] cq);
    if (same(s3.valid, s3.cq, cq))
      return 4'b0001;
    if (same(kr_next_valid, kr_next_cq, cq))
      return 4'b0010;
    if (same(s4.valid, s4.cq, cq))
      return 4'b0100;
    if (same(s5.valid, s5.cq, cq))
      return 4'b1000;
    return 4'b0000;
  endfunction

  function automatic cq_context_t capture(input logic [3:0] select, input cq_context_t bank_word);
    unique case (select)
      4'b0001: return s4.word;
      4'b0010: return kr_word;
      4'b0100: return s5.word;
      4'b1000: return s6_word;
      default: return bank_word;
    endcase
  endfunction

  assign s2_context_next = capture(s2_select, bank_rd_data[s2.cq[1:0]]);
  assign k2_context_next = capture(k2_select, bank_rd_data[k2.cq[1:0]]);

  // Execute
  // The forward loop feeds the S4 or control result straight back when the
  // previous step worked on the same CQ. The selects are set a cycle ahead.
  cq_context_t s3_input;
  cq_context_t k3_input;
  cq_context_t s3_middle;
  cq_context_t s3_output;
  cq_context_t k3_middle;
  cq_context_t k3_output;
  logic        s3_event;
  logic [2:0]  s3_kind;
  logic        s3_deadline;
  logic [5:0]  s3_deadline_slot;
  logic        s3_control_event;
  logic [2:0]  s3_control_kind;
  logic        k3_event;
  logic [2:0]  k3_kind;

  logic s3_input_reach;
  logic k3_input_reach;
  logic s3_output_reach;
  logic k3_output_reach;

  assign s3_input = s3_loop_s4 ? s4.word : (s3_loop_kr ? kr_word : s3_context);
  assign k3_input = k3_loop_s4 ? s4.word : k3_context;
  assign s3_input_reach = s3_loop_s4 ? s4_reach : (s3_loop_kr ? kr_reach : s3_reach);
  assign k3_input_reach = k3_loop_s4 ? s4_reach : k3_reach;

  eqm_cq_step u_step_completion (
    .context_in(s3_input),
    .reach_in(s3_input_reach),
    .completion(s3.valid),
    .solicited(s3.solicited),
    .error(s3.error),
    .control_arm(s3_rider_valid && s3_rider.arm),
    .control_fire(s3_rider_valid && s3_rider.fire),
    .control_ring(s3_rider_valid && s3_rider.ring),
    .arm_solicited(s3_rider.solicited),
    .arm_compare(s3_rider.payload[15:0]),
    .fire_slot(s3_rider.payload[5:0]),
    .ring_write(s3_rider.write),
    .ring_wdata(s3_rider.payload),
    .slot_now(slot_now),
    .slot_scan(slot_scan),
    .context_middle(s3_middle),
    .context_out(s3_output),
    .completion_event(s3_event),
    .completion_kind(s3_kind),
    .deadline_start(s3_deadline),
    .deadline_slot(s3_deadline_slot),
    .control_event(s3_control_event),
    .control_kind(s3_control_kind),
    .reach_out(s3_output_reach)
  );

  // Only the control operation is applied here, so the completion outputs
  // stay idle.
  /* verilator lint_off PINCONNECTEMPTY */
  eqm_cq_step u_step_control (
    .context_in(k3_input),
    .reach_in(k3_input_reach),
    .completion(1'b0),
    .solicited(1'b0),
    .error(1'b0),
    .control_arm(k3_valid && k3.arm),
    .control_fire(k3_valid && k3.fire),
    .control_ring(k3_valid && k3.ring),
    .arm_solicited(k3.solicited),
    .arm_compare(k3.payload[15:0]),
    .fire_slot(k3.payload[5:0]),
    .ring_write(k3.write),
    .ring_wdata(k3.payload),
    .slot_now(slot_now),
    .slot_scan(slot_scan),
    .context_middle(k3_middle),
    .context_out(k3_output),
    .completion_event(),
    .completion_kind(),
    .deadline_start(),
    .deadline_slot(),
    .control_event(k3_event),
    .control_kind(k3_kind),
    .reach_out(k3_output_reach)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  logic s3_rider_live;
  logic s4_write_next;

  assign s3_rider_live = s3.valid && s3_rider_valid;

  // Only the last operation in flight on a CQ writes back
  assign s4_write_next = s3.valid
                      && !same(s2.valid, s2.cq, s3.cq)
                      && !same(s1.valid, s1.cq, s3.cq)
                      && !same(take, cpl_cq, s3.cq)
                      && !same(k2_valid, k2.cq, s3.cq);

  // Bank ports
  logic sweeping;

  assign sweeping = !swept;

  // Write data follows the registered S4 intent, so that the late cancel
  // only reaches the enable.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic s4_here;
      logic kr_here;
      s4_here = s4_write && (s4.cq[1:0] == 2'(bank));
      kr_here = kr_writes && (kr_cq[1:0] == 2'(bank));
      bank_rd_en[bank] = (s1_reads && (s1.cq[1:0] == 2'(bank))) || (c1_reads && (c1.cq[1:0] == 2'(bank)));
      bank_rd_addr[bank] = (s1_reads && (s1.cq[1:0] == 2'(bank))) ? s1.cq[8:2] : c1.cq[8:2];
      bank_wr_en[bank] = sweeping || (s4_here && !s4_cancel) || kr_here;
      if (sweeping) begin
        bank_wr_addr[bank] = sweep_row;
        bank_wr_data[bank] = 64'd0;
      end else if (s4_here) begin
        bank_wr_addr[bank] = s4.cq[8:2];
        bank_wr_data[bank] = s4.word;
      end else begin
        bank_wr_addr[bank] = kr_cq[8:2];
        bank_wr_data[bank] = kr_word;
      end
    end
  end

  // Waits and holds
  logic c1_blocked;
  logic kr_blocked;
  logic c1_expired;
  logic kr_expired;
  logic hold_next;

  assign c1_blocked = c1_valid && !c1_ride && !c1_issue;
  assign kr_blocked = kr_pending && !kr_leaving;
  // The hold is requested in the 15th blocked cycle so that a blocked
  // operation issues in its 17th cycle. A buffered write asks four cycles
  // earlier, since the gap takes that long to reach write-back.
  assign c1_expired = c1_blocked && (c1_wait == 4'd14);
  assign kr_expired = kr_blocked && (kr_wait == 4'd11);
  assign hold_next = sweeping || ($signed(slack) < 7'sd3) || !tset_room || c1_expired || kr_expired;

  assign cpl_take = !hold;
  assign cpl_hold = hold;

  // Completion lane registers
  always_ff @(posedge clk) begin
    if (rst) begin
      s1.valid <= 1'b0;
      s2.valid <= 1'b0;
      s3.valid <= 1'b0;
      s4.valid <= 1'b0;
      s5.valid <= 1'b0;
      s2_rider_valid <= 1'b0;
      s3_rider_valid <= 1'b0;
      s4_write <= 1'b0;
    end else begin
      s1.valid <= take;
      s2.valid <= s1.valid;
      s3.valid <= s2.valid;
      s4.valid <= s3.valid;
      s5.valid <= s4.valid;
      s2_rider_valid <= c1_ride;
      s3_rider_valid <= s2_rider_valid;
      s4_write <= s4_write_next;
    end
  end

  always_ff @(posedge clk) begin
    s1.cq <= cpl_cq;
    s1.solicited <= cpl_solicited;
    s1.error <= cpl_error;
    s2.cq <= s1.cq;
    s2.solicited <= s1.solicited;
    s2.error <= s1.error;
    s2_rider <= rider_op;
    s2_select <= newest(s1.cq);
    s3.cq <= s2.cq;
    s3.solicited <= s2.solicited;
    s3.error <= s2.error;
    s3_rider <= s2_rider;
    s3_context <= s2_context_next;
    s3_reach <= reaches(s2_context_next.pending, s2_context_next.threshold);
    s3_loop_s4 <= same(s3.valid, s3.cq, s2.cq);
    s3_loop_kr <= same(k3_valid, k3.cq, s2.cq);
    s4.cq <= s3.cq;
    s4.word <= s3_output;
    s4_reach <= s3_output_reach;
    s5.cq <= s4.cq;
    s5.word <= s4.word;
    s6_word <= s5.word;
  end

  // Control lane registers
  always_ff @(posedge clk) begin
    if (rst) begin
      c1_valid <= 1'b0;
      c1_wait <= 4'd0;
      k2_valid <= 1'b0;
      k3_valid <= 1'b0;
      kr_valid <= 1'b0;
      kr_pending <= 1'b0;
      kr_wait <= 4'd0;
      grant <= 3'b001;
    end else begin
      grant <= grant_next;
      if (c1_load)
        c1_valid <= (transfer != 3'b000);
      else if (c1_ride || c1_issue)
        c1_valid <= 1'b0;
      if (c1_expired || !c1_blocked)
        c1_wait <= 4'd0;
      else
        c1_wait <= c1_wait + 4'd1;
      k2_valid <= c1_issue;
      k3_valid <= k2_valid;
      if (k3_valid) begin
        kr_valid <= 1'b1;
        kr_pending <= 1'b1;
      end else if (kr_writes) begin
        kr_pending <= 1'b0;
      end else if (kr_drop || !kr_pending) begin
        kr_valid <= 1'b0;
        kr_pending <= 1'b0;
      end
      if (kr_expired || !kr_blocked)
        kr_wait <= 4'd0;
      else
        kr_wait <= kr_wait + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (c1_load)
      c1 <= source_op;
    k2 <= c1;
    k2_select <= newest(c1.cq);
    k3 <= k2;
    k3_context <= k2_context_next;
    k3_reach <= reaches(k2_context_next.pending, k2_context_next.threshold);
    k3_loop_s4 <= same(s3.valid, s3.cq, k2.cq);
    if (k3_valid) begin
      kr_cq <= k3.cq;
      kr_word <= k3_output;
      kr_reach <= k3_output_reach;
    end
  end

  // Events, deadlines and ring replies
  always_ff @(posedge clk) begin
    if (rst) begin
      e0_valid <= 1'b0;
      e1_valid <= 1'b0;
      tset_valid <= 1'b0;
      ring_done <= 1'b0;
    end else begin
      e0_valid <= s3.valid && s3_event;
      e1_valid <= (s3_rider_live && s3_control_event) || (k3_valid && k3_event);
      tset_valid <= s3.valid && s3_deadline;
      ring_done <= (s3_rider_live && s3_rider.ring) || (k3_valid && k3.ring);
    end
  end

  always_ff @(posedge clk) begin
    e0_data <= {s3_middle.producer, s3_middle.eq, s3_kind, s3.cq};
    if (s3_rider_live)
      e1_data <= {s3_output.producer, s3_output.eq, s3_control_kind, s3.cq};
    else
      e1_data <= {k3_output.producer, k3_output.eq, k3_kind, k3.cq};
    tset_cq <= s3.cq;
    tset_slot <= s3_deadline_slot;
    if (s3_rider_live)
      ring_rdata <= s3_middle;
    else
      ring_rdata <= k3_middle;
  end

  assign event0_valid = e0_valid;
  assign event0_data = e0_data;
  assign event1_valid = e1_valid;
  assign event1_data = e1_data;

  // Sweep and activity
  always_ff @(posedge clk) begin
    if (rst) begin
      swept <= 1'b0;
      sweep_row <= 7'd0;
      hold <= 1'b1;
      room <= 1'b0;
      busy <= 1'b1;
    end else begin
      if (sweeping) begin
        sweep_row <= sweep_row + 7'd1;
        swept <= &sweep_row;
      end
      hold <= hold_next;
      room <= $signed(slack) >= 7'sd4;
      busy <= sweeping || s1.valid || s2.valid || s3.valid || s4.valid || s5.valid
           || c1_valid || k2_valid || k3_valid || kr_valid
           || e0_valid || e1_valid || tset_valid || ring_done
           || cpl_valid || arm_valid || fire_valid || ring_valid;
    end
  end

  // Checks
`ifndef SYNTHESIS
  // Checks start once reset has been seen, because registers start at random
  // values and the synchronized reset reaches the unit some edges late
  logic checks_on;

  initial
    checks_on = 1'b0;

  always @(posedge clk) begin
    if (rst)
      checks_on <= 1'b1;
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_check
    assert property (@(posedge clk) disable iff (rst || !checks_on)
      !(s4_writes && kr_writes && (s4.cq[1:0] == 2'(bank)) && (kr_cq[1:0] == 2'(bank))));
  end

  assert property (@(posedge clk) disable iff (rst || !checks_on) !s3.valid || (s3_input_reach == reaches(s3_input.pending, s3_input.threshold)));
  assert property (@(posedge clk) disable iff (rst || !checks_on) !k3_valid || (k3_input_reach == reaches(k3_input.pending, k3_input.threshold)));
  assert property (@(posedge clk) disable iff (rst || !checks_on) !(k3_valid && kr_valid));
  assert property (@(posedge clk) disable iff (rst || !checks_on) !(s3_rider_live && k3_valid));
  assert property (@(posedge clk) disable iff (rst || !checks_on) !s3_rider_live || (s3_rider.cq == s3.cq));
  assert property (@(posedge clk) disable iff (rst || !checks_on) !(sweeping && (s1.valid || c1_valid)));
  assert property (@(posedge clk) disable iff (rst || !checks_on) evq_free <= 6'(EVQ_DEPTH));
`endif

endmodule
