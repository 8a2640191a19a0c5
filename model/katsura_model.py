"""Bit-exact reference model of KATSURA-BF, from element samples to detection records."""

import math
from dataclasses import dataclass, field

ELEMENTS = 48
BEAMS = 64
TAPS = 16
LANES = 3
LANE_ELEMENTS = 16
PULSE_TYPES = 16
COARSE_MAX = 11
ZONE_SHIFT = 5
MAX_LAG = 3
APOD_ONE = 0x8000
ID_BASE = 0x4B420000

# Register map
ADDR_ID = 0x000
ADDR_CTRL = 0x001
ADDR_STATUS = 0x002
ADDR_PING_LEN = 0x003
ADDR_SCALE = 0x004
ADDR_D0 = 0x005
ADDR_KAPPA = 0x006
ADDR_PULSE = 0x007
ADDR_APOD = 0x040
ADDR_GEO = 0x100
ADDR_REP = (0x200, 0x300, 0x400)

STATUS_ACTIVE = 1 << 0
STATUS_OVERRUN = 1 << 1
STATUS_CLIP = 1 << 2
STATUS_BUSY = 1 << 3

REGISTER_MASKS = {
    ADDR_PING_LEN: 0x00000FFF,
    ADDR_SCALE: 0x00001F0F,
    ADDR_D0: 0x0000FFFF,
    ADDR_KAPPA: 0x0000FFFF,
    ADDR_PULSE: 0x0000000F,
}


# Integer arithmetic

def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def sat16(value):
    return saturate(value, 16)


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def split_iq(word):
    return signed(word >> 16, 16), signed(word, 16)


def pack_iq(value_i, value_q):
    return ((value_i & 0xFFFF) << 16) | (value_q & 0xFFFF)


# Phasor table

def _phasor_table():
    table = []
    for k in range(256):
        exact = 2047.0 * math.sin(2.0 * math.pi * (k + 0.5) / 1024.0) + 0.5
        # No entry may sit near a rounding boundary, or libm differences could move it.
        assert abs(exact - round(exact)) > 1e-6
        table.append(math.floor(exact))
    return tuple(table)


PHASOR = _phasor_table()


def phasor(phase):
    quadrant = (phase >> 8) & 3
    k = phase & 0xFF
    s0 = PHASOR[k]
    c0 = PHASOR[255 - k]
    if quadrant == 0:
        return c0, s0
    if quadrant == 1:
        return -s0, c0
    if quadrant == 2:
        return -c0, -s0
    return s0, -c0


# Input stage

def apodize(x, w):
    return sat16((x * (w & 0xFFFF) + (1 << 14)) >> 15)


def apodize_word(word, w):
    x_i, x_q = split_iq(word)
    return apodize(x_i, w), apodize(x_q, w)


def input_stage(beats, ping_len):
    """Group a stream of (in_first, in_data) valid beats into ping samples.

    Beats before the first in_first are ignored, and so are elements past 47. A sample that
    ends before element 47 (a new in_first too early) is not a legal stream and raises.
    """
    samples = []
    current = None
    for first, data in beats:
        if len(samples) == ping_len + 1:
            break
        if first:
            if current is not None and len(current) < ELEMENTS:
                raise ValueError("in_first before element 47 of sample %d" % len(samples))
            current = []
        if current is None or len(current) >= ELEMENTS:
            continue
        current.append(data & 0xFFFFFFFF)
        if len(current) == ELEMENTS:
            samples.append(current)
    return samples


# Delay generator

def element_position(e):
    return 2 * e - 47


def zone(m):
    return (m & 0xFFF) >> ZONE_SHIFT


def tau(e, b, m, geo, d0):
    v = element_position(e)
    steer = signed(geo[b], 16)
    focus = signed(geo[64 + b], 16)
    rho = geo[128 + zone(m)] & 0xFFFF
    product = (focus * rho) >> 8
    value = steer * v * 4 + ((product * v * v) >> 7) + signed(d0, 16) * 256
    assert fits(product, 24) and fits(value, 30)
    return value


def delay(e, b, m, geo, d0, kappa):
    value = tau(e, b, m, geo, d0)
    coarse_raw = value >> 16
    clip = coarse_raw < 0 or coarse_raw > COARSE_MAX
    coarse = min(max(coarse_raw, 0), COARSE_MAX)
    phase = ((value * (kappa & 0xFFFF)) >> 18) & 0x3FF
    return coarse, phase, clip


# Sum lanes and beam combine

def rotate(x_i, x_q, phase):
    c, s = phasor(phase)
    return x_i * c + x_q * s, x_q * c - x_i * s


def lane_sum(lane, b, m, written, geo, d0, kappa):
    """Sum of one lane for beam b at range m; written[n][e] is the apodized (I, Q) of sample n."""
    sum_i = 0
    sum_q = 0
    clip = False
    for j in range(LANE_ELEMENTS):
        e = LANE_ELEMENTS * lane + j
        coarse, phase, element_clip = delay(e, b, m, geo, d0, kappa)
        clip = clip or element_clip
        if m < coarse:
            continue
        x_i, x_q = written[m - coarse][e]
        r_i, r_q = rotate(x_i, x_q, phase)
        sum_i += r_i
        sum_q += r_q
    assert fits(sum_i, 33) and fits(sum_q, 33)
    return sum_i, sum_q, clip


def beam(lane_i, lane_q, beam_shift):
    shift = 11 + (beam_shift & 0xF)
    total_i = sum(lane_i)
    total_q = sum(lane_q)
    assert fits(total_i, 35) and fits(total_q, 35)
    half = 1 << (shift - 1)
    return sat16((total_i + half) >> shift), sat16((total_q + half) >> shift)


# Matched filter and peak

def replica_taps(rep, pulse, h):
    """The 16 (R_I, R_Q) taps of hypothesis h; rep is the list of replica tables."""
    taps = []
    for k in range(TAPS):
        word = rep[h >> 1][((pulse & 0xF) << 4) | k]
        half = (word >> 16) & 0xFFFF if h & 1 else word & 0xFFFF
        taps.append((signed(half >> 8, 8), signed(half, 8)))
    return taps


def matched_filter(history, taps):
    """history[k] is the beam sample at range m - 15 + k, zero before range 0."""
    y_i = 0
    y_q = 0
    for (b_i, b_q), (r_i, r_q) in zip(history, taps):
        y_i += b_i * r_i + b_q * r_q
        y_q += b_q * r_i - b_i * r_q
    assert fits(y_i, 29) and fits(y_q, 29)
    return y_i, y_q


def magnitude(y_i, y_q):
    a = y_i >> 8
    c = y_q >> 8
    return a * a + c * c


def peak(outputs, mag_shift):
    """outputs is the (y_i, y_q) of every hypothesis; returns (best, mag19)."""
    best = 0
    best_mag = -1
    for h, (y_i, y_q) in enumerate(outputs):
        mag = magnitude(y_i, y_q)
        if mag > best_mag:
            best = h
            best_mag = mag
    return best, min(best_mag >> (mag_shift & 0x1F), (1 << 19) - 1)


def make_record(m, b, best, mag19):
    return ((m & 0xFFF) << 28) | ((b & 0x3F) << 22) | ((best & 0x7) << 19) | (mag19 & 0x7FFFF)


def split_record(record):
    return (record >> 28) & 0xFFF, (record >> 22) & 0x3F, (record >> 19) & 0x7, record & 0x7FFFF


# Configuration

def _table():
    return [0] * 256


@dataclass
class Config:
    hyps: int = 4
    ping_len: int = 0
    beam_shift: int = 0
    mag_shift: int = 0
    d0: int = 0
    kappa: int = 0
    pulse: int = 0
    apod: list = field(default_factory=lambda: [APOD_ONE] * ELEMENTS)
    geo: list = field(default_factory=_table)
    rep: list = field(default_factory=lambda: [_table(), _table(), _table()])

    @property
    def scale(self):
        return ((self.mag_shift & 0x1F) << 8) | (self.beam_shift & 0xF)

    @property
    def samples(self):
        return self.ping_len + 1

    @property
    def rep_tables(self):
        return (self.hyps + 1) // 2

    def writes(self):
        """Register and table writes to make before arming, in load order."""
        words = [(ADDR_GEO + i, self.geo[i]) for i in range(256)]
        for table in range(self.rep_tables):
            words += [(ADDR_REP[table] + i, self.rep[table][i]) for i in range(256)]
        words += [(ADDR_APOD + e, self.apod[e] & 0xFFFF) for e in range(ELEMENTS)]
        words += [
            (ADDR_PING_LEN, self.ping_len & 0xFFF),
            (ADDR_SCALE, self.scale),
            (ADDR_D0, self.d0 & 0xFFFF),
            (ADDR_KAPPA, self.kappa & 0xFFFF),
            (ADDR_PULSE, self.pulse & 0xF),
        ]
        return [(addr, data & 0xFFFFFFFF) for addr, data in words]


# Register file

class Registers:
    """Access rules of the register port as seen by the host.

    Tables read as None after a core reset until written, because their contents are
    undefined then. Whether a ping is active is set by arm() and ended by end_ping().
    """

    def __init__(self, hyps=4):
        self.hyps = hyps
        self.tables = {}
        for base in (ADDR_GEO,) + ADDR_REP[:(hyps + 1) // 2]:
            self.tables[base] = [None] * 256
        self.reset_core()

    def reset_core(self):
        self.active = False
        self.busy = False
        self.overrun = False
        self.clip = False
        self.values = {addr: 0 for addr in REGISTER_MASKS}
        self.apod = [APOD_ONE] * ELEMENTS
        for table in self.tables.values():
            table[:] = [None] * 256

    def _table_of(self, addr):
        base = addr & 0xF00
        if base in self.tables:
            return self.tables[base], addr & 0xFF
        return None, 0

    def status(self):
        value = STATUS_ACTIVE if self.active else 0
        value |= STATUS_OVERRUN if self.overrun else 0
        value |= STATUS_CLIP if self.clip else 0
        value |= STATUS_BUSY if self.busy else 0
        return value

    def read(self, addr):
        """Returns (rdata, error)."""
        table, index = self._table_of(addr)
        if addr == ADDR_ID:
            return ID_BASE + self.hyps, False
        if addr == ADDR_CTRL:
            return int(self.active), False
        if addr == ADDR_STATUS:
            return self.status(), False
        if addr in REGISTER_MASKS:
            return self.values[addr], False
        if ADDR_APOD <= addr < ADDR_APOD + ELEMENTS:
            return self.apod[addr - ADDR_APOD], False
        if table is not None:
            return table[index], False
        return 0, True

    def write(self, addr, data):
        """Returns error; a write that errs changes nothing."""
        data &= 0xFFFFFFFF
        table, index = self._table_of(addr)
        if addr == ADDR_STATUS:
            if data & STATUS_OVERRUN:
                self.overrun = False
            if data & STATUS_CLIP:
                self.clip = False
            return False
        known = (addr == ADDR_CTRL or addr in REGISTER_MASKS or table is not None
                 or ADDR_APOD <= addr < ADDR_APOD + ELEMENTS)
        if not known or self.active:
            return True
        if addr == ADDR_CTRL:
            if data & 1:
                self.arm()
        elif addr in REGISTER_MASKS:
            self.values[addr] = data & REGISTER_MASKS[addr]
        elif table is not None:
            table[index] = data
        else:
            self.apod[addr - ADDR_APOD] = data & 0xFFFF
        return False

    def arm(self):
        self.active = True

    def end_ping(self, status):
        self.active = False
        self.overrun = self.overrun or status.overrun
        self.clip = self.clip or status.clip

    def config(self):
        """The Config that an arm would use; raises if a table word is still undefined."""
        scale = self.values[ADDR_SCALE]
        config = Config(
            hyps=self.hyps,
            ping_len=self.values[ADDR_PING_LEN],
            beam_shift=scale & 0xF,
            mag_shift=(scale >> 8) & 0x1F,
            d0=self.values[ADDR_D0],
            kappa=self.values[ADDR_KAPPA],
            pulse=self.values[ADDR_PULSE],
            apod=list(self.apod),
        )
        for base, table in self.tables.items():
            if None in table:
                raise ValueError("table at 0x%03X not loaded since the last core reset" % base)
            if base == ADDR_GEO:
                config.geo = list(table)
            else:
                config.rep[ADDR_REP.index(base)] = list(table)
        return config


def config_from_writes(writes, hyps=4):
    registers = Registers(hyps)
    for addr, data in writes:
        if registers.write(addr, data):
            raise ValueError("write to 0x%03X is refused" % addr)
    return registers.config()


# Ping

@dataclass
class PingStatus:
    clip: bool = False
    overrun: bool = False
    clip_samples: list = field(default_factory=list)


@dataclass
class PingTrace:
    lanes: list = field(default_factory=list)
    beams: list = field(default_factory=list)
    outputs: list = field(default_factory=list)


def run_ping(config, samples, trace=None):
    """Records of one complete ping and its status.

    samples[m][e] is the in_data word of element e at range sample m, for m = 0 .. PING_LEN.
    No record depends on anything before the ping, so every ping is modelled on its own.
    With a PingTrace, the lane sums, beam samples and filter outputs are kept per (m, b).
    """
    if isinstance(config, list):
        config = config_from_writes(config)
    if len(samples) < config.samples:
        raise ValueError("ping needs %d samples, got %d" % (config.samples, len(samples)))

    taps = [replica_taps(config.rep, config.pulse, h) for h in range(config.hyps)]
    written = []
    history = [[(0, 0)] * (TAPS - 1) for _ in range(BEAMS)]
    records = []
    status = PingStatus()

    for m in range(config.samples):
        words = samples[m]
        written.append([apodize_word(words[e], config.apod[e]) for e in range(ELEMENTS)])
        sample_clip = False

        for b in range(BEAMS):
            lane_i = []
            lane_q = []
            for lane in range(LANES):
                sum_i, sum_q, clip = lane_sum(lane, b, m, written, config.geo, config.d0, config.kappa)
                lane_i.append(sum_i)
                lane_q.append(sum_q)
                sample_clip = sample_clip or clip
            sample = beam(lane_i, lane_q, config.beam_shift)
            history[b].append(sample)
            window = history[b][-TAPS:]
            outputs = [matched_filter(window, taps[h]) for h in range(config.hyps)]
            best, mag19 = peak(outputs, config.mag_shift)
            records.append(make_record(m, b, best, mag19))
            if trace is not None:
                trace.lanes.append((lane_i, lane_q))
                trace.beams.append(sample)
                trace.outputs.append(outputs)

        if sample_clip:
            status.clip_samples.append(m)

    status.clip = bool(status.clip_samples)
    return records, status


# Overrun abort

def abort_record_limit(abort_sample):
    """Most records that an aborted ping can deliver.

    abort_sample is the index of the sample whose in_first found the lag at 3. Samples
    abort_sample - 3 .. abort_sample - 1 were complete but never started, so only records of
    earlier range samples can have entered the FIFO.
    """
    return BEAMS * max(abort_sample - MAX_LAG, 0)


def check_aborted_ping(delivered, full_records, abort_sample):
    """An aborted ping delivers a prefix of its full records, and nothing else."""
    count = len(delivered)
    return count <= abort_record_limit(abort_sample) and list(delivered) == list(full_records[:count])


def aborted_clip_bounds(status, delivered_count, abort_sample):
    """(must, may): STATUS.clip after an abort is 1 if must, and may be 1 only if may."""
    finished = delivered_count // BEAMS
    started = abort_sample - MAX_LAG
    must = any(m < finished for m in status.clip_samples)
    may = any(m < started for m in status.clip_samples)
    return must, may


# Case files

def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                words.append(int(text, 16))
    return words


def load_case(folder):
    """(config, samples, expected records, counts) of a case folder written by model/gen_cases.py."""
    counts = read_hex(folder + "/counts.hex")
    writes = [(word >> 32, word & 0xFFFFFFFF) for word in read_hex(folder + "/config.hex")]
    config = config_from_writes(writes, counts[4])
    words = read_hex(folder + "/samples.hex")
    samples = [words[i:i + ELEMENTS] for i in range(0, len(words), ELEMENTS)]
    return config, samples, read_hex(folder + "/expect.hex"), counts


def main(arguments):
    for row in range(0, 256, 16):
        print("T[%3d..%3d] " % (row, row + 15) + " ".join("%4d" % value for value in PHASOR[row:row + 16]))
    failed = False
    for folder in arguments:
        config, samples, expected, counts = load_case(folder)
        records, status = run_ping(config, samples)
        agree = records == expected and int(status.clip) == counts[3] and counts[2] == len(records)
        failed = failed or not agree
        print("%s: %d records, clip %d, %s" % (folder, len(records), status.clip, "agrees" if agree else "DIFFERS"))
    return 1 if failed else 0


if __name__ == "__main__":
    import sys
    sys.exit(main(sys.argv[1:]))
