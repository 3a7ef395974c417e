// Pollino-EQM top: eight completion slices, event collection, EQ producer,
// EQE output, MSI-X coalescing and the management ring.
module eqm_top (
  input  logic         clk_core,
  input  logic         clk_dma,
  input  logic         clk_ring,
  input  logic         rst_core_n,
  input  logic         rst_dma_n,
  input  logic         rst_ring_n,
  input  logic         cpl0_valid,
  input  logic [127:0] cpl0_data,
  input  logic         cpl0_wake,
  output logic         cpl0_ready,
  input  logic         cpl1_valid,
  input  logic [127:0] cpl1_data,
  input  logic         cpl1_wake,
  output logic         cpl1_ready,
  input  logic         cpl2_valid,
  input  logic [127:0] cpl2_data,
  input  logic         cpl2_wake,
  output logic         cpl2_ready,
  input  logic         cpl3_valid,
  input  logic [127:0] cpl3_data,
  input  logic         cpl3_wake,
  output logic         cpl3_ready,
  input  logic         cpl4_valid,
  input  logic [127:0] cpl4_data,
  input  logic         cpl4_wake,
  output logic         cpl4_ready,
  input  logic         cpl5_valid,
  input  logic [127:0] cpl5_data,
  input  logic         cpl5_wake,
  output logic         cpl5_ready,
  input  logic         cpl6_valid,
  input  logic [127:0] cpl6_data,
  input  logic         cpl6_wake,
  output logic         cpl6_ready,
  input  logic         cpl7_valid,
  input  logic [127:0] cpl7_data,
  input  logic         cpl7_wake,
  output logic         cpl7_ready,
  input  logic         arm_valid,
  input  logic [31:0]  arm_data,
  output logic         arm_ready,
  output logic         eqe_valid,
  output logic [255:0] eqe_data,
  output logic [63:0]  eqe_addr,
  input  logic         eqe_credit,
  output logic         msix_valid,
  output logic [7:0]   msix_vector,
  input  logic         msix_ack,
  input  logic [15:0]  ring_in_data,
  input  logic         ring_in_frame,
  output logic [15:0]  ring_out_data,
  output logic         ring_out_frame,
  input  logic         scan_en,
  // Bits 35:32 feed the top's own chains, which are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [35:0]  scan_out
);

  localparam int EVENT_CREDITS = 4;

  // Resets
  logic       core_port_rst;
  logic       core_rst;
  logic [3:0] core_tap_rst;
  logic       core_east_rst;
  logic       dma_rst;
  logic       ring_rst;
  logic       dma_rst_in_core;
  logic       ring_rst_in_core;
  logic       core_rst_in_dma;
  logic       core_rst_in_ring;
  logic [7:0] slice_rst_n;

  logic       dma_port_rst;

  // Observation outputs, and the clk_ring port reset that no unit needs
  /* verilator lint_off UNUSEDSIGNAL */
  logic         ring_port_rst;
  logic [6:0]   credit_count;
  logic         msix_swept;
  logic [15:0]  dropped_frames;
  /* verilator lint_on UNUSEDSIGNAL */

  eqm_reset u_reset (
    .clk_core(clk_core),
    .clk_dma(clk_dma),
    .clk_ring(clk_ring),
    .rst_core_n(rst_core_n),
    .rst_dma_n(rst_dma_n),
    .rst_ring_n(rst_ring_n),
    .core_port_rst(core_port_rst),
    .core_rst(core_rst),
    .core_tap_rst(core_tap_rst),
    .core_east_rst(core_east_rst),
    .dma_port_rst(dma_port_rst),
    .dma_rst(dma_rst),
    .ring_port_rst(ring_port_rst),
    .ring_rst(ring_rst),
    .dma_rst_in_core(dma_rst_in_core),
    .ring_rst_in_core(ring_rst_in_core),
    .core_rst_in_dma(core_rst_in_dma),
    .core_rst_in_ring(core_rst_in_ring),
    .slice_rst_n(slice_rst_n)
  );

  // Management bus, from the ring node at the west end
  logic        mgmt_valid;
  logic [3:0]  mgmt_target;
  logic [1:0]  mgmt_table;
  logic        mgmt_write;
  logic [15:0] mgmt_addr;
  logic [63:0] mgmt_wdata;
  logic        mgmt_done_tick;
  logic [63:0] mgmt_rdata_tick;

  // Stages along the channel
  // The owners in the east column are about 400 um from the ring node, so the
  // bus passes three registers in each direction, cleared by the reset copies
  // of taps 1 to 3. Only address bits 7:0 travel east, because the ring node
  // puts no larger address on the bus. Write and read data travel as four
  // 16-bit beats, lowest first, so that the bus takes 56 of the channel's
  // horizontal tracks rather than 147.
  localparam int BUS_STAGES = 3;

  logic [BUS_STAGES:1]        request_valid;
  logic [BUS_STAGES:1][3:0]   request_target;
  logic [BUS_STAGES:1][1:0]   request_table;
  logic [BUS_STAGES:1]        request_write;
  logic [BUS_STAGES:1][7:0]   request_addr;
  logic [BUS_STAGES:1][1:0]   request_beat;
  logic [BUS_STAGES:1][15:0]  request_data;
  logic [BUS_STAGES:1]        answer_valid;
  logic [BUS_STAGES:1]        answer_done_eq;
  logic [BUS_STAGES:1]        answer_done_msix;
  logic [BUS_STAGES:1]        answer_fail_msix;
  logic [BUS_STAGES:1][15:0]  answer_data;

  logic [BUS_STAGES:1]        request_valid_in;
  logic [BUS_STAGES:1][3:0]   request_target_in;
  logic [BUS_STAGES:1][1:0]   request_table_in;
  logic [BUS_STAGES:1]        request_write_in;
  logic [BUS_STAGES:1][7:0]   request_addr_in;
  logic [BUS_STAGES:1][1:0]   request_beat_in;
  logic [BUS_STAGES:1][15:0]  request_data_in;
  logic [BUS_STAGES:1]        answer_valid_in;
  logic [BUS_STAGES:1]        answer_done_eq_in;
  logic [BUS_STAGES:1]        answer_done_msix_in;
  logic [BUS_STAGES:1]        answer_fail_msix_in;
  logic [BUS_STAGES:1][15:0]  answer_data_in;

  // Write data beats, restarted at beat 0 whenever the request is low
  logic [1:0]  west_beat;
  logic [15:0] west_data;

  always_ff @(posedge clk_core) begin
    if (core_rst || !mgmt_valid)
      west_beat <= 2'd0;
    else
      west_beat <= west_beat + 2'd1;
  end

  assign west_data = mgmt_wdata[16 * west_beat +: 16];

  // Read data beats from the east column
  logic        east_sending;
  logic [1:0]  east_beat;
  logic        east_done_eq;
  logic        east_done_msix;
  logic        east_fail_msix;
  logic [63:0] east_rdata;
  logic        east_last;

  assign east_last = east_sending && east_beat == 2'd3;

  assign request_valid_in = {request_valid[BUS_STAGES-1:1], mgmt_valid};
  assign request_target_in = {request_target[BUS_STAGES-1:1], mgmt_target};
  assign request_table_in = {request_table[BUS_STAGES-1:1], mgmt_table};
  assign request_write_in = {request_write[BUS_STAGES-1:1], mgmt_write};
  assign request_addr_in = {request_addr[BUS_STAGES-1:1], mgmt_addr[7:0]};
  assign request_beat_in = {request_beat[BUS_STAGES-1:1], west_beat};
  assign request_data_in = {request_data[BUS_STAGES-1:1], west_data};
  assign answer_valid_in = {east_sending, answer_valid[BUS_STAGES:2]};
  assign answer_done_eq_in = {east_last && east_done_eq, answer_done_eq[BUS_STAGES:2]};
  assign answer_done_msix_in = {east_last && east_done_msix, answer_done_msix[BUS_STAGES:2]};
  assign answer_fail_msix_in = {east_last && east_fail_msix, answer_fail_msix[BUS_STAGES:2]};
  assign answer_data_in = {east_rdata[16 * east_beat +: 16], answer_data[BUS_STAGES:2]};

  always_ff @(posedge clk_core) begin
    for (int stage = 1; stage <= BUS_STAGES; stage++) begin
      if (core_tap_rst[stage]) begin
        request_valid[stage] <= 1'b0;
        answer_valid[stage] <= 1'b0;
        answer_done_eq[stage] <= 1'b0;
        answer_done_msix[stage] <= 1'b0;
        answer_fail_msix[stage] <= 1'b0;
      end else begin
        request_valid[stage] <= request_valid_in[stage];
        answer_valid[stage] <= answer_valid_in[stage];
        answer_done_eq[stage] <= answer_done_eq_in[stage];
        answer_done_msix[stage] <= answer_done_msix_in[stage];
        answer_fail_msix[stage] <= answer_fail_msix_in[stage];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    request_target <= request_target_in;
    request_table <= request_table_in;
    request_write <= request_write_in;
    request_addr <= request_addr_in;
    request_beat <= request_beat_in;
    request_data <= request_data_in;
    answer_data <= answer_data_in;
  end

  // Read data assembled at the west end. The done bits come with the last
  // beat and are registered once more, so the ring node sees them together
  // with the whole word.
  logic        west_done_eq;
  logic        west_done_msix;
  logic        west_fail_msix;
  logic [63:0] west_rdata;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      west_done_eq <= 1'b0;
      west_done_msix <= 1'b0;
      west_fail_msix <= 1'b0;
    end else begin
      west_done_eq <= answer_done_eq[1];
      west_done_msix <= answer_done_msix[1];
      west_fail_msix <= answer_fail_msix[1];
    end
  end

  always_ff @(posedge clk_core) begin
    if (answer_valid[1])
      west_rdata <= {answer_data[1], west_rdata[63:16]};
  end

  // East column
  logic        mgmt_eq_valid;
  logic        mgmt_msix_valid;
  logic [3:0]  mgmt_east_target;
  logic [1:0]  mgmt_east_table;
  logic        mgmt_east_write;
  logic [15:0] mgmt_east_addr;
  logic [63:0] mgmt_east_wdata;
  logic        mgmt_done_eq;
  logic [63:0] mgmt_rdata_eq;
  logic        mgmt_done_msix;
  logic        mgmt_fail_msix;
  logic [63:0] mgmt_rdata_msix;
  logic        request_whole;

  // Each owner gets its own copy of the request valid, because together they
  // load about 100 registers. The MSI-X copy is decoded here, and the unit is
  // given its target and table as constants, so its launch starts at a flop.
  // A request is passed on once its last write data beat has arrived.
  assign request_whole = request_valid[BUS_STAGES] && request_beat[BUS_STAGES] == 2'd3;

  always_ff @(posedge clk_core) begin
    if (core_east_rst || !request_valid[BUS_STAGES]) begin
      mgmt_eq_valid <= 1'b0;
      mgmt_msix_valid <= 1'b0;
    end else if (request_whole) begin
      mgmt_eq_valid <= 1'b1;
      mgmt_msix_valid <= (request_target[BUS_STAGES] == eqm_pkg::TARGET_MSIX)
                         & (request_table[BUS_STAGES] == 2'd0);
    end
  end

  always_ff @(posedge clk_core) begin
    mgmt_east_target <= request_target[BUS_STAGES];
    mgmt_east_table <= request_table[BUS_STAGES];
    mgmt_east_write <= request_write[BUS_STAGES];
    mgmt_east_addr <= {8'd0, request_addr[BUS_STAGES]};
    for (int beat = 0; beat < 4; beat++) begin
      if (request_valid[BUS_STAGES] && request_beat[BUS_STAGES] == 2'(beat))
        mgmt_east_wdata[16 * beat +: 16] <= request_data[BUS_STAGES];
    end
  end

  // An owner answers at most once a request, and the next request comes many
  // cycles after, so a done never meets read data beats still being sent.
  always_ff @(posedge clk_core) begin
    if (core_east_rst) begin
      east_sending <= 1'b0;
      east_beat <= 2'd0;
      east_done_eq <= 1'b0;
      east_done_msix <= 1'b0;
      east_fail_msix <= 1'b0;
    end else if (mgmt_done_eq || mgmt_done_msix) begin
      east_sending <= 1'b1;
      east_beat <= 2'd0;
      east_done_eq <= mgmt_done_eq;
      east_done_msix <= mgmt_done_msix;
      east_fail_msix <= mgmt_fail_msix;
    end else if (east_sending) begin
      east_sending <= !east_last;
      east_beat <= east_beat + 2'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (mgmt_done_eq || mgmt_done_msix)
      east_rdata <= mgmt_done_msix ? mgmt_rdata_msix : mgmt_rdata_eq;
  end

  // Tick
  logic [7:0] tick;

  eqm_tick u_tick (
    .clk(clk_core),
    .rst(core_rst),
    .tap_rst(core_tap_rst),
    .mgmt_valid(mgmt_valid),
    .mgmt_target(mgmt_target),
    .mgmt_table(mgmt_table),
    .mgmt_write(mgmt_write),
    .mgmt_addr(mgmt_addr),
    .mgmt_wdata(mgmt_wdata[15:0]),
    .mgmt_done_tick(mgmt_done_tick),
    .mgmt_rdata_tick(mgmt_rdata_tick),
    .tick(tick)
  );

  // Arm doorbells
  logic                                    swept;
  logic [7:0]                              slice_arm_valid;
  logic [7:0][eqm_pkg::ARM_ENTRY_BITS-1:0] slice_arm_data;
  logic [7:0]                              slice_arm_ready;

  eqm_arm_dist u_arm_dist (
    .clk(clk_core),
    .port_rst(core_port_rst),
    .rst(core_rst),
    .tap_rst(core_tap_rst),
    .scan_en(scan_en),
    .swept(swept),
    .arm_valid(arm_valid),
    .arm_data(arm_data),
    .arm_ready(arm_ready),
    .slice_arm_valid(slice_arm_valid),
    .slice_arm_data(slice_arm_data),
    .slice_arm_ready(slice_arm_ready)
  );

  // Event collection and arbitration
  logic [7:0]                                evq_valid;
  logic [7:0][eqm_pkg::EVENT_ENTRY_BITS-1:0] evq_data;
  logic [7:0]                                evq_ready;
  logic [7:0]                                arrived;
  logic [7:0]                                grant;
  logic                                      event_valid;
  logic [eqm_pkg::EVENT_ENTRY_BITS+2:0]      event_data;
  logic                                      event_taken;

  eqm_collect u_collect (
    .clk(clk_core),
    .tap_rst(core_tap_rst),
    .scan_en(scan_en),
    .evq_valid(evq_valid),
    .evq_data(evq_data),
    .evq_ready(evq_ready),
    .arrived(arrived),
    .grant(grant),
    .bus_valid(event_valid),
    .bus_data(event_data)
  );

  eqm_arb #(
    .CREDITS(EVENT_CREDITS)
  ) u_arb (
    .clk(clk_core),
    .rst(core_tap_rst[1]),
    .arrived(arrived),
    .event_taken(event_taken),
    .grant(grant)
  );

  // EQ producer
  logic         fifo_space;
  logic         fifo_write;
  logic [255:0] fifo_row;
  logic         fifo_last;

  eqm_eq_producer #(
    .QUEUE_DEPTH(EVENT_CREDITS)
  ) u_eq_producer (
    .clk(clk_core),
    .rst(core_east_rst),
    .dma_rst(dma_rst_in_core),
    .scan_en(scan_en),
    .bus_valid(event_valid),
    .bus_data(event_data),
    .event_taken(event_taken),
    .fifo_space(fifo_space),
    .fifo_write(fifo_write),
    .fifo_row(fifo_row),
    .fifo_last(fifo_last),
    .mgmt_valid(mgmt_eq_valid),
    .mgmt_target(mgmt_east_target),
    .mgmt_table(mgmt_east_table),
    .mgmt_write(mgmt_east_write),
    .mgmt_addr(mgmt_east_addr),
    .mgmt_wdata(mgmt_east_wdata),
    .mgmt_done_eq(mgmt_done_eq),
    .mgmt_rdata_eq(mgmt_rdata_eq),
    .swept(swept)
  );

  // EQE FIFO, output and MSI-X
  logic         rd_available;
  logic         rd_row_select;
  logic         rd_request;
  logic [255:0] rd_row;
  logic         rd_flush;
  logic         eqe_sent;
  logic [7:0]   eqe_vector;

  eqm_eqe_fifo u_eqe_fifo (
    .clk_core(clk_core),
    .core_rst(core_east_rst),
    .dma_rst_in_core(dma_rst_in_core),
    .fifo_space(fifo_space),
    .fifo_write(fifo_write),
    .fifo_row(fifo_row),
    .fifo_last(fifo_last),
    .clk_dma(clk_dma),
    .dma_rst(dma_rst),
    .core_rst_in_dma(core_rst_in_dma),
    .rd_available(rd_available),
    .rd_row_select(rd_row_select),
    .rd_request(rd_request),
    .rd_row(rd_row),
    .rd_flush(rd_flush)
  );

  eqm_eqe_out u_eqe_out (
    .clk_dma(clk_dma),
    .dma_rst(dma_rst),
    .scan_en(scan_en),
    .dma_port_rst(dma_port_rst),
    .rd_available(rd_available),
    .rd_row_select(rd_row_select),
    .rd_request(rd_request),
    .rd_row(rd_row),
    .rd_flush(rd_flush),
    .eqe_credit(eqe_credit),
    .eqe_valid(eqe_valid),
    .eqe_data(eqe_data),
    .eqe_addr(eqe_addr),
    .eqe_sent(eqe_sent),
    .eqe_vector(eqe_vector),
    .credit_count(credit_count)
  );

  eqm_msix u_msix (
    .clk_core(clk_core),
    .core_rst(core_east_rst),
    .dma_rst_in_core(dma_rst_in_core),
    .mgmt_valid(mgmt_msix_valid),
    .mgmt_target(eqm_pkg::TARGET_MSIX),
    .mgmt_table(2'd0),
    .mgmt_write(mgmt_east_write),
    .mgmt_addr(mgmt_east_addr),
    .mgmt_wdata(mgmt_east_wdata),
    .mgmt_done_msix(mgmt_done_msix),
    .mgmt_fail_msix(mgmt_fail_msix),
    .mgmt_rdata_msix(mgmt_rdata_msix),
    .clk_dma(clk_dma),
    .dma_rst(dma_rst),
    .dma_port_rst(dma_port_rst),
    .scan_en(scan_en),
    .core_rst_in_dma(core_rst_in_dma),
    .eqe_sent(eqe_sent),
    .eqe_vector(eqe_vector),
    .msix_valid(msix_valid),
    .msix_vector(msix_vector),
    .msix_ack(msix_ack),
    .sweep_done(msix_swept)
  );

  // Ring, from the node round slices 0 to 7 and back
  logic [8:0]       ring_valid;
  logic [8:0][15:0] ring_data;
  logic [8:0]       ring_frame;
  logic [8:0]       ring_ready;

  eqm_ring_node u_ring_node (
    .clk_ring(clk_ring),
    .ring_rst(ring_rst),
    .core_rst_in_ring(core_rst_in_ring),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .clk_core(clk_core),
    .core_rst(core_rst),
    .ring_rst_in_core(ring_rst_in_core),
    .to_slice_valid(ring_valid[0]),
    .to_slice_data(ring_data[0]),
    .to_slice_frame(ring_frame[0]),
    .to_slice_ready(ring_ready[0]),
    .from_slice_valid(ring_valid[8]),
    .from_slice_data(ring_data[8]),
    .from_slice_frame(ring_frame[8]),
    .from_slice_ready(ring_ready[8]),
    .mgmt_valid(mgmt_valid),
    .mgmt_target(mgmt_target),
    .mgmt_table(mgmt_table),
    .mgmt_write(mgmt_write),
    .mgmt_addr(mgmt_addr),
    .mgmt_wdata(mgmt_wdata),
    .mgmt_done_eq(west_done_eq),
    .mgmt_rdata_eq(west_rdata),
    .mgmt_done_tick(mgmt_done_tick),
    .mgmt_rdata_tick(mgmt_rdata_tick),
    .mgmt_done_msix(west_done_msix),
    .mgmt_fail_msix(west_fail_msix),
    .mgmt_rdata_msix(west_rdata),
    .dropped_frames(dropped_frames)
  );

  // Slices
  eqm_slice u_slice0 (
    .clk_core(clk_core),
    .rst_n(slice_rst_n[0]),
    .slice_id(3'd0),
    .cpl_valid(cpl0_valid),
    .cpl_data(cpl0_data[13:0]),
    .cpl_wake(cpl0_wake),
    .cpl_ready(cpl0_ready),
    .evq_valid(evq_valid[0]),
    .evq_data(evq_data[0]),
    .evq_ready(evq_ready[0]),
    .arm_valid(slice_arm_valid[0]),
    .arm_data(slice_arm_data[0]),
    .arm_ready(slice_arm_ready[0]),
    .tick(tick[0]),
    .ring_in_valid(ring_valid[0]),
    .ring_in_data(ring_data[0]),
    .ring_in_frame(ring_frame[0]),
    .ring_in_ready(ring_ready[0]),
    .ring_out_valid(ring_valid[1]),
    .ring_out_data(ring_data[1]),
    .ring_out_frame(ring_frame[1]),
    .ring_out_ready(ring_ready[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0])
  );

  eqm_slice u_slice1 (
    .clk_core(clk_core),
    .rst_n(slice_rst_n[1]),
    .slice_id(3'd1),
    .cpl_valid(cpl1_valid),
    .cpl_data(cpl1_data[13:0]),
    .cpl_wake(cpl1_wake),
    .cpl_ready(cpl1_ready),
    .evq_valid(evq_valid[1]),
    .evq_data(evq_data[1]),
    .evq_ready(evq_ready[1]),
    .arm_valid(slice_arm_valid[1]),
    .arm_data(slice_arm_data[1]),
    .arm_ready(slice_arm_ready[1]),
    .tick(tick[1]),
    .ring_in_valid(ring_valid[1]),
    .ring_in_data(ring_data[1]),
    .ring_in_frame(ring_frame[1]),
    .ring_in_ready(ring_ready[1]),
    .ring_out_valid(ring_valid[2]),
    .ring_out_data(ring_data[2]),
    .ring_out_frame(ring_frame[2]),
    .ring_out_ready(ring_ready[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  eqm_slice u_slice2 (
    .clk_core(clk_core),
    .rst_n(slice_rst_n[2]),
    .slice_id(3'd2),
    .cpl_valid(cpl2_valid),
    .cpl_data(cpl2_data[13:0]),
    .cpl_wake(cpl2_wake),
    .cpl_ready(cpl2_ready),
    .evq_valid(evq_valid[2]),
    .evq_data(evq_data[2]),
    .evq_ready(evq_ready[2]),
    .arm_valid(slice_arm_valid[2]),
    .arm_data(slice_arm_data[2]),
    .arm_ready(slice_arm_ready[2]),
    .tick(tick[2]),
    .ring_in_valid(ring_valid[2]),
    .ring_in_data(ring_data[2]),
    .ring_in_frame(ring_frame[2]),
    .ring_in_ready(ring_ready[2]),
    .ring_out_valid(ring_valid[3]),
    .ring_out_data(ring_data[3]),
    .ring_out_frame(ring_frame[3]),
    .ring_out_ready(ring_ready[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  eqm_slice u_slice3 (
    .clk_core(clk_core),
    .rst_n(slice_rst_n[3]),
    .slice_id(3'd3),
    .cpl_valid(cpl3_valid),
    .cpl_data(cpl3_data[13:0]),
    .cpl_wake(cpl3_wake),
    .cpl_ready(cpl3_ready),
    .evq_valid(evq_valid[3]),
    .evq_data(evq_data[3]),
    .evq_ready(evq_ready[3]),
    .arm_valid(slice_arm_valid[3]),
    .arm_data(slice_arm_data[3]),
    .arm_ready(slice_arm_ready[3]),
    .tick(tick[3]),
    .ring_in_valid(ring_valid[3]),
    .ring_in_data(ring_data[3]),
    .ring_in_frame(ring_frame[3]),
    .ring_in_ready(ring_ready[3]),
    .ring_out_valid(ring_valid[4]),
    .ring_out_data(ring_data[4]),
    .ring_out_frame(ring_frame[4]),
    .ring_out_ready(ring_ready[4]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  eqm_slice u_slice4 (
    .clk_core(clk_core),
    .rst_n(slice_rst_n[4]),
    .slice_id(3'd4),
    .cpl_valid(cpl4_valid),
    .cpl_data(cpl4_data[13:0]),
    .cpl_wake(cpl4_wake),
    .cpl_ready(cpl4_ready),
    .evq_valid(evq_valid[4]),
    .evq_data(evq_data[4]),
    .evq_ready(evq_ready[4]),
    .arm_valid(slice_arm_valid[4]),
    .arm_data(slice_arm_data[4]),
    .arm_ready(slice_arm_ready[4]),
    .tick(tick[4]),
    .ring_in_valid(ring_valid[4]),
    .ring_in_data(ring_data[4]),
    .ring_in_frame(ring_frame[4]),
    .ring_in_ready(ring_ready[4]),
    .ring_out_valid(ring_valid[5]),
    .ring_out_data(ring_data[5]),
    .ring_out_frame(ring_frame[5]),
    .ring_out_ready(ring_ready[5]),
    .scan_en(scan_en),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16])
  );

  eqm_slice u_slice5 (
    .clk_core(clk_core),
    .rst_n(slice_rst_n[5]),
    .slice_id(3'd5),
    .cpl_valid(cpl5_valid),
    .cpl_data(cpl5_data[13:0]),
    .cpl_wake(cpl5_wake),
    .cpl_ready(cpl5_ready),
    .evq_valid(evq_valid[5]),
    .evq_data(evq_data[5]),
    .evq_ready(evq_ready[5]),
    .arm_valid(slice_arm_valid[5]),
    .arm_data(slice_arm_data[5]),
    .arm_ready(slice_arm_ready[5]),
    .tick(tick[5]),
    .ring_in_valid(ring_valid[5]),
    .ring_in_data(ring_data[5]),
    .ring_in_frame(ring_frame[5]),
    .ring_in_ready(ring_ready[5]),
    .ring_out_valid(ring_valid[6]),
    .ring_out_data(ring_data[6]),
    .ring_out_frame(ring_frame[6]),
    .ring_out_ready(ring_ready[6]),
    .scan_en(scan_en),
    .scan_in(scan_in[23:20]),
    .scan_out(scan_out[23:20])
  );

  eqm_slice u_slice6 (
    .clk_core(clk_core),
    .rst_n(slice_rst_n[6]),
    .slice_id(3'd6),
    .cpl_valid(cpl6_valid),
    .cpl_data(cpl6_data[13:0]),
    .cpl_wake(cpl6_wake),
    .cpl_ready(cpl6_ready),
    .evq_valid(evq_valid[6]),
    .evq_data(evq_data[6]),
    .evq_ready(evq_ready[6]),
    .arm_valid(slice_arm_valid[6]),
    .arm_data(slice_arm_data[6]),
    .arm_ready(slice_arm_ready[6]),
    .tick(tick[6]),
    .ring_in_valid(ring_valid[6]),
    .ring_in_data(ring_data[6]),
    .ring_in_frame(ring_frame[6]),
    .ring_in_ready(ring_ready[6]),
    .ring_out_valid(ring_valid[7]),
    .ring_out_data(ring_data[7]),
    .ring_out_frame(ring_frame[7]),
    .ring_out_ready(ring_ready[7]),
    .scan_en(scan_en),
    .scan_in(scan_in[27:24]),
    .scan_out(scan_out[27:24])
  );

  eqm_slice u_slice7 (
    .clk_core(clk_core),
    .rst_n(slice_rst_n[7]),
    .slice_id(3'd7),
    .cpl_valid(cpl7_valid),
    .cpl_data(cpl7_data[13:0]),
    .cpl_wake(cpl7_wake),
    .cpl_ready(cpl7_ready),
    .evq_valid(evq_valid[7]),
    .evq_data(evq_data[7]),
    .evq_ready(evq_ready[7]),
    .arm_valid(slice_arm_valid[7]),
    .arm_data(slice_arm_data[7]),
    .arm_ready(slice_arm_ready[7]),
    .tick(tick[7]),
    .ring_in_valid(ring_valid[7]),
    .ring_in_data(ring_data[7]),
    .ring_in_frame(ring_frame[7]),
    .ring_in_ready(ring_ready[7]),
    .ring_out_valid(ring_valid[8]),
    .ring_out_data(ring_data[8]),
    .ring_out_frame(ring_frame[8]),
    .ring_out_ready(ring_ready[8]),
    .scan_en(scan_en),
    .scan_in(scan_in[31:28]),
    .scan_out(scan_out[31:28])
  );

  // Top chains, tied low until stitching
  assign scan_out[35:32] = 4'd0;

endmodule
