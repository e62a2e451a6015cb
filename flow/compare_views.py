#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# compare_views.py : how a revision's hand-off views differ from the base's
# -----------------------------------------------------------------------------
# A report, not a check. For the abstract it compares the pins (name,
# direction, layer and rectangles) and counts the obstruction lines that
# differ; for each Liberty model, the largest difference of any value of a
# pin and the pin where it lies; for the netlists the instances that only one
# of them holds. A table whose indices differ from the base's is read at the
# base's points by linear interpolation, and points outside its range are
# counted, not compared. It fails when a file is missing or cannot be read,
# or when a pin, attribute or table stands in one model only.
#
#   compare_views.py --base build/balkhash_fle/views --revision build/eco1/views
# -----------------------------------------------------------------------------
import argparse
import os
import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:e-?\d+)?")


def lef_pins(path):
    """Each PIN block of a LEF, as its text; the OBS lines apart."""
    pins, obstructions, current, in_obs = {}, [], None, False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["PIN"]:
                current, pins[words[1]] = words[1], []
            elif current and words == ["END", current]:
                current = None
            elif words == ["OBS"]:
                in_obs = True
            elif in_obs and words == ["END"]:
                in_obs = False
            elif current:
                pins[current].append(line.strip())
            elif in_obs:
                obstructions.append(line.strip())
    return pins, obstructions


def compare_lef(base, revision):
    base_pins, base_obs = lef_pins(base)
    rev_pins, rev_obs = lef_pins(revision)
    only = sorted(set(base_pins) ^ set(rev_pins))
    changed = sorted(name for name in set(base_pins) & set(rev_pins)
                     if base_pins[name] != rev_pins[name])
    obs_diff = len(set(base_obs) ^ set(rev_obs))
    print(f"lef       {len(rev_pins)} pins, {len(only)} in one abstract only, "
          f"{len(changed)} changed{(': ' + ' '.join(changed[:5])) if changed else ''}; "
          f"{obs_diff} obstruction lines in one abstract only")


LIBERTY_TOKEN = re.compile(r"""\s*(?:
    (?P<close>\})
  | (?P<head>[A-Za-z_]\w*)\s*\((?P<args>(?:"[^"]*"|[^()"])*)\)\s*(?P<end>\{|;)?
  | (?P<name>[A-Za-z_]\w*)\s*:\s*(?P<value>"[^"]*"|[^;]*?)\s*;
)""", re.VERBOSE)


def liberty_tree(path):
    """The groups of a Liberty file as nested dicts: kind, args, attributes, groups."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL).replace("\\\n", " ")
    root = {"kind": "", "args": "", "attributes": [], "groups": []}
    stack, position = [root], 0
    while True:
        match = LIBERTY_TOKEN.match(text, position)
        if not match or match.end() == position:
            break
        position = match.end()
        if match["close"]:
            stack.pop()
            if not stack:
                raise ValueError(f"{path}: unbalanced braces")
        elif match["head"] and match["end"] == "{":
            group = {"kind": match["head"], "args": match["args"].strip().strip('"'),
                     "attributes": [], "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif match["head"]:
            stack[-1]["attributes"].append((match["head"], match["args"]))
        else:
            stack[-1]["attributes"].append((match["name"], match["value"]))
    if text[position:].strip() or len(stack) != 1:
        raise ValueError(f"{path}: unread text at '{text[position:position + 60].strip()}'")
    return root


def attribute(group, name):
    return next((value.strip().strip('"') for key, value in group["attributes"] if key == name), "")


def numbers(text):
    return [float(value) for value in NUMBER.findall(text)]


def liberty_model(path):
    """Templates, and for each pin its numeric attributes and its tables, each table with its indices."""
    tree = liberty_tree(path)
    library = tree["groups"][0]
    templates = {}
    for group in library["groups"]:
        if group["kind"] == "lu_table_template":
            templates[group["args"]] = (attribute(group, "variable_1"), attribute(group, "variable_2"),
                                        numbers(attribute(group, "index_1")),
                                        numbers(attribute(group, "index_2")))
    pins = {}

    def tables(group, path, into):
        seen = {}
        for child in group["groups"]:
            if child["kind"] == "timing":
                key = ("timing", attribute(child, "related_pin"), attribute(child, "timing_type"),
                       attribute(child, "timing_sense"), attribute(child, "sdf_cond"))
            else:
                key = (child["kind"],)
            seen[key] = seen.get(key, 0) + 1
            child_path = path + (key + (seen[key],),)
            values = [numbers(value) for name, value in child["attributes"] if name == "values"]
            if values:
                variable_1, variable_2, index_1, index_2 = templates.get(child["args"], ("", "", [], []))
                for name, value in child["attributes"]:
                    if name == "index_1":
                        index_1 = numbers(value)
                    elif name == "index_2":
                        index_2 = numbers(value)
                into[child_path] = (variable_1, variable_2, index_1, index_2, values[0])
            tables(child, child_path, into)

    def walk(group):
        for child in group["groups"]:
            if child["kind"] == "pin":
                scalars = [(name, numbers(value)) for name, value in child["attributes"]
                           if name != "area" and numbers(value)]
                into = {}
                tables(child, (), into)
                pins[child["args"]] = (scalars, into)
            else:
                walk(child)

    walk(library)
    return pins


def table_value(index_1, index_2, values, x, y):
    """The table read at (x, y) by linear interpolation between its points."""
    def bracket(index, point):
        if len(index) == 1:
            return 0, 0, 0.0
        for k in range(len(index) - 1):
            if index[k] <= point <= index[k + 1]:
                return k, k + 1, (point - index[k]) / (index[k + 1] - index[k])
        return None

    columns = max(len(index_2), 1)
    rows = [values[k * columns:(k + 1) * columns] for k in range(len(values) // columns)]
    first = bracket(index_1, x)
    second = bracket(index_2, y) if index_2 else (0, 0, 0.0)
    if first is None or second is None:
        return None
    (a, b, u), (c, d, v) = first, second
    low = rows[a][c] + (rows[a][d] - rows[a][c]) * v
    high = rows[b][c] + (rows[b][d] - rows[b][c]) * v
    return low + (high - low) * u


def compare_liberty(corner, base, revision):
    try:
        base_pins = liberty_model(base)
        rev_pins = liberty_model(revision)
    except (ValueError, IndexError) as error:
        print(f"FAIL  liberty {corner}: {error}")
        return False
    only = sorted(set(base_pins) ^ set(rev_pins))
    if only:
        print(f"FAIL  liberty {corner}: {len(only)} pins in one model only: {' '.join(only[:5])}")
        return False
    largest, where, over, total, reshaped, outside = 0.0, "--", 0, 0, 0, 0

    def count(pin, base_value, rev_value):
        nonlocal largest, where, over, total
        total += 1
        difference = abs(base_value - rev_value)
        over += difference > 0.5
        if difference > largest:
            largest, where = difference, pin

    for pin in sorted(base_pins):
        base_scalars, base_tables = base_pins[pin]
        rev_scalars, rev_tables = rev_pins[pin]
        if [name for name, _ in base_scalars] != [name for name, _ in rev_scalars] or \
           set(base_tables) != set(rev_tables):
            print(f"FAIL  liberty {corner}: attributes or tables of pin {pin} differ")
            return False
        for (_, base_values), (_, rev_values) in zip(base_scalars, rev_scalars):
            for base_value, rev_value in zip(base_values, rev_values):
                count(pin, base_value, rev_value)
        for key, (variable_1, variable_2, index_1, index_2, values) in base_tables.items():
            rev_variable_1, rev_variable_2, rev_index_1, rev_index_2, rev_values = rev_tables[key]
            if (variable_1, variable_2) != (rev_variable_1, rev_variable_2) or \
               len(values) != max(len(index_1), 1) * max(len(index_2), 1) or \
               len(rev_values) != max(len(rev_index_1), 1) * max(len(rev_index_2), 1):
                print(f"FAIL  liberty {corner}: table {key[-1][0]} of pin {pin} cannot be compared")
                return False
            if (index_1, index_2) == (rev_index_1, rev_index_2):
                for base_value, rev_value in zip(values, rev_values):
                    count(pin, base_value, rev_value)
                continue
            # Another shape: the revision's table is read at the base's points
            reshaped += 1
            columns = max(len(index_2), 1)
            for k, base_value in enumerate(values):
                x = index_1[k // columns] if index_1 else 0.0
                y = index_2[k % columns] if index_2 else 0.0
                rev_value = table_value(rev_index_1, rev_index_2, rev_values, x, y)
                if rev_value is None:
                    outside += 1
                else:
                    count(pin, base_value, rev_value)
    print(f"liberty   {corner}: largest difference {largest:.2f} ps at {where}, "
          f"{over} of {total} values differ by over 0.5 ps; {reshaped} tables of another shape "
          f"read at the base's points, {outside} points outside the revision's range")
    return True


def netlist_instances(path):
    instances = set()
    pattern = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match and match[1] not in ("module", "input", "output", "wire", "assign"):
                instances.add((match[2], match[1]))
    return instances


def compare_netlist(base, revision):
    base_cells = netlist_instances(base)
    rev_cells = netlist_instances(revision)
    base_names = {name for name, _ in base_cells}
    rev_names = {name for name, _ in rev_cells}
    resized = {name for name, cell in rev_cells if name in base_names} & \
              {name for name, cell in rev_cells - base_cells}
    print(f"netlist   {len(rev_names)} instances, {len(rev_names - base_names)} added, "
          f"{len(base_names - rev_names)} removed, {len(resized)} of another cell")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="the base's views folder")
    parser.add_argument("--revision", required=True, help="the revision's views folder")
    parser.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"])
    args = parser.parse_args()

    names = ["balkhash_fle.lef", "balkhash_fle.v"] + \
            [f"balkhash_fle_{corner}.lib" for corner in args.corners]
    for folder in (args.base, args.revision):
        for name in names:
            if not os.path.isfile(os.path.join(folder, name)):
                print(f"FAIL  no {os.path.join(folder, name)}")
                return 1

    print(f"views of {args.revision} against {args.base}")
    compare_lef(os.path.join(args.base, names[0]), os.path.join(args.revision, names[0]))
    compare_netlist(os.path.join(args.base, names[1]), os.path.join(args.revision, names[1]))
    status = 0
    for corner in args.corners:
        name = f"balkhash_fle_{corner}.lib"
        if not compare_liberty(corner, os.path.join(args.base, name), os.path.join(args.revision, name)):
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
