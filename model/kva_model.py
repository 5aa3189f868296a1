"""Falconet-KVA reference model"""

HEADS = 8
ELEMENTS = 16
MAX_TOKENS = 512
MEMORY_WORDS = 16384
CANDIDATE_BEATS = 8
RESULT_BEATS = 4

Z_MIN = -8192
Z_MAX = 8191
ACC_MIN = -(1 << 39)
ACC_MAX = (1 << 39) - 1

# Product exponent offset: the 12-bit product mantissa carries ten fraction bits
PRODUCT_EXPONENT_OFFSET = 10


class Stats:
    def __init__(self):
        self.counts = {}

    def add(self, name, amount=1):
        self.counts[name] = self.counts.get(name, 0) + amount

    def merge(self, other):
        for name, amount in other.counts.items():
            self.add(name, amount)

    def get(self, name):
        return self.counts.get(name, 0)


def count(stats, name):
    if stats is not None:
        stats.add(name)


# BF16 fields

def bf16_fields(word):
    sign = (word >> 15) & 1
    exponent = (word >> 7) & 0xFF
    fraction = word & 0x7F
    return sign, exponent, fraction


def bf16_is_zero(word):
    exponent = (word >> 7) & 0xFF
    return exponent == 0 or exponent == 255


# FP8 E4M3 fields

def fp8_fields(byte):
    sign = (byte >> 7) & 1
    exponent = (byte >> 3) & 0xF
    fraction = byte & 7
    return sign, exponent, fraction


def fp8_is_nan(byte):
    return (byte & 0x7F) == 0x7F


def fp8_mantissa(byte):
    if fp8_is_nan(byte):
        return 0
    sign, exponent, fraction = fp8_fields(byte)
    hidden = 1 if exponent != 0 else 0
    return (hidden << 3) | fraction


def fp8_exponent(byte):
    return max((byte >> 3) & 0xF, 1)


# Dot product terms

def product_term(query_word, key_byte):
    if bf16_is_zero(query_word) or fp8_mantissa(key_byte) == 0:
        return 0, 0, 0
    query_sign, query_exponent, query_fraction = bf16_fields(query_word)
    key_sign = (key_byte >> 7) & 1
    mantissa = ((1 << 7) | query_fraction) * fp8_mantissa(key_byte)
    exponent = query_exponent + fp8_exponent(key_byte) + PRODUCT_EXPONENT_OFFSET
    return query_sign ^ key_sign, mantissa, exponent


def bias_term(bias_word):
    if bf16_is_zero(bias_word):
        return 0, 0, 0
    sign, exponent, fraction = bf16_fields(bias_word)
    mantissa = ((1 << 7) | fraction) << 3
    return sign, mantissa, exponent + 17


def score(query, key, bias_word, stats=None):
    terms = [product_term(query[i], key[i]) for i in range(ELEMENTS)]
    terms.append(bias_term(bias_word))

    # align to the largest exponent
    largest = max(exponent for _, _, exponent in terms)
    total = 0
    for sign, mantissa, exponent in terms:
        shift = largest - exponent
        aligned = 0 if shift >= 16 else (mantissa << 4) >> shift
        total += -aligned if sign else aligned

    # scale to 8 fraction bits and saturate
    if largest <= 150:
        z = total >> (150 - largest)
    else:
        z = total << (largest - 150)
    count(stats, "scores")
    if z > Z_MAX:
        count(stats, "z_saturated_high")
        z = Z_MAX
    elif z < Z_MIN:
        count(stats, "z_saturated_low")
        z = Z_MIN
    return z


# SiLU as z times a hard sigmoid of slope 5/32

def silu(z):
    gate = min(max(((5 * z) >> 5) + 128, 0), 256)
    return (z * gate) >> 8


# Reciprocal of the history length

def round_half_even(numerator, denominator):
    quotient, remainder = divmod(numerator, denominator)
    if 2 * remainder > denominator:
        quotient += 1
    elif 2 * remainder == denominator and (quotient & 1):
        quotient += 1
    return quotient


def bf16_reciprocal(n):
    # 1/n lies in [2^-k, 2^-k+1) with k = bit length of n - 1, or is 2^-k
    k = n.bit_length() - 1
    if n == 1 << k:
        return (127 - k) << 7
    exponent = 127 - k - 1
    mantissa = round_half_even(1 << (k + 1 + 7), n)
    if mantissa == 256:
        mantissa = 128
        exponent += 1
    return (exponent << 7) | (mantissa & 0x7F)


# Weighted value increment

def increment(h, recip_word, value_byte):
    value_mantissa = fp8_mantissa(value_byte)
    if value_mantissa == 0:
        return 0
    _, recip_exponent, recip_fraction = bf16_fields(recip_word)
    weight = h * ((1 << 7) | recip_fraction)
    product = weight * value_mantissa
    if (value_byte >> 7) & 1:
        product = -product
    shift = recip_exponent + fp8_exponent(value_byte) - 128
    if shift >= 0:
        return product << shift
    return product >> -shift


def accumulate(accumulator, amount, stats=None):
    total = accumulator + amount
    if total > ACC_MAX:
        count(stats, "acc_saturated")
        return ACC_MAX
    if total < ACC_MIN:
        count(stats, "acc_saturated")
        return ACC_MIN
    return total


# Output conversion

def accumulator_to_bf16(accumulator):
    if accumulator == 0:
        return 0
    sign = 1 if accumulator < 0 else 0
    magnitude = -accumulator if sign else accumulator
    length = magnitude.bit_length()
    if length <= 8:
        mantissa = magnitude << (8 - length)
    else:
        mantissa = round_half_even(magnitude, 1 << (length - 8))
        if mantissa == 256:
            mantissa = 128
            length += 1
    exponent = length - 1 - 24 + 127
    return (sign << 15) | (exponent << 7) | (mantissa & 0x7F)


# Relative-position bucket

def bucket(distance):
    if distance < 32:
        return distance
    if distance >= 512:
        return 63
    lead = distance.bit_length() - 1
    return 32 + 8 * (lead - 5) + ((distance >> (lead - 3)) & 7)


# One head of one candidate

def head_result(query, keys, values, bias_table, stats=None):
    """keys and values hold n history rows followed by the own row."""
    n = len(keys) - 1
    recip_word = bf16_reciprocal(n)
    accumulators = [0] * ELEMENTS
    for t in range(n + 1):
        z = score(query, keys[t], bias_table[bucket(n - t)], stats)
        h = silu(z)
        if h < 0:
            count(stats, "h_negative")
        for i in range(ELEMENTS):
            step = increment(h, recip_word, values[t][i])
            accumulators[i] = accumulate(accumulators[i], step, stats)
        if stats is not None:
            for byte in keys[t] + values[t]:
                if fp8_is_nan(byte):
                    stats.add("fp8_nan_read")
                elif (byte & 0x78) == 0 and (byte & 7) != 0:
                    stats.add("fp8_subnormal_read")
            for word in query:
                if (word >> 7) & 0xFF == 255:
                    stats.add("bf16_exp255_query_read")
    if stats is not None:
        largest = max(abs(a) for a in accumulators)
        if largest > stats.get("acc_largest_magnitude"):
            stats.counts["acc_largest_magnitude"] = largest
    return [accumulator_to_bf16(a) for a in accumulators]


# Row and beat packing

def row_bytes(word, offset, count_bytes=ELEMENTS):
    return [(word >> (offset + 8 * i)) & 0xFF for i in range(count_bytes)]


def row_words(word, offset, count_words=ELEMENTS):
    return [(word >> (offset + 16 * i)) & 0xFFFF for i in range(count_words)]


def pack_row(items, width):
    word = 0
    for i, item in enumerate(items):
        word |= item << (width * i)
    return word


def history_beat(keys_even, values_even, keys_odd, values_odd):
    return (pack_row(keys_even, 8)
            | pack_row(values_even, 8) << 128
            | pack_row(keys_odd, 8) << 256
            | pack_row(values_odd, 8) << 384)


def history_rows(memory, base, n, head):
    """Reads the key and value rows of one head from a history record.

    memory maps a 64-byte word index to its 512-bit content. The image is
    1 MB and decodes only address bits 19:0, so it repeats over the address space."""
    keys = []
    values = []
    first = base // 64
    for t in range(n):
        beat = memory.get((first + 8 * (t // 2) + head) % MEMORY_WORDS, 0)
        offset = 256 * (t & 1)
        keys.append(row_bytes(beat, offset))
        values.append(row_bytes(beat, offset + 128))
    return keys, values


def candidate_beat(query, own_key, own_value):
    return pack_row(query, 16) | pack_row(own_key, 8) << 256 | pack_row(own_value, 8) << 384


def split_candidate_beat(beat):
    return row_words(beat, 0), row_bytes(beat, 256), row_bytes(beat, 384)


# Descriptor checks

def check_push(base, n, candidate_count):
    """Returns the error field names that reject a push, empty if it is accepted."""
    if base & 0xFFF:
        return ["desc_align"]
    if n == 0 or n > MAX_TOKENS or candidate_count == 0:
        return ["desc_range"]
    return []


# Candidate framing

def frame_candidates(beats, errors):
    """Splits (data, last, user_last) beats into users.

    Returns one list per user (ended by user_last) of well-framed candidates,
    each a list of eight beat words."""
    users = []
    current_user = []
    collected = []
    discarding = False
    for data, last, user_last in beats:
        if discarding:
            if last:
                discarding = False
                if user_last:
                    users.append(current_user)
                    current_user = []
            continue

        collected.append(data)
        if last:
            if len(collected) == CANDIDATE_BEATS:
                current_user.append(collected)
            else:
                errors.add("cand_frame")
            collected = []
            if user_last:
                users.append(current_user)
                current_user = []
        elif len(collected) == CANDIDATE_BEATS:
            errors.add("cand_frame")
            collected = []
            discarding = True

    if current_user or collected or discarding:
        errors.add("stream_unterminated")
        users.append(current_user)
    return users


# Engine

def candidate_result(candidate, memory, base, n, bias_tables, stats=None):
    heads = []
    for head in range(HEADS):
        query, own_key, own_value = split_candidate_beat(candidate[head])
        keys, values = history_rows(memory, base, n, head)
        keys.append(own_key)
        values.append(own_value)
        heads.append(head_result(query, keys, values, bias_tables[head], stats))
    return heads


def result_beats(heads, user_last):
    beats = []
    for m in range(RESULT_BEATS):
        data = pack_row(heads[2 * m], 16) | pack_row(heads[2 * m + 1], 16) << 256
        last = m == RESULT_BEATS - 1
        beats.append((data, last, last and user_last))
    return beats


def run_engine(descriptors, memory, candidate_stream, bias_for_descriptor, stats=None, progress=None):
    """Runs descriptor pushes and the candidate stream to the result stream.

    descriptors: (base, n, count) per push, in push order.
    bias_for_descriptor: the eight 64-entry tables in force for each push.
    Returns the result beats, the push outcomes and the error fields seen."""
    errors = set()
    outcomes = []
    accepted = []
    for index, (base, n, candidate_count) in enumerate(descriptors):
        reasons = check_push(base, n, candidate_count)
        outcomes.append(reasons)
        errors.update(reasons)
        if not reasons:
            accepted.append(index)

    users = frame_candidates(candidate_stream, errors)
    if len(users) > len(accepted):
        errors.add("candidates_without_user")

    results = []
    for user_number, index in enumerate(accepted):
        base, n, candidate_count = descriptors[index]
        candidates = users[user_number] if user_number < len(users) else []
        if len(candidates) != candidate_count:
            errors.add("cand_count")
        kept = candidates[:candidate_count]
        for number, candidate in enumerate(kept):
            heads = candidate_result(candidate, memory, base, n, bias_for_descriptor[index], stats)
            results.extend(result_beats(heads, number == len(kept) - 1))
        if progress is not None:
            progress(index, n, len(kept))
    return results, outcomes, errors
