// Ingress admission and pool writes
module rrb_port_ingress
  import rrb_pkg::*;
(
  input  logic                   clk,
  input  logic                   pin_clk,
  input  logic                   rst_n,
  input  logic                   pin_rst_n,

  input  logic                   ing_valid,
  output logic                   ing_ready,
  input  logic [LINE_W-1:0]      ing_data,
  input  logic                   ing_sof,
  input  logic                   ing_eof,
  input  logic [BYTES_W-1:0]     ing_bytes,

  input  logic                   accept_first,
  input  logic                   live,
  input  logic                   rewind,
  input  logic [2:0]             admit,
  input  logic [2:0]             desc_free,
  input  logic [1:0]             desc_room,
  input  logic [1:0]             desc_spare,
  input  logic                   link_start,
  input  logic                   seq_load,
  input  logic [SEQ_W-1:0]       seq_value,
  input  logic [LINE_ADDR_W-1:0] region_base,
  input  logic [LINE_ADDR_W-1:0] region_last,

  input  logic                   live_ready,
  output logic                   live_valid,
  output logic [LINE_W-1:0]      live_data,
  output logic                   live_sof,
  output logic                   live_eof,
  output logic [BYTES_W-1:0]     live_bytes,
  output logic [SEQ_W-1:0]       live_seq,

  output logic                   pw_valid,
  output logic [LINE_ADDR_W-1:0] pw_line,
  output logic [LINE_W-1:0]      pw_data,
  input  logic [NUM_BANKS-1:0]   pw_done,

  output logic                   pin_accept,
  output logic                   accept_beat,
  output logic                   accept_sof,
  output logic                   in_frame,
  output logic [SEQ_W-1:0]       next_seq,
  output logic [SEQ_W-1:0]       last_seq,
  output logic                   latest_valid,
  output logic [SEQ_W-1:0]       latest_seq,
  output logic [LINE_ADDR_W:0]   latest_start,
  output logic [LEN_W:0]         latest_lines,
  output logic                   latest_closed,
  output logic [BYTES_W-1:0]     latest_bytes,
  output logic [LINE_ADDR_W:0]   latest_end,
  output logic                   catch_ok,
  output logic [SEQ_W-1:0]       settled_seq,
  output logic                   settled_lead,
  output logic [LINE_ADDR_W:0]   commit_last,
  output logic                   quiet,
  output logic                   busy,

  output logic                   desc_write,
  output logic [DESC_IDX_W-1:0]  desc_index,
  output logic [DESC_W-1:0]      desc_data,

  output logic                   credit_error
);

  // Line pointer step with wrap at the region end, lap bit on top
  function automatic logic [LINE_ADDR_W:0] step(input logic [LINE_ADDR_W:0] pointer,
                                                input logic [LINE_ADDR_W-1:0] first,
                                                input logic [LINE_ADDR_W-1:0] last);
    if (pointer[LINE_ADDR_W-1:0] == last) return {~pointer[LINE_ADDR_W], first};
    return {pointer[LINE_ADDR_W], pointer[LINE_ADDR_W-1:0] + 1'b1};
  endfunction

  // Input register behind the pins. It and ing_ready run on the ungated clock, because a beat
  // can move on the edge on which ing_valid first opens the partition gate.
  logic               beat_valid;
  logic [LINE_W-1:0]  beat_data;
  logic               beat_sof;
  logic               beat_eof;
  logic [BYTES_W-1:0] beat_bytes;

  assign pin_accept = ing_valid & ing_ready;

  always_ff @(posedge pin_clk) begin
    if (!rst_n || link_start) beat_valid <= 1'b0;
    else beat_valid <= pin_accept;
  end

  always_ff @(posedge pin_clk) begin
    if (ing_valid) begin
      beat_data <= ing_data;
      beat_sof <= ing_sof;
      beat_eof <= ing_eof;
      beat_bytes <= ing_bytes;
    end
  end

  // Beat taken from the input register in this cycle
  assign accept_beat = beat_valid;
  assign accept_sof = beat_valid & beat_sof;

  // Accept-side frame state
  logic [LINE_ADDR_W:0] accept_line;
  logic                 frame_forward;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      frame_forward <= 1'b0;
      accept_line <= '0;
      next_seq <= '0;
      last_seq <= '1;
      latest_valid <= 1'b0;
      latest_closed <= 1'b1;
      latest_lines <= '0;
    end else if (link_start) begin
      in_frame <= 1'b0;
      frame_forward <= 1'b0;
      accept_line <= {1'b0, region_base};
      latest_valid <= 1'b0;
      latest_closed <= 1'b1;
      latest_lines <= '0;
    end else begin
      if (seq_load) begin
        next_seq <= seq_value;
        last_seq <= seq_value - 1'b1;
      end
      if (rewind) frame_forward <= 1'b0;
      if (accept_beat) begin
        accept_line <= step(accept_line, region_base, region_last);
        in_frame <= ~beat_eof;
        latest_closed <= beat_eof;
        if (beat_sof) begin
          frame_forward <= live & ~rewind;
          next_seq <= next_seq + 1'b1;
          last_seq <= next_seq;
          latest_valid <= 1'b1;
          latest_lines <= 1;
        end else begin
          latest_lines <= latest_lines + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept_sof) begin
      latest_seq <= next_seq;
      latest_start <= accept_line;
    end
    if (accept_beat && beat_eof) begin
      latest_bytes <= beat_bytes;
      latest_end <= accept_line;
    end
  end

  // Descriptor of a frame whose last beat is accepted
  logic [LINE_ADDR_W:0] frame_start;
  logic [LEN_W-1:0]     frame_count;
  logic [DESC_IDX_W-1:0] frame_index;

  assign frame_start = beat_sof ? accept_line : latest_start;
  assign frame_count = beat_sof ? '0 : latest_lines[LEN_W-1:0];
  assign frame_index = beat_sof ? next_seq[DESC_IDX_W-1:0] : latest_seq[DESC_IDX_W-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) desc_write <= 1'b0;
    else desc_write <= accept_beat & beat_eof;
  end

  // Register only the fields that vary. The flag and spare bits are constants, and a
  // flop holding them would start from a free value in the equivalence proof.
  logic [DESC_W-7:0] desc_fields;

  always_ff @(posedge clk) begin
    if (accept_beat && beat_eof) begin
      desc_index <= frame_index;
      desc_fields <= {beat_bytes, frame_count, frame_start};
    end
  end

  assign desc_data = {5'd0, 1'b1, desc_fields};

  // Four-entry beat buffer
  localparam int BUFFER = 4;

  logic [LINE_W-1:0]      buffer_data  [BUFFER];
  logic                   buffer_sof   [BUFFER];
  logic                   buffer_eof   [BUFFER];
  logic [BYTES_W-1:0]     buffer_bytes [BUFFER];
  logic [SEQ_W-1:0]       buffer_seq   [BUFFER];
  logic [LINE_ADDR_W-1:0] buffer_line  [BUFFER];
  logic                   buffer_fwd   [BUFFER];
  logic [1:0]             write_slot;
  logic [1:0]             read_slot;
  logic [2:0]             buffer_count;

  logic                   head_valid;
  logic [BANK_W-1:0]      head_bank;
  logic                   head_fwd;
  logic [1:0]             credit [NUM_BANKS];
  logic                   credit_ok;
  logic                   pop;

  assign head_valid = (buffer_count != 3'd0);
  assign head_bank = buffer_line[read_slot][BANK_W-1:0];
  assign head_fwd = buffer_fwd[read_slot];
  assign credit_ok = (credit[head_bank] != 2'd0);
  // Hold the first beat of a forwarded frame until the second one is buffered, so that
  // egress has one beat of slack against the pacing of ingress
  logic head_lead;

  assign head_lead = ~buffer_sof[read_slot] | buffer_eof[read_slot] | (buffer_count >= 3'd2);
  assign pop = head_valid & credit_ok & (~head_fwd | (live_ready & head_lead));

  assign live_valid = head_valid & credit_ok & head_fwd & head_lead;
  assign live_data = buffer_data[read_slot];
  assign live_sof = buffer_sof[read_slot];
  assign live_eof = buffer_eof[read_slot];
  assign live_bytes = buffer_bytes[read_slot];
  assign live_seq = buffer_seq[read_slot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= '0;
      read_slot <= '0;
      buffer_count <= '0;
    end else begin
      if (accept_beat) write_slot <= write_slot + 1'b1;
      if (pop) read_slot <= read_slot + 1'b1;
      buffer_count <= buffer_count + {2'd0, accept_beat} - {2'd0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (accept_beat) begin
      buffer_data[write_slot] <= beat_data;
      buffer_sof[write_slot] <= beat_sof;
      buffer_eof[write_slot] <= beat_eof;
      buffer_bytes[write_slot] <= beat_bytes;
      buffer_seq[write_slot] <= beat_sof ? next_seq : latest_seq;
      buffer_line[write_slot] <= accept_line[LINE_ADDR_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < BUFFER; i++) begin
      if (!rst_n || rewind) buffer_fwd[i] <= 1'b0;
      else if (accept_beat && write_slot == i[1:0]) buffer_fwd[i] <= beat_sof ? (live & ~rewind) : frame_forward;
    end
  end

  // Rate limit of 25 beats in any 36 cycles during a replay. In live mode the egress sets the
  // pace, and the limit is raised by the four beats that can wait between the pins, so that it
  // only holds back a sink faster than line rate and never starves one at line rate. The
  // histories hold the input register's beats, which lag the pin by one cycle. The live limit
  // counts only forwarded beats, because beats taken into the pool alone during a replay would
  // otherwise hold back the first live frame after it.
  logic [32:0] rate_history;
  logic [5:0]  rate_count;
  logic [5:0]  rate_recent;
  logic [32:0] forward_history;
  logic [5:0]  forward_count;
  logic [5:0]  forward_recent;
  logic        beat_forward;
  logic        rate_idle;
  logic        rate_taken;

  assign beat_forward = beat_valid & (beat_sof ? (live & ~rewind) : frame_forward);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rate_history <= '0;
      rate_count <= '0;
      forward_history <= '0;
      forward_count <= '0;
    end else begin
      rate_history <= {rate_history[31:0], beat_valid};
      rate_count <= rate_count + {5'd0, beat_valid} - {5'd0, rate_history[32]};
      forward_history <= {forward_history[31:0], beat_forward};
      forward_count <= forward_count + {5'd0, beat_forward} - {5'd0, forward_history[32]};
    end
  end

  // Count the beat in the input register as forwarded in live mode, to keep the term registered
  assign rate_recent = rate_count + {5'd0, beat_valid};
  assign forward_recent = forward_count + {5'd0, beat_valid};
  assign rate_idle = live ? (forward_recent <= 6'd28) : (rate_recent <= 6'd24);
  assign rate_taken = live ? (forward_recent <= 6'd27) : (rate_recent <= 6'd23);

  // Ready for the next cycle. Every term but the pin's own handshake and eof comes from
  // registers, so that ing_valid and ing_eof pass two or three gates before ing_ready.
  logic [2:0] held_beats;
  logic       space_idle;
  logic       space_taken;
  logic       frame_after;
  logic       parity;
  logic       first_idle;
  logic       first_taken;
  logic       ready_idle;
  logic       ready_inside;
  logic       ready_after;

  assign held_beats = buffer_count - {2'd0, pop} + {2'd0, beat_valid};
  assign space_idle = (held_beats <= 3'(BUFFER - 1));
  assign space_taken = (held_beats <= 3'(BUFFER - 2));
  assign frame_after = beat_valid ? ~beat_eof : in_frame;
  assign parity = next_seq[0] ^ accept_sof;

  // Count every earlier descriptor write of the parity, queued or still in this unit, and
  // no drain. NAK reads can hold a macro in every cycle, and the next first beat's write must
  // still find a free entry when it arrives.
  logic [1:0] desc_ok;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      logic beat_write;
      beat_write = beat_valid & beat_eof & (frame_index[0] == m[0]);
      desc_ok[m] = beat_write ? desc_spare[m] : desc_room[m];
    end
  end

  // A beat taken at the pin counts one line more and, on the safe side, one frame more
  assign first_idle = accept_first
                    & (beat_valid ? admit[1] : admit[0])
                    & (accept_sof ? desc_free[1] : desc_free[0])
                    & desc_ok[parity];
  assign first_taken = accept_first
                     & (beat_valid ? admit[2] : admit[1])
                     & (accept_sof ? desc_free[2] : desc_free[1])
                     & (&desc_ok);

  assign ready_idle = space_idle & rate_idle & (frame_after | first_idle);
  assign ready_inside = space_taken & rate_taken;
  assign ready_after = space_taken & rate_taken & first_taken;

  // Keep the ready register's last gates in a module of their own, so that logic mapping
  // cannot sink ing_valid into the admission cone. Mapped together, ing_valid passed a shared
  // AND2x6 and three OA211 gates and missed setup by 6.2 ps at SS (run P26).
  logic ready_next;

  rrb_port_ready u_ready (
    .ing_valid   (ing_valid),
    .ing_ready   (ing_ready),
    .ing_eof     (ing_eof),
    .clear       (!pin_rst_n || !rst_n || link_start),
    .ready_idle  (ready_idle),
    .ready_inside(ready_inside),
    .ready_after (ready_after),
    .ready_next  (ready_next)
  );

  always_ff @(posedge pin_clk) begin
    ing_ready <= ready_next;
  end

  // Pool write register
  always_ff @(posedge clk) begin
    if (!rst_n) pw_valid <= 1'b0;
    else pw_valid <= pop;
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      pw_line <= buffer_line[read_slot];
      pw_data <= buffer_data[read_slot];
    end
  end

  // Write credits, two per bank
  logic [NUM_BANKS-1:0] done;

  always_ff @(posedge clk) begin
    if (!rst_n) done <= '0;
    else done <= pw_done;
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      logic spend;
      spend = pop & (head_bank == b[BANK_W-1:0]);
      if (!rst_n) credit[b] <= 2'(WRITE_ENTRIES);
      else credit[b] <= credit[b] - {1'b0, spend} + {1'b0, done[b]};
    end
  end

  always_comb begin
    credit_error = pop & ~credit_ok;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (done[b] && credit[b] == 2'(WRITE_ENTRIES)) credit_error = 1'b1;
    end
  end

  // Committed pointer over contiguous done lines
  logic [1:0]           done_pending [NUM_BANKS];
  logic [LINE_ADDR_W:0] commit_line;
  logic                 advance;
  logic [5:0]           uncommitted;

  assign advance = (done_pending[commit_line[BANK_W-1:0]] != 2'd0);

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      logic used;
      used = advance & (commit_line[BANK_W-1:0] == b[BANK_W-1:0]);
      if (!rst_n) done_pending[b] <= 2'd0;
      else done_pending[b] <= done_pending[b] + {1'b0, done[b]} - {1'b0, used};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_line <= '0;
      commit_last <= '1;
      uncommitted <= '0;
    end else if (link_start) begin
      commit_line <= {1'b0, region_base};
      commit_last <= {1'b1, region_last};
      uncommitted <= '0;
    end else begin
      if (advance) begin
        commit_line <= step(commit_line, region_base, region_last);
        commit_last <= commit_line;
      end
      uncommitted <= uncommitted + {5'd0, accept_beat} - {5'd0, advance};
    end
  end

  // Last-line marks of lines not yet committed, for the settled frame count
  logic [31:0] last_marks;
  logic [4:0]  mark_write;
  logic [4:0]  mark_read;

  always_ff @(posedge clk) begin
    if (!rst_n || link_start) begin
      mark_write <= '0;
      mark_read <= '0;
    end else begin
      if (accept_beat) mark_write <= mark_write + 1'b1;
      if (advance) mark_read <= mark_read + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept_beat) last_marks[mark_write] <= beat_eof;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) settled_seq <= '0;
    else if (seq_load) settled_seq <= seq_value;
    else if (advance && last_marks[mark_read]) settled_seq <= settled_seq + 1'b1;
  end

  // Committed lines of the oldest frame that is not yet fully committed
  logic [LEN_W:0] settled_lines;
  logic [LEN_W:0] settled_lines_next;

  always_comb begin
    settled_lines_next = settled_lines;
    if (advance) settled_lines_next = last_marks[mark_read] ? '0 : settled_lines + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || link_start) begin
      settled_lines <= '0;
      settled_lead <= 1'b0;
    end else begin
      settled_lines <= settled_lines_next;
      settled_lead <= (settled_lines_next >= 10'(CATCH_LEAD));
    end
  end

  // Lead of committed lines in the newest frame, cleared when a frame opens
  always_ff @(posedge clk) begin
    if (!rst_n || accept_sof) catch_ok <= 1'b0;
    else catch_ok <= (latest_lines >= {4'd0, uncommitted} + 10'(CATCH_LEAD));
  end

  // Nothing left in flight toward the pool
  always_ff @(posedge clk) begin
    logic full_credit;
    full_credit = 1'b1;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (credit[b] != 2'(WRITE_ENTRIES) || done_pending[b] != 2'd0) full_credit = 1'b0;
    end
    if (!rst_n) quiet <= 1'b0;
    else quiet <= full_credit & ~beat_valid & (buffer_count == 3'd0) & (uncommitted == '0) & ~pw_valid & (done == '0);
  end

  // Keep the gate open inside a frame and until the rate history is empty
  assign busy = ~quiet | beat_valid | in_frame | (rate_count != '0);

endmodule
