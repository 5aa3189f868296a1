#!/usr/bin/env python3
"""Tile floorplan and scan check"""

import argparse
import re
import sys
from collections import defaultdict

DEF_ORIENT = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}
SIGNAL_PIN_LAYERS = ("M5", "M3")
PASS_THROUGH = ("BUF", "HB", "INV", "CKINV")


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            value = match.group(2)
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1]
            settings[match.group(1)] = value
    return settings


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0), "inputs": [], "outputs": []}
            elif name and words[0] == "CLASS" and not masters[name]["class"]:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                kind = "inputs" if words[1] == "INPUT" else "outputs" if words[1] == "OUTPUT" else None
                if kind:
                    masters[name][kind].append(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "blockages": [], "special_layers": set()}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, _, count_x, count_y, step_x, step_y = match.groups()
        design["rows"].append((float(x) / units, float(y) / units,
                               int(count_x) * float(step_x) / units, int(count_y), float(step_y) / units))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        design["components"][match.group(1)] = {
            "master": match.group(2),
            "placed": placed is not None,
            "x": float(placed.group(2)) / units if placed else None,
            "y": float(placed.group(3)) / units if placed else None,
            "orient": placed.group(4) if placed else None,
        }

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";\n"):
        match = re.search(r"-\s+(\S+)\s+\+ NET (\S+)", entry)
        if not match:
            continue
        use = re.search(r"\+ USE (\w+)", entry)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        pin = {"use": use.group(1) if use else "SIGNAL", "layer": None}
        if layer and placed:
            x0, y0, x1, y1 = (float(v) / units for v in layer.groups()[1:])
            px, py = float(placed.group(2)) / units, float(placed.group(3)) / units
            # Orientation N only: pins of this flow are never turned
            pin.update(layer=layer.group(1), box=(px + x0, py + y0, px + x1, py + y1), orient=placed.group(4))
        design["pins"][match.group(1)] = pin

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in re.split(r";\s*\n", section):
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
        design["nets"][match.group(1)] = terms

    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if special:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW|FIXED)\s+(M\d+)", special.group(1)))
    blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if blockages:
        for entry in blockages.group(1).split(";"):
            rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
            if "PLACEMENT" in entry and rect:
                design["blockages"].append(([float(v) / units for v in rect.groups()], "SOFT" in entry))
    return design


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}", flush=True)
        if not passed:
            self.failures += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--below", type=float, default=5.0,
                        help="points of utilization left for tree, hold and repair buffers")
    parser.add_argument("--above", type=float, default=3.0)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    masters = read_lef(args.lef)
    print(f"Reading {args.def_path}", flush=True)
    design = read_def(args.def_path)
    report = Report()
    components = design["components"]

    # Core from the rows
    rows = design["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] for r in rows), max(r[1] + r[3] * r[4] for r in rows))
    die = design["die"]

    # Sort instances
    macros = {}
    cell_area = 0.0
    unknown = set()
    for name, comp in components.items():
        master = masters.get(comp["master"])
        if master is None:
            unknown.add(comp["master"])
            continue
        width, height = master["size"]
        if master["class"].startswith("BLOCK"):
            macros[name] = comp
        elif not re.match(r"(FILLER|DECAP)", comp["master"]):
            cell_area += width * height
    report.check("cell views", not unknown, f"{len(unknown)} masters without LEF {sorted(unknown)[:5]}")

    # Utilization, both ways
    sram = masters[settings["sram_master"]]["size"]
    macro_area = len(macros) * sram[0] * sram[1]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    plan = 100 * cell_area / (core_area - macro_area)
    with_macros = 100 * (cell_area + macro_area) / core_area
    target = 100 * float(settings["target_utilization"])
    print(f"      cells {cell_area:.1f} um2, macros {macro_area:.1f} um2, core {core_area:.1f} um2")
    print(f"      utilization with macros counted as used: {with_macros:.1f} %")
    report.check("utilization", target - args.below <= plan <= target + args.above,
                 f"{plan:.1f} % of the core less macros, target {target:.0f} % "
                 f"(-{args.below:g}/+{args.above:g} points)")

    # Outline
    width, height = die[2] - die[0], die[3] - die[1]
    report.check("outline", abs(width / height - 2.0) < 1e-3, f"{width:.3f} x {height:.3f} um, ratio {width / height:.4f}")

    # Pins
    wrong_side = []
    wrong_layer = []
    unplaced = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["layer"] is None:
            unplaced.append(name)
            continue
        if abs(pin["box"][3] - die[3]) > 1e-3:
            wrong_side.append(name)
        if pin["layer"] not in SIGNAL_PIN_LAYERS:
            wrong_layer.append(name)
    signal_pins = sum(1 for p in design["pins"].values() if p["use"] not in ("POWER", "GROUND"))
    report.check("pin side", not wrong_side and not unplaced,
                 f"{signal_pins} signal pins, {len(wrong_side)} off the north edge {wrong_side[:3]}, "
                 f"{len(unplaced)} unplaced")
    report.check("pin layers", not wrong_layer, f"{len(wrong_layer)} not on {'/'.join(SIGNAL_PIN_LAYERS)} {wrong_layer[:3]}")

    # Macros: facing pairs, flush with the south edge, groups at the short edges
    key = sorted((n for n in macros if re.search(settings["key_pattern"], n)), key=lambda n: macros[n]["x"])
    value = sorted((n for n in macros if re.search(settings["value_pattern"], n)), key=lambda n: macros[n]["x"])
    report.check("macro count", len(key) == 4 and len(value) == 4 and len(macros) == 8,
                 f"{len(key)} key, {len(value)} value, {len(macros)} macros")
    site = 0.054
    for label, group, edge in (("key", key, "west"), ("value", value, "east")):
        if len(group) != 4:
            continue
        orients = [DEF_ORIENT.get(macros[n]["orient"], macros[n]["orient"]) for n in group]
        xs = [macros[n]["x"] for n in group]
        pairs_face = orients == ["MY", "R0", "MY", "R0"]
        channels = [xs[1] - (xs[0] + sram[0]), xs[3] - (xs[2] + sram[0])]
        backs = xs[2] - (xs[1] + sram[0])
        report.check(f"{label} macro orientation", pairs_face and min(channels) > 2 * float(settings["macro_halo"]),
                     f"{' '.join(orients)}, pin channels {channels[0]:.2f} and {channels[1]:.2f} um, backs {backs:.3f} um apart")
        if edge == "west":
            flush = abs(xs[0] - core[0]) < site
        else:
            flush = abs(xs[3] + sram[0] - core[2]) < site
        report.check(f"{label} macros at {edge} edge", flush and all(x < width / 2 if edge == "west" else x > width / 2 for x in xs),
                     f"x from {xs[0]:.3f} to {xs[3] + sram[0]:.3f} um, core {core[0]:.3f} to {core[2]:.3f}")
    inside = all(core[0] - 1e-3 <= m["x"] and m["x"] + sram[0] <= core[2] + 1e-3 and
                 core[1] - 1e-3 <= m["y"] and m["y"] + sram[1] <= core[3] + 1e-3 for m in macros.values())
    south = all(abs(m["y"] - core[1]) < 1e-3 for m in macros.values())
    report.check("macros inside and flush south", inside and south,
                 f"south edges at {sorted({round(m['y'], 3) for m in macros.values()})}, core south {core[1]:.3f}")

    # Keep-outs: no cell in a macro halo, a hold band beside every pin edge
    halo = float(settings["macro_halo"])
    intruders = []
    for name, comp in components.items():
        master = masters.get(comp["master"])
        if master is None or name in macros or not comp["placed"]:
            continue
        x0, y0 = comp["x"], comp["y"]
        x1, y1 = x0 + master["size"][0], y0 + master["size"][1]
        for m in macros.values():
            if x1 > m["x"] - halo + 1e-3 and x0 < m["x"] + sram[0] + halo - 1e-3 and \
                    y1 > m["y"] - halo + 1e-3 and y0 < m["y"] + sram[1] + halo - 1e-3:
                intruders.append(name)
                break
    bands = 0
    for m in macros.values():
        pin_x = m["x"] + sram[0] if DEF_ORIENT.get(m["orient"]) == "MY" else m["x"]
        bands += any(soft and (abs(r[0] - pin_x) <= halo + 1e-3 or abs(r[2] - pin_x) <= halo + 1e-3)
                     for r, soft in design["blockages"])
    report.check("keep-outs", not intruders and bands == len(macros),
                 f"{len(intruders)} cells inside a {halo} um macro halo {intruders[:3]}, "
                 f"hold bands at {bands} of {len(macros)} pin edges")

    # Routing layers
    top = settings.get("max_routing_layer")
    bottom = settings.get("min_routing_layer")
    high = sorted(l for l in design["special_layers"] if int(l[1:]) > 6)
    # Signal wires start at M2 (M1 holds the rails and the cells' pins), or at M1; the
    # tile's stack ends at M6 in either case
    report.check("routing layers", bottom in ("M1", "M2") and top == "M6" and not high
                 and "M1" in design["special_layers"],
                 f"settings {bottom}..{top}, supply wires on {sorted(design['special_layers'])}")

    # Scan chains: trace from each scan_in through buffers to scan_out
    loads = defaultdict(list)
    net_of = {}
    pin_net = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            if inst == "PIN":
                pin_net[pin] = net
            else:
                net_of[(inst, pin)] = net
                loads[net].append((inst, pin))
    scan_flops = {n for n, c in components.items() if c["master"].startswith("SDF")}

    def follow(net, seen_buffers=0):
        """SI pins and scan_out pins reached from a net through pass-through cells"""
        found = []
        for inst, pin in loads.get(net, []):
            master_name = components[inst]["master"] if inst in components else ""
            if pin == "SI" and inst in scan_flops:
                found.append(("flop", inst))
            elif master_name.startswith(PASS_THROUGH) and seen_buffers < 20:
                master = masters.get(master_name)
                if master and pin in master["inputs"] and master["outputs"]:
                    out = net_of.get((inst, master["outputs"][0]))
                    if out:
                        found.extend(follow(out, seen_buffers + 1))
        for pin_name, pnet in pin_net.items():
            if pnet == net and pin_name.startswith("scan_out"):
                found.append(("port", pin_name))
        return found

    expected = int(settings["scan_chains"])
    visited = defaultdict(int)
    lengths = []
    broken = []
    sync_ends = []
    for chain in range(expected):
        start = pin_net.get(f"scan_in[{chain}]")
        if start is None:
            broken.append(f"scan_in[{chain}] unconnected")
            continue
        net = start
        length = 0
        last = None
        while True:
            reached = follow(net)
            flops = [name for kind, name in reached if kind == "flop"]
            ports = [name for kind, name in reached if kind == "port"]
            if len(flops) > 1:
                broken.append(f"chain {chain} forks at {net}")
                break
            if flops:
                flop = flops[0]
                visited[flop] += 1
                if visited[flop] > 1 or length > len(scan_flops):
                    broken.append(f"chain {chain} loops at {flop}")
                    break
                length += 1
                last = flop
                net = net_of.get((flop, "QN"))
                if net is None:
                    broken.append(f"chain {chain} stops at {flop}")
                    break
                continue
            if ports != [f"scan_out[{chain}]"]:
                broken.append(f"chain {chain} ends at {ports or 'nothing'}")
            break
        if last and re.search(r"sync.*stage1", last):
            sync_ends.append(last)
        lengths.append(length)
    missed = len(scan_flops - set(visited))
    twice = sum(1 for v in visited.values() if v > 1)
    report.check("scan chains", not broken and len(lengths) == expected and not missed and not twice,
                 f"{len(lengths)} of {expected} traced, {len(scan_flops)} scan flops, {missed} on no chain, "
                 f"{twice} on two {broken[:3]}")
    if lengths:
        report.check("scan balance", max(lengths) - min(lengths) <= 1,
                     f"lengths {min(lengths)} to {max(lengths)}")
    report.check("scan chain ends", not sync_ends, f"{len(sync_ends)} end on a synchronizer's first stage")
    plain = [n for n, c in components.items() if re.match(r"DFF|DHL|DLL", c["master"])]
    report.check("scan swap", not plain, f"{len(plain)} flops without scan {plain[:3]}")

    print(f"{report.failures} check(s) failed" if report.failures else "All floorplan checks passed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
