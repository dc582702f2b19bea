// Retry buffer top-level testbench
module rrb_tb;
  import rrb_ref_pkg::*;

  localparam bit [1:0] OKAY = 2'b00;
  localparam bit [1:0] SLVERR = 2'b10;
  localparam bit [1:0] DECERR = 2'b11;

  // Register offsets
  localparam int ID = 12'h000;
  localparam int CONFIG = 12'h004;
  localparam int GLOBAL_CTRL = 12'h008;
  localparam int CTRL = 8'h00;
  localparam int STATUS = 8'h04;
  localparam int REGION_BASE = 8'h08;
  localparam int REGION_SIZE = 8'h0C;
  localparam int MTU = 8'h10;
  localparam int PROBE_INTERVAL = 8'h14;
  localparam int TIMEOUT_EXTRA = 8'h18;
  localparam int RTT = 8'h1C;
  localparam int WINDOW = 8'h20;
  localparam int SEQ = 8'h24;
  localparam int FRAMES = 8'h28;
  localparam int NAKS = 8'h2C;
  localparam int TIMEOUTS = 8'h30;
  localparam int REPLAYS = 8'h34;
  localparam int RX_ERRORS = 8'h38;
  localparam int RX_DROPPED = 8'h3C;

  //--------------------------------------------------------------------
  // Pins

  logic core_clk = 0;
  logic core_rst_n = 0;
  logic cfg_sync = 0;
  logic cfg_rst_n = 0;
  logic [3:0] rx_clk = 0;
  logic [3:0] rx_rst_n = 0;
  logic scan_clk = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [19:0] scan_in = 0;
  logic [19:0] scan_out;

  logic ing_valid[4];
  logic ing_ready[4];
  logic [255:0] ing_data[4];
  logic ing_sof[4];
  logic ing_eof[4];
  logic [4:0] ing_bytes[4];
  logic egr_valid[4];
  logic egr_ready[4];
  logic [255:0] egr_data[4];
  logic egr_sof[4];
  logic egr_eof[4];
  logic [4:0] egr_bytes[4];
  logic [11:0] egr_seq[4];
  logic egr_abort[4];
  logic egr_probe[4];
  logic [15:0] egr_probe_ts[4];
  logic rx_valid[4];
  logic [63:0] rx_data[4];

  logic axi_awvalid = 0;
  logic axi_awready;
  logic [11:0] axi_awaddr = 0;
  logic axi_wvalid = 0;
  logic axi_wready;
  logic [31:0] axi_wdata = 0;
  logic [3:0] axi_wstrb = 0;
  logic axi_bvalid;
  logic axi_bready = 0;
  logic [1:0] axi_bresp;
  logic axi_arvalid = 0;
  logic axi_arready;
  logic [11:0] axi_araddr = 0;
  logic axi_rvalid;
  logic axi_rready = 0;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;

  bitonto_rrb dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .cfg_sync     (cfg_sync),
    .cfg_rst_n    (cfg_rst_n),
    .ing0_valid   (ing_valid[0]),
    .ing0_ready   (ing_ready[0]),
    .ing0_data    (ing_data[0]),
    .ing0_sof     (ing_sof[0]),
    .ing0_eof     (ing_eof[0]),
    .ing0_bytes   (ing_bytes[0]),
    .ing1_valid   (ing_valid[1]),
    .ing1_ready   (ing_ready[1]),
    .ing1_data    (ing_data[1]),
    .ing1_sof     (ing_sof[1]),
    .ing1_eof     (ing_eof[1]),
    .ing1_bytes   (ing_bytes[1]),
    .ing2_valid   (ing_valid[2]),
    .ing2_ready   (ing_ready[2]),
    .ing2_data    (ing_data[2]),
    .ing2_sof     (ing_sof[2]),
    .ing2_eof     (ing_eof[2]),
    .ing2_bytes   (ing_bytes[2]),
    .ing3_valid   (ing_valid[3]),
    .ing3_ready   (ing_ready[3]),
    .ing3_data    (ing_data[3]),
    .ing3_sof     (ing_sof[3]),
    .ing3_eof     (ing_eof[3]),
    .ing3_bytes   (ing_bytes[3]),
    .egr0_valid   (egr_valid[0]),
    .egr0_ready   (egr_ready[0]),
    .egr0_data    (egr_data[0]),
    .egr0_sof     (egr_sof[0]),
    .egr0_eof     (egr_eof[0]),
    .egr0_bytes   (egr_bytes[0]),
    .egr0_seq     (egr_seq[0]),
    .egr0_abort   (egr_abort[0]),
    .egr0_probe   (egr_probe[0]),
    .egr0_probe_ts(egr_probe_ts[0]),
    .egr1_valid   (egr_valid[1]),
    .egr1_ready   (egr_ready[1]),
    .egr1_data    (egr_data[1]),
    .egr1_sof     (egr_sof[1]),
    .egr1_eof     (egr_eof[1]),
    .egr1_bytes   (egr_bytes[1]),
    .egr1_seq     (egr_seq[1]),
    .egr1_abort   (egr_abort[1]),
    .egr1_probe   (egr_probe[1]),
    .egr1_probe_ts(egr_probe_ts[1]),
    .egr2_valid   (egr_valid[2]),
    .egr2_ready   (egr_ready[2]),
    .egr2_data    (egr_data[2]),
    .egr2_sof     (egr_sof[2]),
    .egr2_eof     (egr_eof[2]),
    .egr2_bytes   (egr_bytes[2]),
    .egr2_seq     (egr_seq[2]),
    .egr2_abort   (egr_abort[2]),
    .egr2_probe   (egr_probe[2]),
    .egr2_probe_ts(egr_probe_ts[2]),
    .egr3_valid   (egr_valid[3]),
    .egr3_ready   (egr_ready[3]),
    .egr3_data    (egr_data[3]),
    .egr3_sof     (egr_sof[3]),
    .egr3_eof     (egr_eof[3]),
    .egr3_bytes   (egr_bytes[3]),
    .egr3_seq     (egr_seq[3]),
    .egr3_abort   (egr_abort[3]),
    .egr3_probe   (egr_probe[3]),
    .egr3_probe_ts(egr_probe_ts[3]),
    .rx_clk0      (rx_clk[0]),
    .rx_rst_n0    (rx_rst_n[0]),
    .rx0_valid    (rx_valid[0]),
    .rx0_data     (rx_data[0]),
    .rx_clk1      (rx_clk[1]),
    .rx_rst_n1    (rx_rst_n[1]),
    .rx1_valid    (rx_valid[1]),
    .rx1_data     (rx_data[1]),
    .rx_clk2      (rx_clk[2]),
    .rx_rst_n2    (rx_rst_n[2]),
    .rx2_valid    (rx_valid[2]),
    .rx2_data     (rx_data[2]),
    .rx_clk3      (rx_clk[3]),
    .rx_rst_n3    (rx_rst_n[3]),
    .rx3_valid    (rx_valid[3]),
    .rx3_data     (rx_data[3]),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awaddr   (axi_awaddr),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bresp    (axi_bresp),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_araddr   (axi_araddr),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  //--------------------------------------------------------------------
  // Bench state

  string test_name;
  int seed;
  real period_ns;
  real rx_period_ns[4];
  bit clocks_running = 0;
  bit judging = 0;
  longint watchdog_cycles = 200000;

  rrb_port_model model[4];
  rrb_far_end far_end[4];
  rrb_source source[4];

  // Receive words on their way through the crossing
  bit [63:0] flight_word[4][$];
  int flight_stage[4][$];
  int flight_edges[4][$];
  longint flight_r1[4][$];
  bit flight_ignored[4][$];
  bit flight_maybe[4][$];
  longint rx_leave_cycle[4];
  bit [63:0] rx_leave_word[4];

  // Core reset times in picoseconds and cycles
  longint core_reset_assert_ps = -1;
  longint core_reset_release_ps = -1;
  longint core_reset_assert_cycle = -1;
  longint core_reset_release_cycle = -1;
  longint cfg_reset_assert_cycle = -1;
  longint cfg_reset_release_cycle = -1;
  longint rx_reset_assert_ps[4];
  longint rx_reset_release_ps[4];
  int dropped_must[4];
  int dropped_may[4];
  bit rx_send_in_reset[4];

  // Divided clock phase
  bit cfg_synced = 0;
  longint cfg_sync_cycle = 0;

  // AXI bookkeeping
  int axi_writes_open = 0;
  int axi_reads_open = 0;
  int axi_aw_count = 0;
  int axi_w_count = 0;
  bit axi_b_was_valid = 0;
  bit [1:0] axi_b_held;
  bit axi_r_was_valid = 0;
  bit [1:0] axi_r_resp_held;
  bit [31:0] axi_r_data_held;
  bit global_enable = 0;
  bit axi_cancel = 0;
  longint aw_handshake_cycle = -1;

  // Figures
  bit rate_window_done = 0;
  int line_rate_permille = -1;

  // Power windows of the workload, equal in length, idle first
  int power_cycles;
  bit power_idle = 0;
  bit power_full = 0;
  int idle_probes[4];

  // Time in picoseconds; $realtime is read in the process itself because a
  // function body sees it rounded to whole nanoseconds.
  real real_now;

  function automatic bit is_cfg_edge(longint cycle);
    return cfg_synced && cycle > cfg_sync_cycle && ((cycle - cfg_sync_cycle) % 2) == 1;
  endfunction

  // Count cfg_clk edges from C0, the last one before cfg_rst_n fell
  function automatic longint cfg_reset_edge();
    longint c0;
    c0 = is_cfg_edge(cfg_reset_assert_cycle) ? cfg_reset_assert_cycle : cfg_reset_assert_cycle - 1;
    return (core_cycle - c0) / 2;
  endfunction

  //--------------------------------------------------------------------
  // Clocks

  // Core edges fall on even picoseconds and receive edges on odd ones, so
  // the bench can count crossing edges without ties.
  initial begin
    real half;
    wait (clocks_running);
    half = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(half) core_clk = ~core_clk;
    end
  end

  always @(negedge core_clk) core_cycle = core_cycle + 1;

  for (genvar p = 0; p < 4; p++) begin : g_rx_clock
    initial begin
      longint k;
      longint rise;
      longint now_ps;
      real now;
      real start_ns;
      wait (clocks_running);
      start_ns = 0.3 + 0.217 * p;
      k = 0;
      forever begin
        rise = longint'((start_ns + k * rx_period_ns[p]) * 1000.0);
        if (rise % 2 == 0) rise++;
        now = $realtime;
        now_ps = longint'(now * 1000.0);
        #((rise - now_ps) / 1000.0) rx_clk[p] = 1;
        #(0.5) rx_clk[p] = 0;
        k++;
      end
    end
  end

  //--------------------------------------------------------------------
  // Receive streams, one far end per port

  for (genvar p = 0; p < 4; p++) begin : g_rx
    always @(posedge rx_clk[p]) begin
      bit [63:0] word;
      bit send;
      longint t;
      real now;
      now = $realtime;
      t = longint'(now * 1000.0);
      far_end[p].now_ps = t;

      // Advance words already driven: R0, then R1
      for (int i = 0; i < flight_stage[p].size(); i++) begin
        if (flight_stage[p][i] < 2) begin
          flight_stage[p][i]++;
          if (flight_stage[p][i] == 1) begin
            if (!rx_rst_n[p] || (rx_reset_release_ps[p] >= 0 &&
                                 t < rx_reset_release_ps[p] + longint'(0.5 * rx_period_ns[p] * 1000.0)))
              flight_ignored[p][i] = 1;
            else if (rx_reset_release_ps[p] >= 0 &&
                     t < rx_reset_release_ps[p] + longint'(16.5 * rx_period_ns[p] * 1000.0))
              flight_maybe[p][i] = 1;
            count_drop(p, t);
          end
          if (flight_stage[p][i] == 2) flight_r1[p][i] = t;
        end
      end

      // Drive the next word
      send = 0;
      if (rx_rst_n[p] || rx_send_in_reset[p]) send = far_end[p].next_word(word);
      if (send) begin
        rx_valid[p] <= 1;
        rx_data[p] <= word;
        flight_word[p].push_back(word);
        flight_stage[p].push_back(0);
        flight_edges[p].push_back(0);
        flight_r1[p].push_back(0);
        flight_ignored[p].push_back(!rx_rst_n[p]);
        flight_maybe[p].push_back(0);
      end else begin
        rx_valid[p] <= 0;
        rx_data[p] <= {$urandom, $urandom};
      end
    end
  end

  // Egress ready, never high in more than 25 of 36 cycles
  bit ready_history[4][$];
  int ready_count[4];

  function automatic bit nak_coming(int p);
    longint horizon;
    horizon = longint'(real_now * 1000.0) + longint'(40.0 * period_ns * 1000.0);
    foreach (flight_word[p][i])
      if (flight_word[p][i][63:60] == RX_NAK && !flight_ignored[p][i]) return 1;
    foreach (far_end[p].word_queue[i])
      if (far_end[p].word_queue[i][63:60] == RX_NAK && far_end[p].release_queue[i] <= horizon) return 1;
    return 0;
  endfunction

  // Keep ready low before a NAK and high after it, so that the NAK-to-beat
  // count is measured with a sink that never stalls the first replayed beat
  function automatic bit next_ready(int p);
    bit want;
    if (model[p].hold_ready_on_nak && model[p].meas_active) want = 1;
    else if (model[p].hold_ready_on_nak && nak_coming(p)) want = 0;
    else want = model[p].ready_next(core_cycle + 1);
    if (ready_count[p] >= RATE_BEATS) want = 0;
    ready_history[p].push_back(want);
    ready_count[p] += want;
    if (ready_history[p].size() > RATE_CYCLES - 1) ready_count[p] -= ready_history[p].pop_front();
    return want;
  endfunction

  // Words sampled while the core is in reset are dropped and counted
  function automatic void count_drop(int p, longint t);
    if (core_reset_assert_ps < 0) return;
    if (!core_rst_n && t > core_reset_assert_ps + 6000) dropped_must[p]++;
    if (t > core_reset_assert_ps - 2000 &&
        (!core_rst_n || (core_reset_release_ps >= 0 && t < core_reset_release_ps + 40000)))
      dropped_may[p]++;
  endfunction

  // Deliver words on the third core edge after R1
  function automatic void crossing_edge(int p);
    for (int i = 0; i < flight_stage[p].size(); i++)
      if (flight_stage[p][i] == 2) flight_edges[p][i]++;
    while (flight_stage[p].size() > 0 && flight_edges[p][0] == 3) begin
      // A word just after a receive reset may be dropped and counted instead
      if (flight_maybe[p][0] && !flight_ignored[p][0]) begin
        if (flight_word[p][0][63:60] inside {RX_ACK, RX_NAK, RX_ECHO})
          fail(p, "bench sent a receive word while the receive reset may still act");
        dropped_may[p]++;
        model[p].rx_errors.add(core_cycle, longint'(64'h7FFF_FFFF_FFFF_FFFF));
      end else if (!flight_ignored[p][0]) begin
        rx_leave_cycle[p] = core_cycle;
        rx_leave_word[p] = flight_word[p][0];
        model[p].rx_word(flight_word[p][0]);
      end
      void'(flight_word[p].pop_front());
      void'(flight_stage[p].pop_front());
      void'(flight_edges[p].pop_front());
      void'(flight_r1[p].pop_front());
      void'(flight_ignored[p].pop_front());
      void'(flight_maybe[p].pop_front());
    end
  endfunction

  //--------------------------------------------------------------------
  // Core edge: check both streams, then drive the next cycle

  always @(posedge core_clk) begin
    if (clocks_running) begin
      real_now = $realtime;
      if (judging && core_rst_n && $isunknown(scan_out)) fail(-1, "unknown scan output");
      for (int p = 0; p < 4; p++) begin
        if (judging && !model[p].in_reset) begin
          if ($isunknown({ing_ready[p], egr_valid[p], egr_sof[p], egr_eof[p], egr_abort[p], egr_probe[p]}))
            fail(p, "unknown ingress ready or egress control bit");
        end
        model[p].ingress_cycle(ing_valid[p], ing_ready[p], ing_data[p], ing_sof[p], ing_eof[p],
                               ing_bytes[p], judging);
        model[p].egress_cycle(egr_valid[p], egr_ready[p], egr_data[p], egr_sof[p], egr_eof[p],
                              egr_bytes[p], egr_seq[p], egr_abort[p], egr_probe[p],
                              egr_probe_ts[p], judging);
        if (model[p].rate_window) begin
          model[p].rate_cycles++;
          if (model[p].replay_active) model[p].rate_replay_cycles++;
          if (egr_ready[p]) begin
            model[p].rate_out_offered++;
            if (egr_valid[p]) model[p].rate_out_moves++;
          end
        end
        model[p].guard_cycle(egr_valid[p], egr_ready[p]);
        crossing_edge(p);
        model[p].tick();

        // Drive the next cycle
        source[p].update(ing_valid[p] && ing_ready[p]);
        ing_valid[p] <= source[p].valid;
        ing_data[p] <= source[p].data;
        ing_sof[p] <= source[p].sof;
        ing_eof[p] <= source[p].eof;
        ing_bytes[p] <= source[p].bytes;
        egr_ready[p] <= next_ready(p);
      end
      if (core_cycle > watchdog_cycles) begin
        fail(-1, $sformatf("watchdog after %0d cycles", core_cycle));
        finish_run();
      end
    end
  end

  // Check that the idle window has no ingress and keeps probing
  always @(posedge core_clk) begin
    if (power_idle) begin
      for (int p = 0; p < 4; p++) begin
        if (ing_valid[p]) fail(p, "ingress valid in the idle power window");
        if (egr_valid[p] && egr_ready[p] && egr_probe[p]) idle_probes[p]++;
      end
    end
  end

  //--------------------------------------------------------------------
  // AXI4-Lite checks on every cfg_clk edge

  always @(posedge core_clk) begin
    if (judging && is_cfg_edge(core_cycle)) begin
      bit in_cfg_reset;
      bit in_core_reset;
      in_cfg_reset = (!cfg_rst_n && core_cycle > cfg_reset_assert_cycle + 8) ||
                     (cfg_reset_release_cycle >= 0 && cfg_rst_n &&
                      core_cycle <= cfg_reset_release_cycle + 8 && core_cycle > cfg_reset_assert_cycle + 8);
      in_core_reset = (!core_rst_n && core_cycle > core_reset_assert_cycle + 6);
      if ($isunknown({axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid}))
        fail(-1, "unknown AXI handshake output");
      if (in_cfg_reset && (axi_awready || axi_wready || axi_bvalid || axi_arready || axi_rvalid))
        fail(-1, "AXI output high in cfg reset");
      if (in_core_reset && (axi_awready || axi_arready))
        fail(-1, "AXI address ready high in core reset");

      // Responses only for open accesses, held until taken
      if (axi_bvalid && axi_writes_open <= 0 && !in_cfg_reset) fail(-1, "write response without a write");
      if (axi_rvalid && axi_reads_open <= 0 && !in_cfg_reset) fail(-1, "read response without a read");
      if (axi_b_was_valid && cfg_rst_n && (!axi_bvalid || axi_bresp != axi_b_held))
        fail(-1, "write response changed before it was taken");
      if (axi_r_was_valid && cfg_rst_n &&
          (!axi_rvalid || axi_rresp != axi_r_resp_held || axi_rdata != axi_r_data_held))
        fail(-1, "read response changed before it was taken");
      axi_b_was_valid = axi_bvalid && !axi_bready;
      axi_b_held = axi_bresp;
      axi_r_was_valid = axi_rvalid && !axi_rready;
      axi_r_resp_held = axi_rresp;
      axi_r_data_held = axi_rdata;

      // Count accesses open at the slave
      if (axi_awvalid && axi_awready) begin
        axi_aw_count++;
        aw_handshake_cycle = core_cycle;
      end
      if (axi_wvalid && axi_wready) axi_w_count++;
      if (axi_bvalid && axi_bready) begin
        axi_aw_count--;
        axi_w_count--;
      end
      axi_writes_open = (axi_aw_count < axi_w_count) ? axi_aw_count : axi_w_count;
      if (axi_arvalid && axi_arready) axi_reads_open++;
      if (axi_rvalid && axi_rready) axi_reads_open--;
      // Clear from C3 on, because a channel held valid across the fall can still be taken before
      if (!cfg_rst_n && cfg_reset_edge() >= 3) begin
        axi_aw_count = 0;
        axi_w_count = 0;
        axi_writes_open = 0;
        axi_reads_open = 0;
        axi_b_was_valid = 0;
        axi_r_was_valid = 0;
      end
    end
  end

  //--------------------------------------------------------------------
  // Ready at the reset edges, watched in the runs that hold channels valid across a reset

  bit watch_reset_edges = 0;
  int ingress_moves_at_e2 = 0;

  // Core reset falls after edge E0 and cfg reset after cfg edge C0
  always @(posedge core_clk) begin
    if (judging && watch_reset_edges) begin
      longint edge_index;
      string phase;
      if (!core_rst_n && core_reset_assert_cycle >= 0) begin
        edge_index = core_cycle - core_reset_assert_cycle;
        phase = "off";
        if (is_cfg_edge(core_reset_assert_cycle)) phase = "on";
        for (int p = 0; p < 4; p++) begin
          if (edge_index == 2 && ing_valid[p] && ing_ready[p]) ingress_moves_at_e2++;
          if (edge_index >= 3 && ing_ready[p] && ing_valid[p])
            fail(p, $sformatf("ingress ready high at edge E%0d of the core reset, beat taken", edge_index));
          else if (edge_index >= 3 && ing_ready[p])
            fail(p, $sformatf("ingress ready high at edge E%0d of the core reset", edge_index));
          if (edge_index >= 4 && egr_valid[p])
            fail(p, $sformatf("egress valid at edge E%0d of the core reset", edge_index));
        end
        if (edge_index >= 4 && is_cfg_edge(core_cycle)) begin
          if (axi_awready && axi_awvalid)
            fail(-1, $sformatf("AXI awready high at edge E%0d of the core reset, E0 %s a cfg_clk edge, address taken",
                               edge_index, phase));
          else if (axi_awready)
            fail(-1, $sformatf("AXI awready high at edge E%0d of the core reset, E0 %s a cfg_clk edge", edge_index,
                               phase));
          if (axi_wready && axi_wvalid)
            fail(-1, $sformatf("AXI wready high at edge E%0d of the core reset, E0 %s a cfg_clk edge, data taken",
                               edge_index, phase));
          else if (axi_wready)
            fail(-1, $sformatf("AXI wready high at edge E%0d of the core reset, E0 %s a cfg_clk edge", edge_index,
                               phase));
          if (axi_arready && axi_arvalid)
            fail(-1, $sformatf("AXI arready high at edge E%0d of the core reset, E0 %s a cfg_clk edge, address taken",
                               edge_index, phase));
          else if (axi_arready)
            fail(-1, $sformatf("AXI arready high at edge E%0d of the core reset, E0 %s a cfg_clk edge", edge_index,
                               phase));
        end
      end
      if (!cfg_rst_n && cfg_reset_assert_cycle >= 0 && is_cfg_edge(core_cycle)) begin
        edge_index = cfg_reset_edge();
        if (edge_index >= 3 && (axi_awready || axi_wready || axi_arready))
          fail(-1, $sformatf("AXI ready high at cfg edge C%0d of the cfg reset (awready %0d, wready %0d, arready %0d)",
                             edge_index, axi_awready, axi_wready, axi_arready));
      end
    end
  end

  //--------------------------------------------------------------------
  // Replay timeout count of port 0 as the rule states it: the count of the oldest frame
  // starts when its last beat moves without abort, or at the ACK that makes it the oldest
  // when it had already left whole, and waits again after each rewind

  bit watch_count = 0;
  longint count_start = -1;
  longint whole_cycle[longint];
  bit started_frame[longint];
  longint count_oldest = -1;
  longint last_nak_cycle = -1000;
  int count_timeouts = 0;
  bit count_seen_valid;
  bit count_seen_sof;
  bit count_seen_eof;
  bit count_seen_abort;
  bit count_seen_probe;
  bit [11:0] count_seen_seq;
  longint count_seen_cycle;

  function automatic void count_restart();
    whole_cycle.delete();
    started_frame.delete();
    count_start = -1;
  endfunction

  // Index of a frame at or after the oldest, else -1
  function automatic longint frame_index(bit [11:0] seq);
    longint distance;
    distance = longint'(12'(seq - model[0].seq_of(model[0].ack_index)));
    if (distance >= model[0].next_index - model[0].ack_index) return -1;
    return model[0].ack_index + distance;
  endfunction

  function automatic void count_timeout(longint edge_cycle, bit [11:0] seq, string shown);
    count_timeouts++;
    if (count_start < 0)
      fail(0, $sformatf("replay timeout shown at cycle %0d as %s of frame %0d, before the oldest frame %0d had left whole since the last rewind",
                        edge_cycle, shown, seq, model[0].seq_of(model[0].ack_index)));
    else if (edge_cycle < count_start + model[0].timeout_lo() + 2)
      fail(0, $sformatf("replay timeout shown at cycle %0d as %s of frame %0d, %0d cycles after its count started at %0d, expected at least %0d",
                        edge_cycle, shown, seq, edge_cycle - count_start, count_start, model[0].timeout_lo() + 2));
    else
      $display("cycle %0d: replay timeout shown as %s of frame %0d, %0d cycles after its count started", edge_cycle,
               shown, seq, edge_cycle - count_start);
    count_restart();
  endfunction

  always @(posedge core_clk) begin
    count_seen_valid = egr_valid[0] && egr_ready[0];
    count_seen_sof = egr_sof[0];
    count_seen_eof = egr_eof[0];
    count_seen_abort = egr_abort[0];
    count_seen_probe = egr_probe[0];
    count_seen_seq = egr_seq[0];
    count_seen_cycle = core_cycle;
  end

  // Judge each edge once the model has taken it
  always @(negedge core_clk) begin
    longint index;
    longint edge_cycle;
    edge_cycle = count_seen_cycle;
    if (watch_count && model[0].link != LINK_UP) begin
      count_restart();
      count_oldest = -1;
    end else if (watch_count) begin
      // A NAK rewinds, so the count waits for the oldest frame to leave again
      if (rx_leave_cycle[0] == edge_cycle && rx_leave_word[0][63:60] == RX_NAK) begin
        last_nak_cycle = edge_cycle;
        count_restart();
      end

      // An ACK makes a new frame the oldest
      if (model[0].ack_index != count_oldest) begin
        count_oldest = model[0].ack_index;
        count_start = whole_cycle.exists(count_oldest) ? edge_cycle : -1;
      end

      // A timeout shows as an abort or as a frame started again without a NAK
      if (count_seen_valid && !count_seen_probe) begin
        index = frame_index(count_seen_seq);
        if (count_seen_abort && count_seen_eof) begin
          if (edge_cycle > last_nak_cycle + 2 * NAK_REPLAY_LIMIT) count_timeout(edge_cycle, count_seen_seq, "an abort");
        end else begin
          if (count_seen_sof && index >= 0) begin
            if (started_frame.exists(index) && edge_cycle > last_nak_cycle + 2 * NAK_REPLAY_LIMIT)
              count_timeout(edge_cycle, count_seen_seq, "a restart");
            started_frame[index] = 1;
          end
          if (count_seen_eof && index >= 0) begin
            whole_cycle[index] = edge_cycle;
            if (index == count_oldest && count_start < 0) count_start = edge_cycle;
          end
        end
      end
    end
  end

  //--------------------------------------------------------------------
  // AXI4-Lite master, driven in the cfg_clk phase

  task automatic cfg_wait(int count = 1);
    repeat (count) begin
      do @(posedge core_clk); while (!is_cfg_edge(core_cycle));
    end
  endtask

  task automatic core_wait(int count = 1);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic axi_idle_pins();
    axi_idle_write_pins();
    axi_arvalid = 0;
    axi_araddr = 12'($urandom);
  endtask

  task automatic axi_idle_write_pins();
    axi_awvalid = 0;
    axi_awaddr = 12'($urandom);
    axi_wvalid = 0;
    axi_wdata = $urandom;
    axi_wstrb = 4'($urandom);
  endtask

  // Expected response of an access without a core reset
  function automatic bit [1:0] decode_response(int address, bit write, bit [3:0] strobe);
    int offset;
    if (write && strobe != 4'hF) return SLVERR;
    if (address >= 12'h500) return DECERR;
    if (address < 12'h100) begin
      if ((address & 12'hFFC) > GLOBAL_CTRL) return DECERR;
    end else begin
      offset = address & 8'hFC;
      if (offset > RX_DROPPED) return DECERR;
    end
    return OKAY;
  endfunction

  function automatic bit core_reset_overlap(longint t_address, longint t_response);
    if (core_reset_assert_cycle < 0) return 0;
    if (core_reset_assert_cycle <= t_response + 1 &&
        (core_reset_release_cycle < core_reset_assert_cycle || core_reset_release_cycle + 4 >= t_address))
      return 1;
    return 0;
  endfunction

  task automatic axi_write(input int address, input bit [31:0] data, input bit [3:0] strobe,
                           input int aw_delay, input int w_delay, input int b_delay,
                           output bit [1:0] resp, output longint t_address, output longint t_response);
    bit aw_done;
    bit w_done;
    int count;
    int b_wait;
    aw_done = 0;
    w_done = 0;
    count = 0;
    t_address = -1;
    forever begin
      #(0.1);
      if (!aw_done && count >= aw_delay) begin
        axi_awvalid = 1;
        axi_awaddr = 12'(address);
      end else begin
        axi_awvalid = 0;
        axi_awaddr = 12'($urandom);
      end
      if (!w_done && count >= w_delay) begin
        axi_wvalid = 1;
        axi_wdata = data;
        axi_wstrb = strobe;
      end else begin
        axi_wvalid = 0;
        axi_wdata = $urandom;
        axi_wstrb = 4'($urandom);
      end
      axi_bready = 1'($urandom);
      cfg_wait();
      if (axi_awvalid && axi_awready) begin
        aw_done = 1;
        t_address = core_cycle;
        axi_address_taken++;
      end
      if (axi_wvalid && axi_wready) w_done = 1;
      count++;
      if (aw_done && w_done) break;
      if (axi_cancel) begin
        resp = 2'bxx;
        t_response = core_cycle;
        #(0.1);
        axi_idle_write_pins();
        return;
      end
      if (count > 64) begin
        fail(-1, $sformatf("AXI write to 0x%0h not accepted", address));
        break;
      end
    end
    #(0.1);
    axi_idle_write_pins();

    // Response, with bready held back for a while
    b_wait = 0;
    axi_bready = (b_delay == 0);
    forever begin
      cfg_wait();
      if (axi_cancel) begin
        resp = 2'bxx;
        t_response = core_cycle;
        break;
      end
      if (axi_bvalid && axi_bready) begin
        resp = axi_bresp;
        t_response = core_cycle;
        break;
      end
      if (axi_bvalid) b_wait++;
      #(0.1);
      axi_bready = (b_wait >= b_delay);
      if (core_rst_n && (core_cycle - t_address) / 2 > 16 + b_delay + 2 &&
          !core_reset_overlap(t_address, core_cycle)) begin
        fail(-1, $sformatf("AXI write to 0x%0h not answered in 16 cfg cycles", address));
        resp = 2'bxx;
        t_response = core_cycle;
        break;
      end
    end
    #(0.1);
    axi_bready = 0;
  endtask

  task automatic axi_read(input int address, input int r_delay, output bit [1:0] resp,
                          output bit [31:0] data, output longint t_address, output longint t_response);
    int count;
    int r_wait;
    count = 0;
    #(0.1);
    axi_arvalid = 1;
    axi_araddr = 12'(address);
    axi_rready = 0;
    forever begin
      cfg_wait();
      count++;
      if (axi_arvalid && axi_arready) begin
        t_address = core_cycle;
        axi_address_taken++;
        break;
      end
      if (axi_cancel) begin
        t_address = core_cycle;
        break;
      end
      if (count > 64) begin
        fail(-1, $sformatf("AXI read of 0x%0h not accepted", address));
        t_address = core_cycle;
        break;
      end
    end
    #(0.1);
    axi_arvalid = 0;
    axi_araddr = 12'($urandom);
    r_wait = 0;
    axi_rready = (r_delay == 0);
    forever begin
      cfg_wait();
      if (axi_cancel) begin
        resp = 2'bxx;
        data = 0;
        t_response = core_cycle;
        break;
      end
      if (axi_rvalid && axi_rready) begin
        resp = axi_rresp;
        data = axi_rdata;
        t_response = core_cycle;
        break;
      end
      if (axi_rvalid) r_wait++;
      #(0.1);
      axi_rready = (r_wait >= r_delay);
      if (core_rst_n && (core_cycle - t_address) / 2 > 16 + r_delay + 2 &&
          !core_reset_overlap(t_address, core_cycle)) begin
        fail(-1, $sformatf("AXI read of 0x%0h not answered in 16 cfg cycles", address));
        resp = 2'bxx;
        data = 0;
        t_response = core_cycle;
        break;
      end
    end
    #(0.1);
    axi_rready = 0;
  endtask

  //--------------------------------------------------------------------
  // Register layer: every access is checked against the model

  function automatic bit region_valid(rrb_port_model m);
    if (m.region_size == 0) return 0;
    if (m.region_size % 8 != 0 || m.region_base % 8 != 0) return 0;
    if (m.region_base + m.region_size > POOL_LINES) return 0;
    if (m.region_size < 2 * m.mtu_lines()) return 0;
    return 1;
  endfunction

  function automatic void check_read(int address, bit [1:0] resp, bit [31:0] data,
                                     longint t_address, longint t_response);
    bit [1:0] expect_resp;
    int p;
    int offset;
    rrb_port_model m;
    expect_resp = decode_response(address, 0, 4'hF);
    if (core_reset_overlap(t_address, t_response)) begin
      if (resp == SLVERR) begin
        if (data != 0) fail(-1, "SLVERR read returned data");
        return;
      end
      if (core_reset_assert_cycle + 6 < t_response && core_reset_assert_cycle > t_address)
        fail(-1, $sformatf("read of 0x%0h across a core reset answered %0d", address, resp));
      return;
    end
    if (resp != expect_resp) begin
      fail(-1, $sformatf("read of 0x%0h answered %0d, expected %0d", address, resp, expect_resp));
      return;
    end
    if (resp != OKAY) begin
      if (data != 0) fail(-1, $sformatf("read of 0x%0h answered %0d with data 0x%0h", address, resp, data));
      return;
    end
    if (address < 12'h100) begin
      case (address & 12'hFFC)
        ID: if (data != 32'h52524201) fail(-1, $sformatf("ID read 0x%0h", data));
        CONFIG: if (data != 32'h00000408) fail(-1, $sformatf("CONFIG read 0x%0h", data));
        GLOBAL_CTRL: if (data != {31'd0, global_enable}) fail(-1, $sformatf("GLOBAL_CTRL read 0x%0h", data));
        default: ;
      endcase
      return;
    end
    p = address / 12'h100 - 1;
    offset = address & 8'hFC;
    m = model[p];
    case (offset)
      CTRL: if (data != {31'd0, m.ctrl_enable}) fail(p, $sformatf("CTRL read 0x%0h", data));
      STATUS: m.check_status(t_address, t_response, data);
      REGION_BASE: if (data != m.region_base) fail(p, $sformatf("REGION_BASE read 0x%0h, expected 0x%0h", data, m.region_base));
      REGION_SIZE: if (data != m.region_size) fail(p, $sformatf("REGION_SIZE read 0x%0h, expected 0x%0h", data, m.region_size));
      MTU: if (data != m.mtu) fail(p, $sformatf("MTU read %0d, expected %0d", data, m.mtu));
      PROBE_INTERVAL: if (data != m.probe_interval) fail(p, $sformatf("PROBE_INTERVAL read %0d, expected %0d", data, m.probe_interval));
      TIMEOUT_EXTRA: if (data != m.timeout_extra) fail(p, $sformatf("TIMEOUT_EXTRA read %0d, expected %0d", data, m.timeout_extra));
      RTT: m.check_rtt(t_address, t_response, data);
      WINDOW: m.check_window(data, 0, 0);
      SEQ: m.check_seq(t_address, t_response, data);
      FRAMES: m.frames_counter.check_read(t_address, t_response, data, 0, 32);
      NAKS: m.naks.check_read(t_address, t_response, data, 1, 32);
      TIMEOUTS: m.check_timeouts(t_address, t_response, data);
      REPLAYS: m.check_replays(t_address, t_response, data);
      RX_ERRORS: m.rx_errors.check_read(t_address, t_response, data, 1, 32);
      RX_DROPPED: begin
        if (data[31:16] != 0 || 16'(data - dropped_must[p]) > 16'(dropped_may[p] - dropped_must[p]))
          fail(p, $sformatf("RX_DROPPED read %0d, expected %0d to %0d", data, dropped_must[p], dropped_may[p]));
      end
      default: ;
    endcase
  endfunction

  // A read cut short by cfg_rst_n may or may not have cleared its counter
  function automatic void note_cancelled_read(int address);
    int p;
    if (address < 12'h100 || address >= 12'h500) return;
    p = address / 12'h100 - 1;
    case (address & 8'hFC)
      NAKS: model[p].naks.loose = 1;
      TIMEOUTS: model[p].timeouts.loose = 1;
      RX_ERRORS: model[p].rx_errors.loose = 1;
      REPLAYS: begin
        model[p].replays_loose = 1;
        model[p].replay_total_open = 1;
      end
      default: ;
    endcase
  endfunction

  function automatic void note_write(int address, bit [31:0] data, bit [1:0] resp,
                                     longint t_address, longint t_response);
    bit [1:0] expect_resp;
    int p;
    int offset;
    rrb_port_model m;
    expect_resp = decode_response(address, 1, 4'hF);
    if (core_reset_overlap(t_address, t_response)) begin
      if (resp != SLVERR && resp != OKAY) fail(-1, $sformatf("write to 0x%0h across a core reset answered %0d", address, resp));
      return;
    end
    if (resp != expect_resp) begin
      fail(-1, $sformatf("write to 0x%0h answered %0d, expected %0d", address, resp, expect_resp));
      return;
    end
    if (resp != OKAY) return;
    if (address < 12'h100) begin
      if ((address & 12'hFFC) == GLOBAL_CTRL) begin
        global_enable = data[0];
        for (int i = 0; i < 4; i++) begin
          model[i].global_enable = data[0];
          model[i].run_changed(t_address, t_response);
        end
      end
      return;
    end
    p = address / 12'h100 - 1;
    offset = address & 8'hFC;
    m = model[p];
    case (offset)
      CTRL: begin
        m.enable_refused = 0;
        if (data[0] && !m.ctrl_enable && !region_valid(m)) begin
          m.enable_refused = 1;
        end else begin
          m.ctrl_enable = data[0];
        end
        m.run_changed(t_address, t_response);
      end
      REGION_BASE: if (!m.ctrl_enable) m.region_base = data[10:0];
      REGION_SIZE: if (!m.ctrl_enable) m.region_size = data[11:0];
      MTU: if (!m.ctrl_enable) m.mtu = data[13:0];
      PROBE_INTERVAL: begin
        m.probe_interval = data[15:0];
        m.skip_spacing = 1;
      end
      TIMEOUT_EXTRA: m.timeout_extra = data[15:0];
      default: ;
    endcase
    m.note_status();
  endfunction

  function automatic void note_write_with_strobe(int address, bit [31:0] data, bit [3:0] strobe,
                                                 bit [1:0] resp, longint t_address, longint t_response);
    bit [1:0] expect_resp;
    expect_resp = decode_response(address, 1, strobe);
    if (expect_resp == SLVERR && !core_reset_overlap(t_address, t_response)) begin
      if (resp != SLVERR) fail(-1, $sformatf("write to 0x%0h with strobe 0x%0h answered %0d", address, strobe, resp));
      return;
    end
    note_write(address, data, resp, t_address, t_response);
  endfunction

  // Requests to the AXI4-Lite master process
  typedef struct {
    int kind;
    int address;
    bit [31:0] data;
    bit [3:0] strobe;
    int address_delay;
    int data_delay;
    int response_delay;
    int read_address;
  } axi_request_t;

  axi_request_t axi_queue[$];
  int axi_issued = 0;
  int axi_done = 0;
  int axi_address_taken = 0;
  bit [31:0] axi_result_data;
  bit [1:0] axi_result_resp;

  task automatic reg_access(int kind, int address, bit [31:0] data, bit [3:0] strobe,
                            int address_delay, int data_delay, int response_delay, int read_address);
    axi_request_t request;
    int id;
    request.kind = kind;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    request.address_delay = address_delay;
    request.data_delay = data_delay;
    request.response_delay = response_delay;
    request.read_address = read_address;
    axi_queue.push_back(request);
    axi_issued++;
    id = axi_issued;
    while (axi_done < id) @(posedge core_clk);
  endtask

  task automatic reg_write(int address, bit [31:0] data, bit [3:0] strobe = 4'hF, int aw_delay = 0,
                           int w_delay = 0, int b_delay = 0);
    reg_access(1, address, data, strobe, aw_delay, w_delay, b_delay, 0);
  endtask

  task automatic reg_read(int address, output bit [31:0] data, input int r_delay = 0);
    reg_access(0, address, 0, 4'hF, 0, 0, r_delay, 0);
    data = axi_result_data;
  endtask

  // Serve one access at a time and check each against the model
  initial begin
    axi_request_t request;
    bit [1:0] resp;
    bit [1:0] read_resp;
    bit [31:0] data;
    longint t_address;
    longint t_response;
    longint t_read_address;
    longint t_read_response;
    bit cancelled;
    forever begin
      while (axi_queue.size() == 0) @(posedge core_clk);
      request = axi_queue.pop_front();
      case (request.kind)
        0: begin
          axi_read(request.address, request.response_delay, resp, data, t_address, t_response);
          cancelled = axi_cancel || (cfg_reset_assert_cycle >= t_address - 2);
          if (!cancelled) check_read(request.address, resp, data, t_address, t_response);
          else note_cancelled_read(request.address);
          axi_result_resp = resp;
          axi_result_data = data;
        end
        1: begin
          for (int i = 0; i < 4; i++)
            if (request.address / 12'h100 - 1 == i || request.address == GLOBAL_CTRL)
              model[i].write_pending = 1;
          axi_write(request.address, request.data, request.strobe, request.address_delay,
                    request.data_delay, request.response_delay, resp, t_address, t_response);
          cancelled = axi_cancel || (cfg_reset_assert_cycle >= t_address - 2);
          if (!cancelled)
            note_write_with_strobe(request.address, request.data, request.strobe, resp, t_address,
                                   t_response);
          for (int i = 0; i < 4; i++) model[i].write_pending = 0;
          axi_result_resp = resp;
        end
        default: begin
          // Write and read presented together
          fork
            axi_write(request.address, request.data, request.strobe, 0, 0, 0, resp, t_address,
                      t_response);
            axi_read(request.read_address, 0, read_resp, data, t_read_address, t_read_response);
          join
          note_write_with_strobe(request.address, request.data, request.strobe, resp, t_address,
                                 t_response);
          if (t_read_address < t_address || t_read_response < t_response)
            fail(-1, "read served before a waiting write");
          check_read(request.read_address, read_resp, data, t_read_address, t_read_response);
          axi_result_resp = resp;
          axi_result_data = data;
        end
      endcase
      axi_done++;
    end
  end

  function automatic int port_reg(int p, int offset);
    return 12'h100 * (p + 1) + offset;
  endfunction

  //--------------------------------------------------------------------
  // Resets

  task automatic core_reset_pulse(int cycles);
    @(posedge core_clk);
    #(0.1);
    core_rst_n = 0;
    real_now = $realtime;
    core_reset_assert_ps = longint'(real_now * 1000.0);
    core_reset_assert_cycle = core_cycle;
    $display("cycle %0d: core reset asserted", core_cycle);
    for (int p = 0; p < 4; p++) begin
      model[p].core_reset();
      source[p].drop_frame();
    end
    global_enable = 0;
    core_wait(cycles);

    // Release in a fixed cfg_clk phase, so that a repeated bring-up keeps its cycle offsets
    cfg_wait();
    #(0.13);
    core_rst_n = 1;
    real_now = $realtime;
    core_reset_release_ps = longint'(real_now * 1000.0);
    core_reset_release_cycle = core_cycle + 1;
    @(posedge core_clk);
    for (int p = 0; p < 4; p++) begin
      model[p].core_release();
      source[p].drop_frame();
    end
    $display("cycle %0d: core reset released", core_cycle);
  endtask

  task automatic cfg_reset_pulse(int cycles);
    @(posedge core_clk);
    #(0.1);
    cfg_rst_n = 0;
    cfg_reset_assert_cycle = core_cycle;
    axi_cancel = 1;
    axi_idle_pins();
    axi_bready = 0;
    axi_rready = 0;
    $display("cycle %0d: cfg reset asserted", core_cycle);
    cfg_wait(cycles);
    #(0.13);
    cfg_rst_n = 1;
    axi_cancel = 0;
    cfg_reset_release_cycle = core_cycle + 1;
    $display("cycle %0d: cfg reset released", core_cycle);
  endtask

  task automatic rx_reset_assert(int p);
    @(posedge rx_clk[p]);
    #(0.1);
    rx_rst_n[p] = 0;
    real_now = $realtime;
    rx_reset_assert_ps[p] = longint'(real_now * 1000.0);
    model[p].rx_in_reset = 1;
    model[p].note_status();
    $display("cycle %0d: receive reset %0d asserted", core_cycle, p);
  endtask

  task automatic rx_reset_release(int p);
    @(posedge rx_clk[p]);
    #(0.2);
    rx_rst_n[p] = 1;
    real_now = $realtime;
    rx_reset_release_ps[p] = longint'(real_now * 1000.0);
    dropped_must[p] = 0;
    dropped_may[p] = 0;
    $display("cycle %0d: receive reset %0d released", core_cycle, p);
  endtask

  //--------------------------------------------------------------------
  // Common steps

  task automatic finish_run();
    for (int p = 0; p < 4; p++) begin
      $display("port %0d: %0d beats in, %0d beats out, %0d frames out, %0d aborts, %0d frames accepted by the far end",
               p, model[p].ingress_beats, model[p].egress_beats, model[p].egress_frames,
               model[p].aborts, far_end[p].frames_accepted);
    end
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", error_count);
    $finish;
  endtask

  task automatic configure_port(int p, int base, int size, int mtu, int interval, int extra);
    reg_write(port_reg(p, REGION_BASE), base);
    reg_write(port_reg(p, REGION_SIZE), size);
    reg_write(port_reg(p, MTU), mtu);
    reg_write(port_reg(p, PROBE_INTERVAL), interval);
    reg_write(port_reg(p, TIMEOUT_EXTRA), extra);
    source[p].mtu = mtu;
  endtask

  task automatic enable_port(int p);
    reg_write(port_reg(p, CTRL), 1);
  endtask

  task automatic wait_link(int mask, int limit = 20000);
    longint start;
    bit all_up;
    start = core_cycle;
    do begin
      core_wait(8);
      all_up = 1;
      for (int p = 0; p < 4; p++) if (mask[p] && model[p].link != LINK_UP) all_up = 0;
    end while (!all_up && core_cycle < start + limit);
    if (!all_up) fail(-1, $sformatf("link start of ports 0x%0h not finished in %0d cycles", mask, limit));
  endtask

  // Bring ports up with equal regions
  task automatic bring_up(int mask, int size, int mtu, int interval, int extra);
    int base;
    reg_write(GLOBAL_CTRL, 1);
    base = 0;
    for (int p = 0; p < 4; p++) begin
      if (mask[p]) begin
        configure_port(p, base, size, mtu, interval, extra);
        base += size;
      end
    end
    for (int p = 0; p < 4; p++) if (mask[p]) enable_port(p);
    wait_link(mask);
  endtask

  task automatic start_sources(int mask, int min_lines, int max_lines, int gap_max);
    for (int p = 0; p < 4; p++) begin
      if (mask[p]) begin
        source[p].min_lines = min_lines;
        source[p].max_lines = max_lines;
        source[p].gap_max = gap_max;
        source[p].stop = 0;
        source[p].enabled = 1;
      end
    end
  endtask

  task automatic stop_sources();
    longint start;
    start = core_cycle;
    for (int p = 0; p < 4; p++) source[p].stop = 1;
    for (int p = 0; p < 4; p++) begin
      while (source[p].in_frame && core_cycle < start + 20000) core_wait(1);
      if (source[p].in_frame) fail(p, "ingress frame not taken");
    end
  endtask

  // Wait until every admitted frame has been accepted by the far end
  task automatic drain(int limit = 20000);
    longint start;
    bit busy;
    start = core_cycle;
    do begin
      core_wait(16);
      busy = 0;
      for (int p = 0; p < 4; p++) begin
        if (model[p].link == LINK_UP &&
            (model[p].ack_index < model[p].next_index || source[p].in_frame))
          busy = 1;
      end
    end while (busy && core_cycle < start + limit);
    if (busy) begin
      for (int p = 0; p < 4; p++)
        if (model[p].ack_index < model[p].next_index)
          fail(p, $sformatf("%0d frames still unacknowledged after %0d cycles",
                            model[p].next_index - model[p].ack_index, limit));
    end
    core_wait(32);
  endtask

  // Read every counter of the enabled ports and check the replay total
  task automatic read_counters(int mask);
    bit [31:0] data;
    for (int p = 0; p < 4; p++) begin
      if (!mask[p]) continue;
      reg_read(port_reg(p, STATUS), data);
      reg_read(port_reg(p, SEQ), data);
      reg_read(port_reg(p, FRAMES), data);
      reg_read(port_reg(p, NAKS), data);
      reg_read(port_reg(p, TIMEOUTS), data);
      reg_read(port_reg(p, REPLAYS), data);
      reg_read(port_reg(p, RX_ERRORS), data);
      reg_read(port_reg(p, RX_DROPPED), data);
      check_rtt_window(p);
    end
  endtask

  // Window against the round trip read around it
  task automatic check_rtt_window(int p);
    bit [31:0] rtt_first;
    bit [31:0] window;
    bit [31:0] rtt_second;
    longint echo_before;
    echo_before = model[p].last_echo_c3;
    reg_read(port_reg(p, RTT), rtt_first);
    reg_read(port_reg(p, WINDOW), window);
    reg_read(port_reg(p, RTT), rtt_second);
    if (rtt_first == rtt_second && model[p].last_echo_c3 == echo_before && model[p].rtt_valid)
      model[p].check_window(window, rtt_first, 1);
  endtask

  // Once the port is quiet, its REPLAYS reads add up to the first beats that went out again.
  // A read cut short by cfg_rst_n may have cleared some of them.
  task automatic check_replay_total(int p);
    bit [31:0] data;
    reg_read(port_reg(p, REPLAYS), data);
    $display("port %0d: REPLAYS total %0d, %0d frames started again at egress", p, model[p].replay_reads,
             model[p].resent_frames);
    if (model[p].replay_total_open) begin
      if (model[p].replay_reads > model[p].resent_frames)
        fail(p, $sformatf("REPLAYS total %0d, more than the %0d frames started again at egress",
                          model[p].replay_reads, model[p].resent_frames));
    end else if (model[p].replay_reads != model[p].resent_frames) begin
      fail(p, $sformatf("REPLAYS total %0d, expected %0d frames started again at egress", model[p].replay_reads,
                        model[p].resent_frames));
    end
  endtask

  task automatic check_replay_totals(int mask);
    for (int p = 0; p < 4; p++) if (mask[p]) check_replay_total(p);
  endtask

  // A port that is up and idle closes its partition gate, so the first receive word after a
  // quiet spell opens it and is decoded one edge after C3. An echo sample there is one cycle
  // longer than with the gate open, which is the upper end of the model's range.
  task automatic idle_gate_phase(int mask);
    int seen[4];
    longint start;
    bit done;
    bit [31:0] data;

    // Lengthen the round trip, so that the next sample replaces RTT at once
    $display("cycle %0d: echoes at idle ports", core_cycle);
    core_wait(GATE_IDLE_CYCLES);
    for (int p = 0; p < 4; p++) begin
      if (mask[p]) begin
        seen[p] = model[p].idle_echoes;
        far_end[p].echo_delay_ps += 20000;
      end
    end

    // Wait for two echoes at each quiet port, at least one of them late
    start = core_cycle;
    do begin
      core_wait(8);
      done = 1;
      for (int p = 0; p < 4; p++) if (mask[p] && model[p].idle_echoes < seen[p] + 2) done = 0;
    end while (!done && core_cycle < start + 4000);
    for (int p = 0; p < 4; p++)
      if (mask[p] && model[p].idle_echoes < seen[p] + 2)
        fail(p, $sformatf("%0d echoes at the idle port in 4000 cycles, expected 2", model[p].idle_echoes - seen[p]));

    // Expect the closed-gate sample exactly
    for (int p = 0; p < 4; p++) begin
      if (!mask[p]) continue;
      if (model[p].rtt_hi != model[p].rtt_lo + 1) begin
        fail(p, $sformatf("round trip known only as %0d to %0d cycles, too loose to judge the gate",
                          model[p].rtt_lo, model[p].rtt_hi));
        continue;
      end
      reg_read(port_reg(p, RTT), data);
      $display("port %0d: RTT %0d after echoes at the idle port, %0d with the gate closed", p, data,
               model[p].rtt_hi);
      if (data != model[p].rtt_hi)
        fail(p, $sformatf("RTT %0d after echoes at the idle port, expected %0d with the partition gate closed",
                          data, model[p].rtt_hi));
    end
  endtask

  task automatic report_nak_figure();
    int worst;
    int samples;
    worst = 0;
    samples = 0;
    for (int p = 0; p < 4; p++) begin
      samples += model[p].nak_replay_samples;
      if (model[p].nak_replay_worst > worst) worst = model[p].nak_replay_worst;
    end
    if (samples == 0) fail(-1, "no NAK was measured");
    $display("FIGURE nak_replay_cycles %0d", worst);
    $display("NAK to first replayed beat: %0d samples, worst %0d cycles", samples, worst);
  endtask

  //--------------------------------------------------------------------
  // Runs

  // All four ports write and replay at line rate at once
  task automatic test_workload();
    int lowest;
    int permille;
    int window_cycles;
    longint offered_in;
    bit all_replaying;
    longint start;
    for (int p = 0; p < 4; p++) begin
      far_end[p].ack_delay_ps = 50000;
      far_end[p].echo_delay_ps = 200000;
      model[p].ready_mode = 1;
      model[p].ready_phase = 7 * p;
      model[p].hold_ready_on_nak = 1;
    end
    bring_up(4'hF, 512, 1024, 1024, 512);

    // Links up with no ingress, the idle power window when one is asked for
    if (power_cycles > 0) begin
      for (int p = 0; p < 4; p++) idle_probes[p] = 0;
      power_idle = 1;
      core_wait(power_cycles);
      power_idle = 0;
      for (int p = 0; p < 4; p++)
        if (idle_probes[p] == 0) fail(p, "no probe sent in the idle power window");
    end

    start_sources(4'hF, 1, 32, 0);
    core_wait(1500);

    // One lost frame per port starts a replay that lasts
    for (int p = 0; p < 4; p++) far_end[p].lose_seq.push_back(far_end[p].expected + 12'd4);
    start = core_cycle;
    do begin
      core_wait(8);
      all_replaying = 1;
      for (int p = 0; p < 4; p++) if (model[p].nak_replay_samples == 0) all_replaying = 0;
    end while (!all_replaying && core_cycle < start + 2000);
    if (!all_replaying) fail(-1, "replays did not start on every port");
    core_wait(144);

    // Line-rate window
    window_cycles = 36 * 100;
    if (power_cycles > window_cycles)
      fail(-1, $sformatf("power window of %0d cycles is longer than the line-rate window", power_cycles));
    for (int p = 0; p < 4; p++) begin
      model[p].rate_in_moves = 0;
      model[p].rate_out_moves = 0;
      model[p].rate_out_offered = 0;
      model[p].rate_cycles = 0;
      model[p].rate_window = 1;
    end

    // The full-load power window opens with the line-rate window
    power_full = 1;
    core_wait(power_cycles);
    power_full = 0;
    core_wait(window_cycles - power_cycles);
    for (int p = 0; p < 4; p++) model[p].rate_window = 0;
    lowest = 100000;
    offered_in = window_cycles * RATE_BEATS / RATE_CYCLES;
    for (int p = 0; p < 4; p++) begin
      if (model[p].rewinds == 0 || model[p].last_sof_lag < 24)
        fail(p, $sformatf("port was not replaying through the line-rate window (last frame %0d cycles behind ingress)",
                          model[p].last_sof_lag));
      permille = int'((model[p].rate_in_moves * 1000 + offered_in / 2) / offered_in);
      $display("port %0d: ingress %0d lines of %0d offered (%0d permille)", p,
               model[p].rate_in_moves, offered_in, permille);
      if (permille < lowest) lowest = permille;
      if (model[p].rate_out_offered == 0) permille = 0;
      else permille = int'((model[p].rate_out_moves * 1000 + model[p].rate_out_offered / 2) /
                           model[p].rate_out_offered);
      $display("port %0d: replay %0d lines of %0d offered (%0d permille)", p,
               model[p].rate_out_moves, model[p].rate_out_offered, permille);
      if (permille < lowest) lowest = permille;
    end
    for (int p = 0; p < 4; p++) begin
      bit [31:0] data;
      reg_read(port_reg(p, STATUS), data);
      if (!data[2]) fail(p, "STATUS does not show the replay after the line-rate window");
    end
    line_rate_permille = lowest;
    $display("FIGURE line_rate_permille %0d", lowest);
    if (lowest < 1000) fail(-1, $sformatf("line rate %0d permille", lowest));

    // Replay again the frames whose lines and descriptors were written under load
    for (int round = 0; round < 3; round++) begin
      for (int p = 0; p < 4; p++) far_end[p].lose_seq.push_back(far_end[p].expected + 12'd2);
      core_wait(400);
    end

    stop_sources();
    drain();
    read_counters(4'hF);
    check_replay_totals(4'hF);
    report_nak_figure();
  endtask

  // All four ports rewind at once to frames that start in one bank
  task automatic test_nak_storm();
    longint start;
    bit armed;
    for (int p = 0; p < 4; p++) begin
      far_end[p].ack_delay_ps = 20000;
      far_end[p].echo_delay_ps = 400000;
      model[p].ready_mode = 0;
      model[p].hold_ready_on_nak = 1;
    end
    bring_up(4'hF, 512, 512, 1024, 512);
    start_sources(4'hF, 1, 16, 0);
    for (int round = 0; round < 3; round++) begin
      core_wait(600);

      // Hold back the NAKs until every port has lost a frame starting in bank 3
      for (int p = 0; p < 4; p++) begin
        far_end[p].hold_naks = 1;
        far_end[p].lose_bank = 3 + round;
      end
      start = core_cycle;
      do begin
        core_wait(1);
        armed = 1;
        for (int p = 0; p < 4; p++) if (far_end[p].lose_bank >= 0) armed = 0;
      end while (!armed && core_cycle < start + 2000);
      if (!armed) fail(-1, "no frame started in the chosen bank");
      $display("cycle %0d: four NAKs released together, round %0d", core_cycle, round);
      for (int p = 0; p < 4; p++) far_end[p].release_naks();

      // A second NAK during the replay
      core_wait(30);
      for (int p = 0; p < 4; p++) far_end[p].lose_seq.push_back(far_end[p].expected + 12'd2);
    end
    core_wait(600);

    // Use frames of six lines or more, because a rewind to a shorter frame leaves a gap at
    // its end (see rewind_rate)
    rewind_rate_phase(4'hF, 3, 6);
    stop_sources();
    drain();
    read_counters(4'hF);
    check_replay_totals(4'hF);
    report_nak_figure();
  endtask

  // Rewind every port again and again while it replays far behind ingress. Each rewind may
  // leave the egress idle only up to its first replayed beat, and every other ready cycle
  // must carry a beat.
  task automatic rewind_rate_phase(int mask, int rounds, int min_lines);
    int seen[4];
    bit all_done;
    longint start;
    $display("cycle %0d: rewinds during a replay at line rate", core_cycle);
    stop_sources();
    drain();
    for (int p = 0; p < 4; p++) begin
      if (!mask[p]) continue;
      far_end[p].ack_delay_ps = 150000;
      model[p].ready_mode = 1;
      model[p].ready_phase = 7 * p;
      model[p].hold_ready_on_nak = 0;
      source[p].min_lines = min_lines;
      source[p].max_lines = model[p].mtu_lines();
      source[p].gap_max = 0;
      source[p].stop = 0;
      source[p].enabled = 1;
    end
    core_wait(300);

    // Start a replay on every port and wait until it trails ingress by more than a frame
    for (int p = 0; p < 4; p++) if (mask[p]) far_end[p].lose_seq.push_back(far_end[p].expected + 12'd4);
    start = core_cycle;
    do begin
      core_wait(4);
      all_done = 1;
      for (int p = 0; p < 4; p++) if (mask[p] && !model[p].replay_steady()) all_done = 0;
    end while (!all_done && core_cycle < start + 2000);
    if (!all_done) fail(-1, "replays did not fall behind ingress");
    for (int p = 0; p < 4; p++) if (mask[p]) model[p].open_guard();

    // Lose a frame that the replay sends, so that its NAK rewinds the replay once more
    for (int round = 0; round < rounds; round++) begin
      for (int p = 0; p < 4; p++) begin
        if (!mask[p]) continue;
        seen[p] = model[p].rewinds;
        far_end[p].lose_seq.push_back(far_end[p].expected + 12'd2);
      end
      start = core_cycle;
      do begin
        core_wait(4);
        all_done = 1;
        for (int p = 0; p < 4; p++) if (mask[p] && model[p].rewinds == seen[p]) all_done = 0;
      end while (!all_done && core_cycle < start + 2000);
      if (!all_done) fail(-1, $sformatf("no rewind during the replay on every port in round %0d", round));
      $display("cycle %0d: rewind %0d during the replay on every port", core_cycle, round + 1);
      core_wait(200);
    end
    core_wait(3 * NAK_REPLAY_LIMIT);

    // Judge the window
    for (int p = 0; p < 4; p++) begin
      if (!mask[p]) continue;
      model[p].close_guard();
      $display("port %0d: %0d beats in %0d ready cycles across %0d rewinds of the replay, %0d idle before a first replayed beat, %0d idle otherwise",
               p, model[p].guard_moves, model[p].guard_offered, model[p].guard_rewinds, model[p].guard_spared,
               model[p].guard_lost);
      if (model[p].guard_rewinds < rounds)
        fail(p, $sformatf("%0d rewinds while the replay trailed ingress, expected %0d", model[p].guard_rewinds,
                          rounds));
      if (model[p].guard_steady * 10 < model[p].guard_offered * 9)
        fail(p, $sformatf("the replay trailed ingress in only %0d of %0d ready cycles", model[p].guard_steady,
                          model[p].guard_offered));
    end
  endtask

  // Port 0's replay catches frames still arriving at line rate
  task automatic test_catch_up();
    bit [31:0] data;
    for (int p = 0; p < 4; p++) begin
      far_end[p].ack_delay_ps = 20000;
      far_end[p].echo_delay_ps = 150000;
      model[p].ready_mode = (p == 0) ? 1 : 0;
    end
    bring_up(4'hF, 512, 2048, 2048, 512);
    start_sources(4'hF, 1, 16, 0);
    source[0].min_lines = 24;
    source[0].max_lines = 64;
    source[0].gap_max = 90;
    for (int round = 0; round < 12; round++) begin
      core_wait(500);
      for (int p = 1; p < 4; p++) far_end[p].lose_seq.push_back(far_end[p].expected + 12'd1);

      // Every other round port 0's NAK names a frame whose first beat has just
      // left, so the replay catches it while the other ports' writes hold the banks
      if (round % 2 == 1) far_end[0].nak_on_start = 1;
      else far_end[0].lose_seq.push_back(far_end[0].expected + 12'd1);

      // NAK a frame of another port at a random point of its egress
      far_end[1 + round % 3].nak_start_delay_ps = $urandom_range(0, 30000);
      far_end[1 + round % 3].nak_on_start = 1;
      if (round % 4 == 3) reg_read(port_reg(0, STATUS), data);
    end
    begin
      longint start;
      start = core_cycle;
      while (far_end[0].nak_on_start != 0 && core_cycle < start + 2000) core_wait(1);
    end
    if (far_end[0].nak_on_start != 0) fail(0, "no NAK was sent on a first beat");
    if (model[0].caught_frames == 0) fail(0, "the replay caught no frame still arriving");
    $display("port 0: %0d frames caught by the replay while arriving", model[0].caught_frames);
    stop_sources();
    drain();
    read_counters(4'hF);
    check_replay_totals(4'hF);
  endtask

  // A short frame ends in one bank pair, the pool goes idle, then a NAK
  task automatic test_short_frame();
    bit [31:0] data;
    for (int p = 0; p < 4; p++) begin
      far_end[p].ack_delay_ps = 400000;
      far_end[p].echo_delay_ps = 60000;
      model[p].ready_mode = 0;
    end
    bring_up(4'hF, 512, 512, 2048, 2000);
    for (int round = 0; round < 4; round++) begin
      for (int p = 0; p < 4; p++) begin
        int lines;
        int pair;
        pair = (round + p) % 4;
        lines = 3;
        while (((model[p].region_base + model[p].write_line + lines - 1) % 8) / 2 != pair) lines++;
        lines += 8 * (round % 2);
        source[p].directed_lines.push_back(lines);
        far_end[p].lose_seq.push_back(far_end[p].expected);
        source[p].gap_max = -1;
        source[p].enabled = 1;
      end
      core_wait(900);
      for (int p = 0; p < 4; p++) begin
        if (model[p].rewinds != round + 1) fail(p, $sformatf("replay %0d of the short frame missing", round));
        if (far_end[p].frames_accepted != round + 1) fail(p, "short frame not delivered after its replay");
      end
    end

    // Send frames of eight and one lines back to back in live mode. Every one-line frame
    // follows a frame whose descriptor has drained, so its successor must not wait. The ACKs
    // come sooner, so that the window does not hold ingress back.
    $display("cycle %0d: frames of eight and one lines at line rate", core_cycle);
    for (int p = 0; p < 4; p++) begin
      far_end[p].ack_delay_ps = 50000;
      for (int i = 0; i < 1200; i++) source[p].directed_lines.push_back((i % 2 == 0) ? 8 : 1);
      source[p].enabled = 1;
    end
    core_wait(400);

    // Measure the egress lines against the cycles in which the MAC was ready
    for (int p = 0; p < 4; p++) begin
      model[p].rate_out_moves = 0;
      model[p].rate_out_offered = 0;
      model[p].rate_window = 1;
    end
    core_wait(36 * 100);
    for (int p = 0; p < 4; p++) begin
      int permille;
      model[p].rate_window = 0;
      permille = int'((model[p].rate_out_moves * 1000 + model[p].rate_out_offered / 2) / model[p].rate_out_offered);
      $display("port %0d: %0d lines of %0d offered with frames of eight and one lines (%0d permille)", p,
               model[p].rate_out_moves, model[p].rate_out_offered, permille);
      if (model[p].rewinds != 4) fail(p, "a replay ran in the line-rate window of short frames");
      if (permille < 1000) fail(p, $sformatf("line rate %0d permille with frames of eight and one lines", permille));
      source[p].directed_lines.delete();
    end
    stop_sources();
    drain();
    read_counters(4'hF);
    check_replay_totals(4'hF);
  endtask

  // Register access, refusal and error responses
  task automatic test_csr_access();
    bit [31:0] data;
    int p;

    // Reset values
    reg_read(ID, data);
    reg_read(CONFIG, data);
    reg_read(GLOBAL_CTRL, data);
    for (p = 0; p < 4; p++) for (int offset = 0; offset <= RX_DROPPED; offset += 4) reg_read(port_reg(p, offset), data);

    // Low address bits are ignored, unused addresses decode to DECERR
    reg_read(ID + 1, data);
    reg_read(CONFIG + 3, data);
    reg_read(12'h00C, data);
    reg_read(12'h0FC, data);
    reg_read(port_reg(2, 8'h40), data);
    reg_read(port_reg(3, 8'hFC), data);
    reg_read(12'h500, data);
    reg_read(12'hFFC, data);
    reg_write(12'h040, 32'hFFFF_FFFF);
    reg_write(port_reg(1, 8'h80), 32'h1);
    reg_write(12'h7F0, 32'h1);

    // Field widths of the settings
    for (p = 0; p < 4; p++) begin
      for (int offset = REGION_BASE; offset <= TIMEOUT_EXTRA; offset += 4) begin
        reg_write(port_reg(p, offset), 32'hFFFF_FFFF);
        reg_read(port_reg(p, offset), data);
      end
      reg_write(port_reg(p, RTT), 32'hFFFF_FFFF);
      reg_write(port_reg(p, STATUS), 32'hFFFF_FFFF);
      reg_read(port_reg(p, RTT), data);
    end
    reg_write(ID, 32'h0);
    reg_read(ID, data);

    // Writes with a strobe low have no effect
    reg_write(port_reg(0, MTU), 32'd1000, 4'h7);
    reg_write(port_reg(1, REGION_BASE), 32'd16, 4'h1);
    reg_write(GLOBAL_CTRL, 32'd1, 4'hE);
    reg_read(port_reg(0, MTU), data);
    reg_read(GLOBAL_CTRL, data);

    // Enable refused for each bad region
    configure_port(0, 0, 0, 512, 1024, 512);
    enable_port(0);
    reg_read(port_reg(0, STATUS), data);
    reg_read(port_reg(0, CTRL), data);
    reg_write(port_reg(0, REGION_SIZE), 36);
    enable_port(0);
    reg_read(port_reg(0, STATUS), data);
    reg_write(port_reg(0, REGION_SIZE), 64);
    reg_write(port_reg(0, REGION_BASE), 4);
    enable_port(0);
    reg_read(port_reg(0, STATUS), data);
    reg_write(port_reg(0, REGION_BASE), 2040);
    reg_write(port_reg(0, REGION_SIZE), 16);
    enable_port(0);
    reg_read(port_reg(0, STATUS), data);
    reg_write(port_reg(0, REGION_BASE), 0);
    reg_write(port_reg(0, REGION_SIZE), 24);
    enable_port(0);
    reg_read(port_reg(0, STATUS), data);
    reg_write(port_reg(0, CTRL), 0);
    reg_read(port_reg(0, STATUS), data);

    // Write and read waiting together: the write goes first
    reg_access(2, port_reg(2, PROBE_INTERVAL), 32'd777, 4'hF, 0, 0, 0, port_reg(2, PROBE_INTERVAL));
    if (axi_result_data != 777) fail(-1, $sformatf("read after the waiting write returned %0d", axi_result_data));

    // Address and data apart, responses held back
    reg_write(port_reg(3, TIMEOUT_EXTRA), 32'd300, 4'hF, 3, 0, 2);
    reg_write(port_reg(3, PROBE_INTERVAL), 32'd900, 4'hF, 0, 4, 0);
    reg_read(port_reg(3, TIMEOUT_EXTRA), data, 3);
    reg_read(port_reg(3, PROBE_INTERVAL), data, 1);

    // Traffic with losses, junk words and refused ACKs drives the counters
    for (p = 0; p < 4; p++) begin
      far_end[p].ack_delay_ps = 20000;
      far_end[p].echo_delay_ps = 80000;
      far_end[p].lose_permille = 40;
      far_end[p].junk_permille = 3;
      model[p].ready_mode = 1;
    end
    bring_up(4'hF, 512, 512, 1024, 400);
    reg_write(port_reg(1, REGION_BASE), 8);
    reg_write(port_reg(1, MTU), 64);
    reg_read(port_reg(1, REGION_BASE), data);
    reg_read(port_reg(1, MTU), data);
    start_sources(4'hF, 1, 16, 4);
    for (int round = 0; round < 6; round++) begin
      for (p = 0; p < 4; p++) begin
        reg_read(port_reg(p, NAKS), data);
        reg_read(port_reg(p, RX_ERRORS), data);
        reg_read(port_reg(p, NAKS), data);
        reg_read(port_reg(p, REPLAYS), data);
        reg_read(port_reg(p, FRAMES), data);
        reg_read(port_reg(p, SEQ), data);
        far_end[p].send_ack(far_end[p].expected + 12'd900);

        // NAKs past the newest frame and behind the oldest are discarded and counted
        if (round % 2 == 0) far_end[p].send_nak(far_end[p].expected + 12'd700);
        else far_end[p].send_nak(far_end[p].expected - 12'd1500);
      end
    end

    // Disable a port mid-traffic, then bring it back
    reg_write(port_reg(2, CTRL), 0);
    core_wait(200);
    reg_read(port_reg(2, STATUS), data);
    enable_port(2);
    wait_link(4'h4);
    core_wait(400);

    // Global enable off and on again
    reg_write(GLOBAL_CTRL, 0);
    core_wait(100);
    reg_write(GLOBAL_CTRL, 1);
    wait_link(4'hF);
    core_wait(300);
    for (p = 0; p < 4; p++) far_end[p].lose_permille = 0;
    for (p = 0; p < 4; p++) far_end[p].junk_permille = 0;
    stop_sources();
    drain();
    read_counters(4'hF);
    check_replay_totals(4'hF);
  endtask

  // Every unacknowledged frame of the port, and the one waiting at ingress, is at least this long
  function automatic bit long_frames_only(int p, int lines);
    if (model[p].ingress_open || (source[p].in_frame && source[p].lines < lines)) return 0;
    for (longint i = model[p].ack_index; i < model[p].next_index; i++)
      if (model[p].frames.exists(i) && model[p].frames[i].beats.size() < lines) return 0;
    return 1;
  endfunction

  // Live frames against a rate history that never reached egress. A NAK of the frame after
  // the newest one acknowledges a frame still arriving and ends the replay at once, and the
  // rest of that frame goes only to the pool. The short frames after it then meet holds of
  // the rate limit right after their first beat while the MAC is ready.
  task automatic head_lead_phase(int mask, int rounds);
    bit [63:0] word;
    bit [11:0] next_seq;
    bit all_replaying;
    bit done[4];
    longint start;
    for (int p = 0; p < 4; p++) if (mask[p]) model[p].ready_mode = 0;
    for (int round = 0; round < rounds; round++) begin

      // Start a replay under frames of two lines, each followed by an idle cycle, which leaves
      // a gap in the rate history every third cycle
      for (int p = 0; p < 4; p++) begin
        if (mask[p]) begin
          source[p].min_lines = 2;
          source[p].max_lines = 2;
          source[p].gap_min = 1;
          source[p].gap_max = 1;
          source[p].stop = 0;
        end
      end
      core_wait(100);
      for (int p = 0; p < 4; p++) if (mask[p]) far_end[p].lose_seq.push_back(far_end[p].expected + 12'd1);
      start = core_cycle;
      do begin
        core_wait(1);
        all_replaying = 1;
        for (int p = 0; p < 4; p++) if (mask[p] && !model[p].replay_certain()) all_replaying = 0;
      end while (!all_replaying && core_cycle < start + 2000);
      if (!all_replaying) fail(-1, "replays did not start under frames of two lines");
      core_wait(60);

      // One frame of MTU size, then short frames back to back
      for (int p = 0; p < 4; p++) begin
        if (mask[p]) begin
          source[p].directed_lines.push_back(32);
          source[p].min_lines = 2 + (round % 2);
          source[p].max_lines = 2 + (round % 2);
          source[p].gap_min = 0;
          source[p].gap_max = 0;
        end
      end

      // Send the NAK a few beats into that frame
      for (int p = 0; p < 4; p++) done[p] = !mask[p];
      start = core_cycle;
      while (!(done[0] && done[1] && done[2] && done[3]) && core_cycle < start + 400) begin
        core_wait(1);
        for (int p = 0; p < 4; p++) begin
          if (!done[p] && model[p].ingress_open && model[p].ingress_frame.beats.size() == 1 + round % 4 &&
              source[p].lines == 32) begin
            next_seq = model[p].seq_of(model[p].next_index);
            far_end[p].early_ack_sent = 1;
            far_end[p].expected = next_seq;
            far_end[p].nak_sent = 0;
            word = far_end[p].junk_bits();
            word[63:60] = RX_NAK;
            word[11:0] = next_seq;
            far_end[p].send_now(word);
            model[p].ready_mode = 3;
            $display("cycle %0d: port %0d NAK of frame %0d after the newest", core_cycle, p, next_seq);
            done[p] = 1;
          end
        end
      end
      if (!(done[0] && done[1] && done[2] && done[3])) fail(-1, "no frame of MTU size to acknowledge while arriving");

      // Hold the MAC until that frame has arrived, so that it is ready through the first short frames
      for (int p = 0; p < 4; p++) done[p] = !mask[p];
      start = core_cycle;
      while (!(done[0] && done[1] && done[2] && done[3]) && core_cycle < start + 400) begin
        core_wait(1);
        for (int p = 0; p < 4; p++) begin
          if (!done[p] && source[p].lines != 32) begin
            model[p].ready_mode = 0;
            done[p] = 1;
          end
        end
      end
      core_wait(200);

      // Restart each link before the next replay. The port takes a frame acknowledged before it
      // ever started at egress as started, and would count the next replay's new frames in REPLAYS.
      stop_sources();
      drain();
      for (int p = 0; p < 4; p++) begin
        if (mask[p]) begin
          reg_write(port_reg(p, CTRL), 0);
          enable_port(p);
        end
      end
      wait_link(mask);
    end
  endtask

  // NAK a frame partway through at egress, first a live one and then, in the replay that
  // follows, the next frame, which that replay sends for the first time. Both are aborted and
  // sent again whole, and REPLAYS counts each of them once.
  task automatic partway_nak_phase(int mask, int rounds);
    longint cut[4];
    bit all_done;
    longint start;
    $display("cycle %0d: NAKs partway through a frame", core_cycle);
    for (int p = 0; p < 4; p++) begin
      if (!mask[p]) continue;
      far_end[p].ack_delay_ps = 30000;
      model[p].ready_mode = 1;
      model[p].ready_phase = 5 * p;
      source[p].min_lines = model[p].mtu_lines() - 8;
      source[p].max_lines = model[p].mtu_lines();
      source[p].gap_min = 0;
      source[p].gap_max = 0;
      source[p].stop = 0;
      source[p].enabled = 1;
      cut[p] = model[p].aborts - model[p].empty_aborts;
    end
    for (int round = 0; round < rounds; round++) begin
      core_wait(300);
      for (int p = 0; p < 4; p++) begin
        if (!mask[p]) continue;
        far_end[p].nak_start_delay_ps = 4000 + 4000 * ((round + p) % 4);
        far_end[p].nak_on_start = 2;
      end
      start = core_cycle;
      do begin
        core_wait(4);
        all_done = 1;
        for (int p = 0; p < 4; p++) if (mask[p] && far_end[p].nak_on_start != 0) all_done = 0;
      end while (!all_done && core_cycle < start + 3000);
      if (!all_done) fail(-1, $sformatf("round %0d: NAKs on first beats not all sent", round));
    end
    core_wait(300);
    for (int p = 0; p < 4; p++) begin
      if (!mask[p]) continue;
      cut[p] = model[p].aborts - model[p].empty_aborts - cut[p];
      $display("port %0d: %0d frames cut partway through, %0d frames started again at egress so far", p, cut[p],
               model[p].resent_frames);
      if (cut[p] < 2 * rounds) fail(p, $sformatf("%0d frames cut partway through, expected %0d", cut[p], 2 * rounds));
    end
  endtask

  // First frame at or after the replay's position that has never started at egress, with the
  // replay far enough behind it that it cannot start that frame before a NAK sent now acts
  function automatic longint unsent_frame(int p, int skip);
    rrb_port_model m;
    longint position;
    longint first;
    int lines;
    m = model[p];
    if (!m.replay_active) return -1;
    position = m.rw_pending ? m.rw_index : m.eg_next;
    first = -1;
    lines = 0;
    for (longint i = position; i < m.next_index && first < 0; i++) begin
      if (!m.frames.exists(i)) return -1;
      if (!m.frames[i].first_moved && !m.frames[i].abort_moved) first = i;
      else lines += m.frames[i].beats.size();
    end
    if (first < 0 || lines < 32 || first + skip >= m.next_index) return -1;
    if (!m.frames[first + skip].complete) return -1;
    return first;
  endfunction

  // During a replay, NAK a frame that has never started at egress. With skip 0 it is the
  // first such frame. With skip N the NAK also acknowledges the N frames before it, which
  // never start at egress at all. Only frames sent before may count in REPLAYS.
  task automatic unsent_nak_phase(int mask, int skip);
    bit [63:0] word;
    longint first;
    bit done[4];
    bit all_done;
    longint start;
    $display("cycle %0d: NAKs of frames never sent, %0d skipped", core_cycle, skip);
    for (int p = 0; p < 4; p++) begin
      if (!mask[p]) continue;
      far_end[p].ack_delay_ps = 100000;
      model[p].ready_mode = 1;
      source[p].min_lines = 2;
      source[p].max_lines = 16;
      source[p].gap_max = 0;
      source[p].stop = 0;
      source[p].enabled = 1;
    end
    core_wait(300);

    // Start a replay and let frames that it has not yet sent pile up behind it
    for (int p = 0; p < 4; p++) begin
      done[p] = !mask[p];
      if (mask[p]) far_end[p].lose_seq.push_back(far_end[p].expected + 12'd1);
    end
    start = core_cycle;
    do begin
      core_wait(1);
      for (int p = 0; p < 4; p++) begin
        if (done[p]) continue;
        first = unsent_frame(p, skip);
        if (first < 0) continue;
        word = far_end[p].junk_bits();
        word[63:60] = RX_NAK;
        word[11:0] = model[p].seq_of(first + skip);
        far_end[p].send_now(word);
        far_end[p].expected = word[11:0];
        far_end[p].nak_sent = 0;
        $display("cycle %0d: port %0d NAK of frame %0d, %0d frames from %0d never sent", core_cycle, p,
                 word[11:0], skip, model[p].seq_of(first));
        done[p] = 1;
      end
      all_done = done[0] && done[1] && done[2] && done[3];
    end while (!all_done && core_cycle < start + 3000);
    if (!all_done) fail(-1, "no replay left frames never sent far enough behind it");
    core_wait(400);

    // Then a replay of frames that were sent before
    for (int p = 0; p < 4; p++) if (mask[p]) far_end[p].lose_seq.push_back(far_end[p].expected + 12'd2);
    core_wait(600);
  endtask

  // During a replay, once frames that it has not yet started have piled up behind it, stop
  // ingress at a frame boundary and NAK the frame after the newest. The NAK acknowledges
  // those frames, which never start at egress.
  task automatic past_newest_nak_phase(int mask);
    bit done[4];
    bit all_done;
    longint first[4];
    longint start;
    bit [11:0] seq;
    $display("cycle %0d: NAKs of the frame after the newest during a replay", core_cycle);
    for (int p = 0; p < 4; p++) begin
      if (!mask[p]) continue;
      source[p].stop = 0;
      source[p].enabled = 1;
    end
    core_wait(300);
    for (int p = 0; p < 4; p++) begin
      done[p] = !mask[p];
      first[p] = -1;
      if (mask[p]) far_end[p].lose_seq.push_back(far_end[p].expected + 12'd1);
    end
    start = core_cycle;
    do begin
      step_wait(1);
      for (int p = 0; p < 4; p++) begin
        if (done[p]) continue;

        // Lose another frame now and then, in case the replay has caught up with ingress
        if (first[p] < 0 && (core_cycle - start) % 800 == 799)
          far_end[p].lose_seq.push_back(far_end[p].expected + 12'd1);

        // Stop ingress once enough frames wait unsent behind the replay
        if (first[p] < 0) begin
          first[p] = unsent_frame(p, 0);
          if (first[p] >= 0) source[p].stop = 1;
          continue;
        end
        if (source[p].in_frame || model[p].ingress_open) continue;

        // Try again if the replay reached those frames meanwhile
        if (!model[p].frames.exists(first[p]) || model[p].frames[first[p]].first_moved ||
            model[p].frames[first[p]].abort_moved) begin
          first[p] = -1;
          source[p].stop = 0;
          continue;
        end
        seq = model[p].seq_of(model[p].next_index);
        send_nak_now(p, seq);
        far_end[p].expected = seq;
        far_end[p].nak_sent = 0;
        $display("cycle %0d: port %0d NAK of frame %0d, frames from %0d never sent", core_cycle, p, seq,
                 model[p].seq_of(first[p]));
        done[p] = 1;
      end
      all_done = done[0] && done[1] && done[2] && done[3];
    end while (!all_done && core_cycle < start + 4000);
    if (!all_done) fail(-1, "no replay left frames never sent far enough behind it");
    core_wait(40);
    for (int p = 0; p < 4; p++) if (mask[p]) source[p].stop = 0;
    core_wait(400);

    // Then a replay of frames that were sent before
    for (int p = 0; p < 4; p++) if (mask[p]) far_end[p].lose_seq.push_back(far_end[p].expected + 12'd2);
    core_wait(600);
  endtask

  // Two ports replay long runs of lines at once
  task automatic test_two_port_replay();
    for (int p = 0; p < 4; p++) begin
      far_end[p].ack_delay_ps = 150000;
      far_end[p].echo_delay_ps = 150000;
      model[p].ready_mode = 0;
    end
    bring_up(4'hF, 512, 1024, 1024, 512);
    start_sources(4'hF, 1, 32, 0);
    for (int round = 0; round < 6; round++) begin
      core_wait(400);
      far_end[round % 2 == 0 ? 0 : 2].lose_seq.push_back(far_end[round % 2 == 0 ? 0 : 2].expected);
      far_end[round % 2 == 0 ? 1 : 3].lose_seq.push_back(far_end[round % 2 == 0 ? 1 : 3].expected);
    end
    core_wait(400);
    stop_sources();
    drain();
    read_counters(4'hF);
    check_replay_totals(4'hF);

    // Forwarded first beats at the ingress rate limit
    head_lead_phase(4'hF, 2);
    read_counters(4'hF);
    check_replay_totals(4'hF);

    // NAKs of frames partway through at egress, and of the first frame never sent
    partway_nak_phase(4'hF, 2);
    unsent_nak_phase(4'hF, 0);
    stop_sources();
    drain();
    read_counters(4'hF);
    check_replay_totals(4'hF);
    for (int p = 0; p < 4; p++) begin
      far_end[p].ack_delay_ps = 150000;
      model[p].ready_mode = 0;
    end

    // Port 3 again with a region of two frames, so a freed line is reused at once
    reg_write(port_reg(3, CTRL), 0);
    core_wait(40);
    configure_port(3, 1536, 64, 1024, 400, 64);
    enable_port(3);
    wait_link(4'h8);
    start_sources(4'h8, 4, 32, 0);
    for (int round = 0; round < 3; round++) begin
      int seen;
      longint start;
      core_wait(300);

      // Leave only frames of MTU size unacknowledged. The released ACK acts some seven
      // cycles later, and the replay must still be in its first frame then.
      source[3].min_lines = 32;
      start = core_cycle;
      while (!long_frames_only(3, 32) && core_cycle < start + 2000) core_wait(1);
      if (!long_frames_only(3, 32)) fail(3, "frames shorter than the MTU still unacknowledged");

      // Hold the ACKs until a timeout replay starts, then acknowledge every
      // frame that the replay has still to send
      seen = model[3].timeouts_seen;
      far_end[3].hold_acks = 1;
      start = core_cycle;
      while (model[3].timeouts_seen == seen && core_cycle < start + 3000) core_wait(1);
      if (model[3].timeouts_seen == seen) fail(3, "no timeout while the ACKs were held");
      $display("cycle %0d: timeout replay of port 3 seen, held ACK released", core_cycle);
      far_end[3].release_acks();
      seen = int'(model[3].ack_index);
      start = core_cycle;
      while (model[3].ack_index == seen && core_cycle < start + 200) core_wait(1);
      if (model[3].eg_next >= model[3].ack_index)
        fail(3, "the ACK covered no frame that the replay had still to send");
      source[3].min_lines = 4;
    end
    core_wait(400);
    stop_sources();
    drain();
    read_counters(4'h8);
    check_replay_totals(4'hF);
  endtask

  // Core reset alone in mid-traffic, with an access across it
  task automatic test_reset_core();
    bit [31:0] data;
    int taken;
    for (int p = 0; p < 4; p++) begin
      far_end[p].ack_delay_ps = 30000;
      far_end[p].echo_delay_ps = 60000;
      model[p].ready_mode = 1;
    end
    bring_up(4'hF, 512, 512, 1024, 512);
    start_sources(4'hF, 1, 16, 2);
    core_wait(800);

    // Read across the reset
    taken = axi_address_taken;
    fork
      reg_read(port_reg(1, NAKS), data);
      begin
        while (axi_address_taken <= taken) @(posedge core_clk);
        core_reset_pulse(24);
      end
    join
    if (axi_result_resp != SLVERR || data != 0)
      fail(-1, $sformatf("read across a core reset answered %0d with 0x%0h", axi_result_resp, data));

    // First access after the reset
    core_wait(4);
    reg_read(port_reg(1, MTU), data);
    reg_read(port_reg(3, CTRL), data);
    for (int p = 0; p < 4; p++) reg_read(port_reg(p, RX_DROPPED), data);
    read_counters(4'hF);
    bring_up(4'hF, 512, 512, 1024, 512);
    core_wait(800);

    // Write across a second reset
    taken = axi_address_taken;
    fork
      reg_write(port_reg(0, PROBE_INTERVAL), 32'd2000);
      begin
        while (axi_address_taken <= taken) @(posedge core_clk);
        core_reset_pulse(16);
      end
    join
    if (axi_result_resp != SLVERR) fail(-1, $sformatf("write across a core reset answered %0d", axi_result_resp));
    // A write across a reset may or may not have taken effect, so read another register
    core_wait(4);
    reg_read(port_reg(0, CTRL), data);

    // Write whose address is taken before a reset and its data after it
    taken = axi_address_taken;
    fork
      reg_write(port_reg(2, TIMEOUT_EXTRA), 32'd1234, 4'hF, 0, 12, 0);
      begin
        while (axi_address_taken <= taken) @(posedge core_clk);
        core_reset_pulse(16);
      end
    join
    if (axi_result_resp != SLVERR)
      fail(-1, $sformatf("write with its address taken before a core reset answered %0d", axi_result_resp));
    core_wait(4);
    reg_read(port_reg(2, MTU), data);
    bring_up(4'hF, 512, 512, 1024, 512);
    core_wait(600);
    stop_sources();
    drain();
    read_counters(4'hF);
    check_replay_totals(4'hF);
  endtask

  // Cfg reset alone in mid-traffic
  task automatic test_reset_cfg();
    bit [31:0] data;
    int taken;
    for (int p = 0; p < 4; p++) begin
      far_end[p].ack_delay_ps = 30000;
      far_end[p].echo_delay_ps = 60000;
      far_end[p].lose_permille = 20;
      model[p].ready_mode = 1;
    end
    bring_up(4'hF, 512, 512, 1024, 512);
    start_sources(4'hF, 1, 16, 2);
    core_wait(600);
    for (int round = 0; round < 3; round++) begin
      taken = axi_address_taken;
      fork
        reg_read(port_reg(round, SEQ), data);
        begin
          while (axi_address_taken <= taken) @(posedge core_clk);
          cfg_reset_pulse(16 + round);
        end
      join
      #(0.1);
      axi_rready = 0;
      axi_idle_pins();

      // First access in the first cycle after the reset ends
      cfg_wait(4);
      reg_write(port_reg(round, TIMEOUT_EXTRA), 32'd600 + round);
      reg_read(port_reg(round, TIMEOUT_EXTRA), data);
      core_wait(500);
    end
    for (int p = 0; p < 4; p++) far_end[p].lose_permille = 0;
    stop_sources();
    drain();
    read_counters(4'hF);
    check_replay_totals(4'hF);
  endtask

  // Each receive reset alone in mid-traffic
  task automatic test_reset_rx();
    bit [31:0] data;
    for (int p = 0; p < 4; p++) begin
      far_end[p].ack_delay_ps = 30000;
      far_end[p].echo_delay_ps = 60000;
      model[p].ready_mode = 1;
    end
    bring_up(4'hF, 512, 512, 1024, 200);
    start_sources(4'hF, 1, 16, 2);
    core_wait(600);
    for (int p = 0; p < 4; p++) begin
      // Keep the crossing quiet around the edges of the reset
      far_end[p].hold_all = 1;
      core_wait(16);
      rx_send_in_reset[p] = 1;
      rx_reset_assert(p);
      core_wait(8);
      far_end[p].hold_all = 0;
      far_end[p].ack_delay_ps = 0;
      core_wait(20);
      reg_read(port_reg(p, STATUS), data);
      repeat ((p == 1) ? 900 : 40) @(posedge rx_clk[p]);
      far_end[p].hold_all = 1;
      repeat (3) @(posedge rx_clk[p]);
      rx_reset_release(p);
      rx_send_in_reset[p] = 0;
      far_end[p].flush();

      // Send a junk word in the first cycle after the reset ends. Words that act
      // wait until the 16 cycles in which a word may be dropped have passed.
      repeat (3) @(posedge rx_clk[p]);
      @(negedge rx_clk[p]);
      far_end[p].hold_acting = 1;
      far_end[p].hold_all = 0;
      far_end[p].ack_delay_ps = 30000;
      far_end[p].send_now({4'd0, 60'd0});
      repeat (17) @(posedge rx_clk[p]);
      far_end[p].hold_acting = 0;
      far_end[p].send_now({4'(RX_ACK), 48'd0, 12'(far_end[p].expected - 12'd1)});
      core_wait(12);
      model[p].rx_in_reset = 0;
      model[p].note_status();
      core_wait(30);
      reg_read(port_reg(p, STATUS), data);
      reg_read(port_reg(p, RX_DROPPED), data);
      reg_read(port_reg(p, SEQ), data);
      core_wait(400);
    end
    stop_sources();
    drain();
    read_counters(4'hF);
    check_replay_totals(4'hF);
  endtask

  bit stale_echo_sent[4];

  task automatic stale_start_echo(int p, bit [15:0] timestamp);
    bit [63:0] word;
    bit [31:0] data;
    stale_echo_sent[p] = 0;
    while (model[p].link != LINK_START) core_wait(1);
    core_wait(model[p].probe_interval / 2);
    if (model[p].link != LINK_START || model[p].first_start_count != 0) return;
    word = far_end[p].junk_bits();
    word[63:60] = RX_ECHO;
    word[43:32] = far_end[p].expected - 12'd37;
    word[16] = 1;
    word[15:0] = timestamp;
    far_end[p].send_now(word);
    stale_echo_sent[p] = 1;
    $display("cycle %0d port %0d: stale start echo with timestamp %0d sent", core_cycle, p, timestamp);
    core_wait(40);
    if (model[p].link != LINK_START) fail(p, "model left link start on a stale echo");
    reg_read(port_reg(p, STATUS), data);
  endtask

  // Core reset while the far end keeps its sequence and ACKs are in flight
  task automatic test_link_start();
    bit [31:0] data;
    for (int p = 0; p < 4; p++) begin
      far_end[p].ack_delay_ps = 120000;
      far_end[p].echo_delay_ps = 150000;
      model[p].ready_mode = 1;
    end

    // The first link-start probe of port 3 goes unanswered
    far_end[3].answer_start_probes = 0;
    fork
      begin
        core_wait(700);
        far_end[3].answer_start_probes = 1;
      end
    join_none
    bring_up(4'hF, 512, 512, 600, 512);
    for (int p = 0; p < 4; p++) reg_read(port_reg(p, SEQ), data);
    start_sources(4'hF, 1, 16, 0);
    for (int round = 0; round < 2; round++) begin
      bit [15:0] earlier_ts[4];
      core_wait(700);
      for (int p = 0; p < 4; p++) earlier_ts[p] = model[p].first_start_ts;
      core_reset_pulse(16);

      // The second bring-up repeats the cycle offsets of the first, so the first
      // link-start probe repeats its timestamp. A stale start echo of the earlier
      // probe then arrives before the new probe leaves and must be discarded.
      if (round == 1) begin
        for (int p = 0; p < 4; p++) begin
          fork
            automatic int q = p;
            stale_start_echo(q, earlier_ts[q]);
          join_none
        end
      end
      reg_read(port_reg(0, SEQ), data);
      bring_up(4'hF, 512, 512, 600, 512);
      for (int p = 0; p < 4; p++) reg_read(port_reg(p, SEQ), data);
      for (int p = 0; p < 4; p++) reg_read(port_reg(p, RX_ERRORS), data);
      if (round == 1) begin
        for (int p = 0; p < 4; p++) begin
          if (model[p].first_start_ts != earlier_ts[p])
            fail(p, $sformatf("first link-start probe timestamp %0d did not repeat %0d", model[p].first_start_ts,
                              earlier_ts[p]));
          if (!stale_echo_sent[p]) fail(p, "stale start echo not sent before the first link-start probe");
        end
      end
    end
    core_wait(600);

    // Disable and enable realign the link as well
    reg_write(port_reg(1, CTRL), 0);
    core_wait(300);
    enable_port(1);
    wait_link(4'h2);
    core_wait(500);
    stop_sources();
    drain();
    read_counters(4'hF);
    check_replay_totals(4'hF);
    idle_gate_phase(4'hF);
  endtask

  // Every unacknowledged frame of the port is complete and at most this long
  function automatic bit short_frames_only(int p, int lines);
    if (model[p].ingress_open) return 0;
    for (longint i = model[p].ack_index; i < model[p].next_index; i++)
      if (model[p].frames.exists(i) && model[p].frames[i].beats.size() > lines) return 0;
    return 1;
  endfunction

  // Long round trip with a 9600-byte MTU
  task automatic test_long_link();
    bit [31:0] data;
    for (int p = 0; p < 4; p++) begin
      far_end[p].ack_delay_ps = 420000;
      far_end[p].echo_delay_ps = 420000;
      model[p].ready_mode = 1;
      model[p].probe_slack = 1200;
    end
    bring_up(4'h3, 1024, 9600, 2048, 2000);
    start_sources(4'h3, 1, 300, 0);

    // Acknowledge long frames of port 1 while they still arrive
    source[1].min_lines = 64;
    far_end[1].ack_on_start = 6;
    core_wait(4000);
    if (model[1].acks_while_arriving == 0) fail(1, "no frame was acknowledged while it still arrived");
    $display("port 1: %0d frames acknowledged while they still arrived", model[1].acks_while_arriving);
    for (int p = 0; p < 2; p++) check_rtt_window(p);

    // Descriptors run out before the window with one-line frames and no ACKs
    for (int p = 0; p < 2; p++) begin
      reg_write(port_reg(p, TIMEOUT_EXTRA), 16'hFFFF);
      source[p].min_lines = 1;
      source[p].max_lines = 1;
    end
    source[1].min_lines = 8;
    source[1].max_lines = 8;
    core_wait(400);

    // Wait for the ACKs of the long frames, which would otherwise fill port 0's window first
    begin
      longint start;
      start = core_cycle;
      while (!short_frames_only(0, 1) && core_cycle < start + 4000) core_wait(1);
      if (!short_frames_only(0, 1)) fail(0, "long frames still unacknowledged before the descriptor limit test");
    end
    far_end[0].answer_frames = 0;
    far_end[1].answer_frames = 0;
    core_wait(1200);

    // ACKs still on the link can free descriptors for another round trip
    begin
      longint start;
      start = core_cycle;
      while (model[0].next_index - model[0].ack_index < DESCRIPTORS && core_cycle < start + 1500) core_wait(1);
    end
    core_wait(100);
    reg_read(port_reg(0, SEQ), data);
    if (model[0].next_index - model[0].ack_index != DESCRIPTORS)
      fail(0, $sformatf("%0d frames unacknowledged, expected the descriptor limit of %0d",
                        model[0].next_index - model[0].ack_index, DESCRIPTORS));
    far_end[0].answer_frames = 1;
    far_end[0].send_nak(far_end[0].expected);
    model[0].ready_mode = 0;

    // Check that port 1 stopped on a full window, which a line never freed would cut short
    if (model[1].unacked_lines + model[1].mtu_lines() + 8 <= model[1].window_lo())
      fail(1, $sformatf("admission stopped with %0d lines unacknowledged, window %0d, MTU %0d lines",
                        model[1].unacked_lines, model[1].window_lo(), model[1].mtu_lines()));
    far_end[1].answer_frames = 1;
    far_end[1].send_nak(far_end[1].expected);
    core_wait(2000);
    stop_sources();
    drain(30000);
    read_counters(4'h3);
    check_replay_totals(4'h3);
  endtask

  task automatic frame_lines(int mask, int min_lines, int max_lines);
    for (int p = 0; p < 4; p++) begin
      if (!mask[p]) continue;
      source[p].min_lines = min_lines;
      source[p].max_lines = max_lines;
      source[p].gap_max = 0;
    end
  endtask

  // Losses, corrupted words, dropped NAKs and timeouts
  task automatic test_lossy_link();
    rx_period_ns[0] = 1.066560;
    rx_period_ns[1] = 1.066773;
    rx_period_ns[2] = 1.066600;
    rx_period_ns[3] = 1.066700;
    for (int p = 0; p < 4; p++) begin
      far_end[p].ack_delay_ps = 25000 + 10000 * p;
      far_end[p].echo_delay_ps = 50000 + 20000 * p;
      far_end[p].lose_permille = 60;
      far_end[p].drop_nak_permille = 400;
      far_end[p].drop_ack_permille = 100;
      far_end[p].junk_permille = 2;
      model[p].ready_mode = (p % 2 == 0) ? 1 : 2;
      model[p].ready_permille = 800;
      model[p].probe_slack = 600;
    end
    bring_up(4'hF, 512, 512, 512, 100);
    start_sources(4'hF, 1, 16, 6);
    for (int round = 0; round < 8; round++) begin
      core_wait(700);
      for (int p = 0; p < 4; p++) begin
        bit [31:0] data;
        reg_read(port_reg(p, TIMEOUTS), data);
        reg_read(port_reg(p, NAKS), data);
        if (round % 3 == 0) reg_read(port_reg(p, RX_ERRORS), data);
      end
    end
    for (int p = 0; p < 4; p++) begin
      far_end[p].lose_permille = 0;
      far_end[p].drop_nak_permille = 0;
      far_end[p].drop_ack_permille = 0;
      far_end[p].junk_permille = 0;
    end

    // One-line frames at line rate
    $display("cycle %0d: one-line frames", core_cycle);
    frame_lines(4'hF, 1, 1);
    core_wait(1200);

    // Stale NAKs in every idle receive cycle
    $display("cycle %0d: stale NAKs", core_cycle);
    frame_lines(4'hF, 1, 16);
    for (int p = 0; p < 4; p++) far_end[p].stale_naks = 400;
    core_wait(1200);
    for (int p = 0; p < 4; p++)
      if (far_end[p].stale_naks != 0) fail(p, "stale NAKs not all sent");

    // Replay frames of one and two lines, then send stale NAKs under one-line frames
    $display("cycle %0d: short frames replayed", core_cycle);
    frame_lines(4'hF, 1, 2);
    for (int p = 0; p < 4; p++) far_end[p].lose_permille = 30;
    core_wait(1200);
    $display("cycle %0d: stale NAKs under one-line frames", core_cycle);
    frame_lines(4'hF, 1, 1);
    for (int p = 0; p < 4; p++) begin
      far_end[p].lose_permille = 0;
      far_end[p].stale_naks = 400;
    end
    core_wait(1200);

    // Put every stale NAK on one descriptor macro, first the even and then the odd one, so
    // that its queued writes drain only in the cycles that the crossing leaves free. Lost
    // frames make replays fetch the descriptors written meanwhile.
    for (int parity = 0; parity < 2; parity++) begin
      $display("cycle %0d: stale NAKs of parity %0d under one-line frames", core_cycle, parity);
      for (int p = 0; p < 4; p++) begin
        far_end[p].stale_nak_parity = parity;
        far_end[p].stale_naks = 400;
        far_end[p].lose_permille = 30;
      end
      core_wait(600);
    end
    for (int p = 0; p < 4; p++) begin
      far_end[p].stale_nak_parity = -1;
      far_end[p].lose_permille = 0;
    end
    stop_sources();
    drain();
    read_counters(4'hF);
    for (int p = 0; p < 4; p++) begin
      check_replay_total(p);
      if (model[p].timeouts_seen == 0) fail(p, "no replay timeout was seen");
    end
  endtask

  // Offer every port frames of the given length, each followed by a one-line frame
  task automatic offer_mix(int lines);
    for (int p = 0; p < 4; p++) begin
      source[p].directed_lines.delete();
      for (int i = 0; i < 4000; i++) source[p].directed_lines.push_back((i % 2 == 0) ? lines : 1);
      source[p].gap_max = 0;
      source[p].stop = 0;
      source[p].enabled = 1;
    end
  endtask

  // Count ingress and egress lines over one window and hold both to line rate. In live
  // mode the ingress count may trail the egress count by the LIVE_SKID beats that the
  // cut-through path can hold at either end of the window, so it is allowed those.
  task automatic check_mix_rate(int lines, bit replaying);
    int window_cycles;
    int offered_in;
    int permille_in;
    int permille_out;
    int slack;
    string mode;
    mode = replaying ? "replay" : "live";
    slack = replaying ? 0 : LIVE_SKID;
    window_cycles = 36 * 100;
    for (int p = 0; p < 4; p++) begin
      model[p].rate_in_moves = 0;
      model[p].rate_out_moves = 0;
      model[p].rate_out_offered = 0;
      model[p].rate_cycles = 0;
      model[p].rate_replay_cycles = 0;
      model[p].rate_window = 1;
    end
    core_wait(window_cycles);
    offered_in = window_cycles * RATE_BEATS / RATE_CYCLES;
    for (int p = 0; p < 4; p++) begin
      model[p].rate_window = 0;
      permille_in = int'((model[p].rate_in_moves * 1000 + offered_in / 2) / offered_in);
      permille_out = int'((model[p].rate_out_moves * 1000 + model[p].rate_out_offered / 2) /
                          model[p].rate_out_offered);
      $display("port %0d: %0d+1 lines, %s, ingress %0d of %0d lines (%0d permille), egress %0d of %0d (%0d permille)",
               p, lines, mode, model[p].rate_in_moves, offered_in, permille_in, model[p].rate_out_moves,
               model[p].rate_out_offered, permille_out);
      if (replaying)
        $display("port %0d: replay in %0d of %0d cycles, last frame %0d cycles behind ingress", p,
                 model[p].rate_replay_cycles, window_cycles, model[p].last_sof_lag);
      if (replaying && model[p].rate_replay_cycles < window_cycles)
        fail(p, $sformatf("%0d+1 lines: the replay lasted %0d cycles of the %0d-cycle window", lines,
                          model[p].rate_replay_cycles, window_cycles));
      if (!replaying && model[p].rate_replay_cycles > 0)
        fail(p, $sformatf("%0d+1 lines: a replay ran in the live window", lines));
      if (model[p].rate_in_moves + slack < offered_in && permille_in < 1000)
        fail(p, $sformatf("%0d+1 lines, %s: ingress line rate %0d permille", lines, mode, permille_in));
      if (permille_out < 1000)
        fail(p, $sformatf("%0d+1 lines, %s: egress line rate %0d permille", lines, mode, permille_out));
    end
  endtask

  // Lose a frame on every port once the mix has settled, and measure the replay that follows
  task automatic mix_replay_window(int lines);
    int rewinds[4];
    bit all_replaying;
    longint start;
    $display("cycle %0d: frames of %0d and one lines, replay", core_cycle, lines);
    offer_mix(lines);
    core_wait(300);
    for (int p = 0; p < 4; p++) begin
      rewinds[p] = model[p].rewinds;
      far_end[p].lose_seq.push_back(far_end[p].expected + 12'd4);
    end
    start = core_cycle;
    do begin
      core_wait(8);
      all_replaying = 1;
      for (int p = 0; p < 4; p++) if (model[p].rewinds == rewinds[p]) all_replaying = 0;
    end while (!all_replaying && core_cycle < start + 2000);
    if (!all_replaying) fail(-1, "replays did not start on every port");
    core_wait(144);
    check_mix_rate(lines, 1);
  endtask

  task automatic mix_bring_up();
    for (int p = 0; p < 4; p++) begin
      far_end[p].ack_delay_ps = 50000;
      far_end[p].echo_delay_ps = 200000;
      model[p].ready_mode = 1;
      model[p].ready_phase = 7 * p;
    end
    bring_up(4'hF, 512, 1024, 1024, 512);
  endtask

  task automatic mix_finish();
    stop_sources();
    drain();
    read_counters(4'hF);
    check_replay_totals(4'hF);
  endtask

  // Frames of one to eight lines, each followed by a one-line frame, at line rate
  task automatic test_frame_mix();
    int live_patterns[5] = '{1, 2, 3, 4, 8};
    int replay_patterns[4] = '{2, 3, 4, 8};
    mix_bring_up();

    // Live traffic
    foreach (live_patterns[i]) begin
      $display("cycle %0d: frames of %0d and one lines, live", core_cycle, live_patterns[i]);
      offer_mix(live_patterns[i]);
      core_wait(400);
      check_mix_rate(live_patterns[i], 0);
    end

    // Drain the port before each replay. A rewind during a replay adds to its lag behind
    // ingress, and by the third the unacknowledged lines reach the window, which then holds
    // ingress back.
    foreach (replay_patterns[i]) begin
      $display("cycle %0d: draining before the replay", core_cycle);
      stop_sources();
      drain();
      mix_replay_window(replay_patterns[i]);
    end

    // Stop each port while its walker frees one-line frames, and enable it again at once
    stop_sources();
    drain();
    offer_mix(1);
    core_wait(400);
    for (int p = 0; p < 4; p++) begin
      $display("cycle %0d: port %0d stopped under one-line frames", core_cycle, p);
      reg_write(port_reg(p, CTRL), 0);
      enable_port(p);
      wait_link(1 << p);
      core_wait(200);
    end
    mix_finish();
  endtask

  // Rewinds during a replay with frames of any length
  task automatic test_rewind_rate();
    for (int p = 0; p < 4; p++) begin
      far_end[p].echo_delay_ps = 400000;
      model[p].ready_mode = 1;
    end
    bring_up(4'hF, 512, 512, 1024, 512);
    rewind_rate_phase(4'hF, 3, 1);
    stop_sources();
    drain();
    read_counters(4'hF);
    check_replay_totals(4'hF);
  endtask

  // NAKs that acknowledge frames never sent at egress, then replays of frames sent before
  task automatic test_unsent_nak();
    for (int p = 0; p < 4; p++) begin
      far_end[p].ack_delay_ps = 100000;
      far_end[p].echo_delay_ps = 150000;
      model[p].ready_mode = 1;
      model[p].ready_phase = 7 * p;
    end
    bring_up(4'hF, 512, 1024, 1024, 512);
    start_sources(4'hF, 2, 16, 0);
    for (int round = 0; round < 3; round++) begin
      if (round < 2) unsent_nak_phase(4'hF, 2);
      else past_newest_nak_phase(4'hF);
      for (int p = 0; p < 4; p++) begin
        bit [31:0] data;
        reg_read(port_reg(p, REPLAYS), data);
      end
    end
    stop_sources();
    drain();
    read_counters(4'hF);
    check_replay_totals(4'hF);
  endtask

  // One-line frames alone during a replay, which the descriptor reads hold below line rate
  task automatic test_one_line_replay();
    mix_bring_up();
    mix_replay_window(1);
    mix_finish();
  endtask

  // Hold the ACKs while NAKs outside the window take one descriptor macro in every idle
  // receive cycle, so that its writes wait two deep and each one leaves the queue in the
  // cycle in which the write ahead of it reaches the macro. A replay takes a start line
  // from the descriptor only for the frame that a NAK or timeout names, so every frame of
  // that parity is then named by a NAK of its own.
  task automatic queued_write_phase(int parity);
    int timeouts[4];
    bit [11:0] named[4][$];
    longint start;
    bit waiting;
    $display("cycle %0d: ACKs held, NAKs outside the window on descriptor parity %0d", core_cycle, parity);
    for (int p = 0; p < 4; p++) begin
      timeouts[p] = model[p].timeouts_seen;
      far_end[p].hold_acks = 1;
      far_end[p].stale_nak_parity = parity;
      far_end[p].stale_naks = 1000000;
    end
    start_sources(4'hF, 1, 1, 0);

    // Wait for a replay timeout at every port
    start = core_cycle;
    do begin
      core_wait(16);
      waiting = 0;
      for (int p = 0; p < 4; p++) if (model[p].timeouts_seen == timeouts[p]) waiting = 1;
    end while (waiting && core_cycle < start + 6000);
    for (int p = 0; p < 4; p++) begin
      far_end[p].stale_naks = 0;
      far_end[p].stale_nak_parity = -1;
      if (model[p].timeouts_seen == timeouts[p]) fail(p, "no replay timeout with the ACKs held");
    end
    core_wait(100);

    // Name each unacknowledged frame of the parity in turn, oldest first
    for (int p = 0; p < 4; p++) begin
      for (longint i = model[p].ack_index; i < model[p].next_index; i++)
        if (model[p].seq_of(i) % 2 == parity) named[p].push_back(model[p].seq_of(i));
      $display("cycle %0d port %0d: %0d frames unacknowledged, NAKs of the %0d of parity %0d", core_cycle, p,
               model[p].next_index - model[p].ack_index, named[p].size(), parity);
      if (named[p].size() < 32) fail(p, "fewer than 32 frames of the parity to name");
    end
    while (named[0].size() + named[1].size() + named[2].size() + named[3].size() > 0) begin
      for (int p = 0; p < 4; p++) if (named[p].size() > 0) send_nak_now(p, named[p].pop_front());
      core_wait(40);
    end

    // Release the ACKs and drain
    for (int p = 0; p < 4; p++) far_end[p].release_acks();
    stop_sources();
    drain();
  endtask

  task automatic test_queued_descriptors();
    for (int p = 0; p < 4; p++) begin
      far_end[p].ack_delay_ps = 30000;
      far_end[p].echo_delay_ps = 100000;
    end
    bring_up(4'hF, 512, 512, 1024, 100);
    start_sources(4'hF, 1, 4, 0);
    core_wait(600);
    stop_sources();
    drain();
    for (int parity = 0; parity < 2; parity++) queued_write_phase(parity);
    read_counters(4'hF);
    check_replay_totals(4'hF);
  endtask

  //--------------------------------------------------------------------
  // Directed retry cases on port 0

  // Egress moves of port 0
  bit log_moves = 0;
  longint move_cycle[$];
  bit move_probe[$];
  bit move_sof[$];
  bit move_abort[$];
  bit [11:0] move_seq[$];

  always @(posedge core_clk) begin
    if (log_moves && egr_valid[0] && egr_ready[0]) begin
      move_cycle.push_back(core_cycle);
      move_probe.push_back(egr_probe[0]);
      move_sof.push_back(egr_sof[0]);
      move_abort.push_back(egr_abort[0]);
      move_seq.push_back(egr_seq[0]);
    end
  end

  function automatic void clear_moves();
    move_cycle.delete();
    move_probe.delete();
    move_sof.delete();
    move_abort.delete();
    move_seq.delete();
  endfunction

  // Wait between edges, where the pins hold the values of the next edge
  task automatic step_wait(int count = 1);
    repeat (count) @(negedge core_clk);
  endtask

  function automatic void send_nak_now(int p, bit [11:0] seq);
    bit [63:0] word;
    word = far_end[p].junk_bits();
    word[63:60] = RX_NAK;
    word[11:0] = seq;
    far_end[p].send_now(word);
  endfunction

  function automatic void send_ack_now(int p, bit [11:0] seq);
    bit [63:0] word;
    word = far_end[p].junk_bits();
    word[63:60] = RX_ACK;
    word[11:0] = seq;
    far_end[p].send_now(word);
  endfunction

  // Echo whose sample is about the given cycles when it leaves the crossing, which is
  // about six cycles from now plus the receive cycles that it waits behind others
  function automatic bit [63:0] echo_word(int p, int sample, int behind);
    bit [63:0] word;
    longint leave;
    leave = core_cycle + 6 + (behind * 6) / 5;
    word = far_end[p].junk_bits();
    word[63:60] = RX_ECHO;
    word[43:32] = far_end[p].expected;
    word[16] = 0;
    word[15:0] = 16'(leave - model[p].delta_min - sample);
    return word;
  endfunction

  // Offer frames of the given lengths, with a gap after each, and wait until the last is taken
  task automatic offer_frames(int p, int lines[$], int gap, int limit = 4000);
    longint start;
    source[p].gap_min = gap;
    source[p].gap_max = (gap > 0) ? gap : -1;
    foreach (lines[i]) source[p].directed_lines.push_back(lines[i]);
    source[p].stop = 0;
    source[p].enabled = 1;
    start = core_cycle;
    while ((source[p].directed_lines.size() > 0 || source[p].in_frame) && core_cycle < start + limit) step_wait(1);
    source[p].stop = 1;
    if (source[p].directed_lines.size() > 0 || source[p].in_frame)
      fail(p, $sformatf("directed frames not taken at ingress in %0d cycles", limit));
  endtask

  // Wait until the far end has accepted the given number of frames
  task automatic wait_accepted(int p, int count, int limit);
    longint start;
    start = core_cycle;
    while (far_end[p].frames_accepted < count && core_cycle < start + limit) step_wait(4);
    if (far_end[p].frames_accepted < count)
      fail(p, $sformatf("far end at %0d frames after %0d cycles, expected %0d", far_end[p].frames_accepted, limit,
                        count));
  endtask

  // Wait for the NAK or timeout in flight to act, and return its cycle
  task automatic wait_rewind(int p, int rewinds, output longint cycle);
    longint start;
    start = core_cycle;
    while (model[p].rewinds == rewinds && core_cycle < start + 200) step_wait(1);
    if (model[p].rewinds == rewinds) fail(p, "NAK did not act within 200 cycles");
    cycle = model[p].rewind_cycle;
  endtask

  // One frame of 512 lines that takes longer to leave than the replay timeout, then
  // short frames behind it
  task automatic test_long_frame_timeout();
    bit [31:0] data;
    longint start;
    int accepted;
    far_end[0].ack_delay_ps = 20000;
    far_end[0].echo_delay_ps = 50000;
    model[0].ready_mode = 1;
    bring_up(1, 1024, 16383, 2048, 512);
    reg_read(port_reg(0, RTT), data);
    $display("cycle %0d: RTT %0d, replay timeout %0d cycles", core_cycle, data, 2 * data + 512);

    // Offer the long frame and eight short ones
    accepted = far_end[0].frames_accepted;
    source[0].gap_max = -1;
    source[0].directed_lines.push_back(512);
    repeat (8) source[0].directed_lines.push_back(4);
    source[0].stop = 0;
    source[0].enabled = 1;
    start = core_cycle;
    while (far_end[0].frames_accepted < accepted + 9 && core_cycle < start + 8000) step_wait(16);
    $display("cycle %0d: %0d of 9 frames delivered, %0d replay timeouts, %0d aborts", core_cycle,
             far_end[0].frames_accepted - accepted, model[0].timeouts_seen, model[0].aborts);
    if (far_end[0].frames_accepted == accepted) begin
      fail(0, $sformatf("frame of 512 lines not delivered in %0d cycles, %0d replay timeouts", core_cycle - start,
                        model[0].timeouts_seen));
      return;
    end
    if (far_end[0].frames_accepted < accepted + 9) begin
      fail(0, $sformatf("%0d frames behind the long frame not delivered", accepted + 9 - far_end[0].frames_accepted));
      return;
    end
    drain();
    read_counters(1);
    check_replay_totals(1);
  endtask

  // NAKs of the next sequence number on an idle port, just before a frame starts
  task automatic next_sequence_phase();
    int lengths[$] = '{8, 1, 2, 3, 4, 5};
    for (int offset = 0; offset < 8; offset++) begin
      int errors;
      int accepted;
      int rewinds;
      longint nak_cycle;
      longint first;
      longint taken;
      errors = error_count;
      accepted = far_end[0].frames_accepted;
      rewinds = model[0].rewinds;
      first = model[0].next_index;
      send_nak_now(0, model[0].seq_of(first));
      step_wait(offset);
      fork
        offer_frames(0, lengths, 40);
        wait_rewind(0, rewinds, nak_cycle);
        begin
          while (model[0].next_index == first) step_wait(1);
          taken = model[0].frames[first].sof_cycle;
        end
      join
      wait_accepted(0, accepted + 6, 2000);
      $display("cycle %0d: NAK of %0d left the crossing at %0d, first beat of the eight-line frame taken at %0d, %0d errors",
               core_cycle, model[0].seq_of(first), nak_cycle, taken, error_count - errors);
      drain(2000);
    end
  endtask

  // NAKs of the frame after one still arriving, with the frame before it open at egress
  task automatic arriving_phase();
    for (int round = 0; round < 6; round++) begin
      int errors;
      int rewinds;
      longint nak_cycle;
      longint start;
      bit [11:0] next_seq;
      errors = error_count;
      model[0].ready_mode = 1;
      source[0].min_lines = 32;
      source[0].max_lines = 32;
      source[0].gap_min = 0;
      source[0].gap_max = 0;
      source[0].stop = 0;
      source[0].enabled = 1;
      step_wait(150);

      // Hold the MAC once the next frame has its first beats in
      start = core_cycle;
      while (!(model[0].ingress_open && model[0].ingress_frame.beats.size() == 1 + round % 3 && model[0].eg_open &&
               model[0].eg_frame.index + 1 == model[0].ingress_frame.index) && core_cycle < start + 400)
        step_wait(1);
      if (!model[0].ingress_open || !model[0].eg_open) begin
        fail(0, "no frame open at egress ahead of a frame still arriving");
        continue;
      end
      model[0].ready_mode = 3;
      next_seq = model[0].seq_of(model[0].next_index);
      far_end[0].early_ack_sent = 1;
      far_end[0].expected = next_seq;
      far_end[0].nak_sent = 0;
      rewinds = model[0].rewinds;
      send_nak_now(0, next_seq);
      wait_rewind(0, rewinds, nak_cycle);
      step_wait(1 + round / 3);
      model[0].ready_mode = 0;
      step_wait(300);
      $display("cycle %0d: NAK of %0d left the crossing at %0d with %0d beats of %0d in, %0d errors", core_cycle,
               next_seq, nak_cycle, 1 + round % 3, next_seq - 12'd1, error_count - errors);
      stop_sources();
      drain(2000);
    end
  endtask

  task automatic test_nak_next_sequence();
    far_end[0].ack_delay_ps = 30000;
    far_end[0].echo_delay_ps = 40000;
    model[0].ready_mode = 0;
    bring_up(1, 512, 1024, 2048, 512);

    // Fill every descriptor with frames of three lines
    $display("cycle %0d: 520 frames of three lines", core_cycle);
    source[0].min_lines = 3;
    source[0].max_lines = 3;
    source[0].gap_min = 0;
    source[0].gap_max = 0;
    source[0].stop = 0;
    source[0].enabled = 1;
    while (model[0].next_index < 520 && core_cycle < 20000) step_wait(16);
    stop_sources();
    drain(2000);

    $display("cycle %0d: NAKs of the next sequence number on an idle port", core_cycle);
    next_sequence_phase();
    read_counters(1);
    check_replay_totals(1);
  endtask

  task automatic test_nak_arriving_frame();
    far_end[0].ack_delay_ps = 30000;
    far_end[0].echo_delay_ps = 40000;
    bring_up(1, 512, 1024, 2048, 512);
    $display("cycle %0d: NAKs of the frame after one still arriving", core_cycle);
    arriving_phase();
    read_counters(1);
    check_replay_totals(1);
  endtask

  // A NAK of the next sequence number acknowledges a long frame still arriving, so its later
  // beats go into the pool alone. The next frame follows too late to join the replay and must
  // leave live without a gap, since the MAC is ready at line rate.
  task automatic test_live_after_nak();
    int lengths[$] = '{56, 40};
    far_end[0].ack_delay_ps = 30000;
    far_end[0].echo_delay_ps = 40000;
    model[0].ready_mode = 0;
    bring_up(1, 512, 2048, 2048, 512);
    $display("cycle %0d: NAKs of the next sequence number inside a long live frame", core_cycle);
    for (int round = 0; round < 12; round++) begin
      int errors;
      int accepted;
      int rewinds;
      int gap;
      int beats_in;
      longint nak_cycle;
      longint start;
      longint spacing;
      bit [11:0] next_seq;
      bit open_both;
      rrb_frame long_frame;
      errors = error_count;
      accepted = far_end[0].frames_accepted;
      gap = 2 + round % 4;
      beats_in = 2 + 3 * (round / 4);
      nak_cycle = -1;
      spacing = -1;

      fork
        offer_frames(0, lengths, gap);
        begin
          // Wait for the long frame to be open at ingress and at egress
          start = core_cycle;
          open_both = 0;
          while (!open_both && core_cycle < start + 400) begin
            step_wait(1);
            open_both = model[0].ingress_open && model[0].ingress_frame.beats.size() >= beats_in &&
                        model[0].eg_open && model[0].eg_frame.index == model[0].ingress_frame.index;
          end
          if (!open_both) begin
            fail(0, "long frame not open at both ends");
          end else begin
            // NAK one past it, which acknowledges it
            long_frame = model[0].ingress_frame;
            next_seq = model[0].seq_of(model[0].next_index);
            far_end[0].early_ack_sent = 1;
            far_end[0].expected = next_seq;
            far_end[0].nak_sent = 0;
            rewinds = model[0].rewinds;
            send_nak_now(0, next_seq);
            wait_rewind(0, rewinds, nak_cycle);

            // Measure the ingress gap between the two frames
            start = core_cycle;
            while (model[0].next_index <= long_frame.index + 1 && core_cycle < start + 1000) step_wait(1);
            if (model[0].frames.exists(long_frame.index + 1))
              spacing = model[0].frames[long_frame.index + 1].sof_cycle - long_frame.eof_cycle;
          end
        end
      join
      wait_accepted(0, accepted + 1, 3000);
      $display("cycle %0d: NAK of %0d left the crossing at %0d with %0d beats in, next first beat %0d cycles after the last, %0d errors",
               core_cycle, next_seq, nak_cycle, beats_in, spacing, error_count - errors);
      drain(3000);
    end
    read_counters(1);
    check_replay_totals(1);
  endtask

  // A one-line frame waits at the pins, the MAC takes nothing, and a NAK of it comes while
  // the next frame arrives
  task automatic held_rewind_case();
    for (int round = 0; round < 40; round++) begin
      int beats;
      int errors;
      int accepted;
      int rewinds;
      longint nak_cycle;
      longint start;
      bit [11:0] held;
      beats = 2 + round / 8;
      errors = error_count;
      accepted = far_end[0].frames_accepted;
      far_end[0].answer_frames = 0;
      model[0].ready_mode = 3;
      step_wait(4);
      held = model[0].seq_of(model[0].next_index);
      offer_frames(0, '{1}, 0);
      start = core_cycle;
      while (!(egr_valid[0] && egr_sof[0] && egr_seq[0] == held) && core_cycle < start + 100) step_wait(1);
      step_wait(50);

      // Send the NAK once the eight-line frame has the given beats in
      source[0].gap_max = -1;
      source[0].directed_lines.push_back(8);
      source[0].stop = 0;
      start = core_cycle;
      while (!(model[0].next_index > model[0].ack_index + 1 &&
               model[0].frames[model[0].next_index - 1].beats.size() >= beats) && core_cycle < start + 200)
        step_wait(1);
      step_wait(round % 8);
      rewinds = model[0].rewinds;
      send_nak_now(0, held);
      wait_rewind(0, rewinds, nak_cycle);
      step_wait(12);
      far_end[0].answer_frames = 1;
      model[0].ready_mode = 0;
      wait_accepted(0, accepted + 2, 1500);
      $display("cycle %0d: NAK of %0d held at the pins left the crossing at %0d with %0d beats of the next frame in, %0d errors",
               core_cycle, held, nak_cycle, beats, error_count - errors);
      source[0].stop = 1;
      drain(2000);

      // Send frames live, so that the next rewind comes long after the replay's last frame
      offer_frames(0, '{2, 2, 2}, 0);
      drain(2000);
    end
  endtask

  // A frame open at egress right behind a one-line frame, and a NAK of that one-line frame
  task automatic behind_rewind_case(int lines, int first_beats, int last_beats);
    for (int round = 0; round < 4 * (last_beats - first_beats + 1); round++) begin
      int beats;
      int errors;
      int accepted;
      int rewinds;
      longint nak_cycle;
      longint start;
      bit [11:0] single;
      beats = first_beats + round / 4;
      model[0].ready_phase = 5 * round;
      errors = error_count;
      accepted = far_end[0].frames_accepted;
      far_end[0].answer_frames = 0;
      single = model[0].seq_of(model[0].next_index);
      source[0].gap_max = -1;
      source[0].directed_lines.push_back(1);
      source[0].directed_lines.push_back(lines);
      source[0].stop = 0;
      source[0].enabled = 1;
      start = core_cycle;
      while (!(model[0].next_index > model[0].ack_index + 1 &&
               model[0].frames[model[0].next_index - 1].beats.size() >= beats) && core_cycle < start + 400)
        step_wait(1);
      step_wait(round % 4);
      rewinds = model[0].rewinds;
      send_nak_now(0, single);
      wait_rewind(0, rewinds, nak_cycle);
      far_end[0].answer_frames = 1;
      wait_accepted(0, accepted + 2, 2000);
      $display("cycle %0d: NAK of %0d left the crossing at %0d with %0d beats of %0d-line frame %0d in, %0d errors",
               core_cycle, single, nak_cycle, beats, lines, single + 12'd1, error_count - errors);
      source[0].stop = 1;
      drain(2000);

      // Send frames live, so that the next rewind comes long after the replay's last frame
      offer_frames(0, '{2, 2, 2}, 0);
      drain(2000);
    end
  endtask

  task automatic test_one_line_rewind();
    bit [31:0] data;
    far_end[0].ack_delay_ps = 30000;
    far_end[0].echo_delay_ps = 40000;
    model[0].ready_mode = 0;
    bring_up(1, 512, 2048, 2048, 2000);

    $display("cycle %0d: one-line frame held at the pins, eight-line frame behind it", core_cycle);
    held_rewind_case();
    $display("cycle %0d: 17-line frame open behind a one-line frame", core_cycle);
    behind_rewind_case(17, 4, 12);
    $display("cycle %0d: 64-line frame behind a one-line frame, MAC in bursts of 25 beats", core_cycle);
    model[0].ready_mode = 4;
    model[0].ready_num = 25;
    model[0].ready_den = 36;
    behind_rewind_case(64, 16, 26);
    model[0].ready_mode = 0;
    read_counters(1);
    check_replay_totals(1);
  endtask

  // Clear CTRL.enable around the echo that ends link start, then start the link again
  task automatic test_stop_at_echo();
    bit [31:0] data;
    far_end[0].ack_delay_ps = 30000;
    far_end[0].echo_delay_ps = 40000;
    model[0].ready_mode = 0;
    bring_up(1, 512, 512, 700, 512);

    // Write every descriptor once with frames of three lines
    start_sources(1, 3, 3, 0);
    while (model[0].next_index < 520 && core_cycle < 20000) step_wait(16);
    stop_sources();
    drain(2000);
    reg_write(port_reg(0, CTRL), 0);
    step_wait(40);
    for (int round = 0; round < 32; round++) begin
      bit [63:0] word;
      int offset;
      longint start;
      longint admitted;
      int errors;
      offset = round / 2;
      errors = error_count;

      // Answer the first link-start probe by hand
      far_end[0].answer_start_probes = 0;
      enable_port(0);
      start = core_cycle;
      while (!model[0].last_start_valid && core_cycle < start + 1000) step_wait(1);
      if (!model[0].last_start_valid) fail(0, "no link-start probe in 1000 cycles");
      step_wait(30);
      word = far_end[0].junk_bits();
      word[63:60] = RX_ECHO;
      word[43:32] = far_end[0].expected - 12'd100;
      word[16] = 1;
      word[15:0] = model[0].last_start_ts;
      rx_leave_cycle[0] = -1;
      step_wait(round % 2);
      fork
        reg_write(port_reg(0, CTRL), 0);
        begin
          step_wait(offset);
          far_end[0].send_now(word);
        end
      join
      step_wait(20);
      reg_read(port_reg(0, STATUS), data);
      $display("cycle %0d: stop handshaken at %0d, echo left the crossing at %0d, STATUS 0x%0h", core_cycle,
               aw_handshake_cycle, rx_leave_cycle[0], data);

      // Enable again and offer frames
      step_wait(20 + 31 * round);
      far_end[0].answer_start_probes = 1;
      enable_port(0);
      wait_link(1, 3000);
      admitted = model[0].next_index;
      start_sources(1, 1, 8, 2);
      step_wait(300);
      if (model[0].next_index == admitted) begin
        fail(0, "no frame admitted in 300 cycles after the link came up again");
        return;
      end
      stop_sources();
      drain(3000);
      $display("cycle %0d: %0d frames after the new link start, %0d errors", core_cycle,
               model[0].next_index - admitted, error_count - errors);
      reg_write(port_reg(0, CTRL), 0);
      step_wait(40);
    end
    read_counters(1);
  endtask

  // A replay timeout of 2 x 40000 + 65535 cycles
  task automatic test_long_timeout();
    bit [31:0] data;
    bit [11:0] seq;
    longint admitted;
    longint resent;
    longint start;
    int starts;
    int timeout;
    far_end[0].ack_delay_ps = 30000;
    far_end[0].echo_delay_ps = 40000;
    model[0].ready_mode = 0;
    bring_up(1, 512, 512, 256, 65535);
    far_end[0].answer_probes = 0;
    step_wait(200);

    // Raise the round trip with one long sample
    far_end[0].send_now(echo_word(0, 40000, 0));
    step_wait(40);
    reg_read(port_reg(0, RTT), data);
    timeout = 2 * data + 65535;
    $display("cycle %0d: RTT %0d, replay timeout %0d cycles", core_cycle, data, timeout);

    // Leave one frame unacknowledged and wait for it to be sent again
    far_end[0].answer_frames = 0;
    seq = model[0].seq_of(model[0].next_index);
    admitted = -1;
    resent = -1;
    starts = 0;
    source[0].gap_max = -1;
    source[0].directed_lines.push_back(1);
    source[0].stop = 0;
    source[0].enabled = 1;
    start = core_cycle;
    while (starts < 2 && core_cycle < start + timeout + 2000) begin
      step_wait(1);
      if (admitted < 0 && ing_valid[0] && ing_ready[0]) admitted = core_cycle;
      if (egr_valid[0] && egr_ready[0] && egr_sof[0] && !egr_probe[0] && !egr_abort[0] && egr_seq[0] == seq) begin
        starts++;
        if (starts == 2) resent = core_cycle;
      end
    end
    if (resent < 0)
      fail(0, $sformatf("frame %0d not sent again %0d cycles after admission, replay timeout %0d", seq,
                        core_cycle - admitted, timeout));
    else if (resent - admitted < timeout || resent - admitted > timeout + 80)
      fail(0, $sformatf("frame %0d sent again %0d cycles after admission, expected a replay timeout of %0d cycles",
                        seq, resent - admitted, timeout));
    else
      $display("cycle %0d: frame %0d sent again %0d cycles after admission", core_cycle, seq, resent - admitted);
    far_end[0].answer_frames = 1;
    drain(4000);
    read_counters(1);
  endtask

  // Two echoes in consecutive receive cycles after the round trip was raised
  task automatic test_echo_pair();
    bit [31:0] data;
    bit [63:0] first;
    bit [63:0] second;
    bit [11:0] seq;
    far_end[0].ack_delay_ps = 30000;
    far_end[0].echo_delay_ps = 40000;
    model[0].ready_mode = 0;
    bring_up(1, 512, 512, 256, 512);
    far_end[0].answer_probes = 0;
    step_wait(200);
    far_end[0].send_now(echo_word(0, 30000, 0));
    step_wait(40);
    reg_read(port_reg(0, RTT), data);
    $display("cycle %0d: RTT %0d", core_cycle, data);

    // Keep one frame unacknowledged
    far_end[0].answer_frames = 0;
    seq = model[0].seq_of(model[0].next_index);
    offer_frames(0, '{2}, 0);
    step_wait(60);

    // The second word goes in first, since each is put ahead of the queue
    second = echo_word(0, 50, 1);
    first = echo_word(0, 20000, 0);
    far_end[0].send_now(second);
    far_end[0].send_now(first);
    step_wait(40);
    reg_read(port_reg(0, RTT), data);
    $display("cycle %0d: RTT %0d after samples of about 20000 and 50 cycles, expected %0d to %0d", core_cycle, data,
             model[0].rtt_lo, model[0].rtt_hi);
    if (int'(data) < model[0].rtt_lo - 1 || int'(data) > model[0].rtt_hi + 1)
      fail(0, $sformatf("RTT %0d after two echoes in consecutive receive cycles, expected %0d to %0d", data,
                        model[0].rtt_lo, model[0].rtt_hi));

    // Acknowledge the frame by hand
    far_end[0].expected = seq + 12'd1;
    far_end[0].answer_frames = 1;
    send_ack_now(0, seq);
    drain(2000);
    read_counters(1);
  endtask

  // NAK of a frame sent whole while egress is idle, just before a probe falls due
  task automatic probe_due_case();
    for (int lead = 0; lead < 16; lead++) begin
      int errors;
      int accepted;
      int rewinds;
      longint last;
      longint due;
      longint start;
      longint nak_cycle;
      bit [11:0] seq;
      errors = error_count;
      accepted = far_end[0].frames_accepted;
      far_end[0].answer_frames = 0;
      last = model[0].last_probe_cycle;
      start = core_cycle;
      while (model[0].last_probe_cycle == last && core_cycle < start + 1000) step_wait(1);
      due = model[0].last_probe_cycle + 400;
      step_wait(40);
      seq = model[0].seq_of(model[0].next_index);
      offer_frames(0, '{3}, 0);
      while (core_cycle < due - 6 - lead) step_wait(1);
      rewinds = model[0].rewinds;
      send_nak_now(0, seq);
      wait_rewind(0, rewinds, nak_cycle);
      far_end[0].answer_frames = 1;
      wait_accepted(0, accepted + 1, 1000);
      $display("cycle %0d: NAK of %0d left the crossing %0d cycles before the probe was due, %0d errors", core_cycle,
               seq, due - nak_cycle, error_count - errors);
    end
  endtask

  // A probe falls due behind a first beat that the MAC holds, then a NAK of an earlier frame
  task automatic held_probe_case();
    for (int late = 0; late < 10; late++) begin
      int errors;
      int accepted;
      int rewinds;
      longint last;
      longint due;
      longint start;
      longint nak_cycle;
      bit [11:0] earlier;
      bit [11:0] held;
      errors = error_count;
      accepted = far_end[0].frames_accepted;
      far_end[0].answer_frames = 0;
      last = model[0].last_probe_cycle;
      start = core_cycle;
      while (model[0].last_probe_cycle == last && core_cycle < start + 1000) step_wait(1);
      due = model[0].last_probe_cycle + 500;
      step_wait(40);
      earlier = model[0].seq_of(model[0].next_index);
      offer_frames(0, '{2}, 0);

      // Present the one-line frame to a MAC that takes nothing
      while (core_cycle < due - 60) step_wait(1);
      model[0].ready_mode = 3;
      step_wait(2);
      held = model[0].seq_of(model[0].next_index);
      offer_frames(0, '{1}, 0);
      while (core_cycle < due + 10 + late) step_wait(1);
      if (!(egr_valid[0] && egr_sof[0] && !egr_probe[0] && egr_seq[0] == held))
        fail(0, $sformatf("first beat of frame %0d not waiting at the pins", held));
      rewinds = model[0].rewinds;
      send_nak_now(0, earlier);
      wait_rewind(0, rewinds, nak_cycle);

      // Let the MAC take beats 40 cycles later and look at the two beats that move first
      clear_moves();
      log_moves = 1;
      step_wait(40);
      model[0].ready_mode = 0;
      start = core_cycle;
      while (move_cycle.size() < 2 && core_cycle < start + 200) step_wait(1);
      log_moves = 0;
      if (move_cycle.size() < 2)
        fail(0, "fewer than two beats moved after the MAC took beats again");
      else if (!(move_sof[0] && move_abort[0] && move_seq[0] == held))
        fail(0, $sformatf("first beat to move was not the held first beat of frame %0d turned into an abort", held));
      else if (!move_probe[1])
        fail(0, $sformatf("beat after the held one at cycle %0d is not the probe due %0d cycles before the NAK",
                          move_cycle[1], nak_cycle - due));
      far_end[0].answer_frames = 1;
      wait_accepted(0, accepted + 2, 1500);
      $display("cycle %0d: NAK of %0d left the crossing %0d cycles after the probe was due, %0d errors", core_cycle,
               earlier, nak_cycle - due, error_count - errors);
    end
  endtask

  task automatic test_probe_rewind();
    far_end[0].ack_delay_ps = 30000;
    far_end[0].echo_delay_ps = 40000;
    model[0].ready_mode = 0;
    bring_up(1, 512, 512, 400, 2000);
    $display("cycle %0d: NAKs before a probe falls due, interval 400", core_cycle);
    probe_due_case();
    reg_write(port_reg(0, PROBE_INTERVAL), 500);
    $display("cycle %0d: probes behind a held first beat, interval 500", core_cycle);
    held_probe_case();
    drain(2000);
    read_counters(1);
    check_replay_totals(1);
  endtask

  // Link-start probes that wait at the pins
  task automatic test_start_probe_wait();
    bit [31:0] data;
    longint start;
    far_end[0].ack_delay_ps = 30000;
    far_end[0].echo_delay_ps = 22000;
    reg_write(GLOBAL_CTRL, 1);
    configure_port(0, 0, 512, 512, 600, 512);

    // The MAC holds the first link-start probe until the second falls due
    $display("cycle %0d: first link-start probe held for the interval and more", core_cycle);
    for (int extra = 0; extra < 18; extra++) begin
      longint shown;
      longint second;
      int errors;
      errors = error_count;
      model[0].ready_mode = 3;
      enable_port(0);
      start = core_cycle;
      while (!(egr_valid[0] && egr_probe[0]) && core_cycle < start + 1000) step_wait(1);
      shown = core_cycle;
      while (core_cycle < shown + 600 + extra - 1) step_wait(1);
      model[0].ready_mode = 0;
      start = core_cycle;
      while (model[0].probes_seen < 2 && core_cycle < start + 100) step_wait(1);
      second = model[0].last_probe_cycle;
      while (core_cycle < second + 80) step_wait(1);
      reg_read(port_reg(0, STATUS), data);
      if (!data[1])
        fail(0, $sformatf("STATUS 0x%0h %0d cycles after the second link-start probe moved, expected the link up",
                          data, core_cycle - second));
      else
        reg_read(port_reg(0, RTT), data);
      $display("cycle %0d: first probe held %0d cycles, %0d errors", core_cycle, 600 + extra, error_count - errors);
      reg_write(port_reg(0, CTRL), 0);
      step_wait(100);
    end

    // A MAC that is ready in one cycle of every 450
    $display("cycle %0d: MAC ready in one cycle of 450, interval 300", core_cycle);
    reg_write(port_reg(0, PROBE_INTERVAL), 300);
    far_end[0].echo_delay_ps = 25000;
    model[0].ready_mode = 1;
    model[0].ready_num = 1;
    model[0].ready_den = 450;
    model[0].probe_slack = 1000;
    enable_port(0);
    start = core_cycle;
    data = 0;
    while (!data[1] && core_cycle < start + 3000) begin
      step_wait(200);
      reg_read(port_reg(0, STATUS), data);
    end
    if (!data[1]) begin
      fail(0, $sformatf("link not up %0d cycles after the enable with the MAC ready in one cycle of 450, STATUS 0x%0h",
                        core_cycle - start, data));
      return;
    end
    $display("cycle %0d: link up %0d cycles after the enable", core_cycle, core_cycle - start);
    model[0].ready_mode = 0;
    start_sources(1, 1, 8, 2);
    step_wait(300);
    stop_sources();
    drain(2000);
    read_counters(1);
  endtask

  // Ingress held valid on every port across core resets that fall in both cfg_clk phases
  task automatic test_ready_at_core_reset();
    bit [31:0] data;
    for (int p = 0; p < 4; p++) begin
      far_end[p].ack_delay_ps = 30000;
      far_end[p].echo_delay_ps = 40000;
      model[p].ready_mode = 0;
    end
    watch_reset_edges = 1;
    for (int phase = 0; phase < 2; phase++) begin
      bring_up(4'hF, 512, 512, 400, 512);
      start_sources(4'hF, 1, 16, 0);
      core_wait(300 + 17 * phase);

      // Let the reset fall after a cfg_clk edge in the second round
      cfg_wait();
      if (phase == 1) core_wait(1);
      ingress_moves_at_e2 = 0;
      core_reset_pulse(16);
      $display("cycle %0d: core reset fell after edge %0d, cfg_clk edge %0d, %0d ingress beats moved at E2",
               core_cycle, core_reset_assert_cycle, is_cfg_edge(core_reset_assert_cycle), ingress_moves_at_e2);
      if (ingress_moves_at_e2 == 0) fail(-1, "no ingress beat moved at edge E2, so E3 shows nothing");

      // Access in the first cycle after the reset
      core_wait(4);
      reg_read(port_reg(1, MTU), data);
    end
    bring_up(4'hF, 512, 512, 400, 512);
    core_wait(300);
    stop_sources();
    drain();
    read_counters(4'hF);
  endtask

  // Present the write or the read channel to the slave and keep it valid
  task automatic axi_hold_channel(bit read);
    #(0.1);
    axi_bready = 1;
    axi_rready = 1;
    if (read) begin
      axi_arvalid = 1;
      axi_araddr = ID;
    end else begin
      axi_awvalid = 1;
      axi_awaddr = ID;
      axi_wvalid = 1;
      axi_wdata = $urandom;
      axi_wstrb = 4'hF;
    end
  endtask

  // Drop each valid after its next handshake, then let the responses drain
  task automatic axi_release_channels();
    int count;
    count = 0;
    while ((axi_awvalid || axi_wvalid || axi_arvalid) && count < 64) begin
      bit aw_taken;
      bit w_taken;
      bit ar_taken;
      cfg_wait();
      aw_taken = axi_awvalid && axi_awready;
      w_taken = axi_wvalid && axi_wready;
      ar_taken = axi_arvalid && axi_arready;
      #(0.1);
      if (aw_taken) axi_awvalid = 0;
      if (w_taken) axi_wvalid = 0;
      if (ar_taken) axi_arvalid = 0;
      count++;
    end
    if (axi_awvalid || axi_wvalid || axi_arvalid) fail(-1, "held AXI channel not taken in 64 cfg_clk cycles after the reset");
    cfg_wait(20);
    #(0.1);
    axi_idle_pins();
    axi_bready = 0;
    axi_rready = 0;
  endtask

  // AXI channels held valid across core resets in both cfg_clk phases and across cfg resets
  task automatic test_axi_at_resets();
    bit [31:0] data;
    watch_reset_edges = 1;
    for (int round = 0; round < 4; round++) begin
      bit read;
      read = round[0];
      axi_hold_channel(read);
      cfg_wait(6);
      if (round >= 2) core_wait(1);
      core_reset_pulse(16);
      $display("cycle %0d: read channel %0d held across a core reset that fell after edge %0d, cfg_clk edge %0d",
               core_cycle, read, core_reset_assert_cycle, is_cfg_edge(core_reset_assert_cycle));
      axi_release_channels();
    end
    for (int round = 0; round < 2; round++) begin
      bit read;
      read = round[0];
      axi_hold_channel(read);
      cfg_wait(6);

      // Fall after a cfg_clk edge and hold for 16 cfg_clk cycles
      #(0.1);
      cfg_rst_n = 0;
      cfg_reset_assert_cycle = core_cycle;
      cfg_wait(16);
      #(0.13);
      cfg_rst_n = 1;
      cfg_reset_release_cycle = core_cycle + 1;
      $display("cycle %0d: read channel %0d held across a cfg reset that fell after edge %0d", core_cycle, read,
               cfg_reset_assert_cycle);
      axi_release_channels();
    end

    // Ordinary accesses afterwards
    reg_write(port_reg(0, MTU), 1500);
    reg_read(port_reg(0, MTU), data);
    reg_read(ID, data);
  endtask

  // A second probe falls due while the first waits at the pins, then the port stops
  task automatic test_probe_after_stop();
    bit [31:0] data;
    longint last;
    longint start;
    longint shown;
    longint moved;
    far_end[0].ack_delay_ps = 30000;
    far_end[0].echo_delay_ps = 40000;
    model[0].ready_mode = 0;
    bring_up(1, 512, 512, 300, 512);

    // Hold the MAC from the probe after the next one
    last = model[0].last_probe_cycle;
    start = core_cycle;
    while (model[0].last_probe_cycle == last && core_cycle < start + 1000) step_wait(1);
    step_wait(100);
    model[0].ready_mode = 3;
    start = core_cycle;
    while (!(egr_valid[0] && egr_probe[0]) && core_cycle < start + 600) step_wait(1);
    if (!(egr_valid[0] && egr_probe[0])) begin
      fail(0, "no probe presented in 600 cycles");
      return;
    end
    shown = core_cycle;
    $display("cycle %0d: probe presented to a MAC that takes nothing", shown);

    // Let the next due time pass, then stop the port
    step_wait(400);
    reg_write(port_reg(0, CTRL), 0);
    step_wait(20);
    reg_read(port_reg(0, STATUS), data);
    $display("cycle %0d: port stopped, STATUS 0x%0h", core_cycle, data);
    if (data[0]) fail(0, $sformatf("STATUS 0x%0h after the stop of an idle port", data));
    if (!(egr_valid[0] && egr_probe[0]))
      fail(0, "probe at the pins withdrawn when the port stopped");

    // Let the MAC take beats and watch what follows the held probe
    step_wait(60);
    model[0].ready_mode = 0;
    moved = -1;
    start = core_cycle;
    while (core_cycle < start + 300) begin
      step_wait(1);
      if (egr_valid[0] && egr_probe[0] && moved >= 0)
        fail(0, $sformatf("probe presented at cycle %0d on the disabled port, %0d cycles after the held probe moved",
                          core_cycle, core_cycle - moved));
      if (egr_valid[0] && egr_ready[0] && egr_probe[0] && moved < 0) begin
        moved = core_cycle;
        $display("cycle %0d: held probe moves", moved);
      end
    end
    if (moved < 0) fail(0, "held probe did not move");

    // Start the port again and pass a few frames
    enable_port(0);
    wait_link(1, 3000);
    start_sources(1, 1, 8, 2);
    step_wait(300);
    stop_sources();
    drain(3000);
    read_counters(1);
  endtask

  // Frames sent whole are NAKed from the first, and the last is ACKed while the replay sends
  // it again, so that nothing is unacknowledged. Then a frame that takes longer to leave than
  // the replay timeout.
  task automatic acked_replay_case(int lines[$], bit ack_in_replay);
    bit [11:0] first;
    bit [11:0] last;
    bit [11:0] long_seq;
    longint start;
    int accepted;
    int shown;

    // Send the frames and leave them unanswered
    far_end[0].answer_frames = 0;
    first = model[0].seq_of(model[0].next_index);
    last = first + 12'(lines.size() - 1);
    offer_frames(0, lines, 0);
    step_wait(80);

    // NAK the first, and ACK the last with it or once its replayed first beat moves
    if (ack_in_replay) begin
      send_nak_now(0, first);
      start = core_cycle;
      while (!(egr_valid[0] && egr_ready[0] && egr_sof[0] && !egr_probe[0] && egr_seq[0] == last &&
               core_cycle > last_nak_cycle) && core_cycle < start + 400)
        step_wait(1);
      if (core_cycle >= start + 400) fail(0, $sformatf("frame %0d not sent again in 400 cycles after the NAK", last));
      send_ack_now(0, last);
    end else begin
      send_ack_now(0, last);
      send_nak_now(0, first);
    end
    far_end[0].expected = last + 12'd1;
    start = core_cycle;
    while (model[0].ack_index < model[0].next_index && core_cycle < start + 200) step_wait(1);
    $display("cycle %0d: NAK of %0d left the crossing at %0d, ACK of %0d acted, nothing unacknowledged", core_cycle,
             first, last_nak_cycle, last);

    // Offer the long frame while the replay still sends the acknowledged ones
    far_end[0].answer_frames = 1;
    accepted = far_end[0].frames_accepted;
    shown = count_timeouts;
    long_seq = model[0].seq_of(model[0].next_index);
    source[0].gap_max = -1;
    source[0].directed_lines.push_back(512);
    source[0].stop = 0;
    source[0].enabled = 1;
    start = core_cycle;
    while (far_end[0].frames_accepted < accepted + 1 && core_cycle < start + 3000) step_wait(4);
    source[0].stop = 1;
    $display("cycle %0d: frame %0d of 512 lines delivered, %0d replay timeouts shown", core_cycle, long_seq,
             count_timeouts - shown);
    if (far_end[0].frames_accepted == accepted) fail(0, $sformatf("frame %0d not delivered in 3000 cycles", long_seq));
    drain(2000);
  endtask

  task automatic test_ack_during_replay_timeout();
    bit [31:0] data;
    far_end[0].ack_delay_ps = 20000;
    far_end[0].echo_delay_ps = 50000;
    model[0].ready_mode = 1;
    bring_up(1, 1024, 16383, 2048, 512);
    reg_read(port_reg(0, RTT), data);
    $display("cycle %0d: RTT %0d, replay timeout %0d cycles", core_cycle, data, 2 * data + 512);
    reg_read(port_reg(0, TIMEOUTS), data);
    watch_count = 1;
    $display("cycle %0d: frame of 2 lines NAKed and ACKed together", core_cycle);
    acked_replay_case('{2}, 0);
    $display("cycle %0d: three frames of 16 lines NAKed, the last ACKed during its replay", core_cycle);
    acked_replay_case('{16, 16, 16}, 1);
    reg_read(port_reg(0, TIMEOUTS), data);
    if (data != 0) fail(0, $sformatf("TIMEOUTS %0d, expected none after every frame was acknowledged in time", data));
    read_counters(1);
  endtask

  //--------------------------------------------------------------------
  // Main sequence

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.88889;
    if (!$value$plusargs("power_cycles=%d", power_cycles)) power_cycles = 0;
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    for (int p = 0; p < 4; p++) begin
      rx_period_ns[p] = 1.06656;
      far_end[p] = new(p);
      model[p] = new(p, far_end[p]);
      source[p] = new(p);
      ing_valid[p] = 0;
      ing_data[p] = 0;
      ing_sof[p] = 0;
      ing_eof[p] = 0;
      ing_bytes[p] = 0;
      egr_ready[p] = 0;
      rx_valid[p] = 0;
      rx_data[p] = 0;
      rx_reset_assert_ps[p] = -1;
      rx_reset_release_ps[p] = -1;
      dropped_must[p] = 0;
      dropped_may[p] = 0;
      rx_send_in_reset[p] = 0;
      model[p].in_reset = 1;
    end
    $display("test %s, seed %0d, core period %0.5f ns", test_name, seed, period_ns);
    clocks_running = 1;

    // Set the cfg_clk phase while every domain is in reset
    core_wait(4);
    #(0.1);
    cfg_sync = 1;
    @(posedge core_clk);
    cfg_sync_cycle = core_cycle;
    #(0.1);
    cfg_sync = 0;
    cfg_synced = 1;
    axi_idle_pins();

    // Hold the resets for 16 cycles of their clocks, cfg_rst_n last
    core_wait(24);
    #(0.13);
    rx_rst_n = 4'hF;
    core_rst_n = 1;
    core_reset_release_cycle = core_cycle + 1;
    @(posedge core_clk);
    for (int p = 0; p < 4; p++) model[p].core_release();
    core_wait(5);
    judging = 1;
    cfg_wait(12);
    #(0.13);
    cfg_rst_n = 1;
    cfg_reset_release_cycle = core_cycle + 1;
    cfg_wait(2);
    $display("cycle %0d: resets released, cfg_clk in phase", core_cycle);

    case (test_name)
      "workload": test_workload();
      "nak_storm": test_nak_storm();
      "catch_up": test_catch_up();
      "short_frame": test_short_frame();
      "csr_access": test_csr_access();
      "two_port_replay": test_two_port_replay();
      "reset_core": test_reset_core();
      "reset_cfg": test_reset_cfg();
      "reset_rx": test_reset_rx();
      "link_start": test_link_start();
      "long_link": test_long_link();
      "lossy_link": test_lossy_link();
      "frame_mix": test_frame_mix();
      "one_line_replay": test_one_line_replay();
      "unsent_nak": test_unsent_nak();
      "rewind_rate": test_rewind_rate();
      "long_frame_timeout": test_long_frame_timeout();
      "nak_next_sequence": test_nak_next_sequence();
      "nak_arriving_frame": test_nak_arriving_frame();
      "live_after_nak": test_live_after_nak();
      "one_line_rewind": test_one_line_rewind();
      "stop_at_echo": test_stop_at_echo();
      "long_timeout": test_long_timeout();
      "echo_pair": test_echo_pair();
      "probe_rewind": test_probe_rewind();
      "start_probe_wait": test_start_probe_wait();
      "queued_descriptors": test_queued_descriptors();
      "ready_at_core_reset": test_ready_at_core_reset();
      "axi_at_resets": test_axi_at_resets();
      "probe_after_stop": test_probe_after_stop();
      "ack_during_replay_timeout": test_ack_during_replay_timeout();
      default: fail(-1, $sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
