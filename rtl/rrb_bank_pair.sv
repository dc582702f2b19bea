// Bank pair with its regional clock gate
module rrb_bank_pair
  import rrb_pkg::*;
#(
  parameter int PAIR = 0
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                test_mode,
  input  logic                                pair_request,
  input  logic [NUM_PORTS-1:0]                read_slot,
  input  logic [1:0][NUM_PORTS-1:0]           write_request,
  input  logic [NUM_PORTS-1:0][ROW_W-1:0]     write_row,
  input  logic [NUM_PORTS-1:0][LINE_W-1:0]    write_data,
  input  logic [1:0][NUM_PORTS-1:0]           read_request,
  input  logic [NUM_PORTS-1:0][ROW_W-1:0]     read_row,
  output logic [1:0]                          out_valid,
  output logic [1:0][NUM_PORTS-1:0]           out_port,
  output logic [1:0][LINE_W-1:0]              out_data,
  output logic [1:0][NUM_PORTS-1:0]           done
);

  logic enable_q;
  logic bank_clk;
  logic [1:0] busy;

  // Compute the gate enable one cycle ahead
  // The flop drives the gate directly and is forced on in reset, so that
  // the banks see every edge of a synchronous reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b1;
    end else begin
      enable_q <= pair_request | (|busy);
    end
  end

  rrb_clock_gate u_gate (
    .clk_in     (clk),
    .enable     (enable_q),
    .test_enable(scan_en | test_mode),
    .clk_out    (bank_clk)
  );

  rrb_bank #(
    .INDEX(2 * PAIR)
  ) u_bank0 (
    .clk          (bank_clk),
    .rst_n        (rst_n),
    .read_slot    (read_slot),
    .write_request(write_request[0]),
    .write_row    (write_row),
    .write_data   (write_data),
    .read_request (read_request[0]),
    .read_row     (read_row),
    .out_valid    (out_valid[0]),
    .out_port     (out_port[0]),
    .out_data     (out_data[0]),
    .done         (done[0]),
    .busy         (busy[0])
  );

  rrb_bank #(
    .INDEX(2 * PAIR + 1)
  ) u_bank1 (
    .clk          (bank_clk),
    .rst_n        (rst_n),
    .read_slot    (read_slot),
    .write_request(write_request[1]),
    .write_row    (write_row),
    .write_data   (write_data),
    .read_request (read_request[1]),
    .read_row     (read_row),
    .out_valid    (out_valid[1]),
    .out_port     (out_port[1]),
    .out_data     (out_data[1]),
    .done         (done[1]),
    .busy         (busy[1])
  );

endmodule
