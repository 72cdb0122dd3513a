// ----------------------------------------------------------------------------
// flow_stage_tb.sv : self-checking top-level testbench of flow_stage
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module flow_stage_tb;
  import fs_ref_model::*;
  import fs_stimulus::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  localparam longint CFG_PERIOD_PS = 10000;

  real    core_period = 1.176;
  longint core_period_ps;
  logic   core_clk    = 1'b0;
  logic   cfg_clk     = 1'b0;

  // Half of an odd period in ps would round at the 1 ps precision (1.112 ns
  // driven for 1.111), so the two halves differ by 1 ps and the period is
  // driven exactly.
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.176;
    core_period_ps = longint'(core_period * 1000.0);
    /* verilator lint_off ZERODLY */
    forever begin
      #(real'(core_period_ps / 2) / 1000.0) core_clk = 1'b1;
      #(real'(core_period_ps - core_period_ps / 2) / 1000.0) core_clk = 1'b0;
    end
    /* verilator lint_on ZERODLY */
  end

  // The ring clock starts at an odd offset, so its edges drift across the
  // core clock's
  initial begin
    #3.7;
    forever #(real'(CFG_PERIOD_PS / 2) / 1000.0) cfg_clk = ~cfg_clk;
  end

  // ==========================================================================
  // Design
  // ==========================================================================
  logic         core_rst_n = 1'b1;
  logic         cfg_rst_n  = 1'b1;
  logic         test_mode  = 1'b0;
  logic         scan_en    = 1'b0;
  logic [7:0]   scan_in    = '0;
  logic [7:0]   scan_out;

  logic [255:0] hdr_in_tdata  = '0;
  logic         hdr_in_tvalid = 1'b0;
  logic         hdr_in_tready;
  logic [255:0] hdr_out_tdata;
  logic         hdr_out_tvalid;
  logic         hdr_out_tready = 1'b1;

  logic [7:0]   ring_in_data;
  logic         ring_in_start;
  logic         ring_in_valid;
  logic         ring_in_ready;
  logic [7:0]   ring_out_data;
  logic         ring_out_start;
  logic         ring_out_valid;
  logic         ring_out_ready;

  flow_stage dut (
    .core_clk       (core_clk),
    .cfg_clk        (cfg_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .hdr_in_tdata   (hdr_in_tdata),
    .hdr_in_tvalid  (hdr_in_tvalid),
    .hdr_in_tready  (hdr_in_tready),
    .hdr_out_tdata  (hdr_out_tdata),
    .hdr_out_tvalid (hdr_out_tvalid),
    .hdr_out_tready (hdr_out_tready),
    .ring_in_data   (ring_in_data),
    .ring_in_start  (ring_in_start),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_out_data  (ring_out_data),
    .ring_out_start (ring_out_start),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready)
  );

  // The ring leaves the node and comes back to the master
  fs_ring_master u_ring (
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_start  (ring_in_start),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_out_data  (ring_out_data),
    .ring_out_start (ring_out_start),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================
  typedef enum int {SINK_READY, SINK_RANDOM, SINK_LAZY, SINK_STOPPED} sink_mode_e;

  typedef struct {
    vector_t v;
    int      gap;
  } source_item_t;

  fs_scoreboard sb;
  fs_random     rng;
  string        test_name;
  int unsigned  seed;
  bit           verbose;
  bit           trace_ports;
  logic [6:0]   dut_node;

  // Source
  source_item_t source_queue[$];
  fs_flows      auto_flows;
  int           auto_remaining = 0;
  int           source_percent = 100;
  bit           source_paused  = 1'b0;

  // Sink
  sink_mode_e   sink_mode    = SINK_READY;
  int           sink_percent = 100;

  // Core reset tracking
  longint       cycle              = 0;
  bit           core_in_reset      = 1'b1;
  longint       core_reset_changes = 0;
  int           core_fall_edges    = 0;
  bit           core_fall_direct   = 1'b0;
  int           core_release_edges = 0;
  bit           sweep_late_seen    = 1'b0;

  // Measurements
  longint       accepted_total = 0;
  longint       sent_total     = 0;
  bit           measure_rate   = 1'b0;
  longint       rate_count     = 0;
  longint       rate_first     = -1;
  longint       rate_last      = -1;
  int           latency_max    = -1;
  bit           measure_latency = 1'b0;
  int           watch_index    = -1;
  longint       watch_cycles[$];
  longint       ready_low_run  = 0;
  int           open_run       = 0;
  bit           open_low_seen  = 1'b0;

  // Directed sequences: vectors taken and sent, with their cycles
  bit           log_vectors = 1'b0;
  vector_t      in_log[$];
  longint       in_log_cycles[$];
  vector_t      out_log[$];
  longint       out_log_cycles[$];

  // Previous edge, for the hold check
  logic         last_out_valid = 1'b0;
  logic         last_out_ready = 1'b0;
  logic [255:0] last_out_data;

  // ==========================================================================
  // Core clock loop: checks, scoreboard and drivers
  // ==========================================================================
  // Edges after the release of core_rst_n on which hdr_in_tready may rise
  // (section 6.1)
  localparam int READY_FIRST      = 133;
  localparam int READY_LAST       = 135;
  localparam int TEST_READY_FIRST = 129;
  localparam int TEST_READY_LAST  = 131;

  function automatic int ready_first();
    return test_mode ? TEST_READY_FIRST : READY_FIRST;
  endfunction

  function automatic int ready_last();
    return test_mode ? TEST_READY_LAST : READY_LAST;
  endfunction

  always @(posedge core_clk) begin
    bit         in_taken;
    bit         out_taken;
    bit         strict;
    int         index;
    longint     accept_cycle;
    int         latency;
    vector_t    next_vector;
    bit         have_next;
    source_item_t item;

    cycle++;
    in_taken  = hdr_in_tvalid && (hdr_in_tready === 1'b1);
    out_taken = (hdr_out_tvalid === 1'b1) && hdr_out_tready;

    // Reset and sweep (section 6.1). The reset acts on the third or fourth
    // edge after core_rst_n falls, so ingress and egress are low from the
    // fifth sample on (the second if it fell in test mode). Sample N shows
    // the value after edge N-1, so tready that rises on edge R after the
    // release is first seen high in sample R+1.
    if (core_in_reset) begin
      core_fall_edges++;
      core_release_edges = core_rst_n ? core_release_edges + 1 : 0;
    end

    if (core_in_reset && core_fall_edges >= (core_fall_direct ? 2 : 5)) begin
      if (hdr_out_tvalid !== 1'b0)
        fail("hdr_out_tvalid not low during core reset or sweep (section 6.1)");
      strict = !core_rst_n || core_release_edges <= ready_first();
      if (strict && hdr_in_tready !== 1'b0)
        fail($sformatf("hdr_in_tready rose %0d edges after the release of core_rst_n, before the specification's %0d (section 6.1)",
                       core_release_edges - 1, ready_first()));
      if (core_rst_n && hdr_in_tready === 1'b1) begin
        core_in_reset = 1'b0;
        core_reset_changes++;
        if (verbose)
          $display("[%0t] hdr_in_tready rose %0d edges after the release", $realtime,
                   core_release_edges - 1);
      end else if (core_rst_n && core_release_edges == ready_last() + 1 && !sweep_late_seen) begin
        sweep_late_seen = 1'b1;
        fail($sformatf("hdr_in_tready still low %0d edges after the release of core_rst_n, past the specification's %0d (section 6.1)",
                       core_release_edges - 1, ready_last()));
      end
    end

    if (!core_in_reset) begin
      if (hdr_in_tready !== 1'b0 && hdr_in_tready !== 1'b1)
        fail("hdr_in_tready unknown");
      if (hdr_out_tvalid !== 1'b0 && hdr_out_tvalid !== 1'b1)
        fail("hdr_out_tvalid unknown");

      // Output holds while not taken (section 2)
      if (last_out_valid && !last_out_ready) begin
        if (hdr_out_tvalid !== 1'b1)
          fail("hdr_out_tvalid dropped before its vector was taken (section 2)");
        else if (hdr_out_tdata !== last_out_data)
          fail($sformatf("hdr_out_tdata changed before it was taken: %s then %s",
                         hex_vector(last_out_data), hex_vector(hdr_out_tdata)));
      end

      if (hdr_out_tvalid === 1'b1 && (^hdr_out_tdata) === 1'bx)
        fail("hdr_out_tdata has unknown bits while valid");

      if (out_taken) begin
        sent_total++;
        index = sb.output_vector(hdr_out_tdata, accept_cycle);
        if (index < 0)
          fail($sformatf("output vector matches no vector inside (sections 4.1, 4.2): %s\n    %s",
                         hex_vector(hdr_out_tdata), sb.oldest_report()));
        else begin
          // Idle latency N counts the core_clk rising edges from the edge
          // that took the vector on hdr_in to the edge after which
          // hdr_out_tvalid was high for it. With tready high the vector leaves
          // at the next edge, so N is this edge, less one, less the taking
          // edge. A vector taken at edge 0 and shown after edge 10 gives 10.
          latency = int'(cycle - 1 - accept_cycle);
          if (measure_latency && latency > latency_max)
            latency_max = latency;
          if (index == watch_index)
            watch_cycles.push_back(cycle);
        end
        if (log_vectors) begin
          out_log.push_back(hdr_out_tdata);
          out_log_cycles.push_back(cycle);
        end
      end

      if (in_taken) begin
        void'(sb.accept(hdr_in_tdata, cycle));
        accepted_total++;
        if (log_vectors) begin
          in_log.push_back(hdr_in_tdata);
          in_log_cycles.push_back(cycle);
        end
        if (measure_rate) begin
          if (rate_first < 0)
            rate_first = cycle;
          rate_last = cycle;
          rate_count++;
        end
      end
      ready_low_run = (hdr_in_tready === 1'b1) ? 0 : ready_low_run + 1;
      sb.note_ingress(hdr_in_tready === 1'b1);

      // Ingress closes only for a full buffer, a key or seed write, or a
      // reset (section 4.2). The state must last 16 cycles before tready is
      // judged, which covers a registered tready and the end of a hold.
      open_run = (sb.pending_count() <= BUFFER_SLOTS - 4 && !sb.key_write) ? open_run + 1 : 0;
      if (hdr_in_tready === 1'b1)
        open_low_seen = 1'b0;
      else if (open_run > 16 && !open_low_seen) begin
        open_low_seen = 1'b1;
        fail($sformatf("hdr_in_tready low with %0d vectors inside and no key write (section 4.2)",
                       sb.pending_count()));
      end
    end

    if (trace_ports)
      $display("core %0d %b %b %b %h", cycle, hdr_in_tready, hdr_out_tvalid, hdr_out_tready,
               hdr_out_tdata);

    last_out_valid = (hdr_out_tvalid === 1'b1) && !core_in_reset;
    last_out_ready = hdr_out_tready;
    last_out_data  = hdr_out_tdata;

    // Source: a vector once offered stays until it is taken
    if (in_taken || !hdr_in_tvalid) begin
      have_next = 1'b0;
      if (!source_paused) begin
        if (source_queue.size() == 0 && auto_remaining > 0) begin
          item.v   = auto_flows.make(rng, rng.below(auto_flows.size()));
          item.gap = 0;
          source_queue.push_back(item);
          auto_remaining--;
        end
        if (source_queue.size() > 0 && source_queue[0].gap > 0)
          source_queue[0].gap--;
        else if (source_queue.size() > 0 && rng.chance(source_percent)) begin
          next_vector = source_queue[0].v;
          void'(source_queue.pop_front());
          have_next = 1'b1;
        end
      end
      hdr_in_tvalid <= have_next;
      hdr_in_tdata  <= have_next ? next_vector : rng.vector();
    end

    // Sink
    case (sink_mode)
      SINK_READY:   hdr_out_tready <= 1'b1;
      SINK_RANDOM:  hdr_out_tready <= rng.chance(sink_percent);
      SINK_LAZY:    hdr_out_tready <= (hdr_out_tvalid === 1'b1) && !out_taken
                                      && rng.chance(sink_percent);
      default:      hdr_out_tready <= 1'b0;
    endcase
  end

  // ==========================================================================
  // Sequencer tasks
  // ==========================================================================
  function automatic void section(string name);
    $display("%10.3f us  %s", $realtime / 1000.0, name);
  endfunction

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic cfg_cycles(int count);
    repeat (count) @(posedge cfg_clk);
  endtask

  function automatic bit source_idle();
    return source_queue.size() == 0 && auto_remaining == 0 && !hdr_in_tvalid;
  endfunction

  // Waits until every vector sent in has come out
  task automatic drain(int timeout = 20000);
    int waited;
    waited = 0;
    while ((!source_idle() || sb.pending_count() != 0 || core_in_reset) && waited < timeout) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= timeout)
      fail($sformatf("%0d vectors did not come out (lost or stuck; sections 4.2, 4.3)\n    %s",
                     sb.pending_count(), sb.oldest_report()));
    core_cycles(4);
  endtask

  task automatic pause_source();
    source_paused = 1'b1;
    while (hdr_in_tvalid)
      @(posedge core_clk);
  endtask

  task automatic send(vector_t v, int gap = 0);
    source_item_t item;
    item.v   = v;
    item.gap = gap;
    source_queue.push_back(item);
  endtask

  task automatic send_auto(fs_flows flows, int count);
    auto_flows     = flows;
    auto_remaining = count;
  endtask

  // Resets are changed just after an edge of their own clock
  task automatic assert_core_reset(bit after_core_edge = 1'b1);
    if (after_core_edge)
      @(posedge core_clk);
    #0.3;
    core_rst_n         = 1'b0;
    core_in_reset      = 1'b1;
    open_run           = 0;
    core_fall_edges    = 0;
    core_fall_direct   = test_mode;
    core_release_edges = 0;
    sweep_late_seen    = 1'b0;
    core_reset_changes++;
    sb.reset();
  endtask

  task automatic release_core_reset();
    @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b1;
  endtask

  task automatic wait_sweep();
    int waited;
    waited = 0;
    while (core_in_reset && waited < 1000) begin
      @(posedge core_clk);
      waited++;
    end
    if (core_in_reset)
      fail("core never left reset");
  endtask

  task automatic core_reset(int cycles = 20);
    assert_core_reset();
    core_cycles(cycles);
    release_core_reset();
    wait_sweep();
  endtask

  task automatic assert_cfg_reset();
    @(posedge cfg_clk);
    #1.0;
    cfg_rst_n = 1'b0;
  endtask

  task automatic release_cfg_reset();
    @(posedge cfg_clk);
    #1.0;
    cfg_rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Ring access
  // ==========================================================================
  function automatic logic [3:0] expected_status(logic [3:0] command, logic [15:0] addr);
    if (command == CMD_WRITE)
      return register_writable(addr) ? STATUS_OK : STATUS_REFUSED;
    if (command == CMD_READ)
      return (register_kind(addr) != REG_NONE) ? STATUS_OK : STATUS_REFUSED;
    return STATUS_REFUSED;
  endfunction

  // One request to the node with its status and data checked against the
  // model. A core reset that begins or ends while the request is out leaves
  // RESET or the normal status open.
  task automatic ring_execute(input logic [3:0] command, input logic [15:0] addr,
                              input logic [31:0] data, output logic [31:0] result,
                              input int force_status);
    logic [3:0]     expect_status;
    bit             reset_before;
    longint         changes;
    int             token;
    bit             started;
    bit             answered;
    bit             known;
    bit             open_reset;
    logic [31:0]    model_data;
    ring_response_t r;

    expect_status = expected_status(command, addr);
    reset_before  = core_in_reset;
    changes       = core_reset_changes;
    started       = 1'b0;
    if (!reset_before && command == CMD_WRITE && expect_status == STATUS_OK && force_status < 0) begin
      token   = sb.start_write(addr, data);
      started = 1'b1;
    end

    u_ring.access(dut_node, command, addr, data, r, answered);
    result = r.data;
    if (!answered) begin
      fail($sformatf("no response to command %0h at %04h (section 5.2)", command, addr));
      result = '0;
      if (started)
        sb.finish_write(token);
      return;
    end

    open_reset = (changes != core_reset_changes) && force_status < 0;
    if (force_status >= 0)
      expect_status = 4'(force_status);
    else if (reset_before && !open_reset)
      expect_status = STATUS_RESET;

    if (open_reset && r.status == STATUS_RESET)
      ;
    else if (r.status !== expect_status)
      fail($sformatf("command %0h at %04h: status %0d, expected %0d (sections 5.2, 5.3)",
                     command, addr, r.status, expect_status));
    else if (r.status == STATUS_REFUSED && r.data !== 32'd0)
      fail($sformatf("refused command %0h at %04h returned data %08h, not 0 (section 5.2)",
                     command, addr, r.data));
    else if (r.status == STATUS_OK && command == CMD_WRITE) begin
      if (r.data !== data)
        fail($sformatf("write response at %04h carries %08h, written %08h (section 5.2)",
                       addr, r.data, data));
      if (!started) begin
        token = sb.start_made_write(addr, data);
        started = 1'b1;
      end
    end else if (r.status == STATUS_OK && command == CMD_READ && !open_reset) begin
      // A reset that met the request leaves the data open
      model_data = sb.read(addr, known);
      if (register_kind(addr) == REG_CONTEXT_DATA && !known) begin
        if (!sb.context_word_possible(int'(addr[2:0]), r.data))
          fail($sformatf("CONTEXT_DATA%0d reads %08h, which no consistent context holds",
                         addr[2:0], r.data));
      end else if (!known && addr != ADDR_TRANSITIONS)
        fail($sformatf("testbench: register %04h read while its value is open", addr));
      else if (known && r.data !== model_data)
        fail($sformatf("register %04h reads %08h, expected %08h (section 5.3)",
                       addr, r.data, model_data));
    end
    if (started)
      sb.finish_write(token);
    if (verbose)
      $display("[%0t] ring %0h %04h %08h -> status %0d data %08h", $realtime,
               command, addr, data, r.status, r.data);
  endtask

  // Requests run one at a time in a single worker process, so the compiled
  // bench holds one copy of the access code
  typedef struct {
    logic [3:0]  command;
    logic [15:0] addr;
    logic [31:0] data;
    int          force_status;
  } ring_job_t;

  ring_job_t   ring_jobs[$];
  longint      ring_jobs_queued = 0;
  longint      ring_jobs_done   = 0;
  logic [31:0] ring_job_result;

  initial begin
    ring_job_t job;
    forever begin
      while (ring_jobs.size() == 0)
        @(posedge cfg_clk);
      job = ring_jobs[0];
      ring_execute(job.command, job.addr, job.data, ring_job_result, job.force_status);
      void'(ring_jobs.pop_front());
      ring_jobs_done++;
    end
  end

  task automatic ring_request(input logic [3:0] command, input logic [15:0] addr,
                              input logic [31:0] data, output logic [31:0] result,
                              input int force_status = -1);
    ring_job_t job;
    longint    ticket;
    job.command      = command;
    job.addr         = addr;
    job.data         = data;
    job.force_status = force_status;
    ring_jobs.push_back(job);
    ticket = ++ring_jobs_queued;
    while (ring_jobs_done < ticket)
      @(posedge cfg_clk);
    result = ring_job_result;
  endtask

  task automatic reg_write(logic [15:0] addr, logic [31:0] data);
    logic [31:0] ignored;
    ring_request(CMD_WRITE, addr, data, ignored);
  endtask

  task automatic reg_read(logic [15:0] addr, output logic [31:0] data);
    ring_request(CMD_READ, addr, '0, data);
  endtask

  task automatic reg_check(logic [15:0] addr);
    logic [31:0] ignored;
    ring_request(CMD_READ, addr, '0, ignored);
  endtask

  task automatic load_program(fs_program p);
    write_t list[$];
    p.writes_from(sb.latest(), list);
    foreach (list[i])
      reg_write(list[i].addr, list[i].data);
  endtask

  // Counters, read with nothing inside the block
  task automatic check_counters();
    logic [31:0] value;
    longint      low;
    longint      high;
    for (int a = 0; a < 5; a++)
      reg_check(ADDR_VECTORS_IN + 16'(a));
    reg_read(ADDR_TRANSITIONS, value);
    sb.transitions_range(low, high);
    if (value < 32'(low) || value > 32'(high))
      fail($sformatf("TRANSITIONS reads %0d, expected %0d to %0d", value, low, high));
  endtask

  // Every register and transition word, and the counters
  task automatic check_registers();
    for (int a = 0; a < GLOBALS; a++)
      reg_check(ADDR_GLOBAL + 16'(a));
    reg_check(ADDR_HASH_SEED);
    reg_check(ADDR_FIELD_SELECT);
    reg_check(ADDR_CONTEXT_INDEX);
    for (int a = 0; a < 8; a++)
      reg_check(ADDR_CONTEXT_DATA + 16'(a));
    for (int a = 0; a < KEY_BYTES; a++)
      reg_check(ADDR_KEY_SELECT + 16'(a));
    for (int a = 0; a < CONDITIONS; a++)
      reg_check(ADDR_CONDITION + 16'(a));
    for (int e = 0; e < ENTRIES; e++)
      for (int w = 0; w < 4; w++)
        reg_check(ADDR_TRANSITION + 16'(4*e + w));
    check_counters();
  endtask

  // The context of an index through CONTEXT_INDEX and CONTEXT_DATA
  task automatic check_context(int index);
    logic [31:0] word;
    context_t    seen;
    reg_write(ADDR_CONTEXT_INDEX, 32'(index) | (rng.next() & ~INDEX_MASK));
    seen = '0;
    for (int w = 0; w < 8; w++) begin
      reg_read(ADDR_CONTEXT_DATA + 16'(w), word);
      seen[32*w +: 32] = word;
    end
    sb.resolve_context(index, seen);
  endtask

  // Enumeration: the node takes bits 6:0 of byte 7 and passes byte 7 + 1
  task automatic enumerate(logic [7:0] number);
    ring_frame_t    f;
    ring_received_t r;
    bit             arrived;
    f = u_ring.request_frame(NODE_ALL, CMD_ENUMERATE, 16'(rng.next()), {24'(rng.next()), number});
    u_ring.received.delete();
    u_ring.send_frame(f);
    u_ring.receive(r, arrived);
    if (!arrived)
      fail("ENUMERATE frame did not come back round the ring");
    else if (r.length != 8 || r.bytes[7] != number + 8'd1)
      fail($sformatf("ENUMERATE came back with byte 7 %02h, expected %02h (section 5.2)",
                     r.bytes[7], number + 8'd1));
    dut_node = number[6:0];
  endtask

  // A frame to another node must come back unchanged
  task automatic pass_frame(ring_frame_t f, int length = 8);
    ring_received_t r;
    bit             arrived;
    u_ring.received.delete();
    u_ring.send_frame(f, length);
    u_ring.receive(r, arrived);
    if (!arrived)
      fail($sformatf("frame%s did not come back round the ring", u_ring.frame_text(f, length)));
    else if (length == 8 && r.length != 8)
      fail($sformatf("frame%s came back with %0d bytes", u_ring.frame_text(f, length), r.length));
  endtask

  function automatic logic [6:0] other_node();
    logic [6:0] n;
    do
      n = 7'(rng.below(127));
    while (n == dut_node);
    return n;
  endfunction

  // Returns just after the cfg_clk edge that takes byte position of the frame
  // that follows the first count bytes
  task automatic wait_ring_byte(longint count, int position);
    do
      @(negedge cfg_clk);
    while (!(u_ring.bytes_in == count + longint'(position) && ring_in_valid
             && ring_in_ready === 1'b1));
    @(posedge cfg_clk);
  endtask

  // Access steps (section 5.5), in edges of the step's clock. A step of N or
  // N+1 edges through a synchronizer is given as N+1.
  localparam int CAPTURE_CFG_EDGES   = 1;
  localparam int CAPTURE_CORE_EDGES  = 4;
  localparam int INGRESS_CLOSE_EDGES = 3;
  localparam int ISSUE_STOP_EDGES    = 2;
  localparam int ACCESS_EDGES        = 4;
  localparam int CLEAR_ACCESS_EDGES  = 6;
  localparam int MACRO_END_EDGES     = 3;
  localparam int CLEAR_END_EDGES     = 130;
  localparam int RESPONSE_CFG_EDGES  = 6;

  // Register access behind flowing vectors
  localparam int PIPELINE_EXIT_EDGES = 6;
  localparam int EMPTY_ACCESS_EDGES  = 2;

  // Both clocks move on the 1 ps grid, so an edge that does not meet a
  // change comes at least 1 ps after it
  localparam longint TIME_STEP_PS = 1;

  // Response edges after edge n
  typedef struct {
    int first;
    int last;
  } edge_window_t;

  // A synchronized step ends on the first edge later than N-1 periods after
  // the change, so an access that ends end_ps after edge n+1 is answered on
  // edge n+6 plus the whole cfg_clk periods in end_ps.
  function automatic int response_edge(longint end_ps);
    return CAPTURE_CFG_EDGES + int'(end_ps / CFG_PERIOD_PS) + RESPONSE_CFG_EDGES - 1;
  endfunction

  // Window over every phase for an access that ends least to most core_clk
  // edges after its capture. The capture follows edge n+1 by more than two
  // core_clk periods and by at most three.
  function automatic edge_window_t access_window(int least, int most);
    edge_window_t window;
    longint       earliest_ps;
    longint       latest_ps;
    earliest_ps  = longint'(CAPTURE_CORE_EDGES - 2 + least) * core_period_ps + TIME_STEP_PS;
    latest_ps    = longint'(CAPTURE_CORE_EDGES - 1 + most) * core_period_ps;
    window.first = response_edge(earliest_ps);
    window.last  = response_edge(latest_ps);
    return window;
  endfunction

  function automatic edge_window_t register_window();
    return access_window(ACCESS_EDGES, ACCESS_EDGES);
  endfunction

  function automatic edge_window_t macro_window();
    return access_window(ACCESS_EDGES + MACRO_END_EDGES, ACCESS_EDGES + MACRO_END_EDGES);
  endfunction

  function automatic edge_window_t clear_window();
    return access_window(CLEAR_ACCESS_EDGES + CLEAR_END_EDGES, CLEAR_ACCESS_EDGES + CLEAR_END_EDGES);
  endfunction

  // Last issue, pipeline exit, access
  function automatic edge_window_t flowing_window();
    return access_window(ACCESS_EDGES, ISSUE_STOP_EDGES + PIPELINE_EXIT_EDGES + EMPTY_ACCESS_EDGES);
  endfunction

  // Returns once the core side has captured the request whose last byte the
  // current cfg_clk edge took
  task automatic wait_capture();
    cfg_cycles(CAPTURE_CFG_EDGES);
    core_cycles(CAPTURE_CORE_EDGES);
  endtask

  // One request through the scoreboard, with the edges from the one that
  // takes its last byte to the first that offers its response
  task automatic timed_request(logic [3:0] command, logic [15:0] addr, logic [31:0] data,
                               edge_window_t window);
    logic [31:0] ignored;
    longint      count;
    int          edges;
    count = u_ring.bytes_in;
    edges = 0;
    fork
      ring_request(command, addr, data, ignored);
      begin
        wait_ring_byte(count, 7);
        @(negedge cfg_clk);
        while (!(ring_out_valid === 1'b1 && ring_out_start === 1'b1 && ring_out_data[7] === 1'b1)
               && edges < 200) begin
          edges++;
          @(negedge cfg_clk);
        end
      end
    join
    if (edges < window.first || edges > window.last)
      fail($sformatf("command %0h at %04h: first response byte offered %0d edges after the last request byte, expected %0d to %0d (section 5.5)",
                     command, addr, edges, window.first, window.last));
  endtask

  // A read outside the scoreboard, for values that only the ports can settle
  task automatic read_raw(logic [15:0] addr, output logic [31:0] value);
    ring_response_t response;
    bit             answered;
    u_ring.access(dut_node, CMD_READ, addr, 32'h0, response, answered);
    value = response.data;
    if (!answered || response.status != STATUS_OK) begin
      fail($sformatf("read of %04h not answered OK (section 5.2)", addr));
      value = 'x;
    end
  endtask

  // A register value read back becomes the scoreboard's
  function automatic void note_register(logic [15:0] addr, logic [31:0] value);
    int token;
    token = sb.start_made_write(addr, value);
    sb.finish_write(token);
  endfunction

  // ==========================================================================
  // Programs and keys
  // ==========================================================================
  // Counting program, with the key in vector bytes 0 to 12, match word 5 and
  // H0 in word 4. Word 7 of the output shows the flow's count, word 6 the
  // action taken and word 5 the previous vector's H0 sum, so a vector that
  // missed its predecessor's update shows.
  function automatic fs_program counting_program(logic [31:0] hash_seed);
    fs_program p;
    p = new();
    p.hash_seed = hash_seed;
    p.set_field_select(5, 4, 6, 7, 5);
    p.global_reg[0] = 32'd3;
    p.global_reg[1] = 32'h0000_1000;
    p.condition[0]  = condition_code(CMP_GE, SEL_R0, SEL_G0);
    p.condition[1]  = condition_code(CMP_LT, SEL_H0, SEL_G0 + 4'd1);

    // Match word bit 31 set: no transition
    p.set_entry(0, entry_word(8'd0, 8'hFF, 4'd0, 4'd0, 6'd1), 32'd0, 32'h8000_0000, 8'd1);
    p.set_entry(1, entry_word(8'd1, 8'hFF, 4'd1, 4'd1, 6'd3), 32'd0, 32'h8000_0000, 8'd2);
    p.set_entry(2, entry_word(8'd1, 8'hFF, 4'd0, 4'd0, 6'd2), 32'd0, 32'h8000_0000, 8'd1);
    p.set_entry(3, entry_word(8'd2, 8'hFF, 4'd0, 4'd0, 6'd2), 32'd0, 32'h8000_0000, 8'd2);

    for (int a = 1; a <= 3; a++) begin
      p.set_alu(a, 0, instruction_immediate(OP_ADD, TO_R0, SEL_R0, 8'd1));
      p.set_alu(a, 1, instruction_immediate(OP_ADD, TO_E0, SEL_R0, 8'd1));
      p.set_alu(a, 2, instruction_immediate(OP_MOVB, TO_E0 + 3'd1, SEL_R0, 8'(a * 8'h11)));
      p.set_alu(a, 3, instruction((a == 1) ? OP_MOVA : OP_ADD, TO_R0 + 3'd1, SEL_H0, SEL_R1));
      p.set_alu(a, 4, instruction(OP_MOVA, TO_E0 + 3'd2, SEL_R1, SEL_R0));
      p.set_edit(a, 0, edit(3'd7));
      p.set_edit(a, 1, edit(3'd6));
      p.set_edit(a, 2, edit(3'd5));
    end
    p.set_alu(3, 5, instruction_immediate(OP_ADD, TO_R0 + 3'd2, SEL_R2, 8'd1));
    p.set_alu(3, 6, instruction(OP_MOVA, TO_E0 + 3'd3, SEL_R2, SEL_R0));
    p.set_edit(3, 3, edit(3'd4));
    return p;
  endfunction

  // Header vector for the counting program
  function automatic vector_t counting_vector(vector_t key_bytes, bit no_transition = 1'b0);
    vector_t v;
    v = rng.vector();
    v[103:0] = key_bytes[103:0];
    v[32*5 + 31] = no_transition;
    v[32*4 +: 32] = 32'(rng.below(1000));
    return v;
  endfunction

  // Keys (vector bytes at the key positions) that share one index
  task automatic colliding_keys(fs_flows flows, int per_set, int sets,
                                ref vector_t groups[$]);
    vector_t bucket[int][$];
    vector_t key;
    int      index;
    int      found;
    int      taken[int];
    found = 0;
    while (found < sets) begin
      key = rng.vector() & flows.key_mask;
      index = sb.latest().index_of(key);
      if (taken.exists(index))
        continue;
      bucket[index].push_back(key);
      if (bucket[index].size() == per_set) begin
        for (int k = 0; k < per_set; k++)
          groups.push_back(bucket[index][k]);
        taken[index] = 1;
        found++;
      end
    end
  endtask

  // ==========================================================================
  // Bring-up
  // ==========================================================================
  // Both resets fall before the first clock edge, so the asynchronous
  // assertion is an event in every simulator
  task automatic bring_up();
    #0.1;
    core_rst_n = 1'b0;
    cfg_rst_n  = 1'b0;
    cfg_cycles(4);
    fork
      release_cfg_reset();
      release_core_reset();
    join
    wait_sweep();
    cfg_cycles(6);
    enumerate(8'(rng.between(1, 100)));
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================
  task automatic test_workload();
    fs_program p;
    fs_flows   flows;
    int        vectors;
    real       rate;
    if (!$value$plusargs("vectors=%d", vectors))
      vectors = 10000;
    p = random_program(rng, 12);
    load_program(p);
    flows = new(p.key_select);
    flows.add_random(rng, 96);

    sink_mode      = SINK_READY;
    source_percent = 100;
    rate_count     = 0;
    rate_first     = -1;
    measure_rate   = 1'b1;
    send_auto(flows, vectors);
    drain(vectors * 4);
    measure_rate = 1'b0;

    rate = real'(rate_count) / real'(rate_last - rate_first + 1);
    $display("FIGURE vectors_per_cycle %0.4f", rate);
    if (rate_count < longint'(vectors))
      fail($sformatf("only %0d of %0d vectors were taken", rate_count, vectors));
    if (rate < 0.99)
      fail($sformatf("%0.4f vectors per cycle, below the specification's 0.99 (section 4.2)", rate));

    check_counters();
    for (int i = 0; i < 4; i++)
      check_context(sb.latest().index_of(flows.keys[rng.below(flows.size())]));
  endtask

  // ==========================================================================
  // Run: idle latency, single flow and back-to-back vectors
  // ==========================================================================
  task automatic test_latency();
    fs_program p;
    fs_flows   flows;
    vector_t   groups[$];
    vector_t   key;
    longint    gap;
    longint    gap_max;
    p = counting_program(rng.next());
    load_program(p);
    flows = new(p.key_select);
    flows.add_random(rng, 8);
    colliding_keys(flows, 2, 2, groups);

    section("idle latency");
    // Idle latency: single vectors into an idle block, of every kind
    sink_mode       = SINK_READY;
    latency_max     = -1;
    measure_latency = 1'b1;
    for (int i = 0; i < 12; i++) begin
      case (i % 4)
        0: key = flows.keys[i / 4];
        1: key = flows.keys[i / 4];
        2: key = groups[(i / 4) % 2];
        default: key = flows.keys[i / 4];
      endcase
      send(counting_vector(key, i % 4 == 3));
      drain();
      core_cycles(10);
    end
    measure_latency = 1'b0;
    $display("FIGURE idle_latency_cycles %0d", latency_max);
    if (latency_max < 0)
      fail("no idle latency was measured");
    else if (latency_max > 12)
      fail($sformatf("idle latency %0d cycles, above the specification's 12 (section 4.2)",
                     latency_max));

    section("single flow");
    // Single flow from a source that is always valid
    watch_index = sb.latest().index_of(flows.keys[4]);
    watch_cycles.delete();
    for (int i = 0; i < 80; i++)
      send(counting_vector(flows.keys[4]));
    drain();
    watch_index = -1;
    gap_max = 0;
    for (int i = 8; i < watch_cycles.size(); i++) begin
      gap = watch_cycles[i] - watch_cycles[i - 1];
      if (gap > gap_max)
        gap_max = gap;
    end
    $display("FIGURE flow_interval_cycles %0d", gap_max);
    if (watch_cycles.size() != 80)
      fail($sformatf("%0d of 80 vectors of the single flow came out", watch_cycles.size()));
    else if (gap_max > 5)
      fail($sformatf("single flow leaves every %0d cycles, above the specification's 5 (section 4.2)",
                     gap_max));

    section("back-to-back vectors of one flow");
    // Back to back into an idle block: each vector must see its
    // predecessor's update (section 4.4), at every distance
    for (int g = 0; g < 8; g++) begin
      // Two of a new flow, then three of a known one
      flows.add_random(rng, 1);
      send(counting_vector(flows.keys[flows.size() - 1]));
      send(counting_vector(flows.keys[flows.size() - 1]), g);
      drain();
      send(counting_vector(flows.keys[1]));
      send(counting_vector(flows.keys[1]), g);
      send(counting_vector(flows.keys[1]), g);
      drain();
      // A newcomer with the same index while its counting predecessor issues
      send(counting_vector(groups[0]));
      send(counting_vector(groups[1]), g);
      send(counting_vector(groups[0]), g);
      drain();
      // Two new keys of one index back to back
      groups.delete();
      colliding_keys(flows, 2, 1, groups);
      send(counting_vector(groups[0]));
      send(counting_vector(groups[1]), g);
      // Other flows pass one that waits for its own
      send(counting_vector(groups[1]), 0);
      send(counting_vector(flows.keys[2]), 0);
      send(counting_vector(flows.keys[3]), 0);
      send(counting_vector(groups[0]), g);
      drain();
    end
    check_counters();

    // CONTEXT_DATA holds the copy made by the CONTEXT_INDEX write, while the
    // flow moves on
    reg_write(ADDR_CONTEXT_INDEX, 32'(sb.latest().index_of(flows.keys[4])));
    send(counting_vector(flows.keys[4]));
    send(counting_vector(flows.keys[4]));
    drain();
    for (int w = 0; w < 8; w++)
      reg_check(ADDR_CONTEXT_DATA + 16'(w));
    check_context(sb.latest().index_of(flows.keys[4]));

    pipeline_model_cases();
    check_counters();
  endtask

  // ==========================================================================
  // Run: collisions and replacement
  // ==========================================================================
  task automatic test_collision();
    fs_program p;
    fs_flows   flows;
    vector_t   groups[$];
    int        order[12] = '{0, 1, 0, 2, 2, 1, 0, 0, 1, 2, 1, 0};

    for (int round = 0; round < 3; round++) begin
      p = counting_program(rng.next());
      if (round == 2) begin
        // Key bytes spread over the vector
        for (int k = 0; k < KEY_BYTES; k++)
          p.key_select[k] = 32'(31 - 2 * k);
        p.key_select[12] = 32'd18;
      end
      pause_source();
      drain();
      load_program(p);
      source_paused = 1'b0;
      flows = new(p.key_select);
      groups.delete();
      colliding_keys(flows, 3, 4, groups);

      // Directed sequences of three keys of one index at varied distances
      for (int s = 0; s < 4; s++) begin
        foreach (order[i])
          send((rng.vector() & ~flows.key_mask) | groups[3*s + order[i]], (s + i) % 7);
        drain();
      end
      foreach (groups[i])
        flows.add_key_bytes(groups[i]);

      // Random traffic over the colliding keys with a random sink
      sink_mode      = SINK_RANDOM;
      sink_percent   = 70;
      source_percent = 90;
      send_auto(flows, 1500);
      drain();
      sink_mode      = SINK_READY;
      source_percent = 100;

      check_counters();
      for (int s = 0; s < 4; s++)
        check_context(sb.latest().index_of(groups[3*s]));
    end
  endtask

  // ==========================================================================
  // Run: back-pressure, full buffer, table write and reset under a stopped sink
  // ==========================================================================
  task automatic test_backpressure();
    fs_program p;
    fs_flows   flows;
    longint    taken_before;
    longint    taken;
    longint    count;
    logic [31:0] value;
    ring_response_t response;
    bit        answered;
    int        token;
    p = random_program(rng, 10);
    load_program(p);
    flows = new(p.key_select);
    flows.add_random(rng, 40);

    section("sink ready only after valid");
    // A sink that raises tready only after tvalid
    sink_mode      = SINK_LAZY;
    sink_percent   = 80;
    source_percent = 70;
    send_auto(flows, 1500);
    drain(40000);

    section("random sink stalls");
    // Random stalls under a source that is always valid
    sink_mode      = SINK_RANDOM;
    sink_percent   = 40;
    source_percent = 100;
    send_auto(flows, 1500);
    drain(40000);
    check_counters();

    section("full buffer");
    // Full buffer: with the sink stopped, ingress takes the 64 slots and the
    // vectors in processing and the output stage, then stops
    flows.add_random(rng, 100);
    sink_mode = SINK_STOPPED;
    core_cycles(4);
    taken_before = accepted_total;
    send_auto(flows, 400);
    for (int i = 0; i < 3000 && ready_low_run < 200; i++)
      @(posedge core_clk);
    if (ready_low_run < 200)
      fail("hdr_in_tready did not stay low with the sink stopped (section 4.2)");
    taken = accepted_total - taken_before;
    $display("full buffer: %0d vectors taken with the sink stopped", taken);
    if (taken < longint'(BUFFER_SLOTS))
      fail($sformatf("ingress stopped after %0d vectors with a free buffer (section 4.2)", taken));
    // The idle latency bar of 12 bounds the vectors in processing, and the
    // output stage holds two
    if (taken > longint'(BUFFER_SLOTS) + 64'd14)
      fail($sformatf("%0d vectors taken with the sink stopped, more than the buffer, pipeline and output stage hold",
                     taken));
    if (hdr_out_tvalid !== 1'b1)
      fail("hdr_out_tvalid low with vectors waiting (section 4.3)");
    sink_mode = SINK_READY;
    drain(20000);

    // A seed write holds ingress until the buffer is empty (section 5.4).
    // With the sink stopped the buffer cannot empty, so nothing may enter
    // until the sink resumes, and everything after that sees the new seed
    // and cleared contexts.
    section("seed write under a stopped sink");
    sink_mode = SINK_STOPPED;
    send_auto(flows, 20);
    core_cycles(40);
    value = rng.next();
    count = u_ring.bytes_in;
    token = sb.start_write(ADDR_HASH_SEED, value);
    answered = 1'b0;
    fork
      u_ring.access(dut_node, CMD_WRITE, ADDR_HASH_SEED, value, response, answered);
      begin
        wait_ring_byte(count, 7);
        wait_capture();
        core_cycles(INGRESS_CLOSE_EDGES);
        taken_before = accepted_total;
        send_auto(flows, 20);
        core_cycles(300);
        if (accepted_total != taken_before)
          fail($sformatf("%0d vectors entered while a seed write waited for the buffer (section 5.4)",
                         accepted_total - taken_before));
        if (answered)
          fail("seed write answered while the buffer could not empty (section 5.4)");
        sink_mode = SINK_READY;
      end
    join
    if (!answered || response.status != STATUS_OK || response.data != value)
      fail("seed write under a stopped sink not answered OK (section 5.2)");
    sb.finish_write(token);
    auto_remaining = 0;
    drain();

    section("table write under a stopped sink");
    // Table write under a stopped sink, with vectors in flight
    sink_mode = SINK_STOPPED;
    for (int i = 0; i < 30; i++)
      send(flows.make(rng, rng.below(8)));
    core_cycles(60);
    fork
      begin
        reg_write(ADDR_TRANSITION + 16'd3, p.transition[0][3] ^ 32'h0000_0003);
        reg_write(ADDR_GLOBAL + 16'd2, rng.next());
      end
      begin
        core_cycles(400);
        sink_mode = SINK_LAZY;
      end
    join
    drain();
    sink_mode = SINK_READY;

    section("core reset under a stopped sink");
    // Core reset under a stopped sink: the sweep does not wait for tready
    sink_mode = SINK_STOPPED;
    for (int i = 0; i < 30; i++)
      send(flows.make(rng, rng.below(flows.size())));
    core_cycles(80);
    core_reset(12);

    core_cycles(20);
    if (hdr_out_tvalid !== 1'b0)
      fail("a vector from before the core reset came out");
    sink_mode = SINK_READY;
    pause_source();
    source_queue.delete();
    drain();
    source_paused = 1'b0;

    // After the reset the tables are empty and traffic passes unchanged
    flows = new(sb.latest().key_select);
    flows.add_random(rng, 20);
    send_auto(flows, 300);
    drain();
    check_counters();
  endtask

  // ==========================================================================
  // Run: resets
  // ==========================================================================
  task automatic test_reset();
    fs_program   p;
    fs_flows     flows;
    fs_flows     all_index;
    vector_t     key;
    bit          covered[int];
    ring_received_t r;
    bit          arrived;

    p = random_program(rng, 10);
    load_program(p);
    flows = new(p.key_select);
    flows.add_random(rng, 40);

    section("core reset in mid-traffic");
    // Core reset alone in mid-traffic. The vector waiting at the source is
    // taken in the first cycle that the sweep allows
    sink_mode    = SINK_RANDOM;
    sink_percent = 80;
    send_auto(flows, 100000);
    core_cycles(700);
    fork
      core_reset(30);
      begin
        // Frames to other nodes pass and requests get RESET meanwhile
        cfg_cycles(1);
        pass_frame(u_ring.request_frame(other_node(), CMD_READ, 16'h0011, rng.next()));
      end
    join
    if (!hdr_in_tvalid)
      fail("testbench: no vector waiting at the end of the sweep");
    reg_check(ADDR_INFO);
    core_cycles(300);
    auto_remaining = 0;
    drain();
    sink_mode = SINK_READY;

    // Every register is back at zero after the core reset (section 5.3)
    check_registers();

    section("core reset shorter than a cycle");
    // The pulse falls and rises between two edges, and is still taken
    reg_write(ADDR_GLOBAL + 16'd6, rng.next() | 32'h1);
    send_auto(flows, 100000);
    core_cycles(100);
    assert_core_reset();
    #0.4;
    core_rst_n = 1'b1;
    wait_sweep();
    core_cycles(100);
    auto_remaining = 0;
    drain();
    reg_check(ADDR_GLOBAL + 16'd6);
    check_counters();

    section("ring reset in mid-traffic");
    // Ring reset alone in mid-traffic: vectors go on, the node forgets its
    // number, and the first frame after the release is an ENUMERATE
    load_program(p);
    send_auto(flows, 100000);
    core_cycles(200);
    assert_cfg_reset();
    cfg_cycles(3);
    u_ring.flush();
    cfg_cycles(3);
    u_ring.send_frame(u_ring.request_frame(NODE_ALL, CMD_ENUMERATE, 16'h0000,
                                           {24'h0, 8'(dut_node + 7'd1)}));
    release_cfg_reset();
    u_ring.received.delete();
    u_ring.receive(r, arrived);
    if (!arrived)
      fail("ENUMERATE after the ring reset did not come back");
    dut_node = dut_node + 7'd1;
    core_cycles(200);
    auto_remaining = 0;
    drain();
    for (int a = 0; a < GLOBALS; a++)
      reg_check(ADDR_GLOBAL + 16'(a));

    // Ring reset with the node unnumbered: a request to the old number
    // passes unchanged until the next ENUMERATE
    assert_cfg_reset();
    cfg_cycles(4);
    release_cfg_reset();
    cfg_cycles(4);
    pass_frame(u_ring.request_frame(dut_node, CMD_READ, ADDR_GLOBAL, 32'h0));
    pass_frame(u_ring.request_frame(7'd0, CMD_WRITE, ADDR_GLOBAL, 32'h0));
    pass_frame(u_ring.request_frame(7'd0, CMD_ENUMERATE, ADDR_GLOBAL, 32'h0));
    enumerate(8'(dut_node));

    section("tables, core reset, traffic on old entries");
    // Tables written, then a core reset alone, then traffic on the old
    // entries: it must see empty contexts and actions
    p = counting_program(rng.next());
    load_program(p);
    all_index = new(p.key_select);
    while (covered.num() < INDICES) begin
      key = rng.vector() & all_index.key_mask;
      if (!covered.exists(sb.latest().index_of(key))) begin
        covered[sb.latest().index_of(key)] = 1'b1;
        all_index.add_key_bytes(key);
      end
    end
    for (int pass = 0; pass < 2; pass++)
      foreach (all_index.keys[i])
        send(counting_vector(all_index.keys[i]));
    // Every action row holds data before the reset
    for (int w = 0; w < 7; w++)
      reg_write(ADDR_ACTION + 16'(w), rng.next() | 32'h0000_0101);
    for (int a = 0; a < ACTIONS; a++)
      reg_write(ADDR_ACTION + 16'(8*a + 7), rng.next() | 32'h8000_0000);
    for (int w = 0; w < 3; w++)
      reg_write(ADDR_TRANSITION + 16'(w), rng.next() | 32'h8000_0101);
    drain();

    core_reset(40);
    for (int a = 0; a < ACTIONS; a++)
      reg_check(ADDR_ACTION + 16'(8*a + ((a % 2 == 1) ? 7 : 0)));

    // The staging registers are cleared too: a lone last word commits zeros
    reg_write(ADDR_TRANSITION + 16'(4*10 + 3), 32'h0000_00A5);
    reg_write(ADDR_ACTION + 16'(8*9 + 7), 32'h0000_005A);
    for (int w = 0; w < 4; w++)
      reg_check(ADDR_TRANSITION + 16'(4*10 + w));
    for (int w = 0; w < 8; w++)
      reg_check(ADDR_ACTION + 16'(8*9 + w));
    reg_write(ADDR_KEY_SELECT + 16'(KEY_BYTES - 1), p.key_select[KEY_BYTES - 1]);
    for (int k = 0; k < KEY_BYTES; k++)
      reg_check(ADDR_KEY_SELECT + 16'(k));
    reg_write(ADDR_HASH_SEED, p.hash_seed);
    for (int k = 0; k < KEY_BYTES; k++)
      reg_write(ADDR_KEY_SELECT + 16'(k), p.key_select[k]);
    reg_write(ADDR_FIELD_SELECT, p.field_select);
    for (int e = 0; e < 4; e++)
      for (int w = 0; w < 4; w++)
        reg_write(ADDR_TRANSITION + 16'(4*e + w), p.transition[e][w]);
    foreach (all_index.keys[i])
      send(counting_vector(all_index.keys[i]));
    drain();
    check_counters();
    if (sb.new_flows != longint'(INDICES))
      fail("testbench: the traffic after the reset did not cover every index");
    for (int i = 0; i < 8; i++)
      check_context(64 * i + ((i % 2 == 1) ? 63 : 0));

    section("test mode");
    // Test mode: the reset ports act directly, without synchronizers
    fork
      assert_core_reset();
      assert_cfg_reset();
    join
    cfg_cycles(2);
    test_mode = 1'b1;
    u_ring.test_mode = 1'b1;
    cfg_cycles(2);
    fork
      release_core_reset();
      release_cfg_reset();
    join
    wait_sweep();
    cfg_cycles(2);
    enumerate(8'(rng.between(1, 100)));
    p = counting_program(rng.next());
    load_program(p);
    flows = new(p.key_select);
    flows.add_random(rng, 10);
    send_auto(flows, 200);
    drain();
    check_counters();

    section("one-cycle core reset in test mode");
    // A reset of one core_clk edge into a busy pipeline. No vector taken
    // before it may leave, and the old contexts, actions and registers must
    // all be gone once the sweep has run.
    flows.add_random(rng, 30);
    for (int round = 0; round < 2; round++) begin
      sink_mode      = (round == 1) ? SINK_RANDOM : SINK_READY;
      sink_percent   = 75;
      source_percent = 100;
      send_auto(flows, 100000);
      core_cycles(150 + rng.below(60));
      assert_core_reset();
      release_core_reset();
      wait_sweep();
      core_cycles(60);
      auto_remaining = 0;
      drain();
      sink_mode = SINK_READY;
      if (round == 0) begin
        check_registers();
        for (int a = 1; a <= 3; a++)
          for (int w = 0; w < 8; w++)
            reg_check(ADDR_ACTION + 16'(8*a + w));
      end else
        check_counters();

      // The program again, on the flows from before the reset
      load_program(p);
      send_auto(flows, 400);
      drain();
      check_counters();
      for (int i = 0; i < 2; i++)
        check_context(sb.latest().index_of(flows.keys[rng.below(flows.size())]));
    end

    // Test mode ends once the synchronizer path holds both resets too, and
    // away from a clock edge. Two edges after the fall the path has not yet
    // passed the reset on, and the node would leave reset for a cycle.
    fork
      assert_core_reset();
      assert_cfg_reset();
    join
    cfg_cycles(4);
    #1.0;
    test_mode = 1'b0;
    u_ring.test_mode = 1'b0;
    fork
      release_core_reset();
      release_cfg_reset();
    join
    wait_sweep();
    cfg_cycles(4);
    enumerate(8'(rng.between(1, 100)));
    reg_check(ADDR_GLOBAL);

    reset_model_cases();
  endtask

  // ==========================================================================
  // Run: configuration ring
  // ==========================================================================
  task automatic test_ring();
    logic [31:0]    value;
    logic [31:0]    old_value;
    logic [15:0]    unmapped[$];
    int             actions[8] = '{0, 1, 2, 4, 8, 16, 32, 63};
    logic [3:0]     commands[8] = '{4'd0, 4'd4, 4'd5, 4'd8, 4'd12, 4'd15, CMD_ENUMERATE, 4'd7};
    ring_frame_t    f;
    ring_response_t response;
    bit             answered;
    longint         count;
    fs_program      p;
    fs_flows        flows;
    int             token;

    // Enumeration takes bits 6:0 of byte 7
    enumerate(8'h80 | 8'(rng.between(1, 100)));

    // Frames for other nodes, responses and broadcasts other than
    // ENUMERATE pass unchanged
    for (int i = 0; i < 4; i++)
      pass_frame(u_ring.request_frame(other_node(), 4'(rng.between(1, 3)),
                                      16'(rng.next()), rng.next()));
    f = u_ring.request_frame(dut_node, CMD_READ, ADDR_GLOBAL, 32'h0);
    f[0][7] = 1'b1;
    f[1] = {STATUS_OK, CMD_READ};
    pass_frame(f);
    pass_frame(u_ring.request_frame(NODE_ALL, CMD_WRITE, ADDR_GLOBAL, 32'h1234_5678));
    reg_check(ADDR_GLOBAL);

    section("every register");
    // Every read-write register: ones, then random values
    for (int a = 0; a < GLOBALS; a++) begin
      reg_write(ADDR_GLOBAL + 16'(a), 32'hFFFF_FFFF);
      reg_check(ADDR_GLOBAL + 16'(a));
    end
    for (int a = 0; a < GLOBALS; a++)
      reg_write(ADDR_GLOBAL + 16'(a), rng.next());
    for (int a = 0; a < GLOBALS; a++)
      reg_check(ADDR_GLOBAL + 16'(a));
    for (int pass = 0; pass < 2; pass++) begin
      reg_write(ADDR_HASH_SEED, (pass == 1) ? rng.next() : 32'hFFFF_FFFF);
      reg_check(ADDR_HASH_SEED);
      reg_write(ADDR_FIELD_SELECT, (pass == 1) ? rng.next() : 32'hFFFF_FFFF);
      reg_check(ADDR_FIELD_SELECT);
      reg_write(ADDR_CONTEXT_INDEX, (pass == 1) ? rng.next() : 32'hFFFF_FFFF);
      reg_check(ADDR_CONTEXT_INDEX);
      for (int k = 0; k < KEY_BYTES; k++)
        reg_write(ADDR_KEY_SELECT + 16'(k), (pass == 1) ? rng.next() : 32'hFFFF_FFFF);
      for (int k = 0; k < KEY_BYTES; k++)
        reg_check(ADDR_KEY_SELECT + 16'(k));
      for (int c = 0; c < CONDITIONS; c++)
        reg_write(ADDR_CONDITION + 16'(c), (pass == 1) ? rng.next() : 32'hFFFF_FFFF);
      for (int c = 0; c < CONDITIONS; c++)
        reg_check(ADDR_CONDITION + 16'(c));
    end

    // KEY_SELECT0 to 11 are staged, and read back the selection in effect
    // until KEY_SELECT12 commits all 13
    for (int k = 0; k < KEY_BYTES - 1; k += 5) begin
      reg_write(ADDR_KEY_SELECT + 16'(k), ~sb.latest().key_select[k]);
      reg_check(ADDR_KEY_SELECT + 16'(k));
    end
    reg_write(ADDR_KEY_SELECT + 16'(KEY_BYTES - 1), rng.next());
    for (int k = 0; k < KEY_BYTES; k++)
      reg_check(ADDR_KEY_SELECT + 16'(k));

    // Read-only registers refuse writes and keep their value
    reg_check(ADDR_INFO);
    reg_write(ADDR_INFO, 32'h0);
    reg_check(ADDR_INFO);
    for (int a = 0; a < 6; a++) begin
      reg_write(ADDR_VECTORS_IN + 16'(a), 32'hFFFF_FFFF);
      reg_check(ADDR_VECTORS_IN + 16'(a));
    end
    for (int a = 0; a < 8; a++) begin
      reg_write(ADDR_CONTEXT_DATA + 16'(a), 32'hFFFF_FFFF);
      reg_check(ADDR_CONTEXT_DATA + 16'(a));
    end

    // Every transition word, and staged words are not readable
    for (int e = 0; e < ENTRIES; e++)
      for (int w = 0; w < 4; w++)
        reg_write(ADDR_TRANSITION + 16'(4*e + w), (e % 5 == 0) ? 32'hFFFF_FFFF : rng.next());
    for (int e = 0; e < ENTRIES; e++)
      for (int w = 0; w < 4; w++)
        reg_check(ADDR_TRANSITION + 16'(4*e + w));
    for (int w = 0; w < 3; w++)
      reg_write(ADDR_TRANSITION + 16'(4*9 + w), rng.next());
    for (int w = 0; w < 3; w++)
      reg_check(ADDR_TRANSITION + 16'(4*9 + w));
    reg_write(ADDR_TRANSITION + 16'(4*9 + 3), rng.next());
    for (int w = 0; w < 4; w++)
      reg_check(ADDR_TRANSITION + 16'(4*9 + w));

    // Actions with every address bit, every word
    foreach (actions[i]) begin
      for (int w = 0; w < 8; w++)
        reg_write(ADDR_ACTION + 16'(8*actions[i] + w), (i == 7) ? 32'hFFFF_FFFF : rng.next());
      for (int w = 0; w < 8; w++)
        reg_check(ADDR_ACTION + 16'(8*actions[i] + w));
    end
    for (int w = 0; w < 7; w++)
      reg_write(ADDR_ACTION + 16'(8*5 + w), rng.next());
    reg_check(ADDR_ACTION + 16'(8*5 + 2));

    section("unmapped addresses");
    // Unmapped addresses, and aliases one address bit away from registers
    unmapped = '{16'h0008, 16'h000F, 16'h0014, 16'h0017, 16'h001E, 16'h001F,
                 16'h002D, 16'h002F, 16'h0034, 16'h0037, 16'h0040, 16'h00FF,
                 16'h0140, 16'h01FF, 16'h0400, 16'h0800, 16'h1000, 16'h2000,
                 16'h4000, 16'h8000, 16'hFFFF, 16'h8011, 16'h4100, 16'h0411};
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], rng.next());
      reg_check(unmapped[i]);
    end
    reg_check(ADDR_GLOBAL);
    reg_check(ADDR_HASH_SEED);
    reg_check(ADDR_TRANSITION);
    reg_check(ADDR_ACTION);

    // Commands other than READ and WRITE are refused, ENUMERATE included
    foreach (commands[i]) begin
      u_ring.access(dut_node, commands[i], ADDR_GLOBAL, 32'hA5A5_A5A5, response, answered);
      if (!answered || response.status != STATUS_REFUSED || response.data != 0)
        fail($sformatf("command %0h was not refused with data 0 (section 5.2)", commands[i]));
    end
    reg_check(ADDR_GLOBAL);

    section("access timing");
    // Register, macro and clear accesses to an empty block, then register
    // writes while vectors flow into a ready sink
    $display("access windows at core_clk %0d ps: register %0d to %0d, macro %0d to %0d, clear %0d to %0d, flowing %0d to %0d",
             core_period_ps, register_window().first, register_window().last,
             macro_window().first, macro_window().last, clear_window().first, clear_window().last,
             flowing_window().first, flowing_window().last);
    timed_request(CMD_READ, ADDR_GLOBAL, 32'h0, register_window());
    timed_request(CMD_WRITE, ADDR_GLOBAL + 16'd1, rng.next(), register_window());
    timed_request(CMD_READ, ADDR_VECTORS_IN, 32'h0, register_window());
    timed_request(CMD_WRITE, ADDR_INFO, rng.next(), register_window());
    timed_request(CMD_READ, 16'h0040, 32'h0, register_window());
    timed_request(CMD_READ, ADDR_TRANSITION + 16'd6, 32'h0, register_window());
    timed_request(CMD_WRITE, ADDR_TRANSITION + 16'd7, rng.next(), register_window());
    timed_request(CMD_WRITE, ADDR_ACTION + 16'(8*3), rng.next(), register_window());
    timed_request(CMD_READ, ADDR_ACTION + 16'(8*3 + 2), 32'h0, macro_window());
    timed_request(CMD_WRITE, ADDR_ACTION + 16'(8*3 + 7), rng.next(), macro_window());
    timed_request(CMD_WRITE, ADDR_CONTEXT_INDEX, rng.next(), macro_window());
    timed_request(CMD_WRITE, ADDR_HASH_SEED, rng.next(), clear_window());
    timed_request(CMD_WRITE, ADDR_KEY_SELECT + 16'(KEY_BYTES - 1), sb.latest().key_select[KEY_BYTES - 1],
                  clear_window());
    flows = new(sb.latest().key_select);
    flows.add_random(rng, 16);
    sink_mode = SINK_READY;
    send_auto(flows, 100000);
    for (int i = 0; i < 8; i++) begin
      core_cycles(20 + rng.below(40));
      timed_request(CMD_WRITE, ADDR_GLOBAL + 16'(i), rng.next(), flowing_window());
    end
    auto_remaining = 0;
    drain();

    section("busy node");
    // A node busy with a request bounces the next one with BUSY
    value = rng.next();
    token = sb.start_write(ADDR_GLOBAL + 16'd1, value);
    u_ring.received.delete();
    u_ring.send_frame(u_ring.request_frame(dut_node, CMD_WRITE, ADDR_GLOBAL + 16'd1, value));
    u_ring.send_frame(u_ring.request_frame(dut_node, CMD_WRITE, ADDR_GLOBAL + 16'd1, ~value));
    u_ring.send_frame(u_ring.request_frame(other_node(), CMD_READ, ADDR_GLOBAL, 32'h0));
    cfg_cycles(200);
    if (u_ring.responses.size() != 1)
      fail($sformatf("%0d responses to a request followed by busy ones, expected 1",
                     u_ring.responses.size()));
    else begin
      response = u_ring.responses.pop_front();
      if (response.status != STATUS_OK || response.data != value)
        fail("the first of two back-to-back requests was not answered OK");
    end
    sb.finish_write(token);
    if (u_ring.received.size() < 2)
      fail("the busy node did not bounce the second request (section 5.2)");
    else if (u_ring.received[0].bytes[0] != {1'b1, dut_node}
             || u_ring.received[0].bytes[1] != {STATUS_BUSY, CMD_WRITE})
      fail("the bounced request does not carry the response bit and status BUSY");
    u_ring.responses.delete();
    u_ring.received.delete();
    reg_check(ADDR_GLOBAL + 16'd1);

    // More frames behind a request, namely a READ and an ENUMERATE for this
    // node, a request cut short, a response and a broadcast ENUMERATE. Those
    // that arrive while the node is busy bounce, and the node model decides
    // which do.
    u_ring.send_frame(u_ring.request_frame(dut_node, CMD_READ, ADDR_GLOBAL + 16'd1, 32'h0));
    u_ring.send_frame(u_ring.request_frame(dut_node, CMD_READ, ADDR_GLOBAL + 16'd1, 32'h0));
    u_ring.send_frame(u_ring.request_frame(dut_node, CMD_ENUMERATE, ADDR_GLOBAL, 32'h0));
    u_ring.send_frame(u_ring.request_frame(dut_node, CMD_WRITE, ADDR_GLOBAL + 16'd1, ~value), 3);
    f = u_ring.request_frame(dut_node, CMD_READ, ADDR_GLOBAL, 32'h0);
    f[0][7] = 1'b1;
    u_ring.send_frame(f);
    u_ring.send_frame(u_ring.request_frame(NODE_ALL, CMD_ENUMERATE, 16'h0, {24'h0, 1'b0, dut_node}));
    cfg_cycles(300);
    if (u_ring.responses.size() == 0)
      fail("no response to a request followed by others");
    while (u_ring.responses.size() > 0) begin
      response = u_ring.responses.pop_front();
      if (response.command == CMD_READ && (response.status != STATUS_OK || response.data != value))
        fail($sformatf("READ of GLOBAL1 answered status %0d data %08h", response.status, response.data));
      if (response.command != CMD_READ && (response.status != STATUS_REFUSED || response.data != 0))
        fail("ENUMERATE to the node's own number not refused (section 5.2)");
    end
    u_ring.received.delete();
    reg_check(ADDR_GLOBAL + 16'd1);

    // A ring reset while the node sends a response into a stalled ring
    section("ring reset during a response");
    u_ring.ready_percent = 0;
    u_ring.send_frame(u_ring.request_frame(dut_node, CMD_READ, ADDR_INFO, 32'h0));
    cfg_cycles(60);
    assert_cfg_reset();
    cfg_cycles(3);
    u_ring.ready_percent = 100;
    cfg_cycles(3);
    release_cfg_reset();
    cfg_cycles(20);
    if (u_ring.responses.size() != 0)
      fail("a response survived the ring reset (section 6.2)");
    u_ring.responses.delete();
    u_ring.received.delete();
    enumerate(8'(dut_node));

    // A response waits for the end of the frame passing through
    section("response between frames");
    fork
      reg_write(ADDR_GLOBAL + 16'd5, rng.next());
      begin
        cfg_cycles(2);
        u_ring.send_percent = 50;
        u_ring.received.delete();
        for (int i = 0; i < 6; i++)
          u_ring.send_frame(u_ring.request_frame(other_node(), CMD_READ, 16'(i), rng.next()));
      end
    join
    u_ring.wait_sent();
    cfg_cycles(20);
    if (u_ring.received.size() != 6)
      fail($sformatf("%0d of 6 frames came back round the ring", u_ring.received.size()));
    u_ring.received.delete();
    u_ring.send_percent = 100;

    section("ring back-pressure");
    // Back-pressure on ring_out_ready and gaps on ring_in
    u_ring.ready_percent = 30;
    u_ring.send_percent  = 60;
    for (int i = 0; i < 6; i++) begin
      pass_frame(u_ring.request_frame(other_node(), CMD_WRITE, 16'(rng.next()), rng.next()));
      reg_write(ADDR_GLOBAL + 16'(i), rng.next());
      reg_check(ADDR_GLOBAL + 16'(i));
    end
    u_ring.ready_lazy    = 1'b1;
    u_ring.ready_percent = 70;
    for (int i = 0; i < 3; i++) begin
      pass_frame(u_ring.request_frame(other_node(), CMD_READ, 16'(rng.next()), rng.next()));
      reg_check(ADDR_GLOBAL + 16'(i));
    end
    u_ring.ready_lazy    = 1'b0;
    u_ring.ready_percent = 100;
    u_ring.send_percent  = 100;

    // One cycle through the node when nothing holds it
    u_ring.wait_sent();
    cfg_cycles(4);
    u_ring.latency_probe = 1'b1;
    count = u_ring.probe_checks;
    pass_frame(u_ring.request_frame(other_node(), CMD_READ, 16'h0001, rng.next()));
    u_ring.latency_probe = 1'b0;
    if (u_ring.probe_checks != count + 8)
      fail("the ring latency probe saw fewer than 8 bytes");

    section("cut frames");
    // A start byte in mid-frame drops the frame, and bytes outside frames and a
    // ninth byte are discarded
    reg_read(ADDR_GLOBAL + 16'd2, old_value);
    f = u_ring.request_frame(dut_node, CMD_WRITE, ADDR_GLOBAL + 16'd2, ~old_value);
    u_ring.send_frame(f, 5);
    reg_check(ADDR_GLOBAL + 16'd2);
    u_ring.received.delete();
    u_ring.send_frame(u_ring.request_frame(other_node(), CMD_READ, 16'h0002, rng.next()), 3);
    u_ring.send_byte(1'b0, 8'h5A);
    u_ring.send_frame(u_ring.request_frame(other_node(), CMD_READ, 16'h0003, rng.next()));
    u_ring.send_byte(1'b0, 8'h00);
    u_ring.send_byte(1'b0, {1'b0, dut_node});
    u_ring.send_frame(u_ring.request_frame(other_node(), CMD_READ, 16'h0004, rng.next()));
    u_ring.send_byte(1'b0, 8'hC3);
    u_ring.send_frame(u_ring.request_frame(other_node(), CMD_READ, 16'h0005, rng.next()));
    u_ring.wait_sent();
    cfg_cycles(20);
    if (u_ring.received.size() != 4 || u_ring.received[0].length != 4
        || u_ring.received[1].length != 8 || u_ring.received[2].length != 8
        || u_ring.received[3].length != 8)
      fail("cut frames, stray bytes and a ninth byte did not come back as 4, 8, 8 and 8 bytes");
    reg_check(ADDR_GLOBAL + 16'd2);
    f = u_ring.request_frame(dut_node, CMD_WRITE, ADDR_GLOBAL + 16'd2, ~old_value);
    u_ring.send_frame(f, 7);
    reg_check(ADDR_GLOBAL + 16'd2);
    u_ring.received.delete();

    section("ring reset in mid-frame");
    // Ring reset in mid-frame: the rest of the frame arrives as bytes
    // outside a frame after the release and is discarded
    u_ring.send_frame(u_ring.request_frame(other_node(), CMD_READ, 16'h0006, rng.next()));
    while (u_ring.tx_queue.size() > 5)
      @(posedge cfg_clk);
    assert_cfg_reset();
    cfg_cycles(4);
    release_cfg_reset();
    u_ring.wait_sent();
    cfg_cycles(10);
    u_ring.received.delete();
    enumerate(8'(rng.between(1, 100)));

    section("ring reset in mid-request");
    // Ring reset in mid-request: the response is lost and the write may or
    // may not have been made
    reg_read(ADDR_GLOBAL + 16'd3, old_value);
    value = ~old_value;
    u_ring.send_frame(u_ring.request_frame(dut_node, CMD_WRITE, ADDR_GLOBAL + 16'd3, value));
    u_ring.wait_sent();
    assert_cfg_reset();
    cfg_cycles(4);
    release_cfg_reset();
    cfg_cycles(40);
    if (u_ring.responses.size() != 0)
      fail("a response survived the ring reset (section 4.4)");
    u_ring.responses.delete();
    enumerate(8'(rng.between(1, 100)));
    u_ring.access(dut_node, CMD_READ, ADDR_GLOBAL + 16'd3, 32'h0, response, answered);
    if (!answered || response.status != STATUS_OK
        || (response.data != old_value && response.data != value))
      fail($sformatf("GLOBAL3 reads %08h after a write cut by the ring reset, neither %08h nor %08h",
                     response.data, old_value, value));
    else if (response.data == value) begin
      token = sb.start_write(ADDR_GLOBAL + 16'd3, value);
      sb.finish_write(token);
    end

    section("core reset with a request pending");
    // Core reset with a request pending: the request is answered RESET
    p = random_program(rng, 6);
    load_program(p);
    flows = new(p.key_select);
    flows.add_random(rng, 16);
    sink_mode = SINK_STOPPED;
    send_auto(flows, 60);
    core_cycles(150);
    count = u_ring.bytes_in;
    fork
      ring_request(CMD_WRITE, ADDR_GLOBAL + 16'd4, rng.next(), value, int'(STATUS_RESET));
      begin
        // The reset falls just after the edge that takes the request's last
        // byte, while the request is still in the ring clock's half
        do
          @(negedge cfg_clk);
        while (!(u_ring.bytes_in == count + 7 && ring_in_valid && ring_in_ready === 1'b1));
        @(posedge cfg_clk);
        assert_core_reset(1'b0);
        core_cycles(20);
        release_core_reset();
        wait_sweep();
      end
    join
    sink_mode = SINK_READY;
    auto_remaining = 0;
    drain();

    // Requests in reset and in the sweep are answered RESET
    assert_core_reset();
    ring_request(CMD_READ, ADDR_GLOBAL, 32'h0, value, int'(STATUS_RESET));
    release_core_reset();
    ring_request(CMD_READ, ADDR_INFO, 32'h0, value, int'(STATUS_RESET));
    wait_sweep();
    cfg_cycles(2);
    reg_check(ADDR_INFO);
    reg_check(ADDR_GLOBAL + 16'd4);

    ring_model_cases();
  endtask

  // ==========================================================================
  // Run: table writes while vectors flow
  // ==========================================================================
  task automatic test_tables();
    fs_program p;
    fs_program q;
    fs_flows   flows;
    int        e;
    int        a;
    logic [31:0] word;

    for (int phase = 0; phase < 2; phase++) begin
      // A random program under uneven traffic, then the condition probe at
      // full rate, so that every write lands on a full pipeline
      section((phase == 1) ? "writes at full rate" : "writes under uneven traffic");
      pause_source();
      drain();
      p = (phase == 1) ? condition_probe(rng) : random_program(rng, 12);
      load_program(p);
      source_paused = 1'b0;
      flows = new(p.key_select);
      flows.add_random(rng, 32);
      flows.percent_small = (phase == 1) ? 60 : 25;
      sink_mode      = (phase == 1) ? SINK_READY : SINK_RANDOM;
      sink_percent   = 85;
      source_percent = (phase == 1) ? 100 : 90;
      send_auto(flows, 100000);
      for (int i = 0; i < 30; i++) begin
        case (rng.below(6))
          0: reg_write(ADDR_GLOBAL + 16'(rng.below(GLOBALS)), small_or_random(rng, 50));
          1: reg_write(ADDR_CONDITION + 16'(rng.below(CONDITIONS)), rng.next());
          2: reg_write(ADDR_FIELD_SELECT, rng.next());
          3: begin
            // A whole entry that the running flows use
            q = (phase == 1) ? condition_probe(rng) : random_program(rng, 12);
            e = rng.below(ENTRIES);
            for (int w = 0; w < 4; w++)
              reg_write(ADDR_TRANSITION + 16'(4*e + w), q.transition[rng.below(ENTRIES)][w]);
          end
          default: begin
            a = int'(sb.latest().transition[rng.below(ENTRIES)][0][29:24]);
            q = random_program(rng, 12);
            word = q.action[q.transition[0][0][29:24]][32*rng.below(7) +: 32];
            reg_write(ADDR_ACTION + 16'(8*a + rng.below(7)), word);
            reg_write(ADDR_ACTION + 16'(8*a + 7), rng.next());
          end
        endcase
        // Seed writes while vectors flow
        if (i % 15 == 14)
          reg_write(ADDR_HASH_SEED, rng.next());
      end
      auto_remaining = 0;
      drain();
      sink_mode = SINK_READY;
      check_counters();
      for (int i = 0; i < 3; i++)
        check_context(sb.latest().index_of(flows.keys[rng.below(flows.size())]));
    end
  endtask

  // ==========================================================================
  // Run: counters past the carry into their upper half
  // ==========================================================================
  task automatic test_counters();
    fs_program p;
    fs_flows   flows;
    vector_t   key;
    bit        used[int];
    int        vectors;
    longint    low;
    longint    high;
    if (!$value$plusargs("vectors=%d", vectors))
      vectors = 66000;

    // The counting program with no match word condition, so every vector
    // takes a transition
    p = counting_program(rng.next());
    for (int e = 0; e < 4; e++)
      p.transition[e][2] = 32'd0;
    load_program(p);

    // One flow on each of 64 indices, so each stays resident and every vector
    // after its first is a hit
    flows = new(p.key_select);
    while (flows.size() < 64) begin
      key = rng.vector() & flows.key_mask;
      if (!used.exists(sb.latest().index_of(key))) begin
        used[sb.latest().index_of(key)] = 1'b1;
        flows.add_key_bytes(key);
      end
    end

    section("stream");
    sink_mode      = SINK_READY;
    source_percent = 100;
    send_auto(flows, vectors);
    drain(vectors * 4);

    // The low halves must have wrapped before the counters are read
    sb.transitions_range(low, high);
    if (sb.vectors_in <= 65536 || sb.vectors_out <= 65536 || sb.hits <= 65536 || low <= 65536)
      fail($sformatf("testbench: counters not past 65536 (%0d in, %0d out, %0d hits, %0d transitions)",
                     sb.vectors_in, sb.vectors_out, sb.hits, low));
    if (sb.new_flows != 64 || sb.replacements != 0)
      fail($sformatf("testbench: %0d new flows and %0d replacements, expected 64 and 0",
                     sb.new_flows, sb.replacements));

    section("counters");
    check_counters();
    for (int i = 0; i < 4; i++)
      check_context(sb.latest().index_of(flows.keys[rng.below(flows.size())]));
  endtask

  // ==========================================================================
  // Run: random programs under random traffic
  // ==========================================================================
  task automatic test_random();
    fs_program p;
    fs_flows   flows;
    int        phases;
    if (!$value$plusargs("phases=%d", phases))
      phases = 3;
    for (int phase = 0; phase < phases; phase++) begin
      case (phase % 3)
        0:       p = condition_probe(rng);
        1:       p = alu_probe(rng);
        default: p = random_program(rng, rng.between(4, 16));
      endcase
      section($sformatf("program %0d", phase));
      pause_source();
      drain();
      load_program(p);
      source_paused = 1'b0;
      flows = new(p.key_select);
      flows.add_random(rng, rng.between(2, 80));
      flows.percent_small = (phase % 3 == 0) ? 60 : 25;
      source_percent = rng.between(40, 100);
      case (rng.below(3))
        0: sink_mode = SINK_READY;
        1: sink_mode = SINK_RANDOM;
        default: sink_mode = SINK_LAZY;
      endcase
      sink_percent = rng.between(30, 100);
      send_auto(flows, 1200);
      drain(40000);
      sink_mode = SINK_READY;
      check_counters();
      for (int i = 0; i < 2; i++)
        check_context(sb.latest().index_of(flows.keys[rng.below(flows.size())]));
    end
  endtask

  // ==========================================================================
  // Header edits of every word
  // ==========================================================================
  // Each vector of the edit probe must leave with its four edits applied as
  // the probe's action names them, besides matching the reference model
  task automatic test_edits();
    fs_program   p;
    fs_flows     flows;
    vector_t     v;
    vector_t     expected[$];
    int          action_of[$];
    bit          matched[$];
    bit          covered[4][8];
    logic [2:0]  word[4];
    logic [2:0]  header_word;
    bit          shown;
    int          found;

    section("header edits");
    pause_source();
    drain();
    p = edit_probe(rng, sb.latest());
    load_program(p);
    source_paused = 1'b0;
    flows = new(p.key_select);
    flows.add_random(rng, 6);
    flows.percent_small = 0;

    in_log.delete();
    in_log_cycles.delete();
    out_log.delete();
    out_log_cycles.delete();
    log_vectors    = 1'b1;
    sink_mode      = SINK_RANDOM;
    sink_percent   = 70;
    source_percent = 100;
    for (int round = 0; round < 4; round++)
      for (int e = 0; e < EDIT_ACTIONS; e++) begin
        v = flows.make(rng, rng.below(flows.size()));
        v[32*EDIT_MATCH_WORD +: 4] = 4'(e);
        for (int w = 0; w < 8; w++)
          v[32*w + 31] = 1'b1;
        send(v, rng.below(3));
        action_of.push_back(e);
      end
    drain();
    log_vectors = 1'b0;
    sink_mode   = SINK_READY;

    // The vector that each one must become. Every edited word must change,
    // or the probe proves nothing for it.
    foreach (in_log[i]) begin
      v = in_log[i];
      for (int k = 0; k < 4; k++) begin
        word[k]     = p.action[action_of[i]][240 + 4*k +: 3];
        header_word = p.field_select[4*k + 4 +: 3];
        v[32*word[k] +: 32] = vector_word(in_log[i], header_word) ^ p.global_reg[k];
        if (v[32*word[k] +: 32] == vector_word(in_log[i], word[k]))
          fail($sformatf("testbench: edit %0d of vector %0d leaves word %0d as it was", k, i, word[k]));
      end
      for (int k = 0; k < 4; k++) begin
        shown = 1'b1;
        for (int j = k + 1; j < 4; j++)
          if (word[j] == word[k])
            shown = 1'b0;
        if (shown)
          covered[k][word[k]] = 1'b1;
      end
      expected.push_back(v);
      matched.push_back(1'b0);
    end

    foreach (out_log[j]) begin
      found = -1;
      foreach (expected[i])
        if (found < 0 && !matched[i] && out_log[j] === expected[i])
          found = i;
      if (found >= 0)
        matched[found] = 1'b1;
    end
    foreach (matched[i])
      if (!matched[i])
        fail($sformatf("header edits: vector %0d, action %0d, did not come out with its edits of words %0d, %0d, %0d and %0d (sections 3.6, 4.1): expected %s",
                       i, action_of[i], p.action[action_of[i]][240 +: 3], p.action[action_of[i]][244 +: 3],
                       p.action[action_of[i]][248 +: 3], p.action[action_of[i]][252 +: 3],
                       hex_vector(expected[i])));
    foreach (covered[k, w])
      if (!covered[k][w])
        fail($sformatf("testbench: no vector showed edit %0d of word %0d", k, w));
  endtask

  // ==========================================================================
  // Model counterexamples: context pipeline
  // ==========================================================================
  // One sequence under the counting program. Vector i has key flow_of[i]
  // (A, B on A's index, C and D on indices of their own), is taken in cycle
  // at[i] and must show count counts[i]. With sink_start at 0 or more the
  // sink stops before the first vector and starts sink_start cycles after it
  // was taken. leave returns the cycle in which each vector left.
  task automatic directed_vectors(string name, int flow_of[$], int at[$], int counts[$],
                                  int sink_start, output longint leave[$]);
    string   key_name[4] = '{"A", "B", "C", "D"};
    fs_flows flows;
    vector_t groups[$];
    vector_t keys[4];
    int      index[4];
    vector_t sent[$];
    bit      clash;
    int      found;

    // Fresh keys, so that every flow starts from a new context
    flows = new(sb.latest().key_select);
    colliding_keys(flows, 2, 1, groups);
    keys[0]  = groups[0];
    keys[1]  = groups[1];
    index[0] = sb.latest().index_of(keys[0]);
    index[1] = index[0];
    for (int k = 2; k < 4; k++)
      do begin
        keys[k]  = rng.vector() & flows.key_mask;
        index[k] = sb.latest().index_of(keys[k]);
        clash    = 1'b0;
        for (int j = 0; j < k; j++)
          if (index[j] == index[k])
            clash = 1'b1;
      end while (clash);

    drain();
    in_log.delete();
    in_log_cycles.delete();
    out_log.delete();
    out_log_cycles.delete();
    log_vectors    = 1'b1;
    source_percent = 100;
    sink_mode      = (sink_start >= 0) ? SINK_STOPPED : SINK_READY;
    core_cycles(2);

    foreach (flow_of[i]) begin
      sent.push_back(counting_vector(keys[flow_of[i]]));
      send(sent[i], (i == 0) ? 0 : at[i] - at[i - 1] - 1);
    end
    if (sink_start >= 0) begin
      while (in_log.size() == 0)
        @(posedge core_clk);
      core_cycles(sink_start);
      sink_mode = SINK_READY;
    end
    drain();
    log_vectors = 1'b0;

    leave.delete();
    if (in_log.size() != sent.size() || out_log.size() != sent.size()) begin
      fail($sformatf("%s: %0d vectors sent, %0d taken and %0d out (sections 4.2, 4.3)",
                     name, sent.size(), in_log.size(), out_log.size()));
      return;
    end
    foreach (sent[i]) begin
      if (in_log[i] !== sent[i])
        fail($sformatf("testbench: %s: vector %0d taken is not the one sent", name, i));
      else if (in_log_cycles[i] - in_log_cycles[0] != longint'(at[i] - at[0]))
        fail($sformatf("%s: vector %0d taken in cycle %0d of the sequence, not %0d (section 4.2)",
                       name, i, in_log_cycles[i] - in_log_cycles[0] + longint'(at[0]), at[i]));
      // The counting program edits words 4 to 7 only
      found = -1;
      foreach (out_log[j])
        if (found < 0 && out_log[j][127:0] == sent[i][127:0])
          found = j;
      if (found < 0) begin
        fail($sformatf("%s: vector %0d of key %s did not come out with its data", name, i,
                       key_name[flow_of[i]]));
        leave.push_back(-1);
        continue;
      end
      leave.push_back(out_log_cycles[found]);
      if (out_log[found][255:224] != 32'(counts[i]))
        fail($sformatf("%s: vector %0d of key %s shows count %0d, expected %0d (sections 4.1, 4.4)",
                       name, i, key_name[flow_of[i]], out_log[found][255:224], counts[i]));
      // With a sink that never stops, vectors leave as far apart as they issued
      for (int k = 0; k < i; k++)
        if (index[flow_of[k]] == index[flow_of[i]] && leave[k] >= leave[i] && leave[k] >= 0)
          fail($sformatf("%s: vector %0d left before vector %0d of its flow index (section 4.2)",
                         name, i, k));
        else if (sink_start < 0 && index[flow_of[k]] == index[flow_of[i]] && leave[k] >= 0
                 && leave[i] - leave[k] < 5)
          fail($sformatf("%s: vector %0d left %0d cycles after vector %0d of its flow index, less than 5 (section 4.2)",
                         name, i, leave[i] - leave[k], k));
    end
  endtask

  task automatic pipeline_model_cases();
    int     flow_of[$];
    int     at[$];
    int     counts[$];
    longint leave[$];

    section("two vectors of a new flow");
    // pipeline-r1-ready, pipeline-r1-lost-update
    flow_of = '{0, 0};
    at      = '{1, 2};
    counts  = '{1, 2};
    directed_vectors("pipeline-r1-ready", flow_of, at, counts, -1, leave);

    // pipeline-r1-waiting, pipeline-r1-deadlock
    flow_of = '{0, 0, 0, 2, 0, 3, 0, 2, 0};
    at      = '{1, 2, 3, 4, 5, 6, 7, 8, 9};
    counts  = '{1, 2, 3, 1, 4, 1, 5, 2, 6};
    for (int start = -1; start <= 20; start++)
      directed_vectors("pipeline-r1-waiting", flow_of, at, counts, start, leave);

    section("sequences under a stopped sink");
    // Each sequence runs once for every sink start from the first vector's
    // cycle to well past the last one
    for (int start = 0; start <= 20; start++) begin
      // pipeline-no-shadow
      flow_of = '{0, 2, 0, 0, 0};
      at      = '{1, 2, 7, 8, 9};
      counts  = '{1, 1, 2, 3, 4};
      directed_vectors("pipeline-no-shadow", flow_of, at, counts, start, leave);

      // pipeline-no-w-bypass, pipeline-wake-youngest
      flow_of = '{0, 0, 0, 0, 0, 0};
      at      = '{1, 2, 3, 4, 5, 8};
      counts  = '{1, 2, 3, 4, 5, 6};
      directed_vectors("pipeline-no-w-bypass", flow_of, at, counts, start, leave);

      // pipeline-no-key-compare
      flow_of = '{0, 1, 0, 0, 0, 0};
      at      = '{1, 2, 3, 4, 5, 8};
      counts  = '{1, 1, 1, 2, 3, 4};
      directed_vectors("pipeline-no-key-compare", flow_of, at, counts, start, leave);

      // pipeline-no-stall
      flow_of = '{0, 0, 0, 0, 2, 0, 0, 0};
      at      = '{1, 2, 3, 4, 5, 7, 8, 13};
      counts  = '{1, 2, 3, 4, 1, 5, 6, 7};
      directed_vectors("pipeline-no-stall", flow_of, at, counts, start, leave);

      // pipeline-shared-slot
      flow_of = '{0, 0};
      at      = '{1, 2};
      counts  = '{1, 2};
      directed_vectors("pipeline-shared-slot", flow_of, at, counts, start, leave);
    end

    section("one flow after a recent issue");
    // The second vector of A follows the first by 1 to 9 cycles, with C and D
    // in between where there is room
    for (int distance = 1; distance <= 9; distance++) begin
      flow_of = '{0, 0};
      at      = '{1, 1 + distance};
      counts  = '{1, 2};
      directed_vectors("recent-issue-alone", flow_of, at, counts, -1, leave);

      flow_of = '{0};
      at      = '{1};
      counts  = '{1};
      for (int t = 2; t <= distance; t++) begin
        flow_of.push_back(2 + t % 2);
        at.push_back(t);
        counts.push_back(t / 2);
      end
      flow_of.push_back(0);
      at.push_back(1 + distance);
      counts.push_back(2);
      directed_vectors("recent-issue-between", flow_of, at, counts, -1, leave);
    end

    // C and D fill the output stage of a stopped sink, so the pipeline stops
    // a fixed time after D. The first A is taken lead cycles after D, and
    // the second A enters before, at or after the stop. The sink starts once
    // both are well inside.
    for (int lead = 1; lead <= 8; lead++)
      for (int distance = 1; distance <= 9; distance++) begin
        flow_of = '{2, 3, 0, 0};
        at      = '{1, 2, 2 + lead, 2 + lead + distance};
        counts  = '{1, 1, 1, 2};
        directed_vectors("recent-issue-stopped", flow_of, at, counts, lead + distance + 16, leave);
      end

    section("issue spacing of one flow");
    // pipeline-early-issue
    flow_of = '{0, 0, 0};
    at      = '{1, 2, 3};
    counts  = '{1, 2, 3};
    directed_vectors("pipeline-early-issue", flow_of, at, counts, -1, leave);
    for (int i = 1; i < 3; i++)
      if (leave[i] >= 0 && leave[i - 1] >= 0 && leave[i] - leave[i - 1] < 5)
        fail($sformatf("pipeline-early-issue: vector %0d left %0d cycles after vector %0d, less than 5 (section 4.2)",
                       i, leave[i] - leave[i - 1], i - 1));

    // pipeline-long-countdown
    flow_of = '{0, 2, 0};
    at      = '{1, 2, 3};
    counts  = '{1, 1, 2};
    directed_vectors("pipeline-long-countdown", flow_of, at, counts, -1, leave);
    if (leave[0] >= 0 && leave[2] >= 0 && leave[2] - leave[0] != 5)
      fail($sformatf("pipeline-long-countdown: the second vector of A left %0d cycles after the first, not 5 (section 4.2)",
                     leave[2] - leave[0]));
  endtask

  // ==========================================================================
  // Model counterexamples: core reset and the crossing
  // ==========================================================================
  task automatic reset_model_cases();
    fs_flows        flows;
    ring_response_t response;
    bit             answered;
    logic [31:0]    value;
    longint         count;
    longint         answers;
    longint         out_bytes;
    int             late;

    flows = new(sb.latest().key_select);
    flows.add_random(rng, 8);

    section("core reset on a waiting write");
    // ring-r4-keep-request. The stopped sink holds the pipeline, so the
    // write waits for its access when the reset falls.
    for (int offset = 1; offset <= 12; offset++) begin
      sink_mode = SINK_STOPPED;
      for (int i = 0; i < 8; i++)
        send(flows.make(rng, i));
      core_cycles(40);
      count = u_ring.bytes_in;
      fork
        ring_request(CMD_WRITE, ADDR_GLOBAL, rng.next(), value, int'(STATUS_RESET));
        begin
          wait_ring_byte(count, 7);
          core_cycles(offset - 1);
          assert_core_reset();
          core_cycles(3);
          release_core_reset();
          wait_sweep();
        end
      join
      sink_mode = SINK_READY;
      drain();
      reg_write(ADDR_GLOBAL, rng.next());
      reg_check(ADDR_GLOBAL);
    end

    section("core reset after a write");
    // ring-r4-seen-zero. The one-cycle pulse moves by one core_clk cycle over
    // the four cfg_clk cycles after the write. It follows the whole request,
    // so GLOBAL0 reads 0 after the sweep whichever answer the write got.
    for (int offset = 0; offset <= 34; offset++) begin
      value = rng.next() | 32'h1;
      count = u_ring.bytes_in;
      fork
        u_ring.access(dut_node, CMD_WRITE, ADDR_GLOBAL, value, response, answered);
        begin
          wait_ring_byte(count, 7);
          core_cycles(offset);
          assert_core_reset();
          release_core_reset();
          wait_sweep();
        end
      join
      if (!answered || !(response.status == STATUS_RESET
                         || (response.status == STATUS_OK && response.data == value)))
        fail($sformatf("write with a core reset %0d cycles after it: answered %0b, status %0d, data %08h (section 4.4)",
                       offset, answered, response.status, response.data));
      reg_check(ADDR_GLOBAL);
    end

    section("core reset before the end of a write");
    // ring-sweep-capture. Byte 7 follows byte 5 by two cfg_clk cycles, and the
    // one-cycle pulse falls in between.
    for (int offset = 0; offset < 16; offset++) begin
      value = rng.next() | 32'h1;
      count = u_ring.bytes_in;
      fork
        u_ring.access(dut_node, CMD_WRITE, ADDR_GLOBAL, value, response, answered);
        begin
          wait_ring_byte(count, 5);
          core_cycles(offset);
          assert_core_reset();
          release_core_reset();
          wait_sweep();
        end
      join
      if (!answered)
        fail("no answer to a write met by a core reset (section 4.4)");
      else if (response.status == STATUS_OK && response.data == value)
        note_register(ADDR_GLOBAL, value);
      else if (response.status != STATUS_RESET)
        fail($sformatf("write met by a core reset answered status %0d data %08h (section 4.4)",
                       response.status, response.data));
      reg_check(ADDR_GLOBAL);
    end

    section("core reset over a read");
    // ring-result-reset. The answer leaves once the ring side has taken the
    // result, so the assertion moves on until three answers in a row had
    // begun before it.
    late = 0;
    for (int offset = 0; offset < 300 && late < 3; offset++) begin
      count     = u_ring.bytes_in;
      out_bytes = u_ring.bytes_out;
      fork
        u_ring.access(dut_node, CMD_READ, ADDR_INFO, 32'h0, response, answered);
        begin
          wait_ring_byte(count, 7);
          core_cycles(offset);
          assert_core_reset();
          late = (u_ring.bytes_out != out_bytes) ? late + 1 : 0;
          core_cycles(3);
          release_core_reset();
          wait_sweep();
        end
      join
      if (!answered || !(response.status == STATUS_RESET
                         || (response.status == STATUS_OK && response.data == INFO_VALUE)))
        fail($sformatf("INFO read with a core reset %0d cycles after it: answered %0b, status %0d, data %08h (section 4.4)",
                       offset, answered, response.status, response.data));
    end

    section("ring reset with a RESET answer pending");
    // ring-stale-response. With the core held in reset the answer comes from
    // the ring side alone, so the assertion moves in steps of one cfg_clk
    // cycle.
    assert_core_reset();
    late = 0;
    for (int offset = 0; offset < 40 && late < 2; offset++) begin
      count   = u_ring.bytes_in;
      answers = u_ring.response_count;
      u_ring.send_frame(u_ring.request_frame(dut_node, CMD_WRITE, ADDR_GLOBAL, rng.next()));
      wait_ring_byte(count, 7);
      cfg_cycles(offset);
      assert_cfg_reset();
      answers = u_ring.response_count - answers;
      late    = (answers != 0) ? late + 1 : 0;
      count   = u_ring.response_count;
      cfg_cycles(4);
      release_cfg_reset();
      enumerate(8'(rng.between(1, 100)));
      cfg_cycles(20);
      if (u_ring.response_count != count)
        fail($sformatf("a write cut by a ring reset %0d cycles after it was answered after the reset (section 6.2)",
                       offset));
      else if (answers != 0 && u_ring.responses[0].status != STATUS_RESET)
        fail($sformatf("write in core reset answered status %0d (section 6.1)",
                       u_ring.responses[0].status));
      u_ring.responses.delete();
    end

    // The same with the answer held by a stalled ring
    count = u_ring.bytes_in;
    u_ring.send_frame(u_ring.request_frame(dut_node, CMD_WRITE, ADDR_GLOBAL, rng.next()));
    wait_ring_byte(count, 6);
    u_ring.ready_percent = 0;
    cfg_cycles(30);
    assert_cfg_reset();
    cfg_cycles(3);
    u_ring.ready_percent = 100;
    cfg_cycles(2);
    release_cfg_reset();
    enumerate(8'(rng.between(1, 100)));
    cfg_cycles(20);
    if (u_ring.responses.size() != 0)
      fail("an answer held by a stalled ring survived the ring reset (section 6.2)");
    u_ring.responses.delete();
    release_core_reset();
    wait_sweep();
    reg_check(ADDR_GLOBAL);
  endtask

  // ==========================================================================
  // Model counterexamples: configuration ring
  // ==========================================================================
  // Write A is captured while a stopped sink holds the pipeline, and a ring
  // reset falls before it is answered, so A is made and never answered
  // (section 4.4). After enumeration write C goes to GLOBAL0, and the
  // sink starts start_delay core cycles after C's byte 4. With second_reset a
  // ring reset falls reset_offset core cycles from the sink's start and cuts
  // C as well, and early tells whether C was answered before it.
  task automatic withdrawn_write(fs_flows flows, logic [15:0] first_addr, int start_delay,
                                 bit second_reset, int reset_offset, output bit early);
    logic [31:0]    old_first;
    logic [31:0]    old_global;
    logic [31:0]    first_value;
    logic [31:0]    second_value;
    logic [31:0]    seen;
    longint         count;
    longint         answers;
    ring_response_t response;
    bit             answered;

    old_first  = sb.latest().read(first_addr);
    old_global = sb.latest().read(ADDR_GLOBAL);
    do
      first_value = rng.next();
    while (first_value == 0 || first_value == old_first || first_value == old_global);
    do
      second_value = rng.next();
    while (second_value == 0 || second_value == first_value || second_value == old_first
           || second_value == old_global);

    // Pipeline held by the stopped sink
    sink_mode = SINK_STOPPED;
    for (int i = 0; i < 8; i++)
      send(flows.make(rng, rng.below(flows.size())));
    core_cycles(40);

    // Write A, captured and then cut off from its answer
    count = u_ring.bytes_in;
    u_ring.send_frame(u_ring.request_frame(dut_node, CMD_WRITE, first_addr, first_value));
    wait_ring_byte(count, 7);
    wait_capture();
    assert_cfg_reset();
    cfg_cycles(4);
    release_cfg_reset();
    enumerate(8'(rng.between(1, 100)));
    if (u_ring.responses.size() != 0)
      fail("a write captured before a ring reset was answered (section 4.4)");
    u_ring.responses.delete();

    // Write C, the sink's start and the second ring reset
    count    = u_ring.bytes_in;
    answers  = u_ring.response_count;
    answered = 1'b0;
    early    = 1'b0;
    fork
      if (second_reset)
        u_ring.send_frame(u_ring.request_frame(dut_node, CMD_WRITE, ADDR_GLOBAL, second_value));
      else
        u_ring.access(dut_node, CMD_WRITE, ADDR_GLOBAL, second_value, response, answered);
      begin
        wait_ring_byte(count, 4);
        core_cycles(start_delay);
        if (second_reset && reset_offset < 0) begin
          #0.3;
          cfg_rst_n = 1'b0;
          answers   = u_ring.response_count - answers;
          core_cycles(-reset_offset);
        end
        sink_mode = SINK_READY;
        if (second_reset && reset_offset >= 0) begin
          core_cycles(reset_offset);
          #0.3;
          cfg_rst_n = 1'b0;
          answers   = u_ring.response_count - answers;
        end
      end
    join

    if (second_reset) begin
      early = (answers != 0);
      count = u_ring.response_count;
      cfg_cycles(4);
      release_cfg_reset();
      enumerate(8'(rng.between(1, 100)));
      if (u_ring.response_count != count)
        fail("a write cut by a ring reset was answered after the reset (section 6.2)");
      if (early && (u_ring.responses[0].status != STATUS_OK
                    || u_ring.responses[0].data != second_value))
        fail($sformatf("write C answered status %0d data %08h, expected OK with %08h (section 5.2)",
                       u_ring.responses[0].status, u_ring.responses[0].data, second_value));
      u_ring.responses.delete();
    end else if (!answered || response.status != STATUS_OK || response.data != second_value)
      fail($sformatf("write C after a withdrawn write: answered %0b, status %0d, data %08h, expected OK with %08h (section 4.4)",
                     answered, response.status, response.data, second_value));
    drain();

    // GLOBAL0 holds C once C is answered. A was made before C, and C cut
    // by the second reset may or may not have been made.
    read_raw(ADDR_GLOBAL, seen);
    if ((!second_reset || early) && seen != second_value)
      fail($sformatf("GLOBAL0 reads %08h after write C was answered, not C's %08h (section 4.4)",
                     seen, second_value));
    else if (seen != second_value && seen != ((first_addr == ADDR_GLOBAL) ? first_value : old_global))
      fail($sformatf("GLOBAL0 reads %08h, neither write C's %08h nor %08h, the value after write A (section 4.4)",
                     seen, second_value, (first_addr == ADDR_GLOBAL) ? first_value : old_global));
    note_register(ADDR_GLOBAL, seen);

    // A to another register is made, with its own data
    if (first_addr != ADDR_GLOBAL) begin
      read_raw(first_addr, seen);
      if (seen != first_value)
        fail($sformatf("register %04h reads %08h, not %08h of write A captured before the ring reset (section 4.4)",
                       first_addr, seen, first_value));
      note_register(first_addr, seen);
    end
  endtask

  task automatic ring_model_cases();
    fs_flows        flows;
    ring_frame_t    f;
    ring_frame_t    frames[3];
    ring_received_t r;
    bit             arrived;
    bit             early;
    logic [31:0]    value;
    longint         count;
    longint         answers;
    int             stalled;
    int             late;

    flows = new(sb.latest().key_select);
    flows.add_random(rng, 8);
    enumerate(8'(rng.between(1, 100)));

    section("request cut by a start byte");
    // ring-r3-start
    for (int length = 1; length < 8; length++) begin
      value = rng.next();
      u_ring.send_frame(u_ring.request_frame(dut_node, CMD_WRITE, ADDR_GLOBAL, ~value), length);
      reg_write(ADDR_GLOBAL, value);
      cfg_cycles(20);
      if (u_ring.responses.size() != 0)
        fail($sformatf("a WRITE cut after %0d bytes was answered (section 5.2)", length));
      u_ring.responses.delete();
      reg_check(ADDR_GLOBAL);
    end

    section("stalled ring output");
    // ring-r3-skid
    u_ring.ready_percent = 0;
    cfg_cycles(3);
    u_ring.received.delete();
    count = u_ring.bytes_in;
    foreach (frames[i]) begin
      frames[i] = u_ring.request_frame(other_node(), CMD_WRITE, 16'(rng.next()), rng.next());
      u_ring.send_frame(frames[i]);
    end
    stalled = 0;
    repeat (30) begin
      @(negedge cfg_clk);
      if (ring_in_valid && ring_in_ready === 1'b0)
        stalled++;
    end
    if (stalled == 0)
      fail("ring_in_ready stayed high with ring_out_ready low (section 5.2)");
    if (u_ring.bytes_in - count > 2)
      fail($sformatf("the node took %0d bytes with ring_out_ready low, but holds two (section 5.2)",
                     u_ring.bytes_in - count));
    u_ring.ready_percent = 100;
    u_ring.wait_sent();
    cfg_cycles(20);
    if (u_ring.received.size() != 3)
      fail($sformatf("%0d of 3 frames came back after the stall (section 5.2)",
                     u_ring.received.size()));
    else
      foreach (frames[i])
        if (u_ring.received[i].length != 8 || u_ring.received[i].bytes != frames[i])
          fail($sformatf("frame%s came back as%s after the stall (section 5.2)",
                         u_ring.frame_text(frames[i], 8),
                         u_ring.frame_text(u_ring.received[i].bytes, u_ring.received[i].length)));
    u_ring.received.delete();

    section("frame during a ring reset");
    // ring-r3-ready. The frame is offered once the reset has acted.
    u_ring.received.delete();
    assert_cfg_reset();
    cfg_cycles(4);
    f = u_ring.request_frame(other_node(), CMD_READ, 16'(rng.next()), rng.next());
    u_ring.send_frame(f);
    count = 0;
    repeat (6) begin
      @(negedge cfg_clk);
      if (ring_in_valid && ring_in_ready === 1'b1)
        count++;
    end
    release_cfg_reset();
    if (count != 0)
      fail($sformatf("the node took %0d bytes during the ring reset (section 6.2)", count));
    u_ring.receive(r, arrived);
    if (!arrived || r.length != 8 || r.bytes != f)
      fail("the frame offered during the ring reset did not pass whole after it (section 6.2)");
    u_ring.received.delete();
    enumerate(8'(rng.between(1, 100)));

    section("withdrawn write");
    // ring-r4-live-data, ring-withdrawn-ack, ring-lost-rise. The sink starts
    // from before C's end to well after C was seen. A goes to GLOBAL0 as in
    // the models, and at every other start to GLOBAL1, so that a write of
    // A's address with C's data shows.
    reg_write(ADDR_GLOBAL, rng.next() | 32'h1);
    reg_write(ADDR_GLOBAL + 16'd1, rng.next() | 32'h1);
    for (int step = 0; step <= 20; step++)
      withdrawn_write(flows, (step % 2 == 1) ? ADDR_GLOBAL + 16'd1 : ADDR_GLOBAL, 3 * step, 1'b0, 0,
                      early);

    section("withdrawn write and a second ring reset");
    // ring-data-reset. The reset moves by one core_clk cycle over the sink's
    // start and the draining of the eight stalled vectors, then by one
    // cfg_clk cycle until C was answered before it three times in a row.
    late = 0;
    for (int offset = -8; offset < 400 && late < 3; offset += (offset < 16) ? 1 : 8) begin
      withdrawn_write(flows, ADDR_GLOBAL, 40, 1'b1, offset, early);
      late = early ? late + 1 : 0;
    end

    section("ring reset in the handshake");
    // ring-r4-no-ack-wait. The reset moves by one core_clk cycle over the
    // handshake, then by one cfg_clk cycle until the write was answered
    // before it twice in a row.
    late = 0;
    for (int offset = 0; offset < 400 && late < 2; offset += (offset < 32) ? 1 : 8) begin
      value   = rng.next();
      count   = u_ring.bytes_in;
      answers = u_ring.response_count;
      u_ring.send_frame(u_ring.request_frame(dut_node, CMD_WRITE, ADDR_GLOBAL, value));
      wait_ring_byte(count, 7);
      core_cycles(offset);
      #0.3;
      cfg_rst_n = 1'b0;
      answers = u_ring.response_count - answers;
      late    = (answers != 0) ? late + 1 : 0;
      count   = u_ring.response_count;
      cfg_cycles(4);
      release_cfg_reset();
      enumerate(8'(rng.between(1, 100)));
      if (u_ring.response_count != count)
        fail($sformatf("a write cut by a ring reset %0d cycles after it was answered after the reset (section 6.2)",
                       offset));
      else if (answers != 0 && (u_ring.responses[0].status != STATUS_OK
                                || u_ring.responses[0].data != value))
        fail($sformatf("write answered status %0d data %08h, expected OK with %08h (section 5.2)",
                       u_ring.responses[0].status, u_ring.responses[0].data, value));
      u_ring.responses.delete();
      reg_write(ADDR_GLOBAL, rng.next());
      reg_check(ADDR_GLOBAL);
    end

    section("stray bytes");
    // ring-stray-tail, after a whole frame and after a ring reset
    for (int after_reset = 0; after_reset < 2; after_reset++) begin
      if (after_reset == 1) begin
        assert_cfg_reset();
        cfg_cycles(4);
        release_cfg_reset();
        cfg_cycles(10);
      end
      u_ring.received.delete();
      u_ring.send_byte(1'b0, {1'b0, dut_node});
      u_ring.send_byte(1'b0, {4'd0, CMD_WRITE});
      u_ring.send_byte(1'b0, 8'(rng.next()));
      f = u_ring.request_frame(other_node(), CMD_READ, 16'(rng.next()), rng.next());
      u_ring.send_frame(f);
      u_ring.receive(r, arrived);
      cfg_cycles(10);
      if (!arrived || r.length != 8 || r.bytes != f || u_ring.received.size() != 0)
        fail("stray bytes were passed on, or the frame after them was not (section 5.2)");
      u_ring.received.delete();
    end
    enumerate(8'(rng.between(1, 100)));

    section("write while vectors flow");
    // ring-double-write. A write made twice with one value leaves no trace at
    // the ports, so only its single answer is checked here.
    sink_mode    = SINK_RANDOM;
    sink_percent = 80;
    send_auto(flows, 100000);
    for (int i = 0; i < 6; i++) begin
      core_cycles(40 + rng.below(40));
      reg_write(ADDR_GLOBAL, rng.next());
      cfg_cycles(30);
      if (u_ring.responses.size() != 0)
        fail("a write was answered twice (section 5.2)");
      u_ring.responses.delete();
      reg_check(ADDR_GLOBAL);
    end
    auto_remaining = 0;
    drain();
    sink_mode = SINK_READY;
  endtask

  // ==========================================================================
  // Run: a ring reset while the core performs a captured request
  // ==========================================================================
  // Request W1 is captured while the stopped sink holds the pipeline behind a
  // full output stage, so the core cannot make it yet. A ring reset alone
  // falls, the ring is enumerated again, and request W2 follows with the sink
  // still stopped: a write to GLOBAL5, or a read of W1's register. W1 must be
  // made and never answered, and W2 answered with its own status and data
  // after W1 (section 4.4).
  task automatic captured_request(fs_flows flows, bit read_second);
    logic [15:0]    first_addr;
    logic [15:0]    second_addr;
    logic [31:0]    first_value;
    logic [31:0]    second_value;
    logic [31:0]    expect_data;
    logic [31:0]    seen;
    logic [3:0]     second_command;
    string          second_name;
    longint         count;
    longint         answers;
    longint         taken_before;
    int             first_token;
    int             second_token;
    ring_response_t response;
    bit             answered;

    first_addr  = ADDR_GLOBAL + 16'd3;
    second_addr = read_second ? first_addr : ADDR_GLOBAL + 16'd5;
    do
      first_value = rng.next();
    while (first_value == sb.latest().read(first_addr));
    do
      second_value = rng.next();
    while (second_value == first_value || second_value == sb.latest().read(ADDR_GLOBAL + 16'd5));

    // Output register and skid entry full, more vectors behind them
    sink_mode = SINK_STOPPED;
    taken_before = accepted_total;
    for (int i = 0; i < 16; i++)
      send(flows.make(rng, rng.below(flows.size())));
    core_cycles(80);
    if (hdr_out_tvalid !== 1'b1 || accepted_total - taken_before < 16)
      fail("testbench: the stopped sink did not fill the output stage with vectors behind it");

    // W1, consumed by the node and captured by the core
    first_token = sb.start_write(first_addr, first_value);
    count = u_ring.bytes_in;
    u_ring.send_frame(u_ring.request_frame(dut_node, CMD_WRITE, first_addr, first_value));
    wait_ring_byte(count, 7);
    wait_capture();

    // Ring reset alone, then enumeration
    answers = u_ring.response_count;
    assert_cfg_reset();
    cfg_cycles(4);
    release_cfg_reset();
    enumerate(8'(rng.between(1, 100)));

    // W2 while the sink is still stopped, then the sink starts
    if (read_second) begin
      second_command = CMD_READ;
      second_name    = "read of GLOBAL3";
      expect_data    = first_value;
    end else begin
      second_command = CMD_WRITE;
      second_name    = "write to GLOBAL5";
      expect_data    = second_value;
      second_token   = sb.start_write(second_addr, second_value);
    end
    answered = 1'b0;
    fork
      u_ring.access(dut_node, second_command, second_addr, read_second ? 32'h0 : second_value,
                    response, answered);
      begin
        cfg_cycles(60);
        if (u_ring.response_count != answers)
          fail($sformatf("the %s was answered before the request captured ahead of the ring reset could end (section 4.4)",
                         second_name));
        sink_mode = SINK_READY;
      end
    join
    if (!answered)
      fail($sformatf("no answer to the %s after a ring reset over a captured write (section 4.4)",
                     second_name));
    else if (response.status != STATUS_OK || response.data != expect_data)
      fail($sformatf("the %s after a ring reset over a captured write answered status %0d data %08h, expected OK with %08h (section 4.4)",
                     second_name, response.status, response.data, expect_data));
    sb.finish_write(first_token);
    if (!read_second)
      sb.finish_write(second_token);
    drain();
    cfg_cycles(20);
    if (u_ring.responses.size() != 0)
      fail("a second response came back after the ring reset (section 4.4)");
    u_ring.responses.delete();

    // W1 made, and W2 with its own data
    read_raw(first_addr, seen);
    if (seen != first_value)
      fail($sformatf("GLOBAL3 reads %08h, not %08h of the write captured before the ring reset (section 4.4)",
                     seen, first_value));
    if (!read_second) begin
      read_raw(second_addr, seen);
      if (seen != second_value)
        fail($sformatf("GLOBAL5 reads %08h, not %08h of the write after the ring reset (section 4.4)",
                       seen, second_value));
    end
  endtask

  // GLOBAL3 and GLOBAL5 reach every output, and the rest of the tables stays
  function automatic fs_program captured_program();
    fs_program p;
    p = new();
    p.hash_seed    = sb.latest().hash_seed;
    p.key_select   = sb.latest().key_select;
    p.field_select = sb.latest().field_select;
    p.global_reg   = sb.latest().global_reg;
    p.condition    = sb.latest().condition;
    p.set_entry(0, entry_word(8'd0, 8'h00, 4'd0, 4'd0, 6'd1), 32'd0, 32'd0, 8'd1);
    p.set_alu(1, 0, instruction(OP_ADD, TO_R0, SEL_R0, SEL_G0 + 4'd3));
    p.set_alu(1, 1, instruction(OP_ADD, TO_E0, SEL_R0, SEL_G0 + 4'd5));
    p.set_alu(1, 2, instruction(OP_MOVA, TO_E0 + 3'd1, SEL_G0 + 4'd3, SEL_R0));
    p.set_edit(1, 0, edit(3'd7));
    p.set_edit(1, 1, edit(3'd6));
    return p;
  endfunction

  task automatic test_captured();
    fs_program p;
    fs_flows   flows;
    p = captured_program();
    load_program(p);
    flows = new(p.key_select);
    flows.add_random(rng, 16);

    section("ring reset over a captured write, then a write");
    captured_request(flows, 1'b0);
    section("ring reset over a captured write, then a read");
    captured_request(flows, 1'b1);
    check_counters();
  endtask

  // ==========================================================================
  // Run: key selection changes and the context clear
  // ==========================================================================
  // Key bytes 0 to 3 select the source address (vector bytes 12 to 15),
  // bytes 4 to 7 the destination (16 to 19) and bytes 8 to 12 constant fields
  // (0 to 4). With the addresses swapped in the selection, a vector from B to
  // A forms the key of one from A to B.
  function automatic void address_selection(fs_program p, bit destination_first);
    for (int k = 0; k < 4; k++) begin
      p.key_select[k]     = 32'((destination_first ? 16 : 12) + k);
      p.key_select[4 + k] = 32'((destination_first ? 12 : 16) + k);
    end
    for (int k = 8; k < KEY_BYTES; k++)
      p.key_select[k] = 32'(k - 8);
  endfunction

  function automatic vector_t address_vector(logic [31:0] source, logic [31:0] destination,
                                             logic [39:0] fields);
    vector_t v;
    v = rng.vector();
    v[8*12 +: 32] = source;
    v[8*16 +: 32] = destination;
    v[39:0]       = fields;
    return v;
  endfunction

  // A new flow moves from state 0 to state 7 and sets R0 and R1, and word 6
  // shows 11. In state 7 R0 counts on, word 6 shows 22 and word 7 the count.
  function automatic fs_program address_program();
    fs_program p;
    p = new();
    p.hash_seed = rng.next();
    address_selection(p, 1'b0);
    p.set_field_select(5, 5, 5, 5, 5);
    foreach (p.global_reg[i])
      p.global_reg[i] = rng.next();
    p.condition[1] = condition_code(CMP_LT, SEL_R0, SEL_G0);
    p.set_entry(0, entry_word(8'd0, 8'hFF, 4'd0, 4'd0, 6'd1), 32'd0, 32'd0, 8'd7);
    p.set_entry(1, entry_word(8'd7, 8'hFF, 4'd0, 4'd0, 6'd2), 32'd0, 32'd0, 8'd7);
    p.set_alu(1, 0, instruction_immediate(OP_MOVB, TO_R0, SEL_R0, 8'h5A));
    p.set_alu(1, 1, instruction_immediate(OP_MOVB, TO_R0 + 3'd1, SEL_R0, 8'hC3));
    p.set_alu(1, 2, instruction_immediate(OP_MOVB, TO_E0, SEL_R0, 8'h11));
    p.set_edit(1, 0, edit(3'd6));
    p.set_alu(2, 0, instruction_immediate(OP_ADD, TO_R0, SEL_R0, 8'd1));
    p.set_alu(2, 1, instruction_immediate(OP_ADD, TO_E0 + 3'd1, SEL_R0, 8'd1));
    p.set_alu(2, 2, instruction_immediate(OP_MOVB, TO_E0, SEL_R0, 8'h22));
    p.set_edit(2, 0, edit(3'd6));
    p.set_edit(2, 1, edit(3'd7));
    return p;
  endfunction

  // One vector, with the change it must make to NEW_FLOWS and HITS
  task automatic counted_vector(string name, vector_t v, int new_rise, int hit_rise);
    logic [31:0] new_before;
    logic [31:0] hits_before;
    logic [31:0] new_after;
    logic [31:0] hits_after;
    read_raw(ADDR_NEW_FLOWS, new_before);
    read_raw(ADDR_HITS, hits_before);
    send(v);
    drain();
    read_raw(ADDR_NEW_FLOWS, new_after);
    read_raw(ADDR_HITS, hits_after);
    if (new_after - new_before != 32'(new_rise) || hits_after - hits_before != 32'(hit_rise))
      fail($sformatf("%s: NEW_FLOWS rose by %0d and HITS by %0d, expected %0d and %0d (section 5.4)",
                     name, new_after - new_before, hits_after - hits_before, new_rise, hit_rise));
  endtask

  task automatic test_keys();
    fs_program   p;
    fs_flows     flows;
    vector_t     forward;
    vector_t     backward;
    key_t        forward_key;
    logic [31:0] source;
    logic [31:0] destination;
    logic [39:0] fields;
    logic [31:0] word;
    context_t    c;
    bit          known;
    int          index;

    pause_source();
    drain();
    p = address_program();
    load_program(p);
    source_paused  = 1'b0;
    sink_mode      = SINK_READY;
    source_percent = 100;

    section("key selection with the addresses swapped");
    source = rng.next();
    do
      destination = rng.next();
    while (destination == source);
    fields   = {8'(rng.next()), rng.next()};
    forward  = address_vector(source, destination, fields);
    backward = address_vector(destination, source, fields);
    counted_vector("vector from A to B", forward, 1, 0);
    index       = sb.latest().index_of(forward);
    forward_key = sb.latest().key_of(forward);
    c = sb.context_of(index, known);
    if (!known || c[111:104] != 8'd7 || c[159:128] == 32'd0 || c[191:160] == 32'd0)
      fail("testbench: the vector from A to B did not leave its flow in state 7 with R0 and R1 set");
    check_context(index);

    // Destination first, staged by KEY_SELECT0 to 11 and committed by 12
    address_selection(p, 1'b1);
    for (int k = 0; k < KEY_BYTES - 1; k++)
      reg_write(ADDR_KEY_SELECT + 16'(k), p.key_select[k]);
    reg_check(ADDR_KEY_SELECT);
    reg_check(ADDR_KEY_SELECT + 16'd4);
    reg_write(ADDR_KEY_SELECT + 16'(KEY_BYTES - 1), p.key_select[KEY_BYTES - 1]);
    if (sb.latest().key_of(backward) != forward_key || sb.latest().index_of(backward) != index)
      fail("testbench: the vector from B to A does not form the key of the one from A to B");

    // The entry of (A, B) reads 0, and B to A starts a new flow on it
    reg_write(ADDR_CONTEXT_INDEX, 32'(index));
    for (int w = 0; w < 8; w++) begin
      read_raw(ADDR_CONTEXT_DATA + 16'(w), word);
      if (word !== 32'h0)
        fail($sformatf("CONTEXT_DATA%0d of index %0d reads %08h after the key selection change, not 0 (section 5.4)",
                       w, index, word));
    end
    counted_vector("vector from B to A after the key selection change", backward, 1, 0);

    section("staged key selection");
    // Staged selections take no effect, so B to A hits its new context
    address_selection(p, 1'b0);
    for (int k = 0; k < KEY_BYTES - 1; k++)
      reg_write(ADDR_KEY_SELECT + 16'(k), p.key_select[k]);
    counted_vector("vector from B to A with a selection staged", backward, 0, 1);
    reg_write(ADDR_KEY_SELECT + 16'(KEY_BYTES - 1), p.key_select[KEY_BYTES - 1]);

    section("key selection rewritten while vectors flow");
    // Each vector must use the whole old or the whole new selection, and the
    // scoreboard takes the change at the hold that empties the buffer
    flows = new(p.key_select);
    flows.add_random(rng, 24);
    sink_mode      = SINK_RANDOM;
    sink_percent   = 80;
    source_percent = 90;
    send_auto(flows, 100000);
    for (int round = 0; round < 3; round++) begin
      core_cycles(rng.between(20, 200));
      address_selection(p, round % 2 == 0);
      for (int k = 0; k < KEY_BYTES - 1; k++)
        reg_write(ADDR_KEY_SELECT + 16'(k), p.key_select[k]);
      reg_check(ADDR_KEY_SELECT + 16'(rng.below(KEY_BYTES - 1)));
      reg_write(ADDR_KEY_SELECT + 16'(KEY_BYTES - 1), p.key_select[KEY_BYTES - 1]);
      if (round == 1)
        reg_write(ADDR_HASH_SEED, rng.next());
    end
    auto_remaining = 0;
    drain();
    sink_mode      = SINK_READY;
    source_percent = 100;
    check_counters();
    check_context(sb.latest().index_of(flows.keys[rng.below(flows.size())]));

    section("seed write");
    // A flow that hit before a seed write starts anew after it, and the
    // tables and registers stay
    send(forward);
    drain();
    counted_vector("vector from A to B before a seed write", forward, 0, 1);
    reg_write(ADDR_HASH_SEED, rng.next());
    counted_vector("vector from A to B after a seed write", forward, 1, 0);
    for (int w = 0; w < 4; w++)
      reg_check(ADDR_TRANSITION + 16'(4 + w));
    reg_check(ADDR_ACTION + 16'(8*1 + 0));
    reg_check(ADDR_ACTION + 16'(8*2 + 7));
    reg_check(ADDR_GLOBAL + 16'd2);
    reg_check(ADDR_FIELD_SELECT);
    reg_check(ADDR_CONDITION + 16'd1);
    reg_check(ADDR_KEY_SELECT + 16'd3);
    check_counters();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  task automatic finish_run();
    if (fs_ref_model::errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else
      $fatal(1, "BENCH FAIL: %0d failures", fs_ref_model::errors);
  endtask

  initial begin
    int watchdog_us;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    // The watchdog allows about three times each run's length
    if (!$value$plusargs("watchdog_us=%d", watchdog_us))
      case (test_name)
        "workload", "latency": watchdog_us = 300;
        "collision", "backpressure": watchdog_us = 300;
        "counters": watchdog_us = 400;
        default: watchdog_us = 700;
      endcase
    if (!$value$plusargs("failures=%d", fs_ref_model::errors_allowed))
      fs_ref_model::errors_allowed = 20;
    verbose = $test$plusargs("verbose");
    trace_ports = $test$plusargs("trace_ports");
    u_ring.trace_ports = trace_ports;
    rng = new(seed);
    u_ring.rng = new(seed ^ 32'h5A5A_0001);
    sb  = new();
    $display("flow_stage_tb: test %s, seed %0d, core_clk %0.3f ns", test_name, seed,
             real'(core_period_ps) / 1000.0);

    fork
      begin
        /* verilator lint_off ZERODLY */
        #(1000.0 * watchdog_us);
        /* verilator lint_on ZERODLY */
        fail($sformatf("watchdog: test %s still running after %0d us", test_name, watchdog_us));
        finish_run();
      end
    join_none

    bring_up();
    case (test_name)
      "workload":     test_workload();
      "latency":      test_latency();
      "collision":    test_collision();
      "backpressure": test_backpressure();
      "reset":        test_reset();
      "ring": begin
        test_ring();
        test_captured();
      end
      "tables": begin
        test_tables();
        test_keys();
      end
      "captured":     test_captured();
      "keys":         test_keys();
      "random": begin
        test_random();
        test_edits();
      end
      "counters":     test_counters();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    drain();
    cfg_cycles(10);
    if (u_ring.tx_queue.size() != 0 || u_ring.requests.size() != 0)
      fail("ring traffic left over at the end of the run");
    $display("%0d vectors in, %0d out, %0d ring requests, %0d ring bytes in, %0d out",
             accepted_total, sent_total, ring_jobs_done, u_ring.bytes_in, u_ring.bytes_out);
    finish_run();
  end

endmodule
