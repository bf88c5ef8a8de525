#!/bin/bash
# Random start state probe of the top-level testbench.
#
# Builds a copy of the bench with every register and memory of the design
# starting from a random value (+verilator+rand+reset+2), and runs each bench
# test for SEEDS seeds.
#
# The reset synchronizers are two plain flip-flops (rtl/reset_sync.sv), so for
# the first two edges of each clock after time 0 the synchronized reset is
# itself random, and the design's assertions (disabled only while reset is 1)
# may see the random state. The copy therefore adds one block, used only with
# +assert_after_reset: assertions are off until both flip-flops of all three
# reset synchronizers read 1 (the reset input has been seen, so the
# synchronized reset stays 1 until the input rises), and the time when they
# come on is printed.
#
#   tests/probes/random_start.sh            gated runs: every test and seed must pass
#   PROBE_GATE=0 tests/probes/random_start.sh   the same runs without the gate
#
# Output: one line a run, then "N passed, M failed". Exit 1 on any failed run,
# on a build error, or when the gate did not come on in a gated run.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${PROBE_BUILD:-$root/build/probes/random_start}
seeds=${SEEDS:-8}
threads=${PROBE_THREADS:-2}
gate=${PROBE_GATE:-1}
tests="allhit allmiss latency virus mixed regport inflight reset_core reset_reg reset_both hazards"

mkdir -p "$out"
rm -rf "$out/obj" "$out"/run_*.log

# BENCH COPY with the gate block ahead of the main block
python3 - "$root/tb/pattie_ndc_tb.sv" "$out/pattie_ndc_tb.sv" <<'EOF'
import sys
src = open(sys.argv[1]).read()
anchor = "  initial begin : main\n"
gate = """  // random start state probe only (tests/probes/random_start.sh)
  initial begin : probe_assert_gate
    if ($test$plusargs("assert_after_reset")) begin
      $assertoff;
      // both flops of each synchronizer at 1: the reset input has been seen and the
      // synchronized reset stays 1 until the input rises again
      wait (dut.u_rst_core.capture === 1'b1 && dut.u_rst_core.reset === 1'b1 &&
            dut.u_rst_reg.capture === 1'b1 && dut.u_rst_reg.reset === 1'b1 &&
            dut.u_rst_reg_core.capture === 1'b1 && dut.u_rst_reg_core.reset === 1'b1);
      $asserton;
      $display("probe: assertions on at %0.3f ns", $realtime);
    end
  end

"""
if src.count(anchor) != 1:
    sys.exit("FAIL bench copy: the main block was found %d times, expected once" % src.count(anchor))
open(sys.argv[2], "w").write(src.replace(anchor, gate + anchor))
EOF
if [ $? -ne 0 ]; then
  echo "0 passed, 1 failed"
  exit 1
fi

# BUILD
files=""
for name in $(python3 -c "import json; print(' '.join(json.load(open('$root/design.json'))['files']))"); do
  files="$files $root/$name"
done
if ! verilator --binary --timing --assert -j "$threads" -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --x-initial unique --x-assign unique --top-module pattie_ndc_tb --Mdir "$out/obj" -o bench \
    "$root/tb/macros/fakeram7_64x256.sv" "$root/tb/macros/fakeram_256x64.sv" "$root/tb/macros/fakeregfile_128x64.sv" \
    "$root/tb/cells/ICGx1_ASAP7_75t_L.sv" $files "$root/model/ndc_model_pkg.sv" "$out/pattie_ndc_tb.sv" \
    > "$out/build.log" 2>&1; then
  echo "FAIL build, see $out/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# RUN
plus=""
[ "$gate" = "1" ] && plus="+assert_after_reset"
passed=0
failed=0
for seed in $(seq 1 "$seeds"); do
  for t in $tests; do
    log="$out/run_${t}_$seed.log"
    timeout 600 "$out/obj/bench" +test=$t +period_ns=0.943 +verilator+rand+reset+2 +verilator+seed+$seed $plus \
      > "$log" 2>&1
    rc=$?
    first_error=$(grep -m1 -E '%Error|^BENCH FAIL' "$log" | cut -c1-160)
    on=$(grep -m1 "^probe: assertions on at" "$log" | awk "{print \$(NF-1)}")
    if [ $rc -eq 0 ] && grep -q '^BENCH PASS' "$log" && { [ "$gate" != "1" ] || [ -n "$on" ]; }; then
      echo "PASS $t seed $seed${on:+ (assertions on at $on ns)}"
      passed=$((passed + 1))
    else
      [ "$gate" = "1" ] && [ -z "$on" ] && first_error="${first_error:-gate never came on}"
      echo "FAIL $t seed $seed (exit $rc): ${first_error:-no BENCH PASS line}"
      failed=$((failed + 1))
    fi
  done
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
