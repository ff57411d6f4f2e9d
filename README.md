# threadfin-bin: sparse-strip binner

The binner is the block of the vector graphics accelerator that sorts the
line segments of a path into tiles of 4 x 4 pixels, row by row, and sends the
tile pieces with their backdrop winding to the fine rasterizer. It takes one
segment per beat on a 64-bit AXI4-Stream and sends two pieces per beat on a
128-bit AXI4-Stream. It is one flat block in IHP SG13G2 at 117.5 MHz
(8.51 ns), with eight SRAM macros.

![Routed base outline: eight SRAMs in three rows, logic in the channels](runs/base_routed.png)

The picture is the routed layout of run route-7 (RTL of commit 55fb63a),
drawn by `scripts/draw_layout.py`.

You can read the design in `doc/`: the Binner specification, the Binner
interface at the ports, the Design review and the Verification document. The
runs that produced the figures below have their records in `runs/`.

## Status

The RTL is frozen at commit 55fb63a, with the outline that 49% gives: a die
of 2,651.55 x 1,767.70 um (4,687,145 um2) and a core of 2,631.36 x
1,746.36 um. The specification's RTL freeze section gives both revisions.

The design is not signed off. The first full pass reached GDS with a clean
router, LVS, antenna and IR-drop result, and the sign-off run ended in
`SIGNOFF FAIL`. It misses setup by 3.47 ns in `func`, hold by 25 ps at the
fast corner, the slew and capacitance limits and the clock-pin slew, and two
parts of the decks' extra rules were stopped unfinished after 2 h. Nets that
cross the middle row of SRAMs were routed far outside their global routes, so
repair at global route never saw them. Each
miss stands in `signoff/pending` with its figure and cause, and the run
record First full pass gives the diagnosis.

Also open:

- Register arrivals spread 0.975 ns against the 250 ps target, and port
  registers reach 0.379 ns from the mean at the slow corner.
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

Figures from run route-7 with the flow of commit 20c7373 (RTL of commit 55fb63a), base
outline, unless the run column says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| setup, `func`, slow, extracted | WNS >= 0 | -3.465 ns, TNS -241.3 ns, 254 of 27,675 endpoints | sign-off on route-7 |
| setup, `shift`, slow, extracted | WNS >= 0 | 4.536 ns, TNS 0 | sign-off on route-7 |
| hold, `func` and `shift`, slow | >= 0 | 0.050 ns | sign-off on route-7 |
| hold, `func` and `shift`, fast | >= 0 | -0.025 ns, 2 endpoints | sign-off on route-7 |
| global route overflow | none | 0 | grt-7 |
| router violations | none | 0 after 5 iterations | route-7, sign-off `routing` |
| DRC and LVS decks | no marker, every pin on its net | no marker in the rules that finished, two parts of the extra rules stopped after 2 h; LVS passed | sign-off on route-7 |
| antennas | none | 0 | sign-off `antenna` |
| IR drop | at most 3% (36 mV) per rail | passed | sign-off `ir` |
| routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, nothing on TopMetal2 | passed | floorplan check, sign-off `routing` |
| SRAM clock lead, slow | 0.7 to 1.0 ns | 0.837 to 0.922 ns | clock report, route-7 |
| register skew | 250 ps | arrivals spread 0.975 ns (slow), 0.654 ns (fast) | clock report, route-7 |
| port registers | ungated, within 250 ps of the mean | ungated; worst 0.379 ns (slow), 0.258 ns (fast) | clock report, route-7 |
| insertion delay | reported | 2.814 ns (slow), 1.319 ns (fast), mean | clock report, route-7 |
| hold cells | reported | 127 after the tree, 27 at global route (both corners together) | cts-7, grt-7 |
| slew, capacitance, fanout | Liberty's and the SDC's | slew and capacitance fail at every corner (163 and 100 pins at slow) | sign-off `electrical` |
| clock-pin slew, typical | at most 150 ps | 406.8 ps on 10 pins | sign-off `clocks` |
| coverage | 90% lines and branches | passed | sign-off `coverage` |
| mutants | 26 of 30 and 14 of 20 | passed; the five survivors are argued in the verification document | sign-off `mutants` |
| `bench_row_cycles` | <= 270 | 265 | sign-off `bench` |
| starting utilization | 49% | 48.91% | place-5 |
| size | about 31,000 cells, at most 1.5 x 62,000 | 73,367 synthesized cells | sign-off `size` |
| revision B trial | 55%, upper channel routes globally | 54.84%, 0 overflow, 184 hold cells | revb-7 |
| scan shift, every chain | no mismatch | passed on the routed netlist | `make scan-shift-final` |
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
| `make ci` | the test command: model tests, the committed cases against the model, `signoff` lock, design and bench, mutants and coverage, the four-state reset check, the flow through global placement with its floorplan and scan checks, the scan shift simulation of the scan netlist, and `signoff --early` on the placed database |
| `make signoff` | from a clean build folder: the base outline to GDS, the clock report, the scan shift simulation of the routed netlist, the revision B trial to global route, and the whole `signoff` run with its figures recorded |
| `make model-test` | the reference model's tests |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make bench` | `signoff` lock, design and bench on the RTL |
| `make mutants` | `signoff` mutants and coverage |
| `make synth scan floorplan place cts grt route final` | flow stages; `REVISION=revb` for the second outline |
| `make clock-report` | skew, insertion delay, port registers and SRAM lead from the routed database, at the slow and fast corners |
| `make scan-shift`, `make scan-shift-final` | flushes every scan chain of the scan netlist or of the routed netlist |
| `make reset-x` | the four-state reset simulation of the RTL |
| `make scan-shift-selftest`, `make reset-x-selftest` | shows that each check fails on broken copies |

`build/` holds everything that is built. It can be a link to a cache folder.
A flow stage named on the command line is run again; a stage that a later
one needs is built when it is missing.
