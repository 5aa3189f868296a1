#!/usr/bin/env python3
"""Placed-slack gate: a stage log's worst setup slack is met, or listed in signoff/pending."""
import argparse
import re
import sys


def listed(pending_file, key):
    """The reason of the pending row under this key, or None"""
    try:
        lines = open(pending_file).read().splitlines()
    except OSError:
        return None
    for line in lines:
        fields = line.split(None, 1)
        if fields and fields[0] == key:
            return fields[1] if len(fields) > 1 else ""
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="stage log with report_worst_slack -max")
    parser.add_argument("--key", required=True, help="own key of the pending row, e.g. kva_tile-placed-setup")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--hold", action="store_true",
                        help="judge the report's 'worst slack min' too; placement logs have no real hold before the tree")
    args = parser.parse_args()

    # Read the worst setup slack: the placement report's line, or the per-corner
    # figures that the later stages print; hold comes from the figures alone
    try:
        text = open(args.log).read()
    except OSError as error:
        print(f"check_slack: FAIL, cannot read {args.log}: {error}")
        return 1
    setup = re.findall(r"^worst slack max (\S+)", text, flags=re.M)
    setup += re.findall(r"^figures \S+ \w+: setup WNS (\S+) ps", text, flags=re.M)
    hold = re.findall(r"^figures \S+ \w+: setup WNS \S+ ps, TNS \S+ ps, hold worst (\S+) ps", text, flags=re.M)
    if args.hold:
        hold += re.findall(r"^worst slack min (\S+)", text, flags=re.M)
    if not setup:
        print(f"check_slack: FAIL, no setup slack line in {args.log}")
        return 1
    try:
        if re.search(r"^figures ", text, flags=re.M):
            slack = min(float(value) for value in setup[-2:])
            hold_slack = min(float(value) for value in hold[-2:]) if hold else None
        else:
            slack = float(setup[-1])
            hold_slack = float(hold[-1]) if hold else None
    except ValueError:
        print(f"check_slack: FAIL, unreadable slack in {args.log}: {setup[-2:]} {hold[-2:]}")
        return 1
    if hold_slack is not None:
        print(f"check_slack: {args.key} worst hold slack {hold_slack:.2f} ps")
        slack = min(slack, hold_slack)

    # Judge it
    print(f"check_slack: {args.key} worst slack {slack:.2f} ps from {args.log}")
    if slack >= 0:
        print("check_slack: PASS")
        return 0
    reason = listed(args.pending, args.key)
    if reason is not None:
        print(f"check_slack: OPEN, listed in {args.pending}: {reason}")
        return 0
    print(f"check_slack: FAIL, negative slack not listed under {args.key} in {args.pending}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
