module sumbe_read_probe (
  input logic clk,
  input logic read_enable
);

  always @(posedge clk)
    if (acc_slice.port_checks.banks_idle)
      assert (read_enable === 1'b0)
      else $error("%m: register file read while its slice is idle");

endmodule
