====================================================
r04: first routed layout and whole sign-off runs
====================================================

1. Runs
=======

The flow ran from synthesis to GDS in the project's build folder
(``make final``, 6 to 8 threads, about 11 minutes), and the whole sign-off
command ran on the result twice (``signoff run signoff/flow_stage.toml``
with ``-j 8`` and ``-j 10``, 31 to 32 minutes each, both modes, SS, TT and
FF). The first whole run (S1) was on a layout before the fitted layer RC,
the second (S2, with ``--record``) on commit 02e4f69, whose layout is run
P3 of the run table.

2. Layout figures of P3
=======================

The flow's own figures of the final stage are listed below. Timing comes
from the flow's extraction, in ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Core, die
     - 201.85 x 136.08 um, 205.8 x 140.4 um
   * - Instances
     - 140,383, of which 53,159 without fill and taps (21 macros)
   * - Hold buffers from clock tree and global route
     - about 3,200
   * - Setup WNS at SS after clock tree, global route, route, final
     - +94.4, +86.0, +95.5, +94.8 (reserves 70 and 0 met)
   * - Hold WNS at FF, final, both modes
     - +6.9
   * - Global-route overflow
     - 2 at the first route, 0 after repair
   * - Router violations after routing and after fill
     - 0, 0
   * - core_clk arrival at SS, registers
     - 256 to 288 ps (macros 198 to 240 ps, on an early branch)

3. Sign-off results
===================

The verdicts of the two whole runs are listed below.

.. list-table::
   :header-rows: 1

   * - Check
     - S1
     - S2
   * - crossings
     - FAIL
     - PASS
   * - slack
     - FAIL (removal, shift, TT and FF)
     - PASS (setup +109.1 ps, hold +5.4 ps)
   * - gatesim, power, ir
     - FAIL (bench stopped on ``scan_out``)
     - gatesim PASS, power 139.3 mW, ir FAIL
   * - all other checks
     - PASS or N/A
     - PASS or N/A

S2 ended ``SIGNOFF FAIL ... 27 passed; failed: ir``. The report line:

.. code-block:: none

   FAIL  ir           1 of 2 items passed, 1685 s
           fail drop/VDD: 5.6546 % (at most 3), 39.6 mV at u_buffer.u_macro0 (6.34, 124.128)

4. Causes and fixes
===================

Crossings. Synthesis had mapped the core reset synchronizer's test bypass
as one OA222 cell with a consensus term. With ``test_mode`` held at 0 that
term still tied ``core_rst_n`` to 3,357 clock-gate enables and
flip-flops, and the reset crossing failed. The bypass is now one AO22 kit
cell in the synchronizer wrapper. The eight unlisted crossings were
listed: three synchronizers and two groups of qualified data.

Removal in shift mode. ``cfg_rst_n`` reached the clear pins of its
synchronizer 2.6 ps (TT) and 5.2 ps (FF) early in shift mode, because the
flow repaired the functional mode alone. From the clock tree on, the flow
now times the shift mode in scenes of its own, and the removal was met.

Gate-level runs. The testbench checked that ``scan_out`` stays 0, which
holds for the RTL but not for the stitched netlist. The specification now
leaves its functional value open and the check was removed.

IR drop. The drop map of S2 shows the middle band at 0.3% and the two
macro rows at up to 5.7%, worst at the north-west corner. With an M8
strap of each net over every fourth M6 period, the top VDD M8 strap lay
19 um below the north edge, and the rows and macros above it were fed
through the 0.12 um M5 straps alone. The M8 straps now lie over every
third period (every second is closer than the grid generator allows for a pair of
1.6 um straps). On run P4, ``signoff run --only power,ir,grid`` gave:

.. code-block:: none

   PASS  power        4 of 4 items passed, 743 s
   OPEN  ir           1 of 2 items passed, 890 s
           fail drop/VDD: 4.6887 % (at most 3), 32.8 mV at u_buffer.u_macro0 (6.34, 124.128)

The drop rises from 1% at the middle band to 4.7% across the north macro
row towards the west, while the south row, under the same grid, stays
under 2.4%. The north row's feed from M8 is the next thing to examine. A
first guess, missing M5 to M6 vias over the macros, was checked in the
DEF and is wrong: the vias are there.

5. Not checked
==============

The KLayout DRC of the flow's deck passed within the sign-off run, which
checks a sample of windows on a die of this size. Static IR drop rests on
the macros' 1.5 mW each and on typical-only macro views, so it is an
estimate.
