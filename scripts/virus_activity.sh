#!/bin/bash
set -u
netlist=$1
views=$2
work=$3
mkdir -p "$work" "$views"

if [ -z "${SIM:-}" ]; then
  echo "activity: FAIL, no simulator command is set (SIM)"
  exit 1
fi
if [ ! -s "$netlist" ]; then
  echo "activity: FAIL, $netlist is missing"
  exit 1
fi

# MODELS
tclsh scripts/cell_models.tcl "$work/cells.v" || { echo "activity: FAIL, cell models not written"; exit 1; }
sources=("$work/cells.v" tb/macros/*.sv "$netlist" model/ndc_model_pkg.sv tb/pattie_ndc_tb.sv)
run=(+test=virus +period_ns=0.943 +seed=1)

# WINDOW
# The testbench prints the window only at the end of the run, so a first run finds it and a second one dumps it.
$SIM "${sources[@]}" --top pattie_ndc_tb "${run[@]}" > "$work/window.log" 2>&1
status=$?
from_ns=$(awk '/^FIGURE virus_start_ns/ { print $3 }' "$work/window.log")
to_ns=$(awk '/^FIGURE virus_end_ns/ { print $3 }' "$work/window.log")
if [ $status -ne 0 ] || ! grep -q '^BENCH PASS' "$work/window.log" || [ -z "$from_ns" ] || [ -z "$to_ns" ]; then
  tail -5 "$work/window.log"
  echo "activity: FAIL, the virus run on $netlist gave no window (exit $status), see $work/window.log"
  exit 1
fi
echo "activity: virus window $from_ns to $to_ns ns"

# DUMP
vcd=$work/virus.vcd
rm -f "$vcd"
$SIM "${sources[@]}" scripts/virus_window.sv --top pattie_ndc_tb --top virus_window "${run[@]}" \
  +window_from_ns=$from_ns +window_to_ns=$to_ns +window_vcd=$vcd > "$work/dump.log" 2>&1
status=$?
if [ $status -ne 0 ] || ! grep -q '^BENCH PASS' "$work/dump.log" || ! grep -q "^WINDOW $from_ns $to_ns\$" "$work/dump.log" \
  || ! grep -q "^FIGURE virus_start_ns $from_ns\$" "$work/dump.log" || ! grep -q "^FIGURE virus_end_ns $to_ns\$" "$work/dump.log" \
  || [ ! -s "$vcd" ]; then
  tail -5 "$work/dump.log"
  echo "activity: FAIL, the dump run did not repeat the window, see $work/dump.log"
  exit 1
fi

# The dump ends at the last change within the window, and a closing time stamp marks the window's end.
end_ps=$(awk -v ns="$to_ns" 'BEGIN { printf "%d", ns * 1000 + 0.5 }')
awk -v end="$end_ps" '/^#[0-9]+$/ { if (substr($0, 2) + 0 > end) exit; last = substr($0, 2) + 0 }
  /^\$dumpoff/ { exit } { print } END { if (last != end) print "#" end }' "$vcd" | gzip -n > "$views/pattie_ndc.virus.vcd.gz"
rm -f "$vcd"
{
  echo "test,seed,period_ns,scope,start_ns,end_ns"
  echo "virus,1,0.943,pattie_ndc_tb/dut,$from_ns,$to_ns"
} > "$views/pattie_ndc.virus_window.csv"
echo "activity: $views/pattie_ndc.virus.vcd.gz, $(zcat "$views/pattie_ndc.virus.vcd.gz" | grep -c '\$var') signals"
