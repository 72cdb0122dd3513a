=================================================================
r22: trials of the counter ECO on the layout of 1.3.1 (X1 to X11)
=================================================================

1. Starting point
=================

Release 1.4 makes the six event counters writable as a functional ECO on
the final layout of release 1.3.1 ("flow_stage: design plan", section 11).
The base was rebuilt by ``make`` from this checkout, and its final DEF has
the md5 sum bf2541351a70 of run S10. The change script adds 269 cells and
touches 249 base nets in every trial below. Trials X1 to X9 and X11 ran
the stage script by hand at 4 to 8 threads on that base, and X10 is
``make eco-final`` at 8 threads at commit c57a274, which ran the stage and
then the base's final stage.

2. Trials
=========

The table gives each trial's change and the first gate that it met.
Timing is the stage's own, with the flow's extraction, after routing.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - X1
     - First script. Reset taken from the tree of the true reset, 78 um
       from the counters. No global route adjustment set.
     - Setup after the edits -27.5 ps on an estimate (an existing reset
       path into ``g_counter[1].high[9]``), +30.9 ps after repair.
       Incremental global route overflow 119, stage stopped.
   * - X2
     - The write strobe takes the inverted reset from the tree's nearest
       net (0.1 um). Adjustment 0.25, the base's.
     - Overflow 114 tracks in 106 gcell edges beside the counters, all
       with free tracks. Stopped.
   * - X3
     - Adjustment 0.1
     - Overflow 17 tracks in 17 edges. Stopped.
   * - X4
     - Adjustment 0.25, one empty site each side of every new cell
     - Overflow 106. Stopped. Padding does not relieve the counters' area.
   * - X5
     - Adjustment 0
     - No overflow. Detailed route from 1,285 violations to 0. Setup
       +67.5 ps, hold +6.8 ps (FF). 309 untouched nets moved by the router.
   * - X6
     - Adjustment 0.1, overflow let through
     - Detailed route to 0 violations, setup +76.9 ps, hold +6.5 ps. 284
       untouched nets moved, three clock nets among them. The frozen
       check did not run: a new cell and its output net had the same name.
   * - X7
     - New nets named ``<cell>_y``. Adjustment 0.
     - Routed clean, setup +67.5 ps, hold +6.8 ps. Frozen check passed 6
       of 6 items with ``cells_added=305 cells_removed=0 cells_resized=0
       cells_moved=0 nets_rerouted=862``. 309 untouched nets moved, six
       clock nets among them.
   * - X8
     - Untouched nets held as special nets inside one box around every new
       cell, widened by 10 um (25,992 nets, 41% of the die)
     - Stopped in the detailed route, which found no access point for
       pin B1 of ``eco_counter_4_low_7``.
   * - X9
     - Nets held within 10 um of each new cell (11,342), signal nets with
       M1 or M2 over a new cell left free (528), clock nets always held
     - Routed clean, setup +50.8 ps, hold +5.9 ps. 139 untouched nets
       moved, 693 nets rerouted in all (own count from the DEFs).
   * - X10
     - X9 through make, with the stage's check that every clock net keeps
       its wires, then the base's final stage and the GDS
     - 671 clock nets keep their wires, 242 fillers and decaps removed
       and 202 put in the gaps. No violation after fill, no antenna
       violation. Final setup +50.8 ps (SS), hold +5.9 ps (FF, both
       modes), 53,788 cells without fill and taps.

   * - X11
     - Each new cell placed at the mean of the cells that it drives,
       instead of the mean of every pin that it joins (commit 76eb18b), at
       4 threads
     - Setup -118.1 ps on the estimate after the edits, +16.6 ps after
       repair (50 buffers, 14 new cells sized). No gcell above 40% of what
       detailed routing can fill. 13,980 nets held, 1,121 left free.
       Routed clean, setup +69.5 ps, hold +6.8 ps. 31 untouched nets
       moved, 599 nets rerouted in all (own count). Selects 1.0 um from
       their flip-flops on average (1.9 um at most). 399 fillers and
       decaps removed, 584 put in the gaps.

3. Causes and fixes
===================

The counters' area is dense. Every one of the 198 counter flip-flops gets
an AO22 select beside it, with four inputs, and the 32 write data nets and
twelve select nets run across all six counters. The incremental global
route measures that area against the capacity left by the routed block,
and the base's adjustment of 0.25 takes a quarter of it again, although
the base's wires already hold their tracks. With no adjustment the route
had no overflow, and the detailed router found room (X5, X7). The plan
gives the reason (section 11.4).

The detailed router rips up and reroutes nets near those that it routes,
whatever their wire type. The stage now copies the wires of every
untouched net near a new cell into special wires, marks the net special
for the detailed route and gives it its own wires back afterwards. A box
around all new cells held too much and shut in a new pin (X8). Held per
cell, with signal nets over the new cells' pins left free, the router
moved 139 untouched nets instead of 309, and no clock net.

The frozen check counts new nets as rerouted and leaves fill out of its
cell figures, so the goals were set from the stage's own counts (design
review R30 and R32).

The worst path through the new cells of X10 showed that the first
placement put each new cell at the mean of every pin that it joins. The
select nets of 33 loads and the data nets of six loads pulled all 198
selects into one cluster north of the action memory, up to 24 um from the
flip-flops that they drive, and that cluster was the crowded area of the
global route. From X11 on each new cell stands at the mean of the cells
that it drives. The selects then lie beside their flip-flops, the longer
wires are the select and data nets, which repair buffers, and the router
moved 31 untouched nets instead of 139.

4. Sign-off checks on X10
=========================

The sign-off command was run on the ECO configuration with the layout and
netlist checks only (``--only`` without the bench, coverage, mutants,
gatesim and faults, whose testbench patch was not written yet).
The command was ``signoff run signoff/flow_stage_eco.toml --only
equiv,structure,crossings,frozen,size,placement,macros,grid,routing,
antenna,power,ir,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,
constrained,exceptions,goals -j 8`` at commit c57a274, and it took 28
minutes. Its 21 checks passed, and ``antenna`` had nothing to judge (the
kit has no antenna rules). The goals check failed on the three bench
figures only, which a run without the bench does not measure. These lines
come from its report:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 350 s
   PASS  equiv        6 of 6 items passed, 351 s
   PASS  slack        45 of 45 items passed, 476 s
   PASS  power        4 of 4 items passed, 1174 s
   PASS  drc          3 of 3 items passed, 1594 s
   pass cells_moved: 0 (at most 0)
   pass cells_removed: 0 (at most 0)
   pass cells_added: 305 (at most 463)
   pass nets_rerouted: 693 (at most 831)
   pass energy_per_cycle_pj: 110.28 (at most 116.9)

The table below sets the figures of X10 beside those of the base's run
S10 (ps, mW, pJ).

.. list-table::
   :header-rows: 1

   * - Figure
     - S10 (base)
     - X10 (ECO)
   * - Setup WNS, func, SS / TT / FF
     - +100.3 / +276.8 / +343.2
     - +74.2 / +277.2 / +341.6
   * - Setup WNS, shift, SS / TT / FF
     - +646.1 / +798.3 / +883.5
     - +646.1 / +798.2 / +883.5
   * - Hold WNS, SS / TT / FF, both modes
     - +25.5 / +16.4 / +6.0
     - +26.4 / +15.8 / +6.0
   * - Setup TNS, every mode and corner
     - 0
     - 0
   * - Power over the vector phase
     - 99.20
     - 99.26
   * - Energy per cycle
     - 110.21
     - 110.28
   * - Static IR drop, worst rail
     - 1.03%
     - 1.03%
   * - Placed cells (sign-off's count)
     - 53,462
     - 53,767
   * - Cells added, removed, resized, moved
     -
     - 305, 0, 0, 0
   * - Nets rerouted
     -
     - 693
   * - Router violations, DRC violations
     - 0, 0
     - 0, 0

The worst setup path through the new cells, read from the final stage's
report at SS with the flow's extraction (+50.8 ps), is an existing reset
path from ``u_core_reset.retime_second_n`` through the reset tree and the
next-state logic of ``g_counter[1].high[7]`` into its new select
``eco_counter_1_high_7`` (AO22x1). That select stands away from its
flip-flop, where the legalizer found free sites, and drives 14.5 fF with a
slew of 226 ps (166 ps of delay). The sign-off command's worst setup slack
is +74.2 ps. The equivalence check proves the ECO's final netlist equal to
the synthesis of the patched copy.

5. Not run
==========

The bench, coverage, mutants, gatesim and faults checks on the copy were
not run on X10, because the testbench patch was not written yet.

The project's own checks on the ECO's final layout, ``make eco-own-checks
THREADS=4`` at commit 9b80b63, ended ``own checks on the final layout: 0
failed``. They took the placement and clock tree checks from the base's
databases (setup reserve +166.0 ps after placement and +94.1 ps after the
tree, hold +2.1 ps at FF after the tree) and judged the ECO's layout and
netlists for the rest: the floorplan, scan and M7 items, setup +83.4 ps and
hold +7.1 ps (FF) with OpenRCX, the cell lists, SLVT share and M7 use, the
RC correlation (97.8% of 7,566 nets within 10%, global-route WNS 0.4 ps
from the extracted one), the scan shift through all eight chains, the
reset simulation of the copy's synthesis and of the final netlist, the
reset paths, the equivalence of the final netlist with the copy's RTL, the
hand-off views and their check, the seam check with the published skew
limits, the period files and the power window.
