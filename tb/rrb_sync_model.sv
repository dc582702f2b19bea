// Synchronizer with path delay
`timescale 1ps / 1fs

// Stands in for rtl/rrb_sync.sv in the crossing testbench only. Each bit reaches the first
// stage after its own path delay, drawn by rrb_cdc_tb for every trial, and a bit that arrives
// inside the aperture before an edge can resolve to its old value for one more edge.
module rrb_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] arrived;
  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;
  realtime          path_delay [WIDTH];
  realtime          arrival [WIDTH];

  // Draw the path delays of a new trial
  always @(rrb_cdc_tb.trial) begin
    for (int i = 0; i < WIDTH; i++) begin
      if (rrb_cdc_tb.spread) path_delay[i] = rrb_cdc_tb.random_delay();
      else if (WIDTH == 1) path_delay[i] = rrb_cdc_tb.base_delay + rrb_cdc_tb.request_lag;
      else path_delay[i] = rrb_cdc_tb.base_delay;
    end
  end

  // Delay each bit to the first stage
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    always @(d[i]) arrived[i] <= #(path_delay[i]) d[i];

    always @(arrived[i]) arrival[i] = $realtime;
  end

  // Sample, with a late resolution inside the aperture
  always @(posedge clk) begin
    for (int i = 0; i < WIDTH; i++) begin
      if (arrived[i] !== stage1[i] && $realtime - arrival[i] < rrb_cdc_tb.aperture && $urandom_range(1) == 1) begin
        stage1[i] <= stage1[i];
        rrb_cdc_tb.late_resolutions++;
      end else begin
        stage1[i] <= arrived[i];
      end
    end
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
