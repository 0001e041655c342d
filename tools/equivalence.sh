#!/bin/sh
# Equivalence of a netlist with the RTL

set -u
run_dir=$1
netlist=$2
stages=$3
kind=$4
shift 4
top=event_processor
wall_seconds=${EQUIVALENCE_WALL:-1800}
threads=${EQUIVALENCE_THREADS:-4}

fail() {
  echo "equivalence: FAIL, $*"
  exit 1
}

# Check the inputs
for tool in gatesyn eqcheck tclsh; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -s "$netlist" ] || fail "netlist $netlist not found"
[ -f "$stages/hints.lec" ] || fail "synthesis stages not found in $stages"
[ $# -gt 0 ] || fail "no RTL files given"
case $kind in
  plain|scan) ;;
  *) fail "unknown kind $kind" ;;
esac

# Take the slow corner's libraries from the flow settings
libraries=$(echo 'source flow/settings.tcl; puts [join $slow_libs "\n"]' | tclsh) || fail "flow/settings.tcl not read"
[ -n "$libraries" ] || fail "no libraries in flow/settings.tcl"

# Lay out the run folder
# The checker refuses symbolic links in its paths and inputs in its own folder,
# so the run uses the resolved folder and keeps every input one level below it.
mkdir -p "$run_dir"
run_dir=$(realpath "$run_dir")
rm -rf "$run_dir/in" "$run_dir"/eqcheck.work.* "$run_dir/report.json" "$run_dir/eqcheck.log"
mkdir -p "$run_dir/in"
cp -r "$stages" "$run_dir/in/stages"
echo "equivalence: $kind check of $netlist in $run_dir"

# Write the reference and the netlist copy
# With the chains stitched, the scan outputs are taken off both sides and the
# shift enable and test mode are held at 0.
library_options=""
library_list=""
for library in $libraries; do
  [ -f "$library" ] || fail "library $library not found"
  library_options="$library_options --lib $library"
  library_list="$library_list${library_list:+, }'$library'"
done
port_options=""
constants=""
if [ $kind = scan ]; then
  port_options="--remove-port scan_core_out --remove-port scan_link_out"
  constants="constants: {scan_en: 0, test_mode: 0}"
  python3 scripts/remove_ports.py "$netlist" $top "$run_dir/in/net.v" scan_core_out scan_link_out || fail "scan outputs not removed"
else
  cp "$netlist" "$run_dir/in/net.v"
fi
gatesyn ref --top $top $library_options $port_options --findings "$run_dir/in/ref.findings" \
  -o "$run_dir/in/ref.v" "$@" > "$run_dir/ref.log" 2>&1 || { tail -5 "$run_dir/ref.log"; fail "reference not written"; }
grep -E '^(x|z|undriven|full_case|parallel_case|latch|stop) ' "$run_dir/in/ref.findings" | sed 's/^/equivalence: reference finding: /'
echo "equivalence: reference written"

# Write the job
cat > "$run_dir/job.yaml" << EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$library_list]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'link_clk']
control_rule: off
$constants
hints: ['in/stages']
threads: $threads
budget_wall_s: $wall_seconds
report_json: report.json
log_file: eqcheck.log
EOF

# Prove, and pass only on exit 0
echo "equivalence: proving, budget $wall_seconds s"
start=$(date +%s)
(cd "$run_dir" && timeout --kill-after=30 $((wall_seconds + 300)) eqcheck --config job.yaml > run.log 2>&1)
status=$?
elapsed=$(( $(date +%s) - start ))
grep -h 'Verdict:' "$run_dir/run.log" | sed 's/.*Verdict: /equivalence: verdict: /'
if [ $status -ne 0 ]; then
  tail -n 5 "$run_dir/run.log"
  fail "exit code $status after $elapsed s"
fi
grep -q 'Verdict: EQUIVALENT (exit 0)' "$run_dir/run.log" || fail "exit 0 without an equivalent verdict"
echo "equivalence: PASS, $netlist equals the RTL ($elapsed s)"
