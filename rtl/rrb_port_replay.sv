// Replay read sequencer
module rrb_port_replay
  import rrb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   rewind,
  input  logic [SEQ_W-1:0]       nak_seq,
  input  logic [SEQ_W-1:0]       oldest_seq,
  input  logic                   rewind_from_request,
  input  logic                   stop,

  input  logic [25:0]            nak_data,
  input  logic [25:0]            request_data,
  output logic                   fetch_request,
  output logic [DESC_IDX_W-1:0]  fetch_index,
  input  logic                   fetch_accept,
  input  logic                   fetch_done,

  input  logic                   latest_valid,
  input  logic [SEQ_W-1:0]       latest_seq,
  input  logic [LINE_ADDR_W:0]   latest_start,
  input  logic [LEN_W:0]         latest_lines,
  input  logic                   latest_closed,
  input  logic [BYTES_W-1:0]     latest_bytes,
  input  logic [LINE_ADDR_W:0]   latest_end,
  input  logic                   catch_ok,
  input  logic [SEQ_W-1:0]       settled_seq,
  input  logic                   settled_lead,
  input  logic [SEQ_W-1:0]       next_seq,
  input  logic                   accept_sof,
  input  logic                   in_frame,
  input  logic                   pin_accept,
  input  logic [LINE_ADDR_W:0]   commit_last,
  input  logic [LINE_ADDR_W-1:0] region_base,
  input  logic [LINE_ADDR_W-1:0] region_last,

  input  logic [SLOT_W-1:0]      pr_slot,
  input  logic                   space_ok,

  output logic                   pr_valid,
  output logic [LINE_ADDR_W-1:0] pr_line,
  output logic                   issue,
  output logic                   tag_sof,
  output logic                   tag_eof,
  output logic [BYTES_W-1:0]     tag_bytes,
  output logic [SEQ_W-1:0]       tag_seq,

  output logic                   active,
  output logic [SEQ_W-1:0]       replay_seq,
  output logic                   read_error
);

  // Sequence a is older than sequence b
  function automatic logic older(input logic [SEQ_W-1:0] a, input logic [SEQ_W-1:0] b);
    logic [SEQ_W-1:0] diff;
    diff = b - a;
    return (diff != '0) & ~diff[SEQ_W-1];
  endfunction

  // A frame may start at egress once it is fully committed or its first lines lead by CATCH_LEAD
  function automatic logic startable(input logic [SEQ_W-1:0] seq,
                                     input logic [SEQ_W-1:0] settled,
                                     input logic lead);
    return older(seq, settled) | ((seq == settled) & lead);
  endfunction

  function automatic logic [LINE_ADDR_W:0] step(input logic [LINE_ADDR_W:0] pointer,
                                                input logic [LINE_ADDR_W-1:0] first,
                                                input logic [LINE_ADDR_W-1:0] last);
    if (pointer[LINE_ADDR_W-1:0] == last) return {~pointer[LINE_ADDR_W], first};
    return {pointer[LINE_ADDR_W], pointer[LINE_ADDR_W-1:0] + 1'b1};
  endfunction

  // Slot seen at the pin one cycle after the decision
  logic [SLOT_W-1:0] next_slot;

  always_ff @(posedge clk) begin
    next_slot <= pr_slot + 2'd2;
  end

  // Rewind captured in cycle 0
  logic                 loading;
  logic [SEQ_W-1:0]     rewind_hold_seq;
  logic [SEQ_W-1:0]     rewind_hold_next;
  logic                 rewind_settled;
  logic                 rewind_latest;
  logic                 rewind_empty;
  logic                 rewind_request;
  logic [LINE_ADDR_W:0] rewind_live_start;
  logic                 rewind_live_closed;
  logic [LEN_W:0]       rewind_live_lines;
  logic [BYTES_W-1:0]   rewind_live_bytes;

  // Work out both candidates in parallel and choose late, since the choice comes from the window check
  logic [SEQ_W-1:0] rewind_next;
  logic [SEQ_W-1:0] nak_next;
  logic [SEQ_W-1:0] oldest_next;

  assign nak_next = nak_seq + 1'b1;
  assign oldest_next = oldest_seq + 1'b1;
  assign rewind_next = rewind_from_request ? oldest_next : nak_next;

  always_ff @(posedge clk) begin
    logic settled_nak;
    logic settled_oldest;
    logic latest_nak;
    logic latest_oldest;
    settled_nak = startable(nak_seq, settled_seq, settled_lead);
    settled_oldest = startable(oldest_seq, settled_seq, settled_lead);
    latest_nak = (nak_seq == latest_seq);
    latest_oldest = (oldest_seq == latest_seq);
    if (rewind) begin
      rewind_hold_seq <= rewind_from_request ? oldest_seq : nak_seq;
      rewind_hold_next <= rewind_next;
      rewind_settled <= rewind_from_request ? settled_oldest : settled_nak;
      rewind_latest <= latest_valid & (rewind_from_request ? latest_oldest : latest_nak);
      rewind_empty <= rewind_from_request ? (oldest_seq == next_seq) : (nak_seq == next_seq);
      rewind_request <= rewind_from_request;
      rewind_live_start <= latest_start;
      rewind_live_closed <= latest_closed;
      rewind_live_lines <= latest_lines - 1'b1;
      rewind_live_bytes <= latest_bytes;
    end
  end

  // Current frame, next frame and read pointer
  logic                 cur_have;
  logic                 cur_known;
  logic [LEN_W:0]       cur_left;
  logic [LEN_W:0]       cur_done;
  logic [BYTES_W-1:0]   cur_bytes;
  logic                 cur_first;
  logic                 cur_settled;
  logic [SEQ_W-1:0]     cur_seq;
  logic                 at_start;
  logic [LINE_ADDR_W:0] start_line;
  logic [LINE_ADDR_W:0] last_line;

  logic [SEQ_W-1:0]     nx_seq;
  logic                 nx_fresh;
  logic                 nx_stepped;
  logic                 nx_settled;
  logic                 after_settled;

  // Descriptors fetched ahead of the replay, oldest first
  localparam int AHEAD = 4;

  logic [25:0]          ahead_entry [AHEAD];
  logic [1:0]           ahead_write;
  logic [1:0]           ahead_read;
  logic [2:0]           ahead_count;
  logic [2:0]           ahead_flight;
  logic [2:0]           ahead_discard;
  logic [SEQ_W-1:0]     ahead_seq;
  logic [SEQ_W-1:0]     fetch_seq;
  logic [25:0]          ahead_head;

  assign ahead_head = ahead_entry[ahead_read];

  // View of the frame in this cycle, straight from the descriptor while loading
  logic                 f_have;
  logic                 f_known;
  logic [LEN_W:0]       f_left;
  logic [LEN_W:0]       f_done;
  logic [BYTES_W-1:0]   f_bytes;
  logic                 f_first;
  logic                 f_settled;
  logic [SEQ_W-1:0]     f_seq;
  logic [SEQ_W-1:0]     f_nx_seq;
  logic                 f_at_start;
  logic [LINE_ADDR_W:0] f_start;
  logic [25:0]          desc;
  logic                 live_closed_now;

  // A frame still arriving closes while it is being read: take its length from ingress
  logic latch_now;

  assign latch_now = ~cur_known & cur_have & latest_closed & (latest_seq == cur_seq);
  assign desc = rewind_request ? request_data : nak_data;
  assign live_closed_now = latest_closed & (latest_seq == rewind_hold_seq);

  always_comb begin
    if (loading) begin
      f_have = ~rewind_empty;
      f_done = '0;
      f_first = 1'b1;
      f_settled = rewind_settled;
      f_seq = rewind_hold_seq;
      f_nx_seq = rewind_hold_next;
      f_at_start = 1'b1;
      if (rewind_latest) begin
        f_known = rewind_live_closed | live_closed_now;
        f_left = rewind_live_closed ? rewind_live_lines : latest_lines - 1'b1;
        f_bytes = rewind_live_closed ? rewind_live_bytes : latest_bytes;
        f_start = rewind_live_start;
      end else begin
        f_known = 1'b1;
        f_left = {1'b0, desc[20:12]};
        f_bytes = desc[25:21];
        f_start = desc[11:0];
      end
    end else begin
      f_have = cur_have;
      f_known = cur_known | latch_now;
      f_left = latch_now ? latest_lines - cur_done - 1'b1 : cur_left;
      f_done = cur_done;
      f_bytes = latch_now ? latest_bytes : cur_bytes;
      f_first = cur_first;
      f_settled = cur_settled;
      f_seq = cur_seq;
      f_nx_seq = nx_seq;
      f_at_start = at_start;
      f_start = start_line;
    end
  end

  // Read issue
  logic [LINE_ADDR_W:0] line;
  logic                 committed;
  logic                 go;
  logic                 slot_match;
  logic                 last_read;

  assign line = f_at_start ? f_start : step(last_line, region_base, region_last);
  assign committed = f_at_start | (last_line != commit_last);
  assign go = ~f_first | f_settled | catch_ok;
  assign slot_match = (f_at_start ? f_start[1:0] : last_line[1:0] + 2'd1) == next_slot;
  assign issue = active & ~rewind & ~stop & f_have & committed & go & slot_match & space_ok;

  // The last line of a frame that closes in this cycle is found by its line number, which is
  // shorter than the length subtraction
  assign last_read = latch_now ? (line == latest_end) : f_known & (f_left == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) pr_valid <= 1'b0;
    else pr_valid <= issue;
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      pr_line <= line[LINE_ADDR_W-1:0];
      tag_sof <= f_first;
      tag_eof <= last_read;
      tag_bytes <= f_bytes;
      tag_seq <= f_seq;
    end
  end

  // Next state of the sequencer
  logic                 active_n;
  logic                 cur_have_n;
  logic                 cur_known_n;
  logic [LEN_W:0]       cur_left_n;
  logic [LEN_W:0]       cur_done_n;
  logic [BYTES_W-1:0]   cur_bytes_n;
  logic                 cur_first_n;
  logic                 cur_settled_n;
  logic [SEQ_W-1:0]     cur_seq_n;
  logic                 at_start_n;
  logic [LINE_ADDR_W:0] start_line_n;
  logic [LINE_ADDR_W:0] last_line_n;
  logic [SEQ_W-1:0]     nx_seq_n;
  logic                 nx_fresh_n;
  logic                 nx_stepped_n;
  logic                 nx_is_latest;
  logic                 ahead_pop;
  logic                 ahead_skip;
  logic [SEQ_W-1:0]     ahead_skip_seq;
  logic                 ending;

  // The replay ends once every admitted frame is read and no ingress frame is open, unless a
  // first beat is taken at the pin in the same cycle. That beat joins the replay, as the pin
  // saw the replay still running.
  assign ending = active & ~loading & ~cur_have & (cur_seq == next_seq) & ~accept_sof & ~in_frame & ~rewind & ~stop;

  always_comb begin
    active_n = active;
    cur_have_n = f_have;
    cur_known_n = f_known;
    cur_left_n = f_left;
    cur_done_n = f_done;
    cur_bytes_n = f_bytes;
    cur_first_n = f_first;
    cur_settled_n = startable(cur_seq, settled_seq, settled_lead);
    cur_seq_n = f_seq;
    at_start_n = f_at_start;
    start_line_n = f_start;
    last_line_n = last_line;
    nx_seq_n = f_nx_seq;
    nx_fresh_n = 1'b1;
    nx_stepped_n = 1'b0;
    nx_is_latest = latest_valid & (latest_seq == f_nx_seq);
    ahead_pop = 1'b0;
    ahead_skip = 1'b0;
    ahead_skip_seq = f_nx_seq + 1'b1;

    if (loading) begin
      cur_settled_n = rewind_settled;
      nx_fresh_n = 1'b0;
    end

    if (issue) begin
      last_line_n = line;
      at_start_n = 1'b0;
      cur_first_n = 1'b0;
      cur_left_n = f_left - 1'b1;
      cur_done_n = f_done + 1'b1;

      // Move to the next frame after its last read, which starts on the next line
      if (last_read) begin
        cur_seq_n = f_nx_seq;
        nx_seq_n = f_nx_seq + 1'b1;
        nx_fresh_n = 1'b0;
        nx_stepped_n = ~loading;
        cur_first_n = 1'b1;
        cur_done_n = '0;

        // Take the flag of the frame after next when the last cycle also moved on, so that
        // a frame after a one-line frame keeps its slot and does not wait four cycles. While
        // loading, nx_settled still describes the frame before the rewind.
        if (loading) cur_settled_n = startable(rewind_hold_next, settled_seq, settled_lead);
        else cur_settled_n = nx_fresh ? nx_settled : nx_stepped & after_settled;
        if (ahead_count != '0 && ahead_seq == f_nx_seq) begin
          ahead_pop = 1'b1;
          cur_have_n = 1'b1;
          cur_known_n = 1'b1;
          cur_left_n = {1'b0, ahead_head[20:12]};
          cur_bytes_n = ahead_head[25:21];
        end else if (nx_is_latest) begin
          ahead_skip = 1'b1;
          cur_have_n = 1'b1;
          cur_known_n = latest_closed;
          cur_left_n = latest_lines - 1'b1;
          cur_bytes_n = latest_bytes;
        end else begin
          cur_have_n = 1'b0;
        end
      end
    end

    // Wait for a frame that has no view yet
    if (active && !loading && !cur_have) begin
      if (cur_seq == next_seq) begin
        if (!accept_sof && !in_frame) active_n = 1'b0;
      end else if (latest_valid && latest_seq == cur_seq) begin
        ahead_skip = 1'b1;
        ahead_skip_seq = cur_seq + 1'b1;
        cur_have_n = 1'b1;
        cur_known_n = latest_closed;
        cur_left_n = latest_lines - 1'b1;
        cur_bytes_n = latest_bytes;
        cur_done_n = '0;
        cur_first_n = 1'b1;
        at_start_n = 1'b1;
        start_line_n = latest_start;
      end else if (ahead_count != '0 && ahead_seq == cur_seq) begin
        ahead_pop = 1'b1;
        cur_have_n = 1'b1;
        cur_known_n = 1'b1;
        cur_left_n = {1'b0, ahead_head[20:12]};
        cur_bytes_n = ahead_head[25:21];
        cur_done_n = '0;
        cur_first_n = 1'b1;
        at_start_n = 1'b1;
        start_line_n = ahead_head[11:0];
      end
    end

    // Start again on a rewind, drop everything on a stop
    if (rewind) begin
      active_n = 1'b1;
      cur_have_n = 1'b0;
    end
    if (stop) begin
      active_n = 1'b0;
      cur_have_n = 1'b0;
    end
  end

  // Fetch descriptors of frames older than the newest one, ahead of the reads
  logic             fetch_taken;
  logic             fetch_keep;
  logic [2:0]       count_n;
  logic [2:0]       flight_n;
  logic [SEQ_W-1:0] fetch_seq_n;
  logic             fetch_want;
  logic             flush;

  assign flush = rewind | stop;
  assign fetch_taken = fetch_request & fetch_accept;
  assign flight_n = ahead_flight + {2'd0, fetch_taken} - {2'd0, fetch_done};
  assign fetch_keep = fetch_done & (ahead_discard == '0);
  assign count_n = ahead_count + {2'd0, fetch_keep} - {2'd0, ahead_pop};

  always_comb begin
    fetch_seq_n = fetch_seq + {11'd0, fetch_taken};
    if (ahead_skip && ahead_count == '0 && ahead_flight == '0) fetch_seq_n = ahead_skip_seq;
    if (rewind) fetch_seq_n = rewind_next;
    fetch_want = active_n & ~flush & ~loading
               & ({1'b0, count_n} + {1'b0, flight_n} < 4'(AHEAD))
               & (fetch_seq_n != next_seq)
               & ~(latest_valid & (fetch_seq_n == latest_seq));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead_write <= '0;
      ahead_read <= '0;
      ahead_count <= '0;
      ahead_flight <= '0;
      ahead_discard <= '0;
      fetch_request <= 1'b0;
    end else begin
      ahead_flight <= flight_n;
      fetch_request <= fetch_want;
      if (flush) begin
        ahead_write <= '0;
        ahead_read <= '0;
        ahead_count <= '0;
        ahead_discard <= flight_n;
      end else begin
        if (fetch_keep) ahead_write <= ahead_write + 1'b1;
        if (ahead_pop) ahead_read <= ahead_read + 1'b1;
        ahead_count <= count_n;
        if (fetch_done && ahead_discard != '0) ahead_discard <= ahead_discard - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_keep) ahead_entry[ahead_write] <= request_data;
  end

  // A rewind to the next sequence number points the fetch one past it, so pull both pointers
  // back while loading. The fetch waits in that cycle, and the term stays out of fetch_want.
  always_ff @(posedge clk) begin
    fetch_seq <= fetch_seq_n;
    if (loading && rewind_empty && !rewind) fetch_seq <= rewind_hold_seq;
    if (rewind) ahead_seq <= rewind_next;
    else if (loading && rewind_empty) ahead_seq <= rewind_hold_seq;
    else if (ahead_skip && ahead_count == '0 && ahead_flight == '0) ahead_seq <= ahead_skip_seq;
    else if (ahead_pop) ahead_seq <= ahead_seq + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      loading <= 1'b0;
      cur_have <= 1'b0;
      nx_fresh <= 1'b0;
      nx_stepped <= 1'b0;
    end else begin
      active <= active_n | (ending & pin_accept);
      loading <= rewind & ~stop;
      cur_have <= cur_have_n;
      nx_fresh <= nx_fresh_n;
      nx_stepped <= nx_stepped_n;
    end
  end

  always_ff @(posedge clk) begin
    cur_known <= cur_known_n;
    cur_left <= cur_left_n;
    cur_done <= cur_done_n;
    cur_bytes <= cur_bytes_n;
    cur_first <= cur_first_n;
    cur_settled <= cur_settled_n;
    cur_seq <= cur_seq_n;
    at_start <= at_start_n;
    start_line <= start_line_n;
    last_line <= last_line_n;
    nx_seq <= nx_seq_n;
    nx_settled <= startable(nx_seq, settled_seq, settled_lead);
    after_settled <= startable(nx_seq + 1'b1, settled_seq, settled_lead);
  end

  assign fetch_index = fetch_seq[DESC_IDX_W-1:0];
  assign replay_seq = cur_seq;
  assign read_error = issue & ~f_at_start & (last_line == commit_last);

endmodule
