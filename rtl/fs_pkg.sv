// ----------------------------------------------------------------------------
// fs_pkg.sv : flow_stage shared widths and encodings
// ----------------------------------------------------------------------------
package fs_pkg;

  // Vector and buffer
  localparam int VECTOR_BITS = 256;
  localparam int VECTOR_BYTES = 32;
  localparam int VECTOR_WORDS = 8;
  localparam int SLOTS = 64;
  localparam int SLOT_BITS = 6;
  localparam int BUFFER_MACROS = 4;

  // Flow key and context
  localparam int KEY_BYTES = 13;
  localparam int KEY_BITS = 104;
  localparam int INDEX_BITS = 9;
  localparam int STATE_BITS = 8;
  localparam int FLOW_REGS = 4;
  localparam int CONTEXT_BITS = 256;

  // Context entry layout (one 256-bit row)
  localparam int CTX_KEY_LSB = 0;
  localparam int CTX_STATE_LSB = 104;
  localparam int CTX_VALID_BIT = 112;
  localparam int CTX_REG_LSB = 128;

  // EFSM tables
  localparam int CONDITIONS = 4;
  localparam int GLOBALS = 8;
  localparam int HEADER_WORDS = 4;
  localparam int TRANSITIONS = 16;
  localparam int TRANSITION_BITS = 103;
  localparam int ACTIONS = 64;
  localparam int ACTION_ADDR_BITS = 6;
  localparam int ACTION_BITS = 256;
  localparam int MAX_ALUS = 10;
  localparam int INSTR_BITS = 24;
  localparam int EDIT_LSB = 240;

  // Configuration field widths
  localparam int KEY_SEL_BITS = 5;
  localparam int FIELD_SEL_BITS = 15;
  localparam int CONDITION_CFG_BITS = 11;

  // Operand select codes (4 bits)
  localparam logic [3:0] SRC_REG0 = 4'd0;
  localparam logic [3:0] SRC_GLOBAL0 = 4'd4;
  localparam logic [3:0] SRC_HEADER0 = 4'd12;

  // Condition operators
  localparam logic [2:0] COND_EQ = 3'd0;
  localparam logic [2:0] COND_NE = 3'd1;
  localparam logic [2:0] COND_LT = 3'd2;
  localparam logic [2:0] COND_LE = 3'd3;
  localparam logic [2:0] COND_GT = 3'd4;
  localparam logic [2:0] COND_GE = 3'd5;

  // ALU operations
  localparam logic [3:0] ALU_NOP = 4'd0;
  localparam logic [3:0] ALU_ADD = 4'd1;
  localparam logic [3:0] ALU_SUB = 4'd2;
  localparam logic [3:0] ALU_AND = 4'd3;
  localparam logic [3:0] ALU_OR = 4'd4;
  localparam logic [3:0] ALU_XOR = 4'd5;
  localparam logic [3:0] ALU_MOVA = 4'd6;
  localparam logic [3:0] ALU_MOVB = 4'd7;
  localparam logic [3:0] ALU_MIN = 4'd8;
  localparam logic [3:0] ALU_MAX = 4'd9;
  localparam logic [3:0] ALU_SHL = 4'd10;
  localparam logic [3:0] ALU_SHR = 4'd11;

  // Crossing status codes, also the ring status field
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_BUSY = 2'd1;
  localparam logic [1:0] STATUS_RESET = 2'd2;
  localparam logic [1:0] STATUS_REFUSED = 2'd3;

  // Hash polynomial (CRC-32, MSB first)
  localparam logic [31:0] HASH_POLY = 32'h04C1_1DB7;

endpackage
