#!/usr/bin/env python3
# Acquisition reference model

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

STEPS = 64
CHANNELS = 4
SAMPLE_MAX = 4095
VALUE_MIN = -4096
VALUE_MAX = 4095
PERIOD_MIN = 64
WIDTH_MIN = 2
WIDTH_MAX = 64
LEVEL_SPAN = 4224


# Register decoding

def effective_period(raw):
    return max(PERIOD_MIN, raw & 0xFFFF)


def effective_width(raw):
    return min(WIDTH_MAX, max(WIDTH_MIN, raw & 0x7F))


def chan_word(dark, scale, width):
    return (dark & 0xFFF) | ((scale & 7) << 12) | ((width & 0x7F) << 16)


# Dark subtraction and gate arithmetic

def dark_subtract(sample, dark):
    return sample - dark


def shift_clamp(total, scale):
    # Python's >> on a negative int rounds towards minus infinity, as the
    # arithmetic shift of the gate unit does.
    shifted = total >> scale
    value = min(VALUE_MAX, max(VALUE_MIN, shifted))
    return value, value != shifted


def gate_pulse(samples, count, width, scale, starts):
    """Gate one pulse of dark-subtracted samples.

    Returns one (value, saturated, faulty) per grating, value None when the
    gate did not open before the next trigger.
    """
    limit = len(samples)
    gates = []
    closed = 0
    for g in range(count):
        start = starts[g]
        opened = max(start, closed)
        if opened >= limit:
            gates.append((None, False, True))
            closed = limit
            continue
        end = opened + width
        truncated = end > limit
        end = min(end, limit)
        value, saturated = shift_clamp(sum(samples[opened:end]), scale)
        gates.append((value, saturated, opened > start or truncated))
        closed = end
    return gates


# Pulse sequencing

def pulse_schedule(pulses, period):
    """Yield (cycle, step, pulse, laser_step, laser_sweep) for every trigger of a sweep."""
    for s in range(STEPS):
        for q in range(pulses):
            cycle = (s * pulses + q) * period
            yield cycle, s, q, q == 0, s == 0 and q == 0


def sweep_cycles(pulses, period):
    return STEPS * pulses * period


# ADC stimulus

def step_levels(channel, step):
    """Level above background for each sample index of one step, regions filled in grating order."""
    levels = [0] * LEVEL_SPAN
    profile = channel["profile"]
    for g in range(channel["count"]):
        level = (channel["amp"][g] * profile[(step + channel["shift"][g]) & 63]) >> 8
        start = channel["starts"][g]
        for k in range(start, min(start + channel["width"], LEVEL_SPAN)):
            levels[k] = level
    return levels


def adc_sample(channel, c, step, pulse, k, levels):
    ripple = (k * 7 + pulse * 13 + step * 3 + c * 5) & 15
    level = levels[k] if k < LEVEL_SPAN else 0
    return min(SAMPLE_MAX, channel["background"] + ripple + level)


def pulse_samples(channel, c, step, pulse, count, levels):
    return [dark_subtract(adc_sample(channel, c, step, pulse, k, levels), channel["dark"])
            for k in range(count)]


# Sweep points and flags

def sweep_channel(channel, c, pulses, period):
    count = channel["count"]
    samples_per_pulse = 2 * period
    points = [[0] * STEPS for _ in range(count)]
    saturated = [False] * count
    lowest_fault = None
    for s in range(STEPS):
        levels = step_levels(channel, s)
        for q in range(pulses):
            samples = pulse_samples(channel, c, s, q, samples_per_pulse, levels)
            gates = gate_pulse(samples, count, channel["width"], channel["scale"], channel["starts"])
            for g, (value, sat, faulty) in enumerate(gates):
                if value is not None:
                    points[g][s] += value
                if sat:
                    saturated[g] = True
                if faulty and (lowest_fault is None or g < lowest_fault):
                    lowest_fault = g
    invalid = [lowest_fault is not None and g >= lowest_fault for g in range(count)]
    return {
        "points": points,
        "saturated": saturated,
        "invalid": invalid,
        "sticky_sat": any(saturated),
        "sticky_fault": lowest_fault is not None,
    }


def sweep(config):
    return [sweep_channel(config["channels"][c], c, config["pulses"], config["period"])
            for c in range(CHANNELS)]


# Result words of a sweep

def sweep_words(config, channels=None):
    import fiber_model

    if channels is None:
        channels = sweep(config)
    words = []
    for c in range(CHANNELS):
        result = channels[c]
        template = config["channels"][c]["template"]
        fiber_words = []
        for g in range(config["channels"][c]["count"]):
            correlation = fiber_model.correlate(result["points"][g], template)
            lag, left, centre, right = fiber_model.peak(correlation)
            frac = fiber_model.fraction(left, centre, right)
            fiber_words.append(fiber_model.result_word(
                c, g, lag, frac, centre, result["saturated"][g], result["invalid"][g]))
        words.append(fiber_words)
    return words


def packet(config):
    """Content of one sweep's packet: each fiber's words in grating order and the packet length.

    Fibers interleave in any order, and the last word of the packet carries tlast.
    """
    words = sweep_words(config)
    return {"fibers": words, "length": sum(len(w) for w in words)}


def sticky_bits(channels):
    bits = 0
    for c, result in enumerate(channels):
        if result["sticky_sat"]:
            bits |= 1 << c
        if result["sticky_fault"]:
            bits |= 1 << (4 + c)
    return bits


# Self-test with hand-computed gates

def _self_test():
    samples = [10, 20, 30, 40, 50, 60, 70, 80]

    # Check in-order gates, a late gate and a gate truncated at the trigger
    gates = gate_pulse(samples, 3, 2, 0, [0, 1, 7])
    assert gates[0] == (30, False, False), gates
    assert gates[1] == (70, False, True), gates
    assert gates[2] == (80, False, True), gates

    # Check a gate that never opens and the ones above it
    gates = gate_pulse(samples, 3, 3, 0, [4, 8, 2])
    assert gates[0] == (180, False, False), gates
    assert gates[1] == (None, False, True), gates
    assert gates[2] == (None, False, True), gates

    # Check that a gate after a truncated one has no value
    gates = gate_pulse(samples, 2, 4, 0, [6, 7])
    assert gates[0] == (150, False, True), gates
    assert gates[1] == (None, False, True), gates

    # Check back-to-back gates are not late
    gates = gate_pulse(samples, 4, 2, 1, [0, 2, 4, 6])
    assert [v for v, _, _ in gates] == [15, 35, 55, 75], gates
    assert not any(f for _, _, f in gates), gates

    # Check the shift rounds down and the clamp flags saturation
    assert shift_clamp(-5, 1) == (-3, False)
    assert shift_clamp(-1, 3) == (-1, False)
    assert shift_clamp(4095, 0) == (4095, False)
    assert shift_clamp(4096, 0) == (4095, True)
    assert shift_clamp(-4097, 0) == (-4096, True)
    assert shift_clamp(8 * 4095, 3) == (4095, False)
    assert shift_clamp(64 * 4095, 5) == (4095, True)

    # Check dark subtraction range
    assert dark_subtract(0, 4095) == -4095
    assert dark_subtract(4095, 0) == 4095

    # Check register decoding
    assert effective_period(10) == 64 and effective_period(544) == 544
    assert effective_width(0) == 2 and effective_width(100) == 64 and effective_width(7) == 7

    # Check the pulse schedule of a short sweep
    schedule = list(pulse_schedule(2, 100))
    assert len(schedule) == 128
    assert schedule[0] == (0, 0, 0, True, True)
    assert schedule[1] == (100, 0, 1, False, False)
    assert schedule[2] == (200, 1, 0, True, False)
    assert sweep_cycles(2, 100) == 12800

    # Check one sweep point and its flags by hand
    channel = {
        "count": 2, "width": 2, "scale": 0, "dark": 100, "background": 100,
        "starts": [4, 5], "amp": [256, 0], "shift": [0, 0], "profile": [50] * 64,
    }
    result = sweep_channel(channel, 0, 1, 64)
    levels = step_levels(channel, 3)
    assert levels[4] == 50 and levels[5] == 0 and levels[6] == 0
    # Samples 4 and 5 of step 3, pulse 0: ripple (28+9)&15=5, (35+9)&15=12
    assert result["points"][0][3] == (50 + 5) + (0 + 12)
    assert result["invalid"] == [False, True]
    assert not result["sticky_sat"] and result["sticky_fault"]

    print("acquisition model self-test passed")


if __name__ == "__main__":
    _self_test()
