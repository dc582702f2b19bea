// Receive path and message decode
module rrb_port_rx
  import rrb_pkg::*;
(
  input  logic             rx_clk,
  input  logic             rx_rst_sync_n,
  input  logic             rx_valid,
  input  logic [RX_W-1:0]  rx_data,

  input  logic             clk,
  input  logic             sync_clk,
  input  logic             rst_n,

  output logic             word_valid,
  output logic             word_ack,
  output logic             word_nak,
  output logic             word_echo,
  output logic             word_bad,
  output logic [SEQ_W-1:0] word_seq,
  output logic [TS_W-1:0]  word_ts,
  output logic             word_start,
  output logic [SEQ_W-1:0] word_echo_seq,

  output logic [15:0]      rx_dropped,
  output logic             rx_in_reset,
  output logic             busy
);

  // Input register on rx_clk (R0)
  logic            input_valid;
  logic [RX_W-1:0] input_data;

  always_ff @(posedge rx_clk) begin
    if (!rx_rst_sync_n) input_valid <= 1'b0;
    else input_valid <= rx_valid;
  end

  always_ff @(posedge rx_clk) begin
    input_data <= rx_data;
  end

  // Crossing into core_clk (R1 write)
  logic            dropped;
  logic            fifo_valid;
  logic [RX_W-1:0] fifo_data;
  logic            fifo_pending;

  rrb_cdc_fifo #(
    .WIDTH (RX_W),
    .ADDR_W(3)
  ) u_fifo (
    .write_clk    (rx_clk),
    .write_rst_n  (rx_rst_sync_n),
    .write_valid  (input_valid),
    .write_data   (input_data),
    .write_dropped(dropped),
    .read_clk     (clk),
    .read_sync_clk(sync_clk),
    .read_rst_n   (rst_n),
    .read_pop     (1'b1),
    .read_valid   (fifo_valid),
    .read_data    (fifo_data),
    .read_pending (fifo_pending)
  );

  // Count dropped words on rx_clk in Gray code
  logic [15:0] drop_count;
  logic [15:0] drop_count_next;
  logic [15:0] drop_gray;
  logic [15:0] drop_gray_sync;
  logic [2:0]  reset_history;
  logic        drop_clear;
  logic        reset_flag;
  logic        reset_flag_sync;

  assign drop_count_next = drop_count + 16'd1;

  // Clear the count from the fourth cycle of the reset and keep the flag up for three cycles
  // after the last clear. The clear changes many Gray bits at once, and the core side ignores
  // the count while it sees the flag. Three receive cycles exceed one core period plus a
  // metastable edge, so the flag always arrives ahead of the clear and falls behind it.
  always_ff @(posedge rx_clk) begin
    reset_history <= {reset_history[1:0], ~rx_rst_sync_n};
  end

  assign drop_clear = ~rx_rst_sync_n & reset_history[2];

  always_ff @(posedge rx_clk) begin
    if (drop_clear) begin
      drop_count <= '0;
      drop_gray <= '0;
    end else if (dropped) begin
      drop_count <= drop_count_next;
      drop_gray <= drop_count_next ^ (drop_count_next >> 1);
    end
  end

  always_ff @(posedge rx_clk) begin
    reset_flag <= ~rx_rst_sync_n | reset_history[0] | reset_history[1];
  end

  rrb_sync #(.WIDTH(16)) u_drop_sync (
    .clk(sync_clk),
    .d  (drop_gray),
    .q  (drop_gray_sync)
  );

  rrb_sync #(.WIDTH(1)) u_reset_flag_sync (
    .clk(sync_clk),
    .d  (reset_flag),
    .q  (reset_flag_sync)
  );

  // Convert the dropped count back to binary
  logic [15:0] drop_binary;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      drop_binary[i] = ^(drop_gray_sync >> i);
    end
  end

  // Register the status on the ungated clock, so that a read finds it current after the gate was closed
  always_ff @(posedge sync_clk) begin
    if (!rst_n) begin
      rx_dropped <= '0;
      rx_in_reset <= 1'b0;
    end else begin
      rx_dropped <= reset_flag_sync ? 16'd0 : drop_binary;
      rx_in_reset <= reset_flag_sync;
    end
  end

  // Decode the word into the output register (C3)
  logic [3:0] word_type;

  assign word_type = fifo_data[63:60];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_ack <= 1'b0;
      word_nak <= 1'b0;
      word_echo <= 1'b0;
      word_bad <= 1'b0;
    end else begin
      word_valid <= fifo_valid;
      word_ack <= fifo_valid & (word_type == 4'd1);
      word_nak <= fifo_valid & (word_type == 4'd2);
      word_echo <= fifo_valid & (word_type == 4'd3);
      word_bad <= fifo_valid & (word_type != 4'd1) & (word_type != 4'd2) & (word_type != 4'd3);
    end
  end

  always_ff @(posedge clk) begin
    word_seq <= fifo_data[SEQ_W-1:0];
    word_ts <= fifo_data[TS_W-1:0];
    word_start <= fifo_data[16];
    word_echo_seq <= fifo_data[32 +: SEQ_W];
  end

  assign busy = fifo_pending | word_valid;

endmodule
