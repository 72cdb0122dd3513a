// ----------------------------------------------------------------------------
// fs_egress.sv : output register with skid entry, advance control
// ----------------------------------------------------------------------------
module fs_egress
  import fs_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // From the W stage
  input  logic                   push,
  input  logic [VECTOR_BITS-1:0] push_data,
  output logic                   advance,

  // Output stream
  output logic [VECTOR_BITS-1:0] hdr_out_tdata,
  output logic                   hdr_out_tvalid,
  input  logic                   hdr_out_tready,
  output logic                   count_out
);

  logic                   skid_valid;
  logic [VECTOR_BITS-1:0] skid_data;
  logic                   pop;
  logic                   output_free;
  logic                   output_valid_next;
  logic                   skid_valid_next;
  logic                   output_clk;
  logic                   skid_clk;

  assign pop = hdr_out_tvalid && hdr_out_tready;
  assign output_free = !hdr_out_tvalid || hdr_out_tready;

  // A push meets a full output register only while the skid entry is free
  assign output_valid_next = output_free ? (skid_valid || push) : 1'b1;
  assign skid_valid_next = !output_free && (skid_valid || push);

  always_ff @(posedge clk) begin
    if (rst) begin
      hdr_out_tvalid <= 1'b0;
      skid_valid <= 1'b0;
      advance <= 1'b1;
      count_out <= 1'b0;
    end else begin
      hdr_out_tvalid <= output_valid_next;
      skid_valid <= skid_valid_next;
      advance <= !(output_valid_next && skid_valid_next);
      count_out <= pop;
    end
  end

  // Output register, loaded whenever it is free
  fs_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (output_free),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    hdr_out_tdata <= skid_valid ? skid_data : push_data;
  end

  // Skid entry, loaded whenever it is empty
  fs_clock_gate u_gate_skid (
    .clk         (clk),
    .enable      (!skid_valid),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= push_data;
  end

endmodule
