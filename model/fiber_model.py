#!/usr/bin/env python3
# Fiber partition reference model

GRATINGS = 256
STEPS = 64
LAGS = 32
TEMPLATE_ENTRIES = 96
FRACTION_ONE = 2048


def wrap(value, bits):
    mask = (1 << bits) - 1
    value &= mask
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def clamp(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def empty_points():
    return [[0] * STEPS for _ in range(GRATINGS)]


def accumulate(beats, points=None):
    """Apply feed beats (grating, step, value, first) to a buffer of points.

    points is the buffer's previous content, zeros when omitted; the result is
    a new buffer. A first-pulse beat writes the point, any other beat adds.
    """
    result = [list(row) for row in (points or empty_points())]
    for grating, step, value, first in beats:
        if first:
            result[grating][step] = wrap(value, 16)
        else:
            result[grating][step] = wrap(result[grating][step] + value, 16)
    return result


def correlate(points64, template96):
    return [sum(points64[i] * template96[i + lag] for i in range(STEPS))
            for lag in range(LAGS)]


def peak(correlation):
    """Return (lag, left, centre, right) of the first maximum."""
    centre = max(correlation)
    lag = correlation.index(centre)
    left = correlation[lag - 1] if lag > 0 else 0
    right = correlation[lag + 1] if lag < LAGS - 1 else 0
    return lag, left, centre, right


def fraction(left, centre, right):
    a = left - right
    b = 2 * (left - 2 * centre + right)
    if b == 0:
        return 0

    # Divide with truncation towards zero, not Python's floor
    quotient = abs(FRACTION_ONE * a) // abs(b)
    if (a < 0) != (b < 0):
        quotient = -quotient
    return clamp(quotient, 12)


def result_word(fiber, grating, lag, frac, centre, sat, invalid, edge=0):
    value = clamp(centre, 32)
    pclip = int(value != centre)
    word = (value & 0xFFFFFFFF) << 32
    word |= (fiber & 0x3) << 30
    word |= (grating & 0xFF) << 22
    word |= (lag & 0x1F) << 17
    word |= (frac & 0xFFF) << 5
    word |= (sat & 1) << 4
    word |= (invalid & 1) << 3
    word |= pclip << 2
    word |= (edge & 1) << 1
    return word


def grating_word(points64, template96, grating, sat=0, invalid=0, fiber=0,
                 edge_lag=False):
    """Result word of one grating.

    With edge_lag, the partition after the edge-lag ECO: a peak on lag 0 or
    lag 31 sets the edge bit and gives frac 0 in place of an interpolation
    against a neighbour outside the window.
    """
    lag, left, centre, right = peak(correlate(points64, template96))
    edge = int(edge_lag and lag in (0, LAGS - 1))
    frac = 0 if edge else fraction(left, centre, right)
    return result_word(fiber, grating, lag, frac, centre, sat, invalid, edge)


def sweep_words(points, template96, count, saturated=(), invalid_from=None,
                fiber=0, edge_lag=False):
    """Result words of one sweep of count gratings.

    saturated holds the gratings whose saturated flag is set; invalid_from is
    the lowest invalid grating, or None when the marker flags none.
    """
    words = []
    for grating in range(count):
        sat = int(grating in saturated)
        invalid = int(invalid_from is not None and grating >= invalid_from)
        words.append(grating_word(points[grating], template96, grating,
                                  sat, invalid, fiber, edge_lag))
    return words


def _check(name, got, expected):
    if got != expected:
        raise AssertionError(f"{name}: got {got!r}, expected {expected!r}")
    print(f"  {name}: {got!r}")


def self_test():
    print("fiber model self-test")

    # Accumulate with the first-pulse write
    beats = [(3, 5, 100, 1), (3, 5, -30, 0), (3, 5, 4095, 0),
             (7, 0, -4096, 1), (7, 0, 7, 1)]
    points = accumulate(beats, [[9] * STEPS for _ in range(GRATINGS)])
    _check("first write then adds", points[3][5], 4165)
    _check("second first-pulse write", points[7][0], 7)
    _check("untouched point", points[0][0], 9)
    full = accumulate([(0, 0, -4096, 1)] + [(0, 0, -4096, 0)] * 7)
    _check("eight pulses of -4096", full[0][0], -32768)

    # Correlate single points against a ramp
    ramp = list(range(TEMPLATE_ENTRIES))
    first = [1] + [0] * 63
    _check("point 0 against a ramp", correlate(first, ramp)[:4], [0, 1, 2, 3])
    last = [0] * 63 + [2]
    _check("point 63 against a ramp", correlate(last, ramp)[31], 2 * 94)
    wide = correlate([32767] * 64, [-32768] * 96)
    _check("largest negative sum", wide[0], 64 * 32767 * -32768)

    # Peak and neighbours
    _check("tie keeps the first",
           peak([0] * 10 + [3, 5, 5] + [0] * 19), (11, 3, 5, 5))
    _check("peak at lag 0", peak([10, 4] + [1] * 30), (0, 0, 10, 4))
    _check("peak at lag 31", peak([1] * 30 + [4, 10]), (31, 4, 10, 0))
    _check("flat correlation", peak([-6] * 32), (0, 0, -6, -6))

    # Fraction
    _check("tie gives +1024", fraction(3, 5, 5), 1024)
    _check("b = 0 gives 0", fraction(1, 2, 3), 0)
    _check("flat zero gives 0", fraction(0, 0, 0), 0)
    _check("lag 0 offset", fraction(0, 10, 4), 256)
    _check("lag 31 offset", fraction(4, 10, 0), -256)
    _check("rounds towards zero", fraction(1, 5, 0), -113)
    _check("clamped high", fraction(0, -10, -19), 2047)
    _check("clamped low", fraction(-19, -10, 0), -2048)

    # Result word fields and the 32-bit clamp
    _check("plain word", hex(result_word(0, 0xA5, 31, -256, 1000, 1, 0)),
           "0x3e8297fe010")
    _check("peak clamped high", hex(result_word(0, 0, 0, 0, 1 << 31, 0, 0)),
           "0x7fffffff00000004")
    _check("largest unclamped", hex(result_word(0, 0, 0, 0, (1 << 31) - 1, 0, 0)),
           "0x7fffffff00000000")
    _check("peak clamped low",
           hex(result_word(0, 1, 2, 3, -(1 << 31) - 5, 0, 1)),
           "0x800000000044006c")
    _check("edge bit alone", hex(result_word(0, 0, 0, 0, 0, 0, 0, 1)), "0x2")

    # Edge-lag ECO against the frozen result word
    unit = [0] * TEMPLATE_ENTRIES
    unit[40] = 1

    def shaped(correlation):
        points = [0] * STEPS
        for lag, value in enumerate(correlation):
            points[40 - lag] = value
        return points

    def fields(word):
        return dict(lag=(word >> 17) & 0x1F, frac=wrap(word >> 5, 12),
                    edge=(word >> 1) & 1, peak=wrap(word >> 32, 32))

    def both(correlation, **flags):
        points = shaped(correlation)
        assert correlate(points, unit) == correlation
        return (fields(grating_word(points, unit, 0, **flags)),
                fields(grating_word(points, unit, 0, edge_lag=True, **flags)))

    frozen, eco = both([10, 4] + [1] * 30)
    _check("lag 0 frozen", frozen, dict(lag=0, frac=256, edge=0, peak=10))
    _check("lag 0 flagged", eco, dict(lag=0, frac=0, edge=1, peak=10))
    frozen, eco = both([1] * 30 + [4, 10])
    _check("lag 31 frozen", frozen, dict(lag=31, frac=-256, edge=0, peak=10))
    _check("lag 31 flagged", eco, dict(lag=31, frac=0, edge=1, peak=10))
    frozen, eco = both([4, 10, 1] + [0] * 29)
    _check("lag 1 unchanged", eco, frozen)
    _check("lag 1 interpolated", eco, dict(lag=1, frac=-204, edge=0, peak=10))
    frozen, eco = both([0] * 29 + [1, 10, 4])
    _check("lag 30 unchanged", eco, frozen)
    _check("lag 30 interpolated", eco, dict(lag=30, frac=204, edge=0, peak=10))
    frozen, eco = both([0] * 32)
    _check("flat zero flagged", eco, dict(lag=0, frac=0, edge=1, peak=0))
    frozen, eco = both([-6] * 32)
    _check("flat frozen", frozen, dict(lag=0, frac=1024, edge=0, peak=-6))
    _check("flat flagged", eco, dict(lag=0, frac=0, edge=1, peak=-6))
    frozen, eco = both([7] + [0] * 15 + [7] + [0] * 15)
    _check("tie of lag 0 and 16 flagged", eco, dict(lag=0, frac=0, edge=1, peak=7))
    frozen, eco = both([0] * 5 + [9] + [0] * 25 + [9])
    _check("tie of lag 5 and 31 not flagged", eco, frozen)
    frozen, eco = both([9] * 2 + [0] * 30)
    _check("tie of lag 0 and 1 flagged", eco, dict(lag=0, frac=0, edge=1, peak=9))
    frozen, eco = both([0] * 30 + [9] * 2)
    _check("tie of lag 30 and 31 not flagged", eco,
           dict(lag=30, frac=1024, edge=0, peak=9))
    word = grating_word(shaped([10, 4] + [1] * 30), unit, 0x5A, sat=1,
                        invalid=1, fiber=0, edge_lag=True)
    _check("flagged word with sat and inval", hex(word), "0xa1680001a")
    print("fiber model self-test passed")


if __name__ == "__main__":
    self_test()
