#!/bin/bash
# Build the bench in Verilator and run each of its plusargs entries from design.json
# Usage: scripts/run_bench.sh BUILD_DIR [THREADS]
# A run passes when its last line, before the simulator's closing report, is BENCH PASS and no line says BENCH FAIL; any other end fails.

set -euo pipefail
out=${1:?build folder}
threads=${2:-4}
mkdir -p "$out"

# Read the file lists and plusargs
eval "$(python3 - <<'PY'
import json, shlex
d = json.load(open("design.json"))
b = d["bench"]
files = d["files"] + b["files"]
incs = " ".join("-I" + i for i in b.get("inc", []))
period = d["clocks"][0]["period_ns"]
print("FILES=" + shlex.quote(" ".join(files)))
print("INCS=" + shlex.quote(incs))
print("TOP=" + shlex.quote(b["top"]))
print("TIMESCALE=" + shlex.quote(b["timescale"]))
print("PERIOD=" + shlex.quote(str(period)))
print("RUNS=(" + " ".join(shlex.quote(p) for p in b["plusargs"]) + ")")
PY
)"

# Build
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module "$TOP" --timescale "$TIMESCALE" \
    -j "$threads" --Mdir "$out/obj" $INCS $FILES > "$out/build.log" 2>&1 \
    || { tail -30 "$out/build.log"; echo "bench build failed"; exit 1; }

# Run each entry
failed=0
for args in "${RUNS[@]}"; do
    name=$(echo "$args" | sed -e 's/^+//; s/ +/,/g')
    log="$out/${name}.log"
    if timeout 120 "$out/obj/V$TOP" $args +period_ns=$PERIOD > "$log" 2>&1 \
        && [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
        echo "pass $name"
    else
        echo "FAIL $name (see $log)"
        failed=$((failed + 1))
    fi
done
echo "bench: ${#RUNS[@]} runs, $failed failed"
[ "$failed" -eq 0 ]
