// Completion slice: 512 CQs behind one regional clock gate
module eqm_slice #(
  parameter int EVQ_DEPTH = 32
) (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic [2:0]   slice_id,
  input  logic         cpl_valid,
  input  logic [13:0]  cpl_data,
  input  logic         cpl_wake,
  output logic         cpl_ready,
  output logic         evq_valid,
  output logic [34:0]  evq_data,
  input  logic         evq_ready,
  input  logic         arm_valid,
  input  logic [25:0]  arm_data,
  output logic         arm_ready,
  input  logic         tick,
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  input  logic         ring_in_frame,
  output logic         ring_in_ready,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,
  output logic         ring_out_frame,
  input  logic         ring_out_ready,
  input  logic         scan_en,
  // Chains are stitched in the flow after placement.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  import eqm_pkg::*;

  // Clock and reset
  logic clk;
  logic rst;
  logic ports_enable;
  logic ports_open;
  logic tick_pulse;
  logic ring_wake;
  logic busy;

  // Units
  logic                        head_valid;
  logic [8:0]                  head_cq;
  logic                        head_solicited;
  logic                        head_error;
  logic                        head_take;
  logic                        intake_busy;
  logic                        arm_buffer_valid;
  arm_entry_t                  arm_buffer;
  logic                        arm_take;
  logic                        fire_valid;
  logic [8:0]                  fire_cq;
  logic [5:0]                  fire_slot;
  logic                        fire_ready;
  logic                        cq_valid;
  logic                        cq_write;
  logic [8:0]                  cq_address;
  logic [63:0]                 cq_wdata;
  logic                        cq_ready;
  logic                        cq_done;
  logic [63:0]                 cq_rdata;
  logic                        timer_valid;
  logic                        timer_write;
  logic [8:0]                  timer_address;
  logic [63:0]                 timer_wdata;
  logic                        timer_ready;
  logic                        timer_done;
  logic [63:0]                 timer_rdata;
  logic                        tset_valid;
  logic [8:0]                  tset_cq;
  logic [5:0]                  tset_slot;
  logic                        tset_room;
  logic [5:0]                  slot_now;
  logic [5:0]                  slot_scan;
  logic                        event0_valid;
  logic [EVENT_ENTRY_BITS-1:0] event0_data;
  logic                        event1_valid;
  logic [EVENT_ENTRY_BITS-1:0] event1_data;
  logic [5:0]                  evq_free;
  logic                        pipe_swept;
  logic                        pipe_busy;
  logic                        wheel_swept;
  logic                        wheel_busy;
  logic                        evq_busy;
  logic                        ring_busy;
  logic [2:0]                  slice_number;

  eqm_slice_clock u_clock (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .cpl_wake(cpl_wake),
    .arm_valid(arm_valid),
    .ring_wake(ring_wake),
    .tick(tick),
    .busy(busy),
    .scan_en(scan_en),
    .clk(clk),
    .rst(rst),
    .ports_enable(ports_enable),
    .tick_pulse(tick_pulse)
  );

  assign busy = intake_busy | arm_buffer_valid | pipe_busy | wheel_busy | evq_busy | ring_busy;
  assign ports_open = ports_enable & pipe_swept & wheel_swept;

  eqm_intake u_intake (
    .clk(clk),
    .clk_core(clk_core),
    .rst(rst),
    .ports_enable(ports_open),
    .cpl_valid(cpl_valid),
    .cpl_data(cpl_data),
    .cpl_wake(cpl_wake),
    .cpl_ready(cpl_ready),
    .head_valid(head_valid),
    .head_cq(head_cq),
    .head_solicited(head_solicited),
    .head_error(head_error),
    .head_take(head_take),
    .busy(intake_busy)
  );

  // Arm register
  logic arm_push;
  logic arm_buffer_valid_next;

  assign arm_push = arm_valid & arm_ready;
  assign arm_buffer_valid_next = arm_push | (arm_buffer_valid & !arm_take);

  always_ff @(posedge clk) begin
    if (rst)
      arm_buffer_valid <= 1'b0;
    else
      arm_buffer_valid <= arm_buffer_valid_next;
    if (arm_push)
      arm_buffer <= arm_entry_t'(arm_data);
  end

  // arm_ready is raised only after an edge that saw arm_valid, so the
  // registered arm_valid holds the gate open for the transfer edge.
  always_ff @(posedge clk_core) begin
    arm_ready <= ports_open & arm_valid & !arm_buffer_valid_next;
  end

  eqm_cq_pipe #(
    .EVQ_DEPTH(EVQ_DEPTH)
  ) u_pipe (
    .clk(clk),
    .rst(rst),
    .cpl_valid(head_valid),
    .cpl_cq(head_cq),
    .cpl_solicited(head_solicited),
    .cpl_error(head_error),
    .cpl_take(head_take),
    // The hold shows in the cycle that it stops, too late for the registered
    // cpl_ready, so the intake keeps an entry free instead.
    /* verilator lint_off PINCONNECTEMPTY */
    .cpl_hold(),
    /* verilator lint_on PINCONNECTEMPTY */
    .arm_valid(arm_buffer_valid),
    .arm_cq(arm_buffer.cq),
    .arm_solicited(arm_buffer.solicited),
    .arm_consumer(arm_buffer.consumer),
    .arm_ready(arm_take),
    .fire_valid(fire_valid),
    .fire_cq(fire_cq),
    .fire_slot(fire_slot),
    .fire_ready(fire_ready),
    .ring_valid(cq_valid),
    .ring_write(cq_write),
    .ring_cq(cq_address),
    .ring_wdata(cq_wdata),
    .ring_ready(cq_ready),
    .ring_done(cq_done),
    .ring_rdata(cq_rdata),
    .tset_valid(tset_valid),
    .tset_cq(tset_cq),
    .tset_slot(tset_slot),
    .tset_room(tset_room),
    .slot_now(slot_now),
    .slot_scan(slot_scan),
    .event0_valid(event0_valid),
    .event0_data(event0_data),
    .event1_valid(event1_valid),
    .event1_data(event1_data),
    .evq_free(evq_free),
    .swept(pipe_swept),
    .busy(pipe_busy)
  );

  eqm_timer_wheel u_wheel (
    .clk(clk),
    .rst(rst),
    .tick(tick_pulse),
    .tset_valid(tset_valid),
    .tset_cq(tset_cq),
    .tset_slot(tset_slot),
    .tset_room(tset_room),
    .slot_now(slot_now),
    .slot_scan(slot_scan),
    .fire_valid(fire_valid),
    .fire_cq(fire_cq),
    .fire_slot(fire_slot),
    .fire_ready(fire_ready),
    .ring_valid(timer_valid),
    .ring_write(timer_write),
    .ring_address(timer_address),
    .ring_wdata(timer_wdata),
    .ring_ready(timer_ready),
    .ring_done(timer_done),
    .ring_rdata(timer_rdata),
    .swept(wheel_swept),
    .busy(wheel_busy)
  );

  eqm_evq #(
    .EVQ_DEPTH(EVQ_DEPTH)
  ) u_evq (
    .clk(clk),
    .rst(rst),
    .event0_valid(event0_valid),
    .event0_data(event0_data),
    .event1_valid(event1_valid),
    .event1_data(event1_data),
    .evq_free(evq_free),
    .evq_valid(evq_valid),
    .evq_data(evq_data),
    .evq_ready(evq_ready),
    .busy(evq_busy)
  );

  // The slice number is static but registered like every other input.
  always_ff @(posedge clk) begin
    slice_number <= slice_id;
  end

  eqm_slice_ring u_ring (
    .clk(clk),
    .clk_core(clk_core),
    .rst(rst),
    .ports_enable(ports_open),
    .slice_id(slice_number),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_in_ready(ring_in_ready),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .ring_out_ready(ring_out_ready),
    .ring_wake(ring_wake),
    .cq_valid(cq_valid),
    .cq_write(cq_write),
    .cq_address(cq_address),
    .cq_wdata(cq_wdata),
    .cq_ready(cq_ready),
    .cq_done(cq_done),
    .cq_rdata(cq_rdata),
    .timer_valid(timer_valid),
    .timer_write(timer_write),
    .timer_address(timer_address),
    .timer_wdata(timer_wdata),
    .timer_ready(timer_ready),
    .timer_done(timer_done),
    .timer_rdata(timer_rdata),
    .busy(ring_busy)
  );

  assign scan_out = 4'd0;

endmodule
