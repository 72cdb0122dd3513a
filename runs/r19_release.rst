=============================================
r19: whole run REL4 of tag v1.3 (release 1.3)
=============================================

1. Run
======

REL4 is ``make signoff THREADS=8`` in a fresh clone of tag ``v1.3``
(commit 396973e) with an empty ``build/``. The tag holds S9's code with
the seam check's fix and its skew limits derived again (commit 6737fc4),
S9's recorded figures and the release's documents. The release bars
(``SIGNOFF_FLAGS=--release``) allow nothing open, and the ring run of the
locked testbench stays open at 1.111 ns (run record r18, section 3), so
the run was made without them and can end ``SIGNOFF OPEN`` at best.

Every stage's DEF of REL4, from the floorplan to the final layout, is
md5-equal to S9's (final DEF 2455fb036cd8).

2. Result
=========

The sign-off command ended:

.. code-block:: none

   OPEN  bench        15 of 16 items passed, 839 s
   OPEN  coverage     1 of 2 items passed, 1154 s
   OPEN  mutants      0 of 1 items passed, 1664 s
   OPEN  gatesim      22 of 24 items passed, 2252 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       1 of 1 items passed, 133 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=99.307 period_ns=1.111 setup_slack_ns=0.10993 hold_slack_ns=0.006652 ... energy_per_cycle_pj=110.33
   SIGNOFF OPEN flow_stage (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels

The four open checks are the rows of ``tb/pending``, all from the ring
run at 1.111 ns. Every figure equals S9's, and the record check found all
19 figures of ``runs/signoff.csv`` within its bounds.

Every own check of ``make signoff`` passed (``own checks on the final
layout: 0 failed``), with the figures of S9: the setup reserves +169.9,
+95.0 and +112.2 ps after placement, the clock tree and routing, hold at
FF +5.1 ps after the tree and +8.2 ps final, 50,929 placed instances, and
the RC correlation at 98.3% of nets and 19.9 ps of WNS. The seam check
passed with the skew limits of 75 ps on ``core_clk`` and 252 ps on
``cfg_clk``, and caught its four bad inputs. The hand-off check caught its
nine, the route cases their eleven (the two clock tree cases among them),
and the power window read again from the workload run equals the one of
the sign-off configuration:

.. code-block:: none

   seam cases: 4 passed, 0 failed
   handoff cases: 9 passed, 0 failed
   route case cts_branch_outside: failed as expected (clock: 11 macro branches end outside their tolerance, see 4_cts_macro_)
   PASS period: power window 42300 to 53400 ns at 1111 ps (table load ends at 42278.7 ns, counter reads start at 53418.7 ns)
   own checks on the final layout: 0 failed

REL4 took 108 minutes at 8 threads. Not run: coverage and mutants, which
need the ring run to pass, and the release bars. Release 1.3 is therefore
tagged but not signed off, and release 1.2 stays the signed-off grade.
