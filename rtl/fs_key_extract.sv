// ----------------------------------------------------------------------------
// fs_key_extract.sv : byte crossbar forming the 104-bit flow key
// ----------------------------------------------------------------------------
module fs_key_extract
  import fs_pkg::*;
(
  input  logic [VECTOR_BITS-1:0]                vector,
  input  logic [KEY_BYTES-1:0][KEY_SEL_BITS-1:0] key_select,
  output logic [KEY_BITS-1:0]                   key
);

  logic [VECTOR_BYTES-1:0][7:0] vector_bytes;

  assign vector_bytes = vector;

  for (genvar k = 0; k < KEY_BYTES; k++) begin : g_key_byte
    assign key[8*k +: 8] = vector_bytes[key_select[k]];
  end

endmodule
