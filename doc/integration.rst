================================
flow_stage: integration notes
================================

1. Block
========

flow_stage is delivered to the SmartNIC top as one hard block on ASAP7,
and the top places eight copies of it. Each copy has its own clocks, its
own node on the configuration ring and its own supply pins on M9. A third
of the M7 tracks over the block is left free for the chip's buses. Ports,
formats and behaviour are given in "flow_stage: interface and registers",
and the implementation in "flow_stage: design plan".

The views were first built from the final database of run P4 (commit
2b848a9, "flow_stage: runs"), and most figures below come from P4's views
and from one-off sessions on them. They were built again from run P6
(commit 975edf0), the layout of the whole sign-off run S3, and all nine
items of their check passed. P6's die is 0.27 um wider than P4's, because
the floorplan follows the synthesized cell area, and its grid and pin
rules are P4's. Every figure names the run or session that gave it.

The main figures of the block are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Die
     - 206.442 x 140.400 um
     - P6, final DEF
   * - Cells without fill and taps
     - 52,828, of which 21 macros
     - P6, final stage
   * - Clocks
     - ``core_clk`` 1.176 ns, ``cfg_clk`` 10 ns, asynchronous
     - the specification
   * - Setup WNS, hold WNS, both modes, SS, TT and FF
     - +174.6 ps, +7.6 ps
     - S3, sign-off command (slack)
   * - Power at the workload
     - 139.2 mW
     - S3, sign-off command (power)
   * - Static drop on VDD
     - 4.68%, against the block's share of 3%
     - S3, sign-off command (ir)

2. Views
========

``make handoff`` builds the views from the final database into
``build/flow_stage/handoff/`` and then checks them. A view is rebuilt only
when one of its inputs changes. The views are listed below.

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
     - ``flow_stage.sdc``
     - The functional constraints that the final stage read
   * - M7 bands
     - ``flow_stage.m7_bands.txt``
     - The band rule applied to the block's width

The reports ``handoff_abstract.rpt`` (pins and obstructions),
``handoff_slow.rpt``, ``handoff_typical.rpt``, ``handoff_fast.rpt``
(clock arrival at the port registers) and ``check_handoff.rpt`` (the check
of the views) are written to ``build/flow_stage/reports/``.

3. Pins
=======

3.1 Signal pins
---------------

There is one pin for every bit of every port of the specification, 560 in
all, each a 0.024 x 0.084 um shape at the die edge on a track of its
layer. The sides follow the floorplan and are listed below, with the spans
from the abstract report of P4.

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
     - 82.032 to 109.128
   * - ``hdr_out_tdata``, ``hdr_out_tvalid``, ``hdr_out_tready``
     - east
     - M4
     - 258
     - 84.912 to 113.256
   * - All other ports
     - south
     - M5
     - 44
     - 3.216 to 203.016

The south pins form two groups. The ring ports, ``cfg_clk``,
``cfg_rst_n``, ``scan_in[0]`` and ``scan_out[0]`` lie west of the south
macro row, and the other clock, reset, test and scan pins east of it.

The tracks of the block start from its origin as the platform's track
set-up gives them. With the same set-up at the top, a copy placed with its
x a multiple of 0.192 um and its y a multiple of 0.048 um has its M4, M5
and M7 tracks on the top's.

3.2 Supply pins
---------------

The supply pins are the M9 straps of the block's grid, listed below from
the abstract report of P4.

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Width (um)
     - Pitch (um)
     - First strap at x (um)
     - Extent in y (um)
   * - VDD
     - M9
     - 9
     - 1.6
     - 21.6
     - 17.16
     - 2.151 to 138.249
   * - VSS
     - M9
     - 10
     - 1.6
     - 21.6
     - 6.36
     - 2.151 to 138.249

VDD and VSS straps alternate 10.8 um apart. Under them the block has 17
horizontal M8 straps of 1.6 um, which the abstract carries as
obstructions.

4. Routing over the block
=========================

The abstract closes the layers as listed below.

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
     - The block's 17 M8 straps
     - M8 between the straps
   * - M9
     - None
     - M9 clear of the supply pins

The signal pins stay under the obstruction of their layer, as the abstract
writer leaves them. A trial top was routed by the router with one copy,
its 560 ports taken to the top's edges and 16 nets from the north to the
south edge across it, on the P4 views and without a supply grid. It routed
with no violation, and the 16 nets crossed the block on M7 inside the
bands. With a clearance of one pitch cut around each pin instead, the
router drew vias into the clearances and left 259 violations.

A band holds 32 adjacent M7 tracks (pitch 0.064 um). There is one band
for every 96 tracks of the die, rounded, and the bands are spread evenly
over its width, so 34 bands of 3,222 tracks (33.8%) are reserved. The rule
is the technology set-up's, from the kit's M7 track values. The floorplan
puts a routing blockage over each band, and ``flow/handoff.tcl`` writes the
x range of each band, from the left edge of its first track to the right
edge of its last, to ``build/flow_stage/handoff/flow_stage.m7_bands.txt``.
In the abstract the M7 obstruction stops 0.032 um (the M7 spacing) short
of each band, at the edge of the block's last track beside it.

The top's supply grid must stay out of the obstructions, because the
sign-off command counts a supply wire in a macro's obstruction as a short.
Over the block it can use M9 on the supply pins and M8 between the
block's straps.

5. Timing
=========

5.1 Clocks
----------

``core_clk`` (1.176 ns) and ``cfg_clk`` (10 ns) are asynchronous, and
each has its own tree from its port. The timing models give the tree's
delay from the port to the registers as clock tree paths. Their values for
a sharp clock edge at the port are listed below in ps, without derates
(P4, check of the views).

.. list-table::
   :header-rows: 1

   * - Corner
     - ``core_clk`` least
     - ``core_clk`` most
     - ``cfg_clk`` least
     - ``cfg_clk`` most
   * - slow
     - 160.4
     - 250.2
     - 85.6
     - 93.4
   * - typical
     - 120.2
     - 188.0
     - 65.8
     - 73.3
   * - fast
     - 97.7
     - 154.0
     - 54.4
     - 61.7

The port budgets count from the mean clock arrival at the registers behind
the ports. In the sessions that wrote the models, with the block's 5%
derates and a sharp edge at the clock port, these registers saw the
arrivals listed below in ps (P6, clock arrival reports).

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
     - 197.6
     - 232.8
     - 243.1
     - 252.5
   * - slow
     - ``cfg_clk``
     - 99
     - 108.0
     - 124.6
     - 125.6
     - 126.4
   * - typical
     - ``core_clk``
     - 610
     - 150.2
     - 176.6
     - 183.3
     - 190.7
   * - typical
     - ``cfg_clk``
     - 99
     - 82.6
     - 94.9
     - 96.6
     - 97.5
   * - fast
     - ``core_clk``
     - 610
     - 120.6
     - 141.7
     - 149.5
     - 155.7
   * - fast
     - ``cfg_clk``
     - 99
     - 68.1
     - 77.9
     - 80.0
     - 81.3

5.2 Port budgets
----------------

The specification shares each port's period between the top and the block
as listed below. The top's share is counted from the mean clock arrival
at the block's port registers, and the least delay on every port is 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Top's share
     - Block's share
   * - ``hdr_in_tdata``, ``hdr_in_tvalid``, ``hdr_out_tready``
     - ``core_clk``
     - 530 ps after the edge
     - 646 ps
   * - ``hdr_out_tdata``, ``hdr_out_tvalid``, ``hdr_in_tready``
     - ``core_clk``
     - 470 ps before the next edge
     - 706 ps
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
     - 646 ps in, 706 ps out

In the shift mode every clock has a period of 10 ns, and the scan ports
and resets have 5.0 ns. ``core_rst_n`` and ``cfg_rst_n`` are asynchronous
and reach only the reset synchronizers, within 1.176 ns and without a
hold check. ``test_mode`` and ``scan_en`` are held at 0 in functional
operation.

5.3 Timing models
-----------------

Each model is written by ``write_timing_model`` in a session of its own,
with only its corner's libraries loaded (SS at 0.63 V and 100 C, TT at
0.70 V and 25 C, FF at 0.77 V and 0 C, the macros by their typical views).
A fast model written with several corners loaded takes the slow
clock-to-output, which hides hold misses at the top. Each session
reads the final database, the SPEF of the views and the functional
constraints without ``set_driving_cell``, because the writer would count
the clock port's driving cell into every arc.

The models carry no derate. On ``hdr_out_tdata[0]`` at the slow corner and
2.88 fF, the model gives 381.0 ps from the clock port, a flat session of
the block without derates 381.6 ps, and the same session with the block's
5% derates 400.7 ps (one-off sessions on P4). The top's own derates on the
block's cell therefore stand in for the block's. Every port is registered
at the boundary, so no port arc passes a macro and the macros' 10% derate
does not apply to them.

The writer warns that it leaves out exceptions given with ``-to``. Here
these are the bounds between ``core_clk`` and ``cfg_clk``, and no pin of
the models has arcs to both clocks, so no port arc depends on them. Only
the functional mode is modelled. The scan ports have their functional
arcs, and the top times the shift mode with the same models.

In a one-off OpenSTA session on the P4 models, two copies joined from
``hdr_out`` to ``hdr_in`` without wire, with ideal clocks at both ports,
had a setup slack of +557.9 ps at the slow corner and a hold slack of
+133.1 ps at the fast corner. The fast copy's clock-to-output was 216 to
226 ps, against 408 to 430 ps at the slow corner.

6. Supply and IR drop
=====================

The block draws 139.2 mW at the workload (S3, sign-off command), about
199 mA at 0.70 V, so the eight copies draw 1.11 W.

The drops of the levels of a hierarchy add, so the IR-drop limit is divided
between them. The specification gives the block 3% of the supply,
measured from its M9 pins. In S3 the sign-off command measured 4.68% on
VDD (32.8 mV, worst at ``u_buffer.u_macro0`` on the north macro row), and
2.35% on VSS. The block therefore misses its share by 1.68 points, which
stands as one of its open items. The drop is taken at the workload's
power with 1.5 mW added to each SRAM macro's modelled power, about 6.2 mW
for a register file.

At the top the sign-off command sees the drop on the top's grid down to
the block's M9 pins, and counts the block by its power alone. The top must
hold the drop from its sources to the M9 pins of every copy within the
chip's limit less the block's own drop. With the P4 block that is the
limit less 4.69% (32.8 mV), and with a block that meets its share the
limit less 3% (21 mV). Under the sign-off command's default limit of 5%,
the top is left with 0.31% (2.2 mV) with the P4 block, and 2% (14 mV)
with a block that meets its share.

7. Netlist and parasitics
=========================

The netlist is the final database written without its 87,253 fill, decap
and tap cells (P4). These cells have no signal pin and no Liberty view in
the kit, so a top that times the block flat or simulates its netlist
could not link them. Apart from them the netlist equals the final stage's
own, and it has no supply connections. The sign-off command's LVS
compares the GDS with the database, so a top's LVS reads neither netlist.

The SPEF is OpenRCX's extraction of the final DEF with the kit's rules,
the same file that the flow's setup-reserve check of the final stage
reads. The final stage writes a SPEF of its own as well, but that one
prices resistance by the layer values in force in its session, so it is
not handed over. Net and instance names match the netlist.

8. Check of the views
=====================

``make handoff`` ends with ``flow/check_handoff.tcl``, which reads the
views, the final database and the specification's port table. Its items
are listed below.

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

On P4 every item passed. ``make test-handoff-cases`` plants one fault for
each item in copies of the views and passes only if every item fails,
which it did. Both targets need the final database, so they are not part
of ``make test``.

9. Not checked
==============

The following was not checked.

* No top was floorplanned, given a supply grid or signed off. The trial
  top had one copy and no grid, and the two-copy timing ran in OpenSTA
  alone.
* The sign-off command's check ``levels`` at a top needs a whole run of
  the block that ends in PASS on the same GDS and RTL. The last whole run
  (S2) ended in FAIL on the drop, and P4 had only the power, drop and grid
  checks, so a top with the P4 block cannot pass that check.
* Mirrored or rotated copies of the block.
* The GDS against the abstract, beyond both coming from the same database.
* The models against flat timing of a top with the block's netlist and
  SPEF.
* The drop on VSS, whose figure is not recorded, and the drop figures
  rest on estimated macro power and typical-only macro views.
