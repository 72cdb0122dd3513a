==================================================
r23: whole sign-off run of release 1.4 (S12)
==================================================

1. Run
======

S12 is ``make signoff THREADS=10 SIGNOFF_FLAGS=--record`` from a clean
clone of commit 76eb18b, beside no other run of size. It rebuilt the base
layout of release 1.3.1 to GDS, ran the sign-off command on
``signoff/flow_stage.toml`` and the project's own checks on the base's
final layout, then made the patched copy, synthesized it, ran the
functional ECO stage and the final stage on the base's final database,
and ran the sign-off command on ``signoff/flow_stage_eco.toml`` and the own
checks on the ECO's final layout. It started at 18:38 and the ECO's sign-off
command ended at 20:49, 2 h 11 min in.

An earlier run, S11, from a clean clone of commit 15bea8e, was stopped
after 38 minutes in the base's sign-off command, whose checks had passed
so far, because the ECO stage's placement was changed (trial X11, run
record r22) and S11's ECO would no longer have been the release's.

2. Base
=======

The base's final DEF has the md5 sum bf2541351a70, that of run S10, so the
base layout of 1.3.1 is rebuilt unchanged. The sign-off command ended
``SIGNOFF PASS flow_stage: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, record``, with the figures of S10, and the own checks
ended ``own checks on the final layout: 0 failed``, the bad inputs of
every gate among them.

3. ECO
======

The stage added the 269 cells of the change script and touched 249 base
nets. Repair added 50 buffers. The stage's own lines:

.. code-block:: text

   eco: 399 fillers and decaps give way to new cells
   eco: 568 nets to route, 249 of them base nets
   eco: 13980 nets held within 10 um of the new cells, 1121 left free over their pins
   eco: rerouted, no violation
   eco: 671 clock nets keep their wires
   eco: 399 fillers and decaps removed, 584 put in the gaps

The sign-off command ended ``SIGNOFF PASS flow_stage_eco: 30 passed; not
applicable: antenna, rebuilt, levels, record``. These lines come from its
report:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 359 s
   PASS  bench        16 of 16 items passed, 386 s
   PASS  equiv        6 of 6 items passed, 396 s
   PASS  gatesim      24 of 24 items passed, 1541 s
   PASS  mutants      2 of 2 items passed, 1882 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       2 of 2 items passed, 236 s
   figures: cells_added=319 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=599

The frozen check passed ports, pins, pin order, outline, clock tree and
placement with no change. Its figures lie within the plan's bounds of 463
cells added, 0 removed, 0 moved and 831 nets rerouted. Of the 599 rerouted
nets, 319 are new and 280 are base nets, the 249 touched ones and 31 that
the router moved (count from the two DEFs of trial X11, whose stage
figures S12 repeats).

The bench passed its twelve runs on the copy, and gatesim passed them on
the copy's synthesis and the ECO's final netlist. Mutants were caught 30
of 30 and 20 of 20 in the control logic, so the survivor of release 1.3.1
(``u_config.g_counter[4].u_counter.high[9]``) is no longer drawn as one:
the draw moved with the patched counter. Scratch faults of that bit on
the copy (stuck at 0, stuck at 1, inverted), run once outside the
sign-off command, each failed the counters run. Coverage is
99.391% of lines and 98.881% of branches, as at 1.3.1. The two faults
failed the counters run:

.. code-block:: text

   counter_flag_kept: BENCH FAIL at 55378.700 ns: register 0018 reads 00000000,
     expected 00010000 (section 5.3)
   counter_flag_set_only: BENCH FAIL at 69398.700 ns: register 0018 reads 00010001,
     expected 00000001 (section 5.3)

The own checks on the ECO's final layout ended ``own checks on the final
layout: 0 failed``, and the whole run took 141 minutes. Among them:

.. code-block:: text

   PASS  setup_reserve_final           SS setup WNS +89.2 ps (TNS 0.0 ps) against a reserve of +0 ps
   PASS  hold_final_fast               FF hold WNS +7.6 ps (TNS 0.0 ps), met at 0 or more
   PASS  m7_usage                      42689 um of M7 wire in 3863 segments on 2109 nets, 9.4 % of 452930 um over the die, limit 66.7 %
   PASS  rc_stage_delay                98.5 % of 7236 nets of 20 um or more within 10 % of the extracted stage delay, limit 90 %
   PASS  rc_wns                        SS setup WNS +71.2 ps estimated, +89.2 ps extracted, 18.0 ps apart, limit 30 ps
   scan shift: 9 passed, 0 failed, 2790 shift cycles, simulation 6 s

The equivalence check of the final netlist with the copy's RTL passed.
The SLVT share is 0.0%, every cell is on an approved list, the reset
simulation passed on the copy's synthesis and the ECO's final netlist, and
the hand-off views, their check and the seam check passed (integration
notes, section 12).

4. Before and after
===================

The table gives the sign-off command's figures of the base and the ECO in
S12 (slacks in ps at SS, TT and FF).

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO
   * - Setup WNS, func
     - +100.3 / +276.8 / +343.2
     - +82.3 / +277.0 / +343.1
   * - Setup WNS, shift
     - +646.1 / +798.3 / +883.5
     - +645.9 / +798.1 / +883.5
   * - Setup TNS, both modes, every corner
     - 0
     - 0
   * - Hold WNS, func and shift
     - +25.5 / +16.4 / +6.0
     - +26.2 / +16.7 / +6.0
   * - Power over the vector phase (mW)
     - 99.20
     - 99.22
   * - Energy per cycle (pJ), goal at most 116.9
     - 110.21
     - 110.23
   * - Static IR drop, worst rail
     - 1.03%
     - 1.03%
   * - Placed cells (sign-off's count)
     - 53,462
     - 53,781
   * - M7 wire (um)
     - 41,858
     - 42,565
   * - Worst slew, SS (limit 320 ps)
     - 270.8 ps
     - 270.8 ps
   * - Router and DRC violations
     - 0, 0
     - 0, 0

The ECO's worst setup path at SS, from the flow's extraction, runs from
``u_config.request_address[1]`` through the register read select into
``u_config.cross_read_data[14]`` (+69.5 ps, +82.3 ps in the sign-off
command). It is a base path, and its first net is a touched one: the
address bit's QN net now also drives the new address inverter. The worst
setup path through a new cell, read in a timing session of the layout tool on the ECO's final
database with its SPEF at the slow corner, runs from the reset tree into
counter 5's clock gate enable through ``eco_counter_5_enable`` (+163.6
ps), and the worst hold path through a new cell runs into
``g_counter[1].high[9]`` through its select (+133.3 ps at the slow corner).

5. Not run
==========

The release run of a tag ``v1.4`` was not run in this session. The own
checks of the ECO judge its final layout and netlists, and take the setup
reserves after placement and after the clock tree from the base's
databases, which the ECO does not change. The bad inputs of the layout,
target, hand-off, seam and route checks ran with the base only.
