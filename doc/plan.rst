==========================
flow_stage: design plan
==========================

1. Design
=========

flow_stage is one stateful flow-processing stage of a 400 GbE SmartNIC. It
takes 256-bit header vectors from the parser, finds the context of each
vector's flow, runs the flow's extended finite state machine (EFSM) on it,
writes the updated context back, edits the vector and passes it to the next
stage. The function follows the stateful element of FlowBlaze ("FlowBlaze:
Stateful Packet Processing in Hardware", sections "The FlowBlaze
Abstraction" and "Machine Model"). Tables are loaded over a byte-wide
daisy-chained register ring on a separate, asynchronous clock.

The block is implemented on ASAP7 as one flat hard macro. It has a single
level, so its flat timing is its sign-off timing, and neither partitions,
abstracts inside the block nor a share-out of the IR-drop limit are needed.
Ports, formats, registers and behaviour at the ports are specified in
"flow_stage: interface and registers". This document covers the
implementation.

The names below are fixed, because the specification's limits use them.

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - Top module and sign-off name
     - ``flow_stage``
   * - Clocks
     - ``core_clk`` (900 MHz grade, 1.111 ns, within the specification's
       850 MHz), ``cfg_clk`` (100 MHz, asynchronous)
   * - Resets
     - ``core_rst_n``, ``cfg_rst_n``, active low
   * - Modes
     - ``func``, ``shift``
   * - Port prefixes
     - ``hdr_in_``, ``hdr_out_``, ``ring_in_``, ``ring_out_``, ``scan_``,
       and ``test_mode``
   * - Size parameter
     - ``ALU_COUNT``, 6 to 10

2. Performance
==============

The rates that the block must carry are derived below from the
specification's throughput rules, at the specification's 850 MHz and at
the block's 900 MHz grade.

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivation
     - Value
   * - Vector rate across flows
     - one vector per cycle at 850 or 900 MHz
     - 850 or 900 M vectors/s
   * - 400 GbE at minimum frames
     - 400 Gb/s / ((64 + 20) bytes x 8)
     - 595 M frames/s
   * - Rate of one flow
     - one vector every 5 cycles at 850 or 900 MHz
     - 170 or 180 M vectors/s
   * - 100 GbE at minimum frames
     - 100 Gb/s / (84 bytes x 8)
     - 148.8 M frames/s
   * - Latency without contention
     - 11 stages of one cycle (section 4)
     - 11 cycles, 12.9 or 12.2 ns

3. Memories
===========

The 21 macros are the kit's fake memories. Their shipped models are missing
or have the wrong ports, so the project has its own models (``models/``).
Every macro sits behind a wrapper module.

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Organisation
     - Wrapper
   * - Flow context
     - fakeregfile_128x64 (1R1W)
     - 16
     - 4 banks of 128 rows, each bank 4 macros wide (256 bits)
     - fs_context_banks
   * - Action memory
     - fakeram7_64x256 (1RW)
     - 1
     - 64 actions of 256 bits
     - fs_action_memory
   * - Packet buffer
     - fakeregfile_64x64 (1R1W)
     - 4
     - 64 slots of 256 bits
     - fs_packet_buffer

The 9-bit flow index selects the bank by its two upper bits and the row by
the other seven. Every macro has a clock-to-output of 218 ps, 50 ps setup
and 50 ps hold, and a typical view only. Timing therefore derates the
macros by 10% (240 ps clock-to-output), and power and drop figures that
rest on them are estimates. A two-port macro keeps its read data while its
read enable is low. A read and a write of the same row on one edge are
never relied on.

4. Pipeline
===========

4.1 Stages
----------

Every stage takes one ``core_clk`` cycle. The stages are listed below.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - I0
     - Ingress register, buffer slot allocated
   * - I1
     - Front key extractor (13 bytes out of 32 by a byte crossbar), vector
       written to its slot
   * - I2
     - CRC hash of the key to the 9-bit flow index, descriptor enters the
       scheduler
   * - IS
     - Scheduler issues one descriptor, context and buffer read addresses
       are sampled by the macros
   * - R
     - Bank mux, back key extractor on the buffered vector, 104-bit key
       compare, bypass, new entry on a miss or collision
   * - C
     - Four condition units
   * - M
     - Ternary match of 16 entries, action address sampled by the RAM
   * - A
     - Action word registered
   * - X
     - Update ALUs in parallel, new state
   * - W
     - Context written back, header-action unit edits the vector
   * - O
     - Output register with one skid entry

The front extractor serves the hash only. The buffer slot holds the vector
alone, so the back extractor forms the key, the match word and the four
header words again from the buffered vector. Both extractors use the same
configuration registers.

4.2 Hazard scheduler
--------------------

The scheduler holds one descriptor (slot, flow index, wait state) for each
buffered vector, in arrival order. An entering descriptor is compared with
every queued descriptor that stays queued, with the descriptor that issues
in the same advance, and with the indices issued in the four advances
before.

* If an older descriptor of the same index stays queued, the new one waits
  to be woken.
* Otherwise, if its index issues now or is in flight, it counts down to the
  fifth advance after that issue.
* Otherwise it is ready at once.

In every advance the oldest ready descriptor issues and wakes the oldest
waiting descriptor of its index, which then counts down five advances. One
flow index therefore issues at most every five advances, vectors of other
flows pass a held one, and the order within a flow index is arrival order.
Hash collisions are held like hazards, which is conservative.

The most frequent hazard is a descriptor that enters in the advance in
which the last queued descriptor of its index issues (two back-to-back
vectors of one flow). It is caught by the same-advance compare.

4.3 Context loop and bypass
---------------------------

The loop from the context read through C, M, A and X to the write in W is
five stages long. A descriptor that issues five advances after one of the
same index finds that context in the W register, being written. One that
issues six advances after reads a row that was written on the same edge,
so it takes the one-entry write-back shadow. From seven advances on the
macro holds the new context. The R stage therefore selects the W register,
then the shadow, then the macro output, youngest first.

4.4 Back-pressure
-----------------

The back end (IS to W) moves as one when the signal ``advance`` is high,
through clock gates on its stage registers. ``advance`` is low only while
the output register and its skid entry both hold vectors, so a vector
always reaches ``hdr_out_tvalid``, whatever ``hdr_out_tready`` does, as
AXI4-Stream requires. The context and buffer read and write enables of the
pipeline follow ``advance``, so the loop and bypass distances count
advances. The reset sweep and the table accesses drive the macros through
their own enables and never wait for an advance. Ingress goes on while
slots are free.

5. Configuration ring and resets
================================

The ring node runs on ``cfg_clk``. Bytes move on valid and ready with a
two-byte skid in each node, so a node that is full or in reset stalls the
ring and loses nothing. Frames have a fixed length of eight bytes, and
their first byte carries ``start``. A request addressed to the node is
consumed, performed and answered by a response frame. The ring master keeps
one request in flight and retries after a time-out.

A request crosses to ``core_clk`` by a four-phase handshake. The core side
captures command, address and data on the rising edge of the synchronized
request and always completes a request that it has captured. After its own
reset it takes a request that is already high as seen, so a stale request
is never performed. When the ring side sees the core in reset it drops its
request and answers with status RESET. The ring side raises a request only
once it has seen the acknowledge low, also after a reset of either side.

A table access waits for an empty pipeline: issue is withheld until the
back end holds no vector, the access is made, and issue resumes.
Multi-word entries go through a staging register and are committed by
their last word. The 13 key selections are one such entry, committed by
KEY_SELECT12, so no vector sees a key made of old and new selections.
Writes that change the key or the hash (KEY_SELECT12, HASH_SEED) also
hold ingress, wait for an empty packet buffer, and then clear every
context entry with the 128-cycle sweep before ingress resumes. An entry
made under the old key could otherwise be hit by another flow whose new
key equals it.

Each reset port clears a two-stage synchronizer asynchronously, and two
plain flip-flops of the domain follow it. Only their output resets the
logic, enables the clock gates during reset and gates the ports, so the
internal reset rises and falls on a clock edge and both edges are timed.
The RTL uses synchronous resets everywhere else, because no ASAP7 scan
flip-flop has an asynchronous reset. The reset is ORed into the enable of
every register clock gate, so that gated registers are cleared too. The
macro clock gates (section 6.1) have no reset term, because the macros
have no reset and the sweep clears them. In test mode
the reset ports bypass the synchronizers and the two flip-flops.

6. Clocks, scan and power
=========================

6.1 Clocks
----------

The clocks of the block are listed below.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Sinks
     - Gating
   * - ``core_clk``
     - 1.111 ns (func), 10 ns (shift)
     - about 9,000 flip-flops and the 21 macros
     - one gate per back-end stage, per transition entry and per
       configuration register group, and one per macro clock pin
   * - ``cfg_clk``
     - 10 ns
     - about 300 flip-flops
     - none

The clock gates are the kit's ICG cells, whose test enable is ``scan_en``.
The macros' clock pins hang on an early branch of the ``core_clk`` tree, so
that hold into their 50 ps windows costs few delay cells and their read
paths gain the same time.

Every macro clock pin has a clock gate of its own, so that a macro port is
clocked only on the cycles that it is accessed. This was added in release
1.1, after the RTL freeze, for a reason taken from the power report of
release 1.0's sign-off run (S5). That run gave 128.1 of its 139.2 mW to
the 21 macros. Of that, 31.5 mW is the 1.5 mW per macro that the sign-off
command adds, and 93.9 mW is clock-pin energy. The macro models charge
1.345 pJ on each edge of a clock pin whatever the enables, which is
2.29 mW per pin at 850 MHz, and all 41 clock pins ran on every cycle. A
vector reads one context bank of four and writes one back, so 24 of the 32
context clock pins toggled for nothing.

Each gate is the clock gate wrapper with ``scan_en`` as its test enable,
and its enable is the port's own enable, listed below. A macro whose enable
is low keeps its contents and its read data, so the gates change nothing
that is seen at the ports or registers.

.. list-table::
   :header-rows: 1

   * - Macros
     - Clock pin
     - Gate enable
     - Gates
   * - Context bank *b*, 4 macros
     - ``rclk``
     - a pipeline read or a configuration read of bank *b*
     - 16
   * - Context bank *b*, 4 macros
     - ``wclk``
     - a pipeline write to bank *b*, or the reset sweep (all banks)
     - 16
   * - Packet buffer, 4 macros
     - ``rclk``
     - a vector issued
     - 4
   * - Packet buffer, 4 macros
     - ``wclk``
     - a vector stored
     - 4
   * - Action memory
     - ``clk``
     - a pipeline read, a configuration access or the reset sweep
     - 1

Each gate sits beside its pin. The other choice, one gate per bank port at
the branch's tap, does not fit the floorplan. The macro rows interleave the
banks, so each pin channel holds the ``rclk`` and ``wclk`` of two banks. A
gate per bank port would drive a gated wire into four channels and need
four buffers in each channel in place of one. With a gate at each pin the
branch keeps its grouping by channel, its load falls from 41 macro pins of
25 fF to 41 gate clock pins of 2 fF, and each gated wire is a few microns
long.

A macro clock pin loads 25 fF. The wrapper's ICGx1 gives 329 ps of slew
into 23 fF at SS, over the 320 ps limit. The layout sizes each macro gate
to ICGx5, the largest approved gate, so that no buffer is needed behind
it. In run G1 the gates take 74 to 77 ps at SS and give the macro pins 64
to 69 ps of slew, with extracted parasitics.

The branch still aims the macro pins 50 ps ahead of the registers' mean
arrival. A register's clock-to-output covers most of a macro's 50 ps hold
window, and the advance covers the rest, so hold into the macros costs few
delay cells while the read paths gain the same time. The gates' delay puts
their clock pins about 125 ps ahead of the registers, which the lower nets
of the tree cannot serve in the far channels. Each channel's tap (a
BUFx4f, small to keep load off the root) may therefore sit on any net of
the tree, the port's net included, and its wire to the gates gets a
BUFx12f repeater every 80 um. The branch is measured again on each pass of
its placement, together with the registers' mean arrival, which the taps'
load moves.

The taps alone can only choose among tree nets whose arrivals lie tens of
ps apart. In release 1.2 (run S7) three of eleven branches ended 15.1 to
21.4 ps off their aim, and the macro pins saw the edge 31.7 to 102.0 ps
ahead of the registers' mean after routing. The placer had also left some
gates beside their enable logic, up to 35 um from their pins, which
spread one group's pins over as much as 25 ps at 1.111 ns. From release
1.3 each gate is placed 1.5 um off its own macro's pin edge, and each
branch gets a finer step at its end once its tree net is chosen: the
tap's size (BUFx2 to BUFx12f) and up to five BUFx2 trim cells, chosen by
the measured error and measured again until the branch lies within half
its tolerance. The stage stops when a pin of any branch ends outside its
tolerance.

The tolerance is derived from the macros' windows at the grade's period.
An advance *A* of a macro clock pin on the registers' mean takes *A* from
the setup slack of the address and write-data paths into the macro, and
gives it to the read paths out of it and to hold into it. At the fast
corner a pin's advance is 0.50 to 0.82 of its slow one (S9's clock tree
stage), and a slack at FF moves by that ratio. A branch's band of
advance is bounded above by the worst setup into its macros at SS less
the clock tree's 70 ps reserve, and below by the read paths' setup at the
same reserve and by hold into the macros at FF with the stage's 10 ps
hold margin, each slack taken back to zero advance by its own pin's
advance. The bands below were measured after the clock tree stage of run
F3b at 1.111 ns, with the branches trimmed.

.. list-table::
   :header-rows: 1

   * - Branch
     - Macros
     - Advance (ps)
     - Setup into (ps, SS)
     - Setup out of (ps, SS)
     - Hold into (ps, FF)
     - Band of advance (ps)
   * - 0
     - Packet buffer 2 and 3
     - 50.0 to 50.8
     - +219.4
     - +142.2
     - +26.6
     - 19.6 to 199.4
   * - 1
     - Packet buffer 0 and 1
     - 51.0 to 51.4
     - +275.8
     - +130.6
     - +22.6
     - 26.1 to 256.9
   * - 2 to 9
     - Context banks, 16 macros
     - 46.5 to 56.3
     - +165.4
     - +256.2
     - +49.5
     - below 0 to 150.7
   * - 10
     - Action memory
     - 45.5
     - +111.4
     - +303.6
     - +18.3
     - 34.8 to 86.9

The narrowest band around the 50 ps aim is the action memory's, whose
hold bounds it 15.2 ps below the aim, so the tolerance is 15 ps at every
pin. In run F1, before the packet buffer's write flag was copied per macro,
its mask paths bounded the buffer's advance at 19.6 ps, and an advance of
its own (13 ps) was tried and dropped (run F3a). In F3b the eleven
branches end 46.1 to 56.2 ps ahead of the registers' mean at the clock
tree stage, within 6.2 ps of the aim. Each stage's clock line and the
clock tree stage's report give the range and each branch's error, tap,
trim and band.

The bounds are read after the stage's repair, which answers to the
advance, and they move with the period and the floorplan. The clock tree
stage therefore measures each branch's band on its own layout once the
repair is done, from the worst path of each class at each pin of the
branch, with hold out of the macros at SS and FF as a fourth bound. Its
branch report gives the band, the half band (from the aim to the nearer
edge) and the two path classes that set the edges. The stage stops when
a branch's tolerance is wider than its half band. The bands that the
stage gave on S9's clock tree layout, and on S10's with the clock roots
beside their ports (release 1.3.1), are listed below.

.. list-table::
   :header-rows: 1

   * - Branch
     - Macros
     - Band of advance, S9 (ps)
     - Half band, S9 (ps)
     - Band of advance, S10 (ps)
     - Half band, S10 (ps)
     - Set by
   * - 0
     - Packet buffer 2 and 3
     - 19.7 to 199.4
     - 30.3
     - 19.8 to 187.6
     - 30.2
     - hold into at FF, setup into at SS
   * - 1
     - Packet buffer 0 and 1
     - 26.1 to 222.2
     - 23.9
     - 20.0 to 226.2
     - 30.0
     - hold into at FF, hold out of at SS
   * - 2 to 9
     - Context banks, 16 macros
     - -9.2 to 150.7 in branch 8, the narrowest
     - 59.2 to 110.8
     - -10.3 to 81.8 in branch 8, the narrowest
     - 31.8 to 127.8
     - hold into at FF, setup into or hold out of at SS
   * - 10
     - Action memory
     - 34.7 to 86.9
     - 15.3
     - 32.0 to 90.7
     - 18.0
     - hold into at FF, setup into at SS

S9's bands agree with F3b's within 0.1 ps, except that hold out of
packet buffer 0 and 1 sets the top of branch 1. On S9 the 15 ps tolerance
lay 0.3 ps inside the action memory's half band. On S10 it lies 3.0 ps
inside, and the narrowest half band is again the action memory's. The
stage stops on a layout that leaves that macro less hold at FF than the
tolerance needs, until the tolerance is derived again.

The enable budget is counted from the launching register's clock to the
gate's ``ENA`` pin at SS. The table takes the worst gate of run S10 at
1.111 ns, on its final layout with the flow's extraction, a write gate of
packet buffer macro 2 fed from that macro's copy of the write flag
(``u_ingress.i1_write[2]``), as in S9.

.. list-table::
   :header-rows: 1

   * - Item
     - Time (ps)
   * - Period
     - 1,111
   * - Setup uncertainty
     - -35
   * - Gate clock pin ahead of the launching register's clock (115.1
       against 270.5 ps)
     - -155.4
   * - Clock reconvergence pessimism removed
     - 0.0
   * - Gate setup (ICGx5 ``ENA``, at 115 ps of enable slew)
     - -85.2
   * - Left for clock-to-output and the enable's logic and wire
     - 835.4

The enable takes 725.1 ps there, through the repeaters of the flag's copy,
which also drive the macro's write enable and mask pins, so the gate meets
setup by 110.3 ps. This is about 103 ps less than into the macro's own
write enable pin (213.0 ps), which the same signal drives. The gate's
branch taps the clock port's net, so its clock path shares nothing with
the register's but the port, and no pessimism is removed. The worst read
gate and the action memory's gate meet setup by 219.0 ps and 193.0 ps.
On S9's layout the same gate met setup by 114.8 ps (the sign-off
command: 109.9 ps), with 155.8 ps of gate clock ahead and 90.7 ps of gate
setup. Hold at a gate is met by construction, because its clock
arrives before the launching registers' and its hold time is negative.
At 1.176 ns the worst gate of run G1, a write gate of context bank 0, met
setup by 234.2 ps. In clock tree trials on the placement of run F1 at
1.111 ns, the worst gate enable met setup by 107.8 ps with the gates where
the placer had left them, and by 131.0 ps with each gate 1.5 um off its
macro's pin edge.

A gate holds no state beyond one cycle, since its latch follows the enable
while the clock is low. During a core reset and the 128 cycles of the
sweep every write gate of the context banks is open, and the action
memory's gate is open during the reset and the first 64 cycles of the
sweep, which write its 64 rows. The first access after the sweep opens
only the gates that it needs. In
shift, ``scan_en`` opens every macro gate, so the macros see every shift
edge, as they did without the gates. An assertion at each gated clock
checks that every edge comes with its port's enable or ``scan_en``, since
a gate held open changes no value at the ports.

6.2 Scan
--------

Scan is full. Every flip-flop except the four of each reset synchronizer
is a scan flip-flop. The two plain flip-flops of a reset synchronizer are
left out because the test-mode bypass blocks their output. Chain 0 holds the ``cfg_clk`` flip-flops and chains 1
to 7 hold those of ``core_clk``. Chains are stitched by placement within one
clock domain, and no chain ends on the first stage of a synchronizer.

6.3 Power grid and routing layers
---------------------------------

M1 and M2 carry the cell rails, M5 and M6 the core straps, and M8 and M9
form the mesh that carries the block's supply pins, on M9. Signals use M1
to M7. A third of the M7 tracks, in 34 evenly spaced vertical bands of 32
tracks (2.016 um wide at a pitch of 6.08 um, with gaps of 4.0 to 4.06
um), is reserved for the chip's buses over
the block, as routing blockage that the abstract exports as free tracks.
Nothing of the block lies in M7 inside a band, and M7 carries no supply
stripe. Each M8 strap lies over an M6 strap of its net, and the stacked vias
from M6 to M8 stand in 4 x 4 cut arrays on 33 fixed columns, one in the
middle of each free stretch between the bands.

The grid is laid out from the macro rows, which draw most of the current.
The 21 macros take 6.2 mW each for a register file and 3.9 mW for the
action memory in the drop analysis (their modelled power plus 1.5 mW),
against about 42 mW for all the cells, and they sit along the north and
south edges. The straps are listed below.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch of one net (um)
     - Placement
   * - M5, core
     - vertical
     - 0.12
     - 4.32
     - pairs, 0.072 um apart
   * - M5, over each macro
     - vertical
     - 0.12
     - 2.4
     - from 0.35 um inside the west end, four pairs over a register file
       (the last within 0.56 um of its east end) and 14 over the action
       memory
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - the two nets half a period apart
   * - M8
     - horizontal
     - 1.6
     - 5.4
     - centred over each M6 strap, 1.1 um apart
   * - M9
     - vertical
     - 1.6
     - 10.8
     - the two nets half a period apart, power first at the west edge

Each macro's supply pins run across it on M4. The macro's own M5 pairs
meet every pin near both of its ends, also under an M7 band where no via
stack can stand, and carry the current to the M6 straps, which reach a via
column within 3.04 um inside the core and within 3.9 um at its west and
east ends. With M8 over every M6 strap, both nets have a via stack every
5.4 um along each column. The nearest straps of VSS and VDD lie 1.0 and 3.7
um from the south edge of the core and 0.08 and 2.78 um from its north
edge. The M9 straps of both nets lie 5.4 um apart, so that VDD
reaches the north-west corner as closely as VSS does. The grid that this
one replaced had M8 over every third M6 period, ground first, and the
core's M5 alone over the macros. It left the north-west buffer macros on
one VDD via stack 12 um of M8 away from the first VDD M9 strap, with a
static drop of 4.68% on VDD.

M8 and M9 over the block belong to its grid. The gaps between the M8
straps are 1.1 um, narrower than a wire of the top with its spacing, so the
top draws no M8 over the block and connects to the M9 pins. The top's
signals cross the block in the M7 bands.

The specification's limit on static IR drop is under 3% of the supply per
rail, taking 1.5 mW per SRAM macro. The drop is analyzed at the power of
the sustained workload, with 1.5 mW added to each SRAM macro's modelled
power, as the sign-off command defines its macro power key. A grid that
meets this also meets the lighter reading with 1.5 mW in all per macro.

7. Floorplan
============

7.1 Outline and macros
----------------------

The die is a 3:2 rectangle sized for 52% starting utilization, counting
cells after scan insertion and the macros over the core area. The macro
area is derived below from the kit's LEF sizes.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - fakeregfile_128x64
     - 8.36 x 33.60
     - 16
     - 4,494
   * - fakeregfile_64x64
     - 8.36 x 28.00
     - 4
     - 936
   * - fakeram7_64x256
     - 33.25 x 46.80
     - 1
     - 1,556
   * - Total
     -
     - 21
     - 6,987

With the planned 7,200 um2 of cells the core is (7,200 + 6,987) / 0.52 =
27,280 um2, or about 202 x 135 um. At the freeze of the RTL the
synthesized netlist gave a core of 202.122 x 136.08 um (3,743 sites by 63
steps of eight rows), inside a margin of 2.16 um, so the die is 206.442 x
140.4 um (28,985 um2). The outline is kept from then on, and the
utilization of later netlists is reported against it. The floorplan script
finds every macro by query.

Data flows from west to east. Ingress, the front extractor, the hash and
the scheduler sit in the west, beside the ``hdr_in`` pins, under the four
buffer macros, which are flush with the north edge as two mirrored pairs
(2 x (2 x 8.36 + 8) + 2 = 51.4 um). The 16 context macros form two rows of
eight, flush with the north and south edges, in mirrored pairs whose pin
edges face a shared channel of 8 um, with 2 um between pairs. Each row
spans 4 x 24.72 + 3 x 2 = 104.9 um. The north row starts east of the buffer
macros. Banks 0 and 1 are in the north row and banks 2 and 3 in the south
row, so that each 64-bit slice of the four banks meets in the middle band
(136.08 - 2 x 33.6 = 68.88 um high, 74.48 um under the packet buffer),
where the R stage, the condition units and
the transition table sit. The action memory ends the south row at the east,
with its pins facing the ALU array. The ALUs, the header-action unit and
the output stage take the east. The ring node and the crossing sit in the
south-east, east of the action memory, beside their pins. Header input
pins are on the west edge, output pins on the east edge, and the ring,
clock, reset and test pins on the south edge (7.3).

7.2 Routing room
----------------

The band below the north macro row carries the most horizontal wire. The
buffer's 256 read data bits leave its two pin channels at the west end of
the row and fan out to the back extractor's byte crossbar (13 selects of 32
bytes), to the five word selects and to the C-stage vector register, so
the vector runs east under the row. The layout keeps room there in four
ways:

* The two key extractors are synthesized as modules of their own. With the
  design flattened, synthesis shared one decoder of the key selections
  between the front and the back extractor, and about 150 of its outputs
  crossed the band between them.
* The cells of both byte crossbars keep two empty sites on each side in
  placement.
* Global placement aims the routing demand at 90% of what the global route
  finds, instead of 100%.
* Global routing keeps a quarter of each layer's tracks back for detailed
  routing, so that the router spreads wires out of the band instead of
  filling it.

7.3 Pins
--------

On the chip the copies are chained from west to east, so the ``hdr_out``
pins of one copy face the ``hdr_in`` pins of the next. Each header input
bit and its output bit are therefore placed on the same M4 track of the
two edges, and every header net between copies crosses the gap straight,
on one track. The floorplan script finds the header ports by name and
gives each pair a slot from its bit index, so the pin placer decides
nothing on these edges. The slots are listed below.

.. list-table::
   :header-rows: 1

   * - Slot
     - West edge
     - East edge
   * - 0
     - ``hdr_in_tvalid``
     - ``hdr_out_tvalid``
   * - 1
     - ``hdr_in_tready``
     - ``hdr_out_tready``
   * - 2 + i, for i = 0 to 255
     - ``hdr_in_tdata[i]``
     - ``hdr_out_tdata[i]``

The band of tracks follows the data flow. On the west edge the input
register, the front extractor and the buffer's write data sit below the
packet buffer, whose halo starts at y = 109.128 um. Above that line a pin
would face the macro's closed west side, so the band ends just below it.
256 of the 257 inputs on this edge go into the buffer's write data, so the
band is kept as close to the buffer as it can be. On the east edge the O stage's
output registers sit beside the pins. The north macro row ends at x =
160.53 um, so the east edge is free of macros at the height of the band.

The pins take every second M4 track, 0.096 um apart, which is the spacing
that the pin placer kept before. Each pin's wire then leaves the edge on
its own track with a free track beside it, which the block's own routing
keeps. The 258 slots fill the west edge from 84.432 to 109.128 um with no
track to spare, and the east edge over the same span. The handshake pins
take the lowest slots, nearest the middle of the die, where the free-slot
logic and the back end's advance sit. The pin plan is summarized below.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Layer
     - M4, whose tracks run east to west every 0.048 um from y = 0.012 um
   * - Pitch
     - two tracks, 0.096 um
   * - Band on both edges
     - 84.432 to 109.128 um, M4 tracks 1,759 to 2,273
   * - Pin shape
     - 0.084 x 0.024 um, the layer's minimum area at its width
   * - M4 tracks of the band left to the block
     - 257 of 515 at the edges, and every track inside the die

The floorplan check holds the plan on the placed and the final database:
every pair lies on one track of one layer. The plan was judged at
placement and global route against the floorplan of release 1.1 before the
block was routed (run record r14).

The 44 south pins have fixed places as well, so that the wires of the top
to eight copies stay where they are from one hand-off to the next. Each
pin is placed beside the logic that it serves, as a placement without
pins puts that logic (the first placement step of release 1.3's netlist,
which ignores the pins). The ring node's 487 cells lie there between x =
162.4 and 171.2 um, less than 9 um above the south edge, with the
``ring_out`` registers at its west end and the ``ring_in`` logic at its
east end. The core and ring reset synchronizers and the test-mode bypass
lie just east of it, at x = 174.6 to 176.1 um. The ``core_clk`` tree has
its top buffer at (119.5, 61.0) um, above the south macro row, and the
nearest place on the south edge that no macro covers is the pin channel
between bank 2's and bank 3's fourth macros, whose free width runs from
110.10 to 115.94 um. The scan chains run in serpentine order through the
whole core, and the ends of chains 1 to 7 lie 22 to 118 um above the
south edge, so their pins join the test pins. The groups are listed below.

.. list-table::
   :header-rows: 1

   * - Group
     - First pin (um)
     - Pins, west to east
     - Logic beside the pins
   * - Clock
     - 113.004
     - ``core_clk``
     - root buffer of the ``core_clk`` tree at the foot of the pin channel
   * - Ring
     - 167.004
     - ``scan_in[0]``, ``ring_out_data[0]`` to ``[7]``, ``ring_out_start``,
       ``ring_out_valid``, ``ring_out_ready``, ``ring_in_ready``,
       ``ring_in_valid``, ``ring_in_start``, ``ring_in_data[0]`` to
       ``[7]``, ``cfg_clk``, ``cfg_rst_n``, ``scan_out[0]``
     - ring node, the ``cfg_clk`` root buffer and chain 0
   * - Test
     - 175.020
     - ``core_rst_n``, ``test_mode``, ``scan_en``, ``scan_in[1]`` to
       ``[7]``, ``scan_out[1]`` to ``[7]``
     - reset synchronizers and test-mode bypass

Each group starts on the M5 track at its first place and takes every
second M5 track eastwards, 0.096 um apart, which is the pitch of the header
pins. The ring group ends at 169.404 um and the test group at 176.556 um.
The floorplan script places every pin by name and stops if a port has no
place. The floorplan check's item ``south_pin_places`` holds each pin to
its track on the placed and the final database.

Each clock's first buffer is placed on the core's nearest row beside its
port once the tree is built, so that the port drives only that buffer's
pin and a short wire. Before release 1.3.1 the tree builder left the
``cfg_clk`` root buffer between the port at x = 19.356 um and the ring node
at x = 171 um, and the port drove a wire of about 70 um (11.02 fF in the
slow model).

7.4 Step and seam
-----------------

Copies side by side stand a fixed step apart, origin to origin. The step
must be a multiple of 0.192 um to keep each copy's M4, M5 and M7 tracks on
the top's, and a multiple of 10.8 um to keep its M9 supply pins on a
uniform top grid, so a multiple of 43.2 um. The least such step above the
die width of 206.442 um is 216.0 um, which leaves a gap of 9.558 um.

Each header net of the seam is one straight M4 wire on its track, from the
east pin of one copy to the west pin of the next. It spans the gap and
both pin shapes, 9.642 um between the pin centres. With the layout's
M4 values of 14.7 ohm and 0.158 fF per um it adds 0.14 kohm and 1.5 fF.
The wire's own delay is under 1 ps, and its load adds about 6 ps to the
sending output at SS.

The ring and scan nets between copies leave from the south edge at the
same x in every copy, so each runs about one step, 200 to 250 um, along
the channel below the copies. Such a wire and the receiving pin load a
driver with about 50 fF. A model's output drives 23 fF with a slew of
178 ps at SS and reaches the limit of 320 ps at about 42 fF, so these 19
nets cannot run unrepeated. The top therefore repeats each of them at
least every 100 um, and the seam check builds them so. Moving the south
outputs to the east end of the edge would shorten the ring's nets but not
the scan chains', whose inputs sit in the east group as well, and it would
restitch the chains. The channel below the copies carries these nets and
the clocks in any case.

The port budgets alone overbook a seam. The sending copy may take 706 ps
from its clock to its output pin, while the receiving copy allows only
530 ps from its clock to its input pin. A path across the seam is
therefore timed as a whole, by the seam check of the hand-off views. It
joins two copies of the timing models with the seam wires, for all 277
nets between copies (258 header, 11 ring and 8 scan), in both directions
and both modes, at SS and FF with 5% OCV and the block's uncertainty. It
fails on a negative slack, an unconstrained endpoint, or a slew or load
over its limit. The models are written under the block's constraints,
5% derates included, and their setup and hold arcs carry the derate of
the receiving copy's own clock path. Flat timing of the same pair, under
the same derates, is compared with the check once for each release. The
least hold slack at FF bounds
the skew that the top may leave between the clock ports of neighbouring
copies. The integration notes give the check, its slacks and these skew
limits.

8. Budgets
==========

8.1 Size
--------

The cell estimate below is for ALU_COUNT = 8, before clock-tree, repair and
hold cells.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flip-flops
     - Cells
   * - Ingress, front extractor, hash
     - 700
     - 3,500
   * - Packet buffer wrapper and free list
     - 100
     - 600
   * - Hazard scheduler
     - 1,200
     - 5,000
   * - Context banks, back extractor, compare, bypass
     - 300
     - 5,000
   * - Stage registers
     - 2,500
     - 3,000
   * - Condition units
     - 200
     - 2,400
   * - Transition table
     - 1,650
     - 4,500
   * - Update ALUs with operand muxes
     - 300
     - 12,000
   * - Context update and header action
     - 600
     - 4,500
   * - Egress
     - 520
     - 1,000
   * - Configuration agent, registers, ring node, crossing
     - 900
     - 3,500
   * - Total
     - 9,000
     - 45,000

Placed instances are expected at 1.1 to 1.3 times the synthesized count,
including about 2,000 hold cells on macro inputs and up to 2,500 on scan
shift paths. ALU_COUNT is set after the first synthesis, within 6 to 10,
to bring the placed count nearest 49,000. One ALU with its operand muxes
is about 1,500 cells. If the count is still off by more than that step,
the planned size is corrected here and nothing is padded or cut.

ALU_COUNT stands at 6, the lowest count accepted. The placed netlist of
run P6 had 49,541 instances, taps left out. Keeping the two key extractors apart
in synthesis added 736 cells, and the padding of their crossbars about 440
repair cells (section 7), which brought the count to 50,716, more than one
ALU's step above 49,000. The planned size is therefore corrected to 50,700
placed instances, held by the project's own count after placement with the
same step of 1,500 as its tolerance. The sign-off limit on cells is a
ceiling on the synthesized netlist at 98,000, twice the specification's
estimate of 49,000, so that synthesis settings alone cannot fail it.

8.2 Timing
----------

The block is closed at a speed grade of 900 MHz, a ``core_clk`` period of
1.111 ns, within the specification's 850 MHz (1.176 ns). Everything else
stays as the specification sets it: the slow corner (SS, 0.63 V, 100 C)
with 5% OCV for setup, 35 ps setup and 8 ps hold uncertainty, and setup
reserves of 118 ps after placement, 70 ps after the clock tree and 0 after
routing. The period is set once, in ``constraints/flow_stage_clocks.tcl``,
and both modes' constraints, synthesis, the benches, ``design.json`` and
the power window follow it ("flow_stage: layout flow", section 3). The
logic time of a stage follows from these figures.

.. list-table::
   :header-rows: 1

   * - Item
     - 850 MHz (ps)
     - 900 MHz (ps)
   * - Period
     - 1,176
     - 1,111
   * - Setup uncertainty
     - -35
     - -35
   * - Placement reserve
     - -118
     - -118
   * - 5% derate on about 1 ns of path
     - -50
     - -50
   * - Left for clock-to-output, logic and setup
     - about 970
     - about 910

The placement and clock-tree reserves bind, not routing's: release 1.2
(run S7) had +166.6 ps after placement, +115.9 ps after the tree and
+135.2 ps after routing. At the same reserves 65 ps less period leaves
about 48 ps after placement and 46 ps after the tree, so the tree's
reserve sets the budget. Each stage's reserve is the stage's own target,
and a path class is judged after placement and after the clock tree.

The grade must fit the outline. The die stays 206.442 x 140.4 um, and the
floorplan check holds the starting utilization at 52% within 0.5 points.
S7 starts at 52.34%, so the grade's whole area budget is about 0.16 points,
44 um2 of cells on the 202.122 x 136.08 um core, less than one more 104-bit
compare. A netlist over 52.5% counts as a missed period. Each change's
cell area is given in the run records, and area is first recovered on
paths with room.

The path classes below were measured on the RTL of release 1.2
synthesized and placed at 1.111 ns (run F1),
at the slow corner after placement and after the clock tree. Depth counts
the cells on the worst path of each class.

.. list-table::
   :header-rows: 1

   * - Path class
     - After placement (ps)
     - After the tree (ps)
     - Depth
     - Cause and fix
   * - ALU operand register, adder, 32-way result select, write-back
       register
     - +171.1
     - +95.8
     - 16 to 17
     - meets both reserves, no change
   * - Context read, bank mux, 104-bit key compare
     - +322.0
     - +302.6
     - 10 to 12
     - meets, no change
   * - Ternary match into the action memory's address
     - +218.9
     - +106.5
     - 14 to 15
     - meets, no change (the macro branch's advance costs it, section 6.1)
   * - Action word into the ALU array
     - +308.9
     - +334.8
     - 6 to 7
     - meets, no change
   * - Input ports (``hdr_in_tvalid`` into the free list)
     - +195.4
     - +140.1
     - 5
     - meets, no change
   * - Output ports (``hdr_in_tready``)
     - +269.9
     - +229.2
     - 1
     - meets, no change
   * - Ingress into the packet buffer's write enable and mask
     - +342.4
     - +60.2
     - 9 to 14
     - fanout of one flop to 260 macro pins along the north edge, where
       repair built a serial chain of 14 buffers. The write flag is copied
       once per macro.
   * - Packet buffer read into the R stage
     - +193.6
     - +123.9
     - 13 to 14
     - meets, no change
   * - Scheduler (key and index into the queue)
     - +185.9
     - +100.8
     - 22 to 23
     - meets, no change
   * - Configuration registers into the back end
     - +171.9
     - +102.3
     - 14 to 20
     - meets, no change

Only the packet buffer's write enable missed a reserve, after the clock
tree by 9.8 ps. Its cause is fanout, not depth: the ingress flag that
enables the buffer's writes also drives the 64 mask pins of each of the
four macros, and the timing repair after the tree strung the net's
buffers into one chain. With one copy of the flag for each macro (run F2,
section 9) the class has +311.8 ps after placement and +273.2 ps after the
tree, and the block +169.9 ps and +92.4 ps, worst at the free list's slot
encoder after the tree. No logic moved between stages, so the pipeline,
the same-flow loop and the bypass distances of section 4.3 are unchanged.

8.3 Ports
---------

Inputs arrive 530 ps and outputs must leave 470 ps before the next
``core_clk`` edge, which leaves 646 ps and 706 ps inside the block. Every
port is registered at the boundary, so these paths hold one input buffer
or one output buffer and wire. Ring ports have 5.5 ns against ``cfg_clk``.
Both budgets count from the mean clock arrival at the registers.

8.4 Power
---------

Power is judged over the vector phase of the workload run, at sustained
traffic. Most of the run is the ring loading the tables and reading the
counters, and an average over it would hide a macro gate that never
closes. The window runs from the end of the table load to the start of
the counter reads, each rounded inward to 100 ns, as the workload run
prints them with ``+verbose`` (each ring access is printed at its end and
takes 240 ns). ``make power-window`` reads them from the run in Verilator,
as the sign-off command runs it, at the period of the clock file. At
1.111 ns the table load ends at 42,278.7 ns and the counter reads start at
53,418.7 ns, so power is taken from 42,300 to 53,400 ns (11.1 us). At
1.176 ns the same run gave 42,058.7 and 53,838.7 ns, and release 1.2 took
power from 42,100 to 53,780 ns. The figure, the static drop and the
integration notes' supply current are all taken over this window.

The goal follows from the gated clock pins. At one vector per cycle a
vector reads one context bank and writes one, so 8 of the 32 context
clock pins run and 24 stop, 54.9 mW at 2.29 mW each. The packet buffer's
8 pins and the action memory's pin run on nearly every cycle of the
window. The 41 gates and the taps' repeaters add well under 1 mW. The
goal in the sign-off configuration is 50 mW below release 1.0's figure over
the same window, which leaves about 4 mW for the gates and for differences
between the layouts.

.. list-table::
   :header-rows: 1

   * - Item
     - Power (mW)
   * - Release 1.0 (tag v1.0) over the window, run B1
     - 149.4
   * - Stopped context clock pins, 24 x 2.29
     - -54.9
   * - Goal for release 1.1
     - at most 99.4

A goal in milliwatts would tighten by itself as the clock rises, since
every clock pin that runs takes its energy once a cycle. From release 1.3
the goal is the energy of one ``core_clk`` cycle over the window,
``power_mw * period_ns``, at most 99.4 mW x 1.176 ns = 116.9 pJ. Release
1.2 took 94.44 mW, 111.1 pJ a cycle (run S7).

9. Implementation status
========================

The RTL was frozen at commit 3fe7b47. A later RTL change needs a reason
from a report, a review or a failing test, named in its commit. The
second review's cases R10 and R11 ("flow_stage: design review") changed
the reset synchronizers, the key selection registers and the sweep.
Release 1.1 added the macro clock gates of section 6.1 (commit 0d0ef77)
and their assertions, for the reason given there, the power report of
release 1.0's sign-off run. Release 1.2 is a new layout of the same RTL,
constraints and testbench, with the header pins in line for chained
copies (sections 7.3 and 7.4). Release 1.3 closes the block at 900 MHz
(section 8.2). Its one RTL change copies the packet buffer's write flag
once per macro in ingress (commit 39002f2), for the path report of run
F1, in which that flag's 260 macro pins missed the clock tree's reserve.
The pipeline and its loop are unchanged.

ALU_COUNT is 6. At 8 the placed count was 54,550 cells without taps,
against the planned 49,000 before clock-tree and hold cells (run P1). At
6 the block has 45,681 synthesized cells, about 49,100 after placement and
53,200 after the clock trees, hold repair and routing (runs P2 and P3).
The count after placement meets the plan. The count after routing lies
4,200 above it, which is the clock-tree and about 3,200 hold cells that
section 8.1 expects, and ALU_COUNT is already at the low end of its range.
With the review fixes and placement repair aimed at the setup reserve,
run P6 has 45,533 synthesized cells, 49,541 after placement and 52,828
after routing.

10. Verification
================

The specification and a transaction-level reference model in
SystemVerilog come first, and the testbench's scoreboard calls the model.
It checks every output against the model per flow index, and the order
between flow indices is free. The workload run measures the vector rate
over at least 10,000 vectors from at least 64 flows. Two Murphi models
check the ring and crossing messages across both resets and the context
pipeline cycle by cycle ("flow_stage: protocol models"). Each fault found
in the design review has a model case or a directed testbench run
("flow_stage: design review").

11. Functional ECO of release 1.4
=================================

11.1 Change
-----------

Release 1.4 makes the six event counters writable ("flow_stage: interface
and registers", sections 4.4 and 5.3). The layout of release 1.3.1 is
frozen, so the change is made as a functional ECO on its routed database.
The RTL, constraints and layout scripts of 1.3.1 stay as they are, so
``make`` rebuilds the base layout with a final DEF equal to that of run
S10. The RTL, reference model and testbench changes are patches in
``eco/``, which ``make eco-copy`` applies to a copy under
``build/flow_stage_eco/copy``, with its own design file. The copy is
synthesized in the ECO's build, and that netlist is the one that the
ECO's equivalence is proved against.

In the RTL a write to a counter address is no longer refused, and each
counter takes a write strobe and the request data. The strobe is
``write_go && is_counter && request_address[2:0] == i``, in the cycle in
which the access is made, so no new flip-flop is needed. The counter's
clock gate opens for the write. The write has priority over an event of
the same cycle and sets ``low_full`` to (written lower half == 0xFFFF),
so the carry of the next event is right for any written value.

11.2 Frozen items
-----------------

The ECO configuration ``flow_stage_eco`` starts from the base's final
DEF and keeps the items below. The logic, the netlist and the base layers
are not kept, because the function changes and the new cells stand in the
base layers.

.. list-table::
   :header-rows: 1

   * - Item
     - Reason
   * - Ports, pin shapes, pin order, outline
     - The top and the neighbouring copies see the block unchanged
   * - Clock tree (cells, places and sinks)
     - No flip-flop is added, and the insertion delays that the seam
       limits rest on stay
   * - Placement of every base cell
     - Only fillers and decaps give way, where a new cell goes. The check
       leaves fill cells out, so they need no ``except`` entry
   * - Routing of base nets
     - Held by the goal on rerouted nets, since the clock tree item keeps
       no wires

11.3 Logic
----------

The change is written as a hand ECO in ``blocks/flow_stage/counters_eco.tcl``,
which finds every cell and net by the RTL's register and instance names.
Every flip-flop of the block holds its value at D and drives the
complement at QN. The table below gives the new cells.

.. list-table::
   :header-rows: 1

   * - Function
     - Cells
     - Count
   * - State bit 0 in true polarity, ``go`` inverted
     - INVx1, OR5x1
     - 2
   * - Counter access (go, request_write, is_counter) in both polarities,
       and the write strobe without reset
     - NOR3x1, OR3x1, AND2x2
     - 3
   * - Address bits 0 to 2 in true polarity
     - INVx1
     - 3
   * - Per counter: address match, select and inverted select
     - AND3x1, AND2x2, NAND2x1
     - 18
   * - Request data in true polarity
     - INVx1
     - 32
   * - Lower half of the request data all ones
     - AND4x1
     - 5
   * - Per counter and bit of ``low``, ``high`` and ``low_full``: select
       between the written value and the old next state
     - AO22x1
     - 198
   * - Per counter: write term of the clock gate's enable
     - OR2x2
     - 6
   * - Status OK for a counter write, two bits
     - AND2x2
     - 2
   * - Total
     -
     - 269

The write strobe takes the inverted core reset from the reset tree's net
nearest the counters' clock gates, so the strobe is low in reset as the
RTL's reset priority requires. The status register has no reset, so its
term uses the counter access without it.

The edits touch 249 base nets: the 198 old D nets of the counters, now
into the selects, the six clock gate enables, the two status D nets, the
QN nets of the 32 request data, three address, two state, ``issue_hold``,
``issue_hold_seen``, ``back_empty_seen``, ``request_write`` and
``is_counter`` flip-flops, and one net of the reset tree.

11.4 Stage
----------

The stage ``5_4_functional_eco`` (``flow/functional_eco.tcl``) runs on the
base's final database, in the ECO's build:

1. The edits of the change script are made, and every filler and decap is
   taken out and kept in a list.
2. Each new cell is put at the mean of the cells that it drives, and is
   legalized into free sites with every base cell locked. A counter bit's
   select thus stands beside its flip-flop, and a cell that drives new
   cells only follows them.
3. Setup, hold, slew and capacitance are repaired on the touched paths
   with the base's margins (setup 0 ps, hold 5 ps, slew 3%). Base cells
   and untouched nets are marked don't-touch, so repair sizes and buffers
   only the new cells and the touched nets.
4. The fillers and decaps are put back with their names and places,
   except those where a new cell now stands.
5. The touched and new nets lose their wires and are routed again, first
   globally, incrementally, then in detail. Every untouched net whose
   wires come within 10 um of a new cell is held as a special net for the
   detailed route, and gets its own wires back after it. A signal net with
   wires on M1 or M2 over a new cell is left free, as it may shut in the
   new cell's pins. Clock nets are always held, and the stage fails if a
   clock net's wires change.
6. The gaps beside the new cells are filled again (``ECO_FILL_``), and the
   database, DEF and netlist are written.

The base's final stage then runs on this database as on the base's own,
with its fill check, router check after fill, extraction and reports, and
writes the ECO's final database, DEF and GDS.

The incremental global route counts every free track, with no
adjustment. The routed block's wires already take their tracks, and the
adjustment of 0.25 that the base's global route keeps for the detailed
router left 114 tracks of overflow in 106 gcell edges beside the counters
(trial X2), every one of them with free tracks. An adjustment of 0.1
left 17 tracks (X3, and X6, which was let through to the detailed route).
With no adjustment the same route had no overflow and routed in detail
with no violation (X5, X7).

The picture below (``make eco-image``, on the final layout of run S12)
shows the new cells in red and the refill in orange, over the base's
cells in grey and the macros in blue. Most new cells stand beside the
counters' flip-flops in the middle band, north of the action memory, the
write data inverters among them, as they follow the selects that they
drive. The status gates stand beside the status flip-flops at the
south-east, and repair buffers lie along the write data nets from the
request data flip-flops there to the counters.

.. image:: layout_eco.png

11.5 Estimates
--------------

The goals of the ECO configuration follow from the estimates below. The
frozen check counts new nets as rerouted, and leaves fill cells out of its
cell figures, so the fillers and decaps that give way and the refill are
counted by the stage itself.

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Goal
   * - Cells added: logic, repair and hold buffers
     - 269 + 40 = 309
     - at most 463 (1.5 times)
   * - Cells removed, fill left out
     - 0
     - 0
   * - Cells moved
     - 0
     - 0
   * - Nets rerouted: touched base nets, new nets of the logic and repair
     - 249 + 269 + 36 = 554
     - at most 831 (1.5 times)
   * - Fillers and decaps removed, by the stage's count
     - 250
     -
   * - Fillers and decaps put in the gaps, by the stage's count
     - 210
     -

A new cell of 3 to 6 sites mostly lands on one or two fillers or decaps.
With each select beside its flip-flop, the 319 new logic and repair cells
of trial X11 took the places of 399 of them, with 584 smaller decaps and
fillers put back in the gaps. Repair added 50 buffers in X11, on the write
data and select nets, which now span the six counters. Without held nets
the detailed router moved the wires of 284 to 309 untouched nets beside
the counters (X5 to X7, with the new cells in one cluster), and the frozen
check read 862 rerouted nets in X7. With held nets and the cells beside
their loads it moved 31 (X11). The whole sign-off run S12 repeated X11's
stage and read 319 cells added, none removed, resized or moved, and 599
nets rerouted.

11.6 Verification
-----------------

The testbench patch in ``eco/`` was written from the interface by someone
other than the RTL patch's author, and adds its cases to the released runs,
so the bench keeps its twelve runs. The counters run writes and reads back
every counter with the block idle and under traffic, checks the four rows
of the carry table of interface 5.3 on every counter, a REPLACEMENTS value
in its upper half, and VECTORS_IN and VECTORS_OUT writes met by vectors
taken or sent from three cycles before the write's cycle to one after it.
The reset run writes counters around each reset and over the end of the
sweep, one ``cfg_clk`` edge further in each trial, and checks that the
first write taken holds and that every write answered RESET changed
nothing. The ring run times counter writes as register accesses.

Two faults of the ECO configuration, patches on the copy, must fail the
counters run: ``low_full`` kept on a write, and ``low_full`` only ever set
by a write. The RTL's survivor of release 1.3.1, a stuck bit
``u_config.g_counter[4].u_counter.high[9]``, is reached now that a write
sets the upper half. Coverage, mutants and gatesim are measured on the
copy.
