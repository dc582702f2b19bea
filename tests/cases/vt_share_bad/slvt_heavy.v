// Test netlist with too many SLVT cells

module slvt_heavy (
  input  wire clk,
  input  wire a,
  input  wire b,
  output wire y
);

  wire n1;
  wire n2;
  wire n3;
  wire q;
  wire [255:0] unused_rd;

  NAND2xp5_ASAP7_75t_SL u_nand (
    .A(a),
    .B(b),
    .Y(n1)
  );

  INVx1_ASAP7_75t_SL u_inv (
    .A(n1),
    .Y(n2)
  );

  BUFx2_ASAP7_75t_SL u_buf (
    .A(n2),
    .Y(n3)
  );

  DFFHQNx1_ASAP7_75t_R u_flop (
    .CLK(clk),
    .D(n3),
    .QN(q)
  );

  INVx1_ASAP7_75t_L u_out (
    .A(q),
    .Y(y)
  );

  fakeram7_256x256 u_macro (
    .clk(clk),
    .ce_in(1'b0),
    .we_in(1'b0),
    .addr_in(8'd0),
    .wd_in(256'd0),
    .rd_out(unused_rd)
  );

endmodule
