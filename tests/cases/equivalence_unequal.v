// ----------------------------------------------------------------------------
// equivalence_unequal.v : netlist of equivalence_rtl.sv with bit 1 ORed
// ----------------------------------------------------------------------------
module cases_top (clk, a, b, y);
  input clk;
  input [1:0] a;
  input [1:0] b;
  output [1:0] y;

  wire [1:0] d;
  wire [1:0] q_n;

  AND2x2_ASAP7_75t_R and_0 (.A(a[0]), .B(b[0]), .Y(d[0]));
  OR2x2_ASAP7_75t_R and_1 (.A(a[1]), .B(b[1]), .Y(d[1]));
  DFFHQNx1_ASAP7_75t_R y_0 (.CLK(clk), .D(d[0]), .QN(q_n[0]));
  DFFHQNx1_ASAP7_75t_R y_1 (.CLK(clk), .D(d[1]), .QN(q_n[1]));
  INVx1_ASAP7_75t_R out_0 (.A(q_n[0]), .Y(y[0]));
  INVx1_ASAP7_75t_R out_1 (.A(q_n[1]), .Y(y[1]));
endmodule
