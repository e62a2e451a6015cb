#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# scan_shift.sh : scan shift simulation of every chain
# -----------------------------------------------------------------------------
# Usage: scan_shift.sh NETLIST CHAIN_REPORT WORK_DIR
# The chain report has one line a flop: chain, position from scan_in, clock
# domain and instance. Exits 0 only when every chain shifts as reported.
set -u

root="$(cd "$(dirname "$0")/.." && pwd)"
netlist="$(realpath "$1")"
report="$(realpath "$2")"
work="$3"
simulator="${SIMULATOR:-$root/tools/fourstate.sh}"

for file in "$netlist" "$report"; do
  if [ ! -s "$file" ]; then
    echo "FAIL  scan_shift: $file is missing or empty"
    exit 1
  fi
done
mkdir -p "$work"
work="$(realpath "$work")"

# =============================================================================
# Cell models
# =============================================================================
bash "$root/signoff/cell_models.sh" "$work/cells" || exit 1

# =============================================================================
# Chains from the report
# =============================================================================
# The port count comes from the netlist, and every flop of the report is
# reached by its instance name there, so a report from another netlist fails
# to build.
ports=$(sed -nE 's/^\s*input\s+\[([0-9]+):0\]\s+scan_in\s*;.*/\1/p' "$netlist" | head -n 1)
if [ -z "$ports" ]; then
  echo "FAIL  scan_shift: no scan_in bus in $netlist"
  exit 1
fi
ports=$((ports + 1))

awk -v ports="$ports" '
  NF != 4 || $1 !~ /^[0-9]+$/ || $2 !~ /^[0-9]+$/ {
    printf "line %d of the report is not: chain position domain instance\n", NR > "/dev/stderr"
    bad = 1
    next
  }
  $1 >= ports {
    printf "chain %d has no scan port (%d ports)\n", $1, ports > "/dev/stderr"
    bad = 1
    next
  }
  {
    key = $1 " " $2
    if (key in seen) {
      printf "chain %d lists position %d twice\n", $1, $2 > "/dev/stderr"
      bad = 1
    }
    seen[key] = 1
    count[$1]++
    if ($2 + 1 > length_of[$1]) length_of[$1] = $2 + 1
    if ($1 in domain && domain[$1] != $3) {
      printf "chain %d mixes %s and %s\n", $1, domain[$1], $3 > "/dev/stderr"
      bad = 1
    }
    domain[$1] = $3
    plain = $4
    gsub(/\\/, "", plain)
    reference = plain
    if (reference !~ /^[A-Za-z_][A-Za-z0-9_]*$/) reference = "\\" reference " "
    flop[NR] = sprintf("  check_flop(%d, %d, \"%s\", dut.%s.QN, last);", $1, $2, plain, reference)
    flops++
  }
  END {
    for (chain in count) {
      if (count[chain] != length_of[chain]) {
        printf "chain %d has %d flops for positions up to %d\n", chain, count[chain], length_of[chain] - 1 > "/dev/stderr"
        bad = 1
      }
    }
    if (bad || flops == 0) exit 1
    longest = 0
    chains = 0
    lengths = ""
    domains = ""
    for (chain = 0; chain < ports; chain++) {
      length_value = (chain in length_of) ? length_of[chain] : 0
      if (length_value > 0) chains++
      if (length_value > longest) longest = length_value
      lengths = lengths (chain ? ", " : "") length_value
      domains = domains (chain ? ", " : "") "\"" ((chain in domain) ? domain[chain] : "none") "\""
    }
    print "// Written by signoff/scan_shift.sh from the chain report"
    printf "localparam int    SCAN_PORTS = %d;\n", ports
    printf "localparam int    CHAINS     = %d;\n", chains
    printf "localparam int    FLOPS      = %d;\n", flops
    printf "localparam int    LONGEST    = %d;\n", longest
    printf "localparam int    CHAIN_LENGTH [SCAN_PORTS] = %s{%s};\n", "\x27", lengths
    printf "localparam string CHAIN_DOMAIN [SCAN_PORTS] = %s{%s};\n", "\x27", domains
    print ""
    print "task automatic check_positions(input int last);"
    for (line = 1; line <= NR; line++)
      if (line in flop) print flop[line]
    print "endtask"
  }
' "$report" > "$work/scan_chains.svh" || {
  echo "FAIL  scan_shift: chain report $report is not usable"
  exit 1
}

# Every scan flop of the netlist must be on a reported chain
netlist_flops=$(grep -cE '^\s*SDFH\w+\s' "$netlist")
report_flops=$(grep -c . "$report")
if [ "$netlist_flops" -ne "$report_flops" ]; then
  echo "FAIL  scan_shift: $netlist_flops scan flops in the netlist, $report_flops in the report"
  exit 1
fi

# =============================================================================
# Simulation
# =============================================================================
{
  echo "+incdir+$work"
  cat "$work/cells/cells.f"
  echo "$root/model/fakeram7_256x256.sv"
  echo "$root/model/fakeram_256x128.sv"
  echo "$root/model/fakeregfile_64x64.sv"
  echo "$root/rtl/fle_pkg.sv"
  echo "$netlist"
  echo "$root/signoff/scan_shift_tb.sv"
} > "$work/scan_shift.f"

start=$(date +%s)
"$simulator" scan_shift_tb "$work/scan_shift.f" > "$work/scan_shift.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

grep -E "^(chain|POSITION|positions|scan_shift)" "$work/scan_shift.log"
if [ $status -ne 0 ] || ! grep -q "^scan_shift PASS" "$work/scan_shift.log"; then
  grep -m 5 -iE "error" "$work/scan_shift.log" | grep -v "scan_shift FAIL"
  echo "FAIL  scan_shift: $netlist against $report (${seconds} s, log $work/scan_shift.log)"
  exit 1
fi
echo "PASS  scan_shift: $netlist against $report (${seconds} s)"
