First full pass
===============

This pass took the frozen RTL (commit 55fb63a) through the whole flow to GDS
in the base outline, ran the revision B trial to global route, and ran the
sign-off command once in full on the result. Every run used 8 threads for the
base outline and 4 for revision B.

Routing tracks
--------------

From place-4 on, Metal1 to Metal5 carry tracks on the cells' own grid, 0.48 um
across and 0.42 um up, in place of the platform's mixed pitches. Pins then
sit on tracks, and the router's pin access needs no off-track patterns.

Global route walls
------------------

The first global route of this pass (on cts-6, place-4) ran all its 30 extra
iterations and was stopped with 46,694 overflowing vertical tracks, almost all
in gcells with no vertical capacity at all. The gcells lay in rows every
121 um across the whole core width::

  (792.0, 799.2) 363   (1159.2, 1166.4) 364   (1274.4, 1281.6) 363

That pitch is the Metal5 strap pitch of the core grid. Each Metal5 strap lay
along a Metal1 rail of its own net, and ``add_pdn_connect`` between Metal1
and Metal5 put a continuous stack of vias under it, which closed Metal2 to
Metal4 along the strap. The core grid now has no Metal5 straps; the SRAM
grid keeps its own. The global-route capacities in ``flow/fastroute.tcl``
were also found to be read only at the floorplan, so they are set again ahead
of global routing, with 0.3 on Metal2 and Metal3.

.. list-table::
   :header-rows: 1

   * - figure
     - place-4, cts-6
     - place-5, cts-7
   * - Metal2 vertical capacity (gcell tracks)
     - 884,918 before derating
     - 973,551 before derating
   * - overflow after the extra iterations
     - 46,694 (stopped)
     - 0 after 10 extra iterations
   * - setup WNS after placement, ``func`` (ns)
     - -0.935
     - -0.079
   * - setup WNS after the tree, ``func`` (ns)
     - -0.006
     - 0.001

The placement gained as well, since the timing-driven placer no longer
routed around the walls.

Global route
------------

On cts-7 the global route had no overflow::

  Metal2          643713        240307           37.33%             0 /  0 /  0
  Metal3          808101        347893           43.05%             0 /  0 /  0
  Metal4          789688         62890            7.96%             0 /  0 /  0
  Metal5          973642        109086           11.20%             0 /  0 /  0

Repair at global route inserted 157 buffers for slew and capacitance, 89 for
setup and 27 for hold. Antenna repair found 207 violations, and jumpers and
156 diodes left none. Ahead of it, 2,332 diodes were put beside the SRAM
inputs and the gates that the SRAM outputs drive, since the SRAM abstracts
carry no antenna values.

Detailed route and GDS
----------------------

Detailed routing (route-7) took 46 minutes on 8 threads and converged in five
iterations::

  [INFO DRT-0199]   Number of violations = 39419.
  [INFO DRT-0199]   Number of violations = 16348.
  [INFO DRT-0199]   Number of violations = 14975.
  [INFO DRT-0199]   Number of violations = 330.
  [INFO DRT-0199]   Number of violations = 6.
  [INFO DRT-0199]   Number of violations = 0.

Two rounds of antenna repair after it added 55 and 9 diodes, each followed by
an incremental route that ended clean, and the last check found no antenna
violation. Fill cells without decaps were added, then extraction, the final
reports and the GDS. The design area is 2,523,634 um2 (55% of the core,
macros included).

Timing fell apart between global and detailed routing. With global-route
parasitics the worst slack was -0.13 ns; with extracted parasitics the
flow's own final report gives -2.46 ns and a TNS of -108 ns, with 102 slew
and 49 capacitance violations. The worst nets cross the middle row of SRAMs,
which leaves only two 40 um gaps, the west corridor and the east end for
vertical wires between the channels. The detailed router took such nets
well outside their guides: the output of
``u_memory_test/slice_stage_2_q[1]`` has pins within 220 x 446 um and
2,382 um of wire (0.52 pF), and the clock net ``clknet_5_25_0_clk_regs``
reaches one leaf buffer across the row with 2,189 um. Repair at global route
saw neither, so no buffer was put on them.

Clock tree on the routed database
---------------------------------

``make clock-report`` on route-7, with the extracted parasitics, one corner a
session:

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - insertion delay, mean (min to max) (ns)
     - 2.814 (2.468 to 3.442)
     - 1.319 (1.131 to 1.785)
   * - register arrival spread (ns), target 0.250
     - 0.975
     - 0.654
   * - SRAM lead, per pin (ns), target 0.7 to 1.0 at slow
     - 0.837 to 0.922
     - 0.377 to 0.443
   * - port registers, worst from the mean (ns), target 0.250
     - 0.379 (64 over)
     - 0.258 (8 over)
   * - port registers behind a clock gate
     - none
     - none
   * - hold cells (tree and global route, both corners repaired together)
     - 127 + 27
     - 127 + 27

The SRAM lead holds at the slow corner. The spread and the worst port
registers grew from the tree step (0.603 ns and 0.276 ns) with the same long
clock nets.

Revision B trial
----------------

Revision B (design review R12) placed the same scan netlist in the 55%
outline: the core 1,557.36 um tall in place of 1,746.36 um, the west, east
and south pins where the base has them, and the north pins moved down with
the edge. The floorplan check held the pins to the base's placed database and
passed. The run went through the clock tree and global route (revb-7), with
the flow's own repair at each step.

.. list-table::
   :header-rows: 1

   * - figure
     - base (cts-7, grt-7)
     - revision B (revb-7)
   * - starting utilization
     - 48.91%
     - 54.84%
   * - design area after global route (um2)
     - 2,523,286
     - 2,544,545
   * - SRAM lead after the tree (ns)
     - 0.858
     - 0.918
   * - hold cells, tree and global route
     - 127 and 27
     - 183 and 1
   * - global route overflow
     - 0
     - 0
   * - setup WNS at global route, ``func`` (ns)
     - 0.069
     - 0.182
   * - hold WNS at global route, fast (ns)
     - 0.031
     - 0.027

The upper channel of about 205 um placed and routed globally without
overflow::

  Metal2          559577        231806           41.43%             0 /  0 /  0
  Metal3          701028        356074           50.79%             0 /  0 /  0
  Metal4          688924         64070            9.30%             0 /  0 /  0
  Metal5          846167        142963           16.90%             0 /  0 /  0

The setup and hold figures at global route are placement estimates read
with ``flow/report_place.tcl``; revision B was not routed in detail and not
run through sign-off.


First sign-off run
------------------

``signoff run signoff/binner.toml -j 11 --record`` ran every check on
route-7 and its GDS, in both modes, and wrote its figures to
``runs/signoff.csv``. It ran 131 minutes, most of them in the decks. Verdict: ``SIGNOFF FAIL``
with 25 checks passed and drc, slack, clocks and electrical failed::

  SIGNOFF FAIL binner (not signed off): 25 passed; failed: drc, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record
  figures: bench_row_cycles=265 synth_cells=73367 die_area_um2=4.6871e+06 core_area_um2=4.5953e+06 cell_area_um2=1.6401e+06 wire_length_um=5.5763e+06 power_mw=140.49 period_ns=8.51 setup_slack_ns=-3.4654 hold_slack_ns=-0.025303

The pending list was written after this run, so the run judged every miss
as a failure.

The drc check did not finish. The main, front-end, back-end and well rules
and four of the six parts of the extra rules ran to the end with no marker,
but two flat parts of the extra rules (single-threaded KLayout runs) were
still going after two hours, and were stopped so that this pass could land::

  ERROR drc          2 of 3 items passed, 7824 s
          error run: klayout exited with -9

.. list-table::
   :header-rows: 1

   * - class
     - passed
     - failed
   * - function
     - lock, design, bench, coverage, mutants, gatesim
     - none
   * - logic
     - size, equiv, rtl, structure, crossings
     - none
   * - timing
     - corners, parasitics, sdc, constrained, exceptions
     - slack, electrical, clocks
   * - layout
     - placement, macros, grid, routing, antenna, power, ir
     - none
   * - decks
     - lvs
     - drc (stopped, see below)

The failing items::

  fail setup/func/slow_1p08V_125C: -3.4654 ns (at least 0), u_memory_test/select_stage_2_q[3]$_DFF_PN0_/Q to u_memory_test/mbist_rdata[10]$_DFFE_PN0P_/D; 254 of 27675 endpoints miss, by 241.3 ns in all
  fail hold/func/fast_1p32V_m40C: -0.025279 ns (at least 0), link_1.dout[15]$_DFF_PN0_/Q to row_table_0.a_dout[0]$_DFF_PN0_/SCD; 2 of 27675 endpoints miss, by 0.03036 ns in all
  fail slew/func/slow_1p08V_125C: 163 pins over; worst u_memory_test/_1408_/A1 5.458 ns (at most 2.507)
  fail capacitance/func/slow_1p08V_125C: 100 pins over; worst u_memory_test/slice_stage_2_q[1]$_DFF_PN0_/Q 601.1 fF (at most 300)
  fail slew/func/typ_1p20V_25C: 406.82 ps (at most 150), u_edge_table/token_payload_q[28]$_DFFE_PN0P_/CLK; 10 of 13138 pins over

The ``shift`` mode fails only the same two hold endpoints and the same
electrical items. Setup there has 4.536 ns to spare, and hold at the slow
corner 0.050 ns in both modes. Each miss is a row in ``signoff/pending``
with its figure and cause.

The cause common to setup, slew, capacitance and clock slew is the middle
row of SRAMs. The next work is to give the nets that cross it room and
buffers: wider gaps in the row or a wider west corridor, global-route
capacity in the gaps that matches what the detailed router can use, and a
scripted ECO on the routed database with the extracted parasitics
(repair_design, then repair_timing for setup and hold).

Not run or not judged here: detailed routing and sign-off of revision B; an
ECO on route-7; the register skew target, which the clock tree misses by a
factor of four.
