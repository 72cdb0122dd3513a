// ----------------------------------------------------------------------------
// reset_known_tb.sv : control outputs known after reset, netlist from X
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module reset_known_tb;

  localparam real RELEASE_NS       = 60.3;
  localparam int  FIRST_CHECKED    = 4;
  localparam int  CORE_EDGES_AFTER = 260;

  // Windows of the rise after release, in edges of each clock
  localparam int  TREADY_FIRST     = 133;
  localparam int  TREADY_LAST      = 135;
  localparam int  RING_READY_LAST  = 10;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic core_clk   = 1'b0;
  logic cfg_clk    = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n  = 1'b0;
  logic released   = 1'b0;

  // The core_clk period comes from the build, as in the top-level bench
  real core_period;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      $display("FAIL reset bench: no +period_ns given");
      $finish;
    end
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // The ring clock starts at an odd offset, so its edges drift across the
  // core clock's
  initial begin
    #3.7;
    forever #5.0 cfg_clk = ~cfg_clk;
  end

  // Both resets are asserted from the start and released together, between
  // edges of either clock
  initial begin
    #(RELEASE_NS);
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    released   = 1'b1;
  end

  // ==========================================================================
  // Design, functional mode, idle inputs
  // ==========================================================================
  wire [7:0]   scan_out;
  wire         hdr_in_tready;
  wire [255:0] hdr_out_tdata;
  wire         hdr_out_tvalid;
  wire         ring_in_ready;
  wire [7:0]   ring_out_data;
  wire         ring_out_start;
  wire         ring_out_valid;

  flow_stage dut (
    .core_clk       (core_clk),
    .cfg_clk        (cfg_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out),
    .hdr_in_tdata   (256'h0),
    .hdr_in_tvalid  (1'b0),
    .hdr_in_tready  (hdr_in_tready),
    .hdr_out_tdata  (hdr_out_tdata),
    .hdr_out_tvalid (hdr_out_tvalid),
    .hdr_out_tready (1'b1),
    .ring_in_data   (8'h00),
    .ring_in_start  (1'b0),
    .ring_in_valid  (1'b0),
    .ring_in_ready  (ring_in_ready),
    .ring_out_data  (ring_out_data),
    .ring_out_start (ring_out_start),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (1'b1)
  );

  // ==========================================================================
  // Sampling, at each falling edge, of what the last rising edge gave
  // ==========================================================================
  int core_edges;
  int cfg_edges;
  int core_edges_released;
  int cfg_edges_released;
  int core_checked;
  int cfg_checked;
  int unknown_count [5];
  int first_unknown [5];
  int tready_rise = -1;
  int ring_ready_rise = -1;
  bit tready_early;
  bit ring_ready_early;

  function automatic void sample(int index, logic value, int edge_number);
    if ($isunknown(value)) begin
      if (unknown_count[index] == 0)
        first_unknown[index] = edge_number;
      unknown_count[index]++;
    end
  endfunction

  always @(posedge core_clk) begin
    core_edges++;
    if (released)
      core_edges_released++;
  end

  always @(posedge cfg_clk) begin
    cfg_edges++;
    if (released)
      cfg_edges_released++;
  end

  always @(negedge core_clk) begin
    if (core_edges >= FIRST_CHECKED) begin
      core_checked++;
      sample(0, hdr_in_tready, core_edges);
      sample(1, hdr_out_tvalid, core_edges);
    end
    if (hdr_in_tready === 1'b1 && tready_rise < 0) begin
      tready_rise = core_edges_released;
      tready_early = !released;
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_edges >= FIRST_CHECKED) begin
      cfg_checked++;
      sample(2, ring_in_ready, cfg_edges);
      sample(3, ring_out_valid, cfg_edges);
      sample(4, ring_out_start, cfg_edges);
    end
    if (ring_in_ready === 1'b1 && ring_ready_rise < 0) begin
      ring_ready_rise = cfg_edges_released;
      ring_ready_early = !released;
    end
  end

  // ==========================================================================
  // Results
  // ==========================================================================
  string names [5] = '{"hdr_in_tready", "hdr_out_tvalid", "ring_in_ready", "ring_out_valid", "ring_out_start"};

  initial begin
    wait (released);
    repeat (CORE_EDGES_AFTER) @(posedge core_clk);
    @(negedge core_clk);

    for (int index = 0; index < 5; index++) begin
      if (unknown_count[index] == 0)
        $display("PASS %s is 0 or 1 at each of %0d %s cycles, from edge %0d in reset to edge %0d",
                 names[index], index < 2 ? core_checked : cfg_checked, index < 2 ? "core_clk" : "cfg_clk",
                 FIRST_CHECKED, index < 2 ? core_edges : cfg_edges);
      else
        $display("FAIL %s is X or Z at %0d %s cycles, first after edge %0d",
                 names[index], unknown_count[index], index < 2 ? "core_clk" : "cfg_clk", first_unknown[index]);
    end

    if (tready_rise >= TREADY_FIRST && tready_rise <= TREADY_LAST && !tready_early)
      $display("PASS hdr_in_tready rises at core_clk edge %0d after the release (window %0d to %0d)",
               tready_rise, TREADY_FIRST, TREADY_LAST);
    else if (tready_rise < 0)
      $display("FAIL hdr_in_tready never rises in %0d core_clk edges after the release", core_edges_released);
    else
      $display("FAIL hdr_in_tready rises at core_clk edge %0d after the release%s (window %0d to %0d)",
               tready_rise, tready_early ? ", before it" : "", TREADY_FIRST, TREADY_LAST);

    if (ring_ready_rise >= 1 && ring_ready_rise <= RING_READY_LAST && !ring_ready_early)
      $display("PASS ring_in_ready rises at cfg_clk edge %0d after the release (at most %0d)",
               ring_ready_rise, RING_READY_LAST);
    else if (ring_ready_rise < 0)
      $display("FAIL ring_in_ready never rises in %0d cfg_clk edges after the release", cfg_edges_released);
    else
      $display("FAIL ring_in_ready rises at cfg_clk edge %0d after the release%s (at most %0d)",
               ring_ready_rise, ring_ready_early ? ", before it" : "", RING_READY_LAST);

    $display("END");
    $finish;
  end

endmodule
