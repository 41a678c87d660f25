#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
POWER_DB=${POWER_DB:-build/flow/final.odb}
POWER_DIR=${POWER_DIR:-build/power}
DESIGN_NAME=${DESIGN_NAME:-jilin_bsp}
# A revision gives the bench of its own copy and the arguments that point it at its cases. The
# derivative also gives the bench its defines for lane count and top.
BENCH=${BENCH:-tb/jilin_bsp_tb.sv}
BENCH_ARGS=${BENCH_ARGS:-}
BENCH_DEFINES=${BENCH_DEFINES:-}

# Every target of the block holds at SS, so the ratio is taken there rather than at TT.
POWER_CORNER=${POWER_CORNER:-SS}
LIBERTY_DIR=$FLOW_HOME/platforms/asap7/lib/NLDM
PERIOD_NS=1.176

fail() {
  echo "idle power: $1"
  echo "0 passed, 1 failed"
  exit 1
}

for tool in openroad yosys verilator; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
mkdir -p "$POWER_DIR"
rm -rf "$POWER_DIR"/power.odb "$POWER_DIR"/power.spef "$POWER_DIR"/$DESIGN_NAME.v "$POWER_DIR"/cells.txt "$POWER_DIR"/cell_functions.v "$POWER_DIR"/cells.v \
  "$POWER_DIR"/clock_gates.v "$POWER_DIR"/verilator "$POWER_DIR"/*.vcd "$POWER_DIR"/*.annotation "$POWER_DIR"/*.log

# NETLIST
# The database is copied first because another run may be writing its folder.
[ -f "$POWER_DB" ] || fail "no database $POWER_DB"
cp "$POWER_DB" "$POWER_DIR"/power.odb
SCAN_DB=$POWER_DIR/power.odb SCAN_NETLIST=$POWER_DIR/$DESIGN_NAME.v \
  openroad -exit -no_init -threads 4 scripts/scan_netlist.tcl > "$POWER_DIR"/netlist.log 2>&1 \
  || fail "openroad could not write the netlist, see $POWER_DIR/netlist.log"
grep -oE '^ +[A-Za-z0-9_]+ ' "$POWER_DIR"/$DESIGN_NAME.v | tr -d ' ' | grep -v -x -e wire -e input -e output -e assign \
  | sort -u > "$POWER_DIR"/cells.txt

# CELL MODELS
# Yosys builds each cell from its Liberty function, which is the same at every corner. It skips the
# clock gates, whose Liberty has no function, so every size and threshold takes the kit's ICGx1 model.
read_libraries=""
for threshold in LVT RVT SLVT; do
  for group in AO INVBUF OA SEQ SIMPLE; do
    for library in "$LIBERTY_DIR"/asap7sc7p5t_${group}_${threshold}_SS_nldm_2*.lib*; do
      read_libraries+="read_liberty -ignore_miss_func $library; "
    done
  done
done
logic_cells=$(grep -v -e '^ICG' -e '^fakeram' "$POWER_DIR"/cells.txt | tr '\n' ' ')
yosys -q -l "$POWER_DIR"/cells.log -p "$read_libraries select $logic_cells; write_verilog -selected -noattr $POWER_DIR/cell_functions.v" \
  || fail "yosys could not build the cell models, see $POWER_DIR/cells.log"

# Power is read from the cells' pins, so the dump keeps each cell's ports and leaves out its inner wires.
awk '/^  (input|output) / { port = 1; print; next }
     /^  (wire|reg) / && !port && !off { print "/*verilator tracing_off*/"; off = 1 }
     { port = 0; print }
     /^endmodule/ && off { print "/*verilator tracing_on*/"; off = 0 }' "$POWER_DIR"/cell_functions.v > "$POWER_DIR"/cells.v
for clock_gate in $(grep '^ICG' "$POWER_DIR"/cells.txt); do
  sed "s/\bICGx1_ASAP7_75t_L\b/$clock_gate/" tb/models/ICGx1_ASAP7_75t_L.v
done > "$POWER_DIR"/clock_gates.v

# SIMULATION
# The bench's delays in initial blocks raise warnings that would otherwise stop Verilator.
verilator --binary -j 4 --top-module power_activity_tb --timescale 1ns/1ps -Wno-lint -Wno-style -Wno-INITIALDLY -Wno-ZERODLY \
  --trace --trace-underscore --Mdir "$POWER_DIR"/verilator -o workload \
  "$POWER_DIR"/cells.v "$POWER_DIR"/clock_gates.v tb/models/fakeram*.v "$POWER_DIR"/$DESIGN_NAME.v \
  $BENCH_DEFINES "$BENCH" tb/power_activity_tb.sv > "$POWER_DIR"/compile.log 2>&1 \
  || fail "verilator could not build the simulation, see $POWER_DIR/compile.log"
simulation="$POWER_DIR/verilator/workload +test=workload +case=workload $BENCH_ARGS +period_ns=$PERIOD_NS"
$simulation > "$POWER_DIR"/workload.log 2>&1 || true
grep -q "^BENCH PASS" "$POWER_DIR"/workload.log || fail "the workload run did not pass, see $POWER_DIR/workload.log"
figure() {
  awk -v name="$1" '$1 == "FIGURE" && $2 == name { print $3 }' "$POWER_DIR"/workload.log
}
workload_start=$(figure workload_start_ns)
workload_end=$(figure workload_end_ns)
idle_start=$(figure idle_start_ns)
idle_end=$(figure idle_end_ns)
[ -n "$workload_start" ] && [ -n "$workload_end" ] && [ -n "$idle_start" ] && [ -n "$idle_end" ] \
  || fail "the workload run printed no windows, see $POWER_DIR/workload.log"
echo "workload window $workload_start to $workload_end ns, idle window $idle_start to $idle_end ns"

# ACTIVITY
$simulation +dump_from_ns=$workload_start +dump_to_ns=$workload_end +dump_file="$POWER_DIR"/workload.vcd \
  > "$POWER_DIR"/dump_workload.log 2>&1 &
workload_dump=$!
$simulation +dump_from_ns=$idle_start +dump_to_ns=$idle_end +dump_file="$POWER_DIR"/idle.vcd \
  > "$POWER_DIR"/dump_idle.log 2>&1 &
idle_dump=$!
wait $workload_dump || true
wait $idle_dump || true
grep -q "^DUMP" "$POWER_DIR"/dump_workload.log || fail "no workload dump, see $POWER_DIR/dump_workload.log"
grep -q "^DUMP" "$POWER_DIR"/dump_idle.log || fail "no idle dump, see $POWER_DIR/dump_idle.log"

# OpenSTA's VCD reader stops (stoll) on the eight-lane bench's real-valued variables, which lie
# outside the block's scope, so their declarations and value changes are taken out of both dumps.
sed -i '/\$var real /d; /^r/d' "$POWER_DIR"/workload.vcd "$POWER_DIR"/idle.vcd

# POWER
export FLOW_HOME POWER_DIR POWER_CORNER
openroad -exit -no_init -threads 4 scripts/idle_power.tcl > "$POWER_DIR"/power.log 2>&1 || true
grep "^activity\|^power\|^ratio\|^the dumps" "$POWER_DIR"/power.log || true
grep -q "^[0-9] passed, [0-9] failed$" "$POWER_DIR"/power.log \
  || fail "the power analysis ended without a result, see $POWER_DIR/power.log"
grep "^[0-9] passed, [0-9] failed$" "$POWER_DIR"/power.log
grep -q "^1 passed, 0 failed$" "$POWER_DIR"/power.log
