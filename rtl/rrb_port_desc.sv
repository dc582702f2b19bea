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
  output logic [1:0]            spare,

  output logic                  busy
);

  localparam int ROW_BITS = DESC_IDX_W - 1;

  // Per-macro write queues, filled from entry 0
  localparam int QUEUE = 3;

  logic                  queue_valid [2][QUEUE];
  logic [ROW_BITS-1:0]   queue_row   [2][QUEUE];
  logic [DESC_W-1:0]     queue_data  [2][QUEUE];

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
  logic       backlog    [2];

  always_comb begin
    request_accept = 3'b000;
    for (int m = 0; m < 2; m++) begin
      queue_pop[m] = performed[m] & op_write[m];
      keep_op[m] = op_valid[m] & nak_hit[m];
      keep_read[m] = keep_op[m] & ~op_write[m];
      next_head[m] = queue_pop[m] ? queue_valid[m][1] : queue_valid[m][0];
      backlog[m] = queue_valid[m][1] & ~queue_pop[m];
    end

    // A read held by a NAK is performed next cycle, so the other macro takes no read now. Two
    // reads performed together would share the one return register and the one done pulse.
    // Reads also give way once two writes wait, because the ingress admits frames against the
    // writes held here.
    for (int m = 0; m < 2; m++) begin
      take_read[m] = ~keep_op[m] & ~keep_read[1 - m] & request_any & (pick_parity == m[0]) & ~backlog[m];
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

  // Queue new writes behind the macro, shifting down on each macro write
  logic queue_stay [2][QUEUE];

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      logic above;
      above = 1'b0;
      for (int i = QUEUE - 1; i >= 0; i--) begin
        queue_stay[m][i] = queue_pop[m] ? above : queue_valid[m][i];
        above = queue_valid[m][i];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      logic incoming;
      logic below;
      incoming = write_valid & (write_index[0] == m[0]);
      below = 1'b1;
      for (int i = 0; i < QUEUE; i++) begin
        if (!rst_n) queue_valid[m][i] <= 1'b0;
        else queue_valid[m][i] <= queue_stay[m][i] | (incoming & below);
        below = queue_stay[m][i];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      logic incoming;
      logic below;
      incoming = write_valid & (write_index[0] == m[0]);
      for (int i = 0; i < QUEUE - 1; i++) begin
        if (queue_pop[m]) begin
          queue_row[m][i] <= queue_row[m][i + 1];
          queue_data[m][i] <= queue_data[m][i + 1];
        end
      end
      below = 1'b1;
      for (int i = 0; i < QUEUE; i++) begin
        if (incoming && below && !queue_stay[m][i]) begin
          queue_row[m][i] <= write_index[DESC_IDX_W-1:1];
          queue_data[m][i] <= write_data;
        end
        below = queue_stay[m][i];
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
    logic hit;
    logic [DESC_W-1:0] data;
    p = nak_index[0];
    hit = 1'b0;
    data = queue_data[p][0];
    for (int i = 0; i < QUEUE; i++) begin
      if (queue_match(queue_valid[p][i], queue_row[p][i], nak_index[DESC_IDX_W-1:1])) begin
        hit = 1'b1;
        data = queue_data[p][i];
      end
    end
    nak_parity <= p;
    nak_bypass <= hit;
    nak_bypass_data <= data;
  end

  always_ff @(posedge clk) begin
    logic p;
    logic hit;
    logic [DESC_W-1:0] data;
    p = read_performed[1];
    hit = 1'b0;
    data = queue_data[p][0];
    for (int i = 0; i < QUEUE; i++) begin
      if (queue_match(queue_valid[p][i], queue_row[p][i], op_row[p])) begin
        hit = 1'b1;
        data = queue_data[p][i];
      end
    end
    request_parity <= p;
    request_bypass <= hit;
    request_bypass_data <= data;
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

  // Report room for one or two more writes beside those held and the one arriving now, for
  // the admission of the next frame
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      logic incoming;
      incoming = write_valid & (write_index[0] == m[0]);
      room[m] = ~queue_valid[m][QUEUE-1] & ~(queue_valid[m][QUEUE-2] & incoming);
      spare[m] = ~queue_valid[m][QUEUE-2] & ~(queue_valid[m][QUEUE-3] & incoming);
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
      !(write_valid && write_index[0] == m[0] && queue_valid[m][QUEUE-1] && !queue_pop[m]))
      else $error("descriptor write %0d meets a full queue", write_index);
  end
`endif

endmodule
