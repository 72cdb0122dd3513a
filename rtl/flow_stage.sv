// ----------------------------------------------------------------------------
// flow_stage.sv : stateful flow-processing stage, top level
// ----------------------------------------------------------------------------
module flow_stage
  import fs_pkg::*;
#(
  parameter int ALU_COUNT = 6,
  parameter int SCAN_CHAINS = 8
) (
  // Clocks and resets
  input  logic                   core_clk,
  input  logic                   cfg_clk,
  input  logic                   core_rst_n,
  input  logic                   cfg_rst_n,

  // Test
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // Header vectors in
  input  logic [255:0]           hdr_in_tdata,
  input  logic                   hdr_in_tvalid,
  output logic                   hdr_in_tready,

  // Header vectors out
  output logic [255:0]           hdr_out_tdata,
  output logic                   hdr_out_tvalid,
  input  logic                   hdr_out_tready,

  // Configuration ring
  input  logic [7:0]             ring_in_data,
  input  logic                   ring_in_start,
  input  logic                   ring_in_valid,
  output logic                   ring_in_ready,
  output logic [7:0]             ring_out_data,
  output logic                   ring_out_start,
  output logic                   ring_out_valid,
  input  logic                   ring_out_ready
);

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic core_rst;
  logic cfg_rst;

  fs_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst       (core_rst)
  );

  fs_reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .rst_n     (cfg_rst_n),
    .test_mode (test_mode),
    .rst       (cfg_rst)
  );

  // ==========================================================================
  // Configuration registers and table ports
  // ==========================================================================
  logic [KEY_BYTES-1:0][KEY_SEL_BITS-1:0]     key_select;
  logic [31:0]                                hash_seed;
  logic [FIELD_SEL_BITS-1:0]                  field_select;
  logic [CONDITIONS-1:0][CONDITION_CFG_BITS-1:0] condition_config;
  logic [GLOBALS-1:0][31:0]                   global_regs;

  logic                        transition_write;
  logic [3:0]                  transition_write_entry;
  logic [TRANSITION_BITS-1:0]  transition_write_data;
  logic [3:0]                  transition_read_entry;
  logic [TRANSITION_BITS-1:0]  transition_read_data;

  logic                        action_access;
  logic                        action_write;
  logic [ACTION_ADDR_BITS-1:0] action_address;
  logic [ACTION_BITS-1:0]      action_write_data;
  logic [ACTION_BITS-1:0]      action_read_data;

  logic                        context_read;
  logic [INDEX_BITS-1:0]       context_read_index;
  logic [CONTEXT_BITS-1:0]     context_read_data;

  logic issue_hold;
  logic ingress_hold;
  logic back_empty;
  logic ingress_empty;
  logic sweep_busy;
  logic context_clear;
  logic clear_busy;

  logic count_in;
  logic count_out;
  logic count_hit;
  logic count_new;
  logic count_replace;
  logic count_transition;

  // ==========================================================================
  // Ingress, packet buffer and scheduler
  // ==========================================================================
  logic [BUFFER_MACROS-1:0] buffer_write;
  logic [SLOT_BITS-1:0]   buffer_write_slot;
  logic [VECTOR_BITS-1:0] buffer_write_data;
  logic [VECTOR_BITS-1:0] buffer_read_data;

  logic                   desc_valid;
  logic [SLOT_BITS-1:0]   desc_slot;
  logic [INDEX_BITS-1:0]  desc_index;

  logic                   advance;
  logic                   issue_valid;
  logic [SLOT_BITS-1:0]   issue_slot;
  logic [INDEX_BITS-1:0]  issue_index;
  logic                   slot_release;
  logic [SLOT_BITS-1:0]   slot_release_id;

  fs_ingress u_ingress (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .hdr_in_tdata      (hdr_in_tdata),
    .hdr_in_tvalid     (hdr_in_tvalid),
    .hdr_in_tready     (hdr_in_tready),
    .key_select        (key_select),
    .hash_seed         (hash_seed),
    .ingress_hold      (ingress_hold),
    .sweep_busy        (sweep_busy),
    .slot_release      (slot_release),
    .slot_release_id   (slot_release_id),
    .buffer_write      (buffer_write),
    .buffer_write_slot (buffer_write_slot),
    .buffer_write_data (buffer_write_data),
    .desc_valid        (desc_valid),
    .desc_slot         (desc_slot),
    .desc_index        (desc_index),
    .ingress_empty     (ingress_empty),
    .count_in          (count_in)
  );

  fs_packet_buffer u_buffer (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .write_enable (buffer_write),
    .write_slot   (buffer_write_slot),
    .write_data   (buffer_write_data),
    .read_enable  (advance && issue_valid),
    .read_slot    (issue_slot),
    .read_data    (buffer_read_data)
  );

  fs_scheduler u_scheduler (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .desc_valid      (desc_valid),
    .desc_slot       (desc_slot),
    .desc_index      (desc_index),
    .advance         (advance),
    .issue_hold      (issue_hold),
    .issue_valid     (issue_valid),
    .issue_slot      (issue_slot),
    .issue_index     (issue_index),
    .slot_release    (slot_release),
    .slot_release_id (slot_release_id)
  );

  // ==========================================================================
  // Back end: context, EFSM, update and egress
  // ==========================================================================
  fs_back #(
    .ALU_COUNT (ALU_COUNT)
  ) u_back (
    .clk                    (core_clk),
    .rst                    (core_rst),
    .scan_en                (scan_en),
    .advance                (advance),
    .issue_valid            (issue_valid),
    .issue_index            (issue_index),
    .vector_data            (buffer_read_data),
    .key_select             (key_select),
    .field_select           (field_select),
    .condition_config       (condition_config),
    .global_regs            (global_regs),
    .transition_write       (transition_write),
    .transition_write_entry (transition_write_entry),
    .transition_write_data  (transition_write_data),
    .transition_read_entry  (transition_read_entry),
    .transition_read_data   (transition_read_data),
    .action_access          (action_access),
    .action_write           (action_write),
    .action_address         (action_address),
    .action_write_data      (action_write_data),
    .action_read_data       (action_read_data),
    .context_read           (context_read),
    .context_read_index     (context_read_index),
    .context_read_data      (context_read_data),
    .context_clear          (context_clear),
    .hdr_out_tdata          (hdr_out_tdata),
    .hdr_out_tvalid         (hdr_out_tvalid),
    .hdr_out_tready         (hdr_out_tready),
    .back_empty             (back_empty),
    .sweep_busy             (sweep_busy),
    .clear_busy             (clear_busy),
    .count_out              (count_out),
    .count_hit              (count_hit),
    .count_new              (count_new),
    .count_replace          (count_replace),
    .count_transition       (count_transition)
  );

  // ==========================================================================
  // Configuration: ring node, crossing and core-side agent
  // ==========================================================================
  logic        cross_request;
  logic        cross_write;
  logic [15:0] cross_address;
  logic [31:0] cross_write_data;
  logic        cross_acknowledge;
  logic [1:0]  cross_status;
  logic [31:0] cross_read_data;
  logic        core_up;

  fs_ring_node u_ring_node (
    .clk               (cfg_clk),
    .rst               (cfg_rst),
    .ring_in_data      (ring_in_data),
    .ring_in_start     (ring_in_start),
    .ring_in_valid     (ring_in_valid),
    .ring_in_ready     (ring_in_ready),
    .ring_out_data     (ring_out_data),
    .ring_out_start    (ring_out_start),
    .ring_out_valid    (ring_out_valid),
    .ring_out_ready    (ring_out_ready),
    .cross_request     (cross_request),
    .cross_write       (cross_write),
    .cross_address     (cross_address),
    .cross_write_data  (cross_write_data),
    .cross_acknowledge (cross_acknowledge),
    .cross_status      (cross_status),
    .cross_read_data   (cross_read_data),
    .core_up           (core_up)
  );

  fs_config_agent #(
    .ALU_COUNT (ALU_COUNT)
  ) u_config (
    .clk                    (core_clk),
    .rst                    (core_rst),
    .scan_en                (scan_en),
    .cross_request          (cross_request),
    .cross_write            (cross_write),
    .cross_address          (cross_address),
    .cross_write_data       (cross_write_data),
    .cross_acknowledge      (cross_acknowledge),
    .cross_status           (cross_status),
    .cross_read_data        (cross_read_data),
    .core_up                (core_up),
    .sweep_busy             (sweep_busy),
    .clear_busy             (clear_busy),
    .back_empty             (back_empty),
    .ingress_empty          (ingress_empty),
    .issue_hold             (issue_hold),
    .ingress_hold           (ingress_hold),
    .context_clear          (context_clear),
    .key_select             (key_select),
    .hash_seed              (hash_seed),
    .field_select           (field_select),
    .condition_config       (condition_config),
    .global_regs            (global_regs),
    .transition_write       (transition_write),
    .transition_write_entry (transition_write_entry),
    .transition_write_data  (transition_write_data),
    .transition_read_entry  (transition_read_entry),
    .transition_read_data   (transition_read_data),
    .action_access          (action_access),
    .action_write           (action_write),
    .action_address         (action_address),
    .action_write_data      (action_write_data),
    .action_read_data       (action_read_data),
    .context_read           (context_read),
    .context_read_index     (context_read_index),
    .context_read_data      (context_read_data),
    .count_in               (count_in),
    .count_out              (count_out),
    .count_hit              (count_hit),
    .count_new              (count_new),
    .count_replace          (count_replace),
    .count_transition       (count_transition)
  );

  // Scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
