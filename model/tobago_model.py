import math
from dataclasses import dataclass

import numpy as np

# EVENT OPCODES
END = 0x00
IDLE = 0x01
SAMPLE = 0x02
HOP = 0x03
REG_WRITE = 0x04
REG_READ = 0x05
READY = 0x06
CORE_RESET = 0x07
REG_RESET = 0x08
DRAIN = 0x09
EPOCH = 0x0A
FFT_FIGURE = 0x0B
STALL_CHECK = 0x0C

# CORE_RESET flag: the reset fell between E1 and E2 of the last hop, so the
# entry that the hop wrote back is undefined.
WRITE_BACK_CUT = 0x20

# EXPECT FLAGS
FLAG_LAST = 0x01
FLAG_EPOCH = 0x02
FLAG_HISTORY = 0x04
FLAG_DROPPABLE = 0x08
FLAG_END = 0x80

# REGISTER ADDRESSES
ADDR_ID = 0x000
ADDR_CTRL = 0x001
ADDR_STATUS = 0x002
ADDR_AGC = 0x003
ADDR_FREQ = 0x004
ADDR_AVG = 0x005
ADDR_CARRIER = 0x006
ADDR_CELL_ID = 0x008
ADDR_NB_PRB = 0x010
ADDR_SYMBOLS = 0x020
ADDR_FFT_CYCLES = 0x021
ADDR_STATE0 = 0x100
ADDR_STATE1 = 0x180

ID_VALUE = 0x7D0FE001
MASK32 = 0xFFFFFFFF

SIZES = {
    0: {"n": 128, "ncp": (10, 9), "nsc": 72, "pilots": 12},
    1: {"n": 256, "ncp": (20, 18), "nsc": 180, "pilots": 30},
}

MIN_SPACING = 16

# The block is built with one butterfly, so a transform issues for
# N/2 * log2(N) cycles, 1,024 at N = 256 and 448 at N = 128.
BUTTERFLIES = 1

# The model keeps two clocks of the bench: a lower bound that counts only
# cycles fixed by the events, and an estimate that adds typical durations for
# register accesses, hops and drains.
REG_ACCESS_CYCLES = 24
HOP_CYCLES = 6
PIPELINE_CYCLES = {0: 800, 1: 1400}

# Symbols finished this long before the stall starts have left the pipeline.
STALL_QUIET_CYCLES = 2500
# After the stall ends, no symbol may start before the pipeline has room.
STALL_RECOVERY_CYCLES = 1500
# A symbol finished this close to a core reset can't have reached the output.
RESET_LOSS_CYCLES = 300
# The frequency update of a settling sample lands 8 cycles and the gain update
# 9 cycles after it. A hop accepted earlier drops them, and a hop close to
# either landing is refused as the bench can't place it to the cycle.
FREQ_UPDATE_CYCLES = 8
GAIN_UPDATE_CYCLES = 9
LOOP_UPDATE_MARGIN = 2
# A settling sample accepted up to this many cycles before a write of AGC or
# FREQ is performed may already use the new value of the whole register.
REGISTER_FREE_CYCLES = 10
# Symbols held by a stalled pipeline: two input buffers, two FFT slots and two
# output buffers.
STALL_CAPACITY = 6
# The first symbol after reset has been transformed this long after its last
# sample, as nothing waits ahead of it.
FFT_DONE_CYCLES = 3000


class ModelError(Exception):
    pass


# ARITHMETIC

def sext(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return low if value < low else high if value > high else value


def usat(value, bits):
    high = (1 << bits) - 1
    return 0 if value < 0 else high if value > high else value


def round_half_away(x):
    magnitude = math.floor(abs(x) + 0.5)
    if abs(abs(x) - math.floor(abs(x)) - 0.5) < 1e-9:
        raise ModelError(f"table value {x} too close to a half")
    return magnitude if x >= 0 else -magnitude


def np_sat(values, bits):
    return np.clip(values, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


# TABLES

COS_TABLE = [round_half_away(2047 * math.cos(2 * math.pi * k / 1024)) for k in range(1024)]
SIN_TABLE = [round_half_away(2047 * math.sin(2 * math.pi * k / 1024)) for k in range(1024)]
TWIDDLE_RE = np.array([round_half_away(16384 * math.cos(2 * math.pi * j / 256)) for j in range(256)],
                      dtype=np.int64)
TWIDDLE_IM = np.array([-round_half_away(16384 * math.sin(2 * math.pi * j / 256)) for j in range(256)],
                      dtype=np.int64)


# GOLD SEQUENCE

_gold_cache = {}


def gold_bits(c_init, length, nc=1600):
    key = (c_init, length)
    if key in _gold_cache:
        return _gold_cache[key]
    x1 = 1
    x2 = c_init & 0x7FFFFFFF
    bits = []
    for n in range(nc + length):
        if n >= nc:
            bits.append((x1 ^ x2) & 1)
        new1 = ((x1 >> 3) ^ x1) & 1
        new2 = ((x2 >> 3) ^ (x2 >> 2) ^ (x2 >> 1) ^ x2) & 1
        x1 = (x1 >> 1) | (new1 << 30)
        x2 = (x2 >> 1) | (new2 << 30)
    _gold_cache[key] = bits
    return bits


def crs_c_init(slot, symbol, n_id):
    return (1 << 10) * (7 * (slot + 1) + symbol + 1) * (2 * n_id + 1) + 2 * n_id + 1


# SAMPLE PATH

def rotate(x_i, x_q, phase):
    k = (phase >> 22) & 0x3FF
    cos_k = COS_TABLE[k]
    sin_k = SIN_TABLE[k]
    r_i = sat((x_i * cos_k - x_q * sin_k + 1024) >> 11, 12)
    r_q = sat((x_i * sin_k + x_q * cos_k + 1024) >> 11, 12)
    return r_i, r_q


def apply_gain(r_i, r_q, gain_acc):
    g = (gain_acc >> 8) & 0xFFF
    return sat((r_i * g + 128) >> 8, 12), sat((r_q * g + 128) >> 8, 12)


def fft_issue_cycles(size256):
    n = SIZES[size256]["n"]
    return n // 2 * (n.bit_length() - 1) // BUTTERFLIES


def symbol_step(dk, symbol):
    ncp128 = 10 if symbol == 0 else 9
    return (dk * ncp128 * (1 << 25)) & MASK32


# REALIGNER

def realign(values, ncp, n, tau_int, mu):
    samples = np.asarray(values, dtype=np.int64)
    base = ncp - 4 + tau_int
    m = np.arange(n)
    a = samples[base + m - 1]
    b = samples[base + m]
    c = samples[base + m + 1]
    d = samples[base + m + 2]
    v3 = -a + 3 * b - 3 * c + d
    v2 = 3 * (a - 2 * b + c)
    v1 = -2 * a - 3 * b + 6 * c - d
    w3 = (v3 * mu) >> 6
    w2 = ((v2 + w3) * mu) >> 6
    w1 = ((v1 + w2) * mu) >> 6
    return np_sat(((6 * b + w1) * 10923 + 32768) >> 16, 12)


# FFT

def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def fft_fixed(x_re, x_im):
    n = len(x_re)
    bits = n.bit_length() - 1
    order = np.array([bit_reverse(i, bits) for i in range(n)])
    re = np.zeros(n, dtype=np.int64)
    im = np.zeros(n, dtype=np.int64)
    re[order] = np.asarray(x_re, dtype=np.int64)
    im[order] = np.asarray(x_im, dtype=np.int64)
    index = np.arange(n)
    for s in range(bits):
        a = index[((index >> s) & 1) == 0]
        b = a ^ (1 << s)
        # The same exponent serves both sizes. Doubling it at N = 128, as one
        # sentence of the FFT description reads, would not give bin k in natural order.
        j = (a % (1 << s)) * (256 >> (s + 1))
        w_re = TWIDDLE_RE[j]
        w_im = TWIDDLE_IM[j]
        p_re = re[b] * w_re - im[b] * w_im
        p_im = re[b] * w_im + im[b] * w_re
        q_re = (p_re + 8192) >> 14
        q_im = (p_im + 8192) >> 14
        a_re = re[a]
        a_im = im[a]
        re[a] = np_sat((a_re + q_re + 1) >> 1, 16)
        im[a] = np_sat((a_im + q_im + 1) >> 1, 16)
        re[b] = np_sat((a_re - q_re + 1) >> 1, 16)
        im[b] = np_sat((a_im - q_im + 1) >> 1, 16)
    return re, im


# STATE ENTRIES

def state0_word(inc, gain_acc, dk):
    return (inc & MASK32) | ((gain_acc & 0xFFFFF) << 32) | ((dk & 0x7FF) << 52)


def state1_word(tacc, trate, freq):
    return (tacc & 0xFFFFFF) | ((trate & 0xFFFF) << 24) | ((freq & 0xFFFFFF) << 40)


def entry_index(cell, narrowband):
    return ((cell & 3) << 4) | (narrowband & 15)


def hop_word(narrowband, cell, start_symbol, start_slot, guard, settle):
    return ((narrowband & 15) | ((cell & 3) << 4) | ((start_symbol & 7) << 6)
            | ((start_slot & 31) << 9) | ((guard & 1023) << 14) | ((settle & 255) << 24))


@dataclass
class Context:
    cell: int
    narrowband: int
    size256: int
    tau_int: int
    mu: int
    slot: int
    symbol: int
    first: bool
    dropped: bool


@dataclass
class SymbolRecord:
    context: Context
    samples: list
    stored: bool
    droppable: bool
    decision_index: int
    mode: str
    finished_est: int = 0
    beats: list = None
    estimates: dict = None
    beats_index: int = 0
    lost: bool = False


class Dwell:
    def __init__(self, cell, narrowband, size256, start_symbol, start_slot, guard, settle):
        self.cell = cell
        self.narrowband = narrowband
        self.size256 = size256
        self.next_symbol = start_symbol
        self.next_slot = start_slot
        self.guard = max(guard, 1)
        self.settle = min(settle, self.guard - 1)
        self.count = 0
        self.acc = 0
        self.previous_r = (0, 0)
        self.last_y = None
        self.current = None
        self.completed = 0


class TobagoModel:
    def __init__(self, use_symbol_step=True, stall_capacity=STALL_CAPACITY, trace=False):
        self.use_symbol_step = use_symbol_step
        self.stall_capacity = stall_capacity
        self.trace = [] if trace else None
        self.state0 = [[None, None] for _ in range(64)]
        self.state1 = [[None, None] for _ in range(64)]
        self.est = [[(0, 0)] * 64, [(0, 0)] * 64]
        self.expect = []
        self.symbols = []
        self.lost_at_reset = []
        self.now_min = 0
        self.now_est = 0
        self.last_sample_min = None
        self.timing_uncertain = False
        self.stall_check = False
        self.ready = 1
        self.stall_stored = 0
        self.ready_rise_min = None
        self.last_finish_min = None
        self.nb_prb15_known = True
        self._core_reset()
        self.drain_mark = 0

    # RESET

    def _core_reset(self):
        self.ctrl = 0
        self.overflow = False
        self.state_error = False
        self.sample_overrun = False
        self.command_error = False
        self.agc = 0x400
        self.freq_reg = 0
        self.avg = 1
        self.carrier = 100
        self.cell_id = [0] * 4
        self.nb_prb = [0] * 16
        self.nb_prb15_known = True
        self.symbols_stored = 0
        self.symbols_dropped = 0
        self.transforms = []
        self.inc = 0
        self.gain_acc = 0
        self.dk = 0
        self.tacc = 0
        self.trate = 0
        self.freq = 0
        self.live_entry = None
        self.live_valid = False
        self.write_back_entry = None
        self.est_valid = [False, False]
        self.dwell = None
        self.pending_dropped = False
        self.pending_first = False
        self.pending_settle = None

    # EVENTS

    def apply(self, op, arg1=0, arg2=0):
        if op == SAMPLE:
            result = self.sample(arg1 & 0xFFFFFF)
            self._advance(arg2, arg2)
            return result
        if op == IDLE:
            self._advance(arg1, arg1)
        elif op == HOP:
            self.hop(arg1)
            self._advance(1, HOP_CYCLES)
            self.timing_uncertain = True
        elif op == REG_WRITE:
            self.reg_write(arg1 & 0x3FF, arg2 & MASK32)
            self._advance(0, REG_ACCESS_CYCLES)
            self.timing_uncertain = True
        elif op == REG_READ:
            value = self.reg_read(arg1 & 0x3FF)
            self._advance(0, REG_ACCESS_CYCLES)
            self.timing_uncertain = True
            return value
        elif op == READY:
            self.set_ready(arg1)
        elif op == CORE_RESET:
            self.core_reset(arg2)
            self._advance(arg1, arg1 + 2 * REG_ACCESS_CYCLES)
        elif op == REG_RESET:
            self.reg_reset(arg2)
            self._advance(0, arg1 * 3 + 2 * REG_ACCESS_CYCLES)
            self.timing_uncertain = True
        elif op == DRAIN:
            self.drain_mark = len(self.expect)
            self._advance(0, self._pipeline_cycles())
            self.timing_uncertain = True
        elif op == EPOCH:
            self.expect.append((FLAG_EPOCH, 0, 0))
            self.drain_mark = len(self.expect)
        elif op == FFT_FIGURE:
            value, other = self.fft_cycles()
            self._advance(0, REG_ACCESS_CYCLES)
            self.timing_uncertain = True
            if other is None:
                return value
            return value | (other << 16) | (1 << 31)
        elif op == STALL_CHECK:
            self.stall_check = True
        elif op == END:
            self.expect.append((FLAG_END, 0, 0))
            self._advance(0, self._pipeline_cycles())
        else:
            raise ModelError(f"unknown event {op:#x}")
        return None

    def _pipeline_cycles(self):
        if not self.symbols:
            return 100
        return PIPELINE_CYCLES[self.symbols[-1].context.size256]

    def _advance(self, minimum, estimate):
        self.now_min += minimum
        self.now_est += estimate

    def set_ready(self, policy):
        if policy == 0 and self.stall_check and self.ready != 0:
            if self.dwell is not None and self.dwell.current is not None:
                raise ModelError("stall starts inside a symbol")
            if self.last_finish_min is not None and self.now_min - self.last_finish_min < STALL_QUIET_CYCLES:
                raise ModelError("stall starts while symbols may be in the pipeline")
            self.stall_stored = 0
        if policy != 0 and self.ready == 0:
            self.ready_rise_min = self.now_min
        self.ready = policy

    def core_reset(self, flags):
        if any(line[0] & (FLAG_EPOCH | FLAG_END) for line in self.expect[self.drain_mark:]):
            raise ModelError("reset loses marker lines")
        for record in self.symbols:
            if record.lost or record.beats_index < self.drain_mark:
                continue
            if self.now_est - record.finished_est > RESET_LOSS_CYCLES:
                raise ModelError("a symbol lost at reset may already have left the block")
            record.lost = True
            self.lost_at_reset.append(record)
        del self.expect[self.drain_mark:]
        if flags & WRITE_BACK_CUT and self.write_back_entry is not None:
            self.state0[self.write_back_entry] = [None, None]
            self.state1[self.write_back_entry] = [None, None]
        self._core_reset()
        # the bench offers a sample in the first cycle after the reset
        self.last_sample_min = self.now_min if flags & 2 else None
        self.timing_uncertain = True
        self.stall_check = False
        self.ready_rise_min = None

    def reg_reset(self, flags):
        # a write to NB_PRB15 cut by the reset, once or swept
        if flags & 5:
            self.nb_prb15_known = False

    # REGISTERS

    @property
    def run(self):
        return bool(self.ctrl & 1)

    def status(self):
        return (int(self.overflow) | (int(self.state_error) << 1) | (int(self.sample_overrun) << 2)
                | (int(self.command_error) << 3) | (int(self.run) << 8) | (int(self.live_valid) << 9))

    def reg_read(self, addr):
        if addr == ADDR_ID:
            return ID_VALUE
        if addr == ADDR_CTRL:
            return self.ctrl
        if addr == ADDR_STATUS:
            return self.status()
        if addr == ADDR_AGC:
            return self.agc
        if addr == ADDR_FREQ:
            return self.freq_reg
        if addr == ADDR_AVG:
            return self.avg
        if addr == ADDR_CARRIER:
            return self.carrier
        if ADDR_CELL_ID <= addr < ADDR_CELL_ID + 4:
            return self.cell_id[addr - ADDR_CELL_ID]
        if ADDR_NB_PRB <= addr < ADDR_NB_PRB + 16:
            if addr == ADDR_NB_PRB + 15 and not self.nb_prb15_known:
                raise ModelError("NB_PRB15 was written by the bench across a register-port reset")
            return self.nb_prb[addr - ADDR_NB_PRB]
        if addr == ADDR_SYMBOLS:
            return (self.symbols_stored & 0xFFFF) | ((self.symbols_dropped & 0xFFFF) << 16)
        if addr == ADDR_FFT_CYCLES:
            value, other = self.fft_cycles()
            if other is not None:
                raise ModelError("FFT_CYCLES may still change at this read")
            return value
        if ADDR_STATE0 <= addr < ADDR_STATE0 + 0x100:
            if self.run:
                self.state_error = True
                return 0
            memory = self.state0 if addr < ADDR_STATE1 else self.state1
            offset = addr & 0x7F
            value = memory[offset >> 1][offset & 1]
            if value is None:
                raise ModelError(f"read of state word {addr:#x} that was never written")
            return value
        return 0

    def fft_cycles(self):
        """FFT_CYCLES at a read, and the value before the first transform when
        that transform may not have ended yet."""
        if not self.transforms:
            return 0, None
        sizes = {size256 for _, size256 in self.transforms}
        if len(sizes) != 1:
            raise ModelError("FFT_CYCLES depends on which size was transformed last")
        value = fft_issue_cycles(sizes.pop())
        if self.now_min - self.transforms[0][0] < FFT_DONE_CYCLES:
            return value, 0
        return value, None

    def reg_write(self, addr, value):
        if addr == ADDR_CTRL:
            was_running = self.run
            self.ctrl = value & 3
            if was_running and not self.run:
                self._end_dwell()
        elif addr == ADDR_STATUS:
            if value & 1:
                self.overflow = False
            if value & 2:
                self.state_error = False
            if value & 4:
                self.sample_overrun = False
            if value & 8:
                self.command_error = False
        elif addr == ADDR_AGC:
            self.agc = value & 0x00030FFF
        elif addr == ADDR_FREQ:
            self.freq_reg = value & 0xF
        elif addr == ADDR_AVG:
            self.avg = value & 7
        elif addr == ADDR_CARRIER:
            self.carrier = value & 0x7F
        elif ADDR_CELL_ID <= addr < ADDR_CELL_ID + 4:
            self.cell_id[addr - ADDR_CELL_ID] = value & 0x1FF
        elif ADDR_NB_PRB <= addr < ADDR_NB_PRB + 16:
            self.nb_prb[addr - ADDR_NB_PRB] = value & 0x7F
        elif ADDR_STATE0 <= addr < ADDR_STATE0 + 0x100:
            if self.run:
                self.state_error = True
                return
            memory = self.state0 if addr < ADDR_STATE1 else self.state1
            offset = addr & 0x7F
            memory[offset >> 1][offset & 1] = value
            if self.live_entry == offset >> 1:
                self.live_valid = False

    # HOP

    def hop(self, word):
        if not self.run:
            raise ModelError("hop while the engine is stopped is never accepted")
        narrowband = word & 15
        cell = (word >> 4) & 3
        start_symbol = (word >> 6) & 7
        start_slot = (word >> 9) & 31
        guard = (word >> 14) & 1023
        settle = (word >> 24) & 255

        # E0 flags a malformed command, which is still taken as given
        if start_symbol > 6 or start_slot > 19:
            self.command_error = True

        # E0 abandons a symbol in progress
        if self.dwell is not None and self.dwell.current is not None:
            self.dwell.current = None
        self._drop_late_loop_update()

        # E1 write-back, E2 read of the new entry
        self.write_back_entry = self.live_entry if self.live_valid else None
        if self.live_valid:
            words0 = state0_word(self.inc, self.gain_acc, self.dk)
            words1 = state1_word(self.tacc, self.trate, self.freq)
            self.state0[self.live_entry] = [words0 & MASK32, words0 >> 32]
            self.state1[self.live_entry] = [words1 & MASK32, words1 >> 32]
        entry = entry_index(cell, narrowband)
        halves0 = self.state0[entry]
        halves1 = self.state1[entry]
        if None in halves0 or None in halves1:
            raise ModelError(f"hop restores state entry {entry} that was never written")
        word0 = halves0[0] | (halves0[1] << 32)
        word1 = halves1[0] | (halves1[1] << 32)

        # E5 load
        self.inc = word0 & MASK32
        self.gain_acc = (word0 >> 32) & 0xFFFFF
        self.dk = sext(word0 >> 52, 11)
        self.tacc = sext(word1, 24)
        self.trate = sext(word1 >> 24, 16)
        self.freq = sext(word1 >> 40, 24)
        self.live_entry = entry
        self.live_valid = True
        self.pending_first = True
        self.dwell = Dwell(cell, narrowband, (self.ctrl >> 1) & 1, start_symbol, start_slot, guard, settle)

    def _drop_late_loop_update(self):
        if self.pending_settle is None:
            return
        accepted, gain_acc, freq = self.pending_settle
        self.pending_settle = None
        gap = self.now_min - accepted
        if gap > GAIN_UPDATE_CYCLES + LOOP_UPDATE_MARGIN:
            return
        if self.timing_uncertain or gap >= FREQ_UPDATE_CYCLES - LOOP_UPDATE_MARGIN:
            raise ModelError("hop too close to the landing of a settling sample's loop update")
        self.gain_acc = gain_acc
        self.freq = freq

    def _end_dwell(self):
        if self.dwell is not None:
            self.dwell.current = None
        self.dwell = None

    # SAMPLES

    def sample(self, word):
        if self.last_sample_min is not None:
            gap = self.now_min - self.last_sample_min
            if gap < MIN_SPACING:
                if self.timing_uncertain:
                    raise ModelError("sample spacing depends on the bench's timing")
                self.sample_overrun = True
                return None
        self.last_sample_min = self.now_min
        self.timing_uncertain = False
        self.pending_settle = None
        if self.dwell is None or not self.run:
            return None
        return self._dwell_sample(self.dwell, sext(word, 12), sext(word >> 12, 12))

    def _dwell_sample(self, dwell, x_i, x_q):
        index = dwell.count
        dwell.count += 1
        if index == 0:
            # may arrive before the state is loaded, so it is never used
            dwell.last_y = None
            return None

        size = SIZES[dwell.size256]
        starts = False
        decision = None
        if index >= dwell.guard and dwell.current is None:
            starts = True
            decision = self._decide(dwell, index)

        step = 0
        if starts and self.use_symbol_step:
            step = symbol_step(self.dk, decision.context.symbol)
        phase = (dwell.acc + step) & MASK32
        dwell.acc = (phase + self.inc + self.freq) & MASK32
        r_i, r_q = rotate(x_i, x_q, phase)
        y_i, y_q = apply_gain(r_i, r_q, self.gain_acc)
        y = (y_i, y_q)
        if self.trace is not None:
            self.trace.append((index, phase, r_i, r_q, y_i, y_q, starts))

        if index < dwell.guard:
            if index >= dwell.guard - dwell.settle:
                self._settle(dwell, r_i, r_q, y_i, y_q)
            dwell.last_y = y
            return None

        if starts:
            record = decision
            if record.mode == "normal":
                record.samples = [y]
            elif record.mode == "shorten":
                if dwell.last_y is None:
                    raise ModelError("shortened first symbol would store the first sample after the hop")
                record.samples = [dwell.last_y, y]
            else:
                record.samples = []
            dwell.current = record
        else:
            dwell.current.samples.append(y)
        dwell.last_y = y

        record = dwell.current
        symbol_length = size["ncp"][0 if record.context.symbol == 0 else 1] + size["n"]
        if len(record.samples) == symbol_length:
            dwell.current = None
            dwell.completed += 1
            self._finish(record)
        return None

    def _settle(self, dwell, r_i, r_q, y_i, y_q):
        self.pending_settle = (self.now_min, self.gain_acc, self.freq)
        magnitude = abs(y_i) + abs(y_q)
        error = (self.agc & 0xFFF) - magnitude
        self.gain_acc = usat(self.gain_acc + error * (1 << ((self.agc >> 16) & 3)), 20)
        previous_i, previous_q = dwell.previous_r
        e = r_q * previous_i - r_i * previous_q
        self.freq = sat(self.freq + (e >> (8 + self.freq_reg)), 24)
        dwell.previous_r = (r_i, r_q)

    def _decide(self, dwell, index):
        symbol = dwell.next_symbol
        slot = dwell.next_slot
        if symbol >= 6:
            dwell.next_symbol = 0
            dwell.next_slot = 0 if slot >= 19 else slot + 1
        else:
            dwell.next_symbol = symbol + 1

        self.tacc = sext(self.tacc + self.trate, 24)
        tau_int = self.tacc >> 16
        mode = "normal"
        if tau_int > 2:
            mode = "lengthen"
            self.tacc = sext(self.tacc - (1 << 16), 24)
        elif tau_int < -4:
            mode = "shorten"
            self.tacc = sext(self.tacc + (1 << 16), 24)
        tau = self.tacc >> 10
        tau_int = tau >> 6
        mu = tau & 63
        if not -4 <= tau_int <= 2:
            raise ModelError(f"timing offset {tau_int} outside the realigner's range")

        droppable = False
        stored = True
        if self.stall_check and self.ready == 0:
            droppable = True
            if self.stall_stored >= self.stall_capacity:
                stored = False
            else:
                self.stall_stored += 1
        elif (self.stall_check and self.ready_rise_min is not None
              and self.now_min - self.ready_rise_min < STALL_RECOVERY_CYCLES):
            raise ModelError("symbol starts before the stalled pipeline has room again")

        context = Context(dwell.cell, dwell.narrowband, dwell.size256, tau_int, mu, slot, symbol,
                          first=False, dropped=False)
        if stored:
            context.first = self.pending_first
            context.dropped = self.pending_dropped
            self.pending_first = False
            self.pending_dropped = False
            self.symbols_stored = (self.symbols_stored + 1) & 0xFFFF
        else:
            if self.pending_first:
                raise ModelError("the stall would drop the first symbol of a dwell")
            self.overflow = True
            self.pending_dropped = True
            self.symbols_dropped = (self.symbols_dropped + 1) & 0xFFFF
        return SymbolRecord(context, [], stored, droppable, index, mode)

    # SYMBOL PROCESSING

    def _finish(self, record):
        record.finished_est = self.now_est
        self.last_finish_min = self.now_min
        self.symbols.append(record)
        record.beats_index = len(self.expect)
        if record.stored:
            self.transforms.append((self.now_min, record.context.size256))
        beats, estimates = self.process_symbol(record.context, record.samples)
        flags = FLAG_DROPPABLE if record.droppable else 0
        record.beats = [(f | flags, u, d) for f, u, d in beats]
        record.estimates = estimates
        self.expect.extend(record.beats)

    def transform(self, context, samples):
        size = SIZES[context.size256]
        n = size["n"]
        ncp = size["ncp"][0 if context.symbol == 0 else 1]
        y_i = realign([s[0] for s in samples], ncp, n, context.tau_int, context.mu)
        y_q = realign([s[1] for s in samples], ncp, n, context.tau_int, context.mu)
        return fft_fixed(y_i * 16, y_q * 16)

    def process_symbol(self, context, samples):
        size = SIZES[context.size256]
        n = size["n"]
        nsc = size["nsc"]
        pilots = size["pilots"]
        bins_re, bins_im = self.transform(context, samples)

        p0 = self.nb_prb[context.narrowband]
        if context.narrowband == 15 and not self.nb_prb15_known:
            raise ModelError("NB_PRB15 unknown")
        n_id = self.cell_id[context.cell]
        vs = n_id % 6
        n_rb = self.carrier
        crs = context.symbol in (0, 4)
        position = 0 if context.symbol == 0 else 1

        if context.first:
            self.est_valid = [False, False]

        y_re = [int(bins_re[(j - nsc // 2) % n]) for j in range(nsc)]
        y_im = [int(bins_im[(j - nsc // 2) % n]) for j in range(nsc)]

        words = []
        for j in range(nsc):
            k = 12 * p0 + j
            if crs and k % 3 == vs % 3:
                continue
            words.append(((sat(y_im[j], 16) & 0xFFFF) << 16) | (y_re[j] & 0xFFFF))
        data_words = len(words)

        estimates = None
        averaged = False
        estimate_words = []
        if crs:
            averaged = self.est_valid[position]
            if context.symbol == 0:
                offsets = (vs, (vs + 3) % 6)
            else:
                offsets = ((vs + 3) % 6, vs)
            bits = gold_bits(crs_c_init(context.slot, context.symbol, n_id), 2 * 220)
            shift = self.avg & 7
            estimates = {}
            for port in (0, 1):
                memory = self.est[port]
                values = []
                for i in range(pilots):
                    j = 6 * i + offsets[port]
                    m_prime = 2 * p0 + i + 110 - n_rb
                    if not 0 <= m_prime < 220:
                        raise ModelError(f"pilot reference index {m_prime} out of range")
                    s0 = 1 - 2 * bits[2 * m_prime]
                    s1 = 1 - 2 * bits[2 * m_prime + 1]
                    h_re = s0 * y_re[j] + s1 * y_im[j]
                    h_im = s0 * y_im[j] - s1 * y_re[j]
                    address = (position << 5) | i
                    if averaged:
                        old_re, old_im = memory[address]
                        est_re = sat(old_re + (((h_re << 6) - old_re) >> shift), 24)
                        est_im = sat(old_im + (((h_im << 6) - old_im) >> shift), 24)
                    else:
                        est_re = h_re << 6
                        est_im = h_im << 6
                    memory[address] = (est_re, est_im)
                    values.append((est_re, est_im))
                    estimate_words.append(((sat(est_im >> 7, 16) & 0xFFFF) << 16)
                                          | (sat(est_re >> 7, 16) & 0xFFFF))
                estimates[port] = values
            self.est_valid[position] = True

        tuser_common = ((context.symbol & 7) | (int(context.dropped) << 5) | (int(context.first) << 6)
                        | (context.size256 << 7))
        beats = []
        all_words = words + estimate_words
        for index in range(0, len(all_words), 2):
            if index < data_words:
                kind = 0
                flags = 0
            else:
                kind = 1 if index < data_words + pilots else 2
                flags = FLAG_HISTORY if averaged else 0
            data = all_words[index] | (all_words[index + 1] << 32)
            beats.append((flags, tuser_common | (kind << 3), data))
        last_flags, last_tuser, last_data = beats[-1]
        beats[-1] = (last_flags | FLAG_LAST, last_tuser, last_data)
        return beats, estimates

    # OUTPUT

    def beat_count(self):
        return sum(1 for line in self.expect if not line[0] & (FLAG_EPOCH | FLAG_END))
