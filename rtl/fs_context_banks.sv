// ----------------------------------------------------------------------------
// fs_context_banks.sv : four banks of flow context register files
// ----------------------------------------------------------------------------
module fs_context_banks
  import fs_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 scan_en,

  // Pipeline read at issue and write at the end of W
  input  logic                                 pipeline_read,
  input  logic [INDEX_BITS-1:0]                read_index,
  input  logic                                 pipeline_write,
  input  logic [INDEX_BITS-1:0]                write_index,
  input  logic [CONTEXT_BITS-1:0]              write_data,

  // Configuration read and reset sweep
  input  logic                                 config_read,
  input  logic [INDEX_BITS-1:0]                config_index,
  input  logic                                 sweep_write,
  input  logic [6:0]                           sweep_row,

  output logic [3:0][CONTEXT_BITS-1:0]         bank_data
);

  logic [3:0]              bank_read;
  logic [3:0]              bank_write;
  logic [6:0]              read_row;
  logic [6:0]              write_row;
  logic [CONTEXT_BITS-1:0] macro_write_data;
  logic [3:0][3:0]         read_clock;
  logic [3:0][3:0]         write_clock;

  // A configuration read only comes while nothing issues, so it takes the port
  assign read_row = config_read ? config_index[6:0] : read_index[6:0];

  for (genvar b = 0; b < 4; b++) begin : g_bank_enable
    assign bank_read[b] = (config_read && config_index[8:7] == 2'(b))
                       || (pipeline_read && read_index[8:7] == 2'(b));
    assign bank_write[b] = sweep_write
                        || (pipeline_write && write_index[8:7] == 2'(b));
  end

  // The sweep writes the same zero row into all four banks
  assign write_row = sweep_write ? sweep_row : write_index[6:0];
  assign macro_write_data = sweep_write ? '0 : write_data;

  // Macro clock gates
  // Each macro clock pin has its own gate beside it, so that a bank that is
  // neither read nor written on an edge sees no clock edge on that port.
  for (genvar b = 0; b < 4; b++) begin : g_bank_clock
    for (genvar m = 0; m < 4; m++) begin : g_macro_clock
      fs_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (bank_read[b]),
        .test_enable (scan_en),
        .gated_clk   (read_clock[b][m])
      );

      fs_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (bank_write[b]),
        .test_enable (scan_en),
        .gated_clk   (write_clock[b][m])
      );

      // Each gated edge comes with its port's own enable
      a_read_clock_gated : assert property (@(posedge read_clock[b][m])
        !(bank_read[b] === 1'b0 && scan_en === 1'b0));

      a_write_clock_gated : assert property (@(posedge write_clock[b][m])
        !(bank_write[b] === 1'b0 && scan_en === 1'b0));
    end
  end

  // Macros, four to a bank. The write mask follows the write enable, so no
  // tie cell is needed on its 64 pins.
  fakeregfile_128x64 u_bank0_macro0 (
    .rdata_out (bank_data[0][63:0]),
    .wdata_in  (macro_write_data[63:0]),
    .raddr_in  (read_row),
    .waddr_in  (write_row),
    .wmask_in  ({64{bank_write[0]}}),
    .wen_in    (bank_write[0]),
    .ren_in    (bank_read[0]),
    .wclk      (write_clock[0][0]),
    .rclk      (read_clock[0][0])
  );

  fakeregfile_128x64 u_bank0_macro1 (
    .rdata_out (bank_data[0][127:64]),
    .wdata_in  (macro_write_data[127:64]),
    .raddr_in  (read_row),
    .waddr_in  (write_row),
    .wmask_in  ({64{bank_write[0]}}),
    .wen_in    (bank_write[0]),
    .ren_in    (bank_read[0]),
    .wclk      (write_clock[0][1]),
    .rclk      (read_clock[0][1])
  );

  fakeregfile_128x64 u_bank0_macro2 (
    .rdata_out (bank_data[0][191:128]),
    .wdata_in  (macro_write_data[191:128]),
    .raddr_in  (read_row),
    .waddr_in  (write_row),
    .wmask_in  ({64{bank_write[0]}}),
    .wen_in    (bank_write[0]),
    .ren_in    (bank_read[0]),
    .wclk      (write_clock[0][2]),
    .rclk      (read_clock[0][2])
  );

  fakeregfile_128x64 u_bank0_macro3 (
    .rdata_out (bank_data[0][255:192]),
    .wdata_in  (macro_write_data[255:192]),
    .raddr_in  (read_row),
    .waddr_in  (write_row),
    .wmask_in  ({64{bank_write[0]}}),
    .wen_in    (bank_write[0]),
    .ren_in    (bank_read[0]),
    .wclk      (write_clock[0][3]),
    .rclk      (read_clock[0][3])
  );

  fakeregfile_128x64 u_bank1_macro0 (
    .rdata_out (bank_data[1][63:0]),
    .wdata_in  (macro_write_data[63:0]),
    .raddr_in  (read_row),
    .waddr_in  (write_row),
    .wmask_in  ({64{bank_write[1]}}),
    .wen_in    (bank_write[1]),
    .ren_in    (bank_read[1]),
    .wclk      (write_clock[1][0]),
    .rclk      (read_clock[1][0])
  );

  fakeregfile_128x64 u_bank1_macro1 (
    .rdata_out (bank_data[1][127:64]),
    .wdata_in  (macro_write_data[127:64]),
    .raddr_in  (read_row),
    .waddr_in  (write_row),
    .wmask_in  ({64{bank_write[1]}}),
    .wen_in    (bank_write[1]),
    .ren_in    (bank_read[1]),
    .wclk      (write_clock[1][1]),
    .rclk      (read_clock[1][1])
  );

  fakeregfile_128x64 u_bank1_macro2 (
    .rdata_out (bank_data[1][191:128]),
    .wdata_in  (macro_write_data[191:128]),
    .raddr_in  (read_row),
    .waddr_in  (write_row),
    .wmask_in  ({64{bank_write[1]}}),
    .wen_in    (bank_write[1]),
    .ren_in    (bank_read[1]),
    .wclk      (write_clock[1][2]),
    .rclk      (read_clock[1][2])
  );

  fakeregfile_128x64 u_bank1_macro3 (
    .rdata_out (bank_data[1][255:192]),
    .wdata_in  (macro_write_data[255:192]),
    .raddr_in  (read_row),
    .waddr_in  (write_row),
    .wmask_in  ({64{bank_write[1]}}),
    .wen_in    (bank_write[1]),
    .ren_in    (bank_read[1]),
    .wclk      (write_clock[1][3]),
    .rclk      (read_clock[1][3])
  );

  fakeregfile_128x64 u_bank2_macro0 (
    .rdata_out (bank_data[2][63:0]),
    .wdata_in  (macro_write_data[63:0]),
    .raddr_in  (read_row),
    .waddr_in  (write_row),
    .wmask_in  ({64{bank_write[2]}}),
    .wen_in    (bank_write[2]),
    .ren_in    (bank_read[2]),
    .wclk      (write_clock[2][0]),
    .rclk      (read_clock[2][0])
  );

  fakeregfile_128x64 u_bank2_macro1 (
    .rdata_out (bank_data[2][127:64]),
    .wdata_in  (macro_write_data[127:64]),
    .raddr_in  (read_row),
    .waddr_in  (write_row),
    .wmask_in  ({64{bank_write[2]}}),
    .wen_in    (bank_write[2]),
    .ren_in    (bank_read[2]),
    .wclk      (write_clock[2][1]),
    .rclk      (read_clock[2][1])
  );

  fakeregfile_128x64 u_bank2_macro2 (
    .rdata_out (bank_data[2][191:128]),
    .wdata_in  (macro_write_data[191:128]),
    .raddr_in  (read_row),
    .waddr_in  (write_row),
    .wmask_in  ({64{bank_write[2]}}),
    .wen_in    (bank_write[2]),
    .ren_in    (bank_read[2]),
    .wclk      (write_clock[2][2]),
    .rclk      (read_clock[2][2])
  );

  fakeregfile_128x64 u_bank2_macro3 (
    .rdata_out (bank_data[2][255:192]),
    .wdata_in  (macro_write_data[255:192]),
    .raddr_in  (read_row),
    .waddr_in  (write_row),
    .wmask_in  ({64{bank_write[2]}}),
    .wen_in    (bank_write[2]),
    .ren_in    (bank_read[2]),
    .wclk      (write_clock[2][3]),
    .rclk      (read_clock[2][3])
  );

  fakeregfile_128x64 u_bank3_macro0 (
    .rdata_out (bank_data[3][63:0]),
    .wdata_in  (macro_write_data[63:0]),
    .raddr_in  (read_row),
    .waddr_in  (write_row),
    .wmask_in  ({64{bank_write[3]}}),
    .wen_in    (bank_write[3]),
    .ren_in    (bank_read[3]),
    .wclk      (write_clock[3][0]),
    .rclk      (read_clock[3][0])
  );

  fakeregfile_128x64 u_bank3_macro1 (
    .rdata_out (bank_data[3][127:64]),
    .wdata_in  (macro_write_data[127:64]),
    .raddr_in  (read_row),
    .waddr_in  (write_row),
    .wmask_in  ({64{bank_write[3]}}),
    .wen_in    (bank_write[3]),
    .ren_in    (bank_read[3]),
    .wclk      (write_clock[3][1]),
    .rclk      (read_clock[3][1])
  );

  fakeregfile_128x64 u_bank3_macro2 (
    .rdata_out (bank_data[3][191:128]),
    .wdata_in  (macro_write_data[191:128]),
    .raddr_in  (read_row),
    .waddr_in  (write_row),
    .wmask_in  ({64{bank_write[3]}}),
    .wen_in    (bank_write[3]),
    .ren_in    (bank_read[3]),
    .wclk      (write_clock[3][2]),
    .rclk      (read_clock[3][2])
  );

  fakeregfile_128x64 u_bank3_macro3 (
    .rdata_out (bank_data[3][255:192]),
    .wdata_in  (macro_write_data[255:192]),
    .raddr_in  (read_row),
    .waddr_in  (write_row),
    .wmask_in  ({64{bank_write[3]}}),
    .wen_in    (bank_write[3]),
    .ren_in    (bank_read[3]),
    .wclk      (write_clock[3][3]),
    .rclk      (read_clock[3][3])
  );

endmodule
