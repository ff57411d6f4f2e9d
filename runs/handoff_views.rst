First hand-off views
====================

The hand-off scripts were first run on copies of two existing databases: the
base outline's ECO result eco-8 (``6_final.odb``, ``.gds``, ``.sdc`` and
``.v`` of flow variant ``base_eco``) and, for revision B, the global-route
database of the trial revb-7 (``5_1_grt.odb``, with the 40 um row gaps of
the first full pass). Revision B has no routed or signed-off database yet, so
only its abstract was written, and it stands for a trial. The commands were::

    make views REVISION=base VIEWS_SOURCE=build/trial/base_eco
    make abstract REVISION=revb VIEWS_ODB=build/trial/revb/5_1_grt.odb
    make compare VIEWS_AREA=build/trial/binner_scan.area
    make views-selftest

``binner_scan.area`` is the scan netlist's cell area of the clean build
(2,247,491 um2), which both revisions place. The two timing sessions that run
side by side used 2 threads each and the other sessions one, and
``make views`` took 2 min 43 s in its last run.

Comparison
----------

``make compare`` failed on the trial, with one failure::

      revision              die (um)            core (um)  rows  cell area (um2)  utilization
      base        2651.55 x  1767.70   2631.36 x  1746.36   462          2247491       48.91%
      revb        2651.55 x  1578.70   2631.36 x  1557.36   412          2247491       54.84%

      FAIL  revision B starting utilization 54.84% (412 rows) is the nearest to 55.0% on the row grid (54.98% at 411 rows)

      side    base  revb  same place  same layer  moved  layers
      west      68    68          68          68      0  Metal3
      east     147   147         147         147      0  Metal3
      south     74    74          74          74      0  Metal2, Metal4
      north      4     4           4           4      0  Metal2, Metal4

Every other check passed: the die width is the same, only the north edge
moved (by 189.00 um), the base is at 48.91%, every west, east and south pin
keeps its position, size and layer, and the four north pins keep their order
and layers and lie on the new edge at y = 1,578.70 um.

The cause is in ``flow/outline.py``. It scales the base's 462 rows by 49/55
and rounds, which gives 412 rows (411.6). Because the base stands at 48.91%
rather than 49%, the scaled core is short of 55%: 411 rows give 54.98% and
412 rows 54.84%. The floorplan check accepts 412 rows, since it holds the
core height to the base's times 49/55 within half a row. The outline is left
as it is here, because changing it moves revision B's north edge by one row
(3.78 um) and needs a new run of revision B. The fix would choose the row
count whose utilization is nearest 55%, and hold the floorplan check to the
same rule.

Views of the base outline
-------------------------

.. list-table::
   :header-rows: 1

   * - view
     - size (bytes)
   * - ``binner.gds``
     - 150,227,186
   * - ``binner.lef``
     - 84,112
   * - ``binner_slow.lib``, ``binner_fast.lib``
     - 248,858 each
   * - ``binner.v``
     - 15,831,231
   * - ``binner_power.v``
     - 18,587,035
   * - ``binner_slow.spef``, ``binner_fast.spef``
     - 116,127,793 each
   * - ``binner_func_slow.sdc``, ``binner_func_fast.sdc``
     - 66,847 and 66,831
   * - ``binner_shift_slow.sdc``, ``binner_shift_fast.sdc``
     - 66,968 and 66,952
   * - ``pins_west.csv``, ``pins_east.csv``, ``pins_south.csv``, ``pins_north.csv``
     - 68, 147, 74 and 4 pins

The abstract of revision B has the same size and the same pin counts. The
GDS spans exactly the die (0, 0 to 2,651.55, 1,767.70 um, read with KLayout)
and holds the filler cells ``sg13g2_fill_1`` and ``sg13g2_fill_2``, but no
shape on a density fill datatype (22). The
netlist without supply connections is the same file as the flow's
``6_final.v``. Both SPEF files are the same as sign-off's extraction of eco-8
at that corner, apart from the date line. The timing sessions read a slow-corner setup
slack of -0.085 ns in ``func``, as sign-off does on eco-8.

``write_abstract_lef`` gave both supply pins with every TopMetal1 strap (69
for ``VDD``, 70 for ``VSS``), so none had to be added. Its obstructions
covered the whole die on Metal1 to Metal5 and TopMetal1, pins included. After
the openings there are 79 rectangles on Metal2 and Metal4, 218 on Metal3 and
418 on TopMetal1. ``write_timing_model`` wrote the supply pins as plain
inputs and left the area attribute without its semicolon. Both are mended,
and ``make views-check`` passed on the result.

Timing model against the block
------------------------------

A scratch OpenSTA session, which is not part of the project, timed a wrapper
around each model with the port constraints of its corner, and the block
itself with its netlist, the corner's SPEF and the same constraints:

.. list-table::
   :header-rows: 1

   * - path
     - block, slow (ns)
     - model, slow (ns)
     - block, fast (ns)
     - model, fast (ns)
   * - ``s_axis_tvalid`` setup
     - 0.618
     - 0.82
     - 1.92
     - 2.01
   * - ``s_axis_tvalid`` hold
     - 0.527
     - 0.68
     - 0.14
     - 0.21
   * - ``s_axis_tready`` setup
     - 1.30
     - 1.20
     - 2.19
     - 2.15
   * - ``m_axis_tvalid`` setup
     - 3.56
     - 3.45
     - 4.11
     - 4.06
   * - ``scan_out[0]`` hold
     - 1.46
     - 1.48
     - 0.53
     - 0.53

With the port constraints first written from the mean clock arrival, the
times at the ports differed from the block's by 0.12 ns at the slow corner.
They now count from the reference register's late and early arrival, and the
arrival times at the inputs and required times at the outputs equal the
block's at both corners. What remains is in the model's arcs, which leave out
the 5% derates. Recomputing the block's ``s_axis_tvalid`` path without them
gives the model's setup arc (-0.67 ns) and hold arc (1.60 ns). This is open:
the model is optimistic at the inputs by up to 0.20 ns at the slow corner and
0.09 ns at the fast one.

Not run
-------

The views of revision B, whose ECO result does not exist yet. The models
were compared with the block on the five paths above only.

Views of the second ECO round
-----------------------------

``make views REVISION=base`` and ``REVISION=revb`` wrote every view from
eco2-11 and eco2-11 revb, neither of them signed off (their misses are in
the run record ECO by resizing, and the clock balance on the routed tree).
Each timing session read one corner alone, and ``make views-check`` passed
on both: 292 signal pins with the same names and directions across the
abstract, both Liberty models and both netlists, and each abstract's outline
equal to its die. The timing sessions' own worst slacks (flow parasitics,
``func``): base -0.065 ns setup and 0.125 ns hold at slow, 0.047 ns hold at
fast; revision B 0.018 ns setup and 0.108 ns hold at slow, 0.037 ns hold at
fast.

.. list-table::
   :header-rows: 1

   * - view
     - base (bytes)
     - revision B (bytes)
   * - ``binner.gds``
     - 151,362,702
     - 142,402,910
   * - ``binner.lef``
     - 83,862
     - 84,421
   * - ``binner_slow.lib``, ``binner_fast.lib``
     - 247,826 and 247,827
     - 247,827 and 247,828
   * - ``binner.v``, ``binner_power.v``
     - 16,236,172 and 18,989,336
     - 16,233,757 and 18,976,691
   * - ``binner_slow.spef``, ``binner_fast.spef``
     - 116,270,466 each
     - 114,171,308 each
   * - ``binner_func_*.sdc``, ``binner_shift_*.sdc``
     - 66,563 to 66,690
     - 66,569 to 66,694
   * - ``pins_west.csv``, ``pins_east.csv``, ``pins_south.csv``, ``pins_north.csv``
     - 4,034, 9,351, 4,267, 240
     - 4,034, 9,351, 4,267, 240

``make compare`` on these two abstracts passed: the same die width, only the
north edge moved (a strip of 192.78 um), starting utilization 48.89% and
54.96% (411 rows, the nearest to 55%), every west, east and south pin (68,
147 and 74) in the same place, size and layer, and the three north pins in
their order and layers on the new edge.

Views of the fourth ECO round
-----------------------------

``make views REVISION=base`` and ``REVISION=revb`` wrote every view again from
eco4-11 (signed off) and eco4-11 revb (one capacitance miss), and
``make views-check`` passed on both; ``make compare`` on the two abstracts
passed (west, east and south 68, 147 and 74 pins identical, the three north
pins in order and on the new edge, 48.89% and 54.96%). Each timing session
read one corner alone, and the fast model's first clock-to-output arc reads
0.889 ns against 1.967 ns in the slow one (base; revision B 0.904 and
2.024 ns), so no slow delay reaches the fast view. The timing sessions' own
worst slacks (``func``): base 0.109 ns setup and 0.126 ns hold at slow,
0.050 ns hold at fast; revision B 0.200 ns setup and 0.096 ns hold at slow,
0.040 ns hold at fast.

.. list-table::
   :header-rows: 1

   * - view
     - base (bytes)
     - revision B (bytes)
   * - ``binner.gds``
     - 151,407,964
     - 142,496,212
   * - ``binner.lef``
     - 83,862
     - 84,421
   * - ``binner_slow.lib``
     - 247,826
     - 247,827
   * - ``binner_fast.lib``
     - 247,828
     - 247,828
   * - ``binner.v``
     - 16,252,195
     - 16,250,228
   * - ``binner_power.v``
     - 19,008,149
     - 18,996,432
   * - ``binner_slow.spef``
     - 116,321,086
     - 114,294,457
   * - ``binner_fast.spef``
     - 116,321,086
     - 114,294,457
   * - ``binner_func_slow.sdc``
     - 66,569
     - 66,562
   * - ``binner_func_fast.sdc``
     - 66,561
     - 66,563
   * - ``binner_shift_slow.sdc``
     - 66,689
     - 66,682
   * - ``binner_shift_fast.sdc``
     - 66,682
     - 66,684
   * - ``pins_west.csv``
     - 4,034
     - 4,034
   * - ``pins_east.csv``
     - 9,351
     - 9,351
   * - ``pins_south.csv``
     - 4,267
     - 4,267
   * - ``pins_north.csv``
     - 240
     - 240

Views of the trimmed third round
--------------------------------

``make views REVISION=base`` and ``REVISION=revb`` in run eco-19t's clone
(commit a0937ff) wrote every view again from the clock trim of the third ECO
round of each outline (``base_trim`` and ``revb_trim``, run record The clock
trim), and ``make views-check`` passed on both: 292 signal pins with the same
names and directions in the abstract, both Liberty models and the netlist,
294 with the supplies in the powered netlist, and each abstract's outline
equal to its die (2,651.55 x 1,767.70 um and 2,651.55 x 1,574.92 um). Each
took about 6 minutes beside two sign-off runs. The timing sessions' own worst
slacks (``func``): base 0.190 ns setup and 0.137 ns hold at slow, 0.048 ns
hold at fast; revision B 0.022 ns setup and 0.203 ns hold at slow, 0.062 ns
hold at fast. The views are written to ``build/views/REVISION/`` and not
committed.

.. list-table::
   :header-rows: 1

   * - view
     - base (bytes)
     - revision B (bytes)
   * - ``binner.gds``
     - 153,109,978
     - 143,997,344
   * - ``binner.lef``
     - 83,862
     - 84,421
   * - ``binner_slow.lib``
     - 247,827
     - 247,826
   * - ``binner_fast.lib``
     - 247,828
     - 247,827
   * - ``binner.v``
     - 16,434,985
     - 16,378,307
   * - ``binner_power.v``
     - 19,258,049
     - 19,177,971
   * - ``binner_slow.spef``, ``binner_fast.spef``
     - 118,546,011 each
     - 116,040,577 each
   * - ``binner_func_slow.sdc``, ``binner_func_fast.sdc``
     - 66,573 and 66,565
     - 66,572 and 66,560
   * - ``binner_shift_slow.sdc``, ``binner_shift_fast.sdc``
     - 66,693 and 66,686
     - 66,692 and 66,681
   * - ``pins_west.csv``, ``pins_east.csv``, ``pins_south.csv``, ``pins_north.csv``
     - 4,034, 9,351, 4,267 and 240
     - 4,034, 9,351, 4,267 and 240
