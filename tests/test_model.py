# Binner reference model tests

import filecmp
import math
import os
import random
import sys
from fractions import Fraction

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))
sys.path.insert(0, HERE)
import binner_model as model  # noqa: E402
import gen_cases  # noqa: E402

CASE_NAMES = list(gen_cases.CASES)
CASE_SUFFIXES = (".in.hex", ".exp.hex", ".status.hex", ".rows.hex")


# Helpers

def path_items(segments, config=None, last=True):
    items = []
    if config is not None:
        tlast = int(last and not segments)
        items.append((model.BEAT, model.encode_config(**config) | 1 << 64 | tlast << 65))
    for index, segment in enumerate(segments):
        tlast = int(last and index == len(segments) - 1)
        items.append((model.BEAT, model.encode_segment(*segment) | tlast << 65))
    return items


def field(word, low, bits):
    return word >> low & (1 << bits) - 1


def decode(word):
    # (row, column, entry x, entry y, exit x, exit y, winding bit, delta, backdrop)
    column = -1 if field(word, 58, 1) else field(word, 49, 9)
    return (field(word, 41, 8), column, field(word, 0, 7), field(word, 7, 7), field(word, 14, 7),
            field(word, 21, 7), field(word, 28, 1), field(word, 29, 1), model.signed(field(word, 30, 11), 11))


def pieces(segments, **config):
    result = model.run(path_items(segments, config or None))
    words = result.phases[0]
    assert words[0].word >> 63 == 1
    assert all(field(output.word, 59, 5) == 0 for output in words[1:])
    return [decode(output.word) for output in words[1:]]


def single_path(segments, **config):
    result = model.run(path_items(segments, config or None))
    assert len(result.paths) == 1
    return result, result.paths[0]


# Segment processing

def test_orientation_and_winding():
    # dx = 190, dy = 125: e = 7 and m = floor(190 * 8192 / 125) = 12451
    record = model.ingest(model.encode_segment(200, 130, 10, 5), model.Config())
    assert record == model.Record(row=0, xtop=160, ytop=5, ybot=130, slope=12451 | 7 << 15, negative=1)
    down = pieces([(10, 5, 200, 130)])

    # row 0: 160 + adv(59) = 160 + round(1434.88) = 1595; edge x = 1024 at 5 + floor(864 * 512 / 12451) = 40
    # row 1: 1595 + round(1556.375) = 3151; edges 2048 and 3072 at floor(453 * 512 / 12451) = 18 and 60
    # row 2: 3151 + round(48.64) = 3200, the bottom end at x = 200, 8 u into column 3
    assert down == [
        (0, 0, 10, 5, 64, 40, 0, 0, 0), (0, 1, 0, 40, 35, 64, 0, 0, 0),
        (1, 1, 35, 0, 64, 18, 0, 1, 0), (1, 2, 0, 18, 64, 60, 0, 0, 1), (1, 3, 0, 60, 4, 64, 0, 0, 1),
        (2, 3, 4, 0, 8, 2, 0, 1, 0),
    ]
    up = pieces([(200, 130, 10, 5)])
    assert up == [piece[:6] + (1, piece[7], -piece[8]) for piece in down]


@pytest.mark.parametrize("segment, config, kept", [
    ((500, 500, 500, 500), {}, False),
    ((10, 0, 10, 0), dict(band_row=1), False),
    ((10, 0, 20, 64), dict(band_row=1), False),
    ((10, 0, 20, 65), dict(band_row=1), True),
    ((10, 63, 20, 63), dict(band_row=1), False),
    ((10, 64, 20, 64), dict(band_row=1), True),
    ((10, 16447, 20, 16447), dict(band_row=1), True),
    ((10, 16448, 20, 16448), dict(band_row=1), False),
    ((10, 16448, 20, 17000), dict(band_row=1), False),
    ((10, 16447, 20, 17000), dict(band_row=1), True),
    ((256, 0, 900, 64), dict(width=4), False),
    ((255, 0, 900, 64), dict(width=4), True),
    ((900, 0, 256, 64), dict(width=4), False),
    ((256, 5, 256, 64), dict(width=4), False),
    ((256, 5, 300, 5), dict(width=4), False),
    ((300, 5, 255, 5), dict(width=4), True),
])
def test_drops(segment, config, kept):
    record = model.ingest(model.encode_segment(*segment), model.Config(**config))
    assert (record is not None) == kept


def test_top_clip():
    # slope 1 (m = 8192, e = 7) clipped by 64 u: xtop = 0 + adv(64) = 1024
    record = model.ingest(model.encode_segment(0, 0, 128, 128), model.Config(band_row=1))
    assert (record.row, record.xtop, record.ytop, record.ybot) == (0, 1024, 0, 64)
    assert pieces([(0, 0, 128, 128)], band_row=1) == [(0, 1, 0, 0, 64, 64, 0, 1, 0)]

    # negative slope: xtop = 2048 - 1024, entering xleft = 1024 - 1024 = 0, delta on the last piece
    record = model.ingest(model.encode_segment(128, 0, 0, 128), model.Config(band_row=1))
    assert (record.xtop, record.negative, record.slope >> 19) == (1024, 0, 1)
    assert model.enter(record, 0).xleft == 0
    assert pieces([(128, 0, 0, 128)], band_row=1) == [(0, 0, 64, 0, 0, 64, 0, 1, 0)]

    # slope 1.52 clipped by 5 u: 16 * 10 + round(121.59) = 282
    record = model.ingest(model.encode_segment(10, 59, 200, 184), model.Config(band_row=1))
    assert (record.xtop, record.ytop, record.ybot) == (282, 0, 120)


def test_bottom_clip():
    record = model.ingest(model.encode_segment(100, 16000, 100, 20000), model.Config())
    assert (record.row, record.ytop, record.ybot) == (250, 0, 16384)
    rows = [piece[0] for piece in pieces([(100, 16000, 100, 20000)])]
    assert rows == list(range(250, 256))


def test_left_column():
    # wholly left of the band: one piece in column -1 with x = 0
    # crossing X = 0 at slope 1: xa = -512, the edge at cross(512) = 32
    # dy = 1 from X = -64 to 0: ends exactly on the band edge, so column -1 only
    got = pieces([(14, 10, 44, 40), (32, 64, 96, 128), (0, 200, 64, 201), (1, 300, 1, 360)], band_col=1)
    assert got == [
        (0, -1, 0, 10, 0, 40, 0, 0, 0),
        (1, -1, 0, 0, 0, 32, 0, 1, 0), (1, 0, 0, 32, 32, 64, 0, 0, 1),
        (3, -1, 0, 8, 0, 9, 0, 0, 0),
        (4, -1, 0, 44, 0, 64, 0, 0, 0), (5, -1, 0, 0, 0, 40, 0, 1, 0),
    ]
    words = model.run(path_items([(14, 10, 44, 40)], dict(band_col=1))).phases[0]
    assert field(words[1].word, 58, 1) == 1 and field(words[1].word, 49, 9) == 0


def test_right_limit():
    # slope 200 / 64 (m = 25600, e = 7); the edge at R = 4096 is crossed cross(896) = floor(17.92) = 17 u down
    # the upward one has xa = 6400 beyond 1024 * width, so none of its pieces carries the delta
    got = pieces([(200, 0, 400, 64), (400, 70, 200, 134)], width=4)
    assert got == [
        (0, 3, 8, 0, 64, 17, 0, 1, 0),
        (1, 3, 64, 52, 26, 64, 0, 0, 0),
        (2, 3, 26, 0, 8, 6, 0, 1, 0),
    ]

    # the same upward edge with its top end exactly on the band's right edge keeps the delta
    got = pieces([(256, 0, 192, 64)], width=4)
    assert got == [(0, 3, 64, 0, 0, 64, 0, 1, 0)]


def test_tile_edges():
    # a vertical on a column edge belongs to the column on its right
    assert pieces([(64, 10, 64, 20), (63, 30, 63, 40)]) == [
        (0, 0, 63, 30, 63, 40, 0, 0, 0), (0, 1, 0, 10, 0, 20, 0, 0, 0)]

    # ending exactly on a column edge does not touch the next column; slope 2 meets x = 64 at y = 32
    assert pieces([(0, 0, 128, 64)]) == [(0, 0, 0, 0, 64, 32, 0, 1, 0), (0, 1, 0, 32, 64, 64, 0, 0, 1)]

    # corner to corner of one tile, both ways
    assert pieces([(1024, 2560, 1088, 2624)]) == [(40, 16, 0, 0, 64, 64, 0, 1, 0)]
    assert pieces([(1088, 2560, 1024, 2624)]) == [(40, 16, 64, 0, 0, 64, 0, 1, 0)]

    # a segment ending on a row edge leaves no piece in the row below
    assert [piece[0] for piece in pieces([(10, 32, 10, 128)])] == [0, 1]

    # shortest segments
    assert pieces([(320, 2048, 320, 2049)]) == [(32, 5, 0, 0, 0, 1, 0, 1, 0)]
    assert pieces([(320, 2176, 321, 2176)]) == [(34, 5, 0, 0, 1, 0, 0, 0, 0)]


def test_horizontal():
    # 300 u long from x = 100 in row 1; no winding, no delta, the same either way
    expected = [(1, 1, 36, 6, 64, 6, 0, 0, 0)] + [(1, column, 0, 6, 64, 6, 0, 0, 0) for column in range(2, 6)]
    expected.append((1, 6, 0, 6, 16, 6, 0, 0, 0))
    assert pieces([(100, 70, 400, 70)]) == expected
    assert pieces([(400, 70, 100, 70)]) == expected
    record = model.ingest(model.encode_segment(400, 70, 100, 70), model.Config())
    assert (record.row, record.xtop, record.ytop, record.ybot, record.slope, record.negative) == (1, 1600, 6, 70, 300, 0)

    # on a row edge: ya = 0 but still no delta
    assert pieces([(0, 128, 200, 128)]) == [(2, column, 0, 0, 64 if column < 3 else 8, 0, 0, 0, 0)
                                            for column in range(4)]


def test_vertical():
    got = pieces([(130, 200, 130, 600), (150, 900, 150, 700)])
    assert [piece[0] for piece in got[:7]] == list(range(3, 10))
    assert got[0] == (3, 2, 2, 8, 2, 64, 0, 0, 0)
    assert got[1] == (4, 2, 2, 0, 2, 64, 0, 1, 0)
    assert got[6] == (9, 2, 2, 0, 2, 24, 0, 1, 0)
    assert got[7] == (10, 2, 22, 60, 22, 64, 1, 0, 0)
    assert got[-1] == (14, 2, 22, 0, 22, 4, 1, 1, 0)
    record = model.ingest(model.encode_segment(130, 200, 130, 600), model.Config())
    assert record.slope == 0


def test_zero_length():
    result, path = single_path([(500, 500, 500, 500), (0, 16383, 0, 16383)])
    assert len(path.words) == 1 and path.words[0].last


@pytest.mark.parametrize("dx, dy, expected", [
    (1, 1, (0, 7, 8192)),
    (190, 125, (0, 7, 12451)),
    (-1, 16384, (1, 0, 8192)),
    (1, 65535, (0, 0, 2048)),
    (65535, 1, (0, 14, 32767)),
    (131, 1, (0, 10, 16768)),
    (3072, 1024, (0, 7, 24576)),
    (-5, 3, (1, 7, 13653)),
])
def test_slope(dx, dy, expected):
    assert model.slope(dx, dy) == expected


def test_slope_mantissa():
    rng = random.Random(11)
    for _ in range(20000):
        dx = rng.choice([1, -1]) * rng.randint(1, 65535)
        dy = rng.choice([rng.randint(1, 65535), rng.randint(1, 64)])
        negative, e, m = model.slope(dx, dy)
        assert negative == (dx < 0)
        assert m < 1 << 15
        assert m * 4 ** e * dy <= abs(dx) << 27 < (m + 1) * 4 ** e * dy
        if e > 0:
            assert m >= 1 << 13
            assert abs(dx) * 2 ** (29 - 2 * e) // dy >= 1 << 15


def test_adv_rounding():
    assert model.adv(12451, 7, 59) == 1435
    assert model.adv(12451, 7, 64) == 1556
    assert model.adv(8192, 0, 512) == 1
    assert model.adv(8192, 0, 511) == 0
    assert model.adv(0, 0, 64) == 0
    assert model.cross(864, 12451, 7, 59) == 35
    assert model.cross(100000, 12451, 7, 59) == 59
    assert model.sat(1 << 21) == (1 << 21) - 1 and model.sat(-(1 << 22)) == -(1 << 21)


# Lists

def test_keys_and_ties():
    # the survivor's xleft in row 20 is exactly 16 * 5064, as are the tops of the two entering ones
    survivor = (5000, 64 * 19, 5096, 64 * 20 + 32)
    early = (5064, 64 * 20 + 5, 5104, 64 * 23)
    late = (5064, 64 * 20, 5114, 64 * 23)
    first = [piece[2:6] for piece in pieces([survivor, early, late]) if piece[:2] == (20, 79)]
    second = [piece[2:6] for piece in pieces([survivor, late, early]) if piece[:2] == (20, 79)]
    assert first == [(8, 0, 40, 32), (8, 5, 20, 64), (8, 0, 24, 64)]
    assert second == [(8, 0, 40, 32), (8, 0, 24, 64), (8, 5, 20, 64)]


def test_signed_keys():
    entries = [model.Entry(slope=0, xleft=x, negative=0, ya=0, ybot=64, arrival=index)
               for index, x in enumerate([100, -4, -300, 3, -4])]
    assert [entry.xleft for entry in model.merge([], entries)] == [-300, -4, -4, 3, 100]
    assert [model.key(entry) for entry in entries] == [25, -1, -75, 0, -1]


def test_entering_in_arrival_order():
    # equal keys among the entering: arrival order, whatever the slope
    segments = [(640, 10, 640 + 10 * index, 50) for index in range(5)]
    got = pieces(segments[::-1])
    assert [piece[4] for piece in got] == [40, 30, 20, 10, 0]


def test_crossing_survivors():
    # slope 380 / 128: the edge starts left of the vertical and is right of it at row 1's top
    result, path = single_path([(0, 0, 760, 128), (320, 0, 320, 128)])
    row = [piece for piece in map(decode, (output.word for output in path.words[1:])) if piece[0] == 1]
    assert [(piece[1], piece[2]) for piece in row if piece[1] == 5] == [(5, 0), (5, 60)]
    assert [stats.sorting_passes for stats in path.rows] == [0, 2]

    # equal keys after advancing keep their order
    result, path = single_path([(0, 0, 640, 128), (320, 0, 320, 128)])
    assert [stats.sorting_passes for stats in path.rows] == [0, 0]
    row = [piece for piece in map(decode, (output.word for output in path.words[1:])) if piece[:2] == (1, 5)]
    assert [piece[2:6] for piece in row] == [(0, 0, 64, 12), (0, 0, 0, 64)]


def test_stable_sort_of_survivors():
    rng = random.Random(5)
    for _ in range(300):
        entries = [model.Entry(slope=0, xleft=rng.randint(-20, 20) * 4, negative=0, ya=0, ybot=64, arrival=index)
                   for index in range(rng.randint(0, 12))]
        ordered, passes = model.sort_survivors(entries)
        assert ordered == sorted(entries, key=model.key)
        in_order = all(model.key(a) <= model.key(b) for a, b in zip(entries, entries[1:]))
        assert (passes == 0) == in_order


def test_three_strokes_passes():
    # a shallow edge moving about 19 columns a row passes three strokes between rows 41 and 42
    strokes = [(64 * column + 20, 64 * 40, 64 * column + 20, 64 * 60) for column in (100, 104, 108)]
    result, path = single_path(strokes + [(64 * 130, 64 * 41 + 10, 64 * 80, 64 * 43 + 50)])
    stats = {row.row: row for row in path.rows}
    assert (stats[41].survivors, stats[41].entering, stats[41].sorting_passes) == (3, 1, 0)
    assert (stats[42].survivors, stats[42].entering, stats[42].sorting_passes) == (4, 0, 4)
    assert stats[43].sorting_passes == 0


def test_batches_and_ending_survivor():
    survivor = (5000, 64 * 19, 5096, 64 * 20 + 32)
    entering = [(3000 + 300 * index, 64 * 20 + index, 3000 + 300 * index, 64 * 21) for index in range(9)]
    result, path = single_path([survivor] + entering)
    stats = {row.row: row for row in path.rows}
    assert (stats[20].survivors, stats[20].entering, stats[20].batches, stats[20].pieces) == (1, 9, 2, 10)
    assert 21 not in stats


# Backdrop, header and words

def test_backdrop():
    # a horizontal across columns 0 to 6 and two verticals over the row's top edge
    got = pieces([(100, 0, 100, 100), (0, 10, 400, 10), (300, 100, 300, 0)])
    row0 = [(piece[1], piece[7], piece[8]) for piece in got if piece[0] == 0]
    assert row0 == [(0, 0, 0), (1, 0, 0), (1, 1, 0), (2, 0, 1), (3, 0, 1), (4, 0, 1), (4, 1, 1), (5, 0, 0),
                    (6, 0, 0)]

    # the rule itself, on pieces in a free order
    piece = model.Piece(column=0, entry_x=0, entry_y=0, exit_x=0, exit_y=0, negative=0, delta=0)
    order = [piece.__class__(**{**piece.__dict__, "column": column, "delta": delta, "negative": negative})
             for column, delta, negative in [(3, 1, 0), (1, 1, 1), (1, 0, 0), (3, 1, 0), (-1, 1, 0), (2, 0, 0)]]
    assert [backdrop for _, backdrop in model.add_backdrop(order)] == [0, 1, 1, 0, 1, 2]


def test_header():
    config = model.Config(band_row=5, band_col=6, width=512, fill_rule=1, path_id=0xABCD)
    assert model.header_word(config) == 0xABCD | 5 << 16 | 6 << 26 | 1 << 46 | 1 << 63
    config = model.Config(band_row=1023, band_col=1023, width=511, fill_rule=0, path_id=0xFFFF)
    assert model.header_word(config) == 0xFFFF | 1023 << 16 | 1023 << 26 | 511 << 36 | 1 << 63


def test_configuration_rules():
    items = [(model.BEAT, model.encode_config(band_row=3, band_col=4, width=0, fill_rule=1, path_id=7) | 3 << 64)]
    result = model.run(items)
    assert [output.word for output in result.phases[0]] == [7 | 3 << 16 | 4 << 26 | 1 << 46 | 1 << 63]
    assert result.phases[0][0].last and result.status.config_error

    # reserved bits are ignored
    result = model.run(path_items([(0, 0, 10, 10)], dict(width=9, path_id=1, reserved=0xFFFF << 48 | 1 << 31)))
    assert result.paths[0].config == model.Config(width=9, path_id=1) and not result.status.config_error

    # after a segment: ignored and flagged, also when it ends the path; the configuration stays in force
    items = path_items([(0, 0, 10, 10)], dict(width=9, path_id=1), last=False)
    items.append((model.BEAT, model.encode_config(width=3, path_id=2) | 3 << 64))
    items += path_items([(0, 0, 10, 10)], dict(width=8, path_id=3), last=False)
    items.append((model.BEAT, model.encode_config(width=4, path_id=4) | 1 << 64))
    items += path_items([(0, 20, 10, 30)]) + path_items([(0, 0, 10, 10)])
    result = model.run(items)
    assert result.status.config_error
    assert [path.config.path_id for path in result.paths] == [1, 3, 3]
    assert [len(path.words) for path in result.paths] == [2, 3, 2]
    assert [output.last for output in result.paths[1].words] == [False, False, True]


def test_reset_rules():
    items = path_items([(0, 0, 100, 100)], dict(width=0, path_id=4))
    items += [(model.RESET, 3)] + path_items([(0, 0, 100, 100)], last=False)
    items += [(model.RESET, 1 | 1 << 32)] + path_items([(0, 0, 100, 100)])
    result = model.run(items)
    assert len(result.phases) == 3 and result.phases[1] == []
    assert model.header_word(model.Config()) == result.phases[2][0].word
    assert result.status.word() == 0
    lines = model.expected_lines(result)
    assert lines.count(f"{1 << 66:017x}") == 2 and lines[-1] == f"{1 << 67:017x}"


def test_piece_word():
    piece = model.Piece(column=511, entry_x=64, entry_y=64, exit_x=63, exit_y=1, negative=1, delta=1)
    word = model.piece_word(piece, -1, 255)
    assert word == 64 | 64 << 7 | 63 << 14 | 1 << 21 | 1 << 28 | 1 << 29 | 0x7FF << 30 | 255 << 41 | 511 << 49
    piece = model.Piece(column=-1, entry_x=0, entry_y=3, exit_x=0, exit_y=9, negative=0, delta=0)
    assert model.piece_word(piece, 5, 7) == 3 << 7 | 9 << 21 | 5 << 30 | 7 << 41 | 1 << 58


def test_record_and_entry_words():
    record = model.Record(row=3, xtop=-1, ytop=63, ybot=16384, slope=0xFFFFF, negative=1)
    assert record.word() == 0x3FFFFF | 63 << 22 | 16384 << 28 | 0xFFFFF << 43 | 1 << 63
    entry = model.Entry(slope=0x12345, xleft=-2, negative=1, ya=5, ybot=300, arrival=0)
    assert entry.word() == 0x12345 | 0x3FFFFE << 20 | 1 << 42 | 5 << 43 | 300 << 49
    assert field(entry.word(), 22, 20) == model.key(entry) & 0xFFFFF


def test_packing_lines():
    result, path = single_path([(0, 0, 100, 100)], path_id=9)
    lines = model.expected_lines(result)
    assert lines[0] == f"{model.header_word(path.config):017x}"
    assert int(lines[-2], 16) >> 64 == 1 and lines[-1] == "80000000000000000"
    assert all(len(line) == 17 for line in lines)
    assert model.stimulus_line(model.RESET, 5 | 1 << 32) == "200000000100000005"
    assert len(model.stimulus_line(model.BEAT, (1 << 66) - 1)) == 18

    # the header alone is the last word of an empty path
    result = model.run(path_items([], dict(path_id=3)))
    assert [output.last for output in result.phases[0]] == [True]


# Overflow flags

def test_segment_overflow():
    segments = [(64 * (index % 512) + 5, 10, 64 * (index % 512) + 5, 20) for index in range(512)]
    segments.insert(100, (7, 7, 7, 7))
    segments.append((1000, 30, 2000, 30))
    result, path = single_path(segments)
    assert result.status.word() == 1
    assert all(decode(output.word)[0] == 0 for output in path.words[1:]) and len(path.words) == 513
    result, path = single_path(segments[:-1])
    assert not result.status.seg_overflow


def test_crowded_column_keeps_list_order():
    # nine entries in column 200 of row 40 still leave in list order, and no flag is raised
    nine = [(64 * 200 + 6 * index, 64 * 40 + 3 + index, 64 * 200 + 6 * index + 5, 64 * 40 + 60) for index in range(9)]
    result, path = single_path(nine + [(0, 64 * 41, 500, 64 * 42)])
    assert result.status.word() == 0
    row40 = [decode(output.word) for output in path.words[1:] if decode(output.word)[0] == 40]
    assert [piece[2] for piece in row40] == [6 * index % 64 for index in range(9)]
    assert {row.row: row.crowded for row in path.rows} == {40: 1, 41: 0}


# Row time bound

def test_bound_counts():
    # column -1 counts as a column: five entries there and five in column 0 crowd neither,
    # four more in column 0 crowd it
    split = ([(74 - 20 * index, 0, 81 - 20 * index, 60) for index in range(5)]
             + [(130 + 10 * index, 0, 135 + 10 * index, 60) for index in range(5)])
    _, path = single_path(split, band_col=2)
    assert path.rows[0].crowded == 0
    _, path = single_path(split + [(130, 5, 140, 20), (131, 5, 132, 30), (133, 5, 134, 30), (139, 5, 130, 30)],
                          band_col=2)
    assert path.rows[0].crowded == 1
    _, path = single_path([(100 - 10 * index, 0, 110 - 10 * index, 60) for index in range(9)], band_col=2)
    assert (path.rows[0].crowded, path.rows[0].pieces) == (1, 9)

    # a horizontal edge of 20 columns is three chunks, a vertical edge one
    _, path = single_path([(10, 100, 64 * 20 - 10, 100), (700, 64, 700, 120)])
    row = path.rows[0]
    assert (row.row, row.pieces, row.chunks, row.entering, row.survivors) == (1, 21, 4, 2, 0)


def test_bound_formula():
    # two sorting passes, three batches, then one streaming pass stepped through the piece sort
    survivors, entering, passes = 30, 20, 2
    spans = [(2 * index, 2 * index + 3) for index in range(survivors + entering)]
    cycles, closed, dropped = model.sort_pass(spans)
    assert closed is None and not dropped
    expected = (passes * (survivors + model.PASS_OVERHEAD)
                + sum(survivors + 8 * k + model.PASS_OVERHEAD for k in (1, 2))
                + max(survivors + entering, cycles) + model.PASS_OVERHEAD)
    assert model.row_work(survivors, entering, passes, spans) == (expected, 1)

    # the lanes, not the merge, set a row of long chunks
    work, _ = model.row_work(1, 0, 0, [(0, 511)])
    assert work == model.sort_pass([(0, 511)])[0] + model.PASS_OVERHEAD > 1 + model.PASS_OVERHEAD


def test_piece_sort_steps():
    # one column: dealt in cycle 0, its piece ready and gone in cycle 7
    assert model.sort_pass([(0, 0)]) == (8, None, False)

    # sixteen columns of one entry: the remainder goes to a second lane in cycle 1, and its pieces at
    # columns 8 to 15 are ready from cycle 8, behind column 7 of the first chunk at cycle 21
    assert model.sort_pass([(0, 15)])[0] == 26

    # nine entries in column 0 close the window there without dropping a piece: the eighth chunk is
    # dealt in cycle 7 and cut by cycle 14, the close takes that cycle and the lanes restart at 16
    assert model.sort_pass([(0, 0)] * 9) == (24, 0, False)
    assert model.sort_pass([(0, 0)] * 9 + [(0, 3)]) == (25, 0, True)

    # an entry without a piece in the row still takes its cycle of the stream
    assert model.sort_pass([None] * 20 + [(0, 0)])[0] == 28


def test_piece_sort_order_and_passes():
    # pieces leave in (column, position) order over all passes, and a row needs at most 1 + C passes
    generator = random.Random(5)
    for _ in range(400):
        count = generator.randint(1, 40)
        widest = generator.choice([3, 6, 12, 30])
        starts = sorted(generator.randint(-1, widest) for _ in range(count))
        spans = [(start, min(widest + 10, start + generator.choice([0, 0, 1, 2, 5, 8, 9, 15, 20])))
                 for start in starts]
        expected = sorted((column, position) for position, (first, last) in enumerate(spans)
                          for column in range(first, last + 1))
        counts = {}
        for column, _ in expected:
            counts[column] = counts.get(column, 0) + 1
        crowded = sum(value > model.OPEN_PER_COLUMN for value in counts.values())
        released = []
        window = None
        passes = 0
        while True:
            _, closed, dropped = model.sort_pass(spans, window, released)
            passes += 1
            if not dropped:
                break
            assert counts[closed] > model.OPEN_PER_COLUMN
            window = closed + 1
        assert released == expected
        assert passes <= 1 + crowded


def test_bound_of_buffer_limited_rows():
    # Eight spans that share every column: four lanes cut four chunks of a group of eight columns, the
    # other four wait 16 cycles for a lane, no piece of the group's first column leaves before the
    # eighth is dealt, and its 64 pieces then leave at two a cycle while the lanes stand idle.  Each
    # group thus takes at least 16 + 3 + 32 cycles, less the three in which the next group's first
    # buffers free.  Four spans keep the lanes busy at 16 cycles a chunk.
    four = model.sort_pass([(0, 511)] * 4)[0]
    eight = model.sort_pass([(0, 511)] * 8)[0]
    assert 64 * 16 <= four <= 64 * 16 + 16
    assert eight >= 64 * (16 + 3 + 32 - 3)

    # review paths A06 to A0A: row 0 of each against the cycles that the bench run crowded +then=review
    # measured on the RTL, which the former lane term did not cover
    measured = {0xA06: (8, 4096, 3252), 0xA07: (8, 2048, 1620), 0xA08: (8, 1024, 804), 0xA09: (7, 3584, 2932),
                0xA0A: (8, 512, 396)}
    result = model.run(gen_cases.case_review(["N3"]).items)
    assert [path.config.path_id for path in result.paths] == list(measured)
    for path in result.paths:
        entering, pieces, cycles = measured[path.config.path_id]
        row = path.rows_with_pieces()[0]
        assert (row.row, row.entering, row.pieces, row.crowded) == (0, entering, pieces, 0)
        former = (max(entering, -(-(2 * row.chunks + 2 * pieces) // model.LANES), pieces // 2)
                  + model.PASS_OVERHEAD + model.ROW_OVERHEAD)
        assert row.work + model.ROW_OVERHEAD > cycles > former
        assert row.bound > cycles


def test_bound_rows_skipped_and_carried():
    # rows 3 (one piece) and 7 (two pieces): row 3's beat leaves when the next beat is formed, which
    # takes row 7's pieces, and the last beat waits for the walk of rows 8 to 255 and the path end
    _, path = single_path([(10, 64 * 3 + 5, 20, 64 * 3 + 30), (10, 64 * 7 + 5, 20, 64 * 7 + 30),
                           (300, 64 * 7 + 5, 310, 64 * 7 + 30)])
    first, second = path.rows_with_pieces()
    assert (first.row, first.skipped, first.carried) == (3, 3, 1)
    assert (second.row, second.skipped, second.carried) == (7, 3, 0)
    own_first = model.ROW_WALK * 3 + first.work + model.ROW_OVERHEAD
    own_second = model.ROW_WALK * 3 + second.work + model.ROW_OVERHEAD + model.ROW_WALK * 248 + model.ROW_OVERHEAD
    assert (first.bound, second.bound) == (own_first + own_second, own_second)

    # a row of entries without pieces adds its passes to the next row with pieces
    leaving = (64 * 98, 64 * 2 + 10, 64 * 1000, 64 * 4 + 10)
    _, path = single_path([leaving, (10, 64 * 5 + 5, 20, 64 * 5 + 30)], width=100)
    rows = {row.row: row for row in path.rows}
    assert (rows[2].pieces, rows[3].pieces, rows[4].pieces, rows[5].pieces) == (2, 0, 0, 1)
    assert rows[5].skipped == 2 and rows[2].carried == 1
    assert rows[5].bound == (model.ROW_WALK * 2 + rows[3].work + rows[4].work + rows[5].work
                             + model.ROW_OVERHEAD + model.ROW_WALK * 250 + model.ROW_OVERHEAD)

    # in a run of rows of two pieces each, every row waits for the next one
    _, path = single_path([(10 + 64 * column, 64 * row + 5, 20 + 64 * column, 64 * row + 30)
                           for row in range(4) for column in range(2)])
    assert [row.carried for row in path.rows] == [1, 1, 1, 0]

    # a row whose last piece is first in its beat waits for three more pieces: rows 5, 10, 250 and 251
    # hold pieces 0-1, 2-4, 5 and 6-7, so beat [4, 5] leaves with beat [6, 7] and row 10 carries two rows
    _, path = single_path([(64 * 10 + 5, 64 * 5 + 10, 64 * 11 + 30, 64 * 5 + 50)]
                          + [(64 * 20 + 3 + 5 * index, 64 * 10 + 5, 64 * 20 + 3 + 5 * index, 64 * 10 + 60)
                             for index in range(3)]
                          + [(64 * 30, 64 * 250 + 5, 64 * 30, 64 * 250 + 50),
                             (64 * 40 + 5, 64 * 251 + 5, 64 * 41 + 30, 64 * 251 + 40)])
    rows = path.rows_with_pieces()
    assert [(row.row, row.pieces) for row in rows] == [(5, 2), (10, 3), (250, 1), (251, 2)]
    assert [row.carried for row in rows] == [1, 2, 1, 0]
    own = [model.ROW_WALK * row.skipped + row.work + model.ROW_OVERHEAD for row in rows]
    own[-1] += model.ROW_WALK * 4 + model.ROW_OVERHEAD
    assert rows[1].bound == own[1] + own[2] + own[3]


def test_bound_of_crowded_rows():
    # ten long edges across a band of 64 columns crowd every column and column -1
    sweep = [(-200 - 30 * index, 64 * 5 + 4 * index, 64 * 70 + 50 * index, 64 * 5 + 40 + index)
             for index in range(10)]
    _, path = single_path([(x0 + 512, y0, x1 + 512, y1) for x0, y0, x1, y1 in sweep], band_col=8, width=64)
    row = path.rows_with_pieces()[0]
    assert (row.crowded, row.pieces, row.chunks) == (65, 650, 90)
    assert row.streaming_passes <= 1 + row.crowded
    assert row.bound == model.ROW_WALK * 5 + row.work + model.ROW_OVERHEAD + model.ROW_WALK * 250 + model.ROW_OVERHEAD


# Exact geometry

# Endpoint error bound, checked against exact rational geometry.  The mantissa m keeps 14 significant
# bits when e > 0, so the stored slope is short by less than |s| / 8192, or by less than 2^-27 u per u
# when e = 0; over the whole segment that gives less than |dx| / 8192 + dy / 2^27 u of x.  Every adv()
# rounds to nearest, 1/32 u, and the x of a row end in the k-th row below the top row has been through
# at most k + 2 of them (top clip, k advances and the row end; for a negative slope the entering step and
# the next row end cancel).  So a row end is within
#     B = |dx| / 8192 + dy / 2^27 + (k + 2) / 32 u
# of the exact line.  A piece point also loses less than 1 u when x is floored to whole u, or when cross()
# floors y on a column edge, so its horizontal or its vertical distance to the exact line is within B + 1 u.
# Measured over these segments and 20,000 more: the row ends come within 0.013 u of B and the piece points
# within 0.1 u of B + 1, so no margin is added.
def row_end_bound(dx, dy, rows_below):
    return Fraction(abs(dx), 8192) + Fraction(dy, 1 << 27) + Fraction(rows_below + 2, 32)


def geometry_errors(segment, config):
    x0, y0, x1, y1 = segment
    left, top = model.TILE * config.band_col, model.TILE * config.band_row
    x0, y0, x1, y1 = x0 - left, y0 - top, x1 - left, y1 - top
    record = model.ingest(model.encode_segment(*segment), config)
    if record is None or y0 == y1:
        return []
    (xt, yt), (xb, yb) = sorted([(x0, y0), (x1, y1)], key=lambda point: point[1])
    dx, dy = xb - xt, yb - yt

    def exact_x(y):
        return xt + Fraction((y - yt) * dx, dy)

    def exact_y(x):
        return yt + Fraction((x - xt) * dy, dx)

    errors = []
    entry = model.enter(record, 0)
    row = record.row
    rows_below = 0
    while True:
        bound = row_end_bound(dx, dy, rows_below)
        base = model.TILE * row
        span_top, span_bottom = max(yt, base) - base, min(yb, base + model.TILE) - base
        xa, xb_, ya, yb_ = model.row_span(entry, row)
        if (ya, yb_) != (span_top, span_bottom):
            errors.append(("row span", segment, row))
        for x, y in ((xa, ya), (xb_, yb_)):
            if abs(Fraction(x, 16) - exact_x(base + y)) > bound:
                errors.append(("row end", segment, row, float(abs(Fraction(x, 16) - exact_x(base + y)) - bound)))

        exact_low = min(exact_x(base + span_top), exact_x(base + span_bottom))
        exact_high = max(exact_x(base + span_top), exact_x(base + span_bottom))
        columns = []
        for piece in model.cut(entry, row, config.width):
            columns.append(piece.column)
            for px, py in ((piece.entry_x, piece.entry_y), (piece.exit_x, piece.exit_y)):
                if not span_top <= py <= span_bottom:
                    errors.append(("piece y", segment, row, piece))
                y = base + py
                if piece.column < 0:
                    reach = exact_x(y)
                    distance = 0 if reach <= 0 else reach if dx == 0 else min(reach, abs(y - exact_y(0)))
                else:
                    x = model.TILE * piece.column + px
                    distance = abs(x - exact_x(y))
                    if dx:
                        distance = min(distance, abs(y - exact_y(x)))
                if distance > bound + 1:
                    errors.append(("piece point", segment, row, piece, float(distance - bound - 1)))

        # columns: every one entered by more than B + 1 must be there, none farther than that
        slack = bound + 1
        needed = set(range(max(math.floor((exact_low + slack) / model.TILE), 0),
                           min(math.ceil((exact_high - slack) / model.TILE), config.width)))
        if exact_low < -slack:
            needed.add(-1)
        for column in columns:
            if column < 0:
                allowed = exact_low <= slack
            else:
                allowed = (exact_low <= model.TILE * column + model.TILE + slack
                           and exact_high >= model.TILE * column - slack)
            if not allowed:
                errors.append(("column beyond the bound", segment, row, column))
        if not needed <= set(columns):
            errors.append(("column missing", segment, row, sorted(needed - set(columns))))

        if not model.survives(entry, row):
            break
        entry = model.advance(entry, row)
        row += 1
        rows_below += 1
    return errors


def geometry_segments():
    rng = random.Random(31)
    cases = [
        ((0, 0, 65535, 1), model.Config()),
        ((65535, 0, 0, 1), model.Config()),
        ((0, 0, 1, 65535), model.Config()),
        ((1, 65535, 0, 0), model.Config()),
        ((0, 0, 65535, 65535), model.Config(band_row=300, band_col=400)),
        ((65535, 0, 0, 65535), model.Config(band_row=700, band_col=1000, width=1)),
        ((32768, 65535, 32767, 0), model.Config(band_row=500, band_col=510, width=2)),
        ((100, 0, 1131, 16000), model.Config()),
        ((1131, 16000, 100, 0), model.Config()),
        ((100, 0, 1139, 16000), model.Config()),
        ((1139, 0, 100, 16000), model.Config()),
        ((1139, 100, 100, 0), model.Config(band_row=1)),
        ((100, 16300, 2108, 0), model.Config(band_row=1)),
        ((27323, 17394, 27307, 17541), model.Config(band_row=272, band_col=337)),
        ((50237, 32254, 50234, 32318), model.Config(band_row=484, band_col=330)),
        ((5, 0, 20005, 16383), model.Config(width=400)),
        ((40000, 9, 300, 16400), model.Config()),
    ]
    for _ in range(900):
        config = model.Config(band_row=rng.randint(0, 700), band_col=rng.randint(0, 900),
                              width=rng.choice([512, 512, rng.randint(1, 512)]))
        left, top = model.TILE * config.band_col, model.TILE * config.band_row
        kind = rng.random()
        if kind < 0.4:
            points = [rng.randint(left - 3000, left + 35000), rng.randint(top - 3000, top + 19000),
                      rng.randint(left - 3000, left + 35000), rng.randint(top - 3000, top + 19000)]
        elif kind < 0.7:
            x, y = rng.randint(left - 100, left + 33000), rng.randint(top - 100, top + 16500)
            points = [x, y, x + rng.randint(-400, 400), y + rng.randint(-5000, 5000)]
        elif kind < 0.85:
            x, y = rng.randint(left - 100, left + 33000), rng.randint(top - 100, top + 16500)
            points = [x, y, x + rng.randint(-20000, 20000), y + rng.randint(-4, 4)]
        else:
            points = [rng.randint(0, 65535) for _ in range(4)]
        cases.append((tuple(min(max(value, 0), 65535) for value in points), config))
    return cases


def test_exact_geometry():
    checked = 0
    for segment, config in geometry_segments():
        errors = geometry_errors(segment, config)
        assert not errors, errors[:3]
        checked += 1
    print(f"exact geometry: {checked} segments within the bound")


def test_exact_geometry_fails_on_truncating_model(monkeypatch):
    monkeypatch.setattr(model, "adv", lambda m, e, d: m * d * 4 ** e >> 23)
    failing = [segment for segment, config in geometry_segments()[:40] if geometry_errors(segment, config)]
    print(f"exact geometry with truncating adv: {len(failing)} of 40 segments outside the bound")
    assert (100, 0, 1131, 16000) in failing


# Case files

def test_generator_is_deterministic(tmp_path):
    first, second = tmp_path / "first", tmp_path / "second"
    assert gen_cases.main([str(first)]) == 0
    assert gen_cases.main([str(second)]) == 0
    names = sorted(os.listdir(first))
    assert names == sorted(name + suffix for name in CASE_NAMES for suffix in CASE_SUFFIXES)
    assert names == sorted(os.listdir(second))
    match, mismatch, errors = filecmp.cmpfiles(first, second, names, shallow=False)
    assert not mismatch and not errors

    # the committed files are the generator's output
    match, mismatch, errors = filecmp.cmpfiles(first, gen_cases.CASES_DIRECTORY, names, shallow=False)
    assert not mismatch and not errors, mismatch + errors


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_files(name):
    base = os.path.join(gen_cases.CASES_DIRECTORY, name)
    for suffix in CASE_SUFFIXES:
        with open(base + suffix) as file:
            assert file.readline().rstrip("\n") == gen_cases.HEADER

    # replay the stimulus file through the model
    items = model.read_stimulus(base + ".in.hex")
    assert items[-1][0] == model.END
    result = model.run(items)
    with open(base + ".exp.hex") as file:
        lines = [line.strip() for line in file if not line.startswith("//")]
    assert lines == model.expected_lines(result)
    assert all(len(line) == 17 for line in lines)
    with open(base + ".status.hex") as file:
        assert [line.strip() for line in file if not line.startswith("//")] == [f"{result.status.word():04x}"]

    # every path ends, and only the last word of each path is marked
    resets = sum(kind == model.RESET for kind, _ in items)
    assert len(result.phases) == resets + 1
    for path in result.paths:
        assert [output.last for output in path.words] == [False] * (len(path.words) - 1) + [True]


def test_workload_rows():
    result = model.run(model.read_stimulus(os.path.join(gen_cases.CASES_DIRECTORY, "workload.in.hex")))
    assert len(result.paths) >= 3 and not any(vars(result.status).values())
    for path in result.paths:
        measured = [row for row in path.rows if gen_cases.is_measured(row)]
        assert len(measured) >= 5
        for row in path.rows:
            assert row.entering <= 8 and row.crowded == 0 and row.sorting_passes == 0
            assert row.max_pieces_per_segment <= 4
