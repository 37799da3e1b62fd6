#!/usr/bin/env python3
"""Bit-exact model of the training accumulator and the factor engine."""

import math

import numpy as np

NUM_BANDS = 30
CROSS_WORDS = NUM_BANDS * (NUM_BANDS + 1) // 2
BAND_SUM_BASE = CROSS_WORDS
COUNT_WORD = BAND_SUM_BASE + NUM_BANDS
IN_PROGRESS = 1 << 31
MIN_PIXELS = NUM_BANDS + 1
MAX_PIXELS = 255

FB_LOGDET_HIGH = 495
FB_LOGDET_LOW = 496
FB_VALID_WORD = 511
VALID_MARK = 0xA5C3

RESULT_DONE = 1
RESULT_TOO_FEW = 2
RESULT_DAMAGED = 3
RESULT_PIVOT = 4
RESULT_RANGE = 5
RESULT_BUSY = 6

MASK32 = (1 << 32) - 1

# seeds of the reciprocal square root, indexed by m[30:26] of the
# normalised pivot (8 to 31), in units of 2^-8
RSQRT_SEED = [0] * 8 + [round(256.0 / math.sqrt((index + 0.5) / 8.0)) for index in range(8, 32)]
RSQRT_STEPS = 3

LOG_STEPS = 16
LOG_TABLE = [0] + [round(math.log1p(2.0 ** -k) * 2 ** 30) for k in range(1, LOG_STEPS + 1)]
LN2_Q30 = round(math.log(2.0) * 2 ** 30)


def cross_word(row, column):
    return row * (row + 1) // 2 + column


def factor_word(row, column):
    return row * (row + 3) // 2 + column


def to_signed32(value):
    value &= MASK32
    return value - (1 << 32) if value >> 31 else value


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def accumulate(bank, pixel_bands, enabled=True):
    """Adds one training pixel to a 512-word bank. Returns True when taken."""
    if not enabled:
        return False
    count_word = bank[COUNT_WORD]
    count = count_word & 0xFF
    store = bool(count_word & IN_PROGRESS) or count == 0
    if not store and count == MAX_PIXELS:
        return False
    bands = [int(x) & 0xFFF for x in pixel_bands]
    for row in range(NUM_BANDS):
        for column in range(row + 1):
            word = cross_word(row, column)
            base = 0 if store else bank[word]
            bank[word] = (base + bands[row] * bands[column]) & MASK32
        word = BAND_SUM_BASE + row
        base = 0 if store else bank[word]
        bank[word] = (base + bands[row]) & MASK32
    bank[COUNT_WORD] = 1 if store else count + 1
    return True


def clear(bank):
    bank[COUNT_WORD] = 0


def divide(magnitude, divisor, quotient_bits):
    """Restoring division. Returns None when the quotient does not fit."""
    if magnitude >> quotient_bits >= divisor:
        return None
    return magnitude // divisor


def magnitude(value):
    return value if value >= 0 else ~value


def reciprocal_sqrt(pivot):
    """pivot is d * 2^9 (d >= 4). Returns (W_ii * 2^31, shift, m, W_ii * 2^40)."""
    shift = 0
    mantissa = pivot
    while mantissa < (1 << 29):
        mantissa <<= 2
        shift += 1
    y = RSQRT_SEED[mantissa >> 26] << 22
    for _ in range(RSQRT_STEPS):
        square = (y * y + (1 << 29)) >> 30
        correction = ((3 << 59) + (1 << 28) - mantissa * square) >> 29
        y = (y * correction + (1 << 30)) >> 31
    fine = y << shift
    right = 9 - shift
    if right:
        y = (y + (1 << (right - 1))) >> right
    return y, shift, mantissa, fine


def logarithm(shift, mantissa):
    """ln(d) as (integer multiple of ln 2, fraction in units of 2^-30)."""
    exponent = 20 - 2 * shift
    if mantissa >= (1 << 30):
        x = mantissa
        exponent += 1
    else:
        x = mantissa << 1
    fraction = 0
    for k in range(1, LOG_STEPS + 1):
        candidate = x + (x >> k)
        if candidate < (1 << 31):
            x = candidate
            fraction -= LOG_TABLE[k]
    fraction -= ((1 << 31) - x) >> 1
    return exponent + 1, fraction


class _Abort(Exception):
    def __init__(self, code):
        super().__init__(code)
        self.code = code


def factor(bank):
    """Runs the factor engine on a 512-word training bank, in place.

    Returns (result_code, factor_words). factor_words is the 512-word
    factor-bank image with None for words the engine leaves alone, or
    None when the engine writes no factor-bank word.
    """
    count_word = bank[COUNT_WORD]
    if count_word & IN_PROGRESS:
        bank[COUNT_WORD] = 0
        return RESULT_DAMAGED, None
    pixels = count_word & 0xFF
    if pixels < MIN_PIXELS:
        return RESULT_TOO_FEW, None
    bank[COUNT_WORD] = IN_PROGRESS | pixels
    try:
        log_multiple, log_fraction, half = _factor_in_place(bank, pixels)
    except _Abort as abort:
        bank[COUNT_WORD] = 0
        return abort.code, None

    logdet = (log_multiple * LN2_Q30 + log_fraction + (1 << 13)) >> 14

    image = [None] * 512
    image[FB_VALID_WORD] = 0
    for row in range(NUM_BANDS):
        for column in range(row + 1):
            w = to_signed32(bank[cross_word(row, column)])
            image[factor_word(row, column)] = round_shift(w, 15 - half) & 0xFFFF
        image[factor_word(row, row + 1)] = bank[BAND_SUM_BASE + row] & 0xFFFF
    image[FB_LOGDET_HIGH] = (logdet >> 16) & 0xFFFF
    image[FB_LOGDET_LOW] = logdet & 0xFFFF
    image[FB_VALID_WORD] = VALID_MARK
    bank[COUNT_WORD] = 0
    return RESULT_DONE, image


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def class_exponent(largest):
    """Even left shift that brings the largest variance near the top of Q22.9."""
    if largest <= 0:
        return 18
    return min(18, (30 - (largest.bit_length() - 1)) & ~1)


def _covariance(bank, pixels, row, column, exponent):
    half = exponent >> 1
    acc = (pixels << exponent) * bank[cross_word(row, column)]
    acc -= (bank[BAND_SUM_BASE + row] << half) * (bank[BAND_SUM_BASE + column] << half)
    quotient = divide(magnitude(acc) << 10, pixels * pixels, 32)
    if quotient is None:
        raise _Abort(RESULT_RANGE)
    value = (quotient + 1) >> 1
    return -value if acc < 0 else value


def _factor_in_place(bank, pixels):
    # largest variance sets the class exponent
    largest = 0
    for row in range(NUM_BANDS):
        largest = max(largest, _covariance(bank, pixels, row, row, 0) & 0x7FFFFFFF)
    exponent = class_exponent(largest)
    half = exponent >> 1

    # covariance scaled by 2^exponent, signed Q22.9
    for row in range(NUM_BANDS):
        for column in range(row + 1):
            bank[cross_word(row, column)] = _covariance(bank, pixels, row, column, exponent) & MASK32

    # cholesky, L in Q11.20 and 1/L_ii in Q0.31 on the diagonal; L is formed
    # with 1/L_kk in Q0.40, whose low nine bits the engine keeps aside
    log_multiple = -NUM_BANDS * exponent
    log_fraction = 0
    fine = [0] * NUM_BANDS
    for row in range(NUM_BANDS):
        for column in range(row + 1):
            acc = (to_signed32(bank[cross_word(row, column)]) << 31) | (1 << 30)
            for k in range(column):
                acc -= to_signed32(bank[cross_word(row, k)]) * to_signed32(bank[cross_word(column, k)])
            partial = acc >> 31
            if not fits_signed(partial, 32):
                raise _Abort(RESULT_RANGE)
            if column < row:
                acc = (1 << 28) + partial * fine[column]
                value = acc >> 29
                if not fits_signed(value, 32):
                    raise _Abort(RESULT_RANGE)
                bank[cross_word(row, column)] = value & MASK32
            else:
                if partial <= 0:
                    raise _Abort(RESULT_PIVOT)
                if partial < (2048 << exponent):
                    raise _Abort(RESULT_RANGE)
                w, shift, mantissa, fine[row] = reciprocal_sqrt(partial)
                if round_shift(w, 15 - half) > 32767:
                    raise _Abort(RESULT_RANGE)
                bank[cross_word(row, row)] = w
                multiple, fraction = logarithm(shift, mantissa)
                log_multiple += multiple
                log_fraction += fraction

    # inverse W = L^-1 in Q0.31, row by row over L
    for row in range(1, NUM_BANDS):
        diagonal = to_signed32(bank[cross_word(row, row)])
        for column in range(row):
            acc = 1 << 29
            for k in range(column, row):
                acc += to_signed32(bank[cross_word(row, k)]) * to_signed32(bank[cross_word(k, column)])
            partial = acc >> 30
            if not fits_signed(partial, 32):
                raise _Abort(RESULT_RANGE)
            w = ((1 << 20) - partial * diagonal) >> 21
            if not fits_signed(round_shift(w, 15 - half), 16):
                raise _Abort(RESULT_RANGE)
            bank[cross_word(row, column)] = w & MASK32

    # offsets 16*(W mean), last row first over the band sums
    for row in reversed(range(NUM_BANDS)):
        acc = 0
        for column in range(row + 1):
            acc += to_signed32(bank[cross_word(row, column)]) * (bank[BAND_SUM_BASE + column] << half)
        quotient = divide(magnitude(acc) >> 26, pixels, 16)
        if quotient is None:
            raise _Abort(RESULT_RANGE)
        value = (quotient + 1) >> 1
        if value > 32767:
            raise _Abort(RESULT_RANGE)
        bank[BAND_SUM_BASE + row] = (-value if acc < 0 else value) & MASK32

    return log_multiple, log_fraction, half


def reference(pixels):
    """Double-precision factors of a class from its pixels (rows of bands)."""
    data = np.asarray(pixels, dtype=np.float64)
    mean = data.mean(axis=0)
    centred = data - mean
    covariance = centred.T @ centred / data.shape[0]
    lower = np.linalg.cholesky(covariance)
    w = np.linalg.inv(lower)
    logdet = 2.0 * np.sum(np.log(np.diag(lower)))
    return w, w @ mean, logdet


def unpack(image):
    """Real coefficients, offsets and log-determinant of a factor-bank image."""
    w = np.zeros((NUM_BANDS, NUM_BANDS))
    offset = np.zeros(NUM_BANDS)

    def signed16(value):
        return value - 65536 if value >= 32768 else value

    for row in range(NUM_BANDS):
        for column in range(row + 1):
            w[row, column] = signed16(image[factor_word(row, column)]) / 65536.0
        offset[row] = signed16(image[factor_word(row, row + 1)]) / 16.0
    logdet = to_signed32((image[FB_LOGDET_HIGH] << 16) | image[FB_LOGDET_LOW]) / 65536.0
    return w, offset, logdet


def score(w, offset, logdet, pixel):
    z = w @ np.asarray(pixel, dtype=np.float64) - offset
    return float(z @ z + logdet)


def synthetic_class(rng, pixels):
    """Smooth spectra with conditional standard deviations of 3 to 50 DN."""
    bands = np.arange(NUM_BANDS)
    level = 1500.0 + 600.0 * np.sin(bands / 9.0 + rng.uniform(0.0, 3.0))
    noise = rng.uniform(3.0, 50.0, NUM_BANDS)
    shapes = np.stack([np.ones(NUM_BANDS), bands / 29.0, np.exp(-((bands - 15.0) / 6.0) ** 2)])
    weights = rng.normal(0.0, 1.0, (pixels, shapes.shape[0])) * np.array([40.0, 30.0, 25.0])
    walk = np.cumsum(rng.normal(0.0, 1.0, (pixels, NUM_BANDS)) * noise, axis=1)
    data = level + weights @ shapes + walk
    return np.clip(np.rint(data), 0, 4095).astype(int)


def self_check(seed=7, classes=6):
    rng = np.random.default_rng(seed)
    worst = {"coefficient": 0.0, "internal": 0.0, "offset": 0.0, "logdet": 0.0, "score": 0.0, "format": 0.0}
    runs = 0
    for _ in range(classes):
        count = int(rng.integers(40, 201))
        data = synthetic_class(rng, count)
        bank = [0] * 512
        for pixel in data:
            accumulate(bank, pixel)
        scratch = list(bank)
        code, image = factor(bank)
        if code != RESULT_DONE:
            print(f"class of {count} pixels: result {code}")
            continue
        runs += 1

        w_ref, offset_ref, logdet_ref = reference(data)
        w, offset, logdet = unpack(image)
        _, _, half = _factor_in_place(scratch, count)
        internal = np.zeros((NUM_BANDS, NUM_BANDS))
        for row in range(NUM_BANDS):
            for column in range(row + 1):
                internal[row, column] = to_signed32(scratch[cross_word(row, column)]) * 2.0 ** (half - 31)

        w_round = np.round(w_ref * 65536.0) / 65536.0
        offset_round = np.round(offset_ref * 16.0) / 16.0
        logdet_round = np.round(logdet_ref * 65536.0) / 65536.0

        worst["coefficient"] = max(worst["coefficient"], float(np.max(np.abs(w - w_ref))))
        worst["internal"] = max(worst["internal"], float(np.max(np.abs(internal - w_ref))))
        worst["offset"] = max(worst["offset"], float(np.max(np.abs(offset - offset_ref))))
        worst["logdet"] = max(worst["logdet"], abs(logdet - logdet_ref))
        for pixel in data:
            exact = score(w_ref, offset_ref, logdet_ref, pixel)
            worst["score"] = max(worst["score"], abs(score(w, offset, logdet, pixel) - exact))
            worst["format"] = max(worst["format"], abs(score(w_round, offset_round, logdet_round, pixel) - exact))

    print(f"classes factored                {runs} of {classes}")
    print(f"largest coefficient error       {worst['coefficient'] * 65536:.3f} x 2^-16")
    print(f"  before rounding to 16 bits    {worst['internal'] * 65536:.3f} x 2^-16")
    print(f"largest offset error            {worst['offset']:.4f} DN")
    print(f"largest log-determinant error   {worst['logdet']:.2e}")
    print(f"largest score error             {worst['score']:.3f}")
    print(f"  of exact factors rounded      {worst['format']:.3f}")
    return runs == classes


if __name__ == "__main__":
    raise SystemExit(0 if self_check() else 1)
