#!/bin/bash
set -u
out=$1
tests=${LOCKSTEP_TESTS:?}
seeds=${LOCKSTEP_SEEDS:?}
cycles=${LOCKSTEP_CYCLES:?}
release=${LOCKSTEP_RELEASE:?}
break_expression=${LOCKSTEP_BREAK:-}
ref_patch=${LOCKSTEP_REF_PATCH:?}
release_test=${LOCKSTEP_RELEASE_TEST:?}
here=$(dirname "$0")

if [ -z "${SIM:-}" ]; then
  echo "LOCKSTEP FAIL: no simulator command is set (SIM)"
  exit 1
fi
mkdir -p "$out"
started=$(date +%s)
passed=0
failed=0

# REFERENCE AND CURRENT DESIGN
# The reference is the release with the patch applied. The release as shipped is kept beside it.
python3 "$here/prepare.py" --prefix ref_ --commit "$release" "$out/release" || exit 1
python3 "$here/prepare.py" --prefix ref_ --commit "$release" "$out/ref" || exit 1
rm -f "$out/ref"/*.rej
if ! patch --fuzz=0 --no-backup-if-mismatch -s -p2 -d "$out/ref" < "$ref_patch"; then
  echo "LOCKSTEP FAIL: $ref_patch does not apply to the release at $release"
  exit 1
fi
patched=0
for file in "$out/release"/*.sv; do
  cmp -s "$file" "$out/ref/$(basename "$file")" || patched=$((patched + 1))
done
if [ "$patched" -eq 0 ]; then
  echo "LOCKSTEP FAIL: $ref_patch changes nothing in the release"
  exit 1
fi
echo "LOCKSTEP reference patched with $ref_patch: $patched files changed"
python3 "$here/prepare.py" --prefix new_ "$out/new" || exit 1
mapfile -t bench_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
if [ ${#bench_files[@]} -eq 0 ]; then
  echo "LOCKSTEP FAIL: design.json lists no bench files"
  exit 1
fi
if [ "$tests" = all ]; then
  tests=$(python3 -c 'import json; print(" ".join(p.split("=", 1)[1] for p in json.load(open("design.json"))["bench"]["plusargs"] if p.startswith("+test=")))')
  if [ -z "$tests" ]; then
    echo "LOCKSTEP FAIL: design.json lists no bench tests"
    exit 1
  fi
fi
shared="tb/cells/ICGx1_ASAP7_75t_L.sv $(ls tb/macros/*.sv)"
reference=$(cat "$out/ref/files.f")
current=$(cat "$out/new/files.f")

# A run passes on exit 0 with its own end line and the comparison's pass line, and on nothing else.
check_run() {
  local name=$1 log=$2 status=$3 end_line=$4
  if [ "$status" -eq 0 ] && grep -qx "$end_line" "$log" && grep -q '^LOCKSTEP PASS' "$log" && ! grep -q 'LOCKSTEP MISMATCH' "$log"; then
    echo "PASS $name: $(grep '^LOCKSTEP PASS' "$log" | sed 's/^LOCKSTEP PASS //')"
    passed=$((passed + 1))
  else
    grep -m3 -E 'LOCKSTEP MISMATCH|BENCH FAIL|FATAL|rror' "$log"
    echo "FAIL $name: exit $status, see $log"
    failed=$((failed + 1))
  fi
}

# BENCH TESTS
for test in $tests; do
  log=$out/bench_$test.log
  $SIM $shared $reference $current "$here/lockstep_top.sv" "${bench_files[@]}" --top pattie_ndc_tb +test="$test" > "$log" 2>&1
  check_run "bench $test" "$log" $? "BENCH PASS"
done

# RELEASE AS SHIPPED
# Without the patch the reference must differ on this bench test, and only where the patch mends it: a STATUS
# read one high and a refused invalidate, followed by the tile request that only the current design sends.
log=$out/release_$release_test.log
$SIM $shared $(cat "$out/release/files.f") $current "$here/lockstep_top.sv" "${bench_files[@]}" --top pattie_ndc_tb \
  +test="$release_test" +release_differences > "$log" 2>&1
status=$?
if [ "$status" -eq 0 ] && grep -q '^LOCKSTEP RELEASE DIFFERS: [1-9]' "$log" && ! grep -q 'LOCKSTEP MISMATCH' "$log"; then
  echo "PASS release as shipped on bench $release_test: $(grep '^LOCKSTEP RELEASE DIFFERS' "$log" | sed 's/^LOCKSTEP RELEASE DIFFERS: //')"
  passed=$((passed + 1))
else
  grep -m3 -E 'LOCKSTEP MISMATCH|LOCKSTEP RELEASE|BENCH FAIL|FATAL|rror' "$log"
  echo "FAIL release as shipped on bench $release_test: exit $status, see $log"
  failed=$((failed + 1))
fi

# RANDOM TRAFFIC
for seed in $seeds; do
  log=$out/random_$seed.log
  $SIM $shared $reference $current "$here/lockstep_top.sv" model/ndc_model_pkg.sv "$here/random_tb.sv" \
    --top lockstep_random_tb +seed="$seed" +cycles="$cycles" > "$log" 2>&1
  check_run "random seed $seed" "$log" $? "RANDOM DONE"
  sed -n '/^hits accepted/,/^weight reloads/p' "$log" | sed 's/^/  /'
done

# DIRECTED TRAFFIC
log=$out/directed.log
$SIM $shared $reference $current "$here/lockstep_top.sv" model/ndc_model_pkg.sv "$here/directed_tb.sv" \
  --top lockstep_directed_tb > "$log" 2>&1
check_run "directed traffic" "$log" $? "DIRECTED DONE"
grep -E '^(directed traffic:|reached:)' "$log" | sed 's/^/  /'

# BROKEN COPIES
# Each expression, separated by ' ;; ', changes a copy of the current miss unit, or of the RTL file that it names
# before a colon (coord_tag.sv:s/.../.../). The copy runs the directed traffic, then random seeds 1 and 3 for
# 40,000 cycles each, and the comparison must stop on one of them.
number=0
while [ -n "$break_expression" ]; do
  expression=${break_expression%% ;; *}
  if [ "$expression" = "$break_expression" ]; then
    break_expression=
  else
    break_expression=${break_expression#* ;; }
  fi
  number=$((number + 1))
  copy=$out/broken_$number
  mkdir -p "$copy"
  target=miss_unit.sv
  if [[ $expression =~ ^([a-z_]+\.sv):(.*)$ ]]; then
    target=${BASH_REMATCH[1]}
    expression=${BASH_REMATCH[2]}
  fi
  if [ ! -f "$out/new/$target" ]; then
    echo "FAIL broken copy $number: no file $target in the current design"
    failed=$((failed + 1))
    continue
  fi
  sed "$expression" "$out/new/$target" > "$copy/$target"
  if cmp -s "$out/new/$target" "$copy/$target"; then
    echo "FAIL broken copy $number: '$expression' changes nothing in $target"
    failed=$((failed + 1))
    continue
  fi
  broken="$(grep -v "/$target\$" "$out/new/files.f") $copy/$target"
  $SIM $shared $reference $broken "$here/lockstep_top.sv" model/ndc_model_pkg.sv \
    "$here/directed_tb.sv" --top lockstep_directed_tb > "$copy/directed.log" 2>&1
  status=$?
  log=$copy/directed.log
  for seed in 1 3; do
    if grep -q '^LOCKSTEP MISMATCH' "$log"; then
      break
    fi
    log=$copy/random_$seed.log
    $SIM $shared $reference $broken "$here/lockstep_top.sv" model/ndc_model_pkg.sv \
      "$here/random_tb.sv" --top lockstep_random_tb +seed=$seed +cycles=40000 > "$log" 2>&1
    status=$?
  done
  if [ $status -ne 0 ] && grep -q '^LOCKSTEP MISMATCH' "$log"; then
    echo "PASS broken copy $number rejected ($(basename "$log" .log)): $(grep -m1 '^LOCKSTEP MISMATCH' "$log")"
    passed=$((passed + 1))
  else
    echo "FAIL broken copy $number: '$expression' passed the directed and random traffic (exit $status), see $log"
    failed=$((failed + 1))
  fi
done

echo "LOCKSTEP $passed passed, $failed failed in $(( $(date +%s) - started )) s"
[ "$failed" -eq 0 ]
