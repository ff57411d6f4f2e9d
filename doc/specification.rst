Binner specification
====================

The binner is the stage of the vector graphics accelerator that sorts the line
segments of a path into tiles of 4 x 4 pixels. It takes one segment per beat
on a 64-bit AXI4-Stream from the flattener, keeps an edge table of the path,
sweeps it row by row, and sends the tile pieces, with the backdrop winding of
each, two per beat on a 128-bit AXI4-Stream to the fine rasterizer. It is one
flat block, ``binner``, in IHP SG13G2 at 117.5 MHz (8.51 ns) with eight SRAM
macros and about 74,000 standard cells. The chip has one binner.

Everything that is seen at the ports, including the exact arithmetic and
output order, is in the Binner interface document. This document describes how
the block is built, and derives its sizes, its floorplan and its clocking. The
faults that were found in the plan, and what was done about each, are in the
Design review document.

Data flow
---------

Two paths overlap. The ingress fills bank ``p`` of the edge table with path
``n`` while the row walker, the merge, the clip lanes, the piece sort and the
strip emitter sweep bank ``1 - p`` for path ``n - 1``. Each bank has its own
configuration registers (band, width, fill rule, path ID), which swap with it.
The banks swap when path ``n`` has been received and path ``n - 1`` has left
the east port. Until then the ingress holds ``s_axis_tready`` low.

.. list-table::
   :header-rows: 1
   :widths: 16 64 10

   * - unit
     - job
     - cells
   * - ``ingress``
     - skid buffer at the west port; configuration beats; relative
       coordinates, orientation, drops; pipelined divider for the slope;
       top clip; record write and row link, one segment per cycle
     - 9,357
   * - ``edge_table``
     - bank control and configuration registers; row-table clear after
       reset; row walker that reads each row word, writes it back empty,
       follows the link chain and builds the entering entries with their
       first key
     - 3,623
   * - ``entry_sort``
     - sorting network of 19 compare-exchange elements over batches of up to
       eight entering entries, pipelined
     - 12,770
   * - ``merge``
     - survivor queue, the one-cycle merge loop, sorting and batch passes,
       the last pass that drops ended entries, advances the rest and
       streams the row to the clip stage
     - 4,062
   * - ``clip_lane`` x ``LANES``
     - cuts a chunk of at most eight columns of one entry into pieces, one
       piece every two cycles
     - 4 x 3,150
   * - ``piece_sort``
     - deals chunks to the lanes by start column, keeps eight chunk buffers,
       releases pieces in column order, two per cycle, closes column windows
     - 26,592
   * - ``strip_emitter``
     - backdrop sums, header beat, packing of two pieces per beat, registered
       AXI4-Stream output with a skid buffer
     - 3,534
   * - ``memory_test``, ``status``, ``reset_control``, ``clock_gate``
     - memory-test port, flags, reset register, one clock gate per unit and
       per lane, glue logic in ``binner``
     - 1,113
   * - ``sram_512x64``, ``sram_512x16``, ``sram_2p_256x32``
     - DOUT registers at the macro pins
     - 416

The counts are those of the synthesized netlist of commit c0964b8 at four
lanes, built by run full-15. They leave out the 12,725 buffers that ABC puts
into the netlist and the scan step removes. The sum is 74,067 cells, 13,051
of them flip-flops.

The first plan put the block at 31,000 cells. It sized each unit by the logic
of its job and left out the registers that hold the unit's data and the
selection logic around them. The piece sort accounts for 24,592 of the 43,067
cells over the plan. It has 4,113 flip-flops, and 2,808 of them form three
register arrays of eight entries each: the chunk buffers, which hold eight
15-bit pieces each, the stream buffer and the remainder queue, whose records
carry an entry's span in 113 and 118 bits. Its other 22,479 cells are mostly
the multiplexers and comparators around these arrays. They write each lane's
piece into any buffer slot, read two pieces a cycle out of the 64 slots, read
the heads of the stream buffer and the remainder queue, and compare the eight
buffer heads with each other by column and list position. The entry sort
keeps both batches of eight 64-bit entries in flip-flops (1,024 bits) beside
the pipeline registers of its network, and each of its 19 compare-exchange
elements compares 23 bits (the key and the arrival index). The ingress
carries its operands and the segment's coordinates through every stage of
the pipelined divider (1,952 flip-flops). The merge carries each 64-bit
entry through its survivor queue and four write stages (732 flip-flops), and
the strip emitter holds four 128-bit beats (the beat being packed, the beat
held until the next one is formed, and the two entries of the skid buffer).
The clip lanes and the edge table came within a quarter of the plan.

Lane count
~~~~~~~~~~

The lane count ``LANES`` is a parameter of ``binner``, from 3 to 5, and is
set to 4 by the row-time goal, which allows a row of 512 pieces at most 270
cycles (``bench_row_cycles``). Each lane cuts a piece every two cycles,
and the strip emitter sends two pieces a cycle. Three lanes cut 1.5 pieces a
cycle, so a row of 512 pieces takes at least 341 cycles. Four lanes cut two
pieces a cycle and keep pace with the port, which needs 256 cycles for the
row. A fifth lane adds cells but no speed, because the port then sets the
pace.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - cells
     - cell area (um2)
     - ``row_cycles``
     - bench runs passed
   * - 3
     - 70,522
     - 1,125,461
     - 345
     - 11 of 12 (12 with bounds for three lanes)
   * - 4
     - 73,893
     - 1,174,022
     - 267
     - 12 of 12
   * - 5
     - 77,776
     - 1,225,515
     - 267
     - 12 of 12

Cells and area are those of the synthesized netlist, counted as above, with
the macros left out. Each lane costs 3,151 cells (the lane and its clock
gate), and the piece sort grows by 220 to 693 cells for each lane. Over the
other bench runs a fifth lane saves at most 250 of 75,479 cycles (``crowded``
followed by ``review``).

Each netlist was synthesized at commit c3ca1dc, whose RTL is that of commit
a2a2e60 and whose synthesis inputs equal those of run full-14, into a build
folder of its own. The flow passes ``VERILOG_TOP_PARAMS`` to the Slang front
end as ``-G LANES=3``::

   make synth BINNER_BUILD=$PWD/build/lanes3/flow VERILOG_TOP_PARAMS="LANES 3"

At four lanes this gives the cell counts of run full-14 exactly. The
testbench was built as sign-off's bench check builds it, but from a copy of
``binner.sv`` with the default of ``LANES`` changed, because the testbench
does not override parameters and Verilator's ``-G`` reaches only the
testbench's top module. Every run of the bench was repeated with the same
plusargs. The case files hold the row-time bounds that the reference model
computes for four lanes. With three lanes one row of ``crowded`` is over its
bound (4,431 cycles against 4,044), and with the case files written again by
the model at three lanes every run passes. Only synthesis and the bench were
run at three and five lanes.

Ingress
~~~~~~~

The west port lands in a two-entry skid buffer, so that ``s_axis_tready``
comes from a register. The flattener samples it in the cycle in which it
launches a beat, to keep its fixed latency. The ingress works in a fixed
pipeline: relative coordinates and orientation, then the slope divider (a
restoring divider, two quotient bits per stage, over normalized operands),
then the top clip, which multiplies the slope by the clipped height, and
last the row-table update.

The row word of the fill bank is read on port A of its two-port macro and
written on port B two cycles later. The macro has no conflict handling, so no
cycle reads and writes one address. A segment for the same row as either of
the two before it takes the tail and count from the write pipeline instead of
from the macro. Appending a segment costs one link write at the old tail.

Edge table
~~~~~~~~~~

Each bank holds a segment store (512 x 64), a link store (512 x 16) and a row
table (256 x 32, two ports). The row word holds the head index, the tail index
and the count of the row's segments; a count of zero marks an empty row. The
link word at index ``i`` holds the index of the next segment of the same row.

During the sweep the walker reads each row word on port A and writes it back
empty on port B one cycle later, so a bank is empty again when its sweep ends.
It follows the row's chain at one segment every two cycles, a row ahead of the
merge, and builds each entering entry with its first key. After reset both
row tables are cleared together in 256 cycles, with ``s_axis_tready`` low.

Merge
~~~~~

Each tile row is merged from one active list into the other (two 512 x 64
macros, used in turn). The macro samples the address at one edge, and the DOUT
register holds the word at the next, so a read takes two cycles. Survivors
therefore stream into a two-entry queue behind the DOUT register, and the read
runs ahead while the queue has room. The loop that must close in one cycle is
the queue head, a 20-bit compare with the head of the sorted batch, the
select, and the read enable and address increment at the macro pins. The key
lies in word bits [41:22], whose DOUT pins are in the middle of the macro next
to its address pins, to keep that loop short.

A row takes one or more passes:

#. Sorting passes, only when the last pass of the row before wrote two
   survivors out of key order. Each copies the list and swaps adjacent entries
   that are strictly out of order, until a pass finds none.
#. Batch passes, one for each batch of eight entering entries but the last.
   They merge and copy entries unchanged.
#. The last pass merges the last batch, streams every entry of the row to the
   clip stage, drops the entries that end in the row, and writes the others
   advanced to the next row.
#. Window passes, only when the piece sort closed a window in the pass before
   (see the next section). Each replays the last pass with writes off: it
   reads the same source list, merges the same last batch and streams the
   same entries again.

Only the last pass changes entries, so a survivor that ends in a row with more
than eight entering segments keeps its pieces and winding.

A window pass needs the row's entries as they were before the last pass. The
last pass reads its source list and writes the other one, so the source list
still holds this row's survivors and earlier batches, unadvanced and with the
entries that end in the row. The last batch stays in the entry sort, which
keeps it until the row is done. The list that the last pass wrote is already
the next row's list, so nothing is written again. The next row's first pass
writes into the replayed source list, so the merge waits for the piece sort's
verdict on the row before it starts the next row.

The entry sort rotates a batch's sorted keys by one slot for each entry that
the merge takes. After the last pass the merge rotates the batch on until it
has turned eight slots in all, which takes ``8 - b`` cycles for a batch of
``b`` entries and overlaps the drain. A window pass therefore finds the batch
in sorted order again.

The merge states are ``IDLE``, ``PASS``, ``ROW_END`` (sends the row-end
marker), ``DRAIN`` (waits for the write pipeline to empty) and ``VERDICT``.
The merge sizes a last pass as ``n = S + b``, where ``S`` is the size of its
source list (the row's survivors and every earlier batch of the row) and ``b``
the size of the last batch. That is exactly the number of entries that the
pass streams, and the piece sort counts the same entries, those without a
piece in the row included. A window can close only where nine entries have a
piece, so a pass with ``n <= 8`` is never replayed. The piece sort sends no
verdict for it, and the merge goes from ``DRAIN`` straight to ``IDLE``, as
after a batch pass. A pass with ``n > 8`` gets exactly one verdict. The merge
holds a verdict that arrives in any state, and acts on it in ``VERDICT``
once the rotation has ended. A verdict of done releases the batch, swaps the
lists and returns to ``IDLE``. A verdict of replay starts a window pass at
once, with the same ``n``.

The cost of each pass, in cycles, with ``S`` entries in its source list and
``b`` entries in its batch (``b = 0`` in a sorting pass):

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - step
     - cycles
   * - start of the pass to its first select
     - 3 (1 when ``S = 0``)
   * - selects, one per cycle
     - ``S + b`` (``S + 1`` in a sorting pass, which flushes its held entry)
   * - end of the selects to the start of the next pass (batch and sorting
       passes)
     - 6
   * - end of the selects to the row-end marker (last and window passes)
     - 1
   * - row-end marker to the verdict, at the earliest
     - 6
   * - verdict to the start of a window pass
     - 0
   * - verdict of done to the start of the next row's first pass
     - 1

A batch pass therefore takes ``S + b + 9`` cycles (``b + 7`` when ``S = 0``),
a sorting pass ``S + 10``, a last pass of at most eight entries ``S + b + 9``,
and any other last or window pass ``S + b + 10`` up to its verdict. The last and
window passes stream to the piece sort, which holds eight stream credits. A
select that finds no credit waits, and so does the row-end marker. The
verdict comes when the piece sort has nothing of the pass left to deal (see
the next section), so it is later than the earliest figure above while
chunks of the pass still wait for a buffer or a lane.

Clip stage and piece sort
~~~~~~~~~~~~~~~~~~~~~~~~~

The piece sort receives the stream of each pass into a four-stage intake,
which finds each entry's first and last column in the row, and an eight-record
stream buffer. It deals each span to the lanes in chunks of at most eight
columns. After one chunk the rest of the span waits as a remainder, in an
eight-entry first-in, first-out queue. The next chunk dealt is whichever
starts leftmost among the head of that queue and the next stream entry, with
the remainder first on a tie, because its entry comes earlier in the list.
Remainders enter the queue in the order in which their chunks are dealt, each
eight columns right of its chunk, so the queue stays in (start column, list
position) order and equal starts keep list order. Chunks are therefore dealt
in (start column, list position) order, and one long edge cannot take every
buffer. At most one chunk is dealt per cycle, and only to a free lane with a
free buffer.

Each lane cuts its chunk into pieces left to right. A chunk of ``k`` columns
has ``k + 1`` column edges: the first two are issued in back-to-back cycles,
the rest one every two cycles, and the next chunk is loaded in the cycle of
the last edge. A chunk thus holds its lane for exactly ``2 k`` cycles, and a
lane has no fixed cost per chunk while chunks are dealt in time. Each edge
goes through a five-stage pipeline, which includes the division in the
``cross`` step of the interface, computed as restoring steps with the
quotient limited to 7 bits. The first piece of a chunk can leave 7 cycles
after the chunk is dealt, and each further piece 2 cycles later.

The piece sort keeps eight chunk buffers, one for each chunk that a lane is
cutting or that waits with pieces. It releases the smallest (column, list
position) among the buffer heads, two per cycle, once no chunk of the same
pass that is still to be dealt can start at or left of that column. The next
chunk's start column is known only when the next stream entry is present or
the row-end marker has arrived, so the release waits for it. The deal waits
while a buffer can still free. A buffer frees only when the last piece of
its chunk has left.

Every streaming pass ends with its row-end marker, and each chunk carries a
one-bit pass tag that flips at each marker. The dealer takes the marker, and
with it the next pass's entries, only when no chunk or remainder of its own
pass is left to deal, so it is never more than one pass ahead of the
release. The release, the test for chunks still to be dealt and the window
close consider only the buffers of the oldest pass. Once the dealer has
taken that pass's marker, nothing of the pass is still to be dealt, so its
pieces leave without waiting and no window closes. Chunks of the next pass
take the buffers that free in the meantime, but none of their pieces leaves
before every buffer of the older pass is empty. Then the release moves on to
the next pass. The same holds when the next pass belongs to the next row,
which the merge starts without a verdict after a pass of at most eight
entries. A path marker is taken only when every buffer is empty.

When more than eight entries of a row have a piece in one column, the
buffers can fill with chunks that all wait at the column ``L`` where the
next chunk starts. No piece can leave then, and no buffer can free. The piece
sort closes the window at ``L`` when all of the following hold:

* all eight buffers hold a chunk of the current pass,
* the next piece of every one of them waits at ``L``, already cut by its
  lane,
* the next chunk to deal starts at ``L``.

Every chunk in the buffers was dealt before the next one, so each waiting
piece at ``L`` comes earlier in the list than any chunk still to be dealt at
``L``. On a close the piece sort cuts every open chunk after ``L`` and stops
every lane, because each lane then cuts a chunk of this pass right of ``L``.
It releases the waiting pieces at ``L`` in list order. Remainders and stream
entries that start at ``L`` are still dealt, as one-column chunks, and the
ones that start right of ``L`` are skipped. Each buffer frees once its piece
at ``L`` has left. From the close on, a piece at ``L`` leaves as soon as it
is the smallest (column, list position) head, although one-column chunks at
``L`` are still to be dealt, because each of them comes later in the list
than every chunk in the buffers. Every piece of the pass at a column up to
``L`` thus leaves in exact order.

``chunk_cancel`` is registered, so the lanes see it in the cycle after the
close. In the close cycle no piece at ``L`` can leave yet, and a buffer frees
in the cycle after its last piece has left, so all eight buffers stay full
through the cycle of the cancel and no chunk is dealt while it is asserted.
The first chunk after a close is dealt two cycles after it at the earliest,
and the lanes cut it in full.

The piece sort gives the merge its verdict on the pass once the pass's
row-end marker is at the head of the stream buffer and no chunk or remainder
of the pass is left to deal. That is the cycle that deals the pass's last
chunk, or the first cycle of the marker at the head when nothing was left to
deal by then, as in a pass in which no entry has a piece in the row. The
piece sort counts the entries of the pass, those without a piece in the row
included, and sends the verdict only for more than eight, as the merge
expects. The verdict is replay exactly when the pass dropped a piece right
of ``L``, that is when one of these happened:

* a chunk open at the close still had pieces right of ``L``,
* a chunk dealt after the close had more than one column,
* a remainder, or a stream entry with a piece in the row, was skipped after
  the close.

Entries without a piece in the pass, such as those that a window pass's clip
empties, never count. Otherwise the verdict is done, also after a close that
dropped nothing. For a replay the intake clips each span of the next pass to
start at ``W = L + 1``. An entry whose span ends left of ``W`` is skipped, and
a clipped chunk starts at a column edge, as a remainder does. Clipping keeps
the list's start-column order. Window passes go on until one is done. A close
at ``L`` needs nine entries with a piece at ``L`` (eight open chunks of
different entries and the next chunk), so a row takes at most ``1 + C``
streaming passes, where ``C`` is the number of its columns (column -1 counted)
in which more than eight entries have a piece. The pieces of each pass leave
after those of the pass before, so the row leaves in exact order over all its
passes, and the backdrop needs nothing special.

Long spans that share columns can be slower than the lanes allow. Pieces
leave column by column across all buffers, so a buffer that holds eight
columns of a long span frees only near the end of the release of those eight
columns in every buffer. With up to four such spans the lanes set the pace,
at 16 cycles for each chunk on its lane. With more, the next chunks are dealt
together when the buffers free, those beyond the fourth wait 16 cycles for a
lane, and no piece of their first column can leave before the last of them
has been cut. Eight spans that share columns thus take about 51 cycles for
each eight columns instead of 32. Testbench runs on the RTL of commit
2bcf083, each of one row of spans across a band 512 columns wide, measured
these row times:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - spans
     - pieces
     - cycles
     - cycles per chunk
   * - 4
     - 2,048
     - 1,029
     - 4.0
   * - 6
     - 3,072
     - 1,889
     - 4.9
   * - 7
     - 3,584
     - 2,932
     - 6.5
   * - 8
     - 4,096
     - 3,252
     - 6.4

The row time bound of the Binner interface covers these rows, because the
model steps the rules of this section for each streaming pass (Binner
interface, section Row time).

The signals between the units are these:

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - signal
     - direction
     - meaning
   * - ``verdict_valid``
     - piece sort to merge
     - high for one cycle per pass of more than eight entries, once nothing
       of the pass is left to deal
   * - ``verdict_replay``
     - piece sort to merge
     - with ``verdict_valid``: the pass dropped a piece right of the close
       column, and a window pass must follow
   * - ``batch_rewind``
     - merge to entry sort
     - rotates the head batch by one slot
   * - ``chunk_cancel``
     - piece sort to every lane
     - the lane drops its chunk and the edges in its pipeline, one cycle
       after a close

Strip emitter
~~~~~~~~~~~~~

The emitter sends the header beat of each path, adds the backdrop to each
piece in emission order, packs two pieces per beat, and drives the east port
from a registered skid buffer.

The emitter gets no row-end marker. It starts a new backdrop sum at each
piece whose row differs from the row of the piece before it, and at the
first piece after a path start. The pieces of one row thus carry one sum
over all the row's passes. Pieces are packed in emission order whatever
their row, the earlier one in bits [63:0], so a beat can hold the last piece
of one row and the first of the next. Each beat is held until the next beat
has been formed or the path-end marker has arrived, because only then is it
known whether the beat carries ``m_axis_tlast``. A row's last piece thus
leaves once two more pieces have been emitted when it is in bits [127:64]
of its beat, and three when it is in bits [63:0]. The piece sort passes the
path-end marker on only when every buffer is empty and nothing is left to
deal, and the merge sends it after the final pass of the path's last row, so
``m_axis_tlast`` is on the beat with the path's last piece.

Row time
~~~~~~~~

The time of each row is bounded by the sum of its passes, as the Binner
interface states in its section Row time. The emitter holds each beat until
the next beat is formed or the path ends, because only then is it known
whether the beat carries ``m_axis_tlast``. The last beat of a row therefore
leaves with the next row's first pieces, and the path's last beat after the
walker has passed row 255. The constants of that bound come
from the pipeline above: three cycles for each row word that the walker
reads, twelve cycles of merge pass overhead (the start, the two-cycle read
into the survivor queue, the end of the pass and the five write stages),
and 64 cycles for one row through the whole pipeline, from the walker's
first batch to the port. Each streaming pass takes the larger of its entries
and the time that the rules of the piece sort above give it. Rows with many
entering segments are the slow ones, because each batch pass copies the
survivors and all earlier batches again. Crowded columns add at most one
streaming pass each.

Status
~~~~~~

The ``status`` unit keeps two sticky flags, ``status_seg_overflow`` and
``status_config_error``, and drives ``status_busy``. No row leaves in free
order, so there is no flag for it.

Memories
--------

All eight SRAMs are IHP macros behind wrappers (``sram_512x64``,
``sram_512x16``, ``sram_2p_256x32``). ``A_DLY`` and ``B_DLY`` are tied to 1 and
the bit masks of functional ports are tied high, since every functional write
is a whole word. The BIST pins are driven by ``memory_test``.

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - size (um)
     - read access, slow corner
   * - ``seg_store_0``, ``seg_store_1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - 6.42 ns
   * - ``link_0``, ``link_1``
     - RM_IHPSG13_1P_512x16_c2_bm_bist
     - 236.80 x 191.34
     - 6.25 ns
   * - ``row_table_0``, ``row_table_1``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97
     - 5.25 ns
   * - ``active_0``, ``active_1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - 6.42 ns

The macros take 0.884 mm2. A read leaves at most 2.1 ns of the 8.51 ns period,
so every DOUT bit goes straight into a register inside the wrapper, with no
gate or mux before it, placed within about 60 um of its pin. The inputs have
large hold times (A_DIN 1.05 ns and A_ADDR 0.85 ns at the slow corner, about
0.4 ns at the fast corner). All signal pins are on the macro's bottom edge, on
Metal2.

Clocks, reset and scan
----------------------

There is one clock, ``clk``, and no asynchronous input.

.. list-table::
   :header-rows: 1

   * - mode
     - period
     - case analysis
   * - ``func``
     - 8.51 ns
     - ``scan_en`` = 0, ``scan_mode`` = 0
   * - ``shift``
     - 20 ns
     - ``scan_en`` = 1, ``scan_mode`` = 1

Setup is checked with 0.26 ns of uncertainty at the slow corner (1.08 V,
125 C) and hold with 50 ps at the slow and fast corners, both with 5% on-chip
variation on cells and nets.

The port budgets are counted from the mean clock arrival at the registers, so
insertion delay does not use them up, but a port register's lateness against
the mean does. Every input lands in a register and every output leaves from
one, and port registers are not behind a clock gate.

.. list-table::
   :header-rows: 1

   * - side
     - ports
     - outside delay in ``func``
     - left inside
   * - west
     - ``s_axis_*``
     - 5.53 ns (65%)
     - 2.72 ns
   * - east
     - ``m_axis_*``
     - 3.83 ns (45%)
     - 4.42 ns
   * - south
     - clock, reset, scan, memory test
     - 4.26 ns (50%)
     - 3.99 ns
   * - north
     - ``status_*``
     - 3.40 ns (40%)
     - 4.85 ns

The inside figure is the period less the outside delay and the 0.26 ns
uncertainty. In ``shift`` each side keeps its percentage of 20 ns.

The clock tree is built by CTS with clusters of at most eight sinks, which is
the kit's fanout limit. The macros' clock pins hang on their own branch, which
arrives 0.7 to 1.0 ns before the registers that drive and capture them at the
slow corner. That lead gives the read path back about 2 ns less the lead's
spread and covers the macros' input hold times without delay cells. Targets:
register skew within 250 ps, port registers within 250 ps of the mean arrival.
The SRAM branch starts at a root buffer beside the clock pin, on the clock
port's own net, and gets a tree of its own from the tree builder. A chain of
delay cells ahead of that root then sets the lead, measured as the mean
register arrival less the mean SRAM clock-pin arrival, to 0.88 ns, so that the
earliest and latest SRAM pins stay inside the 0.7 to 1.0 ns window.
The tree stage balances the register branches against each other on
placement estimates, and the routed tree is balanced again by the second and
each later round of the timing ECO on its extracted parasitics. Delay cells
of the tree whose registers arrive after the 0.99 quantile of the arrivals
are first swapped for faster cells, or taken out where an earlier round put
them ahead of one register alone; then every subtree, and then every
register, that arrives early of a window below the latest register gets
delay cells ahead of it, and the lead is set again.

Each unit has its own clock gate (``clock_gate`` around sg13g2_slgcp_1, test
enable on ``scan_en``). The platform lists that cell as don't-use, so the
wrapper instantiates it and the flow does not resize it.

A gate passes an edge of ``clk`` when its enable was high in the cycle before
it. Each enable is decoded from registers, and the table below gives what holds
each one high. The front units have a gate each. The sweep units and every
clip lane share one enable, but each has its own gate.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - gated clocks
     - open while
   * - ``clk_ingress``
     - the west skid buffer holds a beat, a beat or a path end is in the
       ingress pipeline, or the banks swap
   * - ``clk_edge_table``
     - the row tables are cleared after reset, a sweep is active, or the fill
       bank holds a whole path that waits for the swap
   * - ``clk_entry_sort``, ``clk_merge``, ``clk_piece_sort``,
       ``clk_strip_emitter``, ``clk_lane`` of each lane
     - a sweep is active, from the bank swap to the edge after the one that
       takes the path's last beat at the east port

Every gate is also open while the internal reset is asserted, so that each
register sees edges in reset, and while ``scan_en`` is high. Each condition in
the table also holds ``status_busy`` high from the next edge on, so you can
check the gates from that flag. With ``scan_en`` low, no gated clock rises at
an edge of ``clk`` after which ``status_busy`` is low. In particular, while
``status_busy`` is low and no beat is offered at the west port, every gated
clock is stopped.

``rst_n`` is sampled by one register in ``reset_control`` at the south edge,
and that register drives the asynchronous reset pins of every other register,
so recovery and removal are timed like data. ``scan_mode`` holds the internal
reset inactive through the whole scan test, because a 0 in the reset register,
shifted in or captured, would otherwise clear every chain.

There are eight scan chains of near-equal length, ordered by unit along the
data flow. Scan is inserted once, into a scan netlist that both outline
revisions place. In ``shift`` every clock gate is open.

Floorplan
---------

The outline follows from the cell area of the scan netlist. Starting
utilization is that area, macros included, over the core area, and the base
outline starts at 49%. The scan netlist of commit c0964b8 (run full-15) has
1,363,574 um2 of standard cells, scan flip-flops included, and the eight
macros take 883,562 um2. The cells thus take 2,247,136 um2, and 49% needs a
core of 4,585,991 um2.

The die is 1.5 times as wide as tall. The core starts on the first site and
row at least 10 um inside the die, at (10.08, 11.34), and ends at least 10 um
inside the north and east edges, on whole rows of 3.78 um and whole sites of
0.48 um. With ``N`` rows the die is ``H = 11.34 + 3.78 N + 10`` um tall and
``1.5 H`` wide, and the core is ``3.78 N`` um tall and ``1.5 H - 20.08`` um
wide, cut down to whole sites. The core reaches 4,585,991 um2 at ``N`` =
461.5. The row count is rounded up to 462, so that starting utilization stays
at or below 49%. The die is then 1,767.70 um tall and 1.5 x 1,767.70 =
2,651.55 um wide, and the core is 1,746.36 um tall and 2,631.36 um (5,482
sites) wide. The scan netlist at RTL freeze had 2,247,491 um2 of cells and
gave the same 462 rows (461.6 before rounding). The flow keeps these 462
rows, so a later netlist keeps the outline and reports its own starting
utilization. Revision B keeps the die width and takes the 411 rows whose
starting utilization comes nearest 55%. The table below gives both outlines.

RTL freeze
~~~~~~~~~~

The RTL is frozen at the state of commit 55fb63a. After freeze, an RTL change
needs a reason from a report, a review or a failing test, and that reason is
written in its commit and in the run record of the run that follows it.
The outline derived above is used by every run from the freeze on.

The RTL changed twice after freeze. At commit a2a2e60 every row was made to
leave in exact column order (window passes, and ``status_order_overflow``
removed), because a review of the first full pass found that free order gave
wrong fill on small text. At commit c0964b8 the memory test was made to carry
out reads of selects 10 to 15, which had left ``mbist_rdata`` unchanged
instead of reading zero (a failing memory-test run of the testbench). The
outline stays.

.. list-table::
   :header-rows: 1

   * - outline
     - die (um)
     - die area (um2)
     - core (um)
     - starting utilization
   * - base
     - 2,651.55 x 1,767.70
     - 4,687,145
     - 2,631.36 x 1,746.36, from (10.08, 11.34)
     - 48.90% (48.91% for the frozen netlist)
   * - revision B
     - 2,651.55 x 1,574.92
     - 4,175,979
     - 2,631.36 x 1,553.58, from (10.08, 11.34)
     - 54.97% (54.98% for the frozen netlist)

The core edges lie on the row and site grid, so the margins are 10.08 um on
the west, 10.11 um on the east, 11.34 um on the south and 10.00 um on the
north.

The macros stand in three rows, and the logic lies in two horizontal channels
between them. Data flows west to east through the lower channel.

.. list-table::
   :header-rows: 1

   * - row
     - macros, west to east
     - orientation
   * - N, flush with the north core edge
     - ``seg_store_0``, ``link_0``, ``row_table_0``
     - R0, pins face south
   * - M, above the lower channel
     - ``seg_store_1``, ``link_1``, ``row_table_1``
     - MX, pins face north
   * - S, flush with the south core edge
     - ``active_0``, ``active_1``, 60 um apart around the clock entry
     - MX, pins face north

Rows N and M start 180 um from the west core edge. That corridor joins both
channels and holds the ingress front end beside the west pins. The two banks
of each macro type face each other across the upper channel, about 455 um
tall, which holds the ingress write side and the row walker. Row M stands at
0.52 of the core height, so the lower channel is about 715 um tall. It
holds from west to east the landing registers of the entering stream,
``entry_sort``, the merge between the active lists' address pins, the clip
lanes, ``piece_sort`` and ``strip_emitter`` at the east edge. Macros keep at
least 40 um between them, and narrow channels get soft placement blockages.
In rows N and M the macros stand 120 um apart. Every wire between the two
channels crosses row M in one of its two gaps, in the west corridor or past
its east end, and gaps of 40 um filled up in global routing, which sent
several hundred nets round the east end of the row (run route-7). The gaps
keep soft blockages, so that they stay free for these wires. The entering
stream crosses row M through the gap between ``seg_store_1`` and ``link_1``,
with a register at each end. During global placement the space between
``row_table_1`` and ``row_table_0`` is blocked, so that no clip lane lies
on both sides of row M there (run record A release run from an empty build
folder, and clip lane 3 across the middle row); the blockage is removed
after global placement, and later buffers may use that space.

Pins: west pins in the corridor's lower half, east pins between y = 230 and
560 um, ``clk`` and ``rst_n`` in the gap of row S, scan and memory-test pins
east of row S, status pins on the north edge above the corridor. Pins on the
west and east edges use Metal3, those on the north and south edges Metal2 and
Metal4.

Power grid
~~~~~~~~~~

Metal1 follow-pins and TopMetal1 vertical straps, which are the block's
supply pins, carry the standard cells' supply. Metal5 horizontal straps over
each macro cross its Metal4 supply pins and join the TopMetal1 straps.
``VDDARRAY!`` and ``VDD!`` join VDD. Signals use Metal1 to Metal5, and the
channels get no Metal5 straps, because such a strap runs along a Metal1 rail,
and the vias that join the two would close every vertical track along it. TopMetal2 belongs to
the chip. The static drop stays within 3% (36 mV) of 1.2 V on each rail at the
typical corner; this is the block's share of the chip's budget.

Second revision
---------------

Revision B gives up a full-width strip of the north edge, so that starting
utilization, counted the same way, reaches 55%. The core height shrinks by
49/55 (1,746.36 x 6/55, about 190 um; 192.78 um on the row grid), and the
width stays. The macros keep their height, so the channels take the loss:
with row M at 0.52 of the core height, the upper channel goes from about 455
to 365 um and the lower one from about 715 to 620 um. West, east and south pins
keep their positions and layers; north pins move down with the edge, in the
same order. Both revisions place the same scan netlist. Revision B is proved
equal to it by the frozen-logic check and to the RTL by the equivalence
checks, and is signed off against the same limits.

Risks
-----

.. list-table::
   :header-rows: 1

   * - risk
     - plan
   * - SRAM read of 6.42 ns in 8.51 ns
     - DOUT registers at the pins; macro branch 0.7 to 1.0 ns early; judged
       at placement and after CTS
   * - SRAM input hold up to 1.05 ns
     - the same macro lead; hold cells counted at CTS
   * - merge loop in one cycle
     - survivor queue behind DOUT; key bits in the middle of the word
   * - west port with 2.72 ns inside
     - skid buffer registers at the pins; ``s_axis_tready`` from a register;
       no clock gate on port registers
   * - macros block Metal1 to Metal4
     - lanes in the open lower channel; 120 um gaps in rows N and M; blockages
   * - rows with many entering segments or crowded columns
     - multi-pass merge and window passes; a stated bound for each row,
       which the testbench checks on every row
   * - revision B upper channel at about 365 um
     - a trial placement of revision B, with its hold cells, before RTL freeze

Results
-------

The figures of the first synthesis and placement are in the runs table, each
with the run that made it.
