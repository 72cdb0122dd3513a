// ----------------------------------------------------------------------------
// fs_front_prefix_or.sv : prefix OR from bit 0 upward
// ----------------------------------------------------------------------------
module fs_front_prefix_or #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] reached
);

  // Bit i is the OR of request[i:0], built in log2(WIDTH) levels
  always_comb begin
    reached = request;
    for (int span = 1; span < WIDTH; span = span * 2) begin
      reached = reached | (reached << span);
    end
  end

endmodule
