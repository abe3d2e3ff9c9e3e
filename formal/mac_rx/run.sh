#!/bin/bash
set -uo pipefail

out=${1:-build/formal/mac_rx}

# The proof records one refactor, so both copies and the cells they use are
# taken from git at fixed commits and never from the working tree. e9a19c9 is
# the last commit with the 40-byte band end body.
baseline=2f962a1
changed=e9a19c9
rm -rf "$out"
mkdir -p "$out/band_full"

# SOURCES
# The earlier mac_rx leaves the DP16KD black box to the later file, because
# slang reads each file as a unit of its own and would see the box twice.
git show "$baseline:rtl/mac/mac_rx.sv" \
    | sed -e 's/^module mac_rx (/module mac_rx_before (/' -e '/^`include "dp16kd_cell.svh"/d' \
    > "$out/mac_rx_before.sv"
if ! grep -q '^module mac_rx_before (' "$out/mac_rx_before.sv"; then
  echo "formal: no mac_rx module at $baseline"
  exit 1
fi
for file in rtl/mac/mac_rx.sv rtl/mac/mac_crc32.sv rtl/mac/dp16kd_cell.svh; do
  if ! git show "$changed:$file" > "$out/${file##*/}"; then
    echo "formal: no $file at $changed"
    exit 1
  fi
done
cp formal/mac_rx/equivalence.sby formal/mac_rx/miter.sv "$out/"
cp "$out"/*.sby "$out"/*.sv "$out"/*.svh "$out/band_full/"

# PLANTED FAULT
# band_full: a band data word one short of the limit already counts as too long.
sed -i "s/band_words == BAND_WORDS_MAX - 9'd1/band_words == BAND_WORDS_MAX - 9'd2/" \
    "$out/band_full/mac_rx.sv"
if cmp -s "$out/mac_rx.sv" "$out/band_full/mac_rx.sv"; then
  echo "formal: nothing planted for band_full"
  exit 1
fi

# RUNS
# The proof must end in PASS, and the planted fault in FAIL with a trace. An
# error, a time-out or an undecided induction is neither.
status=0

expect() {
  local want=$1 dir=$2 task=$3
  local log="$dir/equivalence_$task.log"
  local result
  (cd "$dir" && timeout 3600 sby -f equivalence.sby "$task" > "${log##*/}" 2>&1)
  result=$(grep -o 'DONE ([A-Z]*' "$log" | tail -n 1 | cut -c7-)
  echo "formal: ${dir##*/} equivalence $task: ${result:-no result}, expected $want"
  [ "$result" = "$want" ] || status=1
}

expect PASS "$out" prove
expect FAIL "$out/band_full" bmc
if [ "$status" = 0 ] && ! ls "$out"/band_full/equivalence_bmc/engine_0/*.vcd > /dev/null 2>&1; then
  echo "formal: band_full failed without a trace"
  status=1
fi

exit $status
