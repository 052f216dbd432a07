// Counts the core cycles in which each bank reads and writes, over a run of the testbench.
module bank_rates;

  fra_tb u_bench ();

  longint cycles;
  longint reads [8];
  longint writes [8];

  initial begin
    cycles = 0;
    for (int bank = 0; bank < 8; bank++) begin
      reads[bank] = 0;
      writes[bank] = 0;
    end
  end

  always @(posedge u_bench.dut.u_queue.clk) begin
    cycles <= cycles + 1;
    for (int bank = 0; bank < 8; bank++) begin
      reads[bank] <= reads[bank] + longint'(u_bench.dut.u_queue.read_enable[bank]);
      writes[bank] <= writes[bank] + longint'(u_bench.dut.u_queue.write_enable[bank]);
    end
  end

  final begin
    for (int bank = 0; bank < 8; bank++) begin
      $display("RATES bank %0d: %0d reads, %0d writes in %0d cycles", bank, reads[bank], writes[bank], cycles);
    end
  end

endmodule
