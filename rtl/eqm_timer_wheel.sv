// Timer wheel: 64 slots of one bit per CQ, in two single-port banks split on
// CQ bit 8, four words of each slot per bank. A tick adds one owed slot, and
// the scan pointer works through the owed slots in order, reading and clearing
// each word and handing its bits to the pipe as fires. Sets wait in a small
// queue and are merged per word into one read and one write. A queued set for
// the slot under the scan pointer is fired straight from the queue, which is
// how sets that arrive during or after their slot's scan fire at once.
module eqm_timer_wheel (
  input  logic        clk,
  input  logic        rst,
  input  logic        tick,
  input  logic        tset_valid,
  input  logic [8:0]  tset_cq,
  input  logic [5:0]  tset_slot,
  output logic        tset_room,
  output logic [5:0]  slot_now,
  output logic [5:0]  slot_scan,
  output logic        fire_valid,
  output logic [8:0]  fire_cq,
  output logic [5:0]  fire_slot,
  input  logic        fire_ready,
  input  logic        ring_valid,
  input  logic        ring_write,
  input  logic [8:0]  ring_address,
  input  logic [63:0] ring_wdata,
  output logic        ring_ready,
  output logic        ring_done,
  output logic [63:0] ring_rdata,
  output logic        swept,
  output logic        busy
);

  localparam int QUEUE_DEPTH = 12;
  localparam int INDEX_BITS = $clog2(QUEUE_DEPTH);

  // The pipe can still deliver six sets after it last saw room: four in its
  // stages and two taken while its registered hold catches up.
  localparam int ROOM_MARGIN = 6;
  localparam logic [6:0] MAX_OWED = 7'd64;

  typedef enum logic [1:0] {
    BANK_IDLE,
    SCAN_CLEAR,
    SET_WAIT,
    SET_WRITE
  } bank_state_t;

  typedef enum logic [1:0] {
    READ_NONE,
    READ_SCAN,
    READ_SET,
    READ_RING
  } read_kind_t;

  // Pointers
  logic [5:0] scan_slot;
  logic [6:0] owed;
  logic [6:0] owed_next;
  logic [5:0] scan_slot_next;
  logic [2:0] scan_word [2];
  logic       scan_idle;
  logic       scan_start;

  // Set queue
  logic [QUEUE_DEPTH-1:0] queue_valid;
  logic [QUEUE_DEPTH-1:0] queue_valid_next;
  logic [8:0]             queue_cq [QUEUE_DEPTH];
  logic [5:0]             queue_slot [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] due;
  logic [INDEX_BITS-1:0]  due_index;
  logic [INDEX_BITS-1:0]  free_index;
  logic [INDEX_BITS:0]    free_count;

  // Banks
  bank_state_t bank_state [2];
  read_kind_t  read1_kind [2];
  read_kind_t  read2_kind [2];
  logic [7:0]  bank_address [2];
  logic [63:0] read_data [2];
  logic [5:0]  read1_slot [2];
  logic [5:0]  read2_slot [2];
  logic [1:0]  read1_group [2];
  logic [1:0]  read2_group [2];
  logic        memory_enable [2];
  logic        memory_write [2];
  logic [7:0]  memory_address [2];
  logic [63:0] memory_wdata [2];
  logic [63:0] memory_rdata [2];
  logic        start_ring [2];
  logic        start_scan [2];
  logic        start_set [2];
  logic        set_found [2];
  logic        set_candidate [2];
  logic [INDEX_BITS-1:0] set_index [2];
  logic        set_bank;
  logic        set_turn;
  logic [INDEX_BITS-1:0] set_pick;
  logic        set_writing;
  logic        write_bank;
  logic [QUEUE_DEPTH-1:0] set_match;
  logic [63:0] set_merge;
  logic        ring_bank;
  logic [7:0]  sweep_address;

  // Fire buffers, one word per bank
  logic [63:0] fire_mask [2];
  logic [5:0]  fire_mask_slot [2];
  logic [1:0]  fire_mask_group [2];
  logic [5:0]  fire_bit [2];
  logic        fire_load;

  // Owed slots and the scan pointer
  assign scan_idle = (scan_word[0] == 3'd4) & (scan_word[1] == 3'd4);
  assign scan_start = swept & scan_idle & (owed != 7'd0) & !(|due) &
                      !(tset_valid & (tset_slot == scan_slot));
  assign scan_slot_next = scan_start ? scan_slot + 6'd1 : scan_slot;

  always_comb begin
    owed_next = owed;
    if (tick & !scan_start & (owed != MAX_OWED))
      owed_next = owed + 7'd1;
    else if (scan_start & !tick)
      owed_next = owed - 7'd1;
  end

  // A lag of a whole turn or more owes every slot once, so further ticks are
  // not counted. slot_now then reads S+63 and every new deadline is clamped.
  always_ff @(posedge clk) begin
    if (rst) begin
      scan_slot <= 6'd0;
      owed <= 7'd0;
      slot_now <= 6'd0;
    end else begin
      scan_slot <= scan_slot_next;
      owed <= owed_next;
      slot_now <= scan_slot_next + ((owed_next > 7'd63) ? 6'd63 : owed_next[5:0]);
    end
  end

  assign slot_scan = scan_slot;

  // Queue lookups
  always_comb begin
    due_index = '0;
    free_index = '0;
    for (int entry = QUEUE_DEPTH - 1; entry >= 0; entry--) begin
      due[entry] = queue_valid[entry] & (queue_slot[entry] == scan_slot);
      if (due[entry])
        due_index = INDEX_BITS'(entry);
      if (!queue_valid[entry])
        free_index = INDEX_BITS'(entry);
    end
  end

  // A set job reads the word of the lowest queued entry of its bank that is
  // not due. Two cycles later it writes the word back with every entry for
  // that word still queued, including those that came in meanwhile.
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      set_found[bank] = 1'b0;
      set_index[bank] = '0;
      for (int entry = QUEUE_DEPTH - 1; entry >= 0; entry--) begin
        if (queue_valid[entry] & !due[entry] & (queue_cq[entry][8] == 1'(bank))) begin
          set_found[bank] = 1'b1;
          set_index[bank] = INDEX_BITS'(entry);
        end
      end
    end
  end

  // Job choice per bank: sweep, then ring, then scan, then sets
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      start_ring[bank] = swept & (bank_state[bank] == BANK_IDLE) &
                         ring_valid & (ring_address[8] == 1'(bank));
      start_scan[bank] = swept & (bank_state[bank] == BANK_IDLE) & !start_ring[bank] &
                         (scan_word[bank] != 3'd4) & (fire_mask[bank] == '0) &
                         (read1_kind[bank] != READ_SCAN) & (read2_kind[bank] != READ_SCAN);
      set_candidate[bank] = swept & (bank_state[bank] == BANK_IDLE) & !start_ring[bank] &
                            !start_scan[bank] & set_found[bank];
    end
  end

  // Set jobs start one per cycle, taking turns when both banks want one, so
  // the two banks never write back in the same cycle and share one merge.
  assign set_bank = (set_candidate[0] & set_candidate[1]) ? set_turn : set_candidate[1];
  assign start_set[0] = set_candidate[0] & !set_bank;
  assign start_set[1] = set_candidate[1] & set_bank;
  assign set_pick = set_index[set_bank];
  assign set_writing = (bank_state[0] == SET_WRITE) | (bank_state[1] == SET_WRITE);
  assign write_bank = bank_state[1] == SET_WRITE;

  always_comb begin
    set_merge = '0;
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      set_match[entry] = set_writing & queue_valid[entry] & !due[entry] &
                         ({queue_slot[entry], queue_cq[entry][8:6]} ==
                          {bank_address[write_bank][7:2], write_bank, bank_address[write_bank][1:0]});
      if (set_match[entry])
        set_merge[queue_cq[entry][5:0]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      set_turn <= 1'b0;
    else if (set_candidate[0] & set_candidate[1])
      set_turn <= !set_turn;
  end

  assign ring_ready = start_ring[0] | start_ring[1];

  // Bank ports
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      memory_enable[bank] = 1'b0;
      memory_write[bank] = 1'b0;
      memory_address[bank] = bank_address[bank];
      memory_wdata[bank] = '0;
      if (!swept) begin
        memory_enable[bank] = 1'b1;
        memory_write[bank] = 1'b1;
        memory_address[bank] = sweep_address;
      end else if (start_ring[bank]) begin
        memory_enable[bank] = 1'b1;
        memory_write[bank] = ring_write;
        memory_address[bank] = ring_address[7:0];
        memory_wdata[bank] = ring_wdata;
      end else if (start_scan[bank]) begin
        memory_enable[bank] = 1'b1;
        memory_address[bank] = {scan_slot, scan_word[bank][1:0]};
      end else if (start_set[bank]) begin
        memory_enable[bank] = 1'b1;
        memory_address[bank] = {queue_slot[set_pick], queue_cq[set_pick][7:6]};
      end else if (bank_state[bank] == SCAN_CLEAR) begin
        memory_enable[bank] = 1'b1;
        memory_write[bank] = 1'b1;
      end else if (bank_state[bank] == SET_WRITE) begin
        memory_enable[bank] = 1'b1;
        memory_write[bank] = 1'b1;
        memory_wdata[bank] = read_data[bank] | set_merge;
      end
    end
  end

  eqm_sp256x64_ram u_timer_bank0 (
    .clk(clk),
    .en(memory_enable[0]),
    .wr(memory_write[0]),
    .addr(memory_address[0]),
    .wr_data(memory_wdata[0]),
    .rd_data(memory_rdata[0])
  );

  eqm_sp256x64_ram u_timer_bank1 (
    .clk(clk),
    .en(memory_enable[1]),
    .wr(memory_write[1]),
    .addr(memory_address[1]),
    .wr_data(memory_wdata[1]),
    .rd_data(memory_rdata[1])
  );

  // Sweep after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_address <= 8'd0;
      swept <= 1'b0;
    end else if (!swept) begin
      sweep_address <= sweep_address + 8'd1;
      swept <= sweep_address == 8'hff;
    end
  end

  // Bank sequencers and read pipelines
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (rst) begin
        bank_state[bank] <= BANK_IDLE;
        read1_kind[bank] <= READ_NONE;
        read2_kind[bank] <= READ_NONE;
        scan_word[bank] <= 3'd4;
      end else begin
        read2_kind[bank] <= read1_kind[bank];
        read1_kind[bank] <= READ_NONE;
        if (scan_start)
          scan_word[bank] <= 3'd0;
        case (bank_state[bank])
          BANK_IDLE: begin
            if (start_ring[bank] & !ring_write) begin
              read1_kind[bank] <= READ_RING;
            end else if (start_scan[bank]) begin
              read1_kind[bank] <= READ_SCAN;
              bank_state[bank] <= SCAN_CLEAR;
            end else if (start_set[bank]) begin
              read1_kind[bank] <= READ_SET;
              bank_state[bank] <= SET_WAIT;
            end
          end
          SCAN_CLEAR: begin
            scan_word[bank] <= scan_word[bank] + 3'd1;
            bank_state[bank] <= BANK_IDLE;
          end
          SET_WAIT: begin
            bank_state[bank] <= SET_WRITE;
          end
          default: begin
            bank_state[bank] <= BANK_IDLE;
          end
        endcase
      end
    end
  end

  // The macro's clock-to-output is long, so its data goes straight into
  // read_data and is used only a cycle later.
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (read1_kind[bank] != READ_NONE)
        read_data[bank] <= memory_rdata[bank];
      read2_slot[bank] <= read1_slot[bank];
      read2_group[bank] <= read1_group[bank];
      if (start_scan[bank]) begin
        read1_slot[bank] <= scan_slot;
        read1_group[bank] <= scan_word[bank][1:0];
      end
      if (start_ring[bank] | start_scan[bank] | start_set[bank])
        bank_address[bank] <= memory_address[bank];
    end
  end

  // Ring response, shown while the read word is in read_data
  always_ff @(posedge clk) begin
    if (rst) begin
      ring_done <= 1'b0;
    end else begin
      ring_done <= (ring_ready & ring_write) |
                   (read1_kind[0] == READ_RING) | (read1_kind[1] == READ_RING);
    end
    if (ring_ready)
      ring_bank <= ring_address[8];
  end

  assign ring_rdata = read_data[ring_bank];

  // Fires: due queue entries first, then bank 0's word, then bank 1's
  assign fire_load = !fire_valid | fire_ready;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      fire_bit[bank] = 6'd0;
      for (int position = 63; position >= 0; position--) begin
        if (fire_mask[bank][position])
          fire_bit[bank] = 6'(position);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fire_valid <= 1'b0;
      fire_mask[0] <= '0;
      fire_mask[1] <= '0;
    end else begin
      if (fire_load) begin
        fire_valid <= (|due) | (fire_mask[0] != '0) | (fire_mask[1] != '0);
        if (|due) begin
          fire_cq <= queue_cq[due_index];
          fire_slot <= queue_slot[due_index];
        end else if (fire_mask[0] != '0) begin
          fire_cq <= {1'b0, fire_mask_group[0], fire_bit[0]};
          fire_slot <= fire_mask_slot[0];
          fire_mask[0] <= fire_mask[0] & (fire_mask[0] - 64'd1);
        end else if (fire_mask[1] != '0) begin
          fire_cq <= {1'b1, fire_mask_group[1], fire_bit[1]};
          fire_slot <= fire_mask_slot[1];
          fire_mask[1] <= fire_mask[1] & (fire_mask[1] - 64'd1);
        end
      end
      for (int bank = 0; bank < 2; bank++) begin
        if (read2_kind[bank] == READ_SCAN) begin
          fire_mask[bank] <= read_data[bank];
          fire_mask_slot[bank] <= read2_slot[bank];
          fire_mask_group[bank] <= read2_group[bank];
        end
      end
    end
  end

  // Set queue
  always_comb begin
    queue_valid_next = queue_valid;
    if (fire_load & (|due))
      queue_valid_next[due_index] = 1'b0;
    queue_valid_next = queue_valid_next & ~set_match;
    if (tset_valid)
      queue_valid_next[free_index] = 1'b1;
  end

  always_comb begin
    free_count = '0;
    for (int entry = 0; entry < QUEUE_DEPTH; entry++)
      free_count = free_count + (INDEX_BITS + 1)'(!queue_valid_next[entry]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= '0;
      tset_room <= 1'b0;
    end else begin
      queue_valid <= queue_valid_next;
      tset_room <= swept & (free_count >= (INDEX_BITS + 1)'(ROOM_MARGIN));
    end
    if (tset_valid) begin
      queue_cq[free_index] <= tset_cq;
      queue_slot[free_index] <= tset_slot;
    end
  end

  assign busy = !swept | (owed != 7'd0) | !scan_idle | (|queue_valid) | fire_valid |
                (fire_mask[0] != '0) | (fire_mask[1] != '0) |
                (bank_state[0] != BANK_IDLE) | (bank_state[1] != BANK_IDLE) |
                (read1_kind[0] != READ_NONE) | (read1_kind[1] != READ_NONE) |
                (read2_kind[0] != READ_NONE) | (read2_kind[1] != READ_NONE) | ring_done;

  logic fire_overwrite;
  logic double_write;

  assign fire_overwrite = ((read2_kind[0] == READ_SCAN) & (fire_mask[0] != '0)) |
                          ((read2_kind[1] == READ_SCAN) & (fire_mask[1] != '0));

  assign double_write = (bank_state[0] == SET_WRITE) & (bank_state[1] == SET_WRITE);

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

  one_write_back: assert property (@(posedge clk) disable iff (rst || !checks_on) !double_write);
  queue_never_full: assert property (@(posedge clk) disable iff (rst || !checks_on) !(tset_valid && (&queue_valid)));
  fire_buffer_free: assert property (@(posedge clk) disable iff (rst || !checks_on) !fire_overwrite);
`endif

endmodule
