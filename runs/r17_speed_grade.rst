================================================
r17: the 900 MHz speed grade (E1, F1 to F3)
================================================

1. Reason
=========

Release 1.3 closes the block at a ``core_clk`` period of 1.111 ns (900
MHz) in the same outline, with the specification's reserves, uncertainty,
port budgets and corners unchanged. Release 1.2 (run S7) had +166.6 ps
after placement and +115.9 ps after the clock tree at 1.176 ns, so at the
same reserves about 46 ps of the 65 ps would remain after the tree. The
runs below moved the period into one file, measured the path classes of
the current RTL at the new period, fixed the one class that missed, and
judged the macro clock branch (plan, sections 6.1 and 8.2).

All runs are ``make`` of the named stage at the named commit, with 4
threads for F1 to F3 and 8 for E1. Path classes were read in scratch timing
sessions on each stage's database at the slow corner, with the stage's own
parasitic estimates.

2. The period in one file (E1)
==============================

The ``core_clk`` period, the setup and the hold uncertainty now stand in
``constraints/flow_stage_clocks.tcl``, which both modes' constraints and
the reset path case read. Synthesis reads it too, the layout stages take
their reserves and the global route's near miss from ``block.mk`` through
a settings key in every stage's digest, the reset bench takes the period
as ``+period_ns``, and ``design.json`` and the power window are written
from it and checked against it (``make check-period``,
``check-power-window``).

E1 is ``make final THREADS=8`` from a clean clone of commit fdc04d5, the
move at 1,176 ps with the technology set-up's relative LEF path. Its
synthesized netlist and every stage's DEF are equal to S7's, md5 for md5:

.. code-block:: none

   1_synth.v        99f3e7e768fe  S7 99f3e7e768fe
   2_floorplan.def  83335f6a6fd9  S7 83335f6a6fd9
   3_5_place_dp.def dae4393dca5c  S7 dae4393dca5c
   4_cts.def        053c356a55e4  S7 053c356a55e4
   5_2_route.def    41bd17a078a0  S7 41bd17a078a0
   6_final.def      f50ac9322f81  S7 f50ac9322f81

The other five stage DEFs are equal too. The power window of the sign-off
configuration was read again by ``make power-window`` at 1,176 ps before
the period moved: the table load ends at 42,058.7 ns and the counter
reads start at 53,838.7 ns, as the plan gave, so the rule of rounding
inward to 100 ns gives 42,100 to 53,800 ns, 20 ns longer than release
1.2's window. At 1,111 ps the same run gives 42,278.7 and 53,418.7 ns, and
the window is 42,300 to 53,400 ns.

3. Path classes at 1.111 ns (F1)
================================

F1 is the RTL of release 1.2 (commit dc7a34b) with the period set to 1,111
ps, synthesized, placed and clock-tree built. It meets the placement
reserve by 48.1 ps and misses the clock tree's by 9.8 ps:

.. code-block:: none

   worst slack max 166.07
   timing: 4_cts slow          setup WNS   +60.2 TNS      0.0 ps, hold WNS  +24.5 TNS     0.0 ps
   timing: 4_cts setup reserve 70 ps MISSED, slow setup WNS +60.2 ps

Every class but one keeps 25 ps or more over the tree's reserve (plan,
section 8.2, gives the table). The miss is the ingress flag
``i1_valid``, which enables the packet buffer's writes and also drives the
64 mask pins of each of its four macros along the north edge, 260 pins in
all. The clock tree stage's repair strung that net's buffers into one
chain of 14 cells, 831 ps from the flag to ``u_buffer.u_macro2``:

.. code-block:: none

   331.5 v u_ingress.i1_valid$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
   476.0 ^ rebuffer2141/Y (INVx8_ASAP7_75t_L)          15 loads
   542.2 ^ rebuffer3744/Y (BUFx12f_ASAP7_75t_L)        15 loads
   ...
  1165.1 ^ rebuffer2286/Y (BUFx12f_ASAP7_75t_L)        13 loads
  1170.9 ^ u_buffer.u_macro2/wmask_in[0] (fakeregfile_64x64)
    60.2   slack (MET)

In S7 the same class had +469.9 ps after placement and +290.9 ps after the
tree with 6 to 8 cells, so the chain is the tree stage's repair meeting a
tighter period on a net of 260 loads, not logic depth.

4. The write flag once per macro (F2)
=====================================

Commit 39002f2 registers one copy of the I1 write flag for each buffer
macro in ingress, so each copy drives one macro's write enable, its 64
mask pins and its write clock gate. The flag's timing and function are
unchanged, and the testbench passed 12 of 12 runs. F2 is that commit at
1,111 ps:

.. code-block:: none

   worst slack max 169.9
   timing: 4_cts slow          setup WNS   +92.4 TNS      0.0 ps, hold WNS  +29.0 TNS     0.0 ps
   timing: 4_cts setup reserve 70 ps met, slow setup WNS +92.4 ps
   route: global route overflow 0, slow setup WNS +94.9 ps, hold WNS +8.7 ps
   timing: 6_final slow          setup WNS   +97.6 TNS      0.0 ps, hold WNS  +28.2 TNS     0.0 ps
   timing: 6_final fast          setup WNS  +345.8 TNS      0.0 ps, hold WNS   +6.1 TNS     0.0 ps

The class before and after the fix, at the slow corner:

.. list-table::
   :header-rows: 1

   * - Stage
     - S7, 1,176 ps
     - F1, 1,111 ps
     - F2, 1,111 ps
   * - After placement
     - +469.9 ps, 6 cells
     - +342.4 ps, 9 cells
     - +311.8 ps, 8 cells
   * - After the clock tree
     - +290.9 ps, 8 cells
     - +60.2 ps, 14 cells
     - +273.2 ps, 6 cells

The block's worst path after the tree is now the free list's slot
encoder (+92.4 ps), then the ALU write-back (+95.7 ps) and the scheduler
(+98.1 ps).

Size and area at each step are listed below. The copies add three flops,
and synthesis at the tighter period came out slightly smaller than S7's,
so the grade spends none of its 44 um2.

.. list-table::
   :header-rows: 1

   * - Figure
     - S7
     - F1
     - F2
   * - Synthesized cells
     - 46,546
     - 46,410
     - 46,302
   * - Synthesized area (um2)
     - 13,552.6
     - 13,544.5 (-8.0)
     - 13,537.8 (-14.8)
   * - Starting utilization
     - 52.34%
     - 52.31%
     - 52.29%
   * - Placed instances, taps left out
     - 50,766
     - 50,425
     - 50,929
   * - Design area after placement, macros in (um2)
     - 14,957
     - 14,947
     - 14,997
   * - Design area after the tree (um2)
     - 15,184
     - 15,157
     - 15,224
   * - Final instances, taps and fill left out
     - 53,429
     - not routed
     - 54,185

5. The macro clock branch (F3a, F3b)
====================================

At 1.111 ns the branch of release 1.2 left five of eleven branches
outside its 12 ps tolerance in F1, and its pins 11.2 to 108.7 ps ahead of
the registers' mean at the clock tree stage. Two causes were found. The
taps alone step among tree nets tens of ps apart, and the placer had left
some macro clock gates beside their enable logic, up to 35 um from their
pins, which spread one group's pins over up to 25 ps. The clock tree stage
now places each gate 1.5 um off its macro's pin edge, trims each branch
by its tap's size and up to five BUFx2 cells, and stops when a pin ends
outside the tolerance (commits 94f72af to 33a372f, merged in 1284c35).
The tolerance comes from the band of advance that each branch's setup and
hold leave (plan, section 6.1).

F3a is commit 1284c35 on F2's placement, with the tolerance of 17 ps
derived on F1's layout and the packet buffer's branches aimed at 13 ps
within 6 ps, since F1's mask paths bounded their advance at 19.6 ps. Its
clock tree stage stopped:

.. code-block:: none

   clock: macro branches did not converge: 1 branches outside their tolerance after 8 passes and 4 trim passes
   Error: cts.tcl, 620 clock: 1 macro branches end outside their tolerance, see 4_cts_macro_branches.rpt

Branch 1 (packet buffer 0 and 1) stayed at 18.3 to 19.2 ps of advance,
6.2 ps over its 13 ps aim, because a tap on the clock port is as late as
a branch can start. With the write flag copied per macro the exception
has no cause left. F3b drops it, and its stage converged:

.. code-block:: none

   clock: 11 macro branches, macro clock pins at 234.7 to 244.8 ps, registers at 290.9 ps on average (slow)
   clock: macro branches converged after 2 passes and 2 trim passes
   timing: 4_cts slow          setup WNS   +95.0 TNS      0.0 ps, hold WNS  +27.5 TNS     0.0 ps
   timing: 4_cts fast          setup WNS  +344.9 TNS      0.0 ps, hold WNS   +8.9 TNS     0.0 ps

Each branch's error at the clock tree stage before and after, in ps
against the 50 ps advance, is listed below. F1 aimed within 12 ps and F3b
within 17 ps. The committed tolerance, 15 ps, is the band that F3b's
layout leaves (plan, section 6.1).

.. list-table::
   :header-rows: 1

   * - Branch
     - F1 error, advance
     - F3b error, advance
     - F3b tap and trim
   * - 0
     - +20.1, 29.9 to 31.5
     - -2.7, 52.0 to 52.7
     - BUFx4f
   * - 1
     - +38.8, 11.2 to 24.4
     - -2.3, 51.4 to 52.3
     - BUFx6f
   * - 2
     - +12.0, 38.0 to 62.8
     - +0.9, 49.1 to 49.8
     - BUFx12f and 1
   * - 3
     - -10.8, 60.8 to 66.9
     - -2.8, 51.7 to 52.8
     - BUFx2
   * - 4
     - -6.0, 56.0 to 57.0
     - -0.8, 50.4 to 50.8
     - BUFx4
   * - 5
     - +11.3, 38.7 to 40.0
     - -0.5, 49.8 to 50.5
     - BUFx4f and 1
   * - 6
     - +9.0, 41.0 to 50.0
     - +3.6, 46.4 to 47.4
     - BUFx3
   * - 7
     - -14.9, 64.9 to 65.8
     - -3.4, 53.3 to 53.4
     - BUFx6f and 1
   * - 8
     - -6.6, 56.6 to 57.5
     - -6.2, 55.3 to 56.2
     - BUFx2
   * - 9
     - +4.3, 45.7 to 47.6
     - -3.9, 53.5 to 53.9
     - BUFx3
   * - 10
     - -58.7, 108.7
     - +3.9, 46.1
     - BUFx12f and 4

The path classes after F3b's clock tree, at the slow corner, against F1
and F2:

.. list-table::
   :header-rows: 1

   * - Path class
     - F1
     - F2
     - F3b
   * - ALU write-back
     - +95.8
     - +95.7
     - +96.1
   * - Context read and key compare
     - +302.6
     - +268.4
     - +256.2
   * - Ternary match into the action address
     - +106.5
     - +112.2
     - +111.4
   * - Action word into the ALUs
     - +334.8
     - +315.0
     - +303.6
   * - Input ports
     - +140.1
     - +160.7
     - +157.0
   * - Output ports
     - +229.2
     - +293.7
     - +292.8
   * - Packet buffer write
     - +60.2
     - +273.2
     - +219.4
   * - Packet buffer read
     - +123.9
     - +147.9
     - +130.6
   * - Context macro inputs
     - +135.6
     - +216.0
     - +165.4
   * - Scheduler
     - +100.8
     - +98.1
     - +105.9
   * - Configuration into the back end
     - +102.3
     - +99.4
     - +95.0
   * - Block
     - +60.2
     - +92.4
     - +95.0

The bad input ``tests/cases/cts_branch_outside.tcl`` sets every tolerance
to 0.1 ps, under a group's 1 ps pin spread, and the clock tree stage
stops on it:

.. code-block:: none

   route case cts_branch_outside: failed as expected (clock: 10 macro branches end outside their tolerance, see 4_cts_macro_)
