#!/bin/bash
# Install build dependencies

set -euo pipefail

# Check the installed tools
missing=()
for command in signoff verilator openroad yosys sby yices-smt2 klayout tclsh python3 make sha256sum taskset; do
    if ! command -v "$command" > /dev/null; then
        missing+=("$command")
    fi
done

# Install Debian packages that are absent
packages=()
command -v tclsh > /dev/null || packages+=(tcl)
command -v taskset > /dev/null || packages+=(util-linux)
if [ ${#packages[@]} -gt 0 ]; then
    echo "Installing ${packages[*]}"
    apt-get update -qq
    DEBIAN_FRONTEND=noninteractive apt-get install -y -qq "${packages[@]}"
fi

# Stop on a tool that no package here provides
for command in "${missing[@]}"; do
    if ! command -v "$command" > /dev/null; then
        echo "missing tool: $command (installed with the machine image, not by this script)"
        exit 1
    fi
done
echo "All build tools present"

# Check the team's tools
make --no-print-directory tools-present
