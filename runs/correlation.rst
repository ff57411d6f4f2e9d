Global-route estimate against extraction
========================================

Run route-8 read a setup WNS of +0.028 ns at global route and -0.908 ns once
extracted, so every repair before routing worked on slack that was not there.
This record compares the two on route-8's own databases (``5_1_grt.odb`` and
``6_final.odb``, RTL 55fb63a, before the ECO) and sets the estimate's wire
parasitics from the routed wires. No stage of the flow was run again.

Cause
-----

The figure of +0.028 ns came from ``flow/report_place.tcl``, which timed
``5_1_grt.odb`` with placement estimates. Timed so again here, the database
gave exactly +0.028 ns. The flow's own repair at global route used the
global-route estimate with the platform's ``setRC.tcl``, which read -0.277 ns
after repair (``globalroute__timing__setup__ws``). Extraction then found
-0.908 ns.

The platform's values are far from the extraction of this design. Signal
wires run on Metal2 to Metal5, which all extract at 0.44 ohm/um, but the
platform sets 2.5 ohm/um on Metal2 and 1.5 on Metal3. It sets vias at 2 ohm,
a tenth of the technology LEF's, and Metal5 at 0.086 fF/um, where routed
Metal5 extracts at 0.16 fF/um on average and up to 0.21 fF/um on long buses.
No value is scaled by corner, while sign-off scales capacitance by 1.12 at
the slow corner. Long nets on Metal4 and Metal5 therefore looked light, and
the weak gates that drive them were left alone::

  net                    routed   extracted, slow   platform estimate
  ingress_clock_enable   1,072 um       204 fF            113 fF
  walk_entry[54]           990 um       228 fF            105 fF

The first net is driven by an ``sg13g2_nand4_1`` with a 3.7 ns slew. Its path
to ``u_gate_ingress.cell/GATE`` is the worst extracted one (-0.908 ns), and
the platform's estimate gave it +0.590 ns.

Method
------

Each database was timed in openroad sessions of its own (2 or 4 threads) at the
slow and fast corners, with the ``func`` constraints and again with the flow's
constraints, clocks propagated. The global route was timed with
``estimate_parasitics -global_routing``. The routed database was extracted as
sign-off extracts it: the cut resistances set to the technology LEF's
(Cont 22, Via1 to Via4 20, TopVia1 4, TopVia2 2.2 ohm), ``extract_parasitics``
with the kit's ``IHP_rcx_patterns.rules``, and the capacitance scaled by 1.12
for the slow corner and 0.88 for the fast one. The wire length of every net by
layer came from ``report_wire_length -verbose`` on both databases, and its
capacitance and resistance from the written SPEF files.

Capacitance and resistance per um of each layer, and per via, were fitted by
non-negative least squares to the extraction of 88,625 signal nets against
their routed length by layer. Resistance fits within 0.2% on the median net.
Capacitance scatters by 15% on the median net, because coupling depends on
the neighbors. The 2,798 clock nets gave the same resistance, and
capacitance within 0.008 fF/um on Metal2, Metal3 and Metal5. Metal4, which carries 5% of the
clock wire, fitted 0.127 fF/um. One set therefore serves both.

.. list-table::
   :header-rows: 1

   * - layer
     - share of length, global route
     - share of length, routed
     - R, platform (ohm/um)
     - R, fitted
     - C, platform (fF/um)
     - C, fitted
     - C, ``set_rc.tcl`` at slow
   * - Metal1
     - 0
     - 0
     - 8.55
     - none (0.844 from the LEF)
     - 0.0000001
     - none (0.069 from the LEF)
     - 0.077
   * - Metal2
     - 0.354
     - 0.311
     - 2.535
     - 0.439
     - 0.169
     - 0.139
     - 0.159
   * - Metal3
     - 0.476
     - 0.460
     - 1.543
     - 0.441
     - 0.183
     - 0.170
     - 0.195
   * - Metal4
     - 0.069
     - 0.102
     - 0.631
     - 0.434
     - 0.166
     - 0.141
     - 0.162
   * - Metal5
     - 0.101
     - 0.127
     - 0.684
     - 0.439
     - 0.086
     - 0.160
     - 0.183
   * - Via1 to Via4 (ohm)
     - 
     - 
     - 2
     - 20.05
     - 
     - 
     - 20

The global router assigns layers close to the router's, but it makes nets
longer: 6,722,438 um of signal wire against 5,176,485 um routed (1.30), and
466,841 um against 324,140 um on the clock (1.44). The excess is nearly a
constant per net, so nets under 10 um get twice their routed length and nets
over 300 um 1.04 to 1.09 times. Long nets, which set the slow paths, are
therefore estimated at about their routed length.

Fix
---

``flow/set_rc.tcl`` takes the place of the platform's file
(``LAYER_PARASITICS_FILE`` in ``flow/config.mk``). It sets the fitted
resistance and capacitance of each layer for each corner, with sign-off's
scaling, and the LEF's cut resistances. The capacitance is 2.5% above the
fit. The nets on the worst paths carry a median 6 to 17% more capacitance
per um than the fit, by length, since many of them run in buses, while the
global route's excess length weighs on the short nets the other way. The
factor was chosen among the three below on this one database.

.. list-table::
   :header-rows: 1

   * - capacitance against the fit
     - WNS (ns)
     - TNS (ns)
     - worst 100: estimate minus extraction, mean (ns)
   * - 1.00
     - -0.729
     - -6.14
     - 0.275
   * - 1.025 (``set_rc.tcl``)
     - -0.876
     - -16.00
     - 0.170
   * - 1.05
     - -1.026
     - -37.88
     - 0.065

``flow/report_place.tcl`` now times a global-route database with the
global-route estimate, so the stage report shows what the flow's repair sees.

Results
-------

Setup is at the slow corner and hold at the fast corner, ``func`` mode. The
worst 100 and 300 are the endpoints that extraction finds worst, each
compared with its own slack in the estimate. Under the flow's constraints,
with ``scan_en`` free, the two global-route rows and extraction keep their
WNS and move by less than 0.07 ns of TNS (extraction -0.908 and -14.38 ns),
and the placement estimate reads -0.228 ns on ``scan_en`` paths.

.. list-table::
   :header-rows: 1

   * - parasitics of route-8
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - worst 100, mean and deviation (ns)
     - worst 300, mean (ns)
   * - placement estimate, platform values
     - 0.028
     - 0.000
     - 0.032
     - 1.307, 0.337 (70 of 100 timed)
     - 0.785
   * - global-route estimate, platform values
     - -0.277
     - -2.10
     - -0.034
     - 0.653, 0.410
     - 0.212
   * - global-route estimate, ``set_rc.tcl``
     - -0.876
     - -16.00
     - 0.064
     - 0.170, 0.212
     - -0.013
   * - extraction as sign-off extracts
     - -0.908
     - -14.37
     - 0.043
     - 
     - 

WNS now agrees within 32 ps and TNS within 1.6 ns. Over the worst 300
endpoints the mean difference is 13 ps, with a deviation of 0.20 ns. The worst 100 do not agree
within 100 ps: only 12 of them do. Ninety of them are ``u_entry_sort/entries``
registers behind the ``walk_entry`` bus. Its nets run about 1 mm, mostly on
Metal4 and Metal5, and most of them extract at 1.15 to 1.38 times the fitted
capacitance, so the estimate is 0.19 ns optimistic on these registers on
average. Layer values cannot single out those nets, since their excess comes
from close neighbors in the bus rather than from their layers.

The clock tree follows the same values, since the global-route estimate has
no clock setting of its own. Its wires are estimated 1.44 times too long, so
the registers' clock arrives late in the estimate, by less than before:

.. list-table::
   :header-rows: 1

   * - clock at the slow corner (ns)
     - platform values
     - ``set_rc.tcl``
     - extraction
   * - mean register arrival
     - 3.048
     - 2.918
     - 2.825
   * - register arrival, latest minus earliest
     - 0.973
     - 0.774
     - 0.749
   * - register arrival, estimate minus extraction, deviation
     - 0.052
     - 0.042
     - 
   * - SRAM lead on the registers
     - 0.809
     - 0.873
     - 0.877

Cut resistances made no difference to extraction. The database carries the
platform's 2 ohm cuts, and extracting it with those and with sign-off's 20 ohm
gave the same SPEF, apart from its date. ``flow/eco.tcl`` still sources the
platform's ``setRC.tcl``, so the nets that its repair creates are estimated
with the platform's values until its last extraction.

Trial at global route
---------------------

The global-route stage was then run once more on cts-8's database with
``set_rc.tcl`` (run grt-8rc: ``do-5_1_grt``, 4 threads, 13 minutes), to see
what repair does with the new values. Its result was not routed in detail.

.. list-table::
   :header-rows: 1

   * - global route of cts-8
     - platform values (grt-8)
     - ``set_rc.tcl`` (grt-8rc)
   * - WNS before timing repair, flow constraints (ns)
     - -0.694
     - -1.353
   * - endpoints failing before timing repair
     - 1,430
     - 1,306
   * - WNS and TNS after repair, the flow's own figure (ns)
     - -0.277, -2.10
     - -0.023, -0.047
   * - WNS and TNS after repair, ``func`` (ns)
     - -0.277, -2.10
     - -0.023, -0.044
   * - hold WNS, fast (ns)
     - -0.034
     - 0.031
   * - buffers from repair_design, repair_timing and hold repair
     - 130, 54, 13
     - 144, 52, 56
   * - instance area (um2)
     - 2,527,724
     - 2,526,310
   * - global route wire (um), overflow
     - 7,176,124, 0
     - 7,175,959, 0

The figures after repair are global-route estimates, the first column's with
the platform's values. Repair now starts from the long nets that extraction
showed (``entries[981]`` first) and ends 23 ps short of zero.

Not checked
-----------

Only the global-route stage was run again with ``set_rc.tcl``, so it is not
known whether its result, once routed and extracted, meets the timing that
the estimate shows. Repair at global route runs with no setup margin, so the
0.19 ns that the estimate misses on the ``walk_entry`` bus can come back after
routing. The fit rests on route-8 alone, and the 2.5% was chosen on it.

Placement estimates keep the platform's values and were not fitted, so
placement and clock tree repair still work on estimates that missed these
paths. The ORFS detailed placement step sources the platform's file whatever
``LAYER_PARASITICS_FILE`` says. The shift mode, revision B, eco-8 and the
typical corner were not timed here.
