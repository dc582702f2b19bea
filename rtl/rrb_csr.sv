// Register file and port register bus
module rrb_csr
  import rrb_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 cfg_phase,

  input  logic                                 request,
  input  logic                                 request_write,
  input  logic [11:2]                          request_addr,
  input  logic [CSR_DATA_W-1:0]                request_wdata,
  output logic                                 response_valid,
  output logic [1:0]                           response_resp,
  output logic [CSR_DATA_W-1:0]                response_rdata,

  output logic [NUM_PORTS-1:0]                 port_enable,
  output logic [NUM_PORTS-1:0]                 csr_req,
  output logic                                 csr_write,
  output logic [CSR_ADDR_W-1:0]                csr_addr,
  output logic [CSR_DATA_W-1:0]                csr_wdata,
  input  logic [NUM_PORTS-1:0]                 csr_ack,
  input  logic [NUM_PORTS-1:0][CSR_DATA_W-1:0] csr_rdata
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_DECERR = 2'b11;
  localparam logic [CSR_DATA_W-1:0] ID_VALUE = 32'h5252_4201;
  localparam logic [CSR_DATA_W-1:0] CONFIG_VALUE = CSR_DATA_W'((NUM_PORTS << 8) | NUM_BANKS);

  // Port blocks use offsets 0x00 to 0x3C
  localparam logic [CSR_ADDR_W-1:2] PORT_WORDS = 6'h10;

  typedef enum logic [1:0] {
    IDLE,
    PORT,
    RESPOND
  } state_t;

  state_t state_q;
  logic accept;
  logic released;
  logic [3:0] block;
  logic [CSR_ADDR_W-1:2] word;
  logic global_block;
  logic port_block;
  logic [NUM_PORTS-1:0] port_select;
  logic global_enable_q;
  logic [NUM_PORTS-1:0] port_enable_q;
  logic [NUM_PORTS-1:0] port_select_q;
  logic write_q;
  logic cancel_q;
  logic [NUM_PORTS-1:0] csr_req_q;
  logic csr_write_q;
  logic [CSR_ADDR_W-1:0] csr_addr_q;
  logic [CSR_DATA_W-1:0] csr_wdata_q;
  logic port_ack;
  logic [CSR_DATA_W-1:0] port_rdata;
  logic response_valid_q;
  logic [1:0] response_resp_q;
  logic [CSR_DATA_W-1:0] response_rdata_q;

  // Sample the handover only on core edges aligned with cfg_clk
  assign accept = (state_q == IDLE) & cfg_phase & request;
  assign released = cfg_phase & ~request;

  // Decode the block and word
  assign block = request_addr[11:8];
  assign word = request_addr[7:2];
  assign global_block = block == 4'd0;
  assign port_block = (block >= 4'd1) & (block <= 4'(NUM_PORTS)) & (word < PORT_WORDS);

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      port_select[p] = port_block & (block == 4'(p + 1));
    end
  end

  // Select the answering port
  always_comb begin
    port_ack = |(csr_ack & port_select_q);
    port_rdata = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      port_rdata = port_rdata | (csr_rdata[p] & {CSR_DATA_W{port_select_q[p]}});
    end
  end

  // Run one access at a time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      global_enable_q <= 1'b0;
      port_enable_q <= '0;
      port_select_q <= '0;
      write_q <= 1'b0;
      cancel_q <= 1'b0;
      csr_req_q <= '0;
      response_valid_q <= 1'b0;
      response_resp_q <= RESP_OKAY;
      response_rdata_q <= '0;
    end else begin
      port_enable_q <= {NUM_PORTS{global_enable_q}};
      csr_req_q <= '0;

      case (state_q)
        IDLE: begin
          if (accept) begin
            write_q <= request_write;
            cancel_q <= 1'b0;
            response_resp_q <= RESP_OKAY;
            response_rdata_q <= '0;
            if (port_block) begin
              port_select_q <= port_select;
              csr_req_q <= port_select;
              state_q <= PORT;
            end else begin
              state_q <= RESPOND;
              response_valid_q <= 1'b1;
              if (!global_block) begin
                response_resp_q <= RESP_DECERR;
              end else if (word == 6'h00) begin
                response_rdata_q <= request_write ? '0 : ID_VALUE;
              end else if (word == 6'h01) begin
                response_rdata_q <= request_write ? '0 : CONFIG_VALUE;
              end else if (word == 6'h02) begin
                if (request_write) begin
                  global_enable_q <= request_wdata[0];
                end else begin
                  response_rdata_q <= CSR_DATA_W'(global_enable_q);
                end
              end else begin
                response_resp_q <= RESP_DECERR;
              end
            end
          end
        end

        PORT: begin
          if (released) begin
            cancel_q <= 1'b1;
          end
          if (port_ack) begin
            if (cancel_q || released) begin
              state_q <= IDLE;
            end else begin
              state_q <= RESPOND;
              response_valid_q <= 1'b1;
              if (write_q) begin
                response_resp_q <= port_rdata[0] ? RESP_DECERR : RESP_OKAY;
              end else begin
                response_rdata_q <= port_rdata;
              end
            end
          end
        end

        RESPOND: begin
          if (released) begin
            response_valid_q <= 1'b0;
            state_q <= IDLE;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Hold the request fields for the ports
  always_ff @(posedge clk) begin
    if (accept) begin
      csr_write_q <= request_write;
      csr_addr_q <= {request_addr[CSR_ADDR_W-1:2], 2'b00};
      csr_wdata_q <= request_wdata;
    end
  end

  assign response_valid = response_valid_q;
  assign response_resp = response_resp_q;
  assign response_rdata = response_rdata_q;
  assign port_enable = port_enable_q;
  assign csr_req = csr_req_q;
  assign csr_write = csr_write_q;
  assign csr_addr = csr_addr_q;
  assign csr_wdata = csr_wdata_q;

`ifndef SYNTHESIS
  // Hold off the checks until a reset has been held for four edges, because the registered
  // reset passes three stages that power up at random and can show a random level first
  localparam int RESET_HOLD_CYCLES = 4;
  int unsigned reset_cycles = 0;
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n) reset_cycles <= 0;
    else if (reset_cycles < RESET_HOLD_CYCLES) reset_cycles <= reset_cycles + 1;
    if (!rst_n && reset_cycles >= RESET_HOLD_CYCLES - 1) reset_seen <= 1'b1;
  end

  // Check that only the addressed port answers, within eight cycles
  int wait_cycles;

  always_ff @(posedge clk) begin
    if (!rst_n || state_q != PORT) begin
      wait_cycles <= 0;
    end else begin
      wait_cycles <= wait_cycles + 1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) (csr_ack & ~port_select_q) == '0 || state_q != PORT)
    else $error("register answer from port %b while port %b was addressed", csr_ack, port_select_q);

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) state_q != PORT || wait_cycles <= 8)
    else $error("no register answer from port %b in 8 cycles", port_select_q);
`endif

endmodule
