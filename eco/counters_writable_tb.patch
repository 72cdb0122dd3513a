diff -ruN a/tb/flow_stage_tb.sv b/tb/flow_stage_tb.sv
--- a/tb/flow_stage_tb.sv
+++ b/tb/flow_stage_tb.sv
@@ -107,7 +107,7 @@
   // ==========================================================================
   // Bench state
   // ==========================================================================
-  typedef enum int {SINK_READY, SINK_RANDOM, SINK_LAZY, SINK_STOPPED} sink_mode_e;
+  typedef enum int {SINK_READY, SINK_RANDOM, SINK_LAZY, SINK_STOPPED, SINK_WINDOW} sink_mode_e;
 
   typedef struct {
     vector_t v;
@@ -128,13 +128,18 @@
   int           auto_remaining = 0;
   int           source_percent = 100;
   bit           source_paused  = 1'b0;
+  longint       source_from    = 0;
 
   // Sink
   sink_mode_e   sink_mode    = SINK_READY;
   int           sink_percent = 100;
+  longint       sink_from    = 0;
+  longint       sink_to      = 0;
 
   // Core reset tracking
   longint       cycle              = 0;
+  longint       cycle_ps           = 0;
+  longint       sweep_end_ps       = -1;
   bit           core_in_reset      = 1'b1;
   longint       core_reset_changes = 0;
   int           core_fall_edges    = 0;
@@ -164,6 +169,20 @@
   vector_t      out_log[$];
   longint       out_log_cycles[$];
 
+  // Counter cases: each vector sent, with the edges that took and sent it
+  // and the counters that its processing moves
+  typedef struct {
+    longint taken;
+    longint sent;
+    bit     hit;
+    bit     fresh;
+    bit     replace;
+    bit     transition;
+  } counted_t;
+
+  bit           log_counts = 1'b0;
+  counted_t     counted[$];
+
   // Previous edge, for the hold check
   logic         last_out_valid = 1'b0;
   logic         last_out_ready = 1'b0;
@@ -179,6 +198,14 @@
   localparam int TEST_READY_FIRST = 129;
   localparam int TEST_READY_LAST  = 131;
 
+  // $realtime goes through a real variable, because the simulator rounds it
+  // to whole ns inside a wider expression
+  function automatic longint now_ps();
+    real now;
+    now = $realtime;
+    return longint'(now * 1000.0);
+  endfunction
+
   function automatic int ready_first();
     return test_mode ? TEST_READY_FIRST : READY_FIRST;
   endfunction
@@ -199,6 +226,7 @@
     source_item_t item;
 
     cycle++;
+    cycle_ps  = now_ps();
     in_taken  = hdr_in_tvalid && (hdr_in_tready === 1'b1);
     out_taken = (hdr_out_tvalid === 1'b1) && hdr_out_tready;
 
@@ -221,6 +249,7 @@
                        core_release_edges - 1, ready_first()));
       if (core_rst_n && hdr_in_tready === 1'b1) begin
         core_in_reset = 1'b0;
+        sweep_end_ps  = cycle_ps - core_period_ps;
         core_reset_changes++;
         if (verbose)
           $display("[%0t] hdr_in_tready rose %0d edges after the release", $realtime,
@@ -267,6 +296,9 @@
             latency_max = latency;
           if (index == watch_index)
             watch_cycles.push_back(cycle);
+          if (log_counts)
+            counted.push_back('{accept_cycle, cycle, sb.last_result.hit, sb.last_result.fresh,
+                                sb.last_result.replace, sb.last_result.transition});
         end
         if (log_vectors) begin
           out_log.push_back(hdr_out_tdata);
@@ -315,7 +347,7 @@
     // Source: a vector once offered stays until it is taken
     if (in_taken || !hdr_in_tvalid) begin
       have_next = 1'b0;
-      if (!source_paused) begin
+      if (!source_paused && cycle + 1 >= source_from) begin
         if (source_queue.size() == 0 && auto_remaining > 0) begin
           item.v   = auto_flows.make(rng, rng.below(auto_flows.size()));
           item.gap = 0;
@@ -340,6 +372,7 @@
       SINK_RANDOM:  hdr_out_tready <= rng.chance(sink_percent);
       SINK_LAZY:    hdr_out_tready <= (hdr_out_tvalid === 1'b1) && !out_taken
                                       && rng.chance(sink_percent);
+      SINK_WINDOW:  hdr_out_tready <= cycle + 1 >= sink_from && cycle + 1 <= sink_to;
       default:      hdr_out_tready <= 1'b0;
     endcase
   end
@@ -602,14 +635,18 @@
   // Counters, read with nothing inside the block
   task automatic check_counters();
     logic [31:0] value;
-    longint      low;
-    longint      high;
+    logic [31:0] first;
+    longint      span;
+    bit          known;
     for (int a = 0; a < 5; a++)
       reg_check(ADDR_VECTORS_IN + 16'(a));
     reg_read(ADDR_TRANSITIONS, value);
-    sb.transitions_range(low, high);
-    if (value < 32'(low) || value > 32'(high))
-      fail($sformatf("TRANSITIONS reads %0d, expected %0d to %0d", value, low, high));
+    sb.transitions_window(first, span, known);
+    if (!known)
+      fail("testbench: TRANSITIONS read while its value is open");
+    else if (longint'(value - first) > span)
+      fail($sformatf("TRANSITIONS reads %08h, expected %08h to %08h (section 5.3)", value, first,
+                     first + 32'(span)));
   endtask
 
   // Every register and transition word, and the counters
@@ -809,6 +846,107 @@
   endfunction
 
   // ==========================================================================
+  // Edges of the access steps
+  // ==========================================================================
+  function automatic longint floor_div(longint value, longint divisor);
+    return (value >= 0) ? value / divisor : -((divisor - 1 - value) / divisor);
+  endfunction
+
+  // core_clk edges as numbered by cycle, from times on the 1 ps grid
+  function automatic longint edge_after(longint time_ps);
+    return cycle + floor_div(time_ps - cycle_ps, core_period_ps) + 1;
+  endfunction
+
+  function automatic longint edge_from(longint time_ps);
+    return edge_after(time_ps - TIME_STEP_PS);
+  endfunction
+
+  function automatic longint edge_before(longint time_ps);
+    return edge_from(time_ps) - 1;
+  endfunction
+
+  // A cfg_clk edge later than time_ps, on the grid of the edge at grid_ps
+  function automatic longint cfg_edge_after(longint time_ps, longint grid_ps);
+    return grid_ps + (floor_div(time_ps - grid_ps, CFG_PERIOD_PS) + 1) * CFG_PERIOD_PS;
+  endfunction
+
+  typedef struct {
+    longint capture;
+    longint first;
+    longint last;
+  } access_edges_t;
+
+  localparam longint NO_EDGE = 64'h3FFF_FFFF_FFFF_FFFF;
+
+  // A register access outside the scoreboard, on a ring that carries nothing
+  // else. The capture is the first core_clk edge later than two periods
+  // after edge n+1, and the access is made from ACCESS_EDGES to most edges
+  // after it (most < 0 for no bound). A response offered from edge r means
+  // that the access ended from r-5 to just before r-4 in cfg_clk edges.
+  // edges gives the capture and the core_clk edges that all of this leaves.
+  // An offset starts the source, or opens the sink for two edges, that many
+  // edges after the capture and ACCESS_EDGES.
+  localparam int NO_OFFSET = -1000;
+
+  task automatic counter_access(input logic [3:0] command, input logic [15:0] addr,
+                                input logic [31:0] data, input int most,
+                                output logic [31:0] value, output access_edges_t edges,
+                                input int source_offset = NO_OFFSET,
+                                input int sink_offset = NO_OFFSET);
+    ring_response_t response;
+    bit             answered;
+    longint         count;
+    longint         byte_ps;
+    longint         response_ps;
+    int             waited;
+    count = u_ring.bytes_in;
+    fork
+      u_ring.access(dut_node, command, addr, data, response, answered);
+      begin
+        wait_ring_byte(count, 7);
+        byte_ps = now_ps();
+        edges.capture = edge_after(byte_ps + longint'(CAPTURE_CFG_EDGES) * CFG_PERIOD_PS
+                                   + 2 * core_period_ps);
+        if (source_offset != NO_OFFSET)
+          source_from = edges.capture + ACCESS_EDGES + source_offset;
+        if (sink_offset != NO_OFFSET) begin
+          sink_from = edges.capture + ACCESS_EDGES + sink_offset;
+          sink_to   = sink_from + 1;
+        end
+        waited = 0;
+        @(negedge cfg_clk);
+        while (!(ring_out_valid === 1'b1 && ring_out_start === 1'b1 && ring_out_data[7] === 1'b1)
+               && waited < 400) begin
+          waited++;
+          @(negedge cfg_clk);
+        end
+        response_ps = byte_ps + longint'(waited) * CFG_PERIOD_PS;
+      end
+    join
+
+    value = response.data;
+    if (!answered || response.status != STATUS_OK
+        || (command == CMD_WRITE && response.data != data)) begin
+      fail($sformatf("command %0h at %04h: answered %0b, status %0d, data %08h (sections 5.2, 5.3)",
+                     command, addr, answered, response.status, response.data));
+      value = 'x;
+    end
+
+    edges.first = edge_from(response_ps - longint'(RESPONSE_CFG_EDGES - 1) * CFG_PERIOD_PS);
+    edges.last  = edge_before(response_ps - longint'(RESPONSE_CFG_EDGES - 2) * CFG_PERIOD_PS);
+    if (edges.first < edges.capture + ACCESS_EDGES)
+      edges.first = edges.capture + ACCESS_EDGES;
+    if (most >= 0 && edges.last > edges.capture + most)
+      edges.last = edges.capture + most;
+    if (edges.first > edges.last)
+      fail($sformatf("command %0h at %04h answered from cfg_clk edge n+%0d, which no core_clk edge from %0d to %0d after the capture explains (section 5.5)",
+                     command, addr, waited, ACCESS_EDGES, most));
+    if (verbose)
+      $display("[%0t] counter access %0h %04h: last byte %0d ps, capture %0d, response edge n+%0d, made from %0d to %0d",
+               $realtime, command, addr, byte_ps, edges.capture, waited, edges.first, edges.last);
+  endtask
+
+  // ==========================================================================
   // Programs and keys
   // ==========================================================================
   // Counting program, with the key in vector bytes 0 to 12, match word 5 and
@@ -1256,6 +1394,7 @@
     sink_percent = 80;
     send_auto(flows, 100000);
     core_cycles(700);
+    reg_write(ADDR_HITS, rng.next());
     fork
       core_reset(30);
       begin
@@ -1278,6 +1417,8 @@
     section("core reset shorter than a cycle");
     // The pulse falls and rises between two edges, and is still taken
     reg_write(ADDR_GLOBAL + 16'd6, rng.next() | 32'h1);
+    reg_write(ADDR_NEW_FLOWS, rng.next() | 32'h1);
+    reg_write(ADDR_TRANSITIONS, rng.next() | 32'h1);
     send_auto(flows, 100000);
     core_cycles(100);
     assert_core_reset();
@@ -1349,6 +1490,7 @@
     for (int w = 0; w < 3; w++)
       reg_write(ADDR_TRANSITION + 16'(w), rng.next() | 32'h8000_0101);
     drain();
+    reg_write(ADDR_VECTORS_OUT, rng.next() | 32'h1);
 
     core_reset(40);
     for (int a = 0; a < ACTIONS; a++)
@@ -1382,6 +1524,7 @@
 
     section("test mode");
     // Test mode: the reset ports act directly, without synchronizers
+    reg_write(ADDR_REPLACEMENTS, rng.next() | 32'h1);
     fork
       assert_core_reset();
       assert_cfg_reset();
@@ -1416,6 +1559,7 @@
       source_percent = 100;
       send_auto(flows, 100000);
       core_cycles(150 + rng.below(60));
+      reg_write(ADDR_VECTORS_IN, rng.next() | 32'h1);
       assert_core_reset();
       release_core_reset();
       wait_sweep();
@@ -1460,6 +1604,7 @@
     enumerate(8'(rng.between(1, 100)));
     reg_check(ADDR_GLOBAL);
 
+    reset_counter_writes();
     reset_model_cases();
   endtask
 
@@ -1532,14 +1677,15 @@
     for (int k = 0; k < KEY_BYTES; k++)
       reg_check(ADDR_KEY_SELECT + 16'(k));
 
-    // Read-only registers refuse writes and keep their value
-    reg_check(ADDR_INFO);
-    reg_write(ADDR_INFO, 32'h0);
-    reg_check(ADDR_INFO);
-    for (int a = 0; a < 6; a++) begin
+    // The counters take writes, and read-only registers refuse them and keep
+    // their value
+    for (int a = 0; a < COUNTERS; a++) begin
       reg_write(ADDR_VECTORS_IN + 16'(a), 32'hFFFF_FFFF);
       reg_check(ADDR_VECTORS_IN + 16'(a));
     end
+    reg_check(ADDR_INFO);
+    reg_write(ADDR_INFO, 32'h0);
+    reg_check(ADDR_INFO);
     for (int a = 0; a < 8; a++) begin
       reg_write(ADDR_CONTEXT_DATA + 16'(a), 32'hFFFF_FFFF);
       reg_check(ADDR_CONTEXT_DATA + 16'(a));
@@ -1604,6 +1750,7 @@
     timed_request(CMD_READ, ADDR_GLOBAL, 32'h0, register_window());
     timed_request(CMD_WRITE, ADDR_GLOBAL + 16'd1, rng.next(), register_window());
     timed_request(CMD_READ, ADDR_VECTORS_IN, 32'h0, register_window());
+    timed_request(CMD_WRITE, ADDR_HITS, rng.next(), register_window());
     timed_request(CMD_WRITE, ADDR_INFO, rng.next(), register_window());
     timed_request(CMD_READ, 16'h0040, 32'h0, register_window());
     timed_request(CMD_READ, ADDR_TRANSITION + 16'd6, 32'h0, register_window());
@@ -1913,18 +2060,142 @@
   endtask
 
   // ==========================================================================
-  // Run: counters past the carry into their upper half
+  // Run: counters written, past the carry and under traffic
   // ==========================================================================
+  // Section 5.3's table of a write and one event. The last row is written
+  // over a counter that held 0x0000FFFF, whose carry flag is then set.
+  localparam logic [31:0] CARRY_WRITTEN [4] = '{32'h0000_FFFF, 32'hFFFF_FFFF, 32'h1234_FFFE,
+                                                32'h0000_0000};
+  localparam logic [31:0] CARRY_AFTER   [4] = '{32'h0001_0000, 32'h0000_0000, 32'h1234_FFFF,
+                                                32'h0000_0001};
+
+  // Counter numbers 0 to 5 from VECTORS_IN, and the single events
+  localparam int C_IN           = 0;
+  localparam int C_OUT          = 1;
+  localparam int C_HITS         = 2;
+  localparam int C_NEW_FLOWS    = 3;
+  localparam int C_REPLACEMENTS = 4;
+  localparam int C_TRANSITIONS  = 5;
+
+  typedef enum int {EVENT_HIT, EVENT_NEW_FLOW, EVENT_REPLACEMENT} event_e;
+
+  // Register accesses behind flowing vectors into a ready sink
+  localparam int FLOWING_MOST = ISSUE_STOP_EDGES + PIPELINE_EXIT_EDGES + EMPTY_ACCESS_EDGES;
+
+  string counter_name[COUNTERS] = '{"VECTORS_IN", "VECTORS_OUT", "HITS", "NEW_FLOWS",
+                                    "REPLACEMENTS", "TRANSITIONS"};
+
+  // Keys for single events: a pair on one index, where the key that is not
+  // resident replaces the one that is, and keys on indices not used yet
+  vector_t event_pair[2];
+  int      event_resident;
+  vector_t event_fresh[$];
+
+  function automatic logic [15:0] counter_address(int c);
+    return ADDR_VECTORS_IN + 16'(c);
+  endfunction
+
+  // A replacement moves four counters at once, so its rows write all six,
+  // and a hit or a new flow row writes its own counter
+  function automatic bit carry_target(int c, event_e kind);
+    return kind == EVENT_REPLACEMENT || (kind == EVENT_HIT && c == C_HITS)
+           || (kind == EVENT_NEW_FLOW && c == C_NEW_FLOWS);
+  endfunction
+
+  function automatic bit counter_moves(int c, event_e kind);
+    case (c)
+      C_HITS:         return kind == EVENT_HIT;
+      C_NEW_FLOWS:    return kind == EVENT_NEW_FLOW;
+      C_REPLACEMENTS: return kind == EVENT_REPLACEMENT;
+      default:        return 1'b1;
+    endcase
+  endfunction
+
+  // One vector of the kind into an idle block, every vector taking a
+  // transition
+  task automatic counter_event(event_e kind);
+    case (kind)
+      EVENT_HIT:      send(counting_vector(event_pair[event_resident]));
+      EVENT_NEW_FLOW: send(counting_vector(event_fresh.pop_front()));
+      default: begin
+        event_resident = 1 - event_resident;
+        send(counting_vector(event_pair[event_resident]));
+      end
+    endcase
+    drain();
+  endtask
+
+  function automatic bit counted_kind(int c, counted_t v);
+    case (c)
+      C_HITS:         return v.hit;
+      C_NEW_FLOWS:    return v.fresh;
+      C_REPLACEMENTS: return v.replace;
+      default:        return v.transition;
+    endcase
+  endfunction
+
+  // Events of counter c in the log that a write made on or before edge
+  // write_last and a read made on or after read_first must both see.
+  // VECTORS_IN and VECTORS_OUT count a vector on the edge after its
+  // handshake, so a write on edge w keeps the vectors of edge w on, and a
+  // read on edge r holds those up to edge r-2. For the other counters a
+  // vector taken from the write's edge on is processed after it, and one
+  // sent by the read's edge was processed before it.
+  function automatic longint surely_counted(int c, longint write_last, longint read_first);
+    longint total;
+    total = 0;
+    foreach (counted[i])
+      case (c)
+        C_IN:    total += (counted[i].taken >= write_last && counted[i].taken + 2 <= read_first);
+        C_OUT:   total += (counted[i].sent >= write_last && counted[i].sent + 2 <= read_first);
+        default: total += (counted_kind(c, counted[i]) && counted[i].taken >= write_last
+                           && counted[i].sent <= read_first);
+      endcase
+    return total;
+  endfunction
+
+  // Events that a write made from edge write_first and a read made by edge
+  // read_last can see between them. A count made on the read's own edge may
+  // be seen, because the interface leaves a read that meets a count open.
+  function automatic longint maybe_counted(int c, longint write_first, longint read_last);
+    longint total;
+    total = 0;
+    foreach (counted[i])
+      case (c)
+        C_IN:    total += (counted[i].taken >= write_first && counted[i].taken + 1 <= read_last);
+        C_OUT:   total += (counted[i].sent >= write_first && counted[i].sent + 1 <= read_last);
+        default: total += (counted_kind(c, counted[i]) && counted[i].sent > write_first
+                           && counted[i].taken < read_last);
+      endcase
+    return total;
+  endfunction
+
+  function automatic void check_counted(string name, int c, logic [31:0] written,
+                                        logic [31:0] seen, longint least, longint most);
+    if (longint'(seen - written) < least || longint'(seen - written) > most)
+      fail($sformatf("%s: %s reads %08h, written %08h, so %0d events counted, expected %0d to %0d (sections 4.4, 5.3)",
+                     name, counter_name[c], seen, written, seen - written, least, most));
+  endfunction
+
   task automatic test_counters();
-    fs_program p;
-    fs_flows   flows;
-    vector_t   key;
-    bit        used[int];
-    int        vectors;
-    longint    low;
-    longint    high;
+    fs_program     p;
+    fs_flows       flows;
+    vector_t       groups[$];
+    vector_t       key;
+    bit            used[int];
+    int            vectors;
+    logic [31:0]   value;
+    logic [31:0]   seen;
+    logic [31:0]   written[COUNTERS];
+    logic [31:0]   read_back[COUNTERS];
+    access_edges_t write_edges[COUNTERS];
+    access_edges_t read_edges[COUNTERS];
+    access_edges_t edges;
+    longint        made;
+    event_e        kind;
+    logic [31:0]   patterns[2] = '{32'hFFFF_FFFF, 32'h0000_0000};
     if (!$value$plusargs("vectors=%d", vectors))
-      vectors = 66000;
+      vectors = 20000;
 
     // The counting program with no match word condition, so every vector
     // takes a transition
@@ -1945,24 +2216,208 @@
     end
 
     section("stream");
+    // Each counter starts below its carry, NEW_FLOWS below its wrap, and
+    // REPLACEMENTS, which the stream leaves alone, in its upper half
+    written[C_IN]           = 32'h0001_0000 - 32'(vectors / 2);
+    written[C_OUT]          = 32'h0001_0000 - 32'(vectors / 3);
+    written[C_HITS]         = 32'h0001_0000 - 32'(vectors / 4);
+    written[C_NEW_FLOWS]    = 32'hFFFF_FFE0;
+    written[C_REPLACEMENTS] = {16'h0200 | 16'(rng.next()), 16'(rng.next())};
+    written[C_TRANSITIONS]  = {16'(rng.next()), 16'h0000} - 32'(vectors / 5);
+    for (int c = 0; c < COUNTERS; c++)
+      reg_write(counter_address(c), written[c]);
     sink_mode      = SINK_READY;
     source_percent = 100;
     send_auto(flows, vectors);
     drain(vectors * 4);
 
-    // The low halves must have wrapped before the counters are read
-    sb.transitions_range(low, high);
-    if (sb.vectors_in <= 65536 || sb.vectors_out <= 65536 || sb.hits <= 65536 || low <= 65536)
-      fail($sformatf("testbench: counters not past 65536 (%0d in, %0d out, %0d hits, %0d transitions)",
-                     sb.vectors_in, sb.vectors_out, sb.hits, low));
-    if (sb.new_flows != 64 || sb.replacements != 0)
-      fail($sformatf("testbench: %0d new flows and %0d replacements, expected 64 and 0",
-                     sb.new_flows, sb.replacements));
-
-    section("counters");
+    if (sb.vectors_in != vectors || sb.vectors_out != vectors || sb.new_flows != 64
+        || sb.replacements != 0)
+      fail($sformatf("testbench: %0d in, %0d out, %0d new flows and %0d replacements, expected %0d, %0d, 64 and 0",
+                     sb.vectors_in, sb.vectors_out, sb.new_flows, sb.replacements, vectors, vectors));
+    for (int c = 0; c < COUNTERS; c++) begin
+      reg_read(counter_address(c), seen);
+      if (c != C_REPLACEMENTS && seen[31:16] == written[c][31:16])
+        fail($sformatf("testbench: %s did not pass its carry (%08h written, %08h read)",
+                       counter_name[c], written[c], seen));
+    end
     check_counters();
     for (int i = 0; i < 4; i++)
       check_context(sb.latest().index_of(flows.keys[rng.below(flows.size())]));
+
+    section("every counter written with the block idle");
+    // Ones and zeros in every bit, then a value of its own in each counter
+    foreach (patterns[k]) begin
+      for (int c = 0; c < COUNTERS; c++)
+        reg_write(counter_address(c), patterns[k]);
+      for (int c = 0; c < COUNTERS; c++)
+        reg_check(counter_address(c));
+    end
+    for (int c = 0; c < COUNTERS; c++)
+      reg_write(counter_address(c), rng.next());
+    for (int c = 0; c < COUNTERS; c++)
+      reg_check(counter_address(c));
+
+    // Event keys on indices of their own
+    colliding_keys(flows, 2, 1, groups);
+    while (used.exists(sb.latest().index_of(groups[0]))) begin
+      groups.delete();
+      colliding_keys(flows, 2, 1, groups);
+    end
+    used[sb.latest().index_of(groups[0])] = 1'b1;
+    event_pair[0]  = groups[0];
+    event_pair[1]  = groups[1];
+    event_resident = 1;
+    while (event_fresh.size() < 8) begin
+      key = rng.vector() & flows.key_mask;
+      if (!used.exists(sb.latest().index_of(key))) begin
+        used[sb.latest().index_of(key)] = 1'b1;
+        event_fresh.push_back(key);
+      end
+    end
+    counter_event(EVENT_REPLACEMENT);
+
+    section("carry after a write");
+    for (int row = 0; row < 4; row++)
+      for (int k = 0; k < 3; k++) begin
+        kind = (k == 0) ? EVENT_REPLACEMENT : (k == 1) ? EVENT_HIT : EVENT_NEW_FLOW;
+        for (int c = 0; c < COUNTERS; c++)
+          if (carry_target(c, kind)) begin
+            if (row == 3)
+              reg_write(counter_address(c), 32'h0000_FFFF);
+            reg_write(counter_address(c), CARRY_WRITTEN[row]);
+          end
+        counter_event(kind);
+        for (int c = 0; c < COUNTERS; c++)
+          if (carry_target(c, kind)) begin
+            reg_read(counter_address(c), seen);
+            value = counter_moves(c, kind) ? CARRY_AFTER[row] : CARRY_WRITTEN[row];
+            if (seen !== value)
+              fail($sformatf("%s reads %08h after a write of %08h (row %0d of the table) and %0d events, expected %08h (section 5.3)",
+                             counter_name[c], seen, CARRY_WRITTEN[row], row + 1,
+                             counter_moves(c, kind), value));
+          end
+        // The flag set by counting up from a written lower half of 0xFFFE
+        if (row == 2 && kind == EVENT_REPLACEMENT) begin
+          counter_event(EVENT_REPLACEMENT);
+          for (int c = 0; c < COUNTERS; c++)
+            if (counter_moves(c, EVENT_REPLACEMENT)) begin
+              reg_read(counter_address(c), seen);
+              if (seen !== 32'h1235_0000)
+                fail($sformatf("%s reads %08h after a write of 1234fffe and two events, expected 12350000 (section 5.3)",
+                               counter_name[c], seen));
+            end
+        end
+      end
+
+    section("REPLACEMENTS in its upper half");
+    foreach (patterns[k]) begin
+      value = patterns[k] ^ 32'hFDFF_FFFF;
+      reg_write(ADDR_REPLACEMENTS, value);
+      counter_event(EVENT_REPLACEMENT);
+      reg_read(ADDR_REPLACEMENTS, seen);
+      if (seen !== value + 32'd1)
+        fail($sformatf("REPLACEMENTS reads %08h after a write of %08h and one event (section 5.3)",
+                       seen, value));
+    end
+
+    section("counter writes met by a vector at the ports");
+    // With the pipeline empty the write is made exactly ACCESS_EDGES after
+    // the capture, which the phase of the two clocks gives. Vectors taken
+    // from one edge after the capture on issue too late to delay it. The
+    // vector lost to the write is the one of the edge before the write's
+    // (section 4.4), so eight vectors are taken from three edges before the
+    // write's edge up to that edge, and the sink, with two vectors waiting in
+    // the output stage, opens from two edges before it up to one after.
+    for (int offset = 1 - ACCESS_EDGES; offset <= 0; offset++) begin
+      drain();
+      source_from = NO_EDGE;
+      for (int i = 0; i < 8; i++)
+        send(counting_vector(flows.keys[i]));
+      counted.delete();
+      log_counts = 1'b1;
+      value = rng.next();
+      counter_access(CMD_WRITE, ADDR_VECTORS_IN, value, ACCESS_EDGES, seen, edges, offset);
+      drain();
+      source_from = 0;
+      log_counts = 1'b0;
+      made = edges.capture + ACCESS_EDGES;
+      if (counted.size() != 8 || counted[0].taken != made + offset || counted[7].taken != made + offset + 7)
+        fail("testbench: the vectors were not taken on eight edges in a row from the source's start");
+      read_raw(ADDR_VECTORS_IN, seen);
+      check_counted($sformatf("VECTORS_IN write with vectors taken from edge %0d of it", offset), C_IN,
+                    value, seen, surely_counted(C_IN, made, NO_EDGE), maybe_counted(C_IN, made, NO_EDGE));
+      sb.settle_counter(ADDR_VECTORS_IN, seen);
+    end
+
+    for (int offset = -2; offset <= 1; offset++) begin
+      drain();
+      sink_mode = SINK_STOPPED;
+      send(counting_vector(flows.keys[offset + 2]));
+      send(counting_vector(flows.keys[offset + 6]));
+      core_cycles(30);
+      if (sb.pending_count() != 2 || hdr_out_tvalid !== 1'b1)
+        fail("testbench: the output stage does not hold two vectors");
+      sink_from = NO_EDGE;
+      sink_mode = SINK_WINDOW;
+      counted.delete();
+      log_counts = 1'b1;
+      value = rng.next();
+      counter_access(CMD_WRITE, ADDR_VECTORS_OUT, value, ACCESS_EDGES, seen, edges, NO_OFFSET,
+                     offset);
+      sink_mode = SINK_READY;
+      drain();
+      log_counts = 1'b0;
+      made = edges.capture + ACCESS_EDGES;
+      if (counted.size() != 2 || counted[0].sent != made + offset || counted[1].sent != made + offset + 1)
+        fail("testbench: the output stage was not emptied on the two edges around the counter write");
+      read_raw(ADDR_VECTORS_OUT, seen);
+      check_counted($sformatf("VECTORS_OUT write with vectors sent on edges %0d and %0d of it",
+                              offset, offset + 1),
+                    C_OUT, value, seen, surely_counted(C_OUT, made, NO_EDGE),
+                    maybe_counted(C_OUT, made, NO_EDGE));
+      sb.settle_counter(ADDR_VECTORS_OUT, seen);
+    end
+
+    section("counter writes under sustained traffic");
+    // Every counter is written just below its carry and read back while
+    // vectors flow at one a cycle into a ready sink, among them collisions.
+    // The access is made at least ACCESS_EDGES and at most FLOWING_MOST
+    // edges after the capture, and in the cfg_clk period that the response
+    // edge gives (section 5.5). Each value must lie between the events that
+    // every edge in both windows counts and those that some edge counts.
+    groups.delete();
+    colliding_keys(flows, 3, 6, groups);
+    foreach (groups[i])
+      flows.add_key_bytes(groups[i]);
+    counted.delete();
+    log_counts = 1'b1;
+    send_auto(flows, 100000);
+    core_cycles(60);
+    for (int c = 0; c < COUNTERS; c++) begin
+      written[c] = {16'(rng.next()), 16'hFFF0 | 16'(rng.below(16))};
+      counter_access(CMD_WRITE, counter_address(c), written[c], FLOWING_MOST, seen, write_edges[c]);
+      sb.open_counter(counter_address(c));
+      core_cycles(rng.between(5, 40));
+      counter_access(CMD_READ, counter_address(c), 32'h0, FLOWING_MOST, read_back[c], read_edges[c]);
+      core_cycles(rng.between(5, 40));
+    end
+    auto_remaining = 0;
+    drain();
+    log_counts = 1'b0;
+    if (counted.size() < 400)
+      fail("testbench: too few vectors flowed around the counter writes");
+    for (int c = 0; c < COUNTERS; c++) begin
+      check_counted("read while vectors flow", c, written[c], read_back[c],
+                    surely_counted(c, write_edges[c].last, read_edges[c].first),
+                    maybe_counted(c, write_edges[c].first, read_edges[c].last));
+      read_raw(counter_address(c), seen);
+      check_counted("read after the traffic", c, written[c], seen,
+                    surely_counted(c, write_edges[c].last, NO_EDGE),
+                    maybe_counted(c, write_edges[c].first, NO_EDGE));
+      sb.settle_counter(counter_address(c), seen);
+    end
+    check_counters();
   endtask
 
   // ==========================================================================
@@ -2322,7 +2777,8 @@
 
     section("core reset on a waiting write");
     // ring-r4-keep-request. The stopped sink holds the pipeline, so the
-    // write waits for its access when the reset falls.
+    // write waits for its access when the reset falls. At odd offsets it
+    // goes to VECTORS_OUT, which must read 0 after the sweep.
     for (int offset = 1; offset <= 12; offset++) begin
       sink_mode = SINK_STOPPED;
       for (int i = 0; i < 8; i++)
@@ -2330,7 +2786,8 @@
       core_cycles(40);
       count = u_ring.bytes_in;
       fork
-        ring_request(CMD_WRITE, ADDR_GLOBAL, rng.next(), value, int'(STATUS_RESET));
+        ring_request(CMD_WRITE, (offset % 2 == 1) ? ADDR_VECTORS_OUT : ADDR_GLOBAL, rng.next(),
+                     value, int'(STATUS_RESET));
         begin
           wait_ring_byte(count, 7);
           core_cycles(offset - 1);
@@ -2342,19 +2799,22 @@
       join
       sink_mode = SINK_READY;
       drain();
+      reg_check(ADDR_VECTORS_OUT);
       reg_write(ADDR_GLOBAL, rng.next());
       reg_check(ADDR_GLOBAL);
     end
 
     section("core reset after a write");
     // ring-r4-seen-zero. The one-cycle pulse moves by one core_clk cycle over
-    // the four cfg_clk cycles after the write. It follows the whole request,
-    // so GLOBAL0 reads 0 after the sweep whichever answer the write got.
+    // the four cfg_clk cycles after the write, which goes to NEW_FLOWS at odd
+    // offsets. The pulse follows the whole request, so the register reads 0
+    // after the sweep whichever answer the write got.
     for (int offset = 0; offset <= 34; offset++) begin
       value = rng.next() | 32'h1;
       count = u_ring.bytes_in;
       fork
-        u_ring.access(dut_node, CMD_WRITE, ADDR_GLOBAL, value, response, answered);
+        u_ring.access(dut_node, CMD_WRITE, (offset % 2 == 1) ? ADDR_NEW_FLOWS : ADDR_GLOBAL, value,
+                      response, answered);
         begin
           wait_ring_byte(count, 7);
           core_cycles(offset);
@@ -2367,7 +2827,7 @@
                          || (response.status == STATUS_OK && response.data == value)))
         fail($sformatf("write with a core reset %0d cycles after it: answered %0b, status %0d, data %08h (section 4.4)",
                        offset, answered, response.status, response.data));
-      reg_check(ADDR_GLOBAL);
+      reg_check((offset % 2 == 1) ? ADDR_NEW_FLOWS : ADDR_GLOBAL);
     end
 
     section("core reset before the end of a write");
@@ -2473,6 +2933,127 @@
   endtask
 
   // ==========================================================================
+  // Counter writes around a core reset
+  // ==========================================================================
+  // Writes taken before a reset are cleared by it, and writes answered RESET
+  // in the reset and in the sweep are not made (section 6.1). The core
+  // leaves the sweep on the edge on which hdr_in_tready rises, and the node's
+  // view follows on the first cfg_clk edge later than one period after it.
+  // A request whose last byte is taken on edge n is decided on edge n+1 from
+  // the view that edge samples, so a write whose last byte is taken before
+  // the view's edge must be answered RESET, and one taken on it or later
+  // must be answered OK. Each trial starts a stream of counter writes one
+  // cfg_clk edge later than the one before, each write sent as soon as the
+  // previous response has left, until one write is taken. The trials go on
+  // until last bytes have fallen on every edge from two before the view's
+  // edge to two after it. The counters that a trial wrote are read back, and
+  // the rest by check_counters.
+  localparam int SWEEP_EDGE_SPAN = 2;
+
+  task automatic reset_counter_writes();
+    logic [31:0]    value;
+    logic [31:0]    seen;
+    logic [15:0]    addr;
+    logic [15:0]    taken_addr;
+    logic [31:0]    taken_value;
+    longint         count;
+    longint         byte_ps[$];
+    logic [3:0]     status[$];
+    longint         view_ps;
+    longint         offset;
+    bit             landed[int];
+    bit             taken;
+    ring_response_t response;
+    bit             answered;
+
+    section("counter writes around a core reset");
+    for (int c = 0; c < COUNTERS; c++)
+      reg_write(ADDR_VECTORS_IN + 16'(c), rng.next() | 32'h1);
+    for (int c = 0; c < COUNTERS; c++)
+      reg_check(ADDR_VECTORS_IN + 16'(c));
+    assert_core_reset();
+    core_cycles(8);
+    ring_request(CMD_WRITE, ADDR_HITS, rng.next() | 32'h1, value, int'(STATUS_RESET));
+    release_core_reset();
+    ring_request(CMD_WRITE, ADDR_REPLACEMENTS, rng.next() | 32'h1, value, int'(STATUS_RESET));
+    wait_sweep();
+    cfg_cycles(4);
+    for (int c = 0; c < COUNTERS; c++)
+      reg_check(ADDR_VECTORS_IN + 16'(c));
+
+    section("counter writes at the end of the sweep");
+    for (int trial = 0; trial < 30 && landed.num() < 2 * SWEEP_EDGE_SPAN + 1; trial++) begin
+      assert_core_reset();
+      core_cycles(6);
+      release_core_reset();
+      cfg_cycles(3 + trial);
+      byte_ps.delete();
+      status.delete();
+      taken = 1'b0;
+      for (int k = 0; k < 40 && !taken; k++) begin
+        addr  = ADDR_VECTORS_IN + 16'(k % COUNTERS);
+        value = rng.next() | 32'h1;
+        count = u_ring.bytes_in;
+        fork
+          u_ring.access(dut_node, CMD_WRITE, addr, value, response, answered);
+          begin
+            wait_ring_byte(count, 7);
+            byte_ps.push_back(now_ps());
+          end
+        join
+        if (!answered || !(response.status == STATUS_RESET
+                           || (response.status == STATUS_OK && response.data == value))) begin
+          fail($sformatf("counter write at the end of the sweep: answered %0b, status %0d, data %08h (section 6.1)",
+                         answered, response.status, response.data));
+          break;
+        end
+        status.push_back(response.status);
+        if (response.status == STATUS_OK) begin
+          taken       = 1'b1;
+          taken_addr  = addr;
+          taken_value = value;
+        end
+      end
+      if (!taken || core_in_reset) begin
+        fail("no counter write was taken after the sweep (section 6.1)");
+        wait_sweep();
+        continue;
+      end
+
+      view_ps = cfg_edge_after(sweep_end_ps + CFG_PERIOD_PS, byte_ps[0]);
+      foreach (byte_ps[k]) begin
+        offset = floor_div(byte_ps[k] - view_ps, CFG_PERIOD_PS);
+        if (offset >= -SWEEP_EDGE_SPAN && offset <= SWEEP_EDGE_SPAN)
+          landed[int'(offset)] = 1'b1;
+        if (byte_ps[k] < view_ps && status[k] != STATUS_RESET)
+          fail($sformatf("counter write taken %0d cfg_clk edges before the node sees the end of the sweep answered OK (section 6.1)",
+                         -offset));
+        else if (byte_ps[k] >= view_ps && status[k] != STATUS_OK)
+          fail($sformatf("counter write taken %0d cfg_clk edges after the node sees the end of the sweep answered RESET (section 6.1)",
+                         offset));
+      end
+
+      // The first write taken holds, and the RESET ones made nothing
+      for (int c = 0; c < COUNTERS && c < status.size(); c++) begin
+        read_raw(ADDR_VECTORS_IN + 16'(c), seen);
+        value = (ADDR_VECTORS_IN + 16'(c) == taken_addr) ? taken_value : 32'h0;
+        if (seen !== value)
+          fail($sformatf("%s reads %08h after %0d writes answered RESET and one taken, expected %08h (section 6.1)",
+                         counter_name[c], seen, status.size() - 1, value));
+      end
+      sb.settle_counter(taken_addr, taken_value);
+      if (verbose)
+        $display("[%0t] sweep end trial %0d: %0d writes, last bytes from %0d edges after the view's",
+                 $realtime, trial, status.size(), floor_div(byte_ps[0] - view_ps, CFG_PERIOD_PS));
+    end
+    for (int k = -SWEEP_EDGE_SPAN; k <= SWEEP_EDGE_SPAN; k++)
+      if (!landed.exists(k))
+        fail($sformatf("testbench: no counter write's last byte fell %0d cfg_clk edges from the node's view of the end of the sweep",
+                       k));
+    check_counters();
+  endtask
+
+  // ==========================================================================
   // Model counterexamples: configuration ring
   // ==========================================================================
   // Write A is captured while a stopped sink holds the pipeline, and a ring
diff -ruN a/tb/fs_ref_model.sv b/tb/fs_ref_model.sv
--- a/tb/fs_ref_model.sv
+++ b/tb/fs_ref_model.sv
@@ -16,6 +16,7 @@
   localparam int ACTIONS      = 64;
   localparam int CONDITIONS   = 4;
   localparam int GLOBALS      = 8;
+  localparam int COUNTERS     = 6;
   localparam int BUFFER_SLOTS = 64;
   localparam int SWEEP_CYCLES = 128;
 
@@ -202,11 +203,15 @@
   function automatic bit register_writable(logic [15:0] addr);
     case (register_kind(addr))
       REG_GLOBAL, REG_HASH_SEED, REG_FIELD_SELECT, REG_CONTEXT_INDEX,
-      REG_KEY_SELECT, REG_CONDITION, REG_TRANSITION, REG_ACTION: return 1'b1;
+      REG_COUNTER, REG_KEY_SELECT, REG_CONDITION, REG_TRANSITION, REG_ACTION: return 1'b1;
       default: return 1'b0;
     endcase
   endfunction
 
+  function automatic int counter_number(logic [15:0] addr);
+    return int'(addr - ADDR_VECTORS_IN);
+  endfunction
+
   // A write to HASH_SEED or KEY_SELECT12 changes the key or index of every
   // flow, and clears every context entry (section 5.4)
   function automatic bit changes_keys(logic [15:0] addr);
@@ -564,6 +569,19 @@
     longint   new_flows;
     longint   replacements;
 
+    // Counters: the value written and the events counted up to the write.
+    // A write that traffic could meet leaves its counter open until the
+    // bench reads it back with nothing inside.
+    logic [31:0] counter_base      [COUNTERS];
+    longint      counter_mark_low  [COUNTERS];
+    longint      counter_mark_high [COUNTERS];
+    bit          counter_open      [COUNTERS];
+    bit          counter_writing   [COUNTERS];
+    longint      counter_write_in  [COUNTERS];
+
+    // Kinds of the last vector matched at the output
+    result_t     last_result;
+
     logic [31:0] context_index;
     context_t    context_copy;
     bit          context_copy_known;
@@ -595,6 +613,13 @@
       hits               = 0;
       new_flows          = 0;
       replacements       = 0;
+      foreach (counter_base[c]) begin
+        counter_base[c]      = '0;
+        counter_mark_low[c]  = 0;
+        counter_mark_high[c] = 0;
+        counter_open[c]      = 1'b0;
+        counter_writing[c]   = 1'b0;
+      end
       context_index      = '0;
       context_copy       = '0;
       context_copy_known = 1'b1;
@@ -619,6 +644,12 @@
                              && (flows[index].hypotheses.size() == 1);
         context_copy = stored_context(index, 0);
       end
+      if (register_kind(addr) == REG_COUNTER) begin
+        set_counter(counter_number(addr), data);
+        counter_writing[counter_number(addr)]  = 1'b1;
+        counter_write_in[counter_number(addr)] = vectors_in;
+        counter_open[counter_number(addr)]     = (in_flight() != 0);
+      end
       if (changes_keys(addr)) begin
         key_write       = 1'b1;
         key_committed   = 1'b0;
@@ -650,6 +681,12 @@
         return;
       if (writes_done < writes_started)
         writes_done++;
+      foreach (counter_writing[c])
+        if (counter_writing[c]) begin
+          if (vectors_in != counter_write_in[c])
+            counter_open[c] = 1'b1;
+          counter_writing[c] = 1'b0;
+        end
       if (!key_write)
         return;
       if (!key_committed) begin
@@ -689,15 +726,66 @@
       return flows[index].hypotheses[h].ctx;
     endfunction
 
+    // ------------------------------------------------------------------------
+    // Counters
+    // ------------------------------------------------------------------------
+    function void counter_events(int c, output longint low, output longint high);
+      case (c)
+        0:       low = vectors_in;
+        1:       low = vectors_out;
+        2:       low = hits;
+        3:       low = new_flows;
+        4:       low = replacements;
+        default: begin
+          transitions_range(low, high);
+          return;
+        end
+      endcase
+      high = low;
+    endfunction
+
+    function void set_counter(int c, logic [31:0] value);
+      counter_base[c] = value;
+      counter_events(c, counter_mark_low[c], counter_mark_high[c]);
+      counter_open[c] = 1'b0;
+    endfunction
+
+    // A counter value read back by the bench
+    function void settle_counter(logic [15:0] addr, logic [31:0] value);
+      set_counter(counter_number(addr), value);
+      counter_open[counter_number(addr)] = (in_flight() != 0);
+    endfunction
+
+    // A counter written outside the scoreboard while vectors flow
+    function void open_counter(logic [15:0] addr);
+      counter_open[counter_number(addr)] = 1'b1;
+    endfunction
+
+    // Value range of a counter as the first value and the width above it
+    function void counter_window(int c, output logic [31:0] first, output longint span,
+                                 output bit known);
+      longint low;
+      longint high;
+      counter_events(c, low, high);
+      first = counter_base[c] + 32'(low - counter_mark_high[c]);
+      span  = (high - counter_mark_low[c]) - (low - counter_mark_high[c]);
+      known = !counter_open[c] && !counter_writing[c] && in_flight() == 0;
+    endfunction
+
+    function void transitions_window(output logic [31:0] first, output longint span,
+                                     output bit known);
+      counter_window(COUNTERS - 1, first, span, known);
+    endfunction
+
     function bit pending_write();
       return writes_started != writes_done;
     endfunction
 
     // Expected read data, with known at 0 where traffic in flight leaves it open
     function logic [31:0] read(logic [15:0] addr, output bit known);
-      context_t c;
-      longint   low;
-      longint   high;
+      context_t    c;
+      logic [31:0] first;
+      longint      span;
       known = 1'b1;
       case (register_kind(addr))
         REG_CONTEXT_INDEX: return context_index;
@@ -707,19 +795,9 @@
           return context_word(c, int'(addr[2:0]));
         end
         REG_COUNTER: begin
-          known = (in_flight() == 0);
-          case (addr)
-            ADDR_VECTORS_IN:    return 32'(vectors_in);
-            ADDR_VECTORS_OUT:   return 32'(vectors_out);
-            ADDR_HITS:          return 32'(hits);
-            ADDR_NEW_FLOWS:     return 32'(new_flows);
-            ADDR_REPLACEMENTS:  return 32'(replacements);
-            default: begin
-              transitions_range(low, high);
-              known = known && (low == high);
-              return 32'(low);
-            end
-          endcase
+          counter_window(counter_number(addr), first, span, known);
+          known = known && (span == 0);
+          return first;
         end
         default: return latest().read(addr);
       endcase
@@ -871,6 +949,7 @@
       f.hypotheses.delete();
       foreach (kept[k])
         f.hypotheses.push_back(kept[k].after);
+      last_result   = kept[0].result;
       hits         += kept[0].result.hit;
       new_flows    += kept[0].result.fresh;
       replacements += kept[0].result.replace;
