=====================================================================
r08: routing room below the north macro row, and a new supply grid
=====================================================================

1. Starting point
=================

Run P6 (commit 975edf0, rebuilt unchanged as the baseline of r07) met
every target but the static drop on VDD, 4.68% against 3% in the whole
sign-off run S3. Every grid that brought the drop down in the trials of
r05 stopped the layout at the global-route gate by one to three tracks,
south of the packet buffer. The router's own report on P6:

.. code-block:: none

   [INFO GRT-9011] Tightest area (63.8, 96.9) (66.1, 99.2) um: 113% of what
   detailed routing can fill; 0.8% of the die is above 100%.
   route: first global route, overflow 1
   route: global route overflow 0, slow setup WNS +162.7 ps, hold WNS +10.5 ps

So the routing room was fixed first and the grid second.

2. Cause of the crowding
========================

The global-route guides of P6's clock-tree database were written out and
the nets whose horizontal guides cross the tightest area, and a vertical
cut at x = 60 um from y = 84 to 104 um, were sorted by driver and loads.
Of 604 nets across the cut, 142 were outputs of AND2 and AND4 cells that
drive both the front extractor (``u_ingress``) and the back extractor
(``u_back``): synthesis had flattened the design and shared one decoder of
the key selections between the two byte crossbars, which sit 25 um apart.
Most of the rest were the buffer's read data and their repeaters on the
way to the back extractor's crossbar. The cells of both crossbars sat in a
band about 20 um high directly below the buffer and the north macro row
(x = 20 to 120 um, y = 80 to 104 um), with a cell density of 35 to 50%.
The crowding is wire, not cells: the vector runs east under the row to the
crossbar, the five word selects and the C-stage register.

3. Trials
=========

Each trial below is the flow of commit c8217c0 with the changes listed,
built from synthesis at 8 threads. The figures come from each run's
``5_1_grt.log`` (first global route, then after repair) and
``4_cts.log``.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change against P6
     - Overflow, first / after repair
     - Tightest area
     - Die above 100%
     - Setup WNS after the tree (ps)
   * - P6
     - none
     - 1 / 0
     - 113% at (63.8, 96.9)
     - 0.8%
     - +128.5
   * - C1
     - key extractors kept as modules
     - 0 / 0
     - 114% at (63.8, 94.6)
     - 0.6%
     - +141.5
   * - C2
     - C1, crossbar cells padded by 2 sites a side
     - 4 / 1
     - 109% at (14.8, 27.4)
     - 0.4%
     - +114.1
   * - C3
     - C2, placement aimed at 90% routing demand
     - 1 / 1
     - 106% at (147.1, 96.9)
     - 0.1%
     - +94.7
   * - C4
     - C1, placement aimed at 90% routing demand
     - 0 / 0
     - 113% at (62.7, 94.6)
     - 0.3%
     - +108.9
   * - C5
     - C3 with the new grid (section 4)
     - 1 / 0
     - 107% at (147.1, 96.9)
     - 0.2%
     - +92.9
   * - C5, quarter kept back
     - C5, global route keeps 25% of tracks back instead of 15%
     - 0 / 0
     - 98% at (147.1, 98.0)
     - 0.0%
     - +92.9
   * - C6
     - C2 with the new grid
     - 1 / 1
     - 110% at (13.7, 27.4)
     - 0.3%
     - +99.6
   * - C8
     - C5 with a quarter kept back, on the grid of P6
     - 1 / 0
     - 100% at (147.1, 95.8)
     - 0.0%
     - +94.7

Keeping the extractors apart took the decoder's nets out of the band, but
the crossbar itself still filled it (C1). Padding the crossbar cells
relieved the band and moved the tightest area to the scheduler in the
south-west (C2, C6); aiming placement at 90% demand relieved that too and
left the band's east end, where the vector reaches the word selects (C3,
C5). On C5's clock-tree database a route check at several track reserves
gave the tightest area below. A smaller reserve lets the router pack the
band fuller, a larger one spreads its wires.

.. list-table::
   :header-rows: 1

   * - Tracks kept back
     - Tightest area
   * - 0%
     - 115%
   * - 10%
     - 115%
   * - 15%
     - 107%
   * - 18%
     - 106%
   * - 20%
     - 106%
   * - 25%
     - 100%

C5 with a quarter of the tracks kept back routed with 0 violations and no
signal wire in the M7 bands or on M8 and M9, so the reserve is the
platform's quarter again. Its final timing was +104.4 ps setup at SS and
+7.7 ps hold at FF. The padding and the aim at 90% cost about 35 ps of
setup after the clock tree, against a reserve of 70 ps.

4. Supply grid
==============

The drop of P6 was worst at the north-west buffer macros: the first VDD M9
strap lay 15.8 um inside the west edge and the last VDD M8 strap 15.9 um
below the north edge, because each pair of the grid generator starts with
ground, and ``u_buffer.u_macro2`` met the core's VDD M5 straps once under
an M7 band and once at its pins' end, where no via fits. The grid was laid
out again from the macro rows (plan, section 6.3). Candidate grids were
ranked by an estimate with ``analyze_power_grid`` on P6's placed database,
each macro at 6.2 mW (3.9 mW for the action memory) and the cells at a
switching activity of 0.1. The estimate scripts were written for this
ranking and are not kept in the repository, so these figures do not
rebuild from it and serve as a diagnosis only.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD (mV)
     - VSS (mV)
   * - P6
     - 77.2
     - 24.4
   * - M8 over every second M6 period, M9 pairs every 10.8 um, power first
     - 26.8
     - 15.2
   * - the same, with four M5 pairs over each macro
     - 16.0
     - 21.9
   * - M6 nets half a period apart, M8 over every M6 strap, M9 as above
     - 14.1
     - 8.8
   * - the same, with four M5 pairs over each macro (chosen)
     - 6.4
     - 10.1

The chosen grid was taken through C5 and judged by the sign-off command
with ``--only power,ir,grid`` on C5's final DEF:

.. code-block:: none

   PASS  grid         7 of 7 items passed, 111 s
   PASS  power        4 of 4 items passed, 644 s
   drop/VDD  1.0397 % (at most 3), 7.28 mV at macro_clock_buffer_8 (95.526, 136.35)
   drop/VSS  0.95529 % (at most 3), 6.69 mV at u_buffer.u_macro0 (6.34, 124.128)
   note: static, with ideal supplies: VDD over its 19 pin shapes on M9; VSS over its 19 pin shapes on M9

The same check on P6's final DEF in this session gave 4.68% on VDD at
``u_buffer.u_macro0`` (32.8 mV), as in S3.

5. Before and after
===================

.. list-table::
   :header-rows: 1

   * - Figure
     - P6
     - C5 with a quarter kept back
   * - Tightest global-route area
     - 113%
     - 98%
   * - Global-route overflow, first / after repair
     - 1 / 0
     - 0 / 0
   * - Static drop VDD / VSS
     - 4.68% / 2.35%
     - 1.04% / 0.96%
   * - Setup WNS after placement / tree / final (SS)
     - +171.3 / +128.5 / +165.6
     - +172.0 / +92.9 / +104.4
   * - Hold WNS, final
     - +8.5
     - +7.7
   * - Placed instances, taps left out
     - 49,541
     - 50,716
   * - Cells, final
     - 52,828
     - 53,291

6. Not checked
==============

The trials were judged at global route, and only C5 was routed and taken
through the sign-off command's power, IR and grid checks. The grid was not
taken through detailed routing on C8's placement. The whole sign-off run of
the changed flow is recorded in r09.
