# ==============================================================================
# test_sack_model.py: checks of the reference model and vectors
# ==============================================================================

import filecmp
import os
import random
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
from sack_model import (ACKS, BASE, COMMAND, CONNECTION, CONTROL, HALF,
                        MALFORMED, MODULUS, RANGES, READ_ACK, READ_COUNT0,
                        READ_COUNT1, READ_COUNT2, READ_COUNT3, STATUS,
                        WINDOW_768, Ack, Scoreboard, decode_ack, decode_range,
                        encode_ack, encode_range, window_top)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

C, D = 3, 4


# ------------------------------------------------------------------------------
# Sequence runner
# ------------------------------------------------------------------------------

def run(steps, model=None):
    """Steps are ("init", conn, base), ("read", conn, values) or
    (conn, first, end, ack, blocks[, dsack]) with end = first + length."""
    model = model or Scoreboard()
    for step in steps:
        if step[0] == "init":
            model.initialise(step[1], step[2])
        elif step[0] == "read":
            assert model.read(step[1]) == step[2], step
        else:
            conn, first, end, ack, blocks, *flag = step
            result = model.process_range(conn, first, (end - first) % MODULUS)
            assert result == Ack(conn, ack, tuple(blocks), *flag), step
    return model


# ------------------------------------------------------------------------------
# Words
# ------------------------------------------------------------------------------

def test_decode_range():
    data = (0x2AAAA << 46) | (0x55 << 39) | (0x40 << 32) | 0xDEADBEEF
    assert decode_range(data) == (0x55, 0xDEADBEEF, 64)
    assert decode_range(encode_range(127, 5, 127, 0x3FFFF)) == (127, 5, 127)


def test_ack_layout():
    ack = Ack(conn=0x45, ack=0x12345678,
              blocks=((1, 2), (3, 4), (5, 6), (0xFFFFFFFF, 0x80000000)))
    data = encode_ack(ack)
    assert data & 0x7F == 0x45
    assert (data >> 7) & 1 == 0
    assert (data >> 8) & 7 == 4
    assert (data >> 11) & 0x1F == 0
    assert (data >> 16) & 0xFFFFFFFF == 0x12345678
    assert (data >> 48) & 0xFFFF == 0
    assert (data >> 64) & 0xFFFFFFFF == 1
    assert (data >> 96) & 0xFFFFFFFF == 2
    assert (data >> 128) & 0xFFFFFFFF == 3
    assert (data >> 288) == 0x80000000
    assert decode_ack(data) == ack
    assert data < 1 << 320


def test_dsack_flag_layout():
    ack = Ack(conn=2, ack=1000000, blocks=((5, 69),), dsack=1)
    data = encode_ack(ack)
    assert (data >> 7) & 1 == 1
    assert data & 0xFFFF == 0x0182
    assert decode_ack(data) == ack
    assert decode_ack(data & ~(1 << 7)).dsack == 0


def test_unused_blocks_are_zero():
    data = encode_ack(Ack(conn=1, ack=7, blocks=((10, 20),)))
    assert data >> 128 == 0


def test_range_word_in_ack_word_out():
    model = Scoreboard()
    data = model.process_range_data(encode_range(9, 10, 10, reserved=0x3FFFF))
    assert decode_ack(data) == Ack(9, 0, ((10, 20),))


# ------------------------------------------------------------------------------
# Worked examples of the function section
# ------------------------------------------------------------------------------

def test_worked_examples():
    model = run([
        (C, 10, 20, 0, [(10, 20)]),
        (C, 30, 40, 0, [(30, 40), (10, 20)]),
        (C, 0, 10, 20, [(30, 40)]),
        (C, 20, 30, 40, []),
        (C, 1100, 1110, 40, []),
        (C, 1000, 1030, 40, [(1000, 1024)]),
        (C, 5, 15, 40, [(1000, 1024)]),
    ])
    assert model.read(C) == (40, 7, 10, 16, 0)


# ------------------------------------------------------------------------------
# Design-review cases
# ------------------------------------------------------------------------------

R1_PATTERN = [
    (C, 0, 64, 128, []),
    (C, 1088, 1100, 128, [(1088, 1100)]),
    (C, 1024, 1030, 128, [(1024, 1030), (1088, 1100)]),
    (C, 1030, 1088, 128, [(1024, 1100)]),
]


def test_r1_window_move_back_to_back():
    run([(C, 64, 128, 0, [(64, 128)])] + R1_PATTERN)


def test_r1_with_other_connection_between():
    steps = [(C, 64, 128, 0, [(64, 128)])]
    for index, step in enumerate(R1_PATTERN):
        steps.append(step)
        steps.append((D, 8 * index, 8 * index + 8, 8 * index + 8, []))
    run(steps)


def test_r2a_list_two_slots_apart():
    run([
        (C, 10, 20, 0, [(10, 20)]),
        (D, 100, 101, 0, [(100, 101)]),
        (C, 30, 40, 0, [(30, 40), (10, 20)]),
    ])


def test_r2b_window_top_two_slots_apart():
    run([
        (C, 0, 64, 64, []),
        (D, 0, 1, 1, []),
        (C, 1024, 1030, 64, [(1024, 1030)]),
        (D, 1, 2, 2, []),
        (C, 1030, 1040, 64, [(1024, 1040)]),
    ])


@pytest.mark.parametrize("distance", range(1, 7))
def test_r2c_recurring_connection(distance):
    base = 4096 * distance
    others = [D, 5, 6, 7, 120][:distance - 1]
    pattern = [
        (64, 70, 0, [(64, 70)]),
        (100, 110, 0, [(100, 110), (64, 70)]),
        (0, 64, 70, [(100, 110)]),
        (1080, 1090, 70, [(1080, 1088), (100, 110)]),
        (70, 100, 110, [(1080, 1088)]),
        (110, 128, 128, [(1080, 1088)]),
        (1088, 1100, 128, [(1080, 1100)]),
    ]
    steps = [("init", C, base)]
    for index, (first, end, ack, blocks) in enumerate(pattern):
        steps.append((C, base + first, base + end, base + ack,
                      [(base + left, base + right) for left, right in blocks]))
        for conn in others:
            steps.append((conn, 2 * index, 2 * index + 2, 2 * index + 2, []))
    run(steps)


def test_r3_initialise_down_then_range():
    run([("init", C, 5000), ("init", C, 0), (C, 0, 64, 64, [])])
    run([("init", C, 5000), ("init", C, 0), (D, 0, 1, 1, []), (C, 0, 64, 64, [])])


def test_r3_initialise_up_then_range():
    run([("init", C, 5000), (C, 5900, 5901, 5000, [(5900, 5901)])])
    run([("init", C, 5000), (D, 2, 3, 0, [(2, 3)]),
         (C, 5900, 5901, 5000, [(5900, 5901)])])


def test_r5_hole_below_first_range():
    run([
        (C, 10, 20, 0, [(10, 20)]),
        (C, 64, 70, 0, [(64, 70), (10, 20)]),
        (C, 129, 192, 0, [(129, 192), (64, 70), (10, 20)]),
        (C, 192, 193, 0, [(129, 193), (64, 70), (10, 20)]),
    ])


def test_r6_initialise_not_word_aligned():
    model = run([
        ("init", C, 10),
        (C, 10, 64, 64, []),
        (C, 1024, 1030, 64, [(1024, 1030)]),
    ])
    assert model.read(C) == (64, 2, 0, 0, 0)


def whole_window(base):
    steps = [("init", C, base)]
    for first in range(base + 64, base + 1024, 64):
        steps.append((C, first, first + 64, base, [(base + 64, (first + 64) % MODULUS)]))
    return steps


def test_r7_whole_window_received():
    run(whole_window(0) + [
        (C, 0, 64, 1024, []),
        (C, 2040, 2050, 1024, [(2040, 2048)]),
        (C, 1024, 1030, 1030, [(2040, 2048)]),
    ])


def test_r7_whole_window_at_wrap():
    base = MODULUS - 1024
    run(whole_window(base) + [
        (C, base, base + 64, 0, []),
        (C, 1000, 1030, 0, [(1000, 1024)]),
        (C, MODULUS - 8, 4, 4, [(1000, 1024)]),
    ])


def test_r8_edges_in_partly_received_words():
    run([
        (C, 66, 68, 0, [(66, 68)]),
        (C, 69, 128, 0, [(69, 128), (66, 68)]),
        (C, 128, 130, 0, [(69, 130), (66, 68)]),
    ])
    run([
        (C, 128, 141, 0, [(128, 141)]),
        (C, 150, 161, 0, [(150, 161), (128, 141)]),
        (C, 120, 128, 0, [(120, 141), (150, 161)]),
    ])


def test_p2_core_reset_returns_swept_state():
    model = run([
        ("init", C, 500),
        (C, 500, 510, 510, []),
        ("read", C, (510, 1, 0, 0, 0)),
    ])
    model.reset()
    run([
        ("read", C, (0, 0, 0, 0, 0)),
        (C, 0, 5, 5, []),
        (C, 7, 8, 5, [(7, 8)]),
    ], model)


def test_m1_malformed_and_read_between_ranges():
    run([
        (C, 10, 20, 0, [(10, 20)]),
        (C, 0, 0, 0, [(10, 20)]),
        (C, 20, 85, 0, [(10, 20)]),
        ("read", C, (0, 3, 0, 0, 2)),
        (C, 0, 10, 20, []),
        (C, 20, 147, 20, []),
        (C, 20, 25, 25, []),
        ("read", C, (25, 6, 0, 0, 3)),
    ])


# ------------------------------------------------------------------------------
# Classification and list rules
# ------------------------------------------------------------------------------

def test_duplicate_boundary_at_half_range():
    model = Scoreboard()
    model.initialise(C, 100)
    model.process_range(C, 100 + (1 << 31), 1)
    model.process_range(C, 100 + (1 << 31) - 1, 1)
    assert model.read(C) == (100, 2, 1, 1, 0)


def test_window_top_follows_base_word():
    model = Scoreboard()
    model.initialise(C, 63)
    assert model.process_range(C, 1020, 8).blocks == ((1020, 1024),)
    assert model.read(C) == (63, 1, 0, 4, 0)


def test_range_straddling_acknowledgment():
    run([
        ("init", C, 100),
        (C, 110, 120, 100, [(110, 120)]),
        (C, 90, 110, 120, []),
        ("read", C, (120, 2, 10, 0, 0)),
    ])


def test_list_cut_to_four_and_order():
    run([
        (C, 10, 11, 0, [(10, 11)]),
        (C, 20, 21, 0, [(20, 21), (10, 11)]),
        (C, 30, 31, 0, [(30, 31), (20, 21), (10, 11)]),
        (C, 40, 41, 0, [(40, 41), (30, 31), (20, 21), (10, 11)]),
        (C, 50, 51, 0, [(50, 51), (40, 41), (30, 31), (20, 21)]),
        (C, 21, 30, 0, [(20, 31), (50, 51), (40, 41)]),
        (C, 10, 11, 0, [(10, 11), (20, 31), (50, 51), (40, 41)]),
    ])


def test_duplicate_inside_window_keeps_list():
    run([
        (C, 10, 20, 0, [(10, 20)]),
        (C, 30, 40, 0, [(30, 40), (10, 20)]),
        (C, 12, 14, 0, [(10, 20), (30, 40)]),
    ])


def test_block_dropped_once_acknowledged():
    run([
        (C, 10, 20, 0, [(10, 20)]),
        (C, 30, 40, 0, [(30, 40), (10, 20)]),
        (C, 0, 10, 20, [(30, 40)]),
        (C, 25, 27, 20, [(25, 27), (30, 40)]),
        (C, 20, 25, 27, [(30, 40)]),
    ])


def test_beyond_and_duplicate_only_ranges_move_nothing():
    model = run([
        ("init", C, 2000),
        (C, 1990, 2000, 2000, []),
        (C, 3008, 3020, 2000, []),
        (C, 1000000, 1000064, 2000, []),
    ])
    assert model.read(C) == (2000, 3, 10, 76, 0)


def test_wrap_inside_one_range():
    run([
        ("init", C, MODULUS - 10),
        (C, MODULUS - 10, 5, 5, []),
        (C, 7, 9, 5, [(7, 9)]),
        (C, 5, 7, 9, []),
    ])


def test_initialise_clears_state():
    model = run([
        (C, 10, 20, 0, [(10, 20)]),
        (C, 0, 0, 0, [(10, 20)]),
        ("init", C, 77),
        ("read", C, (77, 0, 0, 0, 0)),
        (C, 78, 80, 77, [(78, 80)]),
    ])
    assert model.ranges == 3 and model.malformed == 1


def test_reset_sweeps_every_connection():
    model = run([("init", C, 500), (D, 0, 10, 10, [])])
    model.reset()
    for conn in range(128):
        assert model.read(conn) == (0, 0, 0, 0, 0)
    assert model.ranges == model.acks == model.malformed == 0


# ------------------------------------------------------------------------------
# D-SACK revision
# ------------------------------------------------------------------------------

def dsack_model(enable=True):
    model = Scoreboard(dsack=True)
    model.write_register(CONTROL, 3 if enable else 1)
    return model


def test_dsack_r11_review_case():
    model = run([
        ("init", C, 1000000),
        (C, 5, 69, 1000000, [(5, 69)], 1),
        ("read", C, (1000000, 1, 64, 0, 0)),
    ], dsack_model())
    data = model.process_range_data(encode_range(C, 5, 64))
    assert decode_ack(data) == Ack(C, 1000000, ((5, 69),), 1)


def test_dsack_off_by_default():
    for model in (Scoreboard(), Scoreboard(dsack=True)):
        run([("init", C, 1000000), (C, 5, 69, 1000000, [], 0)], model)
    model = Scoreboard()
    model.write_register(CONTROL, 3)
    assert model.read_register(CONTROL) == 1
    run([("init", C, 1000000), (C, 5, 69, 1000000, [], 0)], model)


def test_dsack_enable_register():
    model = Scoreboard(dsack=True)
    assert model.read_register(CONTROL) == 0
    model.write_register(CONTROL, 0xFFFFFFFF)
    assert model.read_register(CONTROL) == 3
    model.write_register(CONTROL, 0xFFFFFFFD)
    assert model.read_register(CONTROL) == 1
    model.write_register(CONTROL, 2)
    assert model.read_register(CONTROL) == 2
    model.reset()
    assert model.read_register(CONTROL) == 0


def test_dsack_enable_clear_gives_base_ack():
    steps = [
        ("init", C, 9000),
        (C, 9100, 9104, 9000, [(9100, 9104)]),
        (C, 8990, 9000, 9000, [(9100, 9104)], 0),
        (C, 9000, 9005, 9005, [(9100, 9104)]),
    ]
    run(steps, dsack_model(enable=False))
    model = dsack_model()
    run(steps[:2] + [(C, 8990, 9000, 9000, [(8990, 9000), (9100, 9104)], 1)], model)
    model.write_register(CONTROL, 1)
    run([(C, 8999, 9000, 9000, [(9100, 9104)], 0)], model)
    model.write_register(CONTROL, 3)
    run([(C, 8999, 9000, 9000, [(8999, 9000), (9100, 9104)], 1)], model)


def test_dsack_straddling_range_not_reported():
    run([
        ("init", C, 100),
        (C, 110, 120, 100, [(110, 120)]),
        (C, 99, 100, 100, [(99, 100), (110, 120)], 1),
        (C, 90, 110, 120, [], 0),
        (C, 56, 120, 120, [(56, 120)], 1),
        (C, 119, 121, 121, [], 0),
        ("read", C, (121, 5, 76, 0, 0)),
    ], dsack_model())


def test_dsack_half_range_limit():
    run([
        ("init", C, 5000),
        (C, 5000 + HALF, 5064 + HALF, 5000, [(5000 + HALF, 5064 + HALF)], 1),
        (C, 4999 + HALF, 5001 + HALF, 5000, [], 0),
        (C, 4936 + HALF, 5000 + HALF, 5000, [], 0),
    ], dsack_model())


def test_dsack_right_edge_wraps():
    run([
        ("init", C, 10),
        (C, MODULUS - 20, 10, 10, [(MODULUS - 20, 10)], 1),
        ("init", C, 0),
        (C, MODULUS - 64, 0, 0, [(MODULUS - 64, 0)], 1),
    ], dsack_model())


def test_dsack_malformed_never_reported():
    model = dsack_model()
    run([
        ("init", C, 7000),
        (C, 7100, 7120, 7000, [(7100, 7120)]),
        (C, 6990, 6990, 7000, [(7100, 7120)], 0),
    ], model)
    for length in (65, 100, 127):
        assert model.process_range(C, 6900, length) == Ack(C, 7000, ((7100, 7120),), 0)
    assert model.read(C) == (7000, 5, 0, 0, 4)


def test_dsack_inside_stored_block_not_reported():
    run([
        (C, 10, 20, 0, [(10, 20)]),
        (C, 12, 14, 0, [(10, 20)], 0),
    ], dsack_model())


def test_dsack_four_stored_blocks_three_reported():
    four = [(2310, 2315), (2210, 2215), (2110, 2115), (2010, 2015)]
    steps = [("init", C, 2000)]
    for index in range(4):
        first = 2010 + 100 * index
        steps.append((C, first, first + 5, 2000, four[3 - index:]))
    steps += [
        (C, 1950, 1990, 2000, [(1950, 1990)] + four[:3], 1),
        (C, 2000, 2000, 2000, four, 0),
    ]
    model = run(steps, dsack_model())
    assert model.connections[C].blocks == four


@pytest.mark.parametrize("blocks", range(5))
def test_dsack_count_follows_list(blocks):
    model = dsack_model()
    model.initialise(C, 2000)
    stored = []
    for index in range(blocks):
        model.process_range(C, 2010 + 100 * index, 5)
        stored.insert(0, (2010 + 100 * index, 2015 + 100 * index))
    ack = model.process_range(C, 1950, 40)
    assert ack.dsack == 1
    assert len(ack.blocks) == 1 + min(3, blocks)
    assert ack.blocks == ((1950, 1990),) + tuple(stored[:3])
    assert (encode_ack(ack) >> 8) & 7 == 1 + min(3, blocks)


def test_dsack_leaves_state_as_base():
    rand = random.Random(11)
    base, revision = Scoreboard(), dsack_model()
    for conn in (C, D):
        base.initialise(conn, 500)
        revision.initialise(conn, 500)
    flagged = 0
    for _ in range(3000):
        conn = rand.choice((C, D))
        ack = base.connections[conn].ack
        first = ack + rand.randrange(-300, 900)
        length = rand.choice([0, 65, rand.randrange(1, 65)])
        plain = base.process_range(conn, first, length)
        result = revision.process_range(conn, first, length)
        if result.dsack:
            flagged += 1
            assert result.blocks[0] == (first % MODULUS, (first + length) % MODULUS)
            assert result.blocks[1:] == plain.blocks[:3]
            assert result.ack == plain.ack
        else:
            assert result == plain
        state, other = revision.connections[conn], base.connections[conn]
        assert (state.ack, state.blocks, state.counters, state.received) == \
            (other.ack, other.blocks, other.counters, other.received)
    assert flagged > 150


# ------------------------------------------------------------------------------
# 768-segment window of sack_768
# ------------------------------------------------------------------------------

WORD_WRAP = 1 << 26


def model_768():
    return Scoreboard(depth=WINDOW_768)


def test_768_worked_example():
    model = run([
        (C, 10, 20, 0, [(10, 20)]),
        (C, 760, 780, 0, [(760, 768), (10, 20)]),
        (C, 800, 810, 0, [(760, 768), (10, 20)]),
        (C, 0, 10, 20, [(760, 768)]),
        (C, 20, 64, 64, [(760, 768)]),
        (C, 768, 780, 64, [(760, 780)]),
    ], model_768())
    assert model.read(C) == (64, 6, 0, 22, 0)


def test_768_depth_is_checked():
    for depth in (0, 700, 1088):
        with pytest.raises(ValueError):
            Scoreboard(depth=depth)
    assert window_top(MODULUS - 64, WINDOW_768) == 704


@pytest.mark.parametrize("low", [0, 1, 37, 63])
def test_768_window_holds_768_less_offset_in_word(low):
    base = 64 * 1000 + low
    top = 64 * 1000 + 768
    model = Scoreboard(depth=WINDOW_768)
    model.initialise(C, base)
    assert model.process_range(C, top - 1, 2).blocks == ((top - 1, top),)
    assert model.process_range(C, top, 64).blocks == ((top - 1, top),)
    assert model.process_range(C, top - 64, 1).blocks == ((top - 64, top - 63), (top - 1, top))
    assert model.read(C) == (base, 3, 0, 65, 0)
    assert offset(top, base) == 768 - low


def offset(segment, base):
    return (segment - base) % MODULUS


def test_768_top_edges():
    # ranges ending at the top, starting one below it, across it and at it
    top = 4096 + 768
    model = run([
        ("init", C, 4096),
        (C, top - 20, top + 30, 4096, [(top - 20, top)]),
        (C, top - 64, top, 4096, [(top - 64, top)]),
        (C, top - 1, top + 30, 4096, [(top - 64, top)]),
        (C, top, top + 1, 4096, [(top - 64, top)]),
    ], model_768())
    assert model.read(C) == (4096, 4, 0, 30 + 30 + 1, 0)


def test_768_whole_window_moves_twelve_words():
    model = model_768()
    model.initialise(C, 0)
    for first in range(64, 768, 64):
        model.process_range(C, first, 64)
    ack = model.process_range(C, 0, 64)
    assert ack == Ack(C, 768, ())
    assert model.connections[C].top == 768 + 768
    assert model.process_range(C, 768 + 767, 1) == Ack(C, 768, ((1535, 1536),))
    assert model.process_range(C, 1536, 1) == Ack(C, 768, ((1535, 1536),))


def r14_steps():
    base = (WORD_WRAP - 4) * 64
    steps = [
        ("init", C, base),
        (C, base + 10, base + 20, base, [(base + 10, base + 20)]),
        (C, 5, 9, base, [(5, 9), (base + 10, base + 20)]),
        (C, 7 * 64 + 60, 8 * 64 + 4, base, [(508, 512), (5, 9), (base + 10, base + 20)]),
        ("read", C, (base, 3, 0, 4, 0)),
        (C, base, base + 10, base + 20, [(508, 512), (5, 9)]),
    ]
    for first in range(base + 20, MODULUS, 64):
        end = min(first + 64, MODULUS)
        steps.append((C, first, end, end % MODULUS, [(508, 512), (5, 9)]))
    steps.append((C, 0, 5, 9, [(508, 512)]))
    return base, steps


def test_768_r14_window_across_word_wrap():
    base, steps = r14_steps()
    assert window_top(base, WINDOW_768) == 512
    run(steps, model_768())


def test_768_r14_both_words_kept():
    base, steps = r14_steps()
    model = run(steps[:3], model_768())
    received = model.connections[C].received
    assert set(range(base + 10, base + 20)) <= received
    assert set(range(5, 9)) <= received


@pytest.mark.parametrize("advance", range(12))
def test_768_wrap_at_every_offset(advance):
    # INITIALISE a word below the wrap, then move the base on by whole words
    # so that the word wrap falls at each distance from the base word
    base_word = WORD_WRAP - 12 - advance
    model = model_768()
    model.initialise(C, base_word * 64)
    for word in range(advance):
        model.process_range(C, ((base_word + word) * 64) % MODULUS, 64)
    ack = model.connections[C].ack
    assert ack == (WORD_WRAP - 12) * 64
    top = model.connections[C].top
    assert top == 0
    assert model.process_range(C, MODULUS - 1, 2).blocks == ((MODULUS - 1, 0),)
    assert model.process_range(C, MODULUS - 700, 30).blocks == ((MODULUS - 700, MODULUS - 670), (MODULUS - 1, 0))


def test_768_far_jump():
    far = 0xFFFF_FF00
    model = run([
        ("init", C, 0x7FFF_FFC0),
        (C, 0x7FFF_FFC0 + 768, 0x7FFF_FFC0 + 800, 0x7FFF_FFC0, []),
        (C, 0xFFFF_FFBF, 0xFFFF_FFC0, 0x7FFF_FFC0, []),
        (C, 0xFFFF_FF80, 0xFFFF_FFC0, 0x7FFF_FFC0, []),
        ("read", C, (0x7FFF_FFC0, 3, 0, 97, 0)),
        ("init", C, far),
        (C, 0x7FFF_FF00, 0x7FFF_FF40, far, []),
        (C, 0x7FFF_FEFF, 0x7FFF_FF00, far, []),
        (C, (far + 704) % MODULUS, (far + 768) % MODULUS, far, [((far + 704) % MODULUS, (far + 768) % MODULUS)]),
        (C, (far + 768) % MODULUS, (far + 832) % MODULUS, far, [((far + 704) % MODULUS, (far + 768) % MODULUS)]),
    ], model_768())
    assert model.read(C) == (far, 4, 64, 65, 0)


def test_768_back_to_back_across_wrap():
    # the upper part of each step first, then the lower part, which moves A
    # over both, so that A passes 2^32 inside one scan
    model = model_768()
    base = MODULUS - 50 * 40 + 17
    model.initialise(C, base)
    ack = base
    for _ in range(80):
        assert model.process_range(C, ack + 20, 30) == Ack(C, ack, (((ack + 20) % MODULUS, (ack + 50) % MODULUS),))
        assert model.process_range(C, ack, 20) == Ack(C, (ack + 50) % MODULUS, ())
        ack = (ack + 50) % MODULUS
    assert model.read(C) == (17 + 50 * 40, 160, 0, 0, 0)


def test_768_same_as_base_below_top():
    # Every range ends at or below the smaller top, half of them within a few
    # segments of it.
    rand = random.Random(768)
    base, small = Scoreboard(), model_768()
    for conn in (C, D):
        start = rand.randrange(MODULUS)
        base.initialise(conn, start)
        small.initialise(conn, start)
    for _ in range(3000):
        conn = rand.choice((C, D))
        state = small.connections[conn]
        span = offset(state.top, state.ack)
        length = rand.choice([0, 65, rand.randrange(1, 65)])
        reach = length if 1 <= length <= 64 else 1
        first = state.ack + rand.choice([rand.randrange(-200, span - reach + 1),
                                         span - reach - rand.randrange(0, 8)])
        assert small.process_range(conn, first, length) == base.process_range(conn, first, length)
    for conn in (C, D):
        assert small.read(conn) == base.read(conn)


# ------------------------------------------------------------------------------
# Register map
# ------------------------------------------------------------------------------

def test_registers():
    model = Scoreboard()
    model.write_register(CONTROL, 0xFFFFFFFF)
    assert model.read_register(CONTROL) == 1
    assert model.read_register(STATUS) == 1
    model.write_register(CONNECTION, 0x1FF)
    assert model.read_register(CONNECTION) == 0x7F
    model.write_register(BASE, 0xFFFFFFF0)
    model.write_register(COMMAND, 1)
    assert model.read_register(COMMAND) == 0
    model.process_range(127, 0xFFFFFFF0, 20)
    model.process_range(127, 0, 0)
    model.write_register(COMMAND, 2)
    values = [model.read_register(address) for address in
              (READ_ACK, READ_COUNT0, READ_COUNT1, READ_COUNT2, READ_COUNT3)]
    assert values == [4, 2, 0, 0, 1]
    assert model.read_register(RANGES) == 2
    assert model.read_register(ACKS) == 2
    assert model.read_register(MALFORMED) == 1
    assert model.read_register(0x05) == 0
    assert model.read_register(0xFF) == 0


# ------------------------------------------------------------------------------
# Vector files
# ------------------------------------------------------------------------------

VECTOR_FILES = ["review.hex", "random.hex", "burst.hex", "resets.hex", "dsack.hex",
                "review_768.hex", "random_768.hex", "burst_768.hex", "resets_768.hex"]


def test_vectors_are_current(tmp_path):
    gen_cases.generate(str(tmp_path))
    for name in VECTOR_FILES:
        assert os.path.exists(os.path.join(CASES, name)), name
        assert filecmp.cmp(os.path.join(CASES, name), str(tmp_path / name),
                           shallow=False), name


@pytest.mark.parametrize("name", VECTOR_FILES)
def test_vector_file_replays(name):
    path = os.path.join(CASES, name)
    assert os.path.getsize(path) < 1 << 20
    model = Scoreboard(dsack=name == "dsack.hex", depth=WINDOW_768 if "_768" in name else 1024)
    operations = 0
    with open(path) as handle:
        lines = [line.strip() for line in handle if not line.startswith("//")]
    for line in lines:
        assert len(line.replace("_", "")) == 100, line
        kind, gap, payload, expected = (int(field, 16) for field in line.split("_"))
        conn, first, length = decode_range(payload)
        if kind == 0xFF:
            break
        operations += 1
        if kind in (0x00, 0x01):
            assert (kind == 0x01) == (not 1 <= length <= 64)
            assert model.process_range_data(payload) == expected
        elif kind == 0x02:
            model.initialise(conn, first)
            assert expected == 0
        elif kind == 0x03:
            values = model.read(conn)
            assert expected == sum(value << (32 * index) for index, value in enumerate(values))
        elif kind == 0x04:
            model.reset()
            assert payload == 0 and expected == 0
        elif kind == 0x05:
            assert payload == 0 and expected == 0
        elif kind == 0x06:
            assert payload >> 32 == 0 and payload & 1 and expected == 0
            model.write_register(CONTROL, payload)
        else:
            pytest.fail("unknown kind %02x" % kind)
    assert lines[-1].startswith("ff_")
    assert operations == len(lines) - 1
