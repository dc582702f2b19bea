// Receive crossing reset test
`timescale 1ps / 1fs

module rrb_cdc_tb;
  import rrb_pkg::*;

  localparam realtime CORE_PERIOD = 888.889;
  localparam realtime RX_PERIOD = 1066.56;
  localparam realtime PATH_BOUND = 888.889;
  localparam realtime APERTURE = 40.0;
  localparam int MAX_WORDS = 1 << 18;
  localparam int QUIET_CYCLES = 80;
  localparam int DENSITY = 85;
  localparam int REPORT_LIMIT = 4;
  localparam int MAX_ATTEMPTS = 2000;

  // Controls read by the synchronizer model
  int      trial;
  bit      spread;
  realtime base_delay;
  realtime request_lag;
  realtime aperture;
  int      late_resolutions;
  int      random_state;

  function automatic int unsigned draw(int unsigned range);
    int unsigned value;
    value = $random(random_state);
    return value % range;
  endfunction

  function automatic realtime random_delay();
    return draw(int'(PATH_BOUND * 1000.0) + 1) / 1000.0;
  endfunction

  // Clocks
  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(RX_PERIOD / 3);
    forever #(RX_PERIOD / 2) rx_clk = ~rx_clk;
  end

  // Device under test
  logic             rx_rst_sync_n = 1'b0;
  logic             rx_valid = 1'b0;
  logic [RX_W-1:0]  rx_data = '0;
  logic             rst_n = 1'b0;
  logic             word_valid;
  logic             word_ack;
  logic             word_nak;
  logic             word_echo;
  logic             word_bad;
  logic [SEQ_W-1:0] word_seq;
  logic [TS_W-1:0]  word_ts;
  logic             word_start;
  logic [SEQ_W-1:0] word_echo_seq;
  logic [15:0]      rx_dropped;
  logic             rx_in_reset;
  logic             busy;

  rrb_port_rx dut (
    .rx_clk       (rx_clk),
    .rx_rst_sync_n(rx_rst_sync_n),
    .rx_valid     (rx_valid),
    .rx_data      (rx_data),
    .clk          (core_clk),
    .sync_clk     (core_clk),
    .rst_n        (rst_n),
    .word_valid   (word_valid),
    .word_ack     (word_ack),
    .word_nak     (word_nak),
    .word_echo    (word_echo),
    .word_bad     (word_bad),
    .word_seq     (word_seq),
    .word_ts      (word_ts),
    .word_start   (word_start),
    .word_echo_seq(word_echo_seq),
    .rx_dropped   (rx_dropped),
    .rx_in_reset  (rx_in_reset),
    .busy         (busy)
  );

  // Words carry a 28-bit number in the fields that the decode register shows
  function automatic logic [RX_W-1:0] word_of(int number);
    logic [RX_W-1:0] word;
    word = '0;
    word[63:60] = 4'd1;
    word[43:32] = number[27:16];
    word[16] = ^number[27:0];
    word[15:0] = number[15:0];
    return word;
  endfunction

  // Record of every word offered
  realtime offer_time [MAX_WORDS];
  realtime write_time [MAX_WORDS];
  int      word_epoch [MAX_WORDS];
  bit      word_ignored [MAX_WORDS];
  bit      word_delivered [MAX_WORDS];

  int offered_in_epoch [4096];
  int delivered_in_epoch [4096];

  int  next_word;
  int  sampled_word = -1;
  bit  single_word;
  realtime rx_edge_time;
  int  rx_epoch;
  bit  rx_reset_before = 1'b1;
  bit  traffic;
  int  run_failed;

  // Sample and drive the receive input
  always @(posedge rx_clk) begin
    int number;

    rx_edge_time = $realtime;
    if (sampled_word >= 0) begin
      write_time[sampled_word] = $realtime;
      if (!rx_rst_sync_n) word_ignored[sampled_word] = 1'b1;
      sampled_word = -1;
    end

    if (!rx_rst_sync_n && rx_reset_before) rx_epoch++;
    rx_reset_before = rx_rst_sync_n;

    if (rx_valid) begin
      number = {rx_data[43:32], rx_data[15:0]};
      offer_time[number] = $realtime;
      word_epoch[number] = rx_epoch;
      word_ignored[number] = !rx_rst_sync_n;
      if (rx_rst_sync_n) offered_in_epoch[rx_epoch]++;
      sampled_word = number;
    end

    if (single_word || (traffic && draw(100) < DENSITY)) begin
      single_word = 1'b0;
      if (next_word >= MAX_WORDS) begin
        $display("CDC RESET FAIL: more than %0d words, the record is full", MAX_WORDS);
        $finish;
      end
      rx_valid <= 1'b1;
      rx_data <= word_of(next_word);
      next_word++;
    end else begin
      rx_valid <= 1'b0;
    end
  end

  // Results of the trial under way
  bit  checking;
  int  last_word = -1;
  bit  core_reset_before = 1'b1;
  realtime core_reset_time = -1.0;
  int  spurious_words;
  int  trial_spurious;
  int  trial_uncounted;
  int  trial_overcounted;
  int  trial_display;
  int  trial_other;
  int  reports;
  string trial_name;

  function automatic void report(string text);
    if (reports < REPORT_LIMIT) $display("cdc: at %0.3f ns, %s: %s", $realtime / 1000.0, trial_name, text);
    reports++;
  endfunction

  // Check a word leaving the crossing
  function automatic void check_word();
    int number;

    number = {word_echo_seq, word_ts};
    if ((^{word_ack, word_nak, word_echo, word_bad, word_start, word_seq, word_echo_seq, word_ts}) === 1'bx) begin
      trial_other++;
      report("a word with unknown bits left the crossing");
    end else if (!word_ack || word_nak || word_echo || word_bad || word_start != ^number[27:0] || word_seq != number[11:0]) begin
      trial_other++;
      report($sformatf("a corrupt word left the crossing (number %0d)", number));
    end else if (number >= next_word) begin
      trial_other++;
      report($sformatf("word %0d left the crossing but was never sent", number));
    end else if (number <= last_word) begin
      trial_spurious++;
      spurious_words++;
      report($sformatf("stale word %0d left the crossing after word %0d", number, last_word));
    end else if (word_ignored[number]) begin
      trial_spurious++;
      spurious_words++;
      report($sformatf("word %0d, written during a receive reset, left the crossing", number));
    end else begin
      word_delivered[number] = 1'b1;
      delivered_in_epoch[word_epoch[number]]++;
      last_word = number;
    end
  endfunction

  // Follow RX_DROPPED as a register read sees it
  bit shown_valid;
  int shown;
  int shown_epoch;

  function automatic void check_display(int value);
    int bound;

    if (!shown_valid) begin
      shown = value;
      shown_epoch = rx_epoch;
      shown_valid = 1'b1;
      return;
    end
    if (value == shown) return;

    bound = offered_in_epoch[rx_epoch] - delivered_in_epoch[rx_epoch];
    if (shown_epoch != rx_epoch) begin
      if (value > bound) begin
        trial_display++;
        report($sformatf("RX_DROPPED read %0d after it read %0d, but at most %0d words can have been dropped since the receive reset",
                         value, shown, bound));
      end
      shown_epoch = rx_epoch;
    end else if (value < shown) begin
      trial_display++;
      report($sformatf("RX_DROPPED stepped back from %0d to %0d without a receive reset", shown, value));
    end else if (value > bound) begin
      trial_display++;
      report($sformatf("RX_DROPPED read %0d, but at most %0d words can have been dropped", value, bound));
    end
    shown = value;
  endfunction

  // Watch the core side
  always @(posedge core_clk) begin
    if (checking) begin
      if (word_valid === 1'b1) check_word();
      else if (word_valid !== 1'b0) begin
        trial_other++;
        report("word_valid is unknown");
      end
      if (rst_n && core_reset_before) check_display(rx_dropped);
    end
    if (!rst_n && core_reset_before) core_reset_time = $realtime;
    core_reset_before = rst_n;
  end

  // Let the crossing settle, then account for every word since the last check
  int checked_words;
  int checked_epoch;
  int dropped_at_check;

  task automatic settle_and_check();
    int must_count;
    int may_count;
    int base;
    int value;

    traffic = 1'b0;
    repeat (QUIET_CYCLES) @(posedge core_clk);
    if (busy !== 1'b0) begin
      trial_other++;
      report($sformatf("the crossing is still busy %0d cycles after the last word", QUIET_CYCLES));
    end

    // Sort the lost words since the last receive reset
    must_count = 0;
    may_count = 0;
    for (int number = checked_words; number < next_word; number++) begin
      if (!word_ignored[number] && !word_delivered[number] && word_epoch[number] == rx_epoch) begin
        if (write_time[number] < core_reset_time) may_count++;
        else must_count++;
      end
    end
    checked_words = next_word;

    // Compare with the growth of RX_DROPPED
    value = rx_dropped;
    base = (checked_epoch == rx_epoch) ? dropped_at_check : 0;
    if (value - base < must_count) begin
      trial_uncounted++;
      report($sformatf("RX_DROPPED grew from %0d to %0d, but %0d words that reached the crossing from the core reset on never left it (and %0d before it)",
                       base, value, must_count, may_count));
    end else if (value - base > must_count + may_count) begin
      trial_overcounted++;
      report($sformatf("RX_DROPPED grew by %0d, but only %0d words were lost", value - base, must_count + may_count));
    end
    checked_epoch = rx_epoch;
    dropped_at_check = value;
  endtask

  // Start a trial while the crossing is quiet
  task automatic start_trial(string name, bit spread_bits, realtime lag);
    trial_name = name;
    spread = spread_bits;
    request_lag = lag;
    // Keep the aperture when the request is early, because only a late resolution can put a
    // pointer step behind a request launched one core edge after it
    aperture = (spread_bits || lag < 0.0) ? APERTURE : 0.0;
    if (lag < 0.0) base_delay = draw(int'((PATH_BOUND + lag) * 1000.0) + 1) / 1000.0 - lag;
    else base_delay = draw(int'((PATH_BOUND - lag) * 1000.0) + 1) / 1000.0;
    trial_spurious = 0;
    trial_uncounted = 0;
    trial_overcounted = 0;
    trial_display = 0;
    trial_other = 0;
    trial++;
  endtask

  task automatic send_words(int low, int high);
    traffic = 1'b1;
    repeat (low + draw(high - low + 1)) @(posedge rx_clk);
  endtask

  task automatic receive_reset();
    @(posedge rx_clk);
    rx_rst_sync_n <= 1'b0;
    repeat (16 + draw(9)) @(posedge rx_clk);
    rx_rst_sync_n <= 1'b1;
  endtask

  task automatic core_reset();
    @(posedge core_clk);
    rst_n <= 1'b0;
    repeat (16 + draw(9)) @(posedge core_clk);
    rst_n <= 1'b1;
  endtask

  // Start a core reset on the edge after a lone word leaves the crossing, when the next
  // receive edge follows that edge by less than the aperture. The word's read pointer step
  // then reaches the receive side together with the reset request, and can resolve one edge
  // after it.
  task automatic core_reset_behind_word();
    realtime leave_edge;
    realtime reset_edge;
    realtime next_edge;
    realtime lead;

    for (int attempt = 0; attempt < MAX_ATTEMPTS; attempt++) begin
      // Send one word on a random receive edge and wait for the core edge on which it leaves
      repeat (draw(6)) @(posedge rx_clk);
      single_word = 1'b1;
      do begin
        @(posedge core_clk);
        leave_edge = $realtime;
        #1;
      end while (word_valid !== 1'b1);

      // Reset from the next edge if the receive edge after it is close enough
      reset_edge = leave_edge + CORE_PERIOD;
      next_edge = rx_edge_time;
      while (next_edge <= reset_edge) next_edge += RX_PERIOD;
      lead = next_edge - reset_edge;
      if (lead > 2.0 && lead < aperture - 2.0) begin
        rst_n = 1'b0;
        repeat (16 + draw(9)) @(posedge core_clk);
        rst_n <= 1'b1;
        return;
      end
    end
    trial_other++;
    report($sformatf("no word left the crossing in a core cycle that suits the reset in %0d tries", MAX_ATTEMPTS));
  endtask

  // Run one side's resets at one setting of the synchronizers
  int resets_total;
  int resets_failed;
  int spurious_resets;
  int uncounted_resets;
  int overcounted_resets;
  int display_resets;

  task automatic run_resets(string side, string setting, bit spread_bits, realtime lag, int count,
                            bit behind_word = 1'b0);
    int failed;
    int spurious;
    int uncounted;
    int overcounted;
    int display;
    int other;
    int words_before;
    int spurious_before;
    realtime start_time;

    failed = 0;
    spurious = 0;
    uncounted = 0;
    overcounted = 0;
    display = 0;
    other = 0;
    words_before = next_word;
    spurious_before = spurious_words;
    start_time = $realtime;
    reports = 0;

    for (int index = 0; index < count; index++) begin
      start_trial($sformatf("%s reset %0d, %s", side, index + 1, setting), spread_bits, lag);
      if (!behind_word) send_words(40, 120);
      if (side == "receive") receive_reset();
      else if (behind_word) core_reset_behind_word();
      else core_reset();
      send_words(60, 150);
      settle_and_check();

      spurious += (trial_spurious > 0);
      uncounted += (trial_uncounted > 0);
      overcounted += (trial_overcounted > 0);
      display += (trial_display > 0);
      other += (trial_other > 0);
      failed += (trial_spurious + trial_uncounted + trial_overcounted + trial_display + trial_other > 0);
    end

    $display("cdc: %-8s side, %-24s %3d resets, %3d failed: spurious word %3d, uncounted word %3d, overcount %3d, wrong RX_DROPPED %3d, other %3d (%0d words, %0d spurious, %0.1f us)",
             side, {setting, ","}, count, failed, spurious, uncounted, overcounted, display, other,
             next_word - words_before, spurious_words - spurious_before, ($realtime - start_time) / 1.0e6);
    resets_total += count;
    resets_failed += failed;
    spurious_resets += spurious;
    uncounted_resets += uncounted;
    overcounted_resets += overcounted;
    display_resets += display;
    run_failed += failed;
    $fflush();
  endtask

  // Sequence
  int skew_resets;
  int spread_resets;
  int behind_resets;
  int seed;
  realtime lags [4];

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("skew_resets=%d", skew_resets)) skew_resets = 40;
    if (!$value$plusargs("spread_resets=%d", spread_resets)) spread_resets = 100;
    if (!$value$plusargs("behind_resets=%d", behind_resets)) behind_resets = 40;
    random_state = seed;
    lags[0] = 0.0;
    lags[1] = 150.0;
    lags[2] = 300.0;
    lags[3] = 600.0;
    $display("cdc: seed %0d, core %0.3f ps, rx %0.2f ps, path bound %0.3f ps, aperture %0.0f ps",
             seed, CORE_PERIOD, RX_PERIOD, PATH_BOUND, APERTURE);

    // Bring both sides out of reset and fill every FIFO entry once
    start_trial("power-up", 1'b0, 0.0);
    repeat (24) @(posedge rx_clk);
    rx_rst_sync_n <= 1'b1;
    @(posedge core_clk);
    rst_n <= 1'b1;
    repeat (8) @(posedge core_clk);
    checking = 1'b1;
    send_words(60, 60);
    settle_and_check();
    if (trial_spurious + trial_uncounted + trial_overcounted + trial_display + trial_other > 0) begin
      $display("CDC RESET FAIL: the crossing fails without a reset");
      $finish;
    end

    // Request bits late against pointer and count bits by a fixed lag
    foreach (lags[index]) begin
      run_resets("receive", $sformatf("request %0.0f ps late", lags[index]), 1'b0, lags[index], skew_resets);
      run_resets("core", $sformatf("request %0.0f ps late", lags[index]), 1'b0, lags[index], skew_resets);
    end

    // Every bit on its own delay within the bound
    run_resets("receive", "every bit apart", 1'b1, 0.0, spread_resets);
    run_resets("core", "every bit apart", 1'b1, 0.0, spread_resets);

    // Core resets right behind a word, with the request early by the whole bound
    run_resets("core", "request behind a word", 1'b0, -PATH_BOUND, behind_resets, 1'b1);

    $display("cdc: %0d words, %0d late resolutions in the synchronizers, %0.1f us simulated",
             next_word, late_resolutions, $realtime / 1.0e6);
    if (late_resolutions == 0) begin
      $display("CDC RESET FAIL: no synchronizer resolved late, so the model of rrb_sync was not used");
    end else if (run_failed > 0) begin
      $display("CDC RESET FAIL: %0d of %0d resets failed, %0d with a spurious word, %0d with an uncounted word, %0d with an overcount, %0d with a wrong RX_DROPPED",
               resets_failed, resets_total, spurious_resets, uncounted_resets, overcounted_resets, display_resets);
    end else begin
      $display("CDC RESET PASS: %0d resets", resets_total);
    end
    $finish;
  end

endmodule
