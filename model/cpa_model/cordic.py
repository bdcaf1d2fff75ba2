"""Pipelined CORDIC of the correction engine, bit-exact.

rotate(x, y, angle) and vector(x, y) take integers of at most 24 bits signed
and return integers of at most 26 bits signed. Angles are 16-bit unsigned with
a full circle of 2**16.
"""

ITERATIONS = 16
LATENCY = 19
ANGLE_BITS = 20
ATAN = (131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
        652, 326, 163, 81, 41, 20, 10, 5)
GAIN_CORRECTION = 39797

_HALF_TURN = 1 << (ANGLE_BITS - 1)
_ANGLE_MASK = (1 << ANGLE_BITS) - 1


def _signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def _correct(value):
    return (value * GAIN_CORRECTION + (1 << 17)) >> 18


def rotate(x, y, angle):
    """Rotate (x, y) by angle; returns (x, y)."""
    angle &= 0xFFFF
    x <<= 2
    y <<= 2
    z = angle << 4

    # pre-rotation into the right half plane
    if (angle >> 15) != ((angle >> 14) & 1):
        x, y = -x, -y
        z -= _HALF_TURN
    z = _signed(z, ANGLE_BITS)

    for i in range(ITERATIONS):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]

    return _correct(x), _correct(y)


def vector(x, y):
    """Magnitude and angle of (x, y); returns (magnitude, angle)."""
    x <<= 2
    y <<= 2
    z = 0
    if x < 0:
        x, y = -x, -y
        z = _HALF_TURN

    for i in range(ITERATIONS):
        if y < 0:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]

    return _correct(x), ((z + 8) >> 4) & 0xFFFF
