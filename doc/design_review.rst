Design review
=============

The plan was reviewed before design work by reviewers who had no part in it,
working concrete cases through the requirements and the plan. A second reading
of the plan added cases S1 to S5 before the RTL was written. Each row gives the
failing case, its severity, the fix now in the specification or the reason for
none, and the test or run that covers it. Bench runs are named by their
``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - One generation bit per bank: a third path through a bank sees rows of
       the first path as live, and half the row words look live after reset.
     - high
     - The walker writes each row word back empty as it reads it. Both row
       tables are cleared after reset with ``s_axis_tready`` low.
     - ``banks`` (three paths through one bank, the third reusing rows of the
       first; the first path after reset); four-state reset simulation
   * - R2
     - A row with nine entering segments and one survivor that ends there
       loses the survivor's pieces when the first pass already drops and
       advances.
     - high
     - Passes before the last merge and copy unchanged; only the last pass
       drops, advances and streams.
     - ``passes`` (one ending survivor and nine entering; the first row of a
       128-bar barcode, cycles printed)
   * - R3
     - The survivor read takes two cycles, so a row of N survivors takes 2N
       cycles.
     - high
     - Two-entry survivor queue behind the DOUT register with the read
       running ahead; the one-cycle loop is queue head, compare, select and
       address.
     - ``workload`` figure ``row_cycles``; assertion in ``merge`` that a row
       with no entering segments moves one entry per cycle
   * - R4
     - A 0 shifted through the reset register clears every chain.
     - high
     - The internal reset is held inactive in scan. S4 moved this from
       ``scan_en`` to ``scan_mode``.
     - Scan shift simulation of every chain with 0101 and random patterns
       (``make scan-shift``, ``make scan-shift-final``)
   * - R5
     - A box 512 tiles wide with its top edge in a row: one lane cuts 512
       pieces, 1,024 cycles.
     - high
     - Spans are dealt to the lanes in chunks of at most eight columns.
     - ``crowded`` run, its paths of the former ``order`` case (the wide box, cycles printed, order checked against the
       model)
   * - R6
     - Rows are merge-bound at one entry per cycle, and rows with many
       entering segments cost more passes.
     - medium
     - The interface states the row time. ``row_cycles`` is measured on rows
       of 512 pieces from 128 segments with at most eight entering.
     - ``workload`` figure; ``passes`` prints barcode and text rows
   * - R7
     - The record held endpoints only, so the slope was lost; horizontal
       segments reached the divider.
     - medium
     - The record holds the top x, the top y within its row, the bottom y and
       the slope, or the length for a horizontal segment. The walker computes
       the first key.
     - ``edges`` (horizontal, vertical, zero-length and tile-edge segments)
       against the model
   * - R8
     - One set of configuration registers: the next path's first beat
       reconfigures the path still being swept.
     - medium
     - Configuration registers per bank, swapped with it.
     - ``banks`` (back-to-back paths with different band, width, fill rule
       and ID)
   * - R9
     - ``mbist_en`` raised while the walker follows a chain returns the test
       word as the next index.
     - medium
     - A test is accepted only while ``status_busy`` is low; only the selected
       port sees its BIST enable; ``s_axis_tready`` is low from the test until
       reset.
     - ``mbist`` (``mbist_en`` in mid-path; a test, a reset, then a path)
   * - R10
     - SRAM input hold of up to 1.05 ns fails by up to 1 ns with no macro
       clock lead, and repair adds thousands of delay cells.
     - medium
     - The macros' clock branch arrives 0.7 to 1.0 ns early; bit masks tied
       high.
     - Run records Clock tree and the SRAM branch, and First full pass
       (SRAM lead, hold at both corners and hold-cell counts)
   * - R11
     - The 1.5 ratio on the core makes the die 1.493.
     - low
     - The die is 1.5 times as wide as tall; the core lies 10 um inside.
     - Floorplan check in CI
   * - R12
     - Revision B channels lose 15% and 25%, not 11%; the upper channel falls
       to 205 um.
     - low
     - Figures corrected; trial placement of revision B before RTL freeze.
     - Run record First full pass, section Revision B trial
   * - N1
     - The west port's 2.72 ns counted from the clock pin leaves no room for
       insertion delay.
     - not taken
     - Budgets count from the mean clock arrival at the registers, so
       insertion delay does not use them; port registers are ungated and
       held within 250 ps of the mean.
     - Port budget and port skew checks of the sign-off run after CTS
   * - S1
     - Two long edges of a 2 px rule in one row: with chunks dealt entry by
       entry, the first edge's chunks fill every buffer before the second is
       dealt, so the sort either hangs or breaks column order.
     - high
     - Chunks are dealt by start column, leftmost first among the pending
       remainders and the next entry.
     - ``crowded`` run, its paths of the former ``order`` case (a rule 2 px thick and 100 tiles wide)
   * - S2
     - A 20-bit fixed-point slope cannot cover both shallow and steep
       segments; a steep edge's lower end lands 12 tiles off.
     - high
     - Slope as sign, 4-bit exponent in steps of two binary places and 15-bit
       mantissa; an endpoint error bound is stated and tested against exact
       geometry.
     - Model test against exact geometry; ``edges`` (shallow and steep
       slopes) against the model
   * - S3
     - A shallow edge that passes three strokes in one row must move three
       places, but the window swaps only adjacent survivors, so the row goes
       to lane order and the fill is wrong.
     - high
     - Survivors written out of key order are sorted by copy passes with
       adjacent swaps before the row is merged, until a pass finds none.
     - ``passes`` (a left-leaning shallow edge across three vertical strokes)
   * - S4
     - A scan pattern with 0 in the reset register clears every register at
       the capture edge, since only ``scan_en`` masked the reset.
     - high
     - New south input ``scan_mode``, high through load, capture and unload,
       holds the internal reset inactive.
     - Scan shift simulation with a capture cycle of the scan netlist and
       of both routed netlists: a 0 loaded into the reset register, one
       edge with ``scan_en`` low and ``scan_mode`` high, every register's
       reset pin checked around that edge, the captured values unloaded
       (``make scan-shift``, ``make scan-shift-final``; ``make
       scan-shift-selftest`` fails a copy whose reset follows ``scan_en``);
       four-state reset simulation
   * - S5
     - Clamping a segment's end at the band's left edge distorts it: the
       clamped record lies five tiles off at mid-height.
     - high
     - The top x is stored signed and unclamped; the clip lanes gather
       everything left of the band into column -1, per tile row.
     - ``edges`` (segments crossing the band's left edge) against the model

Exact column order
------------------

After the first full pass the plan was changed so that every row leaves in
column order for any number of entries with a piece in one column. The
amended plan was reviewed against the requirements by a reading with no part
in the change (findings W1 to W4). The detailed design, column-window passes
with a replay of the row's last merge pass, was then reviewed from the
requirements and the changed sections of the specification and the interface
alone, with cases worked through a cycle model of the stated rules (findings
N1 to N10). Each N finding was then traced through the RTL and
given a path of the ``review`` case, which runs after ``crowded`` in one bench
run. Only N3 showed in the RTL; the others were faults of the text, which now
states what the RTL does.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - W1
     - Edges of small text cross a crowded column, some entering and some
       ending in the row. The list that the last pass wrote is advanced and
       has lost the ended ones, so a second window pass has nothing correct
       to re-read.
     - high
     - A window pass replays the row's last merge pass with writes off: it
       re-reads that pass's source list (survivors and earlier batches,
       unadvanced, ended ones included) and the last batch, which is held
       until the verdict. The next row waits for the verdict.
     - ``crowded`` (entering, surviving and ending edges sharing crowded
       columns 5 and 6)
   * - W2
     - 128 segments of four columns: lanes take eight cycles a chunk while
       entries come one a cycle, so all buffers are busy for nine cycles, and
       closing the window then would cut the row into about 30 passes.
     - high
     - The window closes only when all buffers are full, each waits with its
       piece at the next chunk's start column, so waiting cannot help.
     - ``workload`` (``bench_row_cycles`` 267); the row bound on every row of
       every run
   * - W3
     - A thin rule's top edge fills all eight buffers with its own chunks, so
       each pass releases one column.
     - high
     - Chunks are dealt by start column; the rest of a span waits as a
       remainder.
     - ``label`` (the 2 px rule from column 2 to 450 with tied edge keys)
   * - W4
     - The rework could grow the netlist past what the frozen outline holds
       within half a point of 49%.
     - medium
     - The change adds 503 cells (73,893 synthesized); the scan netlist's
       starting utilization on the frozen outline is 48.89%.
     - Floorplan check on the new scan netlist (``make check-floorplan``)
   * - N1
     - Entries of the next row reach the piece sort while this row's chunks
       are still buffered: release either deadlocks or lets a column-0 piece
       of the next row out between this row's pieces.
     - high
     - Not in the RTL: each chunk carries a pass tag, the dealer runs at most
       one pass ahead, and release, dealing and close look only at the oldest
       pass. The specification now says so.
     - ``review`` paths A01, A02, A17, A18
   * - N2
     - A pass that deals no chunk, or whose last chunk is dealt before the
       pass's end marker, never gives its verdict, and the merge waits
       forever.
     - high
     - Not in the RTL: the verdict is given once the pass's end marker is at
       the head of the stream and nothing of the pass is left to deal, and the
       merge holds it in any state. Text corrected.
     - ``review`` paths A03 to A05
   * - N3
     - Eight near-horizontal edges across a band 512 columns wide: a buffer
       frees only when its chunk's last piece leaves, so lanes stand idle and
       the row takes 3,252 cycles against its bound of 2,458.
     - medium
     - In the RTL, kept: letting a buffer take its own entry's next chunk
       needs flow control into the lanes or twice the buffers, well over the
       cell budget. The bound now states the buffer-limited case: each
       streaming pass counts the time that the piece sort's rules give it,
       stepped cycle by cycle in the model, in place of the lane term.
     - ``review`` paths A06 to A0A, row 0 of each within its bound (3,252
       cycles of 3,429 for A06)
   * - N4
     - A one-column chunk at the closing column whose entry runs further
       right gives no replay, so its later pieces are lost.
     - high
     - Not in the RTL: a replay is given when a piece right of the closing
       column was dropped for any reason. Text corrected.
     - ``review`` paths A0B, A0C
   * - N5
     - Merge and piece sort disagree on which passes get a verdict when the
       source list holds earlier batches, so a verdict is lost or awaited
       forever.
     - high
     - Not in the RTL: both count the source list and the batch. Text
       corrected.
     - ``review`` paths A0D, A0E
   * - N6
     - A row-end marker after every pass would clear the backdrop or set
       ``m_axis_tlast`` before a window pass's pieces.
     - medium
     - Not in the RTL: the emitter starts a new backdrop sum when the row
       changes, and ``m_axis_tlast`` follows the path end. Text corrected.
     - ``review`` paths A0F, A10 (row 255, last row of the path)
   * - N7
     - The bound's carried rows missed a row whose last piece is first in its
       beat.
     - medium
     - The model already counted it; the interface's Row time text now says
       so.
     - ``review`` path A11; model test
   * - N8
     - A chunk dealt in the cycle of the lanes' cancel is lost.
     - medium
     - Not in the RTL: the cancel follows the close by one cycle, and no deal
       can meet it. Text corrected.
     - ``review`` paths A12, A13, A19 to A1C
   * - N9
     - After a close the release rule was not stated, and read literally
       gives half a piece per cycle.
     - low
     - The release point moves one column past the closing column. Text
       corrected.
     - ``review`` path A14 (cycles printed and bounded)
   * - N10
     - Remainders tied on start column must leave in list order.
     - low
     - Not in the RTL: the remainder queue is first-in first-out in deal
       order. Text corrected.
     - ``review`` paths A15, A16 (they may not be able to show a wrong order
       at the ports)
