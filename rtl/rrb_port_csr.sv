// Port register block
module rrb_port_csr
  import rrb_pkg::*;
(
  input  logic                  clk,
  input  logic                  raw_clk,
  input  logic                  rst_n,

  input  logic                  csr_req,
  input  logic                  csr_write,
  input  logic [CSR_ADDR_W-1:0] csr_addr,
  input  logic [CSR_DATA_W-1:0] csr_wdata,
  output logic                  csr_ack,
  output logic [CSR_DATA_W-1:0] csr_rdata,
  input  logic                  port_enable,

  input  logic [1:0]            port_state,
  input  logic                  replaying,
  input  logic                  rx_in_reset,
  input  logic [TS_W-1:0]       rtt,
  input  logic [11:0]           window,
  input  logic [SEQ_W-1:0]      next_seq,
  input  logic [SEQ_W-1:0]      oldest,
  input  logic [15:0]           rx_dropped,
  input  logic                  frame_event,
  input  logic                  nak_event,
  input  logic                  timeout_event,
  input  logic                  replay_event,
  input  logic                  rx_error_event,

  output logic                  run_request,
  output logic [LINE_ADDR_W-1:0] region_base,
  output logic [LINE_ADDR_W-1:0] region_last,
  output logic [11:0]           region_size,
  output logic [LEN_W:0]        mtu_lines,
  output logic [15:0]           probe_interval,
  output logic [15:0]           timeout_extra,
  output logic                  busy
);

  // Input registers, on the ungated clock so that no request is missed
  logic                  request;
  logic                  request_write;
  logic [CSR_ADDR_W-1:0] request_addr;
  logic [CSR_DATA_W-1:0] request_data;
  logic                  global_enable;

  always_ff @(posedge raw_clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      global_enable <= 1'b0;
    end else begin
      request <= csr_req;
      global_enable <= port_enable;
    end
  end

  always_ff @(posedge raw_clk) begin
    if (csr_req) begin
      request_write <= csr_write;
      request_addr <= csr_addr;
      request_data <= csr_wdata;
    end
  end

  // Settings
  logic        enable;
  logic        refused;
  logic [10:0] base;
  logic [11:0] size;
  logic [13:0] mtu;

  logic        writable;
  logic        write_ctrl;
  logic        write_base;
  logic        write_size;
  logic        write_mtu;
  logic        write_interval;
  logic        write_extra;
  logic [5:0]  offset;
  logic        mapped;
  logic        region_ok;

  assign offset = request_addr[7:2];
  assign mapped = (request_addr[7:6] == 2'b00);
  assign writable = ~enable & (port_state == 2'd0);
  assign write_ctrl = request & request_write & (offset == 6'h00);
  assign write_base = request & request_write & (offset == 6'h02) & writable;
  assign write_size = request & request_write & (offset == 6'h03) & writable;
  assign write_mtu = request & request_write & (offset == 6'h04) & writable;
  assign write_interval = request & request_write & (offset == 6'h05);
  assign write_extra = request & request_write & (offset == 6'h06);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      refused <= 1'b0;
      base <= '0;
      size <= '0;
      mtu <= 14'd9600;
      probe_interval <= 16'd4096;
      timeout_extra <= 16'd512;
    end else begin
      if (write_ctrl) begin
        enable <= request_data[0] & region_ok;
        refused <= request_data[0] & ~region_ok;
      end
      if (write_base) base <= request_data[10:0];
      if (write_size) size <= request_data[11:0];
      if (write_mtu) mtu <= request_data[13:0];
      if (write_interval) probe_interval <= request_data[15:0];
      if (write_extra) timeout_extra <= request_data[15:0];
    end
  end

  // Region checks, two stages behind the settings
  logic [12:0]   region_end;
  logic [LEN_W:0] mtu_lines_raw;

  always_ff @(posedge clk) begin
    mtu_lines_raw <= 10'((15'(mtu) + 15'd31) >> 5);
    region_end <= {2'b00, base} + {1'b0, size};
    mtu_lines <= mtu_lines_raw;
    region_ok <= (size != '0)
               & (size[2:0] == 3'd0)
               & (base[2:0] == 3'd0)
               & (region_end <= 13'd2048)
               & (size >= {1'b0, mtu_lines_raw, 1'b0});
    region_last <= base + size[10:0] - 1'b1;
  end

  assign region_base = base;
  assign region_size = size;
  assign run_request = enable & global_enable;

  // Counters
  logic [31:0] frames;
  logic [31:0] naks;
  logic [31:0] timeouts;
  logic [31:0] replays;
  logic [31:0] rx_errors;
  logic        read_naks;
  logic        read_timeouts;
  logic        read_replays;
  logic        read_rx_errors;

  assign read_naks = request & ~request_write & (offset == 6'h0B);
  assign read_timeouts = request & ~request_write & (offset == 6'h0C);
  assign read_replays = request & ~request_write & (offset == 6'h0D);
  assign read_rx_errors = request & ~request_write & (offset == 6'h0E);

  // Register the events first, since some of them come late in the cycle
  logic [4:0] events;

  always_ff @(posedge clk) begin
    if (!rst_n) events <= '0;
    else events <= {frame_event, nak_event, timeout_event, replay_event, rx_error_event};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frames <= '0;
      naks <= '0;
      timeouts <= '0;
      replays <= '0;
      rx_errors <= '0;
    end else begin
      frames <= frames + {31'd0, events[4]};
      naks <= (read_naks ? 32'd0 : naks) + {31'd0, events[3]};
      timeouts <= (read_timeouts ? 32'd0 : timeouts) + {31'd0, events[2]};
      replays <= (read_replays ? 32'd0 : replays) + {31'd0, events[1]};
      rx_errors <= (read_rx_errors ? 32'd0 : rx_errors) + {31'd0, events[0]};
    end
  end

  // Read data and answer
  logic [CSR_DATA_W-1:0] read_value;
  logic [4:0]            status;

  assign status = {rx_in_reset, refused, replaying, port_state == 2'd2 || port_state == 2'd3, port_state != 2'd0};

  always_comb begin
    read_value = '0;
    case (offset)
      6'h00: read_value = {31'd0, enable};
      6'h01: read_value = {27'd0, status};
      6'h02: read_value = {21'd0, base};
      6'h03: read_value = {20'd0, size};
      6'h04: read_value = {18'd0, mtu};
      6'h05: read_value = {16'd0, probe_interval};
      6'h06: read_value = {16'd0, timeout_extra};
      6'h07: read_value = {16'd0, rtt};
      6'h08: read_value = {20'd0, window};
      6'h09: read_value = {4'd0, oldest, 4'd0, next_seq};
      6'h0A: read_value = frames;
      6'h0B: read_value = naks;
      6'h0C: read_value = timeouts;
      6'h0D: read_value = replays;
      6'h0E: read_value = rx_errors;
      6'h0F: read_value = {16'd0, rx_dropped};
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      csr_ack <= 1'b0;
      csr_rdata <= '0;
    end else begin
      csr_ack <= request;
      if (request && request_write) csr_rdata <= {31'd0, ~mapped};
      else if (request) csr_rdata <= mapped ? read_value : '0;
      else csr_rdata <= '0;
    end
  end

  // Keep the clock running a few cycles after an access for the region checks
  logic [1:0] settle;

  always_ff @(posedge clk) begin
    if (!rst_n) settle <= '0;
    else if (request) settle <= 2'd3;
    else if (settle != '0) settle <= settle - 1'b1;
  end

  assign busy = csr_req | request | csr_ack | (settle != '0) | (|events);

endmodule
