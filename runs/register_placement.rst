Register placement at the SRAM and port pins
============================================

A read of the 512x64 SRAMs takes 6.42 ns of the 8.51 ns period, so every
DOUT bit goes straight into a register that the specification places within
about 60 um of its pin, and every port register lies within about 100 um of
its pin. These runs place those registers ahead of global placement. All of
them start from the scan netlist of the RTL frozen at commit 55fb63a, on the
base outline, with 4 threads. Run place-r0 is the flow without the change and
gives exactly the figures of place-8 (-0.173 ns, TNS -3.99 ns, hold
-0.225 ns).

Cause
-----

The flow left the registers to global placement, which pulls each one
toward the logic that its output feeds. In the routed run eco-8 the DOUT
registers lay a median of 88 to 768 um from their pins, the farthest
1,071 um (``row_table_0`` A port), and 165 of the 416 DOUT nets had a buffer
from repair. Sign-off's capacitance check failed on 9 pins, the worst
``active_1`` ``A_DOUT[50]`` at 85 fF against 64 fF. The port registers were
no better: the memory-test registers sat up to 1,907 um from the south pins
and the ingress skid buffer up to 560 um from the west pins. Place-r0 shows
the same picture at detailed placement, where ``repair_design`` had already
buffered 156 DOUT nets.

Fix
---

``flow/place_registers.tcl`` runs as ``PRE_GLOBAL_PLACE_TCL``, after the
macros, pins and grid are in place. It finds the registers by query:

- a DOUT register is the flop whose D pin the macro's ``A_DOUT`` or
  ``B_DOUT`` net drives (the scan mux is inside the flop, so the net reaches D
  directly), and the script stops with ``FLW-0940`` if a DOUT net drives none;
- an input port lands in the first flops that its net reaches through at most
  three cells, which covers the skid buffer's inverter and select ahead of its
  two slots (``slot_0_q``, ``slot_1_q``);
- an output port leaves from the flop that drives it, past inverters and
  buffers (``status_busy`` leaves through an inverter).

Each register is put on the free site nearest its pin, or the mean of its
pins where one register drives several ports (``m_axis_tkeep``). DOUT
registers go only into the rows on the channel side of their macro, which
start behind the 10 um halo, so they fill the first two or three rows in
front of the pins. One free site is left to the right of each register, so
that a resize to the next drive strength still fits. The registers are left
FIRM, so global and detailed placement, the clock tree and repair place
other cells around them. The script ends with ``FLW-0942`` if any register
lies beyond its reach. That check was seen to fail once, on the floorplan
with a hard blockage over the first 70 um of the channel above
``active_0``::

  active_0 A_DOUT            64      83.0      87.3     59         0  active_0.dout\[55\]$_DFF_PN0_
  [ERROR FLW-0942] 59 registers lie beyond their reach

Three groups are left out. The scan ports are, because their flops are the
chains' ends in the middle of the data path. ``m_axis_tready`` reaches 132
flops at the same depth (mostly the east output registers, which are placed
anyway). ``clk`` has its own tree.

With ``BINNER_REGISTERS_ODB`` set, the script reads that database and only
prints the distances, so it can measure any stage::

  BINNER_REGISTERS_ODB=build/flow/results/ihp-sg13g2/binner/base/3_place.odb \
    openroad -no_splash -exit flow/place_registers.tcl

Distances
---------

Distances are Manhattan, from the centre of the macro or port pin to the
centre of the register's D pin (Q for outputs), in um. Buffered counts the
DOUT nets that reach their register through a buffer.

.. list-table::
   :header-rows: 1

   * - group
     - registers
     - median, place-r0
     - max, place-r0
     - over reach, place-r0
     - buffered, place-r0
     - median, place-r1
     - max, place-r1
     - over reach, place-r1
     - buffered, place-r1
   * - ``active_0`` A_DOUT
     - 64
     - 103.6
     - 340.6
     - 49
     - 0
     - 18.9
     - 19.3
     - 0
     - 0
   * - ``active_1`` A_DOUT
     - 64
     - 252.8
     - 771.3
     - 64
     - 21
     - 18.9
     - 19.3
     - 0
     - 0
   * - ``link_0`` A_DOUT
     - 16
     - 371.8
     - 432.1
     - 16
     - 8
     - 18.9
     - 19.3
     - 0
     - 0
   * - ``link_1`` A_DOUT
     - 16
     - 118.0
     - 193.5
     - 15
     - 0
     - 18.0
     - 18.4
     - 0
     - 0
   * - ``row_table_0`` A_DOUT
     - 32
     - 767.5
     - 1,070.7
     - 32
     - 32
     - 13.1
     - 16.5
     - 0
     - 0
   * - ``row_table_0`` B_DOUT
     - 32
     - 495.9
     - 1,038.8
     - 32
     - 32
     - 13.1
     - 16.5
     - 0
     - 0
   * - ``row_table_1`` A_DOUT
     - 32
     - 402.8
     - 702.0
     - 32
     - 16
     - 15.5
     - 19.8
     - 0
     - 0
   * - ``row_table_1`` B_DOUT
     - 32
     - 268.4
     - 663.8
     - 32
     - 9
     - 15.5
     - 19.8
     - 0
     - 0
   * - ``seg_store_0`` A_DOUT
     - 64
     - 358.1
     - 839.5
     - 64
     - 32
     - 18.9
     - 19.3
     - 0
     - 0
   * - ``seg_store_1`` A_DOUT
     - 64
     - 88.0
     - 841.8
     - 34
     - 6
     - 17.9
     - 18.4
     - 0
     - 0
   * - west inputs (skid slots, ``write_pointer_q``)
     - 133
     - 165.1
     - 559.8
     - 87
     - 
     - 26.6
     - 32.6
     - 0
     - 
   * - west output (``s_axis_tready``)
     - 1
     - 627.9
     - 627.9
     - 1
     - 
     - 39.9
     - 39.9
     - 0
     - 
   * - east outputs
     - 146
     - 80.3
     - 261.6
     - 51
     - 
     - 27.5
     - 37.4
     - 0
     - 
   * - south inputs (memory test, ``rst_n``)
     - 39
     - 627.3
     - 1,907.3
     - 39
     - 
     - 17.6
     - 20.5
     - 0
     - 
   * - south outputs (``mbist_rdata``)
     - 16
     - 1,871.7
     - 1,931.6
     - 16
     - 
     - 20.2
     - 25.0
     - 0
     - 
   * - north outputs (``status_*``)
     - 4
     - 774.3
     - 1,827.1
     - 4
     - 
     - 11.3
     - 11.3
     - 0
     - 

The same measure on eco-8's routed database gives the cause's figures
above. In place-r1 the registers kept their sites through detailed
placement, the tree and global route (grt-r1 reads the same table), and
nothing was left for repair to buffer on the DOUT nets.

Timing
------

Setup is the ``func`` mode at the slow corner and hold at the fast corner,
read by ``flow/report_place.tcl`` with placement estimates (ideal clocks at
placement, propagated after the tree). The flow constraints leave
``scan_en`` free. The cts-8 and grt-8 figures come from the Row gaps
record. Hold cells are the ``hold*`` instances counted in each database,
since the global-route log reports only the last repair pass (13 in grt-8
against 171 counted).

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - flow constraints WNS, TNS (ns)
     - hold cells
   * - place-r0
     - -0.173
     - -3.994
     - -0.225
     - -0.173, -9.26
     - 
   * - place-r1
     - -0.482
     - -13.954
     - -0.250
     - -0.740, -124.4
     - 
   * - place-r2
     - -0.306
     - -8.902
     - -0.271
     - -0.532, -87.6
     - 
   * - place-d1
     - -0.314
     - -7.576
     - -0.232
     - -0.314, -28.5
     - 
   * - cts-8
     - 0.001
     - 0.000
     - 0.025
     - 
     - 202
   * - cts-r1
     - -0.020
     - -0.060
     - 0.026
     - -0.020, -0.060
     - 214
   * - grt-8
     - 0.028
     - 0.000
     - 0.032
     - 
     - 373
   * - grt-r1
     - 0.159
     - 0.000
     - 0.032
     - 0.131, 0.000
     - 340

Place-r2 is place-r1 again with the committed script. Its registers take
the same sites, with eight pairs of skid slots swapped, yet setup at
placement moved by 0.18 ns, so placement figures carry about that much
noise. Place-d1 is a trial with a copy of the script that places the DOUT
registers alone and leaves the port registers to the placer (the copy is not
committed). Global route of grt-r1 had no overflow on any layer and 7,173,828 um of wire
(grt-8: 7,176,124 um). The flow's own global-route report, with
global-route parasitics, reads -0.03 ns, TNS -0.13 ns and 8 endpoints
against -0.28 ns, TNS -2.10 ns and 19 endpoints for grt-8.

The SRAM read paths gained, and the paths out of the active lists' DOUT
registers lost, since each of those registers now drives the merge logic
across the channel. Worst setup slack at place-r0 and place-r1, ideal
clocks (the SRAM branch's lead is not in these figures):

.. list-table::
   :header-rows: 1

   * - macro
     - into DOUT registers, r0
     - into DOUT registers, r1
     - out of DOUT registers, r0
     - out of DOUT registers, r1
   * - ``active_0``
     - 0.99
     - 1.16
     - 1.47
     - -0.04
   * - ``active_1``
     - 0.59
     - 1.16
     - 1.11
     - 0.03
   * - ``seg_store_0``
     - 0.54
     - 1.16
     - 3.54
     - 2.27
   * - ``seg_store_1``
     - 0.54
     - 1.16
     - 3.66
     - 2.28
   * - ``link_0``
     - 1.04
     - 1.34
     - 5.92
     - 3.16
   * - ``row_table_0``
     - 1.56
     - 2.39
     - 3.88
     - 1.93

The worst path out of ``active_0`` runs from ``active_0.dout[25]``
(sg13g2_sdfrbpq_1, 0.15 pF, 0.93 ns to Q) through the merge into
``u_entry_sort/sorted_keys[101]``. Repair after the tree took care of such
paths, since none was among the 20 worst of cts-r1.

At placement the worst paths stay in the piece sort's release logic
(``column0`` to ``column2``), as in place-r0. Both placements with the
registers fixed read 0.13 to 0.31 ns worse there. Under the flow
constraints the ``scan_en`` tree adds most of the loss, because its input
buffer now drives 0.14 pF (0.66 ns against 0.27 ns)::

     4    0.14    0.86    0.66    4.93 ^ input664/X (sg13g2_buf_1)

Place-d1 reads the same in the piece sort (-0.314 ns), so either the DOUT
registers alone bring that loss or it is noise. The ``scan_en`` loss comes
with the port registers, since place-d1 does not have it.

After the tree and repair, the 20 worst paths of cts-r1 are all in the piece
sort, within -0.02 to 0.05 ns, and no DOUT register is among them or among
those of grt-r1, whose worst path is ``s_axis_tvalid`` into the
``s_axis_tready`` register (0.16 ns). Hold repair now also works on the port
registers, whose paths from the pins are short (``u_ingress/slot_0_q[12]``
at -0.189 ns at global route, ``u_memory_test/wdata_q`` after the tree), but
only 5 of the 214 hold cells after the tree sit directly in front of a
placed register, and the count after global route is lower than grt-8's.

Not checked
-----------

- Detailed routing, extraction and sign-off were not run, so the
  capacitance check on the DOUT pins is not yet confirmed.
- Revision B was not placed. The script was run alone on its floorplan,
  in a session of its own, and gave the same distance table as the base
  outline.
- The skew of the port registers after the tree was not measured.
- Seven of the placed registers (``link_0.dout[0]``, four in
  ``u_memory_test``, ``u_status/status_busy``) came out of global route
  PLACED rather than FIRM, at the same sites. The step that changed them was
  not traced.
- ``status_busy`` leaves through an inverter behind its register, not from
  the register itself.
- The scan ports and ``m_axis_tready`` are left to the placer.
- Whether the piece sort's loss at placement is caused by the DOUT
  registers or is noise was not settled. Each of the three placements with
  them was run once.
