#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${MUTANT_BUILD:-$root/build/mutants/fill_order}
threads=${MUTANT_THREADS:-2}
term=${MUTANT_TERM:-1\'b1}

rm -rf "$out"
mkdir -p "$out"
cp -r "$root/rtl" "$out/rtl"

# MUTANT COPY
# The age test of the fill buffer head is replaced by term (1'b1 by default), so each grid
# writes its highest numbered beat first instead of its oldest.
term=$(printf '%s' "$term" | sed 's/[&/\]/\\&/g')
sed -i "s/if (grid_member\[grid\]\[index\] \&\& (beat_older\[index\] \& grid_member\[grid\]) == 4'd0) begin/if (grid_member[grid][index] \&\& $term) begin/" \
  "$out/rtl/latent_cache.sv"
changed=$(diff "$root/rtl/latent_cache.sv" "$out/rtl/latent_cache.sv" | grep -c '^>')
if [ "$changed" -ne 1 ]; then
  echo "FAIL mutant copy: $changed lines changed in latent_cache.sv, expected 1"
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
# The scoreboard stops the run at the first wrong result, which must come after the
# cases have started.
"$out/obj/bench" +test=hazards +period_ns=0.943 > "$out/hazards.log" 2>&1
first=$(grep -m1 '^BENCH FAIL' "$out/hazards.log")
if grep -q '^quads at completion' "$out/hazards.log" && [[ "$first" =~ ^BENCH\ FAIL:\ result\ [0-9]+\ wrong ]] \
    && awk '/^quads at completion/ { started = 1 } /^BENCH FAIL/ { exit !started }' "$out/hazards.log"; then
  echo "PASS latent_cache.sv line 74: caught, $(echo "$first" | cut -c13-)"
  echo "1 passed, 0 failed"
else
  echo "FAIL latent_cache.sv line 74: not caught by the cases of quads at completion, see $out/hazards.log"
  echo "0 passed, 1 failed"
  exit 1
fi
