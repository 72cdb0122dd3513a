// ----------------------------------------------------------------------------
// slvt_under_cap.v : netlist with one SLVT cell in five
// ----------------------------------------------------------------------------
module cases_top (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;

  wire [2:0] n;
  wire q_n;

  AND2x2_ASAP7_75t_SL and_0 (.A(a), .B(b), .Y(n[0]));
  INVx1_ASAP7_75t_R inv_0 (.A(n[0]), .Y(n[1]));
  INVx1_ASAP7_75t_L inv_1 (.A(n[1]), .Y(n[2]));
  DFFHQNx1_ASAP7_75t_R y_0 (.CLK(clk), .D(n[2]), .QN(q_n));
  INVx1_ASAP7_75t_R out_0 (.A(q_n), .Y(y));
endmodule
