#!/usr/bin/env python3
"""Generate the tracking engine test cases under tests/cases/."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import tracking_model as model  # noqa: E402

GENERATOR = "python3 model/make_cases.py"

SAMPLE_RATE = 4.096e6
CHIP_RATE = 1.023e6
CARRIER_PER_CODE = 1540.0
RATE_UNIT = 2.0 ** 32 / SAMPLE_RATE
EPOCH_SECONDS = 1e-3

EVENT_GAP = 128
TAIL_LINES = 480
MAX_WRITES = 1200
MAX_LINES = 12000
DEFAULT_LANES = 6
SPACED_AMPLITUDE = 1.0
DRIFT_MAX = (1 << 23) - 1

# Code rates in 2^-32 chips a sample. Loaded lanes stay below the specification's
# limit of 0.375, band lanes run just above it, and fast lanes need more than the
# one word of 128 chips in 32 cycles that their fetch slot can bring.
CODE_RATE_LIMIT = 0.375
BAND_RATE = 0.4314
FAST_RATE = 0.6


class LaneSignal:
    def __init__(self, partition, slot, doppler, code_chip, code_fraction, amplitude=0.35,
                 bank0_error_hz=0.0, code_rate=None, boundary_sample=None, enabled=True,
                 tolerant=False, code_style=None):
        self.partition = partition
        self.slot = slot
        self.doppler = doppler
        self.code_chip = code_chip
        self.code_fraction = code_fraction
        self.amplitude = amplitude
        self.bank0_error_hz = bank0_error_hz
        self.code_rate = code_rate
        self.boundary_sample = boundary_sample
        self.enabled = enabled
        self.tolerant = tolerant
        self.code_style = code_style


class Case:
    def __init__(self, name, seed, summary, lanes, epochs, drift_hz, gain, threshold,
                 events=(), gap_fraction=0.0, rates_change=False, compact_codes=False,
                 thresholds=None, fast_lanes=(), prediction_offset=0, expect=(), prompt_shift=None):
        self.name = name
        self.seed = seed
        self.summary = summary
        self.lanes = lanes
        self.epochs = epochs
        self.drift_hz = drift_hz
        self.gain = gain
        self.threshold = threshold
        self.events = list(events)
        self.gap_fraction = gap_fraction
        self.rates_change = rates_change
        self.compact_codes = compact_codes
        self.thresholds = dict(thresholds or {})
        self.fast_lanes = dict(fast_lanes)
        self.prediction_offset = prediction_offset
        self.expect = set(expect)
        self.prompt_shift = prompt_shift

    def partition_threshold(self, partition):
        return self.thresholds.get(partition, self.threshold)

    @property
    def words(self):
        return self.epochs * model.WORDS_PER_EPOCH + 1

    @property
    def banks(self):
        return (0, 1) if any(kind == "swap" for _, kind, _ in self.events) else (0,)


def drift_units(hz):
    return int(round(hz * RATE_UNIT))


# Cases

def spaced_lanes(slots, seed, starts=None):
    """Lanes for the given slots of every partition, with Dopplers 1 kHz apart.

    Compact codes repeat every word, so their cross-correlation does not average out
    over a period. Doppler offsets in whole kHz put every other lane in a null of the
    1 ms integration instead. A larger amplitude keeps each prompt well above its early
    and late when twenty or more signals share the stream.
    """
    starts = starts or {}
    lanes = []
    count = 4 * len(slots)
    for index, (p, s) in enumerate((p, s) for p in range(4) for s in slots):
        channel = 8 * p + s
        doppler = 1000.0 * (index - count // 2) + 5.0 * ((channel + seed) % 5) - 40.0
        rate = ((channel * 7 + seed) % 9 - 4) * 0.3
        chip, fraction = starts.get((p, s), ((channel * 523 + seed * 101) % model.CODE_LENGTH,
                                            ((channel * 0x9E3779B1 + seed) & 0xFF) << 24))
        lanes.append(LaneSignal(p, s, (doppler, rate, 0.0, 0.0), chip, fraction, amplitude=SPACED_AMPLITUDE))
    return lanes


def rate_units(chips_per_sample):
    # An odd rate puts a set bit below bit 7 of every multiple, so a sample placed on a
    # half-chip boundary is reached through a carry that ripples from the low bits.
    return int(round(chips_per_sample * 2.0 ** 32)) | 1


def limit_lanes(seed, lanes):
    """Every partition has one fast lane, one band lane and loaded lanes in its other slots.

    The slots move with the partition, so each lane slot holds each role somewhere. Loaded
    lanes run at code rates from 0.30 to just below the limit, with low bits that differ
    from lane to lane, and sample j = 1 + (4 + s + p) mod 7 of word 0 sits on a half-chip
    boundary.
    """
    result = []
    fast = {}
    index = 0
    count = 4 * (lanes - 1)
    for p in range(4):
        fast_slot = (p + 1) % lanes
        band_slot = (p + 2) % lanes
        fast[(p, fast_slot)] = rate_units(FAST_RATE)
        for s in range(lanes):
            if s == fast_slot:
                continue
            channel = 8 * p + s
            doppler = 1000.0 * (index - count // 2) + 5.0 * ((channel + seed) % 5) - 40.0
            drift_rate = ((channel * 7 + seed) % 9 - 4) * 0.3
            chip = (channel * 523 + seed * 101) % model.CODE_LENGTH
            fraction = ((channel * 0x9E3779B1 + seed) & 0xFF) << 24
            if s == band_slot:
                rate = rate_units(BAND_RATE + 0.001 * p)
                lane = LaneSignal(p, s, (doppler, drift_rate, 0.0, 0.0), chip, fraction,
                                  amplitude=SPACED_AMPLITUDE, code_rate=rate, enabled=False,
                                  tolerant=True, code_style="alternating")
            else:
                rate = rate_units(0.30 + 0.0745 * ((channel * 37 + seed) % 23) / 23.0)
                lane = LaneSignal(p, s, (doppler, drift_rate, 0.0, 0.0), chip, fraction,
                                  amplitude=SPACED_AMPLITUDE, code_rate=rate)
            lane.boundary_sample = 1 + (4 + s + p) % 7
            result.append(lane)
            index += 1
    return result, fast


def define_cases():
    cases = []

    cases.append(Case(
        "workload", 12,
        "Sustained valid words for seven epochs with every lane slot of every partition "
        "loaded and enabled, so every correlation record is compared in full. The slot-0 FFT "
        "at the end of epoch 3 gives four valid residuals, and the drift estimate moves every "
        "rate register from epoch 4 on. Code words 1 to 30 of a lane repeat parts 0 to 2 of "
        "word 0 and are written by part 3 alone.",
        spaced_lanes(range(DEFAULT_LANES), 12),
        epochs=7, drift_hz=-90.0, gain=256, threshold=200, compact_codes=True))

    cases.append(Case(
        "code_periods", 23,
        "Five code periods with code Doppler and lane slots 0 to 4 loaded and enabled in every "
        "partition, so the FFTs of slots 0 to 4 run at the ends of epochs 3, 7, 11, 15 and 19, "
        "and the last one reads sub-integrations of epochs 16 and later. Slot 0 of partition 1 "
        "and slot 2 of partition 3 start at chips 4,091 and 4,090, so their code buffers cross "
        "from word 31 to word 0 at the start and after every period. Code words 1 to 30 of a "
        "lane repeat parts 0 to 2 of word 0 and are written by part 3 alone.",
        spaced_lanes(range(5), 23, {(1, 0): (4091, 0x9C000000), (3, 2): (4090, 0x2E000000)}),
        epochs=21, drift_hz=50.0, gain=128, threshold=200, compact_codes=True))

    cases.append(Case(
        "corrections", 37,
        "Two host writes of DRIFT_CARRIER 412 words apart with the epoch 2 boundary between "
        "them. The cubic predictions change the carrier rate every epoch, and their a2 and a3 "
        "are large and of opposite signs, so the Horner steps see negative products. The "
        "estimator update after epoch 3 starts from the value the host wrote last.",
        [LaneSignal(1, 0, (215.0, -40.0, -150.0, 2.5), 512, 0x55000000),
         LaneSignal(2, 0, (-340.0, 35.0, 180.0, -4.0), 3001, 0xE7000000)],
        epochs=6, drift_hz=72.0, gain=192, threshold=200,
        events=[(512 + 320, "drift", 60.0), (1024 + 220, "drift", 75.0)],
        rates_change=True))

    cases.append(Case(
        "bank_swap", 41,
        "A SWAP request in the middle of epoch 1. It is carried by word 1,024, so P(3) and "
        "later come from bank 1, which removes a 45 Hz error that bank 0 holds for both loaded "
        "lanes (slot 0 of partition 0 and slot 1 of partition 3).",
        [LaneSignal(0, 0, (120.0, -3.0, 0.1, 0.0), 640, 0x40000000, bank0_error_hz=45.0),
         LaneSignal(3, 1, (-455.0, 2.0, -0.1, 0.0), 2222, 0xB0000000, bank0_error_hz=45.0)],
        epochs=9, drift_hz=-30.0, gain=200, threshold=200,
        events=[(512 + 300, "swap", None)]))

    cases.append(Case(
        "gaps", 53,
        "About 30% of the cycles carry no word, and the invalid cycles hold random data. "
        "Epoch stamps follow the words, while each residual still leaves 256 cycles after "
        "its epoch boundary. Lane slot 0 of partition 0 and slot 1 of partition 2 are loaded.",
        [LaneSignal(0, 0, (-190.0, 0.9, 0.0, 0.0), 100, 0x08000000),
         LaneSignal(2, 1, (305.0, -1.5, 0.0, 0.0), 3500, 0xF0000000)],
        epochs=8, drift_hz=110.0, gain=256, threshold=200, gap_fraction=0.3))

    saturation_start = DRIFT_MAX - 24576
    limit_signals, fast = limit_lanes(64, DEFAULT_LANES)
    cases.append(Case(
        "limits", 64,
        "Code rates at the limits of the code fetch. In every partition the loaded lanes run at "
        "0.30 to 0.374 chips a sample, a band lane at 0.431 to 0.434 (above the limit of 0.375, "
        "where its fetches can fall behind) and a fast lane at 0.6 (more than one 128-chip word "
        "in the 32 cycles between two fetch slots). The band lane is loaded but disabled, and the "
        "testbench accepts other correlations from it only when its underrun bit is set. Its code "
        "words alternate in bits [31:0], so a chip taken from the wrong word is always wrong. The "
        "fast lane is not loaded and must set its underrun bit, and every other loaded lane must "
        "keep it clear. Sample j = 1 + (4 + s + p) mod 7 of word 0 of every loaded lane sits "
        "exactly on a half-chip boundary, and the two chips it separates differ. THRESHOLD of "
        "partition 2 is above every peak, so the slot-0 step has exactly three valid residuals. "
        "The host sets DRIFT_CARRIER to %d in epoch 0, which the predictions allow for, and the "
        "slot-0 update saturates the estimate at %d. Samples of epoch 3 are changed so that the "
        "sub-integration of P1 slot 0 moves by (236, -1), which puts the real product of the "
        "last butterfly of its peak bin 2 below a multiple of 2^14." % (saturation_start, DRIFT_MAX),
        limit_signals,
        epochs=8, drift_hz=60.0, gain=256, threshold=200, compact_codes=True,
        thresholds={2: 0xFFFFF}, fast_lanes=fast, prediction_offset=saturation_start,
        events=[(208, "carrier", saturation_start)], expect=("saturation", "three_valid", "rounding"),
        prompt_shift=((1, 0, 3), (236, -1))))

    return cases


# Host prediction

def prediction_coefficients(doppler, offset_hz=0.0, code_rate=None, correction=0):
    """Carrier and code coefficients; correction is a Dc that the host will set and the
    prediction allows for."""
    f0, f1, f2, f3 = doppler
    f0 += offset_hz
    carrier = (f0 * RATE_UNIT,
               f1 * EPOCH_SECONDS * RATE_UNIT * 2.0 ** 16,
               f2 * EPOCH_SECONDS ** 2 * RATE_UNIT * 2.0 ** 32,
               f3 * EPOCH_SECONDS ** 3 * RATE_UNIT * 2.0 ** 48)
    code = ((CHIP_RATE + f0 / CARRIER_PER_CODE) * RATE_UNIT,) + tuple(
        c / CARRIER_PER_CODE for c in carrier[1:])
    carrier = [int(round(c)) for c in carrier]
    code = [int(round(c)) for c in code]
    if code_rate is not None:
        code[0] = code_rate
    carrier[0] -= correction
    code[0] -= (correction * 681) >> 20
    return ([c & model.MASK32 for c in carrier], [c & model.MASK32 for c in code])


# Signal

def doppler_integral(doppler, drift_hz, t):
    f0, f1, f2, f3 = doppler
    return (f0 + drift_hz) * t + f1 * t ** 2 / 2 + f2 * t ** 3 / 3 + f3 * t ** 4 / 4


def make_code(rng, style):
    code = rng.integers(0, 2, model.CODE_LENGTH, dtype=np.int64)
    # Compact: words 1 to 30 take bits [95:0] of word 0, so part 3 alone writes them.
    # Alternating: they take bits [95:32], and the odd words up to 31 take bits [31:0]
    # inverted, so a chip read from the word before instead of the next one is always wrong.
    if style == "compact":
        for w in range(1, model.CODE_WORDS - 1):
            code[128 * w:128 * w + 96] = code[0:96]
    elif style == "alternating":
        for w in range(1, model.CODE_WORDS):
            if w < model.CODE_WORDS - 1:
                code[128 * w + 32:128 * w + 96] = code[32:96]
            code[128 * w:128 * w + 32] = code[0:32] ^ (w & 1)
    return code


def place_on_boundary(lane, code, rate):
    """Start fraction that puts sample j of word 0 exactly on a half-chip boundary.

    The low 31 bits of fraction + j * rate are then zero, so the sample's adder carries from
    the lowest set bit of j * rate all the way up. The chip that the boundary starts is made
    to differ from the one before it, so a sample placed half a chip early changes the
    correlations.
    """
    j = lane.boundary_sample
    lane.code_fraction = ((-j * rate) % (1 << 31)) | (lane.code_fraction & (1 << 31))
    point = lane.code_fraction + j * rate
    chip = (lane.code_chip + ((point >> 31) + 1) // 2) % model.CODE_LENGTH
    if code[chip] == code[chip - 1]:
        code[chip] ^= 1


def code_memory_words(code):
    words = []
    for w in range(model.CODE_WORDS):
        value = 0
        for b, bit in enumerate(code[128 * w:128 * (w + 1)]):
            value |= int(bit) << b
        words.append(value)
    return words


def quantize(values, threshold):
    sign = (values < 0).astype(np.int64)
    magnitude = (np.abs(values) >= threshold).astype(np.int64)
    return (sign << 1) | magnitude


def make_samples(case, codes, words, rng):
    n = np.arange(words * model.SAMPLES_PER_WORD, dtype=np.float64)
    t = n / SAMPLE_RATE
    signal = np.zeros(n.size, dtype=np.complex128)

    for lane in case.lanes:
        lane.phase_offset = rng.random()
        lane.carrier_phase0 = int(rng.integers(0, 1 << 32))
        cycles = lane.carrier_phase0 / 2.0 ** 32 + lane.phase_offset + doppler_integral(
            lane.doppler, case.drift_hz, t)
        if lane.code_rate is None:
            chips = (lane.code_chip + lane.code_fraction / 2.0 ** 32 + CHIP_RATE * t
                     + doppler_integral(lane.doppler, case.drift_hz, t) / CARRIER_PER_CODE)
        else:
            chips = (lane.code_chip + lane.code_fraction / 2.0 ** 32 + lane.code_rate / 2.0 ** 32 * n
                     + (doppler_integral(lane.doppler, case.drift_hz, t) - lane.doppler[0] * t)
                     / CARRIER_PER_CODE)
        index = np.floor(chips).astype(np.int64) % model.CODE_LENGTH
        replica = 1.0 - 2.0 * codes[(lane.partition, lane.slot)][index]
        signal += lane.amplitude * replica * np.exp(2j * np.pi * cycles)

    noise = rng.standard_normal((2, n.size))
    in_phase = signal.real + noise[0]
    quadrature = signal.imag + noise[1]
    sigma = np.sqrt(1.0 + sum(lane.amplitude ** 2 for lane in case.lanes) / 2.0)

    codes_i = quantize(in_phase, sigma).reshape(words, model.SAMPLES_PER_WORD)
    codes_q = quantize(quadrature, sigma).reshape(words, model.SAMPLES_PER_WORD)
    packed = np.zeros(words, dtype=np.int64)
    for j in range(model.SAMPLES_PER_WORD):
        packed |= codes_i[:, j] << (4 * j)
        packed |= codes_q[:, j] << (4 * j + 2)
    return [int(v) for v in packed]


# Stream layout

def layout_stream(case, data, rng):
    lines = []
    events = []
    pending = {word: (kind, value) for word, kind, value in case.events}

    def idle(count):
        for _ in range(count):
            filler = int(rng.integers(0, 1 << 32)) if case.gap_fraction else 0
            lines.append((False, filler))

    for word, value in enumerate(data):
        if word in pending:
            kind, argument = pending.pop(word)
            if kind == "drift":
                events.append((len(lines), model.TOP_DRIFT_CARRIER, drift_units(argument) & model.MASK32))
            elif kind == "carrier":
                events.append((len(lines), model.TOP_DRIFT_CARRIER, argument & model.MASK32))
            else:
                events.append((len(lines), model.TOP_CONTROL, 2))
            lines.extend([(False, 0)] * EVENT_GAP)
        if word > 0:
            while rng.random() < case.gap_fraction:
                idle(1)
        lines.append((True, value))

    lines.extend([(False, 0)] * TAIL_LINES)
    return lines, events


# Configuration

def configuration_writes(case, lanes, codes, coefficients):
    writes = [(model.TOP_DRIFT_GAIN, case.gain)]

    for p in range(model.PARTITIONS):
        base = 0x2000 * (p + 1)
        loaded = [lane for lane in case.lanes if lane.partition == p]
        loaded_slots = {lane.slot for lane in loaded}

        # Parts 0 to 2 are written only when the holding register differs, and so is the
        # low half in the cases with compact codes
        code_held = [None] * 3
        for lane in loaded:
            for w, value in enumerate(code_memory_words(codes[(p, lane.slot)])):
                address = base + 16 * (model.CODE_WORDS * lane.slot + w)
                for q in range(4):
                    part = (value >> (32 * q)) & model.MASK32
                    if q < 3 and code_held[q] == part:
                        continue
                    writes.append((address + 4 * q, part))
                    if q < 3:
                        code_held[q] = part

        low_held = None
        for lane in loaded:
            for bank in case.banks:
                carrier, code = coefficients[(p, lane.slot, bank)]
                for i in range(4):
                    address = base + 0x1000 + 8 * (32 * bank + 4 * lane.slot + i)
                    if carrier[i] != low_held or not case.compact_codes:
                        writes.append((address, carrier[i]))
                        low_held = carrier[i]
                    writes.append((address + 4, code[i]))

        # Unused slots get zero rates so that their fetches stay defined, and a fast lane
        # only its constant code rate. One low-half write clears the holding register, and
        # the high-half writes then store the code coefficients.
        idle_slots = [s for s in range(lanes) if s not in loaded_slots]
        if idle_slots:
            if low_held != 0 or not case.compact_codes:
                writes.append((base + 0x1000 + 8 * (32 * case.banks[0] + 4 * idle_slots[0]), 0))
            for bank in case.banks:
                for s in idle_slots:
                    for i in range(4):
                        rate = case.fast_lanes.get((p, s), 0) if i == 0 else 0
                        writes.append((base + 0x1000 + 8 * (32 * bank + 4 * s + i) + 4, rate))

        for lane in loaded:
            registers = base + model.LANE_REGISTERS + 16 * lane.slot
            writes.append((registers, lane.carrier_phase0))
            writes.append((registers + 4, lane.code_chip))
            writes.append((registers + 8, lane.code_fraction))

        enabled = sum(1 << lane.slot for lane in loaded if lane.enabled)
        writes.append((base + model.CHANNEL_ENABLE, enabled))
        writes.append((base + model.THRESHOLD, case.partition_threshold(p)))

    return writes


# Checks on the finished case

def check_case(case, engine, lines, events, writes):
    problems = []
    if len(writes) > MAX_WRITES:
        problems.append("%d configuration writes" % len(writes))
    if len(lines) > MAX_LINES:
        problems.append("%d sample lines" % len(lines))

    loaded = {(lane.partition, lane.slot) for lane in case.lanes}
    enabled = {(lane.partition, lane.slot) for lane in case.lanes if lane.enabled}
    for p, s, epoch, result in engine.correlation_log:
        if (p, s) in loaded and result is None:
            problems.append("P%d slot %d unknown in epoch %d" % (p, s, epoch))

    # Enabled lanes give valid residuals, except where THRESHOLD is set above every peak
    valid_counts = {}
    for cycle, p, s, epoch, residual in engine.residual_log:
        if (p, s) not in enabled:
            continue
        ok = residual is not None and residual["ok"]
        peak = residual["magnitude"] if residual else "unknown"
        if case.partition_threshold(p) == case.threshold and not ok:
            problems.append("P%d slot %d residual of epoch %d not ok (peak %s)" % (p, s, epoch, peak))
        if case.partition_threshold(p) != case.threshold and ok:
            problems.append("P%d slot %d residual of epoch %d reaches THRESHOLD" % (p, s, epoch))
        valid_counts[cycle] = valid_counts.get(cycle, 0) + int(ok)
    if "three_valid" in case.expect and 3 not in valid_counts.values():
        problems.append("no drift step with exactly three valid residuals")
    if "rounding" in case.expect:
        partition, slot, epoch = case.prompt_shift[0]
        if rounding_product(engine, partition, slot, epoch) < (1 << 14) - 4:
            problems.append("P%d slot %d: the peak's last product is not just below a multiple of 2^14"
                            % (partition, slot))
    if "saturation" in case.expect:
        loads = [r for r in engine.records if r.value >> 61 == model.RECORD_RATE_LOAD and not r.free_stamp]
        if not any(model.to_signed(r.value >> 34, 24) == DRIFT_MAX for r in loads):
            problems.append("the drift estimate never saturates")

    # Loaded lanes below the limit, fast lanes above what one fetch slot brings
    for p, s, epoch, prediction in engine.prediction_log:
        if prediction is None:
            if (p, s) in loaded or (p, s) in case.fast_lanes:
                problems.append("P%d slot %d has no prediction in epoch %d" % (p, s, epoch))
            continue
        rate = (prediction[1] & model.MASK32) / 2.0 ** 32
        tolerant = any(lane.tolerant for lane in case.lanes if (lane.partition, lane.slot) == (p, s))
        if (p, s) in loaded and not tolerant and rate >= CODE_RATE_LIMIT:
            problems.append("P%d slot %d code rate %.4f in epoch %d" % (p, s, rate, epoch))
        if (p, s) in case.fast_lanes and rate <= 0.5:
            problems.append("P%d slot %d fast lane at %.4f in epoch %d" % (p, s, rate, epoch))

    if case.rates_change:
        carrier = {}
        for p, s, epoch, prediction in engine.prediction_log:
            if (p, s) in loaded:
                carrier.setdefault((p, s), []).append(prediction[0])
        for lane, values in carrier.items():
            if any(a == b for a, b in zip(values, values[1:])):
                problems.append("P%d slot %d carrier rate repeats between epochs" % lane)

    # A host write lands at a cycle we cannot predict, so nothing else may happen nearby.
    for event_cycle, _, _ in events:
        for record in engine.records:
            if record.free_stamp:
                continue
            if event_cycle - 200 <= record.cycle <= event_cycle + EVENT_GAP + 32:
                problems.append("record at %d near the event at line %d" % (record.cycle, event_cycle))
                break

    last = max(record.cycle for record in engine.records)
    if last + 150 > len(lines):
        problems.append("tail too short for the last record at %d" % last)
    return problems


# Output

def hex_file(path, rows, terminator):
    with open(path, "w") as handle:
        for row in rows:
            handle.write(row + "\n")
        handle.write(terminator + "\n")


def loaded_lane_rows(case, coefficients):
    rows = []
    for lane in case.lanes:
        carrier, code = coefficients[(lane.partition, lane.slot, 0)]
        rows.append("  P%d slot %d (channel %d): Doppler %.1f Hz, %.2f Hz/s, start chip %d, "
                    "fraction 0x%08X, carrier a0 %d, code a0 %d"
                    % (lane.partition, lane.slot, 8 * lane.partition + lane.slot, lane.doppler[0],
                       lane.doppler[1], lane.code_chip, lane.code_fraction,
                       model.to_signed(carrier[0], 32), code[0]))
    return rows


def case_description(case, lanes, lines, events, writes, engine, coefficients):
    valid = sum(1 for v, _ in lines if v)
    text = [
        "Generated with `%s` together with the four .hex files of this folder. Do not edit." % GENERATOR,
        "",
        "case = %s" % case.name,
        "lanes = %d" % lanes,
        "word0_line = 0",
        "sample_lines = %d" % len(lines),
        "sample_words = %d" % valid,
        "complete_epochs = %d" % case.epochs,
        "config_writes = %d" % len(writes),
        "host_events = %d" % len(events),
        "records = %d" % len(engine.records),
        "",
        case.summary,
        "",
        "Loaded lanes (code memory, bank 0 polynomial, start phases):",
    ]
    text += loaded_lane_rows(case, coefficients)
    common = ("Common clock drift %.1f Hz (%d carrier units), DRIFT_GAIN %d, THRESHOLD %d."
              % (case.drift_hz, drift_units(case.drift_hz), case.gain, case.threshold))
    for p, value in sorted(case.thresholds.items()):
        common += " THRESHOLD of partition %d is %d." % (p, value)
    if len(case.lanes) + len(case.fast_lanes) < model.PARTITIONS * lanes:
        common += (" Every other lane slot below LANES has zero polynomials and unknown code "
                   "memory, so its correlation and residual records are header-only (flag bit 2) "
                   "and its CHANNEL_ENABLE bit is clear.")
    text += ["", common]

    rates = [lane for lane in case.lanes if lane.code_rate is not None]
    if rates:
        text += ["", "Code rates of the loaded lanes (chips a sample, sample on a half-chip boundary):"]
        for lane in rates:
            role = ", band lane, disabled" if lane.tolerant else ""
            text.append("  P%d slot %d: %.4f, sample %d%s" % (lane.partition, lane.slot,
                                                            lane.code_rate / 2.0 ** 32,
                                                            lane.boundary_sample, role))
    if case.fast_lanes:
        text += ["", "Fast lanes (no code memory, zero carrier polynomial, code a0 only):"]
        for (p, s), rate in sorted(case.fast_lanes.items()):
            text.append("  P%d slot %d: %.4f chips a sample" % (p, s, rate / 2.0 ** 32))
        text.append("status.hex gives, for each partition, the band lanes and the underrun bits "
                    "that must be set and clear after the replay.")

    if events:
        text += ["", "Host events (line, register, value):"]
        for cycle, address, data in events:
            name = "DRIFT_CARRIER" if address == model.TOP_DRIFT_CARRIER else "CONTROL"
            text.append("  %d %s 0x%08X" % (cycle, name, data))
        text.append("The RATE_LOAD record of a DRIFT_CARRIER write carries flag bit 3, and its "
                    "stamp field holds the event line.")

    results = [(c, p, s, e, r) for c, p, s, e, r in engine.residual_log if r is not None]
    if results:
        text += ["", "Residuals of the loaded lanes (line, partition, slot, epoch, bin, peak):"]
        for cycle, p, s, epoch, residual in results:
            text.append("  %d P%d slot %d epoch %d bin %d peak %d"
                        % (cycle, p, s, epoch, residual["bin"], residual["magnitude"]))
    loads = [r for r in engine.records if r.value >> 61 == model.RECORD_RATE_LOAD and r.partition == 0]
    if loads:
        text += ["", "Corrections (line, Dc):"]
        for record in loads:
            text.append("  %d %d" % (record.cycle, model.to_signed(record.value >> 34, 24)))
    return "\n".join(text) + "\n"


def generate(case, lanes, directory):
    rng_codes = np.random.default_rng([case.seed, 1])
    rng_signal = np.random.default_rng([case.seed, 2])
    rng_stream = np.random.default_rng([case.seed, 3])

    for lane in case.lanes:
        if lane.slot >= lanes:
            raise ValueError("%s: slot %d needs LANES above %d" % (case.name, lane.slot, lanes))

    style = "compact" if case.compact_codes else "random"
    codes = {(lane.partition, lane.slot): make_code(rng_codes, lane.code_style or style) for lane in case.lanes}

    coefficients = {}
    for lane in case.lanes:
        for bank in case.banks:
            error = lane.bank0_error_hz if bank == 0 else 0.0
            coefficients[(lane.partition, lane.slot, bank)] = prediction_coefficients(
                lane.doppler, error, lane.code_rate, case.prediction_offset)
        # Word 0 runs at P(0) with no correction, which is code a0
        if lane.boundary_sample is not None:
            place_on_boundary(lane, codes[(lane.partition, lane.slot)],
                              coefficients[(lane.partition, lane.slot, 0)][1][0])

    data = make_samples(case, codes, case.words, rng_signal)
    lines, events = layout_stream(case, data, rng_stream)
    writes = configuration_writes(case, lanes, codes, coefficients)
    if case.prompt_shift:
        shift_prompt(lanes, writes, lines, events, *case.prompt_shift)

    engine = model.Engine(lanes)
    engine.run(writes, lines, events)
    problems = check_case(case, engine, lines, events, writes)
    if problems:
        raise RuntimeError("%s: %s" % (case.name, "; ".join(problems)))

    os.makedirs(directory, exist_ok=True)
    hex_file(os.path.join(directory, "config.hex"),
             ["%04X%08X" % (a, d) for a, d in writes], "F" * 12)
    hex_file(os.path.join(directory, "samples.hex"),
             ["%X%08X" % (int(v), d) for v, d in lines], "F" + "0" * 8)
    hex_file(os.path.join(directory, "events.hex"),
             ["%08X%04X%08X" % e for e in events], "F" * 20)
    hex_file(os.path.join(directory, "expected.hex"),
             [r.hex_line() for r in engine.records], "F" * 17)
    if case.fast_lanes or any(lane.tolerant for lane in case.lanes):
        hex_file(os.path.join(directory, "status.hex"), status_rows(case), "F" * 7)
    with open(os.path.join(directory, "case.txt"), "w") as handle:
        handle.write(case_description(case, lanes, lines, events, writes, engine, coefficients))
    return engine, lines, writes


def shift_prompt(lanes, writes, lines, events, target, shift):
    """Change samples of one epoch so that one lane's sub-integration moves by shift.

    A first run records the lane's NCO state at every word of the epoch. Then each sample in
    turn takes the level pair that brings the lane's prompt sums closest to the target, until
    both sums are reached. The lane's rates do not depend on its samples within the epoch, so
    the recorded states stay valid.
    """
    partition, slot, epoch = target
    engine = model.Engine(lanes)
    lane = engine.partitions[partition].lanes[slot]
    states = []
    process_word = lane.process_word

    def record(samples, carrier_rate, code_rate):
        states.append((lane.carrier_phase, carrier_rate, lane.code_chip, lane.code_fraction, code_rate))
        process_word(samples, carrier_rate, code_rate)

    lane.process_word = record
    engine.run(writes, lines, events)
    valid = [i for i, (v, _) in enumerate(lines) if v]
    first = epoch * model.WORDS_PER_EPOCH

    levels = (1, 3, -1, -3)
    remaining = [2 * shift[0], 2 * shift[1]]
    for word in range(first, first + model.WORDS_PER_EPOCH):
        if remaining == [0, 0]:
            break
        theta, carrier_rate, chip, fraction, code_rate = states[word]
        line = valid[word]
        data = lines[line][1]
        for j in range(model.SAMPLES_PER_WORD):
            octant = ((theta + j * carrier_rate) & model.MASK32) >> 29
            cosine, sine = model.COSINE[octant], model.SINE[octant]
            replica = lane.code[(chip + ((fraction + j * code_rate) >> 32)) % model.CODE_LENGTH]
            i, q = model.decode_word(data)[j]
            old = (replica * (i * cosine + q * sine), replica * (q * cosine - i * sine))
            best = None
            for code_i in range(4):
                for code_q in range(4):
                    i2, q2 = levels[code_i], levels[code_q]
                    change = (replica * (i2 * cosine + q2 * sine) - old[0],
                              replica * (q2 * cosine - i2 * sine) - old[1])
                    error = abs(remaining[0] - change[0]) + abs(remaining[1] - change[1])
                    if best is None or error < best[0]:
                        best = (error, code_i | code_q << 2, change)
            _, nibble, change = best
            data = (data & ~(0xF << (4 * j))) | (nibble << (4 * j))
            remaining = [remaining[0] - change[0], remaining[1] - change[1]]
        lines[line] = (True, data)
    if remaining != [0, 0]:
        raise RuntimeError("P%d slot %d epoch %d: prompt shift not reached" % target)


def rounding_product(engine, partition, slot, epoch):
    """Real product of the peak bin's last butterfly in one FFT, modulo 2^14."""
    values = [engine.partitions[partition].subintegrations[slot].get(epoch - 31 + n, (0, 0))
              for n in range(model.FFT_POINTS)]
    peak, _ = model.find_peak(model.fft32(values))
    a = [values[model.bit_reverse5(i)] for i in range(model.FFT_POINTS)]
    for stage in range(1, 6):
        h = 1 << (stage - 1)
        step = model.FFT_POINTS >> stage
        for group in range(0, model.FFT_POINTS, 2 * h):
            for j in range(h):
                wr, wi = model.TWIDDLES[j * step]
                ur, ui = a[group + j]
                vr, vi = a[group + j + h]
                product = vr * wr - vi * wi
                if stage == 5 and peak % 16 == j:
                    return product % (1 << 14)
                tr = product >> 14
                ti = (vr * wi + vi * wr) >> 14
                a[group + j] = ((ur + tr) >> 1, (ui + ti) >> 1)
                a[group + j + h] = ((ur - tr) >> 1, (ui - ti) >> 1)
    return None


def status_rows(case):
    """Underrun bits of LANE_STATUS after the replay, one row a partition:
    {partition, tolerant lanes, bits that must be set, bits that must be clear}."""
    rows = []
    for p in range(model.PARTITIONS):
        tolerant = sum(1 << lane.slot for lane in case.lanes if lane.partition == p and lane.tolerant)
        clear = sum(1 << lane.slot for lane in case.lanes if lane.partition == p and not lane.tolerant)
        fast = sum(1 << s for (q, s) in case.fast_lanes if q == p)
        rows.append("%X%02X%02X%02X" % (p, tolerant, fast, clear))
    return rows


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description="Generate the tracking engine test cases.")
    parser.add_argument("--lanes", type=int, default=DEFAULT_LANES, help="LANES of the partition (6 to 8)")
    parser.add_argument("--out", default=os.path.join(root, "tests", "cases"), help="output folder")
    parser.add_argument("cases", nargs="*", help="case names (default: all)")
    arguments = parser.parse_args()

    cases = define_cases()
    names = [c.name for c in cases]
    for name in arguments.cases:
        if name not in names:
            parser.error("unknown case %s (known: %s)" % (name, ", ".join(names)))

    for case in cases:
        if arguments.cases and case.name not in arguments.cases:
            continue
        engine, lines, writes = generate(case, arguments.lanes, os.path.join(arguments.out, case.name))
        print("%-13s %5d lines %4d writes %4d records" % (case.name, len(lines), len(writes), len(engine.records)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
