# threadfin-bin: sparse-strip binner

The binner is the block of the vector graphics accelerator that sorts the
line segments of a path into tiles of 4 x 4 pixels, row by row, and sends the
tile pieces with their backdrop winding to the fine rasterizer. It takes one
segment per beat on a 64-bit AXI4-Stream and sends two pieces per beat on a
128-bit AXI4-Stream. It is one flat block in IHP SG13G2 at 117.5 MHz
(8.51 ns), with eight SRAM macros.

![Routed base outline: eight SRAMs in three rows, logic in the channels](runs/base_routed.png)

The picture is the routed layout of run eco-19t on the base outline (the
clock trim of the third ECO round, which eco-19v signed off; RTL of commit
a2a2e60, before the changes under Status), drawn by
`scripts/draw_routed.tcl` (`make routed-picture`).

You can read the design in `doc/`: the Binner specification, the Binner
interface at the ports, the Design review, the Verification document and the
Binner integration notes. The runs that produced the figures below have their
records in `runs/`.

## Status

The design at this commit is not signed off. After the last sign-off
(eco-19v, below) the RTL, the constraints and the flow changed:

- The memory test carries out a read of `mbist_select` 10 to 15, which
  returns zero as the Binner interface states; before, it left `mbist_rdata`
  unchanged (commit c0964b8). The testbench's memory-test run reads each of
  those selects right after a non-zero word and fails on the old RTL.
- Sign-off's `shift` mode leaves `scan_en` free, with `scan_mode` at 1, so
  its paths to the scan registers and clock gates are timed at the south
  budget of the 20 ns period (10 ns); before, both modes held it by case
  analysis and no sign-off mode timed it (commit 31355d6). The views step
  writes a timing model of the `shift` mode as well, which carries those
  arcs (commit fa44167); it has not run yet.
- The register placement orders its registers and nets by name, so global
  placement repeats from run to run (commit 4912fdb; run record Release 1.0,
  section on where the run parts from the earlier chain).
- The scan shift simulation ends with one capture cycle with 0 in the reset
  register (commit fa89255). It passes on the scan netlist, and its
  self-test fails a copy whose internal reset follows `scan_en`.

Run full-15 lays both outlines out again from these files: `make signoff`
from an empty build folder at commit 4912fdb, taken up again after each stop
of the machine (run record Full-15). At this stop both outlines have their
trimmed databases after three ECO rounds (setup +0.369 and +0.115 ns, hold
+0.036 and +0.032 ns, as the trim step reads them), and their own checks
passed: floorplan checks, clock reports (register spread 0.234 and 0.159 ns
slow), and the scan shift with the capture cycle on both routed netlists.
Sign-off has not run on them yet.

The last sign-off was of the RTL of commit a2a2e60 with `scan_en` held in
both modes: `make signoff` at commit 1005447 (run eco-19v) gave `SIGNOFF
PASS` on the clock trim of the third ECO round of each outline (base 28
checks passed, revision B 29 with `[frozen]`), setup +0.190 and +0.022 ns,
hold +0.048 and +0.062 ns. Its figures stay in the table below until
full-15 replaces them; its databases are no longer on the machine. Release
1.0 (run record Release 1.0) stopped before its end and is not taken up,
since its build folder is gone and its start commit's RTL is not current.

Open:

- Full-15's sign-off of both outlines, the comparison of its abstracts and
  its views (see above). Until it runs, no sign-off has timed `scan_en`.
- The ECO rounds route every clock net again, which moves the register
  spread between the estimate before routing and the routed result (0.187 to
  0.409 ns on revision B's fourth round); the trim shows that keeping the
  clock wires keeps the balance, but the rounds' step is not changed yet,
  since a change to it redoes every round.
- On eco-19v's trimmed databases the router marked 229 (base) and 262
  (revision B) places on clock wires that the trim kept, 0 on nets that it
  routed. Each box was measured, and none is a violation of the kit's
  rules: the router checks the kept pieces against the tree's clock rule,
  which doubles the spacing, although it had tapered them to the kit's
  spacing when it routed them (run record The router's markers after the
  clock trim). The scripts that counted and measured them
  (`scripts/count_markers.py`, `scripts/measure_markers.py`,
  `scripts/marker_windows.py`) are outside the build and CI and ran at
  commit ea2b634; `make eco4` is outside the signed-off chain.
- Five mutants survive; the verification document argues from the RTL why
  no port can show them. The general draw passes at 26 of 30 only while
  sign-off's proof that sets aside the ingress clock gate's enable stuck at
  1 ends within its 30 s of CPU time. It needs about 26 s at 4 jobs on a
  quiet machine and ran out at 8, so CI and `make signoff` run the mutants
  check alone at 4 jobs. No port shows that mutant while `scan_en` is low;
  the clock gate check (`make clock-gates`) catches it, but only in a build
  that may look inside the block, which sign-off's mutants check cannot use
  (verification document, section Mutants).
- CI time. `.ci/run` on a clean clone of commit c08d291 with an empty HOME
  took 19 min 33 s on this machine with nothing beside it, within the 20
  minutes aimed at; the landing of commit 6ffb330 had taken 29 min 32 s on
  the machine before. The scan checks beside the flow now include the
  capture cycle (about 4 min for the scan netlist and 8 min for the
  self-test), and the mutants check runs alone (6 min).

Sign-off leaves out the kit's extra DRC rules (`[decks] extra_rules =
false`), as a release run does for a block of over 10,000 cells. On route-7
two of their flat parts ran for over 2 h and were stopped, and every part
that finished found no marker. The main rules run in full.

The design is flat, with no hardened partition, so there is no hierarchy to
time flat: sign-off's timing of the one flat layout is the whole check.

## Targets and results

Figures from sign-off on the clock trim of the third ECO round of each
outline (run eco-19v, `make signoff` at commit 1005447, with `--record`) and
from the own checks that it ran on them; the eco-8
column is the first full pass's ECO result, where the closure began (run
records Row gaps and the routed ECO, and Exact column order and the second
closure pass, section Sign-off by class). Global route is full-14's (grt-14),
which the ECO rounds and the trim start from. RTL of commit a2a2e60, with
`scan_en` held in both sign-off modes, so the `shift` row does not time it;
none of these figures is of the design at this commit.

| target | specification | base, eco-8 | base, eco-19v | revision B, eco-19v |
|---|---|---|---|---|
| verdict | `SIGNOFF PASS` | `SIGNOFF FAIL` | `SIGNOFF PASS` | `SIGNOFF PASS` |
| setup, `func`, slow, extracted | WNS >= 0 | -0.085 ns, 5 endpoints | +0.190 ns | +0.022 ns |
| setup, `shift`, slow | WNS >= 0 | +4.460 ns | +4.526 ns | +4.426 ns |
| hold, slow | >= 0 | -0.032 ns, 1 endpoint | +0.170 ns | +0.167 ns |
| hold, fast | >= 0 | +0.036 ns | +0.048 ns | +0.062 ns |
| slew, capacitance, fanout | Liberty's and the SDC's | slew 54 pins, capacitance 9 | passed | passed |
| clock-pin slew, typical | at most 150 ps | 240 ps on 5 pins | 64.7 ps | 71.7 ps |
| global route overflow | none | | 0 (grt-14) | 0 (grt-14 revb) |
| router violations | none | | 0 | 0 |
| DRC main rules, LVS | no marker, every pin on its net | passed, passed | passed, passed | passed, passed |
| antennas, IR drop (3%) | pass | passed | passed; 0.088% | passed; 0.089% |
| register spread | 250 ps | 0.703 ns slow, 0.443 ns fast | 0.188 ns slow, 0.159 ns fast | 0.199 ns slow, 0.181 ns fast |
| port registers | within 250 ps of the mean | 7 over, worst 0.303 ns | worst 0.090 ns slow, 0.098 ns fast | worst 0.089 ns slow, -0.041 ns fast |
| SRAM clock lead, slow | 0.7 to 1.0 ns | | 0.883 to 0.937 ns | 0.886 to 0.936 ns |
| insertion delay, mean | reported | | 3.186 ns slow, 1.440 ns fast | 3.393 ns slow, 1.568 ns fast |
| starting utilization | 49%, revision B nearest 55% | | 48.89% | 54.96% (411 rows) |
| die area | at most 4,687,200 um2 | | 4,687,145 um2 | 4,175,979 um2 |
| revision comparison | pins as required, outlines as required | | passed (`make compare` on the two trimmed abstracts) | |
| power, typical, workload run | reported | | 144.7 mW | 138.1 mW |
| wire | reported | | 5,590,351 um | 5,870,549 um |
| coverage | 90% lines and branches | | 99.90% and 99.86% | the same RTL |
| mutants | 26 of 30 and 14 of 20 | | 26 of 30 and 19 of 20 | the same RTL |
| `bench_row_cycles` | <= 270 | | 267 | the same RTL |
| row bound, every row of every run | within the stated bound | | passed | the same RTL |
| size | at most 1.5 x 62,000 cells (the limit is twice the first plan's 31,000; the Binner specification, section Data flow, gives the synthesized sizes) | | 73,882 synthesized cells | the same scan netlist |
| scan shift, every chain | no mismatch | | passed on the routed netlist | passed on the routed netlist |
| four-state reset | no unknown control output | | passed (`make reset-x`) | the same RTL |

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
| `make ci` | the test command: model tests, the committed cases against the model, the view checks on their test inputs, `signoff` lock, design and bench, the four-state reset check, the clock gate check, mutants and coverage (alone, at 4 jobs), the flow through global placement with its floorplan and scan checks, the scan shift simulation of the scan netlist, and `signoff --early` on the placed database |
| `make signoff` | from a clean build folder: both outlines to GDS with three ECO rounds and the clock trim (revision B beside the base), for each the floorplan check, the clock report, the scan shift simulation of the routed netlist, its abstract, then, once both flows have ended, the whole `signoff` run on each configuration with its figures recorded (one after the other), then the four-state reset check and the comparison of the two abstracts. From an empty build folder it takes longer than the machine stays up (run record A release run from an empty build folder, and clip lane 3 across the middle row); run again on a build folder that it left, from the same or a new checkout, it takes up the stages whose inputs are unchanged and runs the rest. From the second ECO round on, a round whose source already meets every limit keeps that database, and so does a trim that finds nothing to change |
| `make release` | `make signoff` with sign-off's release bars (`--release --record`), started in an empty build folder from a checkout with no uncommitted change; it writes its start commit to `build/release/start_commit` and each start and end to `build/release/runs.log`. Run again on that build folder after a stop, it takes the run up only if the checkout differs from the start commit in `runs/`, `doc/` and `README.md` alone, and otherwise stops and names the files |
| `make model-test` | the reference model's tests |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make bench` | `signoff` lock, design and bench on the RTL |
| `make mutants` | `signoff` mutants and coverage |
| `make synth scan floorplan place cts grt route final eco eco2 eco3 eco4 trim` | flow stages; `REVISION=revb` for the second outline. `eco` repairs the routed database with extracted parasitics and routes again what it changed, every clock net and the nets beside changed cells (every net where that leaves router markers), as the flow variant `base_eco` (or `revb_eco`); `eco2`, `eco3` and `eco4` are later rounds, each on the round before, with late clock subtrees sped up and the register clock balanced on the extracted tree (`base_eco2` to `base_eco4`); `trim` takes out or speeds up the single-register delay cells behind late registers of the third round, repairs the last slew and capacitance pins and routes only what it changed (`base_trim`); sign-off judges `base_trim` and `revb_trim`, and `eco4` is outside that chain |
| `make clock-report` | skew, insertion delay, port registers and SRAM lead from the routed database, at the slow and fast corners |
| `make scan-shift`, `make scan-shift-final` | flushes every scan chain of the scan netlist or of the routed netlist, then captures once with 0 in the reset register and unloads |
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
