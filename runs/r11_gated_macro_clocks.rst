==========================================================
r11: gated macro clocks, the clock branch and power (G1)
==========================================================

1. Reason
=========

The power report of release 1.0's sign-off run S5 gave 128.1 of 139.2 mW
to the 21 macros. The macro models charge 1.345 pJ on each edge of a clock
pin whatever the enables, and all 41 macro clock pins ran on every cycle,
although a vector reads one context bank of four and writes one. Commit
0d0ef77 gives every macro clock pin a clock gate of its own, enabled by
the port's own enable (plan, section 6.1).

2. Power window and the figure before (B1)
==========================================

The sign-off command's power figure is an average over its whole workload
run, 64.1 us, of which the 10,000 vectors take 11.7 us. The rest is the
ring loading the tables and reading the counters. The vector phase was
found by running the workload on the netlist as the command builds it
(Verilator, seed 1) with ``+verbose`` added, which prints each ring access
as it ends:

.. code-block:: none

   [42058700] ring 2 03ff b1690018 -> status 0 data b1690018
   FIGURE vectors_per_cycle 1.0000
   [54078700] ring 3 0018 00000000 -> status 0 data 00002710

Each access takes 240 ns, so the vectors run from 42,058.7 ns to before
53,838.7 ns, and the window is set at 42,100 to 53,780 ns. The same run in
the simulator of ``make sim`` draws a different random table program and
ends the load at 41,578.7 ns, so only the command's own build gives the
window. The command's activity run prints 214 ring requests, as the
``+verbose`` run does.

B1 is ``signoff run signoff/flow_stage.toml --only power,ir`` with its own
``--out`` on a fresh build (``make final THREADS=8``) of tag v1.0, with
only this window added to the configuration. Its final layout is that of
S5.

.. code-block:: none

   PASS  power        4 of 4 items passed, 1124 s
         note: activity is counted from 42100 to 53780 ns of the run's 64058.7
   PASS  ir           2 of 2 items passed, 1352 s
   figures: power_mw=149.41

3. Clock branch trials
======================

The macro pins hang on an early branch that aims them 50 ps ahead of the
registers' mean arrival. Each gate adds about 75 ps at SS, so the branch
of release 1.0 (taps on tree nets within 150 um, a BUFx24 at each pin
channel) could not reach the far channels in time. The trials below ran
the clock-tree stage alone, on the placed database of the gated netlist,
in copies of the block's settings (commit 0d0ef77 with the script
changes of commit 8750e20 as they stood). Arrivals are at SS, at the end
of the branch loop and, where the stage finished, in its final clock line.

.. list-table::
   :header-rows: 1

   * - Trial
     - Tap reach, cells, repeaters
     - Macro pins (loop)
     - Registers, macro pins (stage end)
     - Setup, hold (SS, FF)
   * - K0
     - 150 um, BUFx6f tap, BUFx4f at the gates
     - 188.7 to 315.5, target 211.2
     - 269.1, 189.0 to 305.8
     - +100.0, +9.2
   * - K1
     - 300 um, BUFx16f tap, BUFx4f at the gates
     - 204.2 to 297.2
     - stopped
     -
   * - K2
     - 300 um, BUFx16f tap, none at the gates
     - 189.5 to 296.3
     - stopped
     -
   * - K3
     - as K1, BUFx12f tap, repeater every 80 um
     - 214.9 to 306.4
     - failed (repeaters without supply)
     -
   * - K4
     - as K2, BUFx12f tap and repeaters every 80 um
     - 186.7 to 261.3, target 211.2
     - 315.0, 188.3 to 255.6
     - +106.6, +9.7
   * - K5
     - as K4, BUFx16f, every 60 um
     - 193.4 to 298.8
     - 324.7, 193.9 to 293.4
     - +96.2, +9.6
   * - K6
     - as K4, BUFx4f tap, BUFx12f repeaters, target measured each pass
     - 207.9 to 248.1, target 228.0
     - 274.3, 208.3 to 247.9
     - +125.4, +9.2
   * - K7
     - as K6, BUFx4f at the gates
     - 213.9 to 285.8, target 233.3
     - 286.4, 214.3 to 276.8
     - +102.4, +9.5

K0 to K2 show the cause: from the tree's lower nets, or over an unrepeated
wire of up to 280 um from the port to the packet buffer in the north-west,
the gates' delay brings the far pins 35 to 55 ps after the registers. K4
and K5 reached the pins in time, but their strong taps on the port's net
slowed the whole register tree by 54 to 63 ps after the loop had fixed its
target. K6 keeps the tap small, puts the strength in the repeaters and
measures the target and the tree nets again on every pass. Its settings
are those of commit 8750e20. K1, K2 and K3 were stopped or failed before
the end of the stage, and K3's missing supply connection of the last
pass's repeaters is mended in that commit.

4. G1: the gated layout
=======================

G1 is ``make final THREADS=8`` in the working tree of commit 8750e20,
from synthesis (46,546 cells, 177 clock gates of which 41 drive macro
pins). Global placement put each gate 1.3 to 18.3 um from its pin
(Manhattan distance from the gate's origin), 3.8 um at the median.

.. code-block:: none

   route: global route overflow 0, slow setup WNS +130.9 ps, hold WNS +10.3 ps
   route: detailed route, 0 violations
   eco: nothing to repair, slow setup WNS +126.9 ps, hold WNS +8.9 ps
   final: 142898 instances, 53667 without fill and taps (21 macros), 84257 fill, 4974 taps
   timing: 6_final setup reserve 0 ps met, slow setup WNS +126.8 ps
   timing: 6_final hold met, worst at slow and fast +8.9 ps
   clock: 6_final core_clk  9427 registers, slow 266.3 to 287.5 ps (mean 277.5, skew 21.1), fast 132.1 to 146.5 ps (skew 14.4), 21 macros slow 202.9 to 243.9 ps

Setup after placement was +177.1 ps and after the clock tree +125.4 ps.
The worst gate enable meets setup by 234.2 ps after routing (plan,
section 6.1).

5. Power after
==============

The same ``--only power,ir`` run on G1's final layout gave 94.65 mW over
the window, 54.76 mW below B1 and under the goal of 99.4 mW. The command's
groups are given below (mW, TT, over the window). Leakage is part of the
groups and is shown on its own line, not added in.

.. list-table::
   :header-rows: 1

   * - Group
     - B1 (v1.0)
     - G1
     - Change
   * - Clock
     - 3.82
     - 3.85
     - +0.03
   * - Sequential
     - 8.83
     - 8.95
     - +0.12
   * - Combinational
     - 7.98
     - 7.94
     - -0.04
   * - Macro
     - 128.78
     - 73.91
     - -54.87
   * - Pad
     - 0.00
     - 0.00
     - 0.00
   * - Total
     - 149.41
     - 94.65
     - -54.76
   * - Leakage (within the groups)
     - 2.72
     - 2.72
     - 0.00

The static drop at that power, fed over the 19 M9 pin shapes of each
rail:

.. list-table::
   :header-rows: 1

   * - Rail
     - B1 (v1.0)
     - G1
   * - VDD
     - 1.047%, 7.33 mV at macro_clock_buffer_8
     - 0.987%, 6.91 mV at u_buffer.u_macro0
   * - VSS
     - 0.967%, 6.77 mV at u_buffer.u_macro0
     - 0.967%, 6.77 mV at u_buffer.u_macro0

The drop hardly moves, because it is set by the 1.5 mW that the command
adds to each macro and by the north-west packet buffer's distance from
the M9 straps, not by the clock pins' power.

6. Not run here
===============

B1 and G1 ran only the power and drop checks. The whole sign-off run of
the gated design is S6 (run record r12). The K trials ran the clock-tree
stage only, and none of them was routed.
