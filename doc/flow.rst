=========================
flow_stage: layout flow
=========================

1. Flow
=======

The layout flow is a small Tcl library of stage scripts, driven by make,
and a folder of files for each block. The library holds no name of a
design, clock, instance or macro, and no target of a block. It finds the
macros, clock nets, scan flops and supply pins by query, and takes every
name, setting and target that it cannot query from the block's files.
flow_stage is the only block, in ``blocks/flow_stage/``.

One make variable names the block, and ``flow_stage`` is the default::

    make final BLOCK=flow_stage THREADS=8

Every generated file of a block goes to ``build/<block>/``, with the stage
databases under the names of section 2. The placer, the tree builder and
the router give different layouts at different thread counts, so layouts
are compared only at one count, 8 in run P7 ("flow_stage: runs").

The library lies in three places, listed below.

.. list-table::
   :header-rows: 1

   * - Folder
     - Contents
   * - ``flow/``
     - Stage scripts, set-up and stage checks, hand-off views and their
       check, and the make rules of the stages, checks and bad inputs
   * - ``scripts/``
     - Technology set-up, the own checks, RC fit and extraction, GDS merge
       and picture
   * - ``tools/``
     - Tool commands and the synthesis script

2. Stages
=========

Each stage reads the database of the stage before it and writes its own
database and DEF. The stages, their scripts and the block files that they
read are listed below. Every stage also reads ``flow/setup.tcl``, the
technology set-up and the block's ``setup.tcl``.

.. list-table::
   :header-rows: 1

   * - Target
     - Database
     - Library script
     - Block files
   * - ``synth``
     - ``1_synth.v``
     - ``tools/synth.tcl``
     - ``block.mk``
   * - ``floorplan``
     - ``2_floorplan.odb``
     - ``flow/frame.tcl``, ``flow/scan.tcl``
     - ``floorplan.tcl``, ``macros.tcl``, ``pdn.tcl``
   * - ``place``
     - ``3_1_place_gp_skip_io.odb`` to ``3_5_place_dp.odb``,
       ``scan_chains.txt``, ``3_place.v``
     - ``flow/place.tcl``, ``flow/scan.tcl``
     - ``setup.tcl``
   * - ``cts``
     - ``4_cts.odb``
     - ``flow/cts.tcl``
     - ``clock.tcl``
   * - ``route``
     - ``5_1_grt.odb``, ``5_2_route.odb`` with its SPEF
     - ``flow/route.tcl``
     - ``setup.tcl``
   * - ``eco``
     - ``5_3_eco.odb`` with its SPEF and netlist
     - ``flow/eco.tcl``
     - ``eco.tcl``
   * - ``final``
     - ``6_final.odb``, ``6_final.def``, ``6_final.v``, ``6_final.gds``
     - ``flow/finish.tcl``, ``scripts/gds_merge.py``
     - ``block.mk``
   * - ``handoff``
     - ``handoff/<block>.*``, ``reports/seam.rpt``
     - ``flow/handoff.tcl``, ``flow/check_handoff.tcl``, ``flow/seam.tcl``
     - ``setup.tcl``, ``block.mk``

The final stage takes the ECO stage's database, or with ``ECO=0`` the
routed one. The floorplan stage runs the block's floorplan, then swaps the
scan flops, builds the block's supply grid, blocks the M7 bands and checks
macros, supplies and constraints. From the clock tree on, every stage
times the functional and the scan shift mode at the slow, typical and fast
corners.

A functional ECO runs in a build of its own, ``build/<block>_eco``, by
the same rules with ``ECO_BASE`` set to the base's build. ``make eco-copy``
applies the patches in ``eco/`` to a copy of ``rtl/`` and ``tb/`` with its
own design file, and ``make eco-synth`` synthesizes the copy. The stage
``5_4_functional_eco`` (``flow/functional_eco.tcl``) takes the base's
final database and the block's change script, named by
``FUNCTIONAL_ECO_SCRIPT``, which makes its edits by the RTL's names with
the stage's procedures (``new_cell``, ``insert_before``, ``rtl_inst``).
The stage places the new cells beside the cells that they drive with
every base cell locked, repairs the touched paths with the block's ECO
margins, puts back the fillers and decaps except where a new cell stands,
routes the touched and new nets with the untouched nets near them held as
special nets, and fills the gaps again. The base's final stage then
writes the ECO's final database, DEF and GDS (``make eco-final``). In an
ECO's build the stages of the base are not defined again, and the checks
of the placement and clock tree read the base's databases.

A stage is redone when the content of one of its inputs changes, not its
date. Each stage depends on a digest file in ``build/<block>/digests/``,
which holds the SHA-256 sum of every input: the stage and set-up scripts,
the block's files, the technology set-up, the constraints and the previous
stage's database. The file is rewritten only when a sum
changes, so a touched file redoes nothing, while a changed one redoes its
stage and every stage whose database then changes. The thread count is
not part of the digest. Synthesis and the checks still follow dates.

3. Block files
==============

A new block writes the files below into ``blocks/<block>/``. The
constraints stay in ``constraints/`` and the sign-off configuration in
``signoff/``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``block.mk``
     - Top name (``TOP``), clocks, the SDC file of each mode, the targets
       of the own checks (below), macros and the trimmed macro copy,
       macros left empty in the GDS, synthesis reserve, its clock and the
       kept modules, ports held in the scan shift, the reset bench's
       result count, and the block's bad-input cases
   * - ``setup.tcl``
     - Design name, clocks with the main clock first, reset ports and
       synchronizers, pin sides and layers, the south pin groups, scan
       chains per clock, and the
       placement, routing, check and hand-off settings
   * - ``floorplan.tcl``
     - Outline, macro placement (``macros.tcl``), taps, the header pins by
       bit index and the south pins at the places of their groups
   * - ``macros.tcl``
     - Macro rows, pin channels and keep-outs
   * - ``pdn.tcl``
     - Supply grid, from the cell rails to the top-layer pins
   * - ``clock.tcl``
     - Setup reserve, hold margin and skew of the tree, and the plan of the
       macros' early clock branch
   * - ``eco.tcl``
     - Repair margins of the routed block, setup, hold and the share of
       each slew limit kept in hand
   * - ``layer_rc.tcl``
     - Layer and via RC of the estimates, fitted to the block's extraction
       by ``scripts/fit_layer_rc.py`` (``make rc-fit``)
   * - ``check_floorplan.tcl``
     - Macro pairs and rows, and the header pin pairs on one track, for
       the floorplan check

The floorplan files are ordinary stage code with the names of the block.
``setup.tcl``, ``clock.tcl``, ``eco.tcl`` and ``layer_rc.tcl`` hold only
settings, so that the checks and the hand-off can read them on their own.

The targets in ``block.mk`` reach the scripts through make, as arguments
or in the environment, and a script stops with a message naming the
setting when it is not given. Those of flow_stage are listed below.

.. list-table::
   :header-rows: 1

   * - Setting
     - flow_stage
     - Read by
   * - ``CLOCK_FILE``, and from it ``CORE_PERIOD_PS``
     - ``constraints/flow_stage_clocks.tcl``, 1,111 ps
     - both modes' constraints, synthesis, the benches, ``period_files.py``
   * - ``SETUP_RESERVE_place``, ``_cts``, ``_route``, ``_final``
     - 118, 70, 0 and 0 ps
     - ``check_reserve.tcl``, the placement, clock tree, routing and final
       stages
   * - ``ROUTE_NEAR_MISS_PS``
     - 1% of the period, rounded, 11 ps
     - the global route's gate
   * - ``SYNTH_RESERVE_PS``
     - the placement reserve
     - synthesis
   * - ``PLANNED_INSTANCES``, ``PLANNED_INSTANCE_TOLERANCE``
     - 50,700 and 1,500
     - ``check_size.tcl``
   * - ``SLVT_CAP``
     - 0.32
     - ``slvt_share.py``, ``tech_setup.py``
   * - ``M7_BAND_TRACKS``, ``M7_BAND_PERIOD``
     - 32 and 96 tracks
     - ``tech_setup.py``, which writes the band rule, and ``check_m7.tcl``
   * - ``PORT_CLOCK_SHARE``, ``PORT_CLOCK_LIMIT_PS``
     - 0.05 of the period and 30 ps
     - ``check_port_clocks.tcl``
   * - ``RC_MIN_LENGTH_UM``, ``RC_DELAY_ERROR``, ``RC_NETS_WITHIN``,
       ``RC_WNS_DIFFERENCE_PS``
     - 20 um, 0.10, 0.90 and 30 ps
     - ``correlate_rc.tcl``, and ``fit_layer_rc.py`` the first two
   * - ``RESET_ITEMS``
     - 7 result lines for one netlist
     - ``netlist_sim.py`` in ``check-reset-known``

The clock file sets the ``core_clk`` period and the clock uncertainty,
which both modes' constraints read. The settings that the layout stages
take from the environment (``STAGE_SETTINGS`` in ``flow/flow.mk``) are
written to a key file that every stage's digest holds, so a changed
reserve or near miss redoes the stages that read it. ``make period-files``
writes the period into ``design.json``, whose bench runs follow it, and
``make power-window`` reads the power window of the sign-off
configuration from the workload run at that period. ``make check-period``
(in ``make test``) and ``check-power-window`` (among the own checks of
``make signoff``) fail when either was not redone after the period moved.

The M7 use limit of ``check_m7.tcl`` is the share of tracks outside the
bands, two thirds for flow_stage. ``check_size.tcl`` takes the starting
utilization and its tolerance from ``setup.tcl``, as the floorplan check
does.

The library gives the block the steps below.

.. list-table::
   :header-rows: 1

   * - Step
     - Script
     - Taken from the block
   * - Kit views, corners, modes, constraints, layer RC, placement padding
     - ``flow/setup.tcl``
     - design name, SDC files, layer RC values, cells to pad by name
       pattern
   * - Scan swap and chains stitched by location
     - ``flow/scan.tcl``
     - chains per clock, reset synchronizers, chain tail pattern
   * - M7 band blockages
     - ``flow/frame.tcl``
     - none
   * - Global placement, buffers at macro pins, repair, legalization
     - ``flow/place.tcl``
     - density, routing demand aimed at, setup reserve, pins to buffer
   * - Clock trees, root buffers beside the clock ports, macro clock
       branch, repair
     - ``flow/cts.tcl``
     - ``clock.tcl``
   * - Global and detailed route with their gates, extraction
     - ``flow/route.tcl``
     - track adjustment, margins, near miss
   * - Repair of the routed block, rerouted in place
     - ``flow/eco.tcl``
     - ``eco.tcl``
   * - Fill, row and DRC gates, final outputs
     - ``flow/finish.tcl``
     - none
   * - Abstract, timing models, netlist, M7 band list, their check
     - ``flow/handoff.tcl``, ``flow/check_handoff.tcl``
     - design name, clocks, pin sides, unclocked ports
   * - Two copies joined by seam wires
     - ``flow/seam.tcl``
     - copy step, repeater spacing and cell, skew limits between copies

The macro clock branch takes off the clock named by
``macro_branch_clock`` every macro clock pin on its net, and every clock
gate whose output drives nothing but macro clock pins, with those pins.
Such gates are sized to ``macro_gate_cell`` and placed
``macro_gate_offset`` off their own macro's pin edge. Pins facing one
channel (within ``macro_group_reach``) form a group. Each group gets a
tap (``macro_tap_cell``) on a tree net within ``macro_branch_reach``, whose wire gets a
repeater (``macro_repeater_cell``) every ``macro_feed_span`` and ends at
a buffer by the pins (``macro_clock_cell``), or at the pins themselves
when that setting is empty. A lone macro's branch ends
``macro_lone_offset`` off its pin edge, and a pair's in the channel
between them.

A group aims its pins ``macro_clock_advance`` ahead of the registers'
mean arrival, within ``macro_clock_tolerance`` at every pin, unless one
of its macros matches a pattern of ``macro_clock_exceptions``, which
gives that group's own advance and tolerance. Up to
``macro_branch_passes`` passes move each tap among the tree nets until
its pins arrive between the target and ``macro_trim_range`` ahead of it,
or until no other net lies nearer, and each pass measures the registers'
mean and the tree nets again. The
trim then tries every tap cell of ``macro_trim_taps`` and one and two
trim cells (``macro_trim_cell``) at the branch end on all branches at
once, and picks for each branch the tap and trim count, up to
``macro_trim_limit``, with the least predicted error. It measures that
choice and corrects it until each branch lies within half its
tolerance, in up to ``macro_trim_passes`` measured passes.

The stage then writes each branch's pin arrivals and advances, its
worst pin error against the target, its tolerance, its tap cell and trim
count, its passes and source net to ``4_cts_macro_branches.rpt`` in the
report folder and to its log. A last line says ``converged`` when every
pin of every branch lies within its tolerance. Otherwise the stage stops
with the number of branches outside.

After the stage's repair, each branch's band of advance is measured on
the stage's own timing. Its edges are the lowest and highest advance of
the branch's pins at which every path into and out of their macros keeps
the setup reserve at the slow corner and the hold margin at the slow and
fast corners in both modes. A path into a macro loses setup and gains
hold as the advance grows, and a path out of it does the opposite. At the
fast corner a slack moves by the pin's fast advance for each ps of its
slow one, and paths under ``set_max_delay`` are left out. The report adds
each band, its half band (from the branch's advance setting to the nearer
edge) and the path classes that set its edges. The stage stops, before
it writes its database, when a branch's tolerance is wider than its half
band.

The scan ports are ``scan_in``, ``scan_out`` and ``scan_en`` and the supply
nets ``VDD`` and ``VSS`` in every block.

4. Technology set-up
====================

``scripts/tech_setup.py`` reads the installed ASAP7 platform and writes
``build/<block>/tech/``: the cell lists, the don't-use lists, the library
and LEF lists, the layer rules and the M7 band rule. The block names its
macros, and a macro whose LEF supply stripes it trims to those of a model
macro of the same width. The trimmed copy is written there at run time and
never kept in the repository. Kit files are named by absolute path and
files of the build folder relative to the repository root, so the stage
digests still hold when a build folder is copied into another checkout.
The cell lists of run P7 are given below.

.. list-table::
   :header-rows: 1

   * - List
     - Cells
     - Content
   * - logic
     - 196
     - RVT and LVT cells that synthesis may map to, with the flops that
       have a scan twin and the asynchronous-clear flop of the reset
       synchronizers
   * - clock
     - 21
     - LVT buffers and inverters of the clock trees
   * - clock_gate
     - 5
     - RVT clock gates
   * - hold
     - 3
     - RVT buffers x2 to x4 for hold repair
   * - tie, tap
     - 2, 1
     - RVT tie cells and the tap cell
   * - fill
     - 14
     - RVT and LVT fill and decap cells
   * - scan
     - 6
     - scan twins (SDFH) of the mapped flops
   * - slvt_swap
     - 97
     - SLVT twins of the logic cells, for a later swap by slack

Everything that is not on a list is barred: 201 cells for synthesis and
195 for the layout, among the RVT and LVT cells, and all 202 SLVT cells
until a swap step frees ``slvt_swap``. The platform's own bars hold as
well, except on scan flops, clock gates and fill. SLVT cells are capped at
the block's share of the standard cells (``SLVT_CAP``), which ``make slvt``
checks on the placed DEF.

Signals are routed on M2 to M7, and M8 and M9 carry supplies only. Of the
M7 tracks, bands of ``M7_BAND_TRACKS`` tracks, one in every
``M7_BAND_PERIOD`` and evenly spread over the die, are reserved for the
chip's buses. For flow_stage these are bands of 32 tracks in every 96, a
third of the tracks. Each band runs over the full height under an M7
routing blockage, and the abstract leaves it open.

5. Own checks
=============

The checks of the project that the sign-off command does not make are
listed below. Each prints one PASS or FAIL line per item and fails on a
failed item, a crash or a missing verdict, and each has bad inputs in
``tests/cases`` that must make it fail with its message. The targets are
the block's, from ``block.mk`` (section 3) and ``setup.tcl``.

.. list-table::
   :header-rows: 1

   * - Target
     - Checks
     - Bad inputs
   * - ``check-floorplan``
     - utilization, aspect, keep-outs, macro pairs and rows, pin sides,
       scan chains, routing layers and M7 bands
     - ``test-layout-cases``
   * - stage gates
     - macros, supplies and constraints at the floorplan; the macro clock
       branch settings, and the tolerance against the bands, at the clock
       tree; M7 blockages, global-route overflow, timing near miss, signal
       layers and detailed route violations at routing; the ECO's margins,
       and overflow and violations of its reroute; row gaps and DRC after
       fill
     - ``test-layout-cases``, ``test-route-cases``
   * - ``check-targets``
     - setup reserves and hold (from the clock tree on in both modes, each
       item naming its mode), SLVT share, cell lists, M7 use, size, port
       clocks, RC correlation
     - ``test-target-cases``
   * - ``check-scan-shift``, ``check-reset-known``, ``check-reset-paths``
     - scan shift, control outputs after reset, reset paths
     - ``test-netlist-cases``
   * - ``handoff``
     - pins, sides, supply pins, obstructions, timing models, each mode's
       constraints read alone with the hand-off netlist and SPEF, two
       copies joined
     - ``test-handoff-cases``, ``test-seam-cases``
   * - ``synth``, ``slvt``, ``equivalence``, ``sim``
     - unmapped and unapproved cells, SLVT cap, equivalence, failing bench
     - ``test-checks``

``make test`` runs the placement checks and the cases that need no more
than the placed database. ``make signoff`` runs the rest on the final
layout, the target and route cases among them.

A route case is sourced by the stage through ``CASE_SCRIPT``, after the
block's clock settings in the clock tree stage, before the router in both
routing steps, before the repair in the ECO stage and after fill in the
final stage. A case that must act on the routed block, such as wires of
nets without pins, which the router drops, defines a proc
``case_routed`` that the detailed step calls after the router. The cases
of the gates that count routing faults are listed below.

.. list-table::
   :header-rows: 1

   * - Case
     - Gate
     - Bad input
   * - ``route_blocked_pins.tcl``
     - detailed route violations
     - M2 and M3 blocked over the logic cell nearest the core centre,
       whose pins the router can then reach only through the blockage
   * - ``eco_overflow.tcl``
     - ECO reroute overflow
     - hold margin 1 ps over the worst hold, so that the stage repairs,
       and every track of the signal layers kept back
   * - ``eco_blocked_pins.tcl``
     - ECO reroute violations
     - the same hold margin, and M2 and M3 blocked over the worst hold
       end's pin and 20 nm around it, which its new net must cross

With four threads, ``make test-route-cases`` took 35 minutes for its 13
cases on a copy of S9's build, beside other jobs. Of these,
``eco_blocked_pins.tcl`` took 9.8 minutes, as the router searches for
minutes before it leaves the blocked pin, and ``eco_margin_unset.tcl``
(the block's slew margin left unset) stops once the routed block is
timed, after 2.9 minutes. Of the three clock tree cases,
``cts_branch_unset.tcl`` (the block's advance left unset) stops within 2
seconds, ``cts_branch_outside.tcl`` (a tolerance of 0.1 ps, under a
group's pin spread) stops after the branch's passes, in 1.5 minutes, and
``cts_tolerance_over_band.tcl`` (a tolerance of 20 ps, over the action
memory's half band of about 15 ps) stops after the repair, in 4 minutes.
