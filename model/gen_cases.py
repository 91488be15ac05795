"""Writes the test cases under tests/cases, or checks the committed ones (--check)."""

import argparse
import cmath
import filecmp
import functools
import math
import sys
import tempfile
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

from . import fft, packer
from . import transmitter as tx
from .output import unpack
from .receiver import (DROP_COUNT, EXPONENT, GUARD_PAYLOAD, GUARD_START, LMS_CONFIG, PREAMBLE_COUNT,
                       SCO_GAIN, SCO_SLOPE, SCO_TRACK_GAIN, SCO_TRACK_SHARE, SHARE_RELEASES, STATUS,
                       SYMBOL_COUNT, Receiver)

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
RELEASE_FOLDERS = {"1.1": "release_1_1", "2.2": "release_2_2", "2.3": "release_2_3"}

CHANNEL_A = [tx.Channel([(0, 0.85), (2, 0.3), (5, -0.12)]),
             tx.Channel([(0, 0.7), (1, -0.25), (4, 0.18), (9, 0.06)])]
CHANNEL_B = [tx.Channel([(0, 0.6), (1, 0.35), (3, -0.2), (7, 0.08)]),
             tx.Channel([(0, 0.9), (3, -0.3), (6, 0.1)])]
CHANNEL_C = [tx.Channel([(0, 1.0), (4, -0.2)]),
             tx.Channel([(0, 0.5), (2, 0.4), (5, 0.15)])]

# Delay and echo per port, with one phase on every carrier
ECHO_CHANNELS = [tx.Channel([(18, cmath.rect(1.0, 0.5)), (25, cmath.rect(0.3, 0.5))]),
                 tx.Channel([(23, cmath.rect(0.9, -1.1)), (34, cmath.rect(0.9 * 0.25, -1.1))])]

QPSK = 4
BPSK = 2
QAM = 1024
QAM_SIDE = 32
QAM_SCALE = math.sqrt(2 * (QAM - 1) / 3)
QAM_BINS = range(1800, 2048)
UNIT_OUTPUT = 512
NO_LMS = 0x00620001

# Release 2.2 accuracy case
CLOCKED_QAM_SEED = 131
CLOCKED_QAM_OFFSET = 40e-6
CLOCKED_QAM_AMPLITUDE = 8.0


@dataclass
class Symbol:
    preamble: bool
    ports: list
    dropped: bool = False
    points: object = None
    start: int = 0
    frame: object = None


@dataclass
class Case:
    symbols: list = field(default_factory=list)
    writes: list = field(default_factory=list)
    snapshots: list = field(default_factory=list)
    qam_symbols: list = field(default_factory=list)
    real_clock: bool = False
    slopes: bool = False


class Frame:
    """Preambles then data symbols of one frame, sharing a channel, a clock offset and its guards.

    Under a real clock the symbols sit at their receiver start samples, counted from the first
    preamble, with the guards between data symbols. Otherwise the offset only delays each
    symbol's start.
    """

    def __init__(self, case, source, channels, offset, guards=None, amplitude=tx.CARRIER_AMPLITUDE):
        self.case = case
        self.source = source
        self.channels = channels
        self.offset = offset
        self.guards = guards or packer.Guards()
        self.amplitude = amplitude
        self.data_count = 0
        self.position = 0

    def preambles(self, count, dropped=()):
        for index in range(count):
            if self.case.real_clock:
                ports = tx.clocked_preamble(self.channels, self.position, self.offset, self.source,
                                            amplitude=self.amplitude)
            else:
                drift = tx.preamble_drift(self.offset, index, count)
                ports = tx.preamble(self.channels, drift, self.source, amplitude=self.amplitude)
            self.case.symbols.append(Symbol(True, ports, index in dropped, start=self.position, frame=self))
            self.position += tx.PREAMBLE_SPACING
        self.data_count = 0

    def data(self, order=QPSK, orders=None, dropped=False):
        if orders is not None:
            points = tx.mapped_points(self.source, orders)
        else:
            points = tx.constellation_points(self.source, 2047, order)
        self.position += self.guards.before(self.data_count)
        if self.case.real_clock:
            ports = tx.clocked_data_symbol(self.channels, points, self.position, self.offset, self.source,
                                           amplitude=self.amplitude)
        else:
            drift = tx.data_drift(self.offset, tx.data_start(self.guards, self.data_count))
            ports = tx.data_symbol(self.channels, points, drift, self.source, amplitude=self.amplitude)
        self.case.symbols.append(Symbol(False, ports, dropped, points, self.position, self))
        self.position += tx.DATA_POINTS
        self.data_count += 1


# Cases

def workload(real_clock=False):
    case = Case(real_clock=real_clock)
    frame = Frame(case, tx.Source(101), CHANNEL_A, 20e-6)
    frame.preambles(2)
    for _ in range(6):
        frame.data()
    return case


def overflow(real_clock=False):
    case = Case(real_clock=real_clock)
    frame = Frame(case, tx.Source(102), CHANNEL_B, 60e-6)
    frame.preambles(2)
    for number in range(7):
        frame.data(dropped=number in (4, 5))
    return case


def mixed(real_clock=False):
    # BPSK over the whole frame, so every kept data symbol updates the table and the tracker
    case = Case(writes=[(LMS_CONFIG, 0x0073FF00), (SCO_TRACK_GAIN, 1024)], real_clock=real_clock)
    source = tx.Source(103)

    early = Frame(case, source, CHANNEL_C, 0.0)
    early.data(order=BPSK)

    frame = Frame(case, source, CHANNEL_A, 30e-6)
    frame.preambles(2)
    frame.data(order=BPSK)
    frame.data(order=BPSK)

    frame = Frame(case, source, CHANNEL_B, -25e-6)
    frame.preambles(1)
    frame.data(order=BPSK)
    frame.data(order=BPSK)

    frame = Frame(case, source, CHANNEL_C, 40e-6)
    frame.preambles(3)
    frame.data(order=BPSK)
    return case


def tonemap(real_clock=False):
    case = Case(writes=[(LMS_CONFIG, 0x00620201)], real_clock=real_clock)
    source = tx.Source(104)
    frame = Frame(case, source, CHANNEL_A, 20e-6)
    frame.preambles(2)
    frame.data()
    frame.data()
    case.snapshots.append(len(case.symbols) - 1)
    orders = tx.tone_map(source, 2047)
    for _ in range(3):
        frame.data(orders=orders)
    return case


def fullscale(real_clock=False):
    case = Case(real_clock=real_clock)
    source = tx.Source(105)
    full = [tx.Channel([(0, 1.0)]), tx.Channel([(0, -1.0)])]

    def random_rails():
        return [np.where(source.integers(4096, 2) == 1, 2047, -2048) for _ in range(2)]

    # clipped preamble, then saturating and silent data
    case.symbols.append(Symbol(True, tx.preamble(full, 0.0, source, amplitude=400.0, clip=True)))
    case.symbols.append(Symbol(False, random_rails()))
    case.symbols.append(Symbol(False, [np.zeros(4096, dtype=np.int64)] * 2))

    # silent preamble: every entry takes the zero code
    case.symbols.append(Symbol(True, [np.zeros(512, dtype=np.int64)] * 2))
    case.snapshots.append(len(case.symbols) - 1)
    case.symbols.append(Symbol(False, random_rails()))

    # constant preamble: only the DC bin is non-zero
    case.symbols.append(Symbol(True, [np.full(512, 2047, dtype=np.int64), np.full(512, -2048, dtype=np.int64)]))
    frame = Frame(case, source, CHANNEL_A, 0.0)
    frame.data()
    return case


def preamble_drops(real_clock=False):
    # The kept preamble of the second frame follows a data symbol in the back end, so it
    # must leave the slope alone although its number is one above the last one estimated.
    case = Case(real_clock=real_clock)
    source = tx.Source(106)
    frame = Frame(case, source, CHANNEL_B, 60e-6)
    frame.preambles(2)
    frame.data()
    frame.data()

    frame = Frame(case, source, CHANNEL_A, -40e-6)
    frame.preambles(3, dropped=(0, 1))
    frame.data()
    return case


def guard_classes(seed, writes=(), real_clock=False):
    frame_guards = packer.Guards(first=2088, head=756, head_symbols=1, payload=4712)
    start, payload = frame_guards.registers()
    case = Case(writes=[(GUARD_START, start), (GUARD_PAYLOAD, payload), *writes], real_clock=real_clock)
    frame = Frame(case, tx.Source(seed), CHANNEL_B, 40e-6, frame_guards)
    frame.preambles(3)
    for number in range(12):
        frame.data(dropped=number == 6)
    return case


def guards(real_clock=False):
    # Guards of three lengths and a dropped symbol in mid-frame, whose number and samples
    # still move the ramp of the symbols after it
    return guard_classes(107, real_clock=real_clock)


def guards_normal(real_clock=False):
    # The same frame with SCO_TRACK_GAIN at 0xFFFF, the setting for LMS on the frame-control
    # symbols, so the tracking step uses the whole width of the gain
    return guard_classes(109, [(SCO_TRACK_GAIN, 0xFFFF)], real_clock)


def preamble_gap(real_clock=False):
    # LMS is off, so each frame's data symbols keep the slope that its preambles left.
    # The second frame's middle preamble is dropped while a data symbol holds a buffer,
    # so its third preamble follows the first and must not measure a slope. The third
    # frame ends on the same pattern, and sigma must stay at the 0 of its preamble 0.
    case = Case(writes=[(LMS_CONFIG, NO_LMS)], real_clock=real_clock)
    source = tx.Source(108)
    frame = Frame(case, source, CHANNEL_C, -30e-6)
    frame.preambles(2)
    frame.data()
    frame.data()

    frame = Frame(case, source, CHANNEL_A, 20e-6)
    frame.preambles(4, dropped=(1,))
    case.snapshots.append(len(case.symbols) - 1)
    for _ in range(3):
        frame.data()

    frame = Frame(case, source, CHANNEL_B, 20e-6)
    frame.preambles(3, dropped=(1,))
    frame.data()
    frame.data()
    return case


def tones(real_clock=False):
    # A few strong carriers on each port, so that their bins reach the top of the CORDIC
    # range, where the last iterations see large x
    case = Case(real_clock=real_clock)
    source = tx.Source(387)
    carriers0 = sorted({int(k) for k in source.integers(8, 254) + 1})
    carriers1 = sorted({int(k) for k in source.integers(8, 254) + 1} - set(carriers0))
    ports = [tx.tones(carriers0, 120.0, source), tx.tones(carriers1, 120.0, source)]
    case.symbols.append(Symbol(True, ports))
    return case


def accuracy_frame(frame):
    """Eight preambles, two QPSK symbols for LMS, then 18 symbols with 1,024-QAM on the top carriers."""
    case = frame.case
    frame.preambles(8)
    frame.data()
    frame.data()
    orders = [QPSK] * (QAM_BINS.start - 1) + [QAM] * len(QAM_BINS)
    for _ in range(2, 20):
        case.qam_symbols.append(len(case.symbols))
        frame.data(orders=orders)
    return case


def sco_qam1024():
    # Preambles at the data amplitude and LMS on data symbols 0 and 1 only, with
    # 1,024-QAM on the top carriers, where an error in the slope turns them most
    case = Case()
    return accuracy_frame(Frame(case, tx.Source(110), CHANNEL_A, 40e-6))


def clocked_qam1024(seed=CLOCKED_QAM_SEED, offset=CLOCKED_QAM_OFFSET):
    # The same frame under a real sampling clock, with weaker carriers and long echoes,
    # judged against the DFT of the samples received
    case = Case(real_clock=True)
    frame = Frame(case, tx.Source(seed), ECHO_CHANNELS, offset, amplitude=CLOCKED_QAM_AMPLITUDE)
    return accuracy_frame(frame)


def run_gap():
    # The preamble at index 3 starts a run and is kept while data symbol 0 of the first run
    # waits at the bin port. The data symbol and preamble 0 after it are dropped, so the back
    # end estimates preamble 1 of the last run right after index 3, 6,952 samples later.
    # Preamble 1 must leave sigma at the 0 that index 3 set, and with LMS off SCO_SLOPE keeps it.
    case = Case(writes=[(LMS_CONFIG, NO_LMS)], real_clock=True)
    frame = Frame(case, tx.Source(111), CHANNEL_B, 30e-6)
    frame.preambles(2)
    frame.data()
    frame.preambles(1)
    frame.data(dropped=True)
    frame.preambles(2, dropped=(0,))
    frame.data()
    return case


def slope_run():
    # LMS is off, so each frame's data symbols keep the slope of its preamble run. The first
    # run has five linked pairs. The second frame's preamble 1 is dropped while a data
    # symbol holds a buffer, so its preamble 2 starts a new run and preambles 3 and 4 give
    # the mean of one and of two pairs.
    case = Case(writes=[(LMS_CONFIG, NO_LMS)], real_clock=True, slopes=True)
    source = tx.Source(112)
    frame = Frame(case, source, CHANNEL_A, 40e-6)
    frame.preambles(6)
    frame.data()
    frame.data()

    frame = Frame(case, source, CHANNEL_B, -30e-6)
    frame.preambles(5, dropped=(1,))
    for _ in range(3):
        frame.data()
    return case


SYMBOL_CASES = {
    "workload": workload,
    "overflow": overflow,
    "mixed": mixed,
    "tonemap": tonemap,
    "fullscale": fullscale,
    "preamble_drops": preamble_drops,
    "tones": tones,
    "guards": guards,
    "guards_normal": guards_normal,
    "preamble_gap": preamble_gap,
}

RELEASE_1_1_CASES = {**SYMBOL_CASES, "sco_qam1024": sco_qam1024}

# Release 2.2 plays the same list under a real sampling clock, with its own accuracy frame
RELEASE_2_2_CASES = {**{name: functools.partial(builder, real_clock=True) for name, builder in SYMBOL_CASES.items()},
                     "sco_qam1024": clocked_qam1024, "run_gap": run_gap}

# Release 2.3 adds the runs of linked preambles
RELEASE_2_3_CASES = {**RELEASE_2_2_CASES, "slope_run": slope_run}

# Release 1.1 plays guards_normal with the proportional loop selected, so that one case
# runs release 1.0's tracking step on the new RTL and gives release 1.0's bins, and
# fullscale with SCO_TRACK_GAIN at 0, which holds sigma at the reset share too. Release
# 2.2 adds the same writes.
RELEASE_1_1_WRITES = {"guards_normal": [(SCO_TRACK_SHARE, 0)], "fullscale": [(SCO_TRACK_GAIN, 0)]}


# FFT unit cases, stored input and output images of one buffer

def fft_inputs():
    source = tx.Source(201)

    def rails(points, low, high):
        span = high - low + 1
        return source.integers(points, span) + low, source.integers(points, span) + low

    def tone(points, bin_index, amplitude):
        n = np.arange(points)
        angle = 2 * np.pi * bin_index * n / points
        return (np.floor(amplitude * np.cos(angle) + 0.5).astype(np.int64),
                np.floor(amplitude * np.sin(angle) + 0.5).astype(np.int64))

    impulse = np.zeros(4096, dtype=np.int64)
    impulse[0] = -32768
    packed = rails(4096, -2048, 2047)
    short_packed = rails(512, -2048, 2047)
    return {
        "fft_4096_random": (4096, rails(4096, -32768, 32767)),
        "fft_4096_packed": (4096, (packed[0] * 8, packed[1] * 8)),
        "fft_4096_small": (4096, rails(4096, -3, 3)),
        "fft_4096_max": (4096, (np.full(4096, -32768, dtype=np.int64), np.full(4096, 32767, dtype=np.int64))),
        "fft_4096_impulse": (4096, (impulse, impulse.copy())),
        "fft_4096_tone": (4096, tone(4096, 1234, 32000.0)),
        "fft_512_random": (512, rails(512, -32768, 32767)),
        "fft_512_packed": (512, (short_packed[0] * 8, short_packed[1] * 8)),
        "fft_512_max": (512, (np.full(512, 32767, dtype=np.int64), np.full(512, -32768, dtype=np.int64))),
        "fft_512_tone": (512, tone(512, 77, 32000.0)),
    }


def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def write_memory(path, words):
    write_lines(path, [f"{words[bank][row]:032x}" for bank in range(packer.BANKS) for row in range(packer.ROWS)])


def write_fft_case(folder, points, real, imag):
    folder.mkdir(parents=True, exist_ok=True)
    mask = packer.headroom_mask(real, imag)
    out_re, out_im, exponent, shifts = fft.transform(real, imag, mask, points)
    write_memory(folder / "input.hex", packer.to_memory(real, imag, points))
    write_memory(folder / "output.hex", packer.to_memory(out_re, out_im, points))
    write_lines(folder / "fft.txt", [
        f"points {points}",
        f"mask {mask:04x}",
        f"exponent {exponent}",
        "shifts " + " ".join(str(s) for s in shifts),
    ])


def sample_lines(symbol):
    port0, port1 = symbol.ports
    short = int(symbol.preamble) << 25
    lines = []
    for n, (a, b) in enumerate(zip(port0, port1)):
        word = (int(a) & 0xFFF) | ((int(b) & 0xFFF) << 12) | (int(n == 0) << 24) | short
        lines.append(f"{word:07x}")
    return lines


def table_lines(receiver, port):
    return [f"{entry:08x}" for entry in receiver.table_entries(port)]


STATUS_READS = [STATUS, DROP_COUNT, LMS_CONFIG, SCO_GAIN, SCO_TRACK_GAIN, SCO_SLOPE, EXPONENT,
                SYMBOL_COUNT, PREAMBLE_COUNT, GUARD_START, GUARD_PAYLOAD]


def qam_index(level):
    return int(np.floor((level * QAM_SCALE + QAM_SIDE - 1) / 2 + 0.5))


def qam_lines(case):
    """Transmitted 1,024-QAM point of every checked bin as its I and Q level indices."""
    lines = []
    for index in case.qam_symbols:
        points = case.symbols[index].points
        for m in QAM_BINS:
            point = points[m - 1]
            lines.append(f"{qam_index(point.real) << 5 | qam_index(point.imag):03x}")
    return lines


def sent_points(symbol, port):
    """Transmitted points of the 1,024-QAM bins in output units."""
    return symbol.points[QAM_BINS.start - 1:QAM_BINS.stop - 1] * UNIT_OUTPUT


def received_points(symbol, port):
    """Exact DFT of a port's received samples on the 1,024-QAM bins, in output units rounded half up.

    The channel and the true offset's phase at the symbol's centre are divided out, so the
    points keep what the stretch of the symbol does to each bin and to its neighbours.
    """
    frame = symbol.frame
    m = np.arange(QAM_BINS.start, QAM_BINS.stop)
    spectrum = np.fft.fft(np.asarray(symbol.ports[port], dtype=float))[m]
    centre = symbol.start + (tx.DATA_POINTS - 1) / 2
    turn = np.exp(2j * np.pi * m * frame.offset * centre / tx.DATA_POINTS)
    scale = UNIT_OUTPUT / (tx.DATA_POINTS / 2 * frame.amplitude)
    exact = spectrum / (frame.channels[port].response(m / tx.DATA_POINTS) * turn) * scale
    return np.floor(exact.real + 0.5) + 1j * np.floor(exact.imag + 0.5)


def reference_lines(case):
    lines = []
    for index in case.qam_symbols:
        for port in range(2):
            for point in received_points(case.symbols[index], port):
                lines.append(f"{(int(point.real) & 0xFFFF) << 16 | (int(point.imag) & 0xFFFF):08x}")
    return lines


def write_symbol_case(folder, case, release="1.0"):
    folder.mkdir(parents=True, exist_ok=True)
    receiver = Receiver(release)
    for offset, value in case.writes:
        receiver.write(offset, value)

    samples, bins, rows, slopes = [], [], [], []
    for index, symbol in enumerate(case.symbols):
        samples += sample_lines(symbol)
        record = receiver.receive(symbol.preamble, *symbol.ports, dropped=symbol.dropped)
        if symbol.preamble and not symbol.dropped:
            slopes.append(f"{receiver.read(SCO_SLOPE):08x}")
        first = len(bins) if record.bins else -1
        bins += [f"{word:016x}" for word in record.bins]
        kind = "P" if symbol.preamble else "D"
        rows.append(f"{index} {kind} {record.number} {int(record.dropped)} {record.exponent} {first}")
        if index in case.snapshots:
            for port in range(2):
                write_lines(folder / f"table{port}_after_{index}.hex", table_lines(receiver, port))

    write_lines(folder / "samples.hex", samples)
    write_lines(folder / "bins.hex", bins)
    write_lines(folder / "symbols.txt", rows)
    write_lines(folder / "regs.txt", [f"write {offset:03x} {value:08x}" for offset, value in case.writes])
    reads = STATUS_READS + [SCO_TRACK_SHARE] if release in SHARE_RELEASES else STATUS_READS
    write_lines(folder / "status.txt", [f"read {offset:03x} {receiver.read(offset):08x}" for offset in reads])
    for port in range(2):
        write_lines(folder / f"table{port}.hex", table_lines(receiver, port))
    if case.qam_symbols:
        write_lines(folder / "qam.hex", qam_lines(case))
    if case.qam_symbols and case.real_clock:
        write_lines(folder / "qam_reference.hex", reference_lines(case))
    if case.slopes:
        write_lines(folder / "slopes.hex", slopes)
    return receiver


def qam_decisions(values):
    return np.clip(np.floor((values / UNIT_OUTPUT * QAM_SCALE + QAM_SIDE - 1) / 2 + 0.5), 0, QAM_SIDE - 1)


def qam_figures(case, release="1.1", reference=sent_points):
    """Worst mean phase error on the 1,024-QAM bins in millidegrees, with its symbol and port, and the
    wrong points.

    Against the points sent, a point is wrong when its decision differs from the point sent.
    Against the received bins, the decision is taken on got * sent / reference, which divides
    out the symbol's own leakage and noise and leaves the receiver's own error.
    """
    receiver = Receiver(release)
    for offset, value in case.writes:
        receiver.write(offset, value)

    worst = (0, 0, 0)
    wrong = count = 0
    for index, symbol in enumerate(case.symbols):
        record = receiver.receive(symbol.preamble, *symbol.ports, dropped=symbol.dropped)
        if index not in case.qam_symbols:
            continue
        words = [unpack(word) for word in record.bins[QAM_BINS.start:QAM_BINS.stop]]
        for port in range(2):
            got = np.array([word[f"real{port}"] + 1j * word[f"imag{port}"] for word in words])
            expected = reference(symbol, port)
            error = round(1000 * abs(float(np.angle(got * np.conj(expected), deg=True).mean())))
            worst = max(worst, (error, record.number, port))
            sent = sent_points(symbol, port)
            if reference is not sent_points:
                got = got * sent / np.where(expected == 0, 1e-9, expected)
            real = qam_decisions(got.real) != qam_decisions(sent.real)
            imag = qam_decisions(got.imag) != qam_decisions(sent.imag)
            wrong += int(np.sum(real | imag))
            count += len(expected)
    return worst, wrong, count


# Draws of the accuracy frame beyond the case's own: (seed, offset)
ACCURACY_DRAWS = [(CLOCKED_QAM_SEED, 40e-6)] + [(200 + i, 40e-6 if i % 3 == 0 else -40e-6) for i in range(7)] + \
    [(300 + i, 40e-6 if i % 2 else -40e-6) for i in range(8)]


def draw_figures(seed, offset):
    """Releases 2.2 and 2.3 on one draw of the real-clock accuracy frame: the slope after the
    LMS symbols against the true one, the worst mean phase error and the wrong points."""
    case = clocked_qam1024(seed, offset)
    row = []
    for release in ("2.2", "2.3"):
        receiver = Receiver(release)
        for symbol in case.symbols[:case.qam_symbols[0]]:
            receiver.receive(symbol.preamble, *symbol.ports, dropped=symbol.dropped)
        slope = 100 * (receiver.sigma / (16 * offset * 2 ** 32) - 1)
        (error, number, port), wrong, _ = qam_figures(case, release, received_points)
        row += [slope, error, wrong]
    return row


def draw_limits(seed, offset):
    """What the frame itself allows, in floating point: the slope error of the last preamble
    pair, of the mean of the run's pairs and of a least-squares line through the eight
    preambles, from the exact DFT of their samples, and that of data symbol 1 (an LMS
    symbol) from its exact DFT with the channel, the points sent and the true offset known.
    Each is a share of the true slope."""
    case = clocked_qam1024(seed, offset)
    k = np.arange(1, 256)
    phases = np.array([[np.angle(np.fft.fft(np.asarray(port, dtype=float))[1:256]) for port in symbol.ports]
                       for symbol in case.symbols[:8]])
    steps = np.angle(np.exp(1j * np.diff(phases, axis=0)))
    true = 2 * np.pi * offset * 2 * np.sum(k * k)

    def share(drift):
        return float(np.sum(drift * k) / true - 1)

    pair = share(steps[-1])
    mean = share(steps.sum(axis=0) / len(steps))
    index = np.arange(len(phases)) - (len(phases) - 1) / 2
    line = share(np.tensordot(index, np.concatenate([np.zeros((1, 2, 255)), np.cumsum(steps, axis=0)]), 1)
                 / np.sum(index * index))

    symbol = case.symbols[9]
    m = np.arange(1, 2048)
    elapsed = symbol.start - case.symbols[7].start + packer.CENTRE_ELAPSED - packer.SHORT_POINTS
    measured = weight = 0.0
    for port in range(2):
        spectrum = np.fft.fft(np.asarray(symbol.ports[port], dtype=float))[1:2048]
        centre = symbol.start + (tx.DATA_POINTS - 1) / 2
        ideal = symbol.points * case.symbols[9].frame.channels[port].response(m / tx.DATA_POINTS) * \
            np.exp(2j * np.pi * m * offset * centre / tx.DATA_POINTS)
        measured += np.sum(m * np.angle(spectrum / ideal))
        weight += np.sum(m * m * 2 * np.pi * offset * elapsed / tx.DATA_POINTS)
    return [pair, mean, line, float(measured / weight)]


def draw_lines():
    lines = ["seed  offset   release 2.2 slope, mdeg, wrong   release 2.3 slope, mdeg, wrong"
             "   exact DFT: pair, run mean, line, data symbol 1"]
    for seed, offset in ACCURACY_DRAWS:
        a, b, c, d, e, f = draw_figures(seed, offset)
        limits = " ".join(f"{100 * value:+7.3f}%" for value in draw_limits(seed, offset))
        lines.append(f"{seed:4d} {offset * 1e6:+4.0f} ppm  {a:+8.3f}% {b:6d} {c:6d}         {d:+8.3f}% {e:6d} {f:6d}"
                     f"         {limits}")
    return lines


def leakage_lines():
    """The turn that the stretched preamble's own leakage gives each carrier of the table.

    Eight preambles sent back to back at the data amplitude, through a flat channel, without
    noise or rounding: the exact DFT in floating point of each, against the true offset where
    the chirp holds carrier k (sample 512 - 2k of the preamble). Carrier k is table entry k,
    which serves data bins 8k to 8k + 7.
    """
    k = np.arange(1, 256)
    chirp = tx.CARRIER_AMPLITUDE * np.exp(2j * np.pi * tx.REF[1:] / 65536.0)
    lines = ["offset   preamble   turn, degrees: carriers 225..255   240..255   1..224 largest   carrier 255"]
    for offset in (40e-6, -40e-6):
        for index in range(8):
            start = index * tx.PREAMBLE_SPACING
            signal = tx.carrier_sums(start, 512, offset, k, [chirp])[0]
            measured = np.fft.fft(signal)[1:256] / chirp
            expected = 2 * np.pi * k * offset * (start + 512 - 2 * k) / 512
            turn = np.degrees(np.angle(measured * np.exp(-1j * expected)))
            lines.append(f"{offset * 1e6:+4.0f} ppm  {index:8d}   {turn[224:].mean():+30.3f}   "
                         f"{turn[239:].mean():+8.3f}   {np.abs(turn[:224]).max():14.3f}   {turn[254]:+11.2f}")
    return lines


def release_figures(name):
    """The 1,024-QAM figures of a case in every release that has it, as printed lines."""
    lines = []
    for release, cases, reference in (("1.1", RELEASE_1_1_CASES, sent_points),
                                      ("2.2", RELEASE_2_2_CASES, received_points),
                                      ("2.3", RELEASE_2_3_CASES, received_points)):
        case = cases[name]() if name in cases else None
        if case is None or not case.qam_symbols:
            continue
        (error, number, port), wrong, count = qam_figures(case, release, reference)
        against = "the DFT of the samples received" if case.real_clock else "the points sent"
        lines.append(f"{name}, release {release}: worst mean phase error {error} mdeg (data symbol {number}, "
                     f"port {port}) on bins {QAM_BINS.start}..{QAM_BINS.stop - 1} against {against}, "
                     f"{wrong} of {count} 1,024-QAM points wrong")
    return lines


def generate(root, names=None):
    for name, builder in RELEASE_1_1_CASES.items():
        if names and name not in names:
            continue
        case = builder()
        if name in SYMBOL_CASES:
            write_symbol_case(root / name, case)
        case.writes += RELEASE_1_1_WRITES.get(name, [])
        write_symbol_case(root / RELEASE_FOLDERS["1.1"] / name, case, "1.1")
    for name, builder in RELEASE_2_2_CASES.items():
        if names and name not in names:
            continue
        case = builder()
        case.writes += RELEASE_1_1_WRITES.get(name, [])
        write_symbol_case(root / RELEASE_FOLDERS["2.2"] / name, case, "2.2")
    for name, builder in RELEASE_2_3_CASES.items():
        if names and name not in names:
            continue
        case = builder()
        case.writes += RELEASE_1_1_WRITES.get(name, [])
        write_symbol_case(root / RELEASE_FOLDERS["2.3"] / name, case, "2.3")
    for name, (points, (real, imag)) in fft_inputs().items():
        if names and name not in names:
            continue
        write_fft_case(root / name, points, real, imag)


def case_name(path):
    if path.parts[0] in RELEASE_FOLDERS.values() and len(path.parts) > 2:
        return path.parts[1]
    return path.parts[0]


def compare(expected, actual, names=None):
    """Lists every file that differs, is missing or is extra; README.rst is not generated."""
    problems = []
    made = {p.relative_to(actual) for p in actual.rglob("*") if p.is_file()}
    kept = {p.relative_to(expected) for p in expected.rglob("*") if p.is_file() and p.name != "README.rst"}
    # Folders that the generator does not write (bad inputs of other checks) are left out
    if names:
        kept = {p for p in kept if case_name(p) in names}
    else:
        folders = {p.parts[0] for p in made}
        kept = {p for p in kept if p.parts[0] in folders}
    for path in sorted(made - kept):
        problems.append(f"missing from the repository: {path}")
    for path in sorted(kept - made):
        problems.append(f"not generated: {path}")
    for path in sorted(made & kept):
        if not filecmp.cmp(expected / path, actual / path, shallow=False):
            problems.append(f"differs: {path}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=CASES_DIR)
    parser.add_argument("--check", action="store_true", help="regenerate into a temporary folder and compare")
    parser.add_argument("--figures", metavar="CASE", choices=sorted(RELEASE_1_1_CASES | RELEASE_2_3_CASES),
                        help="print the 1,024-QAM figures of a case in releases 1.1, 2.2 and 2.3")
    parser.add_argument("--draws", action="store_true",
                        help="print releases 2.2 and 2.3 on sixteen draws of the real-clock accuracy frame")
    parser.add_argument("--leakage", action="store_true",
                        help="print the turn of the table's top carriers from the stretched preamble's leakage")
    parser.add_argument("cases", nargs="*")
    args = parser.parse_args()

    if args.figures:
        lines = release_figures(args.figures)
        if not lines:
            parser.error(f"{args.figures} has no 1,024-QAM symbols")
        for line in lines:
            print(line)
        return 0

    if args.draws:
        for line in draw_lines():
            print(line)
        return 0

    if args.leakage:
        for line in leakage_lines():
            print(line)
        return 0

    if args.check:
        with tempfile.TemporaryDirectory() as scratch:
            generate(Path(scratch), args.cases)
            problems = compare(args.out, Path(scratch), args.cases)
        for line in problems:
            print(line)
        print("test cases match the model" if not problems else f"{len(problems)} differences")
        return 1 if problems else 0

    generate(args.out, args.cases)
    return 0


if __name__ == "__main__":
    sys.exit(main())
