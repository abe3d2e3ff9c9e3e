#!/bin/bash
set -uo pipefail

out=${1:-build/formal/dispatcher}
tasks=${2:-small}

# The equivalence records one refactor, so both copies and sync_bit are taken
# from git at fixed commits and never from the working tree. e9a19c9 is the
# last commit with seven pass start words.
baseline=36c77ca
changed=e9a19c9
rm -rf "$out"
mkdir -p "$out/record" "$out/entry"

# SOURCES
git show "$baseline:rtl/render/dispatcher.sv" | sed 's/^module dispatcher /module dispatcher_before /' \
    > "$out/dispatcher_before.sv"
if ! grep -q '^module dispatcher_before ' "$out/dispatcher_before.sv"; then
  echo "formal: no dispatcher module at $baseline"
  exit 1
fi
for file in rtl/render/dispatcher.sv rtl/common/sync_bit.sv; do
  if ! git show "$changed:$file" > "$out/${file##*/}"; then
    echo "formal: no $file at $changed"
    exit 1
  fi
done
cp formal/dispatcher/flags.sby formal/dispatcher/equivalence.sby formal/dispatcher/miter.sv "$out/"
cp "$out"/*.sby "$out"/*.sv "$out/record/"
cp "$out"/*.sby "$out"/*.sv "$out/entry/"

# The flag assertions hold for the dispatcher of the working tree too, so
# that proof reads the current file.
mkdir -p "$out/current"
cp formal/dispatcher/flags.sby rtl/render/dispatcher.sv rtl/common/sync_bit.sv "$out/current/"

# PLANTED FAULTS
# record: record_past misses a record that is one word too long.
# entry: a polygon header goes to the lanes of the previous record.
sed -i "s/record_past <= 16'(refill_edges) >= consumed_left;/record_past <= 16'(refill_edges) > consumed_left;/" \
    "$out/record/dispatcher.sv"
sed -i "s/append_lanes = word_lanes;/append_lanes = dest;/" "$out/entry/dispatcher.sv"
for plant in record entry; do
  if cmp -s "$out/dispatcher.sv" "$out/$plant/dispatcher.sv"; then
    echo "formal: nothing planted for $plant"
    exit 1
  fi
done

# RUNS
# A proof must end in PASS, and a planted fault in FAIL with a trace. An
# error, a time-out or an undecided induction is neither.
status=0

expect() {
  local want=$1 dir=$2 file=$3 task=$4
  local log="$dir/${file%.sby}_$task.log"
  local result
  (cd "$dir" && timeout 3600 sby -f "$file" "$task" > "${log##*/}" 2>&1)
  result=$(grep -o 'DONE ([A-Z]*' "$log" | tail -n 1 | cut -c7-)
  echo "formal: ${dir##*/} ${file%.sby} $task: ${result:-no result}, expected $want"
  [ "$result" = "$want" ] || status=1
}

expect PASS "$out" flags.sby prove
expect PASS "$out/current" flags.sby prove
for task in $tasks; do
  expect PASS "$out" equivalence.sby "$task"
done
expect FAIL "$out/record" flags.sby bmc
expect FAIL "$out/record" equivalence.sby bmc
expect FAIL "$out/entry" equivalence.sby bmc

exit $status
