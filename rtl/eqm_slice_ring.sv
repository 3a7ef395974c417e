// Ring node of the slice. It collects one six-word frame, serves it when the
// target is this slice (table 0 through the pipe, table 1 through the timer
// wheel), and sends the frame on. The input register sits on the ungated
// branch, so a word shown while the gate is closed is still captured, and its
// valid bit opens the gate for the collect logic behind it.
module eqm_slice_ring (
  input  logic        clk,
  input  logic        clk_core,
  input  logic        rst,
  input  logic        ports_enable,
  input  logic [2:0]  slice_id,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  input  logic        ring_in_frame,
  output logic        ring_in_ready,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  output logic        ring_out_frame,
  input  logic        ring_out_ready,
  output logic        ring_wake,
  output logic        cq_valid,
  output logic        cq_write,
  output logic [8:0]  cq_address,
  output logic [63:0] cq_wdata,
  input  logic        cq_ready,
  input  logic        cq_done,
  input  logic [63:0] cq_rdata,
  output logic        timer_valid,
  output logic        timer_write,
  output logic [8:0]  timer_address,
  output logic [63:0] timer_wdata,
  input  logic        timer_ready,
  input  logic        timer_done,
  input  logic [63:0] timer_rdata,
  output logic        busy
);

  import eqm_pkg::*;

  typedef enum logic [1:0] {
    COLLECT,
    REQUEST,
    RESPONSE,
    SEND
  } state_t;

  state_t       state;
  state_t       state_next;
  logic [2:0]   count;
  logic [15:0]  words [RING_WORDS];
  logic         in_valid;
  logic [15:0]  in_data;
  logic         in_frame;
  logic         in_ready;
  // Done and tag travel on in words[0].
  /* verilator lint_off UNUSEDSIGNAL */
  ring_header_t header;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         frame_complete;
  logic         served_here;
  logic         known_table;
  logic         address_in_table;
  logic         timer_table;
  logic [63:0]  response;
  logic         response_done;
  logic [2:0]   send_index;
  logic         send;

  // Input register on clk_core. The sender shows a word only after an edge at
  // which ring_in_ready was high, and that word must be taken even if ready
  // has fallen since, so valid is captured without looking at ready.
  always_ff @(posedge clk_core) begin
    if (rst)
      in_valid <= 1'b0;
    else
      in_valid <= ring_in_valid;
    in_data <= ring_in_data;
    in_frame <= ring_in_frame;
    ring_in_ready <= ports_enable & (state_next == COLLECT);
  end

  assign ring_wake = in_valid;
  assign in_ready = state == COLLECT;

  // Frame decode
  assign header = ring_header_t'(words[0]);
  assign frame_complete = in_valid & in_ready & !in_frame & (count == 3'd5);
  assign known_table = (header.table_select == TABLE_CQ_CONTEXT) | (header.table_select == TABLE_TIMER);
  assign timer_table = header.table_select == TABLE_TIMER;
  assign address_in_table = words[1][15:9] == 7'd0;

  always_comb begin
    served_here = header.target == {1'b0, slice_id};
    response = timer_table ? timer_rdata : cq_rdata;
    response_done = timer_table ? timer_done : cq_done;
  end

  always_comb begin
    state_next = state;
    case (state)
      COLLECT: begin
        if (frame_complete & served_here & known_table & address_in_table)
          state_next = REQUEST;
        else if (frame_complete)
          state_next = SEND;
      end
      REQUEST: begin
        if (timer_table ? timer_ready : cq_ready)
          state_next = RESPONSE;
      end
      RESPONSE: begin
        if (response_done)
          state_next = SEND;
      end
      default: begin
        if (send & (send_index == 3'd5))
          state_next = COLLECT;
      end
    endcase
  end

  // Collect and serve
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= COLLECT;
      count <= 3'd0;
    end else begin
      state <= state_next;
      if (in_valid & in_ready) begin
        if (in_frame)
          count <= 3'd1;
        else if (count == 3'd5)
          count <= 3'd0;
        else if (count != 3'd0)
          count <= count + 3'd1;
      end
    end
  end

  // A frame for this slice with an unknown table or an address beyond the
  // table goes on with done clear.
  always_ff @(posedge clk) begin
    if (in_valid & in_ready & (in_frame | (count != 3'd0)))
      words[in_frame ? 3'd0 : count] <= in_data;

    if (state == COLLECT && state_next == SEND && served_here)
      words[0][8] <= 1'b0;

    if (state == RESPONSE && response_done) begin
      words[0][8] <= 1'b1;
      if (!header.write) begin
        words[2] <= response[15:0];
        words[3] <= response[31:16];
        words[4] <= response[47:32];
        words[5] <= response[63:48];
      end
    end
  end

  // Table requests
  assign cq_valid = (state == REQUEST) & !timer_table;
  assign timer_valid = (state == REQUEST) & timer_table;
  assign cq_write = header.write;
  assign timer_write = header.write;
  assign cq_address = words[1][8:0];
  assign timer_address = words[1][8:0];
  assign cq_wdata = {words[5], words[4], words[3], words[2]};
  assign timer_wdata = cq_wdata;

  // Send, one word per edge at which the next node was ready
  assign send = (state == SEND) & ring_out_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      send_index <= 3'd0;
      ring_out_valid <= 1'b0;
      ring_out_frame <= 1'b0;
      ring_out_data <= 16'd0;
    end else begin
      ring_out_valid <= send;
      ring_out_frame <= send & (send_index == 3'd0);
      ring_out_data <= send ? words[send_index] : 16'd0;
      if (send)
        send_index <= (send_index == 3'd5) ? 3'd0 : send_index + 3'd1;
    end
  end

  assign busy = (state != COLLECT) | (count != 3'd0) | in_valid | ring_out_valid;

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

  no_early_done: assert property (@(posedge clk) disable iff (rst || !checks_on) !((state == REQUEST) && response_done));
`endif

endmodule
