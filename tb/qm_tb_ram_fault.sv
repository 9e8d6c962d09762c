// flips one check bit in every word of each next-pointer macro model on request, word w getting
// check bit w mod 7, because the register interface injects into data bits only
module qm_tb_ram_fault (
  input logic clk
);
  import qm_tb_pkg::*;

  int round = 0;

  always @(posedge clk) begin
    if (ram_fault_round != round) begin
      round = ram_fault_round;
      for (int w = 0; w < 2048; w++) begin
        fakeram7_2048x39.mem[w][32 + w % 7] = ~fakeram7_2048x39.mem[w][32 + w % 7];
      end
      ram_fault_done++;
    end
  end
endmodule

bind fakeram7_2048x39 qm_tb_ram_fault u_fault (.clk(clk));
