Exact column order and the second closure pass
==============================================

This pass changed the RTL after freeze, so that every row leaves in column
order, and ran both outlines again with the fixes of the records Global-route
estimate against extraction, Register placement at the SRAM and port pins and
Clock tree balance across the channels and the unit gates. The RTL is that of
commit a2a2e60, on the frozen outline. Base runs used 8 threads and revision B
runs 4, side by side.

RTL change
----------

The first full pass left rows in free order where more than eight entries
had a piece in one column, which gives wrong fill on small text. That was
the reason for the change after freeze. The piece sort now closes a column
window when waiting cannot help, and the merge replays the row's last pass
with writes off from the next column on (the specification's Merge and Clip
stage and piece sort sections). ``status_order_overflow`` is gone. The
detailed design was reviewed from the specification alone (findings N1 to
N10 of the Design review). Of these, only N3 was in the RTL, and it was a
fault of the row-time bound rather than of the order: the bound now takes
the piece sort's own timing under its stated rules.

.. list-table::
   :header-rows: 1

   * - figure
     - before (55fb63a)
     - after (a2a2e60)
   * - synthesized cells
     - 73,390
     - 73,893 (piece sort 26,462, entry sort 12,770, merge 4,062)
   * - scan netlist cell area, macros included
     - 2,247,491 um2
     - 2,246,782 um2
   * - starting utilization on the frozen core
     - 48.91%
     - 48.89%
   * - ``bench_row_cycles``
     - 265
     - 267
   * - rows in free order
     - rows with more than eight entries at one column
     - none; every row of every run within its bound

The ``label`` run checks 34 rows against their bounds. Its slowest row is
row 30 of the barcode path, 4,772 cycles against a bound of 10,087, with 213
entering segments in 27 batches. Its least margin is 193 cycles, on the last
row of the serrated tab (569 of 762). The earlier rows of up to 5,301 cycles
are rows that wait for a following row with many entering segments: in
``passes`` row 124 waits for row 125, whose 22 batch passes take 5,148
cycles. The bound counts them, and that row is within it.

A first placement of the new netlist (place-9) was made before the outline
script was fixed. It recomputed the outline from the new cell area and gave
461 rows (2,645.88 x 1,763.92 um), so it was dropped. ``flow/outline.py`` now
keeps the frozen 462 rows and gives revision B the whole number of rows
nearest 55%, which is 411 rows (54.96%) for this netlist.

Flow changes
------------

- Wire parasitics fitted to route-8's extraction (``flow/set_rc.tcl``), for
  global route, the ECO and the stage reports.
- SRAM DOUT and port registers placed at their pins before global placement
  (``flow/place_registers.tcl``).
- The clock tree split at the middle SRAM row and balanced after the tree
  with delay chains at both corners (``flow/pre_cts.tcl``,
  ``flow/post_cts.tcl``, ``flow/clock_arrivals.tcl``).
- Setup repair after the tree and at global route aims 0.1 ns past zero
  (``SETUP_SLACK_MARGIN``), for the estimate's optimism on long buses.
- ``scan_en`` gets its shift-mode time in the flow constraints. A trial tree
  on the old scripts (cts-10a) read -0.287 ns after repair, all of it on
  ``scan_en`` into the clock gates' test enables, which ``func`` holds at 0;
  the functional constraints read +0.092 ns on the same database.
- The ECO splits each net that its repair leaves over the slew or
  capacitance limit, that has one load and that detours round an SRAM, with
  a buffer halfway along the routed wire. In eco-10 it split nine
  ``walk_entry`` nets of 824 to 1,056 um routed, at the gap between
  ``seg_store_1`` and ``link_1`` (x = 976 to 997 um) and in the west
  corridor::

    ECO: walk_entry[54] (1056 um routed) split at 991.2 1067.3

Base outline
------------

Setup is ``func`` at the slow corner under the flow's constraints, hold the
worst of both corners, unless a row says otherwise.

.. list-table::
   :header-rows: 1

   * - run
     - parasitics
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - other
   * - place-10
     - placement estimate, ideal clocks
     - -0.192
     - -5.08 (``func``)
     - -0.226
     - 87,809 cells, 51.3% of the core
   * - cts-10a (old tree, trial)
     - placement estimate
     - 0.092 (``func``)
     - 0
     - 0.032
     - register spread as before
   * - grt-10a (old tree, trial)
     - global-route estimate
     - 0.004
     - 0
     - 0.014
     - no overflow
   * - cts-10
     - placement estimate
     - 0.077
     - 0
     - 0.027
     - register spread 0.282 ns slow, 0.326 ns fast, 100 delay cells; SRAM lead 0.926 ns
   * - grt-10
     - global-route estimate
     - -0.055
     - -0.055
     - 0.054
     - no overflow; 94,159 cells
   * - route-10
     - the flow's own extraction
     - 0.260
     - 0
     - -0.057
     - 0 router violations; 19 slew, 2 capacitance and 17 fanout violations
   * - route-10, at the ECO's start
     - extraction as sign-off does it
     - -0.044
     - -0.206
     - -0.015
     - slew on ``walk_entry`` nets and SRAM BIST inputs
