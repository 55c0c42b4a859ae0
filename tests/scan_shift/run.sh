#!/bin/bash
set -u
cd "$(dirname "$0")/../.."
out=build/scan_shift
database=build/flow/3_2_place.odb
case_script=""

fail() {
  echo "scan_shift: $1"
  echo "SCAN SHIFT FAIL"
  exit 1
}

while [ $# -gt 0 ]; do
  case $1 in
    --db)
      [ $# -ge 2 ] || fail "no database after --db"
      database=$2
      shift 2
      ;;
    --case)
      [ $# -ge 2 ] && [ -f "$2" ] || fail "no case script after --case"
      case_script=$(realpath "$2")
      shift 2
      ;;
    --out)
      [ $# -ge 2 ] || fail "no folder after --out"
      out=$2
      shift 2
      ;;
    *)
      fail "unknown option $1"
      ;;
  esac
done

# TOOLS AND INPUTS
for tool in openroad yosys iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
liberty_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
[ -f "$database" ] || fail "$database missing"
for file in tests/scan_shift/netlist.tcl tests/scan_shift/cells.v tests/scan_shift/scan_shift_tb.sv tb/models/fakeram_256x128.sv; do
  [ -f $file ] || fail "$file missing"
done
rm -rf $out
mkdir -p $out || fail "cannot create $out"

# NETLIST AND CHAINS
# The database is copied first because a flow run may rewrite it meanwhile.
cp "$database" $out/place.odb || fail "cannot copy $database"
echo "scan_shift: $database, $(stat -c %y "$database" | cut -d. -f1)"
SCAN_SHIFT_OUT=$out SCAN_SHIFT_DB=$out/place.odb SCAN_SHIFT_CASE=$case_script \
  openroad -no_init -threads 4 -exit tests/scan_shift/netlist.tcl > $out/netlist.log 2>&1
if [ $? -ne 0 ] || [ ! -f $out/chains.svh ]; then
  tail -n 20 $out/netlist.log
  fail "openroad could not write the netlist"
fi
grep '^case:' $out/netlist.log
grep -v '^chain [0-7] length' $out/chains.txt
trace_faults=$(grep -c 'broken\|first flops on no chain' $out/chains.txt)

# CELL MODELS
# Combinational, buffer and tie cells are read from the slow-corner Liberty files, the rest from cells.v.
libraries=""
for vt in LVT RVT SLVT; do
  for family in AO OA SIMPLE; do
    libraries="$libraries $liberty_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_211120.lib.gz"
  done
  libraries="$libraries $liberty_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
done
commands=""
for library in $libraries; do
  [ -f $library ] || fail "$library missing"
  commands="$commands read_liberty -overwrite $library;"
done
yosys -q -p "$commands write_verilog -noattr $out/liberty_cells.v" > $out/models.log 2>&1 || fail "yosys could not read the Liberty files"

# SIMULATE
echo "scan_shift: $(iverilog -V 2>&1 | head -n 1)"
iverilog -g2012 -o $out/scan_shift.vvp -I $out -s scan_shift_tb tests/scan_shift/scan_shift_tb.sv $out/netlist.v \
  $out/liberty_cells.v tests/scan_shift/cells.v tb/models/fakeram_256x128.sv > $out/compile.log 2>&1
if [ $? -ne 0 ]; then
  head -n 20 $out/compile.log
  fail "iverilog could not build the netlist"
fi
timeout 280 vvp -n $out/scan_shift.vvp > $out/sim.log 2>&1
status=$?
cat $out/sim.log
[ $status -eq 0 ] || fail "vvp ended with status $status"
[ $trace_faults -eq 0 ] || fail "the chain trace found faults, see $out/chains.txt"
grep -qx "SCAN SHIFT PASS" $out/sim.log && ! grep -q "SCAN SHIFT FAIL" $out/sim.log || exit 1
