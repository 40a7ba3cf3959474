#!/usr/bin/env python3
# Testbench case generator

"""Write the command files that the top testbench runs, one folder per run and clock period pair.

Each run's tests/cases/NAME/CORE_FAB/commands.hex, with the clk_core and clk_fab
periods in ps (909_1667), holds one 128-bit command per line (op, flags, a, b, c),
read with $readmemh. Expected egress words come from the reference model. Run from
anywhere: python3 tests/cases/gen_cases.py
"""

import argparse
import copy
import math
import os
import random
import re
import sys

CASES = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(CASES))
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(ROOT, "model"))

import firebrat_model as fm  # noqa: E402

# Clock periods in ns, clk_core and clk_fab, for which the cases are written
PERIODS = ((0.909, 1.667), (0.833, 1.667))

# Command codes, as the testbench decodes them
OP_HEADER = 0xF0
OP_END = 0xFF
OP_NOTE = 0x01
OP_WRITE = 0x10
OP_READ = 0x11
OP_SAVE = 0x12
OP_POLL = 0x13
OP_POLL_MIN = 0x14
OP_REQ_HOLD = 0x15
OP_REQ_PULSE = 0x16
OP_COMPARE = 0x17
OP_WAIT_FAB = 0x20
OP_WAIT_CORE = 0x21
OP_ING_WORD = 0x30
OP_ING_FRAME = 0x31
OP_ING_OWN = 0x32
OP_ING_IDLE = 0x33
OP_ING_MARK = 0x34
OP_ING_HOLD = 0x35
OP_WAIT_MARK = 0x36
OP_ING_DRAIN = 0x37
OP_ING_GATE = 0x38
OP_OPEN_GATE = 0x39
OP_EXPECT = 0x40
OP_EGR_WAIT = 0x41
OP_EGR_LOOSE = 0x42
OP_EGR_COUNT = 0x43
OP_EGR_GAPLESS = 0x44
OP_EGR_FLUSH = 0x45
OP_EGR_STATUS = 0x46
OP_EGR_PAUSE_AT = 0x47
OP_RESET_CORE = 0x50
OP_RESET_FAB = 0x51
OP_HOLD_DROPS = 0x52
OP_PAUSER = 0x60
OP_FIG_RATE = 0x70
OP_FIG_HOP = 0x71
OP_FIG_TIME = 0x72
OP_CHECK_IRQ = 0x80
OP_FULL_TRAIN = 0x81
OP_IRQ_WATCH = 0x82
OP_IRQ_BITS = 0x83
OP_FULL_COVER = 0x84
OP_FULL_KNOWN = 0x85
OP_IRQ_STEADY = 0x86
OP_MIX_TRAIN = 0x87
OP_MIX_COVER = 0x88
OP_CLEAR_TRAIN = 0x89
OP_CLEAR_COVER = 0x8A
OP_FULL_QUIET = 0x8B

# Ingress word flags: address within the frame's halves, taken by the ingress writer, dropped by it, and the
# last word of a half, which hands the half to the core
WORD_IN_FRAME = 1
WORD_TAKEN = 2
WORD_DROPPED = 4
WORD_HANDOVER = 8

# Figure codes
FIG_RING_RATE = 0
FIG_CONSUME_RATE = 1
FIG_LANE_RATE = 2
FIG_BUTTERFLY_RATE = 4
FIG_PARTIAL_LANE_RATE = 5
FIG_WORKLOAD_FROM = 6
FIG_WORKLOAD_TO = 7
FIG_PARTIAL_FROM = 8
FIG_PARTIAL_TO = 9
FIG_IDLE_FROM = 10
FIG_IDLE_TO = 11
FIG_ODD_RATE = 100
FIG_EVEN_RATE = 200

# Top registers
ID = 0x000
CTRL = 0x001
FRAME_LEN = 0x002
BLOCK_LEN = 0x003
FILL_LEN = 0x004
COMMIT = 0x005
ING_STATUS = 0x006
DROPS = 0x007
IRQ_STATUS = 0x008
IRQ_ENABLE = 0x009
EGR_STATUS = 0x00A
TILE_BUSY = 0x00B

# Tile registers
T_KERNEL0 = 0x00
T_CTRL = 0x10
T_STATUS = 0x11
T_SAMPLES = 0x12
T_SENT = 0x13
T_CYCLES = 0x14
T_ARRIVAL = 0x15

LANES = 6
FULL_MASK = 0xFFFFFFFF

# Results that a consuming tile stopped by its neighbour may hold: those decided in the readout latency
# while its last credit was present
STOPPED_RESULTS = 12

# Frame of the readout shift sweep: 16 FILL words, then 15 samples for each kernel entry
SWEEP_FRAME = 256

# Longest wait, in clk_fab cycles, for a short block that nothing follows to leave the egress port
LONE_BLOCK_CYCLES = 200

# Rate windows, in items of the measured frame and in clk_core cycles
WINDOW_OPEN = 560
WINDOW_SLACK = 80
WINDOW_CYCLES = 150

# Ingress half, and the clk_fab cycles in which a tile register read answers
HALF_WORDS = 256
HALF_SAMPLES = 512
TILE_READ_CYCLES = 12

# Ring rate: block lengths with the frames streamed at each, and the window in the last frame. The lengths
# are 128 and the shortest even and odd lengths that release 1.0 sustained. Where the port outruns the ring,
# the window opens in the last frame, one frame with even blocks and two with odd ones after the stream
# starts.
RING_BLOCKS = ((128, 2), (2, 2), (41, 3))
RING_OPEN = 100
RING_CYCLES = 600
RING_SLOT = 20

# Odd blocks. The port's 0.6 words per ns bounds a stream of blocks of L samples to the port bound times
# L / (L + 1) samples per cycle, and a length is sustained, held to one sample per cycle, where that less
# ODD_TOLERANCE still reaches one. The others are held to their bound less the tolerance. Each stream starts
# behind a paused reader that holds all four regions full, so a reader slower than the packer holds the
# packer back from the first returned region on, and the window opens after the 256 held words have left.
ODD_LENGTHS = (13, 15, 21, 31, 11, 9, 7, 5, 3, 1)
ODD_TOLERANCE = 0.01

# A reader 1% slower than the ring costs ten samples in 1,000 cycles, several times what the count's rounding
# and the one region's wait that a window edge can split are worth.
ODD_CYCLES = 1000

# Where the reader is slower than the ring, the packer fills each returned region at one sample a cycle and
# then waits for the next, so tile 7's count swings around its mean within each region's 64 fabric cycles.
# Those windows are lengthened until the swing is at most ODD_SWING of the count.
ODD_SWING = 0.008

# Samples taken before the window: the stalled ring, the drain of the held regions and the window's reads
ODD_LEAD = 700

# Words that four full regions hold
REGION_WORDS = 64
REGIONS = 4

# Periods at which the watchdogs, in clk_fab cycles, were set
WATCHDOG_CORE_NS = 0.909
WATCHDOG_FAB_NS = 1.667

# EGR_PAUSE timings: cycles from clearing to setting it as the stream starts, and words before each region's
# last word at which the pause write starts, so that the stop falls on either side of the boundary
PAUSE_GAPS = (0, 1, 2, 3, 4)
PAUSE_BEFORE_BOUNDARY = (7, 6, 5, 4, 3, 2, 1)
PAUSE_MID_REGION = 40
TILE_PACKAGE = os.path.join(ROOT, "rtl", "tile", "tile_pkg.sv")


class Clocks:
    """Figures of the cases that follow the clk_core and clk_fab periods."""

    def __init__(self, core_ns, fab_ns):
        self.core_ns = core_ns
        self.fab_ns = fab_ns
        self.core_ps = round(core_ns * 1000)
        self.fab_ps = round(fab_ns * 1000)
        self.folder = "%d_%d" % (self.core_ps, self.fab_ps)

        # Samples per clk_core cycle that the egress port carries at two to a word
        # Round it up to the thousandth, so that no minimum falls below the exact bound less the tolerance.
        self.port_bound = -(-2000 * self.core_ps // self.fab_ps) / 1000

        # clk_core cycles in which the reader streams one region
        self.region_core_cycles = REGION_WORDS * fab_ns / core_ns

        # Split the odd lengths into sustained and port-bound ones
        self.odd_sustained = tuple(length for length in ODD_LENGTHS
                                   if self.odd_bound(length) * (1 - ODD_TOLERANCE) >= 1.0)
        self.odd_bounded = tuple(length for length in ODD_LENGTHS if length not in self.odd_sustained)
        self.odd_slot = RING_SLOT + 4 * (len(RING_BLOCKS) + len(self.odd_sustained))

        # The ring's even lengths that the port bounds by the same rule, measured from full regions as well
        self.even_bounded = tuple(length for length, _ in RING_BLOCKS
                                  if length % 2 == 0 and self.port_bound * (1 - ODD_TOLERANCE) < 1.0)

        # A ring window spans an ingress half boundary only where the fabric writes a half in less time than
        # the feeder drains one. Elsewhere the feeder waits for the next half at every boundary, so the window
        # closes before tile 7 reaches the end of the half that it opens in, three tile reads early.
        if HALF_WORDS * fab_ns < HALF_SAMPLES * core_ns:
            self.ring_cycles = RING_CYCLES
        else:
            self.ring_cycles = math.floor(HALF_SAMPLES - RING_OPEN - WINDOW_SLACK
                                          - 3 * TILE_READ_CYCLES * fab_ns / core_ns)

        # Stretch the watchdogs where clk_core is slower against clk_fab than when they were set
        self.watchdog_scale = max(1.0, (core_ns / fab_ns) / (WATCHDOG_CORE_NS / WATCHDOG_FAB_NS))

    def odd_bound(self, length):
        """Samples per clk_core cycle that the port allows with blocks of an odd length."""
        return self.port_bound * length / (length + 1)

    def block_bound(self, length):
        """Samples per clk_core cycle that the port allows with blocks of any length."""
        return self.odd_bound(length) if length % 2 else self.port_bound

    def ring_frames(self, block_len, frames):
        """Frames streamed at one block length before and with the ring window, which is in the last.

        Where the port carries fewer samples than the ring at this length, the regions fill up in a long
        stream and then bound it, so the window is in the stream's first frame, while they still have room.
        """
        bound = self.port_bound if block_len % 2 == 0 else self.odd_bound(block_len)
        return frames if bound > 1.0 else 1


CLOCKS = None


def tile_address(tile, register):
    return 0x400 + 0x80 * tile + register


def broadcast_address(register):
    return 0x800 + register


def pack_samples(samples):
    """Ingress words of a frame as (part, word index, 64-bit data)."""
    words = []
    for index in range(len(samples) // 2):
        first = fm.Sample(fm.TAG_DATA, *samples[2 * index]).data32
        second = fm.Sample(fm.TAG_DATA, *samples[2 * index + 1]).data32
        words.append((index // 256, index % 256, (first << 32) | second))
    return words


class Case:
    """Commands of one run, kept in step with the reference model."""

    def __init__(self, name, seed, watchdog):
        self.name = name
        self.random = random.Random(seed)
        self.array = fm.Array(lanes=LANES)
        self.lines = []
        self.expected_count = 0
        self.expected_total = 0
        self.mark = 0
        self.gate = 0
        self.written_tiles = set()
        self.frame_len = 1024
        identification = self.array.read_register(ID)
        watchdog = math.ceil(watchdog * CLOCKS.watchdog_scale)
        self.command(OP_HEADER, a=LANES, b=watchdog, c=identification << 32 | seed)

    # Encoding

    def command(self, op, flags=0, a=0, b=0, c=0):
        value = (op << 120) | (flags << 112) | ((a & 0xFFFF) << 96) | ((b & FULL_MASK) << 64) | (c & (2**64 - 1))
        self.lines.append("%032x" % value)

    def note(self, text):
        """Print a progress line in the run."""
        data = text.encode("ascii")
        chunks = [data[i:i + 12] for i in range(0, len(data), 12)] or [b""]
        for position, chunk in enumerate(chunks):
            value = int.from_bytes(chunk.ljust(12, b"\0"), "big")
            more = 1 if position < len(chunks) - 1 else 0
            self.command(OP_NOTE, flags=more, b=value >> 64, c=value & (2**64 - 1))

    # Register port

    def write(self, address, value, error=False, model=True):
        self.command(OP_WRITE, flags=int(error), a=address, b=value)
        if model and not error:
            if address == FRAME_LEN:
                self.frame_len = value & 0x7FF
            if 0x400 <= address < 0x800:
                self.written_tiles.add((address - 0x400) // 0x80)
            if 0x800 <= address < 0x880:
                self.written_tiles.add(7)
            if address == COMMIT:
                return
            if address in (IRQ_STATUS, IRQ_ENABLE, DROPS):
                return
            self.array.write_register(address, value)

    def read(self, address, value, mask=FULL_MASK, error=False, retry=False):
        self.command(OP_READ, flags=int(error) | int(retry) << 1, a=address, b=value, c=mask)

    def read_model(self, tile, register, mask=FULL_MASK, retry=False):
        """Read a tile register and compare it with the model's value."""
        value = self.array.read_tile_register(tile, register)
        self.read(tile_address(tile, register), value, mask, retry=retry)

    def save(self, address, slot):
        self.command(OP_SAVE, flags=2, a=address, c=slot)

    def poll(self, address, value, mask=FULL_MASK, tries=2000):
        self.command(OP_POLL, a=address, b=value, c=(tries << 32) | mask)

    def poll_min(self, address, minimum, maximum, tries=4000):
        """Poll a counter until it reaches `minimum`; fail if it has passed `maximum`."""
        self.command(OP_POLL_MIN, a=address, b=minimum, c=(tries << 32) | maximum)

    def request_hold(self, first, second):
        """Read `first` with reg_req held past reg_ack, then `first` and `second` back to back."""
        values = [self.array.read_register(address) for address in (first, second)]
        self.command(OP_REQ_HOLD, a=first, b=second, c=values[1] << 32 | values[0])

    def request_pulse(self, address, value, mask=FULL_MASK):
        """Write `address` with a one-cycle request and read it back with a request queued behind it."""
        self.command(OP_REQ_PULSE, a=address, b=value, c=mask)
        self.written_tiles.add((address - 0x400) // 0x80)
        self.array.write_register(address, value)

    def compare(self, first, second):
        """Fail unless two saved values are equal."""
        self.command(OP_COMPARE, a=first, b=second)

    def compare_range(self, first, second, low, high):
        """Fail unless saved value `first` less `second` lies in [low, high]."""
        self.command(OP_COMPARE, flags=1, a=first, b=second, c=((high & FULL_MASK) << 32) | (low & FULL_MASK))

    def wait_fab(self, cycles):
        self.command(OP_WAIT_FAB, b=cycles)

    def wait_core(self, cycles):
        self.command(OP_WAIT_CORE, b=cycles)

    # Configuration

    def frame_registers(self, frame_len=None, block_len=None, fill_len=None):
        """Write frame registers once every earlier frame is handed over."""
        self.drain()
        if frame_len is not None:
            self.write(FRAME_LEN, frame_len)
        if block_len is not None:
            self.write(BLOCK_LEN, block_len)
        if fill_len is not None:
            self.write(FILL_LEN, fill_len)

    def tile_write(self, tile, register, value):
        address = broadcast_address(register) if tile is None else tile_address(tile, register)
        self.write(address, value)

    def commit(self):
        """Send a CMT marker with the feeder idle and wait until it has passed the tiles."""
        self.drain()
        self.egress_wait()
        self.write(COMMIT, 1)
        self.array.commit()
        self.poll(COMMIT, 0, 1)
        if self.written_tiles:
            last = max(self.written_tiles)
            self.poll(tile_address(last, T_STATUS), 0, 1)
        self.written_tiles = set()

    def configure(self, modes, kernels=None, fill_enable=()):
        """Program every tile: modes[t], kernels[t] = list of entries, then commit."""
        for tile in range(fm.TILES):
            for entry, word in enumerate((kernels or {}).get(tile, [])):
                self.tile_write(tile, T_KERNEL0 + entry, word)
            self.tile_write(tile, T_CTRL, modes[tile] | (4 if tile in fill_enable else 0))
        self.commit()

    # Stream

    def ingress(self, op, flags=0, a=0, b=0, c=0):
        self.command(op, flags=flags, a=a, b=b, c=c)

    def write_frame_words(self, samples, gate_before_part1=None, mark_after_part0=False, idle_before_part1=0):
        """Queue the ingress writes of one frame; return the mark after its last word."""
        words = pack_samples(samples)
        self.ingress(OP_ING_FRAME)
        part = -1
        for position, (part_index, word_index, data) in enumerate(words):
            last = position == len(words) - 1 or words[position + 1][0] != part_index
            if part_index != part:
                if part_index == 1:
                    if mark_after_part0:
                        self.mark += 1
                        self.ingress(OP_ING_MARK, a=self.mark)
                    if gate_before_part1 is not None:
                        self.ingress(OP_ING_GATE, a=gate_before_part1)
                    if idle_before_part1:
                        self.ingress(OP_ING_IDLE, b=idle_before_part1)
                part = part_index
                self.ingress(OP_ING_OWN, flags=1, a=part)
            flags = WORD_IN_FRAME | WORD_TAKEN | (WORD_HANDOVER if last else 0)
            self.ingress(OP_ING_WORD, flags=flags, a=(part_index << 8) | word_index, c=data)
        self.mark += 1
        self.ingress(OP_ING_MARK, a=self.mark)
        return self.mark

    def frame(self, samples, commit_after_blocks=(), **options):
        """Write one frame, run it through the model and expect its egress words."""
        assert len(samples) == self.frame_len
        mark = self.write_frame_words(samples, **options)
        self.array.frame(samples, commit_after_blocks)
        self.expect_new()
        return mark

    def expect_new(self):
        words = self.array.egress_words()
        for word, last in words[self.expected_count:]:
            self.command(OP_EXPECT, flags=int(last), c=word)
            self.expected_total += 1
        self.expected_count = len(words)

    def new_words(self):
        return self.array.egress_words()[self.expected_count:]

    def wait_mark(self, mark):
        self.command(OP_WAIT_MARK, a=mark)

    def open_gate(self):
        self.gate += 1
        self.command(OP_OPEN_GATE, a=self.gate)
        return self.gate

    def next_gate(self):
        return self.gate + 1

    def drain(self):
        self.command(OP_ING_DRAIN)

    def egress_wait(self, limit=100000):
        self.command(OP_EGR_WAIT, b=limit)

    def loose(self, on):
        self.command(OP_EGR_LOOSE, flags=int(on))

    def gapless(self, count):
        """Clear EGR_PAUSE and expect the next `count` words on consecutive clk_fab cycles."""
        self.command(OP_EGR_GAPLESS, b=count)
        self.array.write_register(CTRL, 0)

    def egress_flush(self):
        """Drop the expected words that a reset cut."""
        self.command(OP_EGR_FLUSH)

    def egress_status(self, value, limit=100000):
        """Wait for the expected words, then read EGR_STATUS eleven clk_fab cycles after the last one."""
        self.command(OP_EGR_STATUS, b=limit, c=value)

    def pause_at(self, word=0, gap=0, resume=True, restart=False):
        """Set EGR_PAUSE once `word` words have left since the count started, or `gap` cycles after clearing it."""
        self.command(OP_EGR_PAUSE_AT, flags=int(resume) | int(restart) << 1, a=gap, b=word)
        self.array.write_register(CTRL, 1)

    def fill_regions(self, frame_len):
        """Send a frame of one block into a paused reader. With every region back at the packer, its first 256
        words fill the four regions to the brim."""
        assert frame_len >= 2 * REGIONS * REGION_WORDS
        self.frame_registers(frame_len=frame_len, block_len=1024)
        self.write(CTRL, 1)
        self.frame(self.random_samples(frame_len))

    def hold_full(self):
        """Wait until the fabric holds all four regions and the ring stands behind the packer."""
        self.poll(EGR_STATUS, 0xF, tries=300)
        self.poll(TILE_BUSY, 0xFF, tries=300)

    # Egress-full interrupt

    def irq_write(self, address, value):
        """Write IRQ_STATUS or IRQ_ENABLE on the bench and in the model."""
        self.command(OP_WRITE, a=address, b=value)
        self.array.write_register(address, value)

    def irq_bits(self, address, value, mask=0x20):
        """Read a register and judge each bit under `mask` on its own. Bit 5 of IRQ_STATUS must match the model."""
        if address == IRQ_STATUS and mask & 0x20:
            assert value & 0x20 == self.array.read_register(IRQ_STATUS) & 0x20, "EGR_FULL differs from the model"
        if address == IRQ_ENABLE:
            assert value & mask == self.array.read_register(IRQ_ENABLE) & mask, "IRQ_ENABLE differs from the model"
        self.command(OP_IRQ_BITS, a=address, b=value, c=mask)

    def irq_watch(self, address, value, other=False, after_other=None, cycles=12):
        """Write IRQ_STATUS or IRQ_ENABLE and check reg_irq in the ack cycle and the `cycles` after it.

        The model gives reg_irq from bit 5; `other` and `after_other` add an enabled bit 0 to 4 that is set
        before and after the write."""
        self.array.write_register(address, value)
        before = self.array.irq_line or other
        self.array.fabric_cycles()
        after = self.array.irq_line or (other if after_other is None else after_other)
        self.command(OP_IRQ_WATCH, flags=int(before) | int(after) << 1, a=address, b=value, c=cycles)

    def irq_steady(self, level, cycles):
        """Check reg_irq at `level` in each of the next cycles."""
        self.command(OP_IRQ_STEADY, flags=int(level), b=cycles)

    def full_known(self, state):
        """Tell the bench's reg_irq monitor what the model knows of EGR_FULL: 0 nothing, 1 set, 2 clear."""
        if state == 1:
            assert self.array.egress_full
        if state == 2:
            assert not self.array.egress_full and self.array.egress_owned != 0xF
        self.command(OP_FULL_KNOWN, flags=state)

    def model_reset_core(self):
        self.array.reset_core()
        self.expected_count = len(self.array.egress_words())

    def model_reset_fab(self):
        self.array.reset()
        self.expected_count = 0
        self.frame_len = 1024

    # Figures

    def save_pair(self, tile, register, slot):
        """Save a counter and the cycle count it captured."""
        self.save(tile_address(tile, register), slot)
        self.save(tile_address(tile, T_CYCLES), slot + 1)

    def figure_rate(self, figure, end, start, cycles_end, cycles_start, multiplier=1, per_lane=False, pairs=1,
                    minimum=0.0):
        flags = int(per_lane) | (pairs << 4)
        self.command(OP_FIG_RATE, flags=flags, a=figure, b=round(minimum * 1000) << 16 | multiplier,
                     c=end | start << 8 | cycles_end << 16 | cycles_start << 24)

    def counter(self, tile, register):
        """The model's SAMPLES or SENT of one tile."""
        model_tile = self.array.tiles[tile]
        return model_tile.samples_count if register == T_SAMPLES else model_tile.sent_count

    def measure_rate(self, figure, tiles, register, bases, multiplier=1, per_lane=False, minimum=1.0,
                     figure_from=None, figure_to=None, slot=20):
        """Read a counter of each tile twice inside one frame and print the lowest rate.

        `bases` holds each tile's counter at the start of the measured frame. The window opens once the
        last tile has counted WINDOW_OPEN items of the frame, past the ingress half boundary, and
        closes well before the frame's end, where the egress packer waits for a free region.
        """
        last = max(tiles)
        self.poll_min(tile_address(last, register), bases[last] + WINDOW_OPEN, bases[last] + WINDOW_OPEN + WINDOW_SLACK)
        if figure_from is not None:
            self.figure_time(figure_from)
        for position, tile in enumerate(tiles):
            self.save_pair(tile, register, slot + 4 * position)
        self.wait_core(WINDOW_CYCLES)
        for position, tile in enumerate(tiles):
            self.save_pair(tile, register, slot + 2 + 4 * position)
        if figure_to is not None:
            self.figure_time(figure_to)
        self.figure_rate(figure, slot + 2, slot, slot + 3, slot + 1, multiplier=multiplier, per_lane=per_lane,
                         pairs=len(tiles), minimum=minimum)

    def measure_window(self, tile, register, bases, slot, opening, cycles):
        """Save a counter of one tile and its CYCLES at both ends of a window inside the current frame.

        The window opens once the tile has counted `opening` items of the frame, and stays open for `cycles`
        clk_core cycles.
        """
        self.poll_min(tile_address(tile, register), bases[tile] + opening, bases[tile] + opening + WINDOW_SLACK)
        self.save_pair(tile, register, slot)
        self.wait_core(cycles)
        self.save_pair(tile, register, slot + 2)

    def figure_time(self, figure):
        self.command(OP_FIG_TIME, a=figure)

    # Samples

    def random_samples(self, count, scale=32767):
        return [(self.random.randint(-scale - 1, scale), self.random.randint(-scale - 1, scale)) for _ in range(count)]

    def fill_frame(self, coefficients, data_count):
        """A frame of FILL words followed by data samples."""
        return list(coefficients) + self.random_samples(data_count)

    def finish(self, limit=200000):
        self.drain()
        self.command(OP_END, b=limit)
        path = os.path.join(CASES, self.name, CLOCKS.folder)
        os.makedirs(path, exist_ok=True)
        with open(os.path.join(path, "commands.hex"), "w") as handle:
            handle.write("// Generated by tests/cases/gen_cases.py from model/firebrat_model.py; do not edit\n")
            handle.write("\n".join(self.lines) + "\n")
        print("%-18s %s %6d commands, %5d egress words" % (self.name, CLOCKS.folder, len(self.lines),
                                                           self.expected_total))


def kernel(op, coef=0, count=0, shift=0, next_entry=0, emit=False, dual=False, coef2=0):
    return fm.kernel_word(op, coef=coef, count=count, shift=shift, next_entry=next_entry, emit=emit, dual=dual,
                          coef2=coef2)


FORWARD = [fm.MODE_FORWARD] * fm.TILES


def measured_frames(case, count, measured, tiles, register):
    """Queue `count` frames; return each tile's counter at the start of frame `measured`."""
    bases = {}
    for index in range(count):
        if index == measured:
            bases = {tile: case.counter(tile, register) for tile in tiles}
        case.frame(case.random_samples(1024), mark_after_part0=True)
    return bases


def measure_hop(case, samples, final, expected):
    """Send a 1024-sample frame whose second half waits, and read ARRIVAL of every tile."""
    gate = case.next_gate()
    mark = case.frame(samples, gate_before_part1=gate, mark_after_part0=True)
    case.wait_mark(mark - 1)
    case.wait_core(900)
    for tile in range(fm.TILES):
        case.save(tile_address(tile, T_ARRIVAL), tile)
    case.command(OP_FIG_HOP, flags=int(final) | 2, b=expected, c=0)
    case.open_gate()
    return mark


def port_window(case, block_len, slot, figure, minimum):
    """Stream blocks of `block_len` samples out of four full regions and print tile 7's rate in one window."""
    case.note("ring rate, %d-sample blocks from full regions" % block_len)
    case.fill_regions(2 * REGIONS * REGION_WORDS)

    # Queue frames of whole blocks that last past the window
    frame_len = 2 * block_len * (1024 // (2 * block_len))
    rate = min(1.0, CLOCKS.block_bound(block_len))
    if block_len % 2:
        filling = REGION_WORDS * 2 * block_len / (block_len + 1)
    else:
        filling = REGION_WORDS * 2
    swing = max(0.0, filling * (CLOCKS.region_core_cycles - filling) / CLOCKS.region_core_cycles)
    cycles = max(ODD_CYCLES, math.ceil(swing / (ODD_SWING * rate)))
    frames = -(-(ODD_LEAD + round(cycles * rate)) // frame_len)
    case.frame_registers(frame_len=frame_len, block_len=block_len)
    for _ in range(frames):
        case.frame(case.random_samples(frame_len))
    case.hold_full()

    # Release the held words, then measure
    case.gapless(REGIONS * REGION_WORDS)
    case.save_pair(7, T_SENT, slot)
    case.wait_core(cycles)
    case.save_pair(7, T_SENT, slot + 2)
    case.figure_rate(figure, slot + 2, slot, slot + 3, slot + 1, minimum=minimum)

    # Check that the last block leaves and its region returns
    case.egress_status(0)


def forward_case():
    case = Case("forward", seed=101, watchdog=80000)
    case.note("forward mode, hop latency")
    case.configure(FORWARD)
    case.frame_registers(frame_len=1024, block_len=1024)
    measure_hop(case, case.random_samples(1024), final=False, expected=2)
    case.egress_wait()

    # Stream frames back to back at each block length and keep the lowest rate
    for position, (block_len, frames) in enumerate(RING_BLOCKS):
        case.note("ring rate, %d-sample blocks, window %d" % (block_len, position))
        frames = CLOCKS.ring_frames(block_len, frames)
        case.frame_registers(block_len=block_len)
        bases = measured_frames(case, frames, frames - 1, [7], T_SENT)
        case.measure_window(7, T_SENT, bases, RING_SLOT + 4 * position, RING_OPEN, CLOCKS.ring_cycles)
        case.egress_wait()
    for position, block_len in enumerate(CLOCKS.odd_sustained, len(RING_BLOCKS)):
        port_window(case, block_len, RING_SLOT + 4 * position, FIG_ODD_RATE + block_len, 1.0)
    case.figure_rate(FIG_RING_RATE, RING_SLOT + 2, RING_SLOT, RING_SLOT + 3, RING_SLOT + 1,
                     pairs=len(RING_BLOCKS) + len(CLOCKS.odd_sustained), minimum=1.0)

    # Odd blocks that the port bounds, held to the bound less the tolerance
    for block_len in CLOCKS.odd_bounded:
        bound = min(1.0, CLOCKS.odd_bound(block_len))
        minimum = math.floor(bound * (1 - ODD_TOLERANCE) * 1000) / 1000
        port_window(case, block_len, CLOCKS.odd_slot, FIG_ODD_RATE + block_len, minimum)

    # Even lengths that the port bounds, held to the bound less the tolerance
    for block_len in CLOCKS.even_bounded:
        bound = min(1.0, CLOCKS.block_bound(block_len))
        minimum = math.floor(bound * (1 - ODD_TOLERANCE) * 1000) / 1000
        port_window(case, block_len, CLOCKS.odd_slot, FIG_EVEN_RATE + block_len, minimum)
    case.frame_registers(frame_len=1024)

    # Both mode with a kernel that emits only at the end of the block
    case.note("both mode, hop latency")
    case.frame_registers(block_len=1024)
    quiet = kernel(fm.OP_CMAC, count=1023, shift=20, emit=False)
    case.configure([fm.MODE_BOTH] * fm.TILES, {t: [quiet] for t in range(fm.TILES)})
    measure_hop(case, case.random_samples(1024), final=True, expected=3)
    case.egress_wait()
    case.read(TILE_BUSY, 0)
    case.finish()


def consume_case():
    case = Case("consume", seed=202, watchdog=60000)
    case.note("tile 3 consumes with SCALE")
    modes = list(FORWARD)
    modes[3] = fm.MODE_CONSUME
    scale = kernel(fm.OP_SCALE, coef=5, shift=14)
    case.configure(modes, {3: [scale]}, fill_enable=(3,))
    coefficients = case.random_samples(16)
    case.frame_registers(frame_len=1024, block_len=128, fill_len=16)
    case.frame(case.fill_frame(coefficients, 1008))
    case.frame_registers(fill_len=0)
    case.egress_wait()
    case.read_model(3, T_STATUS, mask=0x3D)
    case.frame(case.random_samples(1024))

    # Measure with two egress regions per block
    case.frame_registers(block_len=256)
    bases = measured_frames(case, 4, 2, [3], T_SENT)
    case.measure_rate(FIG_CONSUME_RATE, [3], T_SENT, bases)
    case.egress_wait()
    case.read_model(3, T_SENT)
    case.read_model(3, T_SAMPLES)
    case.read(TILE_BUSY, 0)
    case.finish()


def computing_case(name, seed, computing, measured, frames, figure_from, figure_to, lane_figure):
    """Tiles in `computing` run CMAC in both mode, one result per block; the rest forward."""
    case = Case(name, seed=seed, watchdog=80000)
    case.note("%d tiles computing" % len(computing))
    modes = [fm.MODE_BOTH if t in computing else fm.MODE_FORWARD for t in range(fm.TILES)]
    # Reach the peak lane rate with pair 2's FIR tap when there are six lanes
    dual = LANES == 6
    cmac = kernel(fm.OP_CMAC, coef=0, count=1023, shift=22, emit=True, dual=dual, coef2=8)
    case.configure(modes, {t: [cmac] for t in computing}, fill_enable=computing)
    coefficients = case.random_samples(16 * len(computing))
    case.frame_registers(frame_len=1024, block_len=1024, fill_len=16 * len(computing))
    case.frame(case.fill_frame(coefficients, 1024 - 16 * len(computing)))
    case.frame_registers(fill_len=0)

    # Measure computing tiles inside one block
    bases = measured_frames(case, frames, 2, measured, T_SAMPLES)
    macs = {2: 4, 4: 4, 6: 6}[LANES]
    case.measure_rate(lane_figure, measured, T_SAMPLES, bases, multiplier=macs, per_lane=True,
                      minimum=1.0, figure_from=figure_from, figure_to=figure_to)
    case.egress_wait()
    for tile in computing:
        case.read_model(tile, T_SAMPLES)
        case.read_model(tile, T_SENT)
    case.read(TILE_BUSY, 0)
    case.finish()


def idle_case():
    case = Case("idle", seed=505, watchdog=30000)
    case.note("configure, then idle")
    cmac = kernel(fm.OP_CMAC, count=255, shift=20, emit=True)
    case.configure([fm.MODE_BOTH] * fm.TILES, {t: [cmac] for t in range(fm.TILES)})
    case.wait_fab(100)

    # Write configuration without a commit and let the clocks run
    case.tile_write(None, T_KERNEL0 + 1, kernel(fm.OP_FIR, count=7, emit=True))
    case.figure_time(FIG_IDLE_FROM)
    case.wait_fab(3000)
    case.figure_time(FIG_IDLE_TO)
    case.read(TILE_BUSY, 0)
    for tile in range(fm.TILES):
        case.read_model(tile, T_STATUS)
        case.read_model(tile, T_SAMPLES)
        case.read_model(tile, T_SENT)
    case.read(ING_STATUS, 0, 3)
    case.read(EGR_STATUS, 0)
    case.read(DROPS, 0)

    # Write shadowed tile registers with their own values and read them back, each entry in two tiles
    case.note("tile register read-back")
    for tile in range(fm.TILES):
        for entry in (tile, tile + 8):
            case.tile_write(tile, T_KERNEL0 + entry, case.random.getrandbits(32))
        case.tile_write(tile, T_CTRL, case.random.choice([1, 2, 5, 6]))
    for tile in range(fm.TILES):
        for entry in (tile, tile + 8):
            case.read_model(tile, T_KERNEL0 + entry)

    # Write CTRL again without a commit, which leaves the active mode alone
    case.tile_write(None, T_CTRL, 3)
    for tile in range(fm.TILES):
        case.read_model(tile, T_STATUS)

    # Capture CYCLES only on reads of SAMPLES and SENT
    case.note("cycle snapshot")
    for tile in range(fm.TILES):
        case.read_model(tile, T_SAMPLES if tile % 2 else T_SENT)
        case.save(tile_address(tile, T_CYCLES), 0)
        for register in (T_KERNEL0 + tile, T_ARRIVAL):
            case.read(tile_address(tile, register), 0, mask=0)
        case.save(tile_address(tile, T_CYCLES), 1)
        case.compare(1, 0)
        case.read_model(tile, T_SENT if tile % 2 else T_SAMPLES)
        case.save(tile_address(tile, T_CYCLES), 2)
        case.compare_range(2, 1, 1, 100000)

    # Read back the interrupt enables
    case.note("interrupt enable read-back")
    for value in (0x5, 0xA, 0xF, 0x0):
        case.write(IRQ_ENABLE, value)
        for gap in (0, 1, 2, 3):
            case.wait_fab(gap)
            case.read(IRQ_ENABLE, value)
        case.command(OP_CHECK_IRQ, flags=0)

    # Start tile writes with a one-cycle request and queue a read behind each
    case.note("one-cycle requests")
    for tile in (0, 3, 6):
        case.request_pulse(tile_address(tile, T_KERNEL0 + 2 * tile), case.random.getrandbits(31), mask=0x7FFFFFFF)
        case.read_model(tile, T_KERNEL0 + 2 * tile)
    case.finish()


STORE_TAPS = kernel(fm.OP_FIR, coef=0, count=15, shift=15, emit=True)


def store_after_reset(case, short_fill_tiles):
    """Run every tile on the local store that reset left, bank 0 and then bank 1 after a two-word fill.

    In the frame for tile k the tiles before it take 16 FILL words each and tile k takes the last two,
    so its sixteen taps read the two new words and fourteen words that reset cleared.
    """
    case.configure([fm.MODE_BOTH] * fm.TILES, {t: [STORE_TAPS] for t in range(fm.TILES)},
                   fill_enable=range(fm.TILES))
    case.frame_registers(frame_len=64, block_len=32, fill_len=0)
    case.frame(case.random_samples(64))
    for tile in short_fill_tiles:
        fill = 16 * tile + 2
        case.frame_registers(frame_len=fill + 32, block_len=32, fill_len=fill)
        case.frame(case.fill_frame(case.random_samples(fill), 32))
    case.egress_wait()


def fill_both_banks(case):
    """Fill all sixteen words of both banks of every tile."""
    for _ in range(2):
        case.frame_registers(frame_len=160, block_len=32, fill_len=128)
        case.frame(case.fill_frame(case.random_samples(128), 32))
    case.frame_registers(fill_len=0)
    case.egress_wait()


def reset_core_case():
    case = Case("reset_core", seed=606, watchdog=80000)
    case.note("local store after power-up")
    store_after_reset(case, range(fm.TILES))
    fill_both_banks(case)

    case.note("frame before the resets")
    case.write(IRQ_ENABLE, 0x1)
    case.frame_registers(frame_len=512, block_len=128)
    case.configure(FORWARD)
    case.frame(case.random_samples(512))
    case.egress_wait()

    for pulse, where in ((300, "traffic"), (2, "handover"), (2, "traffic"), (200, "handover")):
        case.note("core reset of %d cycles in %s" % (pulse, where))

        # Make the probe register differ from its reset value
        case.tile_write(0, T_KERNEL0, 0x1234)
        case.read(tile_address(0, T_KERNEL0), 0x1234)
        case.loose(True)
        mark = case.write_frame_words(case.random_samples(512))
        if where == "traffic":
            case.wait_mark(mark)
            case.wait_core(150)
        else:
            case.wait_mark(mark)

        # Hold an ingress write and a register read across the end of the reset
        first = pack_samples(case.random_samples(512))
        case.ingress(OP_ING_FRAME)
        case.ingress(OP_ING_HOLD, flags=1, a=0, c=first[0][2])
        case.write(DROPS, 0, model=False)
        case.command(OP_RESET_CORE, flags=1 | (2 if pulse > 100 else 0), a=tile_address(0, T_KERNEL0),
                     b=pulse, c=0)
        case.model_reset_core()
        case.tile_write(None, T_CTRL, 0)
        case.command(OP_HOLD_DROPS, flags=1)
        case.wait_fab(20)
        case.loose(False)

        # Check the specified state after the reset
        case.read(ING_STATUS, 0, 3)
        case.read(EGR_STATUS, 0)
        case.read(FRAME_LEN, 512)
        case.read(IRQ_STATUS, 1, 1)
        case.read(tile_address(3, T_SAMPLES), 0)
        case.write(IRQ_STATUS, 0xF)
        case.write(DROPS, 0, model=False)
        case.commit()
        case.frame(first_samples_of(first))
        case.egress_wait()
        case.read(DROPS, 0)

        # Check that the reset cleared the local stores that were full before it
        if pulse == 300:
            case.note("local store after a core reset")
            store_after_reset(case, [0])
            case.configure(FORWARD)
            case.frame_registers(frame_len=512, block_len=128)

    # Core reset while the egress reader holds every region
    # The local-store step left FILL_LEN set, and FILL samples that no tile takes make the frame's last block
    # shorter, so that region 3 would end a block at its 63rd word and stay with the packer. Clear it, so that
    # four blocks of 128 samples fill the four regions.
    case.note("core reset with egress paused")
    case.frame_registers(fill_len=0)
    case.write(CTRL, 1)
    case.loose(True)
    mark = case.write_frame_words(case.random_samples(512))
    case.wait_mark(mark)
    case.poll(EGR_STATUS, 0xF)
    case.command(OP_RESET_CORE, flags=1 | 2, a=tile_address(0, T_KERNEL0), b=100, c=0)
    case.model_reset_core()
    case.wait_fab(20)
    case.loose(False)
    case.read(EGR_STATUS, 0)
    case.read(CTRL, 1)
    case.write(CTRL, 0)
    case.wait_fab(50)
    case.commit()
    case.frame(case.random_samples(512))
    case.egress_wait()

    # Reset the core while the reader streams region 1, regions 2 and 3 wait and the packer refills region 0.
    # The reset put the regions back at 0, and the frame since then filled each of them once.
    case.note("core reset with regions in flight")
    case.tile_write(0, T_KERNEL0, 0x1234)
    case.write(IRQ_STATUS, 0x1F)
    case.fill_regions(1020)
    case.hold_full()
    case.drain()
    case.write(CTRL, 0)
    case.command(OP_EGR_COUNT, b=100)
    case.read(EGR_STATUS, 0xE)
    case.command(OP_RESET_CORE, flags=4 | 8, a=tile_address(0, T_KERNEL0), b=100, c=0)
    case.model_reset_core()
    case.egress_flush()

    # Check that the regions and halves came back and the fabric kept its registers
    case.read(EGR_STATUS, 0)
    case.read(ING_STATUS, 0, 3)
    case.read(IRQ_STATUS, 0x10, 0x19)
    case.read(FRAME_LEN, 1020)
    case.read(CTRL, 0)
    case.read(tile_address(7, T_SENT), 0)
    case.read(tile_address(7, T_CTRL), 0)
    case.write(IRQ_STATUS, 0x1F)
    case.configure(FORWARD)
    case.frame_registers(frame_len=512, block_len=128)
    case.frame(case.random_samples(512))
    case.egress_status(0)

    # Leave sums in all four CMAC lanes of tile 0 and reset the core
    case.note("accumulators after a core reset")
    modes = list(FORWARD)
    modes[0] = fm.MODE_CONSUME
    cmac = kernel(fm.OP_CMAC, coef=0, count=7, shift=20, emit=True)
    case.configure(modes, {0: [cmac]}, fill_enable=(0,))
    case.frame_registers(frame_len=48, block_len=1024, fill_len=16)
    case.frame(case.fill_frame(case.random_samples(16), 32))
    case.egress_wait()
    case.command(OP_RESET_CORE, flags=1, a=tile_address(0, T_KERNEL0), b=20, c=0)
    case.model_reset_core()

    # Start the first sum after the reset on pair 0 alone, so that pair 1 joins it at the second step
    # without a clear and adds to whatever reset left in its accumulators
    chain = [kernel(fm.OP_FIR, coef=0, count=0, shift=15, next_entry=1),
             kernel(fm.OP_CMAC, coef=1, count=0, shift=15, emit=True)]
    case.configure(modes, {0: chain}, fill_enable=(0,))
    case.frame_registers(frame_len=18, block_len=1024, fill_len=16)
    case.frame(case.random_samples(16) + case.random_samples(2, scale=4000))
    case.egress_wait()

    # Read a tile register at the last edge that may still answer reg_err and at the first that must not,
    # at several phases of the two clocks
    for pulse in (10, 11, 14, 19, 30, 64, 150):
        for edge_flag in (0, 8):
            case.note("read at edge %d after a core reset of %d cycles" % (5 if edge_flag else 3, pulse))
            case.tile_write(0, T_KERNEL0, 0x1234)
            case.command(OP_RESET_CORE, flags=4 | edge_flag, a=tile_address(0, T_KERNEL0), b=pulse, c=0)
            case.model_reset_core()
    egress_full_core_reset_step(case)
    case.finish()


def reset_fab_case():
    case = Case("reset_fab", seed=707, watchdog=80000)
    case.note("frame before the resets")
    case.frame_registers(frame_len=512, block_len=100)
    case.write(IRQ_ENABLE, 0xF)
    both = kernel(fm.OP_FIR, count=3, shift=12, emit=True)
    case.configure([fm.MODE_BOTH if t == 2 else fm.MODE_FORWARD for t in range(fm.TILES)], {2: [both]})
    case.frame(case.random_samples(512))
    case.egress_wait()

    for pulse, where in ((40, "traffic"), (2, "handover"), (3, "egress")):
        case.note("fabric reset of %d cycles in %s" % (pulse, where))
        case.tile_write(4, T_KERNEL0, 0x55)
        case.loose(True)
        mark = case.write_frame_words(case.random_samples(512))
        case.wait_mark(mark)
        if where == "traffic":
            case.wait_core(200)
        if where == "egress":
            case.command(OP_EGR_COUNT, b=1)

        # Hold a write to half 0 and a read of FRAME_LEN across the end of the reset
        first = pack_samples(case.random_samples(512))
        case.ingress(OP_ING_HOLD, flags=0, a=0, c=first[0][2])
        case.command(OP_RESET_FAB, flags=1, a=FRAME_LEN, b=pulse, c=1024)
        case.loose(False)
        case.write(FRAME_LEN, 512, model=False)
        case.command(OP_HOLD_DROPS, flags=0)
        case.model_reset_fab()

        # Check that registers and tiles are back at their reset values
        for address, value in ((CTRL, 0), (BLOCK_LEN, 1024), (FILL_LEN, 0), (IRQ_ENABLE, 0), (IRQ_STATUS, 0),
                               (ING_STATUS, 0), (EGR_STATUS, 0), (COMMIT, 0)):
            case.read(address, value)
        case.frame_registers(frame_len=512, block_len=100)
        case.read(tile_address(4, T_KERNEL0), 0, retry=True)
        for tile in (0, 2, 7):
            case.read(tile_address(tile, T_CTRL), 0, retry=True)
            case.read(tile_address(tile, T_STATUS), 0, retry=True)
            case.read(tile_address(tile, T_SAMPLES), 0, retry=True)
        case.write(IRQ_ENABLE, 0xF)
        case.configure([fm.MODE_BOTH if t == 2 else fm.MODE_FORWARD for t in range(fm.TILES)], {2: [both]})
        case.frame(first_samples_of(first))
        case.egress_wait()

    # Read at the first edge at which the port must answer, at several phases of the two clocks
    for pulse in (2, 3, 4, 5, 6, 7, 9, 13, 20, 40):
        case.note("first read after a fabric reset of %d cycles" % pulse)
        case.write(FRAME_LEN, 512)
        case.command(OP_RESET_FAB, flags=2, a=FRAME_LEN, b=pulse, c=1024)
        case.model_reset_fab()
    case.read(DROPS, 0)

    # Reset the fabric while the reader streams region 2, region 3 waits, region 0 is back with the fabric
    # full and the packer refills region 1. The last reset put the regions back at 0.
    case.note("fabric reset with regions in flight")
    case.fill_regions(1020)
    case.hold_full()
    case.drain()
    case.write(CTRL, 0)
    case.command(OP_EGR_COUNT, b=170)
    case.read(EGR_STATUS, 0xD)
    case.command(OP_RESET_FAB, flags=1, a=FRAME_LEN, b=40, c=1024)
    case.egress_flush()
    case.model_reset_fab()

    # Check that the registers, regions, halves and tiles are back at their reset values
    for address, value in ((CTRL, 0), (IRQ_STATUS, 0), (ING_STATUS, 0), (EGR_STATUS, 0)):
        case.read(address, value)
    case.read(tile_address(7, T_SAMPLES), 0, retry=True)
    case.frame_registers(frame_len=512, block_len=128)
    case.frame(case.random_samples(512))
    case.egress_status(0)
    egress_full_fabric_reset_step(case)
    case.finish()


def first_samples_of(words):
    """Recover the samples of packed ingress words."""
    samples = []
    for _, _, data in words:
        for value in (data >> 32, data & FULL_MASK):
            samples.append((fm.to_signed(value >> 16, 16), fm.to_signed(value, 16)))
    return samples


def busy_after(array, samples, count):
    """TILE_BUSY once the first `count` samples of a frame have drained through a copy of the model."""
    probe = copy.deepcopy(array)
    probe._run(probe.feeder.tag_frame(samples)[:count])
    return sum(1 << tile for tile in range(fm.TILES) if probe.tiles[tile].busy)


def both_stalls_case():
    case = Case("both_stalls", seed=808, watchdog=40000)
    case.note("both mode with egress pauses")
    modes = list(FORWARD)
    kernels = {}
    for tile, op, count in ((0, fm.OP_CMAC, 7), (2, fm.OP_FIR, 2), (5, fm.OP_BFLY, 15), (6, fm.OP_CMAC, 3)):
        modes[tile] = fm.MODE_BOTH
        kernels[tile] = [kernel(op, coef=tile, count=count, shift=16, emit=True)]
    fills = sorted(kernels)
    case.configure(modes, kernels, fill_enable=fills)
    case.frame_registers(frame_len=512, block_len=200, fill_len=16 * len(fills))
    case.frame(case.fill_frame(case.random_samples(16 * len(fills)), 512 - 16 * len(fills)))
    case.frame_registers(frame_len=512, block_len=96, fill_len=0)
    case.command(OP_PAUSER, flags=1, a=40, b=400)
    case.frame(case.random_samples(512))

    # Feed one frame twice, the second time with its second half late
    case.frame_registers(frame_len=640, block_len=300)
    repeated = case.random_samples(640)
    before = len(case.array.egress_words())
    case.frame(repeated)
    first_words = case.array.egress_words()[before:]
    before = len(case.array.egress_words())
    busy = busy_after(case.array, repeated, 512)
    gate = case.next_gate()
    case.frame(repeated, gate_before_part1=gate)
    second_words = case.array.egress_words()[before:]
    assert first_words == second_words, "the model gives different output for the same frame"

    # Hold the second half until the ring has stopped with results waiting in the both-mode tiles
    case.poll(TILE_BUSY, busy, tries=3000)
    case.open_gate()
    case.drain()
    case.command(OP_PAUSER, flags=0)
    case.egress_wait()
    case.read(TILE_BUSY, 0)
    case.finish()


def edges_case():
    case = Case("edges", seed=909, watchdog=120000)

    # Fill three tiles in ring order, with FILL words left over
    case.note("fill of several tiles")
    modes = list(FORWARD)
    kernels = {}
    for tile, op in ((1, fm.OP_FIR), (3, fm.OP_CMAC), (6, fm.OP_FIR)):
        modes[tile] = fm.MODE_BOTH
        kernels[tile] = [kernel(op, coef=2, count=15, shift=15, emit=True)]
    case.configure(modes, kernels, fill_enable=(1, 3, 6))
    case.frame_registers(frame_len=256, block_len=64, fill_len=64)
    case.frame(case.fill_frame(case.random_samples(64), 192))
    case.frame_registers(fill_len=0)
    case.frame(case.random_samples(256))
    case.egress_wait()
    for tile in (1, 3, 6):
        case.read_model(tile, T_STATUS, mask=0x3D)

    # Short frames and one-sample blocks through consuming tiles
    case.note("one-sample ends, stalled neighbours")
    modes = list(FORWARD)
    modes[2] = fm.MODE_CONSUME
    modes[4] = fm.MODE_CONSUME
    modes[5] = fm.MODE_BOTH
    kernels = {
        2: [kernel(fm.OP_SCALE, coef=1, shift=13)],
        4: [kernel(fm.OP_CMAC, coef=0, count=0, shift=15, emit=True)],
        5: [kernel(fm.OP_FIR, coef=3, count=1, shift=14, emit=True)],
    }
    case.configure(modes, kernels, fill_enable=(2, 4, 5))
    case.frame_registers(frame_len=50, block_len=7, fill_len=48)
    case.frame(case.fill_frame(case.random_samples(48), 2))
    case.frame_registers(fill_len=0)
    case.command(OP_PAUSER, flags=1, a=3, b=60)
    for frame_len, block_len in ((2, 1), (2, 3), (4, 3), (10, 3), (6, 1), (2, 2), (34, 11), (8, 7), (2, 1)):
        case.frame_registers(frame_len=frame_len, block_len=block_len)
        case.frame(case.random_samples(frame_len))
    case.frame_registers(frame_len=512, block_len=5)
    case.frame(case.random_samples(512))
    case.drain()
    case.command(OP_PAUSER, flags=0)
    case.egress_wait()
    case.read(TILE_BUSY, 0)
    for tile in (2, 4, 5):
        case.read_model(tile, T_SENT)

    # Chain SCALE on every tile and stop the egress until the whole ring stands
    case.note("consume chain stopped by EGR_PAUSE")
    scale = kernel(fm.OP_SCALE, coef=0, shift=15)
    case.configure([fm.MODE_CONSUME] * fm.TILES, {t: [scale] for t in range(fm.TILES)},
                   fill_enable=range(fm.TILES))
    gains = [(case.random.choice([-1, 1]) * case.random.randint(24000, 32767), 0) for _ in range(128)]
    case.frame_registers(frame_len=160, block_len=32, fill_len=128)
    case.frame(case.fill_frame(gains, 32))
    case.frame_registers(frame_len=768, block_len=100, fill_len=0)
    case.egress_wait()
    case.write(CTRL, 1)
    held = [case.counter(t, T_SAMPLES) - case.counter(t, T_SENT) for t in range(fm.TILES)]
    case.frame(case.random_samples(768))
    case.poll(EGR_STATUS, 0xF, tries=3000)
    case.wait_core(400)

    # A stopped tile holds only the results it decided while its last credit was present
    for tile in range(fm.TILES):
        case.save(tile_address(tile, T_SAMPLES), 2 * tile)
        case.save(tile_address(tile, T_SENT), 2 * tile + 1)
        case.compare_range(2 * tile, 2 * tile + 1, held[tile] + 1, held[tile] + STOPPED_RESULTS)
    case.write(CTRL, 0)
    case.egress_wait()

    case.finish()


def arith_case():
    case = Case("arith", seed=1010, watchdog=120000)

    # Butterfly on tile 2, checked at the egress
    case.note("butterfly on tile 2")
    modes = list(FORWARD)
    modes[2] = fm.MODE_CONSUME
    butterfly = kernel(fm.OP_BFLY, coef=0, count=31, shift=15)
    case.configure(modes, {2: [butterfly]}, fill_enable=(2,))
    case.frame_registers(frame_len=1024, block_len=1024, fill_len=16)
    case.frame(case.fill_frame(case.random_samples(16), 1008))
    case.frame_registers(fill_len=0, block_len=511)
    case.frame(case.random_samples(1024, scale=16000), mark_after_part0=True)
    bases = {2: case.counter(2, T_SENT)}
    case.frame(case.random_samples(1024, scale=16000), mark_after_part0=True)
    case.frame(case.random_samples(1024, scale=16000), mark_after_part0=True)
    case.measure_rate(FIG_BUTTERFLY_RATE, [2], T_SENT, bases, minimum=0.66 if LANES == 2 else 1.0)
    case.egress_wait()

    # Full-scale negative CMAC over 512 and 1024 samples with pair 2 on every tile, all results at the egress
    case.note("full-scale CMAC overflow")
    modes = [fm.MODE_BOTH] * fm.TILES
    overflow = kernel(fm.OP_CMAC, coef=0, count=1023, shift=31, emit=False, dual=LANES == 6, coef2=0)
    case.configure(modes, {t: [overflow] for t in range(fm.TILES)}, fill_enable=range(fm.TILES))
    case.frame_registers(frame_len=130, block_len=1024, fill_len=128)
    case.frame([(-32768, -32768)] * 128 + case.random_samples(2))
    case.frame_registers(frame_len=1024, block_len=512, fill_len=0)
    case.frame([(-32768, -32768)] * 1024)
    case.frame_registers(block_len=1024)
    case.frame([(-32768, -32768)] * 1024)
    case.frame([(-32768, 32767)] * 1024)

    # Sums that reach 2^38 and then step back by one, and the saturating readout
    case.note("sums near 2^38")
    near = [(-32768, -32768)] * 256 + [(1, 0)] * 16 + [(-32768, -32768)] * 256 + [(-1, -1)] * 496
    case.frame(near)
    for shift in (0, 8, 24):
        case.tile_write(None, T_KERNEL0, kernel(fm.OP_CMAC, coef=0, count=255, shift=shift, emit=True,
                                                dual=LANES == 6))
        case.commit()
        case.frame_registers(block_len=300)
        case.frame([(-32768, -32768)] * 256 + case.random_samples(768))
    case.egress_wait()
    for tile in range(fm.TILES):
        case.read_model(tile, T_STATUS, mask=0x3D)
        case.write(tile_address(tile, T_STATUS), 8)
        case.read_model(tile, T_STATUS, mask=0x3D)

    # Round at every readout shift
    case.note("readout shifts 0 to 31 on tile 0")
    shift_sweep(case)
    case.finish()


def sweep_coefficient(rng, shift):
    """A SCALE coefficient whose products fill the bits that a readout shift of `shift` rounds away."""
    if shift == 0:
        magnitude = 1
    elif shift < 16:
        magnitude = rng.randint(1 << (shift - 1), (1 << shift) - 1)
    else:
        magnitude = rng.randint(16384, 32767)
    return magnitude * rng.choice((-1, 1))


def shift_sweep(case):
    """Run SCALE on tile 0 with each readout shift from 0 to 31, one kernel entry per shift."""
    modes = list(FORWARD)
    modes[0] = fm.MODE_CONSUME
    for first in (0, 16):
        program = [kernel(fm.OP_SCALE, coef=entry, shift=first + entry, next_entry=(entry + 1) % 16)
                   for entry in range(16)]
        case.configure(modes, {0: program}, fill_enable=(0,))
        coefficients = [(sweep_coefficient(case.random, first + entry), case.random.randint(-32768, 32767))
                        for entry in range(16)]
        case.frame_registers(frame_len=SWEEP_FRAME, block_len=1024, fill_len=16)
        case.frame(case.fill_frame(coefficients, SWEEP_FRAME - 16))
    case.frame_registers(fill_len=0)
    case.egress_wait()


def ownership_case():
    case = Case("ownership", seed=1111, watchdog=80000)
    case.note("reg_req held through the cycle after reg_ack")
    case.request_hold(ID, FRAME_LEN)
    case.request_hold(FRAME_LEN, ID)

    # Send lone short blocks, which the packer must hand over at once, each in a region of its own because
    # the next region is with the packer. The three blocks use regions 0, 1 and 2.
    case.note("lone short block")
    case.configure(FORWARD)
    for frame_len, block_len in ((6, 6), (2, 1)):
        case.frame_registers(frame_len=frame_len, block_len=block_len)
        case.frame(case.random_samples(frame_len))
        case.drain()
        case.egress_wait(limit=LONE_BLOCK_CYCLES)
        case.egress_status(0)
    first = 3

    # Hand a block in each of three regions to the paused reader, then fill the fourth with four blocks that
    # each end on a first sample, which it keeps while the next region is with the fabric
    case.note("several blocks in one region")
    case.write(CTRL, 1)
    case.frame_registers(frame_len=4, block_len=4)
    for count in range(1, REGIONS):
        case.frame(case.random_samples(4))
        case.poll(EGR_STATUS, regions(first, count))
    case.frame_registers(frame_len=12, block_len=3)
    case.frame(case.random_samples(12))
    case.drain()
    case.poll(tile_address(7, T_SENT), case.counter(7, T_SENT))
    case.wait_fab(LONE_BLOCK_CYCLES)
    case.read(EGR_STATUS, regions(first, REGIONS - 1))

    # Resume, so that the fourth region leaves as soon as the first comes back
    case.write(CTRL, 0)
    case.egress_wait(limit=LONE_BLOCK_CYCLES)
    case.egress_status(0)

    # Release four full regions and the four refilled behind them
    case.note("full regions leave without a gap")
    case.fill_regions(1024)
    case.hold_full()
    case.gapless(2 * REGIONS * REGION_WORDS)
    case.egress_status(0)

    # Stop the stream with EGR_PAUSE at several timings
    pause_bound(case)

    case.note("writes into a half the core owns")
    case.write(IRQ_ENABLE, 0xF)
    case.write(CTRL, 1)
    case.frame_registers(frame_len=512, block_len=512)
    case.frame(case.random_samples(512))
    case.frame(case.random_samples(512))
    case.poll(ING_STATUS, 2, 3)
    case.wait_fab(100)
    case.poll(ING_STATUS, 2, 3)
    case.read(DROPS, 0)
    case.write(IRQ_STATUS, 0xF)

    # Write four words into half 1 while the feeder holds it
    for word in range(200, 204):
        case.ingress(OP_ING_WORD, flags=WORD_DROPPED, a=0x100 | word, c=0xDEAD_BEEF_0000_0000 | word)
    case.drain()
    case.wait_fab(4)
    case.read(DROPS, 4)
    case.read(IRQ_STATUS, 1, 1)
    case.command(OP_CHECK_IRQ, flags=1)
    case.write(IRQ_STATUS, 0xF)
    case.wait_fab(3)
    case.command(OP_CHECK_IRQ, flags=0)

    # EGR_FULL stays set from the four full regions above, since bits 3 to 0 alone were cleared
    case.read(IRQ_STATUS, 0x20)

    # Let half 1 return and write into it at once
    case.note("first write after the return")
    case.frame_registers(frame_len=1024)
    mark = case.frame(case.random_samples(1024), mark_after_part0=True)
    case.wait_mark(mark - 1)
    case.read(ING_STATUS, 3, 3)
    case.write(CTRL, 0)
    case.egress_wait()
    case.read(DROPS, 4)
    case.read(IRQ_STATUS, 0x6, 0x7)

    # Egress-full interrupt
    egress_full_set_step(case)
    egress_full_clear_step(case)
    egress_full_enable_step(case)
    egress_full_mix_step(case)
    case.finish()


def pause_bound(case):
    """Set EGR_PAUSE as the stream starts, within a region and across each region boundary, and from idle."""
    case.note("EGR_PAUSE with the stream starting")
    case.fill_regions(1024)
    case.hold_full()
    for position, gap in enumerate(PAUSE_GAPS):
        case.pause_at(gap=gap, restart=position == 0)

    # Stop within a region, then a few words before each region's end, in the held regions and the refilled ones
    case.note("EGR_PAUSE within a region")
    case.pause_at(word=PAUSE_MID_REGION)
    case.note("EGR_PAUSE across region boundaries")
    for index, before in enumerate(PAUSE_BEFORE_BOUNDARY):
        case.pause_at(word=(index + 1) * REGION_WORDS - before)
    case.write(CTRL, 0)
    case.egress_status(0)

    # Set EGR_PAUSE on the first word of a stream that starts from idle
    case.note("EGR_PAUSE from idle")
    case.frame_registers(frame_len=1024, block_len=1024)
    case.frame(case.random_samples(1024))
    case.pause_at(word=1, resume=False, restart=True)
    case.write(CTRL, 0)
    case.egress_status(0)


def egress_pause_case():
    case = Case("egress_pause", seed=1212, watchdog=30000)
    case.configure(FORWARD)
    pause_bound(case)
    case.finish()


def regions(first, count):
    """EGR_STATUS with `count` regions from region `first` on owned by the fabric."""
    value = 0
    for offset in range(count):
        value |= 1 << ((first + offset) % REGIONS)
    return value


def chain_program(rng):
    """A kernel program that visits all sixteen entries in a random order.

    About one step in seven emits, so that a stream through eight tiles in both mode grows about threefold.
    """
    order = [0] + rng.sample(range(1, 16), 15)
    ops = [fm.OP_CMAC] * 6 + [fm.OP_FIR] * 6 + [fm.OP_BFLY] * 2 + [fm.OP_SCALE] * 2
    rng.shuffle(ops)
    # Reach a butterfly early in every block, and end one butterfly loop on an even step
    second = ops.index(fm.OP_BFLY)
    ops[1], ops[second] = ops[second], ops[1]
    butterfly_counts = [rng.choice((0, 2)), rng.choice((1, 3))]
    duals = [op == fm.OP_CMAC and rng.random() < 0.5 for op in ops]
    words = [0] * 16
    for position, entry in enumerate(order):
        op = ops[position]
        following = (position + 1) % 16
        if op in (fm.OP_CMAC, fm.OP_FIR):
            count = rng.randint(4, 12)
            # Carry a sum only into an entry of the same operation and lane pairs
            emit = ops[following] != op or duals[following] != duals[position] or rng.random() < 0.5
        elif op == fm.OP_BFLY:
            count = butterfly_counts.pop(0)
            emit = rng.random() < 0.5
        else:
            count = 0
            emit = rng.random() < 0.5
        words[entry] = kernel(op, coef=rng.randrange(16), count=count, shift=rng.randint(13, 18),
                              next_entry=order[following], emit=emit, dual=duals[position],
                              coef2=rng.randrange(16))
    return words


def run_programs(case, frames):
    """Stream frames of odd and even block lengths through the active programs."""
    for frame_len, block_len in frames:
        case.frame_registers(frame_len=frame_len, block_len=block_len)
        case.frame(case.random_samples(frame_len))
    case.egress_wait()


def commit_case():
    case = Case("commit", seed=1212, watchdog=120000)
    case.note("fill every tile")
    fir = kernel(fm.OP_FIR, coef=0, count=15, shift=12, emit=True)
    case.configure([fm.MODE_BOTH] * fm.TILES, {t: [fir] for t in range(fm.TILES)}, fill_enable=range(fm.TILES))
    case.frame_registers(frame_len=1024, block_len=512, fill_len=128)
    case.frame(case.fill_frame(case.random_samples(128), 896))
    case.frame_registers(fill_len=0)
    case.egress_wait()

    # Change scale and mode in the middle of a block
    changes = (
        ("new scale, tile 3 consumes",
         [(None, T_KERNEL0, kernel(fm.OP_FIR, coef=4, count=7, shift=14, emit=True)),
          (3, T_CTRL, fm.MODE_CONSUME)]),
        ("all tiles forward", [(None, T_CTRL, fm.MODE_FORWARD)]),
        ("all tiles both, new scale",
         [(None, T_KERNEL0, kernel(fm.OP_FIR, coef=8, count=3, shift=13, emit=True)),
          (None, T_CTRL, fm.MODE_BOTH)]),
    )
    for text, writes in changes:
        case.note(text)
        gate = case.next_gate()
        samples = case.random_samples(1024)
        mark = case.write_frame_words(samples, gate_before_part1=gate, mark_after_part0=True)
        for tile, register, value in writes:
            case.array.write_register(broadcast_address(register) if tile is None else tile_address(tile, register),
                                      value)
        case.array.frame(samples, commit_after_blocks=(0,))
        case.expect_new()
        case.wait_mark(mark - 1)
        case.wait_core(100)
        for tile, register, value in writes:
            case.write(broadcast_address(register) if tile is None else tile_address(tile, register), value,
                       model=False)
        case.read(tile_address(3, T_STATUS), 1, 1)
        case.write(COMMIT, 1)
        case.poll(COMMIT, 0, 1)
        case.open_gate()
        case.egress_wait()
        case.read(tile_address(3, T_STATUS), 0, 1)

    # Fill the other bank and run a sixteen-entry program on every tile
    case.note("programs over all kernel entries")
    case.frame_registers(frame_len=256, block_len=256, fill_len=128)
    case.frame(case.fill_frame(case.random_samples(128), 128))
    case.frame_registers(fill_len=0)
    for entry, word in enumerate(chain_program(case.random)):
        case.tile_write(None, T_KERNEL0 + entry, word)
    case.tile_write(None, T_CTRL, fm.MODE_BOTH)
    case.commit()
    run_programs(case, ((256, 97),))

    # Write the next program into the shadow set, which must not act before the commit
    case.note("shadow program before the commit")
    for entry, word in enumerate(chain_program(case.random)):
        case.tile_write(None, T_KERNEL0 + entry, word)
    case.tile_write(7, T_CTRL, fm.MODE_CONSUME)
    run_programs(case, ((128, 75),))
    case.commit()
    run_programs(case, ((192, 111),))
    case.finish()


# Egress-full interrupt, IRQ_STATUS and IRQ_ENABLE bit 5

FULL_REPETITIONS = 16
MIX_REPETITIONS = 8
CLEAR_REPETITIONS = 12


def full_fill(case, frame_len=512):
    """Fill the four egress regions behind a paused reader with blocks of 128 samples, one per region."""
    case.write(CTRL, 1)

    # Tell the bench that EGR_FULL cannot set before the frame's 256th word, which ends the fourth region's
    # block and is the last word of the frame's first half
    first_half = frame_len > 2 * REGIONS * REGION_WORDS
    case.command(OP_FULL_QUIET, a=case.mark + 1)
    mark = case.frame(case.random_samples(frame_len), mark_after_part0=first_half)
    return mark


def full_held(case):
    """Tell the model that the fabric holds all four regions."""
    case.array.set_egress_owned(0xF)
    case.array.fabric_cycles(2)


def full_drain(case):
    """Resume the reader and wait until every region is back with the packer."""
    case.write(CTRL, 0)
    case.egress_status(0)
    case.array.set_egress_owned(0)
    case.array.fabric_cycles(2)


def egress_full_set_step(case, repetitions=FULL_REPETITIONS):
    """The set cycle against the table of when EGR_FULL is first seen, for two regions handed over last."""
    case.note("EGR_FULL set cycle")
    case.frame_registers(frame_len=512, block_len=128, fill_len=0)
    case.irq_write(IRQ_ENABLE, 0x20)
    case.irq_write(IRQ_STATUS, 0x3F)
    case.irq_bits(IRQ_STATUS, 0)
    for order in range(2):
        if order:
            # Move the ring on by one region with a lone short block
            case.note("EGR_FULL set cycle, ring moved on by one region")
            case.frame_registers(frame_len=4, block_len=4)
            case.frame(case.random_samples(4))
            case.egress_status(0)
            case.frame_registers(frame_len=512, block_len=128)
        for _ in range(repetitions):
            mark = full_fill(case)
            case.command(OP_FULL_TRAIN, a=mark)
            full_held(case)
            case.irq_bits(IRQ_STATUS, 0x20)
            full_drain(case)
            case.irq_watch(IRQ_STATUS, 0x20)
            case.irq_bits(IRQ_STATUS, 0)
        case.command(OP_FULL_COVER, flags=2 if order else 0)
    case.irq_write(IRQ_ENABLE, 0)


def egress_full_clear_step(case, repetitions=CLEAR_REPETITIONS):
    """Clearing writes at the set edge, while the four regions stay owned and after one has returned."""
    case.note("EGR_FULL clear at the set edge")
    case.frame_registers(frame_len=512, block_len=128, fill_len=0)
    case.irq_write(IRQ_ENABLE, 0x20)
    case.irq_write(IRQ_STATUS, 0x3F)
    case.irq_bits(IRQ_STATUS, 0)
    for _ in range(repetitions):
        mark = full_fill(case)
        case.command(OP_CLEAR_TRAIN, a=mark)
        full_held(case)
        case.irq_bits(IRQ_STATUS, 0x20)
        full_drain(case)
        case.irq_watch(IRQ_STATUS, 0x20)
        case.irq_bits(IRQ_STATUS, 0)
    case.command(OP_CLEAR_COVER)

    case.note("EGR_FULL clear while the regions stay full")
    for enable, other in ((0x20, False), (0x28, True)):
        case.irq_write(IRQ_STATUS, 0x3F)
        case.irq_write(IRQ_ENABLE, enable)
        full_fill(case)
        case.poll(EGR_STATUS, 0xF, tries=300)
        full_held(case)
        case.full_known(1)
        case.irq_bits(IRQ_STATUS, 0x20)
        for value in (0x20, 0x3F, 0x20):
            case.irq_watch(IRQ_STATUS, value)
            case.irq_bits(IRQ_STATUS, 0x20)
        case.full_known(0)

        # Let region by region go until the first is back, then pause with the second in flight
        case.note("EGR_FULL clear after a region returned, IRQ_ENABLE 0x%02x" % enable)
        case.write(CTRL, 0)
        case.command(OP_EGR_COUNT, b=REGION_WORDS)
        case.write(CTRL, 1)
        case.wait_fab(20)
        case.array.set_egress_owned(0xE)
        case.array.fabric_cycles(2)
        case.irq_bits(IRQ_STATUS, 0x28, mask=0x28)
        case.irq_watch(IRQ_STATUS, 0x20, other=other)
        case.irq_bits(IRQ_STATUS, 0x08, mask=0x28)
        if other:
            case.irq_watch(IRQ_STATUS, 0x08, other=True, after_other=False)
            case.irq_bits(IRQ_STATUS, 0, mask=0x28)
        full_drain(case)
        case.irq_write(IRQ_STATUS, 0x3F)
    case.irq_write(IRQ_ENABLE, 0)


def egress_full_enable_step(case):
    """IRQ_ENABLE bit 5 read-back, and its gating of reg_irq both ways with the flag set."""
    case.note("IRQ_ENABLE bit 5")
    for value in (0x20, 0x00, 0x3F, 0x1F, 0x00):
        case.irq_write(IRQ_ENABLE, value)
        case.irq_bits(IRQ_ENABLE, value, mask=0x3F)
    case.frame_registers(frame_len=512, block_len=128, fill_len=0)
    case.irq_write(IRQ_STATUS, 0x3F)
    full_fill(case)
    case.poll(EGR_STATUS, 0xF, tries=300)
    full_held(case)
    case.irq_write(IRQ_STATUS, 0x1F)
    case.irq_bits(IRQ_STATUS, 0x20, mask=0x3F)
    case.full_known(1)
    case.irq_steady(False, 30)
    for value in (0x1F, 0x3F, 0x20, 0x00, 0x20):
        case.irq_watch(IRQ_ENABLE, value)
        case.irq_bits(IRQ_ENABLE, value, mask=0x3F)
    case.irq_bits(IRQ_STATUS, 0x20, mask=0x3F)
    case.irq_steady(True, 30)
    case.full_known(0)
    full_drain(case)
    case.irq_watch(IRQ_STATUS, 0x20)
    case.irq_write(IRQ_ENABLE, 0)


def core_reset_quiet(case, pulse):
    """Pulse rst_core_n, wait until the tiles answer again and program them for forwarding."""
    case.command(OP_RESET_CORE, flags=1, a=tile_address(0, T_KERNEL0), b=pulse, c=0)
    case.model_reset_core()
    case.wait_fab(20)


def egress_full_core_reset_step(case):
    """A core reset keeps EGR_FULL as it stands and never sets it, and a clear after it takes effect."""
    case.note("EGR_FULL over core resets with the flag clear")
    case.configure(FORWARD)
    case.frame_registers(frame_len=512, block_len=128, fill_len=0)
    case.irq_write(IRQ_ENABLE, 0x20)
    case.irq_write(IRQ_STATUS, 0x3F)
    case.irq_bits(IRQ_STATUS, 0, mask=0x20)

    # Idle with every region back after one full round, then after the ring has moved on by one region
    for stage in ("full round", "one more region"):
        if stage == "full round":
            full_fill(case)
            case.poll(EGR_STATUS, 0xF, tries=300)
            full_held(case)
            full_drain(case)
            case.irq_write(IRQ_STATUS, 0x20)
        else:
            case.frame_registers(frame_len=4, block_len=4)
            case.frame(case.random_samples(4))
            case.egress_status(0)
        case.irq_bits(IRQ_STATUS, 0, mask=0x20)
        for pulse in (20, 3):
            case.note("core reset of %d cycles, regions idle after %s" % (pulse, stage))
            case.full_known(2)
            core_reset_quiet(case, pulse)
            case.irq_bits(IRQ_STATUS, 0, mask=0x20)
            case.irq_bits(EGR_STATUS, 0, mask=0xF)
            case.full_known(0)
            case.configure(FORWARD)
        case.frame_registers(frame_len=512, block_len=128)

    # Three regions held by the fabric
    case.note("core reset with three regions held")
    case.frame_registers(frame_len=384, block_len=128)
    case.write(CTRL, 1)
    case.loose(True)
    mark = case.write_frame_words(case.random_samples(384))
    case.wait_mark(mark)
    case.wait_fab(300)
    case.irq_bits(IRQ_STATUS, 0, mask=0x20)
    case.full_known(2)
    core_reset_quiet(case, 30)
    case.loose(False)
    case.irq_bits(IRQ_STATUS, 0, mask=0x20)
    case.irq_bits(EGR_STATUS, 0, mask=0xF)
    case.full_known(0)
    case.write(CTRL, 0)
    case.configure(FORWARD)

    # Flag set with all four regions held: kept over the reset, then cleared
    case.note("core reset with four regions held and EGR_FULL set")
    case.frame_registers(frame_len=512, block_len=128)
    case.write(CTRL, 1)
    case.loose(True)
    mark = case.write_frame_words(case.random_samples(512))
    case.wait_mark(mark)
    case.poll(EGR_STATUS, 0xF, tries=300)
    full_held(case)
    case.irq_bits(IRQ_STATUS, 0x20, mask=0x20)
    case.full_known(1)
    core_reset_quiet(case, 30)
    case.loose(False)
    case.irq_bits(EGR_STATUS, 0, mask=0xF)
    case.irq_bits(IRQ_STATUS, 0x20, mask=0x20)
    case.irq_steady(True, 20)
    case.full_known(0)
    case.irq_watch(IRQ_STATUS, 0x20)
    case.irq_bits(IRQ_STATUS, 0, mask=0x20)
    case.write(CTRL, 0)
    case.configure(FORWARD)
    case.frame_registers(frame_len=512, block_len=128)
    case.frame(case.random_samples(512))
    case.egress_status(0)
    case.irq_write(IRQ_STATUS, 0x3F)
    case.irq_write(IRQ_ENABLE, 0)


def egress_full_fabric_reset_step(case):
    """A fabric reset clears EGR_FULL and its enable, long and short."""
    for pulse in (40, 3):
        case.note("fabric reset of %d cycles with EGR_FULL set and enabled" % pulse)
        case.configure(FORWARD)
        case.frame_registers(frame_len=512, block_len=128, fill_len=0)
        case.irq_write(IRQ_ENABLE, 0x3F)
        case.write(CTRL, 1)
        case.loose(True)
        mark = case.write_frame_words(case.random_samples(512))
        case.wait_mark(mark)
        case.poll(EGR_STATUS, 0xF, tries=300)
        full_held(case)
        case.irq_bits(IRQ_STATUS, 0x20, mask=0x20)
        case.command(OP_CHECK_IRQ, flags=1)
        case.command(OP_RESET_FAB, flags=1, a=FRAME_LEN, b=pulse, c=1024)
        case.loose(False)
        case.model_reset_fab()
        case.irq_bits(IRQ_STATUS, case.array.read_register(IRQ_STATUS), mask=0x3F)
        case.irq_bits(IRQ_ENABLE, case.array.read_register(IRQ_ENABLE), mask=0x3F)
        case.irq_bits(EGR_STATUS, 0, mask=0xF)
        case.irq_steady(False, 20)
    case.configure(FORWARD)


def egress_full_mix_step(case, repetitions=MIX_REPETITIONS):
    """EGR_FULL and DROP set in the same cycle, and writes that clear a mix of bits."""
    case.note("EGR_FULL and DROP in one cycle")
    case.frame_registers(frame_len=1024, block_len=128, fill_len=0)
    for repetition in range(repetitions):
        case.irq_write(IRQ_STATUS, 0x3F)
        case.irq_write(IRQ_ENABLE, 0x20)
        mark = full_fill(case, 1024)
        case.command(OP_MIX_TRAIN, a=mark, b=0x100 | 200)
        full_held(case)
        case.array.write_register(IRQ_STATUS, 0x1)
        case.array.write_register(IRQ_ENABLE, 0x1)

        # Clear DROP, EGR_BLOCK, EGR_ABORT and EGR_FULL at once with the regions full
        case.irq_bits(IRQ_STATUS, 0x21, mask=0x39)
        case.irq_watch(IRQ_STATUS, 0x39, other=True, after_other=False)
        case.irq_bits(IRQ_STATUS, 0x20, mask=0x39)

        # Drain, then clear EGR_BLOCK and EGR_FULL and leave the two half bits
        case.write(CTRL, 0)
        case.egress_wait()
        case.egress_status(0)
        case.array.set_egress_owned(0)
        case.array.fabric_cycles(2)
        case.irq_write(IRQ_ENABLE, 0x2E)
        case.irq_bits(IRQ_STATUS, 0x2E, mask=0x3F)
        case.irq_watch(IRQ_STATUS, 0x28, other=True)
        case.irq_bits(IRQ_STATUS, 0x06, mask=0x3F)

        # Clear the two half bits at once, or one after the other so that each alone holds reg_irq high
        if repetition % 2 == 0:
            case.irq_watch(IRQ_STATUS, 0x06, other=True, after_other=False)
        else:
            first = 0x04 if repetition % 4 == 1 else 0x02
            case.irq_watch(IRQ_STATUS, first, other=True)
            case.irq_bits(IRQ_STATUS, 0x06 & ~first, mask=0x3F)
            case.irq_watch(IRQ_STATUS, 0x06 & ~first, other=True, after_other=False)
        case.irq_bits(IRQ_STATUS, 0x00, mask=0x3F)
    case.command(OP_MIX_COVER)
    case.irq_write(IRQ_ENABLE, 0)


def egress_full_case(name, seed, steps):
    case = Case(name, seed=seed, watchdog=80000)
    case.configure(FORWARD)
    for step in steps:
        step(case)
    case.finish()


def package_lanes(path=TILE_PACKAGE):
    """Read TILE_LANES from the tile package, or stop."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit("cannot read %s: %s" % (path, error))
    text = re.sub(r"//[^\n]*", "", text)
    found = re.findall(r"\blocalparam\s+(?:int\s+)?TILE_LANES\s*=\s*(\d+)\s*;", text)
    if len(found) != 1:
        sys.exit("cannot find one TILE_LANES = <number>; in %s" % path)
    return int(found[0])


def write_cases(core_ns, fab_ns):
    """Write every run's case for one pair of clock periods."""
    global CLOCKS
    CLOCKS = Clocks(core_ns, fab_ns)
    print("Cases for clk_core %d ps and clk_fab %d ps: port bound %.3f, sustained odd lengths %s, port-bound even "
          "lengths %s, ring window %d cycles" % (CLOCKS.core_ps, CLOCKS.fab_ps, CLOCKS.port_bound,
                                                 list(CLOCKS.odd_sustained), list(CLOCKS.even_bounded),
                                                 CLOCKS.ring_cycles))
    forward_case()
    consume_case()
    computing_case("workload", 303, list(range(fm.TILES)), [0, 3, 7], 5, FIG_WORKLOAD_FROM, FIG_WORKLOAD_TO,
                   FIG_LANE_RATE)
    computing_case("partial", 404, [0, 1], [0, 1], 5, FIG_PARTIAL_FROM, FIG_PARTIAL_TO, FIG_PARTIAL_LANE_RATE)
    idle_case()
    reset_core_case()
    reset_fab_case()
    both_stalls_case()
    edges_case()
    arith_case()
    ownership_case()
    commit_case()
    egress_pause_case()
    egress_full_case("egress_full_set", 1313, [egress_full_set_step])
    egress_full_case("egress_full_clear", 1414, [egress_full_clear_step])
    egress_full_case("egress_full_enable", 1515, [egress_full_enable_step])
    egress_full_case("egress_full_reset", 1616, [egress_full_core_reset_step, egress_full_fabric_reset_step])
    egress_full_case("egress_full_mix", 1717, [egress_full_mix_step])



def main():
    global LANES
    parser = argparse.ArgumentParser(description="Write the testbench cases")
    parser.add_argument("--lanes", type=int, help="LANES of the design (default: TILE_LANES of the tile package)")
    arguments = parser.parse_args()
    if arguments.lanes is None:
        LANES = package_lanes()
        print("LANES %d from %s" % (LANES, os.path.relpath(TILE_PACKAGE, ROOT)))
    else:
        LANES = arguments.lanes
    if LANES not in (2, 4, 6):
        sys.exit("LANES must be 2, 4 or 6, not %d" % LANES)
    print("Cases for LANES %d" % LANES)
    for core_ns, fab_ns in PERIODS:
        write_cases(core_ns, fab_ns)

if __name__ == "__main__":
    main()
