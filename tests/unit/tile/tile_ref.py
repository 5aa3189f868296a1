"""Lane arithmetic of the specification, token by token."""

MASK128 = (1 << 128) - 1


def bucket(distance):
    if distance < 32:
        return distance
    if distance >= 512:
        return 63
    lead = distance.bit_length() - 1
    return 32 + 8 * (lead - 5) + ((distance >> (lead - 3)) & 7)


def bf16_fields(word):
    exponent = (word >> 7) & 0xFF
    if exponent in (0, 255):
        return None
    return (word >> 15) & 1, exponent, word & 0x7F


def fp8_fields(byte):
    sign = (byte >> 7) & 1
    exponent = (byte >> 3) & 0xF
    fraction = byte & 7
    if exponent == 15 and fraction == 7:
        return None
    return sign, exponent, fraction


def score(query, key, bias):
    terms = []
    for i in range(16):
        q = bf16_fields((query >> (16 * i)) & 0xFFFF)
        k = fp8_fields((key >> (8 * i)) & 0xFF)
        if q is None or k is None:
            terms.append((0, 0, 0))
            continue
        mantissa = (128 | q[2]) * (((k[1] != 0) << 3) | k[2])
        if mantissa == 0:
            terms.append((0, 0, 0))
            continue
        terms.append((q[0] ^ k[0], q[1] + max(k[1], 1) + 10, mantissa))
    b = bf16_fields(bias)
    if b is None:
        terms.append((0, 0, 0))
    else:
        terms.append((b[0], b[1] + 17, (128 | b[2]) << 3))
    top = max(term[1] for term in terms)
    total = 0
    for sign, exponent, mantissa in terms:
        shift = top - exponent
        aligned = 0 if shift >= 16 else (mantissa << 4) >> shift
        total += -aligned if sign else aligned
    if top <= 150:
        z = total >> (150 - top)
    else:
        z = total << (top - 150)
    return max(-8192, min(8191, z))


def weight(z):
    gate = max(0, min(256, ((5 * z) >> 5) + 128))
    return (z * gate) >> 8


def accumulate(accumulator, h, recip, value):
    _, recip_exponent, recip_fraction = bf16_fields(recip)
    w = h * (128 | recip_fraction)
    result = []
    for i in range(16):
        v = fp8_fields((value >> (8 * i)) & 0xFF)
        if v is None:
            increment = 0
        else:
            p = w * (((v[1] != 0) << 3) | v[2])
            if v[0]:
                p = -p
            shift = recip_exponent + max(v[1], 1) - 128
            increment = p << shift if shift >= 0 else p >> -shift
        total = accumulator[i] + increment
        result.append(max(-(1 << 39), min((1 << 39) - 1, total)))
    return result


def to_bf16(a):
    if a == 0:
        return 0
    sign = 1 if a < 0 else 0
    magnitude = -a if a < 0 else a
    length = magnitude.bit_length()
    if length <= 8:
        mantissa = magnitude << (8 - length)
    else:
        shift = length - 8
        mantissa = magnitude >> shift
        remainder = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and mantissa & 1):
            mantissa += 1
        if mantissa == 256:
            mantissa = 128
            length += 1
    return (sign << 15) | ((length + 102) << 7) | (mantissa & 0x7F)


def lane_result(tokens, recip):
    """Return the 256-bit result of one lane for its list of tokens."""
    accumulator = [0] * 16
    for token in tokens:
        if token["first"]:
            accumulator = [0] * 16
        h = weight(score(token["query"], token["key"], token["bias"]))
        accumulator = accumulate(accumulator, h, recip, token["value"])
    result = 0
    for i in range(16):
        result |= to_bf16(accumulator[i]) << (16 * i)
    return result
