# flow_stage

flow_stage is the stateful flow-processing stage of a 400 GbE SmartNIC,
built as one flat hard block on ASAP7 at 850 MHz. It takes 256-bit header
vectors on AXI4-Stream, hashes 13 configurable key bytes to one of 512 flow
contexts, runs the flow's extended state machine (four condition units, a
16-entry ternary transition table, a 64-entry action memory and six update
ALUs), writes the context back, edits the vector and sends it on. Tables
are loaded over a byte-wide configuration ring on its own 100 MHz clock.
The block has 21 SRAM macros and about 49,500 placed cells.

![Placed layout](doc/layout_placed.png)

The placed layout above (run P2) shows the context register files in two
rows along the north and south edges, the packet buffer at the north-west
and the action memory at the east end of the south row.

## Targets and results

The table gives the specification's targets against the latest measured
figures and the run that measured them (see `runs/runs.rst`). Figures rest
on the kit's typical-only SRAM views, derated by 10%, so timing and power
that involve the macros are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Vectors per cycle, many flows | at least 0.99 | 1.00 | bench workload, commit b0144ca |
| Idle latency | at most 12 cycles | 10 cycles | bench latency, commit b0144ca |
| Issue interval of one flow | at most 5 cycles | 5 cycles | bench latency, commit b0144ca |
| Placed cells | about 49,000 | 49,546 (no taps) | P2 |
| Starting utilization | 52% | 52.00% | P2 |
| Die aspect | 3:2 | 1.496 | P2 |
| Setup WNS after placement, SS | no worse than -59 ps (issue target); reserve +118 ps | +59.2 ps | P2 |
| SLVT share | at most 32% | 0% | P2 |
| Global-route overflow after placement | none | 0 | P2 |
| Setup reserve after clock tree, routing | +70 ps, 0 ps | not reached | |
| Hold from clock tree on, SS and FF | met | not reached | |
| Static IR drop | under 3% per rail | not reached | |

## Status at commit b0144ca

Closed: the specification (`doc/interface.rst`), the plan (`doc/plan.rst`),
the design review table (`doc/design_review.rst`), the RTL, the testbench
and its reference model, the constraints by mode, synthesis, floorplan,
power grid, scan stitching and placement, equivalence of the placed
netlist with the RTL, and the CI steps below. The front-end sign-off
checks (lock, design, bench, mutants) pass, and so does the early sign-off
on the placed DEF.

Open: clock trees, routing, fill and GDS, the whole sign-off run in both
modes, coverage, and the project's own checks that need a routed layout.
Open items with their figures stand in `signoff/pending`. The block is
not signed off.

## Use

The test command, which CI runs:

    make test

It runs the sign-off command's front-end checks (lock, design, bench,
mutants), synthesis from an empty build, floorplan and placement, the
floorplan and scan check, the SLVT cap, equivalence of the placed netlist
with the RTL, the early sign-off on the placed DEF, and the bad-input
cases of the project's own checks. It prints one line per step and a last
line `checks: N passed, N failed`.

Other targets: `make synth`, `make place`, `make check-floorplan`,
`make image`, `make congestion`, `make eqcheck`, `make sim`, `make model`
(the Murphi models, outside CI).

`build/` holds every generated file. In a working copy it may be a link to
a cache folder, and CI starts with it empty.

## Tools

The project needs the sign-off command `signoff` (version 1.6d), which
judges the design with `signoff/flow_stage.toml`. Synthesis, place and
route, simulation and equivalence run through the commands in `tools/`,
whose `README.rst` gives their versions and which tool runs each step.
Layout scripts in `flow/` use OpenROAD's commands. The ASAP7 kit and the
OpenROAD flow's platform files are read where they are installed
(`$FLOW_HOME/platforms/asap7`).

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | RTL, one module per file |
| `models/` | Behavioural models of the three SRAM macros |
| `tb/` | Testbench and reference model |
| `model/` | Murphi models of the ring and the context pipeline |
| `constraints/` | SDC by mode (func, shift) |
| `flow/` | Layout stages and their make rules |
| `scripts/` | Technology set-up, own checks, picture |
| `tools/` | Tool commands, synthesis script, equivalence |
| `signoff/` | Sign-off configuration, limits, open items |
| `doc/` | Specification, plan, design review |
| `runs/` | Run table and run records |
| `tests/cases/` | Bad inputs for the project's own checks |
