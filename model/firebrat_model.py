# Firebrat-SST reference model

from collections import deque
from typing import NamedTuple


# Tags
TAG_DATA = 0
TAG_EOB = 1
TAG_FILL = 2
TAG_CMT = 3

# Kernel operations
OP_CMAC = 0
OP_FIR = 1
OP_BFLY = 2
OP_SCALE = 3

# Tile modes
MODE_FORWARD = 0
MODE_CONSUME = 1
MODE_BOTH = 2

# Tile register addresses
REG_KERNEL_FIRST = 0x00
REG_KERNEL_LAST = 0x0F
REG_CTRL = 0x10
REG_STATUS = 0x11
REG_SAMPLES = 0x12
REG_SENT = 0x13

# Top register addresses
TOP_ID = 0x000
TOP_CTRL = 0x001
TOP_FRAME_LEN = 0x002
TOP_BLOCK_LEN = 0x003
TOP_FILL_LEN = 0x004
TOP_COMMIT = 0x005
TOP_IRQ_STATUS = 0x008
TOP_IRQ_ENABLE = 0x009
TOP_TILE_BASE = 0x400
TOP_TILE_STRIDE = 0x80
TOP_BROADCAST_BASE = 0x800
FABRIC_STATUS_REGISTERS = range(0x006, 0x00C)

# Interrupt bits
IRQ_EGR_FULL = 1 << 5
IRQ_BITS = 0x3F
ALL_REGIONS = 0xF

# Sizes
TILES = 8
BOTH_DELAY = 8
STORE_ENTRIES = 16
EGRESS_HALF_WORDS = 128
INGRESS_HALF_WORDS = 256
ACCUMULATOR_BITS = 40
WRAP_MAX = 7
WRAP_MIN = -7
SAMPLE_MAX = 32767
SAMPLE_MIN = -32768


class RegisterError(Exception):
    """Raised where the register port answers reg_err."""


def to_signed(value, bits):
    """Read the low `bits` bits of `value` as a two's complement number."""
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


class Sample(NamedTuple):
    """One ring sample: tag and signed 16-bit I and Q."""

    tag: int
    i: int
    q: int

    @property
    def word(self):
        """The 34-bit ring encoding {tag, I, Q}."""
        return (self.tag << 32) | ((self.i & 0xFFFF) << 16) | (self.q & 0xFFFF)

    @property
    def data32(self):
        """The 32-bit SRAM encoding {I, Q}."""
        return ((self.i & 0xFFFF) << 16) | (self.q & 0xFFFF)

    @classmethod
    def from_word(cls, word):
        """Decode a 34-bit ring word."""
        return cls((word >> 32) & 3, to_signed(word >> 16, 16), to_signed(word, 16))


def kernel_word(op, coef=0, count=0, shift=0, next_entry=0, emit=False, dual=False, coef2=0):
    """Encode one KERNEL register; `count` is the number of samples minus one."""
    return (
        (op & 3)
        | (coef & 0xF) << 2
        | (count & 0x3FF) << 6
        | (shift & 0x1F) << 16
        | (next_entry & 0xF) << 21
        | int(bool(emit)) << 25
        | int(bool(dual)) << 26
        | (coef2 & 0xF) << 27
    )


class KernelEntry(NamedTuple):
    """Decoded kernel table entry."""

    op: int
    coef: int
    count: int
    shift: int
    next_entry: int
    emit: bool
    dual: bool
    coef2: int

    @classmethod
    def decode(cls, word):
        """Decode a KERNEL register value."""
        return cls(
            op=word & 3,
            coef=(word >> 2) & 0xF,
            count=(word >> 6) & 0x3FF,
            shift=(word >> 16) & 0x1F,
            next_entry=(word >> 21) & 0xF,
            emit=bool((word >> 25) & 1),
            dual=bool((word >> 26) & 1),
            coef2=(word >> 27) & 0xF,
        )


def round_half_even(value, shift):
    """Shift `value` right by `shift` bits, rounding half to even."""
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def saturate16(value):
    """Clamp to 16 bits; return (value, saturated)."""
    if value > SAMPLE_MAX:
        return SAMPLE_MAX, True
    if value < SAMPLE_MIN:
        return SAMPLE_MIN, True
    return value, False


class Lane:
    """One MAC lane: 40-bit accumulator and 4-bit signed wrap count."""

    def __init__(self):
        self.accumulator = 0
        self.wrap = 0
        self.sum_number = -1

    def issue(self, x, w, negate=False, clear=False):
        """Add x*w (or -(x*w)) at 41 bits, as stage M2 does."""
        product = x * w
        if negate:
            product = -product

        # Clear starts a new sum
        if clear:
            self.accumulator = 0
            self.wrap = 0

        # Add at 41 bits and count a wrap
        total = self.accumulator + product
        assert -(1 << 40) <= total < (1 << 40)
        bit40 = (total >> 40) & 1
        bit39 = (total >> 39) & 1
        if bit40 != bit39:
            if bit40 == 0:
                self.wrap = min(self.wrap + 1, WRAP_MAX)
            else:
                self.wrap = max(self.wrap - 1, WRAP_MIN)
        self.accumulator = to_signed(total, ACCUMULATOR_BITS)

    @property
    def value(self):
        """Readout value wrap * 2^40 + acc40."""
        return self.wrap * (1 << ACCUMULATOR_BITS) + self.accumulator


class Configuration:
    """One set of the shadowed tile registers."""

    def __init__(self):
        self.kernel = [0] * 16
        self.ctrl = 0

    def copy(self):
        other = Configuration()
        other.kernel = list(self.kernel)
        other.ctrl = self.ctrl
        return other

    @property
    def mode(self):
        mode = self.ctrl & 3
        return MODE_FORWARD if mode == 3 else mode

    @property
    def fill_enable(self):
        return bool((self.ctrl >> 2) & 1)


class LocalStore:
    """Ping-pong store of two banks of 16 x 32 bits."""

    def __init__(self):
        self.banks = [[0] * STORE_ENTRIES, [0] * STORE_ENTRIES]
        self.active = 0
        self.fill_count = 0

    def read(self, address):
        """Read a coefficient from the active bank as (wI, wQ)."""
        word = self.banks[self.active][address % STORE_ENTRIES]
        return to_signed(word >> 16, 16), to_signed(word, 16)

    def fill(self, sample):
        """Write a FILL sample to the fill bank; False once 16 are taken."""
        if self.fill_count >= STORE_ENTRIES:
            return False
        self.banks[1 - self.active][self.fill_count] = sample.data32
        self.fill_count += 1
        return True

    def end_fill_run(self):
        """Swap the banks if the current fill run took any sample."""
        if self.fill_count:
            self.active = 1 - self.active
            self.fill_count = 0


class Tile:
    """One `firebrat_tile`: configuration, sequencer, lanes, readout, store.

    `push(sample)` pops one sample from the tile's FIFO and returns the samples
    that the tile sends east because of it, in order. `output` keeps every
    sample sent east since reset.
    """

    def __init__(self, lanes=4, index=0):
        if lanes not in (2, 4, 6):
            raise ValueError("LANES must be 2, 4 or 6")
        self.lanes_count = lanes
        self.index = index
        self.reset()

    def reset(self):
        """Synchronous reset of the whole tile."""
        self.shadow = Configuration()
        self.active = Configuration()
        self.pending_commit = False
        self.saturated = False
        self.samples_count = 0
        self.results_count = 0
        self.sent_count = 0
        self.store = LocalStore()
        self.lanes = [Lane() for _ in range(self.lanes_count)]
        self.entry = 0
        self.iteration = 0
        self.sum_number = 0
        self.clear_next = True
        self.held = (0, 0)
        self.consumed = 0
        self.waiting = deque()
        self.output = []

    # Registers

    def write_register(self, address, value):
        """Apply a cfg_ write."""
        value &= 0xFFFFFFFF
        if REG_KERNEL_FIRST <= address <= REG_KERNEL_LAST:
            self.shadow.kernel[address] = value & 0x7FFFFFFF
            self.pending_commit = True
        elif address == REG_CTRL:
            self.shadow.ctrl = value & 0x7
            self.pending_commit = True
        elif address == REG_STATUS:
            if value & 0x8:
                self.saturated = False

    def read_register(self, address):
        """Return cfg_rdata for a read of `address`."""
        if REG_KERNEL_FIRST <= address <= REG_KERNEL_LAST:
            return self.shadow.kernel[address]
        if address == REG_CTRL:
            return self.shadow.ctrl
        if address == REG_STATUS:
            return (
                int(self.pending_commit)
                | int(self.busy) << 1
                | self.store.active << 2
                | int(self.saturated) << 3
                | (self.active.ctrl & 3) << 4
            )
        if address == REG_SAMPLES:
            return self.samples_count & 0xFFFFFFFF
        if address == REG_SENT:
            return self.sent_count & 0xFFFFFFFF
        return 0

    @property
    def busy(self):
        """sts_busy once the tile has drained: results still waiting in both mode."""
        return bool(self.waiting)

    # Stream

    def push(self, sample):
        """Pop `sample` from the FIFO; return the samples sent east, in order."""
        self.samples_count += 1
        sent = []
        mode = self.active.mode

        # Forward everything in forward mode
        if mode == MODE_FORWARD:
            if sample.tag == TAG_CMT:
                self._commit()
            self._send(sent, sample)
            return sent

        # Take or forward a FILL sample
        if sample.tag == TAG_FILL:
            if self.active.fill_enable and self.store.fill(sample):
                return sent
            self._flush(sent)
            self._send(sent, sample)
            return sent

        # End a fill run on any other sample
        self.store.end_fill_run()

        # Forward CMT after every earlier result
        if sample.tag == TAG_CMT:
            self._commit()
            self._flush(sent)
            self._send(sent, sample)
            return sent

        # Run one step for DATA and EOB
        results = self._step(sample)
        if mode == MODE_CONSUME:
            for result in results:
                self._send(sent, result, result=True)
            return sent

        # Merge results with the forwarded copies in both mode
        index = self.consumed
        self.consumed += 1
        if results:
            self.waiting.append((index, results))
        if sample.tag == TAG_EOB:
            self._flush(sent)
            self._send(sent, sample)
            return sent
        self._send(sent, sample)
        if self.waiting and self.waiting[0][0] == index - BOTH_DELAY:
            for result in self.waiting.popleft()[1]:
                self._send(sent, result, result=True)
        assert not self.waiting or self.waiting[0][0] > index - BOTH_DELAY
        return sent

    def _send(self, sent, sample, result=False):
        sent.append(sample)
        self.output.append(sample)
        self.sent_count += 1
        if result:
            self.results_count += 1

    def _flush(self, sent):
        while self.waiting:
            for result in self.waiting.popleft()[1]:
                self._send(sent, result, result=True)

    def _commit(self):
        self.active = self.shadow.copy()
        self.pending_commit = False

    # Sequencer and lanes

    def _issue(self, lane, x, w, negate=False):
        clear = self.lanes[lane].sum_number != self.sum_number
        self.lanes[lane].issue(x, w, negate, clear)
        self.lanes[lane].sum_number = self.sum_number

    def _lane_value(self, lane):
        if self.lanes[lane].sum_number != self.sum_number:
            return 0
        return self.lanes[lane].value

    def _issue_complex(self, x_i, x_q, w_i, w_q):
        if self.lanes_count == 2:
            self._issue(0, x_i, w_i)
            self._issue(1, x_i, w_q)
            self._issue(0, x_q, w_q, negate=True)
            self._issue(1, x_q, w_i)
        else:
            self._issue(0, x_i, w_i)
            self._issue(1, x_i, w_q)
            self._issue(2, x_q, w_q, negate=True)
            self._issue(3, x_q, w_i)

    def _complex_value(self):
        if self.lanes_count == 2:
            return self._lane_value(0), self._lane_value(1)
        return (
            self._lane_value(0) + self._lane_value(2),
            self._lane_value(1) + self._lane_value(3),
        )

    def _readout(self, value_i, value_q, shift):
        result_i, saturated_i = saturate16(round_half_even(value_i, shift))
        result_q, saturated_q = saturate16(round_half_even(value_q, shift))
        if saturated_i or saturated_q:
            self.saturated = True
        return result_i, result_q

    def _step(self, sample):
        entry = KernelEntry.decode(self.active.kernel[self.entry])
        n = self.iteration
        is_eob = sample.tag == TAG_EOB
        loop_end = n == entry.count or is_eob
        x_i, x_q = sample.i, sample.q
        values = []

        # Start a new sum after an emit, an EOB or reset
        if self.clear_next:
            self.sum_number += 1
            self.clear_next = False

        # Complex MAC, with pair 2's FIR tap when DUAL
        if entry.op == OP_CMAC:
            w_i, w_q = self.store.read(entry.coef + n)
            self._issue_complex(x_i, x_q, w_i, w_q)
            dual = entry.dual and self.lanes_count == 6
            if dual:
                h2, _ = self.store.read(entry.coef2 + n)
                self._issue(4, x_i, h2)
                self._issue(5, x_q, h2)
            if loop_end and (entry.emit or is_eob):
                values.append(self._complex_value())
                if dual:
                    values.append((self._lane_value(4), self._lane_value(5)))

        # FIR tap on pair 0
        elif entry.op == OP_FIR:
            h, _ = self.store.read(entry.coef + n)
            self._issue(0, x_i, h)
            self._issue(1, x_q, h)
            if loop_end and (entry.emit or is_eob):
                values.append((self._lane_value(0), self._lane_value(1)))

        # Scale: one product, one result
        elif entry.op == OP_SCALE:
            self.sum_number += 1
            h, _ = self.store.read(entry.coef)
            self._issue(0, x_i, h)
            self._issue(1, x_q, h)
            values.append((self._lane_value(0), self._lane_value(1)))

        # Butterfly: hold a on even n, a + Wb and a - Wb on odd n
        else:
            if n % 2 == 0:
                self.held = (x_i, x_q)
                product = (0, 0)
            else:
                self.sum_number += 1
                w_i, w_q = self.store.read(entry.coef + n // 2)
                self._issue_complex(x_i, x_q, w_i, w_q)
                product = self._complex_value()
            if n % 2 == 1 or loop_end:
                held_i = self.held[0] << 15
                held_q = self.held[1] << 15
                values.append((held_i + product[0], held_q + product[1]))
                values.append((held_i - product[0], held_q - product[1]))

        # Read out the results
        mode = self.active.mode
        results = []
        for position, (value_i, value_q) in enumerate(values):
            result_i, result_q = self._readout(value_i, value_q, entry.shift)
            last = position == len(values) - 1
            tag = TAG_EOB if (mode == MODE_CONSUME and is_eob and last) else TAG_DATA
            results.append(Sample(tag, result_i, result_q))
        if values or is_eob:
            self.clear_next = True

        # Advance the loop
        if loop_end:
            self.iteration = 0
            self.entry = 0 if is_eob else entry.next_entry
        else:
            self.iteration = n + 1
        return results


class Feeder:
    """The ingress feeder: frame registers, tagging and CMT insertion."""

    def __init__(self):
        self.reset_registers()
        self.output = []

    def reset_registers(self):
        self.frame_len = 1024
        self.block_len = 1024
        self.fill_len = 0

    def check_registers(self):
        """Raise ValueError unless the frame registers hold a legal frame."""
        if not (2 <= self.frame_len <= 1024 and self.frame_len % 2 == 0):
            raise ValueError("FRAME_LEN must be even, 2 to 1024")
        if not 1 <= self.block_len <= 1024:
            raise ValueError("BLOCK_LEN must be 1 to 1024")
        if self.fill_len % 2 or self.fill_len >= self.frame_len:
            raise ValueError("FILL_LEN must be even and less than FRAME_LEN")

    def tag_frame(self, samples, commit_after_blocks=()):
        """Return the ring samples for one frame, with CMT markers."""
        self.check_registers()
        if len(samples) != self.frame_len:
            raise ValueError("a frame holds exactly FRAME_LEN samples")
        commits = set(commit_after_blocks)
        data_count = self.frame_len - self.fill_len
        blocks = (data_count + self.block_len - 1) // self.block_len
        if any(not 0 <= block < blocks for block in commits):
            raise ValueError("a commit names a block outside the frame")
        tagged = []
        block = 0
        for index, (value_i, value_q) in enumerate(samples):
            if not (SAMPLE_MIN <= value_i <= SAMPLE_MAX and SAMPLE_MIN <= value_q <= SAMPLE_MAX):
                raise ValueError("sample out of 16-bit range")
            if index < self.fill_len:
                tagged.append(Sample(TAG_FILL, value_i, value_q))
                continue
            data_index = index - self.fill_len
            eob = (data_index + 1) % self.block_len == 0 or index == self.frame_len - 1
            tagged.append(Sample(TAG_EOB if eob else TAG_DATA, value_i, value_q))
            if eob:
                if block in commits:
                    tagged.append(Sample(TAG_CMT, 0, 0))
                block += 1
        self.output.extend(tagged)
        return tagged


class Packer:
    """The egress packer: DATA/EOB pairs into 64-bit words, halves of 128 words."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.partial = None
        self.half = 0
        self.current = []
        self.halves = []

    def push(self, sample):
        """Take one sample from tile 7."""
        if sample.tag not in (TAG_DATA, TAG_EOB):
            return
        eob = sample.tag == TAG_EOB
        if self.partial is None:
            if eob:
                self._write(sample.data32 << 32, True)
            else:
                self.partial = sample.data32
        else:
            self._write((self.partial << 32) | sample.data32, eob)
            self.partial = None

    def _write(self, word, eob):
        self.current.append((word, eob))
        if eob or len(self.current) == EGRESS_HALF_WORDS:
            self.halves.append((self.half, self.current))
            self.half = 1 - self.half
            self.current = []


class Array:
    """The `firebrat` top: feeder, ring of eight tiles, packer, data path registers.

    The model is untimed but gives exactly the hardware's order of ring samples
    and egress words. Each call runs its samples through all eight tiles and the
    packer before it returns, so a configuration write lands in the shadow sets
    after every earlier marker has passed every tile. The testbench must keep
    the same order: after a commit it waits until the marker has passed the
    tiles before it writes configuration meant for the next commit.

    Example::

        array = Array(lanes=4)
        array.write_tile_register(3, 0x10, 1 | 4)          # CTRL: consume, FILL_EN
        array.broadcast_register(0x00, kernel_word(OP_SCALE, shift=2))
        array.commit()
        array.set_frame_registers(frame_len=34, block_len=2, fill_len=32)
        array.frame(samples)                               # [(I, Q), ...], signed
        array.egress_words()                               # [(word64, last), ...]

    Methods:
      write_tile_register(tile, address, value), read_tile_register(tile, address)
      broadcast_register(address, value)
      write_register(address, value), read_register(address)  top register map
      set_frame_registers(frame_len, block_len, fill_len)
      commit()                           CMT marker with the feeder idle
      frame(samples, commit_after_blocks=())
      egress_words(), egress_halves()
      tile_output(tile), feeder_output()
      reset(), reset_core()
      set_egress_owned(regions), fabric_cycles(count), irq_line   EGR_FULL

    Only bit 5 (EGR_FULL) of IRQ_STATUS is modelled, and it is modelled cycle
    by cycle on clk_fab. The caller states in `egress_owned` which egress
    regions the fabric owns, as EGR_STATUS reads them. A write to IRQ_STATUS
    or IRQ_ENABLE is accepted in the current cycle and ends it, a read returns
    the current cycle's value, and fabric_cycles() ends idle cycles. Bits 0 to
    4 of IRQ_STATUS read 0 here, so compare IRQ_STATUS under IRQ_EGR_FULL.

        array.set_egress_owned(0xF)                        # EGR_STATUS reads 0xF
        array.fabric_cycles()                              # that cycle ends
        array.read_register(0x008) & IRQ_EGR_FULL          # 0x20
    """

    def __init__(self, lanes=4):
        self.lanes = lanes
        self.tiles = [Tile(lanes, index) for index in range(TILES)]
        self.feeder = Feeder()
        self.packer = Packer()
        self.egress_pause = 0
        self.next_ingress_half = 0
        self.egress_owned = 0
        self.egress_full = False
        self.irq_enable = 0
        self.irq_line = False

    # Resets

    def reset(self):
        """Reset both domains."""
        self.__init__(self.lanes)

    def reset_core(self):
        """Reset the core domain alone: tiles, feeder state and packer.

        Top registers keep their values. Egress halves already handed over stay
        in egress_words(); the packer's unfinished word and half are lost. The
        fabric returns every egress region to the packer, so EGR_FULL is kept
        but no longer set.
        """
        for tile in self.tiles:
            tile.reset()
        self.packer.reset()
        self.egress_owned = 0

    # Egress-full interrupt

    def set_egress_owned(self, regions):
        """State the regions that the fabric owns from the current clk_fab cycle on (bit r, region r)."""
        if not 0 <= regions <= ALL_REGIONS:
            raise ValueError("egress regions are bits 3 to 0")
        self.egress_owned = regions

    def fabric_cycles(self, count=1):
        """End `count` clk_fab cycles without a write to IRQ_STATUS or IRQ_ENABLE."""
        for _ in range(count):
            self._end_fabric_cycle()

    def _end_fabric_cycle(self, clear=0, enable=None):
        # Update reg_irq from the flag and enable as they stand in the ending cycle
        status = IRQ_EGR_FULL if self.egress_full else 0
        self.irq_line = (status & self.irq_enable) != 0

        # Let a set in the cycle of a clearing write win
        full = self.egress_owned == ALL_REGIONS
        self.egress_full = (self.egress_full and not (clear & IRQ_EGR_FULL)) or full
        if enable is not None:
            self.irq_enable = enable & IRQ_BITS

    # Configuration

    def write_tile_register(self, tile, address, value):
        """Write tile register `address` of one tile (shadow set for KERNEL and CTRL)."""
        self.tiles[tile].write_register(address, value)

    def read_tile_register(self, tile, address):
        """Read tile register `address` of one tile."""
        return self.tiles[tile].read_register(address)

    def broadcast_register(self, address, value):
        """Write tile register `address` of all eight tiles."""
        for tile in self.tiles:
            tile.write_register(address, value)

    def set_frame_registers(self, frame_len=None, block_len=None, fill_len=None):
        """Set FRAME_LEN, BLOCK_LEN and FILL_LEN (None keeps a value)."""
        if frame_len is not None:
            self.feeder.frame_len = frame_len & 0x7FF
        if block_len is not None:
            self.feeder.block_len = block_len & 0x7FF
        if fill_len is not None:
            self.feeder.fill_len = fill_len & 0x7FF

    def write_register(self, address, value):
        """Write the top register map; raise RegisterError for reg_err."""
        value &= 0xFFFFFFFF
        if address == TOP_CTRL:
            self.egress_pause = value & 1
        elif address == TOP_FRAME_LEN:
            self.set_frame_registers(frame_len=value)
        elif address == TOP_BLOCK_LEN:
            self.set_frame_registers(block_len=value)
        elif address == TOP_FILL_LEN:
            self.set_frame_registers(fill_len=value)
        elif address == TOP_COMMIT:
            self.commit()
        elif TOP_TILE_BASE <= address < TOP_BROADCAST_BASE:
            offset = address - TOP_TILE_BASE
            self.write_tile_register(offset // TOP_TILE_STRIDE, offset % TOP_TILE_STRIDE, value)
        elif TOP_BROADCAST_BASE <= address < TOP_BROADCAST_BASE + TOP_TILE_STRIDE:
            self.broadcast_register(address - TOP_BROADCAST_BASE, value)
        elif address == TOP_ID:
            pass
        elif address == TOP_IRQ_STATUS:
            self._end_fabric_cycle(clear=value)
        elif address == TOP_IRQ_ENABLE:
            self._end_fabric_cycle(enable=value)
        elif address in FABRIC_STATUS_REGISTERS:
            raise NotImplementedError("fabric status registers are not modelled")
        else:
            raise RegisterError("no register at 0x%03x" % address)

    def read_register(self, address):
        """Read the top register map; raise RegisterError for reg_err."""
        if address == TOP_ID:
            return 0x46425300 + self.lanes
        if address == TOP_CTRL:
            return self.egress_pause
        if address == TOP_FRAME_LEN:
            return self.feeder.frame_len
        if address == TOP_BLOCK_LEN:
            return self.feeder.block_len
        if address == TOP_FILL_LEN:
            return self.feeder.fill_len
        if address == TOP_COMMIT:
            return 0
        if TOP_TILE_BASE <= address < TOP_BROADCAST_BASE:
            offset = address - TOP_TILE_BASE
            return self.read_tile_register(offset // TOP_TILE_STRIDE, offset % TOP_TILE_STRIDE)
        if address == TOP_IRQ_STATUS:
            return IRQ_EGR_FULL if self.egress_full else 0
        if address == TOP_IRQ_ENABLE:
            return self.irq_enable
        if address in FABRIC_STATUS_REGISTERS:
            raise NotImplementedError("fabric status registers are not modelled")
        raise RegisterError("no readable register at 0x%03x" % address)

    # Stream

    def commit(self):
        """Send one CMT marker with the feeder idle."""
        marker = Sample(TAG_CMT, 0, 0)
        self.feeder.output.append(marker)
        self._run([marker])

    def frame(self, samples, commit_after_blocks=()):
        """Send one frame of FRAME_LEN (I, Q) samples through the array.

        The first FILL_LEN samples are FILL words. `commit_after_blocks` lists
        block numbers (0 for the first block of the frame) during which COMMIT
        is written; the marker follows that block's EOB. Returns the ingress
        SRAM writes [(ing_addr, ing_data), ...] that carry the frame.
        """
        tagged = self.feeder.tag_frame(samples, commit_after_blocks)
        writes = self._ingress_writes(samples)
        self._run(tagged)
        return writes

    def _ingress_writes(self, samples):
        writes = []
        half = self.next_ingress_half
        for word_index in range(len(samples) // 2):
            first = Sample(TAG_DATA, *samples[2 * word_index])
            second = Sample(TAG_DATA, *samples[2 * word_index + 1])
            if word_index == INGRESS_HALF_WORDS:
                half = 1 - half
            address = (half << 8) | (word_index % INGRESS_HALF_WORDS)
            writes.append((address, (first.data32 << 32) | second.data32))
        self.next_ingress_half = 1 - half
        return writes

    def _run(self, samples):
        stream = list(samples)
        for tile in self.tiles:
            sent = []
            for sample in stream:
                sent.extend(tile.push(sample))
            stream = sent
        for sample in stream:
            self.packer.push(sample)

    # Results

    def egress_halves(self):
        """Egress halves handed to the fabric: [(half, [(word64, last_flag), ...]), ...]."""
        return [(half, list(words)) for half, words in self.packer.halves]

    def egress_words(self):
        """Words on egr_data in order, with egr_last: [(word64, last), ...]."""
        return [item for _, words in self.egress_halves() for item in words]

    def tile_output(self, tile):
        """Every sample tile `tile` sent east since reset."""
        return list(self.tiles[tile].output)

    def feeder_output(self):
        """Every sample the feeder sent into tile 0 since reset."""
        return list(self.feeder.output)
