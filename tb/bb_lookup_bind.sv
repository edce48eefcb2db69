// Lookup lane monitor in the hub

bind bb_hub bb_lookup_monitor u_lookup_monitor (
  .core_clk   (core_clk),
  .core_rst_n (core_rst_n),
  .lkq_valid  (lkq_valid),
  .lkq_addr   (lkq_addr),
  .lkq_credit (lkq_credit),
  .lkr_valid  (lkr_valid),
  .lkr_data   (lkr_data),
  .lkr_waited (lkr_waited),
  .table_valid(table_op_valid),
  .bank_write (west_bank_write[0]),
  .bank_addr  (west_bank_addr[0]),
  .bank_wdata (table_op_wdata)
);
