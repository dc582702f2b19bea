// Pool column registers of one port
module rrb_pool_column
  import rrb_pkg::*;
#(
  parameter int PORT = 0,
  parameter int NUM_PAIRS = NUM_BANKS / 2
) (
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic                                pw_valid,
  input  logic [LINE_ADDR_W-1:0]              pw_line,
  input  logic [LINE_W-1:0]                   pw_data,
  output logic [NUM_BANKS-1:0]                pw_done,
  input  logic                                pr_valid,
  input  logic [LINE_ADDR_W-1:0]              pr_line,
  output logic [SLOT_W-1:0]                   pr_slot,
  output logic                                pr_rvalid,
  output logic [LINE_W-1:0]                   pr_rdata,

  output logic [NUM_PAIRS-1:0]                pair_request,
  output logic [NUM_BANKS-1:0]                write_request,
  output logic [ROW_W-1:0]                    write_row,
  output logic [LINE_W-1:0]                   write_data,
  output logic [NUM_BANKS-1:0]                read_request,
  output logic [ROW_W-1:0]                    read_row,
  input  logic                                return_valid,
  input  logic [LINE_W-1:0]                   return_data,
  input  logic [NUM_BANKS-1:0]                bank_done
);

  logic [NUM_BANKS-1:0] write_bank;
  logic [NUM_BANKS-1:0] read_bank;
  logic [NUM_BANKS-1:0] write_request_q;
  logic [ROW_W-1:0] write_row_q;
  logic [LINE_W-1:0] write_data_q;
  logic [NUM_BANKS-1:0] read_request_q;
  logic [ROW_W-1:0] read_row_q;
  logic [SLOT_W-1:0] pr_slot_q;
  logic pr_rvalid_q;
  logic [LINE_W-1:0] pr_rdata_q;
  logic [NUM_BANKS-1:0] pw_done_q;

  // Decode the bank of each request
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      write_bank[b] = pw_valid & (pw_line[BANK_W-1:0] == BANK_W'(b));
      read_bank[b] = pr_valid & (pr_line[BANK_W-1:0] == BANK_W'(b));
    end
  end

  // Column registers toward the banks
  // Load the requests only while one enters or leaves, so that synthesis gates their clock.
  // The reset is part of the enable, to keep that gate open for the reset edges.
  always_ff @(posedge clk) begin
    if (!rst_n || pw_valid || write_request_q != '0) begin
      write_request_q <= rst_n ? write_bank : '0;
    end
    if (!rst_n || pr_valid || read_request_q != '0) begin
      read_request_q <= rst_n ? read_bank : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (pw_valid) begin
      write_row_q <= pw_line[LINE_ADDR_W-1:BANK_W];
      write_data_q <= pw_data;
    end
    if (pr_valid) begin
      read_row_q <= pr_line[LINE_ADDR_W-1:BANK_W];
    end
  end

  assign write_request = write_request_q;
  assign write_row = write_row_q;
  assign write_data = write_data_q;
  assign read_request = read_request_q;
  assign read_row = read_row_q;

  // Wake each bank pair for requests entering or held here
  // The pins are decoded directly, so that the pair's enable flop opens the
  // gate for the edge on which its banks take the request.
  always_comb begin
    for (int k = 0; k < NUM_PAIRS; k++) begin
      pair_request[k] = (|write_bank[2*k +: 2]) | (|read_bank[2*k +: 2])
                      | (|write_request_q[2*k +: 2]) | (|read_request_q[2*k +: 2]);
    end
  end

  // Count this port's read slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pr_slot_q <= SLOT_W'(2 - PORT);
    end else begin
      pr_slot_q <= pr_slot_q + SLOT_W'(1);
    end
  end

  assign pr_slot = pr_slot_q;

  // Column registers toward the port, loaded like those toward the banks
  always_ff @(posedge clk) begin
    if (!rst_n || return_valid || pr_rvalid_q) begin
      pr_rvalid_q <= rst_n & return_valid;
    end
    if (!rst_n || bank_done != '0 || pw_done_q != '0) begin
      pw_done_q <= rst_n ? bank_done : '0;
    end
  end

  // Load read data with its valid and once after it, which clears it back to zero. The return
  // is zero in reset as the banks' output registers are reset, so the reset needs no mux here.
  always_ff @(posedge clk) begin
    if (!rst_n || return_valid || pr_rvalid_q) begin
      pr_rdata_q <= return_data;
    end
  end

  assign pr_rvalid = pr_rvalid_q;
  assign pr_rdata = pr_rdata_q;
  assign pw_done = pw_done_q;

endmodule
