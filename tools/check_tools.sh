#!/usr/bin/env bash
# ============================================================================
# check_tools.sh
# Fails when an installed design tool is missing
# ============================================================================
set -euo pipefail

for tool in signoff gatesyn laypnr eqcheck poppy verilator openroad; do
  command -v "$tool" > /dev/null || { echo "missing tool: $tool"; exit 1; }
done
