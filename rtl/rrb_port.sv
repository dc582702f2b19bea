// Port partition
module rrb_port
  import rrb_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   port_enable,

  input  logic                   csr_req,
  input  logic                   csr_write,
  input  logic [CSR_ADDR_W-1:0]  csr_addr,
  input  logic [CSR_DATA_W-1:0]  csr_wdata,
  output logic                   csr_ack,
  output logic [CSR_DATA_W-1:0]  csr_rdata,

  output logic                   pw_valid,
  output logic [LINE_ADDR_W-1:0] pw_line,
  output logic [LINE_W-1:0]      pw_data,
  input  logic [NUM_BANKS-1:0]   pw_done,

  output logic                   pr_valid,
  output logic [LINE_ADDR_W-1:0] pr_line,
  input  logic [SLOT_W-1:0]      pr_slot,
  input  logic                   pr_rvalid,
  input  logic [LINE_W-1:0]      pr_rdata,

  input  logic                   ing_valid,
  output logic                   ing_ready,
  input  logic [LINE_W-1:0]      ing_data,
  input  logic                   ing_sof,
  input  logic                   ing_eof,
  input  logic [BYTES_W-1:0]     ing_bytes,

  output logic                   egr_valid,
  input  logic                   egr_ready,
  output logic [LINE_W-1:0]      egr_data,
  output logic                   egr_sof,
  output logic                   egr_eof,
  output logic [BYTES_W-1:0]     egr_bytes,
  output logic [SEQ_W-1:0]       egr_seq,
  output logic                   egr_abort,
  output logic                   egr_probe,
  output logic [TS_W-1:0]        egr_probe_ts,

  input  logic                   rx_clk,
  input  logic                   rx_rst_n,
  input  logic                   rx_valid,
  input  logic [RX_W-1:0]        rx_data,

  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [PORT_CHAINS-1:0] scan_in,
  output logic [PORT_CHAINS-1:0] scan_out
);

  // Chains are stitched by the flow
  assign scan_out = '0;

  // Core reset of the logic, one edge after the pin. ing_ready takes the pin's reset
  // directly, so it is already low on the edge at which the logic behind it takes the reset.
  logic logic_rst_n;

  always_ff @(posedge core_clk) begin
    logic_rst_n <= core_rst_n;
  end

  // Clocks and receive reset
  logic clk;
  logic gate_open;
  logic rx_rst_sync_n;
  logic busy;

  rrb_port_clock u_clock (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .busy         (busy),
    .wake         (ing_valid),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .gated_clk    (clk),
    .gate_open    (gate_open),
    .rx_clk       (rx_clk),
    .rx_rst_n     (rx_rst_n),
    .rx_rst_sync_n(rx_rst_sync_n)
  );

  // Receive words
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
  logic             rx_busy;

  rrb_port_rx u_rx (
    .rx_clk       (rx_clk),
    .rx_rst_sync_n(rx_rst_sync_n),
    .rx_valid     (rx_valid),
    .rx_data      (rx_data),
    .clk          (clk),
    .sync_clk     (core_clk),
    .rst_n        (logic_rst_n),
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
    .busy         (rx_busy)
  );

  // Register block
  logic                   run_request;
  logic [LINE_ADDR_W-1:0] region_base;
  logic [LINE_ADDR_W-1:0] region_last;
  logic [11:0]            region_size;
  logic [LEN_W:0]         mtu_lines;
  logic [15:0]            probe_interval;
  logic [15:0]            timeout_extra;
  logic                   csr_busy;
  logic [1:0]             port_state;
  logic                   replay_active;
  logic [TS_W-1:0]        rtt;
  logic [11:0]            window;
  logic [SEQ_W-1:0]       next_seq;
  logic [SEQ_W-1:0]       oldest;
  logic                   accept_sof;
  logic                   nak_event;
  logic                   timeout_event;
  logic                   replay_sent;
  logic                   rx_error_event;

  rrb_port_csr u_csr (
    .clk           (clk),
    .raw_clk       (core_clk),
    .rst_n         (logic_rst_n),
    .csr_req       (csr_req),
    .csr_write     (csr_write),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_ack       (csr_ack),
    .csr_rdata     (csr_rdata),
    .port_enable   (port_enable),
    .port_state    (port_state),
    .replaying     (replay_active),
    .rx_in_reset   (rx_in_reset),
    .rtt           (rtt),
    .window        (window),
    .next_seq      (next_seq),
    .oldest        (oldest),
    .rx_dropped    (rx_dropped),
    .frame_event   (accept_sof),
    .nak_event     (nak_event),
    .timeout_event (timeout_event),
    .replay_event  (replay_sent),
    .rx_error_event(rx_error_event),
    .run_request   (run_request),
    .region_base   (region_base),
    .region_last   (region_last),
    .region_size   (region_size),
    .mtu_lines     (mtu_lines),
    .probe_interval(probe_interval),
    .timeout_extra (timeout_extra),
    .busy          (csr_busy)
  );

  // Link state and acknowledges
  logic                  link_up;
  logic [SEQ_W-1:0]      link_up_seq;
  logic [SEQ_W-1:0]      last_seq;
  logic                  latest_valid;
  logic [SEQ_W-1:0]      latest_seq;
  logic [LINE_ADDR_W:0]  latest_start;
  logic [LEN_W:0]        latest_lines;
  logic                  latest_closed;
  logic [BYTES_W-1:0]    latest_bytes;
  logic [LINE_ADDR_W:0]  latest_end;
  logic                  accept_beat;
  logic                  pin_accept;
  logic                  in_frame;
  logic                  ingress_quiet;
  logic [SEQ_W-1:0]      replay_seq;
  logic                  pipe_empty;
  logic [2:0]            request;
  logic [DESC_IDX_W-1:0] request_index [3];
  logic [2:0]            request_accept;
  logic [2:0]            request_perform;
  logic [2:0]            request_done;
  logic [DESC_W-1:0]     request_data;
  logic [17:0]           timeout_cycles;
  logic                  link_start;
  logic                  seq_load;
  logic                  accept_first;
  logic                  rewind;
  logic                  rewind_from_request;
  logic                  stop;
  logic [2:0]            admit;
  logic [2:0]            desc_free;
  logic                  window_error;
  logic                  retry_busy;

  rrb_port_retry u_retry (
    .clk                (clk),
    .rst_n              (logic_rst_n),
    .word_valid         (word_valid),
    .word_ack           (word_ack),
    .word_nak           (word_nak),
    .word_bad           (word_bad),
    .word_seq           (word_seq),
    .run_request        (run_request),
    .link_up            (link_up),
    .link_up_seq        (link_up_seq),
    .next_seq           (next_seq),
    .last_seq           (last_seq),
    .latest_valid       (latest_valid),
    .latest_seq         (latest_seq),
    .latest_closed      (latest_closed),
    .accept_beat        (accept_beat),
    .accept_sof         (accept_sof),
    .in_frame           (in_frame),
    .ingress_quiet      (ingress_quiet),
    .replay_active      (replay_active),
    .replay_seq         (replay_seq),
    .pipe_empty         (pipe_empty),
    .egr_valid          (egr_valid),
    .egr_ready          (egr_ready),
    .egr_eof            (egr_eof),
    .egr_abort          (egr_abort),
    .egr_seq            (egr_seq),
    .timeout_request    (request[0]),
    .timeout_index      (request_index[0]),
    .timeout_accept     (request_accept[0]),
    .timeout_perform    (request_perform[0]),
    .walker_request     (request[2]),
    .walker_index       (request_index[2]),
    .walker_accept      (request_accept[2]),
    .walker_done        (request_done[2]),
    .walker_count       (request_data[20:12]),
    .timeout_cycles     (timeout_cycles),
    .window             (window),
    .mtu_lines          (mtu_lines),
    .region_size        (region_size),
    .port_state         (port_state),
    .link_start         (link_start),
    .seq_load           (seq_load),
    .accept_first       (accept_first),
    .rewind             (rewind),
    .rewind_from_request(rewind_from_request),
    .stop               (stop),
    .ingress_ready      (ing_ready),
    .admit              (admit),
    .desc_free          (desc_free),
    .oldest             (oldest),
    .nak_event          (nak_event),
    .timeout_event      (timeout_event),
    .rx_error_event     (rx_error_event),
    .window_error       (window_error),
    .busy               (retry_busy)
  );

  // Probes and round trip
  logic            probe_request;
  logic            probe_start;
  logic [TS_W-1:0] probe_ts;
  logic            probe_taken;
  logic            start_moved;
  logic [TS_W-1:0] start_moved_ts;

  rrb_port_probe u_probe (
    .clk           (clk),
    .timer_clk     (core_clk),
    .gate_open     (gate_open),
    .rst_n         (logic_rst_n),
    .port_state    (port_state),
    .link_start    (link_start),
    .word_echo     (word_echo),
    .word_ts       (word_ts),
    .word_start    (word_start),
    .word_echo_seq (word_echo_seq),
    .probe_taken   (probe_taken),
    .start_moved   (start_moved),
    .start_moved_ts(start_moved_ts),
    .probe_request (probe_request),
    .probe_start   (probe_start),
    .probe_ts      (probe_ts),
    .probe_interval(probe_interval),
    .timeout_extra (timeout_extra),
    .mtu_lines     (mtu_lines),
    .region_size   (region_size),
    .link_up       (link_up),
    .link_up_seq   (link_up_seq),
    .rtt           (rtt),
    .window        (window),
    .timeout_cycles(timeout_cycles)
  );

  // Ingress and pool writes
  logic                  live;
  logic                  live_ready;
  logic                  live_valid;
  logic [LINE_W-1:0]     live_data;
  logic                  live_sof;
  logic                  live_eof;
  logic [BYTES_W-1:0]    live_bytes;
  logic [SEQ_W-1:0]      live_seq;
  logic                  catch_ok;
  logic [SEQ_W-1:0]      settled_seq;
  logic                  settled_lead;
  logic [LINE_ADDR_W:0]  commit_last;
  logic                  desc_write;
  logic [1:0]            desc_room;
  logic [1:0]            desc_spare;
  logic [DESC_IDX_W-1:0] desc_index;
  logic [DESC_W-1:0]     desc_data;
  logic                  credit_error;
  logic                  ingress_busy;

  assign live = ~replay_active;

  rrb_port_ingress u_ingress (
    .clk          (clk),
    .pin_clk      (core_clk),
    .rst_n        (logic_rst_n),
    .pin_rst_n    (core_rst_n),
    .ing_valid    (ing_valid),
    .ing_ready    (ing_ready),
    .ing_data     (ing_data),
    .ing_sof      (ing_sof),
    .ing_eof      (ing_eof),
    .ing_bytes    (ing_bytes),
    .accept_first (accept_first),
    .live         (live),
    .rewind       (rewind | stop),
    .admit        (admit),
    .desc_free    (desc_free),
    .desc_room    (desc_room),
    .desc_spare   (desc_spare),
    .link_start   (link_start),
    .seq_load     (seq_load),
    .seq_value    (link_up_seq),
    .region_base  (region_base),
    .region_last  (region_last),
    .live_ready   (live_ready),
    .live_valid   (live_valid),
    .live_data    (live_data),
    .live_sof     (live_sof),
    .live_eof     (live_eof),
    .live_bytes   (live_bytes),
    .live_seq     (live_seq),
    .pw_valid     (pw_valid),
    .pw_line      (pw_line),
    .pw_data      (pw_data),
    .pw_done      (pw_done),
    .pin_accept   (pin_accept),
    .accept_beat  (accept_beat),
    .accept_sof   (accept_sof),
    .in_frame     (in_frame),
    .next_seq     (next_seq),
    .last_seq     (last_seq),
    .latest_valid (latest_valid),
    .latest_seq   (latest_seq),
    .latest_start (latest_start),
    .latest_lines (latest_lines),
    .latest_closed(latest_closed),
    .latest_bytes (latest_bytes),
    .latest_end   (latest_end),
    .catch_ok     (catch_ok),
    .settled_seq  (settled_seq),
    .settled_lead (settled_lead),
    .commit_last  (commit_last),
    .quiet        (ingress_quiet),
    .busy         (ingress_busy),
    .desc_write   (desc_write),
    .desc_index   (desc_index),
    .desc_data    (desc_data),
    .credit_error (credit_error)
  );

  // Descriptors
  logic [DESC_W-1:0] nak_data;
  logic              desc_busy;

  rrb_port_desc u_desc (
    .clk            (clk),
    .rst_n          (logic_rst_n),
    .write_valid    (desc_write),
    .write_index    (desc_index),
    .write_data     (desc_data),
    .nak_read       (word_nak),
    .nak_index      (word_seq[DESC_IDX_W-1:0]),
    .nak_data       (nak_data),
    .request        (request),
    .request_index  (request_index),
    .request_accept (request_accept),
    .request_perform(request_perform),
    .request_done   (request_done),
    .request_data   (request_data),
    .room           (desc_room),
    .spare          (desc_spare),
    .busy           (desc_busy)
  );

  // Replay reads
  logic               issue;
  logic               tag_sof;
  logic               tag_eof;
  logic [BYTES_W-1:0] tag_bytes;
  logic [SEQ_W-1:0]   tag_seq;
  logic               space_ok;
  logic               read_error;

  rrb_port_replay u_replay (
    .clk                (clk),
    .rst_n              (logic_rst_n),
    .rewind             (rewind),
    .nak_seq            (word_seq),
    .oldest_seq         (oldest),
    .rewind_from_request(rewind_from_request),
    .stop               (stop | link_start),
    .nak_data           (nak_data[25:0]),
    .request_data       (request_data[25:0]),
    .fetch_request      (request[1]),
    .fetch_index        (request_index[1]),
    .fetch_accept       (request_accept[1]),
    .fetch_done         (request_done[1]),
    .latest_valid       (latest_valid),
    .latest_seq         (latest_seq),
    .latest_start       (latest_start),
    .latest_lines       (latest_lines),
    .latest_closed      (latest_closed),
    .latest_bytes       (latest_bytes),
    .latest_end         (latest_end),
    .catch_ok           (catch_ok),
    .settled_seq        (settled_seq),
    .settled_lead       (settled_lead),
    .next_seq           (next_seq),
    .accept_sof         (accept_sof),
    .in_frame           (in_frame),
    .pin_accept         (pin_accept),
    .commit_last        (commit_last),
    .region_base        (region_base),
    .region_last        (region_last),
    .pr_slot            (pr_slot),
    .space_ok           (space_ok),
    .pr_valid           (pr_valid),
    .pr_line            (pr_line),
    .issue              (issue),
    .tag_sof            (tag_sof),
    .tag_eof            (tag_eof),
    .tag_bytes          (tag_bytes),
    .tag_seq            (tag_seq),
    .active             (replay_active),
    .replay_seq         (replay_seq),
    .read_error         (read_error)
  );

  // Egress
  logic egress_busy;
  logic return_error;

  rrb_port_egress u_egress (
    .clk          (clk),
    .rst_n        (logic_rst_n),
    .egr_valid    (egr_valid),
    .egr_ready    (egr_ready),
    .egr_data     (egr_data),
    .egr_sof      (egr_sof),
    .egr_eof      (egr_eof),
    .egr_bytes    (egr_bytes),
    .egr_seq      (egr_seq),
    .egr_abort    (egr_abort),
    .egr_probe    (egr_probe),
    .egr_probe_ts (egr_probe_ts),
    .live_valid   (live_valid),
    .live_ready   (live_ready),
    .live_data    (live_data),
    .live_sof     (live_sof),
    .live_eof     (live_eof),
    .live_bytes   (live_bytes),
    .live_seq     (live_seq),
    .issue        (issue),
    .tag_valid    (pr_valid),
    .tag_sof      (tag_sof),
    .tag_eof      (tag_eof),
    .tag_bytes    (tag_bytes),
    .tag_seq      (tag_seq),
    .pr_rvalid    (pr_rvalid),
    .pr_rdata     (pr_rdata),
    .flush        (rewind | stop),
    .stop         (stop),
    .seq_load     (seq_load),
    .seq_value    (link_up_seq),
    .replay_active(replay_active),
    .space_ok     (space_ok),
    .pipe_empty   (pipe_empty),
    .probe_request(probe_request),
    .probe_start  (probe_start),
    .probe_ts     (probe_ts),
    .probe_taken  (probe_taken),
    .start_moved  (start_moved),
    .start_moved_ts(start_moved_ts),
    .replay_sent  (replay_sent),
    .return_error (return_error),
    .busy         (egress_busy)
  );

  // Gate enable for the next cycle, with ing_valid as the clock unit's wake input
  assign busy = retry_busy | csr_busy | ingress_busy | egress_busy | desc_busy | rx_busy
              | replay_active | (|pw_done) | pr_rvalid | probe_request;

`ifndef SYNTHESIS
  // Pool access rules. Registers power up at random in gate-level runs and the core reset
  // reaches this block through the top's synchronizer, whose first edges can pass a random
  // level, so the checks start only once a core reset has been held for RESET_HOLD_CYCLES
  // edges of the free-running core clock.
  localparam int RESET_HOLD_CYCLES = 8;
  int unsigned reset_cycles = 0;
  logic checks_on = 1'b0;

  always @(posedge core_clk) begin
    if (logic_rst_n) reset_cycles <= 0;
    else if (reset_cycles < RESET_HOLD_CYCLES) reset_cycles <= reset_cycles + 1;
    if (!logic_rst_n && reset_cycles >= RESET_HOLD_CYCLES - 1) checks_on <= 1'b1;
  end

  a_read_in_slot: assert property (@(posedge clk) disable iff (!logic_rst_n || !checks_on)
    !pr_valid || (pr_line[1:0] == pr_slot));

  a_read_committed: assert property (@(posedge clk) disable iff (!logic_rst_n || !checks_on)
    !read_error);

  a_one_return: assert property (@(posedge clk) disable iff (!logic_rst_n || !checks_on)
    !return_error);

  a_credit: assert property (@(posedge clk) disable iff (!logic_rst_n || !checks_on)
    !credit_error);

  a_no_overwrite: assert property (@(posedge clk) disable iff (!logic_rst_n || !checks_on)
    !window_error);
`endif

endmodule
