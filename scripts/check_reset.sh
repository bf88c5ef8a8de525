#!/bin/bash
set -u
kind=$1
out=$2
shift 2
mkdir -p "$out"

if [ -z "${SIM:-}" ]; then
  echo "CHECK FAIL reset_$kind: no simulator command is set (SIM)"
  exit 1
fi
for file in "$@"; do
  if [ ! -s "$file" ]; then
    echo "CHECK FAIL reset_$kind: $file is missing"
    exit 1
  fi
done

# MODELS
# The RTL places the clock-gate cell by name and takes the testbench model of it. A netlist takes the kit's cells.
case $kind in
  rtl)
    cells=tb/cells/ICGx1_ASAP7_75t_L.sv
    ;;
  netlist)
    cells=$out/cells.v
    tclsh scripts/cell_models.tcl "$cells" || { echo "CHECK FAIL reset_$kind: cell models not written"; exit 1; }
    ;;
  *)
    echo "CHECK FAIL reset: unknown kind $kind"
    exit 1
    ;;
esac

# SIMULATION
log=$out/reset_$kind.log
$SIM "$cells" tb/macros/*.sv "$@" tests/reset/reset_tb.sv --top reset_tb > "$log" 2>&1
status=$?
grep -E '^(CHECK|after|traffic)' "$log" | sed "s/^/$kind: /"
if [ $status -ne 0 ] || ! grep -q '^CHECK PASS: control outputs known' "$log"; then
  [ $status -ne 0 ] && grep -m3 -E 'ERROR|error' "$log"
  echo "CHECK FAIL reset_$kind: see $log (exit $status)"
  exit 1
fi
echo "CHECK PASS reset_$kind: no control output unknown after reset"
