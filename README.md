# threadfin-bin: sparse-strip binner

The binner is the block of the vector graphics accelerator that sorts the
line segments of a path into tiles of 4 x 4 pixels, row by row, and sends the
tile pieces with their backdrop winding to the fine rasterizer. It takes one
segment per beat on a 64-bit AXI4-Stream and sends two pieces per beat on a
128-bit AXI4-Stream. It is one flat block in IHP SG13G2 at 117.5 MHz
(8.51 ns), with eight SRAM macros.

![Routed base outline: eight SRAMs in three rows, logic in the channels](runs/base_routed.png)

The picture is the routed layout of the base outline that run full-15
signed off (the clock trim after the third ECO round), drawn by
`scripts/draw_routed.tcl` (`make routed-picture`); `runs/revb_routed.png`
is revision B's.

You can read the design in `doc/`: the Binner specification, the Binner
interface at the ports, the Design review, the Verification document and the
Binner integration notes. The runs that produced the figures below have their
records in `runs/`.

## Status

No layout of this commit is signed off. Since commit 0e7d82c the flow reads
run-time copies of the SRAM abstracts (below), an input of every flow stage,
so both outlines are laid out again: run full-16, from an empty build
folder, has routed both outlines and run two ECO rounds on each, and
revision B's third round and clock trim; when this commit was made,
the base was in its third round (run record Full-16).

The last signed-off layouts are run full-15's. `make signoff` gave
`SIGNOFF PASS` on the clock trim after the third ECO round of each outline:
base 29 checks passed, revision B 30 with `[frozen]`. Its flow stages ran at
commit 4912fdb, and its own checks, the two sign-off runs, the four-state
reset check and the comparison of the abstracts at commit 5e60545 (run
record Full-15). The RTL and the constraints of that run are this commit's;
its layouts were made with the kit's SRAM abstracts, and revision B's breaks
the stricter antenna deck (Open). The figures below and the hand-off views
are full-15's.

At this commit:

- The flow's antenna check and repair judge each SRAM input with the
  SRAM's own wire behind the pin (commits 0e7d82c and ca2d5cf). The flow
  reads run-time copies of the three SRAM abstracts, written by
  `flow/sram_lef.py` into `build/flow/sram_lef/`, in which each input
  pin's gate area is scaled by (200 - the pin's own ratio - 20) / 200: the
  abstracts state the ratio of the SRAM's own wire (up to 82.4 of the limit
  of 200), which the check does not read. The copies differ from the kit's
  in nothing else, and both sign-off configurations name them as the
  macros' LEF.
- A memory-test read of `mbist_select` 10 to 15 returns zero, as the
  Binner interface states (commit c0964b8). The testbench's memory-test
  run reads each of those selects right after a non-zero word.
- Sign-off's `shift` mode leaves `scan_en` free, with `scan_mode` at 1, and
  times its paths to the scan registers and clock gates at the south budget
  of the 20 ns period (10 ns); `func` holds both at 0 (commit 31355d6).
  Full-15's worst `shift` setup is on `scan_en` to a unit clock gate's
  `SCE`: +3.867 ns on the base, +1.685 ns on revision B. The views include
  a timing model of the `shift` mode, which carries those arcs.
- The register placement orders its registers and nets by name, so global
  placement repeats from run to run (commit 4912fdb).
- The scan shift simulation ends with one capture cycle with 0 in the reset
  register. It passed on both signed-off netlists, and its self-test fails
  a copy whose internal reset follows `scan_en`.

Open:

- The ECO rounds route every clock net again, which moves the register
  spread between the estimate before routing and the routed result (0.187
  to 0.409 ns on revision B's fourth round of eco-18, run record The clock
  trim); the trim shows that keeping the clock wires keeps the balance, but
  the rounds' step is not changed yet, since a change to it redoes every
  round.
- The router's own report marks places on the signed-off databases that
  sign-off's routing, DRC and LVS checks do not. On the base trim it marks
  279 spacing places, all on clock wires under the tree's clock rule, which
  doubles the spacing; each was measured, and none is below the kit's rule
  (smallest gap 0.185 um on Metal1 against 0.18 um), as on eco-19v's trims
  (run record The router's markers after the clock trim). On revision B's
  third round, which its trim kept, it marks 12 shorts on Metal2, each
  between a clock net and a signal net, a kind that eco-19v did not have:
  for 8 boxes the two shapes stand 0.275 um or more apart, for 4 no pair of
  shapes was found, the GDS shows no gap below the rules at any of them,
  and sign-off's LVS extracted no short (run record Full-15, section The
  router's own markers). The scripts that count and measure them
  (`scripts/count_markers.py`, `scripts/measure_markers.py`,
  `scripts/marker_windows.py`) are outside the build and CI; they ran at
  commit 5e60545 on full-15's databases. `make eco4`, a fourth ECO round,
  is outside the signed-off chain; it last ran at commit 2e531f2 (runs
  eco-19 and eco-19 revb).
- Antennas at SRAM inputs. Sign-off's antenna check passed on full-15's
  layouts, but the stricter copy of the kit's deck in sign-off's notes on
  closing (`signoff help closing`), which counts a diode or driver only from
  the layer on which it joins the net, flags gates inside the SRAMs on
  full-15's revision B: a gate of `row_table_0` at a cumulative ratio of
  232.5 up to Metal2, above the 220 that those notes let stand (limit 200),
  and three gates of `row_table_1` at 205 to 207. On the base, one logic
  gate reads 200.24. The flow at this commit judges the SRAM inputs with
  their own wire (Status). On full-16's databases so far (both routed
  outlines and their first and second ECO rounds)
  the same deck flags no gate inside an SRAM. The gates that it flags after
  each ECO round read at most 201.88 (a scan register's input on the base;
  two logic gates at 200.48 and 200.30 on revision B), within the 220
  that may stand (run record Full-16, section The stricter deck on the
  databases so far). The base's routed database had one more, the input of
  a buffer that an SRAM output drives (275.94 up to Metal2), which the
  flow's own check flagged too and the first ECO round's antenna repair
  cleared. The deck has not run on a trimmed layout of this commit, and
  none is signed off.
- Five mutants survive; the verification document argues from the RTL why
  no port can show them. The general draw passes at 26 of 30 only while
  sign-off's proof that sets aside the ingress clock gate's enable stuck at
  1 ends within its 30 s of CPU time. It needs about 26 s at 4 jobs on a
  quiet machine and ran out at 8, so CI and `make signoff` run the mutants
  check alone at 4 jobs. No port shows that mutant while `scan_en` is low;
  the clock gate check (`make clock-gates`) catches it, but only in a build
  that may look inside the block, which sign-off's mutants check cannot use
  (verification document, section Mutants).
- The capture cycle of the scan shift simulation samples five times and
  reads 0 from the SRAM models, so it shows that the capture happens with
  the reset register at 0, not that every captured value is right.
- No release run (`make release`, with sign-off's release bars) has been
  made of this commit's design. Release 1.0 (run record Release 1.0)
  stopped before its end and is not taken up, since its build folder is
  gone and its start commit's RTL is not current.
- CI time. `.ci/run` on a clean clone of commit 00bb8a7 with an empty HOME
  took 18 min 52 s on this machine with nothing beside it (20 min 55 s for
  commit 1a713d8 with one single-threaded DRC job beside it). The aim is 20
  minutes. The scan checks beside the flow include the capture cycle (about
  4 min for the scan netlist and 8 min for the self-test), and the mutants
  check runs alone (6 min).

Sign-off leaves out the kit's extra DRC rules (`[decks] extra_rules =
false`), as a release run does for a block of over 10,000 cells. On route-7
two of their flat parts ran for over 2 h and were stopped, and every part
that finished found no marker. The main rules run in full.

The design is flat, with no hardened partition, so there is no hierarchy to
time flat: sign-off's timing of the one flat layout is the whole check.

## Targets and results

Figures from sign-off on the clock trim after the third ECO round of each
outline (run full-15, `make signoff` with `--record`, flow at commit
4912fdb, sign-off at commit 5e60545; `runs/signoff.csv` is written by that
call) and from the own checks that it ran on them. Global route is
full-15's (route-15), which the ECO rounds start from. The eco-8 column is
the first full pass's ECO result, where the closure began (run records Row
gaps and the routed ECO, and Exact column order and the second closure
pass, section Sign-off by class).

| target | specification | base, eco-8 | base, full-15 | revision B, full-15 |
|---|---|---|---|---|
| verdict | `SIGNOFF PASS` | `SIGNOFF FAIL` | `SIGNOFF PASS` | `SIGNOFF PASS` |
| setup, `func`, slow, extracted | WNS >= 0 | -0.085 ns, 5 endpoints | +0.369 ns | +0.115 ns |
| setup, `shift`, slow | WNS >= 0 | +4.460 ns (`scan_en` held) | +3.867 ns (`scan_en` to a clock gate) | +1.685 ns (`scan_en` to a clock gate) |
| hold, slow | >= 0 | -0.032 ns, 1 endpoint | +0.151 ns | +0.091 ns |
| hold, fast | >= 0 | +0.036 ns | +0.020 ns | +0.032 ns |
| slew, capacitance, fanout | Liberty's and the SDC's | slew 54 pins, capacitance 9 | passed | passed |
| clock-pin slew, typical | at most 150 ps | 240 ps on 5 pins | 81.7 ps | 121.2 ps |
| global route overflow | none | | 0 (route-15) | 0 (route-15 revb) |
| router violations | none | | 0 | 0 |
| DRC main rules, LVS | no marker, every pin on its net | passed, passed | passed, passed | passed, passed |
| antennas, IR drop (3%) | pass | passed | passed; 0.068% | passed; 0.086% |
| register spread | 250 ps | 0.703 ns slow, 0.443 ns fast | 0.234 ns slow, 0.179 ns fast | 0.159 ns slow, 0.137 ns fast |
| port registers | within 250 ps of the mean | 7 over, worst 0.303 ns | worst 0.072 ns slow, 0.132 ns fast | worst -0.070 ns slow, -0.049 ns fast |
| SRAM clock lead, slow | 0.7 to 1.0 ns | | 0.859 to 0.931 ns | 0.813 to 0.854 ns |
| insertion delay, mean | reported | | 3.282 ns slow, 1.480 ns fast | 3.164 ns slow, 1.467 ns fast |
| starting utilization | 49%, revision B nearest 55% | | 48.90% | 54.97% (411 rows) |
| die area | at most 4,687,200 um2 | | 4,687,145 um2 | 4,175,979 um2 |
| revision comparison | pins as required, outlines as required | | passed (`make compare` on the two trimmed abstracts) | |
| power, typical, workload run | reported | | 138.0 mW | 140.0 mW |
| wire | reported | | 5,583,305 um | 5,745,647 um |
| coverage | 90% lines and branches | | 99.90% and 99.86% | the same RTL |
| mutants | 26 of 30 and 14 of 20 | | 26 of 30 and 19 of 20 | the same |
| `bench_row_cycles` | <= 270 | | 267 | the same RTL |
| row bound, every row of every run | within the stated bound | | passed | the same RTL |
| size | at most 1.5 x 62,000 cells (the limit is twice the first plan's 31,000; the Binner specification, section Data flow, gives the synthesized sizes) | | 74,055 synthesized cells (74,050 with buffers and ties aside) | the same scan netlist |
| scan shift, every chain, and capture | no mismatch | | passed on the routed netlist | passed on the routed netlist |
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
| `make views` | the hand-off views of `REVISION` from its signed-off database (the clock trim) into `build/views/REVISION/`, read back by `make views-check` (see the Binner integration notes) |
| `make compare` | holds the abstracts of both revisions to the outline revision rules |
| `make views-selftest` | runs the comparison and the view check on the hand-made inputs in `tests/cases/views`, bad ones included |

`build/` holds everything that is built. It can be a link to a cache folder.
A flow stage named on the command line is run again; a stage that a later
one needs is built when it is missing, when the stage before it is newer, or
when the content of the committed files that it reads has changed (their
stamps in `build/flow/stamps/`, `flow/flow.mk`). File dates alone redo
nothing, so a new checkout takes up the build folder as it is.
