#!/usr/bin/env python3
"""Lane reference model and vector writer."""

import argparse
import os
import random
import sys

ELEMENTS = 16


# Decode number formats
def bf16_fields(x):
    return (x >> 15) & 1, (x >> 7) & 0xFF, x & 0x7F


def bf16_is_zero(x):
    _, e, _ = bf16_fields(x)
    return e == 0 or e == 255


def fp8_fields(x):
    return (x >> 7) & 1, (x >> 3) & 0xF, x & 0x7


def fp8_mantissa(x):
    _, e, f = fp8_fields(x)
    if e == 15 and f == 7:
        return 0
    return ((1 if e != 0 else 0) << 3) | f


def asr(x, k):
    return x >> k


# Score of one token
def score(query, key, bias, product_offset):
    terms = []
    for i in range(ELEMENTS):
        q = (query >> (16 * i)) & 0xFFFF
        k = (key >> (8 * i)) & 0xFF
        sq, eq, qf = bf16_fields(q)
        sk, ek, kf = fp8_fields(k)
        mk = fp8_mantissa(k)
        if bf16_is_zero(q) or mk == 0:
            terms.append((0, 0, 0))
            continue
        m = ((1 << 7) | qf) * mk
        e = eq + max(ek, 1) + product_offset
        terms.append((sq ^ sk, m, e))
    sb, eb, bf = bf16_fields(bias)
    if bf16_is_zero(bias):
        terms.append((0, 0, 0))
    else:
        terms.append((sb, ((1 << 7) | bf) << 3, eb + 17))

    emax = max(e for _, _, e in terms)
    total = 0
    for s, m, e in terms:
        d = emax - e
        a = 0 if d >= 16 else (m << 4) >> d
        total += -a if s else a
    assert -(1 << 20) <= total < (1 << 20), "S exceeds 21 bits"

    k = emax - 150
    z = total << k if k >= 0 else asr(total, -k)
    return max(-8192, min(8191, z))


# SiLU weight before scaling
def silu(z):
    gate = max(0, min(256, asr(5 * z, 5) + 128))
    h = asr(z * gate, 8)
    assert -103 <= h <= 8191
    return h


# Accumulator increments of one token
def increments(w, recip, value):
    _, er, rf = bf16_fields(recip)
    out = []
    for i in range(ELEMENTS):
        v = (value >> (8 * i)) & 0xFF
        sv, ev, _ = fp8_fields(v)
        mv = fp8_mantissa(v)
        p = w * mv
        if sv:
            p = -p
        sh = er + max(ev, 1) - 128
        inc = p << sh if sh >= 0 else asr(p, -sh)
        out.append(inc)
    return out


def saturate(a):
    return max(-(1 << 39), min((1 << 39) - 1, a))


# Accumulator to BF16, nearest even
def to_bf16(a):
    if a == 0:
        return 0
    sign = 1 if a < 0 else 0
    mag = -a if a < 0 else a
    p = mag.bit_length() - 1
    if p > 7:
        drop = p - 7
        m = mag >> drop
        rest = mag & ((1 << drop) - 1)
        half = 1 << (drop - 1)
        if rest > half or (rest == half and (m & 1)):
            m += 1
        if m == 256:
            m = 128
            p += 1
    else:
        m = mag << (7 - p)
    exponent = p - 24 + 127
    assert 0 < exponent <= 142
    return (sign << 15) | (exponent << 7) | (m & 0x7F)


def recip_bf16(n):
    # Round 1/n to BF16, nearest even, by exact integer arithmetic
    if n & (n - 1) == 0:
        return (127 - (n.bit_length() - 1)) << 7
    e = n.bit_length()
    m, rest = divmod(1 << (e + 7), n)
    if 2 * rest > n or (2 * rest == n and (m & 1)):
        m += 1
    if m == 256:
        m = 128
        e -= 1
    return ((127 - e) << 7) | (m & 0x7F)


def lane_results(tokens, product_offset, stats, trace):
    results = []
    acc = [0] * ELEMENTS
    for t in tokens:
        if not (t["valid"] and t["active"]):
            continue
        z = score(t["query"], t["key"], t["bias"], product_offset)
        h = silu(z)
        _, _, rf = bf16_fields(t["recip"])
        w = h * ((1 << 7) | rf)
        assert -(1 << 21) <= w < (1 << 21)
        stats["z_high"] += z >= 820
        stats["z_low"] += z <= -819
        stats["z_mid"] += -819 < z < 820
        stats["z_saturated"] += z in (-8192, 8191)
        if t["first"]:
            acc = [0] * ELEMENTS
        for i, inc in enumerate(increments(w, t["recip"], t["value"])):
            s = acc[i] + inc
            if s != saturate(s):
                stats["acc_saturated"] += 1
            acc[i] = saturate(s)
        acc_word = 0
        for i in range(ELEMENTS):
            acc_word |= (acc[i] & ((1 << 40) - 1)) << (40 * i)
        trace.append((t["cycle"], z & 0xFFFF, w & 0xFFFFFF, acc_word))
        if t["last"]:
            word = 0
            for i in range(ELEMENTS):
                word |= to_bf16(acc[i]) << (16 * i)
            results.append((t["cycle"], word))
    return results


# Random operands
def random_bf16(rng, exp_lo, exp_hi):
    r = rng.random()
    s = rng.getrandbits(1)
    if r < 0.04:
        return (s << 15) | rng.getrandbits(7)
    if r < 0.07:
        return (s << 15) | (255 << 7) | rng.getrandbits(7)
    if r < 0.09:
        return rng.getrandbits(16)
    return (s << 15) | (rng.randint(exp_lo, exp_hi) << 7) | rng.getrandbits(7)


def random_fp8(rng):
    r = rng.random()
    s = rng.getrandbits(1)
    if r < 0.05:
        return s << 7
    if r < 0.12:
        return (s << 7) | rng.getrandbits(3)
    if r < 0.15:
        return (s << 7) | 0x7F
    if r < 0.2:
        return (s << 7) | (15 << 3) | rng.getrandbits(3)
    return rng.getrandbits(8)


def random_row(rng, width, make):
    word = 0
    for i in range(ELEMENTS):
        word |= make() << (width * i)
    return word


def pick_length(rng):
    r = rng.random()
    if r < 0.25:
        return rng.randint(1, 6)
    if r < 0.35:
        return rng.choice([1, 2, 3, 255, 256, 257, 511, 512])
    return rng.randint(1, 512)


def build_tokens(rng, microbatches):
    tokens = []
    cycle = 0

    def idle():
        nonlocal cycle
        tokens.append({
            "cycle": cycle, "valid": 0, "first": rng.getrandbits(1),
            "last": rng.getrandbits(1), "active": rng.getrandbits(1),
            "recip": rng.getrandbits(16), "bias": rng.getrandbits(16),
            "key": rng.getrandbits(128), "query": rng.getrandbits(256),
            "value": rng.getrandbits(128)})
        cycle += 1

    for _ in range(4):
        idle()
    for _ in range(microbatches):
        n = pick_length(rng)
        active = 1 if rng.random() < 0.85 else 0
        recip = recip_bf16(n)
        # Score range of this microbatch
        center = rng.choice([100, 118, 124, 127, 130, 134, 140])
        query = random_row(rng, 16, lambda: random_bf16(rng, center - 6, center + 6))
        bias_center = rng.choice([110, 122, 126, 128, 130, 134])
        for t in range(n + 1):
            tokens.append({
                "cycle": cycle, "valid": 1, "first": int(t == 0),
                "last": int(t == n), "active": active, "recip": recip,
                "bias": random_bf16(rng, bias_center - 8, bias_center + 4),
                "key": random_row(rng, 8, lambda: random_fp8(rng)),
                "query": query,
                "value": random_row(rng, 8, lambda: random_fp8(rng))})
            cycle += 1
        if rng.random() < 0.3:
            for _ in range(rng.randint(1, 5)):
                idle()
    for _ in range(40):
        idle()
    return tokens


def stimulus_word(t):
    fields = [(t["valid"], 1), (t["first"], 1), (t["last"], 1), (t["active"], 1),
              (t["recip"], 16), (t["bias"], 16), (t["key"], 128),
              (t["query"], 256), (t["value"], 128)]
    word = 0
    for value, width in fields:
        word = (word << width) | (value & ((1 << width) - 1))
    return word


def self_check():
    # Known figures
    assert recip_bf16(1) == 0x3F80
    assert recip_bf16(2) == 0x3F00
    assert recip_bf16(3) == 0x3EAB
    assert recip_bf16(512) == 0x3B00
    assert recip_bf16(7) == 0x3E12
    assert to_bf16(1 << 24) == 0x3F80
    assert to_bf16(-(1 << 39)) == 0xC700
    assert to_bf16((1 << 39) - 1) == 0x4700
    assert to_bf16(0x181 << 16) == 0x3FC0
    assert to_bf16(0x183 << 16) == 0x3FC2
    assert silu(8191) == 8191 and silu(-819) == 0 and silu(-410) == -101
    for n in range(1, 513):
        _, er, _ = bf16_fields(recip_bf16(n))
        assert 118 <= er <= 127


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--microbatches", type=int, default=60)
    parser.add_argument("--product-exponent-offset", type=int, default=10)
    args = parser.parse_args()

    self_check()
    rng = random.Random(args.seed)
    tokens = build_tokens(rng, args.microbatches)
    stats = {k: 0 for k in ("z_high", "z_low", "z_mid", "z_saturated", "acc_saturated")}
    trace = []
    results = lane_results(tokens, args.product_exponent_offset, stats, trace)

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "stimulus.hex"), "w") as f:
        for t in tokens:
            f.write(f"{stimulus_word(t):0138x}\n")
    with open(os.path.join(args.out, "expected.hex"), "w") as f:
        for cycle, word in results:
            f.write(f"{cycle:08x}{word:064x}\n")
    with open(os.path.join(args.out, "trace.hex"), "w") as f:
        for cycle, z, w, acc_word in trace:
            f.write(f"{cycle:08x}{z:04x}{w:06x}{acc_word:0160x}\n")
    with open(os.path.join(args.out, "counts.hex"), "w") as f:
        f.write(f"{len(tokens):08x}\n{len(results):08x}\n{len(trace):08x}\n")
    print(f"lane_ref: seed {args.seed}, {len(tokens)} cycles, {len(trace)} tokens, {len(results)} results")
    print("lane_ref: " + ", ".join(f"{k} {v}" for k, v in stats.items()))


if __name__ == "__main__":
    sys.exit(main())
