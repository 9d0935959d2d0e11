#!/usr/bin/env bash
set -u

if [ $# -ne 5 ]; then
  echo "usage: run_xcheck.sh WORK_DIR CELL_MODELS TOP_NETLIST BANK_NETLIST INGRESS_NETLIST" >&2
  exit 2
fi

work_dir=$1
shift
script_dir=$(cd "$(dirname "$0")" && pwd)
cycles=${XCHECK_CYCLES:-400}
time_limit=${XCHECK_TIMEOUT:-300}

# Status 2 means that the check could not run, and 1 that it ran and found an unknown output or a failed access.
give_up() {
  echo "XCHECK FAIL: $*"
  exit 2
}

# INPUTS
for file in "$@" "$script_dir/sram_models.v" "$script_dir/xcheck_tb.v"; do
  [ -s "$file" ] || give_up "missing input $file"
done
for tool in iverilog vvp timeout; do
  command -v $tool > /dev/null || give_up "$tool not found on PATH"
done
mkdir -p "$work_dir" || give_up "cannot create $work_dir"
rm -f "$work_dir/xcheck.vvp" "$work_dir/compile.log" "$work_dir/run.log"

# COMPILE
# Every compiler message fails the check, because a port width warning means a partition is wired wrongly.
start=$SECONDS
iverilog -g2012 -s xcheck_tb -o "$work_dir/xcheck.vvp" "$1" "$script_dir/sram_models.v" \
  "$script_dir/xcheck_tb.v" "$2" "$3" "$4" > "$work_dir/compile.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ -s "$work_dir/compile.log" ]; then
  head -n 20 "$work_dir/compile.log"
  give_up "iverilog exited with $status and $(wc -l < "$work_dir/compile.log") messages, see $work_dir/compile.log"
fi

# SIMULATE
compiled=$SECONDS
timeout "$time_limit" vvp -n "$work_dir/xcheck.vvp" +cycles="$cycles" > "$work_dir/run.log" 2>&1
status=$?
[ $status -eq 124 ] && give_up "vvp did not finish in $time_limit s, see $work_dir/run.log"
[ $status -eq 0 ] || give_up "vvp exited with $status, see $work_dir/run.log"

# VERDICT
# The log must hold only the bench's own lines and exactly one verdict as its last line.
unexpected=$(grep -v -E '^(XCHECK (UNKNOWN|ERROR) |resets released at |[0-9]+ of [0-9]+ control outputs unknown |CTRL read back as |[0-9]+ stream beats accepted |correction stream ended |[0-9]+ correction beats seen|scan_out unknown in |data unknown while |XCHECK (PASS|FAIL): |.*: \$finish called at )' "$work_dir/run.log")
if [ -n "$unexpected" ]; then
  echo "$unexpected" | head -n 20
  give_up "unexpected simulator output, see $work_dir/run.log"
fi

verdict=$(grep -E '^XCHECK (PASS|FAIL): ' "$work_dir/run.log")
last=$(grep -v -E '\$finish called at ' "$work_dir/run.log" | tail -n 1)
[ "$(echo "$verdict" | grep -c .)" -eq 1 ] && [ "$verdict" = "$last" ] || give_up "no single verdict at the end of $work_dir/run.log"

# The log keeps a line for every unknown output and cycle, and the console the first 20 of each output.
grep -v -E '(\$finish called at |^XCHECK (PASS|FAIL): )' "$work_dir/run.log" |
  awk '$2 == "UNKNOWN" && $4 == "=" { if (++seen[$3] > 20) next } { print }'
echo "compiled in $((compiled - start)) s, simulated $cycles cycles in $((SECONDS - compiled)) s"
echo "$verdict"

case "$verdict" in
  "XCHECK PASS: "*) exit 0 ;;
  *) exit 1 ;;
esac
