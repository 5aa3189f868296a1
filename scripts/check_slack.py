#!/usr/bin/env python3
"""Slack gate against the pending list"""
import argparse
import math
import re
import sys

# A pending row names each miss it lists as KIND/[MODE/]CORNER FIGURE ps, for example
# setup/SS -8.1 ps or hold/func/FF -3.9 ps. A miss named without a mode is covered in every mode.
NAMED_MISS = re.compile(r"\b(setup|hold)/(?:(\w+)/)?(SS|FF) (-\d+(?:\.\d+)?) ps\b")

# Let a miss exceed its row's figure by 0.5 ps, because the rows and the flow's
# figures lines round to 0.1 ps and flat timing prints 0.01 ps.
TOLERANCE_PS = 0.5

CORNERS = {"slow": "SS", "fast": "FF"}
FIGURES = re.compile(r"^figures \S+ (slow|fast): (.*)$", flags=re.M)
FIGURE_FIELDS = re.compile(r"setup WNS (\S+) ps, TNS \S+ ps, hold worst (\S+) ps")
TIMING_RUN = re.compile(r"^flat: (\w+) (slow|fast)\s*$", flags=re.M)


class Unreadable(Exception):
    pass


def number(text, what):
    try:
        value = float(text)
    except ValueError:
        raise Unreadable(f"{what} reads '{text}'")
    if not math.isfinite(value):
        raise Unreadable(f"{what} reads '{text}'")
    return value


def log_slacks(text, hold):
    """(kind, mode, corner, slack in ps) of each figure of the log"""
    # Take the last figures line of each corner, where the flow printed them
    figures = dict(FIGURES.findall(text))
    if figures:
        slacks = []
        for corner in CORNERS:
            if corner not in figures:
                raise Unreadable(f"no figures line of the {corner} corner")
            fields = FIGURE_FIELDS.match(figures[corner])
            if not fields:
                raise Unreadable(f"figures line of the {corner} corner not understood: {figures[corner]}")
            slacks.append(("setup", None, CORNERS[corner], number(fields[1], f"setup WNS at {corner}")))
            slacks.append(("hold", None, CORNERS[corner], number(fields[2], f"hold worst at {corner}")))
        return slacks

    # Otherwise take static timing's worst slack lines, of one mode and corner
    runs = TIMING_RUN.findall(text)
    mode, corner = (runs[-1][0], CORNERS[runs[-1][1]]) if runs else (None, None)
    kinds = [("setup", "max")] + ([("hold", "min")] if hold else [])
    slacks = []
    for kind, min_max in kinds:
        values = re.findall(rf"^worst slack {min_max} (\S+)", text, flags=re.M)
        if not values:
            raise Unreadable(f"no 'worst slack {min_max}' line")
        slacks.append((kind, mode, corner, number(values[-1], f"worst slack {min_max}")))
    return slacks


def named_misses(pending_file, key):
    """(kind, mode, corner, figure) of each miss named by the rows under this key"""
    named = []
    for line in open(pending_file).read().splitlines():
        fields = line.split(None, 1)
        if len(fields) == 2 and fields[0] == key:
            for kind, mode, corner, figure in NAMED_MISS.findall(fields[1]):
                named.append((kind, mode or None, corner, float(figure)))
    return named


def label(kind, mode, corner):
    return " ".join(part for part in (kind, mode, corner) if part)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="stage log with figures lines, or a static timing log")
    parser.add_argument("--key", required=True, help="own key of the pending row, e.g. kva_engine-routed")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--hold", action="store_true",
                        help="judge the 'worst slack min' line too; placement logs have no real hold before the tree")
    args = parser.parse_args()

    # Read the slacks
    try:
        text = open(args.log).read()
        slacks = log_slacks(text, args.hold)
    except OSError as error:
        print(f"check_slack: FAIL, cannot read {args.log}: {error}")
        return 1
    except Unreadable as error:
        print(f"check_slack: FAIL, cannot read the slack in {args.log}: {error}")
        return 1
    shown = ", ".join(f"{label(kind, mode, corner)} {slack:g} ps" for kind, mode, corner, slack in slacks)
    print(f"check_slack: {args.key} from {args.log}: {shown}")
    misses = [slack for slack in slacks if slack[3] < 0]
    if not misses:
        print("check_slack: PASS")
        return 0

    # Hold each miss to the figure its row names at its kind, corner and mode
    try:
        named = named_misses(args.pending, args.key)
    except OSError as error:
        print(f"check_slack: FAIL, cannot read {args.pending}: {error}")
        return 1
    failed = 0
    for kind, mode, corner, slack in misses:
        figures = [figure for named_kind, named_mode, named_corner, figure in named
                   if named_kind == kind and named_corner == corner and named_mode in (None, mode)]
        if not figures:
            print(f"check_slack: FAIL {label(kind, mode, corner)} {slack:g} ps, no row under {args.key} names it")
            failed += 1
        elif slack < min(figures) - TOLERANCE_PS:
            print(f"check_slack: FAIL {label(kind, mode, corner)} {slack:g} ps, beyond the {min(figures):g} ps"
                  f" named under {args.key} (tolerance {TOLERANCE_PS:g} ps)")
            failed += 1
        else:
            print(f"check_slack: OPEN {label(kind, mode, corner)} {slack:g} ps, within the {min(figures):g} ps"
                  f" named under {args.key}")
    if failed:
        print(f"check_slack: FAIL, {failed} of {len(misses)} misses not covered in {args.pending}")
        return 1
    print(f"check_slack: OPEN, every miss is named in {args.pending}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
