#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

ECO_SOURCE=${ECO_SOURCE:-build/eco/eco2/src}
REFILL_DIR=${REFILL_DIR:-build/eco/eco2/refill_wait}
REFILL_WAIT_LIMIT=${REFILL_WAIT_LIMIT:-2}
REFILL_THREADS=${REFILL_THREADS:-4}
REFILL_CASES=${REFILL_CASES:-tests/cases}
REFILL_SOURCE_RULE=${REFILL_SOURCE_RULE:-make eco2-source}
MONITOR=eco/eco2/stream_bank_monitor.sv

# Bench defines and runs can be given for another lane count, the runs separated by semicolons.
REFILL_DEFINES=${REFILL_DEFINES:-}
if [ -n "${REFILL_RUNS:-}" ]; then
  IFS=';' read -ra RUNS <<< "$REFILL_RUNS"
else
  RUNS=("+test=write_priority" "+test=workload +case=workload")
fi

fail() {
  echo "refill wait: $1"
  echo "REFILL WAIT FAIL"
  exit 1
}

command -v verilator > /dev/null || fail "verilator is not installed"
[ -f "$MONITOR" ] || fail "no monitor $MONITOR"
[ -f "$ECO_SOURCE/tb/jilin_bsp_tb.sv" ] || fail "no patched sources in $ECO_SOURCE ($REFILL_SOURCE_RULE)"
[ -d "$ECO_SOURCE/$REFILL_CASES/priority_discard" ] || fail "no write priority cases in $ECO_SOURCE/$REFILL_CASES"
rm -rf "$REFILL_DIR"
mkdir -p "$REFILL_DIR"

# BUILD
# The bench of the patched copy with the monitor bound to both stream banks
verilator --binary --timing -j "$REFILL_THREADS" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique --top-module jilin_bsp_tb -Mdir "$REFILL_DIR"/obj -o bench $REFILL_DEFINES \
  "$ECO_SOURCE"/tb/models/*.v "$ECO_SOURCE"/rtl/*.sv "$ECO_SOURCE"/tb/jilin_bsp_tb.sv "$MONITOR" \
  > "$REFILL_DIR"/build.log 2>&1 || fail "verilator could not build the bench, see $REFILL_DIR/build.log"
bench=$(realpath "$REFILL_DIR"/obj/bench)
[ -x "$bench" ] || fail "no bench binary in $REFILL_DIR/obj"

# RUNS
# Each run must pass the bench, break no rule of the monitor and show refills and waited writes.
status=0
for run in "${RUNS[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log=$(realpath "$REFILL_DIR")/$name.log
  (cd "$ECO_SOURCE" && timeout 300 "$bench" $run +refill_wait_limit="$REFILL_WAIT_LIMIT" +period_ns=1.176) \
    > "$log" 2>&1 || { echo "refill wait: $name exited with an error, see $log"; status=1; }
  grep -q "^BENCH PASS" "$log" || { echo "refill wait: $name did not pass the bench"; status=1; }
  if grep -q "^MONITOR FAIL" "$log"; then
    grep -m 5 "^MONITOR FAIL" "$log"
    status=1
  fi
  grep "^MONITOR " "$log" | grep -v "^MONITOR FAIL" || true
  [ "$(grep -c "^MONITOR bank .* refills" "$log")" = 2 ] || { echo "refill wait: $name has no summary of both banks"; status=1; continue; }

  refill_wait=$(sed -n 's/^MONITOR bank .* longest refill wait \([0-9]*\) cycles.*/\1/p' "$log" | sort -n | tail -1)
  write_wait=$(sed -n 's/^MONITOR bank .* longest write wait \([0-9]*\) cycles.*/\1/p' "$log" | sort -n | tail -1)
  refills=$(sed -n 's/^MONITOR bank [0-9]*: \([0-9]*\) refills.*/\1/p' "$log" | paste -sd+ | bc)
  waited=$(sed -n 's/^MONITOR bank .* writes, \([0-9]*\) waited.*/\1/p' "$log" | paste -sd+ | bc)
  echo "$name: longest refill wait $refill_wait cycles, longest write wait $write_wait cycles, $refills refills, $waited waited writes"
  if [ "$name" = "test=workload,case=workload" ]; then
    echo "FIGURE refill_wait_max_cycles $refill_wait"
    echo "FIGURE write_wait_max_cycles $write_wait"
  elif [ "$name" = "test=four_start" ]; then
    echo "FIGURE start_refill_wait_max_cycles $refill_wait"
    echo "FIGURE start_write_wait_max_cycles $write_wait"
  fi
  [ "$refills" -gt 0 ] && [ "$waited" -gt 0 ] || { echo "refill wait: $name shows no refill or no waited write"; status=1; }
  [ "$refill_wait" -le "$REFILL_WAIT_LIMIT" ] || { echo "refill wait: $name lost $refill_wait cycles, limit $REFILL_WAIT_LIMIT"; status=1; }
  [ "$write_wait" -le 4 ] || { echo "refill wait: $name has a write that lost $write_wait cycles, limit 4"; status=1; }
done

if [ $status -ne 0 ]; then
  echo "REFILL WAIT FAIL"
  exit 1
fi
echo "REFILL WAIT PASS"
