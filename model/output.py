from dataclasses import dataclass


@dataclass
class Beat:
    real: int
    imag: int
    doppler: int
    first: bool
    last: bool
    sync: bool
    error: bool

    def word(self):
        return ((int(self.error) << 55) | (int(self.sync) << 54) | (int(self.last) << 53) | (int(self.first) << 52)
                | ((self.doppler & 0xFFFFFFFF) << 20) | ((self.imag & 0x3FF) << 10) | (self.real & 0x3FF))


def in_sync(chip, gap_chips):
    return 4 <= chip < 68 or 68 + gap_chips <= chip < 132 + gap_chips


def burst_beats(chips, doppler, gap_chips):
    count = len(chips)
    return [Beat(real, imag, doppler, k == 0, k == count - 1, in_sync(k, gap_chips), False)
            for k, (real, imag) in enumerate(chips)]


def error_beat(doppler, first):
    return Beat(0, 0, doppler, first, True, False, True)
