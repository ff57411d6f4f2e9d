Exact column order and the second closure pass
==============================================

This pass changed the RTL after freeze, so that every row leaves in column
order, and ran both outlines again with the fixes of the records Global-route
estimate against extraction, Register placement at the SRAM and port pins and
Clock tree balance across the channels and the unit gates. The RTL is that of
commit a2a2e60, on the frozen outline. The placements (place-10 of both
outlines) used the flow of commit 08756a7, the tree and the routes (cts-10 to
route-10 of both) that of commit b82f51b, and the ECO (eco-10) that of commit
c20e392. Base runs used 8 threads and revision B runs 4, side by side.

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

Route-10 is the first routed run to come out of routing near closure.
Extracted the way sign-off extracts, it missed setup by 44 ps on 5 endpoints,
against 908 ps on route-8, so the estimate now follows extraction to within
about 100 ps at global route (grt-10 read -0.055 ns).

The ECO made it worse
---------------------

The ECO (eco-10) repaired route-10 with the extracted parasitics: 70 slew, 16
fanout and 17 capacitance violations found, 61 buffers in 101 nets, nine nets
split at their detours, 3 cells resized for setup and 2 hold buffers. It then
routed every net again with no router violation. Extracted again, setup read
-2.184 ns (TNS -62.67 ns)::

     8    0.568    3.565    2.552    8.256 ^ fanout41996/X (sg13g2_buf_1)
     9    0.301    1.896    2.238   10.495 ^ fanout41995/X (sg13g2_buf_1)
                   1.898    0.051   10.546 ^ u_gate_piece_sort.cell/GATE (sg13g2_slgcp_1)

The path runs from ``u_edge_table/sweep_active`` to the enables of the unit
clock gates. To mend that net's fanout, ``repair_design`` put two
``sg13g2_buf_1`` cells on it, each driving eight or nine enables spread over
the lower channel. In the ECO session a net that the repair makes has no
parasitics at all until the next extraction (EST-0027), so the repair sized
them against pin loads only; routed, each drives 0.3 to 0.57 pF. The same
cause left the SRAM BIST inputs at up to 1.68 ns of slew. The next ECO has to
size what it inserts against a wire estimate, or be kept from the weakest
buffers, and route-10 stays the best routed database.

Sign-off by class
-----------------

Sign-off judged route-10 with ``-D result=base``, and eco-10, the result that
``make signoff`` signs, with the default configuration. Before is eco-8.

.. list-table::
   :header-rows: 1

   * - class
     - eco-8
     - route-10
     - eco-10
   * - setup, ``func``, slow
     - -0.085 ns, 5 endpoints
     - -0.044 ns, TNS -0.206 ns, 5 endpoints
     - -2.184 ns, TNS -62.67 ns, 96 endpoints
   * - setup, ``shift``, slow
     - 4.460 ns
     - 4.171 ns
     - met
   * - hold, slow / fast
     - -0.032 / 0.036 ns
     - -0.015 / 0.040 ns
     - met at both
   * - slew, pins at slow
     - 54
     - 74
     - 66
   * - capacitance, pins at slow
     - 9
     - 8
     - 6
   * - fanout
     - met
     - 1 pin (a clock branch root, 16 loads)
     - 1 pin (the same)
   * - clock-pin slew, typical
     - 240.3 ps on 5 pins
     - 87 ps, met
     - met
   * - register spread, slow / fast
     - 0.703 / 0.443 ns
     - 0.660 / 0.250 ns
     - 0.642 / 0.227 ns
   * - port registers, worst, slow
     - 0.303 ns
     - 0.465 ns
     - 0.450 ns
   * - DRC main rules, LVS, antennas, IR drop
     - pass
     - pass (IR drop 0.088%)
     - pass
   * - verdict
     - ``SIGNOFF FAIL``, 24 passed
     - ``SIGNOFF FAIL``, 26 passed (the fanout miss not yet listed, a stale pending row, not recorded)
     - ``SIGNOFF OPEN``, 27 passed, slack and electrical open

The capacitance misses have moved: the DOUT pins now drive one register
each, 20 um away, and the worst pins are those registers' outputs, which
drive the merge and read mux across the channel (``seg_store_1.dout[12]``,
358 fF against 300 fF). The clock-pin slew now passes, because the registers
on inner tree nets have their own buffers. The clock branch root with 16
loads is one of the channel roots that ``flow/pre_cts.tcl`` adds, whose net
the tree builder left unbuffered. The worst setup path of route-10 runs from
the memory-test read select to ``mbist_rdata``. The register spread at slow
comes from the routed clock wires, which are slower than the placement
estimate that the balance used (0.282 ns at cts-10).

Revision B
----------

Revision B (411 rows, 54.96%) placed, built its tree, routed globally with no
overflow and routed in detail with no router violation. Its ECO was not run
in this pass, and sign-off judged route-10 revb with ``-D result=revb``:
setup -0.562 ns on 7 endpoints (the memory-test read select into
``mbist_rdata``), hold -0.018 ns at fast on 3 endpoints (ingress data into
``seg_store_1``), slew on 155 pins (SRAM BIST inputs up to 2.301 ns),
capacitance on 12 and fanout on the lane 3 clock root. Its frozen-logic
check, clocks, LVS, routing, antennas and IR drop passed. Its deck run was
stopped, since the configuration then still ran the extra rules. ``make
compare`` on the abstracts of eco-10 and route-10 revb passed: every west,
east and south pin in place, the three north pins in order on the new edge,
and only the north edge moved, by 192.78 um.

Not checked
-----------

- The first sign-off run of eco-10 was killed when memory ran out, with
  three sign-off runs at once, before its DRC and LVS. The run was repeated
  with the pending list brought up to date, and recorded: ``SIGNOFF OPEN``.
- The clock balance of the record Clock tree balance across the channels and
  the unit gates, second part (cts-11c), came later and is judged at CTS
  only. It is not in these runs.
- The extra DRC rules and density were not run on either outline.
- Revision B's ECO and hand-off views were not made.
