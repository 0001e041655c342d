#!/bin/sh
# Check runner with log and time limit

if [ $# -lt 4 ]; then
  echo "check: FAIL, give a label, a log, a time limit and a command"
  exit 1
fi
label=$1
log=$2
seconds=$3
shift 3
mkdir -p "$(dirname "$log")"

# Run the check under its time limit, showing its progress lines
echo "$label: running, log in $log, limit $seconds s"
start=$(date +%s)
timeout --kill-after=30 "$seconds" "$@" > "$log" 2>&1 &
runner=$!
tail -n +1 -f "$log" --pid=$runner | grep --line-buffered "^$label:" &
wait $runner
status=$?
sleep 1
elapsed=$(( $(date +%s) - start ))

# Pass only on a clean exit with the check's own pass line
if [ $status -eq 124 ] || [ $status -eq 137 ]; then
  echo "$label: FAIL, no result within $seconds s"
  exit 1
fi
if [ $status -ne 0 ]; then
  grep -v "^$label:" "$log" | tail -n 15
  echo "$label: FAIL, exit code $status after $elapsed s"
  exit 1
fi
if ! grep -q "^$label: PASS" "$log"; then
  grep -v "^$label:" "$log" | tail -n 15
  echo "$label: FAIL, the log has no pass line"
  exit 1
fi
echo "$label: PASS in $elapsed s"
