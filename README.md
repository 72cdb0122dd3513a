# flow_stage

flow_stage is the stateful flow-processing stage of a 400 GbE SmartNIC,
built as one flat hard block on ASAP7 at 850 MHz. It takes 256-bit header
vectors on AXI4-Stream, hashes 13 configurable key bytes to one of 512 flow
contexts, runs the flow's extended state machine (four condition units, a
16-entry ternary transition table, a 64-entry action memory and six update
ALUs), writes the context back, edits the vector and sends it on. Tables
are loaded over a byte-wide configuration ring on its own 100 MHz clock.
The block has 21 SRAM macros and about 49,100 placed cells.

![Placed layout](doc/layout_placed.png)

The placed layout above (run P6) shows the context register files in two
rows along the north and south edges, the packet buffer at the north-west
and the action memory at the east end of the south row.

## Targets and results

The table gives the specification's targets against the latest measured
figures and the run that measured them (`runs/runs.rst`). S3 is the whole
sign-off run on commit 975edf0, whose layout is run P6. Figures rest on the
kit's typical-only SRAM views, derated by 10%, so timing, power and drop
that involve the macros are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Vectors per cycle, many flows | at least 0.99 | 1.00 | S3 bench |
| Idle latency | at most 12 cycles | 10 cycles | S3 bench |
| Issue interval of one flow | at most 5 cycles | 5 cycles | S3 bench |
| Placed cells | about 49,000 | 49,541 after placement, 52,828 final | P6, own check |
| Starting utilization | 52% | 52.00% | P6 |
| Die aspect | 3:2 | 1.485 (core 202.12 x 136.08 um) | P6 |
| Setup after placement, SS | reserve 118 ps | +171.3 ps | P6, own check |
| Setup after clock tree, SS | reserve 70 ps | +128.5 ps | P6, own check |
| Setup after routing, SS, sign-off | 0 | +174.6 ps | S3 |
| Hold from clock tree on, SS and FF, both modes | met | +7.6 ps | S3 |
| SLVT share | at most 32% | 0% | P6 |
| M7 use, reserved bands | two-thirds, bands empty | 6.8%, bands empty | P6 |
| GR stage delay within 10% of extracted | 90% of nets over 20 um | 97.8% | P6 |
| GR WNS against extracted WNS | within 30 ps | 17.8 ps | P6 |
| Static IR drop | under 3% per rail, 1.5 mW per SRAM macro | 4.68% VDD, 2.35% VSS, **missed** | S3, sign-off ir |
| Power at the workload | none | 139.2 mW | S3, sign-off power |

## Status at commit 975edf0 and after

The whole sign-off run S3 ended `SIGNOFF OPEN`, with 27 checks passed and
one open: static IR drop on VDD. The block is not signed off. Open items
with their figures stand in `signoff/pending`:

- static IR drop on VDD against 3%: 4.68% in run S3, at the workload's
  power with 1.5 mW added to each SRAM macro's modelled power. Grids
  estimated at 2.0 to 2.3% stopped the layout at the global-route gate by
  one to three tracks, so the block keeps the grid of run P4
  (`runs/r05_ir_drop.rst`).

Closed: the specification (`doc/interface.rst`), the plan (`doc/plan.rst`),
the design review with its second review (`doc/design_review.rst`, R1 to
R11), the protocol models (`doc/models.rst`), the RTL (frozen at commit
3fe7b47, and changed since only for the review cases R10 and R11), the
testbench with its reference model (12 runs, 99.4% line and 98.9% branch
coverage in S3; 29 of 30 and 20 of 20 mutants caught by the sign-off
command's mutants check on commit d6d936d, 27 of 30 in S3), constraints by
mode, synthesis, floorplan, power grid, scan, placement, clock trees,
routing, ECO, fill and GDS, the hand-off views (`doc/integration.rst`), and
the project's own checks. One mutant survives: a stuck bit in the upper
half of the REPLACEMENTS counter, which needs 2^25 events. The two others
that survived in S3 (a header edit of word 1, and the scheduler's compare
with the index issued four advances before) are caught by testbench
sequences added since.

## Use

The test command, which CI runs:

    make test

It runs the sign-off command's front-end checks (lock, design, bench,
mutants, coverage), synthesis from an empty build, floorplan and
placement, the floorplan and scan check, the SLVT cap, equivalence of the
placed netlist with the RTL, the scan shift and reset simulations of the
placed netlist, the reset path check of the synthesized netlist, the early
sign-off on the placed DEF, and the bad-input
cases of the project's own checks. Its last line is
`checks: N passed, N failed`.

`make signoff` rebuilds everything to GDS, runs the whole sign-off command
and then the project's own checks on the final layout (floorplan and M7
bands, setup reserves, cell lists, M7 use, size, port clocks, RC
correlation, scan shift, reset, reset paths, equivalence of the final
netlist), builds and checks the hand-off views and runs the bad inputs of
the routing and final stages' gates. Other targets:
`make synth`, `make place`, `make final`, `make handoff` (GDS, abstract,
timing models, netlist, SPEF and SDC for the top), `make image`,
`make congestion`, `make sim`, `make model` (the Murphi models, outside CI).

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
| `tb/` | Testbench and reference model |
| `model/` | Murphi models of the ring and the context pipeline |
| `constraints/` | SDC by mode (func, shift) |
| `flow/` | Layout stage library, netlist and target checks, make rules |
| `blocks/` | Each block's names, settings, floorplan, grid, clock plan and ECO margins |
| `scripts/` | Technology set-up, own checks, RC fit, GDS merge, picture |
| `tools/` | Tool commands, synthesis script, equivalence |
| `signoff/` | Sign-off configuration, limits, open items |
| `doc/` | Specification, plan, layout flow, design review, protocol models, integration notes |
| `runs/` | Run table, run records, recorded sign-off figures |
| `tests/` | Bad inputs for the project's own checks, reset bench |
