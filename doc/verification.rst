Verification
============

The binner is verified at its ports by one self-checking testbench,
``binner_tb``, written from the Binner interface document. Each run resets
the block, waits for the table clear and plays one case that the reference
model has written (``make cases``): the beats, idle gaps, resets and drains of
the west port, and the words that the east port must send. In sign-off's
builds the testbench never looks inside the block.

The monitor compares every east word with the model, bit for bit, so every
row must leave in exact column order, also where many entries meet in one
column. It also checks each row's time against its bound (see Row time
below), the beat rules of ``m_axis_tkeep`` and ``m_axis_tlast``, that a valid
beat holds until it is taken, that ``s_axis_tready`` and ``m_axis_tvalid``
stay low during reset and the table clear, ``status_busy`` while a path is
held, the two sticky flags at the end of the run, and the rules of the
memory-test port. A watchdog ends a run that makes no progress.

You run the testbench with ``make bench``, which runs sign-off's lock, design
and bench checks, and the mutants and coverage with ``make mutants``.

``make clock-gates`` builds the same testbench with ``CLOCK_GATE_CHECK``
defined and runs its twelve runs. That part counts the rising edges of every
gated clock through the design's hierarchy and fails a run when one rises at
an edge after which ``status_busy`` is low (see Clocks in the specification).
Checking starts at the first reset, because the registers start at random
values. Sign-off's design check forbids such references, and its netlist and
mutant builds do not have these names, so its builds leave the part out.
``make clock-gates-selftest`` holds each gate enable high in a copy of the RTL
and requires a run to fail. The last runs gave these results.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - run
     - idle edges checked on the RTL
   * - ``workload``, ``edges``, ``passes``, ``label``, ``overflow``
     - 67 each (the 64 idle cycles that end every run, and the edges
       between the table clear and the first beat)
   * - ``random1``
     - 77
   * - ``random2`` (both seeds)
     - 71
   * - ``crowded +then=review``
     - 135
   * - ``reset``
     - 131
   * - ``mbist``
     - 349
   * - ``banks``
     - 2,215

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - enable held high
     - first failure
   * - ``ingress_clock_enable`` (ingress)
     - ``workload``, cycle 265: ``clk_ingress`` rose at an edge after which
       ``status_busy`` is low
   * - ``edge_table_clock_enable`` (edge table)
     - ``workload``, cycle 265: ``clk_edge_table`` rose at an edge after
       which ``status_busy`` is low
   * - ``sweep_gate_enable`` (sweep units and lanes)
     - ``workload``, cycle 265: ``clk_entry_sort`` rose at an edge after
       which ``status_busy`` is low

Runs
----

A run with ``+seed`` holds ``m_axis_tready`` high in a random 70% of the
cycles, or the share that ``+ready_percent`` gives, and leaves random gaps
between west beats. The others keep ``m_axis_tready`` high, so that every one
of their rows is held to its time bound.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - run
     - what it covers
   * - ``workload``
     - four paths of parallel edges, 22 rows each, whose middle rows carry
       512 pieces from 128 segments; prints ``FIGURE row_cycles``
   * - ``random1 +seed=1``
     - 20 paths of random outlines, lines, horizontal and vertical edges and
       grid-aligned edges in random bands, with idle gaps and drains
   * - ``random2 +seed=2``
     - the same with out-of-range widths and configuration beats after a
       segment
   * - ``random2 +seed=11 +ready_percent=25``
     - the same case with the receiver ready in a quarter of the cycles
   * - ``edges +seed=3``
     - horizontal, vertical, zero-length and tile-edge segments, one slope
       for each exponent, the band's limits and everything left of the band
   * - ``banks +seed=4``
     - three paths through one bank that reuse rows, back-to-back paths with
       different configurations, empty paths, the first path after reset;
       then out-of-range widths, reserved bits, several configuration beats,
       configuration after a segment, an empty path
   * - ``passes``
     - a survivor that ends in a row with nine entering segments, a barcode
       of 128 bars, two lines of text, shallow edges that cross three
       strokes in one row; prints the slow rows
   * - ``label``
     - a label typed in as outlines: five lines of text with glyphs from 6 to
       15.75 px tall, whose tiles often hold more than eight edges, a
       barcode of 60 bars with a rule under it, a rule 2 px high from column
       2 to 450 whose top and bottom edges have one key, and a filled tab
       with a serrated edge far left of the band, so that column -1 is
       crowded in eight rows; prints the rows with crowded columns or many
       entering segments
   * - ``crowded +then=review``
     - 64 entries, then 512, with a piece in one column of one row; ten long
       edges that crowd every column of a band 64 tiles wide and column -1;
       a row where entering, surviving and ending edges share the crowded
       columns 5 and 6; a box across the whole band, a rule 2 px thick and
       100 tiles wide, nine and eight entries in one column, the left column,
       and a crowded column with other pieces far to its right; then, after
       a reset of its own, the ``review`` case (see below)
   * - ``overflow +seed=7``
     - more than 512 stored segments in one path, with dropped segments that
       do not count
   * - ``reset +seed=8``
     - resets alone, during output and during input, and a beat offered in
       the first cycle after reset ends
   * - ``mbist``
     - ``mbist_en`` raised during the table clear, in mid-path and while the
       output drains, where it must be ignored; every macro port written and
       read with masks and slices; a read of each of selects 10 to 15 right
       after a read of a non-zero word, first in the cycle after the select
       changed (ignored, so the word stays) and then settled (zero); no
       transfer after the test until a reset; the same paths again after it

Sign-off allows twelve runs, so the paths of the former ``config`` case run
at the end of ``banks`` and those of the former ``order`` case in
``crowded``. The option ``+then=NAME`` plays a second case after the first
one has passed, from a reset of its own, which is how ``review`` runs.

Column-window review paths
--------------------------

The ``review`` case holds one directed path or more for each finding of the
column-window review (ids N1 to N10 of the Design review document), each
typed in as segments. A finding's case gives cycles inside the piece sort,
which the ports cannot set, so each path builds the entries, columns and pass
sizes of the case and leaves the timing to the block. The N3 paths run last,
because the run stops at its first failure.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - id
     - path IDs
     - path
   * - N1
     - ``A01``, ``A02``, ``A17``, ``A18``
     - eight survivors over columns 3 to 20 that end in row 20 (a last pass
       of eight entries, no verdict), then one vertical entry in column 0
       of row 21; the same with a ninth survivor in column 40 (a verdict of
       done); the next row's entry in column 3 and in column 25
   * - N2
     - ``A03``, ``A04``, ``A05``
     - (a) a band 8 tiles wide with nine entries whose first three rows lie
       right of it: nine entering, then nine survivors, without a chunk;
       (b) the same with one of them a vertical edge in column 0, the only
       chunk of the pass; (c) 300 survivors over columns 1 to 200 and nine
       vertical entries in column 0 of row 40, which close the window at
       column 0 early in a long pass
   * - N3
     - ``A06`` to ``A0A``
     - eight shallow edges across a band 512, 256 and 128 tiles wide
       (``A06`` to ``A08``), seven across 512 (``A09``) and eight across 64
       (``A0A``), all in row 0, then two vertical entries in row 1 and a
       later row
   * - N4
     - ``A0B``, ``A0C``
     - (a) eight vertical survivors in column 5 and an entry from column 5
       to 12 that starts there; (b) the same with eight more in column 12,
       so that the window pass from column 6 skips the eight that end in
       column 5 and closes again at 12
   * - N5
     - ``A0D``, ``A0E``
     - ten entering and no survivor (batches of 8 and 2), nine of them in
       column 2 and one from column 2 to 6, so the window pass from column 3
       carries one entry; four survivors and nine entering (a last batch of
       one) around the same crowded column
   * - N6
     - ``A0F``, ``A10``
     - nine vertical edges from the top of row 255 in column 3 and one from
       column 3 to 6, each with delta, in the path's last row; the same in
       row 100 with pieces of row 101 right behind it
   * - N7
     - ``A11``
     - rows 5, 10, 250 and 251 with 2, 3, 1 and 2 pieces, so row 10's last
       piece is first in its beat
   * - N8
     - ``A12``, ``A13``, ``A19`` to ``A1C``
     - nine vertical edges in column 0 over rows 60 to 62 (entering, then
       surviving); with three more in column 1 and ten in column 4; ten,
       eleven, twelve and sixteen in column 0
   * - N9
     - ``A14``
     - a column that fills up by eight edges a row to 100 entries beside 60
       edges of one piece; its rows are printed with their cycles and bound
   * - N10
     - ``A15``, ``A16``
     - two, then three entries from column 0 to 12 whose remainders tie at
       column 8, with vertical edges there that crowd it

A remainder tie of N10 can only show at the ports when a window closes at
the tie's column while one of the tied remainders is still to be dealt. By
the deal rule, the eight buffered chunks and that remainder then all have a
piece in the column before it, which is crowded as well. ``A15`` and ``A16``
set up the tie and the close, but they may not be able to show a wrong tie
order.

Results of the review paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make bench`` was first run on the RTL of commit 2bcf083 with these paths.
The run ``crowded +then=review`` failed at the first N3 path, and the eleven
other runs passed. To see every path, each was also written as a case of its
own by the generator's functions and run alone on the same testbench, built
from the same RTL outside sign-off:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - id
     - result on commit 2bcf083
   * - N1, N2, N4, N5, N6, N8, N10
     - every word equal to the model, every row within its bound, no hang
   * - N3
     - row 0 over its bound in four of five paths: 3,252 cycles against
       2,458 (band 512), 1,620 against 1,306 (256), 804 against 730 (128),
       2,932 against 2,170 (512, seven edges); the band of 64 took 396 of
       442, with the former lane term
   * - N7
     - within the bound, which already counted rows 250 and 251 for row 10
   * - N9
     - the crowded column of 16 to 156 entries took 68 to 431 cycles a row,
       at most 2.2 cycles for each piece, within every bound

The bound's former lane term assumed that the lanes stay busy for the
whole pass, which eight buffers of one chunk each do not give when eight
spans cross every column. The bound now counts, for each streaming pass, the
time that the piece sort's own rules give it, which the model finds by
stepping them (Binner interface, section Row time). With the new bounds
``make bench`` passes all twelve runs on the RTL of commit a2a2e60, and row 0
of the N3 paths, read from runs of the bench binary with one bound set to 1
at a time, takes the same cycles as before:

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 18 18 16

   * - path
     - edges
     - band
     - cycles
     - former bound
     - bound
   * - ``A06``
     - 8
     - 512
     - 3,252
     - 2,458
     - 3,429
   * - ``A07``
     - 8
     - 256
     - 1,620
     - 1,306
     - 1,797
   * - ``A08``
     - 8
     - 128
     - 804
     - 730
     - 981
   * - ``A09``
     - 7
     - 512
     - 2,932
     - 2,170
     - 3,109
   * - ``A0A``
     - 8
     - 64
     - 396
     - 442
     - 573

Each of these bounds is 177 cycles over the row's time. The own time of
row 1, whose first pieces the last beat of row 0 waits for, is 85 of them,
and ``Cp`` and ``Cr`` are most of the rest.

Row time
--------

For each row with pieces the model writes a bound into the case's rows file
(Binner interface, section Row time). The testbench measures every row in
every run, from the last beat of the path's previous row with pieces, or
from the header beat, to the beat with the row's last piece, and fails the
run when a row is over its bound. The bound is stated for ``m_axis_tready``
held high. In a run with ``+seed`` a row in whose time ``m_axis_tready`` fell
is counted and not checked, and the run prints how many rows it checked and
how many it could not. A run without ``+seed`` fails if any row was not
checked. The figure ``row_cycles`` is measured apart from this, as before,
from the first to the last beat of the workload's rows of 512 pieces.

Each run prints its slowest row, the row with the least margin, and, in
``passes``, ``label`` and ``crowded``, the rows with crowded columns, more
than eight entering segments or sorting passes, with their counts.

The check was seen to fail on a bad input: with the bounds of the workload's
rows file halved, ``workload`` failed at path 0, row 36 (641 cycles against
a bound of 412), on the bench binary of the run above.

Case files
----------

``tests/gen_cases.py`` writes four files for each case into
``tests/cases/``, each with a header line that names its generator:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - file
     - contents
   * - ``NAME.in.hex``
     - stimulus items: beats, idle gaps, resets and drains
   * - ``NAME.exp.hex``
     - the east words of each phase, with the path's last word marked
   * - ``NAME.status.hex``
     - the sticky flags at the end of the run: bit 0
       ``status_seg_overflow``, bit 2 ``status_config_error``; bit 1 is
       unused and zero
   * - ``NAME.rows.hex``
     - one line of 160 bits for each row with pieces, with its phase, path,
       counts and time bound; the fields are listed in the file's comment

Results on the RTL before the order change
------------------------------------------

The testbench and cases of this document were run with ``make bench`` on
the RTL of commit 2f3e6c7, which still leaves crowded rows in free order and
has ``status_order_overflow``. The bench does not build there, because its
port list has no ``status_order_overflow``. A copy of the testbench with that
port declared again was run with sign-off's design and bench checks in the
build folder. Nine runs passed and three failed, each on the first word that
left out of column order:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - run
     - first failure
   * - ``label``
     - row 30 of the second path, the 6 px text (four crowded columns): a
       piece of column 6 where the model has one of column 5
   * - ``crowded``
     - row 50 of the first path, 64 entries around column 100: a piece of
       column 100 where the model has one of column 99
   * - ``random1 +seed=1``
     - row 152 of the fourteenth path, the case's only crowded row: a piece
       of column 0 where the model has one of column -1

Every other row in those nine runs was within its bound, with at least 132
cycles to spare, and ``row_cycles`` was 265. These failures are what the
order change has to remove.

Mutants
-------

The last mutants run (``make mutants``, after the row time bound was
restated and every bench run passed) caught 26 of the 30 mutants of the
general draw and 19 of the 20 in control logic. Two more were proved
equivalent by sign-off and one set aside. Five survive. All five, and
``advance_by_three`` of an earlier draw, were checked against the RTL, and
none can change a port, so each stays listed with the reason below. The
fifth, ``u_merge.verdict_held`` stuck at 0, is new in this draw. It also
survives the eleven other runs with the former bounds, and there
``crowded +then=review`` fails at the same N3 row as without a mutant, so
the new bound did not lose it.

The one set aside is ``u_ingress.ingress_clock_enable`` stuck at 1, which
holds the ingress clock gate open. Sign-off sets it aside because it shows
only when the gate's test pin rises, and the score of the general draw
(26 of 30 against a bar of 26) counts on that. The analysis behind it is a
proof with a limit of 30 s of CPU time. In the ``make mutants`` runs of the
local CI runs ci13 to ci17 and of runs mut18 and mut18b (RTL a2a2e60) it
took 12.9 to 26.9 s, the longer times with two flow runs beside it; mut18,
at 4 jobs beside two ECO runs, took 13.1 s, and mut18b, at 8 jobs beside
the same, 19.4 s. In the CI run of commit 95c4336 the mutant was left a
survivor, most likely because the proof ran out of time, and the check
failed at 25 of 30.

No port shows this mutant, so no run of sign-off's own builds can catch it.
The clock gate check does (see above): with ``ingress_clock_enable`` held
high, ``workload`` fails at cycle 265, the first edge after the table clear.
Sign-off's mutant check cannot use that check, because its mutant builds are
flat and the gated clocks have no names there, and its design check forbids
the probes in its own builds. A ``make mutants`` run at 4 jobs on the RTL
with the check in place gave the same result as above: 26 of 30, 19 of 20,
the same five survivors, and this mutant set aside again after a proof of
19.2 s of its 30 s. The margin of the general draw is
therefore still one mutant, and it still depends on that proof ending within
its limit on the machine that runs it. Sign-off's ``patience`` setting does
not widen that limit: a mutants run with ``patience = 2`` in a scratch copy
of the configuration started its proofs with the same CPU limits of 20 and
30 s, so the setting was left out.

The figures above are the proof engine's own times. Its log and file dates
give the whole proof, reading and reduction of the model included. With
nothing else running on the machine, at 8 jobs (run mut20) the proof ran out
of time and the draw failed at 25 of 30, and at 4 jobs (run mut20b) it took
26 s from start to end, 17.8 s of them in the engine, and the draw passed.
Two sign-off runs with the release bars side by side at 7 jobs (run relprev)
failed at 25 of 30 in the same way. So CI runs ``make mutants`` alone, and
``make signoff`` runs its two sign-off runs one after the other at 4 jobs.
The margin is about 4 s of CPU time, and a slower or busier machine can
still lose the mutant.

To show that the runs reach each mutated condition, the twelve runs were
repeated once with probes on the internal signals, in a separate build that
is not part of the testbench. The last column gives what they counted. The
mutated build of sign-off was also run on a trial case with free-order rows
and the receiver ready in 10% and 25% of the cycles, and passed with each of
the five mutants on.

.. list-table::
   :header-rows: 1
   :widths: 20 52 28

   * - mutant
     - why no port shows it
     - reached by
   * - ``u_strip_emitter.new_row1`` stuck at 0
     - The flag matters only when the piece sort hands over two pieces of
       different rows in one cycle. The piece sort releases only from chunk
       buffers that carry its release tag. It deals the next row under the
       other tag, changes the deal tag only after the row is dealt, and
       switches the release tag only when no buffer of the old one is left.
       Both pieces of a pair therefore always come from one row. A row change
       inside an east beat falls between the held word and the next pair,
       where ``new_row0`` handles it.
     - 10 of the 12 runs, with 1,488 row changes at the second word of a
       beat in ``random2``; no pair across rows in any run
   * - ``u_piece_sort.advance_by_three`` with ``!release_overflow`` stuck at 1
       (an earlier draw, on the RTL before the window passes)
     - This survivor belongs to the RTL before the window passes, which had
       free-order rows; ``release_overflow`` is gone and the current draw does
       not hold the mutant. The mutant moved the release window by three
       columns in a cycle of a free-order row that released nothing and had no
       head in the window.
       In free order the window decides nothing. Pieces are picked from every
       buffer of the row in deal order and are ready as soon as a lane has
       cut them, so the window only feeds itself. It is set back to columns
       -1 to 2 at the next row switch or path marker, before any release in
       column order.
     - ``order`` (now in ``crowded``), the free-order row with pieces far to
       the right: 7 cycles
   * - ``u_piece_sort.buffer_produced`` never reset
     - After a reset a buffer's count of cut pieces can be stale. The buffer
       is empty, because its valid bit is reset, and no lane holds a chunk for
       it, because the lanes are reset. The count is read only for a valid
       buffer or for a piece written into it, and both follow a deal into
       that buffer, which clears the count at the same edge.
     - ``reset``: both resets during traffic leave counts that are not zero;
       every run from power-up, since mutant runs start registers at all
       ones
   * - ``u_piece_sort.range_horizontal`` never reset
     - The register loads on every edge together with ``range_valid``, which
       is reset, and it is read only while ``range_valid`` is high. The piece
       sort's clock gate is open during reset, so the first edge of a reset
       loads it from a stage that is already reset.
     - every run from power-up, where it starts at one
   * - ``u_edge_table.seg_store_1_read`` with ``~fill_bank_q`` stuck at 1
     - While bank 1 fills, every walker read of bank 0 also reads
       ``seg_store_1`` at the ingress address, or writes through when the
       ingress writes in that cycle. The stored words are the same, and only
       the macro's output register differs. The walker uses that output two
       edges after its own read, and the banks swap only while the walker is
       idle, so it never takes a word that it did not read itself. The memory
       test uses the output only after its own read, and a test starts only
       while ``status_busy`` is low, when the walker reads nothing.
     - every run, 61 times in ``passes`` with an ingress write in the same
       cycle
   * - ``u_merge.verdict_held`` stuck at 0 where it holds its own value
     - Sign-off ties the register to 0 only in its hold term, so a verdict
       that is not taken at once is still held for exactly one cycle. It is
       lost only if the merge cannot take it in the next cycle either, and
       that never happens. Take ``t`` as the cycle of the pass's last select.
       ``ROW_END`` sends the marker at ``t + 2`` at the earliest, and the
       intake and the stream buffer take six more cycles, so the verdict
       comes at ``t + 8`` or later. The write pipeline is empty at ``t + 6``,
       so the merge is in ``VERDICT`` from ``t + 7`` (earlier in a window
       pass, which writes nothing). The rotation of a batch of ``b`` entries
       ends at ``t + 10 - b``, and a batch of none needs no rotation. The
       merge can therefore act at ``t + 9`` at the latest, one cycle after
       the earliest verdict, and only when ``b = 1``. A stall on stream
       credits or in the deal delays the marker or the verdict, never the
       merge's own wait.
     - 22 of the 621 verdicts of the twelve runs come one cycle before the
       rotation ends, each in a pass with ``b = 1`` (7 of them replays), in
       ``random2``, ``banks``, ``passes``, ``label`` and
       ``crowded +then=review``. None is held for a second cycle and none
       comes before ``VERDICT``. With the register stuck at 0 in full, in a
       copy of the RTL, those five runs hang.
