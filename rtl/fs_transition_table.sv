// ----------------------------------------------------------------------------
// fs_transition_table.sv : ternary EFSM transition table, 16 entries
// ----------------------------------------------------------------------------
module fs_transition_table
  import fs_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  // Configuration port
  input  logic                        write,
  input  logic [3:0]                  write_entry,
  input  logic [TRANSITION_BITS-1:0]  write_data,
  input  logic [3:0]                  read_entry,
  output logic [TRANSITION_BITS-1:0]  read_data,

  // State and match word compares in C
  input  logic [STATE_BITS-1:0]       state,
  input  logic [31:0]                 match_word,
  output logic [TRANSITIONS-1:0]      candidates,

  // Condition compare and priority in M
  input  logic [TRANSITIONS-1:0]      stage_candidates,
  input  logic [CONDITIONS-1:0]       condition,
  output logic                        hit,
  output logic [ACTION_ADDR_BITS-1:0] action_address,
  output logic [STATE_BITS-1:0]       next_state
);

  // Entry fields
  logic [TRANSITIONS-1:0][STATE_BITS-1:0]       state_value;
  logic [TRANSITIONS-1:0][STATE_BITS-1:0]       state_mask;
  logic [TRANSITIONS-1:0][CONDITIONS-1:0]       condition_value;
  logic [TRANSITIONS-1:0][CONDITIONS-1:0]       condition_mask;
  logic [TRANSITIONS-1:0][ACTION_ADDR_BITS-1:0] entry_action;
  logic [TRANSITIONS-1:0]                       entry_valid;
  logic [TRANSITIONS-1:0][31:0]                 match_value;
  logic [TRANSITIONS-1:0][31:0]                 match_mask;
  logic [TRANSITIONS-1:0][STATE_BITS-1:0]       entry_next_state;

  logic [TRANSITIONS-1:0][TRANSITION_BITS-1:0]  entry;
  logic [TRANSITION_BITS-1:0]                   load_data;
  logic [TRANSITIONS-1:0]                       hits;
  logic [TRANSITIONS-1:0]                       first_hit;

  // Reset loads zeros through every entry's gate
  assign load_data = rst ? '0 : write_data;

  for (genvar e = 0; e < TRANSITIONS; e++) begin : g_entry
    logic                       entry_clk;
    logic [TRANSITION_BITS-1:0] stored;

    fs_clock_gate u_gate (
      .clk         (clk),
      .enable      ((write && write_entry == 4'(e)) || rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= load_data;
    end

    assign entry[e] = stored;

    assign state_value[e] = entry[e][7:0];
    assign state_mask[e] = entry[e][15:8];
    assign condition_value[e] = entry[e][19:16];
    assign condition_mask[e] = entry[e][23:20];
    assign entry_action[e] = entry[e][29:24];
    assign entry_valid[e] = entry[e][30];
    assign match_value[e] = entry[e][62:31];
    assign match_mask[e] = entry[e][94:63];
    assign entry_next_state[e] = entry[e][102:95];
  end

  // Read-back
  assign read_data = entry[read_entry];

  // State and match word compares, one stage ahead of the condition vector
  for (genvar e = 0; e < TRANSITIONS; e++) begin : g_candidate
    assign candidates[e] = entry_valid[e]
                        && ((state ^ state_value[e]) & state_mask[e]) == '0
                        && ((match_word ^ match_value[e]) & match_mask[e]) == '0;
  end

  // Condition compare and lowest-entry priority
  for (genvar e = 0; e < TRANSITIONS; e++) begin : g_hit
    localparam logic [TRANSITIONS-1:0] LOWER = (TRANSITIONS'(1) << e) - TRANSITIONS'(1);

    assign hits[e] = stage_candidates[e]
                  && ((condition ^ condition_value[e]) & condition_mask[e]) == '0;
    assign first_hit[e] = hits[e] && (hits & LOWER) == '0;
  end

  assign hit = |hits;

  always_comb begin
    action_address = '0;
    next_state = '0;
    for (int e = 0; e < TRANSITIONS; e++) begin
      action_address |= entry_action[e] & {ACTION_ADDR_BITS{first_hit[e]}};
      next_state |= entry_next_state[e] & {STATE_BITS{first_hit[e]}};
    end
  end

endmodule
