#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# drc_cover.py : which instances of a revision's edit lie in the DRC windows
# -----------------------------------------------------------------------------
# A report, not a check. The sign-off command runs the DRC deck on a sample
# of the die's windows and keeps each window's clip of the GDS; several
# runs' folders (other --seed draws) count together. The extent of
# a window is taken from its layer 1/0 shapes (the die-wide boundary layer
# and shapes that cross the clip are left out that way), widened by 0.5 um,
# and each instance that the edit log lists as added or resized is looked up
# by its location. Run it with the klayout Python module:
#
#   drc_cover.py --drc build/signoff/balkhash_fle-eco1/drc \
#                --edits build/eco1/reports/asap7/balkhash_fle/base/eco_edits.txt \
#                --def build/eco1/final/balkhash_fle.def
# -----------------------------------------------------------------------------
import argparse
import glob
import os
import re
import sys

import pya


def windows(folder):
    boxes = []
    for path in sorted(glob.glob(os.path.join(folder, "window*.gds"))):
        layout = pya.Layout()
        layout.read(path)
        layer = layout.find_layer(1, 0)
        if layer is None:
            continue
        box = layout.top_cell().dbbox_per_layer(layer)
        if not box.empty():
            boxes.append(box.enlarged(0.5, 0.5))
    return boxes


def edited(path):
    """Names of the instances that the edit log adds or resizes."""
    names = []
    with open(path) as log:
        for line in log:
            words = line.split()
            if words and words[0] in ("ADDED", "RESIZED"):
                names.append(words[1].replace("\\", ""))
    return names


def locations(def_path, names):
    wanted = set(names)
    found = {}
    pattern = re.compile(r"^\s*- (\S+) (\S+) .*\( (-?\d+) (-?\d+) \)")
    units = 1000.0
    with open(def_path) as design:
        for line in design:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = pattern.match(line)
            if match and match[1].replace("\\", "") in wanted:
                found[match[1].replace("\\", "")] = (int(match[3]) / units, int(match[4]) / units)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--drc", required=True, nargs="+",
                        help="the drc folder of one or more sign-off runs")
    parser.add_argument("--edits", required=True, help="the revision's edit log")
    parser.add_argument("--def", dest="def_path", required=True, help="the revision's final DEF")
    args = parser.parse_args()

    boxes = [box for folder in args.drc for box in windows(folder)]
    names = edited(args.edits)
    places = locations(args.def_path, names)
    if not boxes or not names or len(places) != len(set(names)):
        print(f"FAIL  {len(boxes)} windows read, {len(names)} edited instances, "
              f"{len(places)} found in the DEF")
        return 1
    inside = [name for name, (x, y) in places.items()
              if any(box.contains(pya.DPoint(x, y)) for box in boxes)]
    holding = [box for box in boxes
               if any(box.contains(pya.DPoint(x, y)) for x, y in places.values())]
    print(f"{len(boxes)} windows drawn in {len(args.drc)} run(s); {len(inside)} of "
          f"{len(places)} added or resized "
          f"instances lie in {len(holding)} of them")
    return 0


if __name__ == "__main__":
    sys.exit(main())
