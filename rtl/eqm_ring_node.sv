// Top ring node. The clk_ring front end collects one whole frame, hands it to
// clk_core through a toggle handshake, and sends the answered frame out. The
// core part sends the frame round slices 0 to 7, serves targets 8 to 10 over
// the management bus, and hands it back. One frame is in flight at a time;
// a frame that arrives meanwhile is dropped and counted in top register 2.
module eqm_ring_node (
  // Ring pins
  input  logic        clk_ring,
  input  logic        ring_rst,
  input  logic        core_rst_in_ring,
  input  logic [15:0] ring_in_data,
  input  logic        ring_in_frame,
  output logic [15:0] ring_out_data,
  output logic        ring_out_frame,

  // Slice ring, to slice 0 and from slice 7
  input  logic        clk_core,
  input  logic        core_rst,
  input  logic        ring_rst_in_core,
  output logic        to_slice_valid,
  output logic [15:0] to_slice_data,
  output logic        to_slice_frame,
  input  logic        to_slice_ready,
  input  logic        from_slice_valid,
  input  logic [15:0] from_slice_data,
  input  logic        from_slice_frame,
  output logic        from_slice_ready,

  // Management bus
  output logic        mgmt_valid,
  output logic [3:0]  mgmt_target,
  output logic [1:0]  mgmt_table,
  output logic        mgmt_write,
  output logic [15:0] mgmt_addr,
  output logic [63:0] mgmt_wdata,
  input  logic        mgmt_done_eq,
  input  logic [63:0] mgmt_rdata_eq,
  input  logic        mgmt_done_tick,
  input  logic [63:0] mgmt_rdata_tick,
  input  logic        mgmt_done_msix,
  input  logic        mgmt_fail_msix,
  input  logic [63:0] mgmt_rdata_msix,

  // Observation
  output logic [15:0] dropped_frames
);

  import eqm_pkg::*;

  // Clear flags and their crossings
  logic ring_clear;
  logic core_clear;
  logic ring_clear_in_core;
  logic core_clear_in_ring;
  logic ring_idle;
  logic core_idle;

  always_ff @(posedge clk_ring) begin
    ring_clear <= ring_rst | core_rst_in_ring;
  end

  always_ff @(posedge clk_core) begin
    core_clear <= core_rst | ring_rst_in_core;
  end

  eqm_sync #(.WIDTH(1)) u_ring_clear_sync (
    .clk(clk_core),
    .clear(1'b0),
    .d(ring_clear),
    .q(ring_clear_in_core)
  );

  eqm_sync #(.WIDTH(1)) u_core_clear_sync (
    .clk(clk_ring),
    .clear(1'b0),
    .d(core_clear),
    .q(core_clear_in_ring)
  );

  assign ring_idle = ring_clear | core_clear_in_ring;
  assign core_idle = core_clear | ring_clear_in_core;

  // Ring input registers
  logic [15:0] in_data;
  logic        in_frame;

  always_ff @(posedge clk_ring) begin
    if (ring_rst) begin
      in_data <= '0;
      in_frame <= 1'b0;
    end else begin
      in_data <= ring_in_data;
      in_frame <= ring_in_frame;
    end
  end

  // Front end
  typedef enum logic [1:0] {
    FRONT_COLLECT,
    FRONT_HOLD,
    FRONT_WAIT,
    FRONT_SEND
  } front_state_t;

  front_state_t front_state;
  logic [RING_WORDS-1:0][15:0] ring_word;
  logic [RING_WORDS-1:0][15:0] core_word;
  logic [2:0]   collect_index;
  logic         collecting;
  logic [2:0]   send_index;
  logic         request_toggle;
  logic         acknowledge_toggle;
  logic         acknowledge_in_ring;
  logic         request_in_core;
  logic         drop_toggle;
  logic         launch;
  logic         returned;
  logic         busy;

  assign busy = front_state != FRONT_COLLECT;
  assign launch = (front_state == FRONT_HOLD) & ~ring_idle;
  assign returned = (front_state == FRONT_WAIT) & ~ring_idle & (acknowledge_in_ring == request_toggle);

  eqm_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk(clk_ring),
    .clear(1'b0),
    .d(acknowledge_toggle),
    .q(acknowledge_in_ring)
  );

  always_ff @(posedge clk_ring) begin
    if (ring_rst) begin
      front_state <= FRONT_COLLECT;
      collecting <= 1'b0;
      collect_index <= '0;
      send_index <= '0;
    end else begin
      case (front_state)
        FRONT_COLLECT: begin
          if (in_frame) begin
            collecting <= 1'b1;
            collect_index <= 3'd1;
          end else if (collecting) begin
            collect_index <= collect_index + 3'd1;
            if (collect_index == 3'd5) begin
              collecting <= 1'b0;
              front_state <= FRONT_HOLD;
            end
          end
        end
        FRONT_HOLD: begin
          if (launch)
            front_state <= FRONT_WAIT;
        end
        FRONT_WAIT: begin
          if (ring_idle)
            front_state <= FRONT_COLLECT;
          else if (returned)
            front_state <= FRONT_SEND;
          send_index <= '0;
        end
        default: begin
          send_index <= send_index + 3'd1;
          if (send_index == 3'd5)
            front_state <= FRONT_COLLECT;
        end
      endcase
    end
  end

  always_ff @(posedge clk_ring) begin
    if (front_state == FRONT_COLLECT && in_frame)
      ring_word[0] <= in_data;
    else if (front_state == FRONT_COLLECT && collecting)
      ring_word[collect_index] <= in_data;
    else if (returned)
      ring_word <= core_word;
  end

  // Toggles return to zero only while the other side is known to be clearing.
  always_ff @(posedge clk_ring) begin
    if (core_clear_in_ring) begin
      request_toggle <= 1'b0;
      drop_toggle <= 1'b0;
    end else if (!ring_clear) begin
      if (launch)
        request_toggle <= ~request_toggle;
      if (busy && in_frame)
        drop_toggle <= ~drop_toggle;
    end
  end

  // Ring output
  always_ff @(posedge clk_ring) begin
    if (ring_rst || front_state != FRONT_SEND) begin
      ring_out_data <= '0;
      ring_out_frame <= 1'b0;
    end else begin
      ring_out_data <= ring_word[send_index];
      ring_out_frame <= send_index == 3'd0;
    end
  end

  // Core part
  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_CIRCULATE,
    CORE_DECODE,
    CORE_SERVE
  } core_state_t;

  core_state_t core_state;
  logic [2:0]  out_index;
  logic [2:0]  in_index;
  logic        cut;
  logic        start;
  logic        finish;
  logic        answered;
  logic        served;
  logic [63:0] answer_data;
  logic        remote_target;
  logic        local_register;
  logic        slice_target;
  logic        sending;

  eqm_sync #(.WIDTH(1)) u_request_sync (
    .clk(clk_core),
    .clear(1'b0),
    .d(request_toggle),
    .q(request_in_core)
  );

  assign sending = (core_state == CORE_CIRCULATE) & to_slice_ready & (out_index != 3'd6);
  assign start = (core_state == CORE_IDLE) & ~core_idle & (request_in_core != acknowledge_toggle);

  // Header decode
  assign mgmt_target = core_word[0][15:12];
  assign mgmt_table = core_word[0][11:10];
  assign mgmt_write = core_word[0][9];
  assign mgmt_addr = core_word[1];
  assign mgmt_wdata = {core_word[5], core_word[4], core_word[3], core_word[2]};

  assign slice_target = ~mgmt_target[3];
  // Only requests that an owner must answer go on the bus. Anything else,
  // an address beyond its table included, comes back with done clear.
  assign remote_target = ((mgmt_target == TARGET_EQ_CONTEXT) & ~mgmt_table[1] & (mgmt_addr < 16'd128))
                       | ((mgmt_target == TARGET_MSIX) & (mgmt_table == 2'd0) & (mgmt_addr < 16'd256))
                       | ((mgmt_target == TARGET_REGISTERS) & (mgmt_table == 2'd0) & (mgmt_addr < 16'd2));
  assign local_register = (mgmt_target == TARGET_REGISTERS) & (mgmt_table == 2'd0) & (mgmt_addr == 16'd2);

  assign answered = mgmt_done_eq | mgmt_done_tick | mgmt_done_msix;
  assign finish = ((core_state == CORE_DECODE) & ~remote_target) | ((core_state == CORE_SERVE) & answered);

  always_comb begin
    answer_data = mgmt_rdata_eq;
    served = 1'b1;
    if (core_state == CORE_DECODE) begin
      answer_data = {48'd0, dropped_frames};
      served = local_register;
    end else if (mgmt_done_tick) begin
      answer_data = mgmt_rdata_tick;
    end else if (mgmt_done_msix) begin
      answer_data = mgmt_rdata_msix;
      served = ~mgmt_fail_msix;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      core_state <= CORE_IDLE;
      out_index <= '0;
      in_index <= '0;
      cut <= 1'b0;
      mgmt_valid <= 1'b0;
    end else begin
      if (core_idle)
        cut <= 1'b1;
      case (core_state)
        CORE_IDLE: begin
          out_index <= '0;
          in_index <= '0;
          if (start) begin
            cut <= 1'b0;
            core_state <= CORE_CIRCULATE;
          end
        end
        CORE_CIRCULATE: begin
          if (sending)
            out_index <= out_index + 3'd1;
          if (from_slice_valid && from_slice_frame)
            in_index <= 3'd1;
          else if (from_slice_valid)
            in_index <= in_index + 3'd1;
          if (from_slice_valid && !from_slice_frame && in_index == 3'd5)
            core_state <= CORE_DECODE;
        end
        CORE_DECODE: begin
          if (slice_target)
            core_state <= CORE_IDLE;
          else if (remote_target) begin
            mgmt_valid <= 1'b1;
            core_state <= CORE_SERVE;
          end else
            core_state <= CORE_IDLE;
        end
        default: begin
          if (answered) begin
            mgmt_valid <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // Frame words: taken from the front end, replaced by the slices' answer,
  // then by the management answer for targets 8 to 10
  always_ff @(posedge clk_core) begin
    if (start) begin
      core_word <= ring_word;
    end else if (core_state == CORE_CIRCULATE && from_slice_valid) begin
      if (from_slice_frame)
        core_word[0] <= from_slice_data;
      else
        core_word[in_index] <= from_slice_data;
    end else if (finish && !slice_target) begin
      core_word[0][8] <= served;
      if (served && !mgmt_write) begin
        core_word[2] <= answer_data[15:0];
        core_word[3] <= answer_data[31:16];
        core_word[4] <= answer_data[47:32];
        core_word[5] <= answer_data[63:48];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (ring_clear_in_core)
      acknowledge_toggle <= 1'b0;
    else if (finish && !cut && !core_idle)
      acknowledge_toggle <= ~acknowledge_toggle;
  end

  // Slice ring ports
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      to_slice_valid <= 1'b0;
      to_slice_frame <= 1'b0;
      from_slice_ready <= 1'b0;
    end else begin
      to_slice_valid <= sending;
      to_slice_frame <= sending & (out_index == 3'd0);
      from_slice_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (sending)
      to_slice_data <= core_word[out_index];
  end

  // Dropped frames, top register 2
  logic drop_in_core;
  logic drop_seen;
  logic count_write;

  eqm_sync #(.WIDTH(1)) u_drop_sync (
    .clk(clk_core),
    .clear(1'b0),
    .d(drop_toggle),
    .q(drop_in_core)
  );

  always_ff @(posedge clk_core) begin
    if (ring_clear_in_core)
      drop_seen <= 1'b0;
    else if (!core_clear)
      drop_seen <= drop_in_core;
  end

  assign count_write = (core_state == CORE_DECODE) & local_register & mgmt_write;

  always_ff @(posedge clk_core) begin
    if (core_rst || count_write)
      dropped_frames <= '0;
    else if (!core_idle && drop_in_core != drop_seen && dropped_frames != 16'hffff)
      dropped_frames <= dropped_frames + 16'd1;
  end

endmodule
