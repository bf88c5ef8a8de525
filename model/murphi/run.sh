#!/bin/bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out="$root/build/model"
limit=300
failed=0

mkdir -p "$out"
if ! command -v rumur >/dev/null; then
  echo "FAIL rumur is not installed (apt-get install rumur)"
  exit 1
fi

# BUILD AND RUN ONE MODEL
# check NAME SOURCE EXPECT: EXPECT is "clean", or the text of the error that
# the model must report.
check() {
  local name=$1 source=$2 expect=$3
  local log="$out/$name.log"
  rumur --threads 2 --deadlock-detection stuttering "$source" -o "$out/$name.c" \
    || { echo "FAIL $name: rumur"; failed=1; return; }
  cc -std=gnu11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread \
    || { echo "FAIL $name: cc"; failed=1; return; }
  local start=$SECONDS
  timeout $limit "$out/$name" > "$log" 2>&1
  local status=$?
  local seconds=$((SECONDS - start))
  local states
  states=$(grep -o '[0-9]* states' "$log" | tail -1)
  if [ $status -eq 124 ]; then
    echo "FAIL $name: over $limit s"
    failed=1
  elif [ "$expect" = clean ]; then
    if [ $status -eq 0 ] && grep -q 'No error found' "$log"; then
      echo "PASS $name: ${states:-?}, ${seconds} s"
    else
      echo "FAIL $name: $(grep -m1 -A2 'error trace for' "$log" | tail -1 | sed 's/^[[:space:]]*//')$(grep 'not hit' "$log" | sed 's/^[[:space:]]*/ /')"
      failed=1
    fi
  else
    if grep -A2 'error trace for' "$log" | grep -q "$expect"; then
      echo "PASS $name: finds \"$expect\", ${seconds} s"
    else
      echo "FAIL $name: expected \"$expect\""
      failed=1
    fi
  fi
}

# SWITCH ONE RULE OFF
variant() {
  local source=$1 switch=$2 name=$3
  sed "s/^  $switch: true;/  $switch: false;/" "$here/$source" > "$out/$name.m"
  grep -q "^  $switch: false;" "$out/$name.m" || { echo "FAIL $name: no switch $switch"; failed=1; }
  echo "$out/$name.m"
}

# SPECIFICATION RULES
check messages "$here/messages.m" clean
check pipeline "$here/pipeline.m" clean

# EACH RULE TAKEN OUT
check messages_no_pin_retry "$(variant messages.m PIN_RETRY messages_no_pin_retry)" deadlock
check pipeline_no_victim_correction "$(variant pipeline.m VICTIM_CORRECTION pipeline_no_victim_correction)" \
  "a hit uses a way holding another tile"
check pipeline_no_join_correction "$(variant pipeline.m JOIN_CORRECTION pipeline_no_join_correction)" \
  "no tile has two lines in a set"
check pipeline_no_complete_correction "$(variant pipeline.m COMPLETE_CORRECTION pipeline_no_complete_correction)" \
  "a join on a line that is not pending"
check pipeline_no_open_match "$(variant pipeline.m OPEN_MATCH pipeline_no_open_match)" \
  "a pending tap finds another entry than its line's"
check pipeline_no_youngest_by_age "$(variant pipeline.m YOUNGEST_BY_AGE pipeline_no_youngest_by_age)" \
  "released wait vector is not empty"

exit $failed
