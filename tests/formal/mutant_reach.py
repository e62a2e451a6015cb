#!/usr/bin/env python3
"""Counts, over every run of the bench, the cycles in which a surviving
mutant's change could first show: the condition under which the mutated
expression differs from the RTL's.

A monitor is a display statement inserted after an anchor line of a copy of
the RTL; it prints REACH NAME when its condition holds. Each mutant has a
companion monitor on a related condition that the bench does reach, so that
a count of zero comes from the design and not from a monitor that cannot
fire. The script stops with an error when an anchor is not found, the bench
does not build, or a run does not end in BENCH PASS.

    python3 tests/formal/mutant_reach.py [BUILD_DIR]

Monitors (mutant numbers of the sign-off draw of run r30):
  mutant 1  fle_bank: lane_at_boundary stuck at 0 (lane 15) adds a stamp write
            only to a rewrite that finds an expired lane already at the
            boundary while no other lane needs a write (rewrite_idle). The
            companion counts rewrites that write (rewrite_write).
  mutant 3  fle_coalesce: entry_active_q stuck at 1 in the freeing term (entry
            28) differs only when an inactive entry sees its failure, release
            or linger end while not blocked nor rejoining (freeing_inactive).
            The companion counts the same events of active entries
            (freeing_active).
"""
import os
import re
import shutil
import subprocess
import sys
from collections import Counter

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

MONITORS = [
    ("fle_bank.sv",
     "  assign clear_result = clear_lanes[{merge_lane[3:2], 2'b00} +: 4];",
     """
  always @(posedge clk) if (!rst && merge_rewrite) begin
    if (stamp_write_needed) $display("REACH rewrite_write");
    else if (|(merge_expired & merge_at_boundary)) $display("REACH rewrite_idle");
  end
"""),
    ("fle_coalesce.sv",
     "                      & (failed | linger_end | (released & (cfg_linger_cycles == 8'd0)));",
     """
    always @(posedge clk) if (!rst && !rejoin && !blocked[e]
                              && (failed | linger_end | (released & (cfg_linger_cycles == 8'd0))))
      $display("REACH %s", entry_active_q[e] ? "freeing_active" : "freeing_inactive");
"""),
]


def bench_runs():
    text = open(os.path.join(ROOT, "tb", "run.sh")).read()
    block = re.search(r"^runs=\(\n(.*?)^\)", text, re.S | re.M)
    if not block:
        sys.exit("mutant_reach: no runs=( ... ) list in tb/run.sh")
    runs = re.findall(r'^\s*"([^"]+)"\s*$', block.group(1), re.M)
    if not runs:
        sys.exit("mutant_reach: the runs list of tb/run.sh is empty")
    return runs


def main():
    build = os.path.abspath(sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "build", "mutant_reach"))
    rtl = os.path.join(build, "rtl")
    shutil.rmtree(build, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "rtl"), rtl)
    for name, anchor, monitor in MONITORS:
        path = os.path.join(rtl, name)
        text = open(path).read()
        if text.count(anchor + "\n") != 1:
            sys.exit(f"mutant_reach: anchor not found once in {name}: {anchor.strip()}")
        open(path, "w").write(text.replace(anchor + "\n", anchor + "\n" + monitor, 1))

    sources = [os.path.join(rtl, "fle_pkg.sv")]
    sources += sorted(os.path.join(rtl, f) for f in os.listdir(rtl) if f.endswith(".sv") and f != "fle_pkg.sv")
    sources += sorted(os.path.join(ROOT, "model", f) for f in os.listdir(os.path.join(ROOT, "model"))
                      if f.endswith(".sv"))
    sources += [os.path.join(ROOT, "tb", "balkhash_fle_tb.sv"), os.path.join(ROOT, "tb", "balkhash_fle_probe_tb.sv")]
    command = ["verilator", "--binary", "--timing", "-j", "4", "--threads", "1", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--top-module", "balkhash_fle_probe_tb", "-I" + os.path.join(ROOT, "tb"),
               "-Mdir", os.path.join(build, "obj"), "-o", "bench"] + sources
    with open(os.path.join(build, "build.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            sys.exit(f"mutant_reach: the bench did not build, see {build}/build.log")

    names = sorted({m.group(1) for _, _, mon in MONITORS for m in re.finditer(r'"REACH (\w+)"', mon)}
                   | {"freeing_active", "freeing_inactive"})
    total = Counter()
    failed = []
    print(f"{'run':28s} " + " ".join(f"{n:>17s}" for n in names))
    for run in bench_runs():
        result = subprocess.run([os.path.join(build, "obj", "bench")] + run.split() + ["+period_ns=1.176"],
                                cwd=ROOT, capture_output=True, text=True)
        lines = [line for line in result.stdout.splitlines() if not line.startswith("- ")]
        counts = Counter(line.split()[1] for line in lines if line.startswith("REACH "))
        bench_lines = [line for line in lines if not line.startswith("REACH ")]
        if result.returncode != 0 or not bench_lines or bench_lines[-1] != "BENCH PASS" \
                or any("BENCH FAIL" in line for line in bench_lines):
            failed.append(run)
        total.update(counts)
        print(f"{run:28s} " + " ".join(f"{counts[n]:17d}" for n in names))
    print(f"{'all runs':28s} " + " ".join(f"{total[n]:17d}" for n in names))
    if failed:
        sys.exit("mutant_reach: runs that did not pass: " + ", ".join(failed))
    for companion in ("rewrite_write", "freeing_active"):
        if total[companion] == 0:
            sys.exit(f"mutant_reach: companion monitor {companion} never fired, so its zero counts say nothing")


if __name__ == "__main__":
    main()
