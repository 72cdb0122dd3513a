==========================================================================
r24: whole sign-off run with hold in both modes and hand-off SDC (S13)
==========================================================================

1. Run
======

S13 is ``make signoff THREADS=10 SIGNOFF_FLAGS=--record`` from a clean
clone of commit 6c04bad, with no other run of size beside it but the CI
rehearsal of section 6 in its first ten minutes. It rebuilt the base layout
of release 1.3.1 and the functional ECO of release 1.4 to GDS, and ran the
sign-off command and the project's own checks on both final layouts. It
started at 03:32 and ended at 04:49, 77 minutes in (S12: 141 minutes).

Against S12 (``runs/r23_whole_signoff.rst``) the commit changes checks
and hand-off views only, no RTL, constraint value or layout script:

- the ECO's sign-off configuration plants the base's two testbench faults
  on the ECO's copy as well (``context_read_gates_open`` and
  ``context_clear_late``), beside the two ``low_full`` faults;
- the setup reserve and hold checks time the scan shift mode beside the
  functional one from the clock tree on, each item naming its mode, with
  a new bad input whose only hold misses are in the shift mode;
- the hand-off holds the constraints of both modes, each written back by
  the timer from the final layout and standing alone, with a check that
  reads each file with the hand-off netlist and SPEF and refuses any
  source from outside the views, and a bad input for it.

Both final DEFs equal S12's: the base's md5 sum begins bf2541351a70, the
ECO's 147105682787.

2. Verdicts
===========

.. code-block:: text

   SIGNOFF PASS flow_stage: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   own checks on the final layout: 0 failed
   SIGNOFF PASS flow_stage_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
   own checks on the final layout: 0 failed

The sign-off command's figures of both configurations equal S12's
(section 4 of r23): ECO setup WNS +82.3 / +277.0 / +343.1 ps (func) and
+645.9 / +798.1 / +883.5 ps (shift) at SS, TT and FF, hold +26.2 / +16.7 /
+6.0 ps in both modes, 99.22 mW, 110.23 pJ a cycle, IR drop 1.03%, 319
cells added, 0 moved, removed or resized, 599 nets rerouted.

3. Faults of the ECO's configuration
====================================

.. code-block:: text

   PASS  faults       4 of 4 items passed, 161 s

Each fault's failing line, from the command's report:

.. code-block:: text

   context_read_gates_open: caught by bench:run/test=workload,seed=1: %Error:
     fs_context_banks.sv:68: Assertion failed in flow_stage_tb.dut.u_back.u_context
     .g_bank_clock[0].g_macro_clock[0].a_read_clock_gated: 'assert' failed.
   context_clear_late: caught by bench:run/test=ring,seed=6: BENCH FAIL at
     125518.700 ns: command 2 at 0011: first response byte offered 22 edges after
     the last request byte, expected 21 to 21 (section 5.5)
   counter_flag_kept: caught by bench:run/test=counters,seed=12: BENCH FAIL at
     55378.700 ns: register 0018 reads 00000000, expected 00010000 (section 5.3)
   counter_flag_set_only: caught by bench:run/test=counters,seed=12: BENCH FAIL at
     69398.700 ns: register 0018 reads 00010001, expected 00000001 (section 5.3)

Both base patches applied to the ECO's copy unchanged.

4. Hold per stage, mode and corner
==================================

The own check ``check_reserve.tcl`` on each stage's database, in ps (WNS,
TNS 0 everywhere). The clock tree stage reads placement estimates, routing
and final OpenRCX's SPEF of the stage's DEF. The ECO's clock tree figures
come from the base's database, which the ECO does not change; its routing
stage is ``5_4_functional_eco``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Base func SS / FF
     - Base shift SS / FF
     - ECO func SS / FF
     - ECO shift SS / FF
   * - Clock tree
     - +16.9 / +2.1
     - +16.9 / +2.1
     - +16.9 / +2.1
     - +16.9 / +2.1
   * - Routing
     - +24.2 / +7.6
     - +24.2 / +7.6
     - +24.9 / +7.6
     - +24.9 / +7.6
   * - Final
     - +24.2 / +7.6
     - +24.2 / +7.6
     - +24.9 / +7.6
     - +24.9 / +7.6

Setup in the shift mode, same check: +641.6 ps after the tree, +641.4 ps
(base) and +641.2 ps (ECO) after routing and final, against the reserves
of 70 and 0 ps.

The two modes give the same worst hold because the worst hold paths of
both are scan links into scan inputs (``SI``), which the functional mode
times too: the scan flop's scan input hold check does not depend on
``scan_en``. A timing session on the base's final database with the
check's set-up (slow and fast, both modes, OpenRCX's SPEF), run once
outside the flow, gave the worst at FF in both modes into
``u_ingress.i0_vector[185]/SI`` from ``u_ingress.i1_vector[181]`` (+7.6
ps), and at SS into ``u_config.u_key_select.value[5]/SI`` (+24.2 ps). The
shift mode adds the reset ports, which the functional mode takes without a
hold check: ``cfg_rst_n`` into ``u_cfg_reset.second_stage_n/RESETN`` at
+10.6 ps (FF) and +35.6 ps (SS).

The bad input ``tests/cases/targets_hold_shift_only.tcl`` raises
``core_clk``'s hold uncertainty by 200 ps in the shift mode alone. On the
clock tree database of this layout (a scratch build of tag v1.4, whose
layouts equal S13's):

.. code-block:: text

   check as it stood at v1.4, with the case:
   PASS  hold_cts_slow                 SS hold WNS +16.9 ps (TNS 0.0 ps), met at 0 or more
   PASS  hold_cts_fast                 FF hold WNS +2.1 ps (TNS 0.0 ps), met at 0 or more
   check_reserve: all items passed

   mended check, with the case:
   PASS  hold_cts_func_slow            SS hold WNS +16.9 ps (TNS 0.0 ps), func mode, met at 0 or more
   PASS  hold_cts_func_fast            FF hold WNS +2.1 ps (TNS 0.0 ps), func mode, met at 0 or more
   FAIL  hold_cts_shift_slow           SS hold WNS -183.1 ps (TNS -2097183.2 ps), shift mode, met at 0 or more
   FAIL  hold_cts_shift_fast           FF hold WNS -197.9 ps (TNS -3289508.5 ps), shift mode, met at 0 or more
   check_reserve: 2 items failed

In S13 ``test-target-cases`` passed 8 of 8 with it:
``target case targets_hold_shift_only: failed as expected
(FAIL..hold_cts_shift_slow FAIL..hold_cts_shift_fast)``.

5. Hand-off views
=================

``build/flow_stage/handoff/`` and ``build/flow_stage_eco/handoff/`` hold
``flow_stage.gds``, ``.lef``, ``.v``, ``.spef``, ``.m7_bands.txt``,
``.slow.lib``, ``.typical.lib``, ``.fast.lib``, ``.func.sdc`` and
``.shift.sdc``. The constraints files hold 1,705 (func) and 1,707 (shift)
commands and source nothing. The check of the base's files:

.. code-block:: text

   PASS  sdc_func_alone                flow_stage.func.sdc: 1705 commands read without sourcing a file, every object found
   PASS  sdc_func_constrained          every endpoint is constrained
   PASS  sdc_func_timing               slow setup +104.5 hold +24.2 ps, fast setup +345.3 hold +7.6 ps, as the project's constraints on the final database (within 0.5 ps)
   PASS  sdc_shift_alone               flow_stage.shift.sdc: 1707 commands read without sourcing a file, every object found
   PASS  sdc_shift_constrained         every endpoint is constrained
   PASS  sdc_shift_timing              slow setup +641.4 hold +24.2 ps, fast setup +882.1 hold +7.6 ps, as the project's constraints on the final database (within 0.5 ps)

The ECO's: the same items passed with slow setup +89.2 / hold +24.9 ps and
fast +345.3 / +7.6 ps (func), slow +641.2 / +24.9 ps and fast +882.0 /
+7.6 ps (shift). The other items of the views' check and the seam check
passed on both, with the seam bounds of S12 (``core_clk`` 87.7 ps later
and 127.9 ps earlier on the ECO's views, against the published 82 ps, as
in S12). ``test-handoff-cases`` passed 10 of 10 on the base, the new
case among them: ``flow_stage.func.sdc`` with the project's source line of
the sign-off command's SDC helpers at its head fails ``sdc_func_alone``
with "the constraints source /opt/signoff/sdc.tcl, outside the hand-off
views" (seen in the scratch build of v1.4's layout and in S13).

6. CI rehearsal
===============

``make test THREADS=4`` from a clean clone of commit 6c04bad with an
empty home folder, beside S13's first ten minutes: ``checks: 16 passed,
0 failed`` in 582 s.

7. Not run
==========

No release run of a tag was made. The bad inputs of the target, hand-off,
seam and route checks ran with the base only, as before. The hand-off
models stay functional only; the shift mode reaches the top by its
constraints and flat timing. The own checks of the port clocks, the RC
correlation and the reset paths read the functional constraints alone:
the first two measure clock arrival and the estimate's accuracy, which the
mode does not change, and the reset paths check is the functional reset's,
while the shift mode's reset ports are timed by the setup reserve and hold
items above.
