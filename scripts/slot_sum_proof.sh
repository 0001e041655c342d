#!/bin/sh
# Window sum proof of the event slot

set -u
if [ $# -lt 3 ]; then
  echo "window sum proof: FAIL, give a run folder, a patch and the RTL files"
  exit 1
fi
run_dir=$1
patch_file=$2
shift 2
limit=${SLOT_SUM_LIMIT:-600}
slot_file=rtl/event_slot.sv
script_dir=$(dirname "$(realpath "$0")")

fail() {
  echo "window sum proof: FAIL, $*"
  exit 1
}

# Check the inputs
for tool in sby yosys yosys-abc z3 patch timeout; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
yosys -p 'help read_slang' > /dev/null 2>&1 || fail "the slang front end of yosys is not installed"
[ -f "$patch_file" ] || fail "patch $patch_file not found"
for file in "$@"; do
  [ -f "$file" ] || fail "RTL file $file not found"
done
case " $* " in
  *" $slot_file "*) ;;
  *) fail "$slot_file is not among the RTL files" ;;
esac
echo "window sum proof: event_slot with $patch_file, in $run_dir"

# Copy the RTL twice and patch the second copy
rm -rf "$run_dir"
mkdir -p "$run_dir/rtl" "$run_dir/patched"
run_dir=$(realpath "$run_dir")
cp --parents "$@" "$run_dir/rtl" || fail "RTL files not copied"
cp --parents "$@" "$run_dir/patched" || fail "RTL files not copied"
patch -s -p0 -d "$run_dir/patched" < "$patch_file" || fail "patch $patch_file does not apply"
changed=$(cd "$run_dir" && diff -rq rtl patched | wc -l)
[ "$changed" -eq 1 ] && ! cmp -s "$run_dir/rtl/$slot_file" "$run_dir/patched/$slot_file" \
  || fail "the patch must change $slot_file and nothing else"

# Rename the patched module
sed -i 's/^module event_slot$/module event_slot_patched/' "$run_dir/patched/$slot_file"
grep -q '^module event_slot_patched$' "$run_dir/patched/$slot_file" || fail "module event_slot not found in the patched copy"
echo "window sum proof: patch applied"

# Write the proof job
# Registers without reset start at zero, which scorr needs to match the two
# forms register by register. With the gates open every data register reloads
# on each clock, so no valid event carries a start value.
# scorr proves the two area paths equal by induction over two clocks ahead of
# pdr. Without it pdr and z3 ran for many minutes on the carry-save sum. pdr
# keeps going over all outputs because it reports outputs that scorr made
# constant as undecided.
rtl_files=""
for file in "$@"; do
  [ "$file" = "$slot_file" ] || rtl_files="$rtl_files $(basename "$file")"
done
cat > "$run_dir/proof.sby" << EOF
[options]
mode prove
aigsmt z3
timeout $limit

[engines]
abc scorr -F 2 -C 1000000; pdr --keep-going

[script]
read_slang --ignore-assertions --top event_slot --top event_slot_patched$rtl_files open_clock_gate.sv event_slot.sv event_slot_patched.sv
read_slang --top slot_sum_proof ep_pkg.sv slot_sum_proof.sv
prep -top slot_sum_proof
flatten
opt -full
setundef -zero -init

[files]
$(for file in "$@"; do echo "$run_dir/rtl/$file"; done)
event_slot_patched.sv $run_dir/patched/$slot_file
$script_dir/open_clock_gate.sv
$script_dir/slot_sum_proof.sv
EOF

# Prove, and pass only on a proved result
echo "window sum proof: proving, limit $limit s"
start=$(date +%s)
timeout --kill-after=30 $((limit + 60)) sby -f "$run_dir/proof.sby" > "$run_dir/sby.log" 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))
result=$(head -n 1 "$run_dir/proof/status" 2>/dev/null | cut -d ' ' -f 1)
grep -E 'summary: (engine_|.*(failed|passed|unknown))' "$run_dir/sby.log" | sed 's/^.*summary: /window sum proof: sby: /'
case "$status:$result" in
  0:PASS)
    echo "window sum proof: PASS, the patched slot equals the RTL at every valid event ($elapsed s)"
    ;;
  *:FAIL)
    failed=$(sed -n 's/.*summary: *failed assertion slot_sum_proof\.\([a-z_]*\) .* step \([0-9]*\)$/\1 in step \2/p' "$run_dir/sby.log" | paste -sd ',' | sed 's/,/, /g')
    fail "the patched slot differs at ${failed:-an unnamed assertion} after $elapsed s, traces in $run_dir/proof/engine_0"
    ;;
  124:* | 137:* | *:TIMEOUT)
    fail "no result within $limit s"
    ;;
  *)
    tail -n 15 "$run_dir/sby.log"
    fail "no proof, exit code $status, status ${result:-missing}, after $elapsed s"
    ;;
esac
