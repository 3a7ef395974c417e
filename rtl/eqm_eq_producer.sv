// EQ producer: turns each granted event into one EQE of two FIFO rows.
// An event takes two cycles, alternating an A edge (context read, or row 1 of
// the previous EQE) and a B edge (read data captured, row 0 and the control
// write of the previous event). When an event follows one on the same EQ
// directly, its read misses that write, so the new control word is forwarded.
// Both context RAMs are swept to zero after the core reset and after a
// clk_dma reset, which leaves every EQ disabled.
module eqm_eq_producer #(
  parameter int QUEUE_DEPTH = 4
) (
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 dma_rst,
  input  logic                                 scan_en,
  input  logic                                 bus_valid,
  input  logic [eqm_pkg::EVENT_ENTRY_BITS+2:0] bus_data,
  output logic                                 event_taken,
  input  logic                                 fifo_space,
  output logic                                 fifo_write,
  output logic [255:0]                         fifo_row,
  output logic                                 fifo_last,
  input  logic                                 mgmt_valid,
  input  logic [3:0]                           mgmt_target,
  input  logic [1:0]                           mgmt_table,
  input  logic                                 mgmt_write,
  input  logic [15:0]                          mgmt_addr,
  input  logic [63:0]                          mgmt_wdata,
  output logic                                 mgmt_done_eq,
  output logic [63:0]                          mgmt_rdata_eq,
  output logic                                 swept
);

  localparam int BUS_BITS = eqm_pkg::EVENT_ENTRY_BITS + 3;

  // Input queue
  logic                head_valid;
  logic [BUS_BITS-1:0] head_data;
  eqm_pkg::event_entry_t        head;
  logic [2:0]          head_slice;
  logic                pop;

  eqm_queue #(
    .WIDTH(BUS_BITS),
    .DEPTH(QUEUE_DEPTH)
  ) u_queue (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .push(bus_valid),
    .push_data(bus_data),
    .pop(pop),
    .head_valid(head_valid),
    .head_data(head_data)
  );

  assign head = eqm_pkg::event_entry_t'(head_data[eqm_pkg::EVENT_ENTRY_BITS-1:0]);
  assign head_slice = head_data[BUS_BITS-1:eqm_pkg::EVENT_ENTRY_BITS];

  // Step and stall
  logic step;
  logic a_edge;
  logic b_edge;
  logic row0_pending;
  logic row1_pending;
  logic reading;
  logic computing;
  logic management_reading;
  logic sweeping;
  logic control_write;

  assign a_edge = !step;
  assign b_edge = step && !(row0_pending && !fifo_space);
  assign control_write = b_edge && row0_pending;

  always_ff @(posedge clk) begin
    if (rst)
      step <= 1'b0;
    else if (a_edge || b_edge)
      step <= !step;
  end

  // Management requests
  logic table_request;
  logic register_request;
  logic answered;
  logic management_start;
  logic management_read;
  logic base_update;
  logic control_update;

  assign table_request = mgmt_valid && mgmt_target == eqm_pkg::TARGET_EQ_CONTEXT && !mgmt_table[1] && !answered;
  assign register_request = mgmt_valid && mgmt_target == eqm_pkg::TARGET_REGISTERS && mgmt_table == 2'd0
                            && mgmt_addr == 16'd1 && !answered;

  // A table access waits for an empty pipeline, so it never meets an event on its EQ
  assign management_start = a_edge && table_request && !sweeping && !computing && !row0_pending
                            && !row1_pending && !management_reading;
  assign management_read = management_start && !mgmt_write;
  assign base_update = management_start && mgmt_write && !mgmt_table[0];
  assign control_update = management_start && mgmt_write && mgmt_table[0];

  // Event read and capture
  logic                event_read;
  logic                forward;
  logic [63:0]         base_word;
  eqm_pkg::eq_control_t         control_word;
  eqm_pkg::eq_control_t         control_next;
  logic [11:0]         row0_cq;
  logic [2:0]          row0_kind;
  logic [6:0]          row0_eq;
  logic [15:0]         row0_producer;
  logic [15:0]         row1_index;
  logic [57:0]         row1_address;
  logic [7:0]          row1_vector;
  logic                row1_owner;
  logic [63:0]         base_read;
  logic [63:0]         control_read;

  assign event_read = a_edge && head_valid && !table_request && !sweeping;
  assign pop = b_edge && reading;

  always_ff @(posedge clk) begin
    if (rst || dma_rst) begin
      reading <= 1'b0;
      computing <= 1'b0;
      forward <= 1'b0;
    end else begin
      if (a_edge)
        reading <= event_read;
      else if (b_edge)
        reading <= 1'b0;
      if (b_edge) begin
        computing <= reading;
        forward <= reading && row0_pending && row0_eq == head.eq;
      end else if (a_edge) begin
        computing <= 1'b0;
      end
    end
  end

  // RAM read data goes straight into these registers
  logic capture_clk;
  logic row0_clk;

  eqm_clock_gate u_capture_gate (
    .clk(clk),
    .enable(b_edge && (reading || management_reading)),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    base_word <= base_read;
    control_word <= eqm_pkg::eq_control_t'(control_read);
  end

  eqm_clock_gate u_row0_gate (
    .clk(clk),
    .enable(pop),
    .test_enable(scan_en),
    .gated_clk(row0_clk)
  );

  always_ff @(posedge row0_clk) begin
    row0_cq <= {head_slice, head.cq};
    row0_kind <= head.kind;
    row0_eq <= head.eq;
    row0_producer <= head.producer;
  end

  // Update of the EQ control word
  eqm_pkg::eq_control_t current;
  eqm_pkg::eq_control_t updated;
  logic [15:0] size_mask;
  logic        wrap;
  logic        accepted;

  assign current = forward ? control_next : control_word;
  assign size_mask = ~(16'hffff << current.log_size);
  assign wrap = (current.producer & size_mask) == size_mask;
  assign accepted = a_edge && computing && current.enable;

  always_comb begin
    updated = current;
    updated.producer = wrap ? 16'd0 : current.producer + 16'd1;
    updated.phase = current.phase ^ wrap;
  end

  logic result_clk;

  eqm_clock_gate u_result_gate (
    .clk(clk),
    .enable(accepted),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  // The 58-bit address add is split: the low 16 bits and their carry with the
  // update, the upper 42 bits in the next cycle, loaded with row 0's write.
  logic [41:0] row1_address_high;
  logic [15:0] row1_address_low;
  logic        address_carry;
  logic        address_clk;

  always_ff @(posedge result_clk) begin
    control_next <= updated;
    row1_index <= current.producer;
    row1_vector <= current.vector;
    row1_owner <= current.phase;
    {address_carry, row1_address_low} <= {1'b0, base_word[21:6]} + {1'b0, current.producer};
  end

  eqm_clock_gate u_address_gate (
    .clk(clk),
    .enable(control_write),
    .test_enable(scan_en),
    .gated_clk(address_clk)
  );

  // Each upper bit flips when the carry passes every bit below it. The upper
  // bits are taken in six groups of seven, and the all-ones flag of each group
  // is registered with the update, so no AND in the next cycle is wider than
  // seven bits. A plain increment maps to a serial chain of about 1.1 ns.
  logic [4:0]  group_full;
  logic [5:0]  group_carry;
  logic [41:0] high_flip;

  always_ff @(posedge result_clk) begin
    for (int group = 0; group < 5; group++)
      group_full[group] <= &base_word[22 + 7 * group +: 7];
  end

  for (genvar group = 0; group < 6; group++) begin : g_group
    if (group == 0) begin : g_first
      assign group_carry[group] = address_carry;
    end else begin : g_next
      assign group_carry[group] = address_carry && &group_full[group-1:0];
    end

    for (genvar position = 0; position < 7; position++) begin : g_bit
      if (position == 0) begin : g_low
        assign high_flip[7 * group] = group_carry[group];
      end else begin : g_high
        assign high_flip[7 * group + position] = group_carry[group]
                                                 && &base_word[22 + 7 * group +: position];
      end
    end
  end

  always_ff @(posedge address_clk) begin
    row1_address_high <= base_word[63:22] ^ high_flip;
  end

  assign row1_address = {row1_address_high, row1_address_low};

  // Rows to the FIFO
  always_ff @(posedge clk) begin
    if (rst || dma_rst) begin
      row0_pending <= 1'b0;
      row1_pending <= 1'b0;
    end else if (a_edge) begin
      row0_pending <= accepted;
      row1_pending <= 1'b0;
    end else if (b_edge) begin
      row0_pending <= 1'b0;
      row1_pending <= row0_pending;
    end
  end

  assign fifo_write = (b_edge && row0_pending) || (a_edge && row1_pending);
  assign fifo_last = a_edge;
  assign fifo_row = a_edge ? {row1_owner, 55'd0, row1_vector, row1_address, 6'd0, 112'd0, row1_index}
                           : {88'd0, row0_producer, 1'b0, row0_eq, 1'b0, row0_kind, row0_cq, 128'd0};

  always_ff @(posedge clk) begin
    if (rst)
      event_taken <= 1'b0;
    else
      event_taken <= pop;
  end

  // Drop counter (top register 1)
  logic [15:0] dropped;

  always_ff @(posedge clk) begin
    if (rst)
      dropped <= 16'd0;
    else if (register_request && mgmt_write)
      dropped <= 16'd0;
    else if (a_edge && computing && !current.enable && dropped != 16'hffff)
      dropped <= dropped + 16'd1;
  end

  // Management answer
  logic answer;

  assign answer = register_request || base_update || control_update || (b_edge && management_reading);

  always_ff @(posedge clk) begin
    if (rst) begin
      management_reading <= 1'b0;
      mgmt_done_eq <= 1'b0;
      answered <= 1'b0;
    end else begin
      if (management_read)
        management_reading <= 1'b1;
      else if (b_edge)
        management_reading <= 1'b0;
      mgmt_done_eq <= answer;
      answered <= mgmt_valid && (answered || answer);
    end
  end

  assign mgmt_rdata_eq = mgmt_target == eqm_pkg::TARGET_REGISTERS ? {48'd0, dropped}
                       : mgmt_table[0] ? control_word : base_word;

  // Sweep after either reset
  logic [6:0] sweep_row;

  always_ff @(posedge clk) begin
    if (rst || dma_rst) begin
      sweeping <= 1'b1;
      sweep_row <= 7'd0;
    end else if (sweeping) begin
      sweep_row <= sweep_row + 7'd1;
      if (sweep_row == 7'd127)
        sweeping <= 1'b0;
    end
  end

  assign swept = !sweeping;

  // Context RAMs
  logic [6:0] access_addr;

  assign access_addr = management_start ? mgmt_addr[6:0] : head.eq;

  eqm_sp128x64_ram u_eq_base_ram (
    .clk(clk),
    .en(sweeping || event_read || management_read || base_update),
    .wr(sweeping || base_update),
    .addr(sweeping ? sweep_row : access_addr),
    .wr_data(sweeping ? 64'd0 : mgmt_wdata),
    .rd_data(base_read)
  );

  eqm_sp128x64_ram u_eq_control_ram (
    .clk(clk),
    .en(sweeping || event_read || management_read || control_update || control_write),
    .wr(sweeping || control_update || control_write),
    .addr(sweeping ? sweep_row : control_write ? row0_eq : access_addr),
    .wr_data(sweeping ? 64'd0 : control_write ? control_next : mgmt_wdata),
    .rd_data(control_read)
  );

endmodule
