"""Reference model checks"""

import os
import random
import struct
import sys
import traceback
from fractions import Fraction

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import kva_model as m  # noqa: E402

results = {"passed": 0, "failed": 0}


def check(name, got, expected):
    if got == expected:
        results["passed"] += 1
        print(f"ok      {name}")
    else:
        results["failed"] += 1
        print(f"FAILED  {name}: got {got!r}, expected {expected!r}")


def report_crash(kind, value, trace):
    traceback.print_exception(kind, value, trace)
    results["failed"] += 1
    print(f"FAILED  stopped by {kind.__name__}")
    print(f"{results['passed']} passed, {results['failed']} failed")


sys.excepthook = report_crash


def zeros16():
    return [0] * 16


# Worked dot products
# q = (1.0, 2.0, 0...), k = (1.0, 0.5, 0...), bias 0.5
# products: M = 128 * 8 = 1024 at E = 127 + 7 + 10 = 144 and 128 + 6 + 10 = 144
# bias: M = 128 << 3 = 1024 at E = 126 + 17 = 143, so Emax = 144
# A = 16384 for each product, 16384 >> 1 = 8192 for the bias, S = 40960
# z = 40960 >> 6 = 640 (2.5)
query = zeros16()
key = zeros16()
query[0], query[1] = 0x3F80, 0x4000
key[0], key[1] = 0x38, 0x30
check("score, products and bias", m.score(query, key, 0x3F00), 640)

# q0 = 0.125 (E 124, M 128), k0 = 240 (0x77: E 14, M 15): M = 1920, E = 148
# q1 = -2^-6 (E 121), k1 = subnormal 2^-9 (0x01): M = 128, E = 132, shifted by 16, so 0
# no bias: S = 30720, z = 30720 >> 2 = 7680 (30.0)
query = zeros16()
key = zeros16()
query[0], key[0] = 0x3E00, 0x77
query[1], key[1] = 0xBC80, 0x01
check("score, subnormal aligned out", m.score(query, key, 0x0000), 7680)

# q1 = -2^-6 with k1 = 4.5 (0x49, M 9, E 9): M = 1152, E = 140, A = 18432 >> 8 = 72
# S = 30648, z = 30648 >> 2 = 7662 (29.9297)
key[1] = 0x49
check("score, small negative term", m.score(query, key, 0x0000), 7662)

# q0 = 128.0 with k0 = 240 gives 30720, far above the score range: z saturates
query[0] = 0x4300
check("score, saturated", m.score(query, key, 0x0000), 8191)

# q0 = 512.0 (E 136) makes E = 150 and z = 30720, saturated to 8191
query = zeros16()
key = zeros16()
query[0], key[0] = 0x4400, 0x77
check("score, saturates high", m.score(query, key, 0x0000), 8191)
query[0] = 0xC400
check("score, saturates low", m.score(query, key, 0x0000), -8192)

# NaN keys, exponent-255 queries and subnormal bias words read as zero
query = [0x4400] * 16
check("score, FP8 NaN keys are zero", m.score(query, [0x7F] * 16, 0x0001), 0)
check("score, negative FP8 NaN keys are zero", m.score(query, [0xFF] * 16, 0x0000), 0)
key = [0x77] * 16
check("score, BF16 infinity is zero", m.score([0x7F80] * 16, key, 0x7FC0), 0)
check("score, BF16 NaN is zero", m.score([0xFF81] * 16, key, 0xFF80), 0)

# bias 3.0 alone: M = 192 << 3 = 1536, E = 145, z = 24576 >> 5 = 768
check("score, bias 3.0", m.score(zeros16(), zeros16(), 0x4040), 768)
check("score, all zero", m.score(zeros16(), zeros16(), 0x0000), 0)

# SiLU
# z = -410 (-1.60): 5 * -410 = -2050, >>> 5 = -65, g = 63, -410 * 63 = -25830, >>> 8 = -101
check("silu(-1.60)", m.silu(-410), -101)
check("silu(0)", m.silu(0), 0)
# z = 256 (1.0): 1280 >>> 5 = 40, g = 168, 256 * 168 >>> 8 = 168 (0.65625)
check("silu(1.0)", m.silu(256), 168)
# z = 819: 4095 >>> 5 = 127, g = 255, 819 * 255 = 208845, >>> 8 = 815
check("silu(3.199)", m.silu(819), 815)
# z = 820: 4100 >>> 5 = 128, g = 256, so h = z
check("silu(3.203)", m.silu(820), 820)
check("silu(31.996)", m.silu(8191), 8191)
# z = -819: -4095 >>> 5 = -128, g = 0
check("silu(-3.199)", m.silu(-819), 0)
check("silu(-32.0)", m.silu(-8192), 0)
# z = -1: -5 >>> 5 = -1, g = 127, -127 >>> 8 = -1
check("silu(-1/256)", m.silu(-1), -1)

# BF16 reciprocal
check("1/1", m.bf16_reciprocal(1), 0x3F80)
# 1/3 = 1.0101010|1010... x 2^-2 rounds up to 1.0101011
check("1/3", m.bf16_reciprocal(3), 0x3EAB)
# 1/5 = 1.1001100|1100... x 2^-3 rounds up to 1.1001101
check("1/5", m.bf16_reciprocal(5), 0x3E4D)
# 1/7 = 1.0010010|0100... x 2^-3 rounds down
check("1/7", m.bf16_reciprocal(7), 0x3E12)
# 1/511 = 1.0000000|0100... x 2^-9 rounds down to 2^-9
check("1/511", m.bf16_reciprocal(511), 0x3B00)
check("1/512", m.bf16_reciprocal(512), 0x3B00)
check("1/100", m.bf16_reciprocal(100), 0x3C24)

# Bucket
for distance, expected in [(0, 0), (1, 1), (31, 31), (32, 32), (63, 39), (64, 40),
                           (100, 44), (256, 56), (511, 63), (512, 63)]:
    check(f"bucket({distance})", m.bucket(distance), expected)

# Increments
# h = 768 (3.0), n = 1 (1.0), v = 1.0 (0x38): W = 768 * 128 = 98304,
# P = 98304 * 8 = 786432, sh = 127 + 7 - 128 = 6, so 3 * 2^24
check("increment 3.0 * 1.0", m.increment(768, 0x3F80, 0x38), 3 << 24)
check("increment negative value", m.increment(768, 0x3F80, 0xB8), -(3 << 24))
# h = -1, n = 512 (er 118), v = 0x01 (M 1, E 1): W = -128, P = -128,
# sh = 118 + 1 - 128 = -9, -128 >>> 9 = -1 (toward minus infinity)
check("increment floors", m.increment(-1, 0x3B00, 0x01), -1)
check("increment positive small", m.increment(1, 0x3B00, 0x01), 0)
check("increment NaN value", m.increment(768, 0x3F80, 0x7F), 0)
check("increment zero value", m.increment(768, 0x3F80, 0x80), 0)
# h = 8191, 1/3 (er 125, rf 0x2B), v = 448 (0x7E, M 14, E 15)
# W = 8191 * 171 = 1400661, P = 19609254, sh = 125 + 15 - 128 = 12
check("increment largest shift", m.increment(8191, 0x3EAB, 0x7E), 19609254 << 12)

# Accumulator saturation
check("accumulate saturates high", m.accumulate((1 << 39) - 100, 1000), (1 << 39) - 1)
check("accumulate saturates low", m.accumulate(-(1 << 39) + 100, -1000), -(1 << 39))
check("accumulate keeps adding", m.accumulate((1 << 39) - 1, -5), (1 << 39) - 6)

# Output conversion
check("bf16 of 0", m.accumulator_to_bf16(0), 0x0000)
check("bf16 of 1.0", m.accumulator_to_bf16(1 << 24), 0x3F80)
check("bf16 of -1.5", m.accumulator_to_bf16(-3 << 23), 0xBFC0)
# 2^-24 is the smallest step: exponent 103
check("bf16 of 2^-24", m.accumulator_to_bf16(1), 0x3380)
# 507 = 253.5 * 2: ties to even 254, fraction 126, exponent 9 - 1 - 24 + 127 = 111
check("bf16 tie rounds up to even", m.accumulator_to_bf16(507), 0x37FE)
# 385 = 192.5 * 2: ties to even 192
check("bf16 tie rounds down to even", m.accumulator_to_bf16(385), 0x37C0)
# 387 = 193.5 * 2: ties to even 194
check("bf16 tie 193.5", m.accumulator_to_bf16(387), 0x37C2)
# 1029 = 128.625 * 8 rounds up to 129
check("bf16 above half", m.accumulator_to_bf16(1029), 0x3881)
# 511 rounds to 512, which carries into the exponent
check("bf16 carry", m.accumulator_to_bf16(511), 0x3800)
check("bf16 of -2^39", m.accumulator_to_bf16(-(1 << 39)), 0xC700)
check("bf16 of 2^39 - 1", m.accumulator_to_bf16((1 << 39) - 1), 0x4700)

# One head worked through
# n = 1, value element 0 is 1.0 for both tokens, keys and query are zero
# token 0: d = 1, bias[1] = 4.0, z = 1024, h = 1024, increment 4 * 2^24
# own token: d = 0, bias[0] = 0, h = 0, so element 0 is 4.0 (0x4080)
bias_table = [0] * 64
bias_table[1] = 0x4080
value_row = zeros16()
value_row[0] = 0x38
result = m.head_result(zeros16(), [zeros16(), zeros16()], [value_row, value_row], bias_table)
check("head n = 1", result, [0x4080] + [0] * 15)

# n = 2 with a negative own weight in element 3
# token 0: d = 2, bias[2] = 0 so z = 0; token 1: d = 1, bias[1] = 4.0,
# 4.0 * 0.5 * 1.0 = 2.0 into element 3 (33554432 in 2^-24 units)
# own: bias[0] = -1.5, z = -384, g = 128 - 60 = 68, h = -26112 >>> 8 = -102,
# W = -102 * 128, P = W * 8 (value 2.0, 0x40, E 8), sh = 126 + 8 - 128 = 6
# so -102 * 128 * 8 * 64 = -6684672, total 26869760 (1.6015625, 0x3FCD)
bias_table = [0] * 64
bias_table[1] = 0x4080
bias_table[0] = 0xBFC0
values = [zeros16(), zeros16(), zeros16()]
values[1][3] = 0x38
values[2][3] = 0x40
result = m.head_result(zeros16(), [zeros16()] * 3, values, bias_table)
check("head n = 2 with negative own weight", result[3], m.accumulator_to_bf16(33554432 - 6684672))
check("head n = 2 value", result[3], 0x3FCD)

# History record layout
# beat b of head h, pair p lies at word base / 64 + 8 p + h
memory = {}
base = 0x3000
keys_even = list(range(16))
values_even = [0x40 + i for i in range(16)]
keys_odd = [0x80 + i for i in range(16)]
values_odd = [0xC0 + i for i in range(16)]
memory[base // 64 + 8 * 1 + 5] = m.history_beat(keys_even, values_even, keys_odd, values_odd)
keys, values = m.history_rows(memory, base, 4, 5)
check("record token 2 key", keys[2], keys_even)
check("record token 3 value", values[3], values_odd)
check("record token 2 key bits", (memory[base // 64 + 13] >> 8) & 0xFF, 1)
check("record token 3 value bits", (memory[base // 64 + 13] >> 384) & 0xFF, 0xC0)

# Push checks
check("push misaligned", m.check_push(0x1040, 20, 2), ["desc_align"])
check("push n = 0", m.check_push(0x1000, 0, 2), ["desc_range"])
check("push n = 513", m.check_push(0x1000, 513, 2), ["desc_range"])
check("push count 0", m.check_push(0x1000, 20, 0), ["desc_range"])
check("push good", m.check_push(0x1000, 512, 1), [])


# Candidate framing
def candidate(tag, beats=8, last_at=8, user_last=False):
    return [(tag * 16 + b, b + 1 == last_at, user_last and b + 1 == last_at) for b in range(beats)]


errors = set()
stream = (candidate(1) + candidate(2, beats=4, last_at=4) + candidate(3, last_at=0)
          + candidate(4) + candidate(5, user_last=True))
users = m.frame_candidates(stream, errors)
check("framing keeps good candidates", [[c[0] // 16 for c in user] for user in users], [[1, 5]])
check("framing error", errors, {"cand_frame"})

errors = set()
stream = candidate(1) + candidate(2, beats=3, last_at=3, user_last=True) + candidate(3, user_last=True)
users = m.frame_candidates(stream, errors)
check("user_last on a dropped candidate", [[c[0] // 16 for c in user] for user in users], [[1], [3]])

errors = set()
stream = candidate(1, beats=9, last_at=9, user_last=True) + candidate(2, user_last=True)
users = m.frame_candidates(stream, errors)
check("user_last after a long candidate", [[c[0] // 16 for c in user] for user in users], [[], [2]])

errors = set()
stream = candidate(1, user_last=True)[:8] + [(0, True, True)] + candidate(2, user_last=True)
users = m.frame_candidates(stream, errors)
check("stray cand_last is its own dropped frame", [[c[0] // 16 for c in user] for user in users],
      [[1], [], [2]])


# Engine outcomes
def query_beat(value_element):
    own_value = zeros16()
    own_value[0] = value_element
    return m.candidate_beat(zeros16(), zeros16(), own_value)


def engine_candidate(value_element, user_last=False, last_at=8):
    return [(query_beat(value_element), b + 1 == last_at, user_last and b + 1 == last_at)
            for b in range(8)]


tables = [[0] * 64 for _ in range(8)]
for table in tables:
    table[0] = 0x4080
descriptors = [(0x0000, 1, 1), (0x1040, 1, 1), (0x1000, 2, 3), (0x2000, 3, 1)]
stream = (engine_candidate(0x38, user_last=True)
          + engine_candidate(0x38) + engine_candidate(0x40, user_last=True)
          + engine_candidate(0x38) + engine_candidate(0x40, user_last=True))
beats, outcomes, errors = m.run_engine(descriptors, {}, stream, [tables] * 4)
check("engine push outcomes", outcomes, [[], ["desc_align"], [], []])
check("engine result count", len(beats), 4 * 4)
check("engine errors", errors, {"desc_align", "cand_count"})
check("engine res_last", [last for _, last, _ in beats], [False, False, False, True] * 4)
check("engine res_user_last", [user_last for _, _, user_last in beats],
      [False] * 3 + [True] + [False] * 7 + [True] + [False] * 3 + [True])
# own token only with n = 1: bias[0] = 4.0, h = 1024, 1/n = 1, value 1.0: 4.0
check("engine head 0 element 0", beats[0][0] & 0xFFFF, 0x4080)
check("engine head 1 element 0", (beats[0][0] >> 256) & 0xFFFF, 0x4080)
# n = 2: weight 1/2, value 2.0: 4.0 for the second candidate of user 2
check("engine second user value", beats[11][0] >> 256 & 0xFFFF, 0x4080)
# n = 3, extra candidate (value 2.0) discarded: h = 1024, W = 1024 * 171 (0x3EAB),
# value 1.0, sh = 125 + 7 - 128 = 4: 22413312 in 2^-24 units, 1.3359375 (0x3FAB)
check("engine discarded extra", beats[15][0] & 0xFFFF, 0x3FAB)


# Random cross-checks against exact rational arithmetic
generator = random.Random(7)


def bf16_value(word):
    sign, exponent, fraction = m.bf16_fields(word)
    if exponent in (0, 255):
        return Fraction(0)
    value = Fraction(128 + fraction, 128) * Fraction(2) ** (exponent - 127)
    return -value if sign else value


def fp8_value(byte):
    if m.fp8_is_nan(byte):
        return Fraction(0)
    sign, exponent, fraction = m.fp8_fields(byte)
    if exponent == 0:
        value = Fraction(fraction, 8) * Fraction(2) ** -6
    else:
        value = Fraction(8 + fraction, 8) * Fraction(2) ** (exponent - 7)
    return -value if sign else value


def exact_round_even(value):
    low = value.numerator // value.denominator
    rest = value - low
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and low & 1):
        low += 1
    return low


mismatches = 0
product_weight = Fraction(2) ** (m.PRODUCT_EXPONENT_OFFSET - 10)
for trial in range(3000):
    scale = generator.randrange(118, 142)
    query = [(generator.getrandbits(1) << 15) | (generator.randrange(scale - 6, scale + 1) << 7)
             | generator.getrandbits(7) for _ in range(16)]
    key = [generator.getrandbits(8) for _ in range(16)]
    bias_word = (generator.getrandbits(1) << 15) | (generator.randrange(118, 131) << 7) | generator.getrandbits(7)
    exact = sum(bf16_value(q) * fp8_value(k) for q, k in zip(query, key)) * product_weight
    exact += bf16_value(bias_word)
    largest = max([m.product_term(q, k)[2] for q, k in zip(query, key)] + [m.bias_term(bias_word)[2]])
    # each of 17 terms loses less than one unit of 2^(Emax - 158) toward zero
    slack = 17 * Fraction(2) ** (largest - 150) + 1
    reference = exact * 256
    z = m.score(query, key, bias_word)
    clamped = min(max(reference, m.Z_MIN), m.Z_MAX)
    if abs(z - clamped) > slack:
        mismatches += 1
check("random scores within alignment loss of the exact sum", mismatches, 0)

mismatches = 0
for n in range(1, 513):
    word = m.bf16_reciprocal(n)
    exact = Fraction(1, n)
    exponent = 0
    while Fraction(2) ** (exponent + 1) <= exact:
        exponent += 1
    while Fraction(2) ** exponent > exact:
        exponent -= 1
    mantissa = exact_round_even(exact / Fraction(2) ** (exponent - 7))
    if mantissa == 256:
        mantissa, exponent = 128, exponent + 1
    if word != ((exponent + 127) << 7) | (mantissa - 128):
        mismatches += 1
check("reciprocal against exact rounding for n = 1 to 512", mismatches, 0)

mismatches = 0
for trial in range(20000):
    accumulator = generator.randrange(-(1 << generator.randrange(1, 40)), 1 << generator.randrange(1, 40))
    if accumulator == 0:
        continue
    # float64 holds every 40-bit value, so its bits give the rounding directly
    bits = struct.unpack("<Q", struct.pack("<d", accumulator / float(1 << 24)))[0]
    sign = bits >> 63
    upper = (bits >> 45) & 0x3FFFF
    remainder = bits & ((1 << 45) - 1)
    if remainder > (1 << 44) or (remainder == (1 << 44) and upper & 1):
        upper += 1
    expected = (sign << 15) | (upper - ((1023 - 127) << 7))
    if m.accumulator_to_bf16(accumulator) != expected:
        mismatches += 1
check("output conversion against float64 rounding", mismatches, 0)

mismatches = 0
lowest = 0
for z in range(m.Z_MIN, m.Z_MAX + 1):
    gate = min(max(Fraction(5 * z, 32) + 128, 0), 256)
    exact = Fraction(z) * gate / 256
    h = m.silu(z)
    lowest = min(lowest, h)
    # The gate's floor costs at most one step of g (|z| / 256 of h, upward for negative z)
    # and the last shift less than one step of h, downward
    low = exact - 1 - (Fraction(z, 256) if z > 0 else 0)
    high = exact + (Fraction(-z, 256) if z < 0 else 0)
    if not (low < h <= high):
        mismatches += 1
check("silu within one gate step of z * clamp(5z/32 + 1/2, 0, 1)", mismatches, 0)
check("silu lowest value", lowest, -103)

total = results["passed"] + results["failed"]
print(f"{results['passed']} passed, {results['failed']} failed")
sys.exit(1 if results["failed"] or total == 0 else 0)
