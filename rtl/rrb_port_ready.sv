// Ingress ready, next state
module rrb_port_ready (
  input  logic ing_valid,
  input  logic ing_ready,
  input  logic ing_eof,
  input  logic clear,
  input  logic ready_idle,
  input  logic ready_inside,
  input  logic ready_after,
  output logic ready_next
);

  always_comb begin
    if (clear) ready_next = 1'b0;
    else if (ing_valid && ing_ready) ready_next = ing_eof ? ready_after : ready_inside;
    else ready_next = ready_idle;
  end

endmodule
