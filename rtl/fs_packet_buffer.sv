// ----------------------------------------------------------------------------
// fs_packet_buffer.sv : 64-slot vector buffer of four register files
// ----------------------------------------------------------------------------
module fs_packet_buffer
  import fs_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,

  // Write port from ingress, one enable for each macro
  input  logic [BUFFER_MACROS-1:0] write_enable,
  input  logic [SLOT_BITS-1:0]   write_slot,
  input  logic [VECTOR_BITS-1:0] write_data,

  // Read port at issue
  input  logic                   read_enable,
  input  logic [SLOT_BITS-1:0]   read_slot,
  output logic [VECTOR_BITS-1:0] read_data
);

  logic [BUFFER_MACROS-1:0][63:0] write_mask;
  logic [BUFFER_MACROS-1:0]        read_clock;
  logic [BUFFER_MACROS-1:0]        write_clock;

  // Each write mask follows its macro's write enable, so no tie cell is
  // needed
  for (genvar m = 0; m < BUFFER_MACROS; m++) begin : g_write_mask
    assign write_mask[m] = {64{write_enable[m]}};
  end

  // Macro clock gates, one beside each clock pin
  for (genvar m = 0; m < BUFFER_MACROS; m++) begin : g_macro_clock
    fs_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_enable),
      .test_enable (scan_en),
      .gated_clk   (read_clock[m])
    );

    fs_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (write_enable[m]),
      .test_enable (scan_en),
      .gated_clk   (write_clock[m])
    );

    // Each gated edge comes with its port's own enable
    a_read_clock_gated : assert property (@(posedge read_clock[m])
      !(read_enable === 1'b0 && scan_en === 1'b0));

    a_write_clock_gated : assert property (@(posedge write_clock[m])
      !(write_enable[m] === 1'b0 && scan_en === 1'b0));
  end

  // Macro j holds bits 64j+63:64j of every slot
  fakeregfile_64x64 u_macro0 (
    .rdata_out (read_data[63:0]),
    .wdata_in  (write_data[63:0]),
    .raddr_in  (read_slot),
    .waddr_in  (write_slot),
    .wmask_in  (write_mask[0]),
    .wen_in    (write_enable[0]),
    .ren_in    (read_enable),
    .wclk      (write_clock[0]),
    .rclk      (read_clock[0])
  );

  fakeregfile_64x64 u_macro1 (
    .rdata_out (read_data[127:64]),
    .wdata_in  (write_data[127:64]),
    .raddr_in  (read_slot),
    .waddr_in  (write_slot),
    .wmask_in  (write_mask[1]),
    .wen_in    (write_enable[1]),
    .ren_in    (read_enable),
    .wclk      (write_clock[1]),
    .rclk      (read_clock[1])
  );

  fakeregfile_64x64 u_macro2 (
    .rdata_out (read_data[191:128]),
    .wdata_in  (write_data[191:128]),
    .raddr_in  (read_slot),
    .waddr_in  (write_slot),
    .wmask_in  (write_mask[2]),
    .wen_in    (write_enable[2]),
    .ren_in    (read_enable),
    .wclk      (write_clock[2]),
    .rclk      (read_clock[2])
  );

  fakeregfile_64x64 u_macro3 (
    .rdata_out (read_data[255:192]),
    .wdata_in  (write_data[255:192]),
    .raddr_in  (read_slot),
    .waddr_in  (write_slot),
    .wmask_in  (write_mask[3]),
    .wen_in    (write_enable[3]),
    .ren_in    (read_enable),
    .wclk      (write_clock[3]),
    .rclk      (read_clock[3])
  );

endmodule
