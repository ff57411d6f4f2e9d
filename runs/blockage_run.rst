A release run with the placement blockage, and content stamps
=============================================================

This pass ran ``make release`` once more, in an empty build folder of a
clean clone at commit d8b0fc0 (run full-14), both outlines at 8 threads side
by side, RTL of commit a2a2e60. It is the first run from an empty build
folder with the global placement blockage between ``row_table_1`` and
``row_table_0`` (commit e767b19) on both outlines. Each outline was stopped
after its routed GDS, so that the ECO step of a later commit could run in
its place (eco-14), and no ECO round ended before the machine stopped:
the run gives no verdict. Its build folder is kept outside the checkout, and
the content stamps below let a later ``make signoff`` take it up.

What changed since full-13
--------------------------

- The ECO step (``flow/eco.tcl``), from the second round on, first times its
  source on extracted parasitics and keeps that database when it already
  meets every limit: setup and hold slack at or above zero, no slew,
  capacitance or fanout violation, register spread at most 0.23 ns at both
  corners and every SRAM clock lead between 0.72 and 0.98 ns (each 20 ps
  inside the clock report's bound). Such a round writes only its reports and
  GDS, about 12 min, where a round that repairs routes every signal net
  again (1.5 to 2 h in full-13). On full-13's routed base the check read
  setup -1.823 ns, hold -0.054 ns, 109 slew, capacitance and fanout
  violations, register spread 0.784 ns slow and 0.351 ns fast, and SRAM lead
  0.806 to 0.906 ns, and the round went on to repair; a copy of the check
  whose condition was forced true kept the source and wrote the files that
  the report step reads.
- The ECO step compared ``sta::worst_slack_cmd``, which is in seconds, with
  its 0.10 ns setup margin, so setup buffering was always allowed. The slack
  is now read in ns. Setup buffering now runs only where resizing leaves a
  path inside the margin, as the step's comment says; where resizing alone
  reaches the margin, the buffering pass would have found nothing to do.
- Make (``flow/flow.mk``): each flow stage's result depends on the result of
  the stage before it and on a stamp of the committed files that the stage
  reads (``build/flow/stamps/``). A stamp is written again only when the
  content of its files changes. A new checkout of the same files therefore
  takes up a build folder as it is, and a changed script redoes its stage
  and the stages after it; before, the scan netlist and the placement went
  by file dates, so a new checkout placed again, and the later stages were
  built only when missing. Synthesis clears its results before it runs, since
  the flow's own rules go by the dates of the RTL. ``make signoff`` builds
  the fourth ECO round's result as a file, where it named the round and so
  always ran it again. A fake build folder (every result present, the flow
  replaced by ``echo``) showed nothing redone after every source file was
  touched, and the clock tree redone after one line was added to
  ``flow/pre_cts.tcl``.
- CI runs its long checks in two pairs, each as two make processes: the
  mutants beside synthesis and the scan netlist, then the global placement
  beside the scan shift checks. A first version ran the pairs under one
  make job server, and the flow's own make then ran the floorplan's steps in
  parallel: the floorplan found no synthesized database, and that CI run
  failed (commit 9b3d31e mends it).

Figures by stage
----------------

Flow figures as in run record A release run from an empty build folder,
and clip lane 3 across the middle row: setup at the slow corner, hold at the
fast corner, ``func`` constraints at placement (ideal clocks, placement
estimates), the flow constraints after the tree; the routed figures are the
ECO step's, on extraction with the slow corner's capacitance raised by 12%
as sign-off does.

.. list-table::
   :header-rows: 1

   * - figure
     - base, full-14
     - revision B, full-14
     - base, full-13
   * - setup at detailed placement, ``func``
     - -0.899 ns, TNS -6.358 ns (worst: memory test ``select_q[0]`` to
       ``read_stage_1_q`` and to ``active_1`` ``A_BIST_MEN``)
     - -0.337 ns, TNS -8.136 ns
     - -0.141 ns, TNS -0.762 ns
   * - hold at detailed placement
     - -0.280 ns
     - -0.278 ns
     - -0.238 ns
   * - register spread after the tree's balance, slow and fast
     - 0.252 ns, 0.272 ns (123 delay cells)
     - 0.250 ns, 0.280 ns (148 delay cells)
     - 0.261 ns, 0.237 ns (126 delay cells)
   * - SRAM clock lead after the tree's repair
     - 0.895 ns
     - 0.866 ns
     - 0.866 ns
   * - setup and hold after the tree's repair
     - +0.102 ns, +0.022 ns
     - +0.081 ns, +0.022 ns
     - +0.072 ns, +0.027 ns
   * - global route overflow
     - 0
     - 0
     - 0
   * - setup at global route, after its repair (flow report)
     - +0.033 ns, TNS 0
     - -0.234 ns, TNS -6.61 ns (worst: piece sort ``column1`` to
       ``column3``, a path of about 40 cells)
     - -0.971 ns, TNS -18.4 ns (clip lane 3)
   * - routed, flow report
     - +0.30 ns, TNS 0
     - -0.10 ns, TNS -0.10 ns
     - -1.12 ns, TNS -22.9 ns
   * - routed, ECO step (slow capacitance x 1.12)
     - -0.189 ns, TNS -1.881 ns; hold -0.104 ns; slew on SRAM BIST inputs
       up to 1.59 ns (0.6 ns limit)
     - -0.502 ns, TNS -12.137 ns; hold -0.078 ns (the ECO step of 8a0adde)
     - -1.823 ns, TNS -38.9 ns; hold -0.054 ns

The blockage did what exp-block showed: the base's global route ends with
no failing endpoint, where full-13's clip lane 3 read -0.971 ns, and the
routed base is 1.6 ns better at the ECO step. Its placement differs from
exp-block's (-0.587 ns there, on the piece sort), at the same box and thread
count; the worst path at placement is now the memory-test select, which the
repair after the tree mends. Revision B's worst path at global route is a
logic path inside the piece sort, not one that crosses a macro row; routed,
it read -0.502 ns at the ECO step, against -0.657 ns in full-13.

Routing only what changed, tried again
--------------------------------------

Each ECO round routed every signal net again, which costs as much as the
first detailed route (run record Row gaps and the routed ECO says why). A
trial in run record ECO on extracted parasitics (eco-9) had routed only the
changed nets and stayed at 221 markers. Three
trials on full-13's routed base (``6_final.odb``), each in a session that
did not extract, routed a sample of nets again and took the guides of every
other net away (trial exp-reroute; the machine was shared with full-14):

.. list-table::
   :header-rows: 1

   * - trial
     - nets routed again
     - threads
     - markers by iteration
     - router time
   * - 1
     - every 40th signal net (2,293) and the 2,002 nets whose wire reaches
       a pin off the track grid with an extended end
     - 3
     - 9,042 after the first; 215 to 220 from the fifth to the thirteenth
       (Metal1 spacing 123, Metal2 spacing 91)
     - stopped in the thirteenth iteration after about 55 min
   * - 2
     - every 400th signal net (229)
     - 2
     - 532 after the first; 227 after the sixth and last
     - 61 min, 25 min of it pin access
   * - 3
     - every 400th signal net and every clock net (2,881 in all)
     - 3
     - 4,847, 164, 2, 0
     - 41 min, 16 min of it pin access

Every marker that trial 2 left lay on a clock net: 112 Metal1 spacing
markers between a clock net and a supply rail, 13 between a clock net and
a signal net, 100 Metal2 spacing markers between a clock net and a signal
net, and two more between a clock net and a supply rail on Metal2 and
Metal3 (227 in all). With the clock wires routed again as well, trial 3 ended clean
in its fourth iteration. None of the three stopped on DRT-1010 (a wire read
back diagonal), which eco-9 had met only in a session that extracted.
Why kept clock wires meet the rails was not found.

The ECO step now routes that way (``flow/eco_route.tcl``): the nets whose
cells or pins the repair changed, every clock net, and the nets of the cells
within 2 um of a new, moved or resized cell lose their wires and keep their
guides; every other net keeps its wire and loses its guide. The source is
extracted in a session of its own first (``flow/eco_extract.tcl``), and the
step reads those parasitics. Where the partial route leaves any marker, the
step routes every signal net again from a new global route, as every round
did before. The trial ECO of eco-9 (``make eco-incremental``) is gone.

The first round of that step (eco-14, commit 8a0adde) ran on full-14's
routed base at 8 threads, in full-14's build folder from a clone of its own;
only the ECO stage was redone there, since no other stage's files had
changed. Its figures:

.. list-table::
   :header-rows: 1

   * - figure
     - eco-14
   * - source, ECO step
     - setup -0.189 ns, TNS -1.881 ns; hold -0.104 ns; 111 pins over a slew
       or capacitance limit at the first sizing pass
   * - repaired, before routing (estimates on the new nets)
     - setup +0.037 ns, TNS 0; hold +0.018 ns
   * - cells
     - 147 added (48 buffers beside weak drivers, 6 splits of long
       ``walk_entry`` nets in the row gap, 2 clock net splits, hold and
       repair buffers), 76 resized; 568 cells changed in all
   * - nets routed again
     - 8,606 of 92,430: 2,242 changed, 2,643 clock nets, 3,721 beside
       changed cells; 83,824 kept their wires
   * - pin access, first iteration
     - 7.6 min; 19,786 markers after the first iteration (10.5 min)
   * - markers by iteration
     - 19,786, 2,155, 1,403, 111, 68, 48, 47, 47, then 42 from the ninth
       to the fourteenth iteration, 81, and 62 in the last three of the
       eighteen; 1 h 28 min from pin access to the end
   * - left markers
     - 62: 38 Metal2 spacing and 15 Metal2 shorts between two signal nets,
       5 Metal3 shorts, 1 Metal2 short on a clock net, 3 others; 72 nets in
       all. None lies between a clock net and a supply rail.
   * - result
     - the step went on to route every signal net again, as it is written
       to; that route was ended by the stop, so eco-14 wrote no database

Time
----

Elapsed time of each step in full-14 (the flow's logs), both outlines side
by side on 15 cores, which the exp-reroute trials and two CI runs shared
for part of the time:

.. list-table::
   :header-rows: 1

   * - step
     - base
     - revision B
   * - synthesis (shared)
     - 1.7 min
     -
   * - floorplan
     - 2.2 min
     - 2.7 min
   * - global placement
     - 12.6 min
     - 12.5 min
   * - resizing and detailed placement
     - 8.4 min
     - 8.3 min
   * - clock tree with its balance and repair
     - 16.1 min
     - 15.0 min
   * - global route with its repair
     - 17.9 min
     - 33.9 min
   * - detailed route with the flow's antenna repair
     - 131.6 min
     - 195.6 min, and one antenna violation left after the flow's last
       repair
   * - final reports with extraction, and GDS
     - 14.6 min
     - 11.0 min

From the empty build folder to the routed GDS the base took 3 h 29 min
(03:02 to 06:31) and revision B 5 h 10 min (to 08:12), its detailed route
alone 3 h 16 min while the machine was oversubscribed. CI at commit 9b3d31e, with the checks in pairs, passed in
25 min 27 s while full-14 and a routing trial shared the machine, and at
8a0adde in 35 min 33 s while full-14's detailed route and eco-14 took 16
threads of the 15 cores; at e767b19, with the checks in turn and the
machine otherwise idle, it had taken 36 min. CI on an idle machine with the
checks in pairs was not timed.

What this does not show
-----------------------

- No verdict and no sign-off figure. full-14's base branch was stopped after
  its routed GDS so that eco-14 could run the changed ECO step in its place;
  revision B's branch went on with the flow of commit d8b0fc0 to its routed
  GDS; its ECO round of that commit was then stopped as well, and the ECO
  step of 8a0adde began on it, which the stop ended.
  A later ``make signoff`` on full-14's build folder at a commit whose ECO
  files are those of 8a0adde takes up every stage up to the routed GDS.
- The partial route did not end clean, so it saved no time here: it took
  1 h 28 min, about as long as full-14's first detailed route of the whole
  base (about 1.5 h, with the machine shared in both).
  Which of the 72 nets in its markers kept their wires was not read, and a
  second partial pass over them was not tried.
- The content stamps cover the committed files that each stage reads, not
  the make files that call the stages, nor the installed flow or kit; a
  change to ``flow/flow.mk`` alone redoes nothing.
- The keep rule of later ECO rounds was seen to decide on full-13's routed
  base (repair) and, with its condition forced, to keep a database; no round
  of a run has kept its source yet.
- Why kept clock wires meet the supply rails in the router's view, while the
  same wires passed the full route and sign-off's DRC in earlier runs, was
  not found.

eco-16: partial passes and the first ECO round on full-14
---------------------------------------------------------

``make signoff`` at commit 9915b8a ran in a clean clone whose build folder
was full-14's (run eco-16, both outlines at 8 threads side by side). The
content stamps redid the ECO stage and the ones after it and nothing before.
The step of 9915b8a routed the changed nets, the clock nets and the nets
beside changed cells (8,606 of 92,430 nets on the base) and stopped a pass
after its eighth iteration; where markers were left, it routed again the
nets at the markers and those of the cells within 2, 5 and 10 um, each from
the guides saved before the first pass, and then every signal net from the
saved guides.

Figures from the step's own report (``6_eco.log``), extracted parasitics
with the slow corner's capacitance raised by 12%:

.. list-table::
   :header-rows: 1

   * - outline, round
     - source setup / TNS / hold (ns)
     - repaired before routing (ns)
     - router markers by pass
     - after the route (ns)
   * - base, 1
     - -0.189 / -1.881 / -0.104
     - +0.037 / 0 / +0.018 (147 cells added, 76 resized)
     - 42; 42 (203 nets); 42 (384); 42 (861); 42 (every net)
     - setup +0.038, TNS 0, hold +0.037
   * - revb, 1
     - -0.502 / -12.137 / -0.078
     - -0.408 / -1.218 / +0.035 (125 added, 162 resized)
     - 72 then 62 to 64 in each pass; 64 (every net)
     - setup -0.119, TNS -0.351, hold -0.008
   * - base, 2
     - +0.038 / 0 / +0.035; 5 slew, capacitance or fanout pins; register
       spread 0.751 / 0.324 ns; SRAM lead 0.927 to 0.981 ns
     - +0.003 / 0 / +0.036 (1,125 cells changed)
     - 77 after three passes; stopped when the machine stopped
     - none
   * - revb, 2
     - -0.119 / -0.351 / -0.008; 11 pins; spread 0.872 / 0.378 ns; lead
       0.994 to 1.054 ns
     - +0.055 / 0 / +0.031 (336 cells changed)
     - 36 after two passes; stopped when the machine stopped
     - none

Revision B's figure before routing reads the long edge-table nets whose
drivers were just buffered with their old extracted wires, as the step's
comments say; after the route it read -0.119 ns.

What was read: five of the base's 42 markers in the first round, placed
again from the step's own script in a session of its own (the repair is
the same at the same commit) and written before routing. Each lies at a pin
of a new or resized cell (a detour buffer, a placement buffer, a resized
``nor2``, ``inv`` and scan flop) under a Metal2 wire of another net that
passes over the cell and has no pin near it. The passes routed the cells'
own nets and those of cells nearby, not the nets that only pass by. The
last fallback routed every net from the guides that the step had saved and
written back, and ended at the same 42 markers; the ECO rounds up to
eco4-11 routed every net from the guides as the incremental global route
left them, in one detailed route, and ended clean.

What follows from it (commit a7567af): the ECO step routes every signal net
again in one detailed route by default, as up to eco4-11; the partial route
stays as a trial behind ``BINNER_ECO_PARTIAL=1``, whose passes now also take
the nets whose saved guides pass within the margin of a marker. That
change has not run in an ECO step; a trial of it from the first round's
placed database had only begun when the machine stopped.

Not shown: no ECO round of eco-16 reached a result that its limits accept,
so no sign-off ran on it; the base's first round has setup and hold met but
five electrical pins and a register spread of 0.751 ns open. Why the saved
guides, written back, route differently from the guides that the
incremental global route left was not found.

The router's markers against sign-off's DRC and LVS (drc17)
-----------------------------------------------------------

``signoff run signoff/binner.toml -D result=... --only drc,lvs -j 2`` judged
copies of eco-16's first-round base GDS and database, whose route the router
had left with 42 markers (run drc17; the same 42 boxes after the first pass
and after the route of every net). Both checks passed: DRC 3 of 3 items in
4,757 s (main rules; the kit's extra rules and density were not run, as in
every sign-off of this block), LVS 12 of 12 items in 3,628 s. The same run
of ``signoff/binner_revb.toml`` on revision B's first-round GDS (64 router
markers) passed as well: DRC 3 of 3 in 2,876 s, LVS 12 of 12 in 2,883 s. Four of the
marker boxes were read in the GDS with KLayout: each holds the via landing
of one of the marker's two nets, and no shape of the other net lies within
0.6 um. Why the router reports these markers was not found.

What follows from it (commit ecf7289): the ECO step again routes only the
changed nets, the clock nets and the nets beside changed cells, runs a
further pass (marker nets, nets with a pin or a saved guide within 2, then 5,
then 10 um) only while a pass lowers the count, and leaves what remains to
sign-off's DRC and LVS. Routing every net again stays behind
``BINNER_ECO_FULL=1``: a ``make signoff`` at commit f339f9c, whose step
(commit a7567af) routed every net by default, took 30 min for that route's
first iteration on the base with both outlines side by side, and was
stopped in its second (run eco-17a).

eco-17b (``make signoff`` at commit ecf7289 on full-14's build folder)
repeated eco-16's first pass on the base exactly (568 cells changed, 8,606
nets routed, 42 markers); its second pass also took the nets whose saved
guides pass within 2 um of a marker (588 nets) and ended at the same 42 at
the same boxes, so no third pass ran. The antenna repair then gave 26 nets
diodes, the route after it ended with 12,400 um less wire than the one
before (5,559,500 against 5,572,105 um), and the step stopped: "the design
has unrouted nets". After the partial passes every net but those of the
last pass is left without a guide; in eco-16 the route of every net had
given each its guide back before the antenna repair. Which nets lost their
wires was not read, since the step stops before it writes its database. The
step now writes the saved guides back to every signal net before each
antenna repair, and reports the nets of two or more pins left without a
wire (commit below). Revision B's second pass (1,063 nets) went from 62 to
66 markers; eco-17b was stopped in the base's restarted first round.

eco-17c: the first ECO round with the partial route
----------------------------------------------------

``make signoff`` at commit 2e531f2, in a clean clone whose build folder was
full-14's (run eco-17c, both outlines at 8 threads side by side, with
drc17's revision B check at 2 threads and a CI run beside them for part of
it). The base's first round repaired as in eco-16 (147 cells added, 76
resized; +0.037 ns, TNS 0, hold +0.018 ns before routing), routed 8,606
nets, then 588 around the 42 markers (42 left, so no third pass), and ran
three antenna rounds (26, 2 and 1 nets given diodes, then none) with the
saved guides written back to all 92,430 signal nets before each. The step
found no net of two or more pins without a wire. From the step's own
report after the route (extracted parasitics, slow capacitance x 1.12):

.. list-table::
   :header-rows: 1

   * - outline, round
     - setup / TNS / hold (ns)
     - slew, capacitance, fanout
     - router markers
   * - base, 1
     - +0.043 / 0 / +0.048
     - 3 SRAM input pins at 0.60 ns against 0.60; 4 fanout pins (9 to 12
       loads on repair's fanout buffers, by the step's count, which holds
       antenna diodes as loads: section eco-18); no capacitance pin
     - 42, the boxes of eco-16
   * - revb, 1
     - -0.064 / -0.118 / -0.038
     - 4 SRAM input pins (worst 0.65 ns against 0.60), 6 fanout pins (9 to
       22 loads), 1 capacitance pin (0.32 pF against 0.30)
     - 66 (62 after the first pass)

The base's first round took about 2 h 20 min, from the start of the run to
its written database, with the machine oversubscribed as above. Revision
B's first round ended routed too (one antenna round, 22 nets given 69
diodes); against eco-16's -0.119 / -0.351 / -0.008 ns its figures are a
different route of the same repair, not a gain of the step. The second
rounds ended when the machine stopped, and no sign-off ran, so
eco-17c gives no verdict yet; its first rounds stay in full-14's build
folder for a later ``make signoff`` at the same flow commit.

eco-18: ECO rounds 2 and 3, and sign-off's checks on round 2
------------------------------------------------------------

``make signoff`` at commit 95c4336 (flow and constraints those of 2e531f2),
in a clean clone whose build folder was full-14's (run eco-18, both outlines
at 8 threads side by side, with the mutants runs mut18 and mut18b and CI run
ci18 beside them for part of it). The content stamps kept eco-17c's first
rounds, and the second and third rounds ran. From the step's own reports
(extracted parasitics, slow capacitance x 1.12); "before routing" is the
step's estimate after its clock balance:

.. list-table::
   :header-rows: 1

   * - outline, round
     - setup / TNS / hold (ns)
     - register spread slow / fast (ns): before routing, routed
     - SRAM clock lead (ns)
     - cells added
     - router markers
   * - base, 2
     - +0.186 / 0 / +0.049
     - 0.178 / 0.150, 0.325 / 0.190
     - 0.904 to 0.967
     - 458
     - 78
   * - base, 3
     - +0.190 / 0 / +0.049
     - 0.195 / 0.170, 0.276 / 0.171
     - 0.905 to 0.966
     - 1,044
     - 45
   * - revb, 2
     - -0.065 / -0.177 / +0.019
     - 0.273 / 0.168, 0.291 / 0.169
     - 0.863 to 0.919
     - 115
     - 35
   * - revb, 3
     - +0.022 / 0 / +0.062
     - 0.169 / 0.134, 0.191 / 0.161
     - 0.918 to 0.973
     - 132
     - 11

Each round took about 2 h 15 min with both outlines side by side. The
fourth rounds ended when the machine stopped, so ``make signoff``
has not ended and eco-18 gives no verdict of its own.

The step's counts of fanout pins hold antenna diodes as loads, which
sign-off sets aside. Read in the round-2 databases, every pin that the step
listed over the limit of 8 had at most 8 loads besides diodes (for example
``fanout42839``, 6 clock-gate enables and 11 diodes), except ``place39719``
in the base: a buffer of the shift enable with 10 scan registers of
``m_axis_tdata``, which the step's ``repair_design`` left in every round.
The shift enable is held by case analysis in both modes, and sign-off's
electrical check passed on the base's round 2 (run so-elec2). The count
also keeps a round whose other figures all meet their limits from being
kept without routing: revision B's third round is such a round and was
routed again. Neither is changed yet, since a change to the step's files
redoes every round.

Sign-off on the base's second round (``signoff run signoff/binner.toml -D
result=base_eco2 --only ...`` in three runs with folders of their own):
so-base2 (placement, macros, grid, routing, antenna, power, IR, corners,
parasitics, slack, clocks, SDC, constrained, exceptions, gate simulation,
equivalence, levels, goals; 3 jobs, 35 min), so-elec2 (electrical, 14 min)
and so-base2-drc (DRC and LVS, 2 jobs, 60 min). All passed but goals,
which stopped on the bench's figure because the bench was not in that run;
levels was not applicable. Setup +0.186 ns (slow, ``func``), hold +0.049 ns
(fast), IR drop 0.09%, clock skew 0.309 ns, port registers within 0.136 ns
of the mean, clock-pin slew 65.8 ps; the routing check found 0 violations
and 0 shorts, and DRC and LVS passed, on a route where the step's router
had left 78 markers. The register spread of 0.325 ns misses the clock
report's own 250 ps, so round 2 cannot close the clock class, and these
runs are not one sign-off run: the checks of the RTL (lock, design, bench,
coverage, mutants, size, RTL, structure, crossings, frozen, rebuilt,
faults) and the record did not run on this database.

Sign-off on revision B's third round (run so-revb3, ``signoff run
signoff/binner_revb.toml -D result=revb_eco3 --only ...`` at 6 jobs, 17
min, after eco-18 was stopped): placement, macros, grid, routing, antenna,
power, IR, corners, parasitics, slack, clocks, SDC, constrained,
exceptions and frozen passed; setup +0.022 ns, hold +0.062 ns. Electrical
was open on one capacitance pin in both modes at the slow corner,
``active_1.dout[8]`` register Q at 301 fF against 300 fF, the class of the
pending row that eco4-11 revb left (``active_1.dout[14]``, 312.4 fF). DRC,
LVS, gate simulation, equivalence and the checks of the RTL did not run on
it.
