=====================================
r13: release run REL2 of release 1.1
=====================================

1. Run
======

Release 1.1 is commit 8107ab5, tagged ``v1.1``. REL2 is ``make signoff
THREADS=8 SIGNOFF_FLAGS=--release`` in a fresh clone of the tag with an
empty ``build/``, which ends with ``signoff run signoff/flow_stage.toml
--release`` and the project's own checks. The release bars compare the
run's main figures with those that S6 recorded in ``runs/signoff.csv``.

Commits after S6's 0a4b0bd up to the tag change only documents, records
and the layout pictures. REL2's final DEF is byte for byte equal to S6's
(md5 ``cb29462f901801272dcd7ab41b89ee44``), so the figures of S6 in run
record r12 hold for the release.

2. Result
=========

REL2 ended ``SIGNOFF PASS`` under the release bars, and every own check
passed:

.. code-block:: none

   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       1 of 1 items passed, 89 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS flow_stage: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   handoff cases: 9 passed, 0 failed
   route cases: 9 passed, 0 failed
   own checks on the final layout: 0 failed

Every figure that S6 recorded was measured again within its bar (record,
18 of 18), and the power goal item reads ``power_mw | 94.649 (at most
99.4)`` as in S6. The run took 74 minutes at 8 threads.

3. Not run
==========

The release run repeats S6 and adds the release bars. Nothing beyond S6
was measured, and no top was built.
