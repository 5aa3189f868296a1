#!/usr/bin/env python3
"""Router marker gate: the routed layout's checker count is zero, or listed in signoff/pending."""
import argparse
import re
import sys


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="route stage log that ends with the router's own check")
    parser.add_argument("--key", required=True, help="own key of the pending row, e.g. kva_tile-router-markers")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    # Take the last count of the router's checker
    try:
        text = open(args.log).read()
    except OSError as error:
        print(f"check_route: FAIL, cannot read {args.log}: {error}")
        return 1
    counts = re.findall(r"check_drc: (\d+) violations", text)
    if not counts:
        print(f"check_route: FAIL, no checker count in {args.log}")
        return 1
    markers = int(counts[-1])
    print(f"check_route: {args.key} {markers} router markers in {args.log}")

    # Judge it
    if markers == 0:
        print("check_route: PASS")
        return 0
    reason = listed(args.pending, args.key)
    if reason is not None:
        print(f"check_route: OPEN, listed in {args.pending}: {reason}")
        return 0
    print(f"check_route: FAIL, router markers not listed under {args.key} in {args.pending}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
