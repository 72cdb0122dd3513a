=============================
flow_stage: protocol models
=============================

1. Models
=========

Two Murphi models check the protocols of flow_stage in which requests meet.
The ring model covers the configuration ring, the clock crossing and both
resets. The pipeline model covers the hazard scheduler and the context
pipeline cycle by cycle. Both are written from "flow_stage: interface and
registers" (sections 4 to 6) and "flow_stage: design plan" (sections 4 and
5), not from the RTL, at the smallest size at which requests collide.
rumur explores all reachable states of each model.

``make model`` (model/Makefile) generates each checker with rumur
(version 2025.02.02, Debian's package), compiles it with ``cc -O2 -mcx16``
and runs it. It runs both models as designed and then once per fault of
section 4, and it fails unless the design runs find no error and each fault
run ends in its expected counterexample. A run that crashes or takes more
than 300 s also fails. The checkers of the design runs use 4 threads, and
those of the fault runs use one, so that the search is breadth first and
each counterexample is a shortest one. The runs are not part of CI.

The table below gives the size and the result of the two design runs.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Rules fired
     - Time
   * - model/ring.m
     - 2 nodes, 3 frame tags, 2 frames outstanding, skid of 2 pieces
     - 1,195,238
     - 7,708,869
     - 137 s
   * - model/pipeline.m
     - 4 slots, 2 flow indices, 3 keys, count modulo 4
     - 1,428,949
     - 6,887,924
     - 116 s

Times are those that the checker reports, with 4 threads, and include the
liveness pass, which takes most of it. On the shared machine they varied
between 120 s and 153 s for the ring model and between 116 s and 128 s for
the pipeline model over four runs. Generating and compiling add about
35 s for the ring model and 5 s for the pipeline model. The full
``make model`` took 16.5 to 18 minutes, most of it in compiling the 15
ring variants.

2. Ring and crossing model
==========================

2.1 Contents
------------

The ring master sends ENUMERATE until the ring is numbered, and then
writes to node 2. It keeps one request in flight and may time out at any
point after the last byte of a frame. It then sends the next frame, so a
request can reach a node that is still busy with the one before. At most
two frames are outstanding, and an answer to an abandoned frame is taken
as its answer. A request that comes back unconsumed (its node lost its
number in a ring reset) makes the master enumerate again.

Both nodes are this design's ring node. Node 2 has the crossing and the
core side. Node 1 only passes frames on, and its ring reset can cut a frame
on its way to node 2. No request is addressed to node 1, so it neither
takes a number nor has a core side.

A frame is two pieces. The head has ``start`` set and stands for the first
two bytes (kind, node, status), and the tail stands for the data bytes.
Each piece carries the tag of its frame, and the data of a write is its
tag, so the tail of a frame names the frame whose data it holds. The skid
of a node is a channel of two pieces. A node takes a piece only while it is
out of reset, its skid has room and it is not sending a response. The node
rules of "flow_stage: interface and registers", section 5.2, are modelled
for WRITE and ENUMERATE frames.

The crossing follows "flow_stage: design plan", section 5. The cfg side
raises ``cross_request`` with its data registers, the core side captures
them on the rising edge of its synchronized copy, makes the access and
raises ``cross_acknowledge`` with its status and result registers, and
``core_up`` tells the cfg side whether the core is out of reset and out of
its sweep. Each synchronizer is a copy that follows its source after a
delay of any length. The access waits any time for an empty pipeline. The
core reset of node 2 and the ring reset of each node assert and release at
any time, and the sweep is a flag that clears at any time after the
conditions of section 2.2.

2.2 Timing assumptions
----------------------

Two properties of the clocks are built into the model, because a copy that
may lag without limit would give counterexamples that the clocks rule out.

* ``cross_request`` changes at most once per cfg_clk cycle (10 ns), and
  the core side sees a change within three core_clk cycles (3.5 ns). The
  cfg side, its reset included, therefore changes ``cross_request`` only
  after the core side has seen the level before, unless the core is in
  reset.
* The sweep lasts 128 core_clk cycles (150 ns), and the cfg side sees
  ``core_up`` low within three cfg_clk cycles (30 ns). The sweep therefore
  ends only after the cfg side has seen ``core_up`` low, and the cfg side
  drops a pending request in the step in which it sees it.

2.3 Checks
----------

The checks of the ring model are listed below. A rule ``resets stop`` may
fire at any time and forbids further resets, which lets the liveness
property ask for progress without resets.

.. list-table::
   :header-rows: 1

   * - Check
     - Kind
     - Holds when
   * - write made with the data of another frame
     - assertion
     - an access uses the data of the frame it was captured from
   * - write made with crossing registers that hold no request
     - error
     - the core side captures only crossing registers that hold a request
   * - write made twice for one frame
     - assertion
     - a frame is written at most once
   * - no write kept for a request answered RESET
     - invariant
     - no frame answered RESET has a write made since the last core reset
   * - acknowledge does not carry the result of this request
     - error
     - the acknowledge that the cfg side takes reports the request that it
       raised, and that request's write was made
   * - response to a frame that is not waiting for one
     - error
     - the master gets at most one answer per frame, and only for frames
       it sent
   * - piece without start reached the master
     - error
     - nodes pass on no byte outside a frame
   * - frame lost other than by a reset of a node holding it
     - invariant
     - a frame without an answer is still on the ring, in a skid, in a
       node or in the cfg side
   * - master can complete a write once resets stop
     - liveness
     - from every state the master can still get OK for a write without
       any further reset

rumur's deadlock check (a state from which every rule leads back to it) is
on as well.

2.4 Left out
------------

The model leaves out the following, for the reasons given.

* READ, REFUSED and the register map. Only writes are sent. The check on the
  acknowledge stands in for read data, since a response must carry the
  result of the request that it answers.
* Bytes inside a frame. A frame cut among its data bytes behaves as one
  cut before its tail.
* Node numbers as values and the increment of byte 7 by ENUMERATE. A node
  is numbered or not, and its number is its position.
* The core side of node 1. With requests to both nodes, and a crossing and
  a core reset at each, the search passed 47 million states in 15 minutes
  without ending, so node 1 was cut down to its ring side.
* A second master, more than two outstanding frames and more than three
  frame tags.
* The table access itself. The wait for an empty pipeline is a delay of
  any length.
* Metastability, which the synchronizers resolve into a delayed copy.

2.5 Result
----------

The ring model finds no error as designed. Its fault runs are given in
section 4.1.

3. Pipeline model
=================

3.1 Contents
------------

One rule of the pipeline model is one core_clk cycle. In each cycle a
vector of key 0, 1 or 2 may arrive while a slot is free, and the next stage
may take the output register. Keys 0 and 1 share flow index 0 (a hash
collision) and key 2 has index 1.

The scheduler holds a descriptor (slot, index, wait state and countdown)
per buffered vector in arrival order, and the indices issued in the four
advances before. It follows the rule of "flow_stage: design plan",
section 4.2. An issue moves the descriptor's vector into R, and the stages
R, C, M, A, X and W move together when ``advance`` is high. The context of
each index is read at issue and written at the end of W. A read and a
write of one row on the same edge give an undefined value. R takes the
context from W, then from the one-entry write-back shadow, then from the
memory. The output register and its skid entry fill from W, and
``advance`` is registered as not both full.

The EFSM is reduced to a counter. Each vector adds one to the count of its
context (modulo 4), and a vector whose key differs from the resident key
starts a new context with count 0, as "flow_stage: interface and
registers", section 4.1, step 2, requires. A reference updated in arrival
order gives each vector the count that it must see.

3.2 Checks
----------

The checks of the pipeline model are listed below.

.. list-table::
   :header-rows: 1

   * - Check
     - Kind
     - Holds when
   * - vector saw a count other than the number of earlier vectors of its
       flow
     - assertion
     - a vector sees all earlier updates of its context, and only those
   * - R used a context read on the edge that wrote its row
     - error
     - an undefined read is always replaced by a bypass
   * - index issued out of arrival order
     - assertion
     - no older descriptor of the index is queued at an issue
   * - one index at most once in any five stages of R..W
     - invariant
     - vectors of one index issue at least five advances apart
   * - a waiting descriptor has an older one of its index queued
     - invariant
     - a waiting descriptor can still be woken
   * - a countdown ends five advances after its index last issued
     - invariant
     - no descriptor waits longer than five advances after the last issue
       of its index
   * - a ready descriptor has no older one of its index and no recent
       issue
     - invariant
     - no descriptor issues early
   * - every queued descriptor owns one buffer slot
     - invariant
     - no two vectors share a slot
   * - output overflow
     - error
     - W moves a vector on only while the output register or its skid
       entry is free
   * - every accepted vector can leave
     - liveness
     - from every state the block can drain

The three invariants on descriptors pin the scheduler rule, so a single
flow with a backlog issues exactly every five advances. rumur's deadlock
check is on as well. Order is checked at issue, because the stages and the
output register keep it from there on.

3.3 Left out
------------

The model leaves out the following, for the reasons given.

* I0 to I2. A descriptor enters the scheduler in the cycle in which its
  vector arrives, which shifts all vectors by the same three cycles.
* ``issue_hold`` and the table access, the core reset and the sweep.
* The key extraction and the hash, which the three keys replace, and the
  EFSM, which the counter replaces.
* Order between indices, which is free.
* Sizes beyond 4 of the 64 slots and 2 of the 512 indices.

3.4 Result
----------

The pipeline model finds no error as designed. Its fault runs are given in
section 4.2.

4. Counterexamples
==================

Each fault is a value of the constant ``FAULT`` in the model, listed in the
model's constant section. The pipeline model also has ``SCHEDULER_CHECKS``,
which turns off the checks on the scheduler's state so that a fault can
be followed to the data. Findings R1, R3 and R4 of "flow_stage: design
review" each have runs below, and the other runs show that each check of
the models can fail.

4.1 Ring runs
-------------

The ring fault runs and the check that ends each one are listed below.
Steps count the rules fired in the shortest counterexample. The two runs
that end in the liveness check use one node, which keeps the liveness pass
short.

.. list-table::
   :header-rows: 1

   * - Run
     - Fault
     - Check that fails
     - Steps
   * - ring-r3-start
     - 1, start byte inside a request taken as its data (R3)
     - frame lost other than by a reset of a node holding it
     - 22
   * - ring-r3-skid
     - 2, byte taken with the skid full (R3)
     - frame lost other than by a reset of a node holding it
     - 9
   * - ring-r3-ready
     - 3, ``ring_in_ready`` high during the ring reset (R3)
     - frame lost other than by a reset of a node holding it
     - 3
   * - ring-r4-keep-request
     - 4, request kept while the core is seen in reset (R4), one node
     - master can complete a write once resets stop
     - 32
   * - ring-r4-live-data
     - 5, crossing registers read when the access is made (R4)
     - write made with the data of another frame
     - 46
   * - ring-r4-seen-zero
     - 6, previous request and its synchronizer reset to 0 (R4)
     - no write kept for a request answered RESET
     - 20
   * - ring-r4-no-ack-wait
     - 7, acknowledge not awaited low after a ring reset (R4)
     - none, 524,872 states in 48 s
     -
   * - ring-sweep-capture
     - 8, capture in the sweep
     - no write kept for a request answered RESET
     - 21
   * - ring-withdrawn-ack
     - 9, acknowledge raised for a withdrawn request
     - acknowledge does not carry the result of this request
     - 49
   * - ring-data-reset
     - 10, crossing data registers cleared by the ring reset
     - write made with crossing registers that hold no request
     - 48
   * - ring-result-reset
     - 11, result registers cleared by the core reset
     - acknowledge does not carry the result of this request
     - 20
   * - ring-lost-rise
     - 12, request raised during an access taken as seen, one node
     - master can complete a write once resets stop
     - 43
   * - ring-double-write
     - 13, previous request cleared when an access completes
     - write made twice for one frame
     - 18
   * - ring-stale-response
     - 14, pending response kept through the ring reset
     - response to a frame that is not waiting for one
     - 23
   * - ring-stray-tail
     - 15, bytes without start passed on outside a frame
     - piece without start reached the master
     - 8

The R3 runs show three ways for the ring to lose framing. In ring-r3-start,
node 2 takes the head of a write A, a ring reset of node 1 drops the tail
of A from node 1's skid, and the master times out and sends write B. Node 2
takes the head of B as the data of A, so A would be written with B's bytes,
and the rest of B is discarded. The checker stops at the loss of B. In
ring-r3-skid, node 1 takes the head of a second frame while its skid holds
a whole one and drops it. In ring-r3-ready, node 1 takes a byte during its
reset and drops it.

The R4 runs follow the two cases of the review. In ring-r4-keep-request the
request is high when the core is reset, the core takes it as seen after the
reset, and the cfg side waits for an acknowledge that never comes. In
ring-r4-live-data the core captures write A and waits for an empty
pipeline, the ring reset drops A, the master enumerates again and sends
write C, and the core then makes A with C's data. In ring-r4-seen-zero the
core is reset after the request rose, takes the request as new after the
reset and makes it, and the cfg side answers it RESET. The write stays
although the answer says it was not kept.

Four runs show faults that the plan leaves open, each fixed in the design
as section 5 describes.

* In ring-sweep-capture the core reset asserts just before the cfg side
  raises a request. The cfg side still sees ``core_up`` high, the core
  captures the request during the sweep and makes it, and the cfg side then
  sees ``core_up`` low and answers RESET. A "previous request" that resets
  to 1 does not prevent this, because the request rises after the reset.
* In ring-withdrawn-ack the core captures write A and waits, a ring reset
  drops A, the master enumerates and sends write C, and the cfg side raises
  C. The core then makes A and raises the acknowledge, and the cfg side
  takes it as C's. C is answered OK but never written.
* ring-data-reset runs as ring-withdrawn-ack, but a second ring reset
  clears the crossing registers after the core has seen C rise and before
  it has captured it, which it does only when A is done. The core makes a
  write from cleared registers.
* In ring-result-reset the core acknowledges write A, the cfg side has
  synchronized the acknowledge, and a core reset clears the status and
  result registers before the cfg side takes them.

ring-r4-no-ack-wait finds no error. Under the assumptions of section 2.2 the
core drops its acknowledge as soon as it sees the request low, which is
long before the cfg side can take a new frame after its reset. The wait
for the acknowledge to be low is kept as margin.

4.2 Pipeline runs
-----------------

The pipeline fault runs and the check that ends each one are listed below.

.. list-table::
   :header-rows: 1

   * - Run
     - Fault
     - Check that fails
     - Cycles
   * - pipeline-r1-ready
     - 1, newcomer not compared with the descriptor issuing in its
       advance (R1)
     - a ready descriptor has no older one of its index and no recent issue
     - 2
   * - pipeline-r1-lost-update
     - 1, with ``SCHEDULER_CHECKS`` off (R1)
     - vector saw a count other than the number of earlier vectors of its
       flow
     - 4
   * - pipeline-r1-waiting
     - 2, issuing descriptor compared as if it stayed queued (R1)
     - a waiting descriptor has an older one of its index queued
     - 2
   * - pipeline-r1-deadlock
     - 2, with ``SCHEDULER_CHECKS`` off, 2 slots, rumur's deadlock check
       off (R1)
     - every accepted vector can leave
     - 19
   * - pipeline-no-shadow
     - 3, shadow bypass left out
     - R used a context read on the edge that wrote its row
     - 9
   * - pipeline-no-w-bypass
     - 4, W bypass left out
     - vector saw a count other than the number of earlier vectors of its
       flow
     - 8
   * - pipeline-no-key-compare
     - 5, key compare left out
     - vector saw a count other than the number of earlier vectors of its
       flow
     - 8
   * - pipeline-wake-youngest
     - 6, wake given to the youngest waiting descriptor, with
       ``SCHEDULER_CHECKS`` off
     - index issued out of arrival order
     - 12
   * - pipeline-early-issue
     - 7, oldest descriptor issues whether ready or not
     - one index at most once in any five stages of R..W
     - 3
   * - pipeline-long-countdown
     - 8, countdown after an earlier issue one advance too long
     - a countdown ends five advances after its index last issued
     - 3
   * - pipeline-no-stall
     - 9, ``advance`` ignores the output stage
     - output overflow
     - 13
   * - pipeline-shared-slot
     - 10, slot taken without a check that it is free
     - every queued descriptor owns one buffer slot
     - 2

The R1 runs start from an idle block with two vectors of one flow in
cycles 1 and 2. The first issues at the end of cycle 2, when the second
enters. Without the same-advance compare the second is ready at once
(pipeline-r1-ready), issues one advance after the first and reads the
context before the first has written it, so it sees count 0 instead of 1
(pipeline-r1-lost-update). If the issuing descriptor is taken as one that
stays queued, the second waits for a wake that was already given
(pipeline-r1-waiting), and the block can no longer drain
(pipeline-r1-deadlock).

4.3 Directed testbench runs
---------------------------

Each counterexample becomes a testbench run with the sequence below. The
block is this design's node, and the testbench's master stands in for
node 1 where a run needs it. A pipeline full of vectors with
``hdr_out_tready`` low makes a ring access wait, because the access waits
for an empty pipeline. A vector counts in the runs below when a transition
adds 1 to R0 and writes the new R0 into a header word, so that each output
vector shows the count it saw.

.. list-table::
   :header-rows: 1

   * - Run
     - Sequence
     - Expected
     - Testbench run and section
   * - ring-r3-start
     - Enumerate. Send bytes 0 to 3 of a WRITE of value A to GLOBAL0, then
       a whole WRITE of value B to GLOBAL0.
     - One response, to B. GLOBAL0 reads B.
     - ``ring`` run, section "request cut by a start byte", with the request
       cut after 1 to 7 bytes
   * - ring-r3-skid
     - Enumerate. Hold ``ring_out_ready`` low and offer frames to another
       node back to back, then raise ``ring_out_ready``.
     - ``ring_in_ready`` falls, and the frames leave whole and in order.
     - ``ring`` run, section "stalled ring output"
   * - ring-r3-ready
     - Offer a frame while ``cfg_rst_n`` is low, then release the reset.
     - No byte is taken during the reset.
     - ``ring`` run, section "frame during a ring reset"
   * - ring-r4-keep-request
     - Enumerate. Send a WRITE to GLOBAL0 and assert ``core_rst_n`` a few
       core_clk cycles after its last byte, for a few cycles.
     - Answer RESET. After the sweep a retry is answered OK.
     - ``reset`` run, section "core reset on a waiting write", with the
       pipeline held by a stopped sink and the assertion 1 to 12 cycles after
       the last byte
   * - ring-r4-live-data
     - Fill the pipeline and stop the sink. WRITE A to GLOBAL0, reset the
       ring, enumerate, WRITE C to GLOBAL0, start the sink.
     - C is answered OK and GLOBAL0 reads C. No write mixes the address
       of one request with the data of the other.
     - ``ring`` run, section "withdrawn write", with the sink started 0 to 60
       core_clk cycles after byte 4 of C in steps of 3, and A at GLOBAL1 at
       every other step
   * - ring-r4-seen-zero
     - Enumerate. Send a WRITE to GLOBAL0 and pulse ``core_rst_n`` low
       after its last byte. Repeat with the pulse moved by one core_clk
       cycle over four cfg_clk cycles.
     - Each write is answered RESET and GLOBAL0 reads 0 after the sweep,
       or it is answered OK and GLOBAL0 reads the value.
     - ``reset`` run, section "core reset after a write". An answer OK also
       leaves GLOBAL0 at 0, because the reset follows the access.
   * - ring-r4-no-ack-wait
     - Enumerate. WRITE to GLOBAL0, reset the ring during the handshake,
       enumerate, WRITE again.
     - The second write is answered OK with its result.
     - ``ring`` run, section "ring reset in the handshake", in steps of one
       core_clk cycle over 32 cycles after the last byte, then of one cfg_clk
       cycle until the write is answered before the reset
   * - ring-sweep-capture
     - Enumerate. Pulse ``core_rst_n`` for one cycle so that it falls in
       the two cfg_clk cycles before the last byte of a WRITE to GLOBAL0.
     - Answer RESET and GLOBAL0 reads 0 after the sweep, or answer OK and
       GLOBAL0 reads the value.
     - ``reset`` run, section "core reset before the end of a write"
   * - ring-withdrawn-ack
     - As ring-r4-live-data, with A and C of different values.
     - C is answered only after GLOBAL0 reads C.
     - ``ring`` run, section "withdrawn write"
   * - ring-data-reset
     - As ring-withdrawn-ack, with a second ring reset moved over the
       start of the sink in steps of one core_clk cycle.
     - No write with zero address and data is made.
     - ``ring`` run, section "withdrawn write and a second ring reset", with
       the reset from 8 core_clk cycles before the sink's start to 15 after,
       then in steps of one cfg_clk cycle until C is answered before the
       reset
   * - ring-result-reset
     - Enumerate. READ INFO and assert ``core_rst_n``, moving the
       assertion over the read in steps of one core_clk cycle.
     - Each answer is OK with the INFO value, or RESET.
     - ``reset`` run, section "core reset over a read", until the answer leaves
       before the assertion
   * - ring-lost-rise
     - As ring-r4-live-data.
     - C is answered, so the master is not left waiting.
     - ``ring`` run, section "withdrawn write"
   * - ring-double-write
     - Enumerate. WRITE to GLOBAL0 while vectors flow.
     - One response. A second write of the same value leaves no trace at
       the ports, so this case rests on the model.
     - ``ring`` run, section "write while vectors flow", which checks the
       single answer only
   * - ring-stale-response
     - Enumerate. WRITE to GLOBAL0 with ``core_rst_n`` low, and assert
       ``cfg_rst_n`` before the RESET answer has left.
     - No answer to that write after the ring reset.
     - ``reset`` run, section "ring reset with a RESET answer pending", in
       steps of one cfg_clk cycle, and once with the answer held by a stalled
       ring
   * - ring-stray-tail
     - Send bytes without ``start`` to the node, then a frame to another
       node.
     - The stray bytes are not passed on, and the frame is.
     - ``ring`` run, section "stray bytes", after a whole frame and after a
       ring reset
   * - pipeline-r1-ready, pipeline-r1-lost-update
     - Idle block, sink ready. Two vectors of flow A in cycles 1 and 2.
     - The outputs show counts 1 and 2, in order.
     - ``latency`` run, section "two vectors of a new flow"
   * - pipeline-r1-waiting, pipeline-r1-deadlock
     - As pipeline-r1-ready, then further vectors of flow A and of other
       flows.
     - All vectors leave.
     - ``latency`` run, section "two vectors of a new flow", with the sink
       ready and with the sink started 0 to 20 cycles after the first vector
   * - pipeline-no-shadow
     - Sink stopped. Flow A in cycle 1, flow C in cycle 2, flow A in cycles
       7, 8 and 9.
     - Counts 1, 1, 2, 3, 4 once the sink starts.
     - ``latency`` run, section "sequences under a stopped sink", with the sink
       started 0 to 20 cycles after the first vector
   * - pipeline-no-w-bypass
     - Sink stopped. Flow A in cycles 1 to 5 and 8.
     - Counts 1 to 6 in order.
     - ``latency`` run, section "sequences under a stopped sink", with the sink
       started 0 to 20 cycles after the first vector
   * - pipeline-no-key-compare
     - Sink stopped. Keys A and B of one flow index (a hash collision) in
       cycles 1 and 2, key A in cycles 3 to 5 and 8.
     - Counts 1, 1, 1, 2, 3, 4, since each change of key starts a new
       context.
     - ``latency`` run, section "sequences under a stopped sink", with the sink
       started 0 to 20 cycles after the first vector
   * - pipeline-wake-youngest
     - Sink stopped. Flow A in cycles 1 to 5 and 8.
     - The six vectors leave in arrival order.
     - ``latency`` run, section "sequences under a stopped sink", in the
       sequence of pipeline-no-w-bypass
   * - pipeline-early-issue
     - Sink ready. Flow A in cycles 1 to 3.
     - The vectors leave at least five cycles apart.
     - ``latency`` run, section "issue spacing of one flow"
   * - pipeline-long-countdown
     - Sink ready. Flow A in cycle 1, flow C in cycle 2, flow A in
       cycle 3.
     - The second vector of A leaves exactly five cycles after the first.
     - ``latency`` run, section "issue spacing of one flow"
   * - pipeline-no-stall
     - Sink stopped. Flow A in cycles 1 to 4, 7, 8 and 13, flow C in
       cycle 5.
     - No vector is lost when the sink starts.
     - ``latency`` run, section "sequences under a stopped sink", with the sink
       started 0 to 20 cycles after the first vector
   * - pipeline-shared-slot
     - Sink stopped. Flow A in cycles 1 and 2.
     - Both vectors leave with their data.
     - ``latency`` run, section "sequences under a stopped sink", with the sink
       started 0 to 20 cycles after the first vector
   * - pipeline-r1-ready, pipeline-r1-lost-update, pipeline-early-issue,
       pipeline-no-w-bypass, pipeline-no-shadow
     - Idle block, sink ready. Flow A in cycle 1 and again in cycle
       1 + d, for d from 1 to 9, alone and with flows C and D in turn in
       every cycle between.
     - A shows counts 1 and 2, and C and D each count from 1. The second A
       leaves at least five cycles after the first.
     - ``latency`` run, section "one flow after a recent issue", sequences
       recent-issue-alone and recent-issue-between. The second A enters as
       the first issues (d = 1), one to four advances after it (d = 2 to
       5) or later, which extends the same-advance compare of
       pipeline-r1-ready to the recent issues. It takes its context from
       the W register, the shadow or the memory (plan, section 4.3)
   * - pipeline-no-stall, pipeline-no-w-bypass, pipeline-no-shadow
     - Sink stopped. Flows C and D in cycles 1 and 2, flow A in cycle
       2 + l and again 1 to 9 cycles later, for l from 1 to 8. The sink
       starts 15 cycles after the second A.
     - C and D fill the output register and its skid entry, so processing
       stops before, as or after the second A enters. Counts 1, 1, 1 and 2,
       with the A vectors in order.
     - ``latency`` run, section "one flow after a recent issue", sequence
       recent-issue-stopped. It also covers the decision of section 5 that
       a descriptor entering in a cycle without an advance counts down in
       advances

The ``random`` run ends with the section "header edits". Its program gives
each of ten actions four header edits, so that every edit slot (0 to 3)
replaces every vector word (0 to 7), and two actions put all four edits on
one word. Forty vectors pass a random sink, and each output must carry its
four edits as well as match the reference model. The section covers no
model finding, because the pipeline model replaces the EFSM, header edits
included, by a counter (section 3.3). The directed runs above show their
counts through edits of words 4 to 7 only, and this section covers the
other words and slots.

5. Decisions
============

The points below are not settled by the specification or the plan, and the
models were run with them as stated.

* The core side captures a request only while ``core_up`` is high. During
  the sweep its "previous request" register follows the synchronized
  request, so a request that is high when the core comes up is not taken
  (ring-sweep-capture). The reset value of that register and of the
  synchronizer of ``cross_request`` then no longer matters, and both stay
  1 as the plan gives.
* The core side notes a fall of the synchronized request while it waits to
  make an access. Such a request is still completed, but it is not
  acknowledged, and a request raised meanwhile is then captured as a new
  one (ring-withdrawn-ack, ring-lost-rise).
* ``cross_write``, ``cross_address`` and ``cross_write_data`` are not
  cleared by the ring reset, because the core side can still capture them
  after it (ring-data-reset).
* ``cross_status`` and ``cross_read_data`` are not cleared by the core
  reset. Only ``cross_acknowledge`` is, because the cfg side can take an
  acknowledge that it synchronized before the reset (ring-result-reset).
  A write answered OK in that case was made before the reset, which then
  cleared it.
* The cfg side's synchronizer of ``cross_acknowledge`` resets to 1, which
  is its wait for the acknowledge to be low after its reset, and its
  synchronizer of ``core_up`` resets to 0.
* A node that is left inside a frame cut by a reset sends its pending
  response only after the next start byte, since it sends only between
  frames. Progress then relies on the master's retry, and the liveness
  property holds with it.
* A descriptor that enters in a cycle without an advance counts down in
  advances like any other, so it may issue in the fifth advance after the
  last issue of its index. A descriptor woken in the advance in which
  another of its index enters stays queued, so the newcomer waits.
