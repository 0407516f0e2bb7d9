#!/usr/bin/env bash
# Fails when a tool that the flow or the checks call is missing
set -euo pipefail
for tool in signoff gatesyn laypnr poppy eqcheck openroad verilator yosys; do
  command -v "$tool" >/dev/null || { echo "missing tool: $tool"; exit 1; }
done
