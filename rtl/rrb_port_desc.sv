// Frame descriptor store
module rrb_port_desc
  import rrb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  write_valid,
  input  logic [DESC_IDX_W-1:0] write_index,
  input  logic [DESC_W-1:0]     write_data,

  input  logic                  nak_read,
  input  logic [DESC_IDX_W-1:0] nak_index,
  output logic [DESC_W-1:0]     nak_data,

  input  logic [2:0]            request,
  input  logic [DESC_IDX_W-1:0] request_index [3],
  output logic [2:0]            request_accept,
  output logic [2:0]            request_perform,
  output logic [2:0]            request_done,
  output logic [DESC_W-1:0]     request_data,
  output logic [1:0]            room,
  output logic [1:0]            empty,

  output logic                  busy
);

  localparam int ROW_BITS = DESC_IDX_W - 1;

  // Per-macro write queues, two entries each
  logic                  queue_valid [2][2];
  logic [ROW_BITS-1:0]   queue_row   [2][2];
  logic [DESC_W-1:0]     queue_data  [2][2];

  // Operation prepared for each macro one cycle ahead
  logic                  op_valid [2];
  logic                  op_write [2];
  logic [ROW_BITS-1:0]   op_row   [2];
  logic [DESC_W-1:0]     op_data  [2];
  logic [2:0]            op_tag   [2];

  logic                  nak_hit   [2];
  logic                  performed [2];
  logic [DESC_W-1:0]     macro_rdata [2];

  // Macros and their input muxes
  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic                ce;
    logic                we;
    logic [ROW_BITS-1:0] addr;

    assign nak_hit[m] = nak_read & (nak_index[0] == m[0]);
    assign performed[m] = op_valid[m] & ~nak_hit[m];
    assign ce = nak_hit[m] | op_valid[m];
    assign we = op_write[m] & ~nak_hit[m];
    assign addr = nak_hit[m] ? nak_index[DESC_IDX_W-1:1] : op_row[m];

    if (m == 0) begin : g_even
      rrb_sram_256x32 u_desc_even (
        .clk  (clk),
        .ce   (ce),
        .we   (we),
        .addr (addr),
        .wdata(op_data[m]),
        .rdata(macro_rdata[m])
      );
    end else begin : g_odd
      rrb_sram_256x32 u_desc_odd (
        .clk  (clk),
        .ce   (ce),
        .we   (we),
        .addr (addr),
        .wdata(op_data[m]),
        .rdata(macro_rdata[m])
      );
    end
  end

  // Choose one requester, timeout first
  logic                  request_any;
  logic [1:0]            request_pick;
  logic [DESC_IDX_W-1:0] pick_index;
  logic                  pick_parity;

  always_comb begin
    request_any = |request;
    request_pick = 2'd2;
    if (request[0]) request_pick = 2'd0;
    else if (request[1]) request_pick = 2'd1;
    pick_index = request_index[request_pick];
    pick_parity = pick_index[0];
  end

  // Prepare the next operation of each macro
  logic       queue_pop  [2];
  logic       take_read  [2];
  logic       take_write [2];
  logic       keep_op    [2];
  logic       keep_read  [2];
  logic       next_head  [2];

  always_comb begin
    request_accept = 3'b000;
    for (int m = 0; m < 2; m++) begin
      queue_pop[m] = performed[m] & op_write[m];
      keep_op[m] = op_valid[m] & nak_hit[m];
      keep_read[m] = keep_op[m] & ~op_write[m];
      next_head[m] = queue_pop[m] ? queue_valid[m][1] : queue_valid[m][0];
    end

    // A read held by a NAK is performed next cycle, so the other macro takes no read now. Two
    // reads performed together would share the one return register and the one done pulse.
    for (int m = 0; m < 2; m++) begin
      take_read[m] = ~keep_op[m] & ~keep_read[1 - m] & request_any & (pick_parity == m[0]) & ~(queue_valid[m][0] & queue_valid[m][1] & ~queue_pop[m]);
      take_write[m] = ~keep_op[m] & ~take_read[m] & next_head[m] & ~(op_valid[m] & op_write[m] & ~queue_pop[m]);
      if (take_read[m]) request_accept[request_pick] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      if (!rst_n) begin
        op_valid[m] <= 1'b0;
        op_write[m] <= 1'b0;
      end else if (keep_op[m]) begin
        op_valid[m] <= 1'b1;
      end else if (take_read[m]) begin
        op_valid[m] <= 1'b1;
        op_write[m] <= 1'b0;
      end else if (take_write[m]) begin
        op_valid[m] <= 1'b1;
        op_write[m] <= 1'b1;
      end else if (performed[m]) begin
        op_valid[m] <= 1'b0;
        op_write[m] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      if (take_read[m]) begin
        op_row[m] <= pick_index[DESC_IDX_W-1:1];
        op_tag[m] <= 3'b001 << request_pick;
      end else if (take_write[m]) begin
        op_row[m] <= queue_pop[m] ? queue_row[m][1] : queue_row[m][0];
        op_data[m] <= queue_pop[m] ? queue_data[m][1] : queue_data[m][0];
        op_tag[m] <= 3'b000;
      end
    end
  end

  // Queue new writes behind the macro
  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      logic incoming;
      logic stay0;
      logic stay1;
      incoming = write_valid & (write_index[0] == m[0]);
      stay0 = queue_pop[m] ? queue_valid[m][1] : queue_valid[m][0];
      stay1 = queue_pop[m] ? 1'b0 : queue_valid[m][1];
      if (!rst_n) begin
        queue_valid[m][0] <= 1'b0;
        queue_valid[m][1] <= 1'b0;
      end else begin
        queue_valid[m][0] <= stay0 | incoming;
        queue_valid[m][1] <= stay1 | (incoming & stay0);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      logic incoming;
      logic stay0;
      incoming = write_valid & (write_index[0] == m[0]);
      stay0 = queue_pop[m] ? queue_valid[m][1] : queue_valid[m][0];
      if (queue_pop[m]) begin
        queue_row[m][0] <= queue_row[m][1];
        queue_data[m][0] <= queue_data[m][1];
      end
      if (incoming && !stay0) begin
        queue_row[m][0] <= write_index[DESC_IDX_W-1:1];
        queue_data[m][0] <= write_data;
      end
      if (incoming && stay0) begin
        queue_row[m][1] <= write_index[DESC_IDX_W-1:1];
        queue_data[m][1] <= write_data;
      end
    end
  end

  // Give a read of a queued index the queued data
  function automatic logic queue_match(input logic valid, input logic [ROW_BITS-1:0] row, input logic [ROW_BITS-1:0] want);
    return valid & (row == want);
  endfunction

  logic                read_performed [2];
  logic                nak_parity;
  logic                nak_bypass;
  logic [DESC_W-1:0]   nak_bypass_data;
  logic                request_parity;
  logic                request_bypass;
  logic [DESC_W-1:0]   request_bypass_data;
  logic [2:0]          request_tag;

  always_ff @(posedge clk) begin
    logic p;
    logic hit0;
    logic hit1;
    p = nak_index[0];
    hit0 = queue_match(queue_valid[p][0], queue_row[p][0], nak_index[DESC_IDX_W-1:1]);
    hit1 = queue_match(queue_valid[p][1], queue_row[p][1], nak_index[DESC_IDX_W-1:1]);
    nak_parity <= p;
    nak_bypass <= hit0 | hit1;
    nak_bypass_data <= hit1 ? queue_data[p][1] : queue_data[p][0];
  end

  always_ff @(posedge clk) begin
    logic p;
    logic hit0;
    logic hit1;
    p = read_performed[1];
    hit0 = queue_match(queue_valid[p][0], queue_row[p][0], op_row[p]);
    hit1 = queue_match(queue_valid[p][1], queue_row[p][1], op_row[p]);
    request_parity <= p;
    request_bypass <= hit0 | hit1;
    request_bypass_data <= hit1 ? queue_data[p][1] : queue_data[p][0];
  end

  // Report reads as they reach the macro and when their data is back

  always_comb begin
    request_perform = 3'b000;
    for (int m = 0; m < 2; m++) begin
      read_performed[m] = performed[m] & ~op_write[m];
      if (read_performed[m]) request_perform = request_perform | op_tag[m];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) request_tag <= 3'b000;
    else request_tag <= request_perform;
  end

  assign request_done = request_tag;
  assign nak_data = nak_bypass ? nak_bypass_data : macro_rdata[nak_parity];
  assign request_data = request_bypass ? request_bypass_data : macro_rdata[request_parity];

  // Report the entries held with the write arriving now, for the admission of the next frame
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      logic incoming;
      incoming = write_valid & (write_index[0] == m[0]);
      room[m] = ~queue_valid[m][1] & ~(queue_valid[m][0] & incoming);
      empty[m] = ~queue_valid[m][0] & ~incoming;
    end
  end

  assign busy = op_valid[0] | op_valid[1] | queue_valid[0][0] | queue_valid[1][0] | (|request_tag);

`ifndef SYNTHESIS
  // Hold off the check until a reset has arrived, because the registers power up at random
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  // Check that no write meets a full queue
  for (genvar m = 0; m < 2; m++) begin : g_check
    a_queue_room: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      !(write_valid && write_index[0] == m[0] && queue_valid[m][1] && !queue_pop[m]))
      else $error("descriptor write %0d meets a full queue", write_index);
  end
`endif

endmodule
