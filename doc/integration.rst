================================
flow_stage: integration notes
================================

1. Block
========

flow_stage is delivered to the SmartNIC top as one hard block on ASAP7,
and the top places eight copies of it, one for each stage of the chip's
flow pipeline. Each copy has its own clocks and resets, its own node on
the configuration ring, its own eight scan chains and its own supply pins
on M9. A third of the M7 tracks over the block is left free for the chip's
buses. Ports, formats and behaviour are given in "flow_stage: interface
and registers", and the implementation in "flow_stage: design plan".

The views are built from the final database of the whole sign-off run
S10, ``make signoff THREADS=10 SIGNOFF_FLAGS=--record`` from a clean clone
of commit 056d22a (release 1.3.1). Every figure below names S10, S10's
views, or the one-off session on copies of S10's views that gave it. The
view-based figures were taken from a second ``make handoff`` on a final
layout equal to S10's (the same final DEF). Seven of its nine files equal
S10's own views byte for byte, its GDS and SPEF differ from S10's only in
their date stamps, and its reports of the views, the seam check's among
them, equal S10's. The release run REL5 of tag v1.3.1 (commit c4e1636) rebuilt the
block from a clean checkout with the same final layout, and ended
``SIGNOFF PASS`` with every own check passed.

Release 1.3.1 gives the 44 south pins fixed places in three groups, each
beside the logic that it serves (section 3.1), so that the top's wires
stay put between hand-offs. It stands each clock's root buffer beside its
port (section 6.1) and derives the seam skew limits again for these roots,
82 ps on ``core_clk`` and 154 ps on ``cfg_clk`` (section 6.4). The clock
tree stage reports each macro clock branch's band of advance (section
6.1), and the testbench passes every run at 1.111 ns. Release 1.3 closed
``core_clk`` at 1.111 ns, a speed grade of 900 MHz. It copied the packet
buffer's write flag once per macro, placed each macro clock gate 1.5 um
off its macro's pin edge and trimmed each macro clock branch to within
15 ps of its aim (section 6.1). Release 1.2 placed each header input pin
on the same M4 track as its output pin (section 3.1) and added the check
of two joined copies (section 6.4). No top has been floorplanned, routed
or signed off with the block. The placement rules of section 3 and the
top's share of the IR limit in section 5 are derived from the views and
were not tried at a top.

The main figures of the block are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Die
     - 206.442 x 140.400 um
     - S10's abstract
   * - Cells without fill and taps
     - 53,483, of which 21 macros
     - S10, final stage
   * - Clocks
     - ``core_clk`` 1.111 ns (900 MHz), ``cfg_clk`` 10 ns, asynchronous
     - the block's constraints
   * - Setup WNS, hold WNS, both modes, SS, TT and FF
     - +100.3 ps, +6.0 ps
     - S10, sign-off command (slack)
   * - Power over the vector phase of the workload (section 5)
     - 99.20 mW, 110.2 pJ a ``core_clk`` cycle
     - S10, sign-off command (power)
   * - Static drop
     - 1.03% on VDD, 1.01% on VSS, against 3%
     - S10, sign-off command (ir)
   * - Verdict
     - PASS, signed off at 1.111 ns. 29 checks passed and the other five
       did not apply.
     - S10, sign-off command

The views are timed at the 900 MHz grade, a ``core_clk`` period of 1.111 ns.
The block also serves at the specification's 850 MHz (1.176 ns). Hold does
not depend on the period, as the seam check's FF sessions on S10's views
show: the functional mode at 1.111 ns and the shift mode at 10 ns give
every join the same hold slack (section 6.4). Setup only gains at 1.176 ns,
by the 65 ps of period.

The four checks that were open in S9 (bench, gatesim, coverage and
mutants) passed in S10. The testbench now derives the response windows of
its timed ring accesses from the access steps of the interface
("flow_stage: interface and registers", section 5.5) and the periods that
it drives. Its ring run therefore expects the first response byte of a
HASH_SEED or KEY_SELECT12 write to be offered on edge n+21 of ``cfg_clk``
at 1.111 ns, where the released testbench expected n+22, the edge of
1.176 ns. The project's own checks that follow the command passed in S10
as well, with the hand-off views, the seam check and every bad input of the
layout, targets, views, seam and routing stages among them.

2. Views
========

``make handoff`` builds the views from the final database into
``build/flow_stage/handoff/`` and then checks them. A view is rebuilt only
when one of its inputs changes. In S10 the views are built by the own
checks that follow the sign-off command, and the seam check that ends
``make handoff`` passed there (section 6.4). The views are listed below.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made from
   * - GDS
     - ``flow_stage.gds``
     - The merged GDS of the final stage, copied. The macros are empty
       outlines, because the kit has no drawn view of them.
   * - Abstract
     - ``flow_stage.lef``
     - The final database, by the abstract writer, with the obstructions
       replaced as described under Routing over the block
   * - Timing models
     - ``flow_stage.slow.lib``, ``flow_stage.typical.lib``,
       ``flow_stage.fast.lib``
     - One session for each corner, as described under Timing models
   * - Netlist
     - ``flow_stage.v``
     - The final database, without fill, decap and tap cells
   * - Parasitics
     - ``flow_stage.spef``
     - OpenRCX with the kit's rules on the final DEF
   * - Constraints
     - ``flow_stage.func.sdc``, ``flow_stage.shift.sdc``
     - One session for each mode, as described under Constraints by mode
   * - M7 bands
     - ``flow_stage.m7_bands.txt``
     - The band rule applied to the block's width

The reports ``handoff_abstract.rpt`` (pins and obstructions),
``handoff_slow.rpt``, ``handoff_typical.rpt``, ``handoff_fast.rpt``
(clock arrival at the port registers), ``check_handoff.rpt``,
``check_handoff_sdc_func.rpt`` and ``check_handoff_sdc_shift.rpt`` (the
check of the views) are written to ``build/flow_stage/reports/``.

The layout reads a copy of the kit's ``fakeregfile_128x64`` abstract in
place of the kit's own. In the copy the M4 VDD and VSS stripes are
shortened to the x span of those of ``fakeregfile_64x64``, from 0.048 to
8.312 um to 0.096 to 8.264 um, at the same y and width. The kit's stripes
start 0.048 um from the pin edge, where the router cannot keep the spacing
to the wires of the signal pins. Without the copy the router left about
1,450 violations. The macro settings in ``blocks/flow_stage/block.mk``
give that figure without a run record, and it was not measured again on
this layout. ``scripts/tech_setup.py`` writes the copy at run time. The
sign-off command's DRC cannot see the kit's stripes, because the macros'
GDS cells are empty. The spacing at the macro pin edges must therefore be
checked again against a drawn view of the macro.

3. Placing the copies
=====================

3.1 Outline and signal pins
---------------------------

The die is 206.442 x 140.4 um, a core of 202.122 x 136.08 um inside a
margin of 2.16 um on every side ("flow_stage: design plan", section 7).
There is one pin for every bit of every port of the specification, 560 in
all, each a 0.024 x 0.084 um shape at the die edge on a track of its
layer. The north edge has no pin. The pins are listed below, with the
header spans from the abstract report and the south groups at the places
that the floorplan script gives them ("flow_stage: design plan", section
7.3).

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Pins
     - Span along the edge (um)
   * - ``hdr_in_tdata``, ``hdr_in_tvalid``, ``hdr_in_tready``
     - west
     - M4
     - 258
     - 84.432 to 109.128
   * - ``hdr_out_tdata``, ``hdr_out_tvalid``, ``hdr_out_tready``
     - east
     - M4
     - 258
     - 84.432 to 109.128
   * - ``core_clk``
     - south
     - M5
     - 1
     - 112.992 to 113.016
   * - ``scan_in[0]``, ``ring_out_*``, ``ring_in_*``, ``cfg_clk``,
       ``cfg_rst_n``, ``scan_out[0]``
     - south
     - M5
     - 26
     - 166.992 to 169.416
   * - ``core_rst_n``, ``test_mode``, ``scan_en``, ``scan_in[1]`` to
       ``[7]``, ``scan_out[1]`` to ``[7]``
     - south
     - M5
     - 17
     - 175.008 to 176.568

The south pins have fixed places, which the floorplan check's item
``south_pin_places`` holds on the placed and the final database. Each pin
lies on an M5 track, every second track within its group, and its centre
is listed below (x from the die's south-west corner).

.. list-table::
   :header-rows: 1

   * - Port
     - Pin centre x (um)
   * - ``core_clk``
     - 113.004
   * - ``scan_in[0]``
     - 167.004
   * - ``ring_out_data[0]``
     - 167.100
   * - ``ring_out_data[1]``
     - 167.196
   * - ``ring_out_data[2]``
     - 167.292
   * - ``ring_out_data[3]``
     - 167.388
   * - ``ring_out_data[4]``
     - 167.484
   * - ``ring_out_data[5]``
     - 167.580
   * - ``ring_out_data[6]``
     - 167.676
   * - ``ring_out_data[7]``
     - 167.772
   * - ``ring_out_start``
     - 167.868
   * - ``ring_out_valid``
     - 167.964
   * - ``ring_out_ready``
     - 168.060
   * - ``ring_in_ready``
     - 168.156
   * - ``ring_in_valid``
     - 168.252
   * - ``ring_in_start``
     - 168.348
   * - ``ring_in_data[0]``
     - 168.444
   * - ``ring_in_data[1]``
     - 168.540
   * - ``ring_in_data[2]``
     - 168.636
   * - ``ring_in_data[3]``
     - 168.732
   * - ``ring_in_data[4]``
     - 168.828
   * - ``ring_in_data[5]``
     - 168.924
   * - ``ring_in_data[6]``
     - 169.020
   * - ``ring_in_data[7]``
     - 169.116
   * - ``cfg_clk``
     - 169.212
   * - ``cfg_rst_n``
     - 169.308
   * - ``scan_out[0]``
     - 169.404
   * - ``core_rst_n``
     - 175.020
   * - ``test_mode``
     - 175.116
   * - ``scan_en``
     - 175.212
   * - ``scan_in[1]``
     - 175.308
   * - ``scan_in[2]``
     - 175.404
   * - ``scan_in[3]``
     - 175.500
   * - ``scan_in[4]``
     - 175.596
   * - ``scan_in[5]``
     - 175.692
   * - ``scan_in[6]``
     - 175.788
   * - ``scan_in[7]``
     - 175.884
   * - ``scan_out[1]``
     - 175.980
   * - ``scan_out[2]``
     - 176.076
   * - ``scan_out[3]``
     - 176.172
   * - ``scan_out[4]``
     - 176.268
   * - ``scan_out[5]``
     - 176.364
   * - ``scan_out[6]``
     - 176.460
   * - ``scan_out[7]``
     - 176.556

Each ``hdr_in`` bit and its ``hdr_out`` bit lie on the same M4 track, at
the same y on the west and the east edge, so that the ``hdr_out`` pins of
one copy face the ``hdr_in`` pins of the next copy to the east ("flow_stage:
design plan", section 7.3). The pins take every second track, 0.096 um
apart, and fill the band from 84.432 to 109.128 um on both edges. Each
pair has a slot from its bit index, with the handshake pins lowest. The
slots are listed below with the y of their pin centres (S10's final DEF).

.. list-table::
   :header-rows: 1

   * - Slot
     - West edge
     - East edge
     - Pin centre y (um)
   * - 0
     - ``hdr_in_tvalid``
     - ``hdr_out_tvalid``
     - 84.444
   * - 1
     - ``hdr_in_tready``
     - ``hdr_out_tready``
     - 84.540
   * - 2 + i, for i = 0 to 255
     - ``hdr_in_tdata[i]``
     - ``hdr_out_tdata[i]``
     - 84.636 + 0.096 i, up to 109.116

The floorplan check holds the plan on the placed and on the final database.
Its item ``header_pin_pairs`` fails unless every pair lies on one track of
one layer at both edges. It passed on S10's final database in the run's
own checks, and on a placed database equal to S10's (the same placed DEF)
in a separate run of the same check. The top therefore joins bit i of one
copy to bit i of the next without permuting the vector. In release 1.1 the
pin placer ordered each edge for the wires inside the block, and 15,478 of
the 32,640 pairs of bits lay in opposite order on the two edges.

3.2 Spacing
-----------

The abstract closes M1 to M6 over the whole die, the pins included, so the
top reaches every signal pin from outside the die and routes nothing
across a copy below M7. The margins that the top must leave follow from
the pins:

* West and east. The header vector from one copy's east edge to the next
  copy's west edge, 258 nets, crosses the gap between them. Each net is
  one straight M4 wire on the track of its two pins, from 84.432 to
  109.128 um above the copies' south edge, so the gap needs no track of
  its own for the vector.
* South. The 44 south pins need a channel below the copy, into which the
  ring, scan, clock and reset nets leave on M5.
* North. A copy flipped north to south (MX) above another meets it with
  its own pinless edge, so the two can abut there (section 3.3).

The distance between the origins of neighbouring copies must be a
multiple of 0.192 um, which keeps every copy's tracks on the top's
(section 3.3), and of 10.8 um, which lets one uniform M9 grid of the top
meet every copy's supply pins (section 3.4). The step is therefore a
multiple of 43.2 um, and the smallest that clears the die is 216.0 um
(``COPY_STEP_UM`` in ``blocks/flow_stage/block.mk``). It leaves a gap of
9.558 um.

The seam wires between neighbouring copies follow from the step and the
pins. Each runs between the pin centres of the abstract, as long as the
Manhattan distance between them, horizontally on M4 and vertically on M5.
A header wire is 9.642 um long, the gap and half of each pin shape, and
runs straight on its M4 track. The south pins of both copies lie at the
same height, so the 11 ring and 8 scan nets between copies run about one
step along the channel below the copies. A model output cannot drive such
a wire and the receiving pin within the slew limits, so the top must
repeat each seam wire at least every 100 um
(``SEAM_REPEATER_SPACING_UM``), with repeaters spaced evenly along it. The
seam check of section 6.4 builds them with ``BUFx4f_ASAP7_75t_R``
(``SEAM_REPEATER_CELL``). The header wires are shorter than the spacing
and take none. The lengths at 216.0 um are listed below (the seam check
of section 6.4 on S10's views). Every seam wire lies on M4 alone.

.. list-table::
   :header-rows: 1

   * - Join
     - Nets
     - Shortest (um)
     - Longest (um)
     - Repeaters
     - Longest segment (um)
   * - Header forward
     - 257
     - 9.642
     - 9.642
     - 0
     - 9.642
   * - Header tready back
     - 1
     - 9.642
     - 9.642
     - 0
     - 9.642
   * - Ring forward
     - 10
     - 216.288
     - 217.344
     - 20
     - 72.448
   * - Ring ready back
     - 1
     - 216.096
     - 216.096
     - 2
     - 72.032
   * - Scan chain 0
     - 1
     - 213.600
     - 213.600
     - 2
     - 71.200
   * - Scan chains 1 to 7
     - 7
     - 215.328
     - 215.328
     - 14
     - 71.776

A top whose M9 grid follows each copy needs only the track rule. It could
place the copies 206.592 um apart, a gap of 0.150 um, or 207.36 um apart
if its M9 tracks must line up as well. The step is the top's decision. The
seam check and the skew limits of section 6.4 hold for 216.0 um, and a
different step must be checked again with ``COPY_STEP_UM`` set to it.

3.3 Tracks and M7 bands
-----------------------

The tracks of the block start from its origin as the platform's track
set-up gives them: M4 every 0.048 um from y = 0.012 um, M5 every 0.048 um
and M7 every 0.064 um from x = 0.012 and 0.016 um. With the same set-up
at the top, a copy placed unflipped (R0) with its origin at x a multiple
of 0.192 um and y a multiple of 0.048 um has its M4, M5 and M7 tracks on
the top's.

The M7 bands are fixed relative to the die's west edge, as
``flow_stage.m7_bands.txt`` lists them. There are 34 bands of 32 tracks,
each 2.016 um wide, the first from x = 1.984 um and the last to 204.448
um. Thirty of the 33 steps between them are 6.08 um and three are 6.016
um, so the bands are not symmetric about the middle of the die. They hold
1,088 of the die's 3,226 M7 tracks, 33.7% (S10's views). M7 runs north to
south, so a chip bus follows one band over every copy placed at the same
x. The orientations below keep a copy's tracks on the top's and its bands
in line with those of an R0 copy at x0.

.. list-table::
   :header-rows: 1

   * - Orientation
     - Origin for the tracks
     - Bands
   * - R0
     - x a multiple of 0.192 um, y a multiple of 0.048 um
     - in line at x = x0
   * - MX, flipped north to south
     - x a multiple of 0.192 um, y 0.024 um past a multiple of 0.048 um
     - in line at x = x0
   * - MY, flipped east to west
     - M7 only, at x 0.054 um past a multiple of 0.064 um. M5 is then at
       least 0.008 um off the top's tracks.
     - at x = x0 - 0.010 um, 32 bands in line and two one track west

The offset of 0.024 um for an MX copy means that an MX copy abutted on an
R0 copy's north edge has its M4 pins half a track off, and must stand
0.024 um higher to bring them back. An MY copy also has its ``hdr_in``
pins on the east and its ``hdr_out`` pins on the west. The abstract has no
SYMMETRY statement, so it declares no flipped orientation, and no flipped
copy was tried.

3.4 Supply pins
---------------

The supply pins are the M9 straps of the block's grid, listed below from
S10's abstract report.

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Width (um)
     - Pitch (um)
     - West edge of the first strap (um)
     - Extent in y (um)
   * - VDD
     - M9
     - 19
     - 1.6
     - 10.8
     - 1.76
     - 2.151 to 138.249
   * - VSS
     - M9
     - 19
     - 1.6
     - 10.8
     - 7.16
     - 2.151 to 138.960

VDD and VSS straps alternate 5.4 um apart with power first at the west
edge, on centre lines at x = 2.56 um and 7.96 um plus multiples of 10.8
um. Under them lie the block's 51 horizontal M8 straps, 1.6 um wide and
1.1 um apart, which the abstract closes. The gaps are narrower than a wire
of the top with its spacing, so the top draws no M8 over the block and
connects its grid to the M9 pins ("flow_stage: design plan", section 6.3).
It reaches each pin on M9, in line with it, from the channels north and
south of the copy.

A top grid with M9 straps every 10.8 um for each net meets the pins of
every R0 copy whose origin lies a multiple of 10.8 um from the first one's.
With the track step of 0.192 um this gives a step of 43.2 um, so copies
side by side at 216.0 um keep both.

4. Routing over the block
=========================

The abstract closes the layers as listed below (S10's abstract report).

.. list-table::
   :header-rows: 1

   * - Layers
     - Obstructions in the abstract
     - Open to the top
   * - M1 to M6
     - One rectangle over the whole block, the signal pins included
     - The signal pins, from outside the block
   * - M7
     - 35 rectangles between the bands
     - The 34 bands
   * - M8
     - 51 rectangles, the block's M8 straps
     - None
   * - M9
     - None
     - The supply pins, for the top's grid

The signal pins stay under the obstruction of their layer, as the abstract
writer leaves them. The top's signals cross the block in the M7 bands and
nowhere else. In the abstract the M7 obstruction stops 0.032 um (the M7
spacing) short of each band, at the edge of the block's last track beside
it, so a bus on a band's outer track keeps its spacing. The floorplan puts
a routing blockage over each band, and after S10's detailed route and its
ECO no signal wire of the block lay in a band or on M8 and M9 (S10, routing
and ECO stages).

The bands follow the technology set-up's rule, from the kit's M7 track
values: one band of 32 adjacent tracks for every 96 tracks of the die,
rounded, spread evenly over its width. ``flow/handoff.tcl`` writes the x
range of each band, from the left edge of its first track to the right
edge of its last, to ``flow_stage.m7_bands.txt``.

The top's supply grid must stay out of the obstructions, because the
sign-off command counts a supply wire in a macro's obstruction as a short.

5. Supply and IR drop
=====================

The block's power is taken over the vector phase of the sign-off command's
workload run, from 42,300 to 53,400 ns of its 63,628.7 ns at 1.111 ns, while
the 10,000 vectors pass back to back ("flow_stage: design plan", section
8.4). This is the block at sustained traffic, which the top's grid must
carry. The rest of the run is the ring loading the tables and reading the
counters, with the macro ports mostly idle, so an average over the whole run
would come out lower and would hide a macro clock gate that never closes.

Over this window the block draws 99.20 mW (S10, sign-off command, TT
corner), 110.2 pJ a ``core_clk`` cycle, about 142 mA at 0.70 V, so the
eight copies draw 0.79 W and 1.13 A. Release 1.0 drew 149.4 mW at 1.176 ns
over the window of that period (run B1), 175.7 pJ a cycle. The difference
lies almost entirely in the macros, whose idle clock pins the gates of
section 6.1 now stop.

The drops of the levels of a hierarchy add, so the specification's limit
on static IR drop, under 3% of the supply per rail, is divided between the
block and the top. The block's drop is measured from its M9 pins, each
held at the supply over its whole length, at the power over the same
window with 1.5 mW added to each SRAM macro's modelled power. The top must
hold the drop from its sources to the M9 pins of every copy within the
rest. The shares are listed below at 0.70 V, with the block's drop from
S10.

.. list-table::
   :header-rows: 1

   * - Rail
     - Block's drop in S10
     - Worst point in the block
     - Left to the top
   * - VDD
     - 1.03% (7.22 mV)
     - ``u_buffer.u_macro0`` at (6.34, 124.128) um
     - 1.97% (13.8 mV)
   * - VSS
     - 1.01% (7.08 mV)
     - ``u_buffer.u_macro0`` at (6.34, 124.128) um
     - 1.99% (13.9 mV)

When the top feeds each M9 pin from its ends (section 3.4), the drop along
the pins themselves counts in the top's share. At the top the sign-off
command counts each copy by the power of the block's own run. The top's
share holds only while the block's drop stays as in S10. A rebuilt block
with a larger drop takes the difference from the top.

6. Clocks and timing
====================

6.1 Clocks
----------

``core_clk`` (1.111 ns, or the specification's 1.176 ns) and ``cfg_clk``
(10 ns) are asynchronous, and each has its own tree from its own port on
the south edge, ``core_clk`` at x = 113.004 um and ``cfg_clk`` at
169.212 um (section 3.1). Every copy needs both clocks, because a
node without ``cfg_clk`` stops the ring. Vector processing alone needs
only ``core_clk`` ("flow_stage: interface and registers", section 1).

Each tree starts at a root buffer beside its port, so that the port's
wire stays a few micrometres long. The clock tree stage moves the
tree's own first buffer there, or inserts a BUFx12f
(``clock_root_core_clk``) where the tree builder hung several buffers on
the port. The root buffers are listed below with their cell centres (S10's
final DEF) and the Manhattan distance from the pin centre to the cell
centre (S10, clock tree stage). Detailed placement, routing and fill left
both cells where the clock tree stage put them.

.. list-table::
   :header-rows: 1

   * - Clock
     - Root buffer
     - Cell
     - Cell centre (um)
     - Distance from the port (um)
   * - ``core_clk``
     - ``clock_root_core_clk``
     - BUFx12f_ASAP7_75t_L
     - 113.778, 2.565
     - 3.30
   * - ``cfg_clk``
     - ``clkbuf_0_cfg_clk``
     - BUFx12_ASAP7_75t_L
     - 169.614, 3.105
     - 3.46

Each of the 41 clock pins of the 21 macros has a clock gate of its own,
enabled by that port's access. A macro port then sees a clock edge only on
the cycles that it is read or written ("flow_stage: design plan", section
6.1). The gates are ICGx5 cells, each placed 1.5 um off its macro's pin
edge, with ``scan_en`` as the test enable (41 in S10's netlist view). They
hang on an early branch of the ``core_clk`` tree, which aims the macro
pins 50 ps ahead of the registers' mean arrival, within 15 ps. Each of its
eleven branches has a tap, which may sit on any net of the tree, the
port's net included, and a repeated wire to its gates. The end of each
branch is trimmed by the tap's size and up to five BUFx2 cells, and the
clock tree stage stops when a pin ends outside the tolerance.

After its repair the clock tree stage also gives each branch's band of
advance, within which the paths into and out of the branch's macros keep
the 70 ps setup reserve at SS and a hold margin of 10 ps at SS and
FF in both modes, and its half band, from the 50 ps aim to the nearer edge
of the band. The stage stops when the tolerance is wider than a half band
("flow_stage: design plan", section 6.1). The branches are listed below
with their advance on the registers' mean and their band at the slow
corner (S10, clock tree stage's report).

.. list-table::
   :header-rows: 1

   * - Branch
     - Macros
     - Advance (ps)
     - Tap and trim
     - Band of advance (ps)
     - Half band (ps)
   * - 0
     - Packet buffer 2 and 3
     - 45.7 to 46.6
     - BUFx4f
     - 19.8 to 187.6
     - 30.2
   * - 1
     - Packet buffer 0 and 1
     - 44.6 to 45.6
     - BUFx6f
     - 20.0 to 226.2
     - 30.0
   * - 2
     - Context banks 2 and 3, macro 3
     - 56.6 to 57.3
     - BUFx4f and 1 BUFx2
     - -79.8 to 177.8
     - 127.8
   * - 3
     - Context banks 2 and 3, macro 2
     - 53.0 to 53.6
     - BUFx6f and 1 BUFx2
     - -52.3 to 215.7
     - 102.3
   * - 4
     - Context banks 2 and 3, macro 1
     - 54.6 to 55.5
     - BUFx2
     - -48.4 to 166.1
     - 98.4
   * - 5
     - Context banks 2 and 3, macro 0
     - 51.7 to 52.4
     - BUFx6f and 1 BUFx2
     - -39.0 to 150.0
     - 89.0
   * - 6
     - Context banks 0 and 1, macro 3
     - 52.8 to 53.2
     - BUFx3
     - -32.8 to 200.1
     - 82.8
   * - 7
     - Context banks 0 and 1, macro 2
     - 52.3 to 53.2
     - BUFx2
     - -53.5 to 202.3
     - 103.5
   * - 8
     - Context banks 0 and 1, macro 1
     - 46.7 to 47.4
     - BUFx12f and 1 BUFx2
     - -10.3 to 81.8
     - 31.8
   * - 9
     - Context banks 0 and 1, macro 0
     - 47.7 to 48.5
     - BUFx3
     - -20.5 to 167.9
     - 70.5
   * - 10
     - Action memory
     - 47.0
     - BUFx3 and 1 BUFx2
     - 32.0 to 90.7
     - 18.0

At the clock tree stage every branch ended within 7.3 ps of its aim,
after one pass and two trim passes, with the 9,431 registers at 264.6 ps
on average. Hold into the macros at FF sets the lower edge of every band.
The narrowest half band is the action memory's, 3.0 ps wider than the
tolerance. After routing the macro pins see the edge 207.2 to 218.3 ps
after the port at the slow corner and the registers at 269.4 ps on
average (S10, final stage's clock line), so the pins lie 51.1 to 62.2 ps
ahead of the registers' mean. The final stage met setup and hold with
them.

The gates change nothing that the top sees at the ports. No port register
is behind a macro gate, and a macro port whose gate stays closed keeps its
contents and its read data. The port behaviour is therefore that of
release 1.0, the scan chains keep their lengths, and the models have the
same arcs. In the shift mode ``scan_en`` opens every gate, so the macros
see every shift edge.

The taps of branches 0, 1 and 5 to 9 hang on the ``core_clk`` port's net
beside the root buffer, and those of branches 2, 3, 4 and 10 on the root
buffer's output (S10's netlist view). The ``core_clk`` port therefore
drives eight buffer inputs and the ``cfg_clk`` port one. The input
capacitance of the clock ports in the models is listed below in fF (S10's
views). The wire makes up 0.45 fF of it on ``core_clk`` and 0.27 fF on
``cfg_clk`` (S10's parasitics view).

.. list-table::
   :header-rows: 1

   * - Corner
     - ``core_clk``
     - ``cfg_clk``
   * - slow
     - 9.99
     - 1.43
   * - typical
     - 10.71
     - 1.52
   * - fast
     - 11.82
     - 1.66

In release 1.3 (S9's slow model) the ports had 6.67 fF on ``core_clk``,
with six taps on the port's net, and 11.02 fF on ``cfg_clk``, 9.85 fF of
it in the wire to the distant root.

The timing models give each tree's insertion delay from the port as clock
tree paths. Their values for a sharp clock edge at the port are listed
below in ps (S10's views, check of the views). They equal the least early
and the most late clock arrival over the clock pins of the tree's
registers and macros, timed flat without derates (one-off session on
copies of S10's views).

.. list-table::
   :header-rows: 1

   * - Corner
     - ``core_clk`` least
     - ``core_clk`` most
     - ``cfg_clk`` least
     - ``cfg_clk`` most
   * - slow
     - 152.2
     - 231.6
     - 49.5
     - 55.1
   * - typical
     - 104.9
     - 173.6
     - 36.7
     - 41.3
   * - fast
     - 78.7
     - 143.0
     - 29.6
     - 33.6

Every copy has the same tree, so copies whose clock ports see the same
edge at the same time have their registers in step within the block's own
skew. The port budgets count from the mean clock arrival at the registers
behind the ports. In the sessions that wrote the models, with the block's
5% derates and a sharp edge at the clock port, these registers saw the
arrivals listed below in ps (S10, clock arrival reports of the views).

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Registers
     - Early, least
     - Late, least
     - Late, mean
     - Late, most
   * - slow
     - ``core_clk``
     - 610
     - 191.9
     - 229.1
     - 235.7
     - 240.5
   * - slow
     - ``cfg_clk``
     - 100
     - 47.0
     - 55.5
     - 56.8
     - 57.8
   * - typical
     - ``core_clk``
     - 610
     - 141.4
     - 168.2
     - 177.4
     - 180.3
   * - typical
     - ``cfg_clk``
     - 100
     - 34.9
     - 40.9
     - 42.3
     - 43.4
   * - fast
     - ``core_clk``
     - 610
     - 113.3
     - 133.7
     - 144.6
     - 146.7
   * - fast
     - ``cfg_clk``
     - 100
     - 28.2
     - 32.7
     - 34.2
     - 35.3

The sign-off command and the flow's stage reports drive every input, the
clock ports included, with the BUFx4 of the specification's limits. That
puts the registers later than a sharp edge does, by about 30 ps on
``core_clk`` and 7.5 ps on ``cfg_clk`` at the slow corner without derates
(one-off session on copies of S10's views, one port register of each
clock). The ``core_clk`` driver drives the eight buffer inputs on the
port's net, with a slew of 47 ps at the port, and the ``cfg_clk`` driver
the root buffer alone. With that driver the sign-off command measured a
mean arrival at the port registers of 248.7 ps on ``core_clk`` and 60.5 ps
on ``cfg_clk`` at SS, and a ``core_clk`` port skew of at most 7.3 ps over
the three corners against its limit of 55.6 ps at 1.111 ns (S10, sign-off
command, clocks).

6.2 Port budgets
----------------

The specification shares each port's period between the top and the block
as listed below. The top's share is counted from the mean clock arrival
at the block's port registers, and the least delay on every port is 0.
The top's share of a ``core_clk`` port stays the same at both periods, so
the block's share is given at 1.111 ns, with the specification's figure
at 1.176 ns in parentheses.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Top's share
     - Block's share
   * - ``hdr_in_tdata``, ``hdr_in_tvalid``, ``hdr_out_tready``
     - ``core_clk``
     - 530 ps after the edge
     - 581 ps (646 ps)
   * - ``hdr_out_tdata``, ``hdr_out_tvalid``, ``hdr_in_tready``
     - ``core_clk``
     - 470 ps before the next edge
     - 641 ps (706 ps)
   * - ``ring_in_*``, ``ring_out_*``
     - ``cfg_clk``
     - 5.5 ns
     - 4.5 ns
   * - ``scan_in[0]``, ``scan_out[0]``
     - ``cfg_clk``
     - 5.5 ns
     - 4.5 ns
   * - ``scan_in[1]`` to ``[7]``, ``scan_out[1]`` to ``[7]``
     - ``core_clk``
     - 530 ps in, 470 ps out
     - 581 ps in, 641 ps out (646 ps and 706 ps)

Counted from a copy's ``core_clk`` port at the slow corner, with the late
mean of section 6.1, a header input must therefore arrive within
530 + 235.7 = 765.7 ps of the edge. The block's worst port figures in S10
at 1.111 ns (sign-off command, slack) are an output setup slack of
+173.1 ps at ``scan_out[1]`` (SS) and an output hold slack of +61.2 ps at
``ring_out_data[2]`` (FF).

In the shift mode every clock has a period of 10 ns, and the scan ports and
resets have 5.0 ns. ``core_rst_n`` and ``cfg_rst_n`` are asynchronous and
reach only the reset synchronizers, within one ``core_clk`` period and
without a hold check. ``test_mode`` and ``scan_en`` are held at 0 in
functional operation.

6.3 Timing models
-----------------

Each model is written by ``write_timing_model`` in a session of its own,
with only its corner's libraries loaded (SS at 0.63 V and 100 C, TT at
0.70 V and 25 C, FF at 0.77 V and 0 C, the macros by their typical views).
A fast model written with several corners loaded takes the slow
clock-to-output, which hides hold misses at the top. Each session reads
the final database, the SPEF of the views and the functional constraints
without ``set_driving_cell`` (``build/flow_stage/handoff_model.sdc``),
because the writer would count the clock port's driving cell into every
arc. These constraints hold the block's derates, 5% on cells and nets and
10% on the macros.

In a one-off session on copies of S10's views, one copy was timed from its
model and flat from its netlist, SPEF and the kit's libraries, under the
same constraints: ``core_clk`` at 1,111 ps with a sharp edge at the clock
ports, propagated clocks, zero input and output delays, 2.88 fF on the
outputs and no uncertainty. The flat block was timed without derates and
again with the block's 5% derates on cells and nets. The results are
listed below in ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Corner
     - Model
     - Flat
     - Flat with derates
   * - ``hdr_out_tdata`` clock-to-output
     - slow
     - 370.2 to 462.8
     - 369.8 to 462.3
     - 388.3 to 485.5
   * - ``hdr_in_tready`` clock-to-output
     - slow
     - 454.2
     - 453.7
     - 476.3
   * - ``hdr_in_tdata`` setup slack
     - slow
     - +1,119.8
     - +1,138.2
     - +1,119.8
   * - ``hdr_in_tdata`` hold slack
     - slow
     - -113.4
     - -96.5
     - -113.4
   * - ``hdr_out_tdata`` clock-to-output
     - fast
     - 204.4 to 243.3
     - 204.2 to 243.1
     - 214.4 to 255.3
   * - ``hdr_in_tdata`` setup slack
     - fast
     - +1,144.6
     - +1,154.6
     - +1,144.6
   * - ``hdr_in_tdata`` hold slack
     - fast
     - -92.7
     - -82.6
     - -92.7

The models give the clock-to-output of the flat block without derates,
within 0.5 ps. At the inputs their setup and hold slacks equal those of
the flat block with the derates to the 0.1 ps printed, and lie 10 to 26 ps
below those of the flat block without them, ``hdr_in_tvalid`` and
``hdr_out_tready`` included. The derates of the receiving copy are thus
in the models' setup and hold arcs, and none are in their clock-to-output
arcs. The hold slacks are negative because the inputs change at the edge
at the clock port, which the registers see some 235 ps later at the slow
corner. Between two copies the same delay on both sides cancels
(section 6.4).

A top that times the copies with the block's 5% derates on cells and
nets, as the check of section 6.4 does, derates the models'
clock-to-output arcs as it would the flat block's paths.
``set_timing_derate`` on cell and net delays leaves the models' setup and
hold arcs as they are, so the receiving copy's derate is counted once. In
the same session the slow model with those derates gave the flat block's
derated clock-to-output within 0.5 ps and its setup and hold slacks
unchanged.
Every port is registered at the boundary, so no port arc passes a macro
and the macros' 10% derate does not apply to them.

With ideal clocks the timer takes a model's clock tree path for the delay
that the top's tree will make up, and removes it from the model's arcs.
In the same session the clock-to-output of ``hdr_out_tdata`` became 138.6
to 231.2 ps at the slow corner. The top must therefore time the copies
with propagated clocks, and ideal ones only before its own tree is built.

The writer warns that it leaves out exceptions given with ``-to``. Here
these are the bounds between ``core_clk`` and ``cfg_clk``, and no pin of
the models has arcs to both clocks, so no port arc depends on them. Only
the functional mode is modelled. The scan ports have their functional
arcs, and the top times the shift mode with the same models.

6.4 Two copies joined
---------------------

``make handoff`` ends with the seam check (``flow/seam.tcl``, alone with
``make check-seam``), which joins two copies of one corner's timing model
as the top chains them, the second copy's origin one step (section 3.2)
east of the first's. The joins are listed below.

.. list-table::
   :header-rows: 1

   * - Join
     - Nets
     - From
     - To
     - Clock
   * - Header forward
     - 257
     - ``hdr_out_tdata``, ``hdr_out_tvalid`` of the first copy
     - ``hdr_in_tdata``, ``hdr_in_tvalid`` of the second
     - ``core_clk``
   * - Header tready back
     - 1
     - ``hdr_in_tready`` of the second copy
     - ``hdr_out_tready`` of the first
     - ``core_clk``
   * - Ring forward
     - 10
     - ``ring_out_data``, ``ring_out_start``, ``ring_out_valid`` of the
       first copy
     - ``ring_in_data``, ``ring_in_start``, ``ring_in_valid`` of the
       second
     - ``cfg_clk``
   * - Ring ready back
     - 1
     - ``ring_in_ready`` of the second copy
     - ``ring_out_ready`` of the first
     - ``cfg_clk``
   * - Scan chain 0
     - 1
     - ``scan_out[0]`` of the first copy
     - ``scan_in[0]`` of the second
     - ``cfg_clk``
   * - Scan chains 1 to 7
     - 7
     - ``scan_out[k]`` of the first copy
     - ``scan_in[k]`` of the second
     - ``core_clk``

The wrapper netlist is generated at run time from the abstract's pins.
Each join gets the seam wire of section 3.2, priced at the M4 and M5
values of the layer values file that the layout's set-up reads
(``LAYER_RC_FILE``, in kohm and fF per um) and read as a SPEF net of pi
sections of at most 5 um. A wire longer than the repeater spacing of
section 3.2 (100 um) gets ceil(length / spacing) - 1 repeaters
(``BUFx4f_ASAP7_75t_R``), evenly along its route, and each segment between
them is a SPEF net of its own. Each ring and scan net therefore has two
repeaters, and the header nets have none. The repeater's Liberty is taken
from the kit's libraries of the session's corner. Each corner is timed in
a session of its own with only its model loaded, SS with the slow model
and FF with the fast one. Both modes are timed. In the functional mode
``core_clk`` has a period of 1,111 ps and ``cfg_clk`` 10 ns, with
``scan_en`` and ``test_mode`` at 0. In the shift mode both clocks have 10
ns on their own ports, with ``scan_en`` and ``test_mode`` at 1. The
periods, the uncertainty (35 ps for setup and 8 ps for hold) and the
derates (0.95 early and 1.05 late, on cells and wires) are read from the
block's constraint files and the clock file that they read. Both copies'
clock ports see the same edge, the clocks are propagated through the
models, and every port of the pair outside the joins is a false path, so
only the joins are timed.

The slacks are taken as the timer gives them, with no derate subtracted.
The models carry the receiving copy's derates in their setup and hold
arcs (section 6.3), and the session's derates act on the sending model's
clock-to-output arcs, the seam wires and the repeaters, so the derate of
each side is counted once. Flat timing of the same pair agrees with the
check, as the comparison at the end of this section shows.

The check fails on a negative setup or hold slack at any join, on a seam
endpoint without both a setup and a hold check (277 endpoints in each
mode), on a slew, capacitance or fanout violation at any pin of a seam
net (both copies' pins and the repeaters', 630 pins), and on a published
skew limit that the pair does not meet. The limits are those of the
models and the kit's library, and the violations are read from the
timer's report in each mode and corner. A line of that report that the
check cannot read fails it. Its report is
``build/flow_stage/reports/seam.rpt``, and ``make test-seam-cases`` shows
it failing on a skew 3 ps beyond the bound, a 1.5 mm header wire, an
open seam net and south seam wires without repeaters.

Every seam figure of this section and of sections 3.2, 7.1 and 8 comes
from the seam check that ends ``make handoff`` on S10's views, with the
published limits, and it passed at both corners. S10's own checks ran the
same check with the same report, and each of its four bad inputs failed
as intended. In the last one 22 seam pins break their slew limit at SS,
with the highest slew, 434.0 ps, at ``scan_in[1]`` of the second copy
against its limit of 307.1 ps. The worst slacks of the functional mode are
listed below in ps.

.. list-table::
   :header-rows: 1

   * - Join
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - Header forward
     - +505.2
     - +215.5
     - +793.1
     - +87.2
   * - Header tready back
     - +504.6
     - +291.9
     - +790.5
     - +128.9
   * - Ring forward
     - +8,944.4
     - +332.2
     - +9,470.4
     - +159.7
   * - Ring ready back
     - +9,270.8
     - +375.5
     - +9,629.9
     - +171.2
   * - Scan chain 0
     - +9,476.6
     - +361.8
     - +9,730.4
     - +169.0
   * - Scan chains 1 to 7
     - +290.7
     - +398.5
     - +694.6
     - +182.9

In the shift mode the hold slacks are the same and every setup slack is
at least +8,944.4 ps. The worst hold of the header lies on
``hdr_in_tdata[32]`` of the second copy at FF and on its
``hdr_in_tdata[22]`` at SS, the worst setup of the header on its
``hdr_in_tvalid``, and the worst setup of scan chains 1 to 7 on
``scan_in[1]``.

The worst slews on the seam nets are listed below in ps, over the pins of
both copies and the repeaters. They are the same in both modes.

.. list-table::
   :header-rows: 1

   * - Join
     - SS
     - FF
     - Pin
   * - Header forward
     - 31.4
     - 14.1
     - ``hdr_in_tdata[16]`` of the second copy
   * - Header tready back
     - 27.5
     - 12.3
     - ``hdr_out_tready`` of the first copy
   * - Ring forward
     - 108.8
     - 51.0
     - input of the first repeater (``ring_out_data[2]``)
   * - Ring ready back
     - 106.8
     - 50.0
     - input of the first repeater
   * - Scan chain 0
     - 105.3
     - 49.4
     - input of the first repeater
   * - Scan chains 1 to 7
     - 107.4
     - 58.0
     - input of the first repeater of ``scan_out[1]`` (SS), ``scan_in[1]``
       of the second copy (FF)

A receiving copy whose clock port sees the edge later than the sending
copy's loses that much hold, so a later second copy eats the forward hold
and an earlier one the hold of the tready and ready joins. Setup bounds
the other side of each, by far less at these periods. The bound in each
direction is the least such slack over both corners, and the published
limit is the lesser bound rounded down to a whole ps, less 5 ps kept for
seam wires that are estimated rather than extracted. The check times the
pair again with each limit applied both ways, as a source latency on the
later copy's clock port, and checks that the clock pins and every slack
of that clock moved by it. The limits, ``SEAM_SKEW_<mode>_<clock>`` in
``blocks/flow_stage/block.mk``, are listed below in ps with the bounds of
S10's views.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - Second copy later, bound
     - Second copy earlier, bound
     - Limit either way
   * - functional
     - ``core_clk``
     - 87.2
     - 128.9
     - 82
   * - functional
     - ``cfg_clk``
     - 159.7
     - 171.2
     - 154
   * - shift
     - ``core_clk``
     - 87.2
     - 128.9
     - 82
   * - shift
     - ``cfg_clk``
     - 159.7
     - 171.2
     - 154

Every bound is set by hold at FF. With the limits applied, the least
slack is +5.2 ps on ``core_clk`` (header forward) and +5.7 ps on
``cfg_clk`` (ring forward), both hold at FF with the second copy later.
With the ``cfg_clk`` limit the least hold of scan chain 0 is +15.0 ps,
and with the ``core_clk`` limit that of scan chains 1 to 7 is +100.9 ps.
Release 1.3 published 75 ps and 252 ps. On S10's views the header's hold
at FF is 6.6 ps higher, so the ``core_clk`` limit rose to 82 ps. With the
ring pins beside the ring node and the ``cfg_clk`` root beside its port
the ring's hold at FF fell from 257.5 to 159.7 ps, so the ``cfg_clk``
limit fell to 154 ps. A top planned for the 252 ps of release 1.3 must
hold its ``cfg_clk`` skew between neighbouring copies within 154 ps.

In a one-off session on copies of S10's views, the same pair was timed
flat in the functional mode at 1,111 ps: both copies' netlists with the kit's
libraries of the corner, the view's SPEF read into each copy, and the
seam wires and repeaters as the check builds them, each seam segment
joined with the port nets that it meets into one SPEF net. The session
used the check's constraints, with the 5% derates and the uncertainty,
and propagated clocks. The worst slacks through each join are listed
below in ps, with the check's slacks from the table above.

.. list-table::
   :header-rows: 1

   * - Join
     - Setup SS, models
     - Setup SS, flat
     - Hold FF, models
     - Hold FF, flat
   * - Header forward
     - +505.2
     - +506.2
     - +87.2
     - +87.5
   * - Header tready back
     - +504.6
     - +505.6
     - +128.9
     - +129.3
   * - Ring forward
     - +8,944.4
     - +8,945.2
     - +159.7
     - +159.3
   * - Ring ready back
     - +9,270.8
     - +9,271.6
     - +171.2
     - +171.1
   * - Scan chain 0
     - +9,476.6
     - +9,477.3
     - +169.0
     - +168.6
   * - Scan chains 1 to 7
     - +290.7
     - +292.9
     - +182.9
     - +183.0

On hold at FF, which sets every skew bound, the models lie within 0.4 ps
of flat timing. They are 0.1 to 0.4 ps below it on the header and scan
chains 1 to 7, and 0.1 to 0.4 ps above it on the ring and scan chain 0
joins. The ``cfg_clk`` bound (ring forward) is thus 0.4 ps optimistic,
well within the 5 ps that the limits keep for estimated seam wires. On
hold at SS flat timing is lower on the ring and scan joins, by at most
0.7 ps (ring forward), and on setup at FF the models lie 0.5 to 0.9 ps
below flat timing. On setup at SS the models are 0.7 to 1.0 ps
pessimistic, and 2.2 ps on scan chains 1 to 7. Without the derates the
flat pair's hold slacks at FF are 12.0 to 24.9 ps above the models'. In
the flat pair the scan inputs are timed in the functional mode too,
because the scan flop's scan input arcs do not depend on ``scan_en``.

6.5 Constraints by mode
-----------------------

The top gets one constraints file for each mode, ``flow_stage.func.sdc``
and ``flow_stage.shift.sdc``, for timing the copies flat from the
netlist and SPEF of the views. Each is written in a session of its own on
the final database, with the SPEF of the views and the corners of the
final stage loaded: the session reads the project's constraints of the
mode and writes back what the timer holds as plain SDC commands with their
values. The clock file is written in, and so are the port delays'
reference pins (``-reference_pin``), the register clock pin nearest the
mean clock arrival that the project's constraints choose on this layout.
Neither file sources another file or needs anything of the machine that
built it. Clocks are propagated. The functional file holds the drivers,
loads, derates and exceptions of section 6.2; the shift file those of the
scan shift mode, 10 ns clocks and the scan ports and resets at 5.0 ns. The
reference pins name leaf pins of the block's netlist, so a top reads each
file in the scope of the copy's instance.

The check of the views (section 10) reads each file alone in a timing
session with the netlist, the SPEF and the kit's slow and fast libraries,
with any source of a file outside the views refused, and compares the
worst slack at both corners with that of the project's constraints on the
final database.

7. Configuration ring and resets
================================

7.1 Ring order
--------------

The ring nodes of the eight copies are chained in the order of the
stages, as a daisy chain. The ports of stage k, for k = 1 to 7, connect as
listed below.

.. list-table::
   :header-rows: 1

   * - Port of stage k
     - Connected to
   * - ``ring_in_data``, ``ring_in_start``, ``ring_in_valid``
     - ``ring_out_data``, ``ring_out_start``, ``ring_out_valid`` of stage
       k-1
   * - ``ring_in_ready``
     - ``ring_out_ready`` of stage k-1

The ``ring_in`` ports of stage 0 and the ``ring_out`` ports of stage 7 go
to the top's ring master, which closes the ring. The master sends
requests into stage 0 and receives responses and passed-on frames from
stage 7. It must take every byte that stage 7 offers as soon as it can,
because a node that cannot pass a byte on stalls every node before it.
While it has nothing to send, the master holds ``ring_in_valid`` of stage 0
low. The ring pins of a copy lie together on the south edge beside the
ring node, the ``ring_out`` pins from x = 167.100 um and the ``ring_in``
pins to 169.116 um (section 3.1), so a hop is 216.1 to 217.3 um long at
the step of 216.0 um, with two repeaters (section 3.2). The seam check
leaves it 8.9 ns of setup at SS (section 6.4).

After power-up and after any ring reset the master numbers the nodes with
one ENUMERATE to node 0x7F whose data byte 7 is 0. Each node takes that
byte as its number and passes the frame on with the byte increased by 1,
so stage k becomes node k and the frame returns to the master with 8.
Numbers follow the position in the ring, so a later ENUMERATE gives every
node its old number.

7.2 Resets
----------

Each copy has a core reset (``core_rst_n``, at x = 175.020 um) and a ring
reset (``cfg_rst_n``, at 169.308 um), both active low and asynchronous (pin
centres, section 3.1). Each copy synchronizes its own resets, so the
top can share one reset net of each domain among the copies or drive each
copy alone. The effect of a
reset of one domain of stage k alone is listed below ("flow_stage:
interface and registers", section 6).

.. list-table::
   :header-rows: 1

   * - Reset of stage k
     - Stage k
     - Rest of the chip
   * - ``core_rst_n``
     - Drops its vectors and clears its tables. ``hdr_in_tready`` and
       ``hdr_out_tvalid`` stay low until the sweep ends, 133 to 135 edges
       after the release. The ring node keeps working and answers WRITE
       and READ requests to this node with status RESET and data 0.
     - Stage k-1 holds its output vector and stalls, and stage k+1
       receives none. The ring goes on.
   * - ``cfg_rst_n``
     - Clears the ring node, its number and any pending request.
       ``ring_in_ready`` and ``ring_out_valid`` stay low, and
       ``ring_in_ready`` rises within ten edges of the release. Vector
       processing goes on.
     - The whole ring stalls until the node is out of reset. The master
       must enumerate the nodes again.

The bytes held in the node at a ring reset are cleared with it, so a frame
that was passing through is cut, and the master's time-out retries the
request. In the shift mode ``test_mode`` bypasses the synchronizers, and
the reset ports act directly within their 5.0 ns.

8. Test
=======

Scan is full. Each copy has eight chains, stitched by placement within one
clock domain. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``, and the
pins lie on the south edge (section 3.1). The chains of S10 are listed
below (S10, scan stitching, and the floorplan check on the final
database).

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Output inverted
   * - 0
     - ``cfg_clk``
     - 106
     - no
   * - 1 to 7
     - ``core_clk``
     - 1,347
     - yes

The scan flop has only QN, and each QN drives the next scan input, so the
data inverts at every position, and a chain of odd length returns its
input inverted. The two stages of each reset synchronizer, four flops in
all, are left out of the chains.

Across the eight stages, ``scan_out[i]`` of stage k drives ``scan_in[i]``
of stage k+1, and the top drives ``scan_in`` of stage 0 and reads
``scan_out`` of stage 7. The chip then has eight chains through all
copies, each on one clock: chain 0 of 848 flops on ``cfg_clk``, and chains
1 to 7 of 10,776 flops each on ``core_clk``. No chip-level chain
inverts, because eight copies of a chain give an even count. At the shift
period of 10 ns one load of the longest chain takes 107.8 us. The top can
instead bring the 64 chains out on pins of their own for a shorter shift.

The hold slack of the joined chains at FF, +182.9 ps on ``core_clk`` and
+169.0 ps on ``cfg_clk`` with their seam wires and repeaters (section
6.4), is larger than that of the header and ring joins, which set the
shift mode's skew limits. A lock-up latch between copies is needed only if
the top's skew exceeds the chains' own slack. In the shift mode
``test_mode`` and ``scan_en`` are 1 in every copy, and both clocks run at
10 ns on their own ports. ``test_mode`` may change only while both resets
of the copy have been asserted for at least four edges of each clock. The
order of each chain is held in the netlist view only.

9. Netlist and parasitics
=========================

The netlist is the final database written without its 89,764 fill, decap
and tap cells (84,790 fill and decap, 4,974 taps), and holds 53,483
instances (S10, final stage, and a count of S10's netlist view). These cells
have no signal pin and no Liberty view in the kit, so a top that times the
block flat or simulates its netlist could not link them. Apart from them
the netlist equals the final stage's own, and it has no supply
connections. The sign-off command's LVS compares the GDS with the
database, so a top's LVS reads neither netlist.

The SPEF is OpenRCX's extraction of the final DEF with the kit's rules,
the same file that the flow's setup-reserve check of the final stage
reads. The final stage writes a SPEF of its own as well, but that one
prices resistance by the layer values in force in its session, so it is
not handed over. Net and instance names match the netlist.

10. Check of the views
======================

``make handoff`` ends with ``flow/check_handoff.tcl``, which reads the
views, the final database and the specification's port table, and
``flow/check_handoff_sdc.tcl``, which reads each mode's constraints in a
session of its own (section 6.5). Their items are listed below.

.. list-table::
   :header-rows: 1

   * - Item
     - Passes when
   * - ``pins``
     - every bit of every port of the specification is a pin with its
       direction, and there is no other signal pin
   * - ``pin_sides``
     - ``hdr_in_*`` pins lie on the west edge and ``hdr_out_*`` pins on
       the east edge on M4, and all others on the south edge on M5
   * - ``supply_pins``
     - VDD and VSS are power and ground pins on M9 only
   * - ``lower_layers``
     - M1 to M6 are closed over the whole block
   * - ``m7_bands_free``
     - no obstruction lies in a band, and M7 is closed elsewhere but for
       the spacing beside each band
   * - ``upper_layers``
     - obstructions on M8 and M9 lie on the block's supply shapes only,
       and every such shape is closed or a pin
   * - ``block_covered``
     - every wire and via of the final database on M1 to M7 and every
       instance on M1 to M4 lies under the obstructions
   * - ``liberty_corners``
     - each model has the voltage and temperature of its corner's kit
       library, and the clock trees and the clock-to-output of
       ``hdr_out_tvalid`` grow from fast to slow
   * - ``liberty_pins``
     - each model has the abstract's signal pins with their directions
   * - ``sdc_func_alone``, ``sdc_shift_alone``
     - the mode's constraints read in a session of their own with the
       netlist and SPEF of the views, without sourcing any file outside
       the views, and every object that they name is found
   * - ``sdc_func_constrained``, ``sdc_shift_constrained``
     - every endpoint is constrained in that session
   * - ``sdc_func_timing``, ``sdc_shift_timing``
     - the worst setup and hold slack at SS and FF lie within 0.5 ps of
       those of the project's constraints on the final database

On S13's views every item passed. ``make test-handoff-cases`` plants one
fault for each of the first nine items in copies of the views, and puts
the line with which the project's functional constraints source the
sign-off command's SDC helpers at the head of a copy of
``flow_stage.func.sdc``. It passes only if every one of those nine items
fails and ``sdc_func_alone`` fails on the source, which all ten did in
S13. Both targets need the final database, so they are not part of
``make test``.


11. Not checked
===============

The following was not checked.

* No top was floorplanned, given a supply grid, routed or signed off. The
  spacing, the placement steps, the straight header wires across the gap
  and the top's share of the IR limit are derived here and were not
  tried. The timing of joined copies covers two copies, with seam wires
  estimated from the pins and the layer values rather than extracted
  from a routed top, and repeaters spaced evenly along them rather than
  placed by a top.
* The sign-off command's check ``levels`` at a top. It needs a run of the
  block that ends in PASS on the same GDS and RTL, which S10 is, but no
  top was run with S10's views.
* The power and the drop at 850 MHz. Both were measured at 1.111 ns only.
* Flipped or rotated copies. The abstract declares no symmetry.
* The GDS against the abstract, beyond both coming from the same database.
* The models against flat timing beyond the header ports of one copy at
  the slow and fast corners (section 6.3) and the joins of two copies with
  their repeaters in the functional mode (section 6.4), and a top timed
  flat with the block's netlist and SPEF.
* The shift mode at a top from the models, which do not describe it apart
  from the functional arcs of the scan ports. The shift constraints were
  read with one copy's netlist and SPEF only, in the check of section 10.
* The drop along the M9 pins when the top feeds them from their ends. The
  drop figures rest on estimated macro power and typical-only macro views,
  as the sign-off command notes.
* The power and supply current outside the vector phase, and any dynamic
  drop. The figures of section 5 are averages over the vector phase.
* The spacing between the block's wires and the kit's supply stripes at
  the macro pin edges, against a drawn view of the macros (section 2).
* The effect of the clock ports' driver beyond one port register of each
  clock at the slow corner.

12. Release 1.4
===============

Release 1.4 is the layout of release 1.3.1 with a functional ECO that
makes the six event counters writable ("flow_stage: design plan", section
11). The top sees the same block at its ports. The abstract and the M7
band list built from the ECO's final layout equal those of release 1.3.1
byte for byte in S12, so the outline, the pins, their order and layers,
the obstructions and the free M7 bands are unchanged. The clock tree keeps
its cells, places, sinks and wires.

The timing models were built again from the ECO's final layout in run S12
("flow_stage: runs", record r23). They have the same pins and the same
arcs. One input capacitance changed, that of ``test_mode``, from 10.854 to
10.969 fF at the slow corner and from 11.199 to 11.314 fF at the fast
one. No new cell connects to ``test_mode``, and the cause was not traced.
The seam check of two joined copies, run
again on the ECO's views in S12, passes with the published skew limits of
82 ps on ``core_clk`` and 154 ps on ``cfg_clk``. The table below gives its
bounds (ps) beside those of the base's views in the same run.

.. list-table::
   :header-rows: 1

   * - Clock
     - Second copy later, 1.3.1
     - Second copy later, 1.4
     - Second copy earlier, 1.3.1
     - Second copy earlier, 1.4
   * - ``core_clk``
     - 87.2
     - 87.7
     - 128.9
     - 127.9
   * - ``cfg_clk``
     - 159.7
     - 159.7
     - 171.2
     - 171.2

A write to a counter is now answered OK and sets the counter
("flow_stage: interface and registers", sections 4.4 and 5.3). Software
that wrote a counter to test for REFUSED must change. A write answered
RESET changes nothing (interface, section 6.1).
