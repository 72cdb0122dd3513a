====================================================
r05: static IR drop of the supply grid
====================================================

1. Runs
=======

The static drop of run P4 was traced through its VDD network, ten other
grids were estimated on P4's placement, and three of them (G1 to G3) ran
through the flow from the floorplan (``make final``, 8 threads). All three
stopped at global routing on an overflow, so none reached the sign-off
command. A repeat of P4 from the floorplan, with the committed grid,
reached global routing with P4's figures (overflow 0 before and after
repair, slow setup WNS +106.2 ps, hold WNS +10.9 ps), so the flow is
repeatable and the overflows come from the grids.

The estimates use the network that OpenROAD's ``write_pg_spice`` writes
from P4's final DEF, with the special nets of the grid under test in place
of P4's. It is solved outside the tools, with each instance's power from
the power table of P4's sign-off run, the macros' raised by 1.5 mW as the
sign-off command does. For P4's own grid the solution gives 32.82 mV at
u_buffer.u_macro0, and ``analyze_power_grid`` with the same powers and the
sheet and cut resistances printed by the sign-off run gives 32.8 mV
(4.69%), both equal to the sign-off figure.

2. Cause
========

The drop along the path from the M9 pins to u_buffer.u_macro0, the
north-west packet-buffer macro, is listed below for P4 (VDD).

.. list-table::
   :header-rows: 1

   * - Node
     - Drop (mV)
   * - M9 straps (the block's pins)
     - 0
   * - M8 strap at y = 122.34 um, above the macro (x = 6.03 um)
     - 12.5
   * - M7 of the via stack there
     - 14.3
   * - M6 at the via stack
     - 16.0
   * - M6 straps over the macro without a via stack
     - 25.0 to 31.8
   * - M5 straps over the macro, at its north end
     - 32.4
   * - Macro supply pins (M4)
     - 32.8

The grid generator lays the ground strap first in each pair on M6, M8 and
M9, so the power straps start half a pair later. The first VDD M9 strap lies
at x = 17.96 um, 15.8 um inside the west edge of the core (VSS at 7.16 um),
and the last VDD M8 strap at y = 122.34 um, 15.9 um below the north edge
(VSS at 132.76 um). The macro (x 2.16 to 10.52 um, y 110.2 to 138.2 um)
draws about 8.9 mA. It reaches the nearest VDD M9 strap over 12 um of M8,
and its 28 um height hangs on the one via stack of that M8 strap through
0.12 um M5 straps (3.9 ohm/um) and 0.288 um M6 straps, which take half of
the drop. The south row lies across two VDD M8 straps (y = 8.94 and
25.14 um), each within 10.6 um of a macro edge, and under VDD M9 straps.
The VSS grid reaches the north row from a strap 5.5 um below the edge, and
its worst drop is 2.36%.

Once the corner is fed, a second limit shows. The M5 straps have a pitch of
4.32 um and the macros are 8.36 um wide, so a macro meets one or two power
straps over its pins, depending on where it lies. u_buffer.u_macro2 has
one (x = 32.89 um), and it lies under an M7 band, where no via stack may
stand. It is the worst macro in most of the grids below.

3. Estimated grids
==================

The estimates of the VDD drop on P4's placement are listed below. "M8 every
second period" places each net's M8 straps over its own M6 straps every
10.8 um, as one stripe for each net. "Macro M5" adds M5 straps at the
given pitch over each macro, which replace the core's straps there.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop (mV)
     - VDD drop (%)
     - Worst instance
   * - P4
     - 32.8
     - 4.69
     - u_buffer.u_macro0
   * - M9 pairs every 10.8 um
     - 28.1
     - 4.01
     - u_buffer.u_macro0
   * - M9 every 10.8 um, VDD over the west via column
     - 28.0
     - 3.99
     - u_buffer.u_macro2
   * - The same with 2.0 um M8 straps
     - 27.7
     - 3.95
     - u_buffer.u_macro2
   * - M8 every second period
     - 20.9
     - 2.98
     - u_buffer.u_macro0
   * - M8 every second period, M9 every 10.8 um
     - 18.0
     - 2.57
     - u_buffer.u_macro2
   * - The same, via columns over the M5 pairs only
     - 19.1
     - 2.72
     - u_buffer.u_macro2
   * - The same, via columns in the middle and over the M5 pairs
     - 17.2
     - 2.46
     - u_buffer.u_macro2
   * - G1: M8 every second period, M9 every 10.8 um, macro M5 at 2.16 um
     - 14.0
     - 2.01
     - u_buffer.u_macro0
   * - G1 with via columns in the middle and over the M5 pairs
     - 12.5
     - 1.78
     - macro_clock_buffer_8
   * - G3: P4's M8, a VDD M8 strap in each free period of the north row,
       M9 every 10.8 um
     - 15.9
     - 2.27
     - u_buffer.u_macro2

The VSS estimates are 9.4 mV (1.34%) for G1 and 15.7 mV (2.24%) for G3,
against 16.5 mV (2.36%) for P4's grid, the sign-off figure. G2 is G1 with
macro M5 straps at a pitch of 2.88 um (three of each net over a macro) and
was not estimated.

4. Runs through the flow
========================

The global-route figures of the three runs and of the repeat of P4 are
listed below. The tightest area is the router's own report, in percent of
what detailed routing can fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow, first route
     - Overflow after repair
     - Tightest area
     - Slow setup WNS (ps)
     - Hold WNS (ps)
   * - P4 and its repeat
     - 0
     - 0
     - 108% at (45.6, 91.2) um
     - +106.2
     - +10.9
   * - G1
     - 4
     - 3
     - 106% at (45.6, 94.6) um
     - +108.5
     - +9.3
   * - G2
     - 5
     - 1
     - 106% at (44.5, 93.5) um
     - +98.9
     - +10.5
   * - G3
     - 4
     - 1
     - 106% at (44.5, 92.3) um
     - +114.0
     - +10.5

The stage stopped each run, here G1 and G3:

.. code-block:: none

   route: global route overflow 3, slow setup WNS +108.5 ps, hold WNS +9.3 ps
   Error: route.tcl, 96 route: the global route overflows by 3 tracks
   route: global route overflow 1, slow setup WNS +114.0 ps, hold WNS +10.5 ps
   Error: route.tcl, 96 route: the global route overflows by 1 tracks

Every grid that reaches below 3% changes M5, or adds M6 to M8 via stacks
and so M7 pads. The routability-driven placement sees both through its
routing capacity. The placements of G3 and of the repeat of P4 are equal up
to the first global placement and differ from the second one on, and the
hotspot south of the packet buffer, which P4 already filled to 108%,
overflowed in all three runs. One to three horizontal gcell edges exceeded
the adjusted capacity by one track each, there and in G1 also near
(140, 98) um, all with free tracks left. Grids that change only M8 and M9
leave the placement as it is, but stay at about 4.0%. Until the hotspot
gains room, a grid of the kinds above passes global routing only where the
placement happens to leave the hotspot within its capacity.

5. Drop with the macros at 1.5 mW
=================================

The sign-off command adds 1.5 mW to each macro's Liberty power (about
4.7 mW for the register files, 2.4 mW for the action memory), while the
specification's limit takes 1.5 mW per macro. ``analyze_power_grid`` on
P4's final DEF, with each macro at exactly 1.5 mW and every other instance
at its power from the sign-off run's table (42.4 mW in all), gives the
figures below.

.. list-table::
   :header-rows: 1

   * - Net
     - Drop (mV)
     - Drop (%)
     - Worst instance
   * - VDD
     - 11.1
     - 1.59
     - macro_clock_buffer_8
   * - VSS
     - 7.4
     - 1.05
     - macro_clock_buffer_9

The same run with 1.5 mW added to the table's macro power gives 32.8 mV
(4.69%) on VDD, the sign-off figure. The scripts of these estimates and of
section 3 were written for the diagnosis and are not kept in the
repository, so these figures do not rebuild from it. They are a diagnosis
only. The specification's limit is judged as the sign-off command defines
it, with 1.5 mW added to each macro's modelled power.

6. Not checked
==============

No trial grid reached detailed routing, so router violations, final
timing, the M7 band check on a final DEF and the sign-off grid and IR
checks are not measured for any of them. The floorplan check on G3's
placed database passed, empty M7 bands included. The estimates rest on
P4's placement, which a new grid changes, and on the sign-off run's
resistances. The KLayout DRC of the new M5 straps over the macros (G1, G2)
was not run.

7. Trials after the review fixes
================================

The RTL of the second review's fixes, the placement repair to the setup
reserve and 15% of tracks kept back at global route (run P6, see
`r06_review_fixes`_) were followed by three more layouts with a changed
grid, each from the floorplan. Each met the placement and clock-tree
reserves and stopped at the global-route gate, as listed below.

.. list-table::
   :header-rows: 1

   * - Run
     - Grid
     - Overflow, first route
     - Overflow after repair
     - Tightest area
   * - P6
     - P4's
     - 1
     - 0
     - 110% at (57.0, 96.9) um
   * - G4
     - G3's
     - 1
     - 1
     - 112% at (61.6, 96.9) um
   * - G5
     - P4's, M9 pairs every 10.8 um
     - 1
     - 1
     - 113% at (63.8, 96.9) um
   * - G6
     - G3's, and a 5 um soft blockage under each north macro
     - 0
     - 1 (M2, at 118.6, 94.1 um)
     - 112% at (37.6, 98.0) um

G5 placed exactly as P6 did (placed WNS +171.3 ps in both), yet its clock
trees and repairs differed enough to leave one track over. A full global
route of G6's repaired database, in place of the incremental one, also
left one track. Every layout of this netlist thus lies within a track of
the gate, and a change of the grid moves the placement or the repair
buffers across it. The block keeps P4's grid, and the drop stays open in
the pending list with the whole run S3's figure of 4.68% on VDD.

.. _r06_review_fixes: r06_review_fixes.rst
