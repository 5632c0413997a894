import math

from arith import round_half_away, signed

ITERATIONS = 16
ANGLES = [round_half_away(2 ** 24 * math.atan(2.0 ** -i) / (2 * math.pi)) for i in range(ITERATIONS)]
RECIPROCALS = {spacing: round_half_away(2 ** 24 / spacing) for spacing in range(248, 325)}
VECTOR_LIMIT = 1 << 24


def vector_angle(real, imag):
    if real < 0:
        x, y, z = -real, -imag, 1 << 23
    else:
        x, y, z = real, imag, 0
    for i in range(ITERATIONS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ANGLES[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ANGLES[i]
        assert -VECTOR_LIMIT <= x < VECTOR_LIMIT and -VECTOR_LIMIT <= y < VECTOR_LIMIT
    return signed(z, 24)


def estimate(first, second):
    spacing = second.sample - first.sample
    product_real = second.real * first.real + second.imag * first.imag
    product_imag = second.imag * first.real - second.real * first.imag
    angle = vector_angle(product_real, product_imag)
    return (angle * RECIPROCALS[spacing] + (1 << 15)) >> 16
