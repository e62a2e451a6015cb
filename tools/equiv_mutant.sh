#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# equiv_mutant.sh : eqcheck of a one-line RTL change after reset
# -----------------------------------------------------------------------------
# Usage: equiv_mutant.sh BUILD_DIR FILE LINE OLD NEW [BUDGET_S] [THREADS]
# Replaces the text OLD by NEW on line LINE of rtl/FILE in a copy, then asks
# eqcheck whether the copy and rtl/ act alike at the ports from reset on.
# Only exit 0 is a proof: 1 is a difference, 2 no answer, 3 to 5 a refusal.
set -u

root="$(cd "$(dirname "$0")/.." && pwd)"
build="${1:?build folder}"
file="${2:?file}"
line="${3:?line}"
old="${4:?old text}"
new="${5:?new text}"
budget="${6:-1500}"
threads="${7:-2}"

mkdir -p "$build"
build="$(realpath "$build")"
rm -rf "$build/rtl" "$build/in" "$build"/eqcheck.work.*
mkdir -p "$build/rtl" "$build/in"

# Mutated copy
cp "$root"/rtl/*.sv "$build/rtl/"
OLD="$old" NEW="$new" LINE="$line" perl -i -pe \
  'if ($. == $ENV{LINE}) { $n = s/\Q$ENV{OLD}\E/$ENV{NEW}/; die "text not on line\n" unless $n }' \
  "$build/rtl/$file" || exit 5
if diff -q "$root/rtl/$file" "$build/rtl/$file" > /dev/null; then
  echo "the copy is unchanged"
  exit 5
fi

# Libraries, macros last
lib_dir=/opt/orfs/flow/platforms/asap7/lib/NLDM
libs=()
for vt in R L SL; do
  libs+=("$lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz"
         "$lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib")
done
for name in fakeram7_256x256 fakeram_256x128 fakeregfile_64x64; do
  libs+=("$lib_dir/$name.lib")
done
lib_args=()
lib_list=""
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
  lib_list="$lib_list${lib_list:+, }'$lib'"
done

sources() {
  echo "$1/fle_pkg.sv"
  ls "$1"/*.sv | grep -v '/fle_pkg.sv$' | sort
}

# References of both designs
gatesyn ref --top balkhash_fle "${lib_args[@]}" -o "$build/in/ref.v" --findings "$build/in/ref.findings" \
  $(sources "$root/rtl") > "$build/ref.log" 2>&1 || { tail -5 "$build/ref.log"; exit 5; }
gatesyn ref --top balkhash_fle "${lib_args[@]}" -o "$build/mutant_words.v" --findings "$build/mutant.findings" \
  $(sources "$build/rtl") > "$build/mutant.log" 2>&1 || { tail -5 "$build/mutant.log"; exit 5; }

# The candidate has to be gates. Its x, from reads past the end of an array
# that the RTL guards, become 0, which is one value that the golden's x allows.
yosys -q -p "read_verilog -icells $build/mutant_words.v; setundef -zero; techmap; opt_clean -purge; setundef -zero; \
             write_verilog -noexpr -noattr $build/in/mutant.v" > "$build/gates.log" 2>&1 \
  || { tail -5 "$build/gates.log"; exit 5; }

cat > "$build/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/mutant.v', 'in/ref.v.boxes']
verilog_design1_top: 'balkhash_fle'
verilog_design2_top: 'balkhash_fle'
liberty_files: [$lib_list]
mode: reset
reset: {core_rst_n: 0, ref_rst_n: 0}
reset_cycles: 4
golden_x: dont_care
coarse_cells: true
fine_cells: both
clock: ['core_clk', 'ref_clk']
constants: {scan_en: 0, scan_mode: 0}
control_rule: off
budget_wall_s: $budget
threads: $threads
report_json: report.json
JOB

cd "$build" && eqcheck --config job.yaml > eqcheck.log 2>&1
status=$?
grep "Verdict" eqcheck.log || echo "no verdict line, exit $status"
exit $status
