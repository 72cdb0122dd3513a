===================
flow_stage: runs
===================

1. Run table
============

Every run that reached a stage of the flow is listed below, with its
figures at the slow corner (SS, 0.63 V, 100 C) in ps. Cells are counted
without taps, end caps and fill. Hold, overflow and DRC columns stay empty
until the stage that measures them is reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - ALU_COUNT
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - GR overflow
     - DRC
     - Cells
     - Std cell area (um2)
     - Record
   * - P1
     - cdddbd4
     - 8
     - detailed placement
     - +56.2
     - 0
     -
     - 0
     -
     - 54,550
     - 8,321
     - `r01_first_synthesis`_
   * - P2
     - b0144ca
     - 6
     - detailed placement
     - +59.2
     - 0
     -
     - 0
     -
     - 49,546
     - 7,800
     - `r02_placement`_

   * - P3
     - 02e4f69
     - 6
     - GDS
     - +94.8
     - 0
     - +6.9
     - 0
     - 0
     - 53,159
     - 8,024
     - `r04_first_signoff`_
   * - S2
     - 02e4f69
     - 6
     - whole sign-off on P3
     - +109.1
     - 0
     - +5.4
     - 0
     - 0
     - 53,138
     - 8,024
     - `r04_first_signoff`_

   * - P4
     - 2b848a9
     - 6
     - GDS, M8 straps every third M6 period
     - +98.4
     - 0
     - +9.1
     - 0
     - 0
     - 52,495
     -
     - `r04_first_signoff`_

P3's and P4's figures are the flow's own, from its extraction; S2's are the
sign-off command's, from its own extraction, worst over both modes and
the three corners. An earlier whole run (S1) on the same flow before the
fitted layer RC is described in r04 and is not in the table, because its
layout was rebuilt. The RC fit itself is recorded in `r03_rc_fit`_.

.. _r01_first_synthesis: r01_first_synthesis.rst
.. _r02_placement: r02_placement.rst
.. _r03_rc_fit: r03_rc_fit.rst
.. _r04_first_signoff: r04_first_signoff.rst
