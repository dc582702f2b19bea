// Scan shift testbench
`timescale 1ns/1ps
module scan_shift_tb #(
  parameter int CHAINS = 4
);

  localparam int MARGIN = 64;
  localparam int MAX_CYCLES = 8192;

  logic scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

`ifdef TOP_LEVEL
  // Shift mode at the top, where the clock root selects scan_clk and the
  // functional clocks stay low
  bitonto_rrb dut (
    .core_clk  (1'b0),
    .core_rst_n(1'b1),
    .cfg_sync  (1'b0),
    .cfg_rst_n (1'b1),
    .rx_clk0   (1'b0),
    .rx_rst_n0 (1'b1),
    .rx_clk1   (1'b0),
    .rx_rst_n1 (1'b1),
    .rx_clk2   (1'b0),
    .rx_rst_n2 (1'b1),
    .rx_clk3   (1'b0),
    .rx_rst_n3 (1'b1),
    .scan_clk  (scan_clk),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  // Shift mode, scan_clk on both clock pins
  `DUT dut (
    .core_clk  (scan_clk),
    .rx_clk    (scan_clk),
    .core_rst_n(1'b1),
    .rx_rst_n  (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  int lengths [CHAINS];
  int cycles;
  int failures;
  int length;
  int mismatch;
  logic expected;
  bit sent [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];

  initial begin

    // Read the expected lengths
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length)) begin
        $display("FAIL chain %0d: no length given", chain);
        $finish;
      end
      lengths[chain] = length;
      if (lengths[chain] + MARGIN > cycles) cycles = lengths[chain] + MARGIN;
    end
    if (cycles > MAX_CYCLES) begin
      $display("FAIL chain lengths above %0d flops", MAX_CYCLES - MARGIN);
      $finish;
    end
    $display("Shifting %0d cycles", cycles);

    // Shift random bits in and record the outputs
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = $urandom_range(0, 1);
        scan_in[chain] = sent[chain][cycle];
      end
      #4 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
      // Sample at the end of the low phase, where the tester strobes, so that a chain
      // that ends on a lockup latch shows the bit that its latch opened on
      #1;
      for (int chain = 0; chain < CHAINS; chain++) seen[chain][cycle] = scan_out[chain];
      if (cycle % 1000 == 0) $display("  cycle %0d", cycle);
    end

    // Compare each output with its input one chain length earlier. Every
    // scan flop has only QN, so an odd length inverts.
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = lengths[chain];
      mismatch = -1;
      for (int cycle = length - 1; cycle < cycles; cycle++) begin
        expected = sent[chain][cycle - length + 1] ^ length[0];
        if (seen[chain][cycle] !== expected && mismatch < 0) mismatch = cycle;
      end
      if (mismatch < 0) begin
        $display("PASS chain %0d: %0d flops, %0d bits compared", chain, length, cycles - length + 1);
      end else begin
        $display("FAIL chain %0d: %0d flops, first mismatch at cycle %0d (scan_out %b)",
                 chain, length, mismatch, seen[chain][mismatch]);
        failures++;
      end
    end
    $display("%0d chains failed", failures);
    $finish;
  end

endmodule
