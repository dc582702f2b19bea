// Activity dump of one power window

module power_dump (
  input logic idle,
  input logic full
);

  string file_name;
  string window;
  bit idle_window;

  // Dump the selected window and stop at its end
  initial begin
    if ($value$plusargs("power_dump=%s", file_name)) begin
      if (!$value$plusargs("power_window=%s", window)) window = "full";
      if (window != "idle" && window != "full") $fatal(1, "power_window must be idle or full, not %s", window);
      idle_window = window == "idle";
      wait (idle_window ? idle : full);
      $display("POWER window %s opens at %0t", window, $time);
      if ($test$plusargs("power_gates_open")) begin
        $display("POWER every clock gate held open");
        power_control::gates_open = 1;
      end
      $dumpfile(file_name);
      $dumpvars(0, rrb_tb.dut);
      wait (idle_window ? !idle : !full);
      $display("POWER window %s closes at %0t", window, $time);
      $dumpflush;
      $finish;
    end
  end

endmodule

bind rrb_tb power_dump u_power_dump (
  .idle(power_idle),
  .full(power_full)
);
