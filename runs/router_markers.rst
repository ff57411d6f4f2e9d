The router's markers after the clock trim
=========================================

The trim step (``flow/eco_trim.tcl``) routes only the nets that it changed
and keeps every other wire. In run eco-19v its route left 229 markers on the
base and 262 on revision B (``trim_route_drc.rpt`` of each trimmed
database), none of them on a net that the step had routed. Sign-off's
routing check, DRC (main rules) and LVS passed on both databases. This
record reads those markers in eco-19v's trimmed databases (the third rounds
trimmed, ``base_trim`` and ``revb_trim`` in full-14's build folder): what
they are, whether any is a fault in the layout, and why kept clock wires
meet the supply rails in the router's view, which the record A release run
with the placement blockage, and content stamps left open. Nothing was
routed or changed.

What was counted and read
-------------------------

``scripts/count_markers.py`` (run with ``openroad -python``) reads each
report and the database beside it, and sorts the markers by rule, layer and
kind of net. A net is a supply net when it is special (``VDD``, ``VSS``),
and a clock net when its type is ``CLOCK``. The script also walks the clock
network from ``clk`` through buffers, delay cells and clock gates, and the
two tests agree on every net (4,166 clock nets on the base, 2,909 on
revision B). A marker source that names a cell instead of a net is a shape
of that cell with no net, here always an obstruction of the cell's own
layout. The counts below are its output, from these calls on full-14's
build folder (``FLOW`` standing for ``build/flow`` there)::

   openroad -python -exit scripts/count_markers.py --json markers.json \
     base=$FLOW/results/ihp-sg13g2/binner/base_trim/6_final.odb:$FLOW/reports/ihp-sg13g2/binner/base_trim/trim_route_drc.rpt \
     revb=$FLOW/results/ihp-sg13g2/binner/revb_trim/6_final.odb:$FLOW/reports/ihp-sg13g2/binner/revb_trim/trim_route_drc.rpt
   openroad -python -exit scripts/measure_markers.py \
     $FLOW/results/ihp-sg13g2/binner/base_trim/6_final.odb markers.json base measured_base.json \
     $FLOW/results/ihp-sg13g2/binner/base_eco3/6_final.odb
   python3 scripts/marker_windows.py $FLOW/results/ihp-sg13g2/binner/base_trim/6_final.gds \
     markers.json base windows_base.json

and the same two calls for revision B (``python3`` being the one with
KLayout's module).

``scripts/measure_markers.py`` then reads, for every marker, the shapes of
its nets on the marker's layer from the database (wires, via pads, the
pins of the cells, the follow-pin rails and grid vias), finds the pair of
shapes whose gap is the marker box, and measures their spacing and
parallel run against the kit's rule. It also looks up the same shape in the
third round's database, from which the trim started, to see which rule the
router wrote for it there. ``scripts/marker_windows.py`` reads the GDS with
KLayout around each marker box (0.6 um on every side, whole shapes, merged)
and checks M1.b or Mn.b and M1.e or Mn.e as the kit's deck writes them, and
measures the smallest gap across the box. Every one of the 491 boxes was
read both ways. The rows below are ten of each large group.

Counts
------

Every marker is of type Metal Spacing. There are no shorts, no cut spacing
and no end-of-line markers.

.. list-table::
   :header-rows: 1

   * - layer
     - nets
     - base
     - revision B
   * - Metal1
     - clock net and supply net
     - 149
     - 151
   * - Metal1
     - clock net and an obstruction of a clock cell
     - 6
     - 5
   * - Metal1
     - one clock net
     - 4
     - 4
   * - Metal2
     - clock net and signal net
     - 52
     - 75
   * - Metal2
     - one clock net
     - 10
     - 21
   * - Metal2
     - clock net and supply net
     - 3
     - 4
   * - Metal2
     - two clock nets
     - 3
     - 1
   * - Metal3
     - clock net and signal net
     - 2
     - 1
   * - all
     -
     - 229
     - 262

By layer that is 159, 68 and 2 markers on Metal1, Metal2 and Metal3 of the
base, and 160, 101 and 1 on revision B. The markers name 112 nets on the
base (87 clock, 23 signal and both supply nets) and 132 on revision B (99,
31 and 2). No marker lies between two signal nets, and every marker has a
clock net with a non-default rule among its sources.

The Metal1 count was 159 on the base (160 on revision B) in every iteration
of the route, from the first to the last, and the step's log reads ``Trim: the route left 229 markers, 0 on a
net that this step routed``. The router cannot move a wire that it keeps,
so what it marks at the first iteration stays.

The clock rule
--------------

The flow gives the tree builder no rule of its own (``flow/config.mk`` and
``flow/pre_cts.tcl`` set none, and ``clock_tree_synthesis`` is called
without ``-apply_ndr``). The installed build still wrote one non-default
rule per clock net that it built, ``CTS_NDR_0`` to ``CTS_NDR_23`` on the
base (21 on revision B), and put them on 128 clock nets of the base and 152
of revision B, none of them a leaf net (``clknet_leaf_*``). Each rule keeps the layer's width
and doubles its spacing:

.. list-table::
   :header-rows: 1

   * - layer
     - width (um)
     - clock rule spacing (um)
     - kit's spacing (um)
   * - Metal1
     - 0.16
     - 0.36
     - 0.18 (M1.b), 0.22 (M1.e, a line over 0.30 wide and a parallel run over 1.0)
   * - Metal2 to Metal5
     - 0.20
     - 0.42
     - 0.21 (Mn.b), 0.24 (Mn.e, a line over 0.39 wide and a parallel run over 1.0)

The technology LEF's spacing tables give the same kit values. Since the
width is unchanged, the rule changes where the router may put a wire, never
a shape.

Why kept clock wires meet the rails
-----------------------------------

When the router routes a net with a non-default rule, it tapers the net
near each cell pin (within three pitches, by default). The tapered pieces,
the pin's via pad and its short access wire, are held only to the
default spacing, which is how a clock buffer's pin can be reached at all
next to its own supply pin. When it writes the database, the router stores
a tapered piece without the rule and every other piece with it. The third
rounds hold exactly that: 480 via pads and 350 wire pieces of the base's
ruled clock nets without the rule (revision B: 566 and 351).

When the router reads a wire back, its reader skips the rule of each piece
and never marks a piece as tapered (``io::Parser::updateNetRouting`` in the
detailed router's source). So in the trim every piece of a kept clock wire
is a full clock-rule piece, and the checker in each routing worker holds
any such piece that is not fixed to the rule's spacing
(``FlexGCWorker::Impl::checkMetalSpacing_prl``). The pin's via pad, 0.215
um from the buffer's own supply pin, now needs 0.36. The net keeps its wire
and has no guide, so no worker routes it again and the marker stays.

The databases show this directly. Every via pad and wire piece of a clock
net at a marker, on both outlines, was written tapered in the third round. The trim writes back
every wire that it has read, and it wrote all 830 tapered pieces of the
base with the rule (revision B: all 917), so the trimmed databases have no
clock piece without its rule.

So the kept clock wire is not on Metal1 beside the rail. No net has any
Metal1 wire (0 um on both outlines). The Metal1 shape of the clock net at a
marker is the Via1 pad on a pin of a clock cell, and the supply shape is
that same cell's VDD or VSS pin. Of the 149 such markers on the base, 144
are at ``sg13g2_buf_16`` cells, 3 at ``sg13g2_buf_4`` and 2 at
``sg13g2_slgcp_1`` (revision B: 138, 9 and 4 of 151). Nor did the original
route use a different rule. The rule is the same, but the original route
tapered those pieces, and the reader of the later session lost that. Two earlier observations fit. In
trial 2 of exp-reroute the kept clock wires gave 112 Metal1 markers against
the rails and 100 on Metal2 against signal nets, and in trial 3, with every
clock net routed again, the route ended clean. In eco-14, with every clock
net routed again as well, no marker lay between a clock net and a rail.

Sign-off's routing check does not see these markers either. It reads the
wires back in the same way but checks outside a routing worker, where the
router leaves the clock rule out while tapering is on. Its report says
so: a ``signoff run --release`` on the same two databases (run relprev,
commit c3ca1dc, own output folder) notes under its routing check that
"nets with a non-default rule were held to the LEF's spacing, not to that
rule's". The kit's KLayout deck knows only the kit's rules.

Metal1, clock net and supply net
--------------------------------

A Via1 pad (Via1_YY or Via1_XY, 0.21 by 0.29 um) of a kept clock wire on
the output or input pin of a clock cell, beside the VDD or VSS pin of the
same cell. On seven base markers (four on revision B) the router measures
the cell's own output pin, merged with the pad, against its supply pin. The
parallel run is at most 0.29 um, so M1.e does not apply. Measured in the
database, 0.19 to 0.49 um on the base and 0.18 to 0.49 um on revision B,
and in the GDS the smallest gap across each box is 0.18 to 0.30 um. The
gaps of 0.18 um are between two pins inside the library cell, as the cell
is drawn. No box has a gap below M1.b or M1.e.

Base:

.. list-table::
   :header-rows: 1

   * - marker (um)
     - clock net
     - clock shape
     - other shape
     - spacing, run (um)
     - GDS (um)
     - rule
   * - 269.865, 877.655
     - ``delaynet_12_clk``
     - Via1_YY pad
     - VDD pin of sg13g2_buf_16 (supply)
     - 0.215, 0.29
     - 0.215
     - M1.b 0.18, clock rule 0.36
   * - 2172.640, 905.795
     - ``clknet_1_1_0_clk_channel_gen_lane_2_.clk_lane_lower_net42234``
     - Via1_YY pad
     - VDD pin of sg13g2_buf_16 (supply)
     - 0.215, 0.29
     - 0.215
     - M1.b 0.18, clock rule 0.36
   * - 516.105, 548.795
     - ``clknet_0_clk_entry_sort``
     - Via1_YY pad
     - VSS pin of sg13g2_buf_16 (supply)
     - 0.215, 0.29
     - 0.215
     - M1.b 0.18, clock rule 0.36
   * - 927.040, 1232.975
     - ``clknet_0_clk_channel_clk_edge_table_upper_net42237``
     - Via1_YY pad
     - VDD pin of sg13g2_buf_16 (supply)
     - 0.215, 0.29
     - 0.215
     - M1.b 0.18, clock rule 0.36
   * - 1781.355, 563.915
     - ``clk_piece_sort``
     - Via1_YY pad
     - VSS pin of sg13g2_slgcp_1 (supply)
     - 0.300, 0.29
     - 0.300
     - M1.b 0.18, clock rule 0.36
   * - 2297.385, 938.135
     - ``clk_channel_gen_lane_0_.clk_lane_lower_net42230``
     - Via1_YY pad
     - VDD pin of sg13g2_buf_16 (supply)
     - 0.215, 0.29
     - 0.215
     - M1.b 0.18, clock rule 0.36
   * - 1334.920, 504.960
     - ``clknet_2_0_0_clk_piece_sort``
     - X pin of sg13g2_buf_16
     - VDD pin of sg13g2_buf_16 (supply)
     - 0.250, 0.14
     - 0.250
     - M1.b 0.18, clock rule 0.36
   * - 2249.355, 1061.195
     - ``gen_lane[1].clk_lane``
     - Via1_YY pad
     - VSS pin of sg13g2_slgcp_1 (supply)
     - 0.300, 0.29
     - 0.300
     - M1.b 0.18, clock rule 0.36
   * - 710.025, 329.555
     - ``clkbuf_balance_17_net42297``
     - Via1_YY pad
     - VSS pin of sg13g2_buf_16 (supply)
     - 0.215, 0.29
     - 0.215
     - M1.b 0.18, clock rule 0.36
   * - 1507.360, 678.995
     - ``delaynet_26_clk``
     - Via1_YY pad
     - VDD pin of sg13g2_buf_16 (supply)
     - 0.215, 0.29
     - 0.215
     - M1.b 0.18, clock rule 0.36

Revision B:

.. list-table::
   :header-rows: 1

   * - marker (um)
     - clock net
     - clock shape
     - other shape
     - spacing, run (um)
     - GDS (um)
     - rule
   * - 261.225, 1042.295
     - ``clkbuf_balance_35_net42645``
     - Via1_YY pad
     - VDD pin of sg13g2_buf_16 (supply)
     - 0.215, 0.29
     - 0.215
     - M1.b 0.18, clock rule 0.36
   * - 2069.385, 529.895
     - ``clknet_2_2_0_clk_channel_clk_piece_sort_lower_net42570``
     - Via1_YY pad
     - VDD pin of sg13g2_buf_16 (supply)
     - 0.215, 0.29
     - 0.215
     - M1.b 0.18, clock rule 0.36
   * - 493.600, 435.395
     - ``clknet_0_clk_entry_sort``
     - Via1_YY pad
     - VSS pin of sg13g2_buf_16 (supply)
     - 0.215, 0.29
     - 0.215
     - M1.b 0.18, clock rule 0.36
   * - 1542.825, 1232.975
     - ``clkbuf_balance_92_net42702``
     - Via1_YY pad
     - VDD pin of sg13g2_buf_4 (supply)
     - 0.190, 0.29
     - 0.190
     - M1.b 0.18, clock rule 0.36
   * - 2204.320, 1108.235
     - ``clknet_1_0_0_gen_lane[0].clk_lane``
     - Via1_YY pad
     - VSS pin of sg13g2_buf_16 (supply)
     - 0.215, 0.29
     - 0.215
     - M1.b 0.18, clock rule 0.36
   * - 581.865, 665.975
     - ``delaynet_26_clk``
     - Via1_YY pad
     - VDD pin of sg13g2_buf_16 (supply)
     - 0.215, 0.29
     - 0.215
     - M1.b 0.18, clock rule 0.36
   * - 936.160, 1282.115
     - ``clkbuf_balance_1474287043582_net43590``
     - Via1_YY pad
     - VSS pin of sg13g2_buf_16 (supply)
     - 0.215, 0.29
     - 0.215
     - M1.b 0.18, clock rule 0.36
   * - 2140.905, 1053.635
     - ``clknet_1_0_1_gen_lane[1].clk_lane``
     - Via1_YY pad
     - VSS pin of sg13g2_buf_16 (supply)
     - 0.215, 0.29
     - 0.215
     - M1.b 0.18, clock rule 0.36
   * - 1331.200, 446.735
     - ``clknet_0_clk_channel_clk_lower_net42562``
     - Via1_YY pad
     - VDD pin of sg13g2_buf_16 (supply)
     - 0.215, 0.29
     - 0.215
     - M1.b 0.18, clock rule 0.36
   * - 2012.800, 726.875
     - ``delaynet_7_clk``
     - Via1_YY pad
     - VDD pin of sg13g2_buf_16 (supply)
     - 0.215, 0.29
     - 0.215
     - M1.b 0.18, clock rule 0.36

Finding: not a violation. The router holds a tapered via pad to the clock
rule's 0.36 um after reading the wire back.

Metal2, clock net and signal net
--------------------------------

A Metal2 access wire or a Via1 or Via2 pad of a kept clock wire near a pin,
beside a signal wire on the next track. At a pitch of 0.48 um and a width
of 0.20 um, that gap is 0.28 um, and a few gaps are 0.22 um. No wire is
over 0.39 um wide, so Mn.e does not apply. Where the pair of shapes matches
the box exactly (42 of 52 on the base, 59 of 75 on revision B), the
database gives 0.22 to 0.36 um and 0.22 to 0.41 um. In the GDS the smallest
gap across each box is 0.22 to 0.33 um on the base and 0.22 to 0.41 um on
revision B. No box has a gap below M2.b.

Base:

.. list-table::
   :header-rows: 1

   * - marker (um)
     - clock net
     - clock shape
     - other shape
     - spacing, run (um)
     - GDS (um)
     - rule
   * - 638.980, 621.080
     - ``clknet_0_clk_entry_sort``
     - wire
     - wire (signal)
     - 0.280, 1.04
     - 0.280
     - M2.b 0.21, clock rule 0.42
   * - 615.940, 1422.860
     - ``clkbuf_balance_116_net42396``
     - wire
     - wire (signal)
     - 0.280, 0.20
     - 0.280
     - M2.b 0.21, clock rule 0.42
   * - 2327.620, 932.080
     - ``clknet_1_1_0_clk_channel_gen_lane_2_.clk_lane_lower_net42234``
     - wire
     - Via2_YX pad (signal)
     - 0.326, corner
     - 0.275
     - M2.b 0.21, clock rule 0.42
   * - 506.020, 1366.115
     - ``clkbuf_balance_82_net42362``
     - Via1_XY pad
     - wire (signal)
     - 0.280, 0.29
     - 0.280
     - M2.b 0.21, clock rule 0.42
   * - 496.900, 1369.520
     - ``clkbuf_balance_81_net42361``
     - wire
     - wire (signal)
     - 0.280, 0.20
     - 0.280
     - M2.b 0.21, clock rule 0.42
   * - 2069.860, 561.440
     - ``clknet_1_1_1_clk_piece_sort``
     - wire
     - wire (signal)
     - 0.280, 0.20
     - 0.280
     - M2.b 0.21, clock rule 0.42
   * - 442.940, 403.300
     - ``clknet_0_clk_channel_clk_edge_table_lower_net42236``
     - wire
     - wire (signal)
     - 0.220, 0.20
     - 0.220
     - M2.b 0.21, clock rule 0.42
   * - 1338.340, 26.315
     - ``clk_macro_delay_net_242405``
     - Via2_YX pad
     - wire (signal)
     - 0.275, 0.29
     - 0.275
     - M2.b 0.21, clock rule 0.42
   * - 1852.420, 882.320
     - ``clknet_1_0_0_clk_channel_gen_lane_1_.clk_lane_lower_net42232``
     - wire
     - Via2_YX pad (signal)
     - 0.275, 0.24
     - 0.275
     - M2.b 0.21, clock rule 0.42
   * - 721.060, 331.060
     - ``clkbuf_balance_12242427_net42907``
     - wire
     - Via2_YX pad (signal)
     - 0.326, corner
     - 0.326
     - M2.b 0.21, clock rule 0.42

Revision B:

.. list-table::
   :header-rows: 1

   * - marker (um)
     - clock net
     - clock shape
     - other shape
     - spacing, run (um)
     - GDS (um)
     - rule
   * - 250.660, 1030.160
     - ``delaynet_29_clk``
     - wire
     - wire (signal)
     - 0.280, 0.20
     - 0.280
     - M2.b 0.21, clock rule 0.42
   * - 261.220, 1048.175
     - ``clkbuf_balance_35_net42645``
     - wire
     - Via2_YX pad (signal)
     - 0.275, 0.29
     - 0.275
     - M2.b 0.21, clock rule 0.42
   * - 276.580, 1055.980
     - ``clkbuf_balance_14742799_net43486``
     - wire
     - Via2_YX pad (signal)
     - 0.326, corner
     - 0.280
     - M2.b 0.21, clock rule 0.42
   * - 662.020, 390.080
     - ``clkbuf_balance_70_net42680``
     - Via2_YX pad
     - wire (signal)
     - 0.275, 0.20
     - 0.275
     - M2.b 0.21, clock rule 0.42
   * - 1323.460, 1271.660
     - ``clknet_0_clk_channel_clk_upper_net42563``
     - wire
     - wire (signal)
     - 0.280, 0.20
     - 0.280
     - M2.b 0.21, clock rule 0.42
   * - 2318.020, 1060.355
     - ``clkbuf_balance_100_net42710``
     - Via1_XY pad
     - wire (signal)
     - 0.280, 0.29
     - 0.280
     - M2.b 0.21, clock rule 0.42
   * - 770.980, 342.575
     - ``clknet_1_0_2_clk_channel_clk_lower_net42562``
     - wire
     - Via2_YX pad (signal)
     - 0.275, 0.29
     - 0.275
     - M2.b 0.21, clock rule 0.42
   * - 1544.740, 440.900
     - ``clkbuf_balance_14742813_net43500``
     - wire
     - wire (signal)
     - 0.280, 0.20
     - 0.280
     - M2.b 0.21, clock rule 0.42
   * - 2325.220, 1325.000
     - ``clkbuf_balance_94_net42704``
     - wire
     - wire (signal)
     - 0.280, 0.20
     - 0.280
     - M2.b 0.21, clock rule 0.42
   * - 570.820, 632.840
     - ``delaynet_26_clk``
     - wire
     - Via1_XY pad (signal)
     - 0.280, 0.20
     - 0.275
     - M2.b 0.21, clock rule 0.42

Finding: not a violation. The router holds a tapered piece of the clock
wire to 0.42 um.

Metal2, one clock net
---------------------

A Metal2 wire of a clock net beside the net's own Via1 pad, 0.28 um apart
(0.275 to 0.33 um on revision B), a notch that M2.b allows at 0.21 um. The
router holds the same net to the clock rule here too. GDS 0.275 to 0.28
um, with no gap below M2.b.

Base:

.. list-table::
   :header-rows: 1

   * - marker (um)
     - clock net
     - clock shape
     - other shape
     - spacing, run (um)
     - GDS (um)
     - rule
   * - 1547.620, 1302.320
     - ``clknet_1_0_0_clk_channel_gen_lane_2_.clk_lane_upper_net42235``
     - wire
     - Via1_XY pad (same net)
     - 0.280, 0.24
     - 0.280
     - M2.b 0.21, clock rule 0.42
   * - 1946.980, 791.600
     - ``clknet_1_0_0_clk_channel_gen_lane_1_.clk_lane_lower_net42232``
     - wire
     - Via1_XY pad (same net)
     - 0.280, 0.24
     - 0.280
     - M2.b 0.21, clock rule 0.42
   * - 2336.260, 1063.715
     - ``clknet_1_1_0_clk_channel_gen_lane_1_.clk_lane_lower_net42232``
     - wire
     - Via1_XY pad (same net)
     - 0.280, 0.24
     - 0.280
     - M2.b 0.21, clock rule 0.42
   * - 396.580, 1204.415
     - ``clkbuf_balance_12242452_net42932``
     - wire
     - Via1_XY pad (same net)
     - 0.280, 0.24
     - 0.280
     - M2.b 0.21, clock rule 0.42
   * - 396.580, 1204.415
     - ``clkbuf_balance_12242452_net42932``
     - wire
     - Via1_XY pad (same net)
     - 0.280, 0.04
     - 0.280
     - M2.b 0.21, clock rule 0.42
   * - 2249.860, 1061.240
     - ``gen_lane[1].clk_lane``
     - wire
     - Via1_YY pad (same net)
     - 0.280, 0.24
     - 0.280
     - M2.b 0.21, clock rule 0.42
   * - 2497.540, 277.520
     - ``clknet_0_clk_strip_emitter``
     - wire
     - Via1_XY pad (same net)
     - 0.280, 0.24
     - 0.280
     - M2.b 0.21, clock rule 0.42
   * - 2422.660, 1105.715
     - ``clkbuf_balance_4_net42284``
     - wire
     - Via1_XY pad (same net)
     - 0.280, 0.24
     - 0.280
     - M2.b 0.21, clock rule 0.42
   * - 396.580, 1204.285
     - ``clkbuf_balance_12242452_net42932``
     - wire
     - Via1_XY pad (same net)
     - 0.280, 0.04
     - 0.280
     - M2.b 0.21, clock rule 0.42
   * - 580.420, 799.090
     - ``clknet_0_clk_edge_table``
     - wire
     - Via1_YY pad (same net)
     - 0.280, 0.29
     - 0.280
     - M2.b 0.21, clock rule 0.42

Revision B:

.. list-table::
   :header-rows: 1

   * - marker (um)
     - clock net
     - clock shape
     - other shape
     - spacing, run (um)
     - GDS (um)
     - rule
   * - 250.180, 1030.160
     - ``delaynet_29_clk``
     - wire
     - Via1_XY pad (same net)
     - 0.280, 0.24
     - 0.280
     - M2.b 0.21, clock rule 0.42
   * - 276.100, 1055.735
     - ``clkbuf_balance_14742799_net43486``
     - wire
     - Via1_XY pad (same net)
     - 0.280, 0.24
     - 0.280
     - M2.b 0.21, clock rule 0.42
   * - 670.660, 382.940
     - ``clkbuf_balance_70_net42680``
     - wire
     - Via1_XY pad (same net)
     - 0.280, 0.24
     - 0.280
     - M2.b 0.21, clock rule 0.42
   * - 1322.020, 1272.455
     - ``clkbuf_balance_14742782_net43469``
     - wire
     - Via1_XY pad (same net)
     - 0.280, 0.24
     - 0.280
     - M2.b 0.21, clock rule 0.42
   * - 1322.985, 1271.660
     - ``clknet_0_clk_channel_clk_upper_net42563``
     - wire
     - Via2_YX pad (same net)
     - 0.275, 0.24
     - 0.275
     - M2.b 0.21, clock rule 0.42
   * - 2060.740, 753.755
     - ``delaynet_12_clk``
     - wire
     - Via1_XY pad (same net)
     - 0.280, 0.24
     - 0.280
     - M2.b 0.21, clock rule 0.42
   * - 2485.060, 272.855
     - ``clknet_0_clk_strip_emitter``
     - wire
     - Via1_YY pad (same net)
     - 0.280, 0.24
     - 0.280
     - M2.b 0.21, clock rule 0.42
   * - 356.260, 1075.475
     - ``clknet_0_clk_ingress``
     - wire
     - Via1_XY pad (same net)
     - 0.280, 0.24
     - 0.280
     - M2.b 0.21, clock rule 0.42
   * - 1544.260, 440.900
     - ``clkbuf_balance_14742813_net43500``
     - wire
     - Via1_XY pad (same net)
     - 0.280, 0.24
     - 0.280
     - M2.b 0.21, clock rule 0.42
   * - 2325.700, 1325.000
     - ``clkbuf_balance_94_net42704``
     - wire
     - Via1_XY pad (same net)
     - 0.280, 0.24
     - 0.280
     - M2.b 0.21, clock rule 0.42

Finding: not a violation, by the same mechanism.

Small groups
------------

Each was read in full, though none has ten markers.

.. list-table::
   :header-rows: 1

   * - group
     - base, revision B
     - shapes
     - measured, GDS (um)
     - kit's rule (um)
   * - Metal1, clock net and cell obstruction
     - 6, 5
     - a Via1 pad on a delay cell's or buffer's pin, beside an obstruction of the same cell
     - 0.20 to 0.32, 0.19 to 0.30
     - M1.b 0.18
   * - Metal1, one clock net
     - 4, 4
     - a Via1 pad beside another finger of the same pin
     - 0.18 to 0.29, 0.18 to 0.20
     - M1.b 0.18
   * - Metal2, clock net and supply net
     - 3, 4
     - a clock wire beside the Metal2 pad of a grid via stack (``via2_3_2200_440_1_5_410_410``)
     - 0.24 to 0.38, 0.24 to 0.38
     - M2.b 0.21
   * - Metal2, two clock nets
     - 3, 1
     - two clock wires on adjacent tracks
     - 0.22 to 0.28, 0.22 to 0.28
     - M2.b 0.21
   * - Metal3, clock net and signal net
     - 2, 1
     - a Via3 or Via2 pad of a clock net beside a signal wire
     - 0.215 (base), 0.215 and 0.33
     - M3.b 0.21

Finding: not a violation. In every group the clock shape was written
tapered by the third round.

Result
------

None of the 491 markers is a violation in the layout. Each one is a kept
piece of a clock wire that the router tapered when it routed the net,
checked after reading back against the spacing of its clock rule, which is
twice the kit's. Every gap lies at or above the kit's value and below the
clock rule's (0.18 to 0.30 um on Metal1 against 0.36, 0.22 to 0.41 um on
Metal2 against 0.42). Sign-off's DRC ran the kit's main rules on exactly
these two GDS files (the SHA-256 in each sign-off report matches) and found
none, so the kit's deck was not run again on the marker windows.

What follows from it: the step's rule stands, since it passes only markers
on a net that it routed, and these are on kept clock nets. A route of the
kept clock nets from new guides would clear the markers, as trial 3 of
exp-reroute did, but it would move the clock wires that the trim keeps so
that its estimate holds. Any later step that reads the trimmed databases
and keeps their clock wires will report the same markers again, since
they now carry the rule on every piece.

What was not checked
--------------------

- The router's behaviour was read in OpenROAD's public source (its detailed
  router's reader, writer and checker) at an upstream commit, not in the
  source of the installed build. The installed build's behaviour is
  inferred from what it wrote: the rule missing from tapered pieces in the
  third rounds and present on all of them after the trim. The router was
  not run again for this record.
- The tree builder's default for ``-apply_ndr`` in the installed build was
  not read. That it wrote the rules is taken from the databases.
- The GDS windows were checked for M1.b, Mn.b, M1.e and Mn.e only. The
  rest of the kit's main rules rests on sign-off's DRC, and the extra rules
  and density were not run, as in every sign-off of this block.
- A marker was matched to a pair of shapes exactly only where the pair's
  gap equals the marker box (60 of 149 in the base's largest group). For
  the rest the database figure is that of the nearest pair of the two nets
  at the box, which can be a corner, and on revision B's Metal3 marker it
  is 0.70 um. The GDS figure does not depend on this matching.
