===================================================
r21: release run REL5 of tag v1.3.1 (release 1.3.1)
===================================================

1. Run
======

REL5 is ``make signoff THREADS=10 SIGNOFF_FLAGS=--release`` in a fresh
clone of tag ``v1.3.1`` (commit c4e1636) with an empty ``build/``. The tag
holds S10's code (commit 056d22a) with one comment of the clock tree stage
reworded, S10's recorded figures and run record (r20), and the release's
documents. The release bars allow nothing open.

Every stage's DEF of REL5 that was compared, the floorplan, the placement,
the clock tree, the global and the detailed route and the final layout, is
md5-equal to S10's (final DEF bf2541351a70).

2. Result
=========

The sign-off command ended:

.. code-block:: none

   PASS  bench        16 of 16 items passed, 359 s
   PASS  coverage     3 of 3 items passed, 974 s
   PASS  power        4 of 4 items passed, 1502 s
   PASS  gatesim      24 of 24 items passed, 1842 s
   PASS  mutants      2 of 2 items passed, 1979 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       2 of 2 items passed, 124 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=99.203 period_ns=1.111 setup_slack_ns=0.10026 hold_slack_ns=0.006036 ... energy_per_cycle_pj=110.21
   SIGNOFF PASS flow_stage: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every figure equals S10's, and the record check found all 19 figures of
``runs/signoff.csv`` within its bounds. The 26 other checks (lock, design,
placement, size, grid, structure, equivalence, crossings, LVS, electrical,
parasitics, corners, slack, macros, RTL, routing, IR, DRC, exceptions,
clocks, constrained and SDC) passed as in S10.

Every own check of ``make signoff`` passed (``own checks on the final
layout: 0 failed``), with the figures of S10: the floorplan check with
every south pin on its planned track, the setup reserves +166.0, +94.1
and +104.5 ps after placement, the clock tree and routing, hold at FF
+2.1 ps after the tree and +7.6 ps final, 50,219 placed instances, the RC
correlation at 98.6% of nets and 8.2 ps of WNS, and the equivalence of
the final netlist. The seam check passed with the skew limits of 82 ps on
``core_clk`` and 154 ps on ``cfg_clk``. The bad inputs were all caught:

.. code-block:: none

   target cases: 7 passed, 0 failed
   handoff cases: 9 passed, 0 failed
   seam cases: 4 passed, 0 failed
   route cases: 13 passed, 0 failed
   PASS period: power window 42300 to 53400 ns at 1111 ps (table load ends at 42278.7 ns, counter reads start at 53408.7 ns)
   own checks on the final layout: 0 failed

REL5 took 92 minutes at 10 threads, with a CI rehearsal of the same
commit beside it for its first 22 minutes. That rehearsal (``make test``
from a clean clone with an empty home folder, 4 threads) passed 14 of 14
steps. Not run in REL5: the one-off runs at other periods of run record
r20, which the release run does not repeat. Release 1.3.1 is signed off.
