import math
import sys
from dataclasses import dataclass, field, replace
from pathlib import Path

import numpy as np

import brx_model
import burst_signal
import lane
import mixer
import sequencer

CASES_DIRECTORY = Path(__file__).resolve().parent.parent / "tests" / "cases"

TEMPLATE_PHASE = 2
NOMINAL_PHASE = 0x800000
QUARTER_CHIP = 0x400000
NOMINAL_STEP = 0x400000
PEAK_OFFSET = 4 * (burst_signal.SYNC_CHIPS - 1) + TEMPLATE_PHASE
AGE_MARGIN = 1700
EXPIRY_MARGIN = 100
SPIKE_LEVEL = 7


@dataclass
class BurstPlan:
    offset_khz: float
    idle: int = 64
    gap: int = None
    ppm: float = 0.0
    fraction: float = 0.0
    spike: tuple = None


@dataclass
class CaseSpec:
    name: str
    seed: int
    snr_db: float
    burst_chips: int
    bursts: list
    gap_chips: int = 0
    clock_select: int = 0
    timing_phase: int = NOMINAL_PHASE
    timing_step: int = NOMINAL_STEP
    data_chips: int = None
    lead_chips: int = burst_signal.LEAD_CHIPS
    tail: int = 128
    exact_peaks: bool = False
    restart: list = None
    expired: tuple = ()
    dropped: tuple = ()


@dataclass
class Case:
    spec: CaseSpec
    config: brx_model.Config
    sample_i: np.ndarray
    sample_q: np.ndarray
    bursts: list
    peaks: list
    spikes: list = field(default_factory=list)
    restart: "Case" = None

    @property
    def sample_rate(self):
        return burst_signal.SAMPLE_RATE[self.spec.clock_select]


CASES = [
    CaseSpec("workload_wb", 11, 15.0, 400, [
        BurstPlan(40.0, idle=400, fraction=0.25, ppm=20.0),
        BurstPlan(-40.0, idle=32, fraction=0.6, ppm=-20.0),
        BurstPlan(150.0, idle=32, fraction=0.1),
        BurstPlan(-150.0, idle=32, fraction=0.85, ppm=50.0),
    ]),
    CaseSpec("narrowband", 13, 15.0, 320, [
        BurstPlan(90.0, idle=400, fraction=0.4),
        BurstPlan(-90.0, idle=64, fraction=0.7),
        BurstPlan(10.0, idle=64, gap=2),
    ], clock_select=1),
    CaseSpec("timing_early", 14, 20.0, 520, [
        BurstPlan(25.0, idle=400, ppm=100.0),
        BurstPlan(-60.0, idle=64, ppm=-100.0),
    ], gap_chips=4, timing_phase=NOMINAL_PHASE - QUARTER_CHIP, exact_peaks=True),
    CaseSpec("timing_late", 13, 20.0, 520, [
        BurstPlan(-25.0, idle=400, ppm=-100.0),
        BurstPlan(60.0, idle=64, ppm=100.0),
    ], gap_chips=8, timing_phase=NOMINAL_PHASE + QUARTER_CHIP, exact_peaks=True),
    CaseSpec("timing_fast", 19, 20.0, 240, [
        BurstPlan(-45.0, idle=400),
    ], timing_step=0x440000),
    CaseSpec("noise_spikes", 15, 15.0, 300, [
        BurstPlan(30.0, idle=400, spike=("samples", 8)),
        BurstPlan(-60.0, idle=128, spike=("samples", 12)),
        BurstPlan(100.0, idle=256, spike=("samples", 100)),
        BurstPlan(20.0, idle=600, spike=("periods", 1)),
    ]),
    CaseSpec("gap_smallest", 16, 20.0, 300, [
        BurstPlan(60.0, idle=400),
        BurstPlan(-60.0, idle=64, gap=2),
    ]),
    CaseSpec("gap_largest", 17, 20.0, 300, [
        BurstPlan(0.0, idle=400, gap=12),
        BurstPlan(50.0, idle=64, gap=14),
        BurstPlan(-50.0, idle=64, gap=16),
        BurstPlan(20.0, idle=64, gap=14),
    ], gap_chips=14),
    CaseSpec("queue_depth", 18, 20.0, 8, [
        BurstPlan(70.0, idle=400),
        BurstPlan(-30.0, idle=4),
        BurstPlan(120.0, idle=4),
        BurstPlan(-100.0, idle=4),
        BurstPlan(40.0, idle=4),
    ], data_chips=4, tail=16),
    CaseSpec("queue_fill", 21, None, 1, [
        BurstPlan(35.0, idle=300),
        BurstPlan(-70.0, idle=43),
        BurstPlan(105.0, idle=53),
        BurstPlan(-140.0, idle=35),
        BurstPlan(10.0, idle=34, fraction=0.75),
        BurstPlan(-45.0, idle=28),
        BurstPlan(80.0, idle=39),
        BurstPlan(-115.0, idle=41),
        BurstPlan(150.0, idle=53),
        BurstPlan(-20.0, idle=53),
        BurstPlan(55.0, idle=52),
        BurstPlan(-90.0, idle=50),
        BurstPlan(125.0, idle=46),
        BurstPlan(-5.0, idle=50),
    ], data_chips=4, lead_chips=4, tail=646, exact_peaks=True),
    CaseSpec("early_burst", 20, 20.0, 240, [
        BurstPlan(-35.0, idle=1040),
    ], restart=[
        BurstPlan(55.0, idle=-32, fraction=0.5),
        BurstPlan(-80.0, idle=64),
    ]),
    CaseSpec("queue_drop", 22, 20.0, 530, [
        BurstPlan(-50.0, idle=400),
        BurstPlan(95.0, idle=4),
        BurstPlan(-120.0, idle=4),
        BurstPlan(30.0, idle=4),
    ], data_chips=4, tail=1200, expired=(1,), dropped=(3,)),
]


def base_config(spec):
    return brx_model.Config(
        templates=[burst_signal.template_words(sync) for sync in burst_signal.SYNC_SEQUENCES[:brx_model.LANES]],
        table=mixer.default_table(),
        gap_chips=spec.gap_chips,
        template_phase=(TEMPLATE_PHASE,) * brx_model.LANES,
        burst_chips=spec.burst_chips,
        timing_phase=spec.timing_phase,
        timing_step=spec.timing_step,
        clock_select=spec.clock_select,
    )


def place_bursts(spec, rng):
    bursts = []
    cursor = 0.0
    for plan in spec.bursts:
        gap = spec.gap_chips if plan.gap is None else plan.gap
        data_chips = spec.data_chips or max(16, spec.burst_chips - 120 - gap)
        chips = burst_signal.build_chips(rng, burst_signal.SYNC_SEQUENCES[0], gap, data_chips, spec.lead_chips)
        start = math.floor(cursor) + plan.idle + plan.fraction
        burst = burst_signal.Burst(0, 1e3 * plan.offset_khz, gap, data_chips, start, plan.ppm,
                                   phase=rng.uniform(0.0, 2.0 * math.pi), chips=chips, sync_index=spec.lead_chips)
        bursts.append(burst)
        cursor = start + burst.length
    return bursts, int(math.ceil(cursor)) + spec.tail


def expected_peak(burst):
    return int(round(burst.axis_time(burst.sync_index))) + PEAK_OFFSET


def local_correlation(signal, pulses, reference, first, last):
    low = first - 4 * burst_signal.SYNC_CHIPS - 8
    local = signal[low:last + 1].copy()
    for position, values in pulses:
        local[position - low:position - low + len(values)] += values
    sample_i, sample_q = burst_signal.quantize(local)
    real, imag, magnitude = lane.correlate(sample_i, sample_q, reference)
    return low, real, imag, magnitude


def spike_candidates(kind):
    for length in range(18, 49):
        if kind == "samples":
            for first in range(0, burst_signal.SYNC_CHIPS - length + 1):
                yield list(range(first, first + length))
        else:
            yield list(range(burst_signal.SYNC_CHIPS - length, burst_signal.SYNC_CHIPS))


def design_spike(config, signal, burst, plan):
    kind, value = plan.spike
    peak = expected_peak(burst)
    ahead = value if kind == "samples" else value * (256 + 4 * config.gap_chips)
    crossing = peak - ahead
    reference = lane.sign_reference(config.templates[burst.lane], config.template_phase[burst.lane])
    low, real, imag, magnitude = local_correlation(signal, [], reference, crossing, peak)
    clean = complex(real[peak - low], imag[peak - low])
    best = None
    for chips in spike_candidates(kind):
        pulse = burst_signal.crossing_pulse(reference, crossing, SPIKE_LEVEL, chips)
        low, real, imag, magnitude = local_correlation(signal, [pulse], reference, crossing, peak)
        level = magnitude[crossing - low]
        if not 1.1 * config.threshold <= level <= 1.5 * config.threshold:
            continue
        if magnitude[crossing - low - 12:crossing - low].max() >= config.threshold:
            continue
        if kind == "periods" and magnitude[peak - low] <= 1.2 * (level << config.ratio):
            continue
        score = abs(complex(real[peak - low], imag[peak - low]) - clean)
        if best is None or score < best[0]:
            best = (score, pulse, level)
    if best is None:
        raise ValueError(f"no spike crosses at sample {crossing}")
    return best[1], crossing, int(best[2])


def build_case(spec, rng=None):
    if rng is None:
        rng = np.random.default_rng(spec.seed)
    config = base_config(spec)
    bursts, length = place_bursts(spec, rng)
    sample_rate = burst_signal.SAMPLE_RATE[spec.clock_select]
    signal = burst_signal.synthesize(length, bursts, sample_rate)
    if spec.snr_db is not None:
        signal += burst_signal.noise(length, spec.snr_db, rng)
    pulses = []
    spikes = []
    for burst, plan in zip(bursts, spec.bursts):
        if plan.spike is not None:
            pulse, crossing, level = design_spike(config, signal, burst, plan)
            pulses.append(pulse)
            spikes.append((plan.spike, crossing, level))
    sample_i, sample_q = burst_signal.quantize(signal, pulses)
    case = Case(spec, config, sample_i, sample_q, bursts, [expected_peak(b) for b in bursts], spikes)
    if spec.restart:
        case.restart = build_case(replace(spec, bursts=spec.restart, restart=None), rng)
    return case


def validate(case, result):
    problems = []
    if len(result.descriptors) != len(case.bursts):
        problems.append(f"{len(result.descriptors)} pairs found, {len(case.bursts)} bursts sent")
    tolerance = 0 if case.spec.exact_peaks else 1
    for index, (descriptor, peak) in enumerate(zip(result.descriptors, case.peaks)):
        if abs(descriptor.pair.first.sample - peak) > tolerance:
            problems.append(f"peak at {descriptor.pair.first.sample}, expected {peak}")
        if descriptor.dropped != (index in case.spec.dropped):
            problems.append(f"burst at {peak} dropped {descriptor.dropped}, planned {not descriptor.dropped}")
        elif descriptor.dropped:
            problems += drop_problems(result.descriptors[:index], descriptor, peak)
        elif index in case.spec.expired:
            if descriptor.wait_age < sequencer.AGE_LIMIT + EXPIRY_MARGIN:
                problems.append(f"burst at {peak} expires with an age of only {descriptor.wait_age}")
        elif descriptor.expired or max(descriptor.wait_age, descriptor.replay_age) >= AGE_MARGIN:
            problems.append(f"burst at {peak} too close to expiry")
    if len(case.sample_i) > 12000:
        problems.append(f"{len(case.sample_i)} samples")
    return problems


# a planned drop must not hinge on the cycle at which the queue frees an entry
def drop_problems(earlier, descriptor, peak):
    waiting = [d.begin for d in earlier if not d.dropped and d.begin > descriptor.ready]
    if len(waiting) < sequencer.QUEUE_DEPTH or min(waiting) - descriptor.ready < EXPIRY_MARGIN:
        return [f"burst at {peak} dropped too close to a replay start"]
    return []


# The bursts after the restart are run again over a buffer of zeros. Only
# the first burst's chips may change, and its lead-in chips must.
def stale_word_problems(case, later):
    problems = []
    if len(case.sample_i) < sequencer.BUFFER_WORDS:
        problems.append(f"first run of {len(case.sample_i)} samples leaves buffer words unwritten")
    found = [d for d in later.descriptors if not d.dropped]
    if not found or found[0].start >= 0:
        problems.append("no burst of the second run replays words of the first")
        return problems
    words = sequencer.buffer_after(case.sample_i, case.sample_q)
    zeros = sequencer.BufferWords(0 * words.sample_i, 0 * words.sample_q, words.written)
    other = brx_model.run(case.restart.config, case.restart.sample_i, case.restart.sample_q, zeros)
    beats = [beat.word() for beat in later.beats]
    other_beats = [beat.word() for beat in other.beats]
    first_burst = len(found[0].strobes)
    if len(beats) != len(other_beats):
        problems.append(f"{len(beats)} beats over the first run's words, {len(other_beats)} over zeros")
        return problems
    if [beat >> 20 for beat in beats] != [beat >> 20 for beat in other_beats]:
        problems.append("flags or Doppler words depend on the words before the run")
    if beats[first_burst:] != other_beats[first_burst:]:
        problems.append("a later burst depends on the words before the run")
    if beats[:4] == other_beats[:4]:
        problems.append("the lead-in chips do not carry the words before the run")
    return problems


def hex_lines(values, digits):
    return "".join(f"{value & ((1 << (4 * digits)) - 1):0{digits}x}\n" for value in values)


def write_case(runs, results, directory):
    directory.mkdir(parents=True, exist_ok=True)
    config = runs[0].config
    registers = config.registers()
    samples = [(int(q) & 0xFFF) << 12 | (int(i) & 0xFFF)
               for case in runs for i, q in zip(case.sample_i, case.sample_q)]
    beats = [beat for result in results for beat in result.beats]
    counts = brx_model.case_counts(results, [len(case.sample_i) for case in runs], len(registers))
    (directory / "regs.hex").write_text(hex_lines([address << 32 | data for address, data in registers], 12))
    (directory / "table.hex").write_text(hex_lines(config.table, 8))
    for k, template in enumerate(config.templates):
        (directory / f"template{k}.hex").write_text(hex_lines(template, 8))
    (directory / "samples.hex").write_text(hex_lines(samples, 6))
    (directory / "expected.hex").write_text(hex_lines([beat.word() for beat in beats], 14))
    (directory / "counts.hex").write_text(hex_lines(counts, 8))


def summary(case, result):
    rows = []
    for descriptor, burst in zip([d for d in result.descriptors if not d.dropped], case.bursts):
        pair = descriptor.pair
        rows.append(f"    lane {pair.first.lane}  n1 {pair.first.sample:5d}  spacing {pair.second.sample - pair.first.sample}"
                    f"  F {descriptor.frequency * case.sample_rate / 2 ** 32 / 1e3:8.2f} kHz"
                    f"  (sent {burst.offset_hz / 1e3:7.2f})")
    return rows


def main():
    failed = False
    for spec in CASES:
        case = build_case(spec)
        runs = [case] if case.restart is None else [case, case.restart]
        results = brx_model.run_restarted(case.config, [(run.sample_i, run.sample_q) for run in runs])
        problems = []
        for run, result in zip(runs, results):
            problems += validate(run, result)
        if case.restart is not None:
            problems += stale_word_problems(case, results[1])
        write_case(runs, results, CASES_DIRECTORY / spec.name)
        for run, result in zip(runs, results):
            print(f"{spec.name}: {len(run.sample_i)} samples, {len(result.beats)} beats, "
                  f"{result.burst_count} bursts, {result.false_alarm_count} false alarms")
            print("\n".join(summary(run, result)))
        for problem in problems:
            print(f"    error: {problem}")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
