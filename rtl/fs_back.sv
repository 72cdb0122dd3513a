// ----------------------------------------------------------------------------
// fs_back.sv : context pipeline, EFSM, context update and egress
// ----------------------------------------------------------------------------
module fs_back
  import fs_pkg::*;
#(
  parameter int ALU_COUNT = 8
) (
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   scan_en,

  // Issue and buffered vector
  output logic                                   advance,
  input  logic                                   issue_valid,
  input  logic [INDEX_BITS-1:0]                  issue_index,
  input  logic [VECTOR_BITS-1:0]                 vector_data,

  // Configuration values
  input  logic [KEY_BYTES-1:0][KEY_SEL_BITS-1:0] key_select,
  input  logic [FIELD_SEL_BITS-1:0]              field_select,
  input  logic [CONDITIONS-1:0][CONDITION_CFG_BITS-1:0] condition_config,
  input  logic [GLOBALS-1:0][31:0]               global_regs,

  // Transition table port
  input  logic                                   transition_write,
  input  logic [3:0]                             transition_write_entry,
  input  logic [TRANSITION_BITS-1:0]             transition_write_data,
  input  logic [3:0]                             transition_read_entry,
  output logic [TRANSITION_BITS-1:0]             transition_read_data,

  // Action memory port
  input  logic                                   action_access,
  input  logic                                   action_write,
  input  logic [ACTION_ADDR_BITS-1:0]            action_address,
  input  logic [ACTION_BITS-1:0]                 action_write_data,
  output logic [ACTION_BITS-1:0]                 action_read_data,

  // Context read port and context clear
  input  logic                                   context_read,
  input  logic [INDEX_BITS-1:0]                  context_read_index,
  output logic [CONTEXT_BITS-1:0]                context_read_data,
  input  logic                                   context_clear,

  // Output stream
  output logic [VECTOR_BITS-1:0]                 hdr_out_tdata,
  output logic                                   hdr_out_tvalid,
  input  logic                                   hdr_out_tready,

  // Status and counter events
  output logic                                   back_empty,
  output logic                                   sweep_busy,
  output logic                                   clear_busy,
  output logic                                   count_out,
  output logic                                   count_hit,
  output logic                                   count_new,
  output logic                                   count_replace,
  output logic                                   count_transition
);

  typedef logic [FLOW_REGS-1:0][31:0]    flow_regs_t;
  typedef logic [HEADER_WORDS-1:0][31:0] header_words_t;

  // ==========================================================================
  // Stage clock gates
  // ==========================================================================
  logic stage_enable;
  logic r_clk;
  logic c_clk;
  logic m_clk;
  logic a_clk;
  logic x_clk;
  logic w_clk;

  assign stage_enable = advance || rst;

  fs_clock_gate u_gate_r (
    .clk         (clk),
    .enable      (stage_enable),
    .test_enable (scan_en),
    .gated_clk   (r_clk)
  );

  fs_clock_gate u_gate_c (
    .clk         (clk),
    .enable      (stage_enable),
    .test_enable (scan_en),
    .gated_clk   (c_clk)
  );

  fs_clock_gate u_gate_m (
    .clk         (clk),
    .enable      (stage_enable),
    .test_enable (scan_en),
    .gated_clk   (m_clk)
  );

  fs_clock_gate u_gate_a (
    .clk         (clk),
    .enable      (stage_enable),
    .test_enable (scan_en),
    .gated_clk   (a_clk)
  );

  fs_clock_gate u_gate_x (
    .clk         (clk),
    .enable      (stage_enable),
    .test_enable (scan_en),
    .gated_clk   (x_clk)
  );

  fs_clock_gate u_gate_w (
    .clk         (clk),
    .enable      (stage_enable),
    .test_enable (scan_en),
    .gated_clk   (w_clk)
  );

  // ==========================================================================
  // Stage registers, declared ahead of use
  // ==========================================================================
  logic                    r_valid;
  logic [INDEX_BITS-1:0]   r_index;

  logic                    c_valid;
  logic [INDEX_BITS-1:0]   c_index;
  logic [KEY_BITS-1:0]     c_key;
  logic [STATE_BITS-1:0]   c_state;
  flow_regs_t              c_regs;
  logic [VECTOR_BITS-1:0]  c_vector;
  header_words_t           c_headers;
  logic [31:0]             c_match_word;
  logic                    c_context_hit;
  logic                    c_context_new;

  logic                    m_valid;
  logic [INDEX_BITS-1:0]   m_index;
  logic [KEY_BITS-1:0]     m_key;
  logic [STATE_BITS-1:0]   m_state;
  flow_regs_t              m_regs;
  logic [VECTOR_BITS-1:0]  m_vector;
  header_words_t           m_headers;
  logic [TRANSITIONS-1:0]  m_candidates;
  logic [CONDITIONS-1:0]   m_condition;

  logic                    a_valid;
  logic [INDEX_BITS-1:0]   a_index;
  logic [KEY_BITS-1:0]     a_key;
  logic [STATE_BITS-1:0]   a_state;
  flow_regs_t              a_regs;
  logic [VECTOR_BITS-1:0]  a_vector;
  header_words_t           a_headers;
  logic                    a_hit;
  logic [STATE_BITS-1:0]   a_next_state;

  logic                        x_valid;
  logic [INDEX_BITS-1:0]       x_index;
  logic [KEY_BITS-1:0]         x_key;
  logic [STATE_BITS-1:0]       x_state;
  flow_regs_t                  x_regs;
  logic [VECTOR_BITS-1:0]      x_vector;
  logic [ALU_COUNT-1:0][7:0]   x_winner;
  logic [FLOW_REGS-1:0]        x_keep;
  logic [15:0]                 x_edits;

  logic                    w_valid;
  logic [INDEX_BITS-1:0]   w_index;
  logic [KEY_BITS-1:0]     w_key;
  logic [STATE_BITS-1:0]   w_state;
  flow_regs_t              w_regs;
  logic [VECTOR_BITS-1:0]  w_vector;
  header_words_t           w_edit_values;
  logic [15:0]             w_edits;

  logic                    shadow_valid;
  logic [INDEX_BITS-1:0]   shadow_index;
  logic [KEY_BITS-1:0]     shadow_key;
  logic [STATE_BITS-1:0]   shadow_state;
  flow_regs_t              shadow_regs;

  // ==========================================================================
  // Reset sweep, context clear and context banks
  // ==========================================================================
  logic                            context_sweep;
  logic [6:0]                      sweep_row;
  logic                            action_sweep;
  logic [3:0][CONTEXT_BITS-1:0]    bank_data;
  logic [CONTEXT_BITS-1:0]         w_row;

  fs_reset_sweep u_sweep (
    .clk           (clk),
    .rst           (rst),
    .clear_start   (context_clear),
    .sweep_busy    (sweep_busy),
    .clear_busy    (clear_busy),
    .context_sweep (context_sweep),
    .sweep_row     (sweep_row),
    .action_sweep  (action_sweep)
  );

  // Written context, with valid set and unused bits zero
  assign w_row = {w_regs, 15'd0, 1'b1, w_state, w_key};

  fs_context_banks u_context (
    .clk            (clk),
    .scan_en        (scan_en),
    .pipeline_read  (advance && issue_valid),
    .read_index     (issue_index),
    .pipeline_write (advance && w_valid),
    .write_index    (w_index),
    .write_data     (w_row),
    .config_read    (context_read),
    .config_index   (context_read_index),
    .sweep_write    (context_sweep),
    .sweep_row      (sweep_row),
    .bank_data      (bank_data)
  );

  // ==========================================================================
  // IS: issue into R
  // ==========================================================================
  always_ff @(posedge r_clk) begin
    if (rst) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= issue_valid;
    end
  end

  always_ff @(posedge r_clk) begin
    r_index <= issue_index;
  end

  // ==========================================================================
  // R: context select, key compare, new context
  // ==========================================================================
  logic                    read_pending;
  logic [1:0]              read_bank;
  logic                    bypass_w;
  logic                    bypass_shadow;
  logic [1:0]              bank;
  logic [3:0]              macro_select;
  logic [CONTEXT_BITS-1:0] shadow_row;
  logic [CONTEXT_BITS-1:0] stored_row;

  // Configuration read of the context banks, from the cycle after the pulse
  // until the next issue. Issue stays held until the agent has the data, and
  // the macros keep their read data meanwhile.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else if (context_read) begin
      read_pending <= 1'b1;
    end else if (advance && issue_valid) begin
      read_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= context_read_index[8:7];
  end

  // Bypass, youngest first (W register, shadow, macro)
  assign bypass_w = !read_pending && w_valid && w_index == r_index;
  assign bypass_shadow = !read_pending && !bypass_w && shadow_valid && shadow_index == r_index;
  assign bank = read_pending ? read_bank : r_index[8:7];

  for (genvar b = 0; b < 4; b++) begin : g_macro_select
    assign macro_select[b] = !bypass_w && !bypass_shadow && bank == 2'(b);
  end

  assign shadow_row = {shadow_regs, 15'd0, 1'b1, shadow_state, shadow_key};

  // The selects settle before the macro data, so the data passes one AND-OR
  always_comb begin
    stored_row = (w_row & {CONTEXT_BITS{bypass_w}})
               | (shadow_row & {CONTEXT_BITS{bypass_shadow}});
    for (int b = 0; b < 4; b++) begin
      stored_row |= bank_data[b] & {CONTEXT_BITS{macro_select[b]}};
    end
  end

  // Key, match word and header words of the vector
  logic [KEY_BITS-1:0]                vector_key;
  logic [VECTOR_WORDS-1:0][31:0]      vector_words;
  logic [31:0]                        match_word;
  header_words_t                      header_words;

  fs_key_extract u_key (
    .vector     (vector_data),
    .key_select (key_select),
    .key        (vector_key)
  );

  assign vector_words = vector_data;
  assign match_word = vector_words[field_select[2:0]];

  for (genvar k = 0; k < HEADER_WORDS; k++) begin : g_header_word
    assign header_words[k] = vector_words[field_select[3*k+3 +: 3]];
  end

  // Hit, or a new context with state and registers at zero
  logic                  stored_valid;
  logic                  context_hit;
  logic [STATE_BITS-1:0] state_in_use;
  flow_regs_t            regs_in_use;

  assign stored_valid = stored_row[CTX_VALID_BIT];
  assign context_hit = stored_valid && stored_row[CTX_KEY_LSB +: KEY_BITS] == vector_key;
  assign state_in_use = stored_row[CTX_STATE_LSB +: STATE_BITS] & {STATE_BITS{context_hit}};
  assign regs_in_use = stored_row[CTX_REG_LSB +: FLOW_REGS*32] & {FLOW_REGS*32{context_hit}};

  always_ff @(posedge c_clk) begin
    if (rst) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= r_valid;
    end
  end

  always_ff @(posedge c_clk) begin
    c_index <= r_index;
    c_key <= vector_key;
    c_state <= state_in_use;
    c_regs <= regs_in_use;
    c_vector <= vector_data;
    c_headers <= header_words;
    c_match_word <= match_word;
    c_context_hit <= context_hit;
    c_context_new <= !stored_valid;
  end

  // Configuration read data, taken from the same select while the read is
  // pending
  assign context_read_data = stored_row;

  // ==========================================================================
  // C: condition units, state and match word compares
  // ==========================================================================
  logic [CONDITIONS-1:0]  condition;
  logic [TRANSITIONS-1:0] candidates;
  logic                   transition_hit;
  logic [ACTION_ADDR_BITS-1:0] transition_action;
  logic [STATE_BITS-1:0]  transition_next_state;

  assign count_hit = advance && c_valid && c_context_hit;
  assign count_new = advance && c_valid && c_context_new;
  assign count_replace = advance && c_valid && !c_context_hit && !c_context_new;

  for (genvar i = 0; i < CONDITIONS; i++) begin : g_condition
    fs_condition_unit u_condition (
      .config_word  (condition_config[i]),
      .flow_regs    (c_regs),
      .global_regs  (global_regs),
      .header_words (c_headers),
      .result       (condition[i])
    );
  end

  fs_transition_table u_transitions (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .write            (transition_write),
    .write_entry      (transition_write_entry),
    .write_data       (transition_write_data),
    .read_entry       (transition_read_entry),
    .read_data        (transition_read_data),
    .state            (c_state),
    .match_word       (c_match_word),
    .candidates       (candidates),
    .stage_candidates (m_candidates),
    .condition        (m_condition),
    .hit              (transition_hit),
    .action_address   (transition_action),
    .next_state       (transition_next_state)
  );

  always_ff @(posedge m_clk) begin
    if (rst) begin
      m_valid <= 1'b0;
    end else begin
      m_valid <= c_valid;
    end
  end

  always_ff @(posedge m_clk) begin
    m_index <= c_index;
    m_key <= c_key;
    m_state <= c_state;
    m_regs <= c_regs;
    m_vector <= c_vector;
    m_headers <= c_headers;
    m_candidates <= candidates;
    m_condition <= condition;
  end

  // ==========================================================================
  // M: transition match, action address into the RAM
  // ==========================================================================
  logic [ACTION_BITS-1:0] action_word;

  fs_action_memory u_actions (
    .clk               (clk),
    .scan_en           (scan_en),
    .pipeline_read     (advance && m_valid && transition_hit),
    .pipeline_address  (transition_action),
    .read_data         (action_word),
    .config_access     (action_access),
    .config_write      (action_write),
    .config_address    (action_address),
    .config_write_data (action_write_data),
    .config_read_data  (action_read_data),
    .sweep_write       (action_sweep),
    .sweep_address     (sweep_row[5:0])
  );

  always_ff @(posedge a_clk) begin
    if (rst) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= m_valid;
    end
  end

  always_ff @(posedge a_clk) begin
    a_index <= m_index;
    a_key <= m_key;
    a_state <= m_state;
    a_regs <= m_regs;
    a_vector <= m_vector;
    a_headers <= m_headers;
    a_hit <= transition_hit;
    a_next_state <= transition_next_state;
  end

  // ==========================================================================
  // A: instruction decode, operand select, write select
  // ==========================================================================
  logic [ALU_COUNT-1:0][7:0]  target_write;
  logic [ALU_COUNT-1:0][7:0]  write_request;
  logic [ALU_COUNT-1:0][7:0]  winner;
  logic [FLOW_REGS-1:0]       keep;
  logic [ALU_COUNT-1:0][31:0] result;
  logic [15:0]                edits;

  assign count_transition = advance && a_valid && a_hit;

  for (genvar i = 0; i < ALU_COUNT; i++) begin : g_alu
    fs_update_alu u_alu (
      .clk          (x_clk),
      .instruction  (action_word[INSTR_BITS*i +: INSTR_BITS]),
      .flow_regs    (a_regs),
      .global_regs  (global_regs),
      .header_words (a_headers),
      .target_write (target_write[i]),
      .result       (result[i])
    );

    assign write_request[i] = target_write[i] & {8{a_hit}};
  end

  // Highest-numbered ALU wins each target
  always_comb begin
    logic [7:0] taken;

    taken = '0;
    for (int i = ALU_COUNT - 1; i >= 0; i--) begin
      winner[i] = write_request[i] & ~taken;
      taken |= write_request[i];
    end
    keep = ~taken[FLOW_REGS-1:0];
  end

  // Header edits act only on a transition hit
  for (genvar k = 0; k < HEADER_WORDS; k++) begin : g_edit
    assign edits[4*k+3] = action_word[EDIT_LSB+4*k+3] && a_hit;
    assign edits[4*k +: 3] = action_word[EDIT_LSB+4*k +: 3];
  end

  always_ff @(posedge x_clk) begin
    if (rst) begin
      x_valid <= 1'b0;
    end else begin
      x_valid <= a_valid;
    end
  end

  always_ff @(posedge x_clk) begin
    x_index <= a_index;
    x_key <= a_key;
    x_state <= a_hit ? a_next_state : a_state;
    x_regs <= a_regs;
    x_vector <= a_vector;
    x_winner <= winner;
    x_keep <= keep;
    x_edits <= edits;
  end

  // ==========================================================================
  // X: ALU results into registers and edit values
  // ==========================================================================
  flow_regs_t    new_regs;
  header_words_t edit_values;

  always_comb begin
    for (int t = 0; t < FLOW_REGS; t++) begin
      new_regs[t] = x_regs[t] & {32{x_keep[t]}};
      edit_values[t] = '0;
      for (int i = 0; i < ALU_COUNT; i++) begin
        new_regs[t] |= result[i] & {32{x_winner[i][t]}};
        edit_values[t] |= result[i] & {32{x_winner[i][FLOW_REGS+t]}};
      end
    end
  end

  always_ff @(posedge w_clk) begin
    if (rst) begin
      w_valid <= 1'b0;
    end else begin
      w_valid <= x_valid;
    end
  end

  always_ff @(posedge w_clk) begin
    w_index <= x_index;
    w_key <= x_key;
    w_state <= x_state;
    w_regs <= new_regs;
    w_vector <= x_vector;
    w_edit_values <= edit_values;
    w_edits <= x_edits;
  end

  // ==========================================================================
  // W: context write-back, header edits, write-back shadow
  // ==========================================================================
  logic [VECTOR_BITS-1:0] edited_vector;

  fs_header_action u_header (
    .vector      (w_vector),
    .edit_values (w_edit_values),
    .edits       (w_edits),
    .edited      (edited_vector)
  );

  // Shadow of the previous advance's W register. A vector six advances behind
  // reads its row on the edge that writes it, so it takes this copy. It is read
  // in R and shares R's gate, since all stage gates open together.
  always_ff @(posedge r_clk) begin
    if (rst) begin
      shadow_valid <= 1'b0;
    end else begin
      shadow_valid <= w_valid;
    end
  end

  always_ff @(posedge r_clk) begin
    shadow_index <= w_index;
    shadow_key <= w_key;
    shadow_state <= w_state;
    shadow_regs <= w_regs;
  end

  assign back_empty = !(r_valid || c_valid || m_valid || a_valid || x_valid || w_valid);

  // ==========================================================================
  // O: output register and skid entry
  // ==========================================================================
  fs_egress u_egress (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .push           (advance && w_valid),
    .push_data      (edited_vector),
    .advance        (advance),
    .hdr_out_tdata  (hdr_out_tdata),
    .hdr_out_tvalid (hdr_out_tvalid),
    .hdr_out_tready (hdr_out_tready),
    .count_out      (count_out)
  );

  // ==========================================================================
  // Assertions
  // ==========================================================================
  a_sweep_alone : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    context_sweep |-> !w_valid && !issue_valid);

endmodule
