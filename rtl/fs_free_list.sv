// ----------------------------------------------------------------------------
// fs_free_list.sv : packet buffer slot allocator
// ----------------------------------------------------------------------------
module fs_free_list
  import fs_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // Allocation of the staged slot, and return of a slot
  input  logic                 allocate,
  input  logic                 free,
  input  logic [SLOT_BITS-1:0] free_slot,

  // Staged slot for the next allocation
  output logic [SLOT_BITS-1:0] slot,
  output logic                 slot_valid_next,
  output logic                 all_free
);

  // Free slots other than the staged one
  logic [SLOTS-1:0]     free_map;
  logic [SLOTS-1:0]     free_reached;
  logic [SLOTS-1:0]     lowest_free;
  logic                 any_free;
  logic [SLOT_BITS-1:0] lowest_slot;
  logic                 slot_valid;
  logic                 refill;
  logic [SLOTS-1:0]     returned;
  logic [SLOT_BITS:0]   used_count;

  // Lowest free slot
  fs_front_prefix_or #(
    .WIDTH (SLOTS)
  ) u_free_prefix (
    .request (free_map),
    .reached (free_reached)
  );

  assign lowest_free = free_map & ~(free_reached << 1);
  assign any_free = free_reached[SLOTS-1];

  always_comb begin
    lowest_slot = '0;
    for (int i = 0; i < SLOTS; i++) begin
      lowest_slot = lowest_slot | (SLOT_BITS'(i) & {SLOT_BITS{lowest_free[i]}});
    end
  end

  // Stage a slot whenever the staged one is empty or being taken
  assign refill = any_free && (!slot_valid || allocate);
  assign slot_valid_next = (slot_valid && !allocate) || any_free;
  assign returned = {{(SLOTS-1){1'b0}}, free} << free_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      free_map <= '1;
      slot_valid <= 1'b0;
    end else begin
      free_map <= (free_map & ~(lowest_free & {SLOTS{refill}})) | returned;
      slot_valid <= slot_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (refill) begin
      slot <= lowest_slot;
    end
  end

  // Slots held from allocation until release
  always_ff @(posedge clk) begin
    if (rst) begin
      used_count <= '0;
    end else if (allocate != free) begin
      used_count <= allocate ? used_count + 1'b1 : used_count - 1'b1;
    end
  end

  assign all_free = used_count == '0;

endmodule
