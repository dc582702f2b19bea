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
  input  logic [NUM_PORTS-1:0]                  return_valid,
  input  logic [NUM_PORTS-1:0][LINE_W-1:0]      return_data,
  input  logic [NUM_BANKS-1:0][NUM_PORTS-1:0]   bank_done
);

  logic [NUM_PORTS-1:0][NUM_PAIRS-1:0] column_request;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0] port_done;
  logic [NUM_PORTS-1:0] slot_q;

  // Regroup done pulses by port
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        port_done[p][b] = bank_done[b][p];
      end
    end
  end

  // Column registers, column p below bank pair p
  rrb_pool_column #(
    .PORT(0)
  ) u_column0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .pw_valid     (pw_valid[0]),
    .pw_line      (pw_line[0]),
    .pw_data      (pw_data[0]),
    .pw_done      (pw_done[0]),
    .pr_valid     (pr_valid[0]),
    .pr_line      (pr_line[0]),
    .pr_slot      (pr_slot[0]),
    .pr_rvalid    (pr_rvalid[0]),
    .pr_rdata     (pr_rdata[0]),
    .pair_request (column_request[0]),
    .write_request(write_request[0]),
    .write_row    (write_row[0]),
    .write_data   (write_data[0]),
    .read_request (read_request[0]),
    .read_row     (read_row[0]),
    .return_valid (return_valid[0]),
    .return_data  (return_data[0]),
    .bank_done    (port_done[0])
  );

  rrb_pool_column #(
    .PORT(1)
  ) u_column1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .pw_valid     (pw_valid[1]),
    .pw_line      (pw_line[1]),
    .pw_data      (pw_data[1]),
    .pw_done      (pw_done[1]),
    .pr_valid     (pr_valid[1]),
    .pr_line      (pr_line[1]),
    .pr_slot      (pr_slot[1]),
    .pr_rvalid    (pr_rvalid[1]),
    .pr_rdata     (pr_rdata[1]),
    .pair_request (column_request[1]),
    .write_request(write_request[1]),
    .write_row    (write_row[1]),
    .write_data   (write_data[1]),
    .read_request (read_request[1]),
    .read_row     (read_row[1]),
    .return_valid (return_valid[1]),
    .return_data  (return_data[1]),
    .bank_done    (port_done[1])
  );

  rrb_pool_column #(
    .PORT(2)
  ) u_column2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .pw_valid     (pw_valid[2]),
    .pw_line      (pw_line[2]),
    .pw_data      (pw_data[2]),
    .pw_done      (pw_done[2]),
    .pr_valid     (pr_valid[2]),
    .pr_line      (pr_line[2]),
    .pr_slot      (pr_slot[2]),
    .pr_rvalid    (pr_rvalid[2]),
    .pr_rdata     (pr_rdata[2]),
    .pair_request (column_request[2]),
    .write_request(write_request[2]),
    .write_row    (write_row[2]),
    .write_data   (write_data[2]),
    .read_request (read_request[2]),
    .read_row     (read_row[2]),
    .return_valid (return_valid[2]),
    .return_data  (return_data[2]),
    .bank_done    (port_done[2])
  );

  rrb_pool_column #(
    .PORT(3)
  ) u_column3 (
    .clk          (clk),
    .rst_n        (rst_n),
    .pw_valid     (pw_valid[3]),
    .pw_line      (pw_line[3]),
    .pw_data      (pw_data[3]),
    .pw_done      (pw_done[3]),
    .pr_valid     (pr_valid[3]),
    .pr_line      (pr_line[3]),
    .pr_slot      (pr_slot[3]),
    .pr_rvalid    (pr_rvalid[3]),
    .pr_rdata     (pr_rdata[3]),
    .pair_request (column_request[3]),
    .write_request(write_request[3]),
    .write_row    (write_row[3]),
    .write_data   (write_data[3]),
    .read_request (read_request[3]),
    .read_row     (read_row[3]),
    .return_valid (return_valid[3]),
    .return_data  (return_data[3]),
    .bank_done    (port_done[3])
  );

  // Wake a bank pair for any column
  always_comb begin
    pair_request = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      pair_request = pair_request | column_request[p];
    end
  end

  // Count read slots, one-hot in cycle t mod 4
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_q <= NUM_PORTS'(1);
    end else begin
      slot_q <= {slot_q[NUM_PORTS-2:0], slot_q[NUM_PORTS-1]};
    end
  end

  assign read_slot = slot_q;

endmodule
