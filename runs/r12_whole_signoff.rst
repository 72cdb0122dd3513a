=====================================================
r12: whole sign-off run S6 of the gated macro clocks
=====================================================

1. Run
======

S6 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone
of commit 0a4b0bd with an empty ``build/``. The target builds every stage
from synthesis to GDS, runs the sign-off command on the final DEF and GDS,
and then the project's own checks, the hand-off views with their check,
and the bad inputs of the routing, ECO and final stages' gates. The layout
is that of G1 (run record r11): the flow's stage lines are the same, and a
4-thread build of the same commit gave a final DEF equal to S6's.

2. Sign-off command
===================

The command ended ``SIGNOFF PASS``:

.. code-block:: none

   PASS  slack        45 of 45 items passed, 376 s
   PASS  power        4 of 4 items passed, 1234 s
   PASS  ir           2 of 2 items passed, 1593 s
   PASS  gatesim      24 of 24 items passed, 1681 s
   PASS  mutants      2 of 2 items passed, 1909 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       1 of 1 items passed, 93 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS flow_stage: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The goals item reads ``power_mw | 94.649 (at most 99.4)``, and the faults
item is the context read gates held open, which failed all 12 testbench
runs through the gates' assertions. Setup and hold by mode and corner, on
the command's own extraction with 5% OCV, are listed below (ps). TNS is 0
in every mode and corner.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
   * - func
     - SS
     - +133.1
     - +30.5
   * - func
     - TT
     - +329.3
     - +19.8
   * - func
     - FF
     - +399.5
     - +7.5
   * - shift
     - SS
     - +880.0
     - +30.5
   * - shift
     - TT
     - +971.2
     - +18.1
   * - shift
     - FF
     - +1,018.0
     - +7.5

The worst setup path at SS runs from an ALU operand register to a header
edit register (``u_back.g_alu[3].u_alu.b[3]`` to
``u_back.w_edit_values[124]``), and the worst hold is a scan path at FF.
The worst slew at SS is 265.1 ps (limit 320 ps), and the port skew of
``core_clk`` at SS is 9.9 ps around a mean arrival of 258.8 ps.

3. Power and drop
=================

Power is taken over the vector phase of the workload, 42,100 to 53,780 ns
(plan, section 8.4). B1 is release 1.0's final layout over the same window
(run record r11). Leakage is part of the groups and is shown on its own
line, not added in.

.. list-table::
   :header-rows: 1

   * - Figure
     - B1 (release 1.0)
     - S6 (release 1.1)
   * - Clock (mW)
     - 3.82
     - 3.85
   * - Sequential (mW)
     - 8.83
     - 8.95
   * - Combinational (mW)
     - 7.98
     - 7.94
   * - Macro (mW)
     - 128.78
     - 73.91
   * - Pad (mW)
     - 0.00
     - 0.00
   * - Total (mW)
     - 149.41
     - 94.65
   * - Leakage, within the groups (mW)
     - 2.72
     - 2.72
   * - Drop on VDD
     - 1.047%, 7.33 mV at macro_clock_buffer_8
     - 0.987%, 6.91 mV at u_buffer.u_macro0
   * - Drop on VSS
     - 0.967%, 6.77 mV at u_buffer.u_macro0
     - 0.967%, 6.77 mV at u_buffer.u_macro0
   * - Share of the 3% left to the top, VDD and VSS
     - 1.95%, 2.03%
     - 2.01%, 2.03%

S6 comes 54.76 mW below release 1.0, against the goal of 50 mW. The macro
group fell by 54.87 mW, the 24 idle context clock pins at 2.29 mW each,
and the other groups moved by 0.1 mW or less.

4. Own checks
=============

Every own check of ``make signoff`` passed. The main lines:

.. code-block:: none

   PASS  setup_reserve_place           SS setup WNS +177.0 ps (TNS 0.0 ps) against a reserve of +118 ps
   PASS  setup_reserve_cts             SS setup WNS +125.4 ps (TNS 0.0 ps) against a reserve of +70 ps
   PASS  hold_cts_fast                 FF hold WNS +9.2 ps (TNS 0.0 ps), met at 0 or more
   PASS  setup_reserve_final           SS setup WNS +133.3 ps (TNS 0.0 ps) against a reserve of +0 ps
   PASS  rc_stage_delay                98.2 % of 7723 nets of 20 um or more within 10 % of the extracted stage delay, limit 90 %
   PASS  rc_wns                        SS setup WNS +130.8 ps estimated, +133.3 ps extracted, 2.5 ps apart, limit 30 ps
   slvt_share: build/flow_stage/6_final.def: 53646 cells (L 2435  R 51211  SL 0  SRAM 0), SLVT 0.0%
   PASS  approved_cells                142898 instances, each a macro or a cell of an approved list
   PASS  m7_reserved_share             1088 of 3226 M7 tracks in 34 bands (33.7 %), 32 in every 96 reserved
   PASS  m7_usage                      43804 um of M7 wire in 3960 segments on 2215 nets, 9.7 % of 452930 um over the die, limit 66.7 %
   PASS  placed_instances              50334 (21 macros), -366 against the planned 50700 +- 1500, 4974 taps, 0 end caps and 0 fill cells left out
   INFO  final_instances               53667 (21 macros), +2967 against the planned 50700 placed, 4974 taps, 0 end caps and 84257 fill cells left out

The hand-off views were built from the final layout and their check
passed, with 9 of 9 bad inputs caught. The bad inputs of the layout
stages' gates all stopped their stage, the three new ones included:

.. code-block:: none

   route case route_blocked_pins: failed as expected (route: 6 routing violations left)
   route case eco_overflow: failed as expected (eco: the incremental global route overflows by 19 tracks)
   route case eco_blocked_pins: failed as expected (eco: 1 routing violations left)
   route cases: 9 passed, 0 failed
   own checks on the final layout: 0 failed

The whole run took 78 minutes at 8 threads, while a 4-thread build of the
integration notes' views and a CI rehearsal ran beside it.

The macro clock branch added 41 clock gates (ICGx5, one beside each macro
clock pin), 11 taps (BUFx4f, in place of release 1.0's BUFx6f) and 16
repeaters (BUFx12f), and dropped the 11 BUFx24 buffers at the pin
channels. The placed count is 382 below release 1.0's 50,716, although
synthesis gave 277 cells more. The difference lies in placement repair
and was not traced further.

5. Not run
==========

No top was built, so the integration notes' placement rules and the top's
share of the drop are derived, not tried. The layer RC was not fitted
again. Power outside the vector window and dynamic drop were not
measured.
