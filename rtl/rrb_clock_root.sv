// Clock and reset root
module rrb_clock_root
  import rrb_pkg::*;
#(
  parameter int NUM_PAIRS = NUM_BANKS / 2
) (
  input  logic                 core_clk,
  input  logic                 scan_clk,
  input  logic                 test_mode,
  input  logic [NUM_PORTS-1:0] rx_clk,
  input  logic                 cfg_sync,
  input  logic                 core_rst_n,
  input  logic                 cfg_rst_n,
  output logic                 clk,
  output logic [NUM_PORTS-1:0] port_rx_clk,
  output logic                 cfg_clk,
  output logic                 cfg_phase,
  output logic [NUM_PORTS-1:0] port_rst_n,
  output logic [NUM_PAIRS-1:0] pair_rst_n,
  output logic                 pool_rst_n,
  output logic                 csr_rst_n,
  output logic                 axi_core_rst_n,
  output logic                 axi_core_early_rst_n,
  output logic                 axi_rst_n,
  output logic                 axi_early_rst_n
);

  logic divider_q;
  logic cfg_phase_q;
  logic core_sync_n;
  logic core_reset_n_q;
  logic [NUM_PORTS-1:0] port_rst_n_q;
  logic [NUM_PAIRS-1:0] pair_rst_n_q;
  logic pool_rst_n_q;
  logic csr_rst_n_q;
  logic axi_core_rst_n_q;
  logic axi_core_early_rst_n_q;
  logic core_late_n_q;
  logic cfg_sync_n;
  logic cfg_reset_n_q;
  logic axi_rst_n_q;

  // Select the scan clock in test mode
  rrb_clock_mux u_core_mux (
    .clk0   (core_clk),
    .clk1   (scan_clk),
    .select (test_mode),
    .clk_out(clk)
  );

  rrb_clock_mux u_rx_mux0 (
    .clk0   (rx_clk[0]),
    .clk1   (scan_clk),
    .select (test_mode),
    .clk_out(port_rx_clk[0])
  );

  rrb_clock_mux u_rx_mux1 (
    .clk0   (rx_clk[1]),
    .clk1   (scan_clk),
    .select (test_mode),
    .clk_out(port_rx_clk[1])
  );

  rrb_clock_mux u_rx_mux2 (
    .clk0   (rx_clk[2]),
    .clk1   (scan_clk),
    .select (test_mode),
    .clk_out(port_rx_clk[2])
  );

  rrb_clock_mux u_rx_mux3 (
    .clk0   (rx_clk[3]),
    .clk1   (scan_clk),
    .select (test_mode),
    .clk_out(port_rx_clk[3])
  );

  // Divide by two, phase set by cfg_sync
  // The divider has no reset, because a core reset alone must not move the
  // phase of the configuration bus. Its phase is undefined until cfg_sync.
  always_ff @(posedge clk) begin
    divider_q <= cfg_sync | ~divider_q;
  end

  rrb_clock_gate u_cfg_gate (
    .clk_in     (clk),
    .enable     (divider_q),
    .test_enable(test_mode),
    .clk_out    (cfg_clk)
  );

  // Mark core cycles that end on a cfg_clk edge
  always_ff @(posedge clk) begin
    cfg_phase_q <= cfg_sync | ~cfg_phase_q;
  end

  assign cfg_phase = cfg_phase_q;

  // Synchronize the core reset
  rrb_reset_sync u_core_reset_sync (
    .clk      (clk),
    .rst_in_n (core_rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_sync_n)
  );

  // Register the core reset once per consumer. Each partition registers it once more for its
  // logic and drops ing_ready from its pin, and the register file takes it one edge after the
  // pool, once the AXI handshakes are low in either phase of cfg_clk.
  always_ff @(posedge clk) begin
    core_reset_n_q <= core_sync_n;
    port_rst_n_q <= {NUM_PORTS{core_sync_n}};
    axi_core_early_rst_n_q <= core_sync_n;
    pair_rst_n_q <= {NUM_PAIRS{core_reset_n_q}};
    pool_rst_n_q <= core_reset_n_q;
    core_late_n_q <= core_reset_n_q;
    csr_rst_n_q <= core_late_n_q;
    axi_core_rst_n_q <= core_late_n_q;
  end

  assign port_rst_n = port_rst_n_q;
  assign pair_rst_n = pair_rst_n_q;
  assign pool_rst_n = pool_rst_n_q;
  assign csr_rst_n = csr_rst_n_q;
  assign axi_core_rst_n = axi_core_rst_n_q;
  assign axi_core_early_rst_n = axi_core_early_rst_n_q;

  // Synchronize the configuration reset
  rrb_reset_sync u_cfg_reset_sync (
    .clk      (cfg_clk),
    .rst_in_n (cfg_rst_n),
    .test_mode(test_mode),
    .rst_out_n(cfg_sync_n)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_reset_n_q <= cfg_sync_n;
    axi_rst_n_q <= cfg_reset_n_q;
  end

  assign axi_rst_n = axi_rst_n_q;
  assign axi_early_rst_n = cfg_reset_n_q;

endmodule
