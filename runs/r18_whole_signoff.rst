======================================================
r18: whole sign-off runs of the 900 MHz grade (S8, S9)
======================================================

1. S8, stopped
==============

S8 was ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean
clone of commit 1f651a9, the 900 MHz grade with the trimmed macro clock
branch. Its layout stages reached GDS with the flow's own figures of F3b
and better (setup +95.0 ps after the tree, +97.4 ps after routing, hold
+7.3 ps at FF after fill). Every check of the sign-off command that reads
the final netlist could not run:

.. code-block:: none

   ERROR rtl          0 of 1 items passed, 29 s
           error run: yosys exited with 1: .../layout/final.v:68980: ERROR: Cannot add cell `\macro_clock_trim_10_1' because a signal with the same name was already created at .../layout/final.v:7101.7-7101.28!
   ERROR structure    0 of 1 items passed, 29 s
   ERROR crossings    0 of 1 items passed, 29 s
   ERROR equiv        0 of 1 items passed, 57 s
   ERROR power        0 of 1 items passed, 311 s
   ERROR ir           0 of 1 items passed, 311 s

The clock tree stage named each trim cell's input net after the cell
itself, so the written netlist held a wire and a cell of one name, seven
in all. Commit fa01e87 names the nets ``macro_clock_trim_in_*``. S8 was
stopped during its timing sessions, and its other checks were not run.
Trial F4 (commit fa01e87 on F3b's placement, 4 threads) gave the same
figures as S8 at the clock tree and global route (+95.0 and +92.2 ps).

The same day a CI rehearsal of commit 1f651a9 (``make test`` from a clean
clone, 4 threads) ended 13 passed and 1 failed: the front-end sign-off
checks failed on the testbench's ring run at 1.111 ns, which section 3
describes.

2. S9
=====

S9 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean clone
of commit 63ed55f, which holds the fix of S8 and lists the ring run's four
items in ``tb/pending`` (section 3). Its layout stages gave the figures of
F4 and S8. The sign-off command ended:

.. code-block:: none

   OPEN  coverage     1 of 2 items passed, 454 s
   PASS  equiv        6 of 6 items passed, 454 s
   PASS  slack        45 of 45 items passed, 594 s
   OPEN  bench        15 of 16 items passed, 853 s
   PASS  power        4 of 4 items passed, 1782 s
   PASS  clocks       16 of 16 items passed, 1795 s
   PASS  goals        6 of 6 items passed
   PASS  faults       1 of 1 items passed
   N/A   record       figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=99.307 period_ns=1.111 setup_slack_ns=0.10993 hold_slack_ns=0.006652 ... energy_per_cycle_pj=110.33
   SIGNOFF OPEN flow_stage (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, record

The goals read ``energy_per_cycle_pj | 110.33 (at most 116.9)`` and
``period_ns | 1.111 (at most 1.111)``. Setup and hold by mode and corner,
on the command's own extraction with 5% OCV, are listed below against S7
(ps). TNS is 0 in every mode and corner.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, S7 (1.176 ns)
     - Setup, S9 (1.111 ns)
     - Hold, S7
     - Hold, S9
   * - func
     - SS
     - +135.2
     - +109.9
     - +30.5
     - +29.6
   * - func
     - TT
     - +320.4
     - +280.5
     - +18.9
     - +18.6
   * - func
     - FF
     - +394.3
     - +339.5
     - +7.1
     - +6.7
   * - shift
     - SS
     - +686.6
     - +649.7
     - +29.4
     - +29.6
   * - shift
     - TT
     - +852.8
     - +805.6
     - +15.8
     - +18.6
   * - shift
     - FF
     - +942.0
     - +889.2
     - +7.1
     - +6.7

The worst setup path at SS runs from a packet buffer write flag to its
macro's write clock gate (``u_ingress.i1_write[2]`` to
``u_buffer.g_macro_clock[2].u_write_gate.u_icg/ENA``), since the gate now
stands at its macro's pin edge. The shift mode's worst setup is the bound
of one ``core_clk`` period between the clocks into the ring node
(``u_config.cross_status[1]`` to ``u_ring_node.cross_write_data[8]``).
The worst slew at SS is 270.9 ps (limit 320 ps). The port registers of
``core_clk`` lie within 10.5 ps of their mean arrival of 276.6 ps at SS,
against the command's limit of 55.6 ps at this period.

Power over the vector phase at 1.111 ns, 42,300 to 53,400 ns, is listed
below against S7's over its window at 1.176 ns. Leakage is part of the
groups and is shown on its own line, not added in.

.. list-table::
   :header-rows: 1

   * - Figure
     - S7 (release 1.2, 1.176 ns)
     - S9 (1.111 ns)
   * - Clock (mW)
     - 3.61
     - 3.77
   * - Sequential (mW)
     - 8.89
     - 9.59
   * - Combinational (mW)
     - 8.01
     - 9.68
   * - Macro (mW)
     - 73.93
     - 76.26
   * - Total (mW)
     - 94.44
     - 99.31
   * - Energy per cycle (pJ)
     - 111.1
     - 110.33
   * - Leakage, within the groups (mW)
     - 2.72
     - 2.72
   * - Drop on VDD
     - 0.989%, 6.92 mV at u_buffer.u_macro0
     - 1.030%, 7.21 mV at u_buffer.u_macro0
   * - Drop on VSS
     - 0.970%, 6.79 mV at u_buffer.u_macro0
     - 1.010%, 7.07 mV at u_buffer.u_macro0

The project's own checks on the final layout, main lines:

.. code-block:: none

   PASS  utilization         starting 52.29 % (cells after scan swap and macros), target 52 +- 0.5 %
   PASS  setup_reserve_place           SS setup WNS +169.9 ps (TNS 0.0 ps) against a reserve of +118 ps
   PASS  setup_reserve_cts             SS setup WNS +95.0 ps (TNS 0.0 ps) against a reserve of +70 ps
   PASS  hold_cts_fast                 FF hold WNS +5.1 ps (TNS 0.0 ps), met at 0 or more
   PASS  setup_reserve_final           SS setup WNS +112.2 ps (TNS 0.0 ps) against a reserve of +0 ps
   PASS  hold_final_fast               FF hold WNS +8.2 ps (TNS 0.0 ps), met at 0 or more
   PASS  placed_instances              50929 (21 macros), +229 against the planned 50700 +- 1500, 4974 taps, 0 end caps and 0 fill cells left out
   PASS  rc_stage_delay                98.3 % of 7227 nets of 20 um or more within 10 % of the extracted stage delay, limit 90 %
   PASS  rc_wns                        SS setup WNS +92.3 ps estimated, +112.2 ps extracted, 19.9 ps apart, limit 30 ps
   PASS  m7_usage                      40754 um of M7 wire in 3544 segments on 2012 nets, 9.0 % of 452930 um over the die, limit 66.7 %
   slvt_share: build/flow_stage/6_final.def: 54024 cells (L 6653  R 47371  SL 0  SRAM 0), SLVT 0.0%
   clock: 6_final core_clk  9431 registers, slow 281.8 to 307.5 ps (mean 295.4, skew 25.7), fast 140.5 to 159.7 ps (skew 19.2), 21 macros slow 235.3 to 245.4 ps

The layer values were not fitted again: those of the block's
``layer_rc.tcl`` (run record r03) meet both limits of requirement 5, with
the global route's WNS 19.9 ps from the extracted one (11.9 ps in S7). The
macro clock pins see the edge 50.0 to 60.1 ps ahead of the registers' mean
after routing, against 31.7 to 102.0 ps in S7.

The seam check could not run:

.. code-block:: none

   Error: seam.tcl, 616 seam: constraints/flow_stage_func.sdc gives no period of core_clk

It read the period and the uncertainty from the constraints' text, which
now hold ``$core_period`` and the uncertainties of the clock file, and its
four bad inputs failed for the same reason. The seam check now writes the
values of a file that the constraints source in place of its variables
before it reads them.

3. The ring run at 1.111 ns
===========================

The testbench's ring run fails at 1.111 ns on the RTL, on the synthesized
netlist and on the final netlist, from every start:

.. code-block:: none

   BENCH FAIL at 125218.700 ns: command 2 at 0011: first response byte offered 21 edges after the last request byte, expected 22 to 22 (section 5.5)

The run times a HASH_SEED write and a KEY_SELECT12 write with an idle
block. The testbench expects their first response byte on exactly edge
n+22 of ``cfg_clk`` (``CLEAR_RESPONSE_EDGES``). By the interface's edge
counts (section 5.5) the write ends 139 or 140 ``core_clk`` cycles after
edge n+1, 163.5 to 164.6 ns at 1.176 ns and 154.4 to 155.5 ns at
1.111 ns, and the byte follows five or six ``cfg_clk`` edges later. At
1.176 ns that is edge n+22 in the testbench's phase. At 1.111 ns the write
ends before edge n+17, and the byte comes on edge n+21. Runs of the
simulator in ``tools/`` at other periods gave the same edge: n+22 at 1.176,
1.170 and 1.160 ns, n+21 at 1.150, 1.140, 1.130, 1.120 and 1.111 ns. The
other eleven runs pass at 1.111 ns on the RTL and on both netlists.

The testbench is locked as released, and its figure holds at 1.176 ns
only, so the run, the same run on the netlists, and coverage and mutants,
which need every run to pass, stand in ``tb/pending``. Nothing was changed
in the design or in the list of runs to pass it. They close when the
testbench accepts edge n+21 at 1.111 ns.

4. The seam check on S9's views
===============================

After S9, the seam check and its four bad inputs were run again with
commit 6737fc4 on S9's views and final database, in S9's build folder
(``make check-seam test-seam-cases THREADS=4``). The check passed and
caught all four bad inputs. Its worst slacks per join with no skew
between the copies, in ps:

.. list-table::
   :header-rows: 1

   * - Join
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - Header forward
     - +518.1
     - +206.3
     - +807.1
     - +80.6
   * - Header tready back
     - +496.4
     - +238.1
     - +789.2
     - +107.9
   * - Ring forward
     - +8,672.1
     - +494.0
     - +9,315.0
     - +257.5
   * - Ring ready back
     - +8,957.7
     - +634.8
     - +9,472.7
     - +298.7
   * - Scan chain 0
     - +9,284.7
     - +515.1
     - +9,616.6
     - +265.9
   * - Scan chains 1-7
     - +302.5
     - +417.7
     - +687.0
     - +191.2

These are the functional mode's. The shift mode has the same hold slacks
and every setup slack of at least +8,672.1 ps. The hold bounds at FF give
the skew limits by the rule of ``block.mk`` (least bound, rounded down,
less 5 ps): 75 ps on ``core_clk`` (header forward, 80.6 ps) and 252 ps on
``cfg_clk`` (ring forward, 257.5 ps), against 81 and 212 ps from S7. With
those limits the least seam slack is +5.6 ps (``core_clk``) and +5.5 ps
(``cfg_clk``). The release run of tag v1.3 runs the check again from a
clean checkout (section 5).

S9's other own checks passed: the floorplan check on the final layout,
the setup reserves, cell lists, M7 use, size, port clocks and RC
correlation, the scan shift and reset simulations, the reset paths and
equivalence of the final netlist, the hand-off views with their check and
its nine bad inputs, the eleven route cases (the two clock tree cases
among them), and the period files with the power window read again from
the workload run. S9 took 110 minutes, with a CI rehearsal and trials
running beside it.

Not run in S9: coverage and mutants (the ring run fails, section 3), and
the seam check until the rerun above. No top was built with the block.
