// Binds the slice checkers of eqm_watchers.svh, for tb/run_watched.sh

bind eqm_slice_clock eqm_gate_watch u_gate_watch (
  .clk_core(clk_core),
  .rst_n(rst_n),
  .enable(enable),
  .cpl_wake(cpl_wake),
  .arm_valid(arm_valid),
  .tick(tick),
  .ring_in_valid(u_ring.ring_in_valid),
  .ring_out_valid(u_ring.ring_out_valid),
  .ring_out_ready(u_ring.ring_out_ready),
  .evq_valid(u_evq.evq_valid),
  .evq_ready(u_evq.evq_ready)
);

bind eqm_cq_pipe eqm_bank_watch u_bank_watch (
  .clk(clk),
  .rst(rst),
  .read_enable(bank_rd_en),
  .read_row(bank_rd_addr),
  .s2_valid(s2.valid),
  .s2_cq(s2.cq),
  .s2_select(s2_select),
  .k2_valid(k2_valid),
  .k2_cq(k2.cq),
  .k2_select(k2_select)
);
