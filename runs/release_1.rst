Release 1.0
===========

Release 1.0 is one ``make release`` from an empty build folder, every stage
built from the files of one commit and judged by ``signoff run --release
--record`` on both outlines. The run takes longer than the machine stays up,
so when the machine stops, the same command takes it up again on the same
build folder. It goes on only while the checkout differs from the start
commit in ``runs/``, ``doc/`` and ``README.md`` alone, so that no file that
the build reads changes between its start and its end.

Before the start
----------------

``signoff run --release`` on eco-19v's databases (run relprev, commit
c3ca1dc, each outline with its own output folder at 7 threads, side by side
with two mutants runs and three syntheses of other work) passed every check
on both outlines but one, and failed that one on both:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 2920 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)

The survivor was ``u_ingress.ingress_clock_enable`` stuck at 1, which
sign-off sets aside only when its proof ends within 30 s of CPU time. Its
proof log was empty, so the proof ran out of time. No port shows this
mutant while ``scan_en`` is low (the specification's Clocks section says
when the gate closes, and the clock gate check catches the mutant, but only
in a build that may look inside the block), so the verdict rests on that
proof. Two mutants runs (``signoff run --only mutants``) on commit 151e806
with nothing else running on the machine gave:

.. list-table::
   :header-rows: 1

   * - run
     - jobs
     - proof of mutant 14
     - draw
   * - mut20
     - 8
     - ran out of time (empty log)
     - 25 of 30, FAIL
   * - mut20b
     - 4
     - passed, 26 s from start to end, 17.8 s of it in the proof engine
     - 26 of 30

In eco-19v the check passed with both sign-off runs side by side at 8
threads. Before the start, ``make signoff`` was therefore changed (commit
of this record) to run the two sign-off runs one after the other, once both
flows have ended, and at 4 jobs (``MUTANTS_CORES``), so that the mutants
check runs with nothing beside it. The margin stays about 4 s of CPU time,
and the release's verdicts depend on it.

A first start at commit 96161ce was stopped a minute later, during
synthesis, because CI still ran the mutants check beside synthesis and would
have put the landing of the start commit at risk. CI now runs the check
alone (commit c077216), the build folder was emptied, and the run started
again.

The other checks of relprev gave the same verdicts as eco-19v. Its routing
check notes that nets with a non-default rule were held to the LEF's
spacing, which bears on the router's markers (run record The router's
markers after the clock trim).

``make release`` was tried on a scratch clone with ``MAKE=true`` in place of
the build, and refused each bad case:

.. list-table::
   :header-rows: 1

   * - case
     - what it printed
   * - start with an uncommitted change
     - ``release: commit these files first:`` and the file
   * - start with a build folder that is not empty
     - ``release: the build folder must be empty to start``
   * - taken up with ``flow/flow.mk`` changed
     - ``release: stopped, the checkout differs from start commit ...`` and
       the file
   * - taken up with an untracked ``rtl/new.sv``
     - the same, naming ``rtl/new.sv``
   * - taken up with a start commit that the checkout lacks
     - ``release: start commit ... is not in this checkout``

Taken up with changes in ``doc/`` and ``runs/`` only, it went on.

The run
-------

``make release`` started at commit 3e2ae75 in an empty build folder, both
outlines at 8 threads, with nothing heavy beside it. The build folder keeps
its start commit and a line for each start and stop
(``build/release/runs.log``).

.. list-table::
   :header-rows: 1

   * - start (UTC)
     - stop (UTC)
     - stage reached
   * - 2026-12-25 11:21:10, commit 3e2ae75
     - 2026-12-25 15:18:07, stopped by hand ahead of the machine's stop
     - base: routed GDS, first ECO round under way (its extraction done);
       revision B: detailed route, in its fourth antenna repair
   * - 2026-12-25 15:46:20, commit fab2f25 (the record alone changed)
     - 2026-12-25 21:34:04, stopped by hand ahead of the machine's stop
     - base: every stage of its flow and its checks done (three ECO rounds,
       clock trim, floorplan check, clock report, scan shift, abstract);
       revision B: second ECO round done, third under way

The stop ended both outlines inside a stage, so each takes that stage up
from its start. Revision B's detailed route had run 2 h 04 min; it found 5,
2, 1 and 1 antenna nets after its routes (the flow repairs and routes
again each time).

Stage times of the first start, from ``scripts/stage_times.py
build/flow/logs/ihp-sg13g2/binner synth base revb``. A time marked * is taken in part from the log dates (the
flow prints none for a script of its own), and revision B's detailed route
was stopped, so its time is that of the stopped run.

.. list-table::
   :header-rows: 1

   * - variant
     - stage
     - elapsed
     - ended (UTC)
   * - synth
     - synthesis
     - 3 min
     - 2026-12-25 11:24
   * - base
     - synthesis
     - 0 min
     - 2026-12-25 11:25
   * - base
     - floorplan
     - 4 min
     - 2026-12-25 11:29
   * - base
     - global placement
     - 23 min *
     - 2026-12-25 11:52
   * - base
     - detailed placement
     - 12 min *
     - 2026-12-25 12:05
   * - base
     - clock tree
     - 18 min
     - 2026-12-25 12:22
   * - base
     - global route
     - 20 min
     - 2026-12-25 12:42
   * - base
     - detailed route
     - 1 h 35 min
     - 2026-12-25 14:18
   * - base
     - final reports and GDS
     - 12 min
     - 2026-12-25 14:30
   * - revb
     - synthesis
     - 0 min
     - 2026-12-25 12:05
   * - revb
     - floorplan
     - 4 min
     - 2026-12-25 12:08
   * - revb
     - global placement
     - 15 min *
     - 2026-12-25 12:23
   * - revb
     - detailed placement
     - 11 min *
     - 2026-12-25 12:34
   * - revb
     - clock tree
     - 17 min
     - 2026-12-25 12:51
   * - revb
     - global route
     - 22 min
     - 2026-12-25 13:13
   * - revb
     - detailed route
     - 2 h 04 min *
     - 2026-12-25 15:17

The routed base before the ECO rounds, as the flow's final report reads it
(slow and fast corner, its own extraction):

.. list-table::
   :header-rows: 1

   * - figure
     - release
     - full-14
   * - setup WNS, TNS
     - +0.230 ns, 0
     - +0.295 ns, 0
   * - hold WNS, TNS
     - -0.145 ns, -1.272 ns
     - -0.139 ns, -3.729 ns
   * - detailed route
     - 1 h 35 min
     - 2 h 12 min

The second start took up the base's first ECO round and revision B's
detailed route from their starts. Stage times from ``scripts/stage_times.py
build/flow/logs/ihp-sg13g2/binner base_eco base_eco2 base_eco3 base_trim
revb revb_eco revb_eco2 revb_eco3``; the ECO step's time (marked with an asterisk) counts
from the log dates and includes its extraction of one minute or less, and
the script counts revision B's detailed route from its first start, so the
route's time here is that of the log of the second start alone. After the
base's trim its checks ran (floorplan check passed, clock report passed,
scan shift of the routed netlist passed, abstract written) in 7 minutes;
its sign-off waits for revision B's flow.

.. list-table::
   :header-rows: 1

   * - variant
     - stage
     - ECO step or route
     - final reports and GDS
     - ended (UTC)
   * - base_eco
     - ECO round 1
     - 1 h 35 min *
     - 11 min
     - 17:34
   * - base_eco2
     - ECO round 2
     - 1 h 03 min *
     - 12 min
     - 18:48
   * - base_eco3
     - ECO round 3
     - 1 h 18 min *
     - 10 min
     - 20:17
   * - base_trim
     - clock trim
     - 23 min *
     - 11 min
     - 20:51
   * - revb
     - detailed route, from its start
     - 2 h 14 min
     - 11 min
     - 18:11
   * - revb_eco
     - ECO round 1
     - 1 h 36 min *
     - 11 min
     - 19:58
   * - revb_eco2
     - ECO round 2
     - 1 h 17 min *
     - 13 min
     - 21:29
   * - revb_eco3
     - ECO round 3
     - stopped after 4 min
     - -
     - -

What each round left, as the next round's ECO step reads its source
(sign-off's extraction of that database, slow and fast corner), against
the same line of full-14's chain (the routed databases: the flow's final
report; the trim: its line after routing and extraction):

.. list-table::
   :header-rows: 1

   * - outline, after
     - setup, hold (ns)
     - slew, capacitance, fanout misses
     - register spread slow, fast (ns)
     - full-14: setup, hold; misses; spread
   * - base, detailed route
     - +0.230, -0.145 (final report)
     - -
     - -
     - +0.295, -0.139 (final report)
   * - base, round 1
     - +0.058, -0.000
     - 9
     - 0.693, 0.325
     - +0.043, +0.047; 7; 0.733, 0.308
   * - base, round 2
     - +0.042, +0.005
     - 4
     - 0.277, 0.168
     - +0.186, +0.049; 5; 0.325, 0.190
   * - base, round 3
     - +0.052, +0.064
     - 3
     - 0.265, 0.156
     - +0.190, +0.049; 5; 0.276, 0.171
   * - base, clock trim
     - +0.052, +0.064
     - 3
     - 0.238, 0.137
     - +0.190, +0.048; 5; 0.199, 0.150
   * - revision B, detailed route
     - -0.063, -0.079 (final report)
     - -
     - -
     - -0.096, -0.117 (final report)
   * - revision B, round 1
     - -0.156, -0.079
     - 13
     - 0.626, 0.223
     - -0.064, -0.038; 11; 0.872, 0.384
   * - revision B, round 2
     - -0.160, +0.053
     - 7
     - 0.432, 0.280
     - -0.065, +0.019; 2; 0.291, 0.169

The base's flow ends with setup +0.052 ns, 0.138 ns less than full-14's
trim, and its clock report reads a register spread of 0.237 ns slow
(limit 0.250) and 0.137 ns fast. Revision B after two rounds misses setup
by 0.160 ns, where full-14's chain missed by 0.065 ns at the same point and
met it (+0.022 ns) only after its third round and trim. The misses still
counted by the ECO step are judged against its own margin; sign-off judges
them at the end. Whether revision B's third round and trim close setup is
open; if sign-off fails on it, the release stops there and that class is
fixed at its cause before a new start.

Where it parts from eco-19v's chain
-----------------------------------

eco-19v judged databases that full-14 had built from synthesis to routing,
from the same stage files (equal content stamps). The release's stages were
compared with full-14's as they ended:

.. list-table::
   :header-rows: 1

   * - stage
     - release against full-14
   * - synthesis
     - the netlist differs only in the source paths of its attributes
       (another checkout folder); the cell counts are equal
   * - scan netlist and its area
     - byte for byte equal
   * - outline, floorplan, I/O placement
     - equal (the databases up to ``3_2_place_iop.odb`` have one SHA-256,
       and the floorplan reports are equal)
   * - global placement (base)
     - differs from the first solve of the initial placement on
       (``[InitialPlace] Iter: 1 conjugate gradient residual: 0.01356962
       HPWL: 5620064330`` against ``0.01353008 HPWL: 5620071890`` in
       full-14); every line of the log before it is equal, so are the
       scripts, the thread count (8) and the input database
   * - detailed placement (base)
     - setup at slow WNS -0.278 ns, TNS -24.043 ns, against -0.899 and
       -13.645 ns in full-14; hold at fast -0.285 against -0.280 ns

The first stage that parts is therefore the base's global placement. With
the same input, settings and thread count, its first conjugate-gradient
solve gave another residual. To find why, the flow's own step
(``do-3_3_place_gp``, 8 threads) was run on a copy of full-14's input
database with ``GLOBAL_PLACEMENT_ARGS=-skip_nesterov_place``, so that it
stopped after the initial placement (run gpl-test):

.. list-table::
   :header-rows: 1

   * - build folder
     - first solve: residual, HPWL
   * - full-14's
     - 0.01353008, 5620071890
   * - the release's (``/work/main/build/flow``)
     - 0.01356962, 5620064330
   * - a scratch folder, twice
     - 0.01260871, 5620060550 both times
   * - a second scratch folder, with a path as long as the release's
     - 0.01518516, 5620068110

Those four runs suggested that the result follows the build folder's path.
It does not, as a second look showed (run gpl-test2, the same step at 2
threads, on copies of full-14's input in two scratch folders, A and B):

.. list-table::
   :header-rows: 1

   * - runs
     - first solve: residual, HPWL
     - database written (first 20 digits of its SHA-1)
   * - A, first run; B, first run
     - 0.01345518, 5620068110
     - ``034d2a05122d9e0c6761``
   * - A, second and third run
     - 0.01228374, 5620064330
     - ``7238c629467a44139d1e``

One folder gave two results, so the step does not repeat even in one
folder; the earlier repeat was chance. The HPWL that the placer prints
before its first solve differs too, in steps of 3,780 database units, so
the cells that it must not move already stood elsewhere. Those are the
registers that ``flow/place_registers.tcl`` places on sites next to their
pins and keeps FIRM. A listing of every FIRM cell with its site after the
step (``openroad`` reading each database, 748 cells) showed the cause:

- Between the two results above, and equally between the release and
  full-14 (both outlines), 16 of the 66 input bits of ``u_ingress`` have
  their two skid-buffer registers (``slot_0_q`` and ``slot_1_q``) on each
  other's sites. Every other FIRM cell stands on the same site.
- Both registers of a bit serve the same input pin, so they have the same
  target and the same cost. The script takes registers of equal target in
  the order of its list, and it made that list unique with ``lsort
  -unique`` on the database's object handles. A handle holds the object's
  memory address, and addresses change from run to run, so the two
  registers come in either order.

The divergence from eco-19v's chain is therefore this order, at the
register placement inside the global placement step of each outline; the
placer's own solve repeats: a bare ``global_placement
-skip_nesterov_place`` on the same database, outside the flow, gave one
result in three runs at 2 and 8 threads (gpl-test), and another one in three
runs at 1 thread from two folders with paths of different length
(gpl-test2). The fix
orders those registers, and the nets searched for them, by name; the scan
step's removal of its tie cells is ordered by name too, since it sorted
handles in the same way. With it, the step on the same input gave one
database, ``331e86743acfac16bcdf``, and one initial-placement log in six
runs (two folders, 2 threads). The fix changes a file that the build reads,
so it waits until this run ends; committed now, it would end the run (the
guard above). The release keeps the order that its start drew. Stages
after global placement were not rerun to see whether they repeat.

From the global placement of each outline on, every figure can differ from
eco-19v's, and the comparison at the end of the run is made stage by stage
against full-14 and the ECO runs that followed it.
