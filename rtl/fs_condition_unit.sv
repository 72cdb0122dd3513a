// ----------------------------------------------------------------------------
// fs_condition_unit.sv : EFSM condition, one operand compare
// ----------------------------------------------------------------------------
module fs_condition_unit
  import fs_pkg::*;
(
  input  logic [CONDITION_CFG_BITS-1:0]   config_word,
  input  logic [FLOW_REGS-1:0][31:0]      flow_regs,
  input  logic [GLOBALS-1:0][31:0]        global_regs,
  input  logic [HEADER_WORDS-1:0][31:0]   header_words,
  output logic                            result
);

  logic [15:0][31:0] sources;
  logic [31:0]       operand_a;
  logic [31:0]       operand_b;
  logic              equal;
  logic              less;

  // Operand select
  assign sources = {header_words, global_regs, flow_regs};
  assign operand_a = sources[config_word[3:0]];
  assign operand_b = sources[config_word[7:4]];

  // Compare
  assign equal = operand_a == operand_b;
  assign less = operand_a < operand_b;

  always_comb begin
    case (config_word[10:8])
      COND_EQ: result = equal;
      COND_NE: result = !equal;
      COND_LT: result = less;
      COND_LE: result = less || equal;
      COND_GT: result = !less && !equal;
      COND_GE: result = !less;
      default: result = 1'b0;
    endcase
  end

endmodule
