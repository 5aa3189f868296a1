#!/usr/bin/env python3
"""Stimulus and expected results for the tile testbench."""

import argparse
import importlib.util
import pathlib
import random
import re
import sys
from collections import defaultdict

HERE = pathlib.Path(__file__).resolve().parent
PACKAGE = HERE.parents[2] / "rtl" / "kva_pkg.sv"
MASK128 = (1 << 128) - 1


def package_value(name):
    text = PACKAGE.read_text()
    match = re.search(r"localparam\s+int\s+%s\s*=\s*(\d+)\s*;" % name, text)
    if not match:
        sys.exit("tile bench: %s not found in the package" % name)
    return int(match.group(1))


def load_reference(path):
    spec = importlib.util.spec_from_file_location("lane_reference", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def recip_bf16(n):
    bits = int.from_bytes(__import__("struct").pack(">d", 1.0 / n), "big")
    exponent = ((bits >> 52) & 0x7FF) - 1023 + 127
    fraction = bits & ((1 << 52) - 1)
    top = fraction >> 45
    rest = fraction & ((1 << 45) - 1)
    half = 1 << 44
    if rest > half or (rest == half and top & 1):
        top += 1
        if top == 128:
            top = 0
            exponent += 1
    return (exponent << 7) | top


class Case:
    def __init__(self, seed, lanes, result_delay, value_delay, reference):
        self.random = random.Random(seed)
        self.lanes = lanes
        self.result_delay = result_delay
        self.value_delay = value_delay
        self.reference = reference
        self.events = defaultdict(list)
        self.used = defaultdict(set)
        self.banks = [[(0, 0)] * 512 for _ in range(2)]
        self.staged = [[None] * lanes for _ in range(2)]
        self.table = [0] * 64
        self.expected = []
        self.resets = []
        self.microbatches = []

    def put(self, cycle, port, text):
        if port in self.used[cycle]:
            raise ValueError("port %s used twice in cycle %d" % (port, cycle))
        self.used[cycle].add(port)
        self.events[cycle].append(text)

    def bf16(self, low, high):
        return (self.random.getrandbits(1) << 15) | (self.random.randint(low, high) << 7) | self.random.getrandbits(7)

    def row(self, bits):
        return self.random.getrandbits(bits)

    def reset(self, cycle, length):
        for offset in range(length):
            self.put(cycle + offset, "reset", "X")
        self.resets.append((cycle, length))

    def write_table(self, cycle, entries):
        for entry in entries:
            value = self.bf16(115, 128)
            self.put(cycle, "cfg", "B %d %04x" % (entry, value))
            self.table[entry] = value
            cycle += 1
        return cycle

    def fill(self, cycle, bank, n):
        tokens = [(self.row(128), self.row(128)) for _ in range(n + (n & 1))]
        for pair in range(len(tokens) // 2):
            for half in range(2):
                key, value = tokens[2 * pair + half]
                # Leave an idle cycle now and then, as the spine does
                if self.random.random() < 0.05:
                    cycle += 1
                self.put(cycle, "fetch", "F %d %d %d %064x" % (half, bank, pair, (value << 128) | key))
                cycle += 1
        self.banks[bank] = tokens + [(0, 0)] * (512 - len(tokens))
        return cycle

    def stage(self, cycle, buffer, lanes=None):
        for lane in lanes if lanes is not None else range(self.lanes):
            query = 0
            for element in range(16):
                query |= self.bf16(118, 130) << (16 * element)
            key = self.row(128)
            value = self.row(128)
            self.put(cycle, "cand", "C %d %d 0 %064x" % (buffer, lane, query))
            self.put(cycle + 1, "cand", "C %d %d 1 %064x" % (buffer, lane, (value << 128) | key))
            self.staged[buffer][lane] = (query, key, value)
            cycle += 2
        return cycle

    def start(self, cycle, buffer, bank, n, mask):
        recip = recip_bf16(n)
        self.put(cycle, "mb", "M %d %d %d %04x %x" % (buffer, bank, n, recip, mask))
        name = "start %d: n=%d bank %d buffer %d lanes %s" % (cycle, n, bank, buffer, format(mask, "03b"))
        results = []
        for lane in range(self.lanes):
            if not mask >> lane & 1:
                continue
            query, own_key, own_value = self.staged[buffer][lane]
            tokens = []
            for t in range(n):
                key, value = self.banks[bank][t]
                tokens.append({"key": key, "value": value, "query": query, "first": t == 0, "last": False,
                               "bias": self.table[self.reference.bucket(n - t)], "recip": recip})
            tokens.append({"key": own_key, "value": own_value, "query": query, "first": False, "last": True,
                           "bias": self.table[0], "recip": recip})
            slot = cycle + n + self.result_delay + lane
            results.append((slot, lane, self.reference.lane_result(tokens, recip)))
        self.microbatches.append((name, cycle, results))
        return cycle

    def finish(self, cycle):
        self.put(cycle, "end", "E")
        # Drop results that a reset cut off
        kept = []
        for name, start, results in self.microbatches:
            for reset, _ in self.resets:
                if start < reset:
                    results = [r for r in results if r[0] <= reset]
            kept.append((name, start, results))
        self.microbatches = kept

    def write(self, directory):
        directory.mkdir(parents=True, exist_ok=True)
        with open(directory / "events.txt", "w") as handle:
            for cycle in sorted(self.events):
                for text in self.events[cycle]:
                    handle.write("%d %s\n" % (cycle, text))
        with open(directory / "expected.txt", "w") as handle:
            for name, start, results in self.microbatches:
                handle.write("# %s\n" % name)
                for slot, lane, data in results:
                    handle.write("%d %d %064x\n" % (slot, lane, data))


def build(case):
    lanes = case.lanes
    spacing = 4 * lanes
    every = (1 << lanes) - 1
    value_delay = case.value_delay
    case.reset(0, 10)

    # Load the table, both banks and both buffers
    case.write_table(10, range(64))
    cycle = case.fill(12, 0, 512)
    cycle = case.fill(cycle, 1, 101)
    case.stage(12, 0)
    case.stage(12 + 2 * lanes, 1)

    # Run back to back on bank 0, then switch to bank 1 without a gap
    s1 = case.start(cycle + 5, 0, 0, 512, every)
    s2 = case.start(s1 + 513, 1, 0, 512, 1)
    case.stage(s1 + 512 + 24, 0)
    s3 = case.start(s2 + 513, 0, 1, 101, every)

    # Refill bank 0 in the first cycle after its last value read
    case.fill(s2 + 512 + value_delay, 0, 37)
    case.stage(s2 + 512 + 24, 1)
    s4 = case.start(s3 + 102, 1, 1, 101, 1 << (lanes - 1))
    case.stage(s3 + 101 + 24, 0)
    s5 = case.start(s4 + 102, 0, 0, 37, every)

    # Short microbatches, spaced as the scheduler spaces them
    case.stage(s4 + 101 + 24, 1)
    s6 = case.start(s5 + 36 + spacing, 1, 0, 1, every)
    s7 = case.start(s6 + spacing, 0, 1, 2, 0)
    s8 = case.start(s7 + spacing, 1, 1, 2, every)

    # Change some table entries while idle
    idle = s8 + 2 + 21 + lanes + 2
    case.write_table(idle, [0, 1, 5, 31, 32, 40, 63])

    # Reset in the middle of a microbatch, then start in the first cycle after
    s9 = case.start(idle + 10, 0, 0, 37, every)
    case.reset(s9 + 20, 3)
    s10 = case.start(s9 + 23, 1, 1, 101, every)

    # Fill bank 0 while bank 1 is read, then read it
    cycle = case.fill(s10 + 1, 0, 512)
    case.stage(cycle, 0)
    s11 = case.start(cycle + 2 * lanes + 2, 0, 0, 512, every)
    s12 = case.start(s11 + 513, 1, 1, 101, every & 0b101)
    case.finish(s12 + 101 + 21 + lanes + 30)


def check(directory):
    expected = {}
    names = []
    for line in open(directory / "expected.txt"):
        if line.startswith("#"):
            names.append([line[2:].strip(), []])
            continue
        slot, lane, data = line.split()
        expected[int(slot)] = (int(lane), int(data, 16))
        names[-1][1].append(int(slot))
    seen = {}
    failures = []
    for line in open(directory / "results.txt"):
        fields = line.split()
        if fields[0] == "U":
            failures.append("unknown res_valid or res_lane in cycle %s" % fields[1])
            continue
        seen[int(fields[1])] = (int(fields[2]), int(fields[3], 16))
    passed = failed = 0
    for name, slots in names:
        problems = []
        for slot in slots:
            lane, data = expected[slot]
            if slot not in seen:
                problems.append("lane %d missing in cycle %d" % (lane, slot))
            elif seen[slot][0] != lane:
                problems.append("cycle %d carries lane %d, expected %d" % (slot, seen[slot][0], lane))
            elif seen[slot][1] != data:
                problems.append("lane %d data %064x, expected %064x" % (lane, seen[slot][1], data))
        if problems:
            failed += 1
            print("FAIL %s" % name)
            for problem in problems:
                print("     %s" % problem)
        else:
            passed += 1
            print("ok   %s (%d results)" % (name, len(slots)))
    extra = sorted(set(seen) - set(expected))
    for slot in extra:
        failures.append("unexpected result lane %d in cycle %d" % (seen[slot][0], slot))
    if failures:
        failed += 1
        print("FAIL outputs outside the slots")
        for failure in failures[:20]:
            print("     %s" % failure)
    else:
        passed += 1
        print("ok   no output outside the slots")
    print("%d passed, %d failed" % (passed, failed))
    return failed == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("command", choices=["generate", "check"])
    parser.add_argument("directory", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--reference", type=pathlib.Path, default=HERE / "tile_ref.py",
                        help="module with bucket() and lane_result(tokens, recip)")
    arguments = parser.parse_args()
    if arguments.command == "generate":
        reference = load_reference(arguments.reference)
        case = Case(arguments.seed, package_value("LANES"), package_value("RESULT_DELAY"),
                    package_value("LANE_VALUE_DELAY"), reference)
        build(case)
        case.write(arguments.directory)
        print("tile bench: %d microbatches, %d results expected" %
              (len(case.microbatches), sum(len(r) for _, _, r in case.microbatches)))
        return 0
    return 0 if check(arguments.directory) else 1


if __name__ == "__main__":
    sys.exit(main())
