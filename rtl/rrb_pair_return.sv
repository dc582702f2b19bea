// Read return stage of a bank pair
module rrb_pair_return
  import rrb_pkg::*;
#(
  parameter int PAIR = 0,
  parameter int NUM_PAIRS = NUM_BANKS / 2
) (
  input  logic [1:0]                       bank_valid,
  input  logic [1:0][NUM_PORTS-1:0]        bank_port,
  input  logic [1:0][LINE_W-1:0]           bank_data,
  input  logic [NUM_PORTS-1:0]             eastward_valid,
  input  logic [NUM_PORTS-1:0][LINE_W-1:0] eastward_data,
  input  logic [NUM_PORTS-1:0]             westward_valid,
  input  logic [NUM_PORTS-1:0][LINE_W-1:0] westward_data,
  output logic [NUM_PORTS-1:0]             return_valid,
  output logic [NUM_PORTS-1:0][LINE_W-1:0] return_data
);

  logic [1:0][NUM_PORTS-1:0] drive;

  // Decode the port of each bank's return
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      drive[b] = bank_port[b] & {NUM_PORTS{bank_valid[b]}};
    end
  end

  // Add the partial returns passing through toward each port's column
  // Only the inputs that a neighbour drives are read. The hierarchy is kept, so a tied-off
  // input would leave its OR gates in the netlist.
  for (genvar p = 0; p < NUM_PORTS; p++) begin : gen_port
    localparam bit FROM_WEST = PAIR > 0 && p >= PAIR;
    localparam bit FROM_EAST = PAIR < NUM_PAIRS - 1 && p <= PAIR;

    logic passing_valid;
    logic [LINE_W-1:0] passing_data;

    if (FROM_WEST && FROM_EAST) begin : gen_meet
      assign passing_valid = eastward_valid[p] | westward_valid[p];
      assign passing_data = eastward_data[p] | westward_data[p];
    end else if (FROM_WEST) begin : gen_eastward
      assign passing_valid = eastward_valid[p];
      assign passing_data = eastward_data[p];
    end else if (FROM_EAST) begin : gen_westward
      assign passing_valid = westward_valid[p];
      assign passing_data = westward_data[p];
    end else begin : gen_start
      assign passing_valid = 1'b0;
      assign passing_data = '0;
    end

    assign return_valid[p] = passing_valid | drive[0][p] | drive[1][p];
    assign return_data[p] = passing_data
                          | (bank_data[0] & {LINE_W{drive[0][p]}})
                          | (bank_data[1] & {LINE_W{drive[1][p]}});
  end

endmodule
