// ----------------------------------------------------------------------------
// fs_ingress.sv : vector ingress, slot allocation and flow hashing
// ----------------------------------------------------------------------------
module fs_ingress
  import fs_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  scan_en,

  // Header vectors in
  input  logic [VECTOR_BITS-1:0]                hdr_in_tdata,
  input  logic                                  hdr_in_tvalid,
  output logic                                  hdr_in_tready,

  // Configuration and control
  input  logic [KEY_BYTES-1:0][KEY_SEL_BITS-1:0] key_select,
  input  logic [31:0]                           hash_seed,
  input  logic                                  ingress_hold,
  input  logic                                  sweep_busy,

  // Slot release at issue
  input  logic                                  slot_release,
  input  logic [SLOT_BITS-1:0]                  slot_release_id,

  // Packet buffer write port, one write enable for each macro
  output logic [BUFFER_MACROS-1:0]              buffer_write,
  output logic [SLOT_BITS-1:0]                  buffer_write_slot,
  output logic [VECTOR_BITS-1:0]                buffer_write_data,

  // Descriptor to the scheduler
  output logic                                  desc_valid,
  output logic [SLOT_BITS-1:0]                  desc_slot,
  output logic [INDEX_BITS-1:0]                 desc_index,

  // Status and counter event
  output logic                                  ingress_empty,
  output logic                                  count_in
);

  logic                   accept;
  logic [SLOT_BITS-1:0]   allocation_slot;
  logic                   allocation_ready_next;

  logic                   i0_valid;
  logic                   i0_clk;
  logic [VECTOR_BITS-1:0] i0_vector;
  logic [SLOT_BITS-1:0]   i0_slot;

  logic                   i1_valid;
  logic [BUFFER_MACROS-1:0] i1_write;
  logic                   i1_clk;
  logic [VECTOR_BITS-1:0] i1_vector;
  logic [SLOT_BITS-1:0]   i1_slot;
  logic [KEY_BITS-1:0]    i1_key;

  logic                   i2_valid;
  logic                   i2_clk;
  logic [KEY_BITS-1:0]    i2_key;
  logic [SLOT_BITS-1:0]   i2_slot;

  assign accept = hdr_in_tvalid && hdr_in_tready;

  // ==========================================================================
  // Slot allocation
  // ==========================================================================
  fs_free_list u_free_list (
    .clk             (clk),
    .rst             (rst),
    .allocate        (accept),
    .free            (slot_release),
    .free_slot       (slot_release_id),
    .slot            (allocation_slot),
    .slot_valid_next (allocation_ready_next),
    .all_free        (ingress_empty)
  );

  // Ready only with a slot staged for the vector that may arrive. Holds take
  // effect one cycle late, because the ready output is a register.
  always_ff @(posedge clk) begin
    if (rst) begin
      hdr_in_tready <= 1'b0;
    end else begin
      hdr_in_tready <= allocation_ready_next && !sweep_busy && !ingress_hold;
    end
  end

  // ==========================================================================
  // Stage valid flags
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      i0_valid <= 1'b0;
      i1_valid <= 1'b0;
      i2_valid <= 1'b0;
    end else begin
      i0_valid <= accept;
      i1_valid <= i0_valid;
      i2_valid <= i1_valid;
    end
  end

  // Copies of the I1 valid flag, one for each buffer macro. A single flag
  // would drive 260 write enable and mask pins along the north edge, which
  // repair turned into a serial buffer chain that missed the clock tree's
  // setup reserve at 900 MHz.
  always_ff @(posedge clk) begin
    if (rst) begin
      i1_write <= '0;
    end else begin
      i1_write <= {BUFFER_MACROS{i0_valid}};
    end
  end

  assign count_in = i0_valid;

  // ==========================================================================
  // I0: ingress register and slot
  // ==========================================================================
  fs_clock_gate u_i0_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (i0_clk)
  );

  always_ff @(posedge i0_clk) begin
    i0_vector <= hdr_in_tdata;
    i0_slot <= allocation_slot;
  end

  // ==========================================================================
  // I1: key extraction and buffer write
  // ==========================================================================
  fs_clock_gate u_i1_gate (
    .clk         (clk),
    .enable      (i0_valid),
    .test_enable (scan_en),
    .gated_clk   (i1_clk)
  );

  always_ff @(posedge i1_clk) begin
    i1_vector <= i0_vector;
    i1_slot <= i0_slot;
  end

  fs_key_extract u_key_extract (
    .vector     (i1_vector),
    .key_select (key_select),
    .key        (i1_key)
  );

  assign buffer_write = i1_write;
  assign buffer_write_slot = i1_slot;
  assign buffer_write_data = i1_vector;

  // ==========================================================================
  // I2: flow hash and descriptor
  // ==========================================================================
  fs_clock_gate u_i2_gate (
    .clk         (clk),
    .enable      (i1_valid),
    .test_enable (scan_en),
    .gated_clk   (i2_clk)
  );

  always_ff @(posedge i2_clk) begin
    i2_key <= i1_key;
    i2_slot <= i1_slot;
  end

  fs_hash u_hash (
    .key   (i2_key),
    .seed  (hash_seed),
    .index (desc_index)
  );

  assign desc_valid = i2_valid;
  assign desc_slot = i2_slot;

endmodule
