bind acc_slice sumbe_slice_port_checks port_checks (
  .clk          (clk),
  .rst_n        (rst_n),
  .prod0_valid  (prod0_valid),
  .prod0_marker (prod0_marker),
  .prod0_row    (prod0_row),
  .prod0_col    (prod0_col),
  .prod1_valid  (prod1_valid),
  .prod1_marker (prod1_marker),
  .prod1_row    (prod1_row),
  .prod1_col    (prod1_col),
  .drain_go     (drain_go),
  .drain_len    (drain_len),
  .drain_ready  (drain_ready),
  .drain_idle   (drain_idle),
  .drain_valid  (drain_valid)
);

bind fakeregfile_128x64 sumbe_read_probe read_probe (
  .clk         (rclk),
  .read_enable (ren_in)
);
