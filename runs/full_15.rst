Full-15: both outlines for the memory-test fix and the timed scan enable
========================================================================

Run full-15 lays out both outlines again, from an empty build folder, after
the RTL and the constraints changed. It is one ``make signoff`` at commit
4912fdb, both outlines at 8 threads, revision B placed once the base's global
placement exists. It takes longer than the machine stays up, so after a stop
the same command on the same build folder takes it up where the content
stamps leave it. Eco-19v's databases, the last signed-off ones, were no
longer on the machine, so an ECO on them was not possible.

What changed since eco-19v
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - commit
     - change
   * - c0964b8
     - ``memory_test`` decodes and settles all sixteen selects and starts
       its read pipeline for a read of any of them, so a read of select 10
       to 15 returns zero; the BIST pins stay on ports 0 to 9. Six more
       registers, 44 more cells.
   * - 31355d6
     - The ``shift`` mode leaves ``scan_en`` free with the south budget of
       its 20 ns period (10 ns) and holds ``scan_mode`` at 1; ``func`` holds
       both at 0. The flow's own constraints are unchanged in effect.
   * - 4912fdb
     - The register placement orders its flops and nets by name, and the
       scan step its tie nets, instead of by database handle.

The testbench (commit 93c596c), the scan shift simulation (commit fa89255)
and the views step (commit fa44167) changed as well. They are read by the
checks after the flow, not by its stages.

Before the start
----------------

On the files of the start commit, each in its own output folder:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make bench``
     - 15 of 15 items passed, ``bench_row_cycles`` 267, 15 s
   * - synthesis and scan, twice in two build folders
     - the same scan netlist byte for byte; 74,067 synthesized cells,
       13,051 flip-flops, 74,063 instances after scan
   * - ``make reset-x``, ``make clock-gates``
     - passed
   * - ``make scan-shift`` with the capture cycle
     - passed, 3,386 registers changed at capture, 214 s

``make scan`` ran in the build folder a few minutes before ``make signoff``,
from the same files, and the stamps kept its synthesis and scan netlist.

Early checks of the run
-----------------------

After the base's global placement, the flow's placement check read each of
the three constraint files (``flow``, ``func``, ``shift``) and found every
endpoint constrained, no unclocked register and no loop. ``signoff run
--early`` on that placement (own output folder, 2 jobs) passed:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 134 s
   PASS  constrained  19 of 19 items passed, 134 s
   PASS  sdc          20 of 20 items passed, 135 s
   figures: timed_endpoints=81461 exceptions=2 excepted_endpoints=0

The scan shift simulation with its capture cycle also passed on both
routed netlists before the ECO rounds (``6_final.v`` of the variants
``base`` and ``revb``, 177 s and 172 s), with the same 3,386 registers
changed at capture as on the scan netlist. The runs that count are those of
``make signoff`` on the trimmed netlists.

The views step, with its new ``shift`` model, was tried on the base's routed
database before the ECO rounds, into a folder outside the build (``make
views REVISION=base VIEWS_SOURCE=.../base VIEWS_CORES=2``, 2 min 34 s). The
view check passed on all four models. ``scan_en`` has ``setup_rising`` and
``hold_rising`` arcs to ``clk`` in ``binner_shift_slow.lib`` and none in
``binner_slow.lib``, and the ``shift`` port constraints carry its input
delays without case analysis. The timing sessions read, for that database
(hold before any ECO round):

.. code-block:: text

   timing_slow_shift.log: worst slack max 4.160
   timing_fast_shift.log: worst slack min -0.002

The run
-------

.. list-table::
   :header-rows: 1

   * - start (UTC)
     - stop (UTC)
     - stage reached
   * - 2026-12-26 05:55:08, commit 4912fdb
     - 2026-12-26 11:08:41, stopped by hand ahead of the machine's stop
     - both outlines through the three ECO rounds and the clock trim, and
       their own checks (floorplan check, clock report, scan shift with the
       capture cycle, abstract); the base's sign-off run had started 30 s
       before and was stopped

Taken up again, the same ``make signoff`` keeps every stage, runs the own
checks again (about 10 minutes) and then the two sign-off runs, the
four-state reset check and the comparison of the abstracts.

Stage times, from ``scripts/stage_times.py build/flow/logs/ihp-sg13g2/binner
synth base base_eco base_eco2 base_eco3 base_trim revb revb_eco revb_eco2
revb_eco3 revb_trim``. A time marked * is taken in part from the log dates.
Each ECO round and the trim also had one minute of extraction and 6 to 7
minutes of final reports and GDS.

.. list-table::
   :header-rows: 1

   * - stage
     - base
     - revision B
   * - synthesis and scan (``make scan`` before the start)
     - 1 min 40 s
     - the base's netlist
   * - floorplan
     - 2 min
     - 2 min
   * - global placement
     - 9 min *
     - 9 min *
   * - detailed placement
     - 6 min *
     - 7 min *
   * - clock tree
     - 10 min
     - 11 min
   * - global route
     - 16 min
     - 34 min
   * - detailed route
     - 1 h 28 min
     - 1 h 01 min
   * - final reports and GDS
     - 7 min
     - 6 min
   * - ECO round 1
     - 49 min *
     - 48 min *
   * - ECO round 2
     - 46 min *
     - 42 min *
   * - ECO round 3
     - 32 min *
     - 36 min *
   * - clock trim
     - 12 min *
     - 1 min * (nothing to change, database kept)
   * - flow ended (UTC)
     - 11:01
     - 10:58

The whole flow took 5 h 6 min on this machine, against about 13 to 14 h for
the same stages in Release 1.0's two starts, which ran the same scripts at
the same thread counts on another machine of the same kind, on a netlist 44
cells smaller.

Figures by stage
----------------

Routed databases: the flow's final report (its own extraction). The rounds:
what each round's ECO step read as its source (sign-off's extraction, setup
at the slow corner and hold at the fast corner), and for round 1 the step's
first timing. The trim: its line on the routed and extracted result.

.. list-table::
   :header-rows: 1

   * - point
     - base
     - revision B
   * - routed, flow report
     - setup +0.064 ns (TNS 0), hold -0.047 ns (TNS -0.192 ns), 0 router
       markers
     - setup +0.210 ns, hold +0.007 ns, 0 router markers
   * - source of round 1
     - setup -0.299 ns, hold -0.011 ns
     - setup -0.249 ns, hold +0.043 ns
   * - source of round 2
     - +0.203 / +0.022 ns, 7 limit pins, spread 0.752 ns slow, 0.323 ns
       fast, SRAM lead 0.889 to 0.973 ns
     - +0.114 / +0.039 ns, 7 limit pins, spread 0.659 / 0.258 ns, lead
       0.875 to 0.915 ns
   * - source of round 3
     - +0.040 / +0.039 ns, 3 limit pins, spread 0.314 / 0.164 ns, lead
       0.872 to 0.951 ns
     - +0.115 / +0.048 ns, 1 limit pin, spread 0.369 / 0.202 ns, lead
       0.957 to 1.005 ns
   * - round 3 result, as the trim reads it
     - +0.369 / +0.036 ns, 4 limit pins, spread 0.226 / 0.164 ns
     - +0.115 / +0.032 ns, 1 limit pin, spread 0.168 / 0.129 ns
   * - trim, routed and extracted
     - +0.369 / +0.036 ns, 2 limit pins, spread 0.226 / 0.164 ns
     - the round 3 database, kept
   * - trim, flow report
     - setup +0.543 ns, hold +0.043 ns
     - setup +0.438 ns, hold +0.030 ns

The base trim's two remaining limit pins are fanouts that the ECO step
counts with antenna diodes as loads: ``fanout42878`` drives 5 cells and 4
diodes (limit 8), and the clock buffer
``clkbuf_4_3_0_clk_channel_clk_lower_net41969`` drives 6 cells and 4
diodes. Sign-off's electrical check sets diodes aside and passed them (6
and 5 of 8, section Taken up below).

Own checks after the trim
-------------------------

.. list-table::
   :header-rows: 1

   * - check
     - base
     - revision B
   * - floorplan check
     - passed
     - passed
   * - clock report, register spread (limit 0.250 ns)
     - 0.234 ns slow, 0.179 ns fast, pass
     - 0.159 ns slow, 0.137 ns fast, pass
   * - port registers, worst from the mean
     - 0.072 ns slow, 0.132 ns fast
     - -0.070 ns slow, -0.049 ns fast
   * - insertion delay, mean
     - 3.282 ns slow, 1.480 ns fast
     - 3.164 ns slow, 1.467 ns fast
   * - SRAM clock lead, slow (0.7 to 1.0 ns)
     - 0.859 to 0.931 ns
     - 0.813 to 0.854 ns
   * - scan shift and capture, routed netlist
     - passed, 3,386 registers changed at capture, 13,051 reset pins
       inactive at each sample
     - passed, the same
   * - abstract
     - written
     - written

Taken up: own checks and sign-off
---------------------------------

The same ``make signoff`` on the same build folder, at commit 5e60545:

.. list-table::
   :header-rows: 1

   * - start (UTC)
     - end (UTC)
     - result
   * - 2026-12-26 11:51:56, commit 5e60545
     - 2026-12-26 13:00:04 (68 min)
     - status 0: own checks of both outlines, ``SIGNOFF PASS`` on both,
       ``RESET X PASS``, the comparison of the abstracts passed

From commit 4912fdb to commit 5e60545 the testbench, the scan shift
simulation, the views step and the documents changed, and no file that a
flow stage reads; the content stamps kept every stage from synthesis to the
trim. The own checks ran again on the same databases and gave the figures
of the table above to the last digit. The two sign-off runs followed one
after the other at 4 jobs with nothing beside them, each with ``--record``,
which wrote ``runs/signoff.csv``. Their summaries (per-check lines and the
figures line as printed; check times in seconds from the run's start):

.. code-block:: text

   signoff 1.6d: binner (block, ihp-sg13g2)
   PASS  slack        36 of 36 items passed, 449 s
   PASS  clocks       10 of 10 items passed, 747 s
   PASS  drc          3 of 3 items passed, 1419 s
   PASS  mutants      2 of 2 items passed, 1858 s
   PASS  lvs          12 of 12 items passed, 1955 s
   figures: bench_row_cycles=267 synth_cells=74055 die_area_um2=4.6871e+06 core_area_um2=4.5953e+06 cell_area_um2=1.6409e+06 wire_length_um=5.5833e+06 power_mw=138.03 period_ns=8.51 setup_slack_ns=0.36897 hold_slack_ns=0.020115 timed_endpoints=81461 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS binner: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   signoff 1.6d: binner_revb (block, ihp-sg13g2)
   PASS  frozen       1 of 1 items passed, 119 s
   PASS  slack        36 of 36 items passed, 649 s
   PASS  lvs          12 of 12 items passed, 1192 s
   PASS  drc          3 of 3 items passed, 1818 s
   PASS  mutants      2 of 2 items passed, 1992 s
   figures: bench_row_cycles=267 synth_cells=74055 die_area_um2=4.176e+06 core_area_um2=4.088e+06 cell_area_um2=1.6532e+06 wire_length_um=5.7456e+06 power_mw=140.02 period_ns=8.51 setup_slack_ns=0.11499 hold_slack_ns=0.032449 timed_endpoints=81461 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS binner_revb: 30 passed; not applicable: rebuilt, levels, faults, record

Sign-off figures, read from each run's report:

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - revision B
   * - setup, ``func``, slow
     - +0.369 ns, ``u_piece_sort/column2[3]`` to ``buffer_head[8]``
     - +0.115 ns, ``u_piece_sort/column2[2]`` to ``column1[4]``
   * - setup, ``shift``, slow
     - +3.867 ns, ``scan_en`` to ``u_gate_entry_sort.cell/SCE``
     - +1.685 ns, ``scan_en`` to ``gen_lane[2].u_gate_clip_lane.cell/SCE``
   * - hold, slow
     - +0.151 ns, ``u_memory_test/wmask_q[2]`` to ``active_1`` ``A_BIST_BM[47]``
     - +0.091 ns, ``u_ingress/seg_din[38]`` to ``seg_store_1`` ``A_DIN[38]``
   * - hold, fast
     - +0.020 ns, ``scan_in[0]`` to ``u_reset.rst_q/SCD``
     - +0.032 ns, ``u_merge/list0_din[23]`` to ``active_0`` ``A_DIN[23]``
   * - fanout, worst
     - 6 of 8 (``clkbuf_4_3_0_clk_channel_clk_lower_net41969``), 5 of 8
       (``fanout42878``): the two pins that the ECO step counts with their
       diodes are within the limit here
     - 5 of 8
   * - clock-pin slew, typical
     - 81.7 ps (limit 150)
     - 121.2 ps
   * - port skew, ``func``, slow
     - 0.078 ns (limit 0.5)
     - 0.078 ns
   * - IR drop, worst rail
     - 0.068% (0.82 mV)
     - 0.086% (1.03 mV)
   * - router violations, DRC, LVS
     - 0, no marker, 0 opens and 0 shorts
     - 0, no marker, 0 opens and 0 shorts
   * - mutants, coverage
     - 26 of 30 and 19 of 20; 99.90% lines, 99.86% branches
     - the same
   * - power, typical, workload
     - 138.0 mW
     - 140.0 mW
   * - ``[frozen]``
     - not applicable
     - 0 logic changes (19,200 cells added, 9 removed, 256 resized)

The four-state reset check (``make reset-x``) passed, and ``make compare``
on the two trimmed abstracts passed every outline and pin rule: starting
utilization 48.90% and 54.97% (411 rows), 292 signal pins in both, none
moved on the west, east and south edges.

The router's own markers
------------------------

The router's report of the last route of each signed-off database marks
places that sign-off's routing, DRC and LVS checks do not. They were
counted and measured after the run with the scripts of the run record The
router's markers after the clock trim (``FLOW`` standing for
``build/flow``)::

   openroad -python -exit scripts/count_markers.py --json markers.json \
     base=$FLOW/results/ihp-sg13g2/binner/base_trim/6_final.odb:$FLOW/reports/ihp-sg13g2/binner/base_trim/trim_route_drc.rpt \
     revb=$FLOW/results/ihp-sg13g2/binner/revb_eco3/6_final.odb:$FLOW/reports/ihp-sg13g2/binner/revb_eco3/eco_route_drc.rpt
   openroad -python -exit scripts/measure_markers.py \
     $FLOW/results/ihp-sg13g2/binner/base_trim/6_final.odb markers.json base measured_base.json \
     $FLOW/results/ihp-sg13g2/binner/base_eco3/6_final.odb
   python3 scripts/marker_windows.py $FLOW/results/ihp-sg13g2/binner/base_trim/6_final.gds \
     markers.json base windows_base.json

and the same for revision B (its ``revb_trim`` database and GDS, with
``revb_eco2`` as the database before).

.. list-table::
   :header-rows: 1

   * - outline
     - markers
     - measured
   * - base (trim)
     - 279 Metal Spacing: 159 on Metal1 (145 clock to supply), 117 on
       Metal2 (100 clock to signal), 3 on Metal3; every one touches a clock
       net under the tree's clock rule
     - all 279 pairs of shapes found; the smallest gap is 0.185 um on
       Metal1 (M1.b 0.18 um), none below the kit's rule; the GDS windows
       show 0 of 279 with a gap below M1.b, Mn.b, M1.e or Mn.e
   * - revision B (round 3, kept by the trim)
     - 12 Short on Metal2, each between a clock net and a signal net, in
       six pairs of boxes
     - 8 pairs of shapes found, 0.275 to 0.28 um apart (M2.b 0.21 um); for
       4 boxes the script found no pair; the GDS windows show 0 of 12 with a
       gap below the rules, and sign-off's LVS extracted 0 shorts

The base's markers are of the kind that run eco-19v measured: the router
checks kept clock pieces against the clock rule's doubled spacing. The
twelve ``Short`` markers of revision B are a kind that eco-19v did not
have; the four boxes without a measured pair rest on the GDS windows and
on LVS alone.

Hand-off views
--------------

After the run, ``make views REVISION=base`` and ``make views
REVISION=revb`` side by side (4 threads each, 3 min 28 s and 3 min 10 s)
wrote the views of both signed-off databases, and the view check passed on
both: abstract against the die, 292 signal pins in every Liberty model and
netlist, supply pins. The timing sessions read:

.. list-table::
   :header-rows: 1

   * - session
     - base, setup / hold (ns)
     - revision B, setup / hold (ns)
   * - ``func``, slow
     - 0.369 / -0.031
     - 0.115 / 0.060
   * - ``func``, fast
     - 1.874 / -0.036
     - 1.979 / 0.018
   * - ``shift``, slow
     - 3.914 / -0.031
     - 1.731 / 0.060
   * - ``shift``, fast
     - 5.894 / -0.036
     - 5.999 / 0.018

These sessions read the constraints without ``set_driving_cell``. The
base's negative hold is ``scan_in[0]`` to ``u_reset.rst_q/SCD``: the port's
wire to its input buffer carries 0.184 pF, which an ideal driver charges at
once. A session on the same database and SPEF that reads the constraints
with the ``sg13g2_buf_4`` driver read +0.151 ns (slow) and +0.020 ns
(fast), sign-off's figures. The integration notes (Timing models) tell the
chip what the hold arc of ``scan_in[0]`` asks of its driver.

Sizes of the base views: ``binner.gds`` 152.6 MB, ``binner.lef`` 84 kB,
``binner.v`` 16.2 MB, ``binner_power.v`` 18.9 MB, each Liberty model
248 kB, each SPEF 117.9 MB, each port SDC 67 kB. Revision B's are
142.9 MB, 84 kB, 16.2 MB, 19.0 MB, 248 kB and 115.1 MB.

The layout pictures ``runs/base_routed.png`` and ``runs/revb_routed.png``
are of these databases (``make routed-picture``).

Antennas under the stricter deck
--------------------------------

Sign-off's antenna check passed on both outlines. Its notes on closing
(``signoff help closing``, section ihp-sg13g2) give a stricter copy of the
kit's antenna deck, which counts a diode or driver as protection only from
the layer on which it joins the net, for antennas that sign-off does not
see, and say that a ratio up to 220 against the limit of
200 may stand. That copy, made by the ``sed`` command given there, ran once
on each trimmed GDS after the run, outside the build (``klayout -b -r
strict.drc -rd input=.../6_final.gds -rd topcell=binner``, one thread,
36 min for the base):

.. list-table::
   :header-rows: 1

   * - outline
     - result
   * - base
     - one gate over the limit: the input of ``fanout42713``
       (``sg13g2_buf_1``), on the logic net ``net35426`` (512 um, driven by
       ``place35449``, no SRAM pin), cumulative ratio 200.24 up to Metal3
       (Metal3 alone 198.1); the same gate is listed again for each higher
       layer (10 items in all)
   * - revision B (29 min)
     - gates inside two SRAMs over the limit, beside the memory-enable
       pins on their pin edge: one gate of ``row_table_0``, between its pins
       ``A_BIST_MEN`` and ``A_MEN``, cumulative ratio 232.5 up to Metal2
       (Metal2 alone 231.6), above the 220 that may stand; three gates of
       ``row_table_1`` at ``B_MEN``, ``B_BIST_MEN`` and ``A_BIST_MEN``,
       205.4 to 206.7 up to Metal4; and one gate of the logic mux
       ``u_edge_table/_6215_``, 200.5 up to Metal3 (46 items in all, each
       gate listed again for each higher layer)

The gates inside the SRAMs are the case that the notes on closing describe.
The SRAM abstracts state each input's gate area and the ratio that the
SRAM's own wire adds; the flow's antenna check reads the gate area only, so
it lets the route outside use the whole limit, and the diode that the flow
puts beside each SRAM input protects a gate only from the layer on which the
router joins it to the net. The routed database shows this at ``row_table_0``'s ``A_MEN``: the
route leaves the pin on Metal2, climbs to Metal3 at once and comes down to
the diode about 11 um below, so the diode joins the pin only at Metal3, and the
SRAM's own Metal2 from the pin to its gate counts unprotected. On the base
outline the same pins were not flagged. The revision B
database is signed off by sign-off's own antenna check, and these gates
stay open (README, Open). The mend in the flow, run-time copies of
the abstracts whose gate areas allow for the SRAM's own wire, needs a new
layout of both outlines (run record Full-16).
