#!/usr/bin/env python3
"""Copy a flat netlist without the named output ports, for the equivalence check."""
import re
import sys

names = sys.argv[1:]
text = sys.stdin.read()
for name in names:
    if not re.search(r"\b" + name + r"\b", text):
        sys.exit(f"strip_ports: the netlist has no port {name}")
    # Drop the port from the header and its declaration
    text = re.sub(r"(\(|,)\s*" + name + r"\s*(?=[,)])", lambda m: m.group(1) if m.group(1) == "(" else "", text, count=1)
    text = re.sub(r"^\s*output\s*(\[[^\]]*\])?\s*" + name + r"\s*;\n", "", text, flags=re.M)
    # Leave the pins that drove it open
    text = re.sub(r"\.(\w+)\(" + name + r"(\[\d+\])?\)", r".\1()", text)
    if re.search(r"\b" + name + r"\b", text):
        sys.exit(f"strip_ports: {name} is still used in the netlist")
sys.stdout.write(text)
