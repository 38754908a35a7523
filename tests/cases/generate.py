"""Recorded test plans for the peq testbench"""

import cmath
import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

from peq_engine import (  # noqa: E402
    ADDRESS_BIST_FAIL,
    ADDRESS_CONFIG,
    ADDRESS_COUNT,
    ADDRESS_ID,
    ADDRESS_STATUS,
    ADDRESS_VALID,
    ADDRESS_WINDOW,
    MODEM_BYTES,
    VALID_REGISTERS,
    Engine,
    beat_data,
    tap_word,
)
from peq_model import MAIN, MODEMS, STATUS_UNIT_PREEQ, TAPS, Trainer  # noqa: E402

# A plan holds one 64-bit word a line. A step word carries its code in bits 63:56
# and its fields below, and the words that the step needs follow it.
MAGIC = 0x5045515F504C414E

OP_WRITE = 0x01
OP_READ = 0x02
OP_READ_EITHER = 0x03
OP_BURST = 0x04
OP_EXPECT = 0x05
OP_EXPECT_EITHER = 0x06
OP_WAIT = 0x07
OP_HOOK = 0x08
OP_JOIN = 0x09
OP_GAP = 0x0A
OP_PREEQ = 0x0B
OP_IDLE = 0x0C
OP_LABEL = 0x0E
OP_END = 0x0F

HOOK_POLL_TRAINING = 1
HOOK_FIGURES = 2
HOOK_FILL_BUFFERS = 3
HOOK_IDLE_BUSY = 4
HOOK_OTHER_SLAVE = 5
HOOK_OWNED_READS = 6
HOOK_OWNED_COMMIT = 7
HOOK_CONFIG_MID_BURST = 8
HOOK_CORE_RESET_MID = 9
HOOK_FABRIC_RESET_MID = 10
HOOK_CORE_RESET_FIRST = 11
HOOK_BIST = 12
HOOK_DISABLED = 13
HOOK_SCAN_RESET = 14
HOOK_SCAN_ENABLE = 15
HOOK_SCAN_SHIFT = 16
HOOK_SCAN_RESETS = 17
HOOK_HELD_FIRST = 18
HOOK_HELD_BIST = 19
HOOK_CORE_RESET_TRAINING = 20
HOOK_HELD_DISABLED = 21
HOOK_BIST_ACROSS_RESET = 22
HOOK_FABRIC_RESET_IN_CORE_RESET = 23
HOOK_CORE_RESET_SWEEP = 24
HOOK_HELD_REENABLED = 25
HOOK_HELD_REENABLED_BIST = 26

CONFIG_DEFAULT = 0x00010406

# longer than any scan chain, so that every scan flop ends up holding bench data
SHIFT_CYCLES = 800


def config_value(lambda_m, p_shift, enable=1):
    return (enable << 16) | (p_shift << 8) | lambda_m


# channels: delay in symbols (negative is a precursor) to complex gain
CHANNELS = [
    {0: 1.0, 1: 0.22 - 0.12j, 2: 0.06 + 0.05j},
    {-2: 0.05j, -1: 0.18 + 0.08j, 0: 0.95 + 0.1j, 1: -0.1 + 0.04j, 4: 0.05 - 0.04j},
    {-1: -0.08 + 0.12j, 0: 0.9 - 0.2j, 2: 0.2 + 0.15j, 5: -0.07 + 0.02j, 9: 0.04 + 0.03j},
    {0: 1.0, 3: 0.3 - 0.1j, 7: 0.1 + 0.08j},
    {-3: 0.04 - 0.03j, -1: 0.15 - 0.1j, 0: 0.85 + 0.3j, 1: 0.12 + 0.12j, 2: -0.05 + 0.06j},
    {0: 0.97, 1: -0.3 + 0.05j, 2: 0.09 - 0.02j, 12: 0.05j},
    {-1: 0.1 + 0.1j, 0: 1.0 - 0.05j, 1: 0.1 - 0.1j, 6: -0.12 + 0.06j, 14: 0.04 - 0.04j},
    {-4: 0.03 + 0.03j, -2: -0.06 + 0.04j, 0: 0.92 + 0.15j, 1: 0.2 - 0.2j, 3: 0.08 + 0.05j},
]


class Source:
    """symbols through a channel with noise, quantized to 8 bits"""

    def __init__(self, seed):
        self.random = random.Random(seed)

    def symbols(self, count, kind, amplitude):
        if kind == "qpsk":
            levels = [-1, 1]
        else:
            levels = [-1, -1 / 3, 1 / 3, 1]
        return [complex(self.random.choice(levels) * amplitude, self.random.choice(levels) * amplitude) for _ in range(count)]

    def receive(self, sent, channel, noise):
        received = []
        for n in range(len(sent)):
            value = 0j
            for delay, gain in channel.items():
                if 0 <= n - delay < len(sent):
                    value += gain * sent[n - delay]
            value += complex(self.random.gauss(0, noise), self.random.gauss(0, noise))
            received.append(value)
        return received

    def burst(self, count, channel, kind="qpsk", amplitude=44, noise=1.2):
        sent = self.symbols(count, kind, amplitude)
        return quantize(self.receive(sent, channel, noise)), quantize(sent)

    def preeq(self, spread=1200):
        rotation = cmath.exp(1j * self.random.uniform(-0.4, 0.4)) * self.random.uniform(0.85, 1.1)
        taps = []
        for index in range(TAPS):
            if index == MAIN:
                value = rotation * 16384
            else:
                scale = spread / (1 + abs(index - MAIN))
                value = complex(self.random.uniform(-scale, scale), self.random.uniform(-scale, scale))
            taps.append((round(value.real), round(value.imag)))
        return taps


def quantize(values):
    return [(max(-127, min(127, round(v.real))), max(-127, min(127, round(v.imag)))) for v in values]


def quality(result, channel):
    """a priori error over the last quarter and residual ISI of the trained equalizer"""
    trace = result.trainer.trace
    reference = result.burst.reference
    tail = max(1, len(trace) // 4)
    error = sum((e["error"][0] / 128.0) ** 2 + (e["error"][1] / 128.0) ** 2 for e in trace[-tail:])
    power = sum(r[0] ** 2 + r[1] ** 2 for r in reference[-tail:]) or 1
    error_db = 10 * math.log10(error / power + 1e-12)
    if channel is None:
        return "error %6.1f dB" % error_db
    combined = {}
    for index, tap in enumerate(result.response):
        for delay, gain in channel.items():
            combined[index + delay] = combined.get(index + delay, 0) + complex(*tap) / 16384 * gain
    main = combined.get(MAIN, 0)
    residual = sum(abs(v) ** 2 for k, v in combined.items() if k != MAIN)
    isi_db = 10 * math.log10(residual / max(abs(main) ** 2, 1e-12) + 1e-12)
    return "error %6.1f dB  main %5.3f%+6.3fj  ISI %6.1f dB" % (error_db, main.real, main.imag, isi_db)


def shift_steps(result):
    """how often each row shift step was taken, found by training the burst again"""
    burst = result.burst
    length = len(burst.received)
    trainer = Trainer(burst.lambda_m, burst.p_shift)
    steps = {}
    for n in range(length):
        regressor = [burst.received[n + MAIN - j] if 0 <= n + MAIN - j < length else (0, 0) for j in range(TAPS)]
        before = list(trainer.shift)
        trainer.symbol(regressor, burst.reference[n])
        for old, new in zip(before, trainer.shift):
            steps[new - old] = steps.get(new - old, 0) + 1
    return steps


class Plan:
    """steps for the testbench, with the model run alongside"""

    def __init__(self, name, seed):
        self.name = name
        self.engine = Engine()
        self.words = [MAGIC]
        self.random = random.Random(seed)
        self.results = 0

    def op(self, code, fields=0):
        self.words.append((code << 56) | fields)

    def label(self, text):
        print("  %s: %s" % (self.name, text))
        data = text.encode("ascii")
        data += b" " * (-len(data) % 8)
        self.op(OP_LABEL, len(data) // 8)
        for index in range(0, len(data), 8):
            self.words.append(int.from_bytes(data[index:index + 8], "big"))

    # registers
    def write(self, address, data, size=2):
        error = self.engine.write(address, data, size)
        self.op(OP_WRITE, (int(error) << 52) | (size << 48) | address)
        self.words.append(data & 0xFFFFFFFF)

    def read(self, address, size=2, mask=0xFFFFFFFF):
        error, value = self.engine.read(address, size)
        assert value is not None, "read of unknown data at 0x%04x" % address
        self.op(OP_READ, (int(error) << 52) | (size << 48) | address)
        self.words.append((mask << 32) | (value & mask))
        return value

    def read_either(self, address, first, second):
        self.op(OP_READ_EITHER, (2 << 48) | address)
        self.words.append((0xFFFFFFFF << 32) | first)
        self.words.append((0xFFFFFFFF << 32) | second)

    def read_valid(self):
        for index in range(VALID_REGISTERS):
            self.read(ADDRESS_VALID + 4 * index)

    def read_taps(self, modem, taps=range(TAPS)):
        for tap in taps:
            self.read(ADDRESS_WINDOW + MODEM_BYTES * modem + 4 * tap)

    def config(self, value):
        self.write(ADDRESS_CONFIG, value)
        self.read(ADDRESS_CONFIG)

    def preeq(self, modem, taps):
        self.engine.write_preeq(modem, taps)
        self.op(OP_PREEQ, modem)
        self.words.extend(tap_word(tap) for tap in taps)

    # demodulator stream
    def frame(self, received, reference, chan, sid, first=True, last=True):
        beats = []
        for index, pair in enumerate(zip(received, reference)):
            is_first = first and index == 0
            is_last = last and index == len(received) - 1
            beat_chan = chan if is_first else self.random.randrange(8)
            beat_sid = sid if is_first else self.random.randrange(512)
            beats.append((beat_data(*pair), is_first, is_last, beat_chan, beat_sid))
        return beats

    def send(self, beats, channel=None, full_rate=False):
        """feeds the model and records the beats, with the results ahead of them"""
        results = []
        for beat in beats:
            result = self.engine.beat(*beat)
            if result is not None:
                results.append(result)
        for result in results:
            self.expect(result, channel)
        self.record(beats, full_rate)
        return results

    def record(self, beats, full_rate=False):
        # beat words hold dm_data, dm_first, dm_last, dm_chan and dm_sid from bit 0 up
        self.op(OP_BURST, (int(full_rate) << 16) | len(beats))
        for data, first, last, chan, sid in beats:
            self.words.append((sid << 37) | (chan << 34) | (int(last) << 33) | (int(first) << 32) | data)

    def expect(self, result, channel=None):
        self.results += 1
        print("    result %2d: sid %3d chan %d length %3d status 0x%02x  %s" % (
            self.results, result.sid, result.chan, result.length, result.status, quality(result, channel)))
        self.op(OP_EXPECT)
        self.words.extend(result.beats)

    def expect_either(self, first, second):
        self.results += 1
        print("    result %2d: sid %3d, either of two pre-equalizers" % (self.results, first.sid))
        self.op(OP_EXPECT_EITHER)
        self.words.extend(first.beats)
        self.words.extend(second.beats)

    def burst(self, source, length, chan, sid, channel_index=0, kind="qpsk", amplitude=44, noise=1.2, full_rate=False):
        channel = CHANNELS[channel_index]
        received, reference = source.burst(length, channel, kind, amplitude, noise)
        return self.send(self.frame(received, reference, chan, sid), channel, full_rate)

    # flow control
    def wait(self):
        self.engine.settle()
        self.op(OP_WAIT)

    def hook(self, number, extra=(), fork=False):
        self.op(OP_HOOK, (number << 40) | (int(fork) << 39) | len(extra))
        self.words.extend(extra)

    def join(self):
        self.op(OP_JOIN)

    def gap(self, cycles):
        self.op(OP_GAP, cycles)

    def idle(self, cycles):
        self.op(OP_IDLE, cycles)

    def save(self):
        self.op(OP_END)
        path = os.path.join(HERE, "plan_%s.hex" % self.name)
        with open(path, "w") as handle:
            handle.write("// generated by tests/cases/generate.py\n")
            for word in self.words:
                handle.write("%016x\n" % word)
        print("  %s: %d words, %d results -> %s" % (self.name, len(self.words), self.results, os.path.relpath(path)))


def reenabled_bursts(plan, source, sid):
    """four 3-beat bursts, a 300-beat one and a 4-beat one for modem sid"""
    beats = []
    for index in range(6):
        length = 3 if index < 4 else (300 if index == 4 else 4)
        received, reference = source.burst(length, CHANNELS[index])
        beats += plan.frame(received, reference, index, 240 + index if index < 5 else sid)
    return beats


def plan_cases():
    plan = Plan("cases", 11)
    source = Source(101)
    settings = [
        (0, 1, 0, "qpsk", 6, 4),
        (1, 37, 1, "qam16", 5, 3),
        (2, 64, 2, "qpsk", 7, 4),
        (3, 100, 3, "qam16", 8, 2),
        (4, 150, 4, "qpsk", 4, 5),
        (5, 200, 5, "qam16", 9, 3),
        (6, 255, 6, "qpsk", 10, 4),
        (7, 339, 7, "qam16", 6, 1),
    ]
    plan.label("eight channels, 128 symbols each")
    for chan, sid, channel_index, kind, lambda_m, p_shift in settings:
        plan.config(config_value(lambda_m, p_shift))
        plan.preeq(sid, source.preeq())
        plan.burst(source, 128, chan, sid, channel_index, kind, amplitude=48 if kind == "qam16" else 44)

    plan.label("512 symbols at m = 4, at full rate")
    plan.config(config_value(2, 4))
    plan.preeq(2, source.preeq())
    plan.wait()
    plan.burst(source, 512, 0, 2, 0, "qpsk", full_rate=True)

    plan.label("short bursts of 1, 2, 7 and 24 symbols")
    plan.config(config_value(6, 4))
    for length, sid in ((1, 3), (2, 4), (7, 5), (24, 6)):
        plan.preeq(sid, source.preeq())
        plan.burst(source, length, length % 8, sid, 1, "qpsk")

    plan.label("amplitude step from 8+8j to 96+96j")
    plan.config(config_value(15, 3))
    plan.preeq(7, source.preeq())
    small = source.symbols(40, "qpsk", 8)
    large = source.symbols(88, "qpsk", 96)
    sent = small + large
    channel = CHANNELS[3]
    received = quantize(source.receive(sent, channel, 1.0))
    plan.send(plan.frame(received, quantize(sent), 5, 7), channel)

    plan.label("amplitude step from 2+2j to 100+100j, row shifts step by 2")
    plan.config(config_value(4, 2))
    plan.preeq(15, source.preeq())
    sent = source.symbols(40, "qpsk", 2) + source.symbols(24, "qpsk", 100)
    channel = CHANNELS[3]
    received = quantize(source.receive(sent, channel, 0.7))
    results = plan.send(plan.frame(received, quantize(sent), 6, 15), channel)
    steps = shift_steps(results[0])
    print("    row shift steps %s" % dict(sorted(steps.items())))
    assert steps.get(2)

    plan.label("service IDs 400 and 340")
    plan.config(config_value(6, 4))
    plan.burst(source, 24, 6, 400, 2)
    plan.burst(source, 7, 1, 340, 4)

    plan.label("burst with a silent gap goes degenerate")
    plan.preeq(8, source.preeq())
    received, reference = source.burst(96, CHANNELS[4])
    for index in range(40, 72):
        received[index] = (0, 0)
    results = plan.send(plan.frame(received, reference, 7, 8), CHANNELS[4])
    assert results[0].trainer.degenerate

    plan.label("zero pre-equalizer and zero reference give MAIN_ZERO")
    plan.preeq(9, [(0, 0)] * TAPS)
    plan.burst(source, 24, 0, 9, 5)
    received, reference = source.burst(7, CHANNELS[5])
    plan.send(plan.frame(received, [(0, 0)] * 7, 3, 11), None)

    plan.label("weak main tap in the pre-equalizer saturates the result")
    weak = [(900 * ((-1) ** k), -700 * ((-1) ** k)) for k in range(TAPS)]
    weak[MAIN] = (1200, 300)
    weak[MAIN + 1] = (30000, -25000)
    plan.preeq(14, weak)
    results = plan.burst(source, 24, 5, 14, 3)
    assert any(abs(value) == 32767 for tap in results[0].taps for value in tap)

    plan.label("second burst of modem 1 uses its stored result")
    plan.burst(source, 64, 1, 1, 0, "qam16", amplitude=48)

    plan.label("modem 10 has no pre-equalizer")
    plan.burst(source, 48, 2, 10, 6)

    plan.label("P_SHIFT 0 and 9")
    plan.config(config_value(5, 0))
    plan.preeq(12, source.preeq())
    plan.burst(source, 24, 4, 12, 7)
    plan.config(config_value(7, 9))
    plan.burst(source, 40, 6, 13, 2)

    # Only one of the 24 directions is excited, the others grow by 1/lambda a
    # symbol, and the rounding of P can then drive u^H P u to zero or below.
    plan.label("alternating preambles at m = 4: u^H P u rounds to zero and below")
    plan.config(config_value(4, 4))
    for sid, chan, (level_i, level_q), least in ((16, 1, (64, 64), 0), (17, 2, (90, 0), -1)):
        alternating = [(level_i, level_q) if n % 2 == 0 else (-level_i, -level_q) for n in range(128)]
        results = plan.send(plan.frame(alternating, alternating, chan, sid))
        partials = [entry["partial"] for entry in results[0].trainer.trace]
        print("    least u^H P u %d, %d symbols at or below zero" % (min(partials), sum(p <= 0 for p in partials)))
        assert results[0].trainer.degenerate
        assert min(partials) <= least

    plan.wait()
    plan.label("counters, valid bits and stored taps")
    plan.read(ADDRESS_COUNT)
    plan.read_valid()
    for modem in (1, 2, 7, 9, 10, 17, 339):
        plan.read_taps(modem)
    plan.save()


def plan_workload():
    plan = Plan("workload", 12)
    source = Source(202)
    plan.label("pre-equalizers for nine modems")
    modems = [21, 54, 87, 120, 153, 186, 219, 252]
    for modem in modems + [300]:
        plan.preeq(modem, source.preeq())

    plan.label("one 24-symbol burst on an idle engine")
    plan.burst(source, 24, 0, 300, 0, full_rate=True)
    plan.wait()

    plan.label("one 128-symbol burst on an idle engine, STATUS polled")
    plan.hook(HOOK_POLL_TRAINING, fork=True)
    plan.burst(source, 128, 0, modems[0], 0, "qam16", amplitude=46, full_rate=True)
    plan.wait()
    plan.join()

    plan.label("seven 128-symbol bursts back to back on the other channels")
    for chan, modem in enumerate(modems[1:], 1):
        plan.burst(source, 128, chan, modem, chan, "qpsk" if chan % 2 else "qam16", amplitude=46)
    plan.wait()
    plan.hook(HOOK_FIGURES, [24, 128])
    plan.read(ADDRESS_COUNT)
    plan.save()


def plan_backpressure():
    plan = Plan("backpressure", 13)
    source = Source(303)
    plan.label("pre-equalizers")
    for modem in (60, 61, 62, 63):
        plan.preeq(modem, source.preeq())

    plan.label("bursts with results held back until both buffers are full")
    plan.hook(HOOK_FILL_BUFFERS, fork=True)
    lengths = [17, 9, 30, 12, 7, 40, 21, 3, 26, 14, 33, 8]
    for index, length in enumerate(lengths):
        modem = 60 + index % 6
        plan.config(config_value(4 + index % 7, 2 + index % 4))
        plan.burst(source, length, index % 8, modem, index % 8, "qpsk" if index % 3 else "qam16")
    plan.join()
    plan.wait()
    plan.read(ADDRESS_COUNT)
    plan.read_valid()
    plan.save()


def plan_ahb():
    plan = Plan("ahb", 14)
    source = Source(404)
    plan.label("register values after reset")
    plan.read(ADDRESS_ID, mask=0xFFFFFF00)
    for address in (ADDRESS_CONFIG, ADDRESS_STATUS, ADDRESS_COUNT, ADDRESS_BIST_FAIL):
        plan.read(address)
    plan.read_valid()

    plan.label("ERROR responses")
    for address in (ADDRESS_ID, ADDRESS_STATUS, ADDRESS_COUNT, ADDRESS_BIST_FAIL, ADDRESS_VALID, ADDRESS_VALID + 40):
        plan.write(address, 0xFFFFFFFF)
    for address in (0x0014, 0x0018, 0x001C, 0x004C, 0x0050, 0x0100, 0x4000, 0x7FFC, 0xFF80, 0xFFFC):
        plan.read(address)
        plan.write(address, 0x00010A0A)
    for address in (0x0001, 0x0002, 0x0006, 0x8002, 0x8001):
        plan.read(address)
    plan.write(0x0005, 0x00010A0A)
    plan.write(0x0006, 0x00010A0A)
    for size in (0, 1, 3, 4, 7):
        plan.read(ADDRESS_CONFIG, size)
        plan.write(ADDRESS_CONFIG, 0x00010A0A, size)
    plan.read(ADDRESS_WINDOW, 1)
    plan.read(ADDRESS_CONFIG)

    plan.label("IDLE, BUSY, deselected and stalled transfers")
    plan.hook(HOOK_IDLE_BUSY)
    plan.read(ADDRESS_CONFIG)
    plan.hook(HOOK_OTHER_SLAVE, [0x00010305, 0x0001000F])
    plan.engine.write(ADDRESS_CONFIG, 0x00010305)
    plan.read(ADDRESS_CONFIG)

    plan.label("CONFIG clamping")
    for value in (0x00000000, 0x0001000F, 0xFFFFFFFF, 0x00010803, 0x00010A07, 0x0001FF0B, CONFIG_DEFAULT):
        plan.config(value)

    plan.label("staged window writes and commit on tap 23")
    first = source.preeq()
    plan.preeq(5, first)
    plan.read_taps(5)
    plan.read(ADDRESS_VALID)
    second = source.preeq()
    base = ADDRESS_WINDOW + MODEM_BYTES * 5
    for tap in range(TAPS - 1):
        plan.write(base + 4 * tap, tap_word(second[tap]))
    plan.read_taps(5)
    plan.write(base + 4 * 23, tap_word(second[23]))
    plan.read_taps(5)
    plan.write(ADDRESS_WINDOW + MODEM_BYTES * 6 + 4 * 23, 0x00110022)
    plan.read_taps(6)
    plan.write(ADDRESS_WINDOW + MODEM_BYTES * 7 + 4 * 3, 0x7FFF8001)
    plan.write(ADDRESS_WINDOW + 4 * 0, 0x12345678, 1)
    plan.write(ADDRESS_WINDOW + MODEM_BYTES * 8 + 4 * 23, 0xFFFF0001)
    plan.read_taps(8)
    plan.read(ADDRESS_VALID)
    for modem in (31, 32, 320, 339):
        plan.preeq(modem, source.preeq())
        plan.read_taps(modem, (0, 11, 23))
    plan.read_valid()

    plan.label("window reads of a modem that the sequencer owns")
    old = source.preeq()
    plan.preeq(20, old)
    plan.gap(0)
    results = plan.burst(source, 24, 2, 20, 1)
    plan.hook(HOOK_OWNED_READS, [20 << 8 | 7, tap_word(old[7]), tap_word(results[0].taps[7])], fork=True)
    plan.join()
    plan.wait()
    plan.read_taps(20)

    plan.label("commit to a modem that the sequencer owns")
    old = source.preeq()
    new = source.preeq()
    plan.preeq(21, old)
    base = ADDRESS_WINDOW + MODEM_BYTES * 21
    for tap in range(TAPS - 1):
        plan.write(base + 4 * tap, tap_word(new[tap]))
    received, reference = source.burst(24, CHANNELS[2])
    beats = plan.frame(received, reference, 3, 21)
    after = plan.engine.fork()
    for beat in beats:
        late = after.beat(*beat)
    after.settle()
    after.write(base + 4 * 23, tap_word(new[23]))
    plan.engine.write(base + 4 * 23, tap_word(new[23]))
    for beat in beats:
        early = plan.engine.beat(*beat)
    plan.expect_either(late, early)
    plan.record(beats)
    plan.hook(HOOK_OWNED_COMMIT, [21 << 8 | 23, tap_word(new[23])])
    plan.wait()
    after.settle()
    for tap in range(TAPS):
        address = base + 4 * tap
        plan.read_either(address, after.read(address)[1], plan.engine.read(address)[1])
    plan.read(ADDRESS_VALID)

    plan.label("refilled capture buffer during write-back")
    plan.preeq(30, source.preeq())
    plan.preeq(29, source.preeq())
    plan.burst(source, 24, 4, 30, 3)
    plan.burst(source, 24, 5, 29, 4)
    plan.burst(source, 7, 6, 28, 5)
    plan.wait()
    for modem in (30, 29, 28):
        plan.read_taps(modem)
    plan.read(ADDRESS_VALID)

    plan.label("SID_ERROR and MAIN_ZERO in COUNT")
    plan.burst(source, 7, 7, 345, 6)
    received, reference = source.burst(7, CHANNELS[6])
    plan.send(plan.frame(received, [(0, 0)] * 7, 0, 33))
    plan.wait()
    plan.read(ADDRESS_COUNT)
    plan.read(ADDRESS_VALID + 4)

    plan.label("CONFIG written during a burst")
    plan.config(config_value(8, 3))
    plan.gap(6)
    plan.hook(HOOK_CONFIG_MID_BURST, [config_value(5, 2)], fork=True)
    plan.burst(source, 24, 1, 40, 7)
    plan.join()
    plan.engine.write(ADDRESS_CONFIG, config_value(5, 2))
    plan.read(ADDRESS_CONFIG)
    plan.gap(0)
    plan.burst(source, 24, 2, 41, 0)
    plan.wait()
    plan.read(ADDRESS_COUNT)

    plan.label("commit on tap 23 of every modem")
    taps = source.preeq()
    plan.preeq(0, taps)
    for modem in range(1, MODEMS):
        plan.write(ADDRESS_WINDOW + MODEM_BYTES * modem + 4 * 23, tap_word(taps[23]))
    plan.read_valid()

    plan.label("write-back keeps the valid bits of modems 256 to 287")
    for modem in range(256, 288):
        plan.burst(source, 1, modem % 8, modem, modem % 8)
    plan.wait()
    plan.read(ADDRESS_VALID + 4 * 8)
    plan.read_taps(287, (0, 7, 23))
    plan.read(ADDRESS_COUNT)

    plan.label("fabric reset during a core reset, CONFIG read in the first cycle after it")
    plan.config(config_value(8, 3))
    plan.hook(HOOK_FABRIC_RESET_IN_CORE_RESET, [CONFIG_DEFAULT])
    plan.engine.core_reset()
    plan.engine.fabric_reset()
    plan.read(ADDRESS_COUNT)
    plan.read_valid()
    plan.save()


def plan_resets():
    plan = Plan("resets", 15)
    source = Source(505)
    plan.label("settings and pre-equalizers before the core reset")
    plan.config(config_value(5, 3))
    for modem in (40, 41, 42, 43, 44):
        plan.preeq(modem, source.preeq())
    plan.read(ADDRESS_VALID + 4)

    plan.label("core reset with bursts in capture and training and a result in flight")
    plan.gap(0)
    plan.burst(source, 24, 0, 40, 0)
    plan.burst(source, 24, 1, 41, 1)
    plan.hook(HOOK_CORE_RESET_MID, [44 << 8 | 0], fork=True)
    plan.gap(100)
    received, reference = source.burst(24, CHANNELS[2])
    cut = plan.frame(received, reference, 2, 42)
    plan.engine.beat(*cut[0])
    plan.engine.core_reset()
    for beat in cut[1:]:
        assert plan.engine.beat(*beat) is None
    plan.record(cut)
    plan.join()
    plan.gap(0)

    plan.label("state after the core reset")
    plan.read(ADDRESS_CONFIG)
    plan.read_valid()
    plan.read(ADDRESS_COUNT)
    plan.read(ADDRESS_STATUS)
    plan.read_taps(44)
    plan.read_taps(43, (0, 23))
    plan.burst(source, 24, 3, 40, 3)
    plan.wait()

    plan.label("fabric reset with training and results in flight")
    plan.config(config_value(7, 2))
    plan.preeq(45, source.preeq())
    plan.burst(source, 24, 4, 45, 4)
    plan.burst(source, 24, 5, 46, 5)
    plan.hook(HOOK_FABRIC_RESET_MID, [config_value(7, 2), ADDRESS_VALID + 4])
    plan.wait()
    plan.read(ADDRESS_COUNT)
    plan.read_valid()

    plan.label("core reset with a burst waiting and accesses right after it")
    plan.hook(HOOK_CORE_RESET_FIRST, [CONFIG_DEFAULT], fork=True)
    plan.engine.core_reset()
    plan.burst(source, 24, 6, 45, 6)
    plan.join()
    plan.wait()
    plan.read(ADDRESS_COUNT)
    plan.read_valid()

    plan.label("core reset while a burst trains, then another burst")
    plan.burst(source, 10, 7, 47, 7)
    plan.hook(HOOK_CORE_RESET_TRAINING, [1050])
    plan.engine.core_reset()
    plan.burst(source, 7, 0, 48, 0)
    plan.wait()
    plan.read(ADDRESS_COUNT)

    # mbist_en is raised on an idle engine and held across a core reset. The first beat
    # waits at the port from before the reset and is taken in the one cycle of dm_ready.
    # The result is expected after the beats, because the reset drops expected results.
    for length in (1, 3):
        plan.label("core reset during BIST with mbist_en held, then a %d-beat burst" % length)
        plan.gap(8)
        plan.hook(HOOK_BIST_ACROSS_RESET, [length], fork=True)
        plan.engine.core_reset()
        plan.engine.bist()
        received, reference = source.burst(length, CHANNELS[length])
        beats = plan.frame(received, reference, length, 49)
        results = [plan.engine.beat(*beat) for beat in beats]
        plan.record(beats)
        for result in results:
            if result is not None:
                assert result.status & STATUS_UNIT_PREEQ
                plan.expect(result)
        plan.join()
        plan.gap(0)
        plan.wait()
        plan.read(ADDRESS_STATUS)
        plan.read(ADDRESS_COUNT)

    plan.label("core reset at 16 points of a CONFIG read")
    plan.hook(HOOK_CORE_RESET_SWEEP, [config_value(8, 3), CONFIG_DEFAULT, 16, 4700])
    plan.engine.core_reset()
    plan.read(ADDRESS_COUNT)
    plan.read(ADDRESS_STATUS)
    plan.read_valid()
    plan.save()


def plan_bist():
    plan = Plan("bist", 16)
    source = Source(606)
    plan.label("pre-equalizers before BIST")
    for modem in (50, 51, 52, 53):
        plan.preeq(modem, source.preeq())
    plan.read(ADDRESS_VALID + 4)
    plan.read(ADDRESS_STATUS)

    plan.label("BIST requested while a burst is captured")
    plan.gap(0)
    plan.burst(source, 24, 0, 50, 0)
    plan.burst(source, 24, 1, 51, 1)
    plan.hook(HOOK_BIST, [52 << 8 | 0], fork=True)
    plan.gap(30)
    plan.burst(source, 24, 2, 52, 2)
    plan.gap(0)
    plan.idle(8)
    plan.engine.bist()

    plan.label("bursts after BIST use the unit pre-equalizer")
    plan.burst(source, 24, 3, 50, 3)
    plan.join()
    plan.wait()
    plan.preeq(51, source.preeq())
    plan.burst(source, 24, 4, 51, 4)
    plan.burst(source, 7, 5, 53, 5)
    plan.wait()
    plan.read(ADDRESS_STATUS)
    plan.read(ADDRESS_BIST_FAIL)
    plan.read(ADDRESS_VALID + 4)
    plan.read(ADDRESS_COUNT)

    # Five 3-beat bursts fill both buffers with results held back, and the first beat of
    # the sixth, for modem 238, is taken on the edge after the fifth's last beat, before
    # mbist_en rises. A one-beat burst follows, which is trained after the test.
    for sixth in (1, 3):
        plan.label("first beat taken as both buffers fill, then BIST, with a %d-beat sixth burst" % sixth)
        plan.preeq(238, source.preeq())
        plan.read(ADDRESS_VALID + 4 * 7)
        plan.hook(HOOK_HELD_BIST, [6], fork=True)
        beats = []
        for index in range(6):
            received, reference = source.burst(3 if index < 5 else sixth, CHANNELS[index])
            beats += plan.frame(received, reference, index, 230 + index if index < 5 else 238)
        results = [plan.engine.beat(*beat) for beat in beats]
        results = [result for result in results if result is not None]
        assert results[-1].sid == 238 and not results[-1].status & STATUS_UNIT_PREEQ
        plan.engine.bist()
        received, reference = source.burst(1, CHANNELS[6])
        after = plan.frame(received, reference, 6, 238)
        results += [plan.engine.beat(*after[0])]
        assert results[-1].status & STATUS_UNIT_PREEQ
        for result in results:
            plan.expect(result)
        plan.record(beats + after)
        plan.join()
        plan.wait()
        plan.read(ADDRESS_STATUS)
        plan.read(ADDRESS_VALID + 4 * 7)

    # ENABLE 0 after the 100th beat of the fifth burst holds the sixth's first beat in the
    # grace, and ENABLE 1 with both buffers full starts that burst. The BIST request that
    # follows must wait for it, so it is trained with modem 238's stored taps.
    plan.label("first beat held with ENABLE 0 and started by ENABLE 1, then BIST")
    plan.preeq(238, source.preeq())
    plan.read(ADDRESS_VALID + 4 * 7)
    plan.hook(HOOK_HELD_REENABLED_BIST, [6, 100, config_value(6, 4, 0)], fork=True)
    beats = reenabled_bursts(plan, source, 238)
    results = [plan.engine.beat(*beat) for beat in beats]
    results = [result for result in results if result is not None]
    assert results[-1].sid == 238 and not results[-1].status & STATUS_UNIT_PREEQ
    plan.engine.bist()
    for result in results:
        plan.expect(result)
    plan.record(beats)
    plan.join()
    plan.wait()
    plan.read(ADDRESS_STATUS)
    plan.read(ADDRESS_VALID + 4 * 7)
    plan.read(ADDRESS_COUNT)
    plan.save()


def plan_framing():
    plan = Plan("framing", 17)
    source = Source(707)
    plan.label("beats before the first beat are dropped")
    received, reference = source.burst(6, CHANNELS[0])
    beats = plan.frame(received, reference, 0, 70, first=False, last=False)

    # mark one stray beat as a last beat
    beats[2] = beats[2][:2] + (True,) + beats[2][3:]
    plan.send(beats)

    plan.label("first beat inside a burst restarts it")
    received, reference = source.burst(10, CHANNELS[1])
    dropped = plan.frame(received, reference, 1, 71, last=False)
    received, reference = source.burst(20, CHANNELS[1])
    plan.send(dropped + plan.frame(received, reference, 2, 72), CHANNELS[1])

    plan.label("one-beat burst after 520 beats of an unfinished burst")
    received, reference = source.burst(520, CHANNELS[2])
    dropped = plan.frame(received, reference, 3, 73, last=False)
    received, reference = source.burst(1, CHANNELS[2])
    plan.send(dropped + plan.frame(received, reference, 4, 74), CHANNELS[2])

    plan.label("one-beat bursts, one of them inside a burst")
    received, reference = source.burst(5, CHANNELS[3])
    beats = plan.frame(received[:3], reference[:3], 5, 75, last=False)
    beats += plan.frame(received[3:4], reference[3:4], 6, 76)
    beats += plan.frame(received[4:5], reference[4:5], 7, 77)
    plan.send(beats, CHANNELS[3])

    plan.label("ENABLE cleared during a burst")
    plan.gap(5)
    plan.hook(HOOK_CONFIG_MID_BURST, [config_value(6, 4, 0)], fork=True)
    plan.burst(source, 24, 0, 78, 4)
    plan.join()
    plan.engine.write(ADDRESS_CONFIG, config_value(6, 4, 0))
    plan.read(ADDRESS_CONFIG)
    plan.gap(0)
    plan.hook(HOOK_DISABLED, [CONFIG_DEFAULT], fork=True)
    plan.engine.write(ADDRESS_CONFIG, CONFIG_DEFAULT)
    plan.burst(source, 24, 1, 79, 5)
    plan.join()

    plan.label("truncation at 513 and 530 beats")
    plan.wait()
    for beats, chan, sid, channel_index in ((513, 2, 80, 6), (530, 3, 81, 7)):
        received, reference = source.burst(beats, CHANNELS[channel_index])
        results = plan.send(plan.frame(received, reference, chan, sid), CHANNELS[channel_index], full_rate=beats == 513)
        assert results[0].length == 512 and results[0].burst.truncated
    plan.wait()
    plan.read(ADDRESS_COUNT)

    # Five 3-beat bursts fill both buffers with results held back, and the first beat of
    # the sixth is taken on the edge after the fifth's last beat. A one-beat burst follows.
    for sixth in (3, 1):
        plan.label("first beat taken as both buffers fill, then ENABLE 0, with a %d-beat sixth burst" % sixth)
        plan.hook(HOOK_HELD_FIRST, [6, config_value(6, 4, 0)], fork=True)
        beats = []
        for index in range(7):
            length = 3 if index < 5 else (sixth if index == 5 else 1)
            received, reference = source.burst(length, CHANNELS[index])
            beats += plan.frame(received, reference, index, 90 + 10 * sixth + index)
        plan.send(beats)
        plan.join()
        plan.wait()
    plan.read(ADDRESS_COUNT)

    # ENABLE is written 0 during the fifth burst, long enough for the write to land, whose
    # last beat fills the second buffer. The first beat of the sixth is taken on the next
    # edge and must wait for ENABLE 1.
    for sixth in (3, 1):
        plan.label("ENABLE 0 during the burst that fills both buffers, then a %d-beat sixth burst" % sixth)
        plan.hook(HOOK_HELD_DISABLED, [6, sixth, config_value(6, 4, 0)], fork=True)
        beats = []
        for index in range(6):
            length = 3 if index < 4 else (64 if index == 4 else sixth)
            received, reference = source.burst(length, CHANNELS[index])
            beats += plan.frame(received, reference, index, 150 + 10 * sixth + index)
        held = len(beats) - sixth
        results = [plan.engine.beat(*beat) for beat in beats[:held]]
        plan.engine.write(ADDRESS_CONFIG, config_value(6, 4, 0))
        plan.engine.write(ADDRESS_CONFIG, config_value(6, 4))
        results += [plan.engine.beat(*beat) for beat in beats[held:]]
        for result in results:
            if result is not None:
                plan.expect(result)
        plan.record(beats)
        plan.join()
        plan.wait()
    plan.read(ADDRESS_CONFIG)
    plan.read(ADDRESS_COUNT)

    # As above, with a 300-beat fifth burst, and ENABLE returns to 1 while both buffers
    # are full. That starts the sixth burst, so ENABLE 0 later must not hold it again.
    plan.label("first beat held with ENABLE 0 and started by ENABLE 1, then ENABLE 0")
    plan.hook(HOOK_HELD_REENABLED, [6, 100, config_value(6, 4, 0)], fork=True)
    plan.send(reenabled_bursts(plan, source, 238))
    plan.join()
    plan.wait()
    plan.read(ADDRESS_CONFIG)
    plan.read(ADDRESS_COUNT)
    plan.save()


def plan_scan():
    plan = Plan("scan", 18)
    plan.label("registers in test mode on scan_clk")
    plan.read(ADDRESS_ID, mask=0xFFFFFF00)
    plan.read(ADDRESS_CONFIG)
    plan.config(config_value(9, 5))
    for address in (ADDRESS_STATUS, ADDRESS_COUNT, ADDRESS_BIST_FAIL):
        plan.read(address)
    plan.read_valid()
    for address in (0x0014, 0x8002, 0xFF80):
        plan.read(address)

    plan.label("core reset without its synchronizers")
    plan.hook(HOOK_SCAN_RESET, [CONFIG_DEFAULT])
    plan.engine.core_reset()
    plan.read(ADDRESS_CONFIG)
    shift_config = config_value(4, 15)
    plan.config(shift_config)

    plan.label("chains shifted, then both resets in test mode")
    plan.hook(HOOK_SCAN_ENABLE, [1])
    plan.hook(HOOK_SCAN_SHIFT, [SHIFT_CYCLES, shift_config])
    plan.hook(HOOK_SCAN_ENABLE, [0])
    plan.hook(HOOK_SCAN_RESETS, [CONFIG_DEFAULT])
    plan.engine.core_reset()
    plan.engine.fabric_reset()

    plan.label("registers after the resets")
    plan.read(ADDRESS_ID, mask=0xFFFFFF00)
    for address in (ADDRESS_STATUS, ADDRESS_COUNT, ADDRESS_BIST_FAIL):
        plan.read(address)
    plan.read_valid()
    plan.read(0x0014)
    plan.config(config_value(8, 2))
    plan.save()


def main():
    print("generating plans in %s" % os.path.relpath(HERE))
    for build in (plan_cases, plan_workload, plan_backpressure, plan_ahb, plan_resets, plan_bist, plan_framing, plan_scan):
        build()


if __name__ == "__main__":
    main()
