===========================================================
r20: whole sign-off run of release 1.3.1 (S10)
===========================================================

1. The testbench's response windows
===================================

Run S9 (run record r18) ended ``SIGNOFF OPEN`` on the ring run at
1.111 ns. The testbench expected the first response byte of a HASH_SEED or
KEY_SELECT12 write on exactly edge n+22 of ``cfg_clk``, a figure that
holds at 1.176 ns only, and it drove 1.112 ns when given 1.111 ns, since
its half period rounded to the 1 ps grid.

The testbench now drives ``core_clk`` at exactly the period it is given,
with half periods of 555 and 556 ps at 1.111 ns, and derives every
response window at run time from the step counts of interface 5.5 and the
two driven periods. The capture follows edge n+1 by more than two and at
most three ``core_clk`` periods, the access ends a fixed number of
``core_clk`` edges after the capture, and the first response byte comes
on edge n+6 plus the whole ``cfg_clk`` periods in the time from edge n+1
to the end. The window is the set of edges between the earliest and the
latest end, so it is never wider than the table allows. A HASH_SEED or
KEY_SELECT12 write therefore ends over 138 and at most 139 ``core_clk``
periods after edge n+1 (153.319 to 154.429 ns at 1.111 ns), and not 139
to 140 as interface 5.5 gave before. The section's text was corrected and
now holds a table of each access's end and response edge at both periods
of the grade. The constants that count edges of one clock
(``CAPTURE_CFG_EDGES`` 1, ``CAPTURE_CORE_EDGES`` 4, ``INGRESS_CLOSE_EDGES``
3) do not depend on the ratio and were kept. The check of each timed
request and its message are unchanged.

The derived windows, as the ring run prints them, are listed below in
edges after edge n.

.. list-table::
   :header-rows: 1

   * - Window
     - 1.111 ns
     - 1.150 ns
     - 1.160 ns
     - 1.176 ns
   * - Register access
     - 6 to 6
     - 6 to 6
     - 6 to 6
     - 6 to 6
   * - ACTION read, ACTION word 7 write, CONTEXT_INDEX write
     - 7 to 7
     - 7 to 7
     - 7 to 7
     - 7 to 7
   * - HASH_SEED or KEY_SELECT12 write
     - 21 to 21
     - 21 to 21
     - 22 to 22
     - 22 to 22
   * - Register write while vectors flow
     - 6 to 7
     - 6 to 7
     - 6 to 7
     - 6 to 7

At 1.176 ns the clear window equals the released one (22 to 22). The
reading of 139 to 140 periods would give 21 to 22 at 1.150 ns, so the runs
at 1.150 and 1.160 ns tell the two derivations apart. At exactly 1.111 ns
the earliest end of a macro access falls on edge n+2 itself, which then
meets the change, so its byte comes on edge n+7 as at 1.176 ns. That
holds only on the simulation's 1 ps grid, and at 1.110 ns the window
would be 6 to 7. Between 1.152 and 1.159 ns the clear window is 21 to 22.

A new bad input (``tests/cases/context_clear_late.patch``, a
``[[fault]]`` of the sign-off configuration) starts the context clear of a
HASH_SEED or KEY_SELECT12 write 9 ``core_clk`` cycles late, one
``cfg_clk`` period, in the configuration agent, and leaves the reset
sweep, which shares its row counter, as it is. It must fail
``bench:run/test=ring,seed=6``.

The testbench's whole diff against release 1.2 is given in section 6.
Release 1.3 did not change the file.

One-off runs at other periods were made on copies of the working tree
(for S10's netlists, of S10's clone and build) with the period of
``design.json`` changed, each with
``signoff run signoff/flow_stage.toml --only ... -j 4`` into a folder of
its own. The results are listed below.

.. list-table::
   :header-rows: 1

   * - Run
     - Period
     - Result
   * - Whole bench on the RTL
     - 1.176 ns
     - bench 16 of 16 passed
   * - Whole bench on the RTL (the ring run among them)
     - 1.150 ns
     - bench 16 of 16 passed, clear window 21 to 21
   * - Whole bench on the RTL (the ring run among them)
     - 1.160 ns
     - bench 16 of 16 passed, clear window 22 to 22
   * - The new fault
     - 1.176 ns
     - faults 2 of 2 passed, caught by the ring run (below)
   * - Gatesim, both netlists of S9's layout, every run
     - 1.176 ns
     - gatesim 24 of 24 passed, clear window 22 to 22
   * - Gatesim, both netlists of S10, every run (the ring run among them)
     - 1.176 ns
     - gatesim 24 of 24 passed, clear window 22 to 22

The fault at 1.176 ns failed the ring run with:

.. code-block:: none

   BENCH FAIL at 125338.700 ns: command 2 at 0011: first response byte offered 23 edges after the last request byte, expected 22 to 22 (section 5.5)

Before the change the unchanged testbench failed at 1.111 ns with
``offered 21 edges ... expected 22 to 22``. In an uncommitted copy of the
testbench, 3000 timed requests a period with random gaps gave the edge of
the table for the phase of every request at all four periods. That copy
is not part of any check.

2. South pins and clock roots
=============================

In S9 the root buffer of the ``cfg_clk`` tree stood at x = 88.344 um,
about 70 um east of its port at x = 19.356 um, and the port drove the wire
to it (9.85 fF of its 11.02 fF in the slow model). The clock tree log and
the placement give the cause. The ring node's 487 cells and all 108
``cfg_clk`` registers lie at x = 162.4 to 180.6 um, east of the action
memory, already in the placement without pins. The pin placer had put the
ring, ``cfg_clk`` and chain 0 pins in the south-west group, from 3.2 to
19.4 um, and the tree builder then placed its first buffer between the
port and the registers (S9's clock tree stage:
``clkbuf_0_cfg_clk BUFx10 (88.34, 7.56)`` driving ``clkbuf_1_0__f_cfg_clk``
at x = 171.07 um). Every ring signal crossed the die under the south macro
row. The ``core_clk`` tree's first buffer stood beside its port, which the
pin placer had put at x = 174.300 um.

The floorplan now places every south pin by name at a place that the
plan fixes (section 7.3) from the logic that it serves: ``core_clk`` at
x = 113.004 um, at the foot of the pin channel below the tree's top
buffer, the ring group from 167.004 to 169.404 um beside the ring node,
with ``cfg_clk`` at 169.212 um, and the test group from 175.020 to
176.556 um beside the reset synchronizers and the test-mode bypass, on
every second M5 track. The floorplan check's new item
``south_pin_places`` holds each pin to its track, and a bad input that
moves ``core_clk`` by two tracks fails it. After the tree is built, the
clock tree stage places each clock's root buffer on the core's nearest row
beside its port. Where the tree builder hung several buffers on the port,
as it did on ``core_clk`` with the new pin (a leaf and two first-level
buffers), a BUFx12f is inserted to drive them.

.. code-block:: none

   clock: core_clk port drove 3 cells, root buffer clock_root_core_clk (BUFx12f_ASAP7_75t_L) beside it at (112.482, 2.160) um
   clock: cfg_clk port drove 1 cells, root buffer clkbuf_0_cfg_clk (BUFx12_ASAP7_75t_L) beside it at (168.750, 2.160) um
   clock: core_clk root buffer clock_root_core_clk 3.30 um from its port
   clock: cfg_clk root buffer clkbuf_0_cfg_clk 3.46 um from its port

3. Other changes
================

* ``make signoff`` runs the target cases among its own checks.
* The ECO stage stops on a missing setup, hold or slew margin with
  ``eco: the block repairs the routed block but sets no <name>``, and a
  new route case unsets ``slew_margin``.
* The clock tree stage measures each macro branch's band of advance on
  its own layout after the repair, from the worst path into and out of
  the branch's macros at each pin, with setup at the stage's 70 ps reserve
  at SS and hold at the 10 ps margin at SS and FF, and stops when a
  branch's tolerance is wider than its half band. A new route case with a
  tolerance of 20 ps stops there (on S9's layout: ``the tolerance of 20 ps
  is wider than the half band of advance of branch 10, 15.3 ps``).
* The plan's gate enable budget (section 6.1) is measured at 1.111 ns on
  S10's final layout.
* The seam skew limits were derived again on a trial build of the same
  layout before S10 (section 4).

4. S10
======

S10 is ``make signoff THREADS=10 SIGNOFF_FLAGS=--record`` from a clean
clone of commit 056d22a, with an empty ``build/``. The sign-off command
ended:

.. code-block:: none

   PASS  coverage     3 of 3 items passed, 821 s
   PASS  bench        16 of 16 items passed, 888 s
   PASS  power        4 of 4 items passed, 1558 s
   PASS  gatesim      24 of 24 items passed, 1825 s
   PASS  mutants      2 of 2 items passed, 1995 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       2 of 2 items passed, 110 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=99.203 period_ns=1.111 setup_slack_ns=0.10026 hold_slack_ns=0.006036 ... energy_per_cycle_pj=110.21
   SIGNOFF PASS flow_stage: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The goals read ``energy_per_cycle_pj | 110.21 (at most 116.9)`` and
``period_ns | 1.111 (at most 1.111)``. Coverage reached 99.387% of lines
(648 of 652) and 98.876% of branches (264 of 267), and the mutants 29 of
30 and 20 of 20, with the one survivor of release 1.2
(``u_config.g_counter[4].u_counter.high[9]`` stuck at 0). The faults
check caught the new bad input on the ring run at 1.111 ns:

.. code-block:: none

   caught by bench:run/test=ring,seed=6: BENCH FAIL at 125278.700 ns: command 2 at 0011: first response byte offered 22 edges after the last request byte, expected 21 to 21 (section 5.5)

Setup and hold by mode and corner, on the command's own extraction with
5% OCV, are listed below against S9 (ps). TNS is 0 in every mode and
corner.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, S9
     - Setup, S10
     - Hold, S9
     - Hold, S10
   * - func
     - SS
     - +109.9
     - +100.3
     - +29.6
     - +25.5
   * - func
     - TT
     - +280.5
     - +276.8
     - +18.6
     - +16.4
   * - func
     - FF
     - +339.5
     - +343.2
     - +6.7
     - +6.0
   * - shift
     - SS
     - +649.7
     - +646.1
     - +29.6
     - +25.5
   * - shift
     - TT
     - +805.6
     - +798.3
     - +18.6
     - +16.4
   * - shift
     - FF
     - +889.2
     - +883.5
     - +6.7
     - +6.0

The worst setup path at SS now runs inside the update ALUs
(``u_back.g_alu[1].u_alu.x_subtract`` to ``u_back.w_regs[2]``). S9's worst,
the write flag of packet buffer macro 2 into its write clock gate, meets
setup by 110.3 ps on S10's layout with the flow's extraction (plan,
section 6.1). The registers' mean clock arrival at SS fell from 295.4 to
269.4 ps (``core_clk``) and from 139.9 to 65.9 ps (``cfg_clk``), because
each tree's root buffer now stands at its port and the ``core_clk`` port
sits below the tree's top. The shorter common path moves the skew between
register groups, and the worst register pair lost 9.6 ps at SS. The
reserves of every stage are still met. The worst slew at SS is 270.8 ps
(limit 320 ps). The port registers of ``core_clk`` lie within 6.1 ps of
their mean arrival at SS (10.5 ps in S9), against the command's limit of
55.6 ps.

Power over the vector phase at 1.111 ns, 42,300 to 53,400 ns, is listed
below. The cell groups are summed from the command's per-instance power
table, and the macros are the rest of the total.

.. list-table::
   :header-rows: 1

   * - Figure
     - S9
     - S10
   * - Clock (mW)
     - 3.77
     - 3.87
   * - Sequential (mW)
     - 9.59
     - 9.61
   * - Combinational (mW)
     - 9.68
     - 9.17
   * - Macro (mW)
     - 76.26
     - 76.55
   * - Total (mW)
     - 99.31
     - 99.20
   * - Energy per cycle (pJ)
     - 110.33
     - 110.21
   * - Leakage, within the groups (mW)
     - 2.72
     - 2.72
   * - Drop on VDD
     - 1.030%, 7.21 mV at u_buffer.u_macro0
     - 1.031%, 7.22 mV at u_buffer.u_macro0
   * - Drop on VSS
     - 1.010%, 7.07 mV at u_buffer.u_macro0
     - 1.011%, 7.08 mV at u_buffer.u_macro0

The project's own checks on the final layout are compared with S9's
below.

.. list-table::
   :header-rows: 1

   * - Figure
     - S9
     - S10
   * - Starting utilization
     - 52.29%
     - 52.29%
   * - Placed instances (21 macros, taps left out)
     - 50,929
     - 50,219
   * - Cells without fill and taps, final
     - 54,024
     - 53,483
   * - Setup WNS at SS after placement, reserve 118 ps
     - +169.9
     - +166.0
   * - Setup WNS at SS after the clock tree, reserve 70 ps
     - +95.0
     - +94.1
   * - Hold WNS at FF after the clock tree
     - +5.1
     - +2.1
   * - Setup WNS at SS, final, flow's extraction
     - +112.2
     - +104.5
   * - Hold WNS at FF, final, flow's extraction
     - +8.2
     - +7.6
   * - GR stage delay within 10% of extracted, nets over 20 um
     - 98.3%
     - 98.6%
   * - GR WNS against extracted WNS
     - 19.9 ps
     - 8.2 ps
   * - M7 use
     - 9.0%
     - 9.3%
   * - ``core_clk`` port registers from their mean, SS (sign-off command)
     - 10.5 ps
     - 6.1 ps
   * - ``cfg_clk`` root buffer from its port
     - about 70 um
     - 3.46 um
   * - ``core_clk`` root buffer from its port
     - beside it
     - 3.30 um
   * - Macro clock pins ahead of the registers' mean, clock tree / final
     - 46.1 to 56.2 / 50.0 to 60.1 ps
     - 44.6 to 57.3 / 51.1 to 62.2 ps
   * - Seam skew limits, ``core_clk`` / ``cfg_clk``
     - 75 / 252 ps
     - 82 / 154 ps

.. code-block:: none

   PASS  south_pin_places    44 south pins on their planned M5 tracks
   PASS  rc_stage_delay                98.6 % of 7147 nets of 20 um or more within 10 % of the extracted stage delay, limit 90 %
   PASS  rc_wns                        SS setup WNS +96.3 ps estimated, +104.5 ps extracted, 8.2 ps apart, limit 30 ps
   PASS  placed_instances              50219 (21 macros), -481 against the planned 50700 +- 1500, 4974 taps, 0 end caps and 0 fill cells left out
   PASS  hold_cts_fast                 FF hold WNS +2.1 ps (TNS 0.0 ps), met at 0 or more

The RC correlation was checked again on S10 with the layer values of
run record r03, which were not fitted again. Both limits hold, with the
global route's WNS 8.2 ps from the extracted one.

5. Macro branches and their bands
=================================

The clock tree stage's branch report of S10 gives each branch's final
error against its aim of 50 ps of advance, within the tolerance of 15 ps,
and the band of advance that its own layout leaves (setup at the 70 ps
reserve at SS, hold at the 10 ps margin at SS and FF, both modes). Every
branch converged after one pass and two trim passes, and every pin lies
well inside its band.

.. list-table::
   :header-rows: 1

   * - Branch
     - Macros
     - Error (ps)
     - Advance (ps)
     - Band of advance (ps)
     - Half band (ps)
   * - 0
     - Packet buffer 2 and 3
     - +4.3
     - 45.7 to 46.6
     - 19.8 to 187.6
     - 30.2
   * - 1
     - Packet buffer 0 and 1
     - +5.4
     - 44.6 to 45.6
     - 20.0 to 226.2
     - 30.0
   * - 2
     - Banks 2 and 3, macro 3
     - -7.3
     - 56.6 to 57.3
     - -79.8 to 177.8
     - 127.8
   * - 3
     - Banks 2 and 3, macro 2
     - -3.6
     - 53.0 to 53.6
     - -52.3 to 215.7
     - 102.3
   * - 4
     - Banks 2 and 3, macro 1
     - -5.5
     - 54.6 to 55.5
     - -48.4 to 166.1
     - 98.4
   * - 5
     - Banks 2 and 3, macro 0
     - -2.4
     - 51.7 to 52.4
     - -39.0 to 150.0
     - 89.0
   * - 6
     - Banks 0 and 1, macro 3
     - -3.2
     - 52.8 to 53.2
     - -32.8 to 200.1
     - 82.8
   * - 7
     - Banks 0 and 1, macro 2
     - -3.2
     - 52.3 to 53.2
     - -53.5 to 202.3
     - 103.5
   * - 8
     - Banks 0 and 1, macro 1
     - +3.3
     - 46.7 to 47.4
     - -10.3 to 81.8
     - 31.8
   * - 9
     - Banks 0 and 1, macro 0
     - +2.3
     - 47.7 to 48.5
     - -20.5 to 167.9
     - 70.5
   * - 10
     - Action memory
     - +3.0
     - 47.0
     - 32.0 to 90.7
     - 18.0

.. code-block:: none

   Bands after repair, setup reserve 70 ps at slow, hold margin 10 ps at slow and fast, both modes: narrowest half band 18.0 ps at branch 10, every tolerance within its branch's half band

The errors lie within 7.3 ps of the aim (S9: 6.2 ps). The narrowest half
band is the action memory's, 18.0 ps, against 15.3 ps on S9, so the 15 ps
tolerance still holds at every branch. The branches whose taps hang on
the ``core_clk`` port's net stand beside the port with the root buffer,
and the others hang on the root buffer's net.

6. The seam check
=================

The seam check ran again on S10's views, with its skew limits derived
again on a build of the same layout before S10, by the rule of
``block.mk`` (least hold bound at FF, rounded down, less 5 ps). The
bounds are 87.2 ps on ``core_clk`` (header forward, the second copy
later) and 159.7 ps on ``cfg_clk`` (ring forward), so the published limits
are 82 ps and 154 ps, against 75 and 252 ps from S9. The ``cfg_clk``
bound fell with the tree's insertion delay. With the limits applied the
least seam slack is +5.2 ps (``core_clk``) and +5.7 ps (``cfg_clk``). The
check caught its four bad inputs.

.. code-block:: none

   PASS  skew_limit_func_core_clk      published 82 ps, bound 87.2 ps later and 128.9 ps earlier
   PASS  skew_limit_func_cfg_clk       published 154 ps, bound 159.7 ps later and 171.2 ps earlier
   PASS  skew_func_core_clk_later      82 ps later: hold +5.2 ps, header forward at u_second/hdr_in_tdata[32]
   PASS  skew_func_cfg_clk_later       154 ps later: hold +5.7 ps, ring forward at u_second/ring_in_data[7]
   seam cases: 4 passed, 0 failed

7. Own checks, time and what was not run
========================================

Every own check of ``make signoff`` passed in S10 (``own checks on the final layout: 0 failed``): the
floorplan check on the final layout with the new ``south_pin_places``
item, the setup reserves, cell lists, M7 use, size, port clocks and RC
correlation, the target cases (7 of 7 caught), the scan shift and reset
simulations, the reset paths and equivalence of the final netlist, the
hand-off views with their check and its nine bad inputs, the seam check
with its four, the route cases (13 of 13 caught, the two new ones among them), and the period files
with the power window read again from the workload run. S10 took
93 minutes at 10 threads, with a CI rehearsal and other sessions
running beside it for part of the time. The CI rehearsal of commit
854b925 (``make test`` from a clean clone with an empty home folder, 4
threads) passed 14 of 14 steps in 25 minutes.

Not run: the sign-off command at any period but 1.111 ns (the one-off
runs of section 1 cover the bench at 1.150, 1.160 and 1.176 ns, gatesim at
1.176 ns and the new fault at 1.176 ns), gatesim at 1.150 and 1.160 ns,
coverage and mutants at 1.176 ns, and a fit of the layer RC values. No top
was built with the block.

8. Testbench diff against release 1.2
=====================================

The whole output of ``git diff v1.2 -- tb/flow_stage_tb.sv`` at commit
056d22a is given below.

.. code-block:: diff

   diff --git a/tb/flow_stage_tb.sv b/tb/flow_stage_tb.sv
   index b2bcfcf..3c6211a 100644
   --- a/tb/flow_stage_tb.sv
   +++ b/tb/flow_stage_tb.sv
   @@ -10,15 +10,25 @@ module flow_stage_tb;
      // ==========================================================================
      // Clocks
      // ==========================================================================
   -  real  core_period = 1.176;
   -  logic core_clk    = 1'b0;
   -  logic cfg_clk     = 1'b0;
   +  localparam longint CFG_PERIOD_PS = 10000;

   +  real    core_period = 1.176;
   +  longint core_period_ps;
   +  logic   core_clk    = 1'b0;
   +  logic   cfg_clk     = 1'b0;
   +
   +  // Half of an odd period in ps would round at the 1 ps precision (1.112 ns
   +  // driven for 1.111), so the two halves differ by 1 ps and the period is
   +  // driven exactly.
      initial begin
        if (!$value$plusargs("period_ns=%f", core_period))
          core_period = 1.176;
   +    core_period_ps = longint'(core_period * 1000.0);
        /* verilator lint_off ZERODLY */
   -    forever #(core_period / 2.0) core_clk = ~core_clk;
   +    forever begin
   +      #(real'(core_period_ps / 2) / 1000.0) core_clk = 1'b1;
   +      #(real'(core_period_ps - core_period_ps / 2) / 1000.0) core_clk = 1'b0;
   +    end
        /* verilator lint_on ZERODLY */
      end

   @@ -26,7 +36,7 @@ module flow_stage_tb;
      // core clock's
      initial begin
        #3.7;
   -    forever #5.0 cfg_clk = ~cfg_clk;
   +    forever #(real'(CFG_PERIOD_PS / 2) / 1000.0) cfg_clk = ~cfg_clk;
      end

      // ==========================================================================
   @@ -682,15 +692,69 @@ module flow_stage_tb;
        @(posedge cfg_clk);
      endtask

   -  // Access timing (section 5.5), in edges after the one that takes the last
   -  // byte of a request, or after its capture
   -  localparam int CAPTURE_CFG_EDGES      = 1;
   -  localparam int CAPTURE_CORE_EDGES     = 4;
   -  localparam int INGRESS_CLOSE_EDGES    = 3;
   -  localparam int RESPONSE_EDGES         = 6;
   -  localparam int MACRO_RESPONSE_EDGES   = 7;
   -  localparam int CLEAR_RESPONSE_EDGES   = 22;
   -  localparam int FLOWING_RESPONSE_EDGES = 7;
   +  // Access steps (section 5.5), in edges of the step's clock. A step of N or
   +  // N+1 edges through a synchronizer is given as N+1.
   +  localparam int CAPTURE_CFG_EDGES   = 1;
   +  localparam int CAPTURE_CORE_EDGES  = 4;
   +  localparam int INGRESS_CLOSE_EDGES = 3;
   +  localparam int ISSUE_STOP_EDGES    = 2;
   +  localparam int ACCESS_EDGES        = 4;
   +  localparam int CLEAR_ACCESS_EDGES  = 6;
   +  localparam int MACRO_END_EDGES     = 3;
   +  localparam int CLEAR_END_EDGES     = 130;
   +  localparam int RESPONSE_CFG_EDGES  = 6;
   +
   +  // Register access behind flowing vectors
   +  localparam int PIPELINE_EXIT_EDGES = 6;
   +  localparam int EMPTY_ACCESS_EDGES  = 2;
   +
   +  // Both clocks move on the 1 ps grid, so an edge that does not meet a
   +  // change comes at least 1 ps after it
   +  localparam longint TIME_STEP_PS = 1;
   +
   +  // Response edges after edge n
   +  typedef struct {
   +    int first;
   +    int last;
   +  } edge_window_t;
   +
   +  // A synchronized step ends on the first edge later than N-1 periods after
   +  // the change, so an access that ends end_ps after edge n+1 is answered on
   +  // edge n+6 plus the whole cfg_clk periods in end_ps.
   +  function automatic int response_edge(longint end_ps);
   +    return CAPTURE_CFG_EDGES + int'(end_ps / CFG_PERIOD_PS) + RESPONSE_CFG_EDGES - 1;
   +  endfunction
   +
   +  // Window over every phase for an access that ends least to most core_clk
   +  // edges after its capture. The capture follows edge n+1 by more than two
   +  // core_clk periods and by at most three.
   +  function automatic edge_window_t access_window(int least, int most);
   +    edge_window_t window;
   +    longint       earliest_ps;
   +    longint       latest_ps;
   +    earliest_ps  = longint'(CAPTURE_CORE_EDGES - 2 + least) * core_period_ps + TIME_STEP_PS;
   +    latest_ps    = longint'(CAPTURE_CORE_EDGES - 1 + most) * core_period_ps;
   +    window.first = response_edge(earliest_ps);
   +    window.last  = response_edge(latest_ps);
   +    return window;
   +  endfunction
   +
   +  function automatic edge_window_t register_window();
   +    return access_window(ACCESS_EDGES, ACCESS_EDGES);
   +  endfunction
   +
   +  function automatic edge_window_t macro_window();
   +    return access_window(ACCESS_EDGES + MACRO_END_EDGES, ACCESS_EDGES + MACRO_END_EDGES);
   +  endfunction
   +
   +  function automatic edge_window_t clear_window();
   +    return access_window(CLEAR_ACCESS_EDGES + CLEAR_END_EDGES, CLEAR_ACCESS_EDGES + CLEAR_END_EDGES);
   +  endfunction
   +
   +  // Last issue, pipeline exit, access
   +  function automatic edge_window_t flowing_window();
   +    return access_window(ACCESS_EDGES, ISSUE_STOP_EDGES + PIPELINE_EXIT_EDGES + EMPTY_ACCESS_EDGES);
   +  endfunction

      // Returns once the core side has captured the request whose last byte the
      // current cfg_clk edge took
   @@ -702,7 +766,7 @@ module flow_stage_tb;
      // One request through the scoreboard, with the edges from the one that
      // takes its last byte to the first that offers its response
      task automatic timed_request(logic [3:0] command, logic [15:0] addr, logic [31:0] data,
   -                               int first, int last);
   +                               edge_window_t window);
        logic [31:0] ignored;
        longint      count;
        int          edges;
   @@ -720,9 +784,9 @@ module flow_stage_tb;
            end
          end
        join
   -    if (edges < first || edges > last)
   +    if (edges < window.first || edges > window.last)
          fail($sformatf("command %0h at %04h: first response byte offered %0d edges after the last request byte, expected %0d to %0d (section 5.5)",
   -                     command, addr, edges, first, last));
   +                     command, addr, edges, window.first, window.last));
      endtask

      // A read outside the scoreboard, for values that only the ports can settle
   @@ -1533,31 +1597,31 @@ module flow_stage_tb;
        section("access timing");
        // Register, macro and clear accesses to an empty block, then register
        // writes while vectors flow into a ready sink
   -    timed_request(CMD_READ, ADDR_GLOBAL, 32'h0, RESPONSE_EDGES, RESPONSE_EDGES);
   -    timed_request(CMD_WRITE, ADDR_GLOBAL + 16'd1, rng.next(), RESPONSE_EDGES, RESPONSE_EDGES);
   -    timed_request(CMD_READ, ADDR_VECTORS_IN, 32'h0, RESPONSE_EDGES, RESPONSE_EDGES);
   -    timed_request(CMD_WRITE, ADDR_INFO, rng.next(), RESPONSE_EDGES, RESPONSE_EDGES);
   -    timed_request(CMD_READ, 16'h0040, 32'h0, RESPONSE_EDGES, RESPONSE_EDGES);
   -    timed_request(CMD_READ, ADDR_TRANSITION + 16'd6, 32'h0, RESPONSE_EDGES, RESPONSE_EDGES);
   -    timed_request(CMD_WRITE, ADDR_TRANSITION + 16'd7, rng.next(), RESPONSE_EDGES, RESPONSE_EDGES);
   -    timed_request(CMD_WRITE, ADDR_ACTION + 16'(8*3), rng.next(), RESPONSE_EDGES, RESPONSE_EDGES);
   -    timed_request(CMD_READ, ADDR_ACTION + 16'(8*3 + 2), 32'h0, MACRO_RESPONSE_EDGES,
   -                  MACRO_RESPONSE_EDGES);
   -    timed_request(CMD_WRITE, ADDR_ACTION + 16'(8*3 + 7), rng.next(), MACRO_RESPONSE_EDGES,
   -                  MACRO_RESPONSE_EDGES);
   -    timed_request(CMD_WRITE, ADDR_CONTEXT_INDEX, rng.next(), MACRO_RESPONSE_EDGES,
   -                  MACRO_RESPONSE_EDGES);
   -    timed_request(CMD_WRITE, ADDR_HASH_SEED, rng.next(), CLEAR_RESPONSE_EDGES, CLEAR_RESPONSE_EDGES);
   +    $display("access windows at core_clk %0d ps: register %0d to %0d, macro %0d to %0d, clear %0d to %0d, flowing %0d to %0d",
   +             core_period_ps, register_window().first, register_window().last,
   +             macro_window().first, macro_window().last, clear_window().first, clear_window().last,
   +             flowing_window().first, flowing_window().last);
   +    timed_request(CMD_READ, ADDR_GLOBAL, 32'h0, register_window());
   +    timed_request(CMD_WRITE, ADDR_GLOBAL + 16'd1, rng.next(), register_window());
   +    timed_request(CMD_READ, ADDR_VECTORS_IN, 32'h0, register_window());
   +    timed_request(CMD_WRITE, ADDR_INFO, rng.next(), register_window());
   +    timed_request(CMD_READ, 16'h0040, 32'h0, register_window());
   +    timed_request(CMD_READ, ADDR_TRANSITION + 16'd6, 32'h0, register_window());
   +    timed_request(CMD_WRITE, ADDR_TRANSITION + 16'd7, rng.next(), register_window());
   +    timed_request(CMD_WRITE, ADDR_ACTION + 16'(8*3), rng.next(), register_window());
   +    timed_request(CMD_READ, ADDR_ACTION + 16'(8*3 + 2), 32'h0, macro_window());
   +    timed_request(CMD_WRITE, ADDR_ACTION + 16'(8*3 + 7), rng.next(), macro_window());
   +    timed_request(CMD_WRITE, ADDR_CONTEXT_INDEX, rng.next(), macro_window());
   +    timed_request(CMD_WRITE, ADDR_HASH_SEED, rng.next(), clear_window());
        timed_request(CMD_WRITE, ADDR_KEY_SELECT + 16'(KEY_BYTES - 1), sb.latest().key_select[KEY_BYTES - 1],
   -                  CLEAR_RESPONSE_EDGES, CLEAR_RESPONSE_EDGES);
   +                  clear_window());
        flows = new(sb.latest().key_select);
        flows.add_random(rng, 16);
        sink_mode = SINK_READY;
        send_auto(flows, 100000);
        for (int i = 0; i < 8; i++) begin
          core_cycles(20 + rng.below(40));
   -      timed_request(CMD_WRITE, ADDR_GLOBAL + 16'(i), rng.next(), RESPONSE_EDGES,
   -                    FLOWING_RESPONSE_EDGES);
   +      timed_request(CMD_WRITE, ADDR_GLOBAL + 16'(i), rng.next(), flowing_window());
        end
        auto_remaining = 0;
        drain();
   @@ -3063,7 +3127,8 @@ module flow_stage_tb;
        rng = new(seed);
        u_ring.rng = new(seed ^ 32'h5A5A_0001);
        sb  = new();
   -    $display("flow_stage_tb: test %s, seed %0d, core_clk %0.3f ns", test_name, seed, core_period);
   +    $display("flow_stage_tb: test %s, seed %0d, core_clk %0.3f ns", test_name, seed,
   +             real'(core_period_ps) / 1000.0);

        fork
          begin
