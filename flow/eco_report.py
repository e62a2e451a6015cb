#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_report.py : size and timing of a revision's layout edit against the base
# -----------------------------------------------------------------------------
# Reads the edit log that the revision's layout script writes, its timing
# report before and after the edit, the revision's sign-off configuration
# (for the limits of its goals) and the sign-off command's report.json (for
# the frozen check's figures), and prints one table. It fails when a figure
# is missing or unreadable, or when the edit exceeds a limit.
#
#   eco_report.py --revision eco1 --edits eco_edits.txt --timing eco_timing.rpt
#                 --config signoff/revision_eco1.toml --report report.json
# -----------------------------------------------------------------------------
import argparse
import collections
import json
import re
import sys
import tomllib

KINDS = ["ADDED", "REMOVED", "RESIZED", "MOVED", "REWIRED", "CHAINED"]


def read_edits(path):
    """Count the edit log's lines by kind; any other line is an error."""
    counts = collections.Counter()
    with open(path) as log:
        for number, line in enumerate(log, 1):
            if not line.strip():
                continue
            kind = line.split()[0]
            if kind not in KINDS:
                raise ValueError(f"{path}:{number}: unknown edit '{kind}'")
            counts[kind] += 1
    return counts


def read_timing(path):
    """Worst slack and TNS of each section ('== title') of the timing report."""
    sections = []
    pattern = re.compile(r"^(worst slack|tns) (max|min) (-?[0-9.]+)$")
    with open(path) as report:
        for line in report:
            if line.startswith("== "):
                sections.append((line[3:].strip(), {}))
                continue
            match = pattern.match(line.strip())
            if match and sections:
                sections[-1][1][f"{match[1]} {match[2]}"] = float(match[3])
    for title, figures in sections:
        missing = {"worst slack max", "worst slack min", "tns max", "tns min"} - set(figures)
        if missing:
            raise ValueError(f"{path}: section '{title}' lacks {', '.join(sorted(missing))}")
    if len(sections) < 2:
        raise ValueError(f"{path}: {len(sections)} sections, want the base and the edit")
    return sections


def read_limits(path):
    with open(path, "rb") as config:
        data = tomllib.load(config)
    return {goal["figure"]: goal["max"] for goal in data.get("goal", []) if "max" in goal}


def read_figures(path, names):
    with open(path) as report:
        data = json.load(report)
    figures = data.get("figures", {})
    missing = [name for name in names if name not in figures]
    if missing:
        raise ValueError(f"{path}: no figure {', '.join(missing)} (was the frozen check run?)")
    return {name: figures[name] for name in names}, data.get("name", "?")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--timing", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        edits = read_edits(args.edits)
        timing = read_timing(args.timing)
        limits = read_limits(args.config)
        figures, run = read_figures(args.report, ["cells_added", "cells_moved",
                                                  "cells_removed", "cells_resized"])
    except (OSError, ValueError, KeyError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL  {args.revision} report: {error}")
        return 1

    failed = 0
    print(f"Layout edit of revision {args.revision} against the base")
    print(f"{'Instances':<10} {'Edit log':>9} {'Sign-off':>9} {'Limit':>7}  Verdict")
    rows = [("added", "ADDED", "cells_added"), ("moved", "MOVED", "cells_moved"),
            ("removed", "REMOVED", "cells_removed"), ("resized", "RESIZED", "cells_resized"),
            ("rewired", "REWIRED", None), ("chained", "CHAINED", None)]
    for label, kind, figure in rows:
        logged = edits[kind]
        if figure is None:
            print(f"{label:<10} {logged:>9} {'--':>9} {'--':>7}")
            continue
        measured = figures[figure]
        if figure in ("cells_removed", "cells_resized"):
            print(f"{label:<10} {logged:>9} {measured:>9g} {'--':>7}")
            continue
        if figure not in limits:
            print(f"FAIL  {args.revision}: {args.config} has no goal on {figure}")
            return 1
        verdict = "within" if measured <= limits[figure] else "OVER"
        failed += verdict == "OVER"
        print(f"{label:<10} {logged:>9} {measured:>9g} {limits[figure]:>7g}  {verdict}")

    print()
    print(f"{'Timing (ps)':<36} {'Setup WNS':>10} {'Setup TNS':>10} {'Hold WNS':>9} {'Hold TNS':>9}")
    for title, values in timing:
        print(f"{title:<36} {values['worst slack max']:>+10.2f} {values['tns max']:>10.2f} "
              f"{values['worst slack min']:>+9.2f} {values['tns min']:>9.2f}")
    print()
    print(f"figures of the frozen check from sign-off run {run}, counts from {args.edits}")
    print(f"{args.revision} report: {'FAIL' if failed else 'PASS'}, {failed} over the limit")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
