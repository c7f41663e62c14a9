bind mme_bank_rmw mme_sram_read_checker u_sram_read_checker (
  .clk (clk),
  .rst_n (rst_n),
  .select_valid (select_valid),
  .select_kind (select_kind),
  .select_row (select_row),
  .select_forward (select_forward),
  .hold (hold),
  .fetch_data (fetch_data),
  .fetch_be (fetch_be),
  .sram_enable (sram_enable),
  .sram_write (sram_write),
  .sram_address (sram_address),
  .sram_write_data (sram_write_data),
  .sram_read_data (sram_read_data),
  .result_valid (result_valid),
  .result_error (result_error),
  .result_data (result_data)
);
