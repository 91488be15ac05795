"""Symbol-level receiver: numbering and elapsed count over drops, table_valid, skipped symbols, per-symbol configuration."""

from dataclasses import dataclass, field

import numpy as np

from . import cordic, estimator, fft, packer, sco, separator
from .equalizer import equalize
from .output import symbol_words

ID = 0x000
VERSION = 0x004
CONTROL = 0x008
STATUS = 0x00C
DROP_COUNT = 0x010
LMS_CONFIG = 0x014
SCO_GAIN = 0x018
SCO_TRACK_GAIN = 0x01C
SCO_SLOPE = 0x020
EXPONENT = 0x024
SYMBOL_COUNT = 0x028
PREAMBLE_COUNT = 0x02C
GUARD_START = 0x030
GUARD_PAYLOAD = 0x034
SCO_TRACK_SHARE = 0x038

ID_VALUE = 0x4A495258
VERSION_VALUE = 0x00020000
RESET_VALUES = {CONTROL: 0x00000001, LMS_CONFIG: 0x00620201, SCO_GAIN: 6180, SCO_TRACK_GAIN: 256,
                GUARD_START: 0x02F40728, GUARD_PAYLOAD: 0x0002022C}
WRITE_MASKS = {CONTROL: 0x1, LMS_CONFIG: 0x00FFFF01, SCO_GAIN: 0xFFFF, SCO_TRACK_GAIN: 0xFFFF,
               GUARD_START: 0x1FFF1FFF, GUARD_PAYLOAD: 0x000F1FFF}

# Release 1.1 tracking share, release 2.2 clock stretch and slope link, release 2.3 slope
# from the whole preamble run and a smaller LMS step at reset
RELEASES = ("1.0", "1.1", "2.2", "2.3")
SHARE_RELEASES = ("1.1", "2.2", "2.3")
STRETCH_RELEASES = ("2.2", "2.3")
SHARE_RESET = 0xC000
RUN_LMS_CONFIG_RESET = 0x00650201


@dataclass
class Config:
    constellation: int
    lms_symbols: int
    mu_start: int
    mu_max: int
    sco_gain: int
    sco_track_gain: int
    sco_track_share: int = 0
    share_selected: bool = False


@dataclass
class SymbolRecord:
    index: int
    preamble: bool
    number: int
    dropped: bool
    elapsed: int = 0
    exponent: int = -1
    skipped: bool = False
    bins: list = field(default_factory=list)
    sigma: int = 0
    linked: bool = False


def front_end(port0, port1, points):
    """Packer, FFT and separator; returns the exponent and (L, theta, z) of each port."""
    real, imag, mask = packer.pack(port0, port1)
    out_re, out_im, exponent, _ = fft.transform(real, imag, mask, points)
    x_re, x_im = fft.natural_order(out_re, out_im, points)
    ports = [cordic.vector(*port) for port in separator.separate(x_re, x_im)]
    return exponent, ports


class Receiver:
    def __init__(self, release="1.0"):
        if release not in RELEASES:
            raise ValueError(f"unknown release {release}")
        self.release = release
        self.share_loop = release in SHARE_RELEASES
        self.stretch = release in STRETCH_RELEASES
        self.run_slope = release == "2.3"
        self.elapsed_start = packer.CENTRE_ELAPSED if self.stretch else packer.SHORT_POINTS
        self.reset_values = dict(RESET_VALUES)
        self.write_masks = dict(WRITE_MASKS)
        if self.share_loop:
            self.reset_values[SCO_TRACK_SHARE] = SHARE_RESET
            self.write_masks[SCO_TRACK_SHARE] = 0xFFFF
        if self.run_slope:
            self.reset_values[LMS_CONFIG] = RUN_LMS_CONFIG_RESET
        self.registers = dict(self.reset_values)
        self.table_level = np.zeros((2, 2048), dtype=np.int64)
        self.table_phase = np.zeros((2, 2048), dtype=np.int64)
        self.reset()

    def reset(self):
        """Compute reset: state and registers cleared, table contents kept but invalid."""
        self.registers = dict(self.reset_values)
        self.table_valid = False
        self.sigma = 0
        self.compensation = 0
        self.run_sum = 0
        self.run_pairs = 0
        self.data_number = 0
        self.preamble_number = 0
        self.elapsed = 0
        self.previous = None
        self.link = False
        self.overflow = False
        self.drop_count = 0
        self.symbol_count = 0
        self.preamble_count = 0
        self.data_exponent = 0
        self.preamble_exponent = 0
        self.arrivals = 0

    def write(self, offset, value):
        if offset in self.write_masks:
            self.registers[offset] = value & self.write_masks[offset]
        elif offset == STATUS and value & 1:
            self.overflow = False
            self.drop_count = 0

    def read(self, offset):
        values = {
            STATUS: int(self.overflow) | (int(self.table_valid) << 1),
            DROP_COUNT: self.drop_count,
            SCO_SLOPE: self.sigma & 0xFFFFFFFF,
            EXPONENT: self.data_exponent | (self.preamble_exponent << 8),
            SYMBOL_COUNT: self.symbol_count,
            PREAMBLE_COUNT: self.preamble_count,
            ID: ID_VALUE,
            VERSION: VERSION_VALUE,
        }
        return values.get(offset, self.registers.get(offset, 0))

    def config(self):
        lms = self.registers[LMS_CONFIG]
        share = self.registers.get(SCO_TRACK_SHARE, 0)
        if self.run_slope:
            share >>= sco.share_shift(self.run_pairs)
        return Config(
            constellation=lms & 1,
            lms_symbols=(lms >> 8) & 0xFF,
            mu_start=(lms >> 16) & 0xF,
            mu_max=(lms >> 20) & 0xF,
            sco_gain=self.registers[SCO_GAIN],
            sco_track_gain=self.registers[SCO_TRACK_GAIN],
            sco_track_share=share,
            share_selected=bool(self.registers.get(SCO_TRACK_SHARE, 0)),
        )

    def guards(self):
        return packer.Guards.from_registers(self.registers[GUARD_START], self.registers[GUARD_PAYLOAD])

    def table_entries(self, port):
        return [((int(p) & 0xFFFF) << 16) | (int(l) & 0xFFFF)
                for l, p in zip(self.table_level[port], self.table_phase[port])]

    def receive(self, preamble, port0, port1, dropped=False, abandoned=False):
        """One symbol from its afe_first on, in arrival order.

        An abandoned symbol was started in a buffer and cut short by the next afe_first. It
        spends its number and moves the elapsed count as a kept one does, and goes no further.
        """
        # An afe_first while rx_enable is 0 starts nothing but breaks the slope link, since
        # the symbol still takes its time on the line.
        if not self.registers[CONTROL] & 1:
            self.link = False
            return None

        # slope link of release 2.2, taken at every started symbol
        linked = preamble and self.link
        self.link = preamble and not dropped and not abandoned

        if preamble:
            number = self.preamble_number
            self.preamble_number = (self.preamble_number + 1) & 0xFFF
            self.data_number = 0
            self.elapsed = packer.preamble_elapsed(self.elapsed, number, not dropped, self.elapsed_start)
            elapsed = self.elapsed
        else:
            number = self.data_number
            self.data_number = (self.data_number + 1) & 0xFFF
            self.preamble_number = 0
            elapsed, self.elapsed = packer.data_elapsed(self.elapsed, number, self.guards())

        record = SymbolRecord(self.arrivals, preamble, number, dropped, elapsed, linked=linked)
        self.arrivals += 1
        if abandoned:
            record.sigma = self.sigma
            return record
        if dropped:
            self.overflow = True
            self.drop_count = min(self.drop_count + 1, 0xFFFF)
            record.sigma = self.sigma
            return record

        points = packer.SHORT_POINTS if preamble else packer.LONG_POINTS
        record.exponent, ports = front_end(port0, port1, points)

        # configuration is sampled as the back end starts the symbol
        config = self.config()
        if preamble:
            self.estimate(record, ports, config)
        elif not self.table_valid:
            record.skipped = True
        else:
            self.equalize(record, ports, config)
        self.previous = (preamble, number)
        record.sigma = self.sigma
        return record

    def follows(self, number):
        """A preamble measures the slope only against preamble number - 1 just before it."""
        return number >= 1 and self.previous == (True, number - 1)

    def measures(self, record):
        """Release 2.2 measures only when the symbol started just before was a preamble that
        took a buffer and was not abandoned, so no drop can lie between the two."""
        if self.stretch:
            return record.linked
        return self.follows(record.number)

    def estimate(self, record, ports, config):
        number = record.number
        measures = self.measures(record)
        if number == 0:
            self.sigma = 0
        self.compensation = 0

        total = 0
        for port, (level, theta, zero) in enumerate(ports):
            magnitude, phase = estimator.carrier_estimate(level, theta, zero, record.exponent)
            old_phase = self.table_phase[port][::estimator.SPREAD].copy()
            total += estimator.slope_sum(phase, old_phase)
            unwrapped = estimator.unwrap(phase)
            self.table_level[port], self.table_phase[port] = estimator.interpolate(magnitude, unwrapped)

        if self.run_slope:
            self.run_sum, self.run_pairs = sco.run_update(self.run_sum, self.run_pairs, total, measures)
            if measures:
                self.sigma = sco.run_slope(self.run_sum, self.run_pairs, config.sco_gain)
        elif measures:
            self.sigma = sco.preamble_slope(total, config.sco_gain)
        self.table_valid = True
        self.preamble_count = (self.preamble_count + 1) & 0xFFFF
        self.preamble_exponent = record.exponent

    def equalize(self, record, ports, config):
        number = record.number
        lms = number < config.lms_symbols or config.lms_symbols == 255
        step = min(config.mu_start + number, config.mu_max)
        # The normalized loop runs only with both fields set, so a gain of 0 still holds sigma.
        # Release 2.3 selects it by the registers and may scale its share down to 0.
        normalized = config.sco_track_share if config.sco_track_gain else 0
        selected = bool(config.share_selected and config.sco_track_gain) if self.run_slope else bool(normalized)
        offset = sco.ramp_offset(self.compensation) if selected else 0
        ramp = sco.ramp(self.sigma, record.elapsed, 2048, offset, self.stretch)

        results = []
        for port, (level, theta, zero) in enumerate(ports):
            result = equalize(level, theta, zero, record.exponent, self.table_level[port],
                              self.table_phase[port], ramp, lms, config.constellation, step)
            results.append(result)

        if lms:
            m = np.arange(2048, dtype=np.int64)
            total = 0
            for port, result in enumerate(results):
                self.table_level[port] = result.level
                self.table_phase[port] = result.phase
                total += int(np.sum(m * result.phase_error))
            if self.share_loop:
                self.sigma, self.compensation = sco.normalized_step(
                    self.sigma, self.compensation, total, record.elapsed, step, normalized)
            if not selected:
                self.sigma = sco.tracking_step(self.sigma, total, config.sco_track_gain)

        record.bins = symbol_words(results[0], results[1], number)
        self.symbol_count = (self.symbol_count + 1) & 0xFFFF
        self.data_exponent = record.exponent
