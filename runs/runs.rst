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

.. _r01_first_synthesis: r01_first_synthesis.rst
.. _r02_placement: r02_placement.rst
