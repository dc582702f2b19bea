// Partition clock gate and receive reset
module rrb_port_clock (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic busy,
  input  logic scan_en,
  input  logic test_mode,
  output logic gated_clk,

  input  logic rx_clk,
  input  logic rx_rst_n,
  output logic rx_rst_sync_n
);

  // Enable flop beside the gate, on while the core is in reset
  logic gate_enable;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) gate_enable <= 1'b1;
    else gate_enable <= busy;
  end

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
