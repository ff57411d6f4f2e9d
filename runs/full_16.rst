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

Where the run stands
--------------------

At the commit that adds this record, both outlines were in their first ECO
round (``base_eco``, ``revb_eco``), started from the routed databases above.
Still to come: the second and third rounds, the clock trim, the own checks
of each outline, the two sign-off runs, the four-state reset check, the
comparison of the abstracts, the stricter deck on both trimmed GDS files,
the hand-off views and the pictures. A ``make signoff`` on a build folder
that this run left takes up the stages whose inputs are unchanged.
