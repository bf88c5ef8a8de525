#!/usr/bin/env bash
set -u

out=$1
top=$2
flat=$3
shift 3
sources=("$@")
synth=${SYNTH:-gatesyn}
export THREADS=${THREADS:-2}

fail() {
  echo "unit-sizes: FAIL, $*" >&2
  exit 1
}

# UNITS
# Instances of the top, one line each, as "module instance".
top_file=$(printf '%s\n' "${sources[@]}" | grep -m1 "/$top\.sv$") || fail "no source file for $top"
instances=$(sed -nE 's/^ *([a-z_0-9]+) +(u_[a-z_0-9]+) *\( *$/\1 \2/p' "$top_file")
[ -n "$instances" ] || fail "no unit instances found in $top_file"
# A unit runs with its own defaults, so an instance with parameters would be sized wrongly.
if grep -nE '^ *[a-z_0-9]+ +#' "$top_file"; then
  fail "the instances above set parameters, which the unit runs do not take"
fi
modules=$(echo "$instances" | cut -d' ' -f1 | sort -u)

# FLAT SYNTHESIS
figure() {
  awk -v key="$2" '$1 == key { print $2; found = 1 } END { if (!found) exit 1 }' "$1"
}

[ -s "$flat" ] || fail "flat synthesis results $flat are missing"
flat_cells=$(figure "$flat" cells) || fail "no cell count in $flat"
flat_registers=$(figure "$flat" registers) || fail "no register count in $flat"
flat_area=$(figure "$flat" area) || fail "no area in $flat"

# CONSTRAINTS
# Every unit names its clock clk. It gets the core clock and uncertainty of the functional constraints, and the
# common drivers, loads and derates. Synthesis reads an SDC only from its own folder, so the common file is
# copied beside it.
mkdir -p "$out"
sdc=$out/unit.sdc
cp constraints/common.sdc "$out/common.sdc"
grep -E '^create_clock -name clk_core ' constraints/func.sdc | sed 's/get_ports clk_core/get_ports clk/' > "$sdc"
grep -E '^set_clock_uncertainty ' constraints/func.sdc >> "$sdc"
echo "source $(realpath "$out")/common.sdc" >> "$sdc"
[ "$(grep -c . "$sdc")" -eq 4 ] || fail "clock lines not found in constraints/func.sdc"

# SYNTHESIS
# Each module alone, with the block's own synthesis script and settings.
for module in $modules; do
  rm -rf "${out:?}/$module"
  mkdir -p "$out/$module"
  echo "unit-sizes: $module"
  $synth tools/synth.tcl "$out/$module" "$module" "$sdc" "${sources[@]}" > "$out/$module/synth.log" 2>&1 ||
    { tail -20 "$out/$module/synth.log"; fail "synthesis of $module"; }
  if grep -E 'SDC-002' "$out/$module/synth.log"; then
    fail "synthesis of $module could not run the constraint lines above"
  fi
done

commit=$(git rev-parse --short HEAD)
if [ -n "$(git status --porcelain -- "${sources[@]}" constraints)" ]; then
  commit="$commit with uncommitted sources"
fi

# TABLE
table=$out/unit_sizes.txt
{
  echo "unit synthesis of $commit"
  printf '%-15s %-14s %9s %9s %10s %14s\n' instance module cells registers area flat_registers
  total_cells=0
  total_registers=0
  total_area=0
  while read -r module instance; do
    results=$out/$module/results.rpt
    cells=$(figure "$results" cells) || fail "no cell count in $results"
    registers=$(figure "$results" registers) || fail "no register count in $results"
    area=$(figure "$results" area) || fail "no area in $results"
    flat_unit_registers=-
    if [ -s "$(dirname "$flat")/$top.v" ]; then
      flat_unit_registers=$(grep -cE "^ +DFF[A-Za-z0-9_]+ +\\\\$instance\\." "$(dirname "$flat")/$top.v")
    fi
    printf '%-15s %-14s %9d %9d %10.1f %14s\n' "$instance" "$module" "$cells" "$registers" "$area" "$flat_unit_registers"
    total_cells=$((total_cells + cells))
    total_registers=$((total_registers + registers))
    total_area=$(echo "$total_area + $area" | bc)
  done <<< "$instances"
  printf '%-30s %9d %9d %10.1f\n' "sum of units" "$total_cells" "$total_registers" "$total_area"

  printf '%-30s %9d %9d %10.1f\n' "flat synthesis" "$flat_cells" "$flat_registers" "$flat_area"
  printf '%-30s %+9d %+9d %+10.1f\n' "units less flat" "$((total_cells - flat_cells))" \
    "$((total_registers - flat_registers))" "$(echo "$total_area - $flat_area" | bc)"
  awk -v units="$total_cells" -v whole="$flat_cells" \
    'BEGIN { printf "the units sum to %.1f%% of the flat cell count\n", 100 * units / whole }'
} > "$table"
cat "$table"
