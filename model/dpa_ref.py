#!/usr/bin/env python3
import argparse
import collections
import random
import struct
import sys
from pathlib import Path

TILES = 8
LANES = 3
WORDS = 4
ELEMENTS = 8
LOAD_BEATS = TILES * LANES * WORDS
BLOCK_RESULTS = 32

RAIL = (1 << 47) - 1
PARTIAL_LIMIT = 1 << 18          # 19-bit partial sum
SUM_LIMIT = 1 << 48              # 49-bit unsaturated sum
ELEMENT_LIMIT = 127

KIND_RUN = 0
KIND_LOAD = 1


class ModelError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise ModelError(message)


# BEATS

def odd_parity(byte):
    return 1 - bin(byte & 0xFF).count("1") % 2


def beat_parity(data, exponent):
    parity = 0
    for i in range(ELEMENTS):
        parity |= odd_parity(data >> (8 * i)) << i
    return parity | odd_parity(exponent) << 8


def to_signed8(byte):
    byte &= 0xFF
    return byte - 256 if byte & 0x80 else byte


def pack_elements(elements):
    require(len(elements) == ELEMENTS, "a beat holds eight elements")
    data = 0
    for i, value in enumerate(elements):
        require(-128 <= value <= 127, f"element {value} is not INT8")
        data |= (value & 0xFF) << (8 * i)
    return data


def unpack_elements(data):
    return [to_signed8(data >> (8 * i)) for i in range(ELEMENTS)]


Beat = collections.namedtuple("Beat", "data exponent parity")


def make_beat(elements, exponent):
    require(0 <= exponent <= 255, f"exponent {exponent} is not 8 bits")
    data = pack_elements(elements)
    return Beat(data, exponent, beat_parity(data, exponent))


def beat_word(beat):
    return beat.parity << 72 | beat.exponent << 64 | beat.data


def word_beat(word):
    return Beat(word & (1 << 64) - 1, word >> 64 & 0xFF, word >> 72 & 0x1FF)


# JOB REGISTER

Job = collections.namedtuple("Job", "kind carry ref_exp blocks")


def job_word(kind, blocks=0, ref_exp=0, carry=0):
    require(0 <= ref_exp < 512 and 0 <= blocks < 65536, "JOB field out of range")
    return kind | carry << 1 | ref_exp << 2 | blocks << 16


def decode_job(word):
    return Job(word & 1, word >> 1 & 1, word >> 2 & 0x1FF, word >> 16 & 0xFFFF)


def job_beats(job):
    return LOAD_BEATS if job.kind == KIND_LOAD else WORDS * job.blocks


# ARITHMETIC

def partial_sum(activations, weights):
    total = sum(a * w for a, w in zip(activations, weights))
    require(-PARTIAL_LIMIT <= total < PARTIAL_LIMIT, "partial sum exceeds 19 bits")
    return total


def shift_amount(activation_exp, weight_exp, ref_exp):
    return activation_exp + weight_exp - ref_exp


def align(partial, shift):
    # aligned value, alignment saturation, dropped bits D
    if shift >= 0:
        value = partial << shift
        if value > RAIL:
            return RAIL, True, 0
        if value < -RAIL:
            return -RAIL, True, 0
        return value, False, 0
    distance = -shift
    value = partial >> distance
    return value, False, partial - (value << distance)


def accumulate(total, value):
    raw = total + value
    require(-SUM_LIMIT <= raw < SUM_LIMIT, "unsaturated sum exceeds 49 bits")
    if raw > RAIL:
        return RAIL, True, raw
    if raw < -RAIL:
        return -RAIL, True, raw
    return raw, False, raw


# RESIDUE CHECKS

def tree_prediction(activations, weights):
    return sum((a % 3) * (w % 3) for a, w in zip(activations, weights)) % 3


def align_prediction(partial, shift, dropped, saturated, modulus):
    if saturated:
        return (RAIL if partial > 0 else -RAIL) % modulus
    if shift >= 0:
        return partial % modulus * pow(2, shift, modulus) % modulus
    return (partial - dropped) % modulus * pow(2, shift, modulus) % modulus


def check_beat(activations, weights, partial, shift, aligned, dropped, align_saturated,
               total, raw, clamped, sum_saturated):
    require(tree_prediction(activations, weights) == partial % 3, "tree residue")
    for modulus in (3, 7):
        prediction = align_prediction(partial, shift, dropped, align_saturated, modulus)
        require(prediction == aligned % modulus, f"aligner residue mod {modulus}")
    require((total % 3 + aligned % 3) % 3 == raw % 3, "adder residue")
    rail = RAIL if raw > 0 else -RAIL
    require((rail if sum_saturated else raw) % 3 == clamped % 3, "clamp residue")
    require(0 <= dropped < (1 << -shift if shift < 0 else 1), "dropped bits")


# FP32 READOUT

def round_half_even(magnitude, distance):
    if distance <= 0:
        return magnitude << -distance
    kept = magnitude >> distance
    rest = magnitude - (kept << distance)
    half = 1 << (distance - 1)
    if rest > half or (rest == half and kept & 1):
        kept += 1
    return kept


FP32_INFINITY = 0x7F800000


def to_fp32(total, ref_exp):
    # The range rules apply to the rounded value, so 2^25 - 1 at E = 103 becomes 2^-126 and is kept.
    if total == 0:
        return 0
    sign = 1 if total < 0 else 0
    magnitude = abs(total)
    length = magnitude.bit_length()
    significand = round_half_even(magnitude, length - 24)
    if significand >> 24:
        significand >>= 1
        length += 1
    exponent = length + ref_exp - 128
    if exponent < 1:
        return 0
    if exponent > 254:
        return sign << 31 | FP32_INFINITY
    return sign << 31 | exponent << 23 | (significand & 0x7FFFFF)


def fp32_exponent(bits):
    return bits >> 23 & 0xFF


# QUANTIZER

def shared_exponent(results):
    return max(max(fp32_exponent(bits) for bits in results) - 6, 0)


def clamp_element(sign, magnitude):
    magnitude = min(magnitude, ELEMENT_LIMIT)
    return -magnitude if sign else magnitude


def quantize(bits, shared):
    sign = bits >> 31
    exponent = fp32_exponent(bits)
    if exponent == 0:
        return 0
    if exponent == 255:
        return clamp_element(sign, ELEMENT_LIMIT)
    significand = 1 << 23 | bits & 0x7FFFFF
    return clamp_element(sign, round_half_even(significand, 23 - (exponent - shared)))


def quantizer_entry(bits):
    # sign, exponent, hidden bit and 7 fraction bits, sticky
    exponent = fp32_exponent(bits)
    significand = (1 << 23 if exponent else 0) | bits & 0x7FFFFF
    sticky = 1 if significand & 0xFFFF else 0
    return (bits >> 31) << 17 | exponent << 9 | (significand >> 16) << 1 | sticky


def quantize_entry(entry, shared):
    sign = entry >> 17
    exponent = entry >> 9 & 0xFF
    mantissa = entry >> 1 & 0xFF
    sticky = entry & 1
    if exponent == 0:
        return 0
    if exponent == 255:
        return clamp_element(sign, ELEMENT_LIMIT)
    distance = shared + 7 - exponent
    require(distance >= 1, "entry exponent above the shared exponent plus 6")
    kept = mantissa >> distance if distance < 16 else 0
    rest = mantissa - (kept << distance) if distance < 16 else mantissa
    half = 1 << (distance - 1)
    if rest > half or (rest == half and (sticky or kept & 1)):
        kept += 1
    return clamp_element(sign, kept)


def quantize_block(results):
    require(len(results) == BLOCK_RESULTS, "an output block holds 32 results")
    shared = shared_exponent(results)
    elements = []
    for bits in results:
        element = quantize(bits, shared)
        require(element == quantize_entry(quantizer_entry(bits), shared),
                f"18-bit entry disagrees for 0x{bits:08x} at shared exponent {shared}")
        elements.append(element)
    return shared, elements


def block_word(shared, elements):
    word = shared << 256
    for j, value in enumerate(elements):
        word |= (value & 0xFF) << (8 * j)
    return word


def word_block(word):
    return word >> 256 & 0xFF, [to_signed8(word >> (8 * j)) for j in range(BLOCK_RESULTS)]


# JOBS

class DotProductArray:
    def __init__(self):
        self.weights = [[[0] * (WORDS * ELEMENTS) for _ in range(LANES)] for _ in range(TILES)]
        self.weight_exp = [[0] * LANES for _ in range(TILES)]
        self.total = [[0] * LANES for _ in range(TILES)]
        self.saturated = [[False] * LANES for _ in range(TILES)]
        self.carry_open = False
        self.sat_register = 0
        self.jobs_done = 0
        self.events = collections.Counter()

    def load(self, beats):
        require(len(beats) == LOAD_BEATS, "a LOAD job takes 96 beats")
        for i, beat in enumerate(beats):
            word = i % WORDS
            lane = i // WORDS % LANES
            tile = i // (WORDS * LANES)
            self.weights[tile][lane][ELEMENTS * word:ELEMENTS * (word + 1)] = unpack_elements(beat.data)
            if word == 0:
                self.weight_exp[tile][lane] = beat.exponent

    def step(self, tile, lane, beat, word, ref_exp):
        activations = unpack_elements(beat.data)
        weights = self.weights[tile][lane][ELEMENTS * word:ELEMENTS * (word + 1)]
        partial = partial_sum(activations, weights)
        shift = shift_amount(beat.exponent, self.weight_exp[tile][lane], ref_exp)
        aligned, align_saturated, dropped = align(partial, shift)
        total = self.total[tile][lane]
        clamped, sum_saturated, raw = accumulate(total, aligned)
        check_beat(activations, weights, partial, shift, aligned, dropped, align_saturated,
                   total, raw, clamped, sum_saturated)
        self.total[tile][lane] = clamped
        if abs(clamped) == RAIL and not (align_saturated or sum_saturated or self.saturated[tile][lane]):
            self.events["sum reaches the rail exactly"] += 1
        if align_saturated or sum_saturated:
            self.saturated[tile][lane] = True
        self.record_step(activations, weights, partial, shift, dropped, align_saturated,
                         sum_saturated, total)

    def record_step(self, activations, weights, partial, shift, dropped, align_saturated,
                    sum_saturated, total):
        events = self.events
        for a, w in zip(activations, weights):
            if a in (-128, 127) and w in (-128, 127):
                events[("product", a, w)] += 1
        if partial in (1 << 17, -130048, 129032):
            events[("partial", partial)] += 1
        if partial == 0 and shift > 47:
            events["zero partial beyond the rail"] += 1
        if shift >= 0 and partial:
            events[("left", min(shift, 48))] += 1
            if 29 <= shift <= 47:
                events[("rail side", shift, align_saturated)] += 1
            if align_saturated and (partial << shift) == -(1 << 47):
                events["minus 2^47 clamped"] += 1
            if shift >= 256:
                events["left shift of 256 or more"] += 1
        elif shift < 0 and partial:
            distance = -shift
            events[("right", min(distance, 21))] += 1
            if partial < 0 and dropped:
                events[("floor below zero", min(distance, 21))] += 1
            if distance >= 256:
                events["right shift of 256 or more"] += 1
            if partial == 5 and distance == 2:
                events["DR-9"] += 1
        if sum_saturated:
            events["sum saturation"] += 1
        if abs(total) == RAIL and not sum_saturated and not align_saturated and partial:
            events["added from the rail"] += 1

    def run(self, job, beats):
        require(job.kind == KIND_RUN, "not a RUN job")
        require(len(beats) == WORDS * job.blocks, "a RUN job takes four beats per block")
        results = []
        if job.blocks == 0:
            return results
        for block in range(job.blocks):
            continuing = block == 0 and self.carry_open
            if continuing:
                self.events["carried block continued"] += 1
            else:
                for tile in range(TILES):
                    for lane in range(LANES):
                        self.total[tile][lane] = 0
                        self.saturated[tile][lane] = False
            for word in range(WORDS):
                beat = beats[WORDS * block + word]
                for tile in range(TILES):
                    for lane in range(LANES):
                        self.step(tile, lane, beat, word, job.ref_exp)
            if job.carry and block == job.blocks - 1:
                continue
            for tile in range(TILES):
                for lane in range(LANES):
                    results.append(self.readout(tile, lane, job.ref_exp))
        self.carry_open = bool(job.carry)
        return results

    def readout(self, tile, lane, ref_exp):
        total = self.total[tile][lane]
        if self.saturated[tile][lane]:
            self.sat_register |= 1 << tile
            self.events["saturated, kept" if abs(total) == RAIL else "saturated, recovered"] += 1
        bits = to_fp32(total, ref_exp)
        self.record_readout(total, ref_exp, bits)
        return bits

    def record_readout(self, total, ref_exp, bits):
        if total == 0:
            return
        magnitude = abs(total)
        length = magnitude.bit_length()
        exact_exponent = length + ref_exp - 128
        if length > 24:
            rest = magnitude & ((1 << (length - 24)) - 1)
            if rest == 1 << (length - 25):
                self.events["fp32 tie"] += 1
        if bits == 0:
            self.events["flush"] += 1
        elif exact_exponent < 1:
            self.events["kept by rounding up to the normal range"] += 1
        if fp32_exponent(bits) == 255:
            self.events["infinity"] += 1
            if exact_exponent <= 254:
                self.events["infinity by rounding"] += 1

    def output_blocks(self, results):
        blocks = []
        for start in range(0, len(results), BLOCK_RESULTS):
            chunk = results[start:start + BLOCK_RESULTS]
            if len(chunk) < BLOCK_RESULTS:
                self.events["padded output block"] += 1
            chunk = chunk + [0] * (BLOCK_RESULTS - len(chunk))
            shared, elements = quantize_block(chunk)
            self.record_block(chunk, shared)
            blocks.append(block_word(shared, elements))
        return blocks

    def record_block(self, results, shared):
        for bits in results:
            exponent = fp32_exponent(bits)
            if exponent == 255:
                self.events["infinity quantized"] += 1
                continue
            if exponent == 0:
                continue
            significand = 1 << 23 | bits & 0x7FFFFF
            distance = 23 - (exponent - shared)
            kept = significand >> distance
            if significand - (kept << distance) == 1 << (distance - 1):
                self.events["quantizer tie, odd" if kept & 1 else "quantizer tie, even"] += 1
            if round_half_even(significand, distance) > ELEMENT_LIMIT:
                self.events["clamp, negative" if bits >> 31 else "clamp, positive"] += 1

    def execute(self, word, beats):
        job = decode_job(word)
        require(len(beats) == job_beats(job), "beat count does not match the job")
        if job.kind == KIND_LOAD:
            self.load(beats)
            if self.carry_open:
                self.events["LOAD between carried jobs"] += 1
            blocks = []
        else:
            blocks = self.output_blocks(self.run(job, beats))
            if job.blocks == 0:
                self.events["empty RUN job"] += 1
        self.jobs_done += 1
        return blocks


# VECTOR FILES

def read_hex(path):
    words = []
    for line in Path(path).read_text().splitlines():
        text = line.split("//", 1)[0].strip()
        for token in text.split():
            require(not token.startswith("@"), f"{path}: addresses are not used")
            words.append(int(token, 16))
    return words


def read_counted(path):
    words = read_hex(path)
    require(words and words[0] == len(words) - 1, f"{path}: count in word 0 does not match")
    return words[1:]


def case_paths(prefix):
    return {part: Path(f"{prefix}_{part}.hex") for part in ("jobs", "beats", "results", "status")}


def replay(jobs, beat_words):
    array = DotProductArray()
    blocks = []
    sat_after_job = []
    next_beat = 0
    for word in jobs:
        count = job_beats(decode_job(word))
        require(next_beat + count <= len(beat_words), "the beats file is too short for the jobs")
        beats = [word_beat(w) for w in beat_words[next_beat:next_beat + count]]
        next_beat += count
        for beat in beats:
            require(beat.parity == beat_parity(beat.data, beat.exponent), "beat with a parity error")
        blocks.extend(array.execute(word, beats))
        sat_after_job.append(array.sat_register)
    require(next_beat == len(beat_words), "the beats file holds beats that no job takes")
    return blocks, sat_after_job, array


def describe_block(word):
    shared, elements = word_block(word)
    return f"res_exp {shared}, elements {elements}"


def check_case(prefix, results_path=None):
    paths = case_paths(prefix)
    jobs = read_counted(paths["jobs"])
    beat_words = read_counted(paths["beats"])
    expected = read_counted(results_path or paths["results"])
    blocks, sat_after_job, _ = replay(jobs, beat_words)
    mismatches = []
    if len(blocks) != len(expected):
        mismatches.append(f"the model gives {len(blocks)} output blocks, the file holds {len(expected)}")
    for k, (model_word, file_word) in enumerate(zip(blocks, expected)):
        if model_word != file_word:
            mismatches.append(f"output block {k}: model {describe_block(model_word)}; "
                              f"file {describe_block(file_word)}")
    if paths["status"].exists() and results_path is None:
        status = read_counted(paths["status"])
        if status != sat_after_job:
            mismatches.append("status file differs from the model")
    return mismatches


# SELF-TEST

def fp32_by_float(total, ref_exp):
    # independent rounding through the host's single format
    value = float(total) * 2.0 ** (ref_exp - 254)
    try:
        bits = struct.unpack("<I", struct.pack("<f", value))[0]
    except OverflowError:
        return None
    return bits


def tie_entries():
    # every tie and its neighbours, at every distance the quantizer can use
    for exponent in (1, 2, 100, 126, 127, 128, 200, 253, 254):
        for offset in range(-3, 7):
            shared = exponent - offset
            if not 0 <= shared <= 249:
                continue
            for fraction in range(128):
                for low in (0, 1, 0x7FFF, 0x8000, 0x8001, 0xFFFF):
                    for sign in (0, 1):
                        yield sign << 31 | exponent << 23 | fraction << 16 | low, shared


def selftest_entry(random_source):
    failures = 0
    checked = 0
    for bits, shared in tie_entries():
        checked += 1
        if quantize(bits, shared) != quantize_entry(quantizer_entry(bits), shared):
            failures += 1
    for _ in range(200000):
        exponent = random_source.randrange(1, 255)
        bits = random_source.getrandbits(1) << 31 | exponent << 23 | random_source.getrandbits(23)
        shared = min(max(exponent - 6 + random_source.randrange(0, 30), 0), 249)
        checked += 1
        if quantize(bits, shared) != quantize_entry(quantizer_entry(bits), shared):
            failures += 1
    return failures, checked


def selftest_cases():
    cases = []

    def case(name, computed, expected):
        cases.append((name, computed, expected))

    case("product -128 x -128 eight times", partial_sum([-128] * 8, [-128] * 8), 1 << 17)
    case("product -128 x 127 eight times", partial_sum([-128] * 8, [127] * 8), -130048)
    case("DR-9 aligned value", align(5, -2), (1, False, 1))
    case("DR-9 prediction mod 3", align_prediction(5, -2, 1, False, 3), 1)
    case("DR-9 prediction mod 7", align_prediction(5, -2, 1, False, 7), 1)
    case("DR-9 without the dropped bits", 5 % 3 * pow(2, -2, 3) % 3 == 1, False)
    case("floor of -5 by 2", align(-5, -2), (-2, False, 3))
    case("floor of -1 by 300", align(-1, -300)[0], -1)
    case("2^17 at s = 29 fits", align(1 << 17, 29), (1 << 46, False, 0))
    case("2^17 at s = 30 saturates", align(1 << 17, 30), (RAIL, True, 0))
    case("-130048 at s = 30 fits", align(-130048, 30)[1], False)
    case("-130048 at s = 31 saturates", align(-130048, 31), (-RAIL, True, 0))
    case("-1 at s = 47 saturates", align(-1, 47), (-RAIL, True, 0))
    case("1 at s = 46 fits", align(1, 46), (1 << 46, False, 0))
    case("zero at s = 300", align(0, 300), (0, False, 0))
    case("sum saturation", accumulate(RAIL - 99, 1000), (RAIL, True, RAIL + 901))
    case("sum at the rail is not saturated", accumulate(RAIL - 99, 99), (RAIL, False, RAIL))
    case("adding from the rail", accumulate(-RAIL, 1 << 46), (1 - (1 << 46), False, 1 - (1 << 46)))
    case("DR-6 clamp residue", accumulate(RAIL - 99, 1000)[0] % 3, RAIL % 3)
    case("FP32 of 1 at E = 254", to_fp32(1, 254), 0x3F800000)
    case("FP32 of -3 at E = 255", to_fp32(-3, 255), 0xC0C00000)
    case("FP32 tie to even, down", to_fp32((1 << 24) + 1, 254), 0x4B800000)
    case("FP32 tie to even, up", to_fp32((1 << 24) + 3, 254), 0x4B800002)
    case("FP32 rail rounds up to 2^47", to_fp32(RAIL, 254), 0x57000000)
    case("flush below the normal range", to_fp32(1, 127), 0)
    case("smallest normal", to_fp32(2, 127), 0x00800000)
    case("kept by rounding up", to_fp32((1 << 25) - 1, 103), 0x00800000)
    case("flushed when exact", to_fp32((1 << 25) - 2, 103), 0)
    case("negative flush gives +0", to_fp32(-1, 127), 0)
    case("rail at E = 335 rounds to infinity", to_fp32(RAIL, 335), FP32_INFINITY)
    case("largest finite at E = 335", to_fp32((1 << 47) - (1 << 23), 335), 0x7F7FFFFF)
    case("negative infinity", to_fp32(-(1 << 46), 400), 0xFF800000)
    case("shared exponent floor", shared_exponent([0] * 32), 0)
    case("quantizer tie to even", quantize(to_fp32(129, 254), 1 + 127), 64)
    case("quantizer tie to even, odd below", quantize(to_fp32(131, 254), 1 + 127), 66)
    case("quantizer clamp", quantize(to_fp32(255, 254), 1 + 127), 127)
    case("quantizer negative clamp", quantize(to_fp32(-255, 254), 1 + 127), -127)
    case("quantizer infinity", quantize(0xFF800000, 249), -127)
    case("quantizer half unit", quantize(to_fp32(1, 254), 1 + 127), 0)
    case("entry sticky below a tie", quantize_entry(quantizer_entry(to_fp32(127 * 2 ** 17 - 1, 254)),
                                                    18 + 127), 63)
    case("odd parity of 0x00", odd_parity(0), 1)
    case("odd parity of 0x01", odd_parity(1), 0)
    case("JOB word", decode_job(job_word(KIND_RUN, 5, 262, 1)), Job(0, 1, 262, 5))
    return cases


def selftest_residues(random_source):
    failures = 0
    for _ in range(20000):
        partial = random_source.randrange(-130048, 131073)
        shift = random_source.randrange(-300, 60)
        aligned, saturated, dropped = align(partial, shift)
        for modulus in (3, 7):
            if align_prediction(partial, shift, dropped, saturated, modulus) != aligned % modulus:
                failures += 1
    for distance in range(1, 65):
        for partial in (5, -5, 131072, -130048, 1, -1, 0x1ABCD):
            aligned, saturated, dropped = align(partial, -distance)
            for modulus in (3, 7):
                if align_prediction(partial, -distance, dropped, saturated, modulus) != aligned % modulus:
                    failures += 1
    return failures


def selftest_fp32(random_source):
    failures = 0
    for _ in range(50000):
        length = random_source.randrange(1, 48)
        total = random_source.getrandbits(length) | 1 << (length - 1)
        if random_source.getrandbits(1):
            total = -total
        ref_exp = random_source.randrange(0, 512)
        reference = fp32_by_float(total, ref_exp)
        bits = to_fp32(total, ref_exp)

        # The host rounds below 2^-126 to subnormal precision, so it may reach 2^-126 where we flush.
        if reference is None:
            failures += fp32_exponent(bits) != 255
        elif bits == 0:
            failures += fp32_exponent(reference) != 0 and reference & 0x7FFFFFFF != 0x00800000
        else:
            failures += bits != reference
    return failures


def selftest(case_dir):
    random_source = random.Random(2718)
    failures = 0

    for name, computed, expected in selftest_cases():
        if computed != expected:
            print(f"FAIL {name}: {computed!r}, expected {expected!r}")
            failures += 1

    count = selftest_residues(random_source)
    print(f"residue identities: {count} mismatches")
    failures += count

    count = selftest_fp32(random_source)
    print(f"FP32 rounding against the host: {count} mismatches")
    failures += count

    count, checked = selftest_entry(random_source)
    print(f"18-bit entry against the full FP32 value: {count} mismatches in {checked} values")
    failures += count

    job_failures = selftest_jobs()
    print(f"job semantics: {job_failures} mismatches")
    failures += job_failures

    failures += selftest_files(case_dir)
    print("SELFTEST PASS" if failures == 0 else f"SELFTEST FAIL ({failures})")
    return failures == 0


def selftest_jobs():
    failures = 0
    array = DotProductArray()
    weights = []
    for i in range(LOAD_BEATS):
        weights.append(make_beat([1 if (i % WORDS) == 0 and e == 0 else 0 for e in range(ELEMENTS)],
                                 127 if i % WORDS == 0 else 3))
    array.execute(job_word(KIND_LOAD), weights)
    first = [make_beat([5, 0, 0, 0, 0, 0, 0, 0], 127)] + [make_beat([0] * 8, 127)] * 3
    second = [make_beat([-2, 0, 0, 0, 0, 0, 0, 0], 127)] + [make_beat([0] * 8, 127)] * 3
    blocks = array.execute(job_word(KIND_RUN, 2, 254, 1), first + second)
    failures += len(blocks) != 1 or word_block(blocks[0]) != (123, [80] * 24 + [0] * 8)
    blocks = array.execute(job_word(KIND_RUN, 1, 254, 0), first)
    failures += len(blocks) != 1 or word_block(blocks[0]) != (122, [96] * 24 + [0] * 8)
    blocks = array.execute(job_word(KIND_RUN, 0, 254, 0), [])
    failures += blocks != []
    blocks = array.execute(job_word(KIND_RUN, 4, 254, 0), first * 4)
    failures += len(blocks) != 3 or array.jobs_done != 5
    return int(failures)


def selftest_files(case_dir):
    failures = 0
    prefix = case_dir / "arith"
    if not case_paths(prefix)["jobs"].exists():
        print(f"FAIL {prefix}_*.hex not found")
        return 1
    mismatches = check_case(prefix)
    print(f"{prefix}: {len(mismatches)} mismatches")
    for line in mismatches:
        print(f"  {line}")
    failures += len(mismatches)

    wrong = case_dir / "arith_results_wrong.hex"
    if not wrong.exists():
        print(f"FAIL {wrong} not found")
        return failures + 1
    mismatches = check_case(prefix, wrong)
    print(f"{wrong}: {len(mismatches)} mismatches, exactly one expected")
    if len(mismatches) != 1:
        failures += 1
    return failures


# COMMAND LINE

def show_case(prefix):
    paths = case_paths(prefix)
    jobs = read_counted(paths["jobs"])
    beat_words = read_counted(paths["beats"])
    array = DotProductArray()
    block_index = 0
    next_beat = 0
    for number, word in enumerate(jobs):
        job = decode_job(word)
        count = job_beats(job)
        beats = [word_beat(w) for w in beat_words[next_beat:next_beat + count]]
        next_beat += count
        blocks = array.execute(word, beats)
        if job.kind == KIND_LOAD:
            print(f"job {number}: LOAD")
        else:
            print(f"job {number}: RUN blocks={job.blocks} carry={job.carry} ref_exp={job.ref_exp}, "
                  f"SAT 0x{array.sat_register:02x}")
        for block in blocks:
            print(f"  block {block_index}: {describe_block(block)}")
            block_index += 1
    print("events:")
    for key, count in sorted(array.events.items(), key=str):
        print(f"  {key}: {count}")


def main():
    parser = argparse.ArgumentParser(description="Reference model of the Rufiji-DPA arithmetic and jobs.")
    parser.add_argument("--selftest", action="store_true", help="run the self-test and check tests/cases")
    parser.add_argument("--check", metavar="PREFIX", help="replay PREFIX_jobs.hex and PREFIX_beats.hex")
    parser.add_argument("--results", metavar="FILE", help="expected blocks for --check instead of PREFIX_results.hex")
    parser.add_argument("--show", metavar="PREFIX", help="print every job and output block of a case")
    parser.add_argument("--cases", default=str(Path(__file__).resolve().parent.parent / "tests" / "cases"),
                        help="case folder for --selftest")
    args = parser.parse_args()

    try:
        if args.selftest:
            return 0 if selftest(Path(args.cases)) else 1
        if args.check:
            mismatches = check_case(args.check, args.results)
            for line in mismatches:
                print(line)
            print("CHECK PASS" if not mismatches else f"CHECK FAIL ({len(mismatches)} mismatches)")
            return 1 if mismatches else 0
        if args.show:
            show_case(args.show)
            return 0
    except (ModelError, OSError, ValueError) as error:
        print(f"ERROR {error}")
        return 1
    parser.print_help()
    return 1


if __name__ == "__main__":
    sys.exit(main())
