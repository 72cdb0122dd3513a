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

2. Second review
================

A second reading of the plan against the requirements worked three more
cases through it, after the RTL was written. Each case was turned into a
test and run on the design as it stood. The table gives the result.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R9
     - major
     - ``hdr_out_tready`` is low with the output register and skid entry
       full, so the core side waits with a captured ring write W1. A ring
       reset alone follows, the node is enumerated again and raises W2.
       If W2's rise were missed or overwrote W1's fields, the acknowledge
       at the end of W1 would be taken as W2's, and one write would be
       lost or a read would return wrong data.
     - None needed. The core side marks a request as seen only while it
       stays high, so the drop at the ring reset ends W1 unanswered, and
       W2 is captured as a new rise once W1 has ended. The outcome is now
       stated in the specification (section 4.4).
     - Testbench run ``ring`` (also alone as ``+test=captured``), with a
       write and then a read as W2.
   * - R10
     - major
     - The synchronized reset was asserted at any time relative to the
       clock and drove synchronous resets, clock-gate enables and port
       gating directly. With skew in the reset net, a ring request flop
       and its address flops can see a ring reset at different edges, and
       the core performs a write to a wrong address during traffic. Static
       timing did not time that edge, and RTL simulation has no skew.
     - Two plain flip-flops of the domain follow each reset synchronizer,
       and only their output reaches the logic, so both reset edges are
       synchronous and timed (plan, section 5).
     - Own reset path check in CI and on the final netlist (it fails on
       the netlist from before the fix with 3,413 endpoints); the ``reset``
       and ``ring`` runs with the new edge counts and a core reset pulse
       shorter than a cycle.
   * - R11
     - major
     - A packet from A to B makes a context in state 7. Software swaps the
       source and destination key selections. A packet from B to A then
       forms the same key and index, hits the old context and continues
       in state 7 with the other flow's registers instead of starting in
       state 0. Between single selection writes, vectors also see a key
       made of old and new selections.
     - The 13 selections are staged and committed by KEY_SELECT12. A
       write to KEY_SELECT12 or HASH_SEED clears every context entry with
       the 128-cycle sweep before ingress resumes (plan, section 5).
     - Testbench run ``tables`` (also alone as ``+test=keys``), which
       failed on the design before the fix, with a HASH_SEED write and the
       selections rewritten one by one during traffic.

3. Review of the changed floorplan and grid
===========================================

The outline was frozen, the supply grid was laid out again from the macro
rows, and the layout gained room below the north macro row (plan, sections
6.3 and 7). One reviewer who had no part in these changes was given the
requirements and the changed plan, with the trial layout C5 that
implements it, and worked cases through them. The table gives each fault
that was shown and its fix.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R12
     - major
     - The new grid has 51 M8 straps, 1.6 um wide with gaps of 1.1 um. A
       top-level M8 wire of 1 um or more needs about 1.0 um of spacing on
       each side over a run of 1.8 um, so no M8 of the top fits between
       the straps. The integration notes still listed the old M9 pins and
       offered M8 between the straps, so a top grid drawn from them would
       break the spacing rules against the abstract.
     - The plan states that M8 and M9 over the block belong to its grid,
       that the top draws no M8 over the block and connects on the M9
       pins, and that the top's signals cross in the M7 bands. The
       integration notes were rewritten from the new abstract.
     - Plan, section 6.3. Integration notes, supply pins and routing over
       the block, from run S5's views, and the views' own check.
   * - R13
     - minor
     - The plan said that both nets reach within 3 um of the north and
       south edges. The generator starts the M6 and M8 pairs with ground,
       so VDD's southernmost strap lies 3.7 um above the core's south edge,
       and the south row's lowest VDD pins reach it over 3.3 um of M5.
     - The plan gives the distances of each net from both edges (1.0 and
       3.7 um at the south, 0.08 and 2.78 um at the north). The grid was
       not changed, because the drop stays far under the limit.
     - Plan, section 6.3. Sign-off IR check in runs S4 and S5.
   * - R14
     - minor
     - The M8 offset was computed as a strap edge, while the generator
       takes it as the centre line, so each M8 strap lay 0.656 um south of
       its M6 strap and the via stack's M8 pad ended exactly at the strap's
       edge. The bottom VSS strap reached 0.456 um into the core margin.
     - The M8 straps take the M6 offset and lie centred over their M6
       straps. Signal routing does not see M8, so the routed layout is
       otherwise the same.
     - Sign-off grid, DRC and IR checks in runs S4 and S5.
   * - R15
     - minor
     - The plan said that four M5 pairs lie over each macro with the outer
       ones within 0.5 um of its ends. The action memory gets 14 pairs,
       and the register files' last strap ends 0.56 um from their east end.
       The action memory's top VDD M6 strap overlaps it by 0.044 um only,
       so the generator leaves 14 M5 to M6 vias out there.
     - The plan gives the real counts and distances. The action memory is
       fed by its other M6 straps, and its drop is not the worst.
     - Plan, section 6.3. Sign-off IR check in runs S4 and S5.
   * - R16
     - minor
     - The plan said that the M6 straps reach a via column within 3 um.
       The columns are 6.08 um apart, so the worst point inside the core is
       3.04 um away, and at the west and east ends of the core 3.9 um, for
       example for the west M5 pair of ``u_buffer.u_macro0``.
     - The plan gives 3.04 um inside the core and 3.9 um at its ends.
     - Plan, section 6.3.
   * - R17
     - minor
     - The height of the middle band was not updated to the frozen core:
       135 - 67.2 = 67.8 um should be 136.08 - 67.2 = 68.88 um, and 74.48
       um under the packet buffer.
     - Recomputed in the plan.
     - Plan, section 7.
   * - R18
     - minor
     - "2.0 um wide, 6.1 um apart" for the M7 bands reads as a gap of
       6.1 um, which would take 34 x 8.1 = 275 um, wider than the die. The
       bands are 2.016 um wide at a pitch of 6.08 um, with gaps of 4.0 to
       4.06 um, 1,088 of 3,226 tracks.
     - The plan gives width, pitch and gaps.
     - Plan, section 6.3. Own M7 check on the final database.

The reviewer also worked the case of the two key extractors, now separate
modules, seeing different key selections while KEY_SELECT0 to 12 are
written. It does not fail: both read the same committed selections, the
commit waits for every buffer slot to be free and for stages R to W to be
empty, and the clear sweep ends before ingress resumes. The area,
utilization, aspect ratio, planned size, timing reserves, via columns and
M8 and M9 use of C5 were recomputed and held.

4. Review of the gated macro clocks
===================================

Release 1.1 gives every macro clock pin its own clock gate and changes the
macro clock branch (plan, sections 5 and 6.1). One reviewer who had no
part in the change was given the requirements and the changed plan
sections, read the RTL, the branch scripts and the kit's Liberty, and
timed the clock-tree database of the first layout with the gates. The
table gives each fault that was shown and its fix.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R19
     - major
     - Every one of the 41 gate enables is tied high in a copy of the RTL,
       which is the fault that the gates exist to remove. All 12 testbench
       runs still pass, because each macro's own read or write enable still
       decides the access. A gate held open, and any mutant of a gate's
       enable, therefore passes the testbench.
     - An assertion at each gated clock requires its port's enable or
       ``scan_en`` on every edge. A committed fault holds the context
       read gates open and must fail the testbench.
     - The sign-off command's faults check (the fault fails all 12 runs
       through the assertions), its bench, mutants and gatesim checks, and
       the power figure of each whole sign-off run.
   * - R20
     - minor
     - The plan's enable budget put the gate's clock 125 ps ahead and its
       setup at 66 ps, and left 950 ps. At the worst gate the clock is
       145.6 ps ahead of the launching register and the setup is 90.7 ps at
       the enable's 152 ps slew, which leaves 912 ps after the clock tree.
       The enable passes the bank decode and five repeaters of the write
       enable, which also drives the 256 mask pins, and meets setup by
       about 200 ps, not by a "wide" margin.
     - The budget table is restated from the routed run G1 (907.9 ps left,
       234.2 ps of slack). The enable logic is kept, since it meets setup
       by more than the setup reserves.
     - Plan, section 6.1. The setup checks of each stage and of the
       sign-off command, which time the gates' enables.
   * - R21
     - minor
     - After the clock tree the branch's target was 228.0 ps with a
       tolerance of 12 ps, but branch 4 ended at 208.5 ps and branch 9 at
       248.1 ps, and the stage went on. After routing the macro pins are
       33.5 to 74.5 ps ahead of the registers, not 50.
     - The plan states the reached range and why the taps cannot do
       better. No stop was added, because setup and hold at every stage
       judge the effect of the spread.
     - Plan, section 6.1. The clock line of each stage's log and report,
       and hold from the clock tree on.
   * - R22
     - minor
     - The plan gave ICGx5 74 ps of slew and 75 ps of delay into 23 fF,
       where a macro clock pin alone loads 25 fF, and said that almost all
       of the macros' 128.1 mW was clock-pin energy, where 41 pins at
       2.29 mW are 93.9 mW.
     - The figures are taken from the Liberty and the run.
     - Plan, section 6.1.
   * - R23
     - minor
     - The plan said that the reset is ORed into the enable of every clock
       gate, but the macro gates have none. It said that the sweep opens
       the action memory's gate for 128 cycles, but the sweep writes the
       action memory only in its first 64, and every context write gate is
       also open through the reset itself.
     - Both sentences are qualified.
     - Plan, sections 5 and 6.1. The ``reset`` testbench run.

The reviewer also worked these cases through, and they held: unknown
enables at reset (unknown macro clocks only before the first reset edges,
none after the release), the first access after a core reset, a ring
reset or both, configuration reads of contexts and actions during traffic
(the read gate opens on the access's edge, and the data is held while
issue is held), back-pressure (every pipeline read enable includes
``advance``), the same-flow loop at distances 5 and 6, a read and a write
of one or two banks on one edge, scan shift and capture, glitches on a
gated clock (the latch passes the enable only while the clock is low),
hold at the gates, the choice of ICGx5 and the power arithmetic. The
timing of the enables on the routed database and the power and drop
after the change were left to the runs G1 and S6.

5. Review of the header pin plan
================================

Release 1.2 places each header input pin and its output pin on one M4
track, for copies chained from west to east, and adds the seam between
copies to the plan (sections 7.3 and 7.4). One reviewer who had no part in
the change was given the requirements, the whole plan and the integration
notes, and read the floorplan script, the constraints, the released
layout's DEF and views, and the first floorplan with the new pins. The
table gives each fault that was shown and its fix.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R24
     - major
     - The 11 ring and 8 scan nets between copies run 200 to 250 um along
       the channel below the copies, unrepeated. ``scan_out[1]`` of one
       copy to ``scan_in[1]`` of the next is 203 um plus the jogs, 33.8 fF
       of wire and 17.9 fF of pin, which the model's output drives with
       about 393 ps of slew, and about 460 ps reach the input against its
       limit of 256.7 ps. 14 of the 19 nets break the receiving pin's
       limit. A seam check that fails only on slack would pass them.
     - The top repeats each of these nets at least every 100 um. The seam
       check builds the repeaters and fails on a slew or load over a
       limit.
     - Plan, section 7.4. Integration notes, section 6.4. The seam check
       of the hand-off views and its bad inputs.
   * - R25
     - minor
     - The models' setup and hold arcs are referred to the clock port, and
       ``set_timing_derate`` on cell and net delays leaves them as they
       are. The receiving copy's clock path of about 150 ps at FF then
       takes no late derate, so the model-based hold slack is about 10 ps
       better than flat timing with the derate, and the skew limit would
       be overstated by as much.
     - None in the check. The models are written from the constraints
       with their 5% derates, which their check arcs carry. A subtraction
       of 5% of the clock tree path was tried, and it made the check
       about 10 ps more pessimistic than flat timing of the pair with the
       derates, which agreed with the models within 1 ps on hold (S6's
       views). The plan states this, and the comparison is repeated for
       each release.
     - Plan, section 7.4. The comparison with flat timing in the run
       record of release 1.2.
   * - R26
     - minor
     - The plan said that the south pins keep their places of release
       1.1, but the pin placer places them, and 11 of 44 moved by up to
       0.67 um in the first floorplan.
     - The plan gives the x ranges of the two south groups instead.
     - Plan, section 7.3. The floorplan check's pin sides.
   * - R27
     - minor
     - The plan put the seam wire's cost at well under 1 ps. Its own delay
       is, but its 1.5 fF load adds about 6 ps to the sending output at
       SS.
     - The figure is corrected.
     - Plan, section 7.4. The seam check, which includes the wire.
   * - R28
     - minor
     - "256 of the 258 input bits" for the west edge, which holds 257
       inputs and one output.
     - Corrected to 256 of the 257 inputs.
     - Plan, section 7.3.
   * - R29
     - minor
     - The plan cited run record r14 before it existed, and left the
       check and the skew limits to integration notes that still
       described crossed bit order and a join without wires or derate.
     - The run record and the integration notes are written from the
       runs of release 1.2.
     - Run record r14. Integration notes, sections 3 and 6.

The reviewer also recomputed and found sound the band and its track
indices, the pin shape, the halo edge, the step of 216.0 um and the gap of
9.558 um, the track grids of every layer and the M9 supply pins at that
step, the seam wire's length and RC, the overbooking of the port budgets,
the M7 bands, the supply and macro shapes near both edges, and the logic
of the floorplan script and of the pair check. Detailed routing at the
two-track pitch, the seam with the new views and the shift mode at the
seam were left to the runs.

6. Review of the counter ECO
============================

Release 1.4 makes the event counters writable as a functional ECO on the
layout of release 1.3.1 ("flow_stage: design plan", section 11). One
reviewer who had no part in the change was given the requirements, the
plan with its section 11, the changed interface sections and the change
request, and read the RTL patch, the change script, the stage script and
the trial layouts X1 to X8. The table gives each fault that was shown and
its fix.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R30
     - major
     - The frozen check counts a new net as rerouted. With 249 touched
       base nets and 305 new nets the figure is at least 554, above the
       planned bound of 373 (1.5 times 249). Trial X7, without held nets,
       read 862.
     - The plan counts the touched and the new nets, 554, and the bound is
       831.
     - Frozen check of the ECO's sign-off run, goal on ``nets_rerouted``.
   * - R31
     - major
     - Held nets taken from one box around all new cells (41% of the die)
       shut in a new cell's pin (X8, the detailed router found no access point for
       ``eco_counter_4_low_7/B1``). Without held nets the router moved the
       wires of 284 to 309 untouched nets, clock nets among them (three in
       X6, six in X7), which the seam limits' insertion delays rest on.
     - Nets are held within 10 um of each new cell. A signal net with
       wires on M1 or M2 over a new cell is left free. Clock nets are
       always held, and the stage fails if a clock net's wires change.
     - ECO stage gates. Frozen check, ``nets_rerouted``.
   * - R32
     - major
     - The frozen check leaves fill cells out. A removed filler listed
       under ``except`` matches no change and fails the check, and
       ``cells_added`` and ``cells_removed`` count no fill, so the planned
       bounds of 778 and 300 sat far above the figures (305 and 0 in X6).
     - No ``except`` entry. The bounds are 463 cells added (1.5 times 309
       of logic, repair and hold) and 0 removed. The stage reports the
       fillers and decaps that it removes and puts back.
     - Frozen check and goals of the ECO's sign-off run.
   * - R33
     - major
     - VECTORS_IN and VECTORS_OUT count a vector one cycle after its
       handshake (registered pulses). The interface said that the vector
       taken or sent in the write's cycle is not counted. It is the one of
       the cycle before.
     - Interface 4.4 gives the cycle before the write's cycle.
     - Counters run of the copy's testbench (``+test=counters +seed=12``).
   * - R34
     - major
     - The copy had no testbench patch. The tables run expects REFUSED for
       counter writes, and the counters run writes no counter, so the two
       ``low_full`` faults could not fail it.
     - Testbench and reference model patch in ``eco/``, written from the
       interface.
     - Bench, mutants and faults of the ECO's sign-off run.
   * - R35
     - minor
     - The plan's note on the incremental route's overflow read as if it
       held for every trial, but trial X6 ran with an adjustment of 0.1 and
       kept an overflow of 17 tracks.
     - The plan names the adjustment of each trial.
     - Run record of the ECO trials.

The reviewer also traced the new logic against the patched RTL and found
it sound: the polarity at every flip-flop's D (all 9,539 hold their value
at D), the status encoding (OK 0, REFUSED 3), the write's priority over an
event, the four carry cases of interface 5.3, a core reset that meets an
access, the sweep, scan through the changed flip-flops and the frozen
clock tree's cells and sinks. Timing was read from the stage's own
extraction only.
