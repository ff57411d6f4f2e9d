Clock tree balance across the channels and the unit gates
==========================================================

These runs rebuilt the clock tree on the detailed placement of run place-8
(RTL of commit 55fb63a, the same clock structure as the frozen RTL) and judged
each tree with ``scripts/clock_report.tcl`` on ``4_cts.odb``, one corner a
session, with placement parasitics instead of SPEF. Every run used 4 threads.
The routed run eco-8 had spread its register arrivals over 0.703 ns at the
slow corner and 0.443 ns at the fast one, against the specification's 250 ps,
and sign-off read a clock-pin slew of 240 ps at the typical corner on 5 pins.

Cause
-----

On the tree of place-8 (cts-8) the same report read 0.639 and 0.468 ns. The
arrivals split by branch show two causes. The unit branches sat apart from
each other and from the free registers, because the tree builder balances
them with whole ``sg13g2_buf_16`` delay buffers on chains shared by several
gates. The larger part, though, was inside the branches, where the builder
joined halves of one tree across the middle SRAM row. The edge table's
branch alone spread from 2.873 to 3.320 ns::

  u_gate_edge_table.cell(930,883 a=1.946 fo2)
  ...
  clkbuf_4_4_0_clk_edge_table(581,905 a=2.848 fo8)
  clkbuf_leaf_23_clk_edge_table(892,1227 a=3.319 fo9)

The last branch net runs from below row M to a leaf in the upper channel,
and its leaves were the latest registers of the design. The registers with
the slowest clock edges hung directly on such inner tree nets, next to
buffers of the next level (``u_edge_table/sweep_fill_rule`` at 296 ps and
``u_edge_table/bank_swap`` at 172 ps, typical corner), 71 registers on 56 nets
in all.

Fix
---

``flow/pre_cts.tcl`` now splits the free registers and every unit clock
gate's net at the middle of row M: each channel's registers get a root buffer
of their own at their centroid, so the builder grows one compact tree per
channel. The builder skips a net that already carries one of its clock
buffers (``CTS-0105``), so these buffers are marked as netlist cells.

``flow/post_cts.tcl`` then balances the register tree before the SRAM lead is
trimmed. It first gives each register on an inner tree net a buffer of its
own (41 registers). It then walks the tree from the top and delays every
subtree that arrives early of the latest register by a chain of up to three
buffers or delay cells ahead of its root. Arrivals are read at the slow and
the fast corner from the same session. A subtree that is wider than the
windows (``BINNER_CLOCK_WINDOW``, 0.12 ns slow and 0.14 ns fast) is split into
its branches. Three rounds run, each on fresh parasitics. The trunk buffers
stand 200 um apart (``CTS_BUF_DISTANCE``), which gave the free tree fewer
levels.

The log of the chosen run (cts-9d)::

  Registers moved off inner tree nets: 41
  Register arrival spread before round 1: 0.815 ns slow, 0.461 ns fast
    delay cells added: 49
  Register arrival spread before round 2: 0.355 ns slow, 0.239 ns fast
    delay cells added: 19
  Register arrival spread after balance: 0.214 ns slow, 0.206 ns fast, 70 delay cells
  SRAM clock lead after repair: 0.882 ns

Attempts
--------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - trial on cts-8
     - balance at the slow corner alone, windows from 0.12 to 0.20 ns
     - a model of the tree showed that delay cells add about 0.43 times at the
       fast corner what they add at the slow one, while the tree's own
       arrivals scale by about 0.6, so the fast corner stayed at 0.27 to
       0.32 ns
   * - trial on cts-8
     - both corners, chains sized at the windows' middle, targets moving
       with the latest register
     - overshoot raised the latest arrival each round: 0.583 ns slow and
       0.425 ns fast with 548 cells
   * - cts-9a
     - channel split, 100 um buffer distance, windows 0.16 and 0.20 ns, any
       subtree that missed both windows split down to its leaves
     - 0.276 and 0.203 ns in the step's own timing, but with 2,166 delay
       cells; stopped
   * - trial on cts-9a
     - the builder's delay buffers taken out before the balance
     - 0.308 and 0.300 ns; in the flow the removal broke the parasitics
       estimate (``EST-0104 inconsistent parasitics state``), so it was
       dropped
   * - cts-9b
     - 200 um buffer distance, only wide subtrees split, windows 0.16 and
       0.20 ns
     - 38 delay cells, report 0.301 and 0.257 ns
   * - cts-9c
     - windows 0.14 and 0.16 ns
     - 48 delay cells, report 0.249 and 0.224 ns
   * - cts-9d
     - windows 0.12 and 0.14 ns
     - 70 delay cells, report 0.206 and 0.210 ns (chosen)

Before and after
----------------

Figures from ``4_cts.odb`` with placement parasitics. Spread, port registers,
SRAM lead and insertion delay are from ``scripts/clock_report.tcl``. Setup and
hold are from ``flow/report_place.tcl`` with ``BINNER_STAGE=4_cts``, under the
functional constraints. Clock-pin slew was read at the typical corner on the
13,138 register clock pins.

.. list-table::
   :header-rows: 1

   * - figure
     - cts-8
     - cts-9b
     - cts-9c
     - cts-9d
   * - register spread, slow (ns)
     - 0.639
     - 0.301
     - 0.249
     - 0.206
   * - register spread, fast (ns)
     - 0.468
     - 0.257
     - 0.224
     - 0.210
   * - insertion delay, mean, slow and fast (ns)
     - 2.972 and 1.518
     - 3.200 and 1.605
     - 3.206 and 1.603
     - 3.210 and 1.599
   * - port registers, worst from the mean, slow and fast (ns)
     - -0.259 (2 over 250 ps) and -0.177
     - -0.165 and 0.091
     - -0.131 and 0.112
     - -0.117 and 0.123
   * - SRAM lead, slow (ns)
     - 0.711 to 0.884
     - 0.774 to 0.930
     - 0.779 to 0.935
     - 0.783 to 0.940
   * - register clock pins over 150 ps, typical
     - 7, worst 296 ps
     - 0
     - 0
     - 0, worst 146 ps
   * - delay cells of the balance
     - none
     - 38
     - 48
     - 70
   * - hold cells after the tree
     - 202
     - 125
     - 119
     - 144
   * - setup WNS, ``func``, slow (ns)
     - 0.045
     - not run
     - 0.002
     - 0.074
   * - hold WNS, ``func``, fast (ns)
     - 0.026
     - not run
     - 0.032
     - 0.030

Under the flow's own constraints, which leave ``scan_en`` free, the worst
setup paths are still ``scan_en`` into the clock gates' test enables, now
-1.178 ns (TNS -432.6 ns) against -0.929 ns (TNS -196.7 ns) on cts-8. Sign-off
holds ``scan_en`` in both modes, so it does not time them. The clock report
was seen to fail on cts-8, which it read with 3 failures (the spread and two
port registers), and it passes on cts-9c and cts-9d.

What was not checked
--------------------

The runs stop after the tree. Global and detailed routing, extraction and
sign-off were not run on cts-9d, so the routed spread, the routed clock-pin
slew and the port skew after routing are not known. The margins are small:
0.04 ns of spread at each corner and 4 ps of clock-pin slew at the typical
corner, and route-8 read wider spreads than its tree did. The balance rests
on delay tables measured ahead of leaf buffers of the cts-8 tree, so a tree
of other shape can need more rounds. The residual of about 0.2 ns comes from
registers whose order differs between the corners: the free registers of the
lower channel, behind many wire-loaded stages, arrive last at the fast corner,
and the lanes behind the builder's delay buffers arrive last at the slow one.
No chain of cells can move them apart at one corner only. The SRAM clock pins
still see up to 446 ps of slew at the typical corner, on branch nets that
each join SRAMs of two rows. Revision B was not rebuilt.
