import math
from dataclasses import dataclass, field

import numpy as np

BANDWIDTH_TIME = 0.3
SAMPLES_PER_CHIP = 4
SYNC_CHIPS = 64
TEMPLATE_AMPLITUDE = 30000
SAMPLE_AMPLITUDE = 1400
LEAD_CHIPS = 8
PULSE_REACH = 4

SAMPLE_RATE = {0: 82.0e6, 1: 49.152e6}

_erf = np.vectorize(math.erf, otypes=[float])


def lfsr_chips(seed, count):
    state = seed
    chips = []
    for _ in range(count):
        bit = (state ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
        state = (state >> 1) | (bit << 15)
        chips.append(1 - 2 * bit)
    return np.array(chips, dtype=np.int64)


# lane sync sequences, x^16 + x^14 + x^13 + x^11 + 1, bit 0 as +1
SYNC_SEEDS = (0x0034,)
SYNC_SEQUENCES = tuple(lfsr_chips(seed, SYNC_CHIPS) for seed in SYNC_SEEDS)


def _ramp_integral(x, sigma):
    cumulative = 0.5 * (1.0 + _erf(x / (sigma * math.sqrt(2.0))))
    density = np.exp(-0.5 * (x / sigma) ** 2) / math.sqrt(2.0 * math.pi)
    return x * cumulative + sigma * density


def phase_pulse(u):
    sigma = math.sqrt(math.log(2.0)) / (2.0 * math.pi * BANDWIDTH_TIME)
    return _ramp_integral(u + 0.5, sigma) - _ramp_integral(u - 0.5, sigma)


def gmsk_phase(chips, u):
    chips = np.asarray(chips, dtype=np.int64)
    u = np.asarray(u, dtype=float)
    count = len(chips)
    settled = np.concatenate(([0], np.cumsum(chips)))
    base = np.floor(u).astype(np.int64)
    low = np.clip(base - PULSE_REACH, 0, count)
    phase = 0.5 * math.pi * settled[low].astype(float)
    for offset in range(-PULSE_REACH, PULSE_REACH + 1):
        index = base + offset
        inside = (index >= low) & (index >= 0) & (index < count)
        safe = np.clip(index, 0, count - 1)
        phase += np.where(inside, 0.5 * math.pi * chips[safe] * phase_pulse(u - safe - 0.5), 0.0)
    return phase


def template_words(sync):
    u = np.arange(SYNC_CHIPS * SAMPLES_PER_CHIP) / SAMPLES_PER_CHIP
    phase = gmsk_phase(sync, u)
    t_i = np.round(TEMPLATE_AMPLITUDE * np.cos(phase)).astype(np.int64)
    t_q = np.round(TEMPLATE_AMPLITUDE * np.sin(phase)).astype(np.int64)
    return [int(((q & 0xFFFF) << 16) | (i & 0xFFFF)) for i, q in zip(t_i, t_q)]


@dataclass
class Burst:
    lane: int
    offset_hz: float
    gap_chips: int
    data_chips: int
    start: float
    ppm: float = 0.0
    amplitude: float = SAMPLE_AMPLITUDE
    phase: float = 0.0
    chips: np.ndarray = field(default=None, repr=False)
    sync_index: int = LEAD_CHIPS

    @property
    def chip_period(self):
        return SAMPLES_PER_CHIP / (1.0 + 1e-6 * self.ppm)

    @property
    def length(self):
        return (len(self.chips) + 1) * self.chip_period

    def chip_time(self, index):
        return self.start + (np.asarray(index, dtype=float) + 1.0) * self.chip_period

    def axis_time(self, index):
        return self.start + np.asarray(index, dtype=float) * self.chip_period


def build_chips(rng, sync, gap_chips, data_chips, lead_chips=LEAD_CHIPS):
    lead = rng.choice([-1, 1], lead_chips)
    gap = rng.choice([-1, 1], gap_chips)

    # Both segments must start in the same phase state, or the peaks differ by a multiple of a quarter
    # turn. The sync chips sum to a multiple of four, so the gap must too, which an odd gap cannot.
    if gap_chips % 2 == 0 and gap_chips > 0 and int(gap.sum()) % 4 != 0:
        gap[-1] = -gap[-1]
    data = rng.choice([-1, 1], data_chips)
    return np.concatenate((lead, sync, gap, sync, data)).astype(np.int64)


def modulation_phase(burst, times):
    u = (np.asarray(times, dtype=float) - burst.start) / burst.chip_period
    return gmsk_phase(burst.chips, u)


def synthesize(length, bursts, sample_rate):
    n = np.arange(length, dtype=float)
    signal = np.zeros(length, dtype=complex)
    for burst in bursts:
        first = max(0, int(math.floor(burst.start)))
        last = min(length, int(math.ceil(burst.start + burst.length)))
        times = n[first:last]
        phase = modulation_phase(burst, times)
        phase += burst.phase + 2.0 * math.pi * burst.offset_hz * times / sample_rate
        signal[first:last] += burst.amplitude * np.exp(1j * phase)
    return signal


def noise(length, snr_db, rng):
    power = SAMPLE_AMPLITUDE ** 2 / 10.0 ** (snr_db / 10.0)
    values = rng.normal(0.0, math.sqrt(power / 2.0), (2, length))
    return values[0] + 1j * values[1]


def crossing_pulse(reference, crossing, level, chips):
    sign_i, sign_q = reference
    chips = np.asarray(chips)
    positions = crossing - SAMPLES_PER_CHIP * (SYNC_CHIPS - 1 - chips)
    values = 256.0 * level * (sign_i[chips] + 1j * sign_q[chips])
    pulse = np.zeros(SYNC_CHIPS * SAMPLES_PER_CHIP, dtype=complex)
    pulse[positions - positions[0]] = values
    return int(positions[0]), pulse[:positions[-1] - positions[0] + 1]


def quantize(signal, pulses=()):
    signal = signal.copy()
    for position, values in pulses:
        signal[position:position + len(values)] += values
    sample_i = np.clip(np.round(signal.real), -2048, 2047).astype(np.int64)
    sample_q = np.clip(np.round(signal.imag), -2048, 2047).astype(np.int64)
    return sample_i, sample_q
