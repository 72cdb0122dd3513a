// ----------------------------------------------------------------------------
// fs_reset_sweep.sv : zero sweep of context and action memories
// ----------------------------------------------------------------------------
module fs_reset_sweep (
  input  logic       clk,
  input  logic       rst,
  output logic       sweep_busy,
  output logic [6:0] sweep_row,
  output logic       action_sweep
);

  // Row counter, held at 0 during reset
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_busy <= 1'b1;
      sweep_row <= '0;
    end else if (sweep_busy) begin
      sweep_row <= sweep_row + 7'd1;
      if (sweep_row == 7'd127) begin
        sweep_busy <= 1'b0;
      end
    end
  end

  // The action memory has 64 rows, so it is swept in the first half
  assign action_sweep = sweep_busy && !sweep_row[6];

endmodule
