import numpy as np

from arith import signed_array
from window import TAPS, round4, taps


def sign_reference(template, phase):
    words = np.asarray(template, dtype=np.int64)
    template_i = signed_array(words & 0xFFFF, 16)
    template_q = signed_array(words >> 16, 16)
    picks = 4 * np.arange(TAPS) + phase
    sign_i = np.where(template_i[picks] < 0, -1, 1)
    sign_q = np.where(template_q[picks] < 0, -1, 1)
    return sign_i, sign_q


def correlate(sample_i, sample_q, reference):
    sign_i, sign_q = reference
    rounded_i = round4(sample_i)
    rounded_q = round4(sample_q)
    real = np.zeros(len(rounded_i), dtype=np.int64)
    imag = np.zeros(len(rounded_i), dtype=np.int64)
    for chip in range(TAPS):
        tap_i = taps(rounded_i, chip)
        tap_q = taps(rounded_q, chip)
        real += sign_i[chip] * tap_i + sign_q[chip] * tap_q
        imag += sign_i[chip] * tap_q - sign_q[chip] * tap_i
    return real, imag, real * real + imag * imag
