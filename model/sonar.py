"""Array geometry, pulses and echoes used to build tables and element data for the model."""

import cmath
import math
from dataclasses import dataclass, field

from katsura_model import BEAMS, ELEMENTS, TAPS, ZONE_SHIFT, element_position, saturate

SOUND_SPEED = 1500.0
SAMPLE_RATE = 62500.0


def uniform_angles(limit_degrees=45.0):
    return [math.radians(-limit_degrees + 2.0 * limit_degrees * b / (BEAMS - 1)) for b in range(BEAMS)]


def to_fixed(value, fraction_bits, bits, unsigned=False):
    scaled = round(value * (1 << fraction_bits))
    if unsigned:
        return min(max(scaled, 0), (1 << bits) - 1)
    return saturate(scaled, bits)


@dataclass
class ArrayGeometry:
    """A line array of 48 elements steered to 64 beams and focused on range.

    Sample m of a beam holds the echo from range range_start + c (m - d0) / (2 fs), so the
    inverse range of each zone follows from where the receive window starts. A pitch of
    zero means half a wavelength at the carrier.
    """

    kappa: float = 2.0
    pitch: float = 0.0
    range_start: float = 2.0
    d0: float = 6.0
    angles: list = field(default_factory=uniform_angles)
    range_ref: float = 0.0
    range_near: float = 0.3

    def __post_init__(self):
        if self.pitch == 0.0:
            self.pitch = SOUND_SPEED / (self.kappa * SAMPLE_RATE) / 2.0
        if self.range_ref == 0.0:
            # Balances the rounding of F_b (Q1.15) against that of rho_z (Q0.16) at the near range.
            self.range_ref = math.sqrt(self.range_near * self.focus_scale / 2.0)

    @property
    def focus_scale(self):
        half_pitch = self.pitch / 2.0
        return half_pitch * half_pitch * SAMPLE_RATE / (2.0 * SOUND_SPEED)

    def x(self, e):
        return element_position(e) * self.pitch / 2.0

    def range_at(self, m):
        return self.range_start + SOUND_SPEED * (m - self.d0) / (2.0 * SAMPLE_RATE)

    # Delays in samples

    def steer(self, b):
        return self.pitch / 2.0 * math.sin(self.angles[b]) * SAMPLE_RATE / SOUND_SPEED

    def focus(self, b):
        return -self.focus_scale * math.cos(self.angles[b]) ** 2 / self.range_ref

    def zone_rho(self, z):
        near = max(self.range_at(z << ZONE_SHIFT), self.range_near)
        far = max(self.range_at(((z + 1) << ZONE_SHIFT) - 1), self.range_near)
        return self.range_ref * (1.0 / near + 1.0 / far) / 2.0

    def exact_tau(self, e, b, r):
        x = self.x(e)
        theta = self.angles[b]
        path = math.sqrt(r * r - 2.0 * r * x * math.sin(theta) + x * x)
        return self.d0 - (path - r) * SAMPLE_RATE / SOUND_SPEED

    def parabolic_tau(self, e, b, r):
        x = self.x(e)
        theta = self.angles[b]
        return self.d0 + (x * math.sin(theta) - x * x * math.cos(theta) ** 2 / (2.0 * r)) * SAMPLE_RATE / SOUND_SPEED

    # Register and table values

    @property
    def d0_register(self):
        return to_fixed(self.d0, 8, 16) & 0xFFFF

    @property
    def kappa_register(self):
        return to_fixed(self.kappa, 12, 16, unsigned=True)

    def table(self, upper=None):
        words = []
        for b in range(BEAMS):
            words.append(to_fixed(self.steer(b), 14, 16) & 0xFFFF)
        for b in range(BEAMS):
            words.append(to_fixed(self.focus(b), 15, 16) & 0xFFFF)
        for z in range(128):
            words.append(to_fixed(self.zone_rho(z), 16, 16, unsigned=True))
        if upper is not None:
            words = [word | ((upper[i] & 0xFFFF) << 16) for i, word in enumerate(words)]
        return words


# Pulses and replicas

def pulse_sweep(pulse_type):
    """Swept bandwidth in cycles per sample; types 8 to 15 sweep down."""
    width = 0.30 + 0.05 * (pulse_type % 8)
    return width if pulse_type < 8 else -width


def lfm(pulse_type, t):
    """Baseband LFM pulse of 16 samples, with raised-cosine edges of three samples."""
    if t < 0.0 or t >= TAPS:
        return 0j
    edge = 3.0
    if t < edge:
        taper = 0.5 - 0.5 * math.cos(math.pi * (t + 0.5) / edge)
    elif t > TAPS - edge:
        taper = 0.5 - 0.5 * math.cos(math.pi * (TAPS - t + 0.5) / edge)
    else:
        taper = 1.0
    centred = t - (TAPS - 1) / 2.0
    return taper * cmath.exp(1j * math.pi * pulse_sweep(pulse_type) / TAPS * centred * centred)


def doppler_shift(h, hyps):
    """Doppler shift of hypothesis h in cycles per sample, one filter width apart."""
    return (h - (hyps - 1) / 2.0) / TAPS


def replica(pulse_type, shift, amplitude=120.0):
    # The Doppler phase is taken from the pulse centre. From tap 0 every hypothesis would share
    # its first tap, and a replica word would hold two equal halves.
    taps = []
    for k in range(TAPS):
        centred = k - (TAPS - 1) / 2.0
        value = amplitude * lfm(pulse_type, k) * cmath.exp(2j * math.pi * shift * centred)
        taps.append((saturate(round(value.real), 8), saturate(round(value.imag), 8)))
    return taps


def replica_half(tap):
    return ((tap[0] & 0xFF) << 8) | (tap[1] & 0xFF)


def replica_tables(hyps, taps_of, filler):
    """Replica tables, taps_of(pulse, h) giving 16 (R_I, R_Q); unused halves get filler words."""
    tables = []
    for table in range((hyps + 1) // 2):
        words = []
        for index in range(256):
            pulse_type = index >> 4
            k = index & 15
            halves = []
            for h in (2 * table, 2 * table + 1):
                halves.append(replica_half(taps_of(pulse_type, h)[k]) if h < hyps else filler() & 0xFFFF)
            words.append(halves[0] | (halves[1] << 16))
        tables.append(words)
    return tables


# Element data

@dataclass
class Echo:
    range: float
    angle: float
    amplitude: float
    doppler: float = 0.0
    phase: float = 0.0


def arrival(geometry, echo, e):
    """Arrival of the pulse start at element e, in samples from the start of the receive window."""
    x = geometry.x(e)
    back = math.sqrt(echo.range ** 2 - 2.0 * echo.range * x * math.sin(echo.angle) + x * x)
    return (echo.range + back - 2.0 * geometry.range_start) * SAMPLE_RATE / SOUND_SPEED


def element_data(geometry, pulse_type, echoes, count, noise, rng):
    """in_data words of count samples; samples[m][e]."""
    samples = []
    arrivals = [[arrival(geometry, echo, e) for e in range(ELEMENTS)] for echo in echoes]
    for m in range(count):
        words = []
        for e in range(ELEMENTS):
            value = complex(rng.gauss(0.0, noise), rng.gauss(0.0, noise))
            for echo, times in zip(echoes, arrivals):
                t = m - times[e]
                if 0.0 <= t < TAPS:
                    carrier = cmath.exp(-2j * math.pi * geometry.kappa * times[e])
                    doppler = cmath.exp(2j * math.pi * echo.doppler * t)
                    value += echo.amplitude * lfm(pulse_type, t) * doppler * carrier * cmath.exp(1j * echo.phase)
            sample_i = saturate(round(value.real), 16)
            sample_q = saturate(round(value.imag), 16)
            words.append(((sample_i & 0xFFFF) << 16) | (sample_q & 0xFFFF))
        samples.append(words)
    return samples


def window(kind):
    """Apodization weights in Q1.15 with 0x8000 at the array centre."""
    weights = []
    for e in range(ELEMENTS):
        u = (e + 0.5) / ELEMENTS
        if kind == "hamming":
            value = 0.54 - 0.46 * math.cos(2.0 * math.pi * u)
        elif kind == "hann":
            value = 0.1 + 0.9 * (0.5 - 0.5 * math.cos(2.0 * math.pi * u))
        else:
            value = 1.0
        weights.append(value)
    top = max(weights)
    return [to_fixed(value / top, 15, 16, unsigned=True) for value in weights]
