#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_floorplan.py : floorplan, pin, keep-out and scan chain checks
# -----------------------------------------------------------------------------
"""Holds the floorplan and placed DEFs and the layout settings to the plan.

Exits 1 on the first run with any failed item, 2 when an input cannot be read.
"""

import argparse
import glob
import os
import re
import sys

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------
KEEP_OUT = (110.0, 136.0, 130.0, 160.0)
KEEP_OUT_LAYERS = ("M1", "M2", "M3", "M4")
# Starting utilisation of 45%, with scan flops and taps, within two points
UTILISATION_RANGE = (43.0, 47.0)
MAX_CHAIN_LENGTH = 700
MIN_BANK_CHANNEL = 20.0
EAST_WIDTH = 140.0
TOP_ROUTING_LAYER = "M7"
SLVT_SHARE_LIMIT = 32.0

# Edge, layers and, for north and south, the span along the edge in um
PIN_SIDES = [
    (("miss_", "hit_", "hold_q_", "hold_a_"), "west", ("M4", "M6"), None),
    (("cmd_",), "north", ("M5", "M7"), (10.0, 115.0)),
    (("host_in_", "host_out_"), "south", ("M5", "M7"), (10.0, 115.0)),
    (("core_clk", "ref_clk", "core_rst_n", "ref_rst_n", "scan_"), "east", ("M4", "M6"), None),
]

SHADOW = "fakeram7_256x256"
STAMP = "fakeram_256x128"
KEY_FILE = "fakeregfile_64x64"

# DEF orientation of each macro from west to east in a row
ROW_PATTERN = [("shadow", "west", "FN"), ("stamp", "west", "N"),
               ("stamp", "east", "FN"), ("shadow", "east", "N")]
ROW_BANKS = {"north": {"west": 1, "east": 3}, "south": {"west": 0, "east": 2}}


class Report:
    def __init__(self, pending):
        self.failures = 0
        self.pending = pending
        self.listed = 0

    def item(self, passed, name, detail):
        # A miss listed in the pending file still prints FAIL, with its mark
        listed = not passed and name in self.pending
        print("%-4s %-28s %s%s" % ("ok" if passed else "FAIL", name, detail, " (pending)" if listed else ""))
        if listed:
            self.listed += 1
        elif not passed:
            self.failures += 1


def read_pending(path):
    keys = set()
    if not os.path.exists(path):
        return keys
    with open(path) as pending:
        for line in pending:
            words = line.split()
            if words and not words[0].startswith("#") and ":" not in words[0]:
                keys.add(words[0])
    return keys


# -----------------------------------------------------------------------------
# LEF: sizes and pin directions
# -----------------------------------------------------------------------------
def read_lefs(lef_dir):
    masters = {}
    for path in sorted(glob.glob(os.path.join(lef_dir, "*.lef"))):
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "pins": {}, "class": ""}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = words[1]
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------
def unescape(name):
    return name.replace("\\", "")


def statements(lines):
    """Yields whole statements (up to ';') of a DEF section."""
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


class Def:
    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.blockages = []
        self.special_shapes = []
        self.via_layers = {}
        with open(path) as handle:
            lines = handle.readlines()
        sections = {}
        index = 0
        while index < len(lines):
            words = lines[index].split()
            if words and words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS"):
                end = index + 1
                while not lines[end].startswith("END " + words[0]):
                    end += 1
                sections[words[0]] = lines[index + 1:end]
                index = end
            elif words and words[0] == "UNITS":
                self.units = float(words[3])
            elif words and words[0] == "DIEAREA":
                numbers = [float(w) for w in re.findall(r"-?\d+", lines[index])]
                self.die = [n / self.units for n in numbers[:4]]
            elif words and words[0] == "ROW":
                x, y = float(words[3]), float(words[4])
                count, step = int(words[7]), float(words[11])
                self.rows.append((x / self.units, y / self.units, (x + count * step) / self.units))
            index += 1
        self._components(sections.get("COMPONENTS", []))
        self._pins(sections.get("PINS", []))
        self._nets(sections.get("NETS", []))
        self._blockages(sections.get("BLOCKAGES", []))
        self._vias(sections.get("VIAS", []))
        self._special(sections.get("SPECIALNETS", []))

    def _components(self, lines):
        pattern = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
        for statement in statements(lines):
            match = pattern.search(statement)
            if match:
                name, master, _, x, y, orient = match.groups()
                self.components[unescape(name)] = (master, float(x) / self.units, float(y) / self.units, orient)
            else:
                words = statement.split()
                self.components[unescape(words[1])] = (words[2], None, None, None)

    def _pins(self, lines):
        for statement in statements(lines):
            name = unescape(statement.split()[1])
            layer = re.search(r"\+ LAYER (\S+)", statement)
            placed = re.search(r"\+ (?:PLACED|FIXED) \(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            net = re.search(r"\+ NET (\S+)", statement)
            self.pins[name] = {
                "layer": layer.group(1) if layer else None,
                "at": (float(placed.group(1)) / self.units, float(placed.group(2)) / self.units) if placed else None,
                "net": unescape(net.group(1)) if net else None,
            }

    def _nets(self, lines):
        for statement in statements(lines):
            name = unescape(statement.split()[1])
            pairs = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
            self.nets[name] = [(unescape(a), b) for a, b in pairs]

    def _blockages(self, lines):
        for statement in statements(lines):
            numbers = [float(n) / self.units for n in re.findall(r"-?\d+", statement.split("RECT", 1)[1])]
            layer = re.search(r"- LAYER (\S+)", statement)
            kind = "layer" if layer else ("soft" if "SOFT" in statement or "PARTIAL" in statement else "placement")
            self.blockages.append((kind, layer.group(1) if layer else None, numbers[:4]))

    def _vias(self, lines):
        for statement in statements(lines):
            layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", statement)
            if layers:
                self.via_layers[statement.split()[1]] = (layers.group(1), layers.group(2))

    def _special(self, lines):
        """Keeps wires and vias of the supply nets as (layer, box) in um."""
        for statement in statements(lines):
            for part in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
                words = part.split()
                if not words:
                    continue
                layer = words[0]
                width = float(words[1]) / self.units if len(words) > 1 and words[1].isdigit() else 0.0
                points = []
                for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part):
                    last = points[-1] if points else (0.0, 0.0)
                    points.append((last[0] if x == "*" else float(x) / self.units,
                                   last[1] if y == "*" else float(y) / self.units))
                if len(points) >= 2:
                    (x1, y1), (x2, y2) = points[0], points[1]
                    half = width / 2
                    self.special_shapes.append((layer, (min(x1, x2) - half, min(y1, y2) - half,
                                                        max(x1, x2) + half, max(y1, y2) + half)))
                via = re.search(r"\)\s+(\S+)\s*$", part.strip())
                if via and points and not via.group(1).startswith("+"):
                    for via_layer in self._layers_of_via(via.group(1)):
                        x, y = points[-1]
                        self.special_shapes.append((via_layer, (x, y, x, y)))

    def _layers_of_via(self, name):
        if name in self.via_layers:
            return self.via_layers[name]
        digits = re.match(r"VIA(\d)(\d)", name, re.IGNORECASE)
        if digits:
            return ("M" + digits.group(1), "M" + digits.group(2))
        return ()


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def covers(box, other):
    return box[0] <= other[0] and box[1] <= other[1] and box[2] >= other[2] and box[3] >= other[3]


def placed_box(component, masters):
    master, x, y, orient = component
    width, height = masters.get(master, {"size": (0.0, 0.0)})["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def core_box(design):
    return (min(r[0] for r in design.rows), min(r[1] for r in design.rows),
            max(r[2] for r in design.rows), max(r[1] for r in design.rows) + 0.27)


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
def check_settings(report, config_path):
    text = open(config_path).read()
    match = re.search(r"^\s*export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)", text, re.MULTILINE)
    value = match.group(1) if match else "unset"
    report.item(value == TOP_ROUTING_LAYER, "settings/max_routing_layer", value)


def check_utilisation(report, design, masters):
    core = core_box(design)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for component in design.components.values():
        width, height = masters.get(component[0], {"size": (0.0, 0.0)})["size"]
        used += width * height
    share = 100.0 * used / core_area
    low, high = UTILISATION_RANGE
    report.item(low <= share <= high, "floorplan/utilisation",
                "%.1f%% of %.0f um2 (target %.0f to %.0f%%)" % (share, core_area, low, high))


def check_keep_out(report, design, masters, stage):
    inside = [name for name, component in design.components.items()
              if component[1] is not None and overlaps(placed_box(component, masters), KEEP_OUT)]
    report.item(not inside, stage + "/keep_out_cells",
                "%d cells inside%s" % (len(inside), (", first " + inside[0]) if inside else ""))
    hard = [b for b in design.blockages if b[0] == "placement" and covers(b[2], KEEP_OUT)]
    report.item(bool(hard), stage + "/keep_out_blockage", "hard placement blockage over %s" % (KEEP_OUT,))
    for layer in KEEP_OUT_LAYERS:
        found = [b for b in design.blockages if b[0] == "layer" and b[1] == layer and covers(b[2], KEEP_OUT)]
        report.item(bool(found), stage + "/keep_out_" + layer, "routing obstruction")
    wires = [s for s in design.special_shapes if s[0] in KEEP_OUT_LAYERS and overlaps(s[1], KEEP_OUT)]
    report.item(not wires, stage + "/keep_out_supply", "%d supply shapes on M1 to M4 inside" % len(wires))


def check_pins(report, design):
    x1, y1, x2, y2 = design.die
    for prefixes, side, layers, span in PIN_SIDES:
        wrong = []
        count = 0
        for name, pin in design.pins.items():
            if not name.startswith(prefixes):
                continue
            count += 1
            x, y = pin["at"]
            edge = min((abs(x - x1), "west"), (abs(x - x2), "east"), (abs(y - y1), "south"), (abs(y - y2), "north"))[1]
            along_ok = span is None or span[0] <= x <= span[1]
            if edge != side or pin["layer"] not in layers or not along_ok:
                wrong.append("%s at (%.1f, %.1f) on %s" % (name, x, y, pin["layer"]))
        report.item(count > 0 and not wrong, "pins/" + side + "/" + prefixes[0].rstrip("_"),
                    "%d pins%s" % (count, (", first wrong " + wrong[0]) if wrong else ""))


def bank_of(name):
    match = re.search(r"g_bank\W*(\d)", name)
    return int(match.group(1)) if match else None


def check_macros(report, design, masters):
    core = core_box(design)
    macros = {name: c for name, c in design.components.items() if c[0] in (SHADOW, STAMP, KEY_FILE)}
    report.item(len(macros) == 12, "macros/count", "%d of 12" % len(macros))
    east_left = core[2] - EAST_WIDTH
    for row, banks in ROW_BANKS.items():
        members = []
        for name, component in macros.items():
            if component[0] == KEY_FILE:
                continue
            box = placed_box(component, masters)
            flush = abs(box[3] - core[3]) < 0.5 if row == "north" else abs(box[1] - core[1]) < 0.5
            if flush:
                members.append((box[0], name, component, box))
        members.sort()
        expected = [(SHADOW if kind == "shadow" else STAMP, banks[half], orient)
                    for kind, half, orient in ROW_PATTERN]
        found = [(c[0], bank_of(n), c[3]) for _, n, c, _ in members]
        report.item(found == expected, "macros/" + row + "_row",
                    "found %s" % ", ".join("%s bank %s %s" % f for f in found))
        if len(members) == 4:
            west_channel = members[1][3][0] - members[0][3][2]
            east_channel = members[3][3][0] - members[2][3][2]
            inside = members[0][3][0] >= east_left - 0.5 and members[3][3][2] <= core[2] + 0.5
            report.item(min(west_channel, east_channel) >= MIN_BANK_CHANNEL and inside,
                        "macros/" + row + "_channels",
                        "%.2f and %.2f um, east %.0f um of the core" % (west_channel, east_channel, EAST_WIDTH))
    keys = sorted((c[2], name, c) for name, c in macros.items() if c[0] == KEY_FILE)
    column = len(keys) == 4 and len({round(k[2][1], 3) for k in keys}) == 1 and all(k[2][3] == "FN" for k in keys)
    report.item(column, "macros/key_column",
                "x %s, orientations %s" % (sorted({round(k[2][1], 2) for k in keys}), [k[2][3] for k in keys]))


def check_chains(report, design, masters):
    driver_of = {}
    loads_of = {}
    for net, pins in design.nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                direction = "OUTPUT" if design.pins.get(pin, {}).get("net") == net and pin.startswith("scan_out") else "INPUT"
                if direction == "INPUT":
                    driver_of[net] = ("PIN", pin)
                continue
            master = design.components.get(inst, ("",))[0]
            direction = masters.get(master, {"pins": {}})["pins"].get(pin, "INPUT")
            if direction == "OUTPUT":
                driver_of[net] = (inst, pin)
            loads_of.setdefault(net, []).append((inst, pin))
    net_of = {}
    for net, pins in design.nets.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net

    def through_buffers(net):
        """The driver of a net, past buffers and inverters."""
        driver = driver_of.get(net)
        while driver and driver[0] != "PIN":
            master = design.components[driver[0]][0]
            if not re.match(r"(BUF|HB|INV)", master):
                break
            net = net_of.get((driver[0], "A"))
            driver = driver_of.get(net)
        return driver

    clock_memo = {}

    def clock_of(inst):
        net = net_of.get((inst, "CLK"))
        seen = 0
        while net is not None and seen < 64:
            if net in clock_memo:
                return clock_memo[net]
            driver = through_buffers(net)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1]
            if not design.components[driver[0]][0].startswith("ICG"):
                return None
            net = net_of.get((driver[0], "CLK"))
            seen += 1
        return None

    scan_flops = {name for name, c in design.components.items() if c[0].startswith("SDFH")}
    plain = [name for name, c in design.components.items()
             if re.match(r"(DFF|DHL|DLL)", c[0]) and not re.search(r"u_(core|ref)_reset", name)]
    report.item(not plain, "scan/full_scan",
                "%d scan flops, %d other registers outside the reset synchronisers" % (len(scan_flops), len(plain)))

    domain = {name: clock_of(name) for name in scan_flops}
    first_stage = set()
    for name in scan_flops:
        driver = through_buffers(net_of.get((name, "D")))
        if driver and driver[0] in domain and domain[driver[0]] != domain[name]:
            first_stage.add(name)

    chained = set()
    chain_ports = sorted((int(re.search(r"\[(\d+)\]", p).group(1)), p) for p in design.pins if p.startswith("scan_out["))
    lengths = []
    for index, port in chain_ports:
        net = design.pins[port]["net"]
        driver = through_buffers(net)
        members = []
        while driver and driver[0] != "PIN" and driver[0] in scan_flops and driver[0] not in chained:
            members.append(driver[0])
            chained.add(driver[0])
            driver = through_buffers(net_of.get((driver[0], "SI")))
        head = driver[1] if driver and driver[0] == "PIN" else None
        if not members:
            report.item(False, "scan/chain_%d" % index, "scan_out[%d] is driven by no chain" % index)
            continue
        domains = {domain[m] for m in members}
        ok = (len(members) <= MAX_CHAIN_LENGTH and len(domains) == 1 and None not in domains
              and head == "scan_in[%d]" % index and members[0] not in first_stage)
        lengths.append(len(members))
        report.item(ok, "scan/chain_%d" % index,
                    "%d flops, %s, from %s%s" % (len(members), "/".join(sorted(str(d) for d in domains)), head,
                                                 ", ends on a first stage" if members[0] in first_stage else ""))
    missing = scan_flops - chained
    report.item(not missing, "scan/all_chained",
                "%d of %d scan flops in %d chains, %d synchroniser first stages"
                % (len(chained), len(scan_flops), len(lengths), len(first_stage)))


def check_threshold_mix(report, design):
    cells = [c[0] for c in design.components.values() if re.search(r"_ASAP7_75t_(R|L|SL)$", c[0])
             and not c[0].startswith(("TAPCELL", "FILLER", "DECAP"))]
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    share = 100.0 * slvt / max(len(cells), 1)
    report.item(share <= SLVT_SHARE_LIMIT, "placed/slvt_share", "%.1f%% of %d cells" % (share, len(cells)))


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--placed-def", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--pending", default="signoff/pending",
                        help="listed misses, which print FAIL but do not fail the run")
    arguments = parser.parse_args()

    for path in (arguments.floorplan_def, arguments.placed_def, arguments.config):
        if not os.path.isfile(path):
            print("FAIL missing input %s" % path)
            return 2
    masters = read_lefs(arguments.lef_dir)
    if not masters:
        print("FAIL no LEF found in %s" % arguments.lef_dir)
        return 2

    report = Report(read_pending(arguments.pending))
    check_settings(report, arguments.config)

    floorplan = Def(arguments.floorplan_def)
    check_utilisation(report, floorplan, masters)
    check_keep_out(report, floorplan, masters, "floorplan")
    check_pins(report, floorplan)
    check_macros(report, floorplan, masters)

    placed = Def(arguments.placed_def)
    check_keep_out(report, placed, masters, "placed")
    check_macros(report, placed, masters)
    check_chains(report, placed, masters)
    check_threshold_mix(report, placed)

    print("%s: %d failed, %d pending" % ("FAIL" if report.failures else "PASS", report.failures, report.listed))
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
