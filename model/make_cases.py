#!/usr/bin/env python3
"""Top-level test case generator"""

import argparse
import os
import random
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import kva_model as m  # noqa: E402

LANES = 2
MEMORY_WORDS = 16384
MEMORY_BYTES = 64 * MEMORY_WORDS
PAGE = 4096
NO_BIAS2 = 0xFFFFFFFF

FLAG_REJECTED = 1
FLAG_MISALIGNED = 2
FLAG_RANGE = 4

# Query exponent around which scores spread over about [-8, 8]
QUERY_EXPONENT = 133 - m.PRODUCT_EXPONENT_OFFSET
LARGE_QUERY_STEP = 4


# Random operands

def random_fp8(rng):
    pick = rng.random()
    sign = rng.getrandbits(1) << 7
    if pick < 0.03:
        return sign
    if pick < 0.09:
        return sign | rng.randrange(1, 8)
    if pick < 0.105:
        return sign | 0x7F
    if pick < 0.2:
        return rng.getrandbits(8)
    return sign | rng.randrange(3, 11) << 3 | rng.getrandbits(3)


def random_fp8_row(rng):
    return [random_fp8(rng) for _ in range(m.ELEMENTS)]


def random_query_word(rng, exponent):
    pick = rng.random()
    sign = rng.getrandbits(1) << 15
    if pick < 0.03:
        return sign
    if pick < 0.04:
        return sign | 0x7F80 | rng.choice([0, 1, 0x40])
    return sign | rng.randrange(exponent - 4, exponent + 2) << 7 | rng.getrandbits(7)


def random_bias_word(rng):
    pick = rng.random()
    if pick < 0.08:
        return rng.choice([0x0000, 0x8000, 0x0001])
    return rng.getrandbits(1) << 15 | rng.randrange(119, 128) << 7 | rng.getrandbits(7)


def random_bias_tables(rng):
    return [[random_bias_word(rng) for _ in range(64)] for _ in range(m.HEADS)]


def random_candidate(rng, large):
    exponent = QUERY_EXPONENT + (LARGE_QUERY_STEP if large else 0)
    beats = []
    for _ in range(m.HEADS):
        query = [random_query_word(rng, exponent) for _ in range(m.ELEMENTS)]
        beats.append(m.candidate_beat(query, random_fp8_row(rng), random_fp8_row(rng)))
    return beats


# Tiny scores: zero query terms whose raw fields are nonzero, and query exponents of
# 1 to 4 against small keys, so that z is 0 or -1 and the sums keep their low bits

def tiny_key(rng):
    if rng.random() < 0.1:
        return 0x7F
    return rng.randrange(0, 2) << 3 | rng.randrange(1, 8)


def tiny_query_word(rng, zero_only):
    if zero_only:
        return 0x8000 | rng.getrandbits(7)
    pick = rng.random()
    if pick < 0.3:
        return rng.getrandbits(1) << 15 | rng.getrandbits(7)
    return rng.getrandbits(1) << 15 | rng.randrange(1, 5) << 7 | rng.getrandbits(7)


def small_value(rng):
    pick = rng.random()
    if pick < 0.5:
        return rng.randrange(4, 8)
    if pick < 0.6:
        return rng.choice([0x00, 0x80])
    return rng.getrandbits(1) << 7 | rng.randrange(0, 3) << 3 | rng.getrandbits(3)


def tiny_candidate(rng, zero_only):
    beats = []
    for _ in range(m.HEADS):
        query = [tiny_query_word(rng, zero_only) for _ in range(m.ELEMENTS)]
        own_key = [tiny_key(rng) for _ in range(m.ELEMENTS)]
        own_value = [small_value(rng) for _ in range(m.ELEMENTS)]
        beats.append(m.candidate_beat(query, own_key, own_value))
    return beats


# Exact scores: one nonzero product term with a zero bias gives a chosen z, here
# two values whose weight h = (z * g) >>> 8 needs a carry from the low product bits

TARGET_SCORES = [-181, 483]
TARGET_ELEMENTS = [5, 9]


def exact_score_pairs(rng, target, element, count):
    """Returns count (query word, key byte) pairs whose product alone scores target."""
    pairs = []
    while len(pairs) < count:
        query_word = rng.getrandbits(1) << 15 | rng.randrange(126, 134) << 7 | rng.getrandbits(7)
        for key_byte in range(256):
            query = [0] * m.ELEMENTS
            key = [0] * m.ELEMENTS
            query[element] = query_word
            key[element] = key_byte
            if m.score(query, key, 0x8000) == target:
                pairs.append((query_word, key_byte))
                break
    return pairs


def exact_candidate(rng, pairs, element):
    beats = []
    for head in range(m.HEADS):
        query = [0] * m.ELEMENTS
        query[element] = pairs[head][0]
        own_key = random_fp8_row(rng)
        own_key[element] = pairs[head][1]
        own_value = [small_value(rng) for _ in range(m.ELEMENTS)]
        beats.append(m.candidate_beat(query, own_key, own_value))
    return beats


def candidate_stream(beats, last_at=8, user_last=False):
    return [(data, number + 1 == last_at, user_last and number + 1 == last_at)
            for number, data in enumerate(beats)]


# Case contents

class Case:
    def __init__(self, name, seed, summary):
        self.name = name
        self.seed = seed
        self.summary = summary
        self.rng = random.Random(seed)
        self.descriptors = []
        self.memory = {}
        self.next_base = 0
        self.bias = random_bias_tables(self.rng)
        self.bias2 = None
        self.bias2_after = NO_BIAS2

    def history(self, n, row=None):
        """Places a record of n tokens at the next free page, with rows from row(head, kind)."""
        base = self.next_base
        beats = 8 * ((n + 1) // 2)
        for pair in range(beats // 8):
            for head in range(m.HEADS):
                if row is None:
                    rows = [random_fp8_row(self.rng) for _ in range(4)]
                else:
                    rows = [row(head, kind) for kind in ("key", "value", "key", "value")]
                self.memory[base // 64 + 8 * pair + head] = m.history_beat(*rows)
        self.next_base = base + (beats * 64 + PAGE - 1) // PAGE * PAGE
        if self.next_base > MEMORY_BYTES:
            raise SystemExit(f"{self.name}: histories exceed the {MEMORY_BYTES}-byte memory image")
        return base

    def user(self, n, count, stream=None, large_every=5, high=0, row=None):
        """Adds an accepted user with count good candidates, or the given stream.

        high sets address bits 39:20 of the base; the memory image repeats every 1 MB."""
        base = self.history(n, row) | high
        if stream is None:
            stream = []
            for number in range(count):
                large = large_every and self.rng.randrange(large_every) == 0
                beats = random_candidate(self.rng, large)
                stream += candidate_stream(beats, user_last=number == count - 1)
        self.add_descriptor(base, n, count, stream)

    def rejected(self, base, n, count):
        self.add_descriptor(base, n, count, [])

    def add_descriptor(self, base, n, count, stream):
        tag = self.rng.getrandbits(16)
        self.descriptors.append({"base": base, "n": n, "count": count, "tag": tag, "stream": stream})


def workload():
    case = Case("workload", 1101, "Six users of 512 tokens with eight candidates each.")
    for _ in range(6):
        case.user(512, 8)
    return case


def user_change():
    case = Case("user_change", 1102, "Back-to-back microbatches across user changes (512, 100, 512).")
    case.user(512, 3)
    case.user(100, 4)
    case.user(512, 2)
    return case


def stall():
    case = Case("stall", 1103, "Four users for runs with result stalls.")
    for n, count in [(64, 4), (512, 3), (37, 5), (200, 2)]:
        case.user(n, count)
    return case


def short():
    case = Case("short", 1104, "Short and odd history lengths mixed with full ones, high base addresses, "
                "tiny and exact scores with zero bias.")
    rng = case.rng

    # zero the bias of distances 0 to 2, with raw fields set
    for table in case.bias:
        for entry in range(3):
            table[entry] = 0x8000 | rng.getrandbits(7)

    # bases with every high address bit set and alternating ones
    high = {1: 0xFF_FFF0_0000, 4: 0x55_5550_0000, 6: 0xAA_AAA0_0000}
    for number, (n, count) in enumerate(zip([1, 2, 3, 7, 512, 1, 33, 2, 511, 1], [2, 1, 4, 3, 1, 4, 2, 3, 1, 2])):
        case.user(n, count, high=high.get(number, 0))

    # tiny scores, first with every term zero and then with exponents of 1 to 4
    stream = candidate_stream(tiny_candidate(rng, True))
    stream += candidate_stream(tiny_candidate(rng, False), user_last=True)
    case.user(2, 2, stream, row=lambda head, kind: [tiny_key(rng) if kind == "key" else small_value(rng)
                                                     for _ in range(m.ELEMENTS)])

    # exact scores on a one-token history whose key repeats the candidate's own
    pairs = [exact_score_pairs(rng, target, element, m.HEADS) for target, element in zip(TARGET_SCORES, TARGET_ELEMENTS)]
    stream = []
    for number, element in enumerate(TARGET_ELEMENTS):
        stream += candidate_stream(exact_candidate(rng, pairs[number], element), user_last=number == len(pairs) - 1)

    def exact_row(head, kind):
        if kind == "value":
            return [small_value(rng) for _ in range(m.ELEMENTS)]
        row = random_fp8_row(rng)
        for number, element in enumerate(TARGET_ELEMENTS):
            row[element] = pairs[number][head][1]
        return row

    case.user(1, 2, stream, row=exact_row)
    return case


def errors():
    case = Case("errors", 1105, "Rejected pushes, malformed candidates and count mismatches.")
    rng = case.rng
    case.user(20, 2)

    # reject four pushes
    spare = 0xFF000
    case.rejected(spare + 0x40, 20, 2)
    case.rejected(spare, 0, 2)
    case.rejected(spare, 513, 2)
    case.rejected(spare, 20, 0)

    # drop one short candidate and two that run into each other
    stream = candidate_stream(random_candidate(rng, False))
    stream += candidate_stream(random_candidate(rng, False)[:4], last_at=4)
    stream += candidate_stream(random_candidate(rng, False), last_at=0)
    stream += candidate_stream(random_candidate(rng, False))
    stream += candidate_stream(random_candidate(rng, False), user_last=True)
    case.user(40, 4, stream)

    # end one user early and one late
    stream = candidate_stream(random_candidate(rng, False))
    stream += candidate_stream(random_candidate(rng, False), user_last=True)
    case.user(9, 3, stream)
    stream = candidate_stream(random_candidate(rng, False))
    stream += candidate_stream(random_candidate(rng, False), user_last=True)
    case.user(16, 1, stream)

    case.user(300, 2)
    return case


def bias():
    case = Case("bias", 1106, "Bias tables rewritten between users.")
    for n in [512, 100, 7, 64]:
        case.user(n, 2)
    case.bias2 = random_bias_tables(case.rng)
    case.bias2_after = 1
    return case


def reset():
    case = Case("reset", 1107, "Five users run whole, again after a reset in mid-traffic.")
    for n, count in zip([512, 256, 64, 512, 3], [4, 2, 3, 1, 2]):
        case.user(n, count)
    return case


def random_users():
    case = Case("random", 1108, "Eight users with random lengths and counts.")
    lengths = [1, 512] + [case.rng.randrange(1, 513) for _ in range(6)]
    case.rng.shuffle(lengths)
    for n in lengths:
        case.user(n, case.rng.randrange(1, 7))
    return case


BUILDERS = [workload, user_change, stall, short, errors, bias, reset, random_users]

EXPECTED_REJECTIONS = {
    "errors": [0, FLAG_REJECTED | FLAG_MISALIGNED] + [FLAG_REJECTED | FLAG_RANGE] * 3 + [0] * 4,
}


# Files

def write_lines(path, lines):
    with open(path, "w", newline="\n") as handle:
        handle.write("".join(line + "\n" for line in lines))


def beat_line(data, last, user_last):
    return f"{(int(user_last) << 513) | (int(last) << 512) | data:0130x}"


def expected_results(case, stats):
    descriptors = [(d["base"], d["n"], d["count"]) for d in case.descriptors]
    tables = []
    for index in range(len(case.descriptors)):
        after = case.bias2 is not None and index > case.bias2_after
        tables.append(case.bias2 if after else case.bias)
    stream = [beat for d in case.descriptors for beat in d["stream"]]

    def progress(index, n, results):
        print(f"  {case.name}: user {index} n = {n}, {results} results", flush=True)

    results, outcomes, errors = m.run_engine(descriptors, case.memory, stream, tables, stats, progress)
    if "stream_unterminated" in errors or "candidates_without_user" in errors:
        raise SystemExit(f"{case.name}: candidate stream does not match its users")
    return stream, results, outcomes, errors


def push_flags(reasons):
    flags = 0
    if reasons:
        flags |= FLAG_REJECTED
    if "desc_align" in reasons:
        flags |= FLAG_MISALIGNED
    if "desc_range" in reasons:
        flags |= FLAG_RANGE
    return flags


def write_case(case, folder, stats):
    stream, results, outcomes, errors = expected_results(case, stats)
    flags = [push_flags(reasons) for reasons in outcomes]
    intended = EXPECTED_REJECTIONS.get(case.name, [0] * len(outcomes))
    if flags != intended:
        raise SystemExit(f"{case.name}: push outcomes {flags} differ from {intended}")

    os.makedirs(folder, exist_ok=True)

    # descriptors
    lines = []
    for d, flag in zip(case.descriptors, flags):
        word = (flag << 120 | (d["base"] & (1 << 40) - 1) << 80 | (d["n"] & 0xFFFF) << 64
                | d["count"] << 48 | d["tag"] << 32 | len(d["stream"]))
        lines.append(f"{word:032x}")
    write_lines(os.path.join(folder, "desc.hex"), lines)

    # memory image
    words = max(case.memory) + 1 if case.memory else 1
    if words > MEMORY_WORDS:
        raise SystemExit(f"{case.name}: {words} memory words exceed {MEMORY_WORDS}")
    write_lines(os.path.join(folder, "mem.hex"),
                [f"{case.memory.get(index, 0):0130x}" for index in range(words)])

    # bias tables
    write_lines(os.path.join(folder, "bias.hex"),
                [f"{entry:04x}" for table in case.bias for entry in table])
    bias2_path = os.path.join(folder, "bias2.hex")
    if case.bias2 is not None:
        write_lines(bias2_path, [f"{entry:04x}" for table in case.bias2 for entry in table])
    elif os.path.exists(bias2_path):
        os.remove(bias2_path)

    # streams
    write_lines(os.path.join(folder, "cand.hex"), [beat_line(*beat) for beat in stream])
    write_lines(os.path.join(folder, "expect.hex"), [beat_line(*beat) for beat in results])

    meta = [len(case.descriptors), len(stream), len(results), words, case.bias2_after, LANES, case.seed, 0]
    write_lines(os.path.join(folder, "meta.hex"), [f"{word:08x}" for word in meta])

    write_lines(os.path.join(folder, "README.txt"), [
        "Generated by model/make_cases.py; do not edit.",
        "",
        case.summary,
    ])
    return len(stream), len(results), words, sorted(errors)


def report_line(name, stats, candidates, results, words, errors):
    c = stats.counts
    return (f"{name:12s} cand beats {candidates:4d}  result beats {results:4d}  memory words {words:5d}  "
            f"scores {c.get('scores', 0):7d}  z sat +{c.get('z_saturated_high', 0)} -{c.get('z_saturated_low', 0)}  "
            f"h < 0 {c.get('h_negative', 0):6d}  acc sat {c.get('acc_saturated', 0)}  "
            f"max |acc| 2^{c.get('acc_largest_magnitude', 0).bit_length() - 1}  "
            f"fp8 subnormal reads {c.get('fp8_subnormal_read', 0):6d}  fp8 NaN reads {c.get('fp8_nan_read', 0):5d}  "
            f"query exp-255 reads {c.get('bf16_exp255_query_read', 0):5d}  errors {','.join(errors) or '-'}")


def main():
    parser = argparse.ArgumentParser(description="Writes the top-level test cases.")
    parser.add_argument("--out", default="tests/cases", help="folder that receives one folder per case")
    parser.add_argument("--stats", help="file that receives the per-case statistics")
    parser.add_argument("--only", nargs="*", help="case names to write")
    arguments = parser.parse_args()

    lines = []
    for builder in BUILDERS:
        case = builder()
        if arguments.only and case.name not in arguments.only:
            continue
        print(f"case {case.name} (seed {case.seed}): {len(case.descriptors)} descriptors", flush=True)
        stats = m.Stats()
        candidates, results, words, errors = write_case(case, os.path.join(arguments.out, case.name), stats)
        line = report_line(case.name, stats, candidates, results, words, errors)
        print(line, flush=True)
        lines.append(line)

    if arguments.stats:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.stats)), exist_ok=True)
        write_lines(arguments.stats, lines)
    print(f"wrote {len(lines)} cases to {arguments.out}")


if __name__ == "__main__":
    main()
