import numpy as np

TAPS = 64
SPAN = 4 * (TAPS - 1)


def round4(values):
    return np.clip((np.asarray(values, dtype=np.int64) + 128) >> 8, -7, 7)


def taps(rounded, chip):
    offset = 4 * (TAPS - 1 - chip)
    padded = np.concatenate((np.zeros(SPAN, dtype=np.int64), rounded))
    return padded[SPAN - offset:SPAN - offset + len(rounded)]
