// ----------------------------------------------------------------------------
// unmapped_cell.v : netlist holding a generic gate
// ----------------------------------------------------------------------------
module cases_top (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;

  wire d;
  wire q_n;

  \$_AND_ and_0 (.A(a), .B(b), .Y(d));
  DFFHQNx1_ASAP7_75t_R y_0 (.CLK(clk), .D(d), .QN(q_n));
  INVx1_ASAP7_75t_R out_0 (.A(q_n), .Y(y));
endmodule
