`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int CYCLES = `SCAN_CYCLES;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  logic [16:0] expected [CHAINS];   // {inverted, length}
  logic [CHAINS-1:0] sent [CYCLES];
  int mismatches [CHAINS];
  int total_mismatches = 0;
  int checks = 0;
  int seed = 7;

  // Both clocks of the top shift together
  `SCAN_DESIGN dut (
    .clk(clk),
`ifdef SCAN_PCLK
    .pclk(clk),
`endif
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    $readmemh(`SCAN_EXPECT, expected);
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = $random(seed) & 1;
      end
      sent[cycle] = scan_in;
      #4;

      // A bit reaches scan_out after as many edges as its chain has flops
      for (int chain = 0; chain < CHAINS; chain++) begin
        int length;
        length = int'(expected[chain][15:0]);
        if (cycle >= length) begin
          checks++;
          if (scan_out[chain] !== (sent[cycle - length][chain] ^ expected[chain][16])) begin
            mismatches[chain]++;
          end
        end
      end

      #1 clk = 1'b1;
      #5 clk = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan shift: chain %0d, %0d flops, %0d mismatches", chain, expected[chain][15:0], mismatches[chain]);
      total_mismatches += mismatches[chain];
    end
    $display("scan shift: %0d mismatches in %0d checks", total_mismatches, checks);
    $finish;
  end

endmodule
