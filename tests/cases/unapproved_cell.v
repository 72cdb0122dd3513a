// ----------------------------------------------------------------------------
// unapproved_cell.v : netlist holding a flop without a scan twin
// ----------------------------------------------------------------------------
module cases_top (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;

  wire d;

  AND2x2_ASAP7_75t_R and_0 (.A(a), .B(b), .Y(d));
  DFFHQx4_ASAP7_75t_R y_0 (.CLK(clk), .D(d), .Q(y));
endmodule
