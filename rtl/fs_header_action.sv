// ----------------------------------------------------------------------------
// fs_header_action.sv : four header word edits, applied in order
// ----------------------------------------------------------------------------
module fs_header_action
  import fs_pkg::*;
(
  input  logic [VECTOR_BITS-1:0]        vector,
  input  logic [HEADER_WORDS-1:0][31:0] edit_values,
  input  logic [15:0]                   edits,
  output logic [VECTOR_BITS-1:0]        edited
);

  logic [VECTOR_WORDS-1:0][31:0] words;

  // A later edit of the same word overrides an earlier one
  always_comb begin
    words = vector;
    for (int k = 0; k < HEADER_WORDS; k++) begin
      if (edits[4*k+3]) begin
        words[edits[4*k +: 3]] = edit_values[k];
      end
    end
  end

  assign edited = words;

endmodule
