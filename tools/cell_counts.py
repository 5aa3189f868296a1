#!/usr/bin/env python3
"""Cell counts of a synthesized netlist by class."""
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}

text = open(sys.argv[1]).read()
cells = collections.Counter(kind for kind, _ in INSTANCE.findall(text) if kind not in KEYWORDS)
if not cells:
    sys.exit(f"{sys.argv[1]}: no cell instances found")

classes = collections.Counter()
for kind, count in cells.items():
    if kind.startswith(("DFF", "SDF", "ASYNC_DFF", "DHL", "DLL")):
        classes["flops and latches"] += count
    elif kind.startswith("ICG"):
        classes["clock gates"] += count
    elif kind.startswith(("BUF", "HB")):
        classes["buffers"] += count
    elif kind.startswith("TIE"):
        classes["ties"] += count
    elif not kind.endswith(("_R", "_L", "_SL")):
        classes["macros and blocks: " + kind] += count
    else:
        classes["logic"] += count

standard = {k: v for k, v in cells.items() if k.endswith(("_R", "_L", "_SL"))}
total_standard = sum(standard.values())
by_vt = collections.Counter(k.rsplit("_", 1)[1] for k in standard for _ in range(standard[k]))

print(f"standard cells {total_standard}")
for name, count in sorted(classes.items()):
    print(f"  {name:28s} {count}")
for vt in ("L", "R", "SL"):
    share = 100.0 * by_vt[vt] / total_standard if total_standard else 0.0
    print(f"  Vt {vt:25s} {by_vt[vt]} ({share:.1f}%)")
