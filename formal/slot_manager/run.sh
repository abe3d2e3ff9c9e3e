#!/bin/bash
set -uo pipefail

out=${1:-build/formal/slot_manager}

# The proof records one refactor, so both copies and the cells they use are
# taken from git at fixed commits and never from the working tree. e9a19c9 is
# the last commit with the 28-byte descriptor.
reference=36c77ca
changed=e9a19c9
rm -rf "$out"
mkdir -p "$out/src" "$out/status_slot"

# SOURCES
git show "$reference:rtl/sdram/slot_manager.sv" \
    | sed 's/^module slot_manager (/module slot_manager_reference (/' > "$out/src/slot_manager_reference.sv"
if ! grep -q '^module slot_manager_reference (' "$out/src/slot_manager_reference.sv"; then
  echo "formal: no slot_manager module at $reference"
  exit 1
fi
for file in rtl/sdram/slot_manager.sv rtl/common/sync_bit.sv rtl/common/reset_sync.sv; do
  if ! git show "$changed:$file" > "$out/src/${file##*/}"; then
    echo "formal: no $file at $changed"
    exit 1
  fi
done
cp formal/slot_manager/equivalence.sby "$out/src/"
cp "$out"/src/* "$out/status_slot/"

# PLANTED FAULT
# status_slot: a status reports the slot of the frame where it should report
# the loading slot, and the other way round.
sed -i "s/assign due_slot = apply_abort || apply_validate ? due_load_slot : due_frame_slot;/assign due_slot = apply_abort || apply_validate ? due_frame_slot : due_load_slot;/" \
    "$out/status_slot/slot_manager.sv"
if cmp -s "$out/src/slot_manager.sv" "$out/status_slot/slot_manager.sv"; then
  echo "formal: nothing planted for status_slot"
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

expect PASS "$out/src" prove
expect FAIL "$out/status_slot" bmc
if [ "$status" = 0 ] && ! ls "$out"/status_slot/equivalence_bmc/engine_0/*.vcd > /dev/null 2>&1; then
  echo "formal: status_slot failed without a trace"
  status=1
fi

exit $status
