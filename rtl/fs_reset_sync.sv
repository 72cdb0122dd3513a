// ----------------------------------------------------------------------------
// fs_reset_sync.sv : reset synchronizer with test bypass
// ----------------------------------------------------------------------------
module fs_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic first_stage_n;
  logic second_stage_n;

  // Asserted at once, released on the second edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage_n <= 1'b0;
      second_stage_n <= 1'b0;
    end else begin
      first_stage_n <= 1'b1;
      second_stage_n <= first_stage_n;
    end
  end

  // In test mode the port drives the reset directly, so scan controls it
  assign rst = test_mode ? !rst_n : !second_stage_n;

endmodule
