// Egress path and replay return buffer
module rrb_port_egress
  import rrb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  output logic                 egr_valid,
  input  logic                 egr_ready,
  output logic [LINE_W-1:0]    egr_data,
  output logic                 egr_sof,
  output logic                 egr_eof,
  output logic [BYTES_W-1:0]   egr_bytes,
  output logic [SEQ_W-1:0]     egr_seq,
  output logic                 egr_abort,
  output logic                 egr_probe,
  output logic [TS_W-1:0]      egr_probe_ts,

  input  logic                 live_valid,
  output logic                 live_ready,
  input  logic [LINE_W-1:0]    live_data,
  input  logic                 live_sof,
  input  logic                 live_eof,
  input  logic [BYTES_W-1:0]   live_bytes,
  input  logic [SEQ_W-1:0]     live_seq,

  input  logic                 issue,
  input  logic                 tag_valid,
  input  logic                 tag_sof,
  input  logic                 tag_eof,
  input  logic [BYTES_W-1:0]   tag_bytes,
  input  logic [SEQ_W-1:0]     tag_seq,

  input  logic                 pr_rvalid,
  input  logic [LINE_W-1:0]    pr_rdata,

  input  logic                 flush,
  input  logic                 stop,
  input  logic                 seq_load,
  input  logic [SEQ_W-1:0]     seq_value,
  input  logic                 replay_active,
  output logic                 space_ok,
  output logic                 pipe_empty,

  input  logic                 probe_request,
  input  logic                 probe_start,
  input  logic [TS_W-1:0]      probe_ts,
  output logic                 probe_taken,
  output logic                 start_moved,
  output logic [TS_W-1:0]      start_moved_ts,

  output logic                 replay_sent,
  output logic                 return_error,
  output logic                 busy
);

  // Deep enough to cover a missed read slot plus the read latency at line rate
  localparam int DEPTH = 16;
  localparam int RETURN_DELAY = 6;

  typedef struct packed {
    logic [LINE_W-1:0]  data;
    logic               sof;
    logic               eof;
    logic [BYTES_W-1:0] bytes;
    logic [SEQ_W-1:0]   seq;
    logic               cut;
    logic               probe;
    logic [TS_W-1:0]    ts;
    logic               replay;
  } beat_t;

  typedef struct packed {
    logic               sof;
    logic               eof;
    logic [BYTES_W-1:0] bytes;
    logic [SEQ_W-1:0]   seq;
  } tag_t;

  // Tags of reads in flight, lined up with the return register
  logic                 stage_read [RETURN_DELAY];
  logic                 stage_keep [RETURN_DELAY];
  tag_t                 stage_tag  [RETURN_DELAY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < RETURN_DELAY; i++) begin
        stage_read[i] <= 1'b0;
        stage_keep[i] <= 1'b0;
      end
    end else begin
      stage_read[0] <= tag_valid;
      stage_keep[0] <= tag_valid & ~flush;
      for (int i = 1; i < RETURN_DELAY; i++) begin
        stage_read[i] <= stage_read[i-1];
        stage_keep[i] <= stage_keep[i-1] & ~flush;
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_tag[0] <= '{sof: tag_sof, eof: tag_eof, bytes: tag_bytes, seq: tag_seq};
    for (int i = 1; i < RETURN_DELAY; i++) begin
      stage_tag[i] <= stage_tag[i-1];
    end
  end

  // Partition input register for read data
  logic              return_valid;
  logic [LINE_W-1:0] return_data;

  always_ff @(posedge clk) begin
    if (!rst_n) return_valid <= 1'b0;
    else return_valid <= pr_rvalid;
  end

  always_ff @(posedge clk) begin
    return_data <= pr_rdata;
  end

  assign return_error = return_valid != stage_read[RETURN_DELAY-1];

  // Replay FIFO with bypass. An entry keeps only the fields that a returned line carries;
  // the rest of a replayed beat is constant and is filled in as the entry leaves.
  typedef struct packed {
    logic [LINE_W-1:0] data;
    tag_t              tag;
  } entry_t;

  function automatic beat_t replayed_beat(entry_t entry);
    beat_t beat;
    beat = '0;
    beat.data = entry.data;
    beat.sof = entry.tag.sof;
    beat.eof = entry.tag.eof;
    beat.bytes = entry.tag.bytes;
    beat.seq = entry.tag.seq;
    beat.replay = 1'b1;
    return beat;
  endfunction

  logic              incoming;
  entry_t            incoming_entry;
  entry_t            fifo [DEPTH];
  logic [3:0]        fifo_write;
  logic [3:0]        fifo_read;
  logic [4:0]        fifo_count;
  logic              head_valid;
  beat_t             head_beat;
  logic              head_push;
  logic              bypass;

  assign incoming = return_valid & stage_keep[RETURN_DELAY-1];

  assign incoming_entry.data = return_data;
  assign incoming_entry.tag = stage_tag[RETURN_DELAY-1];

  assign head_valid = (fifo_count != 5'd0) | incoming;
  assign head_beat = replayed_beat((fifo_count != 5'd0) ? fifo[fifo_read] : incoming_entry);
  assign bypass = (fifo_count == 5'd0) & head_push;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
    end else begin
      if (incoming && !bypass) fifo_write <= fifo_write + 1'b1;
      if (head_push && fifo_count != 5'd0) fifo_read <= fifo_read + 1'b1;
      fifo_count <= fifo_count + {4'd0, incoming & ~bypass} - {4'd0, head_push & (fifo_count != 5'd0)};
    end
  end

  always_ff @(posedge clk) begin
    if (incoming && !bypass) fifo[fifo_write] <= incoming_entry;
  end

  // Space for reads: returns held plus reads in flight
  logic [4:0] used;
  logic [4:0] used_next;

  assign used_next = used + {4'd0, issue} - {4'd0, head_push};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= '0;
      space_ok <= 1'b0;
    end else begin
      used <= flush ? 5'd0 : used_next;
      space_ok <= flush | (used_next < 5'(DEPTH));
    end
  end

  assign pipe_empty = (used == 5'd0);

  // Choose the beat pushed toward the pins
  beat_t out_beat;
  beat_t skid_beat;
  logic  out_valid;
  logic  skid_valid;
  logic  push_ready;
  logic  push_open;
  logic  probe_go;
  logic  live_go;
  logic  push;
  beat_t push_beat;

  // Keep probes out from a rewind until its first beat has been pushed, or until the replay
  // has ended with no read left. The replay of a short frame ends before its first line returns.
  logic rewinding;

  always_ff @(posedge clk) begin
    if (!rst_n) rewinding <= 1'b0;
    else if (flush) rewinding <= 1'b1;
    else if (head_push || (!replay_active && pipe_empty)) rewinding <= 1'b0;
  end

  // A probe goes at the next frame boundary, ahead of replayed and live beats alike. The
  // rewinding flag is set only after the rewind cycle, so the flush itself also holds the probe.
  assign push_ready = ~skid_valid;
  assign probe_go = probe_request & ~push_open & ~rewinding & ~flush & push_ready;
  assign live_ready = push_ready & pipe_empty & ~(probe_request & ~push_open);
  assign live_go = live_valid & live_ready;
  assign head_push = head_valid & push_ready & ~probe_go;
  assign push = head_push | probe_go | live_go;
  assign probe_taken = probe_go;

  // Clear the control fields when nothing is pushed, since the buffers behind them have no reset
  always_comb begin
    push_beat = '0;
    if (probe_go) begin
      push_beat.data = {{(LINE_W-1){1'b0}}, probe_start};
      push_beat.probe = 1'b1;
      push_beat.ts = probe_ts;
    end else if (head_valid) begin
      push_beat = head_beat;
    end else begin
      push_beat.data = live_data;
      push_beat.sof = live_sof;
      push_beat.eof = live_eof;
      push_beat.bytes = live_bytes;
      push_beat.seq = live_seq;
    end
    if (!push) begin
      push_beat.sof = 1'b0;
      push_beat.eof = 1'b0;
      push_beat.cut = 1'b0;
      push_beat.probe = 1'b0;
      push_beat.replay = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) push_open <= 1'b0;
    else if (push && !push_beat.probe) push_open <= ~push_beat.eof;
  end

  // Frame open at the pins, after this cycle
  logic             open;
  logic             open_moved;
  logic             open_free;
  logic [SEQ_W-1:0] open_seq;

  assign open_moved = out_beat.probe ? open : (out_beat.sof | open) & ~out_beat.eof;
  assign open_free = out_valid ? open_moved : open;

  // Next contents when the output register is free (empty or moving) and when it holds
  beat_t free_beat;
  logic  free_valid;
  logic  hold_eof;
  logic  hold_cut;
  logic  hold_skid_valid;

  always_comb begin
    free_beat = skid_valid ? skid_beat : push_beat;
    free_valid = skid_valid | push;

    // Stamp a probe again as it leaves the skid register, since it carries the time it is shown
    if (skid_valid && skid_beat.probe) free_beat.ts = probe_ts;
    hold_eof = out_beat.eof;
    hold_cut = out_beat.cut;
    hold_skid_valid = skid_valid | push;

    // Close an open frame at once on a rewind or a stop. A rewind keeps a probe in the skid
    // register, because its request has already been cleared. A stop drops it, because a
    // disabled port owes no probe.
    if (flush) begin
      hold_skid_valid = skid_valid & skid_beat.probe & ~stop;
      if (stop && skid_valid && skid_beat.probe) free_valid = 1'b0;
      if (!out_beat.probe) begin
        hold_eof = 1'b1;
        hold_cut = 1'b1;
      end
      if (free_valid && !free_beat.probe) begin
        free_beat.eof = 1'b1;
        free_beat.cut = 1'b1;
      end else if (!free_valid && open_free) begin
        free_beat = '0;
        free_beat.eof = 1'b1;
        free_beat.cut = 1'b1;
        free_beat.seq = open_seq;
        free_valid = 1'b1;
      end
    end
  end

  // Output register and skid register. egr_ready only selects between the two prepared
  // contents, so that the pin sees two gates before the registers.
  logic move;
  logic stall;

  assign move = out_valid & egr_ready;
  assign stall = out_valid & ~egr_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      open <= 1'b0;
    end else begin
      out_valid <= stall | free_valid;
      skid_valid <= stall & hold_skid_valid;
      open <= move ? open_moved : open;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_beat.sof <= 1'b0;
      out_beat.eof <= 1'b0;
      out_beat.cut <= 1'b0;
      out_beat.probe <= 1'b0;
      out_beat.replay <= 1'b0;
    end else if (stall) begin
      out_beat.eof <= hold_eof;
      out_beat.cut <= hold_cut;
    end else begin
      out_beat.sof <= free_valid & free_beat.sof;
      out_beat.eof <= free_valid & free_beat.eof;
      out_beat.cut <= free_valid & free_beat.cut;
      out_beat.probe <= free_valid & free_beat.probe;
      out_beat.replay <= free_valid & free_beat.replay;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      out_beat.data <= free_beat.data;
      out_beat.bytes <= free_beat.bytes;
      out_beat.seq <= free_beat.seq;
      out_beat.ts <= free_beat.ts;
    end
  end

  always_ff @(posedge clk) begin
    if (stall && !skid_valid && push) skid_beat <= push_beat;
  end

  always_ff @(posedge clk) begin
    if (move && out_beat.sof) open_seq <= out_beat.seq;
  end

  assign egr_valid = out_valid;
  assign egr_data = out_beat.data;
  assign egr_sof = out_beat.sof;
  assign egr_eof = out_beat.eof;
  assign egr_bytes = out_beat.bytes;
  assign egr_seq = out_beat.seq;
  assign egr_abort = out_beat.cut;
  assign egr_probe = out_beat.probe;
  assign egr_probe_ts = out_beat.ts;

  // Report a link-start probe one cycle after it moves, with the timestamp that it carried
  always_ff @(posedge clk) begin
    if (!rst_n) start_moved <= 1'b0;
    else start_moved <= move & out_beat.probe & out_beat.data[0];
  end

  always_ff @(posedge clk) begin
    if (out_beat.probe) start_moved_ts <= out_beat.ts;
  end

  // Count a replayed first beat only when the frame has started at the pins before. Frames
  // start in sequence order, but a NAK can acknowledge frames that never started, so a first
  // beat at or past fresh_seq is new and moves fresh_seq past itself.
  logic [SEQ_W-1:0] fresh_seq;
  logic [SEQ_W-1:0] fresh_ahead;
  logic             fresh;

  assign fresh_ahead = out_beat.seq - fresh_seq;
  assign fresh = ~fresh_ahead[SEQ_W-1];

  always_ff @(posedge clk) begin
    if (!rst_n) fresh_seq <= '0;
    else if (seq_load) fresh_seq <= seq_value;
    else if (move && out_beat.sof && fresh) fresh_seq <= out_beat.seq + 1'b1;
  end

  assign replay_sent = move & out_beat.sof & out_beat.replay & ~out_beat.cut & ~fresh;
  assign busy = out_valid | skid_valid | ~pipe_empty | return_valid | open;

endmodule
