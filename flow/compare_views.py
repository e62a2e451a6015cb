#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# compare_views.py : how a revision's hand-off views differ from the base's
# -----------------------------------------------------------------------------
# A report, not a check. For the abstract it compares the pins (name,
# direction, layer and rectangles) and counts the obstruction lines that
# differ; for each Liberty model, whose tables must have the same shape, the
# largest difference of any timing value and the pin where it lies; for the
# netlists the instances that only one of them holds. It fails only when a
# file is missing or the two models differ in shape.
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


def compare_liberty(corner, base, revision):
    with open(base) as handle:
        base_lines = handle.read().split("\n")
    with open(revision) as handle:
        rev_lines = handle.read().split("\n")
    if len(base_lines) != len(rev_lines):
        print(f"FAIL  liberty {corner}: {len(base_lines)} lines against {len(rev_lines)}")
        return False
    largest, where, over, total, pin = 0.0, "--", 0, 0, None
    for base_line, rev_line in zip(base_lines, rev_lines):
        if "pin(" in base_line:
            pin = base_line.strip().split('"')[1] if '"' in base_line else base_line.strip()
        if base_line.lstrip().startswith("area"):
            continue
        base_values = [float(value) for value in NUMBER.findall(base_line)]
        rev_values = [float(value) for value in NUMBER.findall(rev_line)]
        if len(base_values) != len(rev_values):
            print(f"FAIL  liberty {corner}: tables differ in shape at '{base_line.strip()[:60]}'")
            return False
        for base_value, rev_value in zip(base_values, rev_values):
            total += 1
            difference = abs(base_value - rev_value)
            over += difference > 0.5
            if difference > largest:
                largest, where = difference, pin
    print(f"liberty   {corner}: largest difference {largest:.2f} ps at {where}, "
          f"{over} of {total} values differ by over 0.5 ps")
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
