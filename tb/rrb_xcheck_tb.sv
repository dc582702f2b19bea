// Four-state reset check
`timescale 1ps / 1fs

module rrb_xcheck_tb;

  localparam int CHECK_CYCLES = 400;
  localparam int PROGRESS_CYCLES = 100;

  // Hold every reset for the deepest domain plus two edges
  // The core reset reaches a gated register after five core edges (reset
  // synchronizer, root register, per-consumer register, gate enable flop, the
  // register itself). The cfg reset needs four cfg_clk edges (reset
  // synchronizer, two root registers, the slave) and cfg_clk only runs from
  // the edge after cfg_sync, so it sets the hold. The receive reset needs two
  // rx_clk edges and is covered.
  localparam int CFG_SYNC_EDGE = 2;
  localparam int CORE_DEPTH = 5;
  localparam int CFG_DEPTH = 4;
  localparam int CORE_HOLD = CORE_DEPTH + 2;
  localparam int CFG_HOLD = CFG_SYNC_EDGE + 2 * (CFG_DEPTH + 2) - 1;
  localparam int RESET_CYCLES = (CFG_HOLD > CORE_HOLD) ? CFG_HOLD : CORE_HOLD;

  localparam realtime CORE_HALF = 444.445;
  localparam realtime RX_HALF = 533.28;

  // Clocks
  logic core_clk = 1'b0;
  logic rx_clk0 = 1'b0;
  logic rx_clk1 = 1'b0;
  logic rx_clk2 = 1'b0;
  logic rx_clk3 = 1'b0;
  logic scan_clk = 1'b0;

  always #(CORE_HALF) core_clk = ~core_clk;

  // Start the receive clocks at unrelated phases
  initial begin
    #(131.0);
    forever #(RX_HALF) rx_clk0 = ~rx_clk0;
  end

  initial begin
    #(389.0);
    forever #(RX_HALF) rx_clk1 = ~rx_clk1;
  end

  initial begin
    #(617.0);
    forever #(RX_HALF) rx_clk2 = ~rx_clk2;
  end

  initial begin
    #(853.0);
    forever #(RX_HALF) rx_clk3 = ~rx_clk3;
  end

  // Resets and divider phase
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic rx_rst_n0 = 1'b0;
  logic rx_rst_n1 = 1'b0;
  logic rx_rst_n2 = 1'b0;
  logic rx_rst_n3 = 1'b0;
  logic cfg_sync = 1'b0;

  // Idle inputs
  logic [3:0] egr_ready = 4'h0;
  logic axi_bready = 1'b1;
  logic axi_rready = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;

  // Outputs
  logic [3:0] ing_ready;
  logic [3:0] egr_valid;
  logic [3:0] egr_sof;
  logic [3:0] egr_eof;
  logic [3:0] egr_abort;
  logic [3:0] egr_probe;
  logic axi_awready;
  logic axi_wready;
  logic axi_bvalid;
  logic axi_arready;
  logic axi_rvalid;
  logic [19:0] scan_out;

  bitonto_rrb dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .cfg_sync     (cfg_sync),
    .cfg_rst_n    (cfg_rst_n),
    .ing0_valid   (1'b0),
    .ing0_ready   (ing_ready[0]),
    .ing0_data    (256'd0),
    .ing0_sof     (1'b0),
    .ing0_eof     (1'b0),
    .ing0_bytes   (5'd0),
    .ing1_valid   (1'b0),
    .ing1_ready   (ing_ready[1]),
    .ing1_data    (256'd0),
    .ing1_sof     (1'b0),
    .ing1_eof     (1'b0),
    .ing1_bytes   (5'd0),
    .ing2_valid   (1'b0),
    .ing2_ready   (ing_ready[2]),
    .ing2_data    (256'd0),
    .ing2_sof     (1'b0),
    .ing2_eof     (1'b0),
    .ing2_bytes   (5'd0),
    .ing3_valid   (1'b0),
    .ing3_ready   (ing_ready[3]),
    .ing3_data    (256'd0),
    .ing3_sof     (1'b0),
    .ing3_eof     (1'b0),
    .ing3_bytes   (5'd0),
    .egr0_valid   (egr_valid[0]),
    .egr0_ready   (egr_ready[0]),
    .egr0_data    (),
    .egr0_sof     (egr_sof[0]),
    .egr0_eof     (egr_eof[0]),
    .egr0_bytes   (),
    .egr0_seq     (),
    .egr0_abort   (egr_abort[0]),
    .egr0_probe   (egr_probe[0]),
    .egr0_probe_ts(),
    .egr1_valid   (egr_valid[1]),
    .egr1_ready   (egr_ready[1]),
    .egr1_data    (),
    .egr1_sof     (egr_sof[1]),
    .egr1_eof     (egr_eof[1]),
    .egr1_bytes   (),
    .egr1_seq     (),
    .egr1_abort   (egr_abort[1]),
    .egr1_probe   (egr_probe[1]),
    .egr1_probe_ts(),
    .egr2_valid   (egr_valid[2]),
    .egr2_ready   (egr_ready[2]),
    .egr2_data    (),
    .egr2_sof     (egr_sof[2]),
    .egr2_eof     (egr_eof[2]),
    .egr2_bytes   (),
    .egr2_seq     (),
    .egr2_abort   (egr_abort[2]),
    .egr2_probe   (egr_probe[2]),
    .egr2_probe_ts(),
    .egr3_valid   (egr_valid[3]),
    .egr3_ready   (egr_ready[3]),
    .egr3_data    (),
    .egr3_sof     (egr_sof[3]),
    .egr3_eof     (egr_eof[3]),
    .egr3_bytes   (),
    .egr3_seq     (),
    .egr3_abort   (egr_abort[3]),
    .egr3_probe   (egr_probe[3]),
    .egr3_probe_ts(),
    .rx_clk0      (rx_clk0),
    .rx_rst_n0    (rx_rst_n0),
    .rx0_valid    (1'b0),
    .rx0_data     (64'd0),
    .rx_clk1      (rx_clk1),
    .rx_rst_n1    (rx_rst_n1),
    .rx1_valid    (1'b0),
    .rx1_data     (64'd0),
    .rx_clk2      (rx_clk2),
    .rx_rst_n2    (rx_rst_n2),
    .rx2_valid    (1'b0),
    .rx2_data     (64'd0),
    .rx_clk3      (rx_clk3),
    .rx_rst_n3    (rx_rst_n3),
    .rx3_valid    (1'b0),
    .rx3_data     (64'd0),
    .axi_awvalid  (1'b0),
    .axi_awready  (axi_awready),
    .axi_awaddr   (12'd0),
    .axi_wvalid   (1'b0),
    .axi_wready   (axi_wready),
    .axi_wdata    (32'd0),
    .axi_wstrb    (4'd0),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bresp    (),
    .axi_arvalid  (1'b0),
    .axi_arready  (axi_arready),
    .axi_araddr   (12'd0),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rdata    (),
    .axi_rresp    (),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Partition outputs toward the top
  logic [3:0] pw_valid;
  logic [3:0] pr_valid;
  logic [3:0] csr_ack;

  assign pw_valid = {dut.u_port3.pw_valid, dut.u_port2.pw_valid, dut.u_port1.pw_valid, dut.u_port0.pw_valid};
  assign pr_valid = {dut.u_port3.pr_valid, dut.u_port2.pr_valid, dut.u_port1.pr_valid, dut.u_port0.pr_valid};
  assign csr_ack = {dut.u_port3.csr_ack, dut.u_port2.csr_ack, dut.u_port1.csr_ack, dut.u_port0.csr_ack};

  // Count core edges and pace the egress sink at 25 of 36 cycles
  int edge_count = 0;

  always @(posedge core_clk) begin
    edge_count <= edge_count + 1;
    egr_ready <= ((edge_count % 36) < 25) ? 4'hF : 4'h0;
  end

  // Pulse cfg_sync for one core cycle inside the reset
  initial begin
    wait (edge_count == CFG_SYNC_EDGE - 1);
    @(negedge core_clk);
    cfg_sync = 1'b1;
    @(negedge core_clk);
    cfg_sync = 1'b0;
  end

  // Release every reset together between core edges
  logic checking = 1'b0;

  initial begin
    $timeformat(-12, 3, " ps", 0);
    $display("xcheck: holding resets for %0d core cycles", RESET_CYCLES);
    wait (edge_count == RESET_CYCLES);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    rx_rst_n0 = 1'b1;
    rx_rst_n1 = 1'b1;
    rx_rst_n2 = 1'b1;
    rx_rst_n3 = 1'b1;
    checking = 1'b1;
    $display("xcheck: resets released at %0t", $realtime);
  end

  // Control outputs and their names
  localparam int NUM_CONTROLS = 6 * 4 + 6 + 3 * 4;

  logic [NUM_CONTROLS-1:0] control_unknown;
  int unknown_count [NUM_CONTROLS];
  realtime first_unknown [NUM_CONTROLS];
  int checked_edges = 0;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      control_unknown[6 * n + 0] = $isunknown(ing_ready[n]);
      control_unknown[6 * n + 1] = $isunknown(egr_valid[n]);
      control_unknown[6 * n + 2] = $isunknown(egr_sof[n]);
      control_unknown[6 * n + 3] = $isunknown(egr_eof[n]);
      control_unknown[6 * n + 4] = $isunknown(egr_abort[n]);
      control_unknown[6 * n + 5] = $isunknown(egr_probe[n]);
      control_unknown[30 + 3 * n + 0] = $isunknown(pw_valid[n]);
      control_unknown[30 + 3 * n + 1] = $isunknown(pr_valid[n]);
      control_unknown[30 + 3 * n + 2] = $isunknown(csr_ack[n]);
    end
    control_unknown[24] = $isunknown(axi_awready);
    control_unknown[25] = $isunknown(axi_wready);
    control_unknown[26] = $isunknown(axi_arready);
    control_unknown[27] = $isunknown(axi_bvalid);
    control_unknown[28] = $isunknown(axi_rvalid);
    control_unknown[29] = $isunknown(scan_out);
  end

  function automatic string control_name(input int index);
    string port;
    port.itoa(index < 24 ? index / 6 : (index - 30) / 3);
    if (index < 24) begin
      case (index % 6)
        0: return {"ing", port, "_ready"};
        1: return {"egr", port, "_valid"};
        2: return {"egr", port, "_sof"};
        3: return {"egr", port, "_eof"};
        4: return {"egr", port, "_abort"};
        default: return {"egr", port, "_probe"};
      endcase
    end
    case (index)
      24: return "axi_awready";
      25: return "axi_wready";
      26: return "axi_arready";
      27: return "axi_bvalid";
      28: return "axi_rvalid";
      29: return "scan_out";
      default: ;
    endcase
    case ((index - 30) % 3)
      0: return {"u_port", port, ".pw_valid"};
      1: return {"u_port", port, ".pr_valid"};
      default: return {"u_port", port, ".csr_ack"};
    endcase
  endfunction

  // Sample every control output on each core edge after the release
  always @(posedge core_clk) begin
    if (checking) begin
      checked_edges = checked_edges + 1;
      for (int i = 0; i < NUM_CONTROLS; i++) begin
        if (control_unknown[i]) begin
          if (unknown_count[i] == 0) begin
            first_unknown[i] = $realtime;
            $display("xcheck: %s unknown at %0t (edge %0d after release)",
                     control_name(i), $realtime, checked_edges);
          end
          unknown_count[i] = unknown_count[i] + 1;
        end
      end
      if (checked_edges % PROGRESS_CYCLES == 0) begin
        $display("xcheck: %0d of %0d edges checked", checked_edges, CHECK_CYCLES);
      end
    end
  end

  // Report
  initial begin
    int failed;
    for (int i = 0; i < NUM_CONTROLS; i++) begin
      unknown_count[i] = 0;
    end
    wait (checked_edges == CHECK_CYCLES);
    #1;
    failed = 0;
    for (int i = 0; i < NUM_CONTROLS; i++) begin
      if (unknown_count[i] != 0) begin
        failed = failed + 1;
        $display("xcheck: %-20s unknown on %0d edges, first at %0.3f ps",
                 control_name(i), unknown_count[i], first_unknown[i]);
      end
    end
    if (failed == 0) begin
      $display("xcheck: %0d control outputs known on %0d edges", NUM_CONTROLS, checked_edges);
      $display("XCHECK PASS");
      $finish;
    end else begin
      $display("XCHECK FAIL: %0d of %0d control outputs unknown after reset", failed, NUM_CONTROLS);
      $fatal(1);
    end
  end

endmodule
