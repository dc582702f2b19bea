// Receive clock crossing FIFO
module rrb_cdc_fifo #(
  parameter int WIDTH = 64,
  parameter int ADDR_W = 3
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_dropped,

  input  logic             read_clk,
  input  logic             read_sync_clk,
  input  logic             read_rst_n,
  input  logic             read_pop,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  output logic             read_pending
);

  localparam int DEPTH = 1 << ADDR_W;
  localparam int PTR_W = ADDR_W + 1;

  logic [WIDTH-1:0] storage [DEPTH];

  logic [PTR_W-1:0] write_bin;
  logic [PTR_W-1:0] write_gray;
  logic [PTR_W-1:0] read_bin;
  logic [PTR_W-1:0] read_gray;
  logic [PTR_W-1:0] write_gray_sync;
  logic [PTR_W-1:0] read_gray_sync;

  logic write_request;
  logic write_ack;
  logic read_request;
  logic read_ack;
  logic write_request_sync;
  logic read_request_sync;
  logic write_ack_sync;
  logic read_ack_sync;
  logic write_hold;
  logic read_hold;
  logic read_request_seen;
  logic read_flush;

  // Exchange reset requests and acknowledges between the two sides
  rrb_sync #(.WIDTH(1)) u_write_request_sync (
    .clk(read_sync_clk),
    .d  (write_request),
    .q  (write_request_sync)
  );

  rrb_sync #(.WIDTH(1)) u_write_ack_sync (
    .clk(write_clk),
    .d  (write_ack),
    .q  (write_ack_sync)
  );

  rrb_sync #(.WIDTH(1)) u_read_request_sync (
    .clk(write_clk),
    .d  (read_request),
    .q  (read_request_sync)
  );

  rrb_sync #(.WIDTH(1)) u_read_ack_sync (
    .clk(read_sync_clk),
    .d  (read_ack),
    .q  (read_ack_sync)
  );

  // Pointers across the crossing
  rrb_sync #(.WIDTH(PTR_W)) u_write_pointer_sync (
    .clk(read_sync_clk),
    .d  (write_gray),
    .q  (write_gray_sync)
  );

  rrb_sync #(.WIDTH(PTR_W)) u_read_pointer_sync (
    .clk(write_clk),
    .d  (read_gray),
    .q  (read_gray_sync)
  );

  // Clear a pointer only while the other side holds, because a clear changes several Gray
  // bits at once. An acknowledge falls once the request has fallen and the pointer reads zero.
  always_ff @(posedge write_clk) begin
    if (!write_rst_n) write_request <= 1'b1;
    else if (write_ack_sync) write_request <= 1'b0;
  end

  // Clear the write pointer, count the words it held and acknowledge one cycle after a read
  // side request is seen. The read pointer leaves with the request and can arrive one edge
  // behind it, so an earlier count could include a word already read.
  always_ff @(posedge write_clk) begin
    read_request_seen <= read_request_sync;
  end

  assign read_flush = read_request_sync & read_request_seen;

  always_ff @(posedge write_clk) begin
    if (read_flush) read_ack <= 1'b1;
    else if (read_gray_sync == '0) read_ack <= 1'b0;
  end

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) read_request <= 1'b1;
    else if (read_ack_sync) read_request <= 1'b0;
  end

  always_ff @(posedge read_clk) begin
    if (write_request_sync) write_ack <= 1'b1;
    else if (write_gray_sync == '0) write_ack <= 1'b0;
  end

  // Hold each side from its own reset or the other side's request until both have let go
  assign write_hold = ~write_rst_n | write_request | read_ack | write_ack_sync | read_request_sync;

  // Register the read side's hold to keep read_valid short. The write pointer stays frozen
  // until this side acknowledges, so stopping one edge later is safe.
  always_ff @(posedge read_clk) begin
    read_hold <= ~read_rst_n | read_request | write_ack | read_ack_sync | write_request_sync;
  end

  // Write side
  logic             full;
  logic             write_accept;
  logic             write_refused;
  logic [PTR_W-1:0] write_bin_next;
  logic [PTR_W-1:0] read_bin_sync;
  logic [PTR_W-1:0] flushed_words;
  logic [PTR_W-1:0] flush_backlog;
  logic             backlog_step;

  assign full = (write_gray == {~read_gray_sync[PTR_W-1:PTR_W-2], read_gray_sync[PTR_W-3:0]});
  assign write_accept = write_valid & ~write_hold & ~full;
  assign write_refused = write_valid & ~write_accept;
  assign write_bin_next = write_bin + 1'b1;

  // Count the words that a core reset clears from the crossing
  always_comb begin
    for (int i = 0; i < PTR_W; i++) begin
      read_bin_sync[i] = ^(read_gray_sync >> i);
    end
  end

  assign flushed_words = (read_flush && !read_ack) ? write_bin - read_bin_sync : '0;

  // Report dropped words one per cycle, refused words first, so that the Gray drop count
  // never steps by more than one. The backlog stays within the depth, because every word
  // taken after a flush takes one off it. A word offered during this side's own reset is ignored.
  assign backlog_step = (flush_backlog != '0) & ~write_refused;
  assign write_dropped = write_rst_n & (write_refused | (flush_backlog != '0));

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) flush_backlog <= '0;
    else flush_backlog <= flush_backlog - backlog_step + flushed_words;
  end

  always_ff @(posedge write_clk) begin
    if (write_ack_sync || read_flush) begin
      write_bin <= '0;
      write_gray <= '0;
    end else if (write_accept) begin
      write_bin <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_accept) storage[write_bin[ADDR_W-1:0]] <= write_data;
  end

  // Read side
  logic [PTR_W-1:0] read_bin_next;

  assign read_valid = ~read_hold & (read_gray != write_gray_sync);
  assign read_data = storage[read_bin[ADDR_W-1:0]];
  assign read_bin_next = read_bin + 1'b1;

  // Open the core clock gate as soon as the write side asks for a reset
  assign read_pending = read_valid | read_hold | write_request_sync;

  always_ff @(posedge read_clk) begin
    if (read_ack_sync || write_request_sync) begin
      read_bin <= '0;
      read_gray <= '0;
    end else if (read_pop && read_valid) begin
      read_bin <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

endmodule
