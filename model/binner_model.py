# Binner reference model

import sys
from dataclasses import dataclass, field

TILE = 64
ROWS = 256
BAND_HEIGHT = ROWS * TILE
MAX_WIDTH = 512
MAX_RECORDS = 512
FINE = 16
COLUMN_FINE = TILE * FINE
SAT_LOW = -(1 << 21)
SAT_HIGH = (1 << 21) - 1
OPEN_PER_COLUMN = 8
BATCH = 8

# Row time bound, in cycles of clk
LANES = 4
ROW_WALK = 3
PASS_OVERHEAD = 12
ROW_OVERHEAD = 64

# Piece sort rules that set its timing
CHUNK_COLUMNS = 8
BUFFERS = 8
REMAINDERS = 8
LANE_CYCLES = 2
PIECE_LATENCY = 7
RELEASE_WIDTH = 2

# Stimulus item kinds, as coded in bits [71:68] of a stimulus line
BEAT = 0
IDLE = 1
RESET = 2
DRAIN = 3
END = 15


# Arithmetic steps

def sat(value):
    return max(SAT_LOW, min(SAT_HIGH, value))


def adv(m, e, d):
    return (m * d * 4 ** e + (1 << 22)) >> 23


def cross(n, m, e, span):
    return min((n << 23) // (m * 4 ** e), span)


def slope(dx, dy):
    if dx == 0:
        return 0, 0, 0
    size = abs(dx)
    for e in range(16):
        shift = 27 - 2 * e
        if shift >= 0:
            m = (size << shift) // dy
        else:
            m = size // (dy << -shift)
        if m < 1 << 15:
            return (1 if dx < 0 else 0), e, m
    raise ValueError("no exponent fits")


def slope_field(negative, e, m):
    return negative << 19 | e << 15 | m


def slope_parts(field):
    return field >> 19 & 1, field >> 15 & 15, field & 0x7FFF


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Configuration

@dataclass(frozen=True)
class Config:
    band_row: int = 0
    band_col: int = 0
    width: int = MAX_WIDTH
    fill_rule: int = 0
    path_id: int = 0


def decode_config(tdata):
    width = tdata >> 20 & 0x3FF
    error = width == 0 or width > MAX_WIDTH
    if error:
        width = MAX_WIDTH
    config = Config(band_row=tdata & 0x3FF,
                    band_col=tdata >> 10 & 0x3FF,
                    width=width,
                    fill_rule=tdata >> 30 & 1,
                    path_id=tdata >> 32 & 0xFFFF)
    return config, error


def encode_config(band_row=0, band_col=0, width=MAX_WIDTH, fill_rule=0, path_id=0, reserved=0):
    return (band_row & 0x3FF | (band_col & 0x3FF) << 10 | (width & 0x3FF) << 20
            | (fill_rule & 1) << 30 | (path_id & 0xFFFF) << 32 | reserved)


def encode_segment(x0, y0, x1, y1):
    return x0 & 0xFFFF | (y0 & 0xFFFF) << 16 | (x1 & 0xFFFF) << 32 | (y1 & 0xFFFF) << 48


# Segment processing

@dataclass(frozen=True)
class Record:
    row: int
    xtop: int
    ytop: int
    ybot: int
    slope: int
    negative: int

    def word(self):
        return (self.xtop & 0x3FFFFF | self.ytop << 22 | self.ybot << 28
                | self.slope << 43 | self.negative << 63)


def ingest(tdata, config):
    x0 = (tdata & 0xFFFF) - TILE * config.band_col
    y0 = (tdata >> 16 & 0xFFFF) - TILE * config.band_row
    x1 = (tdata >> 32 & 0xFFFF) - TILE * config.band_col
    y1 = (tdata >> 48 & 0xFFFF) - TILE * config.band_row

    # drop zero length
    if (x0, y0) == (x1, y1):
        return None

    # orient top-down
    if y0 < y1:
        xtop, ytop, xbot, ybot, negative = x0, y0, x1, y1, 0
    else:
        xtop, ytop, xbot, ybot, negative = x1, y1, x0, y0, 1

    # drop outside the band
    if y0 == y1:
        if y0 < 0 or y0 >= BAND_HEIGHT:
            return None
    elif ybot <= 0 or ytop >= BAND_HEIGHT:
        return None
    if min(x0, x1) >= TILE * config.width:
        return None

    # horizontal record
    if y0 == y1:
        left = min(x0, x1)
        return Record(row=y0 >> 6, xtop=FINE * left, ytop=y0 & 63, ybot=y0,
                      slope=max(x0, x1) - left, negative=0)

    # slope and top clip
    sign, e, m = slope(xbot - xtop, ybot - ytop)
    x = FINE * xtop
    if ytop < 0:
        step = adv(m, e, -ytop)
        x = sat(x - step if sign else x + step)
        ytop = 0
    ybot = min(ybot, BAND_HEIGHT)
    return Record(row=ytop >> 6, xtop=x, ytop=ytop & 63, ybot=ybot,
                  slope=slope_field(sign, e, m), negative=negative)


# Row entries

@dataclass(frozen=True)
class Entry:
    slope: int
    xleft: int
    negative: int
    ya: int
    ybot: int
    arrival: int

    def word(self):
        return (self.slope | (self.xleft & 0x3FFFFF) << 20 | self.negative << 42
                | self.ya << 43 | self.ybot << 49)


def key(entry):
    return entry.xleft >> 2


def row_bottom(entry, row):
    return min(entry.ybot - TILE * row, TILE)


def is_horizontal(entry, row):
    return entry.ya == row_bottom(entry, row)


def enter(record, arrival):
    entry = Entry(slope=record.slope, xleft=record.xtop, negative=record.negative,
                  ya=record.ytop, ybot=record.ybot, arrival=arrival)
    sign, e, m = slope_parts(record.slope)
    if is_horizontal(entry, record.row) or not sign:
        return entry
    span = row_bottom(entry, record.row) - entry.ya
    return Entry(slope=entry.slope, xleft=sat(entry.xleft - adv(m, e, span)),
                 negative=entry.negative, ya=entry.ya, ybot=entry.ybot, arrival=arrival)


def survives(entry, row):
    return entry.ybot > TILE * row + TILE


def advance(entry, row):
    sign, e, m = slope_parts(entry.slope)
    xleft = entry.xleft
    if m:
        if sign:
            xleft = sat(xleft - adv(m, e, row_bottom(entry, row + 1)))
        else:
            xleft = sat(xleft + adv(m, e, TILE - entry.ya))
    return Entry(slope=entry.slope, xleft=xleft, negative=entry.negative, ya=0,
                 ybot=entry.ybot, arrival=entry.arrival)


# List order

def sort_survivors(survivors):
    entries = list(survivors)
    if all(key(a) <= key(b) for a, b in zip(entries, entries[1:])):
        return entries, 0

    # bubble passes until one swaps nothing; that pass is counted too
    passes = 0
    swapped = True
    while swapped:
        passes += 1
        swapped = False
        for i in range(len(entries) - 1):
            if key(entries[i]) > key(entries[i + 1]):
                entries[i], entries[i + 1] = entries[i + 1], entries[i]
                swapped = True
    return entries, passes


def merge(survivors, entering):
    # sorted() is stable: survivors first on equal keys, entering ones by arrival
    return sorted(survivors + entering, key=key)


# Pieces

@dataclass(frozen=True)
class Piece:
    column: int
    entry_x: int
    entry_y: int
    exit_x: int
    exit_y: int
    negative: int
    delta: int


def row_span(entry, row):
    ya = entry.ya
    yb = row_bottom(entry, row)
    if ya == yb:
        xlo = entry.xleft
        return xlo, xlo + FINE * (entry.slope & 0x3FFFF), ya, yb
    sign, e, m = slope_parts(entry.slope)
    other = sat(entry.xleft + adv(m, e, yb - ya))
    if sign:
        return other, entry.xleft, ya, yb
    return entry.xleft, other, ya, yb


def column_range(xlo, xhi, width):
    first = xlo // COLUMN_FINE
    last = (xhi - 1) // COLUMN_FINE if xhi > xlo else first
    if first >= width:
        return None
    return max(first, -1), min(max(last, -1), width - 1)


def piece_x(x, column):
    if column < 0:
        return 0
    return x // FINE - TILE * column


def cut(entry, row, width):
    xa, xb, ya, yb = row_span(entry, row)
    horizontal = ya == yb
    xlo, xhi = min(xa, xb), max(xa, xb)
    columns = column_range(xlo, xhi, width)
    if columns is None:
        return []
    first, last = columns
    sign, e, m = slope_parts(entry.slope)
    negative_slope = sign and not horizontal
    span = yb - ya
    delta_column = None
    if ya == 0 and not horizontal:
        if not negative_slope:
            delta_column = first
        elif xa <= COLUMN_FINE * width:
            delta_column = last

    pieces = []
    for column in range(first, last + 1):
        right = COLUMN_FINE * column + COLUMN_FINE
        left = right - COLUMN_FINE if column >= 0 else None
        if horizontal:
            entry_point = (xlo if left is None else max(xlo, left), ya)
            exit_point = (min(xhi, right), ya)
        elif not negative_slope:
            if left is None or xa >= left:
                entry_point = (xa, ya)
            else:
                entry_point = (left, ya + cross(left - xa, m, e, span))
            if xb <= right:
                exit_point = (xb, yb)
            else:
                exit_point = (right, ya + cross(right - xa, m, e, span))
        else:
            if xa <= right:
                entry_point = (xa, ya)
            else:
                entry_point = (right, ya + cross(xa - right, m, e, span))
            if left is None or xb >= left:
                exit_point = (xb, yb)
            else:
                exit_point = (left, ya + cross(xa - left, m, e, span))
        pieces.append(Piece(column=column,
                            entry_x=piece_x(entry_point[0], column), entry_y=entry_point[1],
                            exit_x=piece_x(exit_point[0], column), exit_y=exit_point[1],
                            negative=entry.negative, delta=int(column == delta_column)))
    return pieces


# Output words

def header_word(config):
    return (config.path_id | config.band_row << 16 | config.band_col << 26
            | (config.width & 0x1FF) << 36 | config.fill_rule << 46 | 1 << 63)


def piece_word(piece, backdrop, row):
    return (piece.entry_x | piece.entry_y << 7 | piece.exit_x << 14 | piece.exit_y << 21
            | piece.negative << 28 | piece.delta << 29 | (backdrop & 0x7FF) << 30
            | row << 41 | max(piece.column, 0) << 49 | int(piece.column < 0) << 58)


def add_backdrop(pieces):
    running = 0
    pending = 0
    previous = None
    result = []
    for piece in pieces:
        if piece.column != previous:
            running += pending
            pending = 0
            previous = piece.column
        result.append((piece, running))
        if piece.delta:
            pending += -1 if piece.negative else 1
    return result


@dataclass
class OutputWord:
    word: int
    last: bool = False


@dataclass
class RowStats:
    row: int
    pieces: int
    survivors: int
    entering: int
    batches: int
    sorting_passes: int
    crowded: int
    chunks: int
    segments_with_pieces: int
    max_pieces_per_segment: int
    min_pieces_per_segment: int
    streaming_passes: int = 1
    work: int = 0
    skipped: int = 0
    carried: int = 0
    bound: int = 0


@dataclass
class PathResult:
    config: Config
    words: list
    rows: list
    phase: int = 0
    index: int = 0

    def rows_with_pieces(self):
        return [row for row in self.rows if row.pieces]


# Sweep

def order_row(row, entries, width):
    pieces = []
    for position, entry in enumerate(entries):
        for piece in cut(entry, row, width):
            pieces.append((piece.column, position, piece))
    pieces.sort(key=lambda item: item[:2])
    return [piece for _, _, piece in pieces]


def crowded_columns(pieces):
    counts = {}
    for piece in pieces:
        counts[piece.column] = counts.get(piece.column, 0) + 1
    return sum(count > OPEN_PER_COLUMN for count in counts.values())


# Piece sort timing

@dataclass
class Chunk:
    position: int
    pieces: list
    freed: int = -1


def next_chunk(remainders, stream, taken, arrived, last_first):
    # Leftmost of the remainder head and the next entry, the remainder first on a tie.  Without the next
    # entry a remainder still goes when it starts at or left of the last entry taken, since the list is
    # in start order.  Returns (start, last, position, from remainders), None when nothing is left, or
    # False when the next start is not known yet.
    remainder = remainders[0] if remainders else None
    if taken < len(stream) and taken >= arrived:
        if remainder is not None and remainder[0] <= last_first:
            return remainder + (True,)
        return False
    entry = stream[taken] if taken < len(stream) else None
    if entry is not None and entry[0] is None:
        return False
    if remainder is not None and (entry is None or remainder[0] <= entry[0]):
        return remainder + (True,)
    if entry is None:
        return None
    return entry + (False,)


def sort_pass(spans, window=None, released=None):
    # Step one streaming pass through the piece sort by its stated rules: entry i of the list arrives
    # in cycle i, one chunk is dealt per cycle to a free lane with a free buffer, and two pieces leave
    # per cycle.  spans holds (first, last) columns per list entry, or None without a piece in the
    # row.  Returns the pass's cycles, the close column or None, and whether a piece right of it was
    # dropped.  The pieces that leave are appended to released as (column, position).
    stream = []
    for position, span in enumerate(spans):
        if span is None or (window is not None and span[1] < window):
            stream.append((None, None, position))
        elif window is not None:
            stream.append((max(span[0], window), span[1], position))
        else:
            stream.append((span[0], span[1], position))

    lanes = [0] * LANES
    buffers = []
    remainders = []
    taken = 0
    last_first = -1
    closed = None
    dropped = False
    last_release = -1
    cycle = 0
    while True:
        arrived = min(cycle + 1, len(stream))
        buffers = [chunk for chunk in buffers if chunk.freed < 0 or chunk.freed > cycle]
        held = [chunk for chunk in buffers if chunk.freed < 0]
        upcoming = next_chunk(remainders, stream, taken, arrived, last_first)

        # Close the window when every buffer waits at the next chunk's column
        closing = False
        if closed is None and upcoming and len(held) == BUFFERS:
            column = upcoming[0]
            if all(chunk.pieces[0][0] == column and chunk.pieces[0][1] <= cycle for chunk in held):
                closed = column
                closing = True
                for chunk in held:
                    dropped = dropped or len(chunk.pieces) > 1
                    del chunk.pieces[1:]
                lanes = [cycle + 2] * LANES

        # Release the two smallest heads that are ready and not ahead of the dealer
        for _ in range(RELEASE_WIDTH if not closing else 0):
            heads = [chunk for chunk in buffers if chunk.freed < 0]
            if not heads:
                break
            chunk = min(heads, key=lambda item: (item.pieces[0][0], item.position))
            column, ready = chunk.pieces[0]
            if ready > cycle:
                break
            if closed is None and upcoming is False:
                break
            if closed is None and upcoming and upcoming[0] <= column:
                break
            chunk.pieces.pop(0)
            last_release = cycle
            if released is not None:
                released.append((column, chunk.position))
            if not chunk.pieces:
                chunk.freed = cycle + 1

        # Skip what lies right of the close column
        if closed is not None:
            if remainders and remainders[0][0] != closed:
                remainders.pop(0)
                dropped = True
            if taken < arrived and stream[taken][0] is not None and stream[taken][0] != closed:
                taken += 1
                dropped = True

        # Drop an entry without a piece in the pass, or deal the next chunk
        if taken < arrived and stream[taken][0] is None:
            taken += 1
        else:
            upcoming = next_chunk(remainders, stream, taken, arrived, last_first)
            lane = min(range(LANES), key=lambda index: lanes[index])
            held = [chunk for chunk in buffers if chunk.freed < 0 or chunk.freed > cycle]
            beyond = closed is not None and upcoming and upcoming[0] != closed
            if upcoming and not beyond and lanes[lane] <= cycle and len(held) < BUFFERS:
                start, last, position, from_remainders = upcoming
                needs_remainder = closed is None and last >= start + CHUNK_COLUMNS
                if from_remainders or not needs_remainder or len(remainders) < REMAINDERS:
                    if from_remainders:
                        remainders.pop(0)
                    else:
                        taken += 1
                        last_first = start
                    columns = min(CHUNK_COLUMNS, last - start + 1)
                    if closed is not None:
                        dropped = dropped or columns > 1
                        columns = 1
                    lanes[lane] = cycle + LANE_CYCLES * columns
                    buffers.append(Chunk(position, [(start + index, cycle + PIECE_LATENCY + LANE_CYCLES * index)
                                                    for index in range(columns)]))
                    if needs_remainder:
                        remainders.append((start + CHUNK_COLUMNS, last, position))
                        remainders.sort(key=lambda item: item[:1] + item[2:])

        if taken == len(stream) and not remainders and not buffers:
            return max(len(stream), last_release + 1), closed, dropped
        cycle += 1
        assert cycle < 1 << 22, "piece sort stepping made no progress"


def row_work(survivors, entering, sorting_passes, spans):
    # sorting passes, batch passes, then the streaming pass and the window passes that it needs
    batches = -(-entering // BATCH)
    sorting = sorting_passes * (survivors + PASS_OVERHEAD)
    merging = sum(survivors + BATCH * k + PASS_OVERHEAD for k in range(1, batches))
    streaming = 0
    passes = 0
    window = None
    while True:
        cycles, closed, dropped = sort_pass(spans, window)
        streaming += max(survivors + entering, cycles) + PASS_OVERHEAD
        passes += 1
        if not dropped:
            return sorting + merging + streaming, passes
        window = closed + 1


def bound_rows(rows):
    # Rows without pieces send nothing, so their time falls to the next row with pieces.  The path's
    # last beat waits for the path end, which follows the walk of the remaining rows, so the last row
    # with pieces carries them like a row of its own.  The emitter holds each beat until the next beat
    # is formed, so a row's last beat also waits for every row that holds a piece up to the end of the
    # next beat: three pieces when the row's last piece is first in its beat, else two.
    previous = -1
    waiting = 0
    measured = []
    for row in rows:
        if not row.pieces:
            waiting += row.work
            continue
        row.skipped = row.row - previous - 1
        row.bound = ROW_WALK * row.skipped + waiting + row.work + ROW_OVERHEAD
        waiting = 0
        previous = row.row
        measured.append(row)
    if not measured:
        return
    measured[-1].bound += ROW_WALK * (ROWS - 1 - previous) + waiting + ROW_OVERHEAD

    ends = []
    total = 0
    for row in measured:
        total += row.pieces
        ends.append(total)
    own = [row.bound for row in measured]
    for index, row in enumerate(measured):
        last_piece = ends[index] - 1
        needed = 2 * (last_piece // 2) + 3
        following = index + 1
        while following < len(measured) and ends[following - 1] <= needed:
            following += 1
        row.carried = following - index - 1
        row.bound += sum(own[index + 1:following])


def sweep(config, records):
    by_row = [[] for _ in range(ROWS)]
    for arrival, record in enumerate(records):
        by_row[record.row].append(enter(record, arrival))

    words = [OutputWord(header_word(config))]
    stats = []
    listed = []
    for row in range(ROWS):
        survivors = [advance(entry, row - 1) for entry in listed if survives(entry, row - 1)]
        survivors, passes = sort_survivors(survivors)
        entering = by_row[row]
        listed = merge(survivors, entering)
        if not listed:
            continue

        pieces = order_row(row, listed, config.width)
        for piece, backdrop in add_backdrop(pieces):
            words.append(OutputWord(piece_word(piece, backdrop, row)))

        cuts = [cut(entry, row, config.width) for entry in listed]
        spans = [(parts[0].column, parts[-1].column) if parts else None for parts in cuts]
        touched = [len(parts) for parts in cuts if parts]
        chunks = sum(-(-count // CHUNK_COLUMNS) for count in touched)
        crowded = crowded_columns(pieces)
        work, streaming_passes = row_work(len(survivors), len(entering), passes, spans)
        assert streaming_passes <= 1 + crowded
        stats.append(RowStats(row=row, pieces=len(pieces), survivors=len(survivors),
                              entering=len(entering), batches=-(-len(entering) // BATCH),
                              sorting_passes=passes, crowded=crowded, chunks=chunks,
                              segments_with_pieces=len(touched),
                              max_pieces_per_segment=max(touched, default=0),
                              min_pieces_per_segment=min(touched, default=0),
                              streaming_passes=streaming_passes, work=work))
    words[-1].last = True
    bound_rows(stats)
    return PathResult(config=config, words=words, rows=stats)


# Stream of items

# Bit 1 of the status word stays zero, so the other flags keep their bit positions
@dataclass
class Status:
    seg_overflow: bool = False
    config_error: bool = False

    def word(self):
        return int(self.seg_overflow) | int(self.config_error) << 2


@dataclass
class Result:
    phases: list = field(default_factory=lambda: [[]])
    paths: list = field(default_factory=list)
    status: Status = field(default_factory=Status)


class Binner:
    def __init__(self):
        self.result = Result()
        self.reset()

    def reset(self):
        self.config = Config()
        self.records = []
        self.segment_seen = False
        self.result.status = Status()

    def beat(self, tdata, tuser, tlast):
        status = self.result.status
        if tuser:
            if self.segment_seen:
                status.config_error = True
            else:
                self.config, error = decode_config(tdata)
                status.config_error |= error
        else:
            self.segment_seen = True
            record = ingest(tdata, self.config)
            if record is not None:
                if len(self.records) < MAX_RECORDS:
                    self.records.append(record)
                else:
                    status.seg_overflow = True
        if tlast:
            path = sweep(self.config, self.records)
            path.phase = len(self.result.phases) - 1
            path.index = sum(other.phase == path.phase for other in self.result.paths)
            self.result.phases[-1].extend(path.words)
            self.result.paths.append(path)
            self.records = []
            self.segment_seen = False

    def item(self, kind, value=0):
        if kind == BEAT:
            self.beat(value & (1 << 64) - 1, value >> 64 & 1, value >> 65 & 1)
        elif kind == RESET:
            self.result.phases.append([])
            self.reset()


def run(items):
    binner = Binner()
    for kind, value in items:
        if kind == END:
            break
        binner.item(kind, value)
    return binner.result


# Files

def stimulus_line(kind, value=0):
    return f"{kind << 68 | value:018x}"


def read_stimulus(path):
    items = []
    with open(path) as file:
        for line in file:
            text = line.split("//")[0].strip()
            if not text:
                continue
            number = int(text, 16)
            items.append((number >> 68, number & (1 << 68) - 1))
    return items


def expected_lines(result):
    lines = []
    for index, phase in enumerate(result.phases):
        for output in phase:
            lines.append(f"{output.last << 64 | output.word:017x}")
        if index < len(result.phases) - 1:
            lines.append(f"{1 << 66:017x}")
    lines.append(f"{1 << 67:017x}")
    return lines


def main(arguments):
    if len(arguments) != 1:
        print("usage: binner_model.py STIMULUS.in.hex", file=sys.stderr)
        return 2
    result = run(read_stimulus(arguments[0]))
    for line in expected_lines(result):
        print(line)
    print(f"// status {result.status.word():04x}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
