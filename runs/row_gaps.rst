Row gaps and the routed ECO
===========================

This pass widened the gaps of the SRAM rows N and M from 40 to 120 um, routed
the base outline again (place-8 to route-8), and added a timing ECO on the
routed database (eco-8). The RTL is the frozen one of commit 55fb63a, and
every run used 8 threads.

Cause
-----

In run route-7 the worst paths ran through nets of 350 to 600 fF that no
repair had buffered, for example::

     1  405.2320    5.4424    4.1405   13.5239 v u_memory_test/_1390_/Y (sg13g2_nand3_1)

The net of ``u_memory_test/_1390_`` joins two pins 29 x 219 um apart, one
below row M and one above it, next to the gap between ``link_1`` and
``row_table_1``. Its global route in grt-7 already took 1,958 um: along
Metal5 to the east end of ``row_table_1`` at x = 2,030 um, up past the row
and back west. Counting the vertical global-route segments that cross the
middle of row M gave the reason:

.. list-table::
   :header-rows: 1

   * - place (y = 1,000 um)
     - Metal2, grt-7
     - Metal4, grt-7
     - Metal2, grt-8
     - Metal4, grt-8
   * - gap between ``seg_store_1`` and ``link_1``
     - 45
     - 53
     - 76
     - 128
   * - gap between ``link_1`` and ``row_table_1``
     - 57
     - 62
     - 60
     - 128
   * - west corridor
     - 145
     - 112
     - 136
     - 51
   * - east of row M
     - 831
     - 375
     - 559
     - 250

A 40 um gap has about 83 tracks on each vertical layer, fewer after the
capacity adjustment of 0.3 on Metal2 and 0.15 on Metal4 and the supply vias
of its two TopMetal1 straps, so both gaps were full. The global router
reported no overflow because it sent the rest round the east end of the row.
Repair at global route left these nets unbuffered, and the project's own
report at that stage, which uses placement estimates, did not show their
length either. The clock tree was hit in
the same way: ``clknet_5_25_0_clk_regs`` fed one leaf buffer across the row
over 2,189 um.

Fix
---

``flow/floorplan.tcl`` now places rows N and M with 120 um between the
macros, and the gaps keep soft blockages, so that they carry wires rather
than cells. The die and the core are unchanged, and the rows still end well
inside the core (``row_table_1`` at x = 2,154 um of 2,641 um). Global route
then took about 200 vertical segments through each gap, with no overflow,
and a total of 7,176,124 um of wire.

.. list-table::
   :header-rows: 1

   * - figure
     - route-7
     - route-8
   * - setup WNS at global route, ``func``, estimates (ns)
     - 0.069
     - 0.028
   * - detailed route
     - 46 min, 0 violations
     - 46 min, 0 violations
   * - routed wire (um)
     - 5,576,300 (sign-off figure)
     - 5,452,561 (router)
   * - setup WNS, ``func``, slow, extracted (ns)
     - -3.465 (sign-off)
     - -0.908 (ECO step, before repair)
   * - setup TNS, ``func``, slow, extracted (ns)
     - -241.3 (sign-off)
     - -14.5 (ECO step, before repair)
   * - register arrival spread, slow (ns)
     - 0.975
     - 0.703
   * - port registers over 250 ps, slow
     - 64, worst 0.379 ns
     - 7, worst 0.302 ns

The route-8 figures before the ECO come from the ECO step's own timing,
which extracts the database with the flow's rules and scales the
capacitance by 1.12 for the slow corner and 0.88 for the fast one. On
route-7 that timing gave exactly sign-off's WNS and TNS (-3.465 and
-241.293 ns).

ECO on the routed database
--------------------------

``flow/eco.tcl`` (``make eco``) reads the routed database, extracts it, and
repairs slew, capacitance, setup with a margin of 50 ps, and hold with the
flow's margin of 30 ps. New nets are timed with wire-load estimates until
the next extraction. Only new and resized cells are legalized, and global
routing takes up the changed nets incrementally.

The first version removed the wires of the changed nets only and left the
rest to the router. On route-7 the router then stopped on wires that reach
SRAM and port pins off its grid, which come back from the database as
non-orthogonal segments::

  [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(201.36, 1110.655) end=(201.6, 1112.58), layer Metal2 on net net489

With those nets rerouted as well, it assigned tracks to every net while
the old wires stayed, and its first iteration found 972,834 violations. The
step now removes every signal wire and routes the whole design again from
the global route, which takes as long as the first detailed route.

On route-8 the repair added 76 buffers for 62 slew and 50 capacitance
violations, resized 20 cells for setup and added 110 hold buffers.

The sign-off run on that first ECO result (its database written after the
last extraction) failed ``routing`` with 17,488 Metal2, 1,499 Metal3 and 337
Metal4 pieces under the minimum area, which route-7 did not have::

  fail rules/Min_Area/Metal2: 17488 in .../routing/violations.txt: active_0.bist_addr[7] at 1729.920 225.120 um, ...
  note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The flow's own final step writes its database ahead of extraction, so the
ECO step now does the same. The same run gave, for the timing that does not
depend on the patches:

.. list-table::
   :header-rows: 1

   * - sign-off item
     - route-7
     - eco-8, first version
   * - setup, ``func``, slow (ns)
     - -3.465, TNS -241.3, 254 endpoints
     - -0.085, TNS -0.125, 5 endpoints
   * - hold, slow (ns)
     - 0.050
     - -0.032, 1 endpoint (``u_memory_test/wdata_q[5]`` to ``active_1`` ``A_BIST_DIN[53]``)
   * - hold, fast (ns)
     - -0.025, 2 endpoints
     - met
   * - slew, slow
     - 163 pins, up to 5.458 ns
     - 54 pins, up to 3.728 ns
   * - capacitance, slow
     - 100 pins, up to 601 fF
     - 9 pins, up to 85 fF (``active_1`` ``A_DOUT[50]``, limit 64 fF)
   * - clock-pin slew, typical
     - 406.8 ps on 10 pins
     - 240.3 ps on 5 pins
   * - port registers (sign-off, 500 ps with macros)
     - passed
     - passed, worst 0.316 ns at slow

Sign-off of eco-8
-----------------

``make signoff`` in a clean clone ran synthesis, scan, the base outline to
route-8 and the revision B trial at commit 0a1ce67. After the fix above it
was run again in that clone at commit d8adf4a, which rebuilt the ECO stage,
its GDS, the own checks and the sign-off run. Every count of the working
build's runs came out the same (39,216 router violations in the first
iteration of route-8, -0.908 ns before the ECO, 186 cells added and 19
resized by it). The run ended::

  SIGNOFF FAIL binner (not signed off): 24 passed; failed: drc, slack; open: clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record
  figures: bench_row_cycles=265 synth_cells=73367 die_area_um2=4.6871e+06 core_area_um2=4.5953e+06 cell_area_um2=1.6472e+06 wire_length_um=5.4581e+06 power_mw=140.2 period_ns=8.51 setup_slack_ns=-0.084556 hold_slack_ns=-0.031725 timed_endpoints=68837 exceptions=2 excepted_endpoints=0

``drc`` failed only on its pending row, since the main rules found no marker
(the extra rules were left out). ``slack`` failed on the two pending rows for
hold at the fast corner, which now passes (0.036 ns), and on hold at the
slow corner, new at -0.032 ns on one SRAM input. ``routing`` passed, with
the router's patches kept. With the pending list brought up to date,
``signoff run --only slack,electrical,clocks`` on the same result read
``OPEN`` for all three.

.. list-table::
   :header-rows: 1

   * - figure
     - route-7
     - eco-8
   * - setup, ``func``, slow (ns)
     - -3.465, TNS -241.3, 254 endpoints
     - -0.085, TNS -0.125, 5 endpoints
   * - setup, ``shift``, slow (ns)
     - 4.536
     - 4.460
   * - hold, slow (ns)
     - 0.050
     - -0.032, 1 endpoint
   * - hold, fast (ns)
     - -0.025, 2 endpoints
     - 0.036
   * - slew, slow
     - 163 pins, up to 5.458 ns
     - 54 pins, up to 3.728 ns
   * - capacitance, slow
     - 100 pins, up to 601 fF
     - 9 pins, up to 85 fF
   * - clock-pin slew, typical
     - 406.8 ps on 10 pins
     - 240.3 ps on 5 pins
   * - routed wire (um)
     - 5,576,300
     - 5,458,080
   * - power (mW)
     - 140.5
     - 140.2
   * - DRC, main rules
     - no marker
     - no marker
   * - register arrival spread, slow and fast (ns)
     - 0.975 and 0.654
     - 0.703 and 0.443
   * - port registers, worst from the mean, slow (ns)
     - 0.379, 64 over 250 ps
     - 0.303, 7 over 250 ps
   * - SRAM lead, slow (ns)
     - 0.837 to 0.922
     - 0.814 to 0.911
   * - hold cells
     - 127 (tree) and 27 (global route)
     - 202 (tree), 13 (global route) and 110 (ECO)

The worst setup paths left are logic in ``u_piece_sort`` (``column1`` to
``jump_heads``, 23 cells after the register), the edge table's walk into
``u_entry_sort`` and the merge's key select into ``active_1``. The ECO's
setup repair had reported none of them left, only a scan-enable path under
the flow's constraints, since the nets it had just made were timed on
wire-load estimates. The slew misses are the memory-test write data at the
SRAMs' BIST inputs, which allow 0.6 ns, and the ingress clock-gate enable
(``u_ingress/_15012_`` into ``_16_``). That net was in the slew list before
the ECO as well, and ``repair_design`` left it for a reason not yet found. A
trial second round of the same step on the eco-8 result (4 threads, in
the working build only, not signed off) went from 59 to 38 slew and from 9 to
10 capacitance pins in the step's own timing, and left setup at -0.102 ns and
hold at -0.010 ns under the flow's constraints, with the same ingress enable
net on top. So another identical round is not enough. The next step is to
time the new nets on their global routes before routing, and to find why
that net is left.

Revision B was placed again with the 120 um gaps (revb-8): global route had
no overflow, the tree and global route added 168 and 84 hold cells, and the
SRAM lead after the tree was 0.920 ns. Its setup WNS at global route was
0.272 ns and hold 0.030 ns (``func``, placement estimates).

Not run in this pass: the kit's extra DRC rules, the density rules, and
sign-off of revision B.
