# threadfin-bin: sparse-strip binner

The binner is the block of the vector graphics accelerator that sorts the
line segments of a path into tiles of 4 x 4 pixels, row by row, and sends the
tile pieces with their backdrop winding to the fine rasterizer. It takes one
segment per beat on a 64-bit AXI4-Stream and sends two pieces per beat on a
128-bit AXI4-Stream. It is one flat block in IHP SG13G2 at 117.5 MHz
(8.51 ns), with eight SRAM macros.

![Routed base outline: eight SRAMs in three rows, logic in the channels](runs/base_routed.png)

The picture is the routed layout of run eco-8 (RTL of commit 55fb63a, flow
of commit d8adf4a), drawn by `scripts/draw_routed.tcl` (`make routed-picture`).

You can read the design in `doc/`: the Binner specification, the Binner
interface at the ports, the Design review, the Verification document and the
Binner integration notes. The
runs that produced the figures below have their records in `runs/`.

## Status

The RTL is frozen at commit 55fb63a, with the outline that 49% gives: a die
of 2,651.55 x 1,767.70 um (4,687,145 um2) and a core of 2,631.36 x
1,746.36 um. The specification's RTL freeze section gives both revisions.

The design is not signed off. `make signoff` rebuilt the level in a clean
clone to GDS and ended in `SIGNOFF FAIL`, with 24 checks passed. Setup misses
by 85 ps on 5 endpoints in `func` and hold by 32 ps on one SRAM input at the
slow corner. Slew and capacitance miss on 54 and 9 pins, and 5 clock pins
exceed the clock-pin slew at the typical corner. Routing, DRC, LVS, antennas,
IR drop and every function and logic check pass. The fail was also due to
three rows of `signoff/pending` that nothing failed under any more (the DRC
run and hold at the fast corner). They are removed, each remaining miss
stands in `signoff/pending` with its figure and cause, and a run of slack,
electrical and clocks on the same result with that list reads `OPEN` for
each. The run record Row
gaps and the routed ECO gives the cause of the earlier misses and the fix.

Sign-off leaves out the kit's extra DRC rules (`[decks] extra_rules =
false`), as a release run does for a block of over 10,000 cells. On route-7
two of their flat parts ran for over 2 h and were stopped, and every part
that finished found no marker. The main rules run in full.

`make signoff` ran in a clean clone of commit 0a1ce67 from synthesis through
the detailed route (route-8). Its ECO result then failed the routing check
because the ECO wrote its database after extraction, which drops the
router's patches. After that fix (commit d8adf4a), `make signoff` was run
again in the same clone and rebuilt the ECO stage and everything after it.
The figures below come from that run. Its results, route-8 and eco-8, match
the runs in the working build, which gave the same counts at every step.

Also open:

- Register arrivals spread 0.703 ns at the slow corner against the 250 ps
  target, and 7 port registers are up to 0.303 ns from the mean
  (`make clock-report`, which fails on both).
- One ECO round leaves the misses above, and a trial second round of the
  same step did not clear them. The next step times the nets that the ECO
  makes on their global routes before routing.
- Size: 73,367 synthesized cells against the planned 31,000 (within the
  ceiling of 1.5 x 62,000). The piece sort and the entry sort are most of the
  excess. LANES = 3 would miss the row-time goal.
- Rows after a row with many entering segments print long times (up to 5,301
  cycles), about three times the row-time estimate of the interface.
- Rows where more than eight entries meet in one column leave in free order;
  small text reaches this often.
- Five mutants survive; the verification document argues from the RTL why
  no port can show them.

The design is flat, with no hardened partition, so there is no hierarchy to
time flat: sign-off's timing of the one flat layout is the whole check.

## Targets and results

Figures from `make signoff` on the base outline, run eco-8 (flow of commit
d8adf4a, RTL of commit 55fb63a), unless the run column says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| setup, `func`, slow, extracted | WNS >= 0 | -0.085 ns, TNS -0.125 ns, 5 of 27,675 endpoints | sign-off on eco-8 |
| setup, `shift`, slow, extracted | WNS >= 0 | 4.460 ns, TNS 0 | sign-off on eco-8 |
| hold, `func` and `shift`, slow | >= 0 | -0.032 ns, 1 endpoint | sign-off on eco-8 |
| hold, `func` and `shift`, fast | >= 0 | 0.036 ns | sign-off on eco-8 |
| global route overflow | none | 0 | grt-8 |
| router violations | none | 0 | route-8, eco-8, sign-off `routing` |
| DRC and LVS decks | no marker, every pin on its net | main rules: no marker; extra rules not run; LVS passed | sign-off on eco-8 |
| antennas | none | 0 | sign-off `antenna` |
| IR drop | at most 3% (36 mV) per rail | passed | sign-off `ir` |
| routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, nothing on TopMetal2 | passed | floorplan check, sign-off `routing` |
| SRAM clock lead, slow | 0.7 to 1.0 ns | 0.814 to 0.911 ns | clock report, eco-8 |
| register skew | 250 ps | arrivals spread 0.703 ns (slow), 0.443 ns (fast) | clock report, eco-8 |
| port registers | ungated, within 250 ps of the mean | ungated; worst 0.303 ns, 7 over (slow), 0.210 ns (fast) | clock report, eco-8 |
| insertion delay | reported | 2.753 ns (slow), 1.288 ns (fast), mean | clock report, eco-8 |
| hold cells | reported | 202 after the tree, 13 at global route, 110 in the ECO (both corners together) | cts-8, grt-8, eco-8 |
| slew, capacitance, fanout | Liberty's and the SDC's | slew on 54 pins and capacitance on 9 pins at slow; fanout met | sign-off `electrical` |
| clock-pin slew, typical | at most 150 ps | 240.3 ps on 5 pins | sign-off `clocks` |
| coverage | 90% lines and branches | passed | sign-off `coverage` |
| mutants | 26 of 30 and 14 of 20 | passed; the five survivors are argued in the verification document | sign-off `mutants` |
| `bench_row_cycles` | <= 270 | 265 | sign-off `bench` |
| starting utilization | 49% | 48.91% | place-8 |
| size | about 31,000 cells, at most 1.5 x 62,000 | 73,367 synthesized cells | sign-off `size` |
| power | reported | 140.2 mW | sign-off `power` |
| revision B trial | 55%, upper channel routes globally | 54.84%, 0 overflow, 168 + 84 hold cells | revb-8 |
| revision comparison | west, east and south pins unchanged, north pins in order on the new edge, revision B nearest 55% | pins as required; fails at 54.84% (412 rows), where 411 rows give 54.98% | `make compare`, eco-8 against revb-7 |
| hand-off views | GDS, abstract, timing models at both corners, netlists, SPEF, SDC, pin order | written and read back for the base outline; revision B has its abstract only | `make views`, eco-8 |
| scan shift, every chain | no mismatch | passed on the routed netlist | `make scan-shift-final`, eco-8 |
| four-state reset | no unknown control output | passed | `make reset-x` |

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
| `make signoff` | from a clean build folder: both outlines to GDS with their ECOs (revision B beside the base), for each the floorplan check, the clock report, the scan shift simulation of the routed netlist and its abstract, then the four-state reset check, the comparison of the two abstracts, and the whole `signoff` run on each configuration with its figures recorded |
| `make release` | `make signoff` from an empty build folder with sign-off's release bars (`--release`) |
| `make model-test` | the reference model's tests |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make bench` | `signoff` lock, design and bench on the RTL |
| `make mutants` | `signoff` mutants and coverage |
| `make synth scan floorplan place cts grt route final eco` | flow stages; `REVISION=revb` for the second outline. `eco` repairs the routed database with extracted parasitics and routes it again, as the flow variant `base_eco` (or `revb_eco`) |
| `make eco-incremental` | a trial ECO that reroutes only the nets that it changed; it does not converge yet and is not part of `make signoff` |
| `make clock-report` | skew, insertion delay, port registers and SRAM lead from the routed database, at the slow and fast corners |
| `make scan-shift`, `make scan-shift-final` | flushes every scan chain of the scan netlist or of the routed netlist |
| `make reset-x` | the four-state reset simulation of the RTL |
| `make scan-shift-selftest`, `make reset-x-selftest` | shows that each check fails on broken copies |
| `make views` | the hand-off views of `REVISION` from its ECO result into `build/views/REVISION/`, read back by `make views-check` (see the Binner integration notes) |
| `make compare` | holds the abstracts of both revisions to the outline revision rules |
| `make views-selftest` | runs the comparison and the view check on the hand-made inputs in `tests/cases/views`, bad ones included |

`build/` holds everything that is built. It can be a link to a cache folder.
A flow stage named on the command line is run again; a stage that a later
one needs is built when it is missing.
