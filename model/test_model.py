import math
import sys
import tempfile
import traceback
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases  # noqa: E402
import lte_signal  # noqa: E402
import tobago_model as tm  # noqa: E402


# HELPERS

def open_dwell(model, size256, n_rb, p0, n_id, cell=0, narrowband=2, tacc=0, trate=0, inc=0, dk=0,
               start_symbol=0, start_slot=0, guard=20, settle=0, avg_shift=1):
    model.apply(tm.REG_WRITE, tm.ADDR_CARRIER, n_rb)
    model.apply(tm.REG_WRITE, tm.ADDR_AVG, avg_shift)
    model.apply(tm.REG_WRITE, tm.ADDR_CELL_ID + cell, n_id)
    model.apply(tm.REG_WRITE, tm.ADDR_NB_PRB + narrowband, p0)
    entry = tm.entry_index(cell, narrowband)
    word0 = tm.state0_word(inc, 256 << 8, dk)
    word1 = tm.state1_word(tacc, trate, 0)
    model.apply(tm.REG_WRITE, tm.ADDR_CTRL, size256 << 1)
    for base, word in ((tm.ADDR_STATE0, word0), (tm.ADDR_STATE1, word1)):
        model.apply(tm.REG_WRITE, base + 2 * entry, word & tm.MASK32)
        model.apply(tm.REG_WRITE, base + 2 * entry + 1, word >> 32)
    model.apply(tm.REG_WRITE, tm.ADDR_CTRL, (size256 << 1) | 1)
    model.apply(tm.HOP, tm.hop_word(narrowband, cell, start_symbol, start_slot, guard, settle))


def feed_symbols(model, words, symbols):
    dwell = model.dwell
    target = dwell.completed + symbols
    for word in words:
        model.apply(tm.SAMPLE, word, 16)
        if dwell.completed == target:
            return
    raise AssertionError("stream ended before the symbols were complete")


def run_link(size256, n_rb, p0, n_id, symbols, start_symbol=0, start_slot=0, guard=20, tacc=0,
             trate=0, channels=None, noise=0.0, use_symbol_step=True, trace=False, seed=5):
    downlink = lte_signal.Downlink(size256, n_rb, p0, n_id, gen_cases.AMPLITUDE[size256], seed)
    model = tm.TobagoModel(use_symbol_step=use_symbol_step, trace=trace)
    open_dwell(model, size256, n_rb, p0, n_id, tacc=tacc, trate=trate, dk=downlink.dk,
               start_symbol=start_symbol, start_slot=start_slot, guard=guard)
    signal = lte_signal.received(downlink, start_slot, start_symbol, symbols + 1, lead=guard,
                                 delay=(tacc + trate) / 65536, delay_rate=trate / 65536,
                                 channels=channels, noise=noise, seed=seed + 1)
    feed_symbols(model, lte_signal.quantize(signal), symbols)
    return model, downlink


def estimate_array(record, port):
    return np.array([complex(re, im) for re, im in record.estimates[port]]) / 128


# FFT

def test_fft_matches_numpy():
    rng = np.random.default_rng(7)
    for n in (128, 256):
        for amplitude in (2000, 20000):
            x = rng.integers(-amplitude, amplitude, n) + 1j * rng.integers(-amplitude, amplitude, n)
            re, im = tm.fft_fixed(x.real.astype(int), x.imag.astype(int))
            error = np.abs(re + 1j * im - np.fft.fft(x) / n)
            assert error.max() < 4.0, (n, amplitude, error.max())
            assert np.sqrt(np.mean(error ** 2)) < 1.5


def test_fft_single_bin():
    for n in (128, 256):
        k = 5
        x = 16 * np.round(1000 * np.exp(2j * np.pi * k * np.arange(n) / n))
        re, im = tm.fft_fixed(x.real.astype(int), x.imag.astype(int))
        assert abs(re[k] - 16000) <= 4 and abs(im[k]) <= 4
        others = np.delete(np.abs(re + 1j * im), k)
        assert others.max() <= 4


# ROTATOR AND SYMBOL STEP

def test_rotator_tone_and_step():
    frequency = 3 / 128
    inc = (-3 << 25) & tm.MASK32
    dk = -141
    model = tm.TobagoModel(trace=True)
    open_dwell(model, 0, 50, 1, 10, inc=inc, dk=dk, guard=12)
    n = np.arange(600)
    tone = 1500 * np.exp(2j * np.pi * frequency * n)
    decisions = [12]
    while decisions[-1] < 600:
        decisions.append(decisions[-1] + 128 + (10 if len(decisions) % 7 == 1 else 9))
    for word in lte_signal.quantize(tone):
        model.apply(tm.SAMPLE, word, 16)

    trace = model.trace
    assert trace[0][0] == 1 and trace[0][1] == 0
    step_angle = {symbol: 2 * math.pi * tm.symbol_step(dk, symbol) / 2 ** 32 for symbol in (0, 1)}
    symbol = 0
    starts = 0
    for previous, current in zip(trace, trace[1:]):
        y_previous = complex(previous[4], previous[5])
        y_current = complex(current[4], current[5])
        turn = np.angle(y_current / y_previous)
        expected = 0.0
        if current[6]:
            expected = step_angle[0 if symbol == 0 else 1]
            symbol = (symbol + 1) % 7
            starts += 1
        difference = (turn - expected + math.pi) % (2 * math.pi) - math.pi
        assert abs(difference) < math.radians(0.6), (current[0], math.degrees(difference))
        assert abs(abs(y_current) - 1500 * 2047 / 2048) < 4
    assert starts == len(decisions) - 1 == 5


def test_step_value():
    assert tm.symbol_step(1, 0) == 10 << 25
    assert tm.symbol_step(-1, 3) == (-9 << 25) & tm.MASK32
    assert tm.symbol_step(-468, 4) == (-468 * 9 * (1 << 25)) % (1 << 32)


# GOLD SEQUENCE

def gold_reference(c_init, length):
    x1 = [1] + [0] * 30
    x2 = [(c_init >> i) & 1 for i in range(31)]
    while len(x1) < 1600 + length:
        n = len(x1) - 31
        x1.append((x1[n + 3] + x1[n]) % 2)
        x2.append((x2[n + 3] + x2[n + 2] + x2[n + 1] + x2[n]) % 2)
    return [(x1[n + 1600] + x2[n + 1600]) % 2 for n in range(length)]


def test_gold_against_definition():
    for n_id, slot, symbol in ((0, 0, 0), (1, 0, 4), (301, 11, 0), (503, 19, 4), (150, 7, 0)):
        c_init = tm.crs_c_init(slot, symbol, n_id)
        assert c_init == 1024 * (7 * (slot + 1) + symbol + 1) * (2 * n_id + 1) + 2 * n_id + 1
        reference = gold_reference(c_init, 440)
        assert tm.gold_bits(c_init, 440) == reference
        assert list(lte_signal.gold_sequence(c_init, 440)) == reference
    # first bits of x1 alone give the sequence for c_init = 0
    x1 = [1] + [0] * 30
    for n in range(1600 + 8):
        x1.append(x1[n + 3] ^ x1[n])
    assert tm.gold_bits(0, 8) == x1[1600:1608]


# ESTIMATES

def expected_estimates(downlink, record, port, guard, tau, channels):
    n = downlink.n
    size = tm.SIZES[downlink.size256]
    symbol = record.context.symbol
    vs = downlink.n_id % 6
    offset = {(0, 0): vs, (0, 4): (vs + 3) % 6, (1, 0): (vs + 3) % 6, (1, 4): vs}[(port, symbol)]
    j = 6 * np.arange(size["pilots"]) + offset
    f = j - size["nsc"] // 2
    response = sum(gain * np.exp(-2j * np.pi * (f + downlink.dk) * delay / n) for gain, delay in channels[port])
    scale = 8 * math.sqrt(2) * downlink.amplitude * 2047 / 2048
    return (scale * response * np.exp(-2j * np.pi * f * 4 / n)
            * np.exp(-2j * np.pi * downlink.dk * (guard + tau) / n))


def test_clean_estimates_match_channel():
    channels = [[(0.8, 0), (0.3 - 0.25j, 3)], [(0.2 + 0.6j, 0), (-0.2, 2)]]
    for size256, p0 in ((0, 56), (1, 20)):
        for tau in (-3, 0, 2):
            model, downlink = run_link(size256, 100, p0, 211, 5, start_symbol=0, start_slot=3,
                                       tacc=tau * 65536, channels=channels)
            crs = [record for record in model.symbols if record.estimates]
            assert [record.context.symbol for record in crs] == [0, 4]
            for record in crs:
                for port in (0, 1):
                    measured = estimate_array(record, port)
                    expected = expected_estimates(downlink, record, port, 20, tau, channels)
                    error = np.abs(measured - expected).max() / np.abs(expected).mean()
                    assert error < 0.02, (size256, tau, record.context.symbol, port, error)


def test_removed_step_collapses_averages():
    # a narrowband above the carrier centre has an odd dk, so one slot turns it by half a cycle
    results = {}
    for use_step in (True, False):
        model, downlink = run_link(0, 100, 92, 150, 11, start_symbol=4, start_slot=19,
                                   use_symbol_step=use_step)
        assert downlink.dk == 541
        crs = [record for record in model.symbols if record.estimates]
        results[use_step] = [np.mean(np.abs(estimate_array(record, 0))) for record in crs]
    nominal = 8 * math.sqrt(2) * gen_cases.AMPLITUDE[0]
    with_step, without_step = results[True], results[False]
    assert len(with_step) == 4
    assert min(with_step) > 0.95 * nominal
    assert without_step[0] > 0.95 * nominal and without_step[1] > 0.95 * nominal
    assert max(without_step[2:]) < 0.1 * nominal


def estimate_magnitudes(lines):
    magnitudes = []
    for flags, tuser, data in lines:
        if flags & tm.FLAG_HISTORY and (tuser >> 3) & 3 == 1:
            for word in (data & tm.MASK32, data >> 32):
                magnitudes.append(abs(complex(tm.sext(word, 16), tm.sext(word >> 16, 16))))
    return np.array(magnitudes)


def test_offcentre_run_catches_removed_step():
    committed = gen_cases.CASES
    with tempfile.TemporaryDirectory() as folder:
        gen_cases.CASES = Path(folder)
        gen_cases.Case.model_options = {"use_symbol_step": False}
        try:
            gen_cases.run_offcentre()
        finally:
            gen_cases.CASES = committed
            gen_cases.Case.model_options = {}
        faulty = (Path(folder) / "offcentre" / "expect.hex").read_text().splitlines()[1:]
    good = (committed / "offcentre" / "expect.hex").read_text().splitlines()[1:]
    assert len(good) == len(faulty)
    parse = [[(int(line[0:2], 16), int(line[2:4], 16), int(line[4:], 16)) for line in lines]
             for lines in (good, faulty)]
    good_magnitude = estimate_magnitudes(parse[0])
    faulty_magnitude = estimate_magnitudes(parse[1])
    # the first averaging of each position cancels, the next one restarts from zero
    good_symbols = good_magnitude.reshape(3, 12).mean(axis=1)
    faulty_symbols = faulty_magnitude.reshape(3, 12).mean(axis=1)
    assert min(good_symbols) > 0.9 * max(good_symbols)
    assert max(faulty_symbols[:2]) < 0.05 * min(good_symbols)
    differing = sum(1 for a, b in zip(*parse) if a[2] != b[2])
    assert differing > 0.9 * len(good)


# TIMING

def test_slips():
    cases = [(180000, 24000, ["lengthen", "normal", "normal", "lengthen"]),
             (-257144, -24000, ["shorten", "normal", "shorten", "normal"])]
    for tacc, trate, modes in cases:
        model, _ = run_link(0, 50, 7, 444, 4, start_symbol=3, tacc=tacc, trate=trate, trace=True, guard=30)
        assert [record.mode for record in model.symbols] == modes
        y_by_index = {entry[0]: (entry[4], entry[5]) for entry in model.trace}
        index = 30
        for record in model.symbols:
            length = 128 + (10 if record.context.symbol == 0 else 9)
            assert record.decision_index == index
            assert len(record.samples) == length
            assert -4 <= record.context.tau_int <= 2
            if record.mode == "lengthen":
                assert record.samples[0] == y_by_index[index + 1]
                index += length + 1
            elif record.mode == "shorten":
                assert record.samples[0] == y_by_index[index - 1]
                assert record.samples[1] == y_by_index[index]
                index += length - 1
            else:
                assert record.samples[0] == y_by_index[index]
                index += length
        assert model.tacc >> 16 in range(-4, 3)


# ESTIMATE MEMORY

def check_estimate_updates(model, records):
    valid = [False, False]
    memory = [{}, {}]
    for record in records:
        context = record.context
        if context.first:
            valid = [False, False]
        if record.estimates is None:
            continue
        position = 0 if context.symbol == 0 else 1
        shift = model.avg
        re, im = model.transform(context, record.samples)
        size = tm.SIZES[context.size256]
        bins = [(int(re[(j - size["nsc"] // 2) % size["n"]]), int(im[(j - size["nsc"] // 2) % size["n"]]))
                for j in range(size["nsc"])]
        p0 = model.nb_prb[context.narrowband]
        n_id = model.cell_id[context.cell]
        bits = lte_signal.gold_sequence(tm.crs_c_init(context.slot, context.symbol, n_id), 440)
        vs = n_id % 6
        offsets = (vs, (vs + 3) % 6) if context.symbol == 0 else ((vs + 3) % 6, vs)
        for port in (0, 1):
            for i, (est_re, est_im) in enumerate(record.estimates[port]):
                y_re, y_im = bins[6 * i + offsets[port]]
                m = 2 * p0 + i + 110 - model.carrier
                s0 = 1 - 2 * int(bits[2 * m])
                s1 = 1 - 2 * int(bits[2 * m + 1])
                h = ((s0 * y_re + s1 * y_im) << 6, (s0 * y_im - s1 * y_re) << 6)
                if valid[position]:
                    old = memory[port][(position, i)]
                    want = tuple(tm.sat(o + ((v - o) >> shift), 24) for o, v in zip(old, h))
                else:
                    want = h
                assert (est_re, est_im) == want, (context, port, i)
                memory[port][(position, i)] = want
        valid[position] = True


def test_dwell_restart():
    downlink = {
        2: lte_signal.Downlink(0, 50, 1, 33, 40.0, 9),
        7: lte_signal.Downlink(0, 50, 40, 33, 40.0, 10),
    }
    model = tm.TobagoModel()
    for narrowband, link in downlink.items():
        model.apply(tm.REG_WRITE, tm.ADDR_NB_PRB + narrowband, link.p0)
        entry = tm.entry_index(0, narrowband)
        word0 = tm.state0_word(0, 256 << 8, link.dk)
        model.apply(tm.REG_WRITE, tm.ADDR_STATE0 + 2 * entry, word0 & tm.MASK32)
        model.apply(tm.REG_WRITE, tm.ADDR_STATE0 + 2 * entry + 1, word0 >> 32)
        model.apply(tm.REG_WRITE, tm.ADDR_STATE1 + 2 * entry, 0)
        model.apply(tm.REG_WRITE, tm.ADDR_STATE1 + 2 * entry + 1, 0)
    model.apply(tm.REG_WRITE, tm.ADDR_CARRIER, 50)
    model.apply(tm.REG_WRITE, tm.ADDR_CELL_ID, 33)
    model.apply(tm.REG_WRITE, tm.ADDR_AVG, 2)
    model.apply(tm.REG_WRITE, tm.ADDR_CTRL, 1)

    plan = [(2, 4, 0, 8), (7, 0, 3, 1), (2, 6, 5, 3), (2, 4, 9, 1)]
    for narrowband, symbol, slot, count in plan:
        model.apply(tm.HOP, tm.hop_word(narrowband, 0, symbol, slot, 20, 0))
        signal = lte_signal.received(downlink[narrowband], slot, symbol, count + 1, lead=20, noise=3.0,
                                     seed=slot)
        feed_symbols(model, lte_signal.quantize(signal), count)

    records = model.symbols
    assert sum(1 for record in records if record.context.first) == 4
    check_estimate_updates(model, records)
    history = [any(flags & tm.FLAG_HISTORY for flags, _, _ in record.beats) for record in records]
    crs = [(record.context.symbol, averaged) for record, averaged in zip(records, history)
           if record.estimates]
    assert crs == [(4, False), (0, False), (4, True), (0, False), (0, False), (4, False)]


# REGISTERS

def test_state_write_back_and_busy_rule():
    model = tm.TobagoModel()
    open_dwell(model, 0, 50, 1, 10, cell=1, narrowband=5, tacc=1234, trate=-7, dk=-252, guard=4, settle=2)
    assert model.reg_read(tm.ADDR_STATUS) == 0x300
    assert model.reg_read(tm.ADDR_STATE0 + 2 * 21) == 0
    assert model.reg_read(tm.ADDR_STATUS) == 0x302
    for word in lte_signal.quantize(300 * np.exp(0.3j * np.arange(6))):
        model.apply(tm.SAMPLE, word, 16)
    gain_acc = model.gain_acc
    model.apply(tm.HOP, tm.hop_word(5, 1, 0, 0, 4, 0))
    high = model.state0[21][1]
    assert high >> 31 == 0 and (high & 0xFFFFF) == gain_acc
    assert sext24(model.state1[21][0]) == 1234 - 7
    model.apply(tm.REG_WRITE, tm.ADDR_CTRL, 0)
    model.apply(tm.REG_WRITE, tm.ADDR_STATE1 + 2 * 21, 77)
    assert model.reg_read(tm.ADDR_STATUS) == 0x002
    assert model.reg_read(tm.ADDR_STATE1 + 2 * 21) == 77


def test_hop_during_settling():
    results = {}
    for gap in (4, 16):
        model = tm.TobagoModel()
        open_dwell(model, 0, 50, 1, 10, cell=1, narrowband=5, guard=20, settle=10)
        words = lte_signal.quantize(300 * np.exp(0.3j * np.arange(15)))
        for word in words[:-1]:
            model.apply(tm.SAMPLE, word, 16)
        before = (model.gain_acc, model.freq)
        model.apply(tm.SAMPLE, words[-1], gap)
        after = (model.gain_acc, model.freq)
        assert before != after
        model.apply(tm.HOP, tm.hop_word(5, 1, 0, 0, 4, 0))
        high = model.state0[21][1]
        written = (high & 0xFFFFF, tm.sext(model.state1[21][1] >> 8, 24))
        results[gap] = (written, before, after)
    assert results[4][0] == results[4][1]
    assert results[16][0] == results[16][2]
    model = tm.TobagoModel()
    open_dwell(model, 0, 50, 1, 10, guard=20, settle=10)
    words = lte_signal.quantize(300 * np.exp(0.3j * np.arange(15)))
    for word in words[:-1]:
        model.apply(tm.SAMPLE, word, 16)
    model.apply(tm.SAMPLE, words[-1], 10)
    try:
        model.apply(tm.HOP, tm.hop_word(2, 0, 0, 0, 4, 0))
    except tm.ModelError:
        return
    raise AssertionError("a hop at the landing edge was accepted")


def sext24(value):
    return tm.sext(value, 24)


def test_loop_update_latencies():
    assert (tm.FREQ_UPDATE_CYCLES, tm.GAIN_UPDATE_CYCLES) == (8, 9)
    words = lte_signal.quantize(300 * np.exp(0.3j * np.arange(15)))
    outcomes = {}
    for gap in range(4, 14):
        model = tm.TobagoModel()
        open_dwell(model, 0, 50, 1, 10, cell=1, narrowband=5, guard=20, settle=10)
        for word in words[:-1]:
            model.apply(tm.SAMPLE, word, 16)
        before = (model.gain_acc, model.freq)
        model.apply(tm.SAMPLE, words[-1], gap)
        after = (model.gain_acc, model.freq)
        try:
            model.apply(tm.HOP, tm.hop_word(5, 1, 0, 0, 4, 0))
        except tm.ModelError:
            outcomes[gap] = "refused"
            continue
        written = (model.state0[21][1] & 0xFFFFF, tm.sext(model.state1[21][1] >> 8, 24))
        outcomes[gap] = "dropped" if written == before else "kept" if written == after else "mixed"
    # a hop two cycles or less from either landing is refused
    assert outcomes == {4: "dropped", 5: "dropped", 6: "refused", 7: "refused", 8: "refused", 9: "refused",
                        10: "refused", 11: "refused", 12: "kept", 13: "kept"}, outcomes


def test_write_back_cut_by_reset():
    model = tm.TobagoModel()
    words = {}
    for entry in (1, 22, 41):
        words[entry] = (entry * 0x01010101, entry * 0x10203, entry * 0x3000, entry)
        for index, base in enumerate((tm.ADDR_STATE0, tm.ADDR_STATE1)):
            model.apply(tm.REG_WRITE, base + 2 * entry, words[entry][2 * index])
            model.apply(tm.REG_WRITE, base + 2 * entry + 1, words[entry][2 * index + 1])
    model.apply(tm.REG_WRITE, tm.ADDR_CTRL, 1)
    model.apply(tm.HOP, tm.hop_word(1, 0, 0, 0, 50, 0))
    model.apply(tm.HOP, tm.hop_word(6, 1, 0, 0, 50, 0))
    model.apply(tm.CORE_RESET, 6, tm.WRITE_BACK_CUT)
    assert not model.run and not model.live_valid
    for entry in (22, 41):
        assert model.reg_read(tm.ADDR_STATE0 + 2 * entry) == words[entry][0]
        assert model.reg_read(tm.ADDR_STATE1 + 2 * entry + 1) == words[entry][3]
    for address in (tm.ADDR_STATE0 + 2, tm.ADDR_STATE1 + 3):
        try:
            model.reg_read(address)
        except tm.ModelError:
            continue
        raise AssertionError(f"the entry written back as the reset fell reads as defined at {address:#x}")
    # without a live state to write back, no entry is lost
    model = tm.TobagoModel()
    open_dwell(model, 0, 50, 1, 10)
    model.apply(tm.CORE_RESET, 6, tm.WRITE_BACK_CUT)
    assert model.reg_read(tm.ADDR_STATE0 + 4) == 0


def test_hop_at_stop_order():
    for offset, lead, taken_first in ((-2, False, True), (0, False, True), (1, False, False), (-1, True, False)):
        case = gen_cases.Case("stop")
        case.write(tm.ADDR_STATE0 + 4, 0)
        case.write(tm.ADDR_STATE0 + 5, 0)
        case.write(tm.ADDR_STATE1 + 4, 0)
        case.write(tm.ADDR_STATE1 + 5, 0)
        case.write(tm.ADDR_CTRL, 1)
        start = len(case.events)
        command = tm.hop_word(2, 0, 0, 0, 50, 0)
        case.hop_at_stop(offset, command, 0, lead=command if lead else None)
        ops = [(op, arg1, arg2) for op, arg1, arg2 in case.events[start:]]
        assert ops[0] == (gen_cases.HOP_AT_STOP, offset & tm.MASK32, int(lead))
        writes = [(tm.REG_WRITE, tm.ADDR_CTRL, 0), (tm.REG_WRITE, tm.ADDR_CTRL, 1)]
        hop = (tm.HOP, command, 0)
        if taken_first:
            assert ops[1:] == [hop] + writes
        else:
            assert ops[1:] == [hop] * lead + writes + [hop]
        assert case.model.run and (case.model.dwell is None) == taken_first


def test_agc_write_at_sample():
    case = gen_cases.Case("agc")
    offsets = [-2, -1, 0, 8, 10, 11, 12]
    gen_cases.agc_write_sweep(case, offsets)
    reads = [(op, arg2) for op, arg1, arg2 in case.events
             if op in (tm.REG_READ, gen_cases.READ_EITHER) and arg1 == tm.ADDR_STATE0 + 2 * 62 + 1]
    new = reads[0][1]
    old = reads[-1][1]
    assert new != old
    free = [(gen_cases.READ_EITHER, new), (gen_cases.READ_EITHER, old)]
    assert reads == [(tm.REG_READ, new)] * 2 + free * 3 + [(tm.REG_READ, old)] * 2, reads

    # the write changes both fields, and each torn value takes one field of each
    first, second = gen_cases.SWEEP_AGC
    assert first & 0xFFF != second & 0xFFF and first >> 16 != second >> 16
    assert set(gen_cases.TORN_AGC) == {(first & 0xFFF) | (second & 0x30000), (second & 0xFFF) | (first & 0x30000)}

    # a torn value that equals a whole one can't be told apart and is refused
    case = gen_cases.Case("agc")
    case.write(tm.ADDR_CTRL, 2)
    case.load_entry(3, 14)
    case.write(tm.ADDR_CTRL, 3)
    case.hop(3, 14, 0, 0, 16, 15)
    words = lte_signal.quantize(300 * np.exp(0.3j * np.arange(8)))
    for word in words[:6]:
        case.sample(word, 20)
    case.write_at_sample(4, tm.ADDR_AGC, gen_cases.SWEEP_AGC[1], words[6], 20, (gen_cases.SWEEP_AGC[1],))
    case.hop(3, 14, 0, 0, 16, 15)
    case.write(tm.ADDR_CTRL, 2)
    try:
        case.read_torn_apart(tm.ADDR_STATE0 + 2 * 62 + 1)
    except RuntimeError:
        return
    raise AssertionError("a torn update equal to a whole one was not refused")


def test_command_error():
    cases = [((6, 19), False), ((7, 0), True), ((0, 20), True), ((0, 31), True), ((7, 31), True)]
    for (symbol, slot), flagged in cases:
        model = tm.TobagoModel()
        open_dwell(model, 0, 50, 1, 10, start_symbol=symbol, start_slot=slot)
        status = model.reg_read(tm.ADDR_STATUS)
        assert bool(status & 8) == flagged, (symbol, slot, hex(status))
        assert (model.dwell.next_symbol, model.dwell.next_slot) == (symbol, slot)
    model.apply(tm.REG_WRITE, tm.ADDR_STATUS, 0x7)
    assert model.reg_read(tm.ADDR_STATUS) & 8
    model.apply(tm.REG_WRITE, tm.ADDR_STATUS, 0x8)
    assert not model.reg_read(tm.ADDR_STATUS) & 8
    model.apply(tm.HOP, tm.hop_word(2, 0, 7, 0, 20, 0))
    model.apply(tm.CORE_RESET)
    assert model.reg_read(tm.ADDR_STATUS) == 0


def test_malformed_framing_wraps():
    for start, want in (((7, 3), [(7, 3), (0, 4), (1, 4)]), ((6, 25), [(6, 25), (0, 0), (1, 0)])):
        model, _ = run_link(0, 25, 3, 10, 3, start_symbol=start[0], start_slot=start[1])
        numbers = [(record.context.symbol, record.context.slot) for record in model.symbols]
        assert numbers == want, (start, numbers)


# FFT_CYCLES

def test_fft_cycles_register():
    assert tm.fft_issue_cycles(1) == 1024 and tm.fft_issue_cycles(0) == 448
    model, _ = run_link(0, 25, 3, 10, 1)
    assert model.fft_cycles() == (448, 0)
    model.apply(tm.IDLE, tm.FFT_DONE_CYCLES)
    assert model.apply(tm.REG_READ, tm.ADDR_FFT_CYCLES) == 448
    assert model.apply(tm.FFT_FIGURE) == 448
    model.apply(tm.EPOCH)
    model.apply(tm.CORE_RESET, 4, 0)
    assert model.apply(tm.FFT_FIGURE) == 0


# GENERATED CASES

def test_generated_cases_are_current():
    committed = gen_cases.CASES
    with tempfile.TemporaryDirectory() as folder:
        gen_cases.CASES = Path(folder)
        try:
            gen_cases.main()
        finally:
            gen_cases.CASES = committed
        names = sorted(path.name for path in Path(folder).iterdir())
        assert names == sorted(["workload", "size128", "hops", "backpressure", "registers", "core_reset",
                                "reg_reset", "offcentre", "inflight", "dwells", "drift", "state_reset"])
        for name in names:
            for file, width in (("events.hex", 18), ("expect.hex", 20)):
                fresh = (Path(folder) / name / file).read_text()
                lines = fresh.splitlines()
                assert lines[0] == gen_cases.HEADER.strip()
                assert all(len(line) == width and int(line, 16) >= 0 for line in lines[1:])
                assert len(lines) - 1 <= 65536
                assert (committed / name / file).read_text() == fresh, f"{name}/{file} is out of date"
            expect = (Path(folder) / name / "expect.hex").read_text().splitlines()
            assert expect[-1] == "80" + "0" * 18
            events = (Path(folder) / name / "events.hex").read_text().splitlines()
            assert events[-1] == "00" + "0" * 16


def main():
    tests = [(name, value) for name, value in globals().items() if name.startswith("test_")]
    passed = 0
    failed = 0
    for name, function in tests:
        try:
            function()
            passed += 1
            print(f"PASS {name}")
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
