// ----------------------------------------------------------------------------
// fs_action_memory.sv : action word RAM with configuration port
// ----------------------------------------------------------------------------
module fs_action_memory
  import fs_pkg::*;
(
  input  logic                        clk,
  input  logic                        scan_en,
  // Pipeline read at the end of M
  input  logic                        pipeline_read,
  input  logic [ACTION_ADDR_BITS-1:0] pipeline_address,
  output logic [ACTION_BITS-1:0]      read_data,

  // Configuration access
  input  logic                        config_access,
  input  logic                        config_write,
  input  logic [ACTION_ADDR_BITS-1:0] config_address,
  input  logic [ACTION_BITS-1:0]      config_write_data,
  output logic [ACTION_BITS-1:0]      config_read_data,

  // Reset sweep
  input  logic                        sweep_write,
  input  logic [ACTION_ADDR_BITS-1:0] sweep_address
);

  logic                        ram_enable;
  logic                        ram_write;
  logic [ACTION_ADDR_BITS-1:0] other_address;
  logic [ACTION_ADDR_BITS-1:0] ram_address;
  logic [ACTION_BITS-1:0]      ram_write_data;
  logic                        ram_clock;

  // The sweep and configuration accesses come only with the pipeline empty,
  // so they simply take over the port
  assign ram_enable = sweep_write || config_access || pipeline_read;
  assign ram_write = sweep_write || (config_access && config_write);
  assign other_address = sweep_write ? sweep_address : config_address;

  // The pipeline address arrives last, so it passes a single mux
  assign ram_address = (sweep_write || config_access) ? other_address : pipeline_address;
  assign ram_write_data = sweep_write ? '0 : config_write_data;

  // The RAM is clocked only on an access
  fs_clock_gate u_gate (
    .clk         (clk),
    .enable      (ram_enable),
    .test_enable (scan_en),
    .gated_clk   (ram_clock)
  );

  fakeram7_64x256 u_macro (
    .rd_out  (read_data),
    .addr_in (ram_address),
    .we_in   (ram_write),
    .wd_in   (ram_write_data),
    .clk     (ram_clock),
    .ce_in   (ram_enable)
  );

  // Each gated edge comes with an access
  a_ram_clock_gated : assert property (@(posedge ram_clock)
    !(ram_enable === 1'b0 && scan_en === 1'b0));

  // A configuration read is taken from the RAM output, which holds until the
  // next access, because issue stays held until the data is captured
  assign config_read_data = read_data;

endmodule
