#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# power_map.py : power density map and the keep-out's hot spot
# -----------------------------------------------------------------------------
"""Bins instance power by placement and finds the densest keep-out window."""

import argparse
import re
import sys

KEEP_OUT_SIZE = (20.0, 24.0)
BIN = 2.0


# =============================================================================
# Inputs
# =============================================================================
def read_def(path):
    """Returns units, die box, and {instance: (master, x, y)} in um."""
    units = 1000.0
    die = None
    components = {}
    in_components = False
    pattern = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    pending = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                pending += " " + line.strip()
                if pending.rstrip().endswith(";"):
                    match = pattern.search(pending)
                    if match:
                        name, master, x, y = match.groups()
                        components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units)
                    pending = ""
    return die, components


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_power(path):
    power = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 5:
                try:
                    power[words[4].replace("\\", "")] = float(words[3])
                except ValueError:
                    pass
    return power


# =============================================================================
# Map
# =============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--power", required=True, help="per-instance power report, total in W in column 4")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--macro-mw", nargs="*", default=[], help="MASTER=MW, replaces the Liberty figure")
    parser.add_argument("--pgm", help="map as a grey image")
    arguments = parser.parse_args()

    die, components = read_def(arguments.def_path)
    sizes = read_lef_sizes(arguments.lef)
    power = read_power(arguments.power)
    macro_mw = {}
    for item in arguments.macro_mw:
        name, value = item.split("=")
        macro_mw[name] = float(value)

    columns = int(die[2] / BIN) + 1
    rows = int(die[3] / BIN) + 1
    grid = [[0.0] * columns for _ in range(rows)]
    blocked = [[False] * columns for _ in range(rows)]
    missing = 0

    for name, (master, x, y) in components.items():
        width, height = sizes.get(master, (0.0, 0.0))
        if master in macro_mw:
            watts = macro_mw[master] / 1000.0
        elif name in power:
            watts = power[name]
        else:
            missing += 1
            continue
        if master in macro_mw or width * height > 50.0:
            # Spread a macro's power over its area, and keep the window off it
            first_column = int(x / BIN)
            last_column = int((x + width) / BIN)
            first_row = int(y / BIN)
            last_row = int((y + height) / BIN)
            share = watts / ((last_column - first_column + 1) * (last_row - first_row + 1))
            for row in range(first_row, min(last_row + 1, rows)):
                for column in range(first_column, min(last_column + 1, columns)):
                    grid[row][column] += share
                    blocked[row][column] = True
        else:
            grid[min(int((y + height / 2) / BIN), rows - 1)][min(int((x + width / 2) / BIN), columns - 1)] += watts

    if missing > len(components) // 2:
        print("FAIL: power missing for %d of %d instances" % (missing, len(components)))
        return 1

    window_columns = int(KEEP_OUT_SIZE[0] / BIN)
    window_rows = int(KEEP_OUT_SIZE[1] / BIN)
    best = None
    for row in range(2, rows - window_rows - 2):
        for column in range(2, columns - window_columns - 2):
            if any(blocked[r][c] for r in range(row, row + window_rows) for c in range(column, column + window_columns)):
                continue
            total = sum(grid[r][c] for r in range(row, row + window_rows) for c in range(column, column + window_columns))
            if best is None or total > best[0]:
                best = (total, column * BIN, row * BIN)

    cell_total = sum(sum(row) for row in grid)
    area = KEEP_OUT_SIZE[0] * KEEP_OUT_SIZE[1]
    print("total power %.2f mW over %.0f x %.0f um, mean %.3f mW per 1000 um2"
          % (cell_total * 1e3, die[2], die[3], cell_total * 1e6 / (die[2] * die[3])))
    print("densest 20 x 24 um window off the macros: x %.0f to %.0f, y %.0f to %.0f, %.3f mW per 1000 um2"
          % (best[1], best[1] + KEEP_OUT_SIZE[0], best[2], best[2] + KEEP_OUT_SIZE[1], best[0] * 1e6 / area))
    if missing:
        print("note: %d instances without a power figure (taps, fill)" % missing)

    if arguments.pgm:
        peak = max(max(row) for row in grid) or 1.0
        with open(arguments.pgm, "w") as handle:
            handle.write("P2\n%d %d\n255\n" % (columns, rows))
            for row in reversed(grid):
                handle.write(" ".join(str(int(255 * min(1.0, value / peak) ** 0.5)) for value in row) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
