# flow_stage

flow_stage is the stateful flow-processing stage of a 400 GbE SmartNIC,
built as one flat hard block on ASAP7 for the specification's 850 MHz and
signed off at a 900 MHz speed grade. At release 1.4 the design is the
layout of release 1.3.1 with a functional ECO that makes its six event
counters writable. It takes 256-bit header vectors on
AXI4-Stream, hashes 13 configurable key bytes to one of 512 flow
contexts, runs the flow's extended state machine (four condition units, a
16-entry ternary transition table, a 64-entry action memory and six update
ALUs), writes the context back, edits the vector and sends it on. Tables
are loaded over a byte-wide configuration ring on its own 100 MHz clock.
The block has 21 SRAM macros, each clock pin of which is gated by its
port's accesses, and 50,219 placed cells. Its header input and output
pins lie bit for bit on the same tracks of the west and east edges, so
that copies chained on the chip join with straight wires, and every south
pin has a fixed place beside the logic that it serves.

![Placed layout](doc/layout_placed.png)

The placed layout above (run S10) shows the context register files in two
rows along the north and south edges, the packet buffer at the north-west
and the action memory at the east end of the south row. The back
extractor's byte crossbar, whose cells are padded, lies in the band below
the north row.

## Targets and results

The table gives the specification's targets, and the 900 MHz grade's, against
the figures of the ECO in run S13, the whole sign-off run of
`make signoff SIGNOFF_FLAGS=--record` from a clean checkout of commit
6c04bad (`runs/r24_whole_signoff.rst`), whose layouts and sign-off
figures equal those of S12 (`runs/r23_whole_signoff.rst`). Timing, drop
and power figures are the sign-off command's, worst over both modes and the three corners; the
others come from the project's own checks in the same run. The checks of
the placement and clock tree stages read the base's databases, which the
ECO does not change. Power and drop are taken over the vector phase of the
workload run at 1.111 ns, from 42,300 to 53,400 ns ("flow_stage: design
plan", section 8.4). Figures rest on the kit's typical-only SRAM views,
derated by 10%, so timing, power and drop that involve the macros are
estimates. The base alone, release 1.3.1, has the figures of run S10
(`runs/r20_whole_signoff.rst`), which S12 and S13 repeat for the base.

To build the base, `make final`; to build the ECO on it, `make eco-final`.

| Target | Specification | Measured in S13 (ECO) |
|---|---|---|
| `core_clk` | 850 MHz (1.176 ns); grade goal 900 MHz (1.111 ns) | timed and closed at 1.111 ns |
| Vectors per cycle, many flows | at least 0.99 | 1.00 |
| Idle latency | at most 12 cycles | 10 cycles |
| Issue interval of one flow | at most 5 cycles | 5 cycles |
| Testbench at 1.111 ns | every run passes | 12 of 12 runs pass on the copy's RTL and on both netlists |
| Placed cells | about 49,000 (planned 50,700) | 50,219 after placement (base), 53,802 final |
| Starting utilization | 52%, floorplan check within 0.5 points | 52.29% |
| Die | 3:2, at most 28,985 um2 | 206.442 x 140.4 um (core 1.485 wide), 28,984 um2 |
| Setup after placement, SS | reserve 118 ps | +166.0 ps (base) |
| Setup after clock tree, SS | reserve 70 ps | +94.1 ps (base) |
| Setup after routing, SS | 0 | +82.3 ps (TNS 0); base +100.3 ps |
| Hold from clock tree on, SS and FF, both modes | met | own checks, func and shift alike: after the tree +16.9 / +2.1 ps (SS / FF, the base's tree), after routing and final +24.9 / +7.6 ps (base +24.2 / +7.6 ps); sign-off, both modes: +26.2 / +16.7 / +6.0 ps (SS / TT / FF) |
| SLVT share | at most 32% | 0.0% (no SLVT cell needed) |
| M7 use, reserved bands | two-thirds, a third reserved, bands empty | 9.4% used, 1,088 of 3,226 tracks in 34 bands, bands empty |
| GR stage delay within 10% of extracted | 90% of nets over 20 um | 98.5% |
| GR WNS against extracted WNS | within 30 ps | 18.0 ps |
| Static IR drop | under 3% per rail, 1.5 mW per SRAM macro | 1.03% VDD, 1.01% VSS |
| Slew at SS | 320 ps | 270.8 ps |
| Energy per cycle over the vector phase | goal: at most 116.9 pJ (99.4 mW at 1.176 ns) | 110.23 pJ, 99.22 mW at 1.111 ns (base 110.21 pJ, 99.20 mW) |
| Macro clock pins ahead of the registers' mean | goal: 50 ps within 15 ps, inside each branch's band | clock tree of the base, unchanged: 44.6 to 57.3 ps after the tree, narrowest half band 18.0 ps |
| Header pins of chained copies | goal: each bit pair on one track | 258 of 258 pairs on one M4 track |
| South pins | goal: fixed places, clock root beside its port | 44 of 44 on their planned tracks; root buffers 3.30 um (`core_clk`) and 3.46 um (`cfg_clk`) from their ports |
| ECO: base cells moved or removed | goal: none | 0 moved, 0 removed, 0 resized (fill left out) |
| ECO: cells added | goal: at most 463 | 319 (269 of the change, 50 repair buffers) |
| ECO: nets rerouted | goal: at most 831 | 599 (319 new, 249 touched, 31 moved by the router) |
| ECO: clock tree | goal: cells, places, sinks and wires kept | kept; 671 clock nets keep their wires |

## Status of release 1.4

Release 1.4 makes the six event counters writable ("flow_stage: interface
and registers", sections 4.4 and 5.3). The layout of release 1.3.1 is
frozen, so the change is a functional ECO on its final database (plan,
section 11). The RTL, testbench and reference model changes are patches in
`eco/`, which make applies to a copy under `build/flow_stage_eco/copy`, and
the stage `5_4_functional_eco` adds 269 cells beside the counters, places
each beside the cells that it drives with every base cell fixed, and
routes the touched nets with the untouched ones near them held. `make`
still rebuilds the base layout of 1.3.1, whose final DEF equals S10's (md5
bf2541351a70). The ECO has its own sign-off configuration,
`signoff/flow_stage_eco.toml`, with the block's limits, a `[frozen]`
table and goals on the cells added, removed and moved and the nets
rerouted.

The whole sign-off run S12, `make signoff THREADS=10 SIGNOFF_FLAGS=--record`
from a clean clone of commit 76eb18b, ended `SIGNOFF PASS` for
`flow_stage` (29 checks, the base's figures of S10) and for
`flow_stage_eco` (30 checks), and every own check passed on both final
layouts (`runs/r23_whole_signoff.rst`). It took 141 minutes at 10
threads. The ECO's frozen check found no change of
ports, pins, pin order, outline, clock tree or placement, with 319 cells
added, none removed, resized or moved, and 599 nets rerouted (goals 463,
0, 0 and 831). The trials of the ECO are recorded in
`runs/r22_eco_trials.rst`.

The whole sign-off run S13, the same command from a clean clone of commit
6c04bad, ended `SIGNOFF PASS` for both configurations with every own
check passed, in 77 minutes (`runs/r24_whole_signoff.rst`). Both final
DEFs equal S12's, and so do the sign-off command's figures. Against S12
it adds three checks: the ECO's configuration plants the base's two
testbench faults on the patched copy as well as its two `low_full`
faults, and all four are caught; the setup reserve and hold checks time
the scan shift mode beside the functional one from the clock tree on,
each item naming its mode, and a bad input whose only hold misses are in
the shift mode fails them; and the hand-off holds the constraints of both
modes, each standing alone, with a check that reads them with the
hand-off netlist and SPEF. The figures of this README come from S13's ECO
unless they name another run.

Release 1.4 is not released yet: the tag `v1.4` and its release run from
a clean checkout of the tag are still to come.

The picture `doc/layout_eco.png` (`make eco-image`, S12) shows the new
cells and the refill over the base's cells, beside the counters in the
middle band and the status flip-flops at the south-east.

## Status at tag v1.3.1

The 900 MHz grade is signed off at v1.3.1 (commit c4e1636). The whole
sign-off run S10 of commit 056d22a ended `SIGNOFF PASS` with 29 checks
passed and every own check passed (`runs/r20_whole_signoff.rst`). The
release run REL5, `make signoff SIGNOFF_FLAGS=--release` from a clean
checkout of tag v1.3.1, ended `SIGNOFF PASS` with 30 checks passed, the
recorded figures among them, and every own check passed, and its final
layout equals S10's (`runs/r21_release.rst`). The figures of this README
come from S10 and REL5.

Release 1.3 (S9, REL4) ended `SIGNOFF OPEN` on the ring run of the
testbench at 1.111 ns, which expected the response to a HASH_SEED or
KEY_SELECT12 write on a `cfg_clk` edge that holds at 1.176 ns only.
Release 1.3.1 changes the testbench and no part of the block's RTL. The
testbench now drives `core_clk` at exactly the period it is given and
derives the window of response edges of every timed access from the
steps of "flow_stage: interface and registers", section 5.5, and the two
clock periods. The ring run expects the first response byte to be
offered on edge n+21 at 1.111 ns and n+22 at 1.176 ns, and the section's
times were corrected. A bad input that starts the context clear of such
a write one `cfg_clk` period late fails the ring run at both periods.
The whole bench also passes at 1.150, 1.160 and 1.176 ns, and gatesim
at 1.176 ns (one-off runs, run record r20). Coverage is 99.39% of lines
and 98.88% of branches, and mutants are caught 29 of 30 and 20 of 20.

The layout of release 1.3.1 places every south pin at a fixed place that
the plan derives from the logic it serves (plan, section 7.3), and the
clock tree stage puts each clock's root buffer beside its port. In S9 the
`cfg_clk` root buffer stood 70 um from its port, because the ring node
lies east of the action memory while the pin placer had put its pins in
the west. The seam check's skew limits were derived again (82 ps on
`core_clk`, 154 ps on `cfg_clk`). The clock tree stage now measures each
macro branch's band of advance and stops on a tolerance wider than it.

Closed: the specification (`doc/interface.rst`), the plan (`doc/plan.rst`),
the design review with its second review and the reviews of the changed
floorplan and grid and of the gated macro clocks (`doc/design_review.rst`,
R1 to R29), the protocol models (`doc/models.rst`), the RTL (frozen at
commit 3fe7b47, and changed since only for the review cases R10 and R11,
for the gated macro clocks of release 1.1, whose reason is the power
report of release 1.0, and for the packet buffer's write flag copied per
macro, whose reason is the path report of run F1 at 1.111 ns), the
testbench with its reference model (12 runs, windows derived from the
periods), constraints by mode with the `core_clk` period in one file,
synthesis, floorplan with fixed header and south pins, power grid, scan,
placement, clock trees with root buffers beside their ports and the
trimmed macro clock branch, routing, ECO, fill and GDS, the hand-off views
with the seam check of two joined copies and its published skew limits
(`doc/integration.rst`), the layout flow as a library with the block's own
files and targets (`doc/flow.rst`), and the project's own checks, with a
bad input for every gate of the layout stages.

The list of open items is `tb/pending`. It has no row.

Open or left as they are:

- In the base configuration one mutant survives: a stuck bit in the upper
  half of a REPLACEMENTS counter (`u_config.g_counter[4].u_counter.high[9]`).
  The counter is read-only at 1.3.1, and the base's testbench is locked.
  In the ECO configuration a write sets the upper half, the mutants check
  caught 30 of 30 and 20 of 20 on the copy, and scratch faults of that bit
  (stuck at 0, stuck at 1, inverted) each failed the counters run.
- At exactly 1.111 ns the earliest end of an ACTION read, an ACTION word 7
  write or a CONTEXT_INDEX write falls on a `cfg_clk` edge, and the
  testbench's window of edge n+7 holds on its 1 ps grid only. Interface
  5.5 now gives the window that a ring master on silicon must accept at
  that period, a first response byte offered on edge n+6 or n+7.
- The ECO's testbench checks a counter read under traffic against a window
  one edge looser than the RTL's, and its reset run reaches only the
  two-edge case of the node's view at the sweep's end (the rise of
  `hdr_in_tready` never met a `cfg_clk` edge in seed 5).
- The detailed router of the ECO moved the wires of 31 untouched signal
  nets beside the counters in S12's stage, which the goal on rerouted nets
  bounds (plan, section 11.5). Every clock net keeps its wires.
- The functional ECO stage's gates have no bad inputs of their own yet.
  Its overflow gate stopped trials X1 to X4 on real inputs, but the gates
  on routing violations left and on clock nets routed anew, and its
  lookups of RTL names, have not been seen to fail.
- The layout reads a copy of the kit's fakeregfile_128x64 abstract whose
  M4 VDD and VSS stripes are shortened at both ends, from 0.048 to
  0.096 um off the macro's edges, to the x span of fakeregfile_64x64's.
  The kit's stripes start 0.048 um from the pin edge, where the router
  cannot keep spacing to the signal pins' wires (about 1,450 violations).
  The sign-off DRC cannot see the kit's stripes, because the macros' GDS
  cells are empty, so spacing at the macro pin edges must be checked
  again against a drawn view of the macro.
- The layer RC values were fitted to an earlier routed layout of the block
  (`runs/r03_rc_fit.rst`) and were not fitted again. They meet both
  correlation limits on S10, with the global route's WNS 8.2 ps from the
  extracted one (19.9 ps in S9).
- The planned size was corrected from 49,000 to 50,700 placed instances
  under the plan's size rule, after the routing fixes of run record r08
  added about 1,180 cells with ALU_COUNT at its lowest value of 6. The 41
  macro clock gates and the branch's taps, repeaters and trim cells add
  to it.
- The macro clock branch's tolerance of 15 ps lies 3.0 ps inside the
  narrowest half band that the clock tree stage measured on S10 (the
  action memory's, 18.0 ps; 15.3 ps on S9). A layout that narrows that
  band further stops the stage until the tolerance is derived again.
- The seam check times two copies from the hand-off models with seam wires
  estimated from the pins and the step, and with the top's repeaters on
  the ring and scan nets as the integration notes require. No top was
  built or routed with the block.
- The seven macro clock branch taps that hang on the `core_clk` port's net
  stand beside the port with its root buffer, and the port's load
  includes their pins (integration notes, section 6.1).
- The testbench's runs take about 42 s in all, against the sign-off
  command's guidance of 40 s, and the ECO's copy took 47 s in the clean
  run of the faults check.
- The power window is read from the workload run in Verilator, which the
  sign-off command runs, because the simulator of `tools/` draws other
  random traffic from the same seed (`tools/README.rst`).

## Releases

| Release | Commit and tag | What changed | Release run |
|---|---|---|---|
| 1.0 | 44a7d42, `v1.0` | first signed-off block (run S5) | REL1, `SIGNOFF PASS` (`runs/r10_release.rst`) |
| 1.1 | 8107ab5, `v1.1` | a clock gate on every macro clock pin and a new macro clock branch, power judged over the vector phase (149.4 to 94.65 mW), the block's targets moved out of the flow library, bad inputs for the route and ECO gates | REL2, `SIGNOFF PASS` (`runs/r13_release.rst`) |
| 1.2 | 0893577, `v1.2` | header input and output pins bit for bit on one M4 track of the two edges for chained copies, the seam check of two joined copies with published skew limits, the ECO's slew margin, the block's last figures moved out of the flow library, the clock tree's branch report | REL3, `SIGNOFF PASS` (`runs/r16_release.rst`) |
| 1.3 | 396973e, `v1.3` | the 900 MHz grade: the period in one file, the packet buffer's write flag copied per macro, the macro clock branch trimmed within 15 ps with a stop, energy per cycle as the power goal | REL4, `SIGNOFF OPEN`, not signed off: the locked testbench's ring run fails at 1.111 ns (above) (`runs/r19_release.rst`) |
| 1.3.1 | c4e1636, `v1.3.1` | the testbench's response windows derived from the interface's access steps and the driven periods, the period driven exactly, interface 5.5 corrected, fixed places for the south pins, clock root buffers beside their ports, seam skew limits derived again, macro branch bands measured by the clock tree stage | REL5, `SIGNOFF PASS` (`runs/r21_release.rst`) |

The release runs of 1.0 to 1.2 are `make signoff SIGNOFF_FLAGS=--release`
from a clean checkout of their tags, and each ended with every own check
passed. REL2's final layout equals S6's, and REL3's equals S7's. Release
1.3's run REL4 is `make signoff` from a clean checkout of its tag, without
the release bars, which allow nothing open, and its final layout equals
S9's. Release 1.3 changes one module of the RTL and the constraints'
period and keeps the testbench. Release 1.3.1 keeps the RTL and the
constraints, changes the testbench and the layout, and its figures above
are those of S10. Its release run REL5 is `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of its tag, ended with every
own check passed, and its final layout equals S10's. Each release builds
from its own tag.
Release 1.0 stays buildable from its tag: run B1 rebuilt it from a fresh
clone of `v1.0` (`runs/r11_gated_macro_clocks.rst`).

The hand-off views for the NIC top are built from the final layout by
`make handoff` (or as part of `make signoff`) into
`build/flow_stage/handoff/`, and checked there: the GDS, the abstract
(LEF, with the M7 bands free), timing models at the slow, typical and fast
corners (Liberty), the netlist, its extracted parasitics (SPEF) and the
constraints of each mode (`flow_stage.func.sdc`, `flow_stage.shift.sdc`).
Each constraints file stands alone: it is written back by the timer from
the final layout, with the clock file and the port delays' reference pins
written in, and the check reads it with the netlist and SPEF of the views
and refuses any file that it would source from outside them.
"flow_stage: integration notes" (`doc/integration.rst`) tells the
top how to place eight copies and what each view holds. The layout flow,
which the next block takes up, is described in "flow_stage: layout flow"
(`doc/flow.rst`).

## Use

The test command, which CI runs:

    make test

It checks that `design.json` and the power window follow the `core_clk`
period of `constraints/flow_stage_clocks.tcl`, runs the sign-off
command's lock and design checks on the base configuration and its
front-end checks (lock, design, bench, mutants, coverage) on the ECO's
patched copy, synthesizes the base and the copy from an empty build, and
runs the base's floorplan and
placement, the floorplan and scan check, the SLVT cap, equivalence of the
placed netlist with the RTL, the scan shift and reset simulations of the
placed netlist, the reset path check of the synthesized netlist, the early
sign-off on the placed DEF, and the bad-input cases of the project's own
checks. The base's testbench, whose RTL and testbench are locked as
released at 1.3.1, is left out of CI; the whole sign-off run still runs
it. A rehearsal of commit 6c04bad from a clean clone, with an empty home
folder, passed 16 of 16 steps in 10 minutes at 4 threads. Its last line
is `checks: N passed, N failed`. The sign-off command's front-end checks end `SIGNOFF PARTIAL` there, because
the other checks are not run, with none open.

The testbench runs at the `core_clk` period of `design.json` (1.111 ns),
which the sign-off command passes to it, and drives that period exactly on
its 1 ps grid ("flow_stage: interface and registers", section 5.5).

`make signoff` rebuilds the base and the functional ECO to GDS, and for
each runs the whole sign-off command (`signoff/flow_stage.toml`, then
`signoff/flow_stage_eco.toml`) and the project's own checks on its final
layout (floorplan and M7
bands, setup reserves and hold in both modes, cell lists, M7 use, size, port clocks, RC
correlation, scan shift, reset, reset paths, equivalence of the final
netlist), builds and checks the hand-off views, times two joined copies
across their seam (`make check-seam`), and runs the bad inputs of the
hand-off and seam checks, of the target checks, and of the clock tree,
routing, ECO and final stages' gates, and reads the power window again
from the workload run. For the functional ECO the checks of the placement
and clock tree stages read the base's databases, which the ECO does not
change, and the bad inputs run with the base only.
`SIGNOFF_FLAGS=--record` writes the run's main figures to `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release`
applies the release bars. It took 77 minutes at 10 threads in S13. Other
targets:
`make synth`, `make place`, `make final`, `make handoff` (GDS, abstract,
timing models, netlist, SPEF and the constraints of both modes for the
top), `make image`,
`make congestion`, `make sim`, `make model` (the Murphi models, outside CI),
and after a change of the period, `make period-files power-window`.
The ECO's own targets are `make eco-copy` (the patched copy of `rtl/` and
`tb/` under `build/flow_stage_eco/copy`), `make eco-synth`,
`make eco-final` (the ECO stage on the base's final database, then fill
and GDS), `make eco-handoff`, `make eco-own-checks` and `make eco-front`.

`build/` holds every generated file. In a working copy it may be a link to
a cache folder, and CI starts with it empty. A layout stage is redone only
when the content of its inputs changes.

## Tools

The project needs the sign-off command `signoff` (version 1.6d), which
judges the design with `signoff/flow_stage.toml`. Synthesis, place and
route, simulation and equivalence run through the commands in `tools/`,
whose `README.rst` gives their versions and which tool runs each step.
The layout flow is a library of stage scripts in `flow/` and `scripts/`,
which use OpenROAD's commands, and the block's own files in
`blocks/flow_stage/`, as "flow_stage: layout flow" (`doc/flow.rst`)
describes. The ASAP7 kit and the
OpenROAD flow's platform files are read where they are installed
(`$FLOW_HOME/platforms/asap7`). The Murphi models need Debian's `rumur`.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | RTL, one module per file |
| `models/` | Behavioural models of the three SRAM macros |
| `tb/` | Testbench and reference model, locked as released, and the list of open items |
| `model/` | Murphi models of the ring and the context pipeline |
| `constraints/` | SDC by mode (func, shift) |
| `flow/` | Layout stage library, netlist and target checks, make rules |
| `blocks/` | Each block's names, settings, floorplan, grid, clock plan, ECO margins and layer RC values |
| `scripts/` | Technology set-up, own checks, RC fit, GDS merge, picture |
| `tools/` | Tool commands, synthesis script, equivalence |
| `signoff/` | Sign-off configuration and limits |
| `doc/` | Specification, plan, layout flow, design review, protocol models, integration notes |
| `runs/` | Run table, run records, recorded sign-off figures |
| `tests/` | Bad inputs for the project's own checks, reset bench |
