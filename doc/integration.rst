Binner integration
==================

The binner is one flat block, ``binner``, in IHP SG13G2. It sorts the line
segments of a vector path into tiles of 4 x 4 pixels and sends the tile pieces,
with their backdrop winding, to the fine rasterizer. Segments arrive one per
beat on a 64-bit AXI4-Stream at the west edge, and pieces leave two per beat on
a 128-bit AXI4-Stream at the east edge. The block runs on one clock at
117.5 MHz (8.51 ns) and holds eight SRAM macros. Everything that is seen at
the ports is defined in the Binner interface document, and the floorplan and
clocking are derived in the Binner specification.

The design is signed off on both outlines (run full-15). The figures in
these notes are those of the current runs, each with the run that made it.

Revisions
---------

The block comes in two outline revisions, which place the same scan netlist.
Take the base revision unless the chip's top-level owner has approved the
growth of the tile cache to the north of the block. Once that is approved,
take revision B. It gives up a full-width strip of the north edge, so that
starting utilization (the cell area of the scan netlist, macros included, over
the core area) comes nearest 55%.

.. list-table::
   :header-rows: 1

   * - item
     - base
     - revision B
   * - die (um)
     - 2,651.55 x 1,767.70
     - 2,651.55 x 1,574.92
   * - die area (um2)
     - 4,687,145
     - 4,175,979
   * - core (um), from (10.08, 11.34)
     - 2,631.36 x 1,746.36
     - 2,631.36 x 1,553.58
   * - starting utilization
     - 48.89%
     - 54.96%
   * - west, east and south pins
     - as in the pin table
     - the same positions and layers
   * - north pins
     - on the north edge, y = 1,767.70 um
     - on the north edge, y = 1,574.92 um, same x positions and order
   * - TopMetal1 supply straps
     - the height of the core
     - the same x positions, the height of the lower core

The strip is 192.78 um deep (51 cell rows). Revision B takes the whole
number of cell rows whose starting utilization lies nearest 55%, which is
54.96%.
Inside the block, the two northern SRAM rows move down and the logic channels
lose height. The southern SRAM row and the pins on the other three edges keep
their places.

Revision B has been routed (route-15 revb), taken through three ECO rounds
and the clock trim, and signed off against the same limits as the base
revision (``SIGNOFF PASS``, run full-15).

Pins
----

Every port is synchronous to the rising edge of ``clk``. Every input lands in
a register and every output leaves from one. The pins lie on the die edge,
0.40 um wide and 1.00 um deep. Along each edge they are placed in name order,
with bus bits ascending, from the low end of the range given below.
The pin-order tables of the hand-off views give each pin's exact position.
Positions are in um from the south-west corner of the die.

The budget of a side is its outside delay, the part of the cycle that your
logic and wiring may use outside the block. It counts from the mean clock
arrival at the block's registers (see Clock). In scan shift each side keeps
its percentage of the 20 ns period. Minimum delays are zero on every side.
The block is timed with every input driven by ``sg13g2_buf_4`` and every
output loaded with 20 fF.

.. list-table::
   :header-rows: 1
   :widths: 10 30 6 18 12 12 12

   * - side
     - ports
     - pins
     - position
     - layer
     - budget, ``func``
     - budget, ``shift``
   * - west
     - ``s_axis_tdata[63:0]``, ``s_axis_tlast``, ``s_axis_tready``,
       ``s_axis_tuser``, ``s_axis_tvalid``
     - 68
     - y = 220.08 to 600.18
     - Metal3
     - 5.53 ns (65%)
     - 13.0 ns
   * - east
     - ``m_axis_tdata[127:0]``, ``m_axis_tkeep[15:0]``, ``m_axis_tlast``,
       ``m_axis_tready``, ``m_axis_tvalid``
     - 147
     - y = 230.16 to 559.86
     - Metal3
     - 3.83 ns (45%)
     - 9.0 ns
   * - south
     - ``clk``
     - 1
     - x = 1,325.76
     - Metal4
     - clock
     - clock
   * - south
     - ``rst_n``
     - 1
     - x = 1,337.76
     - Metal2
     - 4.26 ns (50%)
     - 10.0 ns
   * - south
     - ``mbist_*``, ``scan_en``, ``scan_in[7:0]``, ``scan_mode``,
       ``scan_out[7:0]``
     - 72
     - x = 2,160.48 to 2,631.36
     - Metal2 and Metal4, alternating
     - 4.26 ns (50%)
     - 10.0 ns
   * - north
     - ``status_busy``, ``status_config_error``, ``status_seg_overflow``
     - 3
     - x = 49.92 to 150.24, spread evenly
     - Metal2 and Metal4, alternating
     - 3.40 ns (40%)
     - 8.0 ns

``s_axis_tready`` comes from a register (a two-entry skid buffer), because
the flattener samples it in the cycle in which it launches a beat. In
functional mode, hold ``scan_en``, ``scan_mode`` and ``mbist_en`` low.

The positions above were read from the abstracts of runs eco4-11 and
eco4-11 revb, whose west, east and south pins agree exactly (``make
compare``); the abstracts and pin tables of the signed-off databases
(full-15) have the same pins in the same places (``make compare`` on them,
and the pin tables read against the table above).

Supplies and power grid
-----------------------

The block has two supply nets, ``VDD`` at 1.2 V and ``VSS``. The SRAMs'
``VDD!`` and ``VDDARRAY!`` join ``VDD`` inside the block. The supply pins are
vertical TopMetal1 straps, 2.2 um wide, that run the height of the core.

.. list-table::
   :header-rows: 1

   * - net
     - straps
     - first strap, left edge
     - pitch
   * - ``VSS``
     - 70
     - x = 16.98 um
     - 37.8 um
   * - ``VDD``
     - 69
     - x = 35.68 um
     - 37.8 um

Below the straps, the standard cells take their supply from Metal1
follow-pins, and each SRAM from Metal5 straps that cross its Metal4 supply
pins. The logic channels have no Metal5 straps. Connect your TopMetal2 grid
to the TopMetal1 straps. Both revisions keep the straps at the same x
positions.

Layers over the block
---------------------

Inside the die outline the block uses Metal1 to Metal5 for signals, and
Metal5 and TopMetal1 for its grid. TopMetal2 belongs to the chip. You can
route over the block on TopMetal2, and on no other layer. The signal pins are
all on the die edge, so you reach each of them from outside the outline on its
own layer (Metal3 on the west and east edges, Metal2 or Metal4 on the north
and south edges).

Clock
-----

There is one clock, ``clk``, and no asynchronous input. It enters at the
middle of the south edge, in the 60 um gap between the two active-list SRAMs
(``active_0`` and ``active_1``). The functional clock is 117.5 MHz (8.51 ns)
and the scan shift clock 50 MHz (20 ns). Setup is checked at the slow corner
(1.08 V, 125 C) with 0.26 ns of uncertainty, and hold at the slow and fast
(1.32 V, -40 C) corners with 50 ps, both with 5% on-chip variation on cells
and nets.

The register tree is built by clock tree synthesis with at most eight sinks
per cluster. The port budgets count from the mean clock arrival at the
registers, so the insertion delay does not use them up. When you balance
your clock tree, count the block's mean insertion delay (Figures section)
from the ``clk`` pin to its registers, so that the logic on the other side of
each port is clocked with them. Port registers are not behind a clock gate.
Each unit has its own clock gate, and every gate is open in scan shift.

The SRAMs' clock pins hang on a branch of their own. It starts at a root
buffer beside the clock pin, on the clock port's own net, and a chain of
delay cells ahead of that root makes it arrive 0.7 to 1.0 ns (slow corner)
before the mean register arrival. That lead gives the SRAM read paths time
and covers the macros' input hold times. The branch is inside the block and
needs nothing from you, but note that the ``clk`` pin drives both the
register tree and this branch.

Reset
-----

``rst_n`` is active low and synchronous to ``clk``. One register at the south
edge samples it and drives the reset of every other register, and there is no
synchronizer in the block. Drive ``rst_n`` from a register on ``clk``, both
when you assert it and when you release it, within the south budget.

A low ``rst_n`` sampled on a rising edge resets every register at the next
edge. Both banks of the edge table are emptied, the configuration returns to
its reset values, the sticky flags clear, and any path in flight is lost,
including its output. After ``rst_n`` is sampled high, the block clears both
row tables, which takes 256 cycles. The first beat can be taken in the cycle
after ``status_busy`` falls, and the block then behaves as after power-up.

.. list-table::
   :header-rows: 1

   * - port
     - ``rst_n`` low
     - row-table clear (256 cycles)
     - after the clear
   * - ``s_axis_tready``
     - low
     - low
     - high while the block can take a beat
   * - ``m_axis_tvalid``
     - low
     - low
     - high when a beat is ready
   * - ``status_busy``
     - high
     - high
     - low when the block is idle and empty
   * - ``status_seg_overflow``, ``status_config_error``
     - cleared
     - low
     - sticky until the next reset
   * - ``mbist_en``
     - no test is accepted
     - no test is accepted
     - a test is accepted while ``status_busy`` is low

While ``scan_mode`` is high the internal reset is held inactive, so
``rst_n`` has no effect during scan test.

Scan
----

The block has full scan in eight chains, from ``scan_in[i]`` to
``scan_out[i]``. Scan was inserted once into the scan netlist that both
revisions place, so the chains are the same in both. Each chain holds 1,631
or 1,632 flops, 13,051 in all, ordered by unit along the data flow. The chain
file that scan insertion writes (``build/flow/scan/scan_chains.txt``) gives
each flop's chain and position, with position 0 next to ``scan_in``.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``scan_mode``
     - clock
   * - functional (``func``)
     - 0
     - 0
     - 117.5 MHz
   * - scan shift (``shift``)
     - 1, 0 for a capture edge
     - 1
     - 50 MHz

``scan_en`` selects the shift path and opens every clock gate. Sign-off times
the ``shift`` mode with ``scan_en`` free, so its paths to the scan registers
and clock gates are timed at the south budget of the 20 ns period (10 ns). Keep
``scan_mode`` high through scan load, capture and unload. It holds the
internal reset inactive, because a 0 in the reset register, shifted in or
captured, would otherwise clear every chain.

Memory test
-----------

The memory-test port (``mbist_*``) reaches every SRAM port through the
macros' BIST pins. Use it only while ``status_busy`` is low, and reset the
block after the test, because the test leaves the row tables in an unknown
state. A test runs as follows:

#. Wait until ``status_busy`` is low.
#. Raise ``mbist_en``. The test starts when ``mbist_en`` is sampled high
   while ``status_busy`` is low. If ``mbist_en`` rises while
   ``status_busy`` is high, it is ignored until it falls again.
   ``s_axis_tready`` goes low and stays low until the next reset. Offer no
   beat at the west port from the cycle before the one in which ``mbist_en``
   rises until the reset after the test, because a beat taken then is lost.
#. Set ``mbist_select``. The macro takes no access in the cycle after its
   BIST enable changes, so a request is carried out only if ``mbist_en`` was
   sampled high at the two edges before it and ``mbist_select`` was the same
   at the edge before it.
#. Write with ``mbist_write``. It stores ``mbist_wdata`` repeated over the
   word at ``mbist_addr``, in the 16-bit slices whose ``mbist_wmask`` bits
   are set.
#. Read with ``mbist_read``. Slice ``mbist_slice`` of the word appears on
   ``mbist_rdata`` from the third rising edge after the edge that samples the
   request, and holds until the next read returns. Never raise
   ``mbist_write`` and ``mbist_read`` together.
#. Lower ``mbist_en`` and reset the block.

.. list-table::
   :header-rows: 1

   * - ``mbist_select``
     - macro port
   * - 0, 1
     - ``seg_store_0``, ``seg_store_1``
   * - 2, 3
     - ``link_0``, ``link_1``
   * - 4, 5
     - ``active_0``, ``active_1``
   * - 6, 7
     - ``row_table_0`` port A, port B
   * - 8, 9
     - ``row_table_1`` port A, port B
   * - 10 to 15
     - none, reads return zero

The full rules of the port are in the Binner interface, section Memory
test.

Static IR drop
--------------

The block's share of the chip's static IR-drop budget is 3% of 1.2 V, that is
36 mV, on each rail (``VDD`` and ``VSS``), at the typical corner. Sign-off
holds the block to that limit with its TopMetal1 straps at ideal supply, so
the figure covers the drop from the straps down to the cells. The drop in
your own grid, from the chip's supply down to the straps, adds to it, and you
must budget that from the rest of the chip's budget. Budget the block at its
share of 36 mV per rail, not at the figure of the current run, which the
Figures section gives.

Hand-off views
--------------

The views of a revision are written from its signed-off database, the result
of the clock trim after the ECO rounds (flow variant ``base_trim`` or
``revb_trim``), with::

    make views REVISION=base
    make views REVISION=revb

The views are written into ``build/views/REVISION/``. ``SOURCE`` in that
folder names the database and GDS that they were written from.

Views
~~~~~

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``binner.gds``
     - the final layout with its filler cells, a copy of the flow's
       ``6_final.gds``
   * - ``binner.lef``
     - abstract: outline, signal pins with their layers, supply pins and
       obstructions
   * - ``binner_slow.lib``, ``binner_fast.lib``
     - timing models of the mode ``func`` at the slow corner (1.08 V, 125 C)
       and the fast corner (1.32 V, -40 C, SRAMs at -55 C)
   * - ``binner_shift_slow.lib``, ``binner_shift_fast.lib``
     - timing models of the mode ``shift`` at both corners
   * - ``binner.v``, ``binner_power.v``
     - flat netlists without and with supply connections, fill and tap cells
       left out
   * - ``binner_slow.spef``, ``binner_fast.spef``
     - parasitics of the routed layout at both corners
   * - ``binner_func_slow.sdc``, ``binner_func_fast.sdc``,
       ``binner_shift_slow.sdc``, ``binner_shift_fast.sdc``
     - port constraints of the modes ``func`` and ``shift`` at each corner
   * - ``pins_west.csv``, ``pins_east.csv``, ``pins_south.csv``,
       ``pins_north.csv``
     - pin order of each side

The GDS holds no density fill shapes (datatype 22 of the kit), because the
flow adds none. Density fill over the block is left to the chip.

Abstract
~~~~~~~~

The abstract is written by ``write_abstract_lef -bloat_occupied_layers``,
which obstructs every layer that the block uses over the whole die. Those
obstructions cover the pins as well, so a router at the chip level would find
no access to them. The views step therefore opens each obstruction one track
pitch of its layer around every pin shape on that layer. Metal1 to Metal5 and
TopMetal1 are obstructed. TopMetal2 belongs to the chip and is left free.

The supply pins ``VDD`` and ``VSS`` are the TopMetal1 straps of the power
grid. ``write_abstract_lef`` gives every strap as a shape of its pin (69 for
``VDD`` and 70 for ``VSS`` on the base outline). The views step compares them
with the straps in the database and would add any strap that the abstract
left out. The chip joins the straps from TopMetal2 with vias only.

Signal pins are 1 um deep on the die edge. West and east pins use Metal3,
north and south pins alternate between Metal2 and Metal4.

Timing models
~~~~~~~~~~~~~

Each model is written by ``write_timing_model`` in an OpenROAD session of its
own, which reads only that corner's Liberty (standard cells and SRAMs) and
SPEF. With both corners loaded in one session, the fast model would get the
slow corner's clock-to-output delays and hide hold misses at the chip level.
Each mode has its own model, written from the mode's constraints without
``set_driving_cell``, because the model would otherwise count the assumed
driver of the clock port into every arc. The ``func`` model holds
``scan_en`` and ``scan_mode`` at 0, so it has no arc of either. The
``shift`` model holds ``scan_mode`` at 1 and leaves ``scan_en`` free, so it
has the setup and hold arcs of ``scan_en`` to the scan registers and clock
gates as well as those of the scan ports. Use it to time the scan enable
from the chip's test controller.

The clock pin carries the block's insertion delay as ``min_clock_tree_path``
and ``max_clock_tree_path`` arcs, and every input has setup and hold arcs to
``clk``. The supply pins are given as ``pg_pin`` groups with a voltage map,
since ``write_timing_model`` writes them as plain inputs.

Note that the arcs are nominal: ``write_timing_model`` leaves out the 5%
on-chip variation that sign-off applies inside the block. On the base
outline this makes the model up to 0.20 ns (slow corner) and 0.09 ns (fast
corner) optimistic at the west inputs, in setup and hold of
``s_axis_tvalid``, and up to 0.11 ns pessimistic at the outputs. The figures are in the run record of the first hand-off views. Use
the netlist and SPEF for the block's side of any path where the margin is
smaller than that.

The timing sessions of the views step time the block without a driving
cell on its inputs. In the base views of run full-15 they read a hold slack
of -0.031 ns (slow) and -0.036 ns (fast) from ``scan_in[0]`` to the scan
input of the reset register: the port's wire to its input buffer carries
0.184 pF, which an ideal driver charges at once. With the ``sg13g2_buf_4``
driver that the port budgets assume, the same sessions read +0.151 ns and
+0.020 ns, as sign-off does. The hold arc of ``scan_in[0]`` in the base
models therefore asks up to 0.04 ns more of the chip than an input delay of
zero with an ideal driver gives; your driver and its wire must supply it.
Revision B's sessions read at least +0.018 ns without a driver.

Parasitics
~~~~~~~~~~

The SPEF files are extracted as sign-off extracts: OpenRCX with the kit's
rules, sign-off's resistances for the cuts (Cont 22, Via1 to Via4 20,
TopVia1 4 and TopVia2 2.2 ohm), and the capacitance scaled by 1.12 at the slow
corner and 0.88 at the fast one, as the ECO also does.

Port constraints
~~~~~~~~~~~~~~~~

The project's constraints count each port budget from the clock arrival at a
register near the mean arrival of the tree (``-reference_pin``), which the
chip cannot see. The views step rewrites them as the ports see them: every
delay counts from the clock edge at ``clk``. The reference register's late
clock arrival is added to each ``-max`` input delay and taken from each
``-max`` output delay, and its early arrival is used the same way for
``-min``. The files keep the clock, its uncertainty, the derates, the case
analysis of the mode, the loads and the fanout limit. Driving cells are left
to the chip.

Through the timing models, these constraints give the same arrival times at
the inputs and required times at the outputs as the block's own timing at
both corners (in the base views of run full-15, at the slow corner,
``s_axis_tready`` is required 6.13 ns and ``m_axis_tvalid`` 7.83 ns after
the clock edge at ``clk``).

Pin order
~~~~~~~~~

Each ``pins_SIDE.csv`` lists the signal pins of one side in order along the
edge, south to north on the west and east sides and west to east on the
south and north sides.

.. list-table::
   :header-rows: 1

   * - column
     - meaning
   * - ``order``
     - position along the edge, from 1
   * - ``pin``, ``direction``, ``layer``
     - as in the abstract
   * - ``x_um``, ``y_um``
     - centre of the pin shape
   * - ``width_um``, ``depth_um``
     - size along the edge and into the block

Checks
~~~~~~

``make views`` ends with ``make views-check``, which reads the views back and
fails unless the abstract's outline matches the die of the database, and the
signal pins have the same names and directions in the abstract, both timing
models and both netlists. It also requires the supply pins of the abstract as
``pg_pin`` groups in the models and as ports of the netlist with supply
connections, and reads the abstract into OpenROAD and each model into
OpenSTA.

``make compare`` reads the abstracts of both revisions and the scan netlist's
cell area (``VIEWS_AREA``), and fails unless:

* every west, east and south pin has the same position, size and layer in
  both revisions, and every pin keeps its direction,
* the north pins keep their order and layers and lie on the new north edge,
* the die width is the same and only the north edge has moved,
* the base's starting utilization is within half a point of 49%, and
* revision B's starting utilization is the nearest to 55% that whole rows
  of 3.78 um give.

Starting utilization is counted as the floorplan check counts it: the scan
netlist's cell area, macros included, over the core, which lies 10 um inside
the die on the sites and rows of the kit. A revision whose abstract is
missing is written with ``make abstract REVISION=...``.

``make views-selftest``, which CI runs, gives both checks the hand-made inputs
in ``tests/cases/views``: a good pair of abstracts and a good set of views,
and bad ones (one west pin moved, two north pins swapped, revision B a row
too tall, one pin turned to an input, an abstract smaller than the die). Each
bad input must fail with exactly its own message.

To write views from another database, for example a trial run, set
``VIEWS_SOURCE`` to its results folder, or ``VIEWS_ODB`` alone for
``make abstract``.

Figures
-------

The figures below are those of run full-15, ``make signoff`` with its flow
at commit 4912fdb and its sign-off runs at commit 5e60545, which changes no
file that a flow stage reads. It gave ``SIGNOFF PASS`` on both outlines, on
the clock trim after the third ECO round of each (``base_trim`` and
``revb_trim``; revision B's trim found nothing to change and kept its third
round). Figures come from sign-off on those databases and from the own
checks that the same run made on them; the run record Full-15 gives both.
The column "run" names the check that gave the figure; all are of run
full-15 unless it says otherwise. Full-15's layouts were made with the kit's
SRAM abstracts. The flow at this commit reads run-time copies of them whose
input pins' gate areas leave room for the SRAMs' own wire (last paragraph of
this section), and no layout made with those copies is signed off yet.

.. list-table::
   :header-rows: 1
   :widths: 18 14 22 14 18 14

   * - figure
     - limit
     - base
     - run
     - revision B
     - run
   * - stage reached
     - ``SIGNOFF PASS``
     - ``SIGNOFF PASS``, GDS after three ECO rounds and the clock trim
     - sign-off
     - ``SIGNOFF PASS``, GDS after three ECO rounds
     - sign-off
   * - starting utilization
     - 49%, revision B nearest 55%
     - 48.90%
     - ``make compare``
     - 54.97% (411 rows)
     - ``make compare``
   * - setup, ``func``, slow
     - WNS >= 0
     - 0.369 ns
     - sign-off
     - 0.115 ns
     - sign-off
   * - setup, ``shift``, slow
     - WNS >= 0
     - 3.867 ns, ``scan_en`` to a clock gate
     - sign-off
     - 1.685 ns, ``scan_en`` to a clock gate
     - sign-off
   * - hold, slow
     - >= 0
     - 0.151 ns
     - sign-off
     - 0.091 ns
     - sign-off
   * - hold, fast
     - >= 0
     - 0.020 ns
     - sign-off
     - 0.032 ns
     - sign-off
   * - global route overflow
     - none
     - 0
     - route-15
     - 0
     - route-15 revb
   * - router violations, DRC (main rules), LVS
     - none, no marker, passed
     - 0, no marker (extra rules not run), passed
     - sign-off
     - 0, no marker (extra rules not run), passed
     - sign-off
   * - slew, capacitance and fanout, slow
     - the Liberty and SDC limits
     - 0, 0 and 0 pins over
     - sign-off
     - 0, 0 and 0 pins over
     - sign-off
   * - clock-pin slew, typical
     - 150 ps
     - met (81.7 ps)
     - sign-off
     - met (121.2 ps)
     - sign-off
   * - insertion delay, mean of the registers
     - reported
     - 3.282 ns (slow), 1.480 ns (fast)
     - clock report
     - 3.164 ns (slow), 1.467 ns (fast)
     - clock report
   * - register arrival spread
     - 250 ps
     - 0.234 ns (slow), 0.179 ns (fast)
     - clock report
     - 0.159 ns (slow), 0.137 ns (fast)
     - clock report
   * - port registers, worst from the mean
     - 250 ps
     - 0.072 ns (slow), 0.132 ns (fast)
     - clock report
     - 0.070 ns (slow), 0.049 ns (fast), both early
     - clock report
   * - SRAM clock lead, slow
     - 0.7 to 1.0 ns
     - 0.859 to 0.931 ns
     - clock report
     - 0.813 to 0.854 ns
     - clock report
   * - static IR drop, typical
     - 36 mV (3%) per rail
     - 0.07% (0.82 mV), worst rail
     - sign-off
     - 0.09% (1.03 mV), worst rail
     - sign-off
   * - power, typical, workload run
     - reported
     - 138.0 mW
     - sign-off
     - 140.0 mW
     - sign-off
   * - scan shift through every chain, and one capture
     - no mismatch
     - passed on the routed netlist
     - ``make scan-shift-final``
     - passed on the routed netlist
     - ``make scan-shift-final``
   * - four-state reset
     - no unknown control output
     - passed on the RTL
     - ``make reset-x``
     - the same RTL
     -
   * - ``bench_row_cycles``
     - <= 270
     - 267
     - sign-off bench
     - the same RTL
     -
   * - size
     - at most 1.5 x 62,000 cells
     - 74,055 synthesized cells
     - sign-off size
     - the same scan netlist
     -
   * - cell area, placed
     - reported
     - 1,640,869 um2 of cells, 883,561 um2 of SRAMs
     - sign-off
     - 1,653,180 um2 of cells, 883,561 um2 of SRAMs
     - sign-off

Sign-off's antenna check passed on both outlines. A stricter reading of the
kit's antenna rule, which counts a diode only from the layer on which it
joins the net, was run once on each GDS outside sign-off. It flags, on
revision B only, the gate behind the ``A_MEN`` pin of ``row_table_0`` at a
cumulative ratio of 232.5 up to Metal2 against the limit of 200, and three
gates of ``row_table_1`` at 205 to 207 (run record Full-15, section Antennas
under the stricter deck). These databases are not mended. The flow at this
commit judges each SRAM input with the ratio of the SRAM's own wire, which
the abstracts state and the flow's antenna check does not read (run record
Full-16). On that run's routed outlines and their first and second ECO
rounds, the stricter reading flags no gate inside an SRAM; no layout made
so is signed off yet.
