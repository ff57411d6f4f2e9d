A release run from an empty build folder, and clip lane 3 across the middle row
===============================================================================

This pass ran ``make release`` once, in an empty build folder of a clean
clone at commit c6cdccd (run full-13), both outlines at 8 threads side by
side, RTL of commit a2a2e60. It read the run where it stood, found why the
base missed at global route, and measured how long each stage takes. The run
was stopped at 00:33 in the first ECO round of both outlines, when the
base's round had left -1.489 ns before its reroute (see Figures by stage),
so it gives no verdict.

What changed since full-12
--------------------------

- ``scan_en`` gets its shift-mode time in the flow constraints only from the
  clock tree on (``::clock_tree_built``), where repair begins. Placement again
  runs with ``scan_en`` at the functional period, as place-10 did; full-12,
  the one fresh placement with the shift time, was 0.39 ns worse than place-10
  at the same netlist.
- ``make signoff`` runs each outline's sign-off as soon as its own flow and
  checks end, the two side by side, and then the four-state reset check and
  the comparison of the abstracts.

Figures by stage
----------------

Flow figures: setup at the slow corner, hold at the fast corner, ``func``
constraints at placement (ideal clocks, placement estimates), the flow
constraints after the tree (propagated clocks; placement estimates after the
tree, the fitted global-route estimates at global route).

.. list-table::
   :header-rows: 1

   * - figure
     - base, full-13
     - revision B, full-13
     - base, route-10 line
   * - setup at detailed placement, ``func``
     - -0.141 ns, TNS -0.762 ns (worst: piece sort ``column1`` to
       ``column0``)
     - -0.171 ns, TNS -1.533 ns
     - -0.192 ns, TNS -5.08 ns (place-10)
   * - register spread after the tree's balance, slow and fast
     - 0.261 ns, 0.237 ns (126 delay cells)
     - 0.391 ns, 0.333 ns (275 delay cells)
     -
   * - SRAM clock lead after the tree's repair
     - 0.866 ns
     - 0.835 ns
     -
   * - setup and hold after the tree's repair
     - +0.072 ns, +0.027 ns
     - -0.008 ns, +0.009 ns
     - +0.077 ns, +0.027 ns (cts-10)
   * - global route overflow
     - 0
     - 0
     - 0
   * - setup at global route, after its repair
     - -0.971 ns, TNS -18.4 ns, 22 endpoints
     - -0.095 ns, 1 endpoint (``s_axis_tvalid`` to ``s_axis_tready``)
     - -0.055 ns (grt-10)
   * - setup after detailed route, extracted: the flow's final report, and
       the ECO step (capacitance scaled by 1.12 as sign-off's slow corner)
     - -1.12 ns, TNS -22.9 ns; -1.823 ns, TNS -38.9 ns
     - -0.14 ns, TNS -0.50 ns; -0.657 ns, TNS -6.03 ns
     - -0.044 ns (route-10, sign-off)
   * - hold after detailed route (ECO step)
     - -0.054 ns
     - +0.011 ns
     - 0.040 ns fast (route-10, sign-off)
   * - first ECO round, before its reroute (ECO step)
     - -1.489 ns, TNS -31.9 ns; 151 cells added, 112 resized
     - stopped before its report
     - 

The base's placement did not repeat place-10 either (-0.141 against
-0.192 ns, with other worst paths), although no input of the floorplan and
placement differs from place-10's but the file that carries the guard; the
cause was not found. The two placements are therefore different draws, and
the base's went wrong at global route for the reason below.

Clip lane 3 across the middle row
---------------------------------

All 22 failing endpoints at global route are clip lane 3's
``remainder0`` registers, launched by its ``edge_column[0]``. The lanes sit
in the upper channel east of x = 1,450 um, above ``row_table_1``. Lanes 0 to
2 have 5 cells each below the middle row (row M) and lane 3 has 629 below
it and 2,308 above it, within the x span of row M's macros, in the global
placement. The table counts each lane's cells by height in the globally
routed database (read by a scratch script):

.. list-table::
   :header-rows: 1

   * - cells at global route
     - below row M (y < 919 um)
     - beside ``row_table_1`` (919 to 1,056 um)
     - 1,056 to 1,111 um
     - above row M
   * - ``gen_lane[0]``
     - 5
     - 7
     - 212
     - 2,926
   * - ``gen_lane[3]``
     - 629
     - 32
     - 515
     - 1,974

The worst path crosses ``row_table_1`` three times. Row M's macros block
Metal1 to Metal4 and Metal5 runs east-west, so a north-south wire goes round
through the gap at x = 1,331 to 1,451 um:

- ``edge_column[0]`` at (1,858, 873) um below the row, through ``_4244_``
  (``sg13g2_nor2_2``, 178 fF, 0.93 ns) up to ``_4245_`` (``sg13g2_nand4_1``
  at 1,756, 1,074 um above the row: 1.74 ns, slew 1.58 ns);
- back down through a repair buffer ``wire42254`` in the gap at x = 1,401 um
  to ``_4254_`` at (1,766, 900) um;
- after eleven short stages, ``_4595_`` (``sg13g2_a22oi_1`` at 1,748, 900
  um: 182 fF, 1.82 ns, slew 2.34 ns) up to ``_4596_`` at (1,813, 1,085) um
  and ``remainder0[6]`` at (1,826, 1,142) um.

The three long stages take about 5 ns of the path's 8.2 ns. The lane's
registers that sit below the row are those whose next state the strip
emitter's back-pressure enables, which comes from the lower channel.

Three trials on full-13's floorplan, judged at placement or global route;
the first two did not help:

- A placement region for the four lanes in the upper channel's east part
  (x 1,461 to 2,630 um, y 1,066 to 1,556 um), given to the global placer as
  the group of a power domain (the only region it honours): the placer
  counted every fixed cell of the core against the region (utilization
  -46%) and stopped on divergence (GPL-0307).
- Lane 3's 644 cells below row M mirrored across it after global placement,
  then resized and legalized as the flow does: setup at detailed placement
  -1.489 ns, now on the strip emitter's ``skid_valid`` to lane 3's
  ``edge_column`` and ``left_end_x`` registers. The crossing moves to the
  back-pressure path rather than going away.

- No cell between ``row_table_1`` and ``row_table_0`` (x 1,451 to 2,154 um,
  y 1,056 to 1,620 um) during global placement only: a placement blockage
  made before it and removed after it (run exp-block, 8 threads, on
  full-13's floorplan). Lane 3 moved whole into the lower channel (3,123
  cells below row M's height, 27 beside its east end), lanes 0 and 1 went
  mostly to the open column east of row M, and lane 2 split instead (280
  cells below row M and 1,464 above it within its span). Setup at detailed
  placement read -0.587 ns, on the piece sort's ``column1`` to
  ``jump_heads``, which the lanes now crowd. After the tree (+0.102 ns,
  spread 0.232 ns slow and 0.247 ns fast) the global route had no overflow
  and read -0.249 ns, TNS -0.26 ns, on one path (``u_entry_sort``
  ``descriptor_read[0]`` to ``active_1``'s ``A_MEN``), with the next at
  -0.011 ns on lane 1 (the flow's global-route estimate, read by a scratch
  script), against full-13's -0.971 ns and TNS -18.4 ns.

The third is now in the flow (commit e767b19): ``flow/place_registers.tcl``
blocks the space between ``row_table_1`` and ``row_table_0``, rounded down to
whole microns, before global placement, and ``flow/connect_supplies.tcl``
removes the blockage after it. On the base this is exp-block's box; on
revision B it is x 1,451 to 2,154 um, y 956 to 1,427 um. Revision B has not
been placed with it, and neither outline has been routed with it. The
architecture puts the clip lanes in the lower channel; in full-13 the placer
put them in the upper one, so that the lane outputs and the back-pressure
cross row M; with the blockage lane 3 lies below row M and lanes 0 and 1
east of it, but lane 2 still spans it.

Time
----

Elapsed time of each step in full-13 (the flow's logs), with both outlines
running side by side on 15 cores:

.. list-table::
   :header-rows: 1

   * - step
     - base
     - revision B
   * - synthesis and scan insertion (shared)
     - 3 min
     -
   * - floorplan
     - 2 min
     - 3 min
   * - global placement
     - 15 min
     - 13 min
   * - resizing and detailed placement
     - 8 min
     - 10 min
   * - clock tree with its balance and repair
     - 13 min
     - 19 min
   * - global route with its repair
     - 24 min
     - 29 min
   * - detailed route with the flow's antenna repair, which routes again
       after each repair
     - 131 min (the first detailed route 77 min of it)
     - 112 min
   * - final reports with extraction, and GDS
     - 12 min
     - 12 min

Every ECO round routes every signal net again (run record Row gaps and the
routed ECO says why), so each round costs about as much as the first
detailed route and its antenna repair, about 1.5 to 2 h here, with the two
outlines sharing the machine. From the empty build folder to the routed GDS, full-13 took 3 h 31 min
(base) and 3 h 50 min (revision B); four rounds and the two sign-off runs
would come to about 11 h from an empty build folder, longer than the
machine stayed up.

What this does not show
-----------------------

- No verdict: full-13 was stopped in its first ECO round. Its build folder
  was kept outside the checkout.
- The first round's repair took the base from -1.823 to -1.489 ns before its
  reroute; with gains of that size, four rounds would not close it, and the
  rounds after it were not run. Revision B's round did not reach its report.
- Why the base's placement differs from place-10's.
- The blockage is one trial on one outline, judged at global route; with
  it the base's placement read -0.587 ns on the piece sort, lane 2 still
  spans row M, and no route, ECO or sign-off has run with it.
