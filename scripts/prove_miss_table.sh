#!/bin/bash
# Prove the miss table's invariants by induction
# Usage: scripts/prove_miss_table.sh BUILD_DIR [RTL_FILE]
# The properties in tests/cases/miss_table_properties.vh are pasted into a copy of the module ahead of endmodule, so
# the RTL itself is never edited. The run passes only when every assertion is proved; a counterexample, an unknown or a
# missing result fails.

set -euo pipefail
out=${1:?build folder}
rtl=${2:-rtl/miss_table.v}
properties=tests/cases/miss_table_properties.vh
mkdir -p "$out"

# Paste the properties into a copy
echo "prove: pasting $properties into a copy of $rtl"
awk -v props="$properties" '
    /^endmodule/ { while ((getline line < props) > 0) print line }
    { print }
' "$rtl" > "$out/miss_table_formal.v"
if ! grep -q "formal_started" "$out/miss_table_formal.v"; then
    echo "prove: FAILED, the properties were not pasted"
    exit 1
fi

# Write the proof setup
cat > "$out/miss_table.sby" <<SBY
[options]
mode prove
depth 8

[engines]
smtbmc yices

[script]
read_verilog -formal miss_table_formal.v
prep -top miss_table

[files]
$(realpath "$out/miss_table_formal.v")
SBY

# Run the proof
echo "prove: running k-induction on the miss table"
rm -rf "$out/miss_table"
status=0
(cd "$out" && timeout 600 sby -f miss_table.sby > sby.log 2>&1) || status=$?
tail -n 4 "$out/sby.log"
if [ "$status" -eq 0 ] && grep -q "^PASS" "$out/miss_table/status" 2>/dev/null; then
    echo "prove: miss table invariants PROVED"
else
    echo "prove: miss table invariants FAILED (exit $status, log in $out/sby.log)"
    exit 1
fi
