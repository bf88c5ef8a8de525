#!/bin/bash
set -u
netlist=$1
out=$2
mkdir -p "$out"

if [ -z "${SIM:-}" ]; then
  echo "CHECK FAIL scan: no simulator command is set (SIM)"
  exit 1
fi
if [ ! -s "$netlist" ]; then
  echo "CHECK FAIL scan: $netlist is missing"
  exit 1
fi

# TRACE
tclsh scripts/cell_models.tcl "$out/cells.v" || { echo "CHECK FAIL scan: cell models not written"; exit 1; }
tclsh scripts/scan_chains.tcl "$netlist" "$out/chains.f" > "$out/trace.log" 2>&1
trace_status=$?
grep '^CHECK' "$out/trace.log"
if [ ! -s "$out/chains.f" ]; then
  tail -5 "$out/trace.log"
  echo "CHECK FAIL scan: the trace gave no chain lengths"
  exit 1
fi

# SHIFT
# A chain that failed its trace is still shifted over the path that was found.
$SIM "$out/cells.v" tb/macros/*.sv "$netlist" tests/scan/scan_tb.sv --top scan_tb -f "$out/chains.f" \
  > "$out/shift.log" 2>&1
shift_status=$?
grep -E '^(CHECK|scan_out)' "$out/shift.log"
if [ $shift_status -ne 0 ] || ! grep -q '^CHECK PASS: 16 chains shift' "$out/shift.log"; then
  [ $shift_status -ne 0 ] && tail -5 "$out/shift.log"
  echo "CHECK FAIL scan: shift simulation of $netlist (exit $shift_status), see $out/shift.log"
  exit 1
fi
if [ $trace_status -ne 0 ]; then
  echo "CHECK FAIL scan: chain trace of $netlist, see $out/trace.log"
  exit 1
fi
echo "CHECK PASS scan: 16 chains of $netlist traced and shifted"
