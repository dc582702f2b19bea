// Link state, acknowledges and freeing
module rrb_port_retry
  import rrb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  word_valid,
  input  logic                  word_ack,
  input  logic                  word_nak,
  input  logic                  word_bad,
  input  logic [SEQ_W-1:0]      word_seq,

  input  logic                  run_request,
  input  logic                  link_up,
  input  logic [SEQ_W-1:0]      link_up_seq,

  input  logic [SEQ_W-1:0]      next_seq,
  input  logic [SEQ_W-1:0]      last_seq,
  input  logic                  latest_valid,
  input  logic [SEQ_W-1:0]      latest_seq,
  input  logic                  latest_closed,
  input  logic                  accept_beat,
  input  logic                  accept_sof,
  input  logic                  in_frame,
  input  logic                  ingress_quiet,
  input  logic                  replay_active,
  input  logic [SEQ_W-1:0]      replay_seq,
  input  logic                  pipe_empty,
  input  logic                  egr_valid,
  input  logic                  egr_ready,
  input  logic                  egr_eof,
  input  logic                  egr_abort,
  input  logic [SEQ_W-1:0]      egr_seq,

  output logic                  timeout_request,
  output logic [DESC_IDX_W-1:0] timeout_index,
  input  logic                  timeout_accept,
  input  logic                  timeout_perform,
  output logic                  walker_request,
  output logic [DESC_IDX_W-1:0] walker_index,
  input  logic                  walker_accept,
  input  logic                  walker_done,
  input  logic [LEN_W-1:0]      walker_count,

  input  logic [17:0]           timeout_cycles,
  input  logic [11:0]           window,
  input  logic [LEN_W:0]        mtu_lines,
  input  logic [11:0]           region_size,

  output logic [1:0]            port_state,
  output logic                  link_start,
  output logic                  seq_load,
  output logic                  accept_first,
  output logic                  rewind,
  output logic                  rewind_from_request,
  output logic                  stop,
  input  logic                  ingress_ready,
  output logic [2:0]            admit,
  output logic [2:0]            desc_free,
  output logic [SEQ_W-1:0]      oldest,
  output logic                  nak_event,
  output logic                  timeout_event,
  output logic                  rx_error_event,
  output logic                  window_error,
  output logic                  busy
);

  localparam logic [1:0] DISABLED = 2'd0;
  localparam logic [1:0] START = 2'd1;
  localparam logic [1:0] UP = 2'd2;
  localparam logic [1:0] STOPPING = 2'd3;

  // Port state
  logic [1:0] state;
  logic [1:0] state_n;
  logic       up;

  assign up = (state == UP) | (state == STOPPING);
  assign link_start = (state == DISABLED) & run_request & ingress_quiet & pipe_empty & ~replay_active;
  // A stop in the cycle of the link-start echo wins, so that no pointer takes the echo's number
  assign seq_load = (state == START) & link_up & run_request;
  assign stop = ((state == STOPPING) & ~in_frame & ~accept_beat & ~ingress_ready)
              | ((state == START) & ~run_request);

  always_comb begin
    state_n = state;
    case (state)
      DISABLED: if (link_start) state_n = START;
      START: begin
        if (!run_request) state_n = DISABLED;
        else if (link_up) state_n = UP;
      end
      UP: if (!run_request) state_n = STOPPING;
      default: if (stop) state_n = DISABLED;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= DISABLED;
      accept_first <= 1'b0;
    end else begin
      state <= state_n;
      accept_first <= (state_n == UP) & run_request;
    end
  end

  assign port_state = state;

  // Window checks of an ACK or NAK (cycle 0)
  logic [SEQ_W-1:0] from_oldest;
  logic [SEQ_W-1:0] to_newest;
  logic [SEQ_W-1:0] to_next;
  logic             ack_fits;
  logic             nak_fits;
  logic             ack_take;
  logic             nak_take;
  logic             timeout_take;
  logic             timeout_armed;

  assign from_oldest = word_seq - oldest;
  assign to_newest = last_seq - word_seq;
  assign to_next = next_seq - word_seq;
  assign ack_fits = ~from_oldest[SEQ_W-1] & ~to_newest[SEQ_W-1];
  assign nak_fits = ~from_oldest[SEQ_W-1] & ~to_next[SEQ_W-1];
  assign ack_take = word_valid & word_ack & up & ack_fits;
  assign nak_take = word_valid & word_nak & up & nak_fits;
  assign timeout_take = timeout_perform & timeout_armed & up & ~ack_take & ~nak_take;

  assign rewind = nak_take | timeout_take;
  assign rewind_from_request = ~nak_take;

  assign nak_event = nak_take;
  assign timeout_event = timeout_take;
  assign rx_error_event = word_valid & (word_bad | (up & ((word_ack & ~ack_fits) | (word_nak & ~nak_fits))));

  // Oldest unacknowledged frame
  always_ff @(posedge clk) begin
    if (!rst_n) oldest <= '0;
    else if (seq_load) oldest <= link_up_seq;
    else if (stop) oldest <= next_seq;
    else if (ack_take) oldest <= word_seq + 1'b1;
    else if (nak_take) oldest <= word_seq;
  end

  // Replay timeout
  logic [17:0] timeout_count;
  logic        unacked;
  logic        restart;

  // Hold the count until the oldest frame has left egress whole, because the far end cannot
  // acknowledge it sooner. sent_seq names the next frame to leave, and steps only on the last
  // beat of that frame, so that a replay still sending acknowledged frames cannot move it past
  // frames that have not left. A rewind sends every frame from oldest again, so sent_seq
  // returns to oldest one cycle later, through a register that is the only new load on the
  // rewind net.
  logic             sent_move;
  logic [SEQ_W-1:0] sent_move_seq;
  logic             rewound;
  logic [SEQ_W-1:0] sent_seq;
  logic [SEQ_W-1:0] sent_ahead;
  logic             waiting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_move <= 1'b0;
      rewound <= 1'b0;
    end else begin
      sent_move <= egr_valid & egr_ready & egr_eof & ~egr_abort;
      rewound <= rewind;
    end
  end

  always_ff @(posedge clk) begin
    sent_move_seq <= egr_seq;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) sent_seq <= '0;
    else if (rewound || !up || !unacked) sent_seq <= oldest;
    else if (sent_move && sent_move_seq == sent_seq) sent_seq <= sent_seq + 1'b1;
  end

  assign sent_ahead = sent_seq - oldest;
  assign waiting = rewound | (sent_ahead == '0) | sent_ahead[SEQ_W-1];

  assign unacked = (oldest != next_seq);
  assign restart = ~up | ~unacked | ack_take | nak_take | timeout_take | waiting;

  always_ff @(posedge clk) begin
    if (!rst_n) timeout_count <= '1;
    else if (restart) timeout_count <= timeout_cycles;
    else if (timeout_count != '0) timeout_count <= timeout_count - 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timeout_request <= 1'b0;
      timeout_armed <= 1'b0;
    end else if (restart) begin
      timeout_request <= 1'b0;
      timeout_armed <= 1'b0;
    end else if (timeout_count == '0 && !timeout_armed) begin
      timeout_request <= 1'b1;
      timeout_armed <= 1'b1;
    end else if (timeout_accept) begin
      timeout_request <= 1'b0;
    end
  end

  assign timeout_index = oldest[DESC_IDX_W-1:0];

  // Free the lines of acknowledged frames once the replay has passed them. The walker reads
  // ahead of the frame it frees, up to three reads in flight, because one-line frames at line
  // rate end faster than a read's round trip of four cycles.
  localparam int WALK_AHEAD = 3;

  logic [SEQ_W-1:0] free_seq;
  logic [SEQ_W-1:0] walk_seq;
  logic [SEQ_W-1:0] walk_seq_n;
  logic [1:0]       walk_flight;
  logic [1:0]       walk_flight_n;
  logic [1:0]       walk_discard;
  logic             walk_taken;
  logic             walker_want;
  logic             freed;
  logic [LEN_W:0]   freed_lines;

  assign walk_taken = walker_request & walker_accept;
  assign walk_flight_n = walk_flight + {1'b0, walk_taken} - {1'b0, walker_done};
  assign walk_seq_n = walk_seq + {11'd0, walk_taken};
  assign walker_want = (walk_seq_n != oldest)
                     & ~(replay_active & (walk_seq_n == replay_seq))
                     & ~(latest_valid & (walk_seq_n == latest_seq) & ~latest_closed)
                     & (walk_flight_n < 2'(WALK_AHEAD));
  assign freed = walker_done & (walk_discard == 2'd0);
  assign freed_lines = {1'b0, walker_count} + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_seq <= '0;
      walk_seq <= '0;
      walk_flight <= '0;
      walk_discard <= '0;
      walker_request <= 1'b0;
    end else begin
      walk_flight <= walk_flight_n;
      walk_seq <= walk_seq_n;
      walker_request <= walker_want & ~stop;
      if (freed) free_seq <= free_seq + 1'b1;
      if (walker_done && walk_discard != 2'd0) walk_discard <= walk_discard - 1'b1;

      // Restart at link up, and drop the reads still in flight at a stop
      if (seq_load) begin
        free_seq <= link_up_seq;
        walk_seq <= link_up_seq;
      end
      if (stop) begin
        free_seq <= next_seq;
        walk_seq <= next_seq;
        walk_discard <= walk_flight_n;
      end
    end
  end

  assign walker_index = walk_seq[DESC_IDX_W-1:0];

  // Lines and frames held, and admission for the next cycle
  logic [11:0] used;
  logic [9:0]  held;

  always_ff @(posedge clk) begin
    if (!rst_n || stop || link_start) begin
      used <= '0;
      held <= '0;
    end else begin
      used <= used + {11'd0, accept_beat} - (freed ? {2'd0, freed_lines} : 12'd0);
      held <= held + {9'd0, accept_sof} - {9'd0, freed};
    end
  end

  // Room for an MTU frame with 0, 1 or 2 more lines, and a free descriptor with 0, 1 or 2
  // more frames, as the ingress counts beats and frames still in its input register
  logic [12:0] limit [4];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      limit[k] <= {1'b0, window} - {3'd0, mtu_lines} - 13'(k);
    end
  end

  always_ff @(posedge clk) begin
    logic fits [4];
    for (int k = 0; k < 4; k++) begin
      fits[k] = ~limit[k][12] & ({1'b0, used} <= limit[k]);
    end
    if (!rst_n) begin
      admit <= '0;
      desc_free <= '0;
    end else begin
      for (int k = 0; k < 3; k++) begin
        admit[k] <= accept_beat ? fits[k+1] : fits[k];
        desc_free[k] <= ({1'b0, held} + {10'd0, accept_sof} + 11'(k)) < 11'd512;
      end
    end
  end

  assign window_error = (used > region_size) & (state != DISABLED);
  // Close the gate in a settled state, up with every frame acknowledged
  assign busy = (state == START) | (state == STOPPING) | (state_n != state) | (up & unacked)
              | walker_request | (walk_flight != 2'd0) | (free_seq != oldest);

endmodule
