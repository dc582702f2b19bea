// Bank pair with its regional clock gate
module rrb_bank_pair
  import rrb_pkg::*;
#(
  parameter int PAIR = 0,
  parameter int NUM_PAIRS = NUM_BANKS / 2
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
  input  logic [NUM_PORTS-1:0]                eastward_valid,
  input  logic [NUM_PORTS-1:0][LINE_W-1:0]    eastward_data,
  input  logic [NUM_PORTS-1:0]                westward_valid,
  input  logic [NUM_PORTS-1:0][LINE_W-1:0]    westward_data,
  output logic [NUM_PORTS-1:0]                return_valid,
  output logic [NUM_PORTS-1:0][LINE_W-1:0]    return_data,
  output logic [1:0][NUM_PORTS-1:0]           done
);

  logic enable_q;
  logic bank_clk;
  logic [1:0] busy;
  logic [1:0] out_valid;
  logic [1:0][NUM_PORTS-1:0] out_port;
  logic [1:0][LINE_W-1:0] out_data;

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

  // Pass each port's return along the band toward its column
  // Port p's return gathers eastward through the pairs west of column p and
  // westward through those east of it, and the two meet in pair p.
  rrb_pair_return #(
    .PAIR(PAIR)
  ) u_return (
    .bank_valid    (out_valid),
    .bank_port     (out_port),
    .bank_data     (out_data),
    .eastward_valid(eastward_valid),
    .eastward_data (eastward_data),
    .westward_valid(westward_valid),
    .westward_data (westward_data),
    .return_valid  (return_valid),
    .return_data   (return_data)
  );

`ifndef SYNTHESIS
  // Hold off the checks until a reset has been held for RESET_HOLD_CYCLES edges. The
  // registered reset from the clock root powers up at random in gate-level runs, and its
  // first edges can pass a random level, so one low edge does not mean a reset arrived.
  // The pair's gate is forced on in reset, so this clock runs while the reset is held.
  localparam int RESET_HOLD_CYCLES = 8;
  int unsigned reset_cycles = 0;
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n) reset_cycles <= 0;
    else if (reset_cycles < RESET_HOLD_CYCLES) reset_cycles <= reset_cycles + 1;
    if (!rst_n && reset_cycles >= RESET_HOLD_CYCLES - 1) reset_seen <= 1'b1;
  end

  // Check that one source at most drives each return through this pair
  for (genvar p = 0; p < NUM_PORTS; p++) begin : gen_return_check
    localparam bit FROM_WEST = PAIR > 0 && p >= PAIR;
    localparam bit FROM_EAST = PAIR < NUM_PAIRS - 1 && p <= PAIR;

    logic [3:0] drivers;

    assign drivers[0] = out_valid[0] & out_port[0][p];
    assign drivers[1] = out_valid[1] & out_port[1][p];
    assign drivers[2] = FROM_WEST ? eastward_valid[p] : 1'b0;
    assign drivers[3] = FROM_EAST ? westward_valid[p] : 1'b0;

    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) $onehot0(drivers))
      else $error("port %0d return driven twice in pair %0d, drivers %b", p, PAIR, drivers);
  end
`endif

endmodule
