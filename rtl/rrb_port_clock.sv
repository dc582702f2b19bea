// Partition clock gate and receive reset
module rrb_port_clock (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic busy,
  input  logic wake,
  input  logic scan_en,
  input  logic test_mode,
  output logic gated_clk,
  output logic gate_open,

  input  logic rx_clk,
  input  logic rx_rst_n,
  output logic rx_rst_sync_n
);

  // Count idle edges after the last busy cycle. The wake input comes straight from a pin late
  // in the cycle, so it joins here rather than in the busy term, whose OR of eleven terms put it
  // three gates deeper (-42.8 ps at SS after the tree in run P27).
  logic [3:0] settle_count;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || busy || wake) settle_count <= '1;
    else if (settle_count != '0) settle_count <= settle_count - 1'b1;
  end

  // Enable flop beside the gate, on while the core is in reset. The gate stays open for 15
  // edges after the last busy cycle, because the round-trip filter, the window and the
  // admission registers settle up to ten edges after the word or register write that moved them.
  logic gate_enable;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) gate_enable <= 1'b1;
    else gate_enable <= busy | wake | (settle_count != '0);
  end

  // Flag the edges that reach the gated registers
  assign gate_open = gate_enable | scan_en | test_mode;

  rrb_clock_gate u_gate (
    .clk_in     (core_clk),
    .enable     (gate_enable),
    .test_enable(scan_en | test_mode),
    .clk_out    (gated_clk)
  );

  // Receive reset
  rrb_reset_sync u_rx_reset_sync (
    .clk      (rx_clk),
    .rst_in_n (rx_rst_n),
    .test_mode(test_mode),
    .rst_out_n(rx_rst_sync_n)
  );

endmodule
