The clock trim
==============

This record covers the fourth ECO rounds of both outlines (run eco-19), the
reading of the base's third round that found why its register spread missed
the clock report's 250 ps (runs trim-diag), the clock trim step that came of
it (``flow/eco_trim.tcl``, tried in run trim-trial) and the sign-off runs on
its result (runs eco-19t, eco-19u and eco-19v). RTL of commit a2a2e60 throughout; the ECO rounds'
files are those of commit 2e531f2.

eco-19: the fourth rounds
-------------------------

``make signoff`` at commit 9652c9e in a clean clone whose build folder was
full-14's (the content stamps kept eco-17c's first rounds and eco-18's second
and third), both outlines at 8 threads side by side. From the step's own
reports (extracted parasitics, slow capacitance x 1.12), and the register
spread of the routed result at nominal extraction, as the clock report
reads it:

.. list-table::
   :header-rows: 1

   * - outline
     - setup / TNS / hold (ns)
     - register spread slow (ns): before routing, routed (x 1.12), routed (nominal)
     - registers delayed alone
     - cells added
     - nets routed again
     - router markers
   * - base
     - +0.175 / 0 / +0.063
     - 0.190, not read, 0.198
     - 2,345
     - 2,358
     - 22,753
     - 91
   * - revision B
     - +0.036 / 0 / +0.061
     - 0.187, 0.409, 0.398
     - 19
     - 55
     - 4,863
     - 10

Revision B's fourth round moved its spread from 0.191 ns (round 3, routed)
to 0.409 ns, while its own estimate before routing read 0.187 ns. Against
round 3, register by register at nominal extraction, the ingress registers
arrived 0.16 to 0.31 ns later (median 0.30), the clip lanes 0, 1 and 2 and the
strip emitter 0.14 to 0.17 ns, the piece sort 0.09 ns and the rest about
0.045 ns: whole branches moved, not single registers. The step routes every
clock net again in each round (the first route section of
``flow/eco_route.tcl`` gives the reason), and the estimate before routing does
not see where those wires go. The base's fourth round met the spread, but
only by delaying 2,345 registers alone, about a sixth of them. Since the
fourth round is the one that moved away, it leaves the chain: the trim reads
the third round, and ``make eco4`` stays as a target of its own. The
sign-off command did not run on either fourth round; the run was stopped
once the base's round had written its GDS.

trim-diag: the base's third round
---------------------------------

The clock report on eco-18's third round of the base (``scripts/clock_report.tcl``
in a session of its own, nominal extraction, slow corner) read a spread of
0.266 ns over 13,045 registers: earliest 3.099 ns, latest 3.365 ns, mean
3.187 ns. The 0.1st to the 99.9th percentile spanned 3.100 to 3.282 ns
(0.182 ns). The seven latest registers, ``active_1.dout[27]`` to ``[34]``
at 3.360 to 3.365 ns, each sat behind an ``sg13g2_buf_4`` of its own from an
earlier round's balance, 0.137 ns behind the leaf buffer that drives them
and the other loads of their leaf (3.223 ns). The same seven were the latest
in the second round too (3.318 to 3.324 ns).

The round's balance (``eco_speed_late_subtrees`` in ``flow/eco_clock.tcl``)
does try such a cell without its buffer, but it walks the tree from the top.
On this database (the base's fourth round in eco-19, and the same procedure
run alone on it in trim-diag) it first gave a delay cell above these
registers a faster master (``clkbuf_balance_122428734338243391``,
``sg13g2_dlygate4sd2_1`` to ``sg13g2_buf_1``, a subtree whose latest
register was at 3.445 ns at x 1.12), after which the seven no longer read
late when their own cells came up, and kept their 0.137 ns over the rest of
their leaf. Timed in the
step's own view of that database (x 1.12), taking the seven buffers out moves
the registers from 3.440-3.445 ns to 3.291-3.300 ns, inside the window.

The step is not changed for this, since a change to it redoes every round
(about 9 hours for three rounds of both outlines). The trim is a step of its
own after the rounds.

trim-trial: the step on the third rounds
----------------------------------------

``flow/eco_trim.tcl`` on eco-18's third rounds, in a scratch build folder at
3 threads. The step reads the round's routed database and its extracted
parasitics; takes out a single-register delay cell ahead of a register above
the slow window (earliest register plus 0.20 ns), or gives it a faster master,
where the register stays within the span of the others and the worst setup
and hold slacks stay at or above the lower of their value and 0.05 / 0.02 ns;
gives such a cell ahead of an early register a slower master on the same
terms; resizes the drivers of pins over their slew or capacitance limit as
extracted, or buffers those with no larger size from 95% of the limit; and
routes only the nets that it changed and those of the cells within 2 um of a
new or resized cell.

- Base: the seven cells above came out; spread 0.276 to 0.199 ns slow and
  0.171 to 0.151 ns fast before routing (x 1.12), setup +0.190 ns and hold
  +0.049 ns unchanged; 107 nets routed.
- Revision B: no register above the window; the driver of
  ``active_1.dout[8]``, the register that sign-off's electrical check found at
  301 fF against 300 fF (run so-revb3), got the next size; 23 nets routed.

The route with every other wire kept left 229 (base) and 262 (revision B)
router markers, most of them not on a net that the step had routed. A pass
over the 2,409 nets within 2 um of revision B's markers rose to 9,958 markers
in its first iteration and stood at 1,057 after its third, when the trial was
stopped. So the step gives passes only to markers on a net that it routed,
over those markers' nets and the nets within 1 um, and leaves the rest to
sign-off's DRC and LVS; the routing check of sign-off found 0 violations
where the rounds' router had left 78 markers (run so-base2, run record A
release run with the placement blockage, and content stamps). The trial's
routed results were not extracted, since it was stopped for the change.
The step's last lines (fillers, the placement check, writing the database
and its extraction at both corners) repeat those of ``flow/eco.tcl``; they
are not shared through a procedure, since a change to ``flow/eco.tcl``
redoes every ECO round.

eco-19t: the trim and sign-off
------------------------------

``make signoff`` at commit a0937ff in a clean clone whose build folder was
full-14's: the stamps kept the three rounds of both outlines, and the trims
ran on them, both at 8 threads side by side.

.. list-table::
   :header-rows: 1

   * - outline
     - trimmed
     - spread slow / fast (x 1.12): before, after routing
     - nets routed
     - router markers: all, on a routed net
     - setup / hold (ns), step's view
   * - base
     - 7 single-register cells taken out (``active_1.dout[27]`` to ``[34]``)
     - 0.276 / 0.171, 0.199 / 0.151, 0.199 / 0.150
     - 107
     - 229, 0
     - +0.190 / +0.048
   * - revision B
     - the driver of ``active_1.dout[8]`` one size up; no clock cell
     - 0.191 / 0.161, 0.191 / 0.161, 0.191 / 0.161
     - 23
     - 262, 0
     - +0.022 / +0.062

The routed spread is what the step estimated before routing: with every
clock wire kept, the trim's changes are the only ones the extraction sees.
No antenna repair was needed. Each trim took about 50 minutes with its
reports and GDS, most of it the router's pin access and eight iterations
over the whole die.

Own checks (eco-19t's ``revision-signoff`` of each outline): the floorplan
checks passed; the clock report passed at 0.188 ns slow and 0.159 ns fast
(base; port registers within 0.098 ns of the mean, SRAM lead 0.883 to
0.937 ns, mean insertion delay 3.186 ns slow) and 0.199 / 0.181 ns
(revision B; port registers within 0.089 ns, lead 0.886 to 0.936 ns, mean
3.393 ns slow); the scan shift of each routed netlist passed, and both
abstracts were written. Then ``make reset-x`` and ``make compare`` passed
(west, east and south 68, 147 and 74 pins identical, the three north pins
in order and on the new edge, 48.89% and 54.96% at 411 rows).

Sign-off: ``signoff run signoff/binner.toml -j 8 --record`` gave
``SIGNOFF PASS`` for the base (28 passed; lock, frozen, rebuilt, levels,
faults and record not applicable), DRC in 2,836 s and LVS in 2,644 s of a
run beside revision B's. Revision B's sign-off in the same run failed only
its electrical check, on the pending row ``binner_revb:electrical:*`` under
which nothing failed any more ("nothing fails under the pending row ...:
remove the row"); every item of the check itself passed. It was stopped,
the row was removed (commit 293182a), and ``make signoff-run-revb`` in a
clean clone of that commit on the same build folder (run eco-19u) gave
``SIGNOFF PASS`` for revision B (29 passed, ``[frozen]`` included) in
37 min 35 s. So ``make signoff`` of eco-19t itself ended with "make signoff
failed: signoff-run-revb", and the two verdicts come from two calls at two
commits that differ in the pending list only.

By class, from the first full pass (eco-8) to the signed-off databases:

.. list-table::
   :header-rows: 1

   * - class
     - eco-8 (base)
     - eco-19t base
     - eco-19t revision B
   * - verdict
     - ``SIGNOFF FAIL``, 24 passed
     - ``SIGNOFF PASS``, 28 passed
     - ``SIGNOFF PASS``, 29 passed
   * - setup, ``func``, slow
     - -0.085 ns, 5 endpoints
     - +0.190 ns
     - +0.022 ns
   * - setup, ``shift``, slow
     - +4.460 ns
     - +4.526 ns
     - +4.426 ns
   * - hold, slow / fast
     - -0.032 / +0.036 ns
     - +0.170 / +0.048 ns
     - +0.167 / +0.062 ns
   * - slew, capacitance, fanout
     - 54, 9 and 0 pins
     - 0, 0 and 0
     - 0, 0 and 0
   * - clock-pin slew, typical
     - 240 ps on 5 pins
     - 64.7 ps
     - 71.7 ps
   * - register spread, slow / fast (clock report)
     - 0.703 / 0.443 ns
     - 0.188 / 0.159 ns
     - 0.199 / 0.181 ns
   * - port registers, worst from the mean
     - 0.303 ns, 7 over
     - 0.098 ns
     - 0.089 ns
   * - DRC main rules, LVS, antennas
     - pass
     - pass
     - pass
   * - IR drop
     - 
     - 0.088%
     - 0.089%
   * - power, typical, workload run
     - 
     - 144.7 mW
     - 138.1 mW

``make views`` for both outlines in eco-19t's clone wrote the hand-off views
from the trimmed databases (run record First hand-off views, section Views
of the trimmed third round).

eco-19v: one sign-off call for both outlines
--------------------------------------------

``make signoff`` at commit 1005447 (the records of eco-19t and eco-19u
committed, the pending list gone) in a clean clone on the same build folder.
The stamps kept every stage, the trims included, so the call ran the own
checks and both sign-offs in 44 min 14 s and ended without a failure: the
floorplan checks, the clock reports (0.188 / 0.159 ns and 0.199 /
0.181 ns), the scan shift of both routed netlists, ``SIGNOFF PASS`` for the
base (28 passed) and for revision B (29 passed, ``[frozen]`` included), the
four-state reset check and the comparison of the abstracts. Sign-off's
figures, recorded with ``--record``, are those of eco-19t and eco-19u to the
last digit (``runs/signoff.csv`` unchanged).

What these runs are not: the databases were built by several runs, each
ended when the machine stopped and taken up by the next: full-14 (synthesis
to routing), eco-17c (first ECO round) and eco-18 (second and third
rounds), whose stages' content stamps equal those
of commits a0937ff and 1005447, not by one call in an empty build folder.
``make release`` has not been run.
