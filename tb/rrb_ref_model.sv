// Retry buffer reference model
package rrb_ref_pkg;

  localparam int NUM_PORTS = 4;
  localparam int LINE_BYTES = 32;
  localparam int SEQ_MOD = 4096;
  localparam int DESCRIPTORS = 512;
  localparam int RATE_BEATS = 25;
  localparam int RATE_CYCLES = 36;
  localparam int NAK_REPLAY_LIMIT = 13;
  localparam int POOL_LINES = 2048;
  localparam int CATCH_LEAD = 23;

  // Egress beats a live frame may trail its ingress beats by
  localparam int LIVE_SKID = 4;

  // Receive word types
  localparam bit [3:0] RX_ACK = 4'd1;
  localparam bit [3:0] RX_NAK = 4'd2;
  localparam bit [3:0] RX_ECHO = 4'd3;

  // Cycles allowed between a counted event and its register update
  localparam int EVENT_LATENCY = 6;

  // Quiet cycles at the pins after which a port with every frame acknowledged has closed its
  // partition gate. The gate stays open for 15 edges after the last busy cycle, and the rest
  // covers the egress register and the pool write of the last line.
  localparam int GATE_IDLE_CYCLES = 32;

  typedef enum int {
    LINK_OFF,
    LINK_START,
    LINK_UP
  } link_state_t;

  // Bench time and verdict
  longint core_cycle = 0;
  int unsigned error_count = 0;
  bit verbose = 0;
  int shown[string];

  // Print the first few failures of each kind
  function automatic void fail(int port, string text);
    string kind;
    error_count++;
    kind = "";
    foreach (text[i]) if (!(text[i] inside {["0":"9"]})) kind = {kind, text.substr(i, i)};
    if (!shown.exists(kind)) shown[kind] = 0;
    shown[kind]++;
    if (shown[kind] <= 3) begin
      if (port < 0) $display("BENCH FAIL cycle %0d: %s", core_cycle, text);
      else $display("BENCH FAIL cycle %0d port %0d: %s", core_cycle, port, text);
    end
  endfunction

  function automatic logic [255:0] random_line();
    logic [255:0] line;
    for (int i = 0; i < 8; i++) line[32*i +: 32] = $urandom;
    return line;
  endfunction

  function automatic int mtu_lines_of(int mtu);
    return (mtu + LINE_BYTES - 1) / LINE_BYTES;
  endfunction

  function automatic int window_of(int rtt, int region_size, int mtu);
    int lines;
    lines = ((rtt * 711) >> 10) + 2 * mtu_lines_of(mtu);
    return (region_size < lines) ? region_size : lines;
  endfunction

  function automatic int rtt_filter(int old_rtt, int sample);
    if (sample > old_rtt) return sample;
    return old_rtt - ((old_rtt - sample) >> 3);
  endfunction

  // One frame as admitted at ingress
  class rrb_frame;
    longint index;
    bit [11:0] seq;
    logic [255:0] beats[$];
    longint beat_cycle[$];
    bit [4:0] last_bytes;
    bit complete;
    longint sof_cycle;
    longint eof_cycle;
    int sends;
    int start_line;
    bit in_replay;
    bit mode_known;
    bit first_moved;
    bit abort_moved;
  endclass

  // Event counter whose register update time is known within a window
  class rrb_event_counter;
    string name;
    int port;
    longint event_lo[$];
    longint event_hi[$];
    longint maybe_lo[$];
    longint maybe_hi[$];
    longint retired;
    bit loose;
    bit extra_taken;

    function new(string name, int port);
      this.name = name;
      this.port = port;
      retired = 0;
    endfunction

    function void clear();
      event_lo.delete();
      event_hi.delete();
      maybe_lo.delete();
      maybe_hi.delete();
      retired = 0;
      loose = 0;
    endfunction

    function void add(longint lo, longint hi);
      event_lo.push_back(lo);
      event_hi.push_back(hi);
    endfunction

    // An event that the pins cannot confirm, such as a timeout overtaken by a NAK
    function void add_maybe(longint lo, longint hi);
      maybe_lo.push_back(lo);
      maybe_hi.push_back(hi);
    endfunction

    // Check a value captured between the address and the response. Extra allows one more
    // event that the model has not seen yet, and extra_taken tells whether the read took it.
    function void check_read(longint t_address, longint t_response, longint unsigned value,
                             bit clears, int width, int extra = 0);
      longint unsigned must;
      longint unsigned may;
      longint unsigned mask;
      longint unsigned taken;
      longint unsigned doubtful;
      mask = (width >= 64) ? '1 : ((64'd1 << width) - 1);
      must = retired;
      may = retired;
      foreach (event_lo[i]) begin
        if (event_hi[i] < t_address) must++;
        if (event_lo[i] <= t_response) may++;
      end
      doubtful = extra;
      foreach (maybe_lo[i]) if (maybe_lo[i] <= t_response) doubtful++;
      extra_taken = 0;
      if (clears && doubtful > 0) begin
        if (value < must || value > may + doubtful)
          fail(port, $sformatf("%s read %0d, expected %0d to %0d", name, value, must, may + doubtful));
        taken = (value > may + doubtful) ? may + doubtful : value;
        if (taken < must) taken = must;

        // Take the events that the model has seen first, then the doubtful ones
        for (longint unsigned i = 0; i < taken && i < may; i++) begin
          void'(event_lo.pop_front());
          void'(event_hi.pop_front());
        end
        for (longint unsigned i = may; i < taken; i++) begin
          if (maybe_lo.size() > 0 && maybe_lo[0] <= t_response) begin
            void'(maybe_lo.pop_front());
            void'(maybe_hi.pop_front());
          end else begin
            extra_taken = 1;
          end
        end

        // A value that either kind explains leaves the next read open below
        if (taken > must && taken <= may) loose = 1;
        for (int i = maybe_lo.size() - 1; i >= 0; i--) begin
          if (maybe_hi[i] < t_address) begin
            maybe_lo.delete(i);
            maybe_hi.delete(i);
          end
        end
      end else if (clears && loose) begin
        bit ambiguous;
        if (value > may)
          fail(port, $sformatf("%s read %0d, expected at most %0d", name, value, may));
        ambiguous = 0;
        while (event_hi.size() > 0 && event_hi[0] < t_address) begin
          void'(event_lo.pop_front());
          void'(event_hi.pop_front());
        end
        foreach (event_lo[i]) if (event_lo[i] <= t_response) ambiguous = 1;
        loose = ambiguous;
      end else if (clears) begin
        if (value < must || value > may)
          fail(port, $sformatf("%s read %0d, expected %0d to %0d", name, value, must, may));
        taken = (value > may) ? may : value;
        if (taken < must) taken = must;
        for (longint unsigned i = 0; i < taken; i++) begin
          void'(event_lo.pop_front());
          void'(event_hi.pop_front());
        end
      end else begin
        if (((value - must) & mask) > ((may - must) & mask))
          fail(port, $sformatf("%s read %0d, expected %0d to %0d", name, value, must & mask,
                               may & mask));
        // Retire old events to keep the lists short
        while (event_hi.size() > 0 && event_hi[0] < t_address - 64) begin
          void'(event_lo.pop_front());
          void'(event_hi.pop_front());
          retired++;
        end
      end
    endfunction
  endclass

  // Value history for registers that follow the port state
  class rrb_history;
    longint when[$];
    longint unsigned value[$];

    function void clear(longint unsigned initial_value);
      when.delete();
      value.delete();
      when.push_back(core_cycle);
      value.push_back(initial_value);
    endfunction

    function void set(longint unsigned new_value);
      if (value.size() > 0 && value[$] == new_value) return;
      when.push_back(core_cycle);
      value.push_back(new_value);
      while (when.size() > 2 && when[1] < core_cycle - 4000) begin
        void'(when.pop_front());
        void'(value.pop_front());
      end
    endfunction

    // True when the value held at some time in the window
    function bit held(longint t_lo, longint t_hi, longint unsigned seen, longint unsigned mask);
      for (int i = 0; i < when.size(); i++) begin
        longint start;
        longint stop;
        start = when[i];
        stop = (i + 1 < when.size()) ? when[i + 1] : core_cycle + 1;
        if (stop > t_lo && start <= t_hi && ((value[i] ^ seen) & mask) == 0) return 1;
      end
      return 0;
    endfunction

    function longint unsigned current();
      return value[$];
    endfunction
  endclass

  // Far end of one link
  class rrb_far_end;
    int port;
    bit [11:0] expected;
    bit nak_sent;
    longint ack_delay_ps;
    longint echo_delay_ps;
    longint now_ps;
    bit [63:0] word_queue[$];
    longint release_queue[$];
    bit is_ack_queue[$];
    bit answer_probes;
    bit answer_frames;
    bit answer_start_probes;
    int lose_permille;
    int drop_nak_permille;
    int drop_ack_permille;
    int junk_permille;
    bit [11:0] lose_seq[$];
    int lose_bank;
    bit hold_naks;
    bit hold_acks;
    bit hold_acting;
    bit [11:0] held_ack;
    bit held_ack_valid;
    int nak_on_start;
    longint nak_start_delay_ps;
    int ack_on_start;
    bit early_ack_sent;
    int stale_naks;
    int stale_nak_parity;
    bit hold_all;
    bit [11:0] held_naks[$];
    int frames_accepted;
    int frames_discarded;
    int naks_sent;
    int echoes_sent;

    function new(int port);
      this.port = port;
      expected = 12'($urandom_range(0, 4095));
      nak_sent = 0;
      ack_delay_ps = 40000;
      echo_delay_ps = 40000;
      answer_probes = 1;
      answer_frames = 1;
      answer_start_probes = 1;
      lose_permille = 0;
      drop_nak_permille = 0;
      drop_ack_permille = 0;
      junk_permille = 0;
      lose_bank = -1;
      hold_naks = 0;
      hold_acks = 0;
      hold_acting = 0;
      held_ack_valid = 0;
      nak_on_start = 0;
      nak_start_delay_ps = 4000;
      ack_on_start = 0;
      early_ack_sent = 0;
      stale_naks = 0;
      stale_nak_parity = -1;
      hold_all = 0;
      frames_accepted = 0;
      frames_discarded = 0;
      naks_sent = 0;
      echoes_sent = 0;
    endfunction

    function bit [63:0] junk_bits();
      return {$urandom, $urandom};
    endfunction

    // Queue a word in release order
    function void send(bit [63:0] word, longint delay_ps, bit is_ack);
      longint release_time;
      int position;
      release_time = now_ps + delay_ps;
      position = word_queue.size();
      while (position > 0 && release_queue[position - 1] > release_time) position--;
      word_queue.insert(position, word);
      release_queue.insert(position, release_time);
      is_ack_queue.insert(position, is_ack);
    endfunction

    function void send_ack(bit [11:0] seq);
      bit [63:0] word;
      if (drop_ack_permille > 0 && $urandom_range(0, 999) < drop_ack_permille) return;
      if (hold_acks) begin
        held_ack = seq;
        held_ack_valid = 1;
        return;
      end
      // Fold into the last queued acknowledgement
      if (word_queue.size() > 0 && is_ack_queue[$] && release_queue[$] > now_ps) begin
        word_queue[$][11:0] = seq;
        return;
      end
      word = junk_bits();
      word[63:60] = RX_ACK;
      word[11:0] = seq;
      send(word, ack_delay_ps, 1);
    endfunction

    function void send_nak(bit [11:0] seq);
      bit [63:0] word;
      naks_sent++;
      if (hold_naks) begin
        held_naks.push_back(seq);
        return;
      end
      if (drop_nak_permille > 0 && $urandom_range(0, 999) < drop_nak_permille) return;
      word = junk_bits();
      word[63:60] = RX_NAK;
      word[11:0] = seq;
      send(word, ack_delay_ps, 0);
    endfunction

    // Send the held ACK ahead of everything queued
    function void release_acks();
      bit [63:0] word;
      hold_acks = 0;
      if (!held_ack_valid) return;
      held_ack_valid = 0;
      word = junk_bits();
      word[63:60] = RX_ACK;
      word[11:0] = held_ack;
      send_now(word);
    endfunction

    // ACK or NAK a frame as soon as its first beat is seen, while it still arrives
    function void frame_start(bit [11:0] seq);
      bit [63:0] word;
      if (ack_on_start > 0 && !nak_sent && seq == expected && answer_frames) begin
        ack_on_start--;
        early_ack_sent = 1;
        word = junk_bits();
        word[63:60] = RX_ACK;
        word[11:0] = seq;
        send(word, nak_start_delay_ps, 0);
        return;
      end
      if (nak_on_start == 0 || nak_sent || seq != expected || !answer_frames) return;
      nak_on_start--;
      naks_sent++;
      nak_sent = 1;
      word = junk_bits();
      word[63:60] = RX_NAK;
      word[11:0] = seq;
      send(word, nak_start_delay_ps, 0);
    endfunction

    function void release_naks();
      hold_naks = 0;
      while (held_naks.size() > 0) send_nak(held_naks.pop_front());
    endfunction

    // Put a word ahead of everything queued
    function void send_now(bit [63:0] word);
      word_queue.push_front(word);
      release_queue.push_front(0);
      is_ack_queue.push_front(0);
    endfunction

    function void probe(bit [15:0] timestamp, bit start);
      bit [63:0] word;
      if (start ? !answer_start_probes : !answer_probes) return;
      word = junk_bits();
      word[63:60] = RX_ECHO;
      word[43:32] = expected;
      word[16] = start;
      word[15:0] = timestamp;
      echoes_sent++;
      send(word, echo_delay_ps, 0);
    endfunction

    function bit lose(bit [11:0] seq);
      foreach (lose_seq[i]) begin
        if (lose_seq[i] == seq) begin
          lose_seq.delete(i);
          return 1;
        end
      end
      return lose_permille > 0 && $urandom_range(0, 999) < lose_permille;
    endfunction

    // A frame has ended at egress
    function void frame_done(bit [11:0] seq, bit aborted, int start_line);
      bit lost;
      if (verbose)
        $display("port %0d: far end got frame %0d, aborted %0d, expected %0d", port, seq, aborted, expected);
      if (aborted || !answer_frames) return;
      if (seq != expected) begin
        frames_discarded++;
        // Acknowledge a duplicate again, since the first ACK may have been lost
        if (!nak_sent && 12'(expected - seq) < 12'd2048) send_ack(expected - 12'd1);
        return;
      end
      lost = lose(seq);
      if (!nak_sent && lose_bank >= 0 && start_line % 8 == lose_bank) begin
        lost = 1;
        lose_bank = -1;
      end
      if (lost) begin
        if (!nak_sent) send_nak(expected);
        nak_sent = 1;
        frames_discarded++;
        return;
      end
      nak_sent = 0;
      frames_accepted++;
      send_ack(seq);
      expected = seq + 12'd1;
    endfunction

    // Next word to drive on the receive stream
    function bit next_word(output bit [63:0] word);
      if (hold_all) return 0;
      if (hold_acting) begin
        if (word_queue.size() == 0 || word_queue[0][63:60] inside {RX_ACK, RX_NAK, RX_ECHO}) return 0;
        word = word_queue.pop_front();
        void'(release_queue.pop_front());
        void'(is_ack_queue.pop_front());
        return 1;
      end
      if (junk_permille > 0 && $urandom_range(0, 999) < junk_permille) begin
        word = junk_bits();
        word[63:60] = 4'(($urandom_range(0, 12) + 4) & 4'hF);
        if (word[63:60] inside {RX_ACK, RX_NAK, RX_ECHO}) word[63:60] = 4'd0;
        return 1;
      end
      if (word_queue.size() == 0 || release_queue[0] > now_ps) begin
        // Fill an idle cycle with a NAK far outside the window of sent frames
        if (stale_naks == 0) return 0;
        stale_naks--;
        word = junk_bits();
        word[63:60] = RX_NAK;
        word[11:0] = expected + 12'd2048 + 12'($urandom_range(0, 255));
        if (stale_nak_parity >= 0) word[0] = stale_nak_parity[0];
        return 1;
      end
      word = word_queue.pop_front();
      void'(release_queue.pop_front());
      void'(is_ack_queue.pop_front());
      return 1;
    endfunction

    function void flush();
      word_queue.delete();
      release_queue.delete();
      is_ack_queue.delete();
    endfunction
  endclass

  // Ingress source of one port
  class rrb_source;
    int port;
    bit enabled;
    bit stop;
    int gap_min;
    int gap_max;
    int min_lines;
    int max_lines;
    int mtu;
    int directed_lines[$];
    logic [255:0] beats[$];
    int lines;
    bit [4:0] last_bytes;
    int beat;
    bit in_frame;
    int gap;
    int frames_started;

    // Pin values for the next cycle
    bit valid;
    logic [255:0] data;
    bit sof;
    bit eof;
    bit [4:0] bytes;

    function new(int port);
      this.port = port;
      enabled = 0;
      stop = 0;
      gap_min = 0;
      gap_max = 0;
      min_lines = 1;
      max_lines = 8;
      mtu = 256;
      in_frame = 0;
      gap = 0;
      frames_started = 0;
      idle_pins();
    endfunction

    function void idle_pins();
      valid = 0;
      data = random_line();
      sof = 1'($urandom);
      eof = 1'($urandom);
      bytes = 5'($urandom);
    endfunction

    function void new_frame();
      int limit;
      int tail;
      limit = mtu_lines_of(mtu);
      if (directed_lines.size() > 0) lines = directed_lines.pop_front();
      else lines = $urandom_range(min_lines, (max_lines < limit) ? max_lines : limit);
      if (lines > limit) lines = limit;
      if (lines < 1) lines = 1;
      tail = mtu - LINE_BYTES * (lines - 1);
      if (tail > LINE_BYTES) tail = LINE_BYTES;
      last_bytes = 5'($urandom_range(1, tail));
      beats.delete();
      for (int i = 0; i < lines; i++) beats.push_back(random_line());
      beat = 0;
      in_frame = 1;
      frames_started++;
    endfunction

    // The port was reset under a frame: start again with a new one
    function void drop_frame();
      in_frame = 0;
      gap = 0;
    endfunction

    function void present();
      valid = 1;
      data = beats[beat];
      sof = (beat == 0);
      eof = (beat == lines - 1);
      bytes = eof ? last_bytes : 5'($urandom);
    endfunction

    // Advance after the edge; moved tells whether the presented beat moved
    function void update(bit moved);
      if (in_frame && moved) begin
        beat++;
        if (beat == lines) begin
          in_frame = 0;
          gap = (gap_max > 0) ? $urandom_range(gap_min, gap_max) : 0;
        end
      end
      if (!in_frame) begin
        if (gap > 0) gap--;
        else if (enabled && !stop && (directed_lines.size() > 0 || gap_max >= 0)) new_frame();
      end
      if (in_frame) present();
      else idle_pins();
    endfunction
  endclass

  // Expected behaviour of one port at the pins
  class rrb_port_model;
    int port;
    rrb_far_end far_end;

    // Settings
    int region_base;
    int region_size;
    int mtu;
    int probe_interval;
    int timeout_extra;
    bit ctrl_enable;
    bit enable_refused;
    bit global_enable;

    // Link and reset
    link_state_t link;
    bit in_reset;
    longint reset_release_cycle;
    longint link_change_cycle;
    longint link_up_cycle;
    longint stop_cycle;
    bit stop_pending;
    bit stop_probe_held;
    longint stop_request_cycle;
    longint stop_deadline;
    bit write_pending;
    bit rx_in_reset;

    // Admitted frames, indexed from link up
    rrb_frame frames[longint];
    longint first_index;
    int write_line;
    longint reset_assert_cycle;
    bit hold_ready_on_nak;
    longint next_index;
    longint ack_index;
    bit [11:0] start_seq;
    int unacked_lines;
    rrb_frame ingress_frame;
    bit ingress_open;
    int ingress_rate[$];
    int ingress_rate_count;

    // Egress state
    longint eg_next;
    bit eg_open;
    rrb_frame eg_frame;
    int eg_beat;
    bit rw_pending;
    bit rw_empty;
    longint rw_index;
    longint rw_deadline;
    bit rw_prev_valid;
    longint rw_prev_index;
    longint rw_prev_deadline;
    bit abort_pending;
    longint abort_target;
    longint eg_close_cycle;

    // NAK to first replayed beat
    bit meas_active;
    longint meas_c3;
    bit [11:0] meas_seq;
    bit meas_ready_ok;
    int nak_replay_worst;
    int nak_replay_samples;

    // Timeout
    longint t_ref_lo;
    longint t_ref_hi;
    int ref_rtt_lo;
    int ref_rtt_hi;
    longint t_unacked_since;
    int timeouts_seen;
    bit timeout_read_ahead;

    // Round trip and probe timer
    int rtt_lo;
    int rtt_hi;
    bit rtt_valid;
    longint last_echo_c3;
    longint delta_min;
    longint delta_max;
    bit delta_valid;
    longint last_activity;
    int idle_echoes;
    bit [15:0] last_start_ts;
    bit last_start_valid;
    bit [15:0] first_start_ts;
    int first_start_count;
    longint last_probe_cycle;
    bit [15:0] last_probe_ts;
    bit last_probe_valid;
    bit [15:0] shown_probe_ts;
    bit shown_probe;
    longint shown_probe_first;
    int probes_seen;
    int probe_slack;
    bit skip_spacing;
    longint start_lo;
    longint start_hi;
    bit start_window_known;
    bit start_late_reported;
    bit probe_behind_ok;
    longint probe_behind_move;

    // Replay mode as far as the pins show it
    bit replay_active;
    bit replay_maybe_over;
    longint rewind_cycle;
    longint replay_end_cycle;
    int replay_run;
    rrb_history replay_history;

    // Presented egress beat
    bit pres_valid;
    longint sof_shown_cycle;
    logic [255:0] pres_data;
    bit pres_sof;
    bit pres_eof;
    bit [4:0] pres_bytes;
    bit [11:0] pres_seq;
    bit pres_abort;
    bit pres_probe;
    bit [15:0] pres_ts;

    // Egress ready pattern
    int ready_mode;
    int ready_num;
    int ready_den;
    int ready_phase;
    int ready_permille;
    bit ready_pin;

    // Counters
    rrb_event_counter naks;
    rrb_event_counter rx_errors;
    rrb_event_counter timeouts;
    rrb_event_counter frames_counter;
    rrb_event_counter replays_sure;
    rrb_event_counter replays_maybe;
    longint replay_reads;
    bit replays_loose;
    bit replay_total_open;
    longint resent_frames;
    int rewinds;
    rrb_history seq_history;
    rrb_history rtt_history;
    rrb_history status_history;

    // Line-rate window
    bit rate_window;
    longint rate_in_moves;
    longint rate_out_moves;
    longint rate_out_offered;
    longint rate_cycles;
    longint rate_replay_cycles;

    // Egress across rewinds during a replay
    bit guard_window;
    longint guard_offered;
    longint guard_moves;
    longint guard_steady;
    longint guard_spared;
    longint guard_lost;
    longint guard_rewinds;
    longint guard_idle[$];
    longint span_lo[$];
    longint span_hi[$];

    // Activity totals
    longint ingress_beats;
    longint egress_beats;
    longint egress_frames;
    longint aborts;
    longint empty_aborts;
    longint caught_frames;
    longint last_sof_lag;
    longint admit_stall;
    int acks_while_arriving;

    function new(int port, rrb_far_end far_end);
      this.port = port;
      this.far_end = far_end;
      naks = new("NAKS", port);
      rx_errors = new("RX_ERRORS", port);
      timeouts = new("TIMEOUTS", port);
      frames_counter = new("FRAMES", port);
      replays_sure = new("REPLAYS", port);
      replays_maybe = new("REPLAYS", port);
      replay_history = new();
      seq_history = new();
      rtt_history = new();
      status_history = new();
      ready_mode = 0;
      ready_num = RATE_BEATS;
      ready_den = RATE_CYCLES;
      ready_phase = 0;
      ready_permille = 1000;
      ready_pin = 1;
      hold_ready_on_nak = 0;
      probe_slack = 0;
      nak_replay_worst = 0;
      nak_replay_samples = 0;
      ingress_beats = 0;
      egress_beats = 0;
      egress_frames = 0;
      aborts = 0;
      empty_aborts = 0;
      caught_frames = 0;
      acks_while_arriving = 0;
      last_sof_lag = 0;
      rx_in_reset = 0;
      core_reset();
      in_reset = 0;
    endfunction

    function bit [11:0] seq_of(longint index);
      return 12'(start_seq + index);
    endfunction

    function int mtu_lines();
      return mtu_lines_of(mtu);
    endfunction

    // Core reset: every setting and the link return to their reset values
    function void core_reset();
      in_reset = 1;
      reset_assert_cycle = core_cycle;
      write_pending = 0;
      stop_deadline = 0;
      write_line = 0;
      region_base = 0;
      region_size = 0;
      mtu = 9600;
      probe_interval = 4096;
      timeout_extra = 512;
      ctrl_enable = 0;
      enable_refused = 0;
      global_enable = 0;
      link = LINK_OFF;
      link_change_cycle = core_cycle;
      link_up_cycle = -1;
      stop_pending = 0;
      stop_probe_held = 0;
      stop_cycle = core_cycle;
      frames.delete();
      first_index = 0;
      next_index = 0;
      ack_index = 0;
      start_seq = 0;
      first_start_count = 0;
      unacked_lines = 0;
      ingress_frame = null;
      ingress_open = 0;
      ingress_rate.delete();
      ingress_rate_count = 0;
      eg_next = 0;
      eg_open = 0;
      eg_close_cycle = core_cycle;
      eg_frame = null;
      rw_pending = 0;
      rw_empty = 0;
      rw_prev_valid = 0;
      abort_pending = 0;
      meas_active = 0;
      rtt_valid = 0;
      rtt_lo = 0;
      rtt_hi = 0;
      delta_valid = 0;
      last_start_valid = 0;
      last_probe_valid = 0;
      shown_probe = 0;
      probes_seen = 0;
      t_ref_lo = core_cycle;
      t_ref_hi = core_cycle;
      ref_rtt_lo = rtt_lo;
      ref_rtt_hi = rtt_hi;
      t_unacked_since = core_cycle;
      timeout_read_ahead = 0;
      naks.clear();
      rx_errors.clear();
      timeouts.clear();
      frames_counter.clear();
      replays_sure.clear();
      replays_maybe.clear();
      replays_loose = 0;
      replay_total_open = 0;
      replay_active = 0;
      replay_run = 0;
      replay_end_cycle = core_cycle;
      rewind_cycle = -1000;
      guard_window = 0;
      guard_idle.delete();
      span_lo.delete();
      span_hi.delete();
      replay_history.clear(0);
      pres_valid = 0;
      skip_spacing = 0;
      start_window_known = 0;
      start_late_reported = 0;
      replay_reads = 0;
      resent_frames = 0;
      rewinds = 0;
      seq_history.clear(0);
      rtt_history.clear(0);
      status_history.clear(status_value());
      last_echo_c3 = -1000;
      last_activity = core_cycle;
      idle_echoes = 0;
      admit_stall = 0;
    endfunction

    function void core_release();
      in_reset = 0;
      reset_release_cycle = core_cycle;
      seq_history.clear(0);
      status_history.clear(status_value());
    endfunction

    function longint unsigned status_value();
      longint unsigned value;
      value = 0;
      value[0] = ctrl_enable && global_enable;
      value[1] = (link == LINK_UP);
      value[3] = enable_refused;
      value[4] = rx_in_reset;
      return value;
    endfunction

    function void note_status();
      status_history.set(status_value());
    endfunction

    function void note_seq();
      longint unsigned value;
      value = {36'd0, 4'd0, seq_of(ack_index), 4'd0, seq_of(next_index)};
      seq_history.set(value);
    endfunction

    // Port starts or stops running
    function void run_changed(longint t_request, longint t_done);
      bit running;
      running = ctrl_enable && global_enable;
      if (running && link == LINK_OFF) begin
        begin_link_start(t_request, t_done);
      end else if (!running && link != LINK_OFF && !stop_pending) begin
        if (verbose) $display("cycle %0d port %0d: stop requested at %0d, answered %0d", core_cycle,
                              port, t_request, t_done);
        stop_pending = 1;
        stop_request_cycle = t_request;
        stop_deadline = t_done + 3;
      end
      note_status();
    endfunction

    function void begin_link_start(longint t_request, longint t_start);
      begin
        link = LINK_START;
        link_change_cycle = t_start;
        start_lo = t_request;
        start_hi = t_start;
        start_window_known = 1;
        start_late_reported = 0;
        last_start_valid = 0;
        last_probe_valid = 0;
        delta_valid = 0;
        skip_spacing = 0;
        replay_active = 0;
        probes_seen = 0;
        stop_pending = 0;
        stop_probe_held = 0;
        frames.delete();
        first_index = 0;
        next_index = 0;
        ack_index = 0;
        unacked_lines = 0;
        eg_next = 0;
        eg_open = 0;
        rw_pending = 0;
        rw_prev_valid = 0;
        abort_pending = 0;
        meas_active = 0;
      end
      note_status();
    endfunction

    // Stop at the first ingress frame boundary once the request has taken effect
    function void tick();
      int state;
      if (stop_pending && !ingress_open && core_cycle >= stop_deadline) stop_now();

      // The replay may return to live once it has read every admitted line
      if (replay_active && !replay_maybe_over && !ingress_open && (!rw_pending || rw_empty) &&
          pending_lines(28) <= 28)
        replay_maybe_over = 1;

      // Follow the replay mode for the rate limit and STATUS
      state = 2;
      if (replay_certain()) state = 1;
      else if (live_certain()) state = 0;
      replay_history.set(state);
      replay_run = (state == 1) ? replay_run + 1 : 0;

      // Check the first link-start probe is not overdue. A probe that the MAC holds at the pins
      // has been sent on time.
      if (link == LINK_START && start_window_known && !last_probe_valid && !shown_probe && !start_late_reported &&
          core_cycle > start_hi + probe_interval + 32) begin
        fail(port, $sformatf("no link-start probe %0d cycles after link start", core_cycle - start_lo));
        start_late_reported = 1;
      end
    endfunction

    // Lines still to be sent from the rewind point or the egress position
    function int pending_lines(int cap);
      int total;
      longint first;
      total = 0;
      if (eg_open && !rw_pending) total += eg_frame.beats.size() - eg_beat;
      first = rw_pending ? rw_index : eg_next;
      for (longint i = first; i < next_index && total <= cap; i++)
        if (frames.exists(i)) total += frames[i].beats.size();
      return total;
    endfunction

    function bit replay_certain();
      return replay_active && link == LINK_UP && !stop_pending && core_cycle > rewind_cycle + 4 &&
             (!replay_maybe_over || pending_lines(40) > 40);
    endfunction

    function bit live_certain();
      if (link != LINK_UP) return core_cycle > link_change_cycle + 32;
      if (replay_active || stop_pending || core_cycle <= replay_end_cycle + 32) return 0;
      if (ack_index < next_index && core_cycle + 16 >= t_ref_lo + timeout_lo()) return 0;
      return 1;
    endfunction

    function void end_replay();
      if (!replay_active) return;
      replay_active = 0;
      replay_end_cycle = core_cycle;
    endfunction

    // The port has reached the frame boundary after a stop request
    function void stop_now();
      if (verbose) $display("cycle %0d port %0d: port stops, frame open %0d, deadline %0d", core_cycle, port, ingress_open, stop_deadline);
      stop_pending = 0;
      link = LINK_OFF;
      link_change_cycle = core_cycle;
      stop_cycle = core_cycle;
      stop_probe_held = pres_valid && pres_probe;
      end_replay();
      ack_index = next_index;
      unacked_lines = 0;
      rw_pending = 0;
      rw_prev_valid = 0;
      meas_active = 0;
      if (eg_open) begin
        abort_pending = 1;
        abort_target = -1;
      end
      note_status();
    endfunction

    // Release frames that can no longer be sent
    function void trim();
      longint limit;
      limit = ack_index;
      if (eg_next < limit) limit = eg_next;
      if (eg_open && eg_frame.index < limit) limit = eg_frame.index;
      if (rw_pending && rw_index < limit) limit = rw_index;
      if (rw_prev_valid && rw_prev_index < limit) limit = rw_prev_index;
      while (first_index < limit) begin
        if (frames.exists(first_index)) frames.delete(first_index);
        first_index++;
      end
    endfunction

    //------------------------------------------------------------------
    // Ingress

    function int window_hi();
      return window_of(rtt_hi + 2, region_size, mtu);
    endfunction

    // Most lines the pool can hold: unacknowledged or not yet passed by the egress
    function int held_high();
      longint first;
      int total;
      first = ack_index;
      if (replay_active || rw_pending) begin
        if (rw_pending && rw_index < first) first = rw_index;
        if (eg_open && eg_frame.index < first) first = eg_frame.index;
        if (eg_next < first) first = eg_next;
      end
      total = 0;
      for (longint i = first; i < next_index; i++)
        if (frames.exists(i)) total += frames[i].beats.size();
      return total;
    endfunction

    function int window_lo();
      return window_of((rtt_lo > 2) ? rtt_lo - 2 : 0, region_size, mtu);
    endfunction

    function void ingress_cycle(bit valid, bit ready, logic [255:0] data, bit sof, bit eof,
                                bit [4:0] bytes, bit judging);
      bit moved;
      moved = valid && ready;
      if (valid) last_activity = core_cycle;

      // Rate limit over the last 36 cycles
      ingress_rate.push_back(moved);
      ingress_rate_count += moved;
      if (ingress_rate.size() > RATE_CYCLES) ingress_rate_count -= ingress_rate.pop_front();
      if (judging && replay_run >= RATE_CYCLES && ingress_rate_count > RATE_BEATS)
        fail(port, $sformatf("ingress took %0d beats in 36 cycles during a replay", ingress_rate_count));
      if (judging && ingress_rate_count > RATE_BEATS + LIVE_SKID)
        fail(port, $sformatf("ingress took %0d beats in 36 cycles", ingress_rate_count));

      // Ready low while not running
      if (judging && ready) begin
        if (in_reset) begin
          if (core_cycle > reset_assert_cycle + 3) fail(port, "ingress ready high in core reset");
        end
        else if (link == LINK_OFF && !stop_pending && core_cycle > stop_cycle + 4)
          fail(port, "ingress ready high while disabled");
        else if (link == LINK_START && core_cycle > link_change_cycle + 2)
          fail(port, "ingress ready high during link start");
      end

      // Admission liveness
      if (judging && valid && sof && !ready && link == LINK_UP && !stop_pending &&
          !ingress_open && core_cycle > link_up_cycle + 16 &&
          next_index - ack_index < DESCRIPTORS - 1 &&
          ready_mode != 3 && held_high() + mtu_lines() + 4 <= window_lo()) begin
        admit_stall++;
        if (admit_stall == 400) fail(port, "first beat not admitted although the window is open");
      end else begin
        admit_stall = 0;
      end

      if (!moved || in_reset) return;
      if (verbose)
        $display("cycle %0d port %0d: ingress beat sof %0d eof %0d, frame open %0d", core_cycle, port,
                 sof, eof, ingress_open);
      ingress_beats++;
      if (rate_window) rate_in_moves++;
      if (!ingress_open) begin
        if (!sof) begin
          fail(port, "bench source presented a frame without sof");
          return;
        end
        admit(data, eof, bytes, judging);
      end else begin
        ingress_frame.beats.push_back(data);
        ingress_frame.beat_cycle.push_back(core_cycle);
        if (eof) finish_ingress(bytes);
      end
    endfunction

    function void admit(logic [255:0] data, bit eof, bit [4:0] bytes, bit judging);
      rrb_frame frame;
      if (judging) begin
        if (link != LINK_UP) fail(port, "frame admitted while the link is not up");
        else if (core_cycle <= link_up_cycle) fail(port, "frame admitted before the start echo left the crossing");
        if (stop_pending && core_cycle > stop_deadline)
          fail(port, "frame admitted after the port was disabled");
        if (next_index - ack_index >= DESCRIPTORS)
          fail(port, $sformatf("frame admitted with %0d frames unacknowledged", next_index - ack_index));
        if (unacked_lines + mtu_lines() > window_hi())
          fail(port, $sformatf("frame admitted with %0d lines unacknowledged, MTU %0d lines, window %0d",
                               unacked_lines, mtu_lines(), window_hi()));
      end
      if (verbose)
        $display("cycle %0d port %0d: admit frame %0d, %0d lines unacknowledged, window %0d to %0d, MTU %0d lines",
                 core_cycle, port, seq_of(next_index), unacked_lines, window_lo(), window_hi(), mtu_lines());
      frame = new();
      frame.index = next_index;
      frame.seq = seq_of(next_index);
      frame.beats.push_back(data);
      frame.beat_cycle.push_back(core_cycle);
      frame.complete = 0;
      frame.sof_cycle = core_cycle;
      frame.sends = 0;
      frame.first_moved = 0;
      frame.abort_moved = 0;
      frame.start_line = region_base + write_line;
      frame.in_replay = replay_active;
      frame.mode_known = !(replay_active && (replay_maybe_over || core_cycle <= rewind_cycle + 4)) &&
                         !(!replay_active && core_cycle <= replay_end_cycle + 8) &&
                         !(!replay_active && timeout_possible());
      frames[next_index] = frame;
      if (ack_index == next_index) t_unacked_since = core_cycle;
      next_index++;
      ingress_frame = frame;
      ingress_open = 1;
      frames_counter.add(core_cycle - 1, core_cycle + EVENT_LATENCY);
      note_seq();
      if (eof) finish_ingress(bytes);
    endfunction

    function void finish_ingress(bit [4:0] bytes);
      ingress_frame.complete = 1;
      ingress_frame.last_bytes = bytes;
      ingress_frame.eof_cycle = core_cycle;
      write_line = (write_line + ingress_frame.beats.size()) % ((region_size > 0) ? region_size : 1);
      if (ingress_frame.index >= ack_index) unacked_lines += ingress_frame.beats.size();
      ingress_frame = null;
      ingress_open = 0;
      tick();
    endfunction

    //------------------------------------------------------------------
    // Receive words, as they leave the crossing

    function void rx_word(bit [63:0] word);
      bit [11:0] s;
      longint distance;
      longint span;
      bit idle;
      idle = (core_cycle - last_activity >= GATE_IDLE_CYCLES) && ack_index == next_index && !replay_active;
      last_activity = core_cycle;
      if (verbose)
        $display("cycle %0d port %0d: receive word type %0d field 0x%0h, link %0d, last start probe %0d",
                 core_cycle, port, word[63:60], word[43:0], link, last_start_ts);
      if (in_reset) return;
      s = word[11:0];
      case (word[63:60])
        RX_ACK, RX_NAK: begin
          // The port may still be running to its frame boundary in the cycles after the model stops it
          if (link == LINK_OFF && core_cycle <= stop_cycle + 4 && word[63:60] == RX_NAK)
            naks.add_maybe(core_cycle, core_cycle + EVENT_LATENCY);
          if (link != LINK_UP) return;
          distance = longint'(12'(s - seq_of(ack_index)));
          span = next_index - ack_index;
          if (word[63:60] == RX_ACK ? (distance >= span) : (distance > span)) begin
            rx_errors.add(core_cycle, core_cycle + EVENT_LATENCY);
            return;
          end
          note_hidden_timeout();
          if (word[63:60] == RX_ACK) acknowledge(ack_index + distance + 1);
          else begin
            acknowledge(ack_index + distance);
            naks.add(core_cycle, core_cycle + EVENT_LATENCY);
            rewind(ack_index, 1);
          end
          t_ref_lo = core_cycle;
          t_ref_hi = core_cycle + 2;
          ref_rtt_lo = rtt_lo;
          ref_rtt_hi = rtt_hi;
        end
        RX_ECHO: echo(word, idle);
        default: rx_errors.add(core_cycle, core_cycle + EVENT_LATENCY);
      endcase
    endfunction

    function void acknowledge(longint upto);
      while (ack_index < upto) begin
        if (frames.exists(ack_index) && frames[ack_index].complete)
          unacked_lines -= frames[ack_index].beats.size();
        else if (frames.exists(ack_index) && !frames[ack_index].complete && far_end.early_ack_sent)
          acks_while_arriving++;
        else if (frames.exists(ack_index) && !frames[ack_index].complete)
          fail(port, "bench far end acknowledged a frame still arriving");
        ack_index++;
      end
      if (ack_index == next_index) t_unacked_since = core_cycle;
      note_seq();
      trim();
    endfunction

    function void echo(bit [63:0] word, bit idle);
      bit [15:0] ts;
      int sample_lo;
      int sample_hi;
      ts = word[15:0];
      if (!delta_valid) return;
      sample_lo = int'(16'(core_cycle - delta_max - ts));
      sample_hi = int'(16'(core_cycle - delta_min - ts + 1));
      if (sample_hi < sample_lo) sample_hi = sample_lo + 1;
      if (link == LINK_START) begin
        if (word[16] && last_start_valid && ts == last_start_ts) begin
          link = LINK_UP;
          link_change_cycle = core_cycle;
          link_up_cycle = core_cycle;
          start_seq = word[43:32];
          frames.delete();
          first_index = 0;
          next_index = 0;
          ack_index = 0;
          eg_next = 0;
          unacked_lines = 0;
          write_line = 0;
          rtt_lo = sample_lo;
          rtt_hi = sample_hi;
          rtt_valid = 1;
          t_ref_lo = core_cycle;
          t_ref_hi = core_cycle + 2;
          ref_rtt_lo = rtt_lo;
          ref_rtt_hi = rtt_hi;
          t_unacked_since = core_cycle;
          last_echo_c3 = core_cycle;
          rtt_history.set(rtt_lo);
          note_seq();
          note_status();
          $display("cycle %0d port %0d: link up, sequence %0d, round trip %0d to %0d cycles",
                   core_cycle, port, start_seq, rtt_lo, rtt_hi);
        end
      end else if (link == LINK_UP) begin
        if (idle) idle_echoes++;
        rtt_lo = rtt_filter(rtt_lo, sample_lo);
        rtt_hi = rtt_filter(rtt_hi, sample_hi);
        last_echo_c3 = core_cycle;
        rtt_history.set(rtt_lo);
      end
    endfunction

    //------------------------------------------------------------------
    // Rewinds and timeouts

    function void rewind(longint index, bit from_nak);
      note_rewind_span(core_cycle, core_cycle);
      if (rw_pending) begin
        rw_prev_valid = 1;
        rw_prev_index = rw_index;
        rw_prev_deadline = core_cycle + NAK_REPLAY_LIMIT;
      end
      rw_pending = 1;
      rw_index = index;
      rw_deadline = core_cycle + NAK_REPLAY_LIMIT;

      // A NAK of the frame after the newest one leaves nothing to send again
      rw_empty = (index >= next_index);
      rewinds++;
      replay_active = 1;
      replay_maybe_over = 0;
      rewind_cycle = core_cycle;
      probe_behind_ok = pres_valid && !pres_probe;
      probe_behind_move = -1;

      // The 13-cycle bound holds only for a frame already in the pool
      meas_active = 0;
      if (from_nak && frames.exists(index)) begin
        meas_active = 1;
        meas_c3 = core_cycle;
        meas_seq = seq_of(index);
        meas_ready_ok = frames[index].complete && core_cycle > frames[index].eof_cycle + 40;
      end
    endfunction

    // The round trip can move while the timeout runs, so take its range since the last ACK
    function int timeout_lo();
      return 2 * ((rtt_lo < ref_rtt_lo) ? rtt_lo : ref_rtt_lo) + timeout_extra;
    endfunction

    function int timeout_hi();
      return 2 * ((rtt_hi > ref_rtt_hi) ? rtt_hi : ref_rtt_hi) + timeout_extra;
    endfunction

    function bit timeout_possible();
      if (link != LINK_UP || ack_index >= next_index) return 0;
      return core_cycle >= t_ref_lo + timeout_lo();
    endfunction

    // The port counts a timeout when it fires, and the pins show it only at the abort or the
    // first replayed beat that follows. A read of TIMEOUTS in between may already hold it.
    function void check_timeouts(longint t_address, longint t_response, longint unsigned value);
      int extra;
      extra = (timeout_possible() && !timeout_read_ahead) ? 1 : 0;
      timeouts.check_read(t_address, t_response, value, 1, 32, extra);
      if (timeouts.extra_taken) timeout_read_ahead = 1;
    endfunction

    // An ACK or NAK that counts can overtake a timeout that has fired but not yet shown
    function void note_hidden_timeout();
      if (!timeout_possible()) return;
      if (timeout_read_ahead) timeout_read_ahead = 0;
      else timeouts.add_maybe(t_ref_lo + timeout_lo(), core_cycle + EVENT_LATENCY);
    endfunction

    // A frame cannot time out before it has left the egress whole, so the latest start of
    // the count is also after the last frame that the egress closed
    function longint timeout_due();
      longint start;
      start = (t_ref_hi > t_unacked_since) ? t_ref_hi : t_unacked_since;
      if (eg_close_cycle > start) start = eg_close_cycle;
      return start + timeout_hi() + 4;
    endfunction

    function void timeout_seen(longint fire_hi);
      longint fire_lo;
      fire_lo = t_ref_lo + timeout_lo();
      if (fire_lo < fire_hi - 2 * NAK_REPLAY_LIMIT) fire_lo = fire_hi - 2 * NAK_REPLAY_LIMIT;
      if (timeout_read_ahead) timeout_read_ahead = 0;
      else timeouts.add(fire_lo, fire_hi + EVENT_LATENCY);
      timeouts_seen++;
      t_ref_lo = fire_lo;
      t_ref_hi = fire_hi;
      ref_rtt_lo = rtt_lo;
      ref_rtt_hi = rtt_hi;
      note_rewind_span(fire_lo, fire_hi);
      rewinds++;
      replay_active = 1;
      replay_maybe_over = 0;
      rewind_cycle = fire_lo;
    endfunction

    //------------------------------------------------------------------
    // Egress rate across rewinds

    // A rewind may leave the egress idle until its first replayed beat, which is due by the
    // 13th edge after the port acts. A timeout is known only at its abort or first beat, so
    // its span starts at the earliest cycle it can have fired.
    function void note_rewind_span(longint lo, longint hi);
      if (guard_window && replay_steady()) guard_rewinds++;
      span_lo.push_back(lo);
      span_hi.push_back(hi + NAK_REPLAY_LIMIT);
      while (span_lo.size() > 16) begin
        void'(span_lo.pop_front());
        void'(span_hi.pop_front());
      end
    endfunction

    // The lines still to send cover a frame still arriving, the egress buffer and the reads
    // in flight, so the replay never waits for a caught frame
    function bit replay_steady();
      int lines;
      lines = mtu_lines() + 32;
      return replay_active && link == LINK_UP && !stop_pending && pending_lines(lines) >= lines;
    endfunction

    function void open_guard();
      guard_window = 1;
      guard_offered = 0;
      guard_moves = 0;
      guard_steady = 0;
      guard_spared = 0;
      guard_lost = 0;
      guard_rewinds = 0;
      guard_idle.delete();
    endfunction

    // Count each ready cycle. An idle one is judged later, once a timeout that explains it
    // has shown at the pins.
    function void guard_cycle(bit valid, bit ready);
      if (guard_window && ready) begin
        guard_offered++;
        if (valid) guard_moves++;
        if (replay_steady()) begin
          guard_steady++;
          if (!valid) guard_idle.push_back(core_cycle);
        end
      end
      while (guard_idle.size() > 0 && guard_idle[0] < core_cycle - 3 * NAK_REPLAY_LIMIT)
        judge_idle(guard_idle.pop_front());
    endfunction

    function void judge_idle(longint cycle);
      foreach (span_lo[i]) begin
        if (cycle >= span_lo[i] && cycle <= span_hi[i]) begin
          guard_spared++;
          return;
        end
      end
      guard_lost++;
      fail(port, $sformatf("egress idle in ready cycle %0d of a replay, %0d cycles after its last rewind",
                           cycle, (span_lo.size() > 0) ? cycle - span_lo[$] : cycle - rewind_cycle));
    endfunction

    function void close_guard();
      while (guard_idle.size() > 0) judge_idle(guard_idle.pop_front());
      guard_window = 0;
    endfunction

    //------------------------------------------------------------------
    // Egress

    function bit ready_next(longint cycle);
      case (ready_mode)
        0: return 1;
        1: return ((cycle + ready_phase) * ready_num) % ready_den < ready_num;
        4: return (cycle + ready_phase) % ready_den < ready_num;
        2: return $urandom_range(0, 999) < ready_permille;
        default: return 0;
      endcase
    endfunction

    function void egress_cycle(bit valid, bit ready, logic [255:0] data, bit sof, bit eof,
                               bit [4:0] bytes, bit [11:0] seq, bit abort_flag, bit probe,
                               bit [15:0] ts, bit judging);
      bit moved;
      moved = valid && ready;
      if (valid) last_activity = core_cycle;
      if (!judging) return;

      // Nothing while in reset or stopped
      if (valid && in_reset && core_cycle > reset_assert_cycle + 3) fail(port, "egress valid in core reset");
      if (in_reset) return;
      if (valid && !in_reset && link == LINK_OFF && !stop_pending && !abort_pending && !write_pending &&
          !(stop_probe_held && probe) && core_cycle > stop_cycle + 24)
        fail(port, "egress valid while the port is disabled");

      // Presented beat held until it moves, unless it turns into an abort
      if (pres_valid) begin
        if (!valid) begin
          fail(port, "egress valid fell before the beat moved");
        end else if (pres_abort || abort_flag) begin
          if (probe || pres_probe || sof != pres_sof || !eof || seq != pres_seq)
            fail(port, "presented egress beat changed into something other than an abort");
        end else if (data !== pres_data || sof != pres_sof || eof != pres_eof || probe != pres_probe ||
                     seq != pres_seq || (probe && ts != pres_ts) || (eof && bytes != pres_bytes)) begin
          fail(port, "presented egress beat changed before it moved");
        end
      end
      if (valid && sof && !probe && !(pres_valid && pres_sof && !pres_probe)) sof_shown_cycle = core_cycle;
      pres_valid = valid && !ready;
      pres_data = data;
      pres_sof = sof;
      pres_eof = eof;
      pres_bytes = bytes;
      pres_seq = seq;
      pres_abort = abort_flag;
      pres_probe = probe;
      pres_ts = ts;

      // No underrun inside a frame
      if (eg_open && !valid && !abort_pending)
        fail(port, $sformatf("egress underrun inside frame %0d at beat %0d of %0d (ingress cycles %0d to %0d, sent %0d times, egress started %0d cycles after ingress)",
                             eg_frame.seq, eg_beat, eg_frame.beats.size(), eg_frame.sof_cycle,
                             eg_frame.complete ? eg_frame.eof_cycle : -1, eg_frame.sends, last_sof_lag));

      // First replayed beat after a NAK
      if (meas_active && valid && sof && !probe && seq == meas_seq) begin
        int count;
        count = int'(core_cycle - 1 - meas_c3);
        if (meas_ready_ok) begin
          nak_replay_samples++;
          if (count > nak_replay_worst) nak_replay_worst = count;
          if (count > NAK_REPLAY_LIMIT)
            fail(port, $sformatf("first replayed beat %0d cycles after the NAK", count));
        end
        meas_active = 0;
      end
      if (meas_active && !ready) meas_ready_ok = 0;

      // Probe beat on show
      if (valid && probe) begin
        if (!shown_probe || shown_probe_ts != ts) shown_probe_first = core_cycle;
        shown_probe = 1;
        shown_probe_ts = ts;
      end else begin
        shown_probe = 0;
      end

      // Aborts and rewinds overdue
      if (rw_pending && eg_open && moved && !abort_flag && core_cycle > rw_deadline)
        fail(port, "open frame not aborted after a NAK");
      if (abort_pending && eg_open && moved && !abort_flag && core_cycle > stop_cycle + 16)
        fail(port, "open frame not aborted when the port stopped");

      if (!moved) begin
        check_overdue_timeout();
        return;
      end
      egress_beats++;
      if (!probe && probe_behind_ok) begin
        if (probe_behind_move < 0) probe_behind_move = core_cycle;
        else probe_behind_ok = 0;
      end
      if (probe) begin
        egress_probe(data, sof, eof, abort_flag, ts);
        stop_probe_held = 0;
      end else egress_frame_beat(data, sof, eof, bytes, seq, abort_flag);
      check_overdue_timeout();
    endfunction

    function void egress_probe(logic [255:0] data, bit sof, bit eof, bit abort_flag, bit [15:0] ts);
      longint delta;
      bit start;
      if (eg_open) fail(port, "probe beat inside a frame");
      if (sof || eof || abort_flag) fail(port, "probe beat with sof, eof or abort");
      if (data[255:1] != 0) fail(port, "probe beat data not zero");
      start = data[0];
      if (link == LINK_OFF && write_pending && start) begin
        begin_link_start(core_cycle, core_cycle);
        start_window_known = 0;
      end
      if (link == LINK_OFF && !stop_pending && !write_pending && !stop_probe_held && core_cycle > stop_cycle + 16)
        fail(port, "probe from a disabled port");
      if (start && link == LINK_UP && core_cycle > link_up_cycle + 16)
        fail(port, "link-start probe while the link is up");
      if (!start && link == LINK_START) fail(port, "probe without start flag during link start");
      if (start && link == LINK_START && !last_probe_valid && start_window_known &&
          (shown_probe_first < start_lo + probe_interval - 2 ||
           shown_probe_first > start_hi + probe_interval + 12))
        fail(port, $sformatf("first link-start probe %0d cycles after the enable, interval %0d",
                             shown_probe_first - start_lo, probe_interval));
      // A probe may still leave if it was taken in the NAK's cycle behind the beat then stalled
      if (rw_pending && !rw_empty && shown_probe_first > rewind_cycle + 1 &&
          !(probe_behind_ok && shown_probe_first == probe_behind_move + 1))
        fail(port, "probe ahead of the first replayed beat");
      probe_behind_ok = 0;

      // Timestamps follow the core cycles while the port stays enabled
      delta = longint'(16'(shown_probe_first - 1 - ts));
      if (verbose)
        $display("cycle %0d port %0d: probe ts %0d start %0d shown at %0d, offset %0d", core_cycle, port, ts,
                 start, shown_probe_first, delta);
      if (!delta_valid) begin
        delta_min = delta;
        delta_max = delta;
        delta_valid = 1;
      end else begin
        if (delta < delta_min) delta_min = delta;
        if (delta > delta_max) delta_max = delta;
        if (delta_max - delta_min > 2)
          fail(port, $sformatf("probe timestamp %0d off the probe timer by %0d cycles", ts,
                               delta_max - delta_min));
      end

      // Interval between probes
      if (last_probe_valid && probes_seen > 1 && !skip_spacing) begin
        int spacing;
        int slack;
        spacing = int'(16'(ts - last_probe_ts));
        slack = probe_spacing_slack();
        if (spacing < probe_interval - slack || spacing > probe_interval + slack)
          fail(port, $sformatf("probes %0d cycles apart, interval %0d", spacing, probe_interval));
      end
      skip_spacing = 0;
      last_probe_valid = 1;
      last_probe_ts = ts;
      last_probe_cycle = core_cycle;
      probes_seen++;
      if (start) begin
        if (!last_start_valid) begin
          first_start_ts = ts;
          first_start_count++;
        end
        last_start_ts = ts;
        last_start_valid = 1;
      end
      if (start && link == LINK_UP) probes_seen = 0;
      far_end.probe(ts, start);
    endfunction

    // A probe waits for the frame boundary, and the ready pattern can hold it
    function int probe_spacing_slack();
      int slack;
      slack = 64 + 3 * mtu_lines() * RATE_CYCLES / RATE_BEATS;
      return (probe_slack > slack) ? probe_slack : slack;
    endfunction

    function void egress_frame_beat(logic [255:0] data, bit sof, bit eof, bit [4:0] bytes,
                                    bit [11:0] seq, bit abort_flag);
      rrb_frame frame;
      if (!eg_open) begin
        if (!sof) begin
          fail(port, "egress beat outside a frame without sof");
          return;
        end
        // A first beat turned into an abort closes an empty frame
        if (abort_flag) begin
          if (!eof) fail(port, "abort without eof");
          note_empty_abort(seq);
          if (rw_pending || abort_pending || stop_pending || just_stopped()) begin
            aborts++;
            empty_aborts++;
            return;
          end
          if (timeout_possible()) begin
            timeout_seen(core_cycle);
            rw_pending = 1;
            rw_index = ack_index;
            rw_deadline = core_cycle;
            aborts++;
            empty_aborts++;
            return;
          end
          fail(port, "abort without NAK, timeout or disable");
          return;
        end
        frame = pick_frame(seq);
        if (frame == null) return;
        eg_open = 1;
        eg_frame = frame;
        eg_beat = 0;

        // A frame started with few lines in can only be live
        if (frame.sends == 0 && !frame.abort_moved && !frame.mode_known && !frame.complete &&
            ingress_beats_before(frame, sof_shown_cycle) < CATCH_LEAD) begin
          frame.mode_known = 1;
          frame.in_replay = 0;
          end_replay();
        end

        // A replay starts a frame still arriving only with its lead committed
        if ((frame.sends > 0 || frame.abort_moved || (frame.mode_known && frame.in_replay)) &&
            !(frame.complete && frame.eof_cycle < sof_shown_cycle)) begin
          caught_frames++;
          if (ingress_beats_before(frame, sof_shown_cycle) < CATCH_LEAD)
            fail(port, $sformatf("frame %0d started by the replay with %0d lines in", frame.seq,
                                 ingress_beats_before(frame, sof_shown_cycle)));
        end

        // Count a first beat sent again, after a whole or an aborted first send
        if (frame.first_moved || frame.abort_moved) begin
          resent_frames++;
          replays_sure.add(sof_shown_cycle - 8, core_cycle + EVENT_LATENCY);
        end
        if (verbose)
          $display("cycle %0d port %0d: frame %0d starts at egress, sent %0d times, %0d lines in, live %0d known %0d",
                   core_cycle, port, frame.seq, frame.sends, ingress_beats_before(frame, sof_shown_cycle),
                   !frame.in_replay, frame.mode_known);
        frame.first_moved = 1;
        frame.sends++;
        far_end.frame_start(frame.seq);
        egress_frames++;
        last_sof_lag = core_cycle - frame.sof_cycle;
        eg_next = frame.index + 1;
      end else if (sof) begin
        fail(port, "sof inside an open frame");
      end
      frame = eg_frame;

      // Abort closes the frame
      if (abort_flag) begin
        if (!eof) fail(port, "abort without eof");
        if (!rw_pending && !abort_pending && !stop_pending && !just_stopped()) begin
          if (timeout_possible()) begin
            timeout_seen(core_cycle);
            rw_pending = 1;
            rw_index = ack_index;
            rw_deadline = core_cycle;
          end else begin
            fail(port, "abort without NAK, timeout or disable");
          end
        end
        aborts++;
        eg_open = 0;
        eg_close_cycle = core_cycle;
        abort_pending = 0;
        far_end.frame_done(frame.seq, 1, frame.start_line);
        trim();
        check_replay_end();
        return;
      end

      // Beat against the ingress copy
      if (seq != frame.seq) fail(port, $sformatf("seq %0d inside frame %0d", seq, frame.seq));
      if (eg_beat >= frame.beats.size() || frame.beat_cycle[eg_beat] >= core_cycle) begin
        fail(port, $sformatf("frame %0d beat %0d at egress before ingress", frame.seq, eg_beat));
        eg_open = 0;
        return;
      end
      if (data !== frame.beats[eg_beat])
        fail(port, $sformatf("frame %0d beat %0d data differs", frame.seq, eg_beat));
      if (eof != (frame.complete && eg_beat == frame.beats.size() - 1))
        fail(port, $sformatf("frame %0d eof %0d at beat %0d of %0d", frame.seq, eof, eg_beat,
                             frame.beats.size()));
      if (eof && bytes != frame.last_bytes)
        fail(port, $sformatf("frame %0d bytes %0d, expected %0d", frame.seq, bytes, frame.last_bytes));
      eg_beat++;
      if (eof) begin
        eg_open = 0;
        eg_close_cycle = core_cycle;
        far_end.frame_done(frame.seq, 0, frame.start_line);
        trim();
        check_replay_end();
      end
    endfunction

    // An open frame is aborted when the port stops, which can come before the
    // write response that the model waits for
    function bit just_stopped();
      return write_pending || (link == LINK_OFF && core_cycle <= stop_cycle + 32);
    endfunction

    function void check_replay_end();
      if (replay_active && !rw_pending && eg_next >= next_index && !ingress_open) end_replay();
    endfunction

    function int ingress_beats_before(rrb_frame frame, longint cycle);
      int count;
      count = 0;
      foreach (frame.beat_cycle[i]) if (frame.beat_cycle[i] < cycle) count++;
      return count;
    endfunction

    // A first beat turned into an aborted one-beat frame
    function void note_empty_abort(bit [11:0] seq);
      longint index;
      index = ack_index + longint'(12'(seq - seq_of(ack_index)));
      if (index < next_index && frames.exists(index)) frames[index].abort_moved = 1;
    endfunction

    // REPLAYS counts the first beats sent again, each in the read that meets it or the next
    function void check_replays(longint t_address, longint t_response, longint unsigned value);
      longint unsigned must;
      longint unsigned may;
      longint unsigned sure_seen;
      longint unsigned maybe_seen;
      must = 0;
      sure_seen = 0;
      maybe_seen = 0;
      foreach (replays_sure.event_lo[i]) begin
        if (replays_sure.event_hi[i] < t_address) must++;
        if (replays_sure.event_lo[i] <= t_response) sure_seen++;
      end
      foreach (replays_maybe.event_lo[i]) if (replays_maybe.event_lo[i] <= t_response) maybe_seen++;
      may = sure_seen + maybe_seen;
      if (verbose)
        $display("cycle %0d port %0d: REPLAYS read %0d between %0d and %0d, %0d sure, %0d to %0d events", core_cycle,
                 port, value, t_address, t_response, must, sure_seen, may);
      if (replays_loose) must = 0;
      replays_loose = 0;
      if (value < must || value > may)
        fail(port, $sformatf("REPLAYS read %0d, expected %0d to %0d", value, must, may));
      replay_reads += value;

      // Drop the events that were before the read; those that met it may
      // have been taken by this read or the next one
      for (int i = replays_sure.event_lo.size() - 1; i >= 0; i--) begin
        if (replays_sure.event_hi[i] >= t_address && replays_sure.event_lo[i] <= t_response)
          replays_maybe.add(replays_sure.event_lo[i], replays_sure.event_hi[i]);
        if (replays_sure.event_lo[i] <= t_response) begin
          replays_sure.event_lo.delete(i);
          replays_sure.event_hi.delete(i);
        end
      end
      for (int i = replays_maybe.event_lo.size() - 1; i >= 0; i--) begin
        if (replays_maybe.event_hi[i] < t_address) begin
          replays_maybe.event_lo.delete(i);
          replays_maybe.event_hi.delete(i);
        end
      end
    endfunction

    // Frame that a first beat with this seq may start
    function rrb_frame pick_frame(bit [11:0] seq);
      longint index;
      index = -1;
      if (link != LINK_UP && !stop_pending && !(link == LINK_OFF && core_cycle <= stop_cycle + 8)) begin
        fail(port, "frame at egress while the link is not up");
        return null;
      end
      // A first beat in the cycles right after the NAK still belongs to the replay before it
      if (rw_pending && seq == seq_of(rw_index) && core_cycle > rewind_cycle + 4) begin
        index = rw_index;
        rw_pending = 0;
        rw_prev_valid = 0;
      end else if (rw_pending && seq == seq_of(eg_next) && core_cycle <= rw_deadline) begin
        index = eg_next;
      end else if (rw_prev_valid && seq == seq_of(rw_prev_index) && core_cycle <= rw_prev_deadline) begin
        index = rw_prev_index;
      end else if (!rw_pending && seq == seq_of(eg_next) && eg_next < next_index) begin
        index = eg_next;
      end else if (!rw_pending && timeout_possible() && seq == seq_of(ack_index)) begin
        timeout_seen(core_cycle);
        index = ack_index;
      end
      if (index < 0 || index >= next_index || !frames.exists(index)) begin
        fail(port, $sformatf("frame %0d at egress, expected %0d%s", seq, seq_of(eg_next),
                             rw_pending ? $sformatf(" or replay of %0d", seq_of(rw_index)) : ""));
        return null;
      end
      return frames[index];
    endfunction

    function void check_overdue_timeout();
      if (link != LINK_UP || stop_pending || ack_index >= next_index || rw_pending || eg_open) return;
      if (core_cycle <= timeout_due() + 2 * NAK_REPLAY_LIMIT + 24) return;
      if (!eg_open && eg_next == ack_index) begin
        // The replay would start where the egress already stands
        timeout_seen(core_cycle);
        return;
      end
      fail(port, $sformatf("no replay timeout %0d cycles after the last ACK",
                           core_cycle - t_ref_hi));
      t_ref_lo = core_cycle;
      t_ref_hi = core_cycle;
      ref_rtt_lo = rtt_lo;
      ref_rtt_hi = rtt_hi;
    endfunction

    //------------------------------------------------------------------
    // Registers

    function void check_status(longint t_lo, longint t_hi, bit [31:0] value);
      if (!status_history.held(t_lo - EVENT_LATENCY, t_hi, value, 64'h1B))
        fail(port, $sformatf("STATUS read 0x%0h, expected 0x%0h", value, status_history.current()));
      if (value[31:5] != 0) fail(port, "STATUS unused bits set");
      if (!replay_history.held(t_lo - EVENT_LATENCY, t_hi, value[2], 3) &&
          !replay_history.held(t_lo - EVENT_LATENCY, t_hi, 2, 3))
        fail(port, $sformatf("STATUS replaying bit %0d against the replay state", value[2]));
    endfunction

    function void check_seq(longint t_lo, longint t_hi, bit [31:0] value);
      if (!seq_history.held(t_lo - EVENT_LATENCY, t_hi, value, 64'h0FFF_0FFF) || value[15:12] != 0 ||
          value[31:28] != 0)
        fail(port, $sformatf("SEQ read 0x%0h, expected 0x%0h", value, seq_history.current()));
    endfunction

    function void check_rtt(longint t_lo, longint t_hi, bit [31:0] value);
      int lo;
      int hi;
      lo = rtt_lo;
      hi = rtt_hi;

      // Any value in effect while the read was on its way
      for (int i = 0; i < rtt_history.when.size(); i++) begin
        longint stop;
        stop = (i + 1 < rtt_history.when.size()) ? rtt_history.when[i + 1] : core_cycle + 1;
        if (stop > t_lo - EVENT_LATENCY && rtt_history.when[i] <= t_hi) begin
          if (int'(rtt_history.value[i]) < lo) lo = int'(rtt_history.value[i]);
          if (int'(rtt_history.value[i]) + rtt_hi - rtt_lo > hi) hi = int'(rtt_history.value[i]) + rtt_hi - rtt_lo;
        end
      end
      if (!rtt_valid) begin
        if (value != 0 && link != LINK_UP)
          fail(port, $sformatf("RTT read %0d before the first echo", value));
        return;
      end
      if (value[31:16] != 0 || int'(value) < lo - 1 || int'(value) > hi + 1)
        fail(port, $sformatf("RTT read %0d, expected %0d to %0d", value, lo, hi));
    endfunction

    function void check_window(bit [31:0] value, int rtt_read, bit exact);
      int expect_lo;
      int expect_hi;
      if (!rtt_valid) begin
        if (value != 0 && link != LINK_UP) fail(port, $sformatf("WINDOW read %0d before link up", value));
        return;
      end
      if (exact) begin
        expect_lo = window_of(rtt_read, region_size, mtu);
        expect_hi = expect_lo;
      end else begin
        expect_lo = window_lo();
        expect_hi = window_hi();
      end
      if (value < expect_lo || value > expect_hi)
        fail(port, $sformatf("WINDOW read %0d, expected %0d to %0d", value, expect_lo, expect_hi));
    endfunction
  endclass

endpackage
