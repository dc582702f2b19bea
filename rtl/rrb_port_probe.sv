// Probe timer, round trip, window and timeout
module rrb_port_probe
  import rrb_pkg::*;
(
  input  logic              clk,
  input  logic              timer_clk,
  input  logic              gate_open,
  input  logic              rst_n,

  input  logic [1:0]        port_state,
  input  logic              link_start,

  input  logic              word_echo,
  input  logic [TS_W-1:0]   word_ts,
  input  logic              word_start,
  input  logic [SEQ_W-1:0]  word_echo_seq,

  input  logic              probe_taken,
  input  logic              start_moved,
  input  logic [TS_W-1:0]   start_moved_ts,
  output logic              probe_request,
  output logic              probe_start,
  output logic [TS_W-1:0]   probe_ts,

  input  logic [15:0]       probe_interval,
  input  logic [15:0]       timeout_extra,
  input  logic [LEN_W:0]    mtu_lines,
  input  logic [11:0]       region_size,

  output logic              link_up,
  output logic [SEQ_W-1:0]  link_up_seq,
  output logic [TS_W-1:0]   rtt,
  output logic [11:0]       window,
  output logic [17:0]       timeout_cycles
);

  localparam logic [1:0] START = 2'd1;
  localparam logic [1:0] UP = 2'd2;
  localparam logic [1:0] STOPPING = 2'd3;

  logic running;

  assign running = (port_state == START) | (port_state == UP) | (port_state == STOPPING);

  // Free-running timer on the ungated clock, so that it counts from the end of reset even
  // while the partition gate is closed
  logic [TS_W-1:0] timer;
  logic [TS_W-1:0] timer_next;

  assign timer_next = timer + 1'b1;
  assign probe_ts = timer_next;

  always_ff @(posedge timer_clk) begin
    if (!rst_n) timer <= '0;
    else timer <= timer_next;
  end

  // Probe interval and pending probe
  logic [15:0]     interval_count;
  logic [TS_W-1:0] start_ts;
  logic            start_sent;

  // Count the interval on the ungated clock too, so that an idle port keeps probing with its
  // gate closed. Its gated inputs act only on edges that the gated registers also see.
  always_ff @(posedge timer_clk) begin
    if (!rst_n) begin
      interval_count <= '0;
      probe_request <= 1'b0;
    end else if (link_start && gate_open) begin
      interval_count <= probe_interval - 1'b1;
      probe_request <= 1'b0;
    end else if (!running) begin
      probe_request <= 1'b0;
    end else begin
      if (interval_count == '0) interval_count <= probe_interval - 1'b1;
      else interval_count <= interval_count - 1'b1;
      if (interval_count == '0) probe_request <= 1'b1;
      else if (probe_taken && gate_open) probe_request <= 1'b0;
    end
  end

  // Keep the timestamp of the last link-start probe that moved at the pins. A probe can wait
  // there past the next due time, and is stamped again if it waits in the skid register.
  always_ff @(posedge clk) begin
    if (!rst_n || link_start) start_sent <= 1'b0;
    else if (running && start_moved) start_sent <= 1'b1;
  end

  assign probe_start = (port_state == START);

  always_ff @(posedge clk) begin
    if (start_moved) start_ts <= start_moved_ts;
  end

  // Echo sample (cycle 0)
  logic [TS_W-1:0] sample;
  logic            start_match;

  assign sample = timer - word_ts;
  assign start_match = word_echo & word_start & (port_state == START) & start_sent & (word_ts == start_ts);
  assign link_up = start_match;
  assign link_up_seq = word_echo_seq;

  // Round-trip filter
  logic            sample_valid;
  logic [TS_W-1:0] sample_hold;
  logic [TS_W:0]   difference;
  logic            filter_larger;
  logic [TS_W+2:0] filter_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) sample_valid <= 1'b0;
    else sample_valid <= word_echo & ((port_state == UP) | (port_state == STOPPING));
  end

  always_ff @(posedge clk) begin
    sample_hold <= sample;
  end

  // Form a smaller sample's result, rtt - floor((rtt - sample) / 8), as the single sum
  // ceil((7 * rtt + sample) / 8), so that the filter closes in one cycle and an echo in the
  // next cycle starts from its result
  assign difference = {1'b0, rtt} - {1'b0, sample_hold};
  assign filter_larger = difference[TS_W];
  assign filter_sum = {rtt, 3'd0} - {3'd0, rtt} + {3'd0, sample_hold} + {{TS_W{1'b0}}, 3'd7};

  always_ff @(posedge clk) begin
    if (!rst_n) rtt <= '0;
    else if (start_match) rtt <= sample;
    else if (sample_valid && filter_larger) rtt <= sample_hold;
    else if (sample_valid) rtt <= filter_sum[TS_W+2:3];
  end

  // Window from rtt * 711 / 1024 plus two frames
  logic [25:0] product_high;
  logic [25:0] product_low;
  logic [15:0] product;
  logic [16:0] window_raw;

  always_ff @(posedge clk) begin
    product_high <= ({10'd0, rtt} << 9) + ({10'd0, rtt} << 7) + ({10'd0, rtt} << 6);
    product_low <= ({10'd0, rtt} << 2) + ({10'd0, rtt} << 1) + {10'd0, rtt};
    product <= 16'((product_high + product_low) >> 10);
    window_raw <= {1'b0, product} + {6'd0, mtu_lines, 1'b0};
    window <= (window_raw > {5'd0, region_size}) ? region_size : window_raw[11:0];
    timeout_cycles <= {1'b0, rtt, 1'b0} + {2'd0, timeout_extra};
  end

endmodule
