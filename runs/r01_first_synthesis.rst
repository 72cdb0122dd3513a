=====================================================
r01: first synthesis and the choice of ALU_COUNT
=====================================================

1. Run
======

The complete RTL was synthesized at 1.176 ns at the slow corner with LVT
and RVT cells and ALU_COUNT = 8, then floorplanned and placed (run P1,
commit cdddbd4). The same RTL was synthesized at ALU_COUNT = 6 and 10 to
measure the step of one ALU.

2. Figures
==========

The cell counts of synthesis and placement are listed below. Placed cells
exclude taps and end caps.

.. list-table::
   :header-rows: 1

   * - ALU_COUNT
     - Synthesized cells
     - Placed cells
   * - 6
     - 45,288
     - not placed
   * - 8
     - 48,796 (first count 48,456)
     - 54,550 (P1)
   * - 10
     - 51,491
     - not placed

One ALU with its operand selects costs 1,350 to 1,750 synthesized cells.
From synthesis to detailed placement the count grew by a factor of 1.103
at ALU_COUNT = 8. About 1,280 of the placed cells were tie cells on the
constant write masks of the 20 register files, and 512 flip-flops held
the action and context read data a second time beside the configuration
agent's own copy.

3. Decision
===========

The plan's growth factor of 1.1 to 1.3 over synthesis puts ALU_COUNT = 8
at 54,000 to 63,000 placed instances before the clock tree and hold
cells, above the planned 49,000. ALU_COUNT is set to 6, the nearest
setting, whose throughput is the same (one vector per cycle, five cycles
within a flow). The write masks now follow the write enables, and the
duplicate read holds were removed. Run P2 measures the result.

The first synthesis also showed its worst paths in the I2-to-scheduler
compare (hash into 64 index compares) and the ALU write select, both with
positive slack after timing-driven placement.
