============================
flow_stage: design review
============================

1. Findings
===========

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Each finding below was
shown with a failing case, and the plan ("flow_stage: design plan") carries
the fix. No requirement was eased.

The table gives each finding, its fix and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - critical
     - Two back-to-back vectors of one flow enter an idle block. The first
       issues in the advance in which the second is compared in I2. The
       second finds the first still queued and waits for a wake that was
       already sent, so the flow and then the whole buffer lock up. Read
       the other way, the second issues one advance after the first and
       overwrites its update.
     - The entering descriptor is also compared with the descriptor that
       issues in the same advance, and counts down to the fifth advance
       after that issue (plan, section 4.2).
     - Pipeline model case ("flow_stage: protocol models"); testbench runs
       with back-to-back vectors of one flow into an idle block, and with
       a newcomer that arrives as a counting predecessor issues.
   * - R2
     - critical
     - The next stage holds ``hdr_out_tready`` low until it sees
       ``tvalid``, which AXI4-Stream allows. A back end that stalls on a
       registered ``!tready`` never issues, ``tvalid`` never rises and the
       block deadlocks. The reset sweep and table accesses, gated by the
       same advance, deadlock too.
     - The back end stalls only while the output register and its skid
       entry are both full. The sweep and table accesses use their own
       macro enables (plan, section 4.4).
     - Testbench run with a sink that raises ``tready`` only after
       ``tvalid``, and a table write and a core reset under a stopped sink.
   * - R3
     - critical
     - ``cfg_rst_n`` asserts while a node forwards a frame. A ring with
       valid only cannot refuse bytes, so the node drops the rest,
       downstream nodes merge the head with the next frame, and framing is
       lost.
     - Ring ports have ready (``ring_in_ready``, ``ring_out_ready``) with a
       two-byte skid per node, and a start flag (``ring_in_start``,
       ``ring_out_start``), so a node drops a partial frame and
       resynchronizes. The master retries after a time-out.
     - Ring model; testbench runs with a ring reset mid-frame and a frame
       in the first cycle after the ring reset ends.
   * - R4
     - major
     - A request is raised and the core is reset before it sees it. After
       the reset the core takes it as seen, never acknowledges, and the
       ring side waits forever. Or the ring side is reset while the core
       waits to perform a seen request, and the data it reads change
       under it.
     - The core captures command, address and data on the synchronized
       rising edge and completes every captured request. The ring side
       drops a request when it sees the core in reset and answers with
       status RESET, and waits for the acknowledge to be low after any
       reset (plan, section 5).
     - Ring model across both resets; testbench runs with each reset alone
       during a pending ring write and read.
   * - R5
     - major
     - A transition entry written valid survives a core reset, because its
       clock gate opens only on a write and its flip-flops have synchronous
       resets. After the sweep the first vector takes the stale action.
     - The synchronized reset is ORed into the enable of every clock gate
       (plan, section 5).
     - Testbench run with tables written, a core reset alone, and then
       traffic that would hit the old entries.
   * - R6
     - critical
     - In a 202 um core the middle third is 67 um wide, and a row of eight
       8.36 um context macros takes 66.9 um, which leaves 0.1 um channels
       for 420 pins each.
     - Each row spans about 105 um as four mirrored pairs around 8 um pin
       channels. The buffer macros and the action memory share the north
       and south edges with the rows, and the west and east regions shrink
       to about 50 and 45 um (plan, section 7).
     - The floorplan script and the placed layout picture; the floorplan
       check in CI (macro orientation, channels, pin sides).
   * - R7
     - major
     - With no M7 stripe, each M6-to-M8 via stack needs an M7 landing pad
       where an M8 strap crosses an M6 strap, across the whole width, so
       pads fall into the reserved M7 bands and block the chip's buses.
     - M8 straps lie over M6 straps of their net, and the via stacks stand
       only on fixed columns between the bands. Nothing of the block lies
       in M7 inside a band (plan, section 6.3).
     - The floorplan check in CI (routing layers, empty M7 bands) on the
       placed database; the same check on the final database.
   * - R8
     - minor
     - At 1,500 cells an ALU, the placed-count rule picks 6 ALUs for a
       mid-range growth factor and still misses 49,000. The estimate also
       left out the hold cells of scan shift paths.
     - No change to the rule, since 6 to 10 ALUs are accepted and the
       throughput holds at each. The estimate counts up to 2,500 shift hold
       cells. If the count is off by more than one ALU's step with the
       parameter set, the planned size is corrected in the plan.
     - First-synthesis cell count and placed count in the run records.
