// Retry buffer top
module bitonto_rrb
  import rrb_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  cfg_sync,
  input  logic                  cfg_rst_n,
  input  logic                  ing0_valid,
  output logic                  ing0_ready,
  input  logic [LINE_W-1:0]     ing0_data,
  input  logic                  ing0_sof,
  input  logic                  ing0_eof,
  input  logic [BYTES_W-1:0]    ing0_bytes,
  input  logic                  ing1_valid,
  output logic                  ing1_ready,
  input  logic [LINE_W-1:0]     ing1_data,
  input  logic                  ing1_sof,
  input  logic                  ing1_eof,
  input  logic [BYTES_W-1:0]    ing1_bytes,
  input  logic                  ing2_valid,
  output logic                  ing2_ready,
  input  logic [LINE_W-1:0]     ing2_data,
  input  logic                  ing2_sof,
  input  logic                  ing2_eof,
  input  logic [BYTES_W-1:0]    ing2_bytes,
  input  logic                  ing3_valid,
  output logic                  ing3_ready,
  input  logic [LINE_W-1:0]     ing3_data,
  input  logic                  ing3_sof,
  input  logic                  ing3_eof,
  input  logic [BYTES_W-1:0]    ing3_bytes,
  output logic                  egr0_valid,
  input  logic                  egr0_ready,
  output logic [LINE_W-1:0]     egr0_data,
  output logic                  egr0_sof,
  output logic                  egr0_eof,
  output logic [BYTES_W-1:0]    egr0_bytes,
  output logic [SEQ_W-1:0]      egr0_seq,
  output logic                  egr0_abort,
  output logic                  egr0_probe,
  output logic [TS_W-1:0]       egr0_probe_ts,
  output logic                  egr1_valid,
  input  logic                  egr1_ready,
  output logic [LINE_W-1:0]     egr1_data,
  output logic                  egr1_sof,
  output logic                  egr1_eof,
  output logic [BYTES_W-1:0]    egr1_bytes,
  output logic [SEQ_W-1:0]      egr1_seq,
  output logic                  egr1_abort,
  output logic                  egr1_probe,
  output logic [TS_W-1:0]       egr1_probe_ts,
  output logic                  egr2_valid,
  input  logic                  egr2_ready,
  output logic [LINE_W-1:0]     egr2_data,
  output logic                  egr2_sof,
  output logic                  egr2_eof,
  output logic [BYTES_W-1:0]    egr2_bytes,
  output logic [SEQ_W-1:0]      egr2_seq,
  output logic                  egr2_abort,
  output logic                  egr2_probe,
  output logic [TS_W-1:0]       egr2_probe_ts,
  output logic                  egr3_valid,
  input  logic                  egr3_ready,
  output logic [LINE_W-1:0]     egr3_data,
  output logic                  egr3_sof,
  output logic                  egr3_eof,
  output logic [BYTES_W-1:0]    egr3_bytes,
  output logic [SEQ_W-1:0]      egr3_seq,
  output logic                  egr3_abort,
  output logic                  egr3_probe,
  output logic [TS_W-1:0]       egr3_probe_ts,
  input  logic                  rx_clk0,
  input  logic                  rx_rst_n0,
  input  logic                  rx0_valid,
  input  logic [RX_W-1:0]       rx0_data,
  input  logic                  rx_clk1,
  input  logic                  rx_rst_n1,
  input  logic                  rx1_valid,
  input  logic [RX_W-1:0]       rx1_data,
  input  logic                  rx_clk2,
  input  logic                  rx_rst_n2,
  input  logic                  rx2_valid,
  input  logic [RX_W-1:0]       rx2_data,
  input  logic                  rx_clk3,
  input  logic                  rx_rst_n3,
  input  logic                  rx3_valid,
  input  logic [RX_W-1:0]       rx3_data,
  input  logic                  axi_awvalid,
  output logic                  axi_awready,
  input  logic [11:0]           axi_awaddr,
  input  logic                  axi_wvalid,
  output logic                  axi_wready,
  input  logic [CSR_DATA_W-1:0] axi_wdata,
  input  logic [3:0]            axi_wstrb,
  output logic                  axi_bvalid,
  input  logic                  axi_bready,
  output logic [1:0]            axi_bresp,
  input  logic                  axi_arvalid,
  output logic                  axi_arready,
  input  logic [11:0]           axi_araddr,
  output logic                  axi_rvalid,
  input  logic                  axi_rready,
  output logic [CSR_DATA_W-1:0] axi_rdata,
  output logic [1:0]            axi_rresp,
  input  logic                  scan_clk,
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic [ALL_CHAINS-1:0] scan_in,
  output logic [ALL_CHAINS-1:0] scan_out
);

  localparam int NUM_PAIRS = NUM_BANKS / 2;

  logic clk;
  logic [NUM_PORTS-1:0] port_rx_clk;
  logic cfg_clk;
  logic cfg_phase;
  logic [NUM_PORTS-1:0] port_rst_n;
  logic [NUM_PAIRS-1:0] pair_rst_n;
  logic pool_rst_n;
  logic csr_rst_n;
  logic axi_core_rst_n;
  logic axi_core_early_rst_n;
  logic axi_rst_n;
  logic axi_early_rst_n;

  logic [NUM_PORTS-1:0] pw_valid;
  logic [NUM_PORTS-1:0][LINE_ADDR_W-1:0] pw_line;
  logic [NUM_PORTS-1:0][LINE_W-1:0] pw_data;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0] pw_done;
  logic [NUM_PORTS-1:0] pr_valid;
  logic [NUM_PORTS-1:0][LINE_ADDR_W-1:0] pr_line;
  logic [NUM_PORTS-1:0][SLOT_W-1:0] pr_slot;
  logic [NUM_PORTS-1:0] pr_rvalid;
  logic [NUM_PORTS-1:0][LINE_W-1:0] pr_rdata;

  logic [NUM_PAIRS-1:0] pair_request;
  logic [NUM_PORTS-1:0] read_slot;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0] write_request;
  logic [NUM_PORTS-1:0][ROW_W-1:0] write_row;
  logic [NUM_PORTS-1:0][LINE_W-1:0] write_data;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0] read_request;
  logic [NUM_PORTS-1:0][ROW_W-1:0] read_row;
  logic [NUM_BANKS-1:0][NUM_PORTS-1:0] bank_write_request;
  logic [NUM_BANKS-1:0][NUM_PORTS-1:0] bank_read_request;
  logic [NUM_PAIRS-1:0][NUM_PORTS-1:0] pair_return_valid;
  logic [NUM_PAIRS-1:0][NUM_PORTS-1:0][LINE_W-1:0] pair_return_data;
  logic [NUM_PORTS-1:0] return_valid;
  logic [NUM_PORTS-1:0][LINE_W-1:0] return_data;
  logic [NUM_BANKS-1:0][NUM_PORTS-1:0] bank_done;

  logic request;
  logic request_write;
  logic [11:2] request_addr;
  logic [CSR_DATA_W-1:0] request_wdata;
  logic response_valid;
  logic [1:0] response_resp;
  logic [CSR_DATA_W-1:0] response_rdata;

  logic [NUM_PORTS-1:0] port_enable;
  logic [NUM_PORTS-1:0] csr_req;
  logic csr_write;
  logic [CSR_ADDR_W-1:0] csr_addr;
  logic [CSR_DATA_W-1:0] csr_wdata;
  logic [NUM_PORTS-1:0] csr_ack;
  logic [NUM_PORTS-1:0][CSR_DATA_W-1:0] csr_rdata;

  // Clocks and resets
  rrb_clock_root u_clock_root (
    .core_clk      (core_clk),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .rx_clk        ({rx_clk3, rx_clk2, rx_clk1, rx_clk0}),
    .cfg_sync      (cfg_sync),
    .core_rst_n    (core_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .clk           (clk),
    .port_rx_clk   (port_rx_clk),
    .cfg_clk       (cfg_clk),
    .cfg_phase     (cfg_phase),
    .port_rst_n    (port_rst_n),
    .pair_rst_n    (pair_rst_n),
    .pool_rst_n    (pool_rst_n),
    .csr_rst_n     (csr_rst_n),
    .axi_core_rst_n(axi_core_rst_n),
    .axi_core_early_rst_n(axi_core_early_rst_n),
    .axi_rst_n     (axi_rst_n),
    .axi_early_rst_n(axi_early_rst_n)
  );

  // Port partitions
  rrb_port u_port0 (
    .core_clk    (clk),
    .core_rst_n  (port_rst_n[0]),
    .port_enable (port_enable[0]),
    .csr_req     (csr_req[0]),
    .csr_write   (csr_write),
    .csr_addr    (csr_addr),
    .csr_wdata   (csr_wdata),
    .csr_ack     (csr_ack[0]),
    .csr_rdata   (csr_rdata[0]),
    .pw_valid    (pw_valid[0]),
    .pw_line     (pw_line[0]),
    .pw_data     (pw_data[0]),
    .pw_done     (pw_done[0]),
    .pr_valid    (pr_valid[0]),
    .pr_line     (pr_line[0]),
    .pr_slot     (pr_slot[0]),
    .pr_rvalid   (pr_rvalid[0]),
    .pr_rdata    (pr_rdata[0]),
    .ing_valid   (ing0_valid),
    .ing_ready   (ing0_ready),
    .ing_data    (ing0_data),
    .ing_sof     (ing0_sof),
    .ing_eof     (ing0_eof),
    .ing_bytes   (ing0_bytes),
    .egr_valid   (egr0_valid),
    .egr_ready   (egr0_ready),
    .egr_data    (egr0_data),
    .egr_sof     (egr0_sof),
    .egr_eof     (egr0_eof),
    .egr_bytes   (egr0_bytes),
    .egr_seq     (egr0_seq),
    .egr_abort   (egr0_abort),
    .egr_probe   (egr0_probe),
    .egr_probe_ts(egr0_probe_ts),
    .rx_clk      (port_rx_clk[0]),
    .rx_rst_n    (rx_rst_n0),
    .rx_valid    (rx0_valid),
    .rx_data     (rx0_data),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4])
  );

  rrb_port u_port1 (
    .core_clk    (clk),
    .core_rst_n  (port_rst_n[1]),
    .port_enable (port_enable[1]),
    .csr_req     (csr_req[1]),
    .csr_write   (csr_write),
    .csr_addr    (csr_addr),
    .csr_wdata   (csr_wdata),
    .csr_ack     (csr_ack[1]),
    .csr_rdata   (csr_rdata[1]),
    .pw_valid    (pw_valid[1]),
    .pw_line     (pw_line[1]),
    .pw_data     (pw_data[1]),
    .pw_done     (pw_done[1]),
    .pr_valid    (pr_valid[1]),
    .pr_line     (pr_line[1]),
    .pr_slot     (pr_slot[1]),
    .pr_rvalid   (pr_rvalid[1]),
    .pr_rdata    (pr_rdata[1]),
    .ing_valid   (ing1_valid),
    .ing_ready   (ing1_ready),
    .ing_data    (ing1_data),
    .ing_sof     (ing1_sof),
    .ing_eof     (ing1_eof),
    .ing_bytes   (ing1_bytes),
    .egr_valid   (egr1_valid),
    .egr_ready   (egr1_ready),
    .egr_data    (egr1_data),
    .egr_sof     (egr1_sof),
    .egr_eof     (egr1_eof),
    .egr_bytes   (egr1_bytes),
    .egr_seq     (egr1_seq),
    .egr_abort   (egr1_abort),
    .egr_probe   (egr1_probe),
    .egr_probe_ts(egr1_probe_ts),
    .rx_clk      (port_rx_clk[1]),
    .rx_rst_n    (rx_rst_n1),
    .rx_valid    (rx1_valid),
    .rx_data     (rx1_data),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8])
  );

  rrb_port u_port2 (
    .core_clk    (clk),
    .core_rst_n  (port_rst_n[2]),
    .port_enable (port_enable[2]),
    .csr_req     (csr_req[2]),
    .csr_write   (csr_write),
    .csr_addr    (csr_addr),
    .csr_wdata   (csr_wdata),
    .csr_ack     (csr_ack[2]),
    .csr_rdata   (csr_rdata[2]),
    .pw_valid    (pw_valid[2]),
    .pw_line     (pw_line[2]),
    .pw_data     (pw_data[2]),
    .pw_done     (pw_done[2]),
    .pr_valid    (pr_valid[2]),
    .pr_line     (pr_line[2]),
    .pr_slot     (pr_slot[2]),
    .pr_rvalid   (pr_rvalid[2]),
    .pr_rdata    (pr_rdata[2]),
    .ing_valid   (ing2_valid),
    .ing_ready   (ing2_ready),
    .ing_data    (ing2_data),
    .ing_sof     (ing2_sof),
    .ing_eof     (ing2_eof),
    .ing_bytes   (ing2_bytes),
    .egr_valid   (egr2_valid),
    .egr_ready   (egr2_ready),
    .egr_data    (egr2_data),
    .egr_sof     (egr2_sof),
    .egr_eof     (egr2_eof),
    .egr_bytes   (egr2_bytes),
    .egr_seq     (egr2_seq),
    .egr_abort   (egr2_abort),
    .egr_probe   (egr2_probe),
    .egr_probe_ts(egr2_probe_ts),
    .rx_clk      (port_rx_clk[2]),
    .rx_rst_n    (rx_rst_n2),
    .rx_valid    (rx2_valid),
    .rx_data     (rx2_data),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12])
  );

  rrb_port u_port3 (
    .core_clk    (clk),
    .core_rst_n  (port_rst_n[3]),
    .port_enable (port_enable[3]),
    .csr_req     (csr_req[3]),
    .csr_write   (csr_write),
    .csr_addr    (csr_addr),
    .csr_wdata   (csr_wdata),
    .csr_ack     (csr_ack[3]),
    .csr_rdata   (csr_rdata[3]),
    .pw_valid    (pw_valid[3]),
    .pw_line     (pw_line[3]),
    .pw_data     (pw_data[3]),
    .pw_done     (pw_done[3]),
    .pr_valid    (pr_valid[3]),
    .pr_line     (pr_line[3]),
    .pr_slot     (pr_slot[3]),
    .pr_rvalid   (pr_rvalid[3]),
    .pr_rdata    (pr_rdata[3]),
    .ing_valid   (ing3_valid),
    .ing_ready   (ing3_ready),
    .ing_data    (ing3_data),
    .ing_sof     (ing3_sof),
    .ing_eof     (ing3_eof),
    .ing_bytes   (ing3_bytes),
    .egr_valid   (egr3_valid),
    .egr_ready   (egr3_ready),
    .egr_data    (egr3_data),
    .egr_sof     (egr3_sof),
    .egr_eof     (egr3_eof),
    .egr_bytes   (egr3_bytes),
    .egr_seq     (egr3_seq),
    .egr_abort   (egr3_abort),
    .egr_probe   (egr3_probe),
    .egr_probe_ts(egr3_probe_ts),
    .rx_clk      (port_rx_clk[3]),
    .rx_rst_n    (rx_rst_n3),
    .rx_valid    (rx3_valid),
    .rx_data     (rx3_data),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[19:16]),
    .scan_out    (scan_out[19:16])
  );

  // Chains of the top are stitched by the flow
  assign scan_out[TOP_CHAINS-1:0] = '0;

  // Byte lanes of the AXI address and the top's scan inputs are not read here
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_pins;
  assign unused_pins = ^{axi_awaddr[1:0], axi_araddr[1:0], scan_in[TOP_CHAINS-1:0]};
  /* verilator lint_on UNUSEDSIGNAL */

  // Pool buses
  rrb_pool_bus u_pool_bus (
    .clk          (clk),
    .rst_n        (pool_rst_n),
    .pw_valid     (pw_valid),
    .pw_line      (pw_line),
    .pw_data      (pw_data),
    .pw_done      (pw_done),
    .pr_valid     (pr_valid),
    .pr_line      (pr_line),
    .pr_slot      (pr_slot),
    .pr_rvalid    (pr_rvalid),
    .pr_rdata     (pr_rdata),
    .pair_request (pair_request),
    .read_slot    (read_slot),
    .write_request(write_request),
    .write_row    (write_row),
    .write_data   (write_data),
    .read_request (read_request),
    .read_row     (read_row),
    .return_valid (return_valid),
    .return_data  (return_data),
    .bank_done    (bank_done)
  );

  // Regroup requests by bank
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        bank_write_request[b][p] = write_request[p][b];
        bank_read_request[b][p] = read_request[p][b];
      end
    end
  end

  // Take each port's read return from the pair above it
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      return_valid[p] = pair_return_valid[p][p];
      return_data[p] = pair_return_data[p][p];
    end
  end

  // Bank pairs, pair k above port k
  // Each pair passes the other ports' partial returns to its neighbours. The end pairs
  // start those chains and leave their outer inputs open.
  rrb_bank_pair #(
    .PAIR(0)
  ) u_pair0 (
    .clk           (clk),
    .rst_n         (pair_rst_n[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .pair_request  (pair_request[0]),
    .read_slot     (read_slot),
    .write_request (bank_write_request[1:0]),
    .write_row     (write_row),
    .write_data    (write_data),
    .read_request  (bank_read_request[1:0]),
    .read_row      (read_row),
    .eastward_valid(),
    .eastward_data (),
    .westward_valid(pair_return_valid[1]),
    .westward_data (pair_return_data[1]),
    .return_valid  (pair_return_valid[0]),
    .return_data   (pair_return_data[0]),
    .done          (bank_done[1:0])
  );

  rrb_bank_pair #(
    .PAIR(1)
  ) u_pair1 (
    .clk           (clk),
    .rst_n         (pair_rst_n[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .pair_request  (pair_request[1]),
    .read_slot     (read_slot),
    .write_request (bank_write_request[3:2]),
    .write_row     (write_row),
    .write_data    (write_data),
    .read_request  (bank_read_request[3:2]),
    .read_row      (read_row),
    .eastward_valid(pair_return_valid[0]),
    .eastward_data (pair_return_data[0]),
    .westward_valid(pair_return_valid[2]),
    .westward_data (pair_return_data[2]),
    .return_valid  (pair_return_valid[1]),
    .return_data   (pair_return_data[1]),
    .done          (bank_done[3:2])
  );

  rrb_bank_pair #(
    .PAIR(2)
  ) u_pair2 (
    .clk           (clk),
    .rst_n         (pair_rst_n[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .pair_request  (pair_request[2]),
    .read_slot     (read_slot),
    .write_request (bank_write_request[5:4]),
    .write_row     (write_row),
    .write_data    (write_data),
    .read_request  (bank_read_request[5:4]),
    .read_row      (read_row),
    .eastward_valid(pair_return_valid[1]),
    .eastward_data (pair_return_data[1]),
    .westward_valid(pair_return_valid[3]),
    .westward_data (pair_return_data[3]),
    .return_valid  (pair_return_valid[2]),
    .return_data   (pair_return_data[2]),
    .done          (bank_done[5:4])
  );

  rrb_bank_pair #(
    .PAIR(3)
  ) u_pair3 (
    .clk           (clk),
    .rst_n         (pair_rst_n[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .pair_request  (pair_request[3]),
    .read_slot     (read_slot),
    .write_request (bank_write_request[7:6]),
    .write_row     (write_row),
    .write_data    (write_data),
    .read_request  (bank_read_request[7:6]),
    .read_row      (read_row),
    .eastward_valid(pair_return_valid[2]),
    .eastward_data (pair_return_data[2]),
    .westward_valid(),
    .westward_data (),
    .return_valid  (pair_return_valid[3]),
    .return_data   (pair_return_data[3]),
    .done          (bank_done[7:6])
  );

  // Configuration slave and register file
  rrb_axi_lite u_axi_lite (
    .clk           (cfg_clk),
    .rst_n         (axi_rst_n),
    .rst_early_n   (axi_early_rst_n),
    .core_rst_n    (axi_core_rst_n),
    .core_early_n  (axi_core_early_rst_n),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr[11:2]),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr[11:2]),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .request       (request),
    .request_write (request_write),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .response_valid(response_valid),
    .response_resp (response_resp),
    .response_rdata(response_rdata)
  );

  rrb_csr u_csr (
    .clk           (clk),
    .rst_n         (csr_rst_n),
    .cfg_phase     (cfg_phase),
    .request       (request),
    .request_write (request_write),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .response_valid(response_valid),
    .response_resp (response_resp),
    .response_rdata(response_rdata),
    .port_enable   (port_enable),
    .csr_req       (csr_req),
    .csr_write     (csr_write),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_ack       (csr_ack),
    .csr_rdata     (csr_rdata)
  );

endmodule
