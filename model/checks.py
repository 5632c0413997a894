import argparse
import math
import sys
from dataclasses import replace

import numpy as np

import brx_model
import burst_signal
import make_cases
import mixer
import scurve
import timing_loop

TIMING_LIMIT = 1.0 / 16
SETTLE_LIMIT = 320
FREQUENCY_LIMIT = 10e3
SLOPE_LIMIT = 10e3
SPREAD_SNRS = (10.0, 12.0, 15.0)
SPREAD_SEEDS = 6


def spec_named(name):
    return next(spec for spec in make_cases.CASES if spec.name == name)


def simulate(spec):
    case = make_cases.build_case(spec)
    result = brx_model.run(case.config, case.sample_i, case.sample_q)
    found = [d for d in result.descriptors if not d.dropped and not d.expired]
    return case, result, found


def matched(case, found):
    pairs = []
    for burst, peak in zip(case.bursts, case.peaks):
        hits = [d for d in found if abs(d.pair.first.sample - peak) <= 1]
        pairs.append((burst, hits[0] if hits else None))
    return pairs


def frequency_hz(case, descriptor):
    return descriptor.frequency * case.sample_rate / 2 ** 32


def residual_slope(case, burst, descriptor):
    gap = case.config.gap_chips
    chips = list(range(4, 68)) + list(range(68 + gap, 132 + gap))
    strobes = [descriptor.strobes[k] for k in chips]
    times = np.array([descriptor.start + s.step + s.mu / 256 for s in strobes])
    values = np.array([complex(*s.chip) for s in strobes])
    residual = np.unwrap(np.angle(values * np.exp(-1j * burst_signal.modulation_phase(burst, times))))
    slope = np.polyfit(times, residual, 1)[0]
    return slope / (2 * math.pi) * case.sample_rate


def timing_errors(burst, descriptor):
    times = np.array([descriptor.start + s.step + s.mu / 256 for s in descriptor.strobes])
    index = burst.sync_index - 4 + np.arange(len(times))
    return (times - burst.chip_time(index)) / burst.chip_period


def settle_chip(errors):
    outside = np.nonzero(np.abs(errors) > TIMING_LIMIT)[0]
    return int(outside[-1]) + 1 if len(outside) else 0


def check_doppler(rows):
    for name in ("workload_wb", "narrowband"):
        for snr in (None, 10.0):
            spec = spec_named(name)
            if snr is not None:
                spec = replace(spec, snr_db=snr)
            case, _, found = simulate(spec)
            for burst, descriptor in matched(case, found):
                if burst.gap_chips != case.config.gap_chips:
                    continue
                label = f"{name} {spec.snr_db:.0f} dB {burst.offset_hz / 1e3:+.0f} kHz"
                if descriptor is None:
                    rows.append(("R1", label, "burst lost", "found", False))
                    continue
                estimate = frequency_hz(case, descriptor)
                slope = residual_slope(case, burst, descriptor)
                good = (np.sign(estimate) == np.sign(burst.offset_hz)
                        and abs(estimate - burst.offset_hz) <= FREQUENCY_LIMIT and abs(slope) <= SLOPE_LIMIT)
                rows.append(("R1", label, f"F {estimate / 1e3:+8.2f} kHz, residual {slope / 1e3:+6.2f} kHz",
                             "sign, |F - f| and |residual| <= 10 kHz", good))


def check_timing(rows):
    for name in ("timing_early", "timing_late"):
        case, _, found = simulate(spec_named(name))
        for burst, descriptor in matched(case, found):
            label = f"{name} {burst.ppm:+.0f} ppm"
            if descriptor is None:
                rows.append(("R4", label, "burst lost", "found", False))
                continue
            errors = timing_errors(burst, descriptor)
            settle = settle_chip(errors)
            held = f"settled at chip {settle}" if settle < len(errors) else "never settled"
            rows.append(("R4", label, f"start {errors[0]:+.3f}, {held}, last 64 chips mean {np.mean(errors[-64:]):+.3f} "
                         f"rms {np.sqrt(np.mean(errors[-64:] ** 2)):.3f} chip",
                         f"within 1/16 chip from chip {SETTLE_LIMIT} to {len(errors)}", settle <= SETTLE_LIMIT))


def timing_spread(rows):
    for snr in SPREAD_SNRS:
        settles = []
        spreads = []
        skipped = 0
        for name in ("timing_early", "timing_late"):
            for seed in range(SPREAD_SEEDS):
                spec = replace(spec_named(name), snr_db=snr, seed=100 + seed)
                case, _, found = simulate(spec)
                for burst, descriptor in matched(case, found):
                    errors = timing_errors(burst, descriptor) if descriptor is not None else None
                    if errors is None or abs(abs(errors[0]) - 0.25) > 0.05:
                        skipped += 1
                        continue
                    settles.append(settle_chip(errors))
                    spreads.append(np.sqrt(np.mean(errors[SETTLE_LIMIT:] ** 2)))
        held = np.mean(np.array(settles) <= SETTLE_LIMIT)
        rows.append(("R4", f"{snr:.0f} dB, {len(settles)} bursts", f"settled by chip {SETTLE_LIMIT}: {100 * held:.0f}%, "
                     f"median chip {int(np.median(settles))}, rms after {SETTLE_LIMIT} {np.mean(spreads):.3f} chip "
                     f"({skipped} started off a quarter chip)", "open: limit of the plan's loop", None))


def check_spikes(rows):
    case, result, found = simulate(spec_named("noise_spikes"))
    period = 256 + 4 * case.config.gap_chips
    expected_alarms = []
    for (burst, descriptor), (spike, crossing, level) in zip(matched(case, found), case.spikes):
        kind, value = spike
        label = f"{value} samples ahead" if kind == "samples" else f"{value} sync period ahead"
        if kind == "periods":
            expected_alarms.append(crossing + period + 8)
        if descriptor is None:
            rows.append(("R6", label, "burst lost", "found", False))
            continue
        estimate = frequency_hz(case, descriptor)
        good = abs(estimate - burst.offset_hz) <= FREQUENCY_LIMIT
        rows.append(("R6", label, f"crossing {crossing} (M {level}), n1 {descriptor.pair.first.sample}, "
                     f"F {estimate / 1e3:+.2f} kHz for {burst.offset_hz / 1e3:+.0f}",
                     "found, |F - f| <= 10 kHz", good))
    good = result.false_alarms == expected_alarms
    rows.append(("R6", "false alarms", f"{result.false_alarms}", f"{expected_alarms}", good))


def check_scurve(rows):
    table = scurve.curve()
    scurve.write(table)
    offsets = np.array([row[0] for row in table])
    half = np.array([row[1] for row in table])
    whole = np.array([row[2] for row in table])
    inner = (np.abs(offsets) > 0) & (np.abs(offsets) < 0.5)
    centre = half[offsets == 0][0]
    good = (np.all(np.sign(half[inner]) == -np.sign(offsets[inner])) and abs(centre) < 0.05 * np.abs(half).max())
    rows.append(("R12", "half chip spacing", f"peak {np.abs(half).max():.1f}, at zero {centre:+.3f}",
                 "early gives err > 0, zero at the centre", good))
    rows.append(("R12", "one chip spacing", f"largest |mean| {np.abs(whole).max():.3f}", "zero", bool(np.all(whole == 0))))


def inject(fault):
    if fault == "mixer-sign":
        original = mixer.rotation

        def flipped(count, frequency, table):
            cosine, sine = original(count, frequency, table)
            return cosine, -sine

        mixer.rotation = flipped
    elif fault == "loop-sign":
        timing_loop.TimingLoop.step_word = lambda self, adjust: self.step_nominal + adjust


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fault", choices=["mixer-sign", "loop-sign"])
    parser.add_argument("--quick", action="store_true")
    arguments = parser.parse_args()
    inject(arguments.fault)

    rows = []
    check_doppler(rows)
    check_timing(rows)
    if not arguments.quick:
        timing_spread(rows)
    check_spikes(rows)
    check_scurve(rows)

    width = max(len(row[1]) for row in rows)
    failed = 0
    for finding, label, measured, limit, good in rows:
        verdict = "open" if good is None else ("pass" if good else "FAIL")
        failed += good is not None and not good
        print(f"{finding:4s} {label:{width}s}  {verdict:4s}  {measured}  [{limit}]")
    print(f"{failed} of {sum(row[4] is not None for row in rows)} checks failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
