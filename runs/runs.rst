Runs
====

Each row is one flow run of the base outline unless its name ends in revb.
Setup is the ``func`` mode at the slow corner and hold at the fast corner.
Up to the clock tree the parasitics are placement estimates, with ideal
clocks before the tree and propagated after it; the routed run's figures are
from extraction. Rows before place-4 used the platform's routing tracks and a
core grid with Metal5 straps.

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
   * - place-1
     - 06:30 snapshot, before the piece sort rework
     - detailed placement
     - -15.13
     - -45,142
     - -0.15
     - not routed
     - not routed
     - 90,098 cells
   * - place-3
     - 55fb63a
     - detailed placement
     - -0.392
     - -11.5
     - -0.280
     - not routed
     - not routed
     - 73,390 cells
   * - place-3 revb
     - 55fb63a
     - detailed placement
     - -0.504
     - -14.6
     - -0.222
     - not routed
     - not routed
     - 73,390 cells
   * - place-4
     - 55fb63a
     - detailed placement
     - -0.935
     - -53.9
     - -0.245
     - not routed
     - not routed
     - design 2,511,376 um2 after the tree
   * - cts-6
     - 55fb63a, on place-4
     - clock tree and repair
     - -0.006
     - -0.010
     - 0.025
     - 46,694 (global route, stopped)
     - not routed
     - 2,511,490 um2
   * - place-5
     - 55fb63a
     - detailed placement
     - -0.079
     - -0.544
     - -0.253
     - not routed
     - not routed
     - 
   * - cts-7
     - 55fb63a, on place-5
     - clock tree and repair
     - 0.001
     - 0.000
     - 0.025
     - 
     - 
     - 
   * - grt-7
     - 55fb63a, on cts-7
     - global route and repair
     - 0.069
     - 0.000
     - 0.031
     - 0
     - 
     - 2,523,286 um2
   * - route-7
     - 55fb63a, on grt-7
     - GDS
     - -3.465 (sign-off)
     - -241.3
     - -0.025
     - 0
     - 0 router markers; decks: none in the rules that finished
     - 2,523,634 um2
   * - revb-7
     - 55fb63a
     - global route and repair
     - 0.182
     - 0.000
     - 0.027
     - 0
     - not routed
     - 2,544,545 um2
   * - place-8
     - 55fb63a, 120 um row gaps
     - detailed placement
     - -0.173
     - -3.99
     - -0.225
     - not routed
     - not routed
     - 2,366,427 um2
   * - cts-8
     - 55fb63a, on place-8
     - clock tree and repair
     - 0.001
     - 0.000
     - 0.025
     - 
     - 
     - 2,505,904 um2
   * - grt-8
     - 55fb63a, on cts-8
     - global route and repair
     - 0.028
     - 0.000
     - 0.032
     - 0
     - 
     - 2,527,724 um2
   * - route-8
     - 55fb63a, on grt-8
     - detailed route and GDS
     - -0.908 (extracted, before the ECO)
     - -14.5
     - -0.015
     - 0
     - 0 router markers
     - 
   * - eco-8
     - 55fb63a, on route-8
     - ECO, detailed route and GDS
     - -0.085 (sign-off)
     - -0.125
     - -0.032 (slow), 0.036 (fast)
     - 0
     - 0 router markers; decks: no marker in the main rules
     - 2,530,781 um2
   * - grt-8rc
     - 55fb63a, on cts-8, wire RC from extraction
     - global route and repair
     - -0.023
     - -0.047
     - 0.031
     - 0
     - not routed
     - 2,526,310 um2
   * - eco-9
     - 55fb63a, on route-8
     - ECO, stopped in the second detailed route (antennas)
     - -0.321 (ECO step, before routing)
     - -1.553
     - 0.073 (slow), 0.030 (fast), before routing
     - 0
     - 221 router markers after the first route
     - not measured
   * - revb-8
     - 55fb63a, 120 um row gaps
     - global route and repair
     - 0.272
     - 0.000
     - 0.030
     - 0
     - not routed
     - 2,542,868 um2
   * - place-r0
     - 55fb63a, 4 threads
     - detailed placement
     - -0.173
     - -3.99
     - -0.225
     - not routed
     - not routed
     - 2,366,427 um2
   * - place-r1
     - 55fb63a, registers at their pins
     - detailed placement
     - -0.482
     - -13.95
     - -0.250
     - not routed
     - not routed
     - 2,361,534 um2
   * - place-r2
     - 55fb63a, as place-r1, committed script
     - detailed placement
     - -0.306
     - -8.90
     - -0.271
     - not routed
     - not routed
     - 2,365,660 um2
   * - place-d1
     - 55fb63a, DOUT registers alone at their pins (trial)
     - detailed placement
     - -0.314
     - -7.58
     - -0.232
     - not routed
     - not routed
     - 2,360,187 um2
   * - cts-r1
     - 55fb63a, on place-r1
     - clock tree and repair
     - -0.020
     - -0.060
     - 0.026
     - 
     - 
     - 2,502,719 um2
   * - grt-r1
     - 55fb63a, on cts-r1
     - global route and repair
     - 0.159
     - 0.000
     - 0.032
     - 0
     - 
     - 2,524,939 um2
   * - cts-9d
     - 55fb63a, on place-8
     - clock tree and repair
     - 0.074
     - 0.000
     - 0.030
     - not routed
     - not routed
     - 
   * - place-10
     - a2a2e60
     - detailed placement
     - -0.192
     - -5.08
     - -0.226
     - not routed
     - not routed
     - 87,809 cells, 2,358,330 um2
   * - cts-10a
     - a2a2e60, the tree scripts before the balance (trial)
     - clock tree and repair
     - 0.092
     - 0.000
     - 0.032
     - not routed
     - not routed
     - 
   * - grt-10a
     - a2a2e60, on cts-10a (trial)
     - global route and repair
     - 0.004 (estimate)
     - 0.000
     - 0.014
     - 0
     - not routed
     - 
   * - cts-10
     - a2a2e60, balanced tree
     - clock tree and repair
     - 0.077
     - 0.000
     - 0.027
     - not routed
     - not routed
     - 100 delay cells
   * - grt-10
     - a2a2e60
     - global route and repair
     - -0.055 (estimate)
     - -0.055
     - 0.054
     - 0
     - not routed
     - 94,159 cells, 2,509,220 um2
   * - route-10
     - a2a2e60
     - detailed route, GDS
     - -0.044 (sign-off)
     - -0.206
     - -0.015 (slow), 0.040 (fast)
     - 0
     - 0 router markers; decks: no marker in the main rules
     - 2,509,650 um2
   * - eco-10
     - a2a2e60, on route-10
     - ECO, GDS
     - -2.184 (sign-off)
     - -62.67
     - 0.028
     - 0
     - 0 router markers
     - 
   * - place-10 revb
     - a2a2e60
     - detailed placement
     - -0.120
     - -2.30
     - -0.245
     - not routed
     - not routed
     - 87,701 cells
   * - cts-10 revb
     - a2a2e60, balanced tree
     - clock tree and repair
     - 0.110
     - 0.000
     - 0.024
     - not routed
     - not routed
     - 105 delay cells
   * - grt-10 revb
     - a2a2e60
     - global route and repair
     - -0.051 (estimate)
     - -0.056
     - 0.046
     - 0
     - not routed
     - 93,742 cells
   * - route-10 revb
     - a2a2e60
     - detailed route, GDS
     - -0.562 (sign-off)
     - -1.275
     - -0.009 (slow), -0.018 (fast)
     - 0
     - 0 router markers; decks stopped
     - 
   * - cts-11c
     - a2a2e60, on the placement of cts-10
     - clock tree and repair
     - 0.074
     - 0.000
     - 0.027
     - not routed
     - not routed
     - 
   * - cts-11c revb
     - a2a2e60, on the placement of cts-10 revb
     - clock tree and repair
     - 0.070
     - 0.000
     - 0.032
     - not routed
     - not routed
     - 
   * - eco-11
     - a2a2e60, on route-10
     - ECO first round, GDS
     - -0.051 (ECO step)
     - -0.137
     - 0.024
     - 0
     - 0 router markers
     - 65 cells added, 28 resized
   * - eco2-11
     - a2a2e60, on eco-11
     - ECO second round with the clock balance, GDS
     - -0.065 (sign-off)
     - -0.065
     - 0.080 (slow), 0.040 (fast)
     - 0
     - 0 router markers; decks: no marker in the main rules
     - 86 cells added, 3 resized
   * - eco-11 revb
     - a2a2e60, on route-10 revb
     - ECO first round, GDS
     - -0.117 (ECO step)
     - -0.117
     - 0.019
     - 0
     - 0 router markers
     - 72 cells added, 64 resized
   * - eco2-11 revb
     - a2a2e60, on eco-11 revb
     - ECO second round with the clock balance, GDS
     - 0.018 (sign-off)
     - 0.000
     - 0.073 (slow), 0.037 (fast)
     - 0
     - 0 router markers; decks: no marker in the main rules
     - 133 cells added, 9 resized
   * - eco3-11
     - a2a2e60, on eco2-11
     - ECO third round, GDS
     - -0.147 (sign-off)
     - -0.147
     - 0.044
     - 0
     - 0 router markers; decks: no marker in the main rules
     - 11 cells added, 27 resized
   * - eco3-11 revb
     - a2a2e60, on eco2-11 revb
     - ECO third round, GDS
     - 0.062 (ECO step; sign-off's slack check passed)
     - 0.000
     - 0.035 (ECO step; passed)
     - 0
     - 0 router markers; the decks did not finish (sign-off stopped, out of memory)
     - 113 cells added, 41 resized
   * - eco4-11
     - a2a2e60, on eco3-11
     - ECO fourth round, GDS
     - 0.109 (sign-off, SIGNOFF PASS)
     - 0.000
     - 0.082 (slow), 0.044 (fast)
     - 0
     - 0 router markers; decks: no marker in the main rules
     - 82 cells added, 30 resized
   * - eco4-11 revb
     - a2a2e60, on eco3-11 revb
     - ECO fourth round, GDS
     - 0.200 (sign-off, SIGNOFF OPEN: one capacitance pin pending)
     - 0.000
     - 0.062 (slow), 0.031 (fast)
     - 0
     - 0 router markers; decks: no marker in the main rules
     - 66 cells added, 66 resized
   * - route-12
     - a2a2e60, fresh run (full-12)
     - detailed route, GDS
     - -1.102 (ECO step, extracted)
     - -27.16
     - 0.009
     - 0
     - 0 router markers
     - 
   * - route-12 revb
     - a2a2e60, fresh run (full-12)
     - detailed route, GDS
     - -0.293 (ECO step, extracted)
     - -0.896
     - -0.070
     - 0
     - 0 router markers
     - 
   * - eco-12
     - a2a2e60, on route-12
     - ECO first round, GDS; the second round stopped
     - -0.681 (ECO step)
     - 
     - 
     - 0
     - 0 router markers
     - 66 cells added, 135 resized
   * - eco-12 revb, eco2-12 revb
     - a2a2e60, on route-12 revb
     - ECO first and second rounds, GDS
     - -0.001, then -0.043 (ECO step)
     - 
     - 
     - 0
     - 0 router markers
     - 
   * - place-13
     - a2a2e60, fresh run (full-13)
     - detailed placement
     - -0.141
     - -0.762
     - -0.238
     - not routed
     - not routed
     - 
   * - cts-13
     - a2a2e60, full-13
     - clock tree and repair
     - 0.072
     - 0.000
     - 0.027
     - not routed
     - not routed
     - 126 delay cells
   * - grt-13
     - a2a2e60, full-13
     - global route and repair
     - -0.971 (estimate)
     - -18.4
     - 
     - 0
     - not routed
     - 
   * - route-13
     - a2a2e60, full-13
     - detailed route, GDS
     - -1.823 (ECO step, extracted)
     - -38.9
     - -0.054
     - 0
     - 0 router markers
     - 
   * - eco-13
     - a2a2e60, on route-13
     - ECO first round, stopped in its detailed route
     - -1.489 (ECO step, before the reroute)
     - -31.9
     - 
     - 
     - 
     - 151 cells added, 112 resized
   * - place-13 revb
     - a2a2e60, full-13
     - detailed placement
     - -0.171
     - -1.533
     - -0.273
     - not routed
     - not routed
     - 
   * - cts-13 revb
     - a2a2e60, full-13
     - clock tree and repair
     - -0.008
     - -0.008
     - 0.009
     - not routed
     - not routed
     - 275 delay cells
   * - grt-13 revb
     - a2a2e60, full-13
     - global route and repair
     - -0.095 (estimate)
     - 
     - 
     - 0
     - not routed
     - 
   * - route-13 revb
     - a2a2e60, full-13
     - detailed route, GDS
     - -0.657 (ECO step, extracted)
     - -6.03
     - 0.011
     - 0
     - 0 router markers
     - 

   * - exp-block
     - a2a2e60, on full-13's floorplan
     - global route and repair, with the blockage between row_table_1 and
       row_table_0 during global placement
     - -0.249 (estimate; -0.587 at detailed placement, +0.102 after the tree)
     - -0.26
     - 
     - 0
     - not routed
     - 
   * - place-14
     - a2a2e60, fresh run (full-14), with the placement blockage
     - detailed placement
     - -0.899
     - -6.358
     - -0.280
     - not routed
     - not routed
     - 
   * - cts-14
     - a2a2e60, full-14
     - clock tree and repair
     - 0.102
     - 0.000
     - 0.022
     - not routed
     - not routed
     - 123 delay cells
   * - grt-14
     - a2a2e60, full-14
     - global route and repair
     - 0.033 (flow report)
     - 0
     - 
     - 0
     - not routed
     - 
   * - route-14
     - a2a2e60, full-14
     - detailed route, GDS
     - -0.189 (ECO step, extracted)
     - -1.881
     - -0.104
     - 0
     - 0 router markers
     - 
   * - eco-14
     - a2a2e60, on route-14, ECO step of commit 8a0adde
     - ECO first round, partial route
     - 0.037 (ECO step, before routing)
     - 0.000
     - 0.018
     - 
     - 62 router markers after the partial route; stopped in the full
       reroute
     - 147 cells added, 76 resized
   * - eco-16
     - a2a2e60, on route-14, ECO step of commit 9915b8a
     - ECO first round, partial passes, full route from saved guides
     - 0.038 (ECO step, extracted)
     - 0.000
     - 0.037
     - 
     - 42 router markers after every pass and the full route
     - 5 slew, capacitance or fanout pins and register spread 0.751 ns
       slow (round 2's reading); round 2 stopped
   * - eco-16 revb
     - a2a2e60, on route-14 revb, ECO step of commit 9915b8a
     - ECO first round, as eco-16
     - -0.119 (ECO step, extracted)
     - -0.351
     - -0.008
     - 
     - 64 router markers after the full route
     - 11 slew, capacitance or fanout pins (round 2's reading); round 2
       stopped
   * - drc17
     - a2a2e60, eco-16's first-round GDS of both outlines
     - sign-off DRC and LVS only (``--only drc,lvs``)
     - 
     - 
     - 
     - 
     - pass on both outlines, with 42 and 64 router markers in their routes
     - 
   * - eco-17b
     - a2a2e60, on route-14, ECO step of commit ecf7289
     - ECO first round, partial passes while the count falls; stopped
     - 
     - 
     - 
     - 
     - 42 router markers after both passes (revb 62, then 66); unrouted
       nets after the antenna route
     - 
   * - eco-17c
     - a2a2e60, on route-14, ECO step of commit 2e531f2
     - ECO first round, partial route, saved guides before each antenna
       repair
     - 0.043 (ECO step, extracted)
     - 0.000
     - 0.048
     - 
     - 42 router markers (the boxes of eco-16)
     - 3 slew pins at the limit, 4 fanout pins; round 2 not ended
   * - eco-17c revb
     - a2a2e60, on route-14 revb, ECO step of commit 2e531f2
     - ECO first round, as eco-17c
     - -0.064 (ECO step, extracted)
     - -0.118
     - -0.038
     - 
     - 66 router markers
     - 4 slew, 1 capacitance, 6 fanout pins; round 2 not ended
   * - eco-18
     - a2a2e60, on eco-17c, ECO step of commit 2e531f2
     - ECO rounds 2 and 3; round 4 not ended
     - 0.186, then 0.190 (ECO step, extracted)
     - 0.000
     - 0.049
     - 
     - 78, then 45 router markers; sign-off's DRC and LVS pass on round 2
     - register spread 0.325, then 0.276 ns slow
   * - eco-18 revb
     - a2a2e60, on eco-17c revb, ECO step of commit 2e531f2
     - ECO rounds 2 and 3; round 4 not ended
     - -0.065, then 0.022 (ECO step, extracted)
     - -0.177, then 0.000
     - 0.019, then 0.062
     - 
     - 35, then 11 router markers
     - register spread 0.291, then 0.191 ns slow
   * - so-revb3
     - a2a2e60, eco-18's revision B round 3 (revb_eco3)
     - sign-off of the layout and timing checks and frozen, one run
     - 0.022 (sign-off)
     - 
     - 0.062
     - 
     - not run; routing check 0 violations
     - electrical open: one capacitance pin at 301 fF against 300
   * - so-base2
     - a2a2e60, eco-18's base round 2 (base_eco2)
     - sign-off of the layout, timing and netlist checks, in three runs
     - 0.186 (sign-off)
     - 
     - 0.049
     - 
     - DRC and LVS pass; routing check 0 violations
     - every check run passed (goals stopped on the bench figure, not run)
   * - eco-19
     - a2a2e60, on eco-18, ECO step of commit 2e531f2
     - ECO round 4 (out of the chain since commit a0937ff)
     - 0.175 (ECO step, extracted)
     - 0.000
     - 0.063
     - 
     - 91 router markers
     - register spread 0.198 ns slow (nominal); 2,345 registers delayed alone
   * - eco-19 revb
     - a2a2e60, on eco-18 revb, ECO step of commit 2e531f2
     - ECO round 4 (out of the chain since commit a0937ff)
     - 0.036 (ECO step, extracted)
     - 0.000
     - 0.061
     - 
     - 10 router markers
     - register spread 0.409 ns slow (0.187 before routing)
   * - trim-trial
     - a2a2e60, eco-18's third rounds, trim step before commit a0937ff
     - clock trim to its first route, both outlines; stopped
     - 0.190 (base), 0.022 (revb), before routing
     - 
     - 0.049, 0.062
     - 
     - 229 and 262 router markers on kept wires
     - base spread 0.276 to 0.199 ns before routing; revb capacitance driver resized
   * - eco-19t
     - a2a2e60, eco-18's base round 3, trim of commit a0937ff
     - clock trim and sign-off (``make signoff``)
     - 0.190 (sign-off)
     - 
     - 0.048
     - 
     - 0 router violations in sign-off's check; DRC and LVS pass
     - ``SIGNOFF PASS``; register spread 0.188 ns slow
   * - eco-19u revb
     - a2a2e60, eco-18's revision B round 3, trim of commit a0937ff
     - clock trim (eco-19t) and sign-off (``make signoff-run-revb`` at 293182a)
     - 0.022 (sign-off)
     - 
     - 0.062
     - 
     - 0 router violations in sign-off's check; DRC and LVS pass
     - ``SIGNOFF PASS``; register spread 0.199 ns slow
   * - eco-19v
     - a2a2e60, eco-19t's trimmed databases of both outlines
     - ``make signoff`` at 1005447: own checks and both sign-offs
     - 0.190 (base), 0.022 (revb)
     - 
     - 0.048, 0.062
     - 
     - DRC and LVS pass on both
     - ``SIGNOFF PASS`` for both, every own check passed
   * - place-14 revb
     - a2a2e60, full-14
     - detailed placement
     - -0.337
     - -8.136
     - -0.278
     - not routed
     - not routed
     - 
   * - cts-14 revb
     - a2a2e60, full-14
     - clock tree and repair
     - 0.081
     - 
     - 0.022
     - not routed
     - not routed
     - 148 delay cells
   * - grt-14 revb
     - a2a2e60, full-14
     - global route and repair
     - -0.234 (flow report)
     - -6.61
     - 
     - 0
     - not routed
     - 
   * - route-14 revb
     - a2a2e60, full-14
     - detailed route, GDS
     - -0.10 (flow report, extracted); -0.502 (ECO step)
     - -12.137 (ECO step)
     - -0.078
     - 0
     - 0 router markers, 1 antenna violation left
     - 
   * - route-15
     - c0964b8, full-15
     - detailed route, GDS
     - +0.064 (flow report, extracted)
     - 0
     - -0.047 (TNS -0.192)
     - 0
     - 0 router markers, 1 antenna violation left
     - 94,939 instances, 54.8% after routing
   * - route-15 revb
     - c0964b8, full-15
     - detailed route, GDS
     - +0.210 (flow report, extracted)
     - 0
     - +0.007
     - 0
     - 0 router markers, 0 antenna violations
     - 95,647 instances, 61.9% after routing
   * - trim-15
     - c0964b8, full-15, three ECO rounds and the clock trim
     - clock trim, GDS, own checks passed, ``SIGNOFF PASS``
     - +0.369 (sign-off and trim step, extracted); +0.543 (flow report)
     - 0
     - +0.020 (sign-off); +0.036 (trim step)
     - 0
     - sign-off: 0 router violations, DRC and LVS passed; the router's own
       report marks 279 places, each measured at or above the kit's spacing
     - 95,242 placed cells, 54.9% (sign-off)
   * - trim-15 revb
     - c0964b8, full-15, three ECO rounds, trim kept round 3
     - clock trim, GDS, own checks passed, ``SIGNOFF PASS``
     - +0.115 (sign-off and trim step, extracted); +0.438 (flow report)
     - 0
     - +0.032 (sign-off and trim step)
     - 0
     - sign-off: 0 router violations, DRC and LVS passed (0 shorts); the
       router's own report of round 3 marks 12 shorts, none found in the
       layout
     - 95,994 placed cells, 62.1% (sign-off)
   * - route-16
     - c0964b8, full-16 (SRAM inputs judged with their own wire)
     - detailed route, GDS
     - +0.055 (flow report, extracted)
     - 0
     - -0.027 (TNS -0.107)
     - 0
     - 0 router markers, 1 antenna violation left (an SRAM output's load)
     - 94,982 instances, 54.8% after routing
   * - route-16 revb
     - c0964b8, full-16 (SRAM inputs judged with their own wire)
     - detailed route, GDS; the stricter antenna deck flags no gate inside
       an SRAM
     - +0.268 (flow report, extracted)
     - 0
     - -0.044 (TNS -0.099)
     - 0
     - 0 router markers, 0 antenna violations
     - 95,624 instances, 61.9% after routing

The records: First placements (place-1 to place-3), Clock tree and the SRAM
branch (cts-1 to cts-6), First full pass (place-4 to route-7, the
revision B trial and the first sign-off run), Row gaps and the routed ECO
(place-8 to eco-8 and revb-8), First hand-off views (the views of eco-8
and the comparison with revb-7), Global-route estimate against extraction
(route-8's databases timed again, with the wire parasitics that later runs
use), Register placement at the SRAM and port pins (place-r0 to grt-r1 and
place-d1), Clock tree balance across the channels and the unit gates
(cts-9a to cts-9d, and cts-11a to cts-11e on the placements of the current
RTL), ECO on extracted parasitics (eco-9), Exact column order and the second
closure pass (place-10 to eco-10 and route-10 revb), and ECO by resizing, and
the clock balance on the routed tree (eco-11 and eco2-11 of both outlines),
ECO margins for the reroute, late clock subtrees, and a fresh run (eco3-11,
eco4-11 and full-12), and A release run from an empty build folder, and clip
lane 3 across the middle row (full-13 and exp-block), and A release run with
the placement blockage, and content stamps (full-14, eco-14, the
exp-reroute trials, eco-16, drc17, eco-17 and eco-18), and The clock trim
(eco-19, trim-diag, trim-trial, eco-19t, eco-19u and eco-19v), and Full-15:
both outlines for the memory-test fix and the timed scan enable (full-15), and
Full-16: both outlines with the SRAM inputs judged by their own wire
(route-16 and route-16 revb).
