import math

import numpy as np

from arith import round_half_away, sat_array, signed_array


def default_table():
    words = []
    for t in range(256):
        cosine = round_half_away(32767 * math.cos(2 * math.pi * t / 1024))
        sine = round_half_away(32767 * math.sin(2 * math.pi * t / 1024))
        words.append(((sine & 0xFFFF) << 16) | (cosine & 0xFFFF))
    return words


def rotation(count, frequency, table):
    words = np.asarray(table, dtype=np.int64)
    phase = (np.arange(count, dtype=np.int64) * (frequency & 0xFFFFFFFF)) & 0xFFFFFFFF
    quadrant = phase >> 30
    entry = words[(phase >> 22) & 0xFF]
    table_cos = signed_array(entry & 0xFFFF, 16)
    table_sin = signed_array(entry >> 16, 16)
    cosine = np.choose(quadrant, [table_cos, -table_sin, -table_cos, table_sin])
    sine = np.choose(quadrant, [table_sin, table_cos, -table_sin, -table_cos])
    return cosine, sine


def correct(sample_i, sample_q, frequency, table):
    cosine, sine = rotation(len(sample_i), frequency, table)
    sample_i = np.asarray(sample_i, dtype=np.int64)
    sample_q = np.asarray(sample_q, dtype=np.int64)
    real = sat_array((sample_i * cosine + sample_q * sine + (1 << 14)) >> 15, 14)
    imag = sat_array((sample_q * cosine - sample_i * sine + (1 << 14)) >> 15, 14)
    return real, imag
