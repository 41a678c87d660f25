#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
XCHECK_DB=${XCHECK_DB:-build/flow/final.odb}
XCHECK_DIR=${XCHECK_DIR:-build/xcheck-netlist}
DESIGN_NAME=${DESIGN_NAME:-jilin_bsp}
# A revision gives the bench of its own copy and the arguments that point it at its cases. The
# derivative also gives the bench its defines for lane count and top.
BENCH=${BENCH:-tb/jilin_bsp_tb.sv}
BENCH_ARGS=${BENCH_ARGS:-}
BENCH_DEFINES=${BENCH_DEFINES:-}
XCHECK_NETLIST=${XCHECK_NETLIST:-}
XCHECK_TIMEOUT=${XCHECK_TIMEOUT:-240}
LIBERTY_DIR=$FLOW_HOME/platforms/asap7/lib/NLDM
PERIOD_NS=1.176

# BENCH RUNS
RUNS=(reset_min regs reset_core reset_lite)
declare -A PLUSARGS=(
  [reset_min]="+test=reset_min +seed=3"
  [regs]="+test=regs"
  [reset_core]="+test=reset_core +seed=1"
  [reset_lite]="+test=reset_lite +seed=1"
)

fail() {
  echo "xcheck netlist: $1"
  echo "0 passed, ${#RUNS[@]} failed"
  exit 1
}

for tool in openroad yosys iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
for model in tb/models/ICGx1_ASAP7_75t_L.v tb/models/fakeram7_256x32.v tb/models/fakeram_256x128.v "$BENCH"; do
  [ -f $model ] || fail "no file $model"
done
[ -d "$LIBERTY_DIR" ] || fail "no Liberty folder $LIBERTY_DIR"
mkdir -p "$XCHECK_DIR"
rm -rf "$XCHECK_DIR"/xcheck.odb "$XCHECK_DIR"/cells.txt "$XCHECK_DIR"/cells.v \
  "$XCHECK_DIR"/clock_gates.v "$XCHECK_DIR"/layout.v "$XCHECK_DIR"/wrapper.v "$XCHECK_DIR"/sim "$XCHECK_DIR"/*.log "$XCHECK_DIR"/*.status

# NETLIST
# The database is copied first because another run may be writing its folder.
# An existing netlist given in XCHECK_NETLIST is simulated as it is.
if [ -z "$XCHECK_NETLIST" ]; then
  [ -f "$XCHECK_DB" ] || fail "no database $XCHECK_DB"
  cp "$XCHECK_DB" "$XCHECK_DIR"/xcheck.odb
  XCHECK_NETLIST=$XCHECK_DIR/$DESIGN_NAME.v
  rm -f "$XCHECK_NETLIST"
  SCAN_DB=$XCHECK_DIR/xcheck.odb SCAN_NETLIST=$XCHECK_NETLIST \
    openroad -exit -no_init -threads 4 scripts/scan_netlist.tcl > "$XCHECK_DIR"/netlist.log 2>&1 \
    || fail "openroad could not write the netlist, see $XCHECK_DIR/netlist.log"
  rm -f "$XCHECK_DIR"/xcheck.odb
fi
[ -s "$XCHECK_NETLIST" ] || fail "no netlist $XCHECK_NETLIST"
grep -oE '^ +[A-Za-z0-9_]+ ' "$XCHECK_NETLIST" | tr -d ' ' | grep -v -x -e wire -e input -e output -e assign \
  | sort -u > "$XCHECK_DIR"/cells.txt || true
[ -s "$XCHECK_DIR"/cells.txt ] || fail "no cells in $XCHECK_NETLIST"

# CELL MODELS
# Yosys builds each cell from its Liberty function, and its flops have no initial value, so every
# register starts unknown. The clock gates have no function in Liberty, so every size and
# threshold takes the kit's ICGx1 model.
read_libraries=""
for threshold in LVT RVT SLVT; do
  for group in AO INVBUF OA SEQ SIMPLE; do
    for library in "$LIBERTY_DIR"/asap7sc7p5t_${group}_${threshold}_SS_nldm_2*.lib*; do
      read_libraries+="read_liberty -ignore_miss_func $library; "
    done
  done
done
logic_cells=$(grep -v -e '^ICG' -e '^fakeram' "$XCHECK_DIR"/cells.txt | tr '\n' ' ' || true)
yosys -q -l "$XCHECK_DIR"/cells.log -p "$read_libraries select $logic_cells; write_verilog -selected -noattr $XCHECK_DIR/cells.v" \
  || fail "yosys could not build the cell models, see $XCHECK_DIR/cells.log"
for clock_gate in $(grep '^ICG' "$XCHECK_DIR"/cells.txt); do
  sed "s/\bICGx1_ASAP7_75t_L\b/$clock_gate/" tb/models/ICGx1_ASAP7_75t_L.v
done > "$XCHECK_DIR"/clock_gates.v
while read -r cell; do
  grep -q "^module $cell\b" "$XCHECK_DIR"/cells.v "$XCHECK_DIR"/clock_gates.v tb/models/fakeram*.v \
    || fail "no model for cell $cell"
done < "$XCHECK_DIR"/cells.txt

# SCAN OUTPUT MASK
# In the layout each scan_out is the last flop of its chain, which may hold data without a reset,
# while the RTL drives it low. The bench counts scan_out among the core outputs, so the netlist is
# wrapped and scan_out is masked with scan_en. The scan shift simulation covers it in shift mode.
sed "s/^module $DESIGN_NAME (/module ${DESIGN_NAME}_layout (/" "$XCHECK_NETLIST" > "$XCHECK_DIR"/layout.v
grep -q "^module ${DESIGN_NAME}_layout (" "$XCHECK_DIR"/layout.v || fail "no module $DESIGN_NAME in $XCHECK_NETLIST"
awk -v header_line="module $DESIGN_NAME (" 'index($0, header_line) == 1 { header = 1 } header && /^ *wire / { exit } header { print }' \
  "$XCHECK_NETLIST" > "$XCHECK_DIR"/wrapper.v
cat >> "$XCHECK_DIR"/wrapper.v << EOF
 wire [15:0] layout_scan_out;

 ${DESIGN_NAME}_layout layout (.*, .scan_out(layout_scan_out));

 assign scan_out = layout_scan_out & {16{scan_en}};
endmodule
EOF

# SIMULATION
timeout "$XCHECK_TIMEOUT" iverilog -g2012 -o "$XCHECK_DIR"/sim -s jilin_bsp_tb "$XCHECK_DIR"/cells.v "$XCHECK_DIR"/clock_gates.v \
  tb/models/fakeram*.v "$XCHECK_DIR"/wrapper.v "$XCHECK_DIR"/layout.v $BENCH_DEFINES "$BENCH" > "$XCHECK_DIR"/compile.log 2>&1 \
  || fail "iverilog could not build the simulation, see $XCHECK_DIR/compile.log"

for run in "${RUNS[@]}"; do
  (
    start=$SECONDS
    status=0
    timeout "$XCHECK_TIMEOUT" vvp -n "$XCHECK_DIR"/sim ${PLUSARGS[$run]} $BENCH_ARGS +period_ns=$PERIOD_NS > "$XCHECK_DIR"/$run.log 2>&1 || status=$?
    echo "$status $((SECONDS - start))" > "$XCHECK_DIR"/$run.status
  ) &
done
wait

# RESULTS
passed=0
failed=0
reason=""
for run in "${RUNS[@]}"; do
  log=$XCHECK_DIR/$run.log
  status=unknown
  seconds=0
  [ -f "$XCHECK_DIR"/$run.status ] && read -r status seconds < "$XCHECK_DIR"/$run.status
  if [ "$status" = 124 ]; then
    verdict="timed out after $XCHECK_TIMEOUT s"
  elif grep -q "BENCH FAIL" "$log"; then
    verdict="BENCH FAIL, $(grep -m 1 '^ERROR' "$log" || echo 'no error line')"
  elif ! grep -q "^BENCH PASS" "$log"; then
    verdict="no result, exit status $status"
  elif [ "$status" != 0 ]; then
    verdict="BENCH PASS but exit status $status"
  else
    verdict="BENCH PASS"
  fi
  echo "run $run: $verdict, $seconds s"
  if [ "$verdict" = "BENCH PASS" ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    [ -n "$reason" ] || reason="$run: $verdict, see $log"
  fi
done
[ -z "$reason" ] || echo "xcheck netlist: $reason"
echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
