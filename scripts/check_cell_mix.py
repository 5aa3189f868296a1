#!/usr/bin/env python3
"""Threshold and hold-cell mix of a layout"""

import argparse
import re
import sys

VT_PATTERN = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class MixError(Exception):
    pass


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        in_properties = False
        with open(path) as handle:
            lines = handle.readlines()
        for line in lines:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] in ("PROPERTYDEFINITIONS", "END") and words[-1] == "PROPERTYDEFINITIONS":
                in_properties = words[0] == "PROPERTYDEFINITIONS"
            elif in_properties:
                continue
            elif words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": None, "area": None}
            elif name and words[0] == "CLASS" and masters[name]["class"] is None:
                masters[name]["class"] = " ".join(words[1:])
            elif name and words[0] == "SIZE":
                masters[name]["area"] = float(words[1]) * float(words[3])
            elif words[0] == "END" and words[1:] == [name]:
                name = None
    for name, master in masters.items():
        if master["class"] is None or master["area"] is None:
            raise MixError(f"master {name} has no CLASS or SIZE in its LEF")
    return masters


def read_components(path):
    design = None
    components = []
    expected = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            if expected is None:
                if line.startswith("DESIGN "):
                    design = line.split()[1]
                match = re.match(r"\s*COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    expected = int(match.group(1))
                continue
            if line.strip() == "END COMPONENTS":
                break
            statement += line
            if ";" not in line:
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s", statement)
            if not match:
                raise MixError(f"unparsed component in {path}: {statement.strip()[:80]}")
            components.append((match.group(1), match.group(2)))
            statement = ""
        else:
            raise MixError(f"no complete COMPONENTS section in {path}")
    if statement.strip():
        raise MixError(f"unfinished component in {path}: {statement.strip()[:80]}")
    if len(components) != expected:
        raise MixError(f"{path} declares {expected} components but lists {len(components)}")
    return design, components


def classify(master_name, master):
    kind = master["class"]
    if kind == "BLOCK":
        return "macro"
    if kind in ("CORE WELLTAP", "ENDCAP PRE", "ENDCAP POST"):
        return "tap"
    if kind == "CORE SPACER":
        return "decap" if master_name.startswith("DECAP") else "filler"
    if kind in ("CORE", "CORE TIEHIGH", "CORE TIELOW", "CORE ANTENNACELL"):
        return "cell"
    raise MixError(f"master {master_name} has class {kind}, which this check does not sort")


def listed(pending_file, key):
    try:
        lines = open(pending_file).read().splitlines()
    except OSError:
        return None
    for line in lines:
        fields = line.split(None, 1)
        if fields and fields[0] == key:
            return fields[1] if len(fields) > 1 else ""
    return None


def judge(design, text, value, limit, inclusive):
    passed = value <= limit if inclusive else value < limit
    bound = "at most" if inclusive else "under"
    print(f"cell_mix {design} {text}: {value:.2f} %, limit {bound} {limit:g} %: {'PASS' if passed else 'FAIL'}")
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, once each")
    parser.add_argument("--slvt-limit", type=float, default=32.0, help="percent of standard cells")
    parser.add_argument("--hold-limit", type=float, default=7.0, help="percent of standard-cell area")
    parser.add_argument("--key", help="own key of a pending row that lists a known miss")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    # Read the masters and the placed instances
    try:
        masters = read_lef(args.lef)
        print(f"cell_mix: {len(masters)} masters from {len(args.lef)} LEF files")
        design, components = read_components(args.def_file)
        print(f"cell_mix: {len(components)} components from {args.def_file}")
    except (OSError, ValueError, IndexError, MixError) as error:
        print(f"cell_mix: FAIL, {error}")
        return 1

    # Sort the instances and sum the standard cells
    counts = {"macro": 0, "tap": 0, "filler": 0, "decap": 0, "cell": 0}
    flavours = {"R": 0, "L": 0, "SL": 0}
    cell_area = 0.0
    hold_area = {"master": 0.0, "name": 0.0, "either": 0.0}
    hold_count = {"master": 0, "name": 0, "either": 0}
    try:
        for instance, master_name in components:
            if master_name not in masters:
                raise MixError(f"instance {instance} has master {master_name}, which no LEF holds")
            master = masters[master_name]
            kind = classify(master_name, master)
            counts[kind] += 1
            if kind != "cell":
                continue
            flavour = VT_PATTERN.search(master_name)
            if not flavour:
                raise MixError(f"instance {instance} has master {master_name} of no known threshold flavour")
            flavours[flavour.group(1)] += 1
            cell_area += master["area"]
            by_master = master_name.startswith("HB")
            by_name = instance.startswith("hold")
            for rule, found in (("master", by_master), ("name", by_name), ("either", by_master or by_name)):
                if found:
                    hold_count[rule] += 1
                    hold_area[rule] += master["area"]
    except MixError as error:
        print(f"cell_mix: FAIL, {error}")
        return 1
    if counts["cell"] == 0:
        print(f"cell_mix: FAIL, no standard cells in {args.def_file}")
        return 1

    cells = counts["cell"]
    print(f"cell_mix: {cells} standard cells (R {flavours['R']}, L {flavours['L']}, SL {flavours['SL']}),"
          f" {cell_area:.1f} um2")
    print(f"cell_mix: left out {counts['tap']} taps, {counts['filler']} fillers, {counts['decap']} decaps"
          f" and {counts['macro']} macros")
    for rule, text in (("master", "HB* masters"), ("name", "instances named hold*"),
                       ("either", "HB* masters or instances named hold*")):
        print(f"cell_mix: hold cells as {text}: {hold_count[rule]} cells, {hold_area[rule]:.1f} um2,"
              f" {100 * hold_area[rule] / cell_area:.2f} %")

    # Judge both shares
    slvt = 100.0 * flavours["SL"] / cells
    hold = 100.0 * hold_area["either"] / cell_area
    passed = judge(design, f"SLVT share {flavours['SL']} of {cells} standard cells",
                   slvt, args.slvt_limit, inclusive=True)
    passed &= judge(design, f"hold-cell share {hold_area['either']:.1f} of {cell_area:.1f} um2"
                    " (HB* masters or instances named hold*)", hold, args.hold_limit, inclusive=False)
    if passed:
        return 0

    # A known miss stays open while its pending row lists it
    reason = listed(args.pending, args.key) if args.key else None
    if reason is not None:
        print(f"cell_mix: OPEN, listed in {args.pending} under {args.key}: {reason}")
        return 0
    return 1


if __name__ == "__main__":
    sys.exit(main())
