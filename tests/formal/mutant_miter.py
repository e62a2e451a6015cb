#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# mutant_miter.py : miter of a released unit and a hand-mutated copy
# -----------------------------------------------------------------------------
import argparse
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

# Each case names the unit, its files and the one change, as (file, old, new)
CASES = {
    "hold_gate": {
        "top": "fle_coalesce",
        "parameters": {"WINDOW": 32},
        "files": ["rtl/fle_pkg.sv", "rtl/fle_icg.sv", "rtl/fle_rf_key.sv", "rtl/fle_key_store.sv",
                  "rtl/fle_coalesce.sv", "model/fakeregfile_64x64.sv"],
        "mutated": ["fle_coalesce"],
        "change": ("rtl/fle_coalesce.sv",
                   ".enable      (slot_write | (m2_alloc_q & slot_valid_q[slot]) | rst),",
                   ".enable      ((slot == 2) | slot_write | (m2_alloc_q & slot_valid_q[slot]) | rst),"),
    },
    "tick_sync": {
        "top": "tick_unit",
        "parameters": {},
        "files": ["rtl/fle_sync.sv", "rtl/fle_epoch.sv"],
        "mutated": ["fle_sync", "tick_unit"],
        "change": ("rtl/fle_sync.sv", "stage2 <= stage1;", "stage2 <= stage1 ^ WIDTH'(2);"),
    },
}

# Mutant 0 on one copy: the released unit beside the mutant's own hold mask
# of slot 2, which the mutant writes every cycle. The unit reads that mask
# in three places, which HOLD_READS lists and the script finds in the source
# before the proof: through {WINDOW{slot_valid_q[2]}} & hold_q into the tag
# pending masks, in its own update, and into the requeue mask when the slot
# retires. The proof asserts that the two masks agree while the slot is
# valid, and that the requeue register loads the mask of a valid slot only,
# so each read sees the same value in both units.
HOLD_BLOCK = """\
    always_ff @(posedge clk) if (hold_clk) begin
      hold_q <= slot_write ? m2_hold : slot_hold_next[slot];
    end
"""

HOLD_MUTANT = """
    if (slot == 2) begin : g_mutant
      logic [WINDOW-1:0] hold_mutant;
      logic              started = 1'b0;

      always_ff @(posedge clk) begin
        started     <= 1'b1;
        hold_mutant <= slot_write ? m2_hold : (hold_mutant & ~m2_alloc_onehot) | ({WINDOW{same_tag}} & m2_alloc_onehot);
      end

      always_comb begin
        if (!started) begin
          assume (hold_mutant == hold_q);
          assume (rst);
        end
        assert (!slot_valid_q[slot] || hold_mutant == hold_q);
        if (started)
          assert (!(requeue_load && retire_ptr_q == CHECK_PTR_W'(slot)) || slot_valid_q[slot]);
      end
    end
"""


# The register file with its read data left undriven, which setundef
# -anyseq makes a free value in every cycle: every real read is among them
REGFILE_CUT = """\
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);
endmodule
"""

# Every line of the unit that names the mask of a slot, as the proof reads
# them: declarations, the three reads and the mask's own assignments
HOLD_READS = [
    "logic [WINDOW-1:0]        slot_hold    [CHECK_DEPTH];",
    "logic [WINDOW-1:0]        slot_hold_next [CHECK_DEPTH];",
    "tag_pending = tag_pending | ({WINDOW{slot_valid_q[slot]}} & slot_hold[slot]);",
    "logic [WINDOW-1:0]  hold_q;",
    "assign slot_hold[slot]      = hold_q;",
    "assign slot_hold_next[slot] = (hold_q & ~m2_alloc_onehot) | ({WINDOW{same_tag}} & m2_alloc_onehot);",
    "hold_q <= slot_write ? m2_hold : slot_hold_next[slot];",
    "requeue_hold <= slot_hold_next[retire_ptr_q];",
]


def hold_reads(text):
    """Lines that name hold_q, slot_hold or slot_hold_next, comments left out."""
    lines = []
    for line in text.splitlines():
        code = line.split("//")[0].strip()
        if re.search(r"\b(hold_q|slot_hold|slot_hold_next)\b", code):
            lines.append(code)
    return lines


def hold_gate_invariant(out, timeout, source_file=None):
    case = CASES["hold_gate"]
    source = pathlib.Path(source_file) if source_file else ROOT / "rtl/fle_coalesce.sv"
    found = hold_reads(source.read_text())
    if found != HOLD_READS:
        print("\n".join("  found: %s" % line for line in found))
        sys.exit("FAIL  the lines that name the slot masks in %s are not the ones that the proof reads" % source)
    print("PASS  the slot masks are named in the %d lines that the proof reads" % len(found))
    (out / "src").mkdir(parents=True)
    for source in case["files"]:
        path = source_file if source_file and source.endswith("fle_coalesce.sv") else ROOT / source
        text = gated_to_enable(ICG_ENABLE if source.endswith("fle_icg.sv") else pathlib.Path(path).read_text())
        if source.endswith("fle_coalesce.sv"):
            if text.count(HOLD_BLOCK) != 1:
                sys.exit("FAIL  the hold mask block is not found once in %s" % source)
            text = text.replace(HOLD_BLOCK, HOLD_BLOCK + HOLD_MUTANT)
        if source.endswith("fakeregfile_64x64.sv"):
            text = REGFILE_CUT
        (out / "src" / pathlib.Path(source).name).write_text(text)
    names = ["fle_pkg.sv"] + sorted(p.name for p in (out / "src").iterdir() if p.name != "fle_pkg.sv")
    sby = "\n".join([
        "[options]", "mode prove", "",
        "[engines]", "abc pdr", "",
        "[script]",
        "read_slang -G WINDOW=32 %s" % " ".join(names),
        "prep -top fle_coalesce",
        "setundef -undriven -anyseq",
        "setundef -zero", "",
        "[files]"] + ["src/%s" % name for name in names]) + "\n"
    (out / "invariant.sby").write_text(sby)
    return subprocess.run(["timeout", str(timeout), "sby", "-f", "invariant.sby"], cwd=out,
                          capture_output=True, text=True)


# The synchroniser and the epoch counter as the top connects them
TICK_UNIT = """\
module tick_unit (
  input  logic        clk,
  input  logic        rst,
  input  logic [2:0]  tick_gray_ref,
  input  logic [15:0] cfg_epoch_us,
  output logic [7:0]  epoch,
  output logic        epoch_advance
);

  logic [2:0] tick_gray_core;

  fle_sync #(.WIDTH(3)) u_tick_sync (
    .clk      (clk),
    .async_in (tick_gray_ref),
    .sync_out (tick_gray_core)
  );

  fle_epoch u_epoch (
    .clk           (clk),
    .rst           (rst),
    .tick_gray     (tick_gray_core),
    .cfg_epoch_us  (cfg_epoch_us),
    .epoch         (epoch),
    .epoch_advance (epoch_advance)
  );

endmodule
"""

# Both copies side by side, the reset held for the first three cycles
TICK_MITER = """\
module tick_miter (
  input logic        clk,
  input logic        rst,
  input logic [2:0]  tick_gray_ref,
  input logic [15:0] cfg_epoch_us
);

  logic [7:0] epoch_released;
  logic [7:0] epoch_mutated;
  logic       advance_released;
  logic       advance_mutated;
  logic [1:0] cycle = 2'd0;

  tick_unit u_released (
    .clk (clk), .rst (rst), .tick_gray_ref (tick_gray_ref), .cfg_epoch_us (cfg_epoch_us),
    .epoch (epoch_released), .epoch_advance (advance_released)
  );

  tick_unit_mutated u_mutated (
    .clk (clk), .rst (rst), .tick_gray_ref (tick_gray_ref), .cfg_epoch_us (cfg_epoch_us),
    .epoch (epoch_mutated), .epoch_advance (advance_mutated)
  );

  always_ff @(posedge clk) begin
    if (cycle != 2'd3)
      cycle <= cycle + 2'd1;
  end

  always_comb begin
    if (cycle != 2'd3)
      assume (rst);
    else
      assert (epoch_released == epoch_mutated && advance_released == advance_mutated);
  end

endmodule
"""

# The clock gate as the enable that its cell latches, so that one clock
# steps every register. Both copies get the same rewrite.
ICG_ENABLE = """\
module fle_icg (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  assign gated_clk = enable | test_enable;

endmodule
"""


def gated_to_enable(text):
    gated = set(re.findall(r"\.gated_clk\s*\((\w+)\)", text))
    for name in gated:
        text = re.sub(r"@\(posedge %s\)" % name, "@(posedge clk) if (%s)" % name, text)
    return text


def write_copy(case, folder, change):
    folder.mkdir(parents=True)
    suffix = "_mutated" if change else ""
    for source in case["files"]:
        text = (ROOT / source).read_text()
        if change and source == change[0]:
            if text.count(change[1]) != 1:
                sys.exit("FAIL  the change does not match exactly one line of %s" % source)
            text = text.replace(change[1], change[2])
        if source.endswith("fle_icg.sv"):
            text = ICG_ENABLE
        text = gated_to_enable(text)
        if change:
            for module in case["mutated"]:
                text = re.sub(r"\b%s\b" % module, module + suffix, text)
        (folder / pathlib.Path(source).name).write_text(text)
    if case["top"] == "tick_unit":
        text = TICK_UNIT
        if change:
            for module in case["mutated"]:
                text = re.sub(r"\b%s\b" % module, module + suffix, text)
        (folder / "tick_unit.sv").write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=sorted(CASES) + ["hold_gate_invariant"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--replace", nargs=2, metavar=("OLD", "NEW"),
                        help="another change in the same file, for a copy that must fail")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--source", help="another fle_coalesce.sv for hold_gate_invariant, for a copy that must fail")
    args = parser.parse_args()

    out = pathlib.Path(args.out).resolve()
    shutil.rmtree(out, ignore_errors=True)
    if args.case == "hold_gate_invariant":
        return report(args, hold_gate_invariant(out, args.timeout, args.source), out, "fle_coalesce with the mutant's mask")

    case = CASES[args.case]
    write_copy(case, out / "released", None)
    change = case["change"]
    if args.replace:
        change = (change[0], args.replace[0], args.replace[1])
    write_copy(case, out / "mutated", change)

    # Shared modules are read once, from the released copy
    released = sorted(p.name for p in (out / "released").iterdir())
    mutated = [p.name for p in (out / "mutated").iterdir()
               if re.search(r"\bmodule\s+\w+_mutated\b", p.read_text())]
    top = case["top"]
    parameters = " ".join("-G %s=%d" % item for item in case["parameters"].items())
    reads = ["read -formal released/%s" % name for name in released if name != "fle_pkg.sv"]
    reads += ["read -formal mutated/%s" % name for name in sorted(mutated)]
    if "fle_pkg.sv" in released:
        reads = ["read -formal released/fle_pkg.sv"] + reads

    # The synchroniser holds no reset, so the copies start apart and are
    # compared once the epoch counter's reset has been held for three cycles.
    # The coalescing unit's copies power up alike, all zero.
    if top == "tick_unit":
        (out / "tick_miter.sv").write_text(TICK_MITER)
        files = ["released/%s" % name for name in released] + \
                ["mutated/%s" % name for name in mutated] + ["tick_miter.sv"]
        script = reads + ["read -formal tick_miter.sv", "prep -top tick_miter", "setundef -zero"]
    else:
        files = ["released/fle_pkg.sv"] + ["released/%s" % name for name in released if name != "fle_pkg.sv"] + \
                ["mutated/%s" % name for name in mutated]
        # The package import in the module header needs the slang front end
        script = ["read_slang %s %s" % (parameters, " ".join(files)),
            "proc",
            "setundef -zero",
            "miter -equiv -flatten -make_assert %s %s_mutated miter" % (top, top),
            "hierarchy -top miter",
            "memory_map",
            "opt_clean",
            "setundef -zero -init",
        ]

    sby = "\n".join([
        "[options]", "mode prove", "",
        "[engines]", "abc pdr", "",
        "[script]"] + script + ["", "[files]"] + ["%s %s" % (name, name) for name in files]) + "\n"
    (out / "miter.sby").write_text(sby)

    result = subprocess.run(["timeout", str(args.timeout), "sby", "-f", "miter.sby"], cwd=out,
                            capture_output=True, text=True)
    return report(args, result, out, "miter of released and mutated %s" % top)


def report(args, result, out, subject):
    (out / "sby.log").write_text(result.stdout + result.stderr)
    status = [line for line in result.stdout.splitlines() if "DONE" in line or "summary" in line]
    print("\n".join(status[-4:]))
    passed = result.returncode == 0 and any("DONE (PASS" in line for line in status)
    print("%s  %s%s: %s" % ("PASS" if passed else "FAIL", args.case,
                            " (other change)" if args.replace else "", subject))
    return 0 if passed else 1

if __name__ == "__main__":
    sys.exit(main())
