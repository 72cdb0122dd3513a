// ----------------------------------------------------------------------------
// fs_hash.sv : CRC-32 of the flow key to the flow index
// ----------------------------------------------------------------------------
module fs_hash
  import fs_pkg::*;
(
  input  logic [KEY_BITS-1:0]   key,
  input  logic [31:0]           seed,
  output logic [INDEX_BITS-1:0] index
);

  localparam int TERMS = KEY_BITS + 32;

  typedef logic [TERMS-1:0] term_set_t;
  typedef term_set_t [INDEX_BITS-1:0] term_matrix_t;

  // Runs the CRC on sets of terms (key bits, then seed bits), so each index
  // bit comes out as the set of inputs whose XOR forms it
  function automatic term_matrix_t crc_terms();
    term_set_t    crc [32];
    term_set_t    feedback;
    term_matrix_t result;
    for (int j = 0; j < 32; j++) begin
      crc[j] = term_set_t'(1) << (KEY_BITS + j);
    end
    for (int k = 0; k < KEY_BYTES; k++) begin
      for (int b = 7; b >= 0; b--) begin
        feedback = crc[31] ^ (term_set_t'(1) << (8 * k + b));
        for (int j = 31; j > 0; j--) begin
          crc[j] = HASH_POLY[j] ? crc[j-1] ^ feedback : crc[j-1];
        end
        crc[0] = HASH_POLY[0] ? feedback : '0;
      end
    end
    for (int j = 0; j < INDEX_BITS; j++) begin
      result[j] = crc[j];
    end
    return result;
  endfunction

  localparam term_matrix_t CRC_TERMS = crc_terms();

  logic [TERMS-1:0] terms;

  assign terms = {seed, key};

  for (genvar j = 0; j < INDEX_BITS; j++) begin : g_index_bit
    assign index[j] = ^(terms & CRC_TERMS[j]);
  end

endmodule
