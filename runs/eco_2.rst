ECO on extracted parasitics
===========================

This pass reworked the timing ECO on the
routed database of route-8, as a trial stage of its own
(``flow/eco_incremental.tcl``, ``make eco-incremental``), since it does not
converge yet and ``make signoff`` keeps the ECO that routes every net again
(``flow/eco.tcl``, ``make eco``). It looked for the reason why eco-8 left the
ingress clock-gate enable and the SRAM BIST inputs over their slew limits,
made the ECO extract as sign-off does, and made it route only what it
changes. Run eco-9 used the RTL of commit 55fb63a, route-8 as its source and
4 threads.

Extraction
----------

Sign-off sets the cut resistances (Cont 22, Via1 to Via4 20, TopVia1 4 and
TopVia2 2.2 ohm) before ``extract_parasitics`` and scales the capacitance by
1.12 for the slow corner and 0.88 for the fast one. The technology LEF
already holds the same resistances, so the SPEF that the eco-8 step wrote
for its slow corner has the same body as sign-off's slow SPEF of eco-8
(compared after the header lines). The step's figures for eco-8 were those
of sign-off: setup -0.085 ns and hold -0.032 ns. The extraction is now a
script of its own (``flow/extract_corners.tcl``), which sets the cut
resistances explicitly, and the step reports hold at each corner.

The extraction of the source also runs in a session of its own
(``flow/eco_extract.tcl``), because ``extract_parasitics`` rewrites the routed
wires in memory. In a try of eco-9 that extracted in the ECO session, the
router read the kept wires back broken. Its first iteration ended with::

  [INFO DRT-0199]   Number of violations = 965308.
  Min Area                0      0 242156      0  32940      0   5554      0    101
  Short                   0      5  52055      5 527220      3  25193      4  27114

A fresh session on eco-8's database that did not extract, with the wires
of 10 nets removed, ended the same iteration with 147 markers. The 972,834
markers of the first ECO trial on route-7 have the same cause. That trial
had also extracted in its session.

Ingress clock-gate enable
-------------------------

The net ``ingress_clock_enable`` runs from ``u_ingress/_15012_`` (an
``sg13g2_nand4_1``, the only size of that cell) at (580, 1163) um in the
upper channel to ``_16_/A`` at (591, 902) um below row M, beside the clock
gate ``u_gate_ingress``. It is a signal net without dont-touch, and the
timer does not take any pin on its way to the gate's ``GATE`` input for a
clock pin. ``repair_design`` finds the violation on the extracted
parasitics, and then sizes its repeaters against its own tree of the net::

  [DEBUG RSZ-repair_net] drvr slew violation pin=u_ingress\/_15012_/Y slew=3.725 max_slew=2.257
  [DEBUG RSZ-repair_net] wl=272.3 l=272.3
  [DEBUG RSZ-repair_net] load_slew=1.337 r_drvr=17.277 max_load_slew=2.507

That tree is a straight wire of 272 um (50 fF), which needs no repeater. The
routed wire cannot cross ``seg_store_1``: it runs east along Metal5 to the
gap between ``seg_store_1`` and ``link_1`` (x = 988 um), down Metal4 through
the gap and back west, 1,070 um and 208 fF in all. Five nets of the walker
into ``u_entry_sort`` (``walk_entry[22]`` and ``[52]`` to ``[54]``, 863 to
1,035 um routed) were left for the same reason.

A global route of the routed database did not help. In the ECO session
``global_route`` took 4 s and gave the repair the same straight tree, and
with global-route parasitics as the source ``repair_design`` stopped on a
local net (RSZ-0074, "found route to 1 pins, expected 2").

The ECO now splits each net that stays over its slew or capacitance limit
after ``repair_design``, has one load and whose wire runs more than twice
the distance between its pins. It walks the routed wire from the driver and
puts an ``sg13g2_buf_4`` halfway along it, which lands in the row gap::

  ECO: ingress_clock_enable (1071 um routed) split at 988.3 1039.1
  ECO: walk_entry[54] (988 um routed) split at 984.5 937.0

SRAM BIST inputs
----------------

The BIST inputs that eco-8 left over 0.6 ns were on nets that its own repair
had made, when it rebuilt the memory-test write-data fanout to the eight
macros with 76 buffers. Those nets had no parasitics until the final
extraction (EST-0027), so every repair after them saw them without wire.
The step now repairs slew and capacitance a second time with placement
estimates on the first repair's nets, while unchanged nets keep their
extracted parasitics. In eco-9 that second repair added 18 buffers on 83
nets.

``repair_timing`` could not run with placement estimates on this routed
database, and a parasitics source cannot be unset once it is set. It
stopped in its first iteration with GRT-0703 ("No segment was found in the
routing that connects to the pin position"), also in a trial with buffering
and cloning switched off. Setup and hold are therefore repaired in the
first round only, with the new nets still without wire, and the second round
mends only the hold endpoints that are left (RSZ-0064) with a delay cell.

Routing only what changed
-------------------------

The step records each cell's master, place and connections before the
repair and finds the nets whose pins changed or moved after it. Only those
nets are routed again, together with the nets whose stored wire reaches a
pin off the track grid with an extended end. Those are SRAM pins and some
ports, and the extracting try stopped with DRT-1010 on 19 of them::

  [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(626.1, 1110.655) end=(625.92, 1111.32), layer Metal2 on net net515

The router routes every net that has guides, so the guides of all other
nets are taken away before ``detailed_route``. In eco-9 that left 25,554
guides for 2,690 nets (2,010 changed and 680 with off-grid access). The
tracks are stored in the database by the floorplan (``flow/tracks.tcl``), so
an ECO session already has the route stage's tracks. No stored wire path of
route-8 or eco-8 turns inside itself, read with the database's own wire
decoder.

Figures
-------

The ECO step's own figures use the flow's constraints (``binner_flow.sdc``,
scan enable free), extracted parasitics for unchanged nets and, for eco-9
before routing, placement estimates for the new nets. Sign-off figures are
from the ``func`` mode.

.. list-table::
   :header-rows: 1

   * - figure
     - route-8, ECO step
     - eco-8
     - eco-9, ECO step
   * - setup WNS, TNS (ns)
     - -0.908, -14.485
     - -0.085, -0.125 (sign-off)
     - -0.058, -0.058 after the first repair, -0.321, -1.553 after the second
   * - hold, slow and fast (ns)
     - 0.073, -0.015
     - -0.032, 0.036 (sign-off)
     - 0.073, 0.030 before routing
   * - slew violators
     - 56 pins
     - 54 pins (sign-off)
     - none on the step's estimates after the second repair
   * - cells added, resized
     - (source)
     - 186, 19
     - 209, 12
   * - nets routed again
     - (source)
     - 91,609, every signal net
     - 2,690
   * - router markers after the first detailed route
     - 0
     - 0
     - 221 (108 Metal1 spacing, 35 Metal2 spacing, 78 Metal2 shorts)

The 209 cells of eco-9 are 76 buffers of the first slew repair, 5 split
buffers, 110 hold buffers and 18 buffers of the second slew repair. The
first repair's setup repair resized 11 cells. The worst endpoint left under
the flow's constraints after it is the scan enable of ``u_gate_piece_sort``
(``SCE``), which the ``func`` mode of sign-off holds at 0.

The second slew repair made setup worse on the step's estimates, from
-0.058 to -0.321 ns, because the step then times the first round's nets with
placement estimates while no setup repair follows. Which share of that is
real was not measured.

eco-9's first detailed route, in which only those 2,690 nets were routed,
took 58 minutes of the router's own elapsed time at 4 threads and stayed at 221 markers from its sixth to
its sixteenth and last iteration. Antenna checking then found 4 nets and
inserted 6 diodes. The run was stopped in the pin access of the second
detailed route, when the time for this pass ran out, so it wrote no
database.

Open
----

- eco-9 has no extracted or sign-off figure. It wrote no database, and its
  route was not clean (221 router markers), so eco-8 stays the best routed
  database.
- The 108 Metal1 spacing markers stayed through every iteration. The same
  count came up on eco-8's database in a session that rerouted only 10
  nets, so they come with the kept wiring rather than with the change. They
  and the 113 Metal2 markers were not looked at in the layout, and the kit's
  decks did not run on eco-9. A further round that also reroutes the nets
  named in ``eco_route_drc.rpt`` was not tried.
- Setup and hold are repaired only in the first round, with the new nets
  still without wire, since ``repair_timing`` stopped with GRT-0703 under
  placement estimates. Timing the new nets on their global routes did not
  work in this OpenROAD either (see above), so the ECO does not yet converge
  on extracted parasitics in one run.
- The DRT-1010 reroute of nets with an extended access end is a precaution
  taken from the extracting try. Whether the router stops on them in a
  session that did not extract was not checked.
- Capacitance on the SRAM ``A_DOUT`` nets and the clock-pin slew were left to
  their own work and are unchanged by this pass.

Since eco-9, the trial script estimates the nets that it makes with the
fitted wire parasitics of the flow (``LAYER_PARASITICS_FILE``) rather than
the platform's. It has not been run in that form.
