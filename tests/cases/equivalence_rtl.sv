// ----------------------------------------------------------------------------
// equivalence_rtl.sv : small registered design for the equivalence case
// ----------------------------------------------------------------------------
module cases_top (
  input  logic       clk,
  input  logic [1:0] a,
  input  logic [1:0] b,
  output logic [1:0] y
);

  always_ff @(posedge clk) begin
    y <= a & b;
  end

endmodule
