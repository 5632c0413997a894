import numpy as np


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def sat_array(values, bits):
    return np.clip(values, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def signed_array(values, bits):
    values = np.asarray(values, dtype=np.int64) & ((1 << bits) - 1)
    return np.where(values >> (bits - 1), values - (1 << bits), values)


def round_half_away(value):
    return int(np.sign(value) * np.floor(abs(value) + 0.5))
