import sys
from pathlib import Path

import numpy as np

import burst_signal
from timing_loop import cost, round10

OUTPUT = Path(__file__).resolve().parent.parent / "doc" / "scurve.csv"
PERIOD_CHIPS = 1024
STEPS = 16
SPACINGS = (0.5, 1.0)


def periodic_chips(seed):
    chips = np.random.default_rng(seed).choice([-1, 1], PERIOD_CHIPS)
    if int(chips.sum()) % 4:
        chips[-1] = -chips[-1]
    return chips


def soft_values(chips, times):
    reach = 2 * burst_signal.PULSE_REACH
    extended = np.concatenate((chips[-reach:], chips, chips[:reach]))
    phase = burst_signal.gmsk_phase(extended, np.asarray(times) + reach)
    values = burst_signal.SAMPLE_AMPLITUDE * np.exp(1j * phase)
    return [(round10(int(v)), round10(int(w))) for v, w in zip(np.round(values.real), np.round(values.imag))]


def mean_error(chips, offset, spacing):
    centres = np.arange(PERIOD_CHIPS) + 1.0 + offset
    early = soft_values(chips, centres - spacing / 2)
    late = soft_values(chips, centres + spacing / 2)
    errors = [cost(late[k], late[k - 2]) - cost(early[k], early[k - 2]) for k in range(PERIOD_CHIPS)]
    return float(np.mean(errors))


def curve(seed=7):
    chips = periodic_chips(seed)
    rows = []
    for step in range(-STEPS, STEPS + 1):
        offset = step / (2 * STEPS)
        rows.append((offset, *[mean_error(chips, offset, spacing) for spacing in SPACINGS]))
    return rows


def write(rows, path=OUTPUT):
    lines = ["offset_chips,error_half_chip,error_one_chip"]
    lines += [f"{offset:.5f},{half:.3f},{whole:.3f}" for offset, half, whole in rows]
    path.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    write(curve())
    sys.exit(0)
