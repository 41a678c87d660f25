#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
SCAN_DB=${SCAN_DB:-build/flow/placed.odb}
SCAN_DIR=${SCAN_DIR:-build/scan}
SCAN_NETLIST=${SCAN_NETLIST:-}
DESIGN_NAME=${DESIGN_NAME:-jilin_bsp}
LIBERTY_DIR=$FLOW_HOME/platforms/asap7/lib/NLDM
export FLOW_HOME SCAN_DIR DESIGN_NAME

fail() {
  echo "scan shift: $1"
  echo "0 passed, 16 failed"
  exit 1
}

for tool in openroad yosys verilator; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
mkdir -p "$SCAN_DIR"
rm -rf "$SCAN_DIR"/chains.txt "$SCAN_DIR"/cells.txt "$SCAN_DIR"/cells.v "$SCAN_DIR"/clock_gates.v "$SCAN_DIR"/verilator "$SCAN_DIR"/shift.log

# NETLIST
# The database is copied first because another run may be writing its folder.
# An existing netlist given in SCAN_NETLIST is simulated as it is.
if [ -z "$SCAN_NETLIST" ]; then
  [ -f "$SCAN_DB" ] || fail "no database $SCAN_DB"
  cp "$SCAN_DB" "$SCAN_DIR"/scan.odb
  SCAN_NETLIST=$SCAN_DIR/$DESIGN_NAME.v
  SCAN_DB=$SCAN_DIR/scan.odb SCAN_NETLIST=$SCAN_NETLIST \
    openroad -exit -no_init -threads 4 scripts/scan_netlist.tcl > "$SCAN_DIR"/netlist.log 2>&1 \
    || fail "openroad could not write the netlist, see $SCAN_DIR/netlist.log"
fi
[ -f "$SCAN_NETLIST" ] || fail "no netlist $SCAN_NETLIST"
export SCAN_NETLIST

# CHAINS AND CELLS
openroad -exit -no_init -threads 4 scripts/scan_chains.tcl > "$SCAN_DIR"/chains.log 2>&1 \
  || fail "openroad could not trace the chains, see $SCAN_DIR/chains.log"
grep "^chain" "$SCAN_DIR"/chains.log || true
[ -s "$SCAN_DIR"/cells.txt ] || fail "no cells in $SCAN_NETLIST"

# CELL MODELS
# Yosys builds each cell from its Liberty function at the slow corner. It skips the clock gates,
# whose Liberty has no function, so every size and threshold takes the kit's ICGx1 model.
read_libraries=""
for threshold in LVT RVT SLVT; do
  for group in AO INVBUF OA SEQ SIMPLE; do
    for library in "$LIBERTY_DIR"/asap7sc7p5t_${group}_${threshold}_SS_nldm_2*.lib*; do
      read_libraries+="read_liberty -ignore_miss_func $library; "
    done
  done
done
logic_cells=$(grep -v -e '^ICG' -e '^fakeram' "$SCAN_DIR"/cells.txt | tr '\n' ' ')
yosys -q -l "$SCAN_DIR"/cells.log -p "$read_libraries select $logic_cells; write_verilog -selected -noattr $SCAN_DIR/cells.v" \
  || fail "yosys could not build the cell models, see $SCAN_DIR/cells.log"
for clock_gate in $(grep '^ICG' "$SCAN_DIR"/cells.txt); do
  sed "s/\bICGx1_ASAP7_75t_L\b/$clock_gate/" tb/models/ICGx1_ASAP7_75t_L.v
done > "$SCAN_DIR"/clock_gates.v

# SIMULATION
# The shift bench instantiates jilin_bsp, so the netlist of another macro is simulated under that
# name. Its ports and chains are the base's.
shift_netlist=$SCAN_NETLIST
if [ "$DESIGN_NAME" != jilin_bsp ]; then
  shift_netlist=$SCAN_DIR/shift_netlist.v
  sed "s/^module $DESIGN_NAME (/module jilin_bsp (/" "$SCAN_NETLIST" > "$shift_netlist"
  grep -q '^module jilin_bsp (' "$shift_netlist" || fail "no module $DESIGN_NAME in $SCAN_NETLIST"
fi
verilator --binary -j 4 --top-module scan_shift_tb --timescale 1ns/1ps -Wno-lint -Wno-style \
  --Mdir "$SCAN_DIR"/verilator -o scan_shift "$SCAN_DIR"/cells.v "$SCAN_DIR"/clock_gates.v \
  tb/models/fakeram*.v "$shift_netlist" tb/scan_shift_tb.sv > "$SCAN_DIR"/compile.log 2>&1 \
  || fail "verilator could not build the simulation, see $SCAN_DIR/compile.log"
"$SCAN_DIR"/verilator/scan_shift +chains="$SCAN_DIR"/chains.txt +seed=${SCAN_SEED:-1} > "$SCAN_DIR"/shift.log 2>&1 || true
grep "^chain" "$SCAN_DIR"/shift.log || true
grep -q "^[0-9]* passed, [0-9]* failed$" "$SCAN_DIR"/shift.log \
  || fail "the simulation ended without a result, see $SCAN_DIR/shift.log"
grep "^[0-9]* passed, [0-9]* failed$" "$SCAN_DIR"/shift.log
grep -q "^16 passed, 0 failed$" "$SCAN_DIR"/shift.log
