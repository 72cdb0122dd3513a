# flow_stage

flow_stage is the stateful flow-processing stage of a 400 GbE SmartNIC,
built as one flat hard block on ASAP7 for the specification's 850 MHz and
timed at a 900 MHz speed grade. It takes 256-bit header vectors on
AXI4-Stream, hashes 13 configurable key bytes to one of 512 flow
contexts, runs the flow's extended state machine (four condition units, a
16-entry ternary transition table, a 64-entry action memory and six update
ALUs), writes the context back, edits the vector and sends it on. Tables
are loaded over a byte-wide configuration ring on its own 100 MHz clock.
The block has 21 SRAM macros, each clock pin of which is gated by its
port's accesses, and 50,929 placed cells. Its header input and output
pins lie bit for bit on the same tracks of the west and east edges, so
that copies chained on the chip join with straight wires.

![Placed layout](doc/layout_placed.png)

The placed layout above (run S9) shows the context register files in two
rows along the north and south edges, the packet buffer at the north-west
and the action memory at the east end of the south row. The back
extractor's byte crossbar, whose cells are padded, lies in the band below
the north row.

## Targets and results

The table gives the specification's targets, and the 900 MHz grade's, against
the figures of run S9, the whole sign-off run of `make signoff` from a
clean checkout of commit 63ed55f (`runs/r18_whole_signoff.rst`). Timing,
drop and power figures are the sign-off command's, worst over both modes
and the three corners; the others come from the project's own checks in
the same run. Power and drop are taken over the vector phase of the
workload run at 1.111 ns, from 42,300 to 53,400 ns ("flow_stage: design
plan", section 8.4). Figures rest on the kit's typical-only SRAM views,
derated by 10%, so timing, power and drop that involve the macros are
estimates. Release 1.2's figures at 850 MHz are those of run S7
(`runs/r15_whole_signoff.rst`).

| Target | Specification | Measured in S9 |
|---|---|---|
| `core_clk` | 850 MHz (1.176 ns); grade goal 900 MHz (1.111 ns) | timed and closed at 1.111 ns |
| Vectors per cycle, many flows | at least 0.99 | 1.00 |
| Idle latency | at most 12 cycles | 10 cycles |
| Issue interval of one flow | at most 5 cycles | 5 cycles |
| Testbench at 1.111 ns | every run passes | 11 of 12 runs pass; the ring run fails on a response edge fixed for 1.176 ns (below) |
| Placed cells | about 49,000 (planned 50,700) | 50,929 after placement, 54,024 final |
| Starting utilization | 52%, floorplan check within 0.5 points | 52.29% |
| Die | 3:2, at most 28,985 um2 | 206.442 x 140.4 um (core 1.485 wide), 28,984 um2 |
| Setup after placement, SS | reserve 118 ps | +169.9 ps |
| Setup after clock tree, SS | reserve 70 ps | +95.0 ps |
| Setup after routing, SS | 0 | +109.9 ps (TNS 0) |
| Hold from clock tree on, SS and FF, both modes | met | +5.1 ps after the tree, +6.7 ps final |
| SLVT share | at most 32% | 0.0% (no SLVT cell needed) |
| M7 use, reserved bands | two-thirds, a third reserved, bands empty | 9.0% used, 1,088 of 3,226 tracks in 34 bands, bands empty |
| GR stage delay within 10% of extracted | 90% of nets over 20 um | 98.3% |
| GR WNS against extracted WNS | within 30 ps | 19.9 ps |
| Static IR drop | under 3% per rail, 1.5 mW per SRAM macro | 1.03% VDD, 1.01% VSS |
| Slew at SS | 320 ps | 270.9 ps |
| Energy per cycle over the vector phase | goal: at most 116.9 pJ (99.4 mW at 1.176 ns) | 110.33 pJ, 99.31 mW at 1.111 ns (release 1.2: 111.1 pJ, 94.44 mW) |
| Macro clock pins ahead of the registers' mean | goal: 50 ps within 15 ps | 46.1 to 56.2 ps after the tree, 50.0 to 60.1 ps final (slow) |
| Header pins of chained copies | goal: each bit pair on one track | 258 of 258 pairs on one M4 track |

## Status at tag v1.3 (commit 396973e)

The 900 MHz grade is not signed off, and release 1.2 (850 MHz) stays the
signed-off grade. The whole sign-off run S9 of commit 63ed55f ended
`SIGNOFF OPEN`, with 25 checks passed and four open, and so did the whole
run REL4 of tag v1.3 (`runs/r19_release.rst`), with 26 passed, the
recorded figures among them, and the same four open. The open four all
come from one run of the testbench. The testbench, locked as released, expects the first
response byte of a HASH_SEED or KEY_SELECT12 write over the ring on edge
n+22 of `cfg_clk`. That edge follows from the access's 140 `core_clk`
cycles at 1.176 ns. At 1.111 ns the same cycles end 9 ns sooner, and the
byte comes on edge n+21, as the interface's own edge counts give
("flow_stage: interface and registers", section 5.5). So the ring run
fails on the RTL and on both netlists (`bench`, `gatesim`), and coverage
and mutants, which need every run to pass, were not measured (release
1.2 reached 99.38% of lines, 98.87% of branches, and 29 of 30 and 20 of
20 mutants). The four rows stand in `tb/pending`. They close when the
locked testbench accepts edge n+21 at 1.111 ns, and nothing else of the
block needs to change for that. Timing, power, drop, layout, DRC, LVS,
equivalence, crossings and the goals passed at 1.111 ns.

Of the project's own checks in S9, the seam check of two joined copies
could not run, because it read the constraints' numbers as text and the
period now comes from the clock file. Commit 6737fc4 reads the clock file's
values, and in REL4 every own check passed, the seam check of two joined
copies with its published skew limits of 75 ps (`core_clk`) and 252 ps
(`cfg_clk`) among them.

Closed: the specification (`doc/interface.rst`), the plan (`doc/plan.rst`),
the design review with its second review and the reviews of the changed
floorplan and grid and of the gated macro clocks (`doc/design_review.rst`,
R1 to R29), the protocol models (`doc/models.rst`), the RTL (frozen at
commit 3fe7b47, and changed since only for the review cases R10 and R11,
for the gated macro clocks of release 1.1, whose reason is the power
report of release 1.0, and for the packet buffer's write flag copied per
macro, whose reason is the path report of run F1 at 1.111 ns), the
testbench with its reference model (12 runs, locked as released),
constraints by mode with the `core_clk` period in one file, synthesis,
floorplan, power grid, scan, placement, clock trees with the trimmed
macro clock branch, routing, ECO, fill and GDS, the header pins in line
for chained copies, the hand-off views with the seam check of two joined
copies and its published skew limits (`doc/integration.rst`), the layout
flow as a library with the block's own files and targets
(`doc/flow.rst`), and the project's own checks, with a bad input for
every gate of the layout stages.

The list of open items is `tb/pending`. Its four rows are the ring run's
at 1.111 ns, described above.

Open or left as they are:

- One mutant survived in release 1.2: a stuck bit in the upper half of a
  REPLACEMENTS counter, which needs 2^25 events. The testbench is locked
  as released, so no test can be added for it. Mutants were not run at
  1.111 ns (above).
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
  correlation limits on S9, with the global route's WNS 19.9 ps from the
  extracted one (11.9 ps in S7).
- The planned size was corrected from 49,000 to 50,700 placed instances
  under the plan's size rule, after the routing fixes of run record r08
  added about 1,180 cells with ALU_COUNT at its lowest value of 6. The 41
  macro clock gates and the branch's taps, repeaters and trim cells add
  to it.
- The macro clock branch's tolerance of 15 ps was derived from the bands
  of advance that setup and hold leave each branch on one layout (F3b,
  plan section 6.1). The bands move with the layout and the period and
  are measured again by hand, not by the flow.
- The seam check times two copies from the hand-off models with seam wires
  estimated from the pins and the step, and with the top's repeaters on
  the ring and scan nets as the integration notes require. No top was
  built or routed with the block.
- The south pins are still placed by the pin placer within their two
  groups.
- The testbench's runs take about 42 s in all, against the sign-off
  command's guidance of 40 s.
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

The release runs of 1.0 to 1.2 are `make signoff SIGNOFF_FLAGS=--release`
from a clean checkout of their tags, and each ended with every own check
passed. REL2's final layout equals S6's, and REL3's equals S7's. Release
1.3's run REL4 is `make signoff` from a clean checkout of its tag, without
the release bars, which allow nothing open, and its final layout equals
S9's. Release 1.3 changes one module of the RTL and the constraints'
period, keeps the testbench, and its figures above are those of S9. Each
release builds from its own tag.
Release 1.0 stays buildable from its tag: run B1 rebuilt it from a fresh
clone of `v1.0` (`runs/r11_gated_macro_clocks.rst`).

The hand-off views for the NIC top are built from the final layout by
`make handoff` (or as part of `make signoff`) into
`build/flow_stage/handoff/`, and checked there: the GDS, the abstract
(LEF, with the M7 bands free), timing models at the slow, typical and fast
corners (Liberty), the netlist, its extracted parasitics (SPEF) and the SDC
by mode. "flow_stage: integration notes" (`doc/integration.rst`) tells the
top how to place eight copies and what each view holds. The layout flow,
which the next block takes up, is described in "flow_stage: layout flow"
(`doc/flow.rst`).

## Use

The test command, which CI runs:

    make test

It checks that `design.json` and the power window follow the `core_clk`
period of `constraints/flow_stage_clocks.tcl`, and runs the sign-off
command's front-end checks (lock, design, bench, mutants, coverage),
synthesis from an empty build, floorplan and
placement, the floorplan and scan check, the SLVT cap, equivalence of the
placed netlist with the RTL, the scan shift and reset simulations of the
placed netlist, the reset path check of the synthesized netlist, the early
sign-off on the placed DEF, and the bad-input cases of the project's own
checks. A rehearsal of commit 63ed55f from a clean clone took 19 minutes
at 4 threads. Its last line is `checks: N passed, N failed`. The sign-off
command's front-end checks end `SIGNOFF PARTIAL` there, with the ring
run's rows open.

The testbench runs at the `core_clk` period of `design.json` (1.111 ns),
which the sign-off command passes to it, and drives that period exactly on
its 1 ps grid ("flow_stage: interface and registers", section 5.5).

`make signoff` rebuilds everything to GDS, runs the whole sign-off command
and then the project's own checks on the final layout (floorplan and M7
bands, setup reserves, cell lists, M7 use, size, port clocks, RC
correlation, scan shift, reset, reset paths, equivalence of the final
netlist), builds and checks the hand-off views, times two joined copies
across their seam (`make check-seam`), and runs the bad inputs of the
hand-off and seam checks and of the clock tree, routing, ECO and final
stages' gates, and reads the power window again from the workload run.
`SIGNOFF_FLAGS=--record` writes the run's main figures to `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release`
applies the release bars. It took 110 minutes at 8 threads in S9, beside other runs. Other
targets:
`make synth`, `make place`, `make final`, `make handoff` (GDS, abstract,
timing models, netlist, SPEF and SDC for the top), `make image`,
`make congestion`, `make sim`, `make model` (the Murphi models, outside CI),
and after a change of the period, `make period-files power-window`.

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
