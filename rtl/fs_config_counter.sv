// ----------------------------------------------------------------------------
// fs_config_counter.sv : clock-gated 32-bit event counter
// ----------------------------------------------------------------------------
module fs_config_counter (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        increment,
  output logic [31:0] count
);

  logic        gated_clk;
  logic [15:0] low;
  logic [15:0] high;
  logic        low_full;

  fs_clock_gate u_gate (
    .clk         (clk),
    .enable      (increment || rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // The carry into the upper half comes from a flag registered one event
  // ahead, so no 32-bit carry chain has to fit in a cycle.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      low <= '0;
      high <= '0;
      low_full <= 1'b0;
    end else begin
      low <= low + 16'd1;
      low_full <= low == 16'hFFFE;
      if (low_full) begin
        high <= high + 16'd1;
      end
    end
  end

  assign count = {high, low};

endmodule
