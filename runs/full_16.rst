Full-16: both outlines with the SRAM inputs judged by their own wire
====================================================================

Run full-16 lays out both outlines again, from an empty build folder, after
the flow changed the way its antenna check sees the SRAM inputs. Revision B
ran at 8 threads and normal priority; the base ran beside it at 8 threads
under ``nice -n 19``, so that revision B came first. The thread counts are
the pinned ones, as in full-15.

What changed since full-15
--------------------------

On revision B's trimmed GDS of full-15, the stricter copy of the kit's
antenna deck (sign-off's notes on closing, ``signoff help closing``, section
ihp-sg13g2) flags gates inside ``row_table_0`` at a cumulative ratio of up to
233 on Metal2 against the limit of 200. The SRAM abstracts state, for each
input pin, its gate area (``ANTENNAGATEAREA``, 0.20085 um2 on almost every
pin) and the ratio that the SRAM's own wire behind the pin already adds
(``ANTENNAMAXAREACAR``, up to 82.4 on the address pins of the two-port
SRAM). OpenROAD's antenna check reads the gate area and not the SRAM's own
wire, so the flow let the route outside the SRAM use the whole limit, and the
diode that the flow puts beside each SRAM input protects the gate only where
the route joins it at Metal2 or below.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - commit
     - change
   * - 0e7d82c
     - The flow reads run-time copies of the three SRAM abstracts
       (``flow/sram_lef.py``, into ``build/flow/sram_lef``). Each input
       pin's gate area is scaled by (200 - own ratio - 20) / 200, so that
       the flow's check and repair after global and detailed routing, and
       in the ECO rounds, allow the route outside only what the SRAM's own
       wire leaves of the limit, less a reserve of 20 for the SRAM's own
       Metal1 and for the difference between the abstract and the deck. The
       copies differ from the kit's abstracts in nothing else.
   * - ca2d5cf
     - Both sign-off configurations name the copies as the macros' LEF
       (``[[macro]]`` ``lef``). A trial of sign-off's macros check on
       revision B's floorplan found no difference between them and the
       database.

Every stage reads the copies, so every stage of both outlines ran again.

The run
-------

``make scan`` and then, for each outline, the global placement with its
checks, the stages up to the clock trim and the own checks
(``make revision-signoff``), revision B at normal priority and the base at
``nice -n 19``, both started at 2026-12-27 10:28 UTC from commit c071386.
A ``.ci/run`` on a clean clone of that commit ran beside the first hour
(30 min 8 s, passed).

The scan netlist is full-15's in size: 74,055 synthesized cells. Stage
times, from ``scripts/stage_times.py build/flow/logs/ihp-sg13g2/binner synth
base revb``; a time marked * is taken in part from the log dates.

.. list-table::
   :header-rows: 1

   * - stage
     - base
     - revision B
   * - floorplan and global placement
     - 16 min, both side by side
     - 16 min
   * - detailed placement, clock tree
     - 10 min \*, 17 min
     - 9 min \*, 17 min
   * - global route, with its antenna repair
     - 30 min
     - 1 h 08 min
   * - detailed route, with its antenna rounds
     - 3 h 27 min
     - 2 h 09 min
   * - final reports and GDS
     - 12 min, ended 15:19
     - 11 min, ended 14:39

Global and detailed routing took longer than in full-15 (revision B's 34
and 61 min): the global route's antenna repair found 299 faults on revision
B and 2 on the base, and the base's detailed route ran all five of the
flow's rounds of antenna repair, revision B's two. The CI run and the base
beside revision B also took their share of the machine.

Antenna repair on the routed databases
--------------------------------------

From the flow's logs (``5_1_grt.log``, ``5_2_route.log``) and the routed
databases (``6_final.def``):

.. list-table::
   :header-rows: 1

   * - point
     - base
     - revision B
   * - diodes beside the SRAM edges (``flow/macro_antennas.tcl``)
     - 2,332
     - 2,332
   * - global route: faults found, then repaired
     - 2 faults; 3 diodes
     - 299 faults; 256 jumpers on 199 nets, 263 diodes
   * - detailed route: faults and diodes over its antenna rounds
     - 64 faults, 110 diodes; then 4, 2, 2 and 2 faults, 10 diodes
     - 49 faults, 75 diodes; then 4 faults, 12 diodes; then 0 faults
   * - fault left by the flow's check after detailed routing
     - 1 net, ``row_table_0.a_dout\[21\]``: the input of ``place39404``
       (``sg13g2_buf_2``), which an SRAM output drives, at a cumulative
       ratio of 275.25 up to Metal2
     - none
   * - diodes in the routed database
     - 2,665
     - 2,682
   * - flow report (its own extraction): setup, slow; hold, fast
     - +0.055 ns (TNS 0); -0.027 ns (TNS -0.107 ns)
     - +0.268 ns (TNS 0); -0.044 ns (TNS -0.099 ns)

Revision B's routed database under the stricter deck
----------------------------------------------------

The stricter copy of the kit's antenna deck (the ``sed`` command of
sign-off's notes on closing, ``signoff help closing``, section ihp-sg13g2,
written to a folder outside the checkout) ran on revision B's routed GDS,
before any ECO round, at 4 threads in 42 min 36 s::

   klayout -b -r strict.drc -rd input=revb/6_final.gds -rd topcell=binner \
     -rd report=revb_routed.lyrdb -rd threads=4

It gave 22 items, two gates, each listed again for every higher layer:

.. list-table::
   :header-rows: 1

   * - gate
     - cumulative ratio (limit 200; up to 220 may stand)
   * - input of ``u_edge_table/_6215_`` (``sg13g2_mux2_1``), the logic mux
       that full-15 also flagged
     - 200.48 up to Metal3
   * - input of ``place36089`` (``sg13g2_buf_4``), net ``chunk_m[3]``
     - 200.30 up to Metal4

No gate inside an SRAM is flagged. On full-15's trimmed revision B the same
deck flagged a gate of ``row_table_0`` at 232.5 up to Metal2 and three of
``row_table_1`` at 205 to 207 (run record Full-15, section Antennas under the
stricter deck). The routed database is not the one that sign-off will
judge: the ECO rounds and the trim route nets again, so the deck has to run
again on the trimmed GDS.

The ECO rounds
--------------

The run was taken up at 16:37 UTC on the build folder that it left, at
commit c936726, whose flow files are c071386's: ``make revision-signoff``
for each outline, revision B at normal priority and the base at ``nice -n
19``, both at 8 threads. The stamps kept every stage up to the routed
databases; the first ECO round of each outline, stopped when the first
part of the run ended, started again from its beginning.

Each round's ECO step reads sign-off's extraction of its source (setup at
the slow corner, hold at the fast corner) and prints its own figures after
it has routed and extracted again (``6_eco.log``). Router markers are the
ECO step's ``eco_route_drc.rpt``. Times are from ``scripts/stage_times.py``
and include the round's extraction and its final reports and GDS.

.. list-table::
   :header-rows: 1

   * - point
     - base
     - revision B
   * - source of round 1
     - setup -0.308 ns (TNS -6.910 ns), hold +0.002 ns
     - setup -0.207 ns (TNS -1.644 ns), hold -0.005 ns
   * - round 1, repaired before routing
     - -0.299 / +0.030 ns
     - +0.035 / +0.030 ns
   * - round 1, cells changed; nets routed again
     - 524; 8,344, then 765
     - 428; 7,617, then 453
   * - round 1, antenna rounds: nets found by the flow's check, diodes
     - 25, 3, 1, then 0 nets; 54 diodes
     - 16, 2, 1, then 0 nets; 30 diodes
   * - round 1, after the ECO
     - +0.083 / +0.010 ns; 47 router markers (42 shorts, 5 spacing)
     - +0.241 / +0.042 ns; 33 router markers (31 shorts, 2 spacing)
   * - round 1, time
     - 2 h 39 min, ended 19:16
     - 2 h 13 min, ended 18:50
   * - round 2, cells changed; nets routed again
     - 259; 5,529, then 336
     - 467; 6,698, then 419
   * - round 2, antenna rounds
     - 12, then 0 nets; 20 diodes
     - 15, then 0 nets; 34 diodes
   * - round 2, after the ECO
     - -0.065 ns (TNS -0.065 ns) / +0.025 ns; 27 router markers (22
       shorts, 5 spacing)
     - +0.241 / +0.052 ns; 30 router markers (25 shorts, 5 spacing)
   * - round 2, time
     - 1 h 50 min, ended 21:06
     - 1 h 38 min, ended 20:29
   * - source of round 3
     - +0.030 / +0.023 ns
     - +0.241 / +0.051 ns
   * - round 3, cells changed; nets routed again
     - (running)
     - 618; 6,273, then 205
   * - round 3, antenna rounds
     - (running)
     - 4, then 0 nets; 7 diodes
   * - round 3, after the ECO
     - (running)
     - +0.241 / +0.034 ns; 18 router markers (shorts)
   * - round 3, time
     - (running)
     - 1 h 34 min, ended 22:04

The step's figures after the ECO come from its own extraction and the next
round's source from sign-off's, which is why the base's second round ends at
-0.065 ns by the one and reads +0.030 ns by the other. The first round took
longer than full-15's (49 and 48 min): its antenna
repair ran three rounds on each outline, and each round routes the nets
that it changed again. Full-15's rounds left router markers too; sign-off
judges the trimmed database, and its routing check passed on full-15's with
the router's own report marking places (run record Full-15, section The
router's own markers).

The stricter deck on the databases so far
-----------------------------------------

The same deck and command as above, at 4 threads under ``nice -n 19``
beside the flows, on the GDS of each database. A gate is listed once, with
the lowest layer at which its cumulative ratio is over the limit; the deck
lists it again for every layer above.

.. list-table::
   :header-rows: 1

   * - GDS
     - deck items
     - gates flagged: cumulative ratio (limit 200; up to 220 may stand)
   * - base, routed
     - 20
     - input of ``place39404``, the buffer that ``row_table_0``'s output
       ``a_dout[21]`` drives: 275.94 up to Metal2, the fault that the
       flow's own check left; an input of the scan register
       ``u_ingress/remainder_q[0]``: 201.88 up to Metal4
   * - base, ECO round 1
     - 8
     - the input of ``u_ingress/remainder_q[0]``: 201.88 up to Metal4
   * - base, ECO round 2
     - 8
     - the same gate at the same ratio
   * - revision B, routed
     - 22
     - ``u_edge_table/_6215_``: 200.48 up to Metal3; ``place36089``: 200.30
       up to Metal4
   * - revision B, ECO round 1
     - 22
     - the same two gates at the same ratios
   * - revision B, ECO round 2
     - 22
     - the same two gates at the same ratios

No gate inside an SRAM is flagged on any of them. Each deck run took 43 to
50 minutes.

Where the run stands
--------------------

Revision B's clock trim read its third round's routed database at setup
+0.241 ns and hold +0.033 ns, register spread 0.183 ns slow and 0.125 ns
fast, SRAM clock lead 0.842 ns, found nothing to change and passed the
database through (``6_trim.log``). When this commit was made, revision B
was going on to its own checks and the base was in its third round's
routing. The stricter deck has not run on revision B's third round. Still
to come: the base's third round and its clock trim, the own checks of each outline, the two sign-off runs,
the four-state reset check, the comparison of the abstracts, the stricter
deck on both trimmed GDS files, the hand-off views and the pictures. A
``make signoff`` on this build folder takes up the stages whose inputs are
unchanged; a stage that was stopped starts again from its beginning.
