#!/usr/bin/env python3
"""B0 changes against the A0 layout"""

import argparse
import math
import re
import sys


class ChangeError(Exception):
    pass


def read_lef_classes(paths):
    classes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name = words[1]
                elif name and words[0] == "CLASS" and name not in classes:
                    classes[name] = " ".join(words[1:])
                elif words[0] == "END" and words[1:] == [name]:
                    name = None
    return classes


def statements(handle, first):
    """Yield the statements of a DEF section, each up to its semicolon"""
    text = first
    for line in handle:
        if line.strip().startswith("END "):
            if text.strip():
                yield text
            return
        text += " " + line.strip()
        while ";" in text:
            statement, text = text.split(";", 1)
            if statement.strip():
                yield statement.strip()
    raise ChangeError("a section has no END line")


def read_def(path):
    layout = {"units": None, "die": None, "components": {}, "pins": [], "special": {}}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and "MICRONS" in words:
                layout["units"] = int(words[words.index("MICRONS") + 1])
            elif words[0] == "DIEAREA":
                layout["die"] = " ".join(words[1:])
            elif words[0] == "COMPONENTS":
                for statement in statements(handle, ""):
                    match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", statement)
                    if not match:
                        raise ChangeError(f"unreadable component in {path}: {statement[:80]}")
                    name, master, rest = match.groups()
                    place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
                    status, x, y, orient = place.groups() if place else ("UNPLACED", 0, 0, "N")
                    layout["components"][name] = (master, int(x), int(y), orient)
            elif words[0] == "PINS":
                layout["pins"] = sorted(statements(handle, ""))
            elif words[0] == "SPECIALNETS":
                for statement in statements(handle, ""):
                    match = re.match(r"-\s+(\S+)[^+]*(.*)", statement)
                    if match:
                        layout["special"][match.group(1)] = match.group(2)
    if layout["units"] is None or layout["die"] is None:
        raise ChangeError(f"{path} has no UNITS or DIEAREA")
    if not layout["components"]:
        raise ChangeError(f"{path} has no components")
    return layout


def kind(master, classes):
    lef_class = classes.get(master, "")
    if lef_class.startswith("CORE SPACER") or (not lef_class and master.startswith("FILLER")):
        return "fill"
    if lef_class.startswith("CORE WELLTAP") or (not lef_class and master.startswith("TAPCELL")):
        return "tap"
    if lef_class.startswith("BLOCK"):
        return "macro"
    return "cell"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--a0", required=True, help="A0 DEF")
    parser.add_argument("--b0", required=True, help="B0 DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the masters' classes")
    parser.add_argument("--budget-def", help="DEF whose instances set the budget (default: --a0)")
    parser.add_argument("--share", type=float, default=4.0, help="budget in percent of its instances")
    parser.add_argument("--max-move", type=float, default=5.0, help="largest move in um")
    args = parser.parse_args()

    try:
        classes = read_lef_classes(args.lef)
        print(f"b0_changes: {len(classes)} masters from {len(args.lef)} LEF files")
        a0 = read_def(args.a0)
        b0 = read_def(args.b0)
        print(f"b0_changes: {len(a0['components'])} components in {args.a0}, {len(b0['components'])} in {args.b0}")
        if args.budget_def and args.budget_def != args.a0:
            budget_layout = read_def(args.budget_def)
        else:
            budget_layout = a0
    except (OSError, ChangeError) as error:
        print(f"b0_changes: FAIL, {error}")
        return 1

    units = a0["units"]
    faults = []
    if b0["die"] != a0["die"]:
        faults.append(f"die area changed from {a0['die']} to {b0['die']}")
    if b0["pins"] != a0["pins"]:
        faults.append("pins differ")
    for net in sorted(set(a0["special"]) | set(b0["special"])):
        if a0["special"].get(net) != b0["special"].get(net):
            faults.append(f"power grid net {net} differs")

    # Compare every instance but the fill, which is placed again
    old = {name: entry for name, entry in a0["components"].items() if kind(entry[0], classes) != "fill"}
    new = {name: entry for name, entry in b0["components"].items() if kind(entry[0], classes) != "fill"}
    added = sorted(set(new) - set(old))
    removed = sorted(set(old) - set(new))
    resized = []
    moved = []
    largest = 0.0
    largest_name = ""
    for name in sorted(set(old) & set(new)):
        master, x, y, orient = old[name]
        new_master, new_x, new_y, new_orient = new[name]
        if new_master != master:
            resized.append(name)
        if (new_x, new_y, new_orient) != (x, y, orient):
            moved.append(name)
            distance = math.hypot(new_x - x, new_y - y) / units
            if distance > largest:
                largest = distance
                largest_name = name
            if kind(master, classes) in ("macro", "tap"):
                faults.append(f"{kind(master, classes)} {name} moved by {distance:.3f} um")
    changed = set(added) | set(removed) | set(resized) | set(moved)

    budget_instances = sum(1 for entry in budget_layout["components"].values()
                           if kind(entry[0], classes) in ("cell", "macro"))
    budget = int(math.floor(args.share / 100.0 * budget_instances))
    print(f"b0_changes: {len(added)} added, {len(removed)} removed, {len(resized)} resized, {len(moved)} moved")
    print(f"b0_changes: largest move {largest:.3f} um{' (' + largest_name + ')' if largest_name else ''},"
          f" limit {args.max_move} um")
    if largest > args.max_move:
        faults.append(f"{largest_name} moved {largest:.3f} um, over {args.max_move} um")
    for fault in faults[:20]:
        print(f"b0_changes: {fault}")

    verdict = "PASS" if len(changed) <= budget and not faults else "FAIL"
    print(f"b0_changes {args.b0}: {len(changed)} instances changed, limit at most {budget}"
          f" ({args.share:g} % of {budget_instances} instances, fill and taps aside), {len(faults)} faults: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
