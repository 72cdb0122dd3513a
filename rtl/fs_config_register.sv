// ----------------------------------------------------------------------------
// fs_config_register.sv : clock-gated configuration register
// ----------------------------------------------------------------------------
module fs_config_register #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  output logic [WIDTH-1:0] value
);

  logic gated_clk;

  // The reset opens the gate, so the register clears with the rest
  fs_clock_gate u_gate (
    .clk         (clk),
    .enable      (write || rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      value <= '0;
    end else begin
      value <= write_data;
    end
  end

endmodule
