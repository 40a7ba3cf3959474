# Reference model tests

import random
from fractions import Fraction

import pytest

from firebrat_model import (
    Array,
    Lane,
    RegisterError,
    Sample,
    round_half_even,
)

DATA, EOB, FILL, CMT = 0, 1, 2, 3
CMAC, FIR, BFLY, SCALE = 0, 1, 2, 3
FORWARD, CONSUME, BOTH = 0, 1, 2
FILL_ENABLE = 4


# Helpers written from the register tables, independent of the model

def kernel(op, coef=0, count=1023, shift=0, next_entry=0, emit=False, dual=False, coef2=0):
    return (op | coef << 2 | count << 6 | shift << 16 | next_entry << 21
            | int(emit) << 25 | int(dual) << 26 | coef2 << 27)


def pack(i, q):
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def word(first, second=None):
    low = 0 if second is None else pack(*second)
    return (pack(*first) << 32) | low


def configure(array, tile, ctrl, kernels):
    array.write_tile_register(tile, 0x10, ctrl)
    for address, value in enumerate(kernels):
        array.write_tile_register(tile, address, value)
    array.commit()


def load(array, coefficients):
    """Send a frame of FILL words followed by two zero data samples."""
    coefficients = list(coefficients) + [(0, 0)] * (len(coefficients) % 2)
    array.set_frame_registers(frame_len=len(coefficients) + 2, block_len=1024,
                              fill_len=len(coefficients))
    array.frame(list(coefficients) + [(0, 0), (0, 0)])


def run_block(array, samples):
    """Send one block in a frame; return the egress words of that block.

    An odd block is followed by one zero sample in a block of its own, because
    a frame holds an even number of samples.
    """
    before = len(array.egress_words())
    length = len(samples)
    padding = [(0, 0)] * (length % 2)
    array.set_frame_registers(frame_len=length + len(padding), block_len=length, fill_len=0)
    array.frame(list(samples) + padding)
    words = array.egress_words()[before:]
    ends = [index for index, (_, last) in enumerate(words) if last]
    return words[:ends[0] + 1]


def results_of(words):
    """Unpack egress words into signed (I, Q) pairs."""
    values = []
    for value, last in words:
        for part in (value >> 32, value & 0xFFFFFFFF):
            values.append(((part >> 16) & 0xFFFF, part & 0xFFFF))
    signed = [(i - 0x10000 if i & 0x8000 else i, q - 0x10000 if q & 0x8000 else q) for i, q in values]
    return signed


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def reference_readout(value, shift):
    rounded = round(Fraction(value, 2 ** shift))
    return max(-32768, min(32767, rounded))


# Arithmetic

def test_round_half_even_function():
    print("round half to even at SHIFT 1 and 2")
    assert [round_half_even(v, 1) for v in (1, 3, -1, -3, 5, -5)] == [0, 2, 0, -2, 2, -2]
    assert [round_half_even(v, 2) for v in (2, 6, -2, -6, 3, -3, 5)] == [0, 2, 0, -2, 1, -1, 1]
    assert round_half_even(12345, 0) == 12345


def test_accumulator_2_38_plus_minus_one_does_not_wrap():
    print("lane at 2^38 plus a product of -1")
    lane = Lane()
    lane.issue(-32768, -32768, clear=True)
    for _ in range(255):
        lane.issue(-32768, -32768)
    assert lane.accumulator == 2 ** 38 and lane.wrap == 0
    lane.issue(-1, 1)
    assert lane.accumulator == 2 ** 38 - 1
    assert lane.wrap == 0
    assert lane.value == 274877906943


def test_lane_wraps_and_counts():
    print("lane wraps at 2^39 and counts it")
    lane = Lane()
    lane.issue(-32768, -32768, clear=True)
    for _ in range(511):
        lane.issue(-32768, -32768)
    assert lane.accumulator == -(2 ** 39) and lane.wrap == 1
    assert lane.value == 2 ** 39
    lane.issue(32767, 32767, negate=True)
    assert lane.accumulator == 2 ** 39 - 1073676289 and lane.wrap == 0


@pytest.mark.parametrize("lanes", [2, 4, 6])
def test_cmac_known_numbers(lanes):
    print("CMAC of four samples, LANES =", lanes)
    array = Array(lanes=lanes)
    configure(array, 0, CONSUME | FILL_ENABLE, [kernel(CMAC, count=3, emit=True)])
    array.set_frame_registers(frame_len=8, block_len=1024, fill_len=4)
    array.frame([(5, -2), (1, 3), (-4, -6), (2, 0), (3, 4), (-7, 2), (100, -50), (0, 1)])

    # (3+4j)(5-2j) + (-7+2j)(1+3j) + (100-50j)(-4-6j) + (1j)(2) = -690 - 403j
    assert array.tile_output(0) == [Sample(CMT, 0, 0), Sample(EOB, -690, -403)]
    assert array.egress_words() == [(word((-690, -403)), True)]
    assert array.read_tile_register(0, 0x13) == 2
    assert array.read_tile_register(0, 0x12) == 9


@pytest.mark.parametrize("lanes", [2, 4, 6])
def test_round_half_even_scale(lanes):
    print("SCALE by 1 at SHIFT 1 on halves")
    array = Array(lanes=lanes)
    configure(array, 0, CONSUME | FILL_ENABLE, [kernel(SCALE, shift=1)])
    load(array, [(1, 0)])
    words = run_block(array, [(1, 5), (3, 7), (-1, -5), (-3, -7)])
    assert words == [(word((0, 2), (2, 4)), False), (word((0, -2), (-2, -4)), True)]
    assert array.read_tile_register(0, 0x11) & 8 == 0


def test_saturation_and_sticky_status():
    print("SCALE saturates both ways and sets STATUS.SAT")
    array = Array()
    configure(array, 0, CONSUME | FILL_ENABLE, [kernel(SCALE)])
    load(array, [(32767, 0)])
    assert array.read_tile_register(0, 0x11) & 8 == 0
    words = run_block(array, [(32767, -32768), (1, -1)])
    assert words == [(word((32767, -32768), (32767, -32767)), True)]
    assert array.read_tile_register(0, 0x11) & 8 == 8
    run_block(array, [(0, 0), (1, 1)])
    assert array.read_tile_register(0, 0x11) & 8 == 8
    array.write_tile_register(0, 0x11, 8)
    assert array.read_tile_register(0, 0x11) & 8 == 0


@pytest.mark.parametrize("lanes", [2, 4, 6])
def test_two_pairs_overflowed(lanes):
    print("x = -32768 - 24576j, w = -32768 - 32768j, 1024 samples, SHIFT 24")
    array = Array(lanes=lanes)
    configure(array, 0, CONSUME | FILL_ENABLE, [kernel(CMAC, shift=24)])
    load(array, [(-32768, -32768)] * 16)
    words = run_block(array, [(-32768, -24576)] * 1024)

    # I = 1024 * 2^28 = 2^38, so 16384; Q = 1024 * 1.75 * 2^30 = 1.75 * 2^40, so 114688, saturated
    assert words == [(word((16384, 32767)), True)]
    assert array.read_tile_register(0, 0x11) & 8 == 8
    if lanes == 4:
        tile = array.tiles[0]
        assert [lane.wrap for lane in tile.lanes] == [1, 1, -1, 1]
        assert [lane.value for lane in tile.lanes] == [2 ** 40, 2 ** 40, -3 * 2 ** 38, 3 * 2 ** 38]


@pytest.mark.parametrize("lanes", [2, 4, 6])
@pytest.mark.parametrize("count, shift, expected", [
    (512, 31, (0, 512)),
    (512, 24, (0, 32767)),
    (1024, 31, (0, 1024)),
    (1024, 24, (0, 32767)),
])
def test_full_scale_negative(lanes, count, shift, expected):
    print("DR-8:", count, "samples of -32768 - 32768j, SHIFT", shift)
    array = Array(lanes=lanes)
    configure(array, 0, CONSUME | FILL_ENABLE, [kernel(CMAC, shift=shift)])
    load(array, [(-32768, -32768)] * 16)
    words = run_block(array, [(-32768, -32768)] * count)

    # I = count * (2^30 - 2^30) = 0, Q = count * 2^31
    assert words == [(word(expected), True)]


@pytest.mark.parametrize("lanes", [2, 4, 6])
def test_butterfly(lanes):
    print("BFLY a + Wb and a - Wb, and EOB on an even step")
    array = Array(lanes=lanes)
    configure(array, 0, CONSUME | FILL_ENABLE, [kernel(BFLY, coef=2, shift=15)])
    load(array, [(0, 0), (0, 0), (16384, -16384), (0, 16384)])
    words = run_block(array, [(1000, -2000), (300, 400), (-500, 250), (1000, 0), (123, -45)])

    # W0 = 0.5 - 0.5j, b0 = 300 + 400j, W0 b0 = 350 + 50j; W1 = 0.5j, b1 = 1000, W1 b1 = 500j
    expected = [(1350, -1950), (650, -2050), (-500, 750), (-500, -250), (123, -45), (123, -45)]
    assert words == [
        (word(expected[0], expected[1]), False),
        (word(expected[2], expected[3]), False),
        (word(expected[4], expected[5]), True),
    ]
    assert array.tile_output(0)[-4:] == [
        Sample(DATA, 123, -45), Sample(EOB, 123, -45), Sample(DATA, 0, 0), Sample(EOB, 0, 0),
    ]


def test_butterfly_loop_ending_on_even_step():
    print("BFLY loop of three samples emits a alone at its end")
    array = Array()
    configure(array, 0, CONSUME | FILL_ENABLE, [kernel(BFLY, count=2, shift=15)])
    load(array, [(32767, 0)])
    words = run_block(array, [(10, 20), (2, 4), (7, -7), (1, 1), (3, 3)])

    # W = 32767 / 32768; 2 * 32767 / 32768 rounds to 2
    expected = [(12, 24), (8, 16), (7, -7), (7, -7), (4, 4), (-2, -2)]
    assert results_of(words) == expected


@pytest.mark.parametrize("lanes, expected", [
    (6, [Sample(DATA, 4, 55), Sample(EOB, 40, 52)]),
    (4, [Sample(EOB, 4, 55)]),
])
def test_dual(lanes, expected):
    print("DUAL with LANES =", lanes)
    array = Array(lanes=lanes)
    configure(array, 0, CONSUME | FILL_ENABLE,
              [kernel(CMAC, count=1, emit=True, dual=True, coef2=8)])
    coefficients = [(0, 0)] * 16
    coefficients[0] = (2, 1)
    coefficients[1] = (0, -1)
    coefficients[8] = (3, 99)
    coefficients[9] = (-2, -99)
    load(array, coefficients)
    start = len(array.tile_output(0))
    run_block(array, [(10, 20), (-5, 4)])

    # CMAC (10+20j)(2+j) + (-5+4j)(-j) = 4 + 55j; FIR 3*(10+20j) - 2*(-5+4j) = 40 + 52j
    assert array.tile_output(0)[start:] == expected


def test_sequencing_next_and_carried_sum():
    print("entries chained by NEXT with EMIT = 0 carry their sum")
    array = Array()
    configure(array, 0, CONSUME | FILL_ENABLE, [
        kernel(CMAC, coef=0, count=1, next_entry=1),
        kernel(CMAC, coef=4, count=1, next_entry=0, emit=True),
    ])
    coefficients = [(3 * k - 7, 11 - 2 * k) for k in range(16)]
    load(array, coefficients)
    x = [(5, -3), (-8, 2), (7, 7), (1, -9), (-4, 6), (2, 2), (9, -1)]
    words = run_block(array, x)

    def total(pairs):
        return tuple(sum(cmul(x[k], coefficients[c])[part] for k, c in pairs) for part in (0, 1))

    first = total([(0, 0), (1, 1), (2, 4), (3, 5)])
    second = total([(4, 0), (5, 1), (6, 4)])
    assert words == [(word(first, second), True)]


# Exact comparison with an independent formula

@pytest.mark.parametrize("lanes", [2, 4, 6])
def test_random_kernels_against_formula(lanes):
    print("random CMAC, FIR and BFLY blocks against exact sums, LANES =", lanes)
    generator = random.Random(20 + lanes)
    for trial in range(12):
        op = (CMAC, FIR, BFLY)[trial % 3]
        length = generator.choice([2, 8, 16, 40, 334])
        if op == BFLY:
            length = generator.choice([2, 6, 40])
        shift = generator.randrange(32) if op != BFLY else 15
        coef = generator.randrange(16)
        coefficients = [(generator.randrange(-32768, 32768), generator.randrange(-32768, 32768))
                        for _ in range(16)]
        x = [(generator.randrange(-32768, 32768), generator.randrange(-32768, 32768))
             for _ in range(length)]

        array = Array(lanes=lanes)
        configure(array, 0, CONSUME | FILL_ENABLE, [kernel(op, coef=coef, shift=shift)])
        load(array, coefficients)
        start = len(array.tile_output(0))
        run_block(array, x)
        got = [(s.i, s.q) for s in array.tile_output(0)[start:]]

        if op == CMAC:
            sums = [sum(cmul(x[n], coefficients[(coef + n) % 16])[p] for n in range(length))
                    for p in (0, 1)]
            expected = [tuple(reference_readout(v, shift) for v in sums)]
        elif op == FIR:
            sums = [sum(x[n][p] * coefficients[(coef + n) % 16][0] for n in range(length))
                    for p in (0, 1)]
            expected = [tuple(reference_readout(v, shift) for v in sums)]
        else:
            expected = []
            for n in range(1, length, 2):
                t = cmul(x[n], coefficients[(coef + n // 2) % 16])
                a = x[n - 1]
                expected.append(tuple(reference_readout(a[p] * 32768 + t[p], 15) for p in (0, 1)))
                expected.append(tuple(reference_readout(a[p] * 32768 - t[p], 15) for p in (0, 1)))
        assert got == expected, (op, length, shift)


# Feeder, fill, commit and packer

def test_feeder_tags_and_forwarding():
    print("feeder tags by FRAME_LEN, BLOCK_LEN, FILL_LEN through a forwarding ring")
    array = Array()
    array.set_frame_registers(frame_len=10, block_len=3, fill_len=2)
    x = [(k, -k) for k in range(10)]
    writes = array.frame(x)
    tags = [s.tag for s in array.feeder_output()]
    assert tags == [FILL, FILL, DATA, DATA, EOB, DATA, DATA, EOB, DATA, EOB]
    assert array.tile_output(7) == array.feeder_output()
    assert array.egress_words() == [
        (word(x[2], x[3]), False),
        (word(x[4]), True),
        (word(x[5], x[6]), False),
        (word(x[7]), True),
        (word(x[8], x[9]), True),
    ]
    assert writes[0] == (0, word(x[0], x[1]))
    assert len(writes) == 5


def test_ingress_halves_alternate():
    print("ingress words fill half 0, then half 1, frames alternate")
    array = Array()
    array.set_frame_registers(frame_len=600, block_len=1024, fill_len=0)
    writes = array.frame([(k % 300, 1) for k in range(600)])
    assert [address for address, _ in writes] == list(range(0, 256)) + list(range(256, 300))
    array.set_frame_registers(frame_len=4)
    assert [address for address, _ in array.frame([(1, 1)] * 4)] == [0, 1]
    assert [address for address, _ in array.frame([(1, 1)] * 4)] == [256, 257]


def test_fill_two_tiles_in_order():
    print("FILL words go 16 to tile 2, 16 to tile 5, the rest forwarded")
    array = Array()
    configure(array, 2, CONSUME | FILL_ENABLE, [kernel(SCALE, coef=3)])
    configure(array, 5, CONSUME | FILL_ENABLE, [kernel(SCALE, coef=7)])
    fills = [(k + 1, 100 + k) for k in range(34)]
    array.set_frame_registers(frame_len=36, block_len=1024, fill_len=34)
    array.frame(fills + [(10, -20), (1, 2)])

    assert array.tiles[2].store.banks[array.tiles[2].store.active] == [pack(*f) for f in fills[0:16]]
    assert array.tiles[5].store.banks[array.tiles[5].store.active] == [pack(*f) for f in fills[16:32]]
    assert array.read_tile_register(2, 0x11) & 4 == 4
    assert array.read_tile_register(4, 0x11) & 4 == 0

    # Tile 2 scales by fills[3].I = 4, tile 5 by fills[23].I = 24
    assert array.tile_output(7)[-4:] == [
        Sample(FILL, 33, 132), Sample(FILL, 34, 133),
        Sample(DATA, 960, -1920), Sample(EOB, 96, 192),
    ]
    assert array.egress_words()[-1] == (word((960, -1920), (96, 192)), True)


def test_commit_applies_at_marker():
    print("shadow write applies at the CMT marker after block 0")
    array = Array()
    configure(array, 0, CONSUME | FILL_ENABLE, [kernel(SCALE)])
    load(array, [(3, 0)])
    array.write_tile_register(0, 0, kernel(SCALE, shift=1))
    assert array.read_tile_register(0, 0x11) & 1 == 1
    assert array.read_tile_register(0, 0) == kernel(SCALE, shift=1)

    start = len(array.tile_output(0))
    array.set_frame_registers(frame_len=4, block_len=2, fill_len=0)
    array.frame([(5, 7), (1, -1), (5, 7), (1, -1)], commit_after_blocks=[0])

    # SHIFT 0: 15 + 21j, 3 - 3j; SHIFT 1: 7.5 + 10.5j -> 8 + 10j, 1.5 - 1.5j -> 2 - 2j
    assert array.tile_output(0)[start:] == [
        Sample(DATA, 15, 21), Sample(EOB, 3, -3), Sample(CMT, 0, 0),
        Sample(DATA, 8, 10), Sample(EOB, 2, -2),
    ]
    assert array.read_tile_register(0, 0x11) & 1 == 0
    assert array.egress_words()[-2:] == [(word((15, 21), (3, -3)), True),
                                         (word((8, 10), (2, -2)), True)]


def test_mode_change_at_marker_and_status():
    print("CTRL written through the top map changes the mode at the marker")
    array = Array()
    array.write_register(0x800 + 0x10, CONSUME)
    assert all(array.read_tile_register(t, 0x11) & 1 for t in range(8))
    assert array.read_tile_register(3, 0x11) >> 4 == FORWARD
    array.write_register(0x005, 1)
    assert array.read_register(0x400 + 0x80 * 3 + 0x11) >> 4 == CONSUME
    array.write_register(0x800 + 0x10, FORWARD)
    array.commit()
    assert array.read_tile_register(3, 0x11) >> 4 == FORWARD
    assert array.read_register(0x000) == 0x46425304
    with pytest.raises(RegisterError):
        array.read_register(0x800)


@pytest.mark.parametrize("lanes", [2, 4, 6])
def test_both_mode_order(lanes):
    print("both mode: results of step k follow the forwarded sample k + 8")
    array = Array(lanes=lanes)
    configure(array, 7, BOTH | FILL_ENABLE, [kernel(SCALE)])
    load(array, [(2, 0)])
    start = len(array.tile_output(7))
    x = [(k + 1, -(k + 1)) for k in range(12)]
    run_block(array, x)

    s = [Sample(DATA, *v) for v in x[:11]] + [Sample(EOB, *x[11])]
    r = [Sample(DATA, 2 * i, 2 * q) for i, q in x]
    expected = s[0:9] + [r[0], s[9], r[1], s[10], r[2]] + r[3:12] + [s[11]]
    assert array.tile_output(7)[start:] == expected
    assert array.read_tile_register(7, 0x13) == len(array.tile_output(7))


def test_both_mode_emit_at_block_end_and_consume_downstream():
    print("both mode CMAC emits before the forwarded EOB; consume downstream")
    array = Array()
    configure(array, 1, BOTH | FILL_ENABLE, [kernel(CMAC, count=1, emit=True)])
    configure(array, 4, CONSUME | FILL_ENABLE, [kernel(FIR)])
    coefficients = [(1, 0)] * 16 + [(2, 0)] * 16
    array.set_frame_registers(frame_len=34, block_len=1024, fill_len=32)
    array.frame(coefficients + [(0, 0), (0, 0)])
    start1 = len(array.tile_output(1))
    start4 = len(array.tile_output(4))
    x = [(1, 2), (3, 4), (5, 6)]
    array.set_frame_registers(frame_len=2, block_len=1024, fill_len=0)
    array.frame(x[:2])
    array.set_frame_registers(frame_len=4, block_len=3, fill_len=0)
    array.frame(x + [(7, 8)])

    # Tile 1 sums pairs of samples; tile 4 sums its whole block, times 2
    assert array.tile_output(1)[start1:] == [
        Sample(DATA, 1, 2), Sample(DATA, 4, 6), Sample(EOB, 3, 4),
        Sample(DATA, 1, 2), Sample(DATA, 3, 4), Sample(DATA, 4, 6), Sample(DATA, 5, 6), Sample(EOB, 5, 6),
        Sample(DATA, 7, 8), Sample(EOB, 7, 8),
    ]
    assert array.tile_output(4)[start4:] == [
        Sample(EOB, 2 * (1 + 4 + 3), 2 * (2 + 6 + 4)),
        Sample(EOB, 2 * (1 + 3 + 4 + 5 + 5), 2 * (2 + 4 + 6 + 6 + 6)),
        Sample(EOB, 2 * 14, 2 * 16),
    ]


def test_packer_halves():
    print("packer hands over a full half of 128 words, then the EOB half")
    array = Array()
    array.set_frame_registers(frame_len=300, block_len=1024, fill_len=0)
    x = [(k, k - 1000) for k in range(300)]
    array.frame(x)
    halves = array.egress_halves()
    assert [half for half, _ in halves] == [0, 1]
    assert len(halves[0][1]) == 128 and len(halves[1][1]) == 22
    assert [last for _, last in halves[0][1]] == [False] * 128
    assert [last for _, last in halves[1][1]] == [False] * 21 + [True]
    assert halves[0][1][127][0] == word(x[254], x[255])
    assert halves[1][1][21][0] == word(x[298], x[299])


# Egress-full interrupt, IRQ_STATUS and IRQ_ENABLE bit 5

IRQ_STATUS, IRQ_ENABLE = 0x008, 0x009
EGR_FULL = 1 << 5


def full_now(array):
    return array.read_register(IRQ_STATUS) & EGR_FULL


def test_egress_full_sets_in_the_cycle_after_all_four_regions():
    print("EGR_FULL: read one clk_fab cycle after EGR_STATUS first reads 0xF, not for three regions")
    array = Array()
    assert full_now(array) == 0
    for regions in (0x7, 0xB, 0xD, 0xE):
        array.set_egress_owned(regions)
        array.fabric_cycles(5)
        assert full_now(array) == 0
    array.set_egress_owned(0xF)
    assert full_now(array) == 0
    array.fabric_cycles()
    assert full_now(array) == EGR_FULL


def test_egress_full_stays_until_cleared_and_clears_once_a_region_returns():
    print("EGR_FULL: sticky after a region returns; write-one-to-clear")
    array = Array()
    array.set_egress_owned(0xF)
    array.fabric_cycles()
    array.set_egress_owned(0xE)
    array.fabric_cycles(10)
    assert full_now(array) == EGR_FULL

    # Clear other bits only, then bit 5
    array.write_register(IRQ_STATUS, 0x1F)
    assert full_now(array) == EGR_FULL
    array.write_register(IRQ_STATUS, EGR_FULL)
    assert full_now(array) == 0
    array.fabric_cycles(10)
    assert full_now(array) == 0


def test_egress_full_clear_while_full_leaves_it_set():
    print("EGR_FULL: a set in the cycle of a clearing write wins")
    array = Array()
    array.set_egress_owned(0xF)
    array.fabric_cycles(3)
    array.write_register(IRQ_STATUS, 0x3F)
    assert full_now(array) == EGR_FULL

    # A clear in the very first full cycle also leaves it set
    array = Array()
    array.set_egress_owned(0xF)
    array.write_register(IRQ_STATUS, EGR_FULL)
    assert full_now(array) == EGR_FULL

    # A clear in the cycle in which a region returns takes effect
    array.set_egress_owned(0x7)
    array.write_register(IRQ_STATUS, EGR_FULL)
    assert full_now(array) == 0


def test_irq_enable_holds_bits_5_to_0():
    print("IRQ_ENABLE: read/write bits 5 to 0, reset 0")
    array = Array()
    assert array.read_register(IRQ_ENABLE) == 0
    array.write_register(IRQ_ENABLE, 0xFFFFFFFF)
    assert array.read_register(IRQ_ENABLE) == 0x3F
    array.write_register(IRQ_ENABLE, EGR_FULL)
    assert array.read_register(IRQ_ENABLE) == EGR_FULL


def test_reg_irq_follows_egress_full_one_cycle_later():
    print("reg_irq: high one cycle after EGR_FULL with IRQ_ENABLE bit 5, low without it")
    array = Array()
    array.write_register(IRQ_ENABLE, 0x1F)
    array.set_egress_owned(0xF)
    array.fabric_cycles(5)
    assert full_now(array) == EGR_FULL
    assert not array.irq_line

    # Enable bit 5: the write's own edge still uses the old enable
    array.write_register(IRQ_ENABLE, EGR_FULL)
    assert not array.irq_line
    array.fabric_cycles()
    assert array.irq_line

    # From reset: flag in cycle c + 1, reg_irq in cycle c + 2
    array = Array()
    array.write_register(IRQ_ENABLE, EGR_FULL)
    array.set_egress_owned(0xF)
    array.fabric_cycles()
    assert full_now(array) == EGR_FULL and not array.irq_line
    array.fabric_cycles()
    assert array.irq_line

    # Cleared once a region is back: reg_irq falls one cycle after the flag
    array.set_egress_owned(0xB)
    array.write_register(IRQ_STATUS, EGR_FULL)
    assert full_now(array) == 0 and array.irq_line
    array.fabric_cycles()
    assert not array.irq_line


def test_egress_full_over_resets():
    print("EGR_FULL: kept by a core reset, which returns the regions; cleared by a fabric reset")
    array = Array()
    array.write_register(IRQ_ENABLE, EGR_FULL)
    array.set_egress_owned(0xF)
    array.fabric_cycles(2)
    assert array.irq_line

    # A core reset keeps the flag, and with every region back a clear takes effect
    array.reset_core()
    array.fabric_cycles(4)
    assert full_now(array) == EGR_FULL and array.irq_line
    assert array.read_register(IRQ_ENABLE) == EGR_FULL
    array.write_register(IRQ_STATUS, EGR_FULL)
    assert full_now(array) == 0
    array.fabric_cycles()
    assert not array.irq_line

    # A fabric reset clears flag, enable and reg_irq
    array.set_egress_owned(0xF)
    array.fabric_cycles(2)
    assert array.irq_line
    array.reset()
    assert full_now(array) == 0 and array.read_register(IRQ_ENABLE) == 0 and not array.irq_line
    array.fabric_cycles(3)
    assert full_now(array) == 0
