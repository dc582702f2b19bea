// AXI4-Lite slave
module rrb_axi_lite
  import rrb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  rst_early_n,
  input  logic                  core_rst_n,
  input  logic                  core_early_n,

  input  logic                  axi_awvalid,
  output logic                  axi_awready,
  input  logic [11:2]           axi_awaddr,
  input  logic                  axi_wvalid,
  output logic                  axi_wready,
  input  logic [CSR_DATA_W-1:0] axi_wdata,
  input  logic [3:0]            axi_wstrb,
  output logic                  axi_bvalid,
  input  logic                  axi_bready,
  output logic [1:0]            axi_bresp,
  input  logic                  axi_arvalid,
  output logic                  axi_arready,
  input  logic [11:2]           axi_araddr,
  output logic                  axi_rvalid,
  input  logic                  axi_rready,
  output logic [CSR_DATA_W-1:0] axi_rdata,
  output logic [1:0]            axi_rresp,

  output logic                  request,
  output logic                  request_write,
  output logic [11:2]           request_addr,
  output logic [CSR_DATA_W-1:0] request_wdata,
  input  logic                  response_valid,
  input  logic [1:0]            response_resp,
  input  logic [CSR_DATA_W-1:0] response_rdata
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // Word address of byte address 0x500, the first one past the port blocks
  localparam logic [11:2] MAPPED_WORDS = 10'h140;

  typedef enum logic [1:0] {
    IDLE,
    HANDOVER,
    WRITE_RESPONSE,
    READ_RESPONSE
  } state_t;

  state_t state_q;
  logic core_in_reset;
  logic awready_q;
  logic wready_q;
  logic arready_q;
  logic aw_take;
  logic w_take;
  logic ar_take;
  logic aw_held_q;
  logic w_held_q;
  logic ar_held_q;
  logic aw_held_d;
  logic w_held_d;
  logic ar_held_d;
  logic [11:2] aw_addr_q;
  logic [CSR_DATA_W-1:0] w_data_q;
  logic [3:0] w_strb_q;
  logic [11:2] ar_addr_q;
  logic write_failed_q;
  logic read_failed_q;
  logic csr_free;
  logic start_write;
  logic start_read;
  logic write_refused;
  logic write_unmapped;
  logic read_refused;
  logic read_unmapped;
  logic request_q;
  logic request_write_q;
  logic [11:2] request_addr_q;
  logic [CSR_DATA_W-1:0] request_wdata_q;
  logic bvalid_q;
  logic [1:0] bresp_q;
  logic rvalid_q;
  logic [1:0] rresp_q;
  logic [CSR_DATA_W-1:0] rdata_q;

  // The core reset register is on core_clk, read here as a timed path
  assign core_in_reset = ~core_rst_n;

  // Hold each channel until its access starts
  assign aw_take = axi_awvalid & awready_q;
  assign w_take = axi_wvalid & wready_q;
  assign ar_take = axi_arvalid & arready_q;

  // Start a write once address and data are held, else a read
  // An access waits until the register file has dropped its last answer.
  assign csr_free = ~response_valid;
  assign start_write = (state_q == IDLE) & aw_held_q & w_held_q & csr_free;
  assign start_read = (state_q == IDLE) & ~(aw_held_q & w_held_q) & ar_held_q & csr_free;

  assign aw_held_d = (aw_held_q & ~start_write) | aw_take;
  assign w_held_d = (w_held_q & ~start_write) | w_take;
  assign ar_held_d = (ar_held_q & ~start_read) | ar_take;

  // Answer locally what the register file never sees
  assign write_refused = write_failed_q | core_in_reset | (w_strb_q != 4'hF);
  assign write_unmapped = aw_addr_q >= MAPPED_WORDS;
  assign read_refused = read_failed_q | core_in_reset;
  assign read_unmapped = ar_addr_q >= MAPPED_WORDS;

  // Drop the handshakes on the edge before either reset reaches the logic behind them, so that
  // no transfer is taken on the edge at which that logic takes the reset. A core reset arrives
  // two core edges early here, because the cfg_clk edge before the register file's reset can
  // lie one or two core edges ahead of it.
  always_ff @(posedge clk) begin
    if (!rst_n || !rst_early_n) begin
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      arready_q <= 1'b0;
    end else begin
      awready_q <= ~aw_held_d & ~core_in_reset & core_early_n;
      wready_q <= ~w_held_d & ~core_in_reset & core_early_n;
      arready_q <= ~ar_held_d & ~core_in_reset & core_early_n;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_held_q <= 1'b0;
      w_held_q <= 1'b0;
      ar_held_q <= 1'b0;
      write_failed_q <= 1'b0;
      read_failed_q <= 1'b0;
    end else begin
      aw_held_q <= aw_held_d;
      w_held_q <= w_held_d;
      ar_held_q <= ar_held_d;
      write_failed_q <= (write_failed_q | (core_in_reset & (aw_held_q | w_held_q))) & ~start_write;
      read_failed_q <= (read_failed_q | (core_in_reset & ar_held_q)) & ~start_read;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_take) begin
      aw_addr_q <= axi_awaddr;
    end
    if (w_take) begin
      w_data_q <= axi_wdata;
      w_strb_q <= axi_wstrb;
    end
    if (ar_take) begin
      ar_addr_q <= axi_araddr;
    end
  end

  // Hand the access to the register file and wait for its answer
  // A core reset drops the handover at once and answers SLVERR.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      request_q <= 1'b0;
      request_write_q <= 1'b0;
      bvalid_q <= 1'b0;
      bresp_q <= RESP_OKAY;
      rvalid_q <= 1'b0;
      rresp_q <= RESP_OKAY;
      rdata_q <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          if (start_write) begin
            if (write_refused) begin
              bvalid_q <= 1'b1;
              bresp_q <= RESP_SLVERR;
              state_q <= WRITE_RESPONSE;
            end else if (write_unmapped) begin
              bvalid_q <= 1'b1;
              bresp_q <= RESP_DECERR;
              state_q <= WRITE_RESPONSE;
            end else begin
              request_q <= 1'b1;
              request_write_q <= 1'b1;
              state_q <= HANDOVER;
            end
          end else if (start_read) begin
            rdata_q <= '0;
            if (read_refused) begin
              rvalid_q <= 1'b1;
              rresp_q <= RESP_SLVERR;
              state_q <= READ_RESPONSE;
            end else if (read_unmapped) begin
              rvalid_q <= 1'b1;
              rresp_q <= RESP_DECERR;
              state_q <= READ_RESPONSE;
            end else begin
              request_q <= 1'b1;
              request_write_q <= 1'b0;
              state_q <= HANDOVER;
            end
          end
        end

        HANDOVER: begin
          if (core_in_reset || response_valid) begin
            request_q <= 1'b0;
            if (request_write_q) begin
              bvalid_q <= 1'b1;
              bresp_q <= core_in_reset ? RESP_SLVERR : response_resp;
              state_q <= WRITE_RESPONSE;
            end else begin
              rvalid_q <= 1'b1;
              rresp_q <= core_in_reset ? RESP_SLVERR : response_resp;
              rdata_q <= core_in_reset ? '0 : response_rdata;
              state_q <= READ_RESPONSE;
            end
          end
        end

        WRITE_RESPONSE: begin
          if (axi_bready) begin
            bvalid_q <= 1'b0;
            state_q <= IDLE;
          end
        end

        READ_RESPONSE: begin
          if (axi_rready) begin
            rvalid_q <= 1'b0;
            state_q <= IDLE;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start_write) begin
      request_addr_q <= aw_addr_q;
      request_wdata_q <= w_data_q;
    end else if (start_read) begin
      request_addr_q <= ar_addr_q;
    end
  end

  assign axi_awready = awready_q;
  assign axi_wready = wready_q;
  assign axi_arready = arready_q;
  assign axi_bvalid = bvalid_q;
  assign axi_bresp = bresp_q;
  assign axi_rvalid = rvalid_q;
  assign axi_rresp = rresp_q;
  assign axi_rdata = rdata_q;
  assign request = request_q;
  assign request_write = request_write_q;
  assign request_addr = request_addr_q;
  assign request_wdata = request_wdata_q;

endmodule
