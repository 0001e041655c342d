#!/bin/sh
# Equivalence of a patched module with its RTL

set -u
run_dir=$1
top=$2
clock=$3
reset=$4
patch_file=$5
shift 5
wall_seconds=${EQUIVALENCE_WALL:-600}
threads=${EQUIVALENCE_THREADS:-4}

fail() {
  echo "mutant equivalence: FAIL, $*"
  exit 1
}

# Check the inputs
for tool in gatesyn eqcheck patch tclsh; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -f "$patch_file" ] || fail "patch $patch_file not found"
[ $# -gt 0 ] || fail "no RTL files given"
library=$(echo 'source flow/settings.tcl; puts [lindex $slow_libs 0]' | tclsh) || fail "flow/settings.tcl not read"
[ -f "$library" ] || fail "library $library not found"

# Lay out the run folder
# The checker refuses symbolic links in its paths and inputs in its own folder,
# so the run uses the resolved folder and keeps every input one level below it.
mkdir -p "$run_dir"
run_dir=$(realpath "$run_dir")
rm -rf "$run_dir/in" "$run_dir/mutant" "$run_dir"/eqcheck.work.* "$run_dir/report.json" "$run_dir/difference.vcd"
mkdir -p "$run_dir/in" "$run_dir/mutant"
echo "mutant equivalence: $top with $patch_file, in $run_dir"

# Apply the patch to a copy of the RTL
cp --parents "$@" "$run_dir/mutant" || fail "RTL files not copied"
patch -s -p0 -d "$run_dir/mutant" < "$patch_file" || fail "patch $patch_file does not apply"
mutant_files=""
for file in "$@"; do
  mutant_files="$mutant_files $run_dir/mutant/$file"
done

# Write the RTL reference and build the mutant
# The reference is the unchanged RTL. The checker compares it with a gate
# netlist only, so the mutant is synthesized on its own.
gatesyn ref --top "$top" --lib "$library" --findings "$run_dir/in/ref.findings" \
  -o "$run_dir/in/ref.v" "$@" > "$run_dir/ref.log" 2>&1 || { tail -5 "$run_dir/ref.log"; fail "reference not written"; }
grep -E '^(x|z|undriven|full_case|parallel_case|latch|stop) ' "$run_dir/in/ref.findings" | sed 's/^/mutant equivalence: reference finding: /'
gatesyn --top "$top" --lib "$library" --threads "$threads" --same-polarity --stages "$run_dir/in/stages" \
  -o "$run_dir/in/mutant.v" $mutant_files > "$run_dir/synth.log" 2>&1 || { tail -5 "$run_dir/synth.log"; fail "mutant not synthesized"; }
echo "mutant equivalence: reference written, mutant synthesized"

# Compare the outputs from reset, with the registers free
cat > "$run_dir/job.yaml" << EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/mutant.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$library']
mode: reset
golden_x: free
coarse_cells: true
clock: ['$clock']
reset: {$reset: 0}
reset_cycles: 1
hints: ['in/stages']
threads: $threads
budget_wall_s: $wall_seconds
report_json: report.json
log_file: eqcheck.log
trace_vcd: difference.vcd
EOF

# Prove, and pass only on exit 0
echo "mutant equivalence: proving, budget $wall_seconds s"
start=$(date +%s)
(cd "$run_dir" && timeout --kill-after=30 $((wall_seconds + 120)) eqcheck --config job.yaml > run.log 2>&1)
status=$?
elapsed=$(( $(date +%s) - start ))
grep -h 'Verdict:' "$run_dir/run.log" | sed 's/.*Verdict: /mutant equivalence: verdict: /'
case $status in
  0)
    grep -q 'Verdict: EQUIVALENT (exit 0)' "$run_dir/run.log" || fail "exit 0 without an equivalent verdict"
    echo "mutant equivalence: PASS, the mutant equals the RTL at the outputs of $top from reset ($elapsed s)"
    ;;
  1)
    output=$(sed -n 's/.*Found difference for PO: \([^ ]*\).*/\1/p' "$run_dir/run.log" | head -1)
    frame=$(sed -n 's/.*differ at [^ ]* in frame \([0-9]*\).*/\1/p' "$run_dir/report.json" | head -1)
    fail "the mutant differs at ${output:-an output} in frame ${frame:-unknown}, trace in $run_dir/difference.vcd"
    ;;
  *)
    tail -n 5 "$run_dir/run.log"
    fail "no answer, exit code $status after $elapsed s"
    ;;
esac
