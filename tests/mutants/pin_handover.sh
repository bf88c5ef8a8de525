#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
line=${MUTANT_LINE:-83}
out=${MUTANT_BUILD:-$root/build/mutants/pin_handover_$line}
threads=${MUTANT_THREADS:-2}

rm -rf "$out"
mkdir -p "$out"
cp -r "$root/rtl" "$out/rtl"

# MUTANT COPY
sed -i "s/if (pin_dec\[line\] && !pin_inc\[line\] && pin_count\[line\] == 8'd1) begin/if (pin_dec[line] \&\& !(pin_inc[line] \&\& line != $line) \&\& pin_count[line] == 8'd1) begin/" \
  "$out/rtl/miss_unit.sv"
changed=$(diff "$root/rtl/miss_unit.sv" "$out/rtl/miss_unit.sv" | grep -c '^>')
if [ "$changed" -ne 1 ]; then
  echo "FAIL mutant copy: $changed lines changed in miss_unit.sv, expected 1"
  echo "0 passed, 1 failed"
  exit 1
fi

# BUILD
files=""
for name in $(python3 -c "import json; print(' '.join(json.load(open('$root/design.json'))['files']))"); do
  files="$files $out/$name"
done
cd "$root"
if ! verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --x-initial unique --x-assign unique --top-module pattie_ndc_tb --Mdir "$out/obj" -o bench \
    tb/macros/fakeram7_64x256.sv tb/macros/fakeram_256x64.sv tb/macros/fakeregfile_128x64.sv \
    tb/cells/ICGx1_ASAP7_75t_L.sv $files model/ndc_model_pkg.sv tb/pattie_ndc_tb.sv \
    > "$out/build.log" 2>&1; then
  echo "FAIL build, see $out/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# RUN
"$out/obj/bench" +test=hazards +period_ns=0.943 > "$out/hazards.log" 2>&1
if grep -q '^BENCH FAIL: pin handover' "$out/hazards.log"; then
  echo "PASS line $line: caught, $(grep -m1 "^BENCH FAIL" "$out/hazards.log" | cut -c13-)"
  echo "1 passed, 0 failed"
else
  echo "FAIL line $line: not caught by the pin handover cases, see $out/hazards.log"
  echo "0 passed, 1 failed"
  exit 1
fi
