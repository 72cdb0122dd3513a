==============================================
r02: placement at ALU_COUNT 6 (run P2)
==============================================

1. Run
======

Commit b0144ca, ``make synth place congestion`` with 4 threads. The
constraints include scan flip-flops (swapped after the floorplan and
stitched after the first global placement), the clock gates, 5% derates,
10% on the macros and 35 ps setup uncertainty. Clocks are ideal and
parasitics are estimated from placement.

2. Figures
==========

The figures of the placed database are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells
     - 45,794
   * - Placed cells (no taps, end caps or fill)
     - 49,546
   * - Core
     - 206.87 x 138.24 um (width over height 1.496)
   * - Starting utilization (scan cells and macros over the core)
     - 52.00%
   * - Placed utilization
     - 54%
   * - Setup WNS, TNS at SS
     - +59.2 ps, 0
   * - SLVT share
     - 0%
   * - Global-route usage, overflow
     - 20.3%, 0
   * - Scan chains
     - 8 (chain 0 on cfg_clk, chains 1 to 7 on core_clk)

The specification's target for this stage, WNS no worse than 5% of the
period (-59 ps), is met. The setup reserve of 118 ps after placement is
not met (59 ps short), and stands in signoff/pending.

3. Worst paths
==============

The ten worst setup paths come from three places:

.. code-block:: none

   u_ingress.i2_key[37]                -> u_scheduler.entry_state[6]    59.2
   u_back.g_alu[1].u_alu.b[2]          -> u_back.w_edit_values[5]       60.3
   u_back.g_alu[0].u_alu.b[7]          -> u_back.w_edit_values[30]      61.5
   u_back.g_alu[1].u_alu.b[2]          -> u_back.w_regs[31]             62.9
   u_config.g_condition[2]...value[2]  -> u_back.m_condition[2]         63.2

The first is the hash of I2 (about seven XOR levels) into the 64 index
compares of the scheduler. The second is the ALU result through the
"highest ALU wins" select of each target. The third starts at a static
condition register and passes the operand select and the 32-bit compare.
Wire delay is a few ps on each. Moving the hash into I1, behind the key
extractor, would take about 250 ps off the first group and 95 flip-flops
off I2, without changing the latency.

4. Not checked
==============

Clock trees, hold, routing and extraction were not run for P2. The
tightest global-route spot is 114% of capacity at (21.7, 112.9) um, at
the west end of the north macro row, with 1.2% of the die above 100%.
