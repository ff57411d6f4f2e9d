Clock tree and the SRAM branch
==============================

These runs built the clock tree on the base outline's detailed placement of
run place-4 (RTL of commit 55fb63a) and decided how the SRAMs get their lead
(design review R10). Figures are at the slow corner with placement
parasitics, from the tree step's log and from ``scripts/clock_report.tcl``
run on ``4_cts.odb``.

First, the tree builder was given ``-no_insertion_delay``, so that the SRAMs
would not be delayed to match the registers. That also stopped it from
balancing the branches behind the unit clock gates, and the mean lead came
out at 1.31 ns with the gated registers far behind the free ones. The run was
stopped in the project's own step, which could not find a root for the SRAM
branch::

  SRAM clock lead before trim: 1.310 ns
  [ERROR FLW-0921] SRAM clock branch has 0 roots:

Next, the SRAM clock pins were taken off the clock net ahead of the tree,
and a root buffer at the clock pin drove one leaf buffer beside each SRAM
(cts-2). The trunk was one net of 0.63 pF across the die, with no repeater,
so the SRAMs arrived between 1.01 and 2.89 ns and their lead ran from 0.19
to 2.07 ns. Hold repair then put 810 delay cells into paths whose launch and
capture clocks were that far apart, and broke setup::

  u_edge_table/fill_bank_q$_DFFE_PN0P_/Q  seg_store_0.sram/A_ADDR[4]  -1.70

A second ``clock_tree_synthesis`` call for the SRAM net alone stopped with
``CTS-0065`` (normalized values in the LUT out of range), so the tree builder
can't be run twice in one session. The branch that stayed (cts-4 onward)
puts the 20 SRAM clock pins behind a root buffer of their own before the
tree is built. The tree builder then treats that net like a gated clock and
gives it a tree of its own::

  [INFO CTS-0010]  Clock net "clk_macro" has 20 sinks.

The root stays on the clock port's net, and a chain of delay cells ahead of
it sets the lead. A lead of 0.761 ns after one ``sg13g2_dlygate4sd3_1``
(cts-4) left one SRAM pin at 0.671 ns. A chain picked by summing the cells'
delays (cts-5) gave 1.042 ns, since the delays don't add up in a chain. The
step now tries each cell in place and keeps the one that lands closest to
0.88 ns without falling more than 70 ps below it (cts-6).

.. list-table::
   :header-rows: 1

   * - figure
     - cts-2
     - cts-4
     - cts-6
   * - SRAM lead, mean (ns)
     - 0.755
     - 0.761
     - 0.879
   * - SRAM lead, per pin (ns)
     - 0.19 to 2.07
     - 0.67 to 0.81
     - in the final run record
   * - hold cells
     - 810
     - 188
     - 132
   * - setup WNS, ``func`` (ns)
     - -1.70
     - 
     - -0.006
   * - hold WNS, fast (ns)
     - 0.049
     - 0.028
     - 0.025

Under the flow's constraints, which leave ``scan_en`` free, one path stays
at -0.218 ns from ``scan_en`` to the test enable of the ingress clock gate;
both modes of sign-off hold ``scan_en`` constant, so it is not timed there.
The register arrivals spread over 0.66 ns (2.69 to 3.36 ns), more than the
250 ps target, mostly between the branches behind the unit gates. Port
registers stayed within 0.227 ns of the mean.

The tree builder's ``-balance_levels`` was tried for that spread and is
obsolete in this version (``CTS-0132``).

``scripts/clock_report.tcl`` was seen to fail on a bad input: on the placed
database, before the tree, it reported 479 failures and exited 1::

  Port registers: 458, worst -53.841 ns from the mean (u_memory_test/slice_q[0]$_DFF_PN0_/CLK), limit 0.250
  Clock report: 479 failures
