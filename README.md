# threadfin-bin: sparse-strip binner

The binner is the block of the vector graphics accelerator that sorts the
line segments of a path into tiles of 4 x 4 pixels, row by row, and sends the
tile pieces with their backdrop winding to the fine rasterizer. It takes one
segment per beat on a 64-bit AXI4-Stream and sends two pieces per beat on a
128-bit AXI4-Stream. It is one flat block in IHP SG13G2 at 117.5 MHz
(8.51 ns), with eight SRAM macros.

![Routed base outline: eight SRAMs in three rows, logic in the channels](runs/base_routed.png)

The picture is the routed layout of run eco4-11 on the base outline (RTL of
commit a2a2e60), drawn by `scripts/draw_routed.tcl` (`make routed-picture`).

You can read the design in `doc/`: the Binner specification, the Binner
interface at the ports, the Design review, the Verification document and the
Binner integration notes. The runs that produced the figures below have their
records in `runs/`.

## Status

The base outline's database eco4-11 gives `SIGNOFF PASS` (recorded in
`runs/signoff.csv`), and its own checks pass. Revision B misses on one pin's
capacitance. Neither comes from one `make signoff` in an empty build folder,
so release 1.0 has not been made.

Every row now leaves in exact column order. The RTL changed after freeze, at
commit a2a2e60, for that reason: window passes in the piece sort and a replay
of the row's last merge pass replace the free order of crowded rows, and
`status_order_overflow` is gone. The outline stays frozen at a die of
2,651.55 x 1,767.70 um, where the new scan netlist starts at 48.89%.
Revision B keeps the width and takes the 411 rows nearest 55% (54.96%).

The second closure pass (run record Exact column order and the second closure
pass) routed both outlines with the wire parasitics fitted to extraction, the
SRAM and port registers placed at their pins, and the clock tree balanced
after it: route-10 came out of detailed routing at -0.044 ns of setup. The
ECO repairs the routed database by resizing first, so that nets keep their
extracted wire (run record ECO by resizing, and the clock balance on the
routed tree). It now leaves margins for the full reroute that ends each
round, resizes or buffers the slow stages of near-critical paths, and speeds
up late clock subtrees before it balances the register clock (run record ECO
margins for the reroute, late clock subtrees, and a fresh run). Sign-off
judges the fourth round, eco4-11, which ran on the route-10 line:

- Base, eco4-11: `SIGNOFF PASS`. Setup +0.109 ns (`func`, slow), hold
  +0.044 ns; no slew, capacitance or fanout miss; clocks, DRC main rules,
  LVS, antennas and IR drop (0.09%) pass. The clock report passes (register
  spread 0.185 ns slow, 0.116 ns fast; port registers within 0.098 ns of the
  mean; SRAM lead 0.822 to 0.905 ns), and the scan shift of the routed
  netlist passes.

- Revision B, eco4-11 revb: `SIGNOFF OPEN`, with one pending item: one pin
  over its capacitance limit (`active_1.dout[14]` register Q, 312.4 fF against
  300 fF, which read 218 fF before the reroute); everything else passes,
  setup included. Its clock report now passes (0.173 ns slow, 0.124 ns
  fast).

Open:

- Revision B's one capacitance pin above.
- The figures above come from four ECO rounds on route-10, run at four
  different flow commits (eco-11 at 8baf506, eco2-11 at 7af2e37, eco3-11 at
  5b945cd, eco4-11 at 7969090, the third and fourth at 4 threads). No run
  from an empty build folder has reached a verdict: each takes longer than
  one working session, so release 1.0 has not been made. In full-13 (run
  record A release run from an empty build folder, and clip lane 3 across
  the middle row) clip lane 3 straddled the middle SRAM row and the base
  read -0.971 ns at global route. Global placement now runs with the space
  between `row_table_1` and `row_table_0` blocked (commit e767b19). In
  full-14 (`make release` at commit d8b0fc0, run record A release run with
  the placement blockage, and content stamps) the base read +0.033 ns at
  global route and -0.189 ns routed (ECO step, slow capacitance x 1.12),
  against -1.823 ns in full-13; revision B read -0.234 ns at global route
  on a piece sort path and -0.502 ns routed (ECO step), with no ECO
  round ended. eco-16 (`make signoff` at commit 9915b8a on full-14's build
  folder) ended the first ECO round of both outlines: base setup +0.038 ns,
  TNS 0, hold +0.037 ns, with five slew, capacitance or fanout pins and a
  register spread of 0.751 ns left for the next round; revision B -0.119
  ns, TNS -0.351 ns, hold -0.008 ns. Both routes ended with router markers
  (42 and 64), and the second rounds were stopped with the working session,
  so no sign-off ran on them. eco-17c (`make signoff` at commit 2e531f2 on
  full-14's build folder, with the partial route below) ended the base's
  first round at setup +0.043 ns, TNS 0, hold +0.048 ns, with three
  SRAM input pins at their 0.60 ns slew limit and four fanout pins left for
  the next round; revision B's first round ended at -0.064 ns, TNS -0.118
  ns, hold -0.038 ns. The second rounds were stopped with the working
  session, so eco-17c has no verdict either. eco-18 (`make signoff` at
  commit 95c4336, same flow, on the same build folder) ran rounds 2 and 3:
  base +0.186 and +0.190 ns, TNS 0, hold +0.049 ns, register spread 0.325
  and 0.276 ns slow; revision B -0.065 then +0.022 ns, hold +0.019 then
  +0.062 ns, spread 0.291 then 0.191 ns. The fourth rounds were stopped with
  the working session. Every sign-off check of the layout, timing and
  netlist passed on the base's round 2 in three `--only` runs (so-base2,
  so-elec2, so-base2-drc, DRC and LVS included), which are not one sign-off
  run; its spread misses the clock report's 250 ps. On revision B's round 3
  the same layout and timing checks passed but for one capacitance pin at
  301 fF against 300 fF, the pending class (run so-revb3) (run record A
  release run with the placement blockage, and content stamps, section
  eco-18).
- The ECO step routed again only what it changed from commit 8a0adde, with
  passes over the markers from 9915b8a; in eco-14 and eco-16 that left 42
  to 64 router markers, and a route of every net from the guides that the
  step had saved ended at the same 42 boxes. Sign-off's DRC and LVS passed
  on eco-16's first-round GDS of both outlines (run drc17), and four of the
  boxes read in the GDS held no shape of the marker's second net. The step
  now routes only what it changed, runs a further pass only while a pass
  lowers the count, and leaves what remains to sign-off's DRC and LVS
  (commit ecf7289); before each antenna repair it writes the saved guides
  back to every net (commit 2e531f2), since without that eco-17b stopped on
  unrouted nets. Routing every signal net again in one call stays a choice
  (`BINNER_ECO_FULL=1`) (run record A release run with the placement
  blockage, and content stamps, sections eco-16 and drc17).
- A later `make signoff` takes up a build folder from a new checkout: each
  stage is redone only when the stage before it or the content of the files
  that it reads changed (commit d8b0fc0). From the second ECO round on, a
  round whose source meets every limit keeps it without routing (commit
  b545c73).
- The hand-off views were written from eco4-11 of both outlines and read
  back by `make views-check`; revision B's are views of a database that is
  not signed off.
- Five mutants survive; the verification document argues from the RTL why
  no port can show them. The general draw passes at 26 of 30 only while
  sign-off's proof that sets aside the ingress clock gate's enable stuck at
  1 ends within its CPU limit (13 to 27 s of 30 s in local runs); the CI run
  of commit 95c4336 left it a survivor and failed. `make mutants` runs at 4
  jobs since (verification document, section Mutants).

Sign-off leaves out the kit's extra DRC rules (`[decks] extra_rules =
false`), as a release run does for a block of over 10,000 cells. On route-7
two of their flat parts ran for over 2 h and were stopped, and every part
that finished found no marker. The main rules run in full.

The design is flat, with no hardened partition, so there is no hierarchy to
time flat: sign-off's timing of the one flat layout is the whole check.

## Targets and results

Figures from sign-off on the fourth ECO round of each outline (eco4-11 and
eco4-11 revb, `signoff run ... --record`) and from the own checks on them;
the route-10 column is the routed database before any ECO
(`-D result=base`). RTL of commit a2a2e60; the run records ECO by resizing,
and the clock balance on the routed tree, and ECO margins for the reroute,
late clock subtrees, and a fresh run give the flow's commits.

| target | specification | base, route-10 | base, eco4-11 | revision B, eco4-11 revb |
|---|---|---|---|---|
| verdict | `SIGNOFF PASS` | | `SIGNOFF PASS` | `SIGNOFF OPEN` (the capacitance row below is pending) |
| setup, `func`, slow, extracted | WNS >= 0 | -0.044 ns, TNS -0.206 ns, 5 endpoints | +0.109 ns | +0.200 ns |
| setup, `shift`, slow | WNS >= 0 | 4.171 ns | 4.343 ns | 4.476 ns |
| hold, slow | >= 0 | -0.015 ns, 2 endpoints | 0.082 ns | 0.062 ns |
| hold, fast | >= 0 | 0.040 ns | 0.044 ns | 0.031 ns |
| slew, capacitance, fanout | Liberty's and the SDC's | slew 74 pins, capacitance 8, fanout 1 (slow) | passed | slew and fanout passed; capacitance 1 pin (312.4 fF against 300) |
| clock-pin slew, typical | at most 150 ps | 87 ps, passed | passed | passed |
| global route overflow | none | 0 (grt-10) | | 0 (grt-10 revb) |
| router violations | none | 0 | 0 | 0 |
| DRC main rules, LVS | no marker, every pin on its net | passed, passed | passed, passed | passed, passed |
| antennas, IR drop (3%) | pass | passed; 0.088% | passed; 0.09% | passed; 0.09% |
| register spread | 250 ps | 0.660 ns slow, 0.250 ns fast | 0.185 ns slow, 0.116 ns fast | 0.173 ns slow, 0.124 ns fast |
| port registers | within 250 ps of the mean | worst -0.465 ns slow | worst -0.098 ns slow, 0.026 ns fast | worst 0.059 ns slow, 0.030 ns fast |
| SRAM clock lead, slow | 0.7 to 1.0 ns | 0.919 to 0.998 ns | 0.822 to 0.905 ns | 0.850 to 0.923 ns |
| insertion delay, mean | reported | 3.032 ns slow, 1.398 ns fast | 3.145 ns slow, 1.445 ns fast | 3.227 ns slow, 1.462 ns fast |
| starting utilization | 49%, revision B nearest 55% | 48.89% | 48.89% | 54.96% (411 rows) |
| die area | at most 4,687,200 um2 | 4,687,145 um2 | 4,687,145 um2 | 4,175,979 um2 |
| revision comparison | pins as required, outlines as required | | passed (`make compare`, eco4-11 against eco4-11 revb) | |
| power | reported | 135.2 mW | 135.8 mW | 135.1 mW |
| wire | reported | 5,434,471 um | 5,456,300 um | 5,567,200 um |
| coverage | 90% lines and branches | 99.9% and 99.86% | | |
| mutants | 26 of 30 and 14 of 20 | 26 of 30 and 19 of 20 | | |
| `bench_row_cycles` | <= 270 | 267 | | |
| row bound, every row of every run | within the stated bound | passed | | |
| size | about 31,000 cells, at most 1.5 x 62,000 | 73,882 synthesized cells | | |
| scan shift, every chain | no mismatch | | passed on the routed netlist | passed on the routed netlist |
| four-state reset | no unknown control output | passed (`make reset-x`) | | |

## Tools

You need the tools of the chip design machine, where they are installed:

| tool | used for |
|---|---|
| `signoff` | the project's sign-off: every check of function, logic, timing, layout and decks |
| OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with read_slang | synthesis, scan, floorplan, placement, clock tree, routing, GDS |
| KLayout | GDS streaming in the flow |
| Verilator | the testbench, through `signoff`, and the scan shift simulation |
| Icarus Verilog | the four-state reset simulation |
| Python 3 with pytest | the reference model, its tests and the own checks |
| IHP SG13G2 kit in `$PDK_ROOT` | cells, SRAM macros and decks |

Only a `SIGNOFF PASS` from `signoff` signs the design off. The project's own
scripts cover what sign-off does not: the scan shift through every chain, the
four-state reset check, utilization, pins, skew and insertion delay, and the
revision comparison.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, the committed cases against the model, the view checks on their test inputs, `signoff` lock, design and bench, mutants and coverage, the four-state reset check, the flow through global placement with its floorplan and scan checks, the scan shift simulation of the scan netlist, and `signoff --early` on the placed database |
| `make signoff` | from a clean build folder: both outlines to GDS with four ECO rounds (revision B beside the base), for each the floorplan check, the clock report, the scan shift simulation of the routed netlist, its abstract and then the whole `signoff` run on its configuration with its figures recorded (the two outlines side by side), then the four-state reset check and the comparison of the two abstracts. From an empty build folder it takes longer than one working session (run record A release run from an empty build folder, and clip lane 3 across the middle row); run again on a build folder that it left, from the same or a new checkout, it takes up the stages whose inputs are unchanged and runs the rest. From the second ECO round on, a round whose source already meets every limit keeps that database |
| `make release` | `make signoff` from an empty build folder with sign-off's release bars (`--release`) |
| `make model-test` | the reference model's tests |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make bench` | `signoff` lock, design and bench on the RTL |
| `make mutants` | `signoff` mutants and coverage |
| `make synth scan floorplan place cts grt route final eco eco2 eco3 eco4` | flow stages; `REVISION=revb` for the second outline. `eco` repairs the routed database with extracted parasitics and routes again what it changed, every clock net and the nets beside changed cells (every net where that leaves router markers), as the flow variant `base_eco` (or `revb_eco`); `eco2`, `eco3` and `eco4` are later rounds, each on the round before, with late clock subtrees sped up and the register clock balanced on the extracted tree (`base_eco2` to `base_eco4`); sign-off judges `base_eco4` and `revb_eco4` |
| `make clock-report` | skew, insertion delay, port registers and SRAM lead from the routed database, at the slow and fast corners |
| `make scan-shift`, `make scan-shift-final` | flushes every scan chain of the scan netlist or of the routed netlist |
| `make reset-x` | the four-state reset simulation of the RTL |
| `make scan-shift-selftest`, `make reset-x-selftest` | shows that each check fails on broken copies |
| `make views` | the hand-off views of `REVISION` from its ECO result into `build/views/REVISION/`, read back by `make views-check` (see the Binner integration notes) |
| `make compare` | holds the abstracts of both revisions to the outline revision rules |
| `make views-selftest` | runs the comparison and the view check on the hand-made inputs in `tests/cases/views`, bad ones included |

`build/` holds everything that is built. It can be a link to a cache folder.
A flow stage named on the command line is run again; a stage that a later
one needs is built when it is missing, when the stage before it is newer, or
when the content of the committed files that it reads has changed (their
stamps in `build/flow/stamps/`, `flow/flow.mk`). File dates alone redo
nothing, so a new checkout takes up the build folder as it is.
