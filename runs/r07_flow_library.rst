=====================================================
r07: the layout flow as a library with block files
=====================================================

1. Change
=========

The stage scripts named the block in many places: the top name, both
clocks in the clock tree and scan scripts, the macro masters and their
instances in the floorplan and its check, the hand-off views, the
technology set-up and the scan shift bench. They were split into a stage
library in ``flow/`` and ``scripts/`` that names no design, clock,
instance or macro, and the block's own files in ``blocks/flow_stage/``
("flow_stage: layout flow"). The floorplan, the macro rows and the supply
grid moved there with ``git mv``. Make takes the block from ``BLOCK``, with
``flow_stage`` as the default, and keeps the build paths and targets.

A layout stage now depends on a digest of its inputs' content instead of
their dates. On the first build of the split flow, touching five stage
inputs (two stage scripts, the block's settings, the functional
constraints and the placed database) and running ``make final`` again
redid no layout stage. Synthesis, which still follows dates, ran again on
the touched constraints and wrote the same netlist. A comment added to
``pdn.tcl`` redid the floorplan stage alone, because its database came out
byte for byte the same.

2. Layout against the flow before the split
===========================================

Run P7 is ``make final THREADS=8`` from an empty build folder on commit
9b86af4. The baseline is a build of the flow before the split at 8 threads,
on commit c29d82c, whose floorplan still sized the die from the netlist.
Commit c8217c0 fixes the outline at the same figures, and its floorplan
stage gave a ``2_floorplan.def`` equal to the baseline's. Every DEF and the
netlists of P7 are byte for byte equal to the baseline's, header lines
included, as listed below.

.. list-table::
   :header-rows: 1

   * - File
     - P7 against the baseline
   * - ``1_synth.v``
     - equal
   * - ``2_floorplan.def``
     - equal
   * - ``3_1_place_gp_skip_io.def`` to ``3_4_resized.def``
     - equal
   * - ``3_5_place_dp.def``, ``3_place.v``, ``scan_chains.txt``
     - equal
   * - ``4_cts.def``
     - equal
   * - ``5_1_grt.def``, ``5_2_route.def``
     - equal
   * - ``5_3_eco.def``
     - equal
   * - ``6_final.def``
     - equal

The report lines of the stage logs are equal too, but for two messages
whose wording changed. P7 prints the utilization line with the planned
figure, and the placement's buffer line reads as below.

.. code-block:: none

   baseline  place: 20 macro write enables buffered at their pins
   P7        place: 20 macro input nets buffered at their pins

The final stage of P7 ended as below.

.. code-block:: none

   timing: 6_final slow          setup WNS  +165.6 TNS      0.0 ps, hold WNS  +28.8 TNS     0.0 ps
   timing: 6_final fast          setup WNS  +417.0 TNS      0.0 ps, hold WNS   +8.5 TNS     0.0 ps
   final: 140525 instances, 52828 without fill and taps (21 macros), 82723 fill, 4974 taps

The figures of the run table are therefore the same, at SS in ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Baseline
     - P7
   * - Stage reached
     - GDS
     - GDS
   * - Setup WNS, TNS
     - +165.6, 0
     - +165.6, 0
   * - Hold WNS, SS and FF
     - +8.5
     - +8.5
   * - Global-route overflow
     - 0
     - 0
   * - Detailed-route violations, after fill
     - 0, 0
     - 0, 0
   * - Cells without fill and taps
     - 52,828
     - 52,828
   * - Standard cell area (um2)
     - 8,173
     - 8,173

3. Gates of the routing and final stages
========================================

The gates of the routing and final stages now have bad inputs in
``tests/cases``, run by ``make test-route-cases`` among the own checks of
``make signoff``. Each runs the stage script on P7's databases with the
case sourced where the stage takes a test case, and must stop it with the
gate's message.

Each case was seen to fail at its gate on P7, with the lines below. The
global-step cases took about 2 minutes each, the detailed-step case 2
minutes and the final-stage cases 1 minute each at 8 threads.

.. list-table::
   :header-rows: 1

   * - Case
     - Step
     - Change
     - Gate's message
   * - ``route_m7_unblocked``
     - global
     - blockage over one M7 band removed
     - route: only 33 of 34 M7 bands lie under a routing blockage
   * - ``route_overflow``
     - global
     - 60% of every layer's tracks kept back
     - route: the global route overflows by 53183 tracks
   * - ``route_near_miss``
     - global
     - one register input allowed 1 ps (slow setup WNS -201.8 ps)
     - route: timing misses by more than 12 ps after global routing
   * - ``route_signal_wires``
     - detailed
     - signal wires in an M7 band and on M8
     - route: 2 signal wires on reserved M7 tracks or supply-only layers
   * - ``final_row_gap``
     - final
     - one fill cell removed
     - fill: 1 gaps left in the rows
   * - ``final_short``
     - final
     - a loose M2 wire across the rows
     - route: 1 violations after fill

A first near-miss case derated the data cells by 30% and held setup repair
off. The stage's later reads of the constraints, which set their own
derates, reset it, and the held-off repair left one track of overflow, so
that case stopped at the overflow gate. The committed case sets a path
exception instead, which the reads leave in place.

4. Checks run and not run
=========================

On P7, with the tree of commit 1787721, these make targets passed:
``check-floorplan``, ``check-port-clocks``, ``check-reset-paths``,
``check-scan-shift`` (8 chains) and ``handoff`` (9 items). These failed on
every bad input as they must: ``test-layout-cases`` (11 of 11),
``test-checks`` (6 of 6), ``test-netlist-cases`` (8 of 8),
``test-handoff-cases`` (9 of 9) and ``test-route-cases`` (6 of 6, the
committed near-miss case in a run of its own).

``make test`` and ``make signoff`` were not run whole, nor the sign-off
command, equivalence, the reset simulation of the placed netlist, the
target checks and their cases, or the picture. The detailed route's
violation gate and the ECO stage's overflow and violation gates have no
bad input, because the detailed step reads its count from the router
before a case can act and the ECO stage takes no case.
