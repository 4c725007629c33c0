// Tile base step of the release 1.1 configuration block against a plain add.
module acc_config_step_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        config_write = 1'b0;
  logic [32:0] config_value = '0;
  logic        marker_written = 1'b0;
  logic        config_quiet;
  logic        cfg_saturate;
  logic [31:0] tile_label;
  int          checks = 0;
  int          errors = 0;

  acc_config dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .front_busy     (1'b0),
    .config_quiet   (config_quiet),
    .config_write   (config_write),
    .config_value   (config_value),
    .marker_written (marker_written),
    .cfg_saturate   (cfg_saturate),
    .tile_label     (tile_label)
  );

  always #5 clk = ~clk;

  // Configure a base, then two markers: the second tile is labelled base + 1.
  task automatic check_step(input logic [31:0] base);
    @(negedge clk);
    config_write = 1'b1;
    config_value = {1'b1, base};
    @(negedge clk);
    config_write = 1'b0;
    marker_written = 1'b1;
    @(negedge clk);
    @(negedge clk);
    marker_written = 1'b0;
    checks++;
    if (tile_label !== base + 32'd1) begin
      errors++;
      if (errors <= 10)
        $display("base %h: second tile labelled %h", base, tile_label);
    end
  endtask

  initial begin
    repeat (2) @(negedge clk);
    rst_n = 1'b1;

    // RUNS OF ONES
    for (int width = 0; width < 32; width++) begin
      check_step((32'd1 << width) - 32'd1);
      check_step(~((32'd1 << width) - 32'd1));
      check_step(32'd1 << width);
      check_step(~(32'd1 << width));
    end

    // RANDOM BASES
    for (int count = 0; count < 20000; count++)
      check_step($urandom);
    for (int count = 0; count < 20000; count++)
      check_step($urandom | ((32'd1 << ($urandom % 32)) - 32'd1));

    if (errors == 0)
      $display("STEP PASS %0d bases", checks);
    else
      $display("STEP FAIL %0d of %0d bases", errors, checks);
    $finish;
  end

endmodule
