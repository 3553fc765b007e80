#!/usr/bin/env bash
# Tool check and install
set -euo pipefail

# Install Debian packages that the image may lack
packages=()
for pair in make:make python3:python3 iverilog:iverilog; do
    command -v "${pair%%:*}" >/dev/null 2>&1 || packages+=("${pair##*:}")
done
if [ ${#packages[@]} -gt 0 ]; then
    echo "installing ${packages[*]}"
    apt-get update -qq
    DEBIAN_FRONTEND=noninteractive apt-get install -y -qq "${packages[@]}"
fi

# Report the tools the flow needs; a missing one fails
missing=0
for tool in signoff yosys openroad verilator iverilog klayout python3 make; do
    if path=$(command -v "$tool"); then
        echo "found $tool at $path"
    else
        echo "missing $tool"
        missing=1
    fi
done
for variable in FLOW_HOME PDK_ROOT; do
    if [ -z "${!variable:-}" ] || [ ! -d "${!variable}" ]; then
        echo "missing $variable"
        missing=1
    fi
done
exit $missing
