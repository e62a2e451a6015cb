#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_views.py : pins, ports and corners of the hand-off views
# -----------------------------------------------------------------------------
import argparse
import re
import sys

failures = 0


def report(passed, name, text):
    global failures
    if not passed:
        failures += 1
    print(f"{'PASS' if passed else 'FAIL'}  {name:<28} {text}")


def sample(names):
    shown = sorted(names)[:5]
    more = len(names) - len(shown)
    return " ".join(shown) + (f" and {more} more" if more > 0 else "")


# =============================================================================
# Netlist
# =============================================================================
def netlist_ports(path):
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^\s;]+)\s*;")
    with open(path) as netlist:
        for line in netlist:
            match = declaration.match(line)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    ports[name] = direction
                else:
                    for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{index}]"] = direction
            elif re.match(r"^\s*(wire|[A-Za-z]\w*\s+\S+\s*\()", line) and ports:
                break
    return ports


# =============================================================================
# LEF
# =============================================================================
def lef_contents(path):
    pins = {}
    shapes = []
    pin = None
    in_obstruction = False
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "PIN" and pin is None and not in_obstruction:
                pin = words[1]
                pins[pin] = {"direction": None, "use": "SIGNAL"}
            elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin is not None and words[0] in ("DIRECTION", "USE"):
                pins[pin][words[0].lower()] = words[1]
            elif words[0] == "OBS":
                in_obstruction = True
            elif in_obstruction and words[0] == "END":
                in_obstruction = False
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and (pin is not None or in_obstruction):
                box = [float(value) for value in words[1:5]]
                shapes.append((layer, box, pin or "OBS"))
    return pins, shapes


def keep_out_boxes(def_path):
    # Hard placement blockages of the routed DEF
    boxes = []
    units = 1000.0
    with open(def_path) as design:
        in_blockages = False
        for line in design:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("BLOCKAGES"):
                in_blockages = True
            elif in_blockages and line.startswith("END BLOCKAGES"):
                break
            elif in_blockages and "PLACEMENT" in line and "SOFT" not in line and "PARTIAL" not in line:
                numbers = [float(value) / units for value in re.findall(r"-?\d+", line.split("RECT", 1)[1])]
                boxes.append(numbers[:4])
    return boxes


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


# =============================================================================
# Liberty
# =============================================================================
def liberty_groups(path):
    # Nested groups as (kind, name, attributes, children)
    root = ("root", "", {}, [])
    stack = [root]
    pending = ""
    with open(path) as liberty:
        text = re.sub(r"/\*.*?\*/", "", liberty.read(), flags=re.S)
    for raw in text.splitlines():
        line = pending + raw.strip()
        if line.endswith("\\"):
            pending = line[:-1]
            continue
        pending = ""
        group = re.match(r'^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$', line)
        if group:
            child = (group.group(1), group.group(2), {}, [])
            stack[-1][3].append(child)
            stack.append(child)
        elif line == "}":
            stack.pop()
        else:
            simple = re.match(r"^(\w+)\s*:\s*(.*?)\s*;$", line)
            complex_attribute = re.match(r"^(\w+)\s*\((.*)\)\s*;$", line)
            if simple:
                stack[-1][2][simple.group(1)] = simple.group(2).strip('"')
            elif complex_attribute:
                stack[-1][2][complex_attribute.group(1)] = complex_attribute.group(2)
    return root


def walk(group, kind):
    for child in group[3]:
        if child[0] == kind:
            yield child
        yield from walk(child, kind)


def first_value(table):
    return float(re.findall(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?", table[2]["values"])[0])


def liberty_model(path):
    root = liberty_groups(path)
    cells = list(walk(root, "cell"))
    if len(cells) != 1:
        return None
    pins = {}
    for pin in walk(cells[0], "pin"):
        arcs = []
        for timing in walk(pin, "timing"):
            tables = {child[0]: child for child in timing[3]}
            arcs.append({
                "related": timing[2].get("related_pin", ""),
                "type": timing[2].get("timing_type", ""),
                "early": "sdf_cond" in timing[2],
                "rise": first_value(tables["cell_rise"]) if "cell_rise" in tables else None,
                "constraint": first_value(tables["rise_constraint"]) if "rise_constraint" in tables else None,
            })
        pins[pin[1]] = {"direction": pin[2].get("direction"), "arcs": arcs}
    return pins


def clock_to_output(model, output, early):
    for arc in model.get(output, {"arcs": []})["arcs"]:
        if arc["type"] == "rising_edge" and arc["early"] == early and arc["rise"] is not None:
            return arc["rise"]
    return None


def arc_value(model, pin, kind, field):
    for arc in model.get(pin, {"arcs": []})["arcs"]:
        if arc["type"] == kind and arc[field] is not None:
            return arc[field]
    return None


# =============================================================================
# Checks
# =============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", action="append", default=[], help="CORNER=FILE, slowest first")
    parser.add_argument("--open-layers", nargs="+", default=[])
    parser.add_argument("--constant", nargs="*", default=[], help="ports held by case analysis")
    parser.add_argument("--output", required=True)
    parser.add_argument("--input", required=True)
    arguments = parser.parse_args()

    ports = netlist_ports(arguments.netlist)
    report(len(ports) > 0, "netlist ports", f"{len(ports)} port bits in {arguments.netlist}")

    # Abstract
    lef_pins, shapes = lef_contents(arguments.lef)
    signal_pins = {name for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    supply_pins = {name for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND")}
    missing = set(ports) - signal_pins
    extra = signal_pins - set(ports)
    report(not missing and not extra, "lef pins",
           f"{len(signal_pins)} signal pins, {len(ports)} ports"
           + (f", missing {sample(missing)}" if missing else "")
           + (f", not ports {sample(extra)}" if extra else ""))
    report(len(supply_pins) >= 2, "lef supply pins", " ".join(sorted(supply_pins)) or "none")

    wrong = [name for name in set(ports) & signal_pins
             if (lef_pins[name]["direction"] or "").lower() != ports[name]]
    report(not wrong, "lef pin directions", f"{len(wrong)} differ" + (f": {sample(wrong)}" if wrong else ""))

    keep_outs = keep_out_boxes(arguments.def_file)
    report(len(keep_outs) > 0, "keep-out", " ".join(f"({' '.join(f'{v:g}' for v in box)})" for box in keep_outs)
           or f"no hard placement blockage in {arguments.def_file}")
    for box in keep_outs:
        inside = [(layer, owner) for layer, shape, owner in shapes
                  if layer in arguments.open_layers and overlaps(shape, box)]
        report(not inside, "lef keep-out open",
               f"{len(inside)} shapes on {' '.join(arguments.open_layers)} over the keep-out"
               + (f": {sample({f'{layer}:{owner}' for layer, owner in inside})}" if inside else ""))

    # Timing models
    corners = []
    for item in arguments.liberty:
        corner, path = item.split("=", 1)
        model = liberty_model(path)
        if model is None:
            report(False, f"liberty {corner}", f"{path} does not hold exactly one cell")
            continue
        corners.append((corner, model))
        missing = set(ports) - set(model)
        extra = set(model) - set(ports)
        report(not missing and not extra, f"liberty {corner} ports",
               f"{len(model)} pins, {len(ports)} ports"
               + (f", missing {sample(missing)}" if missing else "")
               + (f", not ports {sample(extra)}" if extra else ""))
        wrong = [name for name in set(ports) & set(model) if model[name]["direction"] != ports[name]]
        report(not wrong, f"liberty {corner} directions", f"{len(wrong)} differ" + (f": {sample(wrong)}" if wrong else ""))
        untimed = [name for name in set(ports) & set(model)
                   if not model[name]["arcs"] and name not in arguments.constant]
        timed = sum(1 for name in model if model[name]["arcs"])
        report(not untimed, f"liberty {corner} arcs",
               f"{timed} pins timed, untimed besides {' '.join(arguments.constant) or 'none'}: "
               + (sample(untimed) if untimed else "none"))

    # Corner order of the clock-to-output and the clock tree
    if len(corners) < 2:
        report(False, "corner order", "fewer than two timing models")
    else:
        for early, label in ((False, "late"), (True, "early")):
            figures = [(corner, clock_to_output(model, arguments.output, early)) for corner, model in corners]
            shown = "  ".join(f"{corner} {value if value is not None else 'none'}" for corner, value in figures)
            values = [value for corner, value in figures]
            ordered = None not in values and all(slow > fast for slow, fast in zip(values, values[1:]))
            report(ordered, f"clock-to-output {label}", f"{arguments.output} rise, ps: {shown}")

    # Figures at the smallest slew and load, for the integration notes
    figures = [(arguments.input, "setup_rising", "constraint"), (arguments.input, "hold_rising", "constraint")]
    for clock in sorted(name for name in corners[0][1] if any(
            arc["type"] == "max_clock_tree_path" for arc in corners[0][1][name]["arcs"])) if corners else []:
        figures += [(clock, "min_clock_tree_path", "rise"), (clock, "max_clock_tree_path", "rise"),
                    (clock, "minimum_period", "constraint")]
    for pin, kind, field in figures:
        values = "  ".join(f"{corner} {arc_value(model, pin, kind, field)}" for corner, model in corners)
        print(f"FIGURE  {pin} {kind:<20} ps: {values}")

    print(f"views check: {'FAIL' if failures else 'PASS'}, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
