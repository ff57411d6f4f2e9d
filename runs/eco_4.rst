ECO margins for the reroute, late clock subtrees, and a fresh run
================================================================

This pass made the ECO leave margins for the full reroute that ends each
round, taught the register clock balance to speed up late subtrees before it
delays early ones, and added a third and a fourth round (``make eco3``,
``make eco4``, the same script on the round before). It ran the new rounds on
the eco2-11 databases of both outlines, and ran ``make signoff`` once in an
empty build folder. RTL of commit a2a2e60 throughout.

Why eco2-11 still missed
------------------------

Every ECO round routes every signal net again from its global route, so
each net's wire moves, and figures that pass in the ECO session can miss
after it. In eco2-11 (base) the memory-test read path into
``mbist_rdata[10]`` read +0.018 ns before the reroute and -0.065 ns after
it; ``link_1.sram`` ``A_ADDR[4]`` and ``A_DIN[6]`` and one edge-table output
passed before and read 2 to 4% over their slew limits after, and
``place34957/X`` 311 fF against 300 fF. The setup repair had stopped at
+0.018 ns against its margin of 0.05 ns, and its buffering round ran only
for a negative slack.

In eco2-11 revb the register spread of 0.306 ns came from 35 registers behind
five leaves of the lower channel and a few ingress registers, which arrived
0.10 to 0.17 ns after the other 99.7% of the registers (3.17 to 3.30 ns at
the slow corner, read from the routed database by ``scripts/clock_report.tcl``
and a dump of each register's arrival). Each sat behind a delay cell of the
tree stage's balance (an ``sg13g2_dlygate4sd3_1`` of 0.86 ns ahead of
``clkbuf_leaf_63``) or behind its own buffer from the second round. The
balance only adds delay, so the latest register sets the window top for all
the others: a dry run of the old step on eco2-11 revb would have delayed 833
registers alone to meet them.

What the ECO does now
---------------------

- Setup is repaired to a margin of 0.10 ns, and the buffering round runs
  whenever resizing leaves the worst slack under that margin.
- A pin counts as over its slew or capacitance limit from 92% of it; where
  the driver has no larger size (the edge table's ``sg13g2_a22oi_1`` and
  ``sg13g2_o21ai_1`` outputs onto the walk and SRAM address nets, about
  1,000 um round the SRAMs), from 80%, and such a driver gets an
  ``sg13g2_buf_8`` beside it. The list comes from ``report_check_types
  -max_count`` with four digits, met pins included, and an unread line
  stops the step.
- On each path within 0.4 ns of the setup limit, every driver whose output
  edge is slower than 0.5 ns at the slow corner is resized one step, up to
  three passes, and the drivers with no larger size are buffered as above.
- Late clock subtrees first: every delay cell of the register tree whose
  registers reach above the 0.99 quantile of the arrivals at either corner
  is tried in place with each faster cell of the balance table, and a buffer
  that an earlier round put ahead of one register alone is also tried
  without it. The choice that brings the registers furthest into the
  windows below that quantile is kept. The balance of early subtrees and
  registers then runs as before.

Third round on eco2-11
----------------------

``make eco3`` ran on eco2-11 of each outline at 4 threads (run eco3-11,
flow of commit 5b945cd: the setup and limit margins and the late subtrees,
not yet the 80% margin for drivers without a larger size or the slow
stages). Sign-off ran on each result with ``-D result=base_eco3`` and
``-D result=revb_eco3`` (not recorded), the clock report by hand on each.

.. list-table::
   :header-rows: 1

   * - figure
     - eco2-11
     - eco3-11
     - eco2-11 revb
     - eco3-11 revb
   * - ECO step: clock spread before and after the step's balance, slow
     -
     - 0.242, speed-up 0.228, balanced 0.150 ns (10 cells sped up, 3 delay
       cells, no register delayed alone)
     -
     - 0.318, speed-up 0.187, balanced 0.158 ns (49 cells sped up or taken
       out, 123 delay cells)
   * - ECO step: setup before routing
     -
     - +0.112 ns
     -
     - +0.149 ns
   * - setup, ``func``, slow
     - -0.065 ns, 1 endpoint
     - -0.147 ns, 1 endpoint (the same path)
     - +0.018 ns
     - met
   * - hold
     - 0.040 ns
     - 0.044 ns
     - 0.037 ns
     - met
   * - slew, capacitance over
     - 4, 1 pins
     - none
     - 5, 2 pins
     - slew 2 pins (2.531 and 2.529 ns against 2.507), capacitance none
   * - register spread, slow and fast (clock report)
     - 0.234, 0.164 ns
     - 0.183, 0.115 ns
     - 0.306, 0.184 ns
     - 0.163, 0.150 ns
   * - port registers, worst from the mean
     - 0.145 ns
     - 0.089 ns
     - 0.227 ns
     - 0.054 ns
   * - DRC main rules, LVS, antennas, IR drop
     - pass
     - pass
     - pass
     - pass

Revision B's register spread now passes with room at both corners, and the
base's slew and capacitance misses are gone. What is left is the reroute's
own effect on two kinds of net:

- The memory-test read path into ``mbist_rdata[10]``: +0.112 ns in the ECO
  session, -0.147 ns after the reroute. It runs from
  ``select_stage_2_q[2]`` in the upper channel to ``mbist_rdata[10]`` in the
  lower one through an ``sg13g2_nand3_1`` with a 1.30 ns edge on 93 fF, an
  ``sg13g2_buf_1`` on 215 fF and an ``sg13g2_a21oi_2`` on 170 fF, and the
  register's setup time grows to 0.59 ns with the 1.18 ns edge at its D
  pin. The step's ``repair_timing`` mends the worst slack at hand, and this
  path was not the worst in the session.
- Two pins of one walk net (``u_edge_table/_3149_``, an ``sg13g2_a22oi_1``
  with no larger size): under 92% of the limit before the reroute, 2.53 ns
  against 2.507 ns after.

These gave the 80% margin for drivers without a larger size and the slow
stages of near-critical paths (commits 3f81084 and 7969090).

A fresh run from an empty build folder
--------------------------------------

``make signoff`` ran once in an empty build folder of a clean clone (run
full-12: started at commit 7ce64bc; the clone was moved to commit 5b945cd
before its first ECO round began, a change of the ECO scripts and of
``flow/flow.mk``'s ECO targets only, which no earlier stage reads). Both
outlines ran side by side at 8 threads. It was stopped at 18:20 after the
base's second round had failed, so it reached no sign-off verdict.

.. list-table::
   :header-rows: 1

   * - figure
     - base, route-10 line
     - base, full-12
     - revision B, route-10 line
     - revision B, full-12
   * - setup at detailed placement (flow constraints, estimates)
     - -0.192 ns (place-10)
     - -0.581 ns
     - -0.120 ns (place-10 revb)
     - -0.518 ns
   * - global route overflow
     - 0
     - 0
     - 0
     - 0
   * - setup after detailed route, extracted (ECO step)
     - -0.044 ns (route-10)
     - -1.102 ns, TNS -27.2 ns
     - -0.562 ns (route-10 revb)
     - -0.293 ns, TNS -0.9 ns
   * - setup after the first ECO round (ECO step)
     - -0.051 ns (eco-11)
     - -0.681 ns
     - -0.117 ns (eco-11 revb)
     - -0.001 ns
   * - second ECO round
     -
     - stopped: the fanout split of a clock buffer with 32 loads (16 after
       the first round's copy) tried to create the first round's copy name
       again
     -
     - -0.043 ns (ECO step); register spread 0.306 ns slow (fails), 0.216 ns
       fast; floorplan check and abstract passed

The fresh placement is 0.39 ns worse than place-10 on the same RTL and
scan netlist. The flow constraints gave ``scan_en`` its shift-mode time in
commit 8b49bcc, after place-10 was placed, and the fresh run is the first
placement with them; no other input of the floorplan and placement changed
since (``git log`` on constraints/ and the placement scripts). Its worst
paths at placement are the piece sort's ``column1`` to ``out_column1``
(-0.58 ns); after routing the worst is clip lane 1's
``crossing_base[0]`` to ``remainder0[0]``, whose nets run 760 to 940 um, and
the first ECO round left it at -0.55 ns in the session (-0.681 ns after its
reroute). So ``make signoff`` from an empty build folder does not reach the
route-10 line's figures at this commit, and the four rounds below were run on
that line, not on a fresh one. The split failure is fixed (commit 31e855f:
as many copies as the loads need, each under a free name; on full-12's
first-round database four nets split and a second call found none).

Fourth round on eco3-11
-----------------------

``make eco4`` ran on eco3-11 of each outline at 4 threads (run eco4-11, flow
of commit 7969090). Sign-off ran with ``--record`` at commit a48dea7 (base)
and 0f794e8 (revision B), whose flow is that of eco4-11; the clock report,
the scan shift of the routed netlist, the views with their check and the
abstract comparison ran on both results.

.. list-table::
   :header-rows: 1

   * - figure
     - eco4-11
     - eco4-11 revb
   * - ECO step: late subtrees, spread after the balance, slow
     - 8 cells sped up; 0.155 ns, 66 delay cells
     - 41 cells sped up or taken out; 0.154 ns, 14 delay cells
   * - ECO step: slow stages on paths within 0.4 ns
     - 120 paths, 19 drivers resized, 5 without a larger size
     - 217 paths, 56 drivers resized, 32 without a larger size
   * - ECO step: setup before and after the reroute
     - +0.036 ns (the new buffers' drivers still on their old wire), +0.109 ns
     - +0.072 ns, +0.200 ns
   * - verdict
     - ``SIGNOFF PASS``
     - ``SIGNOFF OPEN``: the capacitance item below, which is pending
   * - setup, ``func`` and ``shift``, slow
     - +0.109 ns, +4.343 ns
     - +0.200 ns, +4.476 ns
   * - hold, slow and fast
     - 0.082 ns, 0.044 ns
     - 0.062 ns, 0.031 ns
   * - slew, capacitance, fanout
     - passed
     - slew and fanout passed; capacitance over on ``active_1.dout[14]``'s
       register Q, 312.4 fF against 300 fF (218 fF in the ECO step before
       the reroute)
   * - DRC main rules, LVS, antennas, IR drop
     - passed; 0.09%
     - passed; 0.09%
   * - register spread, slow and fast (clock report)
     - 0.185 ns, 0.116 ns
     - 0.173 ns, 0.124 ns
   * - port registers, worst from the mean
     - 0.098 ns slow, 0.026 ns fast
     - 0.059 ns slow, 0.030 ns fast
   * - SRAM clock lead, slow
     - 0.822 to 0.905 ns
     - 0.850 to 0.923 ns
   * - scan shift of the routed netlist
     - passed
     - passed
   * - cells added, resized
     - 82, 30
     - 66, 66

The base is signed off on eco4-11. Revision B's one miss is a net whose
wire the reroute lengthened by 43%; it is on the pending list with its
figure.

What this does not show
-----------------------

- eco4-11 is the fourth of four rounds that ran at four flow commits on the
  route-10 line. ``make signoff`` now runs four rounds from the routed
  database, and has not been run from an empty build folder at one commit
  with them; full-12 shows that a fresh placement at this commit is worse
  than place-10.
- The margins (0.10 ns, 92%, 80%, 0.4 ns and 0.5 ns) rest on the moves seen
  in eco2-11 and eco3-11, from four outline-rounds; a reroute can move a net
  more, as ``active_1.dout[14]`` shows.
- eco3-11 revb's sign-off stopped in its deck and LVS parts when the
  machine ran out of memory (three flow runs and two sign-off runs at once);
  its other checks had finished.
