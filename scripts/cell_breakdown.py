#!/usr/bin/env python3
"""Cell breakdown of a routed layout"""

import argparse
import collections
import re
import sys

VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
DRIVE = re.compile(r"x(p?\d+)")

# Instance names that the layout stages and the repair commands give, first match wins
NAME_RULES = [
    (r"^clock_(root|feed_|west_|east_)", "clock trunk"),
    (r"^clock_tap_", "clock taps"),
    (r"^clock_pad_", "clock pads"),
    (r"^clock_repeater", "clock repeaters"),
    (r"^clkbuf_leaf_", "clock leaf buffers"),
    (r"^clkbuf_", "clock tree buffers"),
    (r"^clkload", "clock dummy loads"),
    (r"^scan_en_(root|tree_)", "scan-enable tree"),
    (r"^test_mode_(root|line_)", "test-mode line"),
    (r"^scan_lockup_", "lockup latches"),
    (r"^(input|output)\d+$|^input_port_buffer", "port buffers"),
    (r"^hold\d+$", "hold cells"),
    (r"^(load_slew|max_cap|max_length|fanout|wire)\d+$", "slew and load repeaters"),
    (r"^(rebuffer|split)\d+$", "placement and setup buffers"),
    (r"^clone\d+$", "setup repair clones"),
    (r"^remap\d+$", "logic rebuilt by setup repair"),
]
NAME_RULES = [(re.compile(pattern), label) for pattern, label in NAME_RULES]

# Names that synthesis gives, for a run without its netlist
SYNTHESIZED_NAME = re.compile(r"^_\d+_$|\$_|\.")

CLASSES = [
    "tap and end cells",
    "port buffers",
    "clock trunk",
    "clock taps",
    "clock pads",
    "clock repeaters",
    "clock tree buffers",
    "clock leaf buffers",
    "clock dummy loads",
    "clock gates",
    "other clock net buffers",
    "scan-enable tree",
    "scan-enable repair buffers",
    "test-mode line",
    "hold cells",
    "slew and load repeaters",
    "placement and setup buffers",
    "setup repair clones",
    "logic rebuilt by setup repair",
    "tie cells",
    "lockup latches",
    "synthesized flops",
    "synthesized latches",
    "synthesized buffers",
    "synthesized logic",
    "other",
]

# Classes whose buffers are checked for back-to-back pairs
PAIR_CLASSES = {"slew and load repeaters", "placement and setup buffers", "synthesized buffers", "synthesized logic",
                "scan-enable repair buffers", "other clock net buffers", "other"}

# Classes that the repair commands name by their own prefixes, and which a net's function can claim
REPAIR_CLASSES = {"slew and load repeaters", "placement and setup buffers", "other"}


NO_FUNCTION_RULES = ["output drives nothing", "input undriven or open", "feeds only cells without function",
                     "flop feeds the scan chain alone"]


class BreakdownError(Exception):
    pass


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        in_properties = False
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS":
                    in_properties = True
                elif in_properties:
                    in_properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                elif words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": None, "width": None, "height": None, "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None and masters[name]["class"] is None:
                    masters[name]["class"] = " ".join(words[1:])
                elif words[0] == "SIZE":
                    masters[name]["width"] = float(words[1])
                    masters[name]["height"] = float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                elif pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin]["direction"] = words[1]
                elif pin and words[0] == "USE":
                    masters[name]["pins"][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
                    pin = None
    for name, master in masters.items():
        if master["class"] is None or master["width"] is None:
            raise BreakdownError(f"master {name} has no CLASS or SIZE in its LEF")
        for pin_name, pin in master["pins"].items():
            if pin["direction"] is None:
                raise BreakdownError(f"pin {pin_name} of master {name} has no DIRECTION in its LEF")
        master["area"] = master["width"] * master["height"]
        master["kind"] = master_kind(name, master)
        signal = {p: v for p, v in master["pins"].items() if v["use"] not in ("POWER", "GROUND")}
        master["inputs"] = [p for p, v in signal.items() if v["direction"] == "INPUT"]
        master["outputs"] = [p for p, v in signal.items() if v["direction"] == "OUTPUT"]
    return masters


def master_kind(name, master):
    kind = master["class"]
    if kind.startswith("BLOCK"):
        return "macro"
    if kind in ("CORE WELLTAP", "ENDCAP PRE", "ENDCAP POST") or name.startswith("TAPCELL"):
        return "tap"
    if kind == "CORE SPACER":
        return "fill"
    if kind in ("CORE TIEHIGH", "CORE TIELOW") or name.startswith("TIE"):
        return "tie"
    for prefix, function in (("ICG", "gate"), ("SDF", "flop"), ("DFF", "flop"), ("ASYNC_DFF", "flop"),
                             ("DLL", "latch"), ("DHL", "latch"), ("BUF", "buffer"), ("HB", "buffer"),
                             ("INV", "inverter")):
        if name.startswith(prefix):
            return function
    return "logic"


def section_lines(handle, first_line, path):
    section = first_line.split()[0]
    for line in handle:
        if line.startswith("END " + section) or line.strip() == "END " + section:
            return
        yield line
    raise BreakdownError(f"{path}: section {section} has no END")


def read_def(path, masters):
    design = None
    dbu = None
    cells = {}
    fill = collections.Counter()
    ports = {}
    nets = {}
    clock_nets = set()
    declared = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                dbu = int(words[3])
            elif words[0] == "COMPONENTS":
                declared["COMPONENTS"] = int(words[1])
                print(f"cell_breakdown: reading {declared['COMPONENTS']} components")
                listed = read_components(handle, line, path, masters, cells, fill)
                if listed != declared["COMPONENTS"]:
                    raise BreakdownError(f"{path} declares {declared['COMPONENTS']} components but lists {listed}")
            elif words[0] == "PINS":
                declared["PINS"] = int(words[1])
                read_pins(handle, line, path, ports)
                if len(ports) != declared["PINS"]:
                    raise BreakdownError(f"{path} declares {declared['PINS']} pins but lists {len(ports)}")
            elif words[0] == "NETS":
                declared["NETS"] = int(words[1])
                print(f"cell_breakdown: reading {declared['NETS']} nets")
                read_nets(handle, line, path, cells, nets, clock_nets)
                if len(nets) != declared["NETS"]:
                    raise BreakdownError(f"{path} declares {declared['NETS']} nets but lists {len(nets)}")
    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in declared:
            raise BreakdownError(f"{path} has no {section} section")
    if design is None or dbu is None:
        raise BreakdownError(f"{path} has no DESIGN or UNITS line")
    return design, dbu, cells, fill, ports, nets, clock_nets


def read_components(handle, first_line, path, masters, cells, fill):
    listed = 0
    statement = ""
    for line in section_lines(handle, first_line, path):
        statement += line
        if ";" not in line:
            continue
        words = statement.split()
        statement = ""
        if len(words) < 3 or words[0] != "-":
            raise BreakdownError(f"unparsed component in {path}: {' '.join(words)[:80]}")
        listed += 1
        name, master_name = words[1], words[2]
        master = masters.get(master_name)
        if master is None:
            raise BreakdownError(f"instance {name} has master {master_name}, which no LEF holds")
        if master["kind"] == "fill":
            fill[master_name] += 1
            continue
        x = y = None
        for status in ("PLACED", "FIXED", "COVER"):
            if status in words:
                at = words.index(status)
                x, y = int(words[at + 2]), int(words[at + 3])
        cells[name] = {"master": master_name, "x": x, "y": y, "pins": {}}
    if statement.strip():
        raise BreakdownError(f"unfinished component in {path}: {statement.strip()[:80]}")
    return listed


def read_pins(handle, first_line, path, ports):
    name = None
    for line in section_lines(handle, first_line, path):
        words = line.split()
        if words and words[0] == "-":
            name = words[1]
            ports[name] = {"net": None, "direction": None}
        if name is None:
            continue
        for index, word in enumerate(words[:-1]):
            if word == "NET":
                ports[name]["net"] = words[index + 1]
            elif word == "DIRECTION":
                ports[name]["direction"] = words[index + 1]


def read_nets(handle, first_line, path, cells, nets, clock_nets):
    name = None
    connecting = False
    for line in section_lines(handle, first_line, path):
        stripped = line.lstrip()
        if stripped.startswith("- "):
            words = stripped.split()
            name = words[1]
            nets[name] = {"pins": [], "ports": []}
            connecting = True
            words = words[2:]
        elif connecting:
            words = stripped.split()
        else:
            if stripped.startswith("+ USE CLOCK"):
                clock_nets.add(name)
            continue
        if "+ USE CLOCK" in line:
            clock_nets.add(name)
        index = 0
        while connecting and index < len(words):
            word = words[index]
            if word in ("+", ";"):
                connecting = False
            elif word == "(":
                if index + 3 >= len(words) or words[index + 3] != ")":
                    raise BreakdownError(f"unparsed connection of net {name} in {path}")
                owner, pin = words[index + 1], words[index + 2]
                if owner == "PIN":
                    nets[name]["ports"].append(pin)
                elif owner != "*":
                    cell = cells.get(owner)
                    if cell is None:
                        raise BreakdownError(f"net {name} reaches instance {owner}, which is no component")
                    nets[name]["pins"].append((owner, pin))
                    cell["pins"][pin] = name
                index += 3
            index += 1


def read_netlist(path):
    text = open(path).read()
    found = re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M)
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg"}
    cells = {name.lstrip("\\"): master for master, name in found if master not in keywords}
    if not cells:
        raise BreakdownError(f"{path}: no cell instances found")
    return cells


def plain(name):
    return name.replace("\\", "")


class Layout:
    def __init__(self, cells, ports, nets, masters, dbu):
        self.cells = cells
        self.dbu = dbu
        self.ports = ports
        self.nets = nets
        self.masters = masters
        self.driver_cache = {}
        self.load_cache = {}

    def master(self, name):
        return self.masters[self.cells[name]["master"]]

    def direction(self, name, pin):
        master = self.master(name)
        if pin not in master["pins"]:
            raise BreakdownError(f"instance {name} connects pin {pin}, which master {self.cells[name]['master']} lacks")
        return master["pins"][pin]["direction"]

    def drivers(self, net):
        if net in self.driver_cache:
            return self.driver_cache[net]
        found = [(cell, pin) for cell, pin in self.nets[net]["pins"] if self.direction(cell, pin) == "OUTPUT"]
        for port in self.nets[net]["ports"]:
            if self.ports.get(port, {}).get("direction") == "INPUT":
                found.append(("PIN", port))
        self.driver_cache[net] = found
        return found

    def loads(self, net):
        if net in self.load_cache:
            return self.load_cache[net]
        found = [(cell, pin) for cell, pin in self.nets[net]["pins"] if self.direction(cell, pin) != "OUTPUT"]
        for port in self.nets[net]["ports"]:
            if self.ports.get(port, {}).get("direction") != "INPUT":
                found.append(("PIN", port))
        self.load_cache[net] = found
        return found

    def is_repeater(self, name):
        master = self.master(name)
        return master["kind"] in ("buffer", "inverter") and len(master["inputs"]) == 1 and len(master["outputs"]) == 1

    def output_nets(self, name):
        pins = self.cells[name]["pins"]
        return [pins[pin] for pin in self.master(name)["outputs"] if pin in pins]

    def centre(self, name):
        cell = self.cells[name]
        master = self.master(name)
        if cell["x"] is None:
            return None
        return (cell["x"] / self.dbu + master["width"] / 2, cell["y"] / self.dbu + master["height"] / 2)


def clock_network(layout, clock_pins):
    """Buffers, inverters and clock gates that feed a clock pin, walked back from the pins"""
    found = set()
    queue = collections.deque()
    seen = set()
    for name, cell in layout.cells.items():
        for pin, net in cell["pins"].items():
            if pin in clock_pins and layout.direction(name, pin) == "INPUT":
                queue.append(net)
    while queue:
        net = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        for cell, pin in layout.drivers(net):
            if cell == "PIN":
                continue
            master = layout.master(cell)
            if master["kind"] == "gate" and "CLK" in layout.cells[cell]["pins"]:
                found.add(cell)
                queue.append(layout.cells[cell]["pins"]["CLK"])
            elif layout.is_repeater(cell):
                found.add(cell)
                source = layout.cells[cell]["pins"].get(master["inputs"][0])
                if source:
                    queue.append(source)
    return found, seen


def port_network(layout, port):
    """Buffers and inverters reached from a port through buffers and inverters alone"""
    if port not in layout.ports or layout.ports[port]["net"] is None:
        return set()
    found = set()
    queue = collections.deque([layout.ports[port]["net"]])
    seen = set()
    while queue:
        net = queue.popleft()
        if net in seen or net not in layout.nets:
            continue
        seen.add(net)
        for cell, pin in layout.loads(net):
            if cell != "PIN" and layout.is_repeater(cell):
                found.add(cell)
                queue.extend(layout.output_nets(cell))
    return found


def classify(layout, synthesized, networks):
    classes = {}
    moved = collections.Counter()
    for name, cell in layout.cells.items():
        master = layout.master(name)
        kind = master["kind"]
        label = None
        if kind == "macro":
            label = "macro"
        elif kind == "tap":
            label = "tap and end cells"
        elif kind == "tie":
            label = "tie cells"
        else:
            for pattern, rule_label in NAME_RULES:
                if pattern.search(name):
                    label = rule_label
                    break
        if label is None:
            if synthesized is not None:
                is_synthesized = plain(name) in synthesized
            else:
                is_synthesized = bool(SYNTHESIZED_NAME.search(name))
            if not is_synthesized:
                label = "other"
            elif kind == "gate":
                label = "clock gates"
            elif kind == "flop":
                label = "synthesized flops"
            elif kind == "latch":
                label = "synthesized latches"
            elif kind == "buffer":
                label = "synthesized buffers"
            else:
                label = "synthesized logic"

        # Let the net decide for buffers that repair or synthesis put on a clock or test net
        if layout.is_repeater(name) and (label in REPAIR_CLASSES or label == "synthesized buffers"):
            for network_label, members in networks:
                if name in members:
                    source = label if label == "synthesized buffers" else re.sub(r"\d+$", "", name)
                    moved[(source, network_label)] += 1
                    label = network_label
                    break
        classes[name] = label
    return classes, moved


PAIR_RULE = "repeater into a like repeater no larger, within {:g} um"


def is_delay_cell(layout, name):
    return layout.cells[name]["master"].startswith("HB")


def no_function(layout, classes, pair_distance, scan_pins):
    """Cells that serve no function, by rule"""
    flags = collections.defaultdict(set)
    loads_of = {}
    for name in layout.cells:
        if classes[name] in ("macro", "tap and end cells"):
            continue
        master = layout.master(name)
        outputs = layout.output_nets(name)
        loads = []
        for net in outputs:
            loads.extend(load for load in layout.loads(net) if load[0] != name)
        loads_of[name] = loads
        if master["outputs"] and not loads:
            flags["output drives nothing"].add(name)
        for pin in master["inputs"]:
            net = layout.cells[name]["pins"].get(pin)
            if net is None or not layout.drivers(net):
                flags["input undriven or open"].add(name)

        # Flops whose output reaches scan inputs alone
        if master["kind"] == "flop" and loads and all(
                (cell == "PIN" and pin.startswith("scan_out"))
                or (cell != "PIN" and (pin in scan_pins or classes[cell] == "lockup latches"))
                for cell, pin in loads):
            flags["flop feeds the scan chain alone"].add(name)

    # Cells whose every load is a cell without function
    dead = set(flags["output drives nothing"])
    changed = True
    while changed:
        changed = False
        for name, loads in loads_of.items():
            if name in dead or not loads:
                continue
            if all(cell != "PIN" and cell in dead for cell, _ in loads):
                dead.add(name)
                flags["feeds only cells without function"].add(name)
                changed = True

    # Back-to-back repeaters of one polarity with a single load between them, placed close
    for name, loads in loads_of.items():
        if classes[name] not in PAIR_CLASSES or not layout.is_repeater(name) or len(loads) != 1:
            continue
        cell, pin = loads[0]
        if cell == "PIN" or not layout.is_repeater(cell) or classes[cell] in ("hold cells", "port buffers"):
            continue
        first, second = layout.master(name), layout.master(cell)
        if cell not in loads_of or second["kind"] != first["kind"]:
            continue

        # Keep delay cells, which hold repair may have chosen for their delay, and pairs whose second
        # stage is larger, since the first then shields its driver from the larger input
        if is_delay_cell(layout, name) or second["area"] > first["area"]:
            continue
        here, there = layout.centre(name), layout.centre(cell)
        if here and there and abs(here[0] - there[0]) + abs(here[1] - there[1]) <= pair_distance:
            flags[PAIR_RULE.format(pair_distance)].add(name)
    return flags


def change_kind(before, after, masters):
    if before == after:
        return "unchanged"
    stem_before = VT_SUFFIX.sub("", before)
    stem_after = VT_SUFFIX.sub("", after)
    if stem_before == stem_after:
        return "threshold swap"
    scanned = "SI" in masters.get(after, {}).get("pins", {}) and "SI" not in masters.get(before, {}).get("pins", {})
    if scanned:
        drive_before = DRIVE.search(stem_before.split("_")[0])
        drive_after = DRIVE.search(stem_after.split("_")[0])
        if drive_before and drive_after and drive_before.group(1) == drive_after.group(1):
            return "scan swap"
        return "scan swap and resize"
    return "resize"


def synthesized_class(master):
    kind = master["kind"]
    return {"gate": "clock gates", "flop": "synthesized flops", "latch": "synthesized latches",
            "buffer": "synthesized buffers", "tie": "tie cells", "macro": "macro"}.get(kind, "synthesized logic")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, once each")
    parser.add_argument("--netlist", help="synthesized netlist, for the comparison and the cells changed in place")
    parser.add_argument("--clock-pins", default="CLK,clk", help="pin names that take a clock")
    parser.add_argument("--scan-enable", default="scan_en", help="scan enable port")
    parser.add_argument("--test-mode", default="test_mode", help="test mode port")
    parser.add_argument("--scan-pins", default="SI,scan_in", help="pin names and prefixes of scan inputs")
    parser.add_argument("--pair-distance", type=float, default=5.0, help="um between back-to-back repeaters")
    args = parser.parse_args()

    # Read the masters, the layout and the netlist
    try:
        masters = read_lef(args.lef)
        print(f"cell_breakdown: {len(masters)} masters from {len(args.lef)} LEF files")
        print(f"cell_breakdown: reading {args.def_file}")
        design, dbu, cells, fill, ports, nets, clock_nets = read_def(args.def_file, masters)
        print(f"cell_breakdown: {design}, {len(cells)} instances besides {sum(fill.values())} fill cells,"
              f" {len(ports)} ports, {len(nets)} nets")
        synthesized = None
        if args.netlist:
            synthesized = read_netlist(args.netlist)
            print(f"cell_breakdown: {len(synthesized)} instances in {args.netlist}")
            unknown = sorted({master for master in synthesized.values() if master not in masters})
            if unknown:
                raise BreakdownError(f"{args.netlist} uses masters that no LEF holds: {' '.join(unknown[:5])}")
    except (OSError, ValueError, IndexError, BreakdownError) as error:
        print(f"cell_breakdown: FAIL, {error}")
        return 1
    if not cells:
        print(f"cell_breakdown: FAIL, no cells in {args.def_file}")
        return 1

    # Trace the clock, scan enable and test mode nets
    layout = Layout(cells, ports, nets, masters, dbu)
    scan_pins = set(args.scan_pins.split(","))
    try:
        clock_cells, clock_net_set = clock_network(layout, set(args.clock_pins.split(",")))
        for port in (args.scan_enable, args.test_mode):
            if port not in ports:
                print(f"cell_breakdown: no port {port}, so no cells are sorted by its net")
        enable_cells = port_network(layout, args.scan_enable)
        test_cells = port_network(layout, args.test_mode)
        print(f"cell_breakdown: clock nets {len(clock_net_set)} ({len(clock_nets & clock_net_set)} of the"
              f" {len(clock_nets)} marked as clock), {len(clock_cells)} cells drive them")
        print(f"cell_breakdown: {len(enable_cells)} repeaters on {args.scan_enable},"
              f" {len(test_cells)} on {args.test_mode}")
        networks = [("other clock net buffers", clock_cells), ("scan-enable repair buffers", enable_cells),
                    ("test-mode line", test_cells)]
        classes, moved = classify(layout, synthesized, networks)
        for (source, label), number in sorted(moved.items()):
            print(f"cell_breakdown: {number} {source} cells go to {label} by their net")
        scan_match = {pin for name in cells for pin in cells[name]["pins"]
                      if plain(pin) in scan_pins or any(plain(pin).startswith(prefix + "[") for prefix in scan_pins)}
        flags = no_function(layout, classes, args.pair_distance, scan_match)
    except BreakdownError as error:
        print(f"cell_breakdown: FAIL, {error}")
        return 1

    # Sum each class
    count = collections.Counter()
    area = collections.Counter()
    used = collections.defaultdict(collections.Counter)
    useless = collections.defaultdict(set)
    for name, label in classes.items():
        master = layout.master(name)
        count[label] += 1
        area[label] += master["area"]
        used[label][cells[name]["master"]] += 1
    pairs = collections.Counter()
    for rule, names in flags.items():
        for name in names:
            if rule in NO_FUNCTION_RULES:
                useless[classes[name]].add(name)
            else:
                pairs[classes[name]] += 1

    synthesized_count = collections.Counter()
    synthesized_area = collections.Counter()
    if synthesized:
        for name, master_name in synthesized.items():
            label = synthesized_class(masters[master_name])
            synthesized_count[label] += 1
            synthesized_area[label] += masters[master_name]["area"]

    # Print the table
    standard = [label for label in CLASSES if label != "tap and end cells"]
    cell_total = sum(count[label] for label in standard)
    area_total = sum(area[label] for label in standard)
    print()
    header = f"{'class':32s} {'cells':>8s} {'area um2':>10s} {'share':>7s} {'unused':>7s} {'pairs':>6s}"
    if synthesized:
        header += f" {'synth':>8s} {'synth um2':>10s}"
    print(header)
    print("-" * len(header))
    for label in CLASSES + ["standard cells"]:
        if label == "standard cells":
            print("-" * len(header))
            number, size = cell_total, area_total
            unused = sum(len(useless[label]) for label in standard)
            paired = sum(pairs[label] for label in standard)
            before = sum(synthesized_count[label] for label in standard)
            before_area = sum(synthesized_area[label] for label in standard)
        elif count[label] == 0 and synthesized_count[label] == 0 and label != "other":
            continue
        else:
            number, size, unused, paired = count[label], area[label], len(useless[label]), pairs[label]
            before, before_area = synthesized_count[label], synthesized_area[label]
        share = f"{100.0 * size / area_total:6.1f}%" if label != "tap and end cells" and area_total else ""
        line = f"{label:32s} {number:8d} {size:10.1f} {share:>7s} {unused:7d} {paired:6d}"
        if synthesized:
            line += f" {before:8d} {before_area:10.1f}"
        print(line)
    fill_area = sum(masters[name]["area"] * number for name, number in fill.items())
    print(f"{'fill (apart)':32s} {sum(fill.values()):8d} {fill_area:10.1f}")
    print(f"{'macros (apart)':32s} {count['macro']:8d} {area['macro']:10.1f}")
    empty = [label for label in CLASSES if count[label] == 0 and synthesized_count[label] == 0 and label != "other"]
    if empty:
        print(f"no cells in: {', '.join(empty)}")

    # Masters of each class
    print()
    for label in CLASSES + ["macro"]:
        if not used[label]:
            continue
        listing = ", ".join(f"{name} {number}" for name, number in used[label].most_common())
        print(f"masters, {label}: {listing}")
    print(f"masters, fill: {', '.join(f'{name} {number}' for name, number in fill.most_common())}")

    # Cells without function, by rule and class
    print()
    for rule in NO_FUNCTION_RULES + [rule for rule in sorted(flags) if rule not in NO_FUNCTION_RULES]:
        if not flags[rule]:
            print(f"no function, {rule}: none")
            continue
        by_class = collections.Counter(classes[name] for name in flags[rule])
        listing = ", ".join(f"{label} {number}" for label, number in by_class.most_common())
        examples = " ".join(sorted(flags[rule])[:3])
        print(f"no function, {rule}: {len(flags[rule])} cells ({listing}), such as {examples}")

    # Synthesized cells changed in place
    if synthesized:
        print()
        changes = collections.Counter()
        change_area = collections.Counter()
        removed = collections.Counter()
        present = {plain(name): name for name in cells}
        for name, master_name in synthesized.items():
            if name not in present:
                removed[synthesized_class(masters[master_name])] += 1
                continue
            routed_master = cells[present[name]]["master"]
            kind = change_kind(master_name, routed_master, masters)
            changes[kind] += 1
            change_area[kind] += masters[routed_master]["area"] - masters[master_name]["area"]
        for kind in ("unchanged", "threshold swap", "scan swap", "scan swap and resize", "resize"):
            print(f"synthesized cells, {kind}: {changes[kind]}, area change {change_area[kind]:+.1f} um2")
        listing = ", ".join(f"{label} {number}" for label, number in removed.most_common())
        print(f"synthesized cells, removed: {sum(removed.values())} ({listing or 'none'})")

    # Delay masters outside the hold class
    delay = collections.Counter(label for name, label in classes.items()
                                if is_delay_cell(layout, name) and label != "hold cells")
    delay_area = sum(layout.master(name)["area"] for name, label in classes.items()
                     if is_delay_cell(layout, name) and label != "hold cells")
    listing = ", ".join(f"{label} {number}" for label, number in delay.most_common())
    print()
    print(f"delay masters outside the hold cells: {sum(delay.values())} cells, {delay_area:.1f} um2"
          f" ({listing or 'none'})")

    if count["other"]:
        print(f"cell_breakdown: {count['other']} cells fit no class, such as"
              f" {' '.join(sorted(name for name, label in classes.items() if label == 'other')[:5])}")
    print(f"cell_breakdown: {design}, {cell_total} standard cells, {area_total:.1f} um2,"
          f" {count['other']} unclassified")
    return 0


if __name__ == "__main__":
    sys.exit(main())
