#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# layout_checks.py : SLVT share, outline, keep-out and clock tree
# -----------------------------------------------------------------------------
"""Checks a layout DEF against the targets that sign-off does not measure.

Prints one PASS or FAIL line a check and exits 1 when any check fails.
"""

import argparse
import glob
import os
import re
import subprocess
import sys
import time

# =============================================================================
# Targets of the specification
# =============================================================================
SLVT_LIMIT_PCT = 32.0
ASPECT_RATIO = 1.2
ASPECT_TOLERANCE = 0.01
START_UTILISATION_PCT = (43.0, 47.0)
KEEP_OUT_SIZE = (20.0, 24.0)
KEEP_OUT_LAYERS = ("M1", "M2", "M3", "M4")
DEFAULT_KEEP_OUT = (110.0, 136.0, 130.0, 160.0)

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")
MACROS = ("fakeram7_256x256", "fakeram_256x128", "fakeregfile_64x64")

failures = 0
passes = 0


def result(passed, name, detail):
    global failures, passes
    if passed:
        passes += 1
    else:
        failures += 1
    print("%-4s  %-16s %s" % ("PASS" if passed else "FAIL", name, detail))


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


# =============================================================================
# LEF: sizes, classes, wire widths and vias
# =============================================================================
def read_lefs(paths):
    masters = {}
    widths = {}
    vias = {}
    sites = {}
    for path in paths:
        with open(path) as lef:
            section = None
            name = None
            layer = None
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                keyword = words[0]
                if keyword == "MACRO":
                    section, name = "macro", words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": ""}
                elif keyword == "LAYER" and section is None and len(words) == 2:
                    section, name = "layer", words[1]
                elif keyword == "SITE" and section is None:
                    section, name = "site", words[1]
                elif section == "site" and keyword == "SIZE":
                    sites[name] = (float(words[1]), float(words[3]))
                elif keyword == "VIA" and len(words) >= 2 and section is None:
                    section, name = "via", words[1]
                    vias[name] = {"layers": set(), "box": None}
                elif keyword == "END" and len(words) == 2 and words[1] == name:
                    section, name = None, None
                elif section == "macro" and keyword == "CLASS" and not masters[name]["class"]:
                    masters[name]["class"] = " ".join(words[1:])
                elif section == "macro" and keyword == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif section == "layer" and keyword == "WIDTH" and name not in widths:
                    widths[name] = float(words[1])
                elif section == "via" and keyword == "LAYER":
                    layer = words[1]
                    vias[name]["layers"].add(layer)
                elif section == "via" and keyword == "RECT":
                    add_via_rect(vias[name], [float(word) for word in words[1:5]])
    return {"masters": masters, "widths": widths, "vias": vias, "sites": sites}


def add_via_rect(via, rect):
    box = via["box"]
    if box is None:
        via["box"] = rect
    else:
        via["box"] = [min(box[0], rect[0]), min(box[1], rect[1]),
                      max(box[2], rect[2]), max(box[3], rect[3])]


def default_lefs():
    paths = [os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")]
    paths += sorted(glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    paths += [os.path.join(PLATFORM, "lef", name + ".lef") for name in MACROS]
    return paths


def default_libs():
    paths = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
            paths += sorted(glob.glob(os.path.join(PLATFORM, "lib", "NLDM",
                                                   "asap7sc7p5t_%s_%s_SS_nldm_*.lib*" % (group, vt))))
    paths += [os.path.join(PLATFORM, "lib", "NLDM", name + ".lib") for name in MACROS]
    return paths


# =============================================================================
# DEF: outline, rows, components, blockages and routing
# =============================================================================
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")

# Keywords of a routing statement and the number of words that follow each
SKIPPED = {"+": 0, "SHAPE": 1, "MASK": 1, "STYLE": 1, "TAPER": 0, "TAPERRULE": 1, "USE": 1,
           "SOURCE": 1, "WEIGHT": 1, "PROPERTY": 2, "FIXEDBUMP": 0, "NONDEFAULTRULE": 1,
           "VOLTAGE": 1, "ORIGINAL": 1, "PATTERN": 1, "ESTCAP": 1, "SHIELDNET": 1}
WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")


class Design:
    def __init__(self, library, keep_out):
        self.library = library
        self.given_keep_out = keep_out
        self.keep_out = None
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = []
        self.placement_blockages = []
        self.vias = {}
        self.wires = 0
        self.vias_read = 0
        self.inside = []

    def keep_out_box(self):
        if self.keep_out is None:
            self.keep_out = find_keep_out(self, self.given_keep_out) or DEFAULT_KEEP_OUT
        return self.keep_out


def numbers_in(words, units):
    return [float(word) / units for word in words if re.match(r"^-?\d+$", word)]


def read_def(path, library, keep_out=None):
    design = Design(library, keep_out)
    section = None
    statement = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None:
                keyword = words[0]
                if keyword == "UNITS":
                    design.units = float(words[3])
                elif keyword == "DIEAREA":
                    numbers = numbers_in(words, design.units)
                    design.die = (min(numbers[0::2]), min(numbers[1::2]),
                                  max(numbers[0::2]), max(numbers[1::2]))
                elif keyword == "ROW":
                    design.rows.append(row_box(words, design.units, library))
                elif keyword in ("COMPONENTS", "BLOCKAGES", "VIAS", "NETS", "SPECIALNETS"):
                    section = keyword
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement += words
            if statement[-1] != ";":
                continue
            if section == "COMPONENTS":
                design.components.append(component(statement, design.units))
            elif section == "BLOCKAGES":
                if len(statement) > 1 and statement[1] == "PLACEMENT":
                    design.placement_blockages.append(tuple(numbers_in(statement, design.units)[:4]))
            elif section == "VIAS":
                def_via(design, statement)
            else:
                routing(design, statement, section == "SPECIALNETS")
            statement = []
    return design


def row_box(words, units, library):
    # ROW name site x y orient [DO nx BY ny [STEP sx sy]]
    site_width, site_height = library["sites"].get(words[2], (0.054, 0.27))
    x = float(words[3]) / units
    y = float(words[4]) / units
    count_x = int(words[7]) if "DO" in words else 1
    count_y = int(words[9]) if "DO" in words else 1
    step_x = float(words[11]) / units if "STEP" in words else site_width
    step_y = float(words[12]) / units if "STEP" in words else site_height
    width = step_x * (count_x - 1) + site_width
    height = step_y * (count_y - 1) + site_height
    return (x, y, x + width, y + height)


def component(words, units):
    name, master = words[1], words[2]
    location = None
    orientation = "N"
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            location = (float(words[index + 2]) / units, float(words[index + 3]) / units)
            orientation = words[index + 5]
    return name, master, location, orientation


def def_via(design, words):
    via = {"layers": set(), "box": None}
    units = design.units
    for index, word in enumerate(words):
        if word == "+" and words[index + 1] == "LAYERS":
            via["layers"].update(words[index + 2:index + 5])
        elif word == "RECT" and words[index - 1] == "+":
            via["layers"].add(words[index + 1])
            add_via_rect(via, numbers_in(words[index + 2:index + 10], units)[:4])
    # A generated via's metal extends beyond its cut: taken as the cut array
    # with both enclosures when the rule gives them
    if via["box"] is None and "CUTSIZE" in words:
        index = words.index("CUTSIZE")
        cut = (float(words[index + 1]) / units, float(words[index + 2]) / units)
        rows, columns = 1, 1
        spacing = (0.0, 0.0)
        enclosure = [0.0, 0.0, 0.0, 0.0]
        if "ROWCOL" in words:
            position = words.index("ROWCOL")
            rows, columns = int(words[position + 1]), int(words[position + 2])
        if "CUTSPACING" in words:
            position = words.index("CUTSPACING")
            spacing = (float(words[position + 1]) / units, float(words[position + 2]) / units)
        if "ENCLOSURE" in words:
            position = words.index("ENCLOSURE")
            enclosure = [float(value) / units for value in words[position + 1:position + 5]]
        half_x = (columns * cut[0] + (columns - 1) * spacing[0]) / 2 + max(enclosure[0], enclosure[2])
        half_y = (rows * cut[1] + (rows - 1) * spacing[1]) / 2 + max(enclosure[1], enclosure[3])
        via["box"] = [-half_x, -half_y, half_x, half_y]
    design.vias[words[1]] = via


def via_layers(design, name):
    via = design.vias.get(name) or design.library["vias"].get(name)
    if via is not None:
        return via["layers"], via["box"]
    match = re.match(r"^VIA(\d)(\d)", name)
    if match:
        return {"M" + match.group(1), "M" + match.group(2)}, None
    return None, None


# Every wire, patch and via on M1 to M4 is held against the keep-out as it is
# read, so that a routed DEF is never kept in memory
def shape_inside(design, layer, box, net, special):
    if layer in KEEP_OUT_LAYERS and overlaps(box, design.keep_out_box()):
        design.inside.append((layer, net, special))


def routing(design, words, special):
    net = words[1]
    units = design.units
    widths = design.library["widths"]
    layer = None
    width = None
    last = None
    index = 2
    while index < len(words) and not (words[index] in WIRING and words[index - 1] == "+"):
        index += 1
    while index < len(words):
        word = words[index]
        if word in WIRING or word == "NEW":
            layer = words[index + 1]
            width = widths.get(layer, 0.0)
            last = None
            index += 2
            if special and re.match(r"^\d+$", words[index]):
                width = float(words[index]) / units
                index += 1
            continue
        if word == "(":
            end = words.index(")", index)
            values = words[index + 1:end]
            index = end + 1
            x = last[0] if values[0] == "*" else float(values[0]) / units
            y = last[1] if values[1] == "*" else float(values[1]) / units
            if last is not None:
                half = width / 2.0
                design.wires += 1
                shape_inside(design, layer, (min(last[0], x) - half, min(last[1], y) - half,
                                             max(last[0], x) + half, max(last[1], y) + half), net, special)
            last = (x, y)
            continue
        if word == "RECT" and words[index + 1] == "(" and last is not None:
            offsets = [float(value) / units for value in words[index + 2:index + 6]]
            design.wires += 1
            shape_inside(design, layer, (last[0] + offsets[0], last[1] + offsets[1],
                                         last[0] + offsets[2], last[1] + offsets[3]), net, special)
            index += 7
            continue
        if word in ("RECT", "POLYGON") and words[index - 1] == "+":
            end = index + 2
            while end < len(words) and words[end] not in ("+", ";", "NEW"):
                end += 1
            numbers = numbers_in(words[index + 2:end], units)
            design.wires += 1
            shape_inside(design, words[index + 1], (min(numbers[0::2]), min(numbers[1::2]),
                                                    max(numbers[0::2]), max(numbers[1::2])), net, special)
            layer = None
            last = None
            index = end
            continue
        if word == "VIRTUAL":
            last = None
            index += 1
            continue
        if word in SKIPPED:
            index += 1 + SKIPPED[word]
            continue
        if last is not None and re.match(r"^[A-Za-z]\w*$", word) and word not in ORIENTATIONS:
            design.vias_read += 1
            layers, offsets = via_layers(design, word)
            if layers is None:
                design.inside.append(("via " + word + " of unknown layers", net, special))
            elif layers & set(KEEP_OUT_LAYERS):
                offsets = offsets or [0.0, 0.0, 0.0, 0.0]
                box = (last[0] + offsets[0], last[1] + offsets[1], last[0] + offsets[2], last[1] + offsets[3])
                if box[0] == box[2]:
                    keep_out = design.keep_out_box()
                    if keep_out[0] < box[0] < keep_out[2] and keep_out[1] < box[1] < keep_out[3]:
                        design.inside.append(("via " + word, net, special))
                elif overlaps(box, design.keep_out_box()):
                    design.inside.append(("via " + word, net, special))
        index += 1


def placed_box(component_entry, masters):
    _, master, location, orientation = component_entry
    width, height = masters.get(master, {"size": (0.0, 0.0)})["size"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (location[0], location[1], location[0] + width, location[1] + height)


def is_physical(master, masters):
    lef_class = masters.get(master, {"class": ""})["class"]
    return lef_class in ("CORE SPACER", "CORE WELLTAP") or lef_class.startswith("CORE ANTENNA")


# =============================================================================
# Checks
# =============================================================================
def check_slvt(design, masters):
    cells = [entry[1] for entry in design.components
             if masters.get(entry[1], {"class": ""})["class"].startswith("CORE")
             and not is_physical(entry[1], masters)]
    slvt = [master for master in cells if master.endswith("_SL")]
    share = 100.0 * len(slvt) / len(cells) if cells else 100.0
    result(bool(cells) and share <= SLVT_LIMIT_PCT, "slvt",
           "%.1f%% of %d cells (%d SLVT), limit %.0f%%" % (share, len(cells), len(slvt), SLVT_LIMIT_PCT))


def core_box(design):
    if not design.rows:
        return None
    return (min(box[0] for box in design.rows), min(box[1] for box in design.rows),
            max(box[2] for box in design.rows), max(box[3] for box in design.rows))


# Cells and macros over the rows' bounding box, fillers and decaps left out
def utilisation(design, masters):
    core = core_box(design)
    cells = 0.0
    macros = 0.0
    for entry in design.components:
        master = masters.get(entry[1])
        if master is None or master["class"] == "CORE SPACER":
            continue
        area = master["size"][0] * master["size"][1]
        if master["class"].startswith("BLOCK"):
            macros += area
        else:
            cells += area
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    return 100.0 * (cells + macros) / core_area, cells, macros, core_area


def check_outline(design):
    die = design.die
    width = die[2] - die[0]
    height = die[3] - die[1]
    core = core_box(design)
    ratio = width / height if height else 0.0
    result(abs(ratio - ASPECT_RATIO) <= ASPECT_RATIO * ASPECT_TOLERANCE, "outline",
           "die %.2f x %.2f um, ratio %.3f (%.1f:1 within %.0f%%), core %.2f x %.2f um"
           % (width, height, ratio, ASPECT_RATIO, 100 * ASPECT_TOLERANCE,
              core[2] - core[0], core[3] - core[1]))


def check_utilisation(design, library, floorplan_path):
    masters = library["masters"]
    final, cells, macros, core_area = utilisation(design, masters)
    detail = "final %.1f%% (cells %.0f um2 and macros %.0f um2 over a core of %.0f um2)" \
             % (final, cells, macros, core_area)
    if not floorplan_path or not os.path.exists(floorplan_path):
        result(False, "utilisation", "no floorplan DEF for the starting figure, " + detail)
        return
    start = utilisation(read_def(floorplan_path, library), masters)[0]
    low, high = START_UTILISATION_PCT
    result(low <= start <= high, "utilisation",
           "start %.1f%% (%.0f to %.0f%%), %s" % (start, low, high, detail))


def find_keep_out(design, given):
    if given:
        return tuple(given)
    sized = [box for box in design.placement_blockages
             if abs(box[2] - box[0] - KEEP_OUT_SIZE[0]) < 0.001
             and abs(box[3] - box[1] - KEEP_OUT_SIZE[1]) < 0.001]
    if len(sized) == 1:
        return sized[0]
    return None


def check_keep_out(design, masters, given):
    keep_out = find_keep_out(design, given)
    if keep_out is None:
        result(False, "keep_out", "no placement blockage of %.0f x %.0f um in the DEF, (%.0f, %.0f) "
               "to (%.0f, %.0f) checked" % (KEEP_OUT_SIZE + DEFAULT_KEEP_OUT))
    else:
        width = keep_out[2] - keep_out[0]
        height = keep_out[3] - keep_out[1]
        result(abs(width - KEEP_OUT_SIZE[0]) < 0.001 and abs(height - KEEP_OUT_SIZE[1]) < 0.001,
               "keep_out", "%.2f x %.2f um, (%.2f, %.2f) to (%.2f, %.2f)"
               % ((width, height) + tuple(keep_out)))
    keep_out = design.keep_out_box()

    # Cells
    inside = [entry[0] for entry in design.components
              if entry[2] is not None and overlaps(placed_box(entry, masters), keep_out)]
    result(not inside, "keep_out_cells",
           "%d instances overlap%s" % (len(inside), (", first " + inside[0]) if inside else ""))

    # Wires, patches and vias on M1 to M4
    signal = [entry for entry in design.inside if not entry[2]]
    supply = [entry for entry in design.inside if entry[2]]
    first = design.inside[0] if design.inside else None
    result(not design.inside, "keep_out_wires",
           "%d signal and %d supply shapes on M1 to M4 inside, of %d wires and %d vias read%s"
           % (len(signal), len(supply), design.wires, design.vias_read,
              (", first %s on %s" % (first[1], first[0])) if first else ""))


# =============================================================================
# Clock tree, in openroad
# =============================================================================
def check_clocks(arguments, lefs):
    environment = dict(os.environ)
    environment["CHECK_LEFS"] = " ".join(lefs)
    environment["CHECK_LIBS"] = " ".join(arguments.lib or default_libs())
    environment["CHECK_DEF"] = os.path.abspath(arguments.def_file)
    environment["CHECK_SDC"] = os.path.abspath(arguments.sdc)
    environment["CHECK_SPEF"] = os.path.abspath(arguments.spef) if arguments.spef else ""
    environment["CHECK_RC"] = os.path.join(PLATFORM, "setRC.tcl")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_tree.tcl")
    os.makedirs(arguments.work, exist_ok=True)
    log_path = os.path.join(arguments.work, "clock_tree.log")
    start = time.time()
    try:
        with open(log_path, "w") as log:
            status = subprocess.run([arguments.openroad, "-no_init", "-exit", script], stdout=log,
                                    stderr=subprocess.STDOUT, env=environment,
                                    timeout=arguments.timeout).returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        result(False, "clock_tree", "timing run did not finish: %s" % error)
        return
    with open(log_path) as log:
        text = log.read()
    if status != 0 or "REPORT end" not in text:
        result(False, "clock_tree", "timing run failed (exit %d), see %s" % (status, log_path))
        return
    parasitics = re.search(r"^PARASITICS (.*)$", text, re.M).group(1)
    seconds = time.time() - start

    direct = dict((name, int(count)) for name, count in re.findall(r"^DIRECT (\S+) (\d+)$", text, re.M))
    setup_text = text.split("REPORT skew setup")[1].split("REPORT skew hold")[0]
    hold_text = text.split("REPORT skew hold")[1].split("REPORT latency")[0]
    latency_text = text.split("REPORT latency")[1].split("REPORT end")[0]
    for clock in sorted(direct):
        if direct[clock] > 0:
            result(False, "clock " + clock,
                   "no clock tree: %d register or macro clock pins on the port net" % direct[clock])
            continue
        setup_skew = clock_figure(setup_text, clock, r"(-?[\d.]+) setup skew")
        hold_skew = clock_figure(hold_text, clock, r"(-?[\d.]+) hold skew")
        latency = clock_figure(latency_text, clock, r"(-?[\d.]+)\s+(-?[\d.]+) latency\s+(-?[\d.]+) skew")
        if setup_skew is None or hold_skew is None or latency is None:
            result(False, "clock " + clock, "skew or latency missing from the report, see " + log_path)
            continue
        # The spread is taken at the registers' clock pins. The skew report also
        # counts clock gate pins, uncertainty and reconvergence.
        result(True, "clock " + clock,
               "insertion %s to %s ps, spread %s ps, report_clock_skew %s ps setup and %s ps hold (%s, %.0f s)"
               % (latency[0], latency[1], latency[2], setup_skew[0], hold_skew[0], parasitics, seconds))


def clock_figure(text, clock, pattern):
    block = re.search(r"Clock %s\n(.*?)(?=\nClock |\Z)" % re.escape(clock), text, re.S)
    if block is None:
        return None
    match = re.search(pattern, block.group(1))
    return match.groups() if match else None


# =============================================================================
# Command line
# =============================================================================
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final (routed) DEF")
    parser.add_argument("--floorplan-def", help="floorplan DEF for the starting utilisation")
    parser.add_argument("--lef", action="append", help="LEF files (default: the kit's)")
    parser.add_argument("--lib", action="append", help="Liberty files (default: the kit's at SS)")
    parser.add_argument("--sdc", default="flow/constraints/func.sdc")
    parser.add_argument("--spef", help="extracted parasitics of the DEF")
    parser.add_argument("--keep-out", type=float, nargs=4, metavar=("X1", "Y1", "X2", "Y2"))
    parser.add_argument("--work", default="build/layout_checks")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the timing run")
    arguments = parser.parse_args()

    lefs = arguments.lef or default_lefs()
    for path in [arguments.def_file, arguments.sdc] + lefs:
        if not os.path.exists(path):
            result(False, "inputs", "%s is missing" % path)
            print("layout checks: %d passed, %d failed" % (passes, failures))
            sys.exit(1)

    library = read_lefs(lefs)
    masters = library["masters"]
    design = read_def(arguments.def_file, library, arguments.keep_out)
    unknown = sorted(set(entry[1] for entry in design.components if entry[1] not in masters))
    if unknown:
        result(False, "masters", "%d masters without LEF, first %s" % (len(unknown), unknown[0]))

    check_slvt(design, masters)
    check_outline(design)
    check_utilisation(design, library, arguments.floorplan_def)
    check_keep_out(design, masters, arguments.keep_out)
    check_clocks(arguments, lefs)

    print("layout checks: %d passed, %d failed" % (passes, failures))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
