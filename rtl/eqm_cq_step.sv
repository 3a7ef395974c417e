// One execute step on a CQ context: a completion, then an arm, fire or ring access
module eqm_cq_step
  import eqm_pkg::*;
(
  input  cq_context_t  context_in,
  input  logic         completion,
  input  logic         solicited,
  input  logic         error,
  input  logic         control_arm,
  input  logic         control_fire,
  input  logic         control_ring,
  input  logic         arm_solicited,
  input  logic [15:0]  arm_compare,
  input  logic [5:0]   fire_slot,
  input  logic         ring_write,
  input  logic [63:0]  ring_wdata,
  input  logic [5:0]   slot_now,
  input  logic [5:0]   slot_scan,
  output cq_context_t  context_middle,
  output cq_context_t  context_out,
  output logic         completion_event,
  output logic [2:0]   completion_kind,
  output logic         deadline_start,
  output logic [5:0]   deadline_slot,
  output logic         control_event,
  output logic [2:0]   control_kind
);

  logic        enabled;
  logic        armed_any;
  logic [7:0]  pending_next;
  logic        completion_hit;
  logic        count_reached;
  logic        fires;
  logic [5:0]  lag;
  logic        wraps;
  logic        arm_fires;
  logic        fire_live;
  logic        timer_fires;

  assign enabled = context_in.enable;
  assign armed_any = context_in.arm[0];
  assign completion_hit = completion && enabled;

  // Completion
  assign pending_next = (&context_in.pending) ? context_in.pending : context_in.pending + 8'd1;
  assign count_reached = pending_next >= context_in.threshold;
  assign fires = ((context_in.arm != ARM_OFF) && (solicited || error)) || (armed_any && count_reached);

  assign completion_event = completion_hit && fires;
  assign completion_kind = error ? EVENT_ERROR : (solicited ? EVENT_SOLICITED : EVENT_COUNT);

  // Deadline D = T + P while the scan lag plus P stays within one turn, else S + 63
  assign lag = slot_now - slot_scan;
  assign wraps = (7'(lag) + 7'(context_in.period)) > 7'd63;
  assign deadline_slot = wraps ? slot_scan + 6'd63 : slot_now + context_in.period;
  assign deadline_start = completion_hit && !fires && armed_any && (context_in.period != 6'd0) && !context_in.timer_set;

  always_comb begin
    context_middle = context_in;
    if (completion_hit) begin
      context_middle.producer = context_in.producer + 16'd1;
      context_middle.pending = pending_next;
      if (fires) begin
        context_middle.arm = ARM_OFF;
        context_middle.pending = 8'd0;
        context_middle.timer_set = 1'b0;
      end else if (deadline_start) begin
        context_middle.timer_set = 1'b1;
        context_middle.deadline = deadline_slot;
      end
    end
  end

  // Control operation on the completion's result. The caller passes the
  // consumer index less one when the arm rides on a completion, so that the
  // compare uses the producer before the increment and stays off the adder.
  assign arm_fires = control_arm && enabled && !arm_solicited && (context_in.producer != arm_compare);
  assign fire_live = control_fire && enabled && context_middle.timer_set && (context_middle.deadline == fire_slot);
  assign timer_fires = fire_live && context_middle.arm[0] && (context_middle.pending != 8'd0);

  assign control_event = arm_fires || timer_fires;
  assign control_kind = control_arm ? EVENT_ARM : EVENT_TIMER;

  always_comb begin
    context_out = context_middle;
    if (control_arm && enabled)
      context_out.arm = arm_solicited ? ARM_SOLICITED : ARM_ANY;
    if (fire_live)
      context_out.timer_set = 1'b0;
    if (arm_fires || timer_fires) begin
      context_out.arm = ARM_OFF;
      context_out.pending = 8'd0;
      context_out.timer_set = 1'b0;
    end
    if (control_ring && ring_write)
      context_out = ring_wdata;
  end

endmodule
