import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import meb_model as model  # noqa: E402

PEDESTAL = 100
PEDESTALS = [PEDESTAL] * 8
THRESHOLDS = [0x010] * 8
TRIGGER_TIME = 0x1234

# frame f of the list is window frame f, because the window opens at frame 12
OPENING_FRAME = 12


def quiet(count):
    return [[PEDESTAL] * 8 for _ in range(count)]


def segment(frames, window, thresholds=THRESHOLDS):
    return model.event_segment(frames, PEDESTALS, thresholds, window,
                               OPENING_FRAME, TRIGGER_TIME)


def flip(code, *bits):
    for bit in bits:
        code ^= 1 << bit
    return code


# clusters and packing

def test_one_sample_cluster():
    frames = quiet(8)
    frames[2][3] = PEDESTAL + 0x32
    frames[2][5] = PEDESTAL - 50
    frames[4][6] = PEDESTAL + 0x0F

    assert segment(frames, 8) == [0xE012340003, 0xC000000261, 0x0000000032]


def test_threshold_is_inclusive():
    frames = quiet(8)
    frames[5][1] = PEDESTAL + 0x10
    frames[5][2] = PEDESTAL + 0x0F

    assert segment(frames, 8) == [0xE012340003, 0xC000000521, 0x0000000010]


def test_clamped_sample_meets_a_zero_threshold():
    frames = quiet(2)
    frames[0][7] = PEDESTAL - 50

    assert segment(frames, 2, thresholds=[0x010] * 7 + [0]) == [
        0xE012340003, 0xC0000000E2, 0x0000000000,
    ]


def test_five_sample_cluster():
    frames = quiet(20)
    for frame, sample in zip(range(10, 15), (0x011, 0x022, 0x033, 0x044, 0x055)):
        frames[frame][6] = PEDESTAL + sample

    assert segment(frames, 20) == [
        0xE012340004,
        0xC000000AC5,
        0x0000000055,
        0x1103308811,
    ]


def test_seventeen_samples_continue():
    frames = quiet(24)
    for sample in range(1, 18):
        frames[2 + sample][0] = PEDESTAL + sample

    assert segment(frames, 24, thresholds=[1] * 8) == [
        0xE012340008,
        0xC000009301,
        0x0000000011,
        0xC000000310,
        0x0400F0380D,
        0x0300B02809,
        0x0200701805,
        0x0100300801,
    ]


def test_gap_after_sixteen_is_not_a_continuation():
    frames = quiet(20)
    for frame in list(range(16)) + [17]:
        frames[frame][2] = PEDESTAL + 0x20

    assert segment(frames, 20) == [
        0xE012340008,
        0xC000001141,
        0x0000000020,
        0xC000000050,
        0x0802008020,
        0x0802008020,
        0x0802008020,
        0x0802008020,
    ]


def test_adjacent_channels_stay_contiguous():
    frames = quiet(12)
    for frame in range(4, 9):
        frames[frame][3] = PEDESTAL + 0x33
        frames[frame][4] = PEDESTAL + 0x44

    words = segment(frames, 12)
    assert words == [
        0xE012340007,
        0xC000000485,
        0x0000000044,
        0x1104411044,
        0xC000000465,
        0x0000000033,
        0x0CC330CC33,
    ]
    assert model.segment_clusters(words) == [
        model.Cluster(4, 4, False, [0x44] * 5),
        model.Cluster(3, 4, False, [0x33] * 5),
    ]


def test_window_end_closes_at_the_last_visit():
    frames = quiet(8)
    frames[6][0] = PEDESTAL + 0x123
    frames[7][0] = PEDESTAL + 0x321
    frames[6][1] = PEDESTAL + 0x40

    assert segment(frames, 8) == [
        0xE012340005,
        0xC000000621,
        0x0000000040,
        0xC000000602,
        0x00000C8523,
    ]


def test_ring_delay_sets_the_first_window_frame():
    frames = quiet(40)
    frames[7][2] = PEDESTAL + 0x77
    frames[8][2] = PEDESTAL + 0x66
    frames[13][5] = PEDESTAL + 0x55

    deep = model.event_segment(frames, PEDESTALS, THRESHOLDS, 4, 20, TRIGGER_TIME)
    shallow = model.event_segment(frames, PEDESTALS, THRESHOLDS, 2, 20, TRIGGER_TIME, pretrig=8)
    assert deep == [0xE012340003, 0xC000000041, 0x0000000066]
    assert shallow == [0xE012340003, 0xC0000001A1, 0x0000000055]


# slot sizing

CHANNEL_WORDS = [
    0x0040100401, 0x0080200802, 0x00C0300C03, 0x0100401004,
    0x0140501405, 0x0180601806, 0x01C0701C07, 0x0200802008,
]


def test_full_occupancy_window_is_241_words():
    frames = [[PEDESTAL + 1 + channel for channel in range(8)] for _ in range(96)]

    expected = [0xE0123400F1]
    for time_bin in (80, 64, 48, 32, 16, 0):
        continuation = 0x8000 if time_bin else 0
        for channel in range(7, -1, -1):
            expected.append(0xC000000010 | continuation | time_bin << 8 | channel << 5)
            expected.extend([CHANNEL_WORDS[channel]] * 4)

    words = segment(frames, 96, thresholds=[1] * 8)
    assert len(words) == 241
    assert words == expected


def dense_frames(count):
    """One-sample clusters on every channel in frames 0, 2, ..., 28: 240 words."""
    frames = quiet(count)
    for frame in range(0, 30, 2):
        for channel in range(8):
            frames[frame][channel] = PEDESTAL + 0x20 + channel
    return frames


def dense_words():
    words = []
    for pair in range(14, -1, -1):
        for channel in range(7, -1, -1):
            words += [0xC000000001 | 2 * pair << 8 | channel << 5, 0x20 + channel]
    return words


def test_cluster_that_exactly_fills_the_slot():
    frames = dense_frames(46)
    for frame in range(30, 46):
        for channel in (1, 2, 3):
            frames[frame][channel] = PEDESTAL + 0x50

    words = segment(frames, 46)
    assert len(words) == 256
    assert words[:16] == [
        0xE012340100,
        0xC000001E70, 0x1405014050, 0x1405014050, 0x1405014050, 0x1405014050,
        0xC000001E50, 0x1405014050, 0x1405014050, 0x1405014050, 0x1405014050,
        0xC000001E30, 0x1405014050, 0x1405014050, 0x1405014050, 0x1405014050,
    ]
    assert words[16:] == dense_words()


def test_truncation_drops_every_later_cluster():
    frames = dense_frames(56)
    frames[30][1] = PEDESTAL + 0x101
    frames[31][1] = PEDESTAL + 0x102
    for frame in range(30, 39):
        frames[frame][2] = PEDESTAL + 0x40
    for frame in range(30, 46):
        frames[frame][3] = PEDESTAL + 0x50
    for frame in range(31, 47):
        frames[frame][4] = PEDESTAL + 0x60
    frames[50][5] = PEDESTAL + 0x70

    words = segment(frames, 56)
    assert len(words) == 252
    assert words[:12] == [
        0xE4123400FC,
        0xC000001E70, 0x1405014050, 0x1405014050, 0x1405014050, 0x1405014050,
        0xC000001E49, 0x0000000040, 0x1004010040, 0x1004010040,
        0xC000001E22, 0x0000040901,
    ]
    assert words[12:] == dense_words()


# sec-ded

def test_secded_encode():
    assert model.secded_encode(0x0000000001) == 0x430000000001
    assert model.secded_encode(0x8000000000) == 0x6E8000000000
    assert model.secded_encode(0xFFFFFFFFFF) == 0x50FFFFFFFFFF
    assert model.secded_encode(0) == 0


def test_secded_single_errors_are_corrected():
    for bit in (0, 7, 39, 40, 45, 46):
        assert model.secded_decode(flip(0x430000000001, bit)) == (0x0000000001, "corrected")
    assert model.secded_decode(0x6E8000000000) == (0x8000000000, "ok")


def test_secded_double_errors_are_detected():
    for bits in ((0, 1), (39, 46), (40, 41), (12, 44)):
        data, status = model.secded_decode(flip(0x50FFFFFFFFFF, *bits))
        assert status == "uncorrectable"
        assert data == flip(0xFFFFFFFFFF, *(bit for bit in bits if bit < 40))


def test_secded_three_errors_out_of_range_are_detected():
    assert model.secded_decode(flip(0x430000000001, 3, 43, 45)) == (0x0000000009, "uncorrectable")


# backward walk

def walk_slot():
    return [model.secded_encode(word) for word in (
        0x0000000055,
        0xC000000001,
        0x0000000066,
        0xC000000041,
        0x0000000077,
        0xC0000009A1,
        0xE012340007,
    )]


def test_walk_of_a_clean_slot():
    assert model.read_slot(walk_slot(), 6) == [
        0xE012340007,
        0xC0000009A1, 0x0000000077,
        0xC000000041, 0x0000000066,
        0xC000000001, 0x0000000055,
    ]


def test_walk_corrects_and_passes_data_errors():
    slot = walk_slot()
    slot[5] = flip(slot[5], 8)
    slot[4] = flip(slot[4], 0, 1)

    assert model.read_slot(slot, 6) == [
        0xE012340007,
        0xC0000009A1, 0x0000000074,
        0xC000000041, 0x0000000066,
        0xC000000001, 0x0000000055,
    ]


def test_walk_borrow_pads_with_reason_1():
    slot = walk_slot()
    slot[3] = model.secded_encode(0xC0000002F0)

    assert model.read_slot(slot, 6) == [
        0xE012340007,
        0xC0000009A1, 0x0000000077,
        0xF100000000, 0xF100000000, 0xF100000000, 0xF100000000,
    ]


def test_walk_uncorrectable_trailer_pads_with_reason_2():
    slot = walk_slot()
    slot[1] = flip(slot[1], 3, 30)

    assert model.read_slot(slot, 6) == [
        0xE012340007,
        0xC0000009A1, 0x0000000077,
        0xC000000041, 0x0000000066,
        0xF200000000, 0xF200000000,
    ]


def test_walk_ends_at_the_event_trailer_count():
    slot = [model.secded_encode(word) for word in (0x11, 0x22, 0xC000000025)]

    short = slot + [model.secded_encode(0xE012340003)]
    long = slot + [model.secded_encode(0xE012340006)]
    assert model.read_slot(short, 3) == [0xE012340003, 0xC000000025, 0x0000000022]
    assert model.read_slot(long, 3) == [
        0xE012340006, 0xC000000025, 0x0000000022, 0x0000000011,
        0xF100000000, 0xF100000000,
    ]


def test_uncorrectable_event_trailer_ends_the_segment():
    slot = walk_slot()
    slot[6] = flip(slot[6], 20, 21)

    assert model.read_slot(slot, 6) == [0xE812040001]


# merger and framer

def test_event_and_readback_frames():
    empty = [0xE012340001]
    segments = [empty, empty, [0xE012340003, 0xC000000261, 0x0000000032], empty]
    items = [("event", 0xA5, segments), ("readback", 0xE5, 0x1234)]

    assert model.frames(items) == [
        0x1294000001, 0xE012340001,
        0x1694000001, 0xE012340001,
        0x1A94000003, 0xE012340003, 0xC000000261, 0x0000000032,
        0x1E94000001, 0xE012340001,
        0x239448D000,
    ]
    assert [marker for _, marker in model.frames(items, markers=True)] == [
        True, False, True, False, True, False, False, False, True, False, True,
    ]


def test_readback_between_segments():
    items = [
        ("segment", 0x07, 0, [0xE012340001]),
        ("readback", 0x10, 0x0060),
        ("segment", 0x07, 1, [0xE012340001]),
    ]
    assert model.frames(items) == [
        0x101C000001, 0xE012340001,
        0x2040018000,
        0x141C000001, 0xE012340001,
    ]


def test_framer_after_uplink_reset():
    entries = [(0x0000000011, False), (0xC000000001, False),
               (0x1694000001, True), (0xE012340001, False)]

    words = model.framer_after_up_reset(entries)
    assert words == [0] * 264 + [0x1694000001, 0xE012340001]
    assert model.parse_uplink(words) == [(0x1694000001, [0xE012340001])]


def test_core_reset_pads_the_open_frame():
    assert model.core_reset_padding(0x1A94000005, 2) == [0xF300000000] * 3


def test_parser_skips_idle_only_at_header_positions():
    words = [0, 0, 0x1294000002, 0, 0x55, 0, 0x239448D000]
    assert model.parse_uplink(words) == [
        (0x1294000002, [0, 0x55]),
        (0x239448D000, []),
    ]
