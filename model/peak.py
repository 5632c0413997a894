from dataclasses import dataclass

WINDOW_HALF = 8


@dataclass
class Peak:
    magnitude: int
    lane: int
    sample: int
    real: int
    imag: int


@dataclass
class Pair:
    first: Peak
    second: Peak
    closed: int
    starts: list


def best_lane(magnitudes, lanes, n):
    best = None
    for lane in lanes:
        if best is None or magnitudes[lane][n] > magnitudes[best][n]:
            best = lane
    return best


class PeakDetector:
    def __init__(self, threshold, gap_chips, ratio, lanes):
        self.threshold = threshold
        self.period = 256 + 4 * gap_chips
        self.ratio = ratio
        self.lanes = lanes
        self.held = None
        self.second = None
        self.alternate = None
        self.starts = []
        self.pairs = []
        self.false_alarms = []

    def peak(self, lane, n):
        return Peak(int(self.magnitudes[lane][n]), lane, n, int(self.reals[lane][n]), int(self.imags[lane][n]))

    def hold(self, peak):
        self.held = peak
        self.second = None
        self.alternate = None
        self.starts = []

    def step(self, n):
        lane = best_lane(self.magnitudes, self.lanes, n)
        magnitude = self.magnitudes[lane][n]

        # no peak held
        if self.held is None:
            if magnitude >= self.threshold:
                self.hold(self.peak(lane, n))
            return

        # before the window
        opens = self.held.sample + self.period - WINDOW_HALF
        closes = self.held.sample + self.period + WINDOW_HALF
        if n < opens:
            if magnitude > self.held.magnitude:
                self.hold(self.peak(lane, n))
            return

        # segment 2 and alternate searches
        own = self.magnitudes[self.held.lane][n]
        if own >= self.threshold and (self.second is None or own > self.second.magnitude):
            self.second = self.peak(self.held.lane, n)
            self.starts.append(self.second)
        if magnitude >= self.threshold and (self.alternate is None or magnitude > self.alternate.magnitude):
            self.alternate = self.peak(lane, n)
        if n < closes:
            return

        # decision
        if self.second is not None:
            larger = max(self.held.magnitude, self.second.magnitude)
            smaller = min(self.held.magnitude, self.second.magnitude)
            if larger <= smaller << self.ratio:
                self.pairs.append(Pair(self.held, self.second, n, self.starts))
                self.held = None
                return
        self.false_alarms.append(n)
        alternate = self.alternate
        self.held = None
        if alternate is not None:
            self.hold(alternate)

    def run(self, magnitudes, reals, imags):
        self.magnitudes = magnitudes
        self.reals = reals
        self.imags = imags
        if not self.lanes:
            return self.pairs, self.false_alarms
        for n in range(len(magnitudes[self.lanes[0]])):
            self.step(n)
        return self.pairs, self.false_alarms
