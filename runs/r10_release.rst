===============================
r10: release 1.0 of flow_stage
===============================

1. Run
======

Release 1.0 is commit 44a7d42, tagged ``v1.0``. Its release run REL1 is
``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a fresh clone of the
tag with an empty ``build/``. The target builds every stage from synthesis
to GDS, runs ``signoff run signoff/flow_stage.toml --release`` on the final
DEF and GDS, and then the project's own checks, the hand-off views with
their check, and the bad inputs of the routing and final stages' gates.
The commits between S5 (b59a3f4) and the tag changed documents, records,
the layout pictures and one information line of the floorplan check.

2. Verdict
==========

The sign-off command ended ``SIGNOFF PASS`` under the release bars, with
the report marked as a release and nothing open:

.. code-block:: none

   PASS  mutants      2 of 2 items passed, 1786 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS flow_stage: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the run's main figures with ``runs/signoff.csv``
as recorded by S5, and all 18 lay within 2%. The final DEF of REL1 equals
that of S5 line for line, apart from its date, so every figure of S5 in
``runs/r09_whole_signoff.rst`` and in the README holds for the release.

Every own check that follows the command passed, with the same figures as
in S5:

.. code-block:: none

   PASS  setup_reserve_place           SS setup WNS +172.0 ps (TNS 0.0 ps) against a reserve of +118 ps
   PASS  setup_reserve_cts             SS setup WNS +92.9 ps (TNS 0.0 ps) against a reserve of +70 ps
   PASS  setup_reserve_final           SS setup WNS +112.9 ps (TNS 0.0 ps) against a reserve of +0 ps
   PASS  rc_stage_delay                98.4 % of 7352 nets of 20 um or more within 10 % of the extracted stage delay, limit 90 %
   PASS  rc_wns                        SS setup WNS +109.4 ps estimated, +112.9 ps extracted, 3.5 ps apart, limit 30 ps
   handoff cases: 9 passed, 0 failed
   route cases: 6 passed, 0 failed
   own checks on the final layout: 0 failed

The whole run took 59.6 minutes at 8 threads.

3. Hand-off views
=================

``make handoff`` built the views of the release from REL1's final
database into ``build/flow_stage/handoff/``, and their own check passed.
The views are the GDS, the abstract (LEF, with the M7 bands free), timing
models at the slow, typical and fast corners, the netlist, its OpenRCX
SPEF and the SDC by mode, as "flow_stage: integration notes" lists them.
They are built files and are not committed.

4. Not run
==========

Five checks were not applicable, with the same reasons as in S5
(``levels``, ``antenna``, ``frozen``, ``rebuilt`` and ``faults``). The
record check, which S5 wrote, was compared here. No top was built with the
block.
