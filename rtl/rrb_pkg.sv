// Shared constants
package rrb_pkg;

  // Pool geometry
  localparam int NUM_BANKS = 8;
  localparam int BANK_W = 3;
  localparam int ROW_W = 8;
  localparam int LINE_ADDR_W = ROW_W + BANK_W;
  localparam int LINE_W = 256;
  localparam int POOL_ROWS = 256;

  // Ports and read slots
  localparam int NUM_PORTS = 4;
  localparam int SLOT_W = 2;

  // Frames and descriptors
  localparam int SEQ_W = 12;
  localparam int DESC_IDX_W = 9;
  localparam int DESC_W = 32;
  localparam int BYTES_W = 5;
  localparam int LEN_W = 9;

  // Write entries held in each bank for each port
  localparam int WRITE_ENTRIES = 2;

  // Committed lines that must lead a replay into a frame still arriving. The rate limit can
  // hold ingress for 11 cycles after a burst, so the lead covers that hold as well.
  localparam int CATCH_LEAD = 23;

  // Receive words
  localparam int RX_W = 64;
  localparam int TS_W = 16;

  // Register access
  localparam int CSR_ADDR_W = 8;
  localparam int CSR_DATA_W = 32;

  // Scan chains
  localparam int PORT_CHAINS = 4;
  localparam int TOP_CHAINS = 4;
  localparam int ALL_CHAINS = TOP_CHAINS + NUM_PORTS * PORT_CHAINS;

endpackage
