Binner interface
================

The binner takes the line segments of one vector path at a time on a 64-bit
AXI4-Stream, sorts them into tiles of 4 x 4 pixels, row by row, and sends the
tile pieces with their backdrop winding on a 128-bit AXI4-Stream. This
document gives everything that is seen at the ports: the beat formats, the
arithmetic that turns a segment into pieces, the order of the output, the
status flags, the memory-test port and what a reset does. The reference model
follows it bit for bit, and you can verify the block from it alone.

Ports
-----

Every port is synchronous to the rising edge of ``clk``. Every input is
sampled by a register and every output comes from a register.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - side
     - meaning
   * - ``clk``
     - in
     - south
     - core clock, 117.5 MHz in functional mode, 50 MHz in scan shift
   * - ``rst_n``
     - in
     - south
     - reset, active low, sampled on ``clk``
   * - ``s_axis_tdata[63:0]``
     - in
     - west
     - segment or configuration beat
   * - ``s_axis_tvalid``
     - in
     - west
     - beat valid
   * - ``s_axis_tlast``
     - in
     - west
     - last beat of a path
   * - ``s_axis_tuser``
     - in
     - west
     - 1 for a configuration beat, 0 for a segment beat
   * - ``s_axis_tready``
     - out
     - west
     - the block takes the beat
   * - ``m_axis_tdata[127:0]``
     - out
     - east
     - two 64-bit words, the first in bits [63:0]
   * - ``m_axis_tvalid``
     - out
     - east
     - beat valid
   * - ``m_axis_tlast``
     - out
     - east
     - last beat of a path
   * - ``m_axis_tkeep[15:0]``
     - out
     - east
     - ``16'h00FF`` for one word, ``16'hFFFF`` for two
   * - ``m_axis_tready``
     - in
     - east
     - the receiver takes the beat
   * - ``status_busy``
     - out
     - north
     - the block holds or processes a path, or clears its tables
   * - ``status_seg_overflow``
     - out
     - north
     - sticky: a path had more than 512 stored segments
   * - ``status_config_error``
     - out
     - north
     - sticky: a configuration beat was out of range or out of place
   * - ``scan_en``
     - in
     - south
     - scan shift enable; opens every clock gate
   * - ``scan_mode``
     - in
     - south
     - high through scan load, capture and unload; holds the internal reset inactive
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - south
     - eight scan chains
   * - ``mbist_en``
     - in
     - south
     - memory test enable
   * - ``mbist_select[3:0]``
     - in
     - south
     - macro port under test
   * - ``mbist_addr[8:0]``
     - in
     - south
     - word address
   * - ``mbist_write``, ``mbist_read``
     - in
     - south
     - write or read request
   * - ``mbist_wdata[15:0]``
     - in
     - south
     - pattern, repeated over the word
   * - ``mbist_wmask[3:0]``
     - in
     - south
     - write enable for each 16-bit slice
   * - ``mbist_slice[1:0]``
     - in
     - south
     - slice returned by a read
   * - ``mbist_rdata[15:0]``
     - out
     - south
     - read data

In functional mode ``scan_en``, ``scan_mode`` and ``mbist_en`` are low.

Units and coordinates
---------------------

Coordinates are fixed point in units of 1/16 pixel, which this document calls
``u``. A tile is 64 u wide and 64 u tall. The surface is addressed in tile rows
and tile columns.

A band is 256 tile rows (16,384 u) of the surface, starting at tile row
``band_row``. Its left edge is tile column ``band_col`` and it is ``width``
tiles wide, at most 512. Inside the block every coordinate is relative to the
band's top left corner:

* ``X = x - 64 * band_col`` and ``Y = y - 64 * band_row``, both signed.
* Tile row ``r`` covers ``64 r <= Y < 64 r + 64``, for ``r`` from 0 to 255.
* Tile column ``c`` covers ``64 c <= X < 64 c + 64``, for ``c`` from 0 to
  ``width - 1``.

Everything left of the band (``X < 0``) is gathered into one virtual column,
column -1, whose pieces leave as column 0 with the edge flag set. Everything
right of the band is dropped.

Input beats
-----------

A path is a run of beats up to and including the beat with ``s_axis_tlast``
high.

Segment beat (``s_axis_tuser`` = 0), all fields unsigned in u:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [15:0]
     - ``x0``
   * - [31:16]
     - ``y0``
   * - [47:32]
     - ``x1``
   * - [63:48]
     - ``y1``

The segment runs from ``(x0, y0)`` to ``(x1, y1)``. It is downward, with
winding +1, when ``y1 > y0`` and upward, with winding -1, when ``y1 < y0``.
A segment with ``y0 = y1`` is horizontal and carries no winding.

Configuration beat (``s_axis_tuser`` = 1):

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [9:0]
     - ``band_row``
     - first tile row of the band
   * - [19:10]
     - ``band_col``
     - left tile column of the band
   * - [29:20]
     - ``width``
     - band width in tiles, 1 to 512
   * - [30]
     - ``fill_rule``
     - 0 non-zero, 1 even-odd; passed to the header
   * - [47:32]
     - ``path_id``
     - passed to the header
   * - [31], [63:48]
     - reserved
     - ignored

A configuration stays in force for later paths until another one arrives.
After reset it is ``band_row`` 0, ``band_col`` 0, ``width`` 512,
``fill_rule`` 0 and ``path_id`` 0.

* A ``width`` of 0 or over 512 sets ``status_config_error`` and is taken as
  512. The other fields of that beat are taken as they are.
* A configuration beat that follows a segment beat of the same path is
  ignored and sets ``status_config_error``, because the segments before it
  were already placed with the old band. A dropped segment counts as a
  segment beat here. If the ignored beat has ``s_axis_tlast`` high, it still
  ends the path.
* A configuration beat with ``s_axis_tlast`` high ends the path. A path may
  hold no segment beats; it still yields its header.

Segment processing
------------------

The ingress turns each segment beat into at most one stored record. The steps
are given in the order in which they apply. Every division is written with
``floor()``, which rounds down, and ``>>`` is an arithmetic shift.

#. Take ``X0``, ``Y0``, ``X1``, ``Y1`` relative to the band.
#. Drop the segment if ``(X0, Y0) = (X1, Y1)`` (zero length).
#. Orient it top-down. If ``Y0 < Y1`` the top end is ``(X0, Y0)`` and the
   bottom end ``(X1, Y1)``, with winding +1. If ``Y0 > Y1`` the ends swap and
   the winding is -1. A horizontal segment runs from ``left = min(X0, X1)``
   to ``right = max(X0, X1)`` at ``Y0``.
#. Drop a segment outside the band's rows: a sloped or vertical one with
   ``Ybot <= 0`` or ``Ytop >= 16384``, a horizontal one with ``Y0 < 0`` or
   ``Y0 >= 16384``.
#. Drop a segment right of the band: ``min(X0, X1) >= 64 * width``.
#. Compute the slope (sloped and vertical segments). With
   ``dx = Xbot - Xtop`` and ``dy = Ybot - Ytop``, the slope is
   ``s = sign * m * 2^(2e - 27)`` u of x per u of y, where ``sign`` is the
   sign of ``dx``, ``e`` is the smallest value in 0 to 15 for which
   ``m = floor(|dx| * 2^(27 - 2e) / dy)`` is below 2^15, and ``m`` is that
   value. A vertical segment has ``m = 0`` and ``e = 0``. Because ``e`` steps
   by two binary places, ``m`` holds at least 14 significant bits whenever
   ``e > 0``.
#. Clip at the band's top. Horizontal positions are held in units of 1/16 u
   (``X * 16``). If ``Ytop < 0`` the top end moves to ``Y = 0`` and its x to
   ``sat(16 Xtop + sign * adv(m, e, -Ytop))``. Otherwise the top x is
   ``16 Xtop``.
#. Clip at the band's bottom: ``ybot = min(Ybot, 16384)``.
#. Store the record and link it to its top row ``Ytop >> 6``, unless the
   bank already holds 512 records in this path. Then the segment is dropped
   and ``status_seg_overflow`` is set.

The step function used here and below is, for a y distance ``d`` in u and a
result in 1/16 u,

``adv(m, e, d) = floor((m * d * 4^e + 2^22) / 2^23)``,

the x distance covered over ``d``, rounded to nearest. ``sat()`` limits a
value to the signed 22-bit range, -2^21 to 2^21 - 1.

A row end ``k`` rows below the segment's top row lies within
``|dx| / 8192 + dy / 2^27 + (k + 2) / 32`` u of the exact line, and a piece
point within 1 u more.

Stored record (segment store word):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [21:0]
     - ``xtop``, signed, 1/16 u
   * - [27:22]
     - ``ytop`` within its tile row, u
   * - [42:28]
     - ``ybot``, u, 0 to 16384
   * - [62:43]
     - slope ``{sign, e[3:0], m[14:0]}``; for a horizontal segment the
       length ``right - left`` in u, in bits [60:43], with bits [62:61] zero
   * - [63]
     - 1 for winding -1, else 0

Row entries
-----------

For each tile row the block keeps an active list of the segments that cross it,
one 64-bit entry each, ordered by key. The list order decides the order of
pieces within a column, so it is part of the interface.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [19:0]
     - slope, as in the record
   * - [41:20]
     - ``xleft``: the leftmost x of the segment in this row, signed, 1/16 u
   * - [42]
     - 1 for winding -1
   * - [48:43]
     - ``ya``: where the segment starts in this row, u, 0 to 63
   * - [63:49]
     - ``ybot``, u

The key is bits [41:22], that is ``xleft >> 2``, in units of 1/4 u, and is
compared as a signed number.

An entry in row ``r`` spans ``ya`` to ``yb = min(ybot - 64 r, 64)`` in the
row. The segment is horizontal in this row when ``ya = yb``.

When a segment enters the list in its top row, ``ya`` is its ``ytop``. Its
``xleft`` is ``xtop`` if its sign is positive, if it is vertical or
horizontal, and ``sat(xtop - adv(m, e, yb - ya))`` if its sign is negative.

When an entry of row ``r`` survives into row ``r + 1`` (``ybot > 64 r + 64``),
it is advanced: ``ya`` becomes 0, ``yb'`` is ``min(ybot - 64 (r + 1), 64)``,
and ``xleft`` becomes ``sat(xleft + adv(m, e, 64 - ya))`` for a positive sign
and ``sat(xleft - adv(m, e, yb'))`` for a negative one. A vertical entry keeps
its ``xleft``.

List order
~~~~~~~~~~

The list of row ``r`` holds the survivors of row ``r - 1`` followed, in merge
order, by the segments whose top row is ``r``:

* Entries are in ascending key order. Equal keys keep their arrival order:
  survivors before entering segments, and entering segments in the order in
  which they arrived at the west port.
* The survivors keep their order from row ``r - 1``. Advancing can put two
  survivors out of key order, when their segments cross in the row. The block
  then sorts the survivors before row ``r`` is merged, by repeated passes that
  each swap adjacent entries whose keys are strictly out of order, until one
  pass finds none. The result equals a stable sort of the survivors by key.
* A row with more than eight entering segments is merged in batches of eight
  in arrival order; the result is the same as one merge.

Pieces
------

Each entry of row ``r`` is cut into pieces, one for each tile column that it
touches. In the row the segment runs from ``(xa, ya)`` to ``(xb, yb)``:

* sloped or vertical, positive sign: ``xa = xleft``,
  ``xb = sat(xleft + adv(m, e, yb - ya))``;
* negative sign: ``xb = xleft``, ``xa = sat(xleft + adv(m, e, yb - ya))``;
* horizontal: from ``xlo = xleft`` to ``xhi = xleft + 16 * length`` at
  ``ya``.

With ``xlo = min(xa, xb)`` and ``xhi = max(xa, xb)``, in 1/16 u (a tile is
1024 of these), the first column is ``floor(xlo / 1024)`` and the last is
``floor((xhi - 1) / 1024)`` when ``xhi > xlo``, else the first. The columns
are then limited to -1 and ``width - 1``: a first column of ``width`` or more
yields no pieces, and anything below -1 becomes -1.

For column ``v`` with left edge ``L = 1024 v`` and right edge ``R = L + 1024``
(for column -1, ``L`` is minus infinity and ``R`` is 0), the piece runs from its
entry point, the upper end, to its exit point, the lower end:

* positive sign or vertical: entry ``(xa, ya)`` if ``xa >= L``, else
  ``(L, ya + cross(L - xa))``; exit ``(xb, yb)`` if ``xb <= R``, else
  ``(R, ya + cross(R - xa))``;
* negative sign: entry ``(xa, ya)`` if ``xa <= R``, else
  ``(R, ya + cross(xa - R))``; exit ``(xb, yb)`` if ``xb >= L``, else
  ``(L, ya + cross(xa - L))``;
* horizontal: entry ``(max(xlo, L), ya)``, exit ``(min(xhi, R), ya)``.

``cross(n) = min(floor(n * 2^23 / (m * 4^e)), yb - ya)`` is the y distance in
u over which the segment covers ``n`` (1/16 u) of x.

A point's x in the piece is ``floor(x / 16) - 64 v``, from 0 to 64, and 0 in
column -1. Its y is in u from the row's top, from 0 to 64.

The piece carries the delta flag when the segment covers the row's top edge
(``ya = 0`` and not horizontal) and the piece holds the point ``(xa, 0)``:
for a positive sign or vertical the first piece, for a negative sign the last
piece if ``xa <= 1024 * width``. Such a segment adds its winding to the
backdrop of every column to the right.

Piece word:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [6:0]
     - entry x
   * - [13:7]
     - entry y
   * - [20:14]
     - exit x
   * - [27:21]
     - exit y
   * - [28]
     - 1 for winding -1
   * - [29]
     - delta flag
   * - [40:30]
     - backdrop, signed
   * - [48:41]
     - tile row
   * - [57:49]
     - tile column (column -1 leaves as 0)
   * - [58]
     - edge flag: the piece lies in column -1
   * - [62:59]
     - zero
   * - [63]
     - 0 for a piece

Output
------

For each path the block sends one header beat and then the pieces of its rows,
two to a beat.

Header word, alone in the beat, with ``m_axis_tkeep`` = ``16'h00FF``:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [15:0]
     - ``path_id``
   * - [25:16]
     - ``band_row``
   * - [35:26]
     - ``band_col``
   * - [45:36]
     - ``width``, 512 written as 0
   * - [46]
     - ``fill_rule``
   * - [62:47]
     - zero
   * - [63]
     - 1 for a header

The configuration in the header is the one in force at the path's last beat.

Rows leave in ascending order, and rows without pieces send nothing. The first
piece of a beat is in bits [63:0] and the second in [127:64]. A beat can hold
the last piece of one row and the first of the next. The path's last beat has
``m_axis_tlast`` high. If it holds one piece, or if the path has no pieces and
the header is its last beat, ``m_axis_tkeep`` is ``16'h00FF`` and bits [127:64]
are zero.

Within a row, pieces leave in ascending column, with column -1 before column
0. Pieces of one column leave in list order. This holds for any number of
entries with a piece in one column, up to the whole list of 512 entries, so
the output of every row is fully determined by the list and you can compare
it word for word.

Backdrop
~~~~~~~~

The backdrop is the winding at the top left corner of the piece's tile that
comes from the columns to its left. The emitter computes it in emission order
with two sums that start at zero in each row. For each piece, if its column
(-1 counted as such) differs from the previous piece's, the pending sum is
added to the running sum and cleared. The piece's backdrop is the running sum.
If the piece has the delta flag, its winding is added to the pending sum.
Because pieces leave in column order, this is the sum of the deltas of all
columns to the left.

Row time
--------

The time of a row is counted in cycles of ``clk``, from the beat that carries
the last piece of the path's previous row with pieces (or from the header
beat, for the path's first row with pieces) to the beat that carries the
row's last piece. It is stated for ``m_axis_tready`` held high. Every row with
pieces stays within the bound below, which is a sum of the costs of the
row's passes through the block.

The bound uses these counts of the row, which the reference model computes:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - term
     - meaning
   * - ``S``
     - survivors: entries of the row's list that come from the row before
   * - ``E``
     - entering segments, merged in ``P = ceil(E / 8)`` batches
   * - ``Q``
     - sorting passes, counted as in List order: passes until one finds no
       pair out of order, that one included, each from the head of the list
       to its end
   * - ``C``
     - crowded columns: columns, column -1 counted, in which more than eight
       entries of the row have a piece
   * - ``J``
     - rows skipped: the rows between the previous row with pieces and this
       row, or every row above it for the path's first row with pieces

The work of one row is

``W = Q (S + Cp) + sum(k = 1 .. P - 1) (S + 8 k + Cp) + sum(j = 1 .. R) (max(S + E, Tj) + Cp)``.

The first sum is the sorting passes, each of which copies the survivors.
The second is the batch passes, where pass ``k`` merges the survivors with
the first ``k`` batches. The last sum is the streaming passes, which send the
row to the clip stage: the first one and a window pass after each close that
dropped a piece. Each crowded column can close the window once, so ``R`` is
at most ``1 + C``. A streaming pass is limited by the merge (one entry per
cycle) or by the piece sort, whose time ``Tj`` for pass ``j`` is the time
that its rules give (specification, section Clip stage and piece sort).

The model finds ``Tj`` by stepping those rules cycle by cycle: one deal per
cycle to a free one of the ``LANES`` (4) lanes with a free buffer, a chunk of ``k`` columns on its lane
for ``2 k`` cycles with its piece ``i`` ready ``7 + 2 i`` cycles after the
deal, eight buffers that free in the cycle after their last piece has left,
an eight-entry remainder queue, two pieces per cycle in (column, list
position) order once no chunk still to be dealt starts at or left of their
column (both may come from one buffer), and the window close. Entry ``i``
of the pass arrives in cycle ``i``. Where the rules leave a choice, the model takes the slower one:

* a chunk dealt in a cycle still holds back the release in that cycle,
* an entry without a piece in the pass takes a cycle of the dealer, and the
  release waits while it is at the head of the stream,
* after a close every lane takes its next chunk two cycles later.

``Tj`` runs from the pass's first entry to the cycle after its last piece
leaves. The deal order and the release order are fixed by the rules, and
each deal and release waits for the latest of the events before it, plus a
fixed delay. An entry that arrives later can therefore delay the pass, but
by no more than it arrives late. The entries reach the piece sort at the
merge's rate behind a fixed pipeline delay, and that delay is in ``Cp`` and
``Cr``. The passes of a row are counted one after another, although the next
pass starts to deal while the last pieces of the pass before it still leave.

Chunks that share columns are where the lanes no longer set the time. Take
eight spans across a band 512 columns wide, all in one row. In each group of
eight columns the four lanes cut four chunks, and the other four chunks are
dealt 16 cycles later, when the lanes free. No piece of the group's first
column leaves before the eighth chunk has been dealt, its 64 pieces then
leave at two a cycle while the lanes stand idle, and the next group's chunks
find free buffers only when the last of those pieces leave. A group thus
takes about 51 cycles, not the 32 of the lanes, and the pass takes 3,268
cycles. Four such spans keep the lanes busy and take 1,033.

A row's own time is ``Tr = G J + Ws + W + Cr``, where ``Ws`` is the work of
the skipped rows that hold entries but no pieces (their segments lie right
of the band). For the last row with pieces of a path, ``Tr`` also contains
``G (255 - r) + Cr`` and the work of any later rows, because the path's last
beat waits for the end of the path, which the walk of the remaining rows
precedes. The emitter holds each beat until the next beat is formed or the
path ends. The beat of a row's last piece therefore leaves only when every
piece up to the end of the next beat is formed: the two pieces of the next
beat, and also the second piece of its own beat when the row's last piece is
the first one there. The bound of a row is its own ``Tr`` plus the ``Tr`` of
each following row that holds one of those pieces. For example, rows 5, 10,
250 and 251 of a path hold pieces 0 and 1, 2 to 4, 5, and 6 and 7. Row 10's
last beat holds pieces 4 and 5 and leaves with the beat of pieces 6 and 7, so
its bound adds the ``Tr`` of rows 250 and 251. When the path ends before
those pieces, the bound adds the ``Tr`` of every following row.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - constant
     - cycles
     - what it covers
   * - ``G``
     - 3
     - the row walker reads a row word, waits for the macro and takes it
   * - ``Cp``
     - 12
     - one merge pass besides its entries: the start, the read latency of
       the active list and the survivor queue, the end of the pass and the
       drain of the five write stages
   * - ``Cr``
     - 64
     - one row through the pipeline: the walker's first batch (two cycles an
       entry), the sort network, the piece sort, a lane, the emitter and the
       port's skid buffer, and the last chunk of the lanes' schedule

The constants are taken from the pipeline depths of the RTL, and the
timing rules of the piece sort from the specification. They are defined
once, in the reference model, which writes each row's bound into the case's
rows file. The testbench fails any row whose time is over its
bound. ``Cr`` still counts a lane and the last chunk of the lanes' schedule,
which ``Tj`` now holds as well, so the bound counts them twice.

A row of 512 pieces from 128 segments with at most eight entering takes
about 260 cycles from its first to its last beat at four lanes. In the
workload such a row has 120 survivors and 8 entering segments, its piece
sort takes 268 cycles, so ``W`` is 280 and ``Tr`` is 344. Its last beat
waits for the next row, so its bound is 688 cycles. Rows with
many entering segments take far longer, because of their batch passes. In
``passes`` (the second line of text, row 124) a row of 230 pieces takes
5,302 cycles, and 5,301 from its first to its last beat. The long time is not
its own. Its last beat waits for the next beat, which holds the first pieces
of row 125, and row 125 has 130 survivors and 177 entering segments, so 23
batches. Its 22 batch passes take ``22 (130 + 12) + 8 (1 + 2 + ... + 22) =
5,148`` cycles, and row 124's own 230 pieces take 115 more at the port. The
bound of row 124 is 7,712 cycles.

Flow control
------------

The block takes one segment beat per cycle while it has room. It holds two
paths: one being received into one bank of the edge table and one being swept
out of the other. At the end of a path the ingress holds ``s_axis_tready`` low
until the previous path has left the east port completely, and then swaps the
banks. The next path's beats are taken again from the fifth edge after the
edge that takes the previous path's last east beat. When the other bank is
already empty, the swap comes about 20 edges after the edge that takes a
path's last beat. ``s_axis_tready`` is a register output and can fall in any
cycle.
``m_axis_tvalid`` and ``m_axis_tdata`` follow AXI4-Stream rules: once valid,
a beat stays unchanged until it is taken.

Status
------

The two error flags, ``status_seg_overflow`` and ``status_config_error``, are
sticky until reset. ``status_config_error`` rises at the edge after the one
that takes the beat that sets it, and ``status_seg_overflow`` at the 15th. A
path's first two beats can be taken while the block waits to swap the banks
(see Flow control). A flag that such a beat sets rises later, at the latest at
the edge from which the path's later beats are taken.

``status_busy`` is high from the edge after the one that takes a path's first
beat. With nothing else holding it, it falls at the second edge after the edge
that takes the path's last east beat. It is also high while a path is stored,
during the table clear after reset and during a memory test, until the test
ends. It is low only when the block is idle and empty.

Memory test
-----------

The memory-test port reaches every SRAM port through its BIST pins.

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
     - none

* A test starts when ``mbist_en`` is sampled high while ``status_busy`` is
  low and the block is out of reset, and ``status_busy`` rises at the second
  edge after that edge. If ``mbist_en`` rises while ``status_busy`` is high,
  it is ignored until ``mbist_en`` falls again.
* A test ends when ``mbist_en`` is sampled low, and ``status_busy`` falls at
  the second edge after that edge.
* While a test runs, only the selected macro port has its BIST enable high.
  A write (``mbist_write``) stores ``mbist_wdata`` repeated over the word at
  ``mbist_addr`` (bits [7:0] for the row tables), in the 16-bit slices whose
  ``mbist_wmask`` bits are set; a 16-bit macro has slice 0 and a 32-bit one
  slices 0 and 1. A read (``mbist_read``) returns slice ``mbist_slice`` of the
  word on ``mbist_rdata`` from the third rising edge after the edge that
  samples the request, and holds it until the next read returns.
  ``mbist_write`` and ``mbist_read`` must not be high together.
* The macro takes no access in the cycle after its BIST enable changes. A
  request sampled at one edge is therefore carried out only if ``mbist_en``
  was also sampled high at the two edges before it and ``mbist_select`` was
  the same at the edge before it; other requests are ignored. Slices beyond
  a macro's width, and selects 10 to 15, read as zero.
* ``s_axis_tready`` falls at the edge after the one that samples ``mbist_en``
  high, so beats are still taken at that edge and the next. It stays low
  after the test until the next reset, because the test leaves the row
  tables in an unknown state. You must reset the block after a memory test.
* The west port must offer no beat from the cycle before the one in which
  ``mbist_en`` rises until the reset after the test. A beat taken then is
  lost.

Reset
-----

The block has one clock domain and one reset. The reset register samples
``rst_n`` on every rising edge and drives the asynchronous reset of every
other register, so ``rst_n`` low, sampled at an edge, resets them just after
that edge: both banks are emptied, the configuration returns to its reset
values, the sticky flags clear and any path in flight is lost, including its
output. ``m_axis_tvalid`` and ``s_axis_tready`` are therefore already low at
the next edge, and ``status_busy`` is high while reset is asserted.

After ``rst_n`` is sampled high, the block clears both row tables, which takes
256 cycles. During the clear ``s_axis_tready`` and ``m_axis_tvalid`` are low,
``status_busy`` is high, and no memory test is accepted. ``status_busy``
falls, and ``s_axis_tready`` rises, at the 257th edge after the edge that
samples ``rst_n`` high. The first beat can be taken in the cycle after
``status_busy`` falls, and the block then behaves as after power-up.

While ``scan_mode`` is high the internal reset is held inactive, so that a
scan pattern is neither cleared during shift nor during capture.
