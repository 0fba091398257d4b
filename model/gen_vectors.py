#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import dpa_ref as ref  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CASE_DIR = ROOT / "tests" / "cases"
COMMAND = "python3 model/gen_vectors.py"
WRONG_BLOCK = 7
WRONG_ELEMENT = 9


# WEIGHT SOLVER

def solve(activations, target, fixed=None):
    fixed = fixed or {}
    wanted = target
    order = sorted((i for i in range(ref.ELEMENTS) if activations[i] and i not in fixed),
                   key=lambda i: -abs(activations[i]))
    weights = [fixed.get(i, 0) for i in range(ref.ELEMENTS)]
    target -= sum(activations[i] * weight for i, weight in fixed.items())

    def place(position, rest):
        if position == len(order):
            return rest == 0
        index = order[position]
        value = activations[index]
        if position == len(order) - 1:
            if rest % value or not -128 <= rest // value <= 127:
                return False
            weights[index] = rest // value
            return True
        guess = rest // value
        for weight in sorted({guess, guess + 1, guess - 1, -128, 127}, key=lambda w: abs(rest - w * value)):
            if -128 <= weight <= 127:
                weights[index] = weight
                if place(position + 1, rest - weight * value):
                    return True
        weights[index] = 0
        return False

    if not place(0, target):
        raise ref.ModelError(f"no weights give {wanted} with activations {activations}")
    require_equal(ref.partial_sum(activations, weights), wanted, "solved partial sum")
    return weights


def require_equal(value, expected, what):
    if value != expected:
        raise ref.ModelError(f"{what}: {value}, expected {expected}")


def spread(values, positions):
    word = [0] * ref.ELEMENTS
    for value, position in zip(values, positions):
        word[position] = value
    return word


# JOB BUILDERS

class Section:
    def __init__(self, name):
        self.name = name
        self.weights = [[0] * (ref.WORDS * ref.ELEMENTS) for _ in range(ref.TILES * ref.LANES)]
        self.weight_exp = [127] * (ref.TILES * ref.LANES)
        self.jobs = []

    def set_word(self, lane, word, values):
        self.weights[lane][ref.ELEMENTS * word:ref.ELEMENTS * (word + 1)] = values

    def add_word(self, lane, word, values):
        for i, value in enumerate(values):
            index = ref.ELEMENTS * word + i
            if value:
                if self.weights[lane][index]:
                    raise ref.ModelError(f"{self.name}: lane {lane} word {word} element {i} used twice")
                self.weights[lane][index] = value

    def load(self, note):
        beats = []
        for i in range(ref.LOAD_BEATS):
            word = i % ref.WORDS
            lane = i // ref.WORDS % ref.LANES
            tile = i // (ref.WORDS * ref.LANES)
            index = ref.LANES * tile + lane
            values = self.weights[index][ref.ELEMENTS * word:ref.ELEMENTS * (word + 1)]

            # Words 1 to 3 carry a different exponent to show that only word 0 sets the lane's.
            exponent = self.weight_exp[index] if word == 0 else (self.weight_exp[index] + 37 * word) % 256
            beats.append(ref.make_beat(values, exponent))
        self.jobs.append((ref.job_word(ref.KIND_LOAD), beats, f"{self.name}: LOAD, {note}"))

    def run(self, ref_exp, blocks, note, carry=0):
        beats = [ref.make_beat(values, exponent) for block in blocks for values, exponent in block]
        word = ref.job_word(ref.KIND_RUN, len(blocks), ref_exp, carry)
        self.jobs.append((word, beats, f"{self.name}: RUN, {note}"))


# LEFT, RIGHT AND READOUT CASES
# Each column of lanes owns its element positions, so a job that drives one column's positions reads
# zero from the others, and every output block holds values of one scale that the quantizer keeps exactly.

LEFT_POSITIONS = (0, 1, 2, 3)
LEFT_ACTIVATIONS = (-128, 127, -128, 1)
RIGHT_POSITIONS = (4, 5)
RIGHT_ACTIVATIONS = (-128, 1)
READOUT_POSITIONS = (6, 7)
READOUT_ACTIVATIONS = (-128, 1)
READOUT_WEIGHT_EXP = 60
RIGHT_WEIGHT_EXP = 20           # low, so that shifts past 256 still read out below infinity
EXTREME_LEFT_WEIGHTS = {1: 127, 2: -128}      # weight against the activation 127 in word 0

# (P0, P1) for the rounding job, A = P0 x 2^17 + P1; (P2, P3) for the flush job, A = P2 x 2^17 + P3
READOUT_LANES = [
    ((201, 1), (256, -1)),
    ((203, -1), (256, -2)),
    ((129, 0), (384, 0)),
    ((155, 0), (-256, 1)),
    ((255, 0), (128, 0)),
    ((-255, -1), (-384, -1)),
    ((-181, -1), (255, 0)),
    ((-127, 1), (512, 0)),
]


def arithmetic_section(rng):
    section = Section("arithmetic")
    left_word = spread(LEFT_ACTIVATIONS, LEFT_POSITIONS)
    right_word = spread(RIGHT_ACTIVATIONS, RIGHT_POSITIONS)
    readout_word = spread(READOUT_ACTIVATIONS, READOUT_POSITIONS)

    # left: lane t of column 0 at ew = 127 + t, word w at ea = 127 + w, so s = c + w + t,
    # and P = q x 2^(10 - w - t) puts every term of every lane on one scale
    for t in range(ref.TILES):
        while True:
            factors = [rng.choice((-1, 1)) * rng.randrange(8, 32) for _ in range(ref.WORDS)]
            if 40 <= abs(sum(factors)) <= 124:
                break
        for w in range(ref.WORDS):
            target = factors[w] << (10 - w - t)
            fixed = {1: EXTREME_LEFT_WEIGHTS[t]} if w == 0 and t in EXTREME_LEFT_WEIGHTS else None
            section.add_word(3 * t, w, solve(left_word, target, fixed))
        section.weight_exp[3 * t] = 127 + t

    # right: lane t of column 1 at ew = 20 + t, word w at ea = base - 8w, so k = c + 8w - t with
    # c = E - base - 20, and the signs give a negative sum with dropped bits at every k from 1 to 21
    for t in range(ref.TILES):
        for w in range(ref.WORDS):
            distance = 8 + 8 * w - t
            if w == 0 and distance == 2:
                target = 5
            elif w == 0:
                sign = -1 if t % 2 else 1
                target = (sign * rng.randrange(8, 31) << distance) + rng.randrange(1, 1 << distance)
            elif w == 1 and distance == 14:
                target = (1 << 14) + rng.randrange(0, 64) * 2 + 1
            else:
                sign = 1 if w == 3 and t % 2 == 0 else -1
                target = sign * (rng.randrange(6000, 8192) * 2 + 1)
            values = solve(right_word, target)
            section.add_word(3 * t + 1, w, values)
        section.weight_exp[3 * t + 1] = RIGHT_WEIGHT_EXP + t

    # readout: lane t of column 2, one exponent for all
    for t, (rounding, flush) in enumerate(READOUT_LANES):
        for w, target in enumerate(rounding + flush):
            section.add_word(3 * t + 2, w, solve(readout_word, target))
        section.weight_exp[3 * t + 2] = READOUT_WEIGHT_EXP

    section.load("left, right and readout lanes in columns 0, 1 and 2")

    zero = [0] * ref.ELEMENTS
    for c in (0, 10, 20, 30):
        block = [(left_word, 127 + w) for w in range(ref.WORDS)]
        section.run(254 - c, [block], f"left shifts s = {c} to {c + 10}")
    for c, base in ((8, 127), (12, 127), (5, 127), (40, 127), (257, 102)):
        block = [(right_word, base - 8 * w) for w in range(ref.WORDS)]
        section.run(c + base + RIGHT_WEIGHT_EXP, [block], f"right shifts k = {c - 7} to {c + 24}")
    # ew = 60 puts word 0 at s = 17 and word 1 at s = 0, then words 2 and 3 likewise at E = 103
    block = [(readout_word, 211), (readout_word, 194), (zero, 127), (zero, 127)]
    section.run(254, [block], "FP32 ties and quantizer ties and clamps")
    block = [(zero, 127), (zero, 127), (readout_word, 60), (readout_word, 43)]
    section.run(103, [block], "flush to zero at E = 103")
    return section


# SATURATION CASES

RAIL_WORD = [-128] * 7 + [-1]
EXTREME_WORD = [-128] * 8


def boundary_terms(kind, shift):
    # word 0 meets the rail at s, words 1 and 2 bring the sum back to -1, 0 or 1
    edge = 1 << (47 - shift)
    if kind == "sat+":
        return (edge, -edge, -edge, 0)
    if kind == "sat-":
        return (-edge, edge, edge, 0)
    if kind == "fit+":
        return (edge - 1, 1 - edge, 1 - edge, 0)
    if kind == "fit-":
        return (1 - edge, edge - 1, edge - 1, 0)
    raise ref.ModelError(kind)


SATURATION_LANES = [
    # tiles 0 to 3 saturate
    ("X2", 30, (-(1 << 16), -(1 << 16), -(1 << 16), 1 << 17)),
    ("X4", 31, (1 << 16, 0, 0, -130048)),
    ("sum+", 32, (1 << 14, 1 << 15, -(1 << 15), -(1 << 14))),
    ("sum-", 33, (-(1 << 13), -(1 << 14), 1 << 14, 1 << 13)),
    ("sat-", 34, None),
    ("sat+", 35, None),
    ("sat-", 37, None),
    ("sat+", 39, None),
    ("sat-", 41, None),
    ("sat+", 43, None),
    ("sat-", 45, None),
    ("sat-", 47, None),
    # tiles 4 to 7 stay inside the rails
    ("X1", 29, (-(1 << 16), -(1 << 16), -(1 << 16), 1 << 17)),
    ("X3", 30, (65024, 65024, 65024, -130048)),
    ("fit+", 31, None),
    ("fit-", 32, None),
    ("fit+", 33, None),
    ("fit-", 36, None),
    ("fit+", 38, None),
    ("fit-", 40, None),
    ("fit+", 42, None),
    ("fit-", 44, None),
    ("fit+", 46, None),
    ("zero", 47, (0, 0, 0, 0)),
]


def saturation_section():
    section = Section("saturation")
    for lane, (kind, shift, terms) in enumerate(SATURATION_LANES):
        if terms is None:
            terms = boundary_terms(kind, shift)
        for w, target in enumerate(terms):
            section.add_word(lane, w, solve(EXTREME_WORD if w == 3 else RAIL_WORD, target))

        # with E = 300 and ea = 128 at words 0 and 3, word 0 shifts by s and words 1 and 2 by s - 1
        section.weight_exp[lane] = shift + 172
    section.load("one rail case per lane at s = 29 to 47")

    zero = [0] * ref.ELEMENTS
    block = [(RAIL_WORD, 128), (RAIL_WORD, 127), (RAIL_WORD, 127), (EXTREME_WORD, 128)]
    section.run(300, [block], "rails at s = 29 to 47, brought back to -1, 0 or 1")
    block = [(RAIL_WORD, 163), (zero, 127), (zero, 127), (EXTREME_WORD, 163)]
    section.run(335, [block], "rails kept, read out as infinities at E = 335")
    block = [(RAIL_WORD, 83), (zero, 127), (zero, 127), (zero, 127)]
    section.run(254, [block], "word 0 alone one place further, so every boundary case saturates")
    block = [(RAIL_WORD, 255), (zero, 127), (zero, 127), (EXTREME_WORD, 255)]
    section.run(171, [block], "every nonzero sum saturates at s = 285 to 303")
    block = [(zero, 127), (zero, 127), (zero, 127), (EXTREME_WORD, 0)]
    section.run(218, [block], "extreme sums of word 3 shifted right by 13 to 17")
    return section


# JOB SEQUENCE AND CARRY

SMALL = (-3, -2, -1, 0, 1, 2, 3)
CARRY_LANE = 3 * 5 + 2          # tile 5, lane 2
CARRY_POSITION = 7
RAIL_LANE = 3 * 6               # tile 6, lane 0
RAIL_TERMS = ((23, 89), (63, 65), (63, 65), (63, 65))   # 2047 x 2^36 + 4095 x (2^24 + 2^12 + 1)


def small_block(rng, exponents):
    block = []
    for exponent in exponents:
        values = [rng.choice(SMALL) for _ in range(ref.ELEMENTS)]
        values[CARRY_POSITION] = 0
        block.append((values, exponent))
    return block


def with_carry_position(block, words, value):
    changed = []
    for w, (values, exponent) in enumerate(block):
        values = list(values)
        if w in words:
            values[CARRY_POSITION] = value
        changed.append((values, exponent))
    return changed


def small_weights(section, rng):
    for lane in range(ref.TILES * ref.LANES):
        for w in range(ref.WORDS):
            values = [rng.choice(SMALL) for _ in range(ref.ELEMENTS)]
            values[CARRY_POSITION] = 0
            section.set_word(lane, w, values)
        section.weight_exp[lane] = 127


def jobs_section(rng):
    section = Section("jobs")

    # tile 5 lane 2 sees only element 7, which is zero except in the carried blocks
    small_weights(section, rng)
    section.set_word(CARRY_LANE, 0, spread((-128,), (CARRY_POSITION,)))
    section.set_word(CARRY_LANE, 1, spread((-128,), (CARRY_POSITION,)))
    section.set_word(CARRY_LANE, 2, [0] * ref.ELEMENTS)
    section.set_word(CARRY_LANE, 3, [0] * ref.ELEMENTS)
    section.weight_exp[CARRY_LANE] = 159
    section.load("small weights, tile 5 lane 2 on element 7 at ew = 159")

    first = small_block(rng, (127, 127, 127, 127))
    carried = with_carry_position(small_block(rng, (127, 127, 127, 127)), (0, 1), -128)
    section.run(254, [first, carried], "block 1 stays open with tile 5 lane 2 at the rail", carry=1)

    small_weights(section, rng)
    section.set_word(CARRY_LANE, 0, spread((64,), (CARRY_POSITION,)))
    section.set_word(CARRY_LANE, 1, spread((64,), (CARRY_POSITION,)))
    section.set_word(CARRY_LANE, 2, [0] * ref.ELEMENTS)
    section.set_word(CARRY_LANE, 3, [0] * ref.ELEMENTS)
    section.weight_exp[CARRY_LANE] = 161
    for w, (_, weight) in enumerate(RAIL_TERMS):
        section.set_word(RAIL_LANE, w, spread((weight,), (CARRY_POSITION,)))
    section.weight_exp[RAIL_LANE] = 100
    section.load("new weights while the accumulators stay open")

    continued = with_carry_position(small_block(rng, (127, 127, 127, 127)), (0, 1), -128)
    blocks = [continued, small_block(rng, (127, 126, 127, 128)), small_block(rng, (128, 127, 126, 127))]
    section.run(255, blocks, "continues the open block at E = 255, three output blocks")

    section.run(254, [small_block(rng, (127, 127, 127, 127))], "one block left open", carry=1)
    section.run(254, [], "no blocks")
    blocks = [small_block(rng, (127, 127, 127, 127)), small_block(rng, (127, 127, 127, 127))]
    section.run(250, blocks, "continues across the empty job at E = 250")

    # tile 6 lane 0 sums to 2^47 - 1 exactly, at s = 36, 24, 12 and 0, and must not flag saturation
    zero = [0] * ref.ELEMENTS
    block = [(spread((activation,), (CARRY_POSITION,)), 190 - 12 * w) for w, (activation, _) in enumerate(RAIL_TERMS)]
    section.run(254, [block], "tile 6 lane 0 reaches the rail exactly")
    return section


# COVERAGE

REQUIRED_EVENTS = (
    [("product", a, w) for a in (-128, 127) for w in (-128, 127)]
    + [("partial", 1 << 17), ("partial", -130048)]
    + [("left", s) for s in range(0, 48)]
    + [("rail side", s, False) for s in range(29, 47)]
    + [("rail side", s, True) for s in range(30, 48)]
    + [("right", k) for k in range(1, 22)]
    + [("floor below zero", k) for k in range(1, 22)]
    + [
        "DR-9",
        "minus 2^47 clamped",
        "zero partial beyond the rail",
        "left shift of 256 or more",
        "right shift of 256 or more",
        "sum saturation",
        "sum reaches the rail exactly",
        "added from the rail",
        "saturated, kept",
        "saturated, recovered",
        "fp32 tie",
        "flush",
        "kept by rounding up to the normal range",
        "infinity",
        "infinity by rounding",
        "infinity quantized",
        "quantizer tie, even",
        "quantizer tie, odd",
        "clamp, positive",
        "clamp, negative",
        "carried block continued",
        "LOAD between carried jobs",
        "empty RUN job",
        "padded output block",
    ]
)


# FILES

def header(title, lines):
    text = [f"// Generated by {COMMAND} from model/dpa_ref.py; do not edit.", f"// {title}"]
    text += [f"// {line}" if line else "//" for line in lines]
    return text


FORMAT_NOTES = [
    "",
    "Read with $readmemh. Word 0 holds the number of words that follow. The jobs file holds",
    "the JOB register values in order, the beats file the beats that those jobs take, in order,",
    "as {op_par[8:0], op_exp[7:0], op_data[63:0]}, and the results file the expected output",
    "blocks as {res_exp[7:0], res_data[255:0]}. A LOAD job takes 96 beats and a RUN job four per",
    "block. The status file holds the expected SAT value after each job, counted from reset with",
    "nothing cleared. ERR bit 3 is set exactly when SAT is nonzero.",
    "",
]


def build():
    rng = random.Random(20)
    sections = [jobs_section(rng), arithmetic_section(rng), saturation_section()]
    jobs = [job for section in sections for job in section.jobs]

    array = ref.DotProductArray()
    job_lines, beat_lines, result_lines, status_lines = [], [], [], []
    block_count = 0
    beat_count = 0
    for number, (word, beats, note) in enumerate(jobs):
        blocks = array.execute(word, beats)
        job_lines.append(f"{word:08x}  // job {number}: {note}")
        if beats:
            beat_lines.append(f"// job {number}: {note}")
        beat_lines += [f"{ref.beat_word(beat):021x}" for beat in beats]
        for k, block in enumerate(blocks):
            result_lines.append(f"{block:066x}  // block {block_count}: job {number}, output block {k}")
            block_count += 1
        beat_count += len(beats)
        status_lines.append(f"{array.sat_register:08x}  // after job {number}")

    missing = [event for event in REQUIRED_EVENTS if not array.events[event]]
    if missing:
        raise ref.ModelError(f"vectors miss {missing}")

    summary = f"{len(jobs)} jobs, {beat_count} beats, {block_count} output blocks"
    files = {
        "arith_jobs.hex": header("JOB register values of the directed arithmetic and job cases.", FORMAT_NOTES)
        + [f"{len(jobs):08x}"] + job_lines,
        "arith_beats.hex": header("Operand beats of the directed arithmetic and job cases.", FORMAT_NOTES)
        + [f"{beat_count:021x}"] + beat_lines,
        "arith_results.hex": header("Expected output blocks of the directed arithmetic and job cases.",
                                    FORMAT_NOTES) + [f"{block_count:066x}"] + result_lines,
        "arith_status.hex": header("Expected SAT after each job of the directed cases.", FORMAT_NOTES)
        + [f"{len(jobs):08x}"] + status_lines,
    }
    files["arith_results_wrong.hex"] = wrong_results(result_lines, block_count)
    return files, summary, array.events


def wrong_results(result_lines, block_count):
    lines = list(result_lines)
    word_text, comment = lines[WRONG_BLOCK].split("  ", 1)
    shared, elements = ref.word_block(int(word_text, 16))
    original = elements[WRONG_ELEMENT]
    elements[WRONG_ELEMENT] = original + 1 if original < 127 else original - 1
    lines[WRONG_BLOCK] = f"{ref.block_word(shared, elements):066x}  {comment}, element {WRONG_ELEMENT} changed"
    notes = [
        f"A copy of arith_results.hex in which element {WRONG_ELEMENT} of output block {WRONG_BLOCK} reads "
        f"{elements[WRONG_ELEMENT]} instead of {original}.",
        "python3 model/dpa_ref.py --check tests/cases/arith --results tests/cases/arith_results_wrong.hex",
        "must report exactly this one mismatch and exit with status 1.",
    ]
    return header("Expected output blocks with one wrong element.", notes) + [f"{block_count:066x}"] + lines


def main():
    parser = argparse.ArgumentParser(description="Writes the directed test vectors under tests/cases.")
    parser.add_argument("--check", action="store_true", help="compare with the files in place and write nothing")
    parser.add_argument("--events", action="store_true", help="print how often each case occurs")
    args = parser.parse_args()

    try:
        files, summary, events = build()
    except ref.ModelError as error:
        print(f"ERROR {error}")
        return 1
    if args.events:
        for key, count in sorted(events.items(), key=str):
            print(f"{key}: {count}")

    stale = []
    for name, lines in files.items():
        path = CASE_DIR / name
        text = "\n".join(lines) + "\n"
        if args.check:
            if not path.exists() or path.read_text() != text:
                stale.append(name)
        else:
            path.parent.mkdir(parents=True, exist_ok=True)
            path.write_text(text)
    print(summary)
    if stale:
        print(f"out of date: {', '.join(stale)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
