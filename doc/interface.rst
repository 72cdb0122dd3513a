=====================================
flow_stage: interface and registers
=====================================

.. This document is the source for verification. Every value that a
   testbench needs is given here once.

1. Overview
===========

flow_stage receives 256-bit header vectors on an AXI4-Stream input, looks up
the context of the vector's flow, runs the flow's extended finite state
machine (EFSM), updates the context, edits the vector and sends it on an
AXI4-Stream output. Tables are written and read over a byte-wide
configuration ring that runs on its own asynchronous clock.

The core runs on ``core_clk`` at up to 900 MHz (period 1.111 ns), the
block's speed grade, and at the specification's 850 MHz (1.176 ns). The
ring runs on ``cfg_clk`` at 100 MHz. The two clocks are asynchronous.
Vector processing needs only ``core_clk``. ``cfg_clk`` may stay stopped
from power-up, and the core then works with the reset values of its tables
and registers.

2. Ports
========

All ports of the block are listed in the table below. Every input is
sampled on the rising edge of its clock, and every output is driven from a
register clocked by its clock.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 850 MHz
   * - ``cfg_clk``
     - in
     - 1
     -
     - Ring clock, 100 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - Ring reset, active low
   * - ``hdr_in_tdata``
     - in
     - 256
     - core_clk
     - Header vector from the parser
   * - ``hdr_in_tvalid``
     - in
     - 1
     - core_clk
     - Vector valid
   * - ``hdr_in_tready``
     - out
     - 1
     - core_clk
     - Block accepts a vector
   * - ``hdr_out_tdata``
     - out
     - 256
     - core_clk
     - Edited vector to the next stage
   * - ``hdr_out_tvalid``
     - out
     - 1
     - core_clk
     - Vector valid
   * - ``hdr_out_tready``
     - in
     - 1
     - core_clk
     - Next stage accepts
   * - ``ring_in_data``
     - in
     - 8
     - cfg_clk
     - Ring byte from the previous node
   * - ``ring_in_start``
     - in
     - 1
     - cfg_clk
     - Marks the first byte of a frame
   * - ``ring_in_valid``
     - in
     - 1
     - cfg_clk
     - Byte valid
   * - ``ring_in_ready``
     - out
     - 1
     - cfg_clk
     - This node accepts a byte
   * - ``ring_out_data``
     - out
     - 8
     - cfg_clk
     - Ring byte to the next node
   * - ``ring_out_start``
     - out
     - 1
     - cfg_clk
     - Marks the first byte of a frame
   * - ``ring_out_valid``
     - out
     - 1
     - cfg_clk
     - Byte valid
   * - ``ring_out_ready``
     - in
     - 1
     - cfg_clk
     - The next node accepts a byte
   * - ``test_mode``
     - in
     - 1
     - static
     - Test mode, 0 in functional operation
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 8
     - static
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - static
     - Scan chain outputs

A transfer on either AXI4-Stream port takes place on a rising edge of
``core_clk`` at which both ``tvalid`` and ``tready`` are high. A byte moves on
the ring on a rising edge of ``cfg_clk`` at which both ``valid`` and
``ready`` are high. ``hdr_out_tvalid`` never waits for ``hdr_out_tready``,
and once high it stays high, with ``hdr_out_tdata`` unchanged, until the
transfer. The same holds for ``ring_out_valid``.

The parameter ``ALU_COUNT`` sets the number of update ALUs (6 to 10). The
parameter ``SCAN_CHAINS`` (8) sets the width of ``scan_in`` and
``scan_out``. Chain 0 holds the ``cfg_clk`` flip-flops and chains 1 to 7
those of ``core_clk``. The chains are stitched in the layout, so the RTL
drives ``scan_out`` low. The value of ``scan_out`` in functional operation
is not specified.

3. Data formats
===============

3.1 Header vector
-----------------

Byte ``i`` of a vector (0 to 31) is ``tdata[8*i+7:8*i]``, and word ``j``
(0 to 7) is ``tdata[32*j+31:32*j]``.

3.2 Flow key and index
----------------------

The flow key holds 13 bytes of the vector. Key byte ``k`` (0 to 12) is
vector byte ``KEY_SELECT[k]`` and sits at ``key[8*k+7:8*k]`` of the 104-bit
key.

The 9-bit flow index is the low nine bits of a CRC-32 over the key. The CRC
starts from ``HASH_SEED`` and takes key bytes 0 to 12 in that order, each
byte from bit 7 to bit 0, with the polynomial 0x04C11DB7, no reflection and
no final inversion:

.. code-block:: none

   crc = HASH_SEED
   for k in 0 .. 12:
     for b in 7 downto 0:
       feedback = crc[31] xor key_byte[k][b]
       crc = (crc << 1) xor (feedback ? 0x04C11DB7 : 0)
   index = crc[8:0]

3.3 Context entry
-----------------

Each of the 512 flow indices has one context entry of 256 bits, with the
fields below. Bits not listed read as 0.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 103:0
     - Key
   * - 111:104
     - State
   * - 112
     - Valid
   * - 159:128
     - Flow register R0
   * - 191:160
     - Flow register R1
   * - 223:192
     - Flow register R2
   * - 255:224
     - Flow register R3

3.4 Operand select
------------------

Condition units and update ALUs choose each operand with a 4-bit select,
coded as in the table below. Header words H0 to H3 are words of the vector
as it arrived, chosen by ``FIELD_SELECT``.

.. list-table::
   :header-rows: 1

   * - Code
     - Operand
   * - 0 to 3
     - Flow register R0 to R3 of the context in use (see 4.1)
   * - 4 to 11
     - Global register G0 to G7
   * - 12 to 15
     - Header word H0 to H3

3.5 Transition entry
--------------------

A transition entry is written as four 32-bit words, laid out as below.
Bits not listed are written as 0 and read as 0.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 7:0
     - State value
   * - 0
     - 15:8
     - State care mask
   * - 0
     - 19:16
     - Condition value
   * - 0
     - 23:20
     - Condition care mask
   * - 0
     - 29:24
     - Action address
   * - 0
     - 31
     - Valid
   * - 1
     - 31:0
     - Match word value
   * - 2
     - 31:0
     - Match word care mask
   * - 3
     - 7:0
     - Next state

An entry hits when it is valid and, for each of the three fields, every bit
whose care mask bit is 1 equals the value bit:
``((state ^ state_value) & state_mask) == 0``, likewise the condition vector
against the condition value and mask, and the match word against the match
word value and mask. The match word is the vector word chosen by
``FIELD_SELECT``. When several entries hit, the lowest-numbered one is taken.

3.6 Action word
---------------

An action word has 256 bits. Bits ``24*i+23:24*i`` hold the instruction of
ALU ``i`` (0 to 9), and bits 255:240 hold four header edits. An instruction
for an ALU numbered ``ALU_COUNT`` or higher is ignored.

The instruction fields are given below.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - Operation
   * - 6:4
     - Target: 0 to 3 flow register R0 to R3, 4 to 7 edit value E0 to E3
   * - 10:7
     - Operand A select (3.4)
   * - 14:11
     - Operand B select (3.4)
   * - 15
     - Operand B is the immediate
   * - 23:16
     - Immediate, zero-extended to 32 bits

The operations are listed below. Arithmetic is unsigned and modulo 2^32.

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Result
   * - 0
     - NOP
     - No result, no write
   * - 1
     - ADD
     - A + B
   * - 2
     - SUB
     - A - B
   * - 3
     - AND
     - A & B
   * - 4
     - OR
     - A | B
   * - 5
     - XOR
     - A ^ B
   * - 6
     - MOVA
     - A
   * - 7
     - MOVB
     - B
   * - 8
     - MIN
     - the smaller of A and B
   * - 9
     - MAX
     - the larger of A and B
   * - 10
     - SHL
     - A shifted left by B[4:0]
   * - 11
     - SHR
     - A shifted right by B[4:0], zeros in
   * - 12 to 15
     - NOP
     - No result, no write

Header edit ``k`` (0 to 3) sits at bits ``240+4*k+3:240+4*k``. Bit 3 enables
it and bits 2:0 name the vector word that it replaces with edit value
``Ek``.

4. Operation
============

4.1 Processing of a vector
--------------------------

Each accepted vector ``v`` is processed as follows, in arrival order among
the vectors of its flow index.

1. The key and the flow index are formed from ``v`` as in 3.2.
2. The context entry of the index is read. If it is valid and its key equals
   the key of ``v``, it is a hit and the entry is used as it is. Otherwise a
   new context is used: the key of ``v``, valid set, state 0 and registers
   R0 to R3 at 0. A valid entry with another key is replaced (a collision).
3. H0 to H3 and the match word are taken from ``v`` as ``FIELD_SELECT``
   names them.
4. Each condition unit ``i`` compares its two operands (3.4, with R0 to R3
   from step 2) as ``CONDITION[i]`` gives and sets bit ``i`` of the
   condition vector.
5. The transition table is searched with the state from step 2, the
   condition vector and the match word (3.5).
6. With no hit, the context from step 2 is written back and ``v`` leaves
   unchanged.
7. With a hit on entry ``e``, the action word at ``e``'s action address is
   read. Every ALU below ``ALU_COUNT`` computes its result from the operands
   of step 2 and 3. Flow register ``Rk`` takes the result of the
   highest-numbered ALU that targets it with an operation other than NOP, and
   keeps its value if there is none. Edit value ``Ek`` is set the same way,
   and is 0 if no ALU targets it. The state becomes ``e``'s next state, and
   the new context (key, valid, new state, new registers) is written back.
8. Header edits 0 to 3 are applied to ``v`` in that order, so a higher edit
   wins over a lower one on the same word. The edited vector leaves.

4.2 Order, throughput and latency
---------------------------------

Vectors of one flow index leave in the order in which they arrived. Vectors
of different flow indices may leave in any order, and the order between
them is free.

The block accepts one vector per cycle while buffer slots are free. Vectors
of one flow index issue at least five cycles apart, so a single flow is
processed at one vector every five cycles. Vectors of other flows pass a
vector that waits for its flow. The buffer holds 64 vectors.

With the block idle, a vector taken at edge ``n`` is presented with
``hdr_out_tvalid`` high from just after edge ``n+10``. The specification's
limit for this latency is 12 edges.

``hdr_in_tready`` is high whenever a packet buffer slot is free (a slot is
held from the acceptance of its vector until the vector issues), no write
to HASH_SEED or KEY_SELECT12 holds ingress (5.4) and the core is out of
reset and sweep (6.1). It is a register. It falls on the edge that takes
the last free slot and one edge after a hold begins, and it rises one edge
after a slot is freed or the hold ends.

4.3 Back-pressure
-----------------

The output stage holds two vectors, one in the output register and one in
a skid entry. Processing stops only while both are full, and resumes when
the next stage takes a vector. ``hdr_out_tready`` may stay low until
``hdr_out_tvalid`` is high.

4.4 Requests that meet
----------------------

The table below gives the outcome where requests meet on one resource.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two vectors of one flow index, back to back
     - The second is held until it can read the first's update, and then
       sees it. Both leave in arrival order.
   * - Two keys with one flow index (hash collision)
     - Processed in arrival order like one flow. Each vector whose key
       differs from the resident key replaces the entry (4.1, step 2).
   * - A table write while vectors flow
     - Takes effect between two vectors. Each vector is processed entirely
       with the old or entirely with the new value. A vector that left
       before the request frame reached the node used the old value, and a
       vector accepted after the response frame left the node uses the new
       one. Others may use either.
   * - A ring request reaching a node that is busy with a request
     - Forwarded as a response with status BUSY (5.2). Nothing is lost or
       merged.
   * - A core reset with a ring request pending
     - The request is answered with status RESET. Its write, if any, is not
       kept, because the reset clears every table. A request whose access
       ended just before the reset may be answered normally instead.
   * - A ring reset with a ring request pending
     - The response is lost. A write may or may not have been made. The
       ring master retries after its time-out.
   * - A ring reset while the core still performs a request that it has
       captured, and a new request after the reset
     - The captured access is completed and not answered. The new request
       is captured only after that access has ended, and its response
       carries its own status and data.
   * - A write to ``HASH_SEED`` or ``KEY_SELECT12`` while vectors flow
     - Every vector is processed either entirely with the old key
       selection, seed and context entries, or with the new selection and
       seed on context entries cleared by the write (5.4). A vector
       accepted after the response frame left the node finds no context
       entry made before the write.
   * - A counter write and an event of that counter in one ``core_clk``
       cycle
     - The written value is kept and the event is not counted. A register
       access is made with the pipeline empty (5.4), so HITS, NEW_FLOWS,
       REPLACEMENTS and TRANSITIONS never count in the write's cycle.
       VECTORS_IN and VECTORS_OUT can meet the write. Each counts a vector
       in the cycle after the vector was taken on ``hdr_in`` or sent on
       ``hdr_out``, so the vector that is not counted is the one taken or
       sent in the cycle before the write's cycle. A vector taken or sent in
       the write's cycle or later counts from the written value.
   * - A counter read and events of that counter
     - The read returns the value that the counter holds in the read's
       cycle. For VECTORS_IN and VECTORS_OUT that value holds the vectors
       taken or sent up to two cycles before the read's cycle, and none
       that come later.
   * - A counter write while the core is in reset or in its sweep
     - Answered with status RESET. The write is not made (6.1).
   * - A stopped output during the reset sweep
     - The sweep does not depend on ``hdr_out_tready`` and ends in 128
       cycles. ``hdr_out_tvalid`` stays low during it.

5. Configuration ring
=====================

5.1 Frames
----------

The ring carries frames of exactly 8 bytes. The first byte of a frame has
``start`` set, and the other seven have it clear. Requests and responses
share the layout below.

.. list-table::
   :header-rows: 1

   * - Byte
     - Request
     - Response
   * - 0
     - {0, node[6:0]}
     - {1, node[6:0]}
   * - 1
     - {0000, command[3:0]}
     - {status[3:0], command[3:0]}
   * - 2
     - address[15:8]
     - address[15:8]
   * - 3
     - address[7:0]
     - address[7:0]
   * - 4 to 7
     - data[31:24] to data[7:0]
     - data[31:24] to data[7:0]

The commands are 1 ENUMERATE, 2 WRITE and 3 READ. The status codes are
0 OK, 1 BUSY, 2 RESET and 3 REFUSED. Node number 0x7F addresses every node
and is used only by ENUMERATE.

5.2 Node behaviour
------------------

A node passes each byte on with one cycle of delay. A byte accepted at
edge ``n`` is offered on ``ring_out`` from just after edge ``n``, and the
next node can take it at edge ``n+1``. Each node holds two
bytes, so back-pressure from ``ring_out_ready`` reaches ``ring_in_ready``
without loss.

The node acts on a frame by its first two bytes, as listed below.

.. list-table::
   :header-rows: 1

   * - Frame
     - Action
   * - ENUMERATE request to node 0x7F
     - The node takes bits 6:0 of data byte 7 as its number, and passes the
       frame on with byte 7 increased by 1.
   * - WRITE or READ request to this node's number, node idle
     - The frame is consumed and not passed on. The access is made, and a
       response frame with the same command and address is sent, with the
       written data or the read data, and the status.
   * - Any other request to this node's number, node idle
     - Consumed, and answered with status REFUSED and data 0.
   * - A request to this node's number, node busy
     - Passed on as a response: byte 0 bit 7 set, status BUSY, the rest
       unchanged.
   * - Any other frame
     - Passed on unchanged.

A node is busy from the last byte of a consumed request until the last byte
of its response has been sent. A node has no number after a ring reset, and
then only ENUMERATE affects it. A node given number 0x7F by an ENUMERATE
stays without a number. ENUMERATE acts on a busy node too. A response
carries the node number that the node had when it sent the response. A
node without a number sends its response with node number 0x7F. An
ENUMERATE addressed to the node's own number is answered REFUSED. A
request to 0x7F with a command other than ENUMERATE passes unchanged.

``ring_out_data`` and ``ring_out_start`` keep their value while
``ring_out_valid`` is low, and are 0 during a ring reset. The node sends its response only between
frames, and holds ``ring_in_ready`` low while it sends.

A byte with ``start`` set always begins a new frame. A frame that was
still incomplete is dropped: what the node already passed on stays passed,
and a request to this node that was not complete is not performed. Bytes
without ``start`` outside a frame are discarded.

5.3 Register map
----------------

Addresses are word addresses. All registers are 32 bits wide, and bits not
listed read as 0. A read or write of an address not in the table, or a write
to a read-only register, is answered with status REFUSED and data 0, and
changes nothing. All registers, tables and counters are cleared by a core
reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x0000 to 0x0007
     - GLOBAL0 to GLOBAL7
     - RW
     - Global registers G0 to G7
   * - 0x0010
     - INFO
     - RO
     - [7:0] ALU_COUNT, [15:8] 16, [23:16] 64, [31:24] 1
   * - 0x0011
     - HASH_SEED
     - RW
     - CRC start value (3.2)
   * - 0x0012
     - FIELD_SELECT
     - RW
     - [2:0] match word, [6:4] H0, [10:8] H1, [14:12] H2, [18:16] H3
   * - 0x0013
     - CONTEXT_INDEX
     - RW
     - [8:0] flow index. A write copies that context entry to CONTEXT_DATA
   * - 0x0018
     - VECTORS_IN
     - RW
     - Vectors accepted on ``hdr_in``
   * - 0x0019
     - VECTORS_OUT
     - RW
     - Vectors sent on ``hdr_out``
   * - 0x001A
     - HITS
     - RW
     - Vectors whose context entry was a hit
   * - 0x001B
     - NEW_FLOWS
     - RW
     - Vectors that found an invalid entry
   * - 0x001C
     - REPLACEMENTS
     - RW
     - Vectors that replaced a valid entry with another key
   * - 0x001D
     - TRANSITIONS
     - RW
     - Vectors that hit a transition entry
   * - 0x0020 to 0x002C
     - KEY_SELECT0 to KEY_SELECT12
     - RW
     - [4:0] vector byte of key byte 0 to 12
   * - 0x0030 to 0x0033
     - CONDITION0 to CONDITION3
     - RW
     - [3:0] operand A, [7:4] operand B, [10:8] operator
   * - 0x0038 to 0x003F
     - CONTEXT_DATA0 to CONTEXT_DATA7
     - RO
     - Word 0 to 7 of the entry copied by CONTEXT_INDEX
   * - 0x0100 to 0x013F
     - TRANSITION
     - RW
     - Entry ``e`` word ``w`` at 0x0100 + 4*e + w
   * - 0x0200 to 0x03FF
     - ACTION
     - RW
     - Action ``a`` word ``w`` at 0x0200 + 8*a + w, bits 32*w+31:32*w

Counters are 32 bits and wrap. The condition operators are 0 equal,
1 not equal, 2 less than, 3 less or equal, 4 greater than, 5 greater or
equal (all unsigned); 6 and 7 give 0.

A write to a counter sets it to the written value, and its events count on
from that value. An event of the counter in the ``core_clk`` cycle in which
the write is made is not counted (4.4). Node number 0x7F is used only by
ENUMERATE (5.1), so the counters of each node are written by requests to
that node's own number. Each counter is a lower and an upper
half of 16 bits. An event adds one to the lower half, and adds one to the
upper half when the lower half was 0xFFFF before the event. The table below
gives the value read after a write and one event.

.. list-table::
   :header-rows: 1

   * - Value written
     - Value after one event
   * - 0x0000FFFF
     - 0x00010000
   * - 0xFFFFFFFF
     - 0x00000000
   * - 0x1234FFFE
     - 0x1234FFFF
   * - 0x00000000 (over a counter that held 0x0000FFFF)
     - 0x00000001

5.4 Table access
----------------

A transition entry is written by its words 0 to 2, which go to a staging
register, and then word 3, which writes the staged words and word 3 into the
entry that word 3 addresses. An action is written the same way by words 0
to 6 and then word 7. The key selection is written the same way by
KEY_SELECT0 to KEY_SELECT11 and then KEY_SELECT12, which makes all 13
selections take effect together. The staging registers cannot be read.
They keep their contents after a commit and are cleared by a core reset.
A read of a KEY_SELECT register returns the selection in effect. A read of
CONTEXT_INDEX returns the index last written. A read of a TRANSITION or
ACTION word returns that word of the entry in the table.

Every access waits until no vector is being processed: issue is withheld,
the access is made when the pipeline is empty, and issue then resumes. A
write to HASH_SEED or KEY_SELECT12 changes the key or the index of every
flow. It also holds ingress and waits until the packet buffer is empty,
makes the change, and then clears every context entry by a sweep of 128
cycles, so that no vector can hit an entry made under the old key. Ingress
resumes and the response is sent after the sweep. Transition entries,
action words and all registers are kept, CONTEXT_DATA included. The clear
is made on every such write, even one that writes the value already in
effect.

5.5 Access timing
-----------------

An access is timed from edge ``n``, the rising edge of ``cfg_clk`` that
takes the last byte of a request that the node consumes. A byte offered on
edge ``m`` has ``ring_out_valid`` high from just after edge ``m``. The node
raises the request to the core side on edge ``n+1``. The request and the
acknowledge that ends the access each pass a two-stage synchronizer of the
receiving clock, so each is seen on the second or third receiving edge after
it changes, the third when the first edge meets the change. In time, that is
the first receiving edge later than one period after the change. The bounds
below hold while the core is out of reset and sweep, while the core side is
not still making an access that it captured before a ring reset (4.4), and
at ``core_clk`` periods up to 63 ns with ``cfg_clk`` at 10 ns. At longer
periods a request that follows the previous response closely is raised only
when the previous acknowledge has been seen low. A register access below is
any access other than an ACTION read, an ACTION word 7 write, a
CONTEXT_INDEX write, a HASH_SEED write and a KEY_SELECT12 write. A counter
write is a register access.

The table gives the steps of an access. Each step is counted in rising
edges of the clock named, from the step in the second column.

.. list-table::
   :header-rows: 1

   * - Step
     - From
     - ``core_clk``
     - ``cfg_clk``
   * - Request raised
     - edge ``n``
     -
     - 1
   * - Request captured by the core side
     - request raised
     - 3 or 4
     -
   * - Last vector issued before the access
     - capture
     - 2
     -
   * - Last vector taken on ``hdr_in`` (HASH_SEED, KEY_SELECT12)
     - capture
     - 3
     -
   * - Access made, pipeline empty
     - capture
     - 4
     -
   * - Access made, block empty (HASH_SEED, KEY_SELECT12)
     - capture
     - 6
     -
   * - Access ended, register access
     - access made
     - 0
     -
   * - Access ended, ACTION read, ACTION word 7 write, CONTEXT_INDEX write
     - access made
     - 3
     -
   * - Access ended, HASH_SEED or KEY_SELECT12 write
     - access made
     - 130
     -
   * - First response byte offered on ``ring_out``
     - access ended
     -
     - 5 or 6

The request is captured on the first ``core_clk`` edge later than two
periods after edge ``n+1``. The capture therefore follows edge ``n+1`` by
more than two and at most three ``core_clk`` cycles, and edge ``n`` by at
most one ``cfg_clk`` and three ``core_clk`` cycles (13.3 ns at 1.111 ns,
13.5 ns at 1.176 ns). The first response byte is offered on the first
``cfg_clk`` edge later than four periods after the access ends. An access
that ends ``k`` whole ``cfg_clk`` periods and less than one more after edge
``n+1`` is thus answered from edge ``n+6+k``, and the first response byte
of a register access to an empty pipeline follows the capture by at most
four ``core_clk`` and five ``cfg_clk`` cycles (54.4 or 54.7 ns). Phases are
counted on the 1 ps grid of the simulation, so a ``core_clk`` edge that
does not meet edge ``n+1`` follows it by at least 1 ps.

The table below gives the end of each access after edge ``n+1``, while no
vector is inside the block or offered to it, and the first edge that offers
its response, over every phase of the two clocks.

.. list-table::
   :header-rows: 1

   * - Access
     - End after edge ``n+1`` (``core_clk`` cycles)
     - At 1.111 ns
     - At 1.176 ns
   * - Register access
     - over 6, at most 7
     - 6.667 to 7.777 ns, ``n+6``
     - 7.057 to 8.232 ns, ``n+6``
   * - ACTION read, ACTION word 7 write, CONTEXT_INDEX write
     - over 9, at most 10
     - 10.000 to 11.110 ns, ``n+7``
     - 10.585 to 11.760 ns, ``n+7``
   * - HASH_SEED or KEY_SELECT12 write
     - over 138, at most 139
     - 153.319 to 154.429 ns, ``n+21``
     - 162.289 to 163.464 ns, ``n+22``

At 1.111 ns the earliest end of an ACTION read, an ACTION word 7 write or a
CONTEXT_INDEX write falls on edge ``n+2``, which then meets the change, so
its first response byte is offered from edge ``n+7`` as at 1.176 ns. This
holds on the 1 ps grid of the simulation only. On silicon the access can
end a little after edge ``n+2`` or a little before it, so a ring master at
1.111 ns must accept the first response byte of these accesses offered on
edge ``n+6`` or ``n+7``. The
response of a HASH_SEED or KEY_SELECT12 write moves with the period. It is
offered from edge ``n+21`` from 1.111 to 1.151 ns, from edge ``n+22`` from
1.160 to 1.176 ns, and from either edge in between. A frame that passes
through the node delays the response, because the node sends only between
frames (5.2), and so does a byte that ``ring_out_ready`` still holds in the
node.

An access that finds vectors in the pipeline waits for them to leave it. The
access is made on the second edge after the pipeline has become empty, but
not before the fourth edge after the capture. A vector leaves the pipeline
for the output stage six cycles after it issued, not counting the cycles in
which processing stops because the output register and its skid entry are
both full (4.3). With no such cycle, the access is therefore made at most
ten edges after the capture. It then ends at most 13 ``core_clk`` cycles
after edge ``n+1`` (14.4 or 15.3 ns), and a register access offers its
first response byte from edge ``n+6`` or ``n+7``. With ``hdr_out_tready``
held low the access waits until the next stage takes vectors again.

A HASH_SEED or KEY_SELECT12 write also holds ingress, and issue goes on
until the packet buffer is empty, which is when the last vector in it has
issued. A flow index issues at most once in five cycles (4.2), so the
vectors of a single flow index leave the buffer at one per five cycles.
Issue is then withheld, and the access is made on the eighth edge after that
last issue if processing does not stop, or on the sixth edge after the
capture if that is later. The context clear follows, and the access ends 130
edges after it was made. ``hdr_in_tready`` rises on the edge after the
access ends.

The testbench drives ``core_clk`` at exactly the period it is given, on the
1 ps grid, with half periods 1 ps apart where the period is an odd number
of ps (555 and 556 ps at 1.111 ns, the period of the design's description).
``cfg_clk`` runs at 10 ns. The testbench derives the window of response
edges of each access from these two periods and the steps above.

6. Resets
=========

6.1 Core reset
--------------

``core_rst_n`` may be asserted and released at any time. It clears a
two-stage synchronizer at once, and the synchronizer's output passes two
further flops of ``core_clk`` before it reaches the logic, so the internal
reset both rises and falls on a clock edge. It takes effect on the third or
fourth rising edge after ``core_rst_n`` falls, and a pulse shorter than a
cycle is still taken. A core reset drops every buffered and in-flight
vector, clears every register, counter and transition entry, and then clears
every context entry and every action word by a sweep of 128 cycles after
the release. ``hdr_in_tready`` and ``hdr_out_tvalid`` are low from the
reset until the sweep ends. ``hdr_in_tready`` rises between 133 and 135
edges after the release of ``core_rst_n`` (between 129 and 131 in test
mode). The ring node keeps working, and answers WRITE and READ requests to
this node with status RESET and data 0 while the core is in reset or in its
sweep. The node learns of both through a two-stage synchronizer on
``cfg_clk``, so its view lags the core's by two or three ``cfg_clk`` edges
at the start of the reset and at the end of the sweep. The core leaves its
sweep on the ``core_clk`` edge on which ``hdr_in_tready`` rises, and the
node's view follows two or three ``cfg_clk`` edges later. A request whose
last byte the node takes on edge ``n`` is decided on edge ``n+1`` (5.5). It
is answered RESET if the node's view after edge ``n`` still shows the core
in reset or in its sweep, although the core may already be out of its
sweep, and is performed otherwise. A request answered RESET is not
performed, so a write answered RESET, a counter write included, changes
nothing.

6.2 Ring reset
--------------

``cfg_rst_n`` is synchronized to ``cfg_clk`` in the same way as
``core_rst_n``, so the ring node is reset on the third or fourth rising
edge of ``cfg_clk`` after ``cfg_rst_n`` falls. A ring reset clears the ring
node, its number and any pending request. ``ring_in_ready`` and
``ring_out_valid`` are low during it, and ``ring_in_ready`` rises within
ten edges of the release of ``cfg_rst_n``. Vector processing goes on, and
a request that the core has already captured is completed (4.4).

6.3 Test mode
-------------

With ``test_mode`` high the reset synchronizers are bypassed and the reset
ports act directly. ``test_mode`` may change only while both resets have
been asserted for at least four edges of each clock, because a change
within the first edges of a reset lets the logic out of reset for a cycle. ``scan_en`` high enables every clock gate.
