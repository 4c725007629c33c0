// Counts the edges on which each bank reads and writes, over a whole run.
module sumbe_bank_rate_probe (
  input logic clk,
  input logic read_enable,
  input logic write_enable
);

  longint cycles = 0, reads = 0, writes = 0;

  // Sampled on the edge that the register file takes, which is also the edge a gate on its clock would pass.
  always @(posedge clk) begin
    cycles++;
    if (read_enable === 1'b1) reads++;
    if (write_enable === 1'b1) writes++;
  end

  final $display("BANK RATE %m cycles %0d reads %0d writes %0d read_rate %.4f write_rate %.4f",
                 cycles, reads, writes, real'(reads) / cycles, real'(writes) / cycles);

endmodule

bind acc_sram sumbe_bank_rate_probe rate_probe (
  .clk          (clk),
  .read_enable  (read_enable),
  .write_enable (write_enable)
);
