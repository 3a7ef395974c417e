// One execute step on a CQ context, a completion followed by an arm, fire or ring access
module eqm_cq_step
  import eqm_pkg::*;
(
  input  cq_context_t  context_in,
  input  logic         reach_in,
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
  input  cq_context_t  ring_wdata,
  input  logic [5:0]   slot_now,
  input  logic [5:0]   slot_scan,
  output cq_context_t  context_middle,
  output cq_context_t  context_out,
  output logic         completion_event,
  output logic [2:0]   completion_kind,
  output logic         deadline_start,
  output logic [5:0]   deadline_slot,
  output logic         control_event,
  output logic [2:0]   control_kind,
  output logic         reach_out
);

  logic        enabled;
  logic        armed_any;
  logic        completion_hit;
  logic [7:0]  pending_next;
  logic        reach_next;
  logic        fires;
  logic [5:0]  lag;
  logic        wraps;
  logic        deadline_free;
  cq_context_t middle_fired;
  cq_context_t middle_quiet;
  cq_context_t out_fired;
  cq_context_t out_quiet;
  logic        event_fired;
  logic        event_quiet;
  logic        arm_fires;

  assign enabled = context_in.enable;
  assign armed_any = context_in.arm[0];
  assign completion_hit = completion && enabled;

  // Completion
  // Whether one more completion reaches the threshold comes with the context
  // word (reach_in), so the count compare is off the forward loop. The fire
  // decision is still the latest signal of the step, so both outcomes below
  // are built in parallel and it only selects between them.
  assign pending_next = (&context_in.pending) ? context_in.pending : context_in.pending + 8'd1;
  assign fires = completion_hit && (((context_in.arm != ARM_OFF) && (solicited || error)) || (armed_any && reach_in));

  assign completion_event = fires;
  assign completion_kind = error ? EVENT_ERROR : (solicited ? EVENT_SOLICITED : EVENT_COUNT);

  // Deadline D = T + P while the scan lag plus P stays within one turn, else S + 63
  assign lag = slot_now - slot_scan;
  assign wraps = (7'(lag) + 7'(context_in.period)) > 7'd63;
  assign deadline_slot = wraps ? slot_scan + 6'd63 : slot_now + context_in.period;
  assign deadline_free = completion_hit && armed_any && (context_in.period != 6'd0) && !context_in.timer_set;
  assign deadline_start = deadline_free && !fires;

  always_comb begin
    middle_quiet = context_in;
    if (completion_hit) begin
      middle_quiet.producer = context_in.producer + 16'd1;
      middle_quiet.pending = pending_next;
      if (deadline_free) begin
        middle_quiet.timer_set = 1'b1;
        middle_quiet.deadline = deadline_slot;
      end
    end
    middle_fired = middle_quiet;
    middle_fired.arm = ARM_OFF;
    middle_fired.pending = 8'd0;
    middle_fired.timer_set = 1'b0;
    middle_fired.deadline = context_in.deadline;
  end

  assign context_middle = fires ? middle_fired : middle_quiet;

  // Control operation on the completion's result. The caller passes the
  // consumer index less one when the arm rides on a completion, so that the
  // compare uses the producer before the increment and stays off the adder.
  assign arm_fires = control_arm && enabled && !arm_solicited && (context_in.producer != arm_compare);

  // The fire flag comes back above the context word, because Icarus takes
  // only input arguments on a function.
  function automatic logic [$bits(cq_context_t):0] apply_control(input cq_context_t middle);
    cq_context_t result;
    logic live;
    logic fired;
    result = middle;
    live = control_fire && enabled && middle.timer_set && (middle.deadline == fire_slot);
    fired = arm_fires || (live && middle.arm[0] && (middle.pending != 8'd0));
    if (control_arm && enabled)
      result.arm = arm_solicited ? ARM_SOLICITED : ARM_ANY;
    if (live)
      result.timer_set = 1'b0;
    if (fired) begin
      result.arm = ARM_OFF;
      result.pending = 8'd0;
      result.timer_set = 1'b0;
    end
    if (control_ring && ring_write)
      result = ring_wdata;
    return {fired, result};
  endfunction

  always_comb begin
    {event_fired, out_fired} = apply_control(middle_fired);
    {event_quiet, out_quiet} = apply_control(middle_quiet);
  end

  assign context_out = fires ? out_fired : out_quiet;
  assign control_event = fires ? event_fired : event_quiet;
  assign control_kind = control_arm ? EVENT_ARM : EVENT_TIMER;

  // Reach of the result, for the next step on this CQ through the loop. A
  // fire leaves pending at 0, a ring write brings its own word, and any other
  // control operation leaves pending and threshold alone.
  assign reach_next = ({2'b00, context_in.pending} + 10'd2) >= {2'b00, context_in.threshold};

  always_comb begin
    if (control_ring && ring_write)
      reach_out = ({1'b0, ring_wdata.pending} + 9'd1) >= {1'b0, ring_wdata.threshold};
    else if (fires || control_event)
      reach_out = context_in.threshold <= 8'd1;
    else if (completion_hit)
      reach_out = reach_next;
    else
      reach_out = reach_in;
  end

endmodule
