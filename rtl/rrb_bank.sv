// Pool bank
module rrb_bank
  import rrb_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic [NUM_PORTS-1:0]             read_slot,
  input  logic [NUM_PORTS-1:0]             write_request,
  input  logic [NUM_PORTS-1:0][ROW_W-1:0]  write_row,
  input  logic [NUM_PORTS-1:0][LINE_W-1:0] write_data,
  input  logic [NUM_PORTS-1:0]             read_request,
  input  logic [NUM_PORTS-1:0][ROW_W-1:0]  read_row,
  output logic                             out_valid,
  output logic [NUM_PORTS-1:0]             out_port,
  output logic [LINE_W-1:0]                out_data,
  output logic [NUM_PORTS-1:0]             done,
  output logic                             busy
);

  localparam int PORT_W = $clog2(NUM_PORTS);
  localparam int ENTRY_W = (WRITE_ENTRIES > 1) ? $clog2(WRITE_ENTRIES) : 1;

  function automatic logic [ENTRY_W-1:0] next_entry(input logic [ENTRY_W-1:0] entry);
    next_entry = (entry == ENTRY_W'(WRITE_ENTRIES - 1)) ? '0 : entry + 1'b1;
  endfunction

  logic [NUM_PORTS-1:0] slot_port;
  logic [NUM_PORTS-1:0] read_grant;
  logic read_hit;
  logic [ROW_W-1:0] read_row_selected;
  logic [NUM_PORTS-1:0][WRITE_ENTRIES-1:0] entry_valid_q;
  logic [NUM_PORTS-1:0][WRITE_ENTRIES-1:0][ROW_W-1:0] entry_row_q;
  logic [NUM_PORTS-1:0][WRITE_ENTRIES-1:0][LINE_W-1:0] entry_data_q;
  logic [NUM_PORTS-1:0] pop;
  logic [NUM_PORTS-1:0][WRITE_ENTRIES-1:0] kept_valid;
  logic [NUM_PORTS-1:0][WRITE_ENTRIES-1:0] push_here;
  logic [NUM_PORTS-1:0] overflow;
  logic [NUM_PORTS-1:0][ENTRY_W-1:0] head_q;
  logic [NUM_PORTS-1:0][ENTRY_W-1:0] head_next;
  logic [NUM_PORTS-1:0][ENTRY_W-1:0] tail_q;
  logic [NUM_PORTS-1:0][WRITE_ENTRIES-1:0] access_entry_q;
  logic [NUM_PORTS-1:0] eligible;
  logic [NUM_PORTS-1:0][ROW_W-1:0] head_row;
  logic [PORT_W-1:0] last_q;
  logic [PORT_W-1:0] last_d;
  logic [NUM_PORTS-1:0] write_grant;
  logic write_any;
  logic [ROW_W-1:0] write_row_selected;
  logic macro_ce_q;
  logic macro_we_q;
  logic [ROW_W-1:0] macro_addr_q;
  logic [NUM_PORTS-1:0] access_port_q;
  logic [LINE_W-1:0] macro_wdata;
  logic [LINE_W-1:0] macro_rdata;
  logic read_issued_q;
  logic [NUM_PORTS-1:0] read_port_q;
  logic out_valid_q;
  logic [NUM_PORTS-1:0] out_port_q;
  logic [LINE_W-1:0] out_data_q;
  logic [NUM_PORTS-1:0] done_q;

  // Pick the port whose read slot falls in the next macro cycle
  // In cycle t this bank serves port (t - INDEX) mod 4, and the decision is
  // taken one cycle earlier, so the ring is rotated by INDEX - 1.
  for (genvar p = 0; p < NUM_PORTS; p++) begin : gen_slot
    assign slot_port[p] = read_slot[(p + INDEX + NUM_PORTS - 1) % NUM_PORTS];
  end

  assign read_grant = read_request & slot_port;
  assign read_hit = |read_grant;

  always_comb begin
    read_row_selected = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      read_row_selected = read_row_selected | (read_row[p] & {ROW_W{slot_port[p]}});
    end
  end

  // Retire the head entry that the macro writes in this cycle
  assign pop = access_port_q & {NUM_PORTS{macro_we_q}};

  // Keep the entries in place and walk them with a head and a tail pointer
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int i = 0; i < WRITE_ENTRIES; i++) begin
        kept_valid[p][i] = entry_valid_q[p][i] & ~(pop[p] & (head_q[p] == ENTRY_W'(i)));
        push_here[p][i] = write_request[p] & (tail_q[p] == ENTRY_W'(i));
      end
      overflow[p] = write_request[p] & kept_valid[p][tail_q[p]];
      head_next[p] = pop[p] ? next_entry(head_q[p]) : head_q[p];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid_q <= '0;
      head_q <= '0;
      tail_q <= '0;
    end else begin
      entry_valid_q <= kept_valid | push_here;
      head_q <= head_next;
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (write_request[p]) begin
          tail_q[p] <= next_entry(tail_q[p]);
        end
      end
    end
  end

  // Load an entry only when its line arrives, so that it needs no hold mux
  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int i = 0; i < WRITE_ENTRIES; i++) begin
        if (push_here[p][i]) begin
          entry_row_q[p][i] <= write_row[p];
          entry_data_q[p][i] <= write_data[p];
        end
      end
    end
  end

  // Offer each port's next write, skipping the one leaving now
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      eligible[p] = kept_valid[p][head_next[p]];
      head_row[p] = entry_row_q[p][head_next[p]];
    end
  end

  // Grant one write, round robin after the last port served
  always_comb begin
    logic found;
    logic [PORT_W-1:0] candidate;
    found = 1'b0;
    write_grant = '0;
    last_d = last_q;
    for (int i = 1; i <= NUM_PORTS; i++) begin
      candidate = last_q + PORT_W'(i);
      if (!found && eligible[candidate]) begin
        found = 1'b1;
        write_grant[candidate] = 1'b1;
        last_d = candidate;
      end
    end
  end

  assign write_any = |eligible;

  always_comb begin
    write_row_selected = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      write_row_selected = write_row_selected | (head_row[p] & {ROW_W{write_grant[p]}});
    end
  end

  // Load the macro inputs, a read in its slot before any write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_ce_q <= 1'b0;
      macro_we_q <= 1'b0;
      access_port_q <= '0;
      access_entry_q <= '0;
      last_q <= PORT_W'(NUM_PORTS - 1);
    end else begin
      macro_ce_q <= read_hit | write_any;
      macro_we_q <= ~read_hit & write_any;
      access_port_q <= read_hit ? read_grant : write_grant;
      for (int p = 0; p < NUM_PORTS; p++) begin
        for (int i = 0; i < WRITE_ENTRIES; i++) begin
          access_entry_q[p][i] <= ~read_hit & write_grant[p] & (head_next[p] == ENTRY_W'(i));
        end
      end
      if (!read_hit) begin
        last_q <= last_d;
      end
    end
  end

  always_ff @(posedge clk) begin
    macro_addr_q <= read_hit ? read_row_selected : write_row_selected;
  end

  // Select the granted entry
  always_comb begin
    macro_wdata = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int i = 0; i < WRITE_ENTRIES; i++) begin
        macro_wdata = macro_wdata | (entry_data_q[p][i] & {LINE_W{access_entry_q[p][i]}});
      end
    end
  end

  rrb_sram_256x256 u_sram (
    .clk  (clk),
    .ce   (macro_ce_q),
    .we   (macro_we_q),
    .addr (macro_addr_q),
    .wdata(macro_wdata),
    .rdata(macro_rdata)
  );

  // Capture read data the cycle after the macro access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued_q <= 1'b0;
      read_port_q <= '0;
      out_valid_q <= 1'b0;
      out_port_q <= '0;
      done_q <= '0;
    end else begin
      read_issued_q <= macro_ce_q & ~macro_we_q;
      read_port_q <= access_port_q;
      out_valid_q <= read_issued_q;
      out_port_q <= read_port_q;
      done_q <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issued_q) begin
      out_data_q <= macro_rdata;
    end
  end

  assign out_valid = out_valid_q;
  assign out_port = out_port_q;
  assign out_data = out_data_q;
  assign done = done_q;

  // Keep the pair's clock running while work is held or in flight
  assign busy = (|entry_valid_q) | macro_ce_q | read_issued_q | out_valid_q | (|done_q);

`ifndef SYNTHESIS
  // Hold off the checks until a reset has been held for RESET_HOLD_CYCLES edges. The
  // registered reset from the clock root powers up at random in gate-level runs, and its
  // first edges can pass a random level, so one low edge does not mean a reset arrived.
  // The pair's gate is forced on in reset, so this clock runs while the reset is held.
  localparam int RESET_HOLD_CYCLES = 8;
  int unsigned reset_cycles = 0;
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n) reset_cycles <= 0;
    else if (reset_cycles < RESET_HOLD_CYCLES) reset_cycles <= reset_cycles + 1;
    if (!rst_n && reset_cycles >= RESET_HOLD_CYCLES - 1) reset_seen <= 1'b1;
  end

  // Check the port's credits and read slots
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) overflow == '0)
    else $error("bank %0d write entries overflow, ports %b", INDEX, overflow);

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) (read_request & ~slot_port) == '0)
    else $error("bank %0d read outside its slot, ports %b", INDEX, read_request);
`endif

endmodule
