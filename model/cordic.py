# ============================================================================
# cordic.py
# Bit-exact shared CORDIC of the front end
# ============================================================================

import numpy as np

ANGLE_BITS = 18
ANGLE_MASK = (1 << ANGLE_BITS) - 1
MICRO_ROTATIONS = 16
ANGLES = [32768, 19344, 10221, 5188, 2604, 1303, 652, 326,
          163, 81, 41, 20, 10, 5, 3, 1]

DATAPATH_LIMIT = 1 << 20
GAIN = 1.0
for _index in range(MICRO_ROTATIONS):
    GAIN *= (1.0 + 2.0 ** (-2 * _index)) ** 0.5


class DatapathOverflow(ArithmeticError):
    pass


def signed(value, bits):
    value = np.asarray(value, dtype=np.int64) & ((1 << bits) - 1)
    return np.where(value >= (1 << (bits - 1)), value - (1 << bits), value)


def _check(x, y):
    # The vector norm only grows through the micro-rotations, so a final norm
    # inside s21 bounds every intermediate component.
    if np.any(x * x + y * y >= DATAPATH_LIMIT * DATAPATH_LIMIT):
        raise DatapathOverflow("CORDIC datapath leaves s21")


def _micro(x, y, z, vectoring):
    # z is kept as a plain integer and wrapped once at the end. A rotation's
    # residual stays within +-100 degrees, so its sign test is unchanged.
    for i in range(MICRO_ROTATIONS):
        if vectoring:
            sign = 2 * (y >> 63) + 1
        else:
            sign = -2 * (z >> 63) - 1
        dx = y >> i
        dy = x >> i
        x, y, z = x + sign * dx, y - sign * dy, z + sign * ANGLES[i]
    _check(x, y)
    return x, y, z & ANGLE_MASK


def _result(value):
    return (value + 2) >> 2


def rotate(x, y, angle):
    # angle u18, one turn is 2^18
    x = 4 * np.asarray(x, dtype=np.int64)
    y = 4 * np.asarray(y, dtype=np.int64)
    angle = np.asarray(angle, dtype=np.int64) & ANGLE_MASK
    quarter = angle >> 16
    residual = angle & 0xFFFF

    # Exact pre-rotation by whole quarter turns
    x0 = np.select([quarter == 0, quarter == 1, quarter == 2], [x, -y, -x], y)
    y0 = np.select([quarter == 0, quarter == 1, quarter == 2], [y, x, -y], -x)
    _check(x0, y0)

    xn, yn, _ = _micro(x0, y0, residual, vectoring=False)
    return _result(xn), _result(yn)


def vector(x, y):
    x = np.asarray(x, dtype=np.int64)
    y = np.asarray(y, dtype=np.int64)
    quarter = np.select(
        [((x > 0) & (y >= 0)) | ((x == 0) & (y == 0)),
         (x <= 0) & (y > 0),
         (x < 0) & (y <= 0)],
        [0, 1, 2], 3)
    x4 = 4 * x
    y4 = 4 * y
    x0 = np.select([quarter == 0, quarter == 1, quarter == 2], [x4, y4, -x4], -y4)
    y0 = np.select([quarter == 0, quarter == 1, quarter == 2], [y4, -x4, -y4], x4)
    _check(x0, y0)

    xn, yn, zn = _micro(x0, y0, quarter << 16, vectoring=True)
    return _result(xn), _result(yn), signed(zn, ANGLE_BITS)


def _micro_scalar(x, y, z, vectoring):
    for i in range(MICRO_ROTATIONS):
        if (y < 0) if vectoring else (z >= 0):
            x, y, z = x - (y >> i), y + (x >> i), z - ANGLES[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ANGLES[i]
    if x * x + y * y >= DATAPATH_LIMIT * DATAPATH_LIMIT:
        raise DatapathOverflow("CORDIC datapath leaves s21")
    return x, y, z & ANGLE_MASK


def rotate_scalar(x, y, angle):
    angle &= ANGLE_MASK
    quarter = angle >> 16
    x, y = 4 * x, 4 * y
    if quarter == 1:
        x, y = -y, x
    elif quarter == 2:
        x, y = -x, -y
    elif quarter == 3:
        x, y = y, -x
    xn, yn, _ = _micro_scalar(x, y, angle & 0xFFFF, vectoring=False)
    return (xn + 2) >> 2, (yn + 2) >> 2


def vector_scalar(x, y):
    if (x > 0 and y >= 0) or (x == 0 and y == 0):
        quarter, x0, y0 = 0, 4 * x, 4 * y
    elif x <= 0 and y > 0:
        quarter, x0, y0 = 1, 4 * y, -4 * x
    elif x < 0 and y <= 0:
        quarter, x0, y0 = 2, -4 * x, -4 * y
    else:
        quarter, x0, y0 = 3, -4 * y, 4 * x
    xn, yn, zn = _micro_scalar(x0, y0, quarter << 16, vectoring=True)
    angle = zn - (1 << ANGLE_BITS) if zn >= (1 << (ANGLE_BITS - 1)) else zn
    return (xn + 2) >> 2, (yn + 2) >> 2, angle
