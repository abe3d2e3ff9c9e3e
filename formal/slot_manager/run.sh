#!/bin/bash
set -euo pipefail

out=$1
reference=${2:-36c77ca}
mkdir -p "$out/src"

# REFERENCE
git show "$reference:rtl/sdram/slot_manager.sv" \
    | sed 's/^module slot_manager (/module slot_manager_reference (/' > "$out/src/slot_manager_reference.sv"
grep -q '^module slot_manager_reference (' "$out/src/slot_manager_reference.sv"

# PROOF
cp rtl/sdram/slot_manager.sv rtl/common/sync_bit.sv rtl/common/reset_sync.sv \
    formal/slot_manager/equivalence.sby "$out/src/"
(cd "$out/src" && sby -f -d ../proof equivalence.sby)
grep -q '^PASS' "$out/proof/status"
