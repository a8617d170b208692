#!/usr/bin/env bash
# Tool check and install for tdec

set -euo pipefail

# Debian packages the checks use
packages=(make python3 rsync git)
missing=()
for package in "${packages[@]}"; do
  dpkg -s "$package" >/dev/null 2>&1 || missing+=("$package")
done
if [ ${#missing[@]} -gt 0 ]; then
  echo "installing ${missing[*]}"
  apt-get update -q
  apt-get install -y -q "${missing[@]}"
fi

# EDA tools come with the machine and cannot be installed from a registry
status=0
for tool in signoff openroad yosys verilator sta klayout; do
  if command -v "$tool" >/dev/null 2>&1; then
    echo "found $tool: $(command -v "$tool")"
  else
    echo "missing tool: $tool"
    status=1
  fi
done
if [ ! -d "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7" ]; then
  echo "missing OpenROAD-flow-scripts asap7 platform"
  status=1
fi
exit $status
