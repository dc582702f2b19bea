// Pool write broadcast and read return
module rrb_pool_bus
  import rrb_pkg::*;
#(
  parameter int NUM_PAIRS = NUM_BANKS / 2
) (
  input  logic                                  clk,
  input  logic                                  rst_n,

  input  logic [NUM_PORTS-1:0]                  pw_valid,
  input  logic [NUM_PORTS-1:0][LINE_ADDR_W-1:0] pw_line,
  input  logic [NUM_PORTS-1:0][LINE_W-1:0]      pw_data,
  output logic [NUM_PORTS-1:0][NUM_BANKS-1:0]   pw_done,
  input  logic [NUM_PORTS-1:0]                  pr_valid,
  input  logic [NUM_PORTS-1:0][LINE_ADDR_W-1:0] pr_line,
  output logic [NUM_PORTS-1:0][SLOT_W-1:0]      pr_slot,
  output logic [NUM_PORTS-1:0]                  pr_rvalid,
  output logic [NUM_PORTS-1:0][LINE_W-1:0]      pr_rdata,

  output logic [NUM_PAIRS-1:0]                  pair_request,
  output logic [NUM_PORTS-1:0]                  read_slot,
  output logic [NUM_PORTS-1:0][NUM_BANKS-1:0]   write_request,
  output logic [NUM_PORTS-1:0][ROW_W-1:0]       write_row,
  output logic [NUM_PORTS-1:0][LINE_W-1:0]      write_data,
  output logic [NUM_PORTS-1:0][NUM_BANKS-1:0]   read_request,
  output logic [NUM_PORTS-1:0][ROW_W-1:0]       read_row,
  input  logic [NUM_BANKS-1:0]                  bank_valid,
  input  logic [NUM_BANKS-1:0][NUM_PORTS-1:0]   bank_port,
  input  logic [NUM_BANKS-1:0][LINE_W-1:0]      bank_data,
  input  logic [NUM_BANKS-1:0][NUM_PORTS-1:0]   bank_done
);

  logic [NUM_PORTS-1:0][NUM_BANKS-1:0] write_bank;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0] read_bank;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0] write_request_q;
  logic [NUM_PORTS-1:0][ROW_W-1:0] write_row_q;
  logic [NUM_PORTS-1:0][LINE_W-1:0] write_data_q;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0] read_request_q;
  logic [NUM_PORTS-1:0][ROW_W-1:0] read_row_q;
  logic [NUM_PAIRS-1:0] pair_arriving;
  logic [NUM_PAIRS-1:0] pair_held;
  logic [NUM_PORTS-1:0] slot_q;
  logic [NUM_PORTS-1:0][SLOT_W-1:0] pr_slot_q;
  logic [NUM_BANKS-1:0][NUM_PORTS-1:0] bank_drive;
  logic [NUM_PORTS-1:0] return_valid;
  logic [NUM_PORTS-1:0][LINE_W-1:0] return_data;
  logic [NUM_PORTS-1:0] pr_rvalid_q;
  logic [NUM_PORTS-1:0][LINE_W-1:0] pr_rdata_q;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0] pw_done_q;

  // Decode the bank of each request
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        write_bank[p][b] = pw_valid[p] & (pw_line[p][BANK_W-1:0] == BANK_W'(b));
        read_bank[p][b] = pr_valid[p] & (pr_line[p][BANK_W-1:0] == BANK_W'(b));
      end
    end
  end

  // Column registers toward the banks
  // Load a port's requests only while one enters or leaves, so that synthesis gates their clock.
  // The reset is part of the enable, to keep those gates open for the reset edges.
  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (!rst_n || pw_valid[p] || write_request_q[p] != '0) begin
        write_request_q[p] <= rst_n ? write_bank[p] : '0;
      end
      if (!rst_n || pr_valid[p] || read_request_q[p] != '0) begin
        read_request_q[p] <= rst_n ? read_bank[p] : '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (pw_valid[p]) begin
        write_row_q[p] <= pw_line[p][LINE_ADDR_W-1:BANK_W];
        write_data_q[p] <= pw_data[p];
      end
      if (pr_valid[p]) begin
        read_row_q[p] <= pr_line[p][LINE_ADDR_W-1:BANK_W];
      end
    end
  end

  assign write_request = write_request_q;
  assign write_row = write_row_q;
  assign write_data = write_data_q;
  assign read_request = read_request_q;
  assign read_row = read_row_q;

  // Wake a bank pair for requests entering or held in the column registers
  // The pins are decoded directly, so that the pair's enable flop opens the
  // gate for the edge on which its banks take the request.
  always_comb begin
    for (int k = 0; k < NUM_PAIRS; k++) begin
      pair_arriving[k] = 1'b0;
      pair_held[k] = 1'b0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        pair_arriving[k] = pair_arriving[k] | (|write_bank[p][2*k +: 2]) | (|read_bank[p][2*k +: 2]);
        pair_held[k] = pair_held[k] | (|write_request_q[p][2*k +: 2]) | (|read_request_q[p][2*k +: 2]);
      end
    end
  end

  assign pair_request = pair_arriving | pair_held;

  // Count read slots, one-hot in cycle t mod 4
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_q <= NUM_PORTS'(1);
      for (int p = 0; p < NUM_PORTS; p++) begin
        pr_slot_q[p] <= SLOT_W'(2 - p);
      end
    end else begin
      slot_q <= {slot_q[NUM_PORTS-2:0], slot_q[NUM_PORTS-1]};
      for (int p = 0; p < NUM_PORTS; p++) begin
        pr_slot_q[p] <= pr_slot_q[p] + SLOT_W'(1);
      end
    end
  end

  assign read_slot = slot_q;
  assign pr_slot = pr_slot_q;

  // Gather read returns on one AND-OR bus per port
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_drive[b] = bank_port[b] & {NUM_PORTS{bank_valid[b]}};
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      return_valid[p] = 1'b0;
      return_data[p] = '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        return_valid[p] = return_valid[p] | bank_drive[b][p];
        return_data[p] = return_data[p] | (bank_data[b] & {LINE_W{bank_drive[b][p]}});
      end
    end
  end

  // Column registers toward the ports, loaded like those toward the banks
  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      logic [NUM_BANKS-1:0] done;
      for (int b = 0; b < NUM_BANKS; b++) begin
        done[b] = bank_done[b][p];
      end
      if (!rst_n || return_valid[p] || pr_rvalid_q[p]) begin
        pr_rvalid_q[p] <= rst_n & return_valid[p];
      end
      if (!rst_n || done != '0 || pw_done_q[p] != '0) begin
        pw_done_q[p] <= rst_n ? done : '0;
      end
    end
  end

  // Load read data with its valid and once after it, which clears it back to zero. The bus
  // is zero in reset as the banks' output registers are reset, so the reset needs no mux here.
  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (!rst_n || return_valid[p] || pr_rvalid_q[p]) begin
        pr_rdata_q[p] <= return_data[p];
      end
    end
  end

  assign pr_rvalid = pr_rvalid_q;
  assign pr_rdata = pr_rdata_q;
  assign pw_done = pw_done_q;

`ifndef SYNTHESIS
  // Hold off the checks until a reset has arrived. The registered reset from the clock root
  // powers up at random, so it can read as released before any register here was reset.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  // Check that one bank at most drives each return bus
  for (genvar p = 0; p < NUM_PORTS; p++) begin : gen_return_check
    logic [NUM_BANKS-1:0] drivers;

    for (genvar b = 0; b < NUM_BANKS; b++) begin : gen_driver
      assign drivers[b] = bank_drive[b][p];
    end

    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) $onehot0(drivers))
      else $error("port %0d return bus driven by banks %b", p, drivers);
  end
`endif

endmodule
