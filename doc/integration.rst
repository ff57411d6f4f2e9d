Binner integration notes
========================

The binner is handed to chip integration as one hard block for each outline
revision: the base outline, and revision B, which gives up a full-width strip
of the north edge. Both place the same scan netlist and have the same ports.
The views of a revision are written from its signed-off database, the result
of the timing ECO (flow variant ``base_eco`` or ``revb_eco``), with::

    make views REVISION=base
    make views REVISION=revb

The views are written into ``build/views/REVISION/``. ``SOURCE`` in that
folder names the database and GDS that they were written from.

Views
-----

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
     - timing models at the slow corner (1.08 V, 125 C) and the fast corner
       (1.32 V, -40 C, SRAMs at -55 C)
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
--------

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
-------------

Each model is written by ``write_timing_model`` in an OpenROAD session of its
own, which reads only that corner's Liberty (standard cells and SRAMs) and
SPEF. With both corners loaded in one session, the fast model would get the
slow corner's clock-to-output delays and hide hold misses at the chip level.
The models are written in ``func`` from the mode's constraints without
``set_driving_cell``, because the model would otherwise count the assumed
driver of the clock port into every arc.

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

Parasitics
----------

The SPEF files are extracted as sign-off extracts: OpenRCX with the kit's
rules, sign-off's resistances for the cuts (Cont 22, Via1 to Via4 20,
TopVia1 4 and TopVia2 2.2 ohm), and the capacitance scaled by 1.12 at the slow
corner and 0.88 at the fast one, as the ECO also does.

Port constraints
----------------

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
both corners (at the slow corner, ``s_axis_tready`` is required at 5.29 ns
and ``m_axis_tvalid`` at 6.99 ns).

Pin order
---------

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
------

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
