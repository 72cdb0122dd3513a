// ----------------------------------------------------------------------------
// sim_case_tb.sv : bench whose second run fails, for the run rule
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module sim_case_tb;

  int fail_run;

  initial begin
    if (!$value$plusargs("fail=%d", fail_run)) begin
      fail_run = 0;
    end
    #10;
    if (fail_run != 0) begin
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
