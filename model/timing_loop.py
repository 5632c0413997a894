from collections import deque
from dataclasses import dataclass, field

from arith import sat

UPDATE_DELAY = 20
PHASE_WRAP = 1 << 24


def interpolate(a, b, c, d, mu):
    t3 = -a + 3 * b - 3 * c + d
    t2 = 3 * a - 6 * b + 3 * c
    t1 = -2 * a - 3 * b + 6 * c - d
    u2 = t2 + ((t3 * mu) >> 8)
    u1 = t1 + ((u2 * mu) >> 8)
    u0 = (u1 * mu) >> 8
    return sat(b + ((u0 * 10923 + (1 << 15)) >> 16), 14)


def round10(value):
    return sat((value + 8) >> 4, 10)


def cost(u, v):
    product_real = u[0] * v[0] + u[1] * v[1]
    product_imag = u[1] * v[0] - u[0] * v[1]
    real = sat((product_real + (1 << 8)) >> 9, 12)
    imag = sat((product_imag + (1 << 8)) >> 9, 12)
    return real * real - imag * imag


@dataclass
class Strobe:
    step: int
    mu: int
    chip: tuple
    error: int
    step_word: int


@dataclass
class TimingLoop:
    step_nominal: int
    phase: int
    kp: int
    ki: int
    strobes: list = field(default_factory=list)

    def step_word(self, adjust):
        return self.step_nominal - adjust

    def run(self, sample, count):
        eta = self.phase
        step_word = self.step_nominal
        integrator = 0
        pending = deque()
        early_history = deque([(0, 0), (0, 0)])
        late_history = deque([(0, 0), (0, 0)])
        m = 0
        while len(self.strobes) < count:
            while pending and pending[0][0] <= m:
                step_word = pending.popleft()[1]

            # timing nco
            difference = eta - step_word
            if difference >= 0:
                eta = difference
                m += 1
                continue
            mu = min(255, eta >> 14)
            eta = difference + PHASE_WRAP

            # interpolators
            values = [sample(m + offset) for offset in range(-2, 4)]
            on_time = [interpolate(*[v[part] for v in values[1:5]], mu) for part in (0, 1)]
            early = [interpolate(*[v[part] for v in values[0:4]], mu) for part in (0, 1)]
            late = [interpolate(*[v[part] for v in values[2:6]], mu) for part in (0, 1)]
            chip = (round10(on_time[0]), round10(on_time[1]))
            early = (round10(early[0]), round10(early[1]))
            late = (round10(late[0]), round10(late[1]))

            # detector
            error = cost(late, late_history[0]) - cost(early, early_history[0])
            late_history.append(late)
            late_history.popleft()
            early_history.append(early)
            early_history.popleft()

            # loop filter
            integrator = sat(integrator + sat(error << self.ki, 30), 30)
            adjust = sat(sat(error << self.kp, 22) + (integrator >> 8), 21)
            pending.append((m + UPDATE_DELAY, self.step_word(adjust)))

            self.strobes.append(Strobe(m, mu, chip, error, step_word))
            m += 1
        return self.strobes
