// ----------------------------------------------------------------------------
// fs_update_alu.sv : context update ALU, decode in A, compute in X
// ----------------------------------------------------------------------------
module fs_update_alu
  import fs_pkg::*;
(
  input  logic                          clk,

  // A stage
  input  logic [INSTR_BITS-1:0]         instruction,
  input  logic [FLOW_REGS-1:0][31:0]    flow_regs,
  input  logic [GLOBALS-1:0][31:0]      global_regs,
  input  logic [HEADER_WORDS-1:0][31:0] header_words,
  output logic [7:0]                    target_write,

  // X stage
  output logic [31:0]                   result
);

  // Instruction fields
  logic [3:0]        operation;
  logic [2:0]        target;
  logic [3:0]        select_a;
  logic [3:0]        select_b;
  logic              immediate_b;
  logic [7:0]        immediate;

  assign operation = instruction[3:0];
  assign target = instruction[6:4];
  assign select_a = instruction[10:7];
  assign select_b = instruction[14:11];
  assign immediate_b = instruction[15];
  assign immediate = instruction[23:16];

  // Target decode
  logic writes;

  assign writes = operation != ALU_NOP && operation <= ALU_SHR;
  assign target_write = writes ? 8'(1) << target : '0;

  // Operand select
  logic [15:0][31:0] sources;
  logic [31:0]       operand_a;
  logic [31:0]       operand_b;

  assign sources = {header_words, global_regs, flow_regs};
  assign operand_a = sources[select_a];
  assign operand_b = immediate_b ? {24'd0, immediate} : sources[select_b];

  // Operation decode. The logic unit takes a truth table indexed by {a, b},
  // whose middle bits MIN and MAX fill in X from the compare.
  logic       arithmetic;
  logic       shift;
  logic       subtract;
  logic       min_max;
  logic       take_min;
  logic       shift_left;
  logic [3:0] truth_table;

  assign arithmetic = operation == ALU_ADD || operation == ALU_SUB;
  assign shift = operation == ALU_SHL || operation == ALU_SHR;
  assign subtract = operation == ALU_SUB || operation == ALU_MIN || operation == ALU_MAX;
  assign min_max = operation == ALU_MIN || operation == ALU_MAX;
  assign take_min = operation == ALU_MIN;
  assign shift_left = operation == ALU_SHL;

  always_comb begin
    case (operation)
      ALU_AND:  truth_table = 4'b1000;
      ALU_OR:   truth_table = 4'b1110;
      ALU_XOR:  truth_table = 4'b0110;
      ALU_MOVA: truth_table = 4'b1100;
      ALU_MOVB: truth_table = 4'b1010;
      default:  truth_table = 4'b1000;
    endcase
  end

  // A to X registers
  logic [31:0] a;
  logic [31:0] b;
  logic        x_arithmetic;
  logic        x_shift;
  logic        x_subtract;
  logic        x_min_max;
  logic        x_take_min;
  logic        x_shift_left;
  logic [3:0]  x_truth_table;

  always_ff @(posedge clk) begin
    a <= operand_a;
    b <= operand_b;
    x_arithmetic <= arithmetic;
    x_shift <= shift;
    x_subtract <= subtract;
    x_min_max <= min_max;
    x_take_min <= take_min;
    x_shift_left <= shift_left;
    x_truth_table <= truth_table;
  end

  // Adder, also the compare of MIN and MAX (carry out means a >= b)
  logic [31:0] sum;
  logic        carry;

  assign {carry, sum} = {1'b0, a} + {1'b0, b ^ {32{x_subtract}}} + 33'(x_subtract);

  // Logic unit
  logic        take_a;
  logic [3:0]  function_bits;
  logic [31:0] logic_result;

  assign take_a = carry ^ x_take_min;
  assign function_bits[3] = x_truth_table[3];
  assign function_bits[2] = x_min_max ? take_a : x_truth_table[2];
  assign function_bits[1] = x_min_max ? !take_a : x_truth_table[1];
  assign function_bits[0] = x_truth_table[0];

  for (genvar n = 0; n < 32; n++) begin : g_logic
    assign logic_result[n] = function_bits[{a[n], b[n]}];
  end

  // Shifter, right only, with the operand reversed for a left shift
  logic [31:0] shift_in;
  logic [31:0] shifted;
  logic [31:0] shift_result;

  for (genvar n = 0; n < 32; n++) begin : g_reverse
    assign shift_in[n] = x_shift_left ? a[31-n] : a[n];
    assign shift_result[n] = x_shift_left ? shifted[31-n] : shifted[n];
  end

  assign shifted = shift_in >> b[4:0];

  // Result
  assign result = x_arithmetic ? sum : x_shift ? shift_result : logic_result;

endmodule
