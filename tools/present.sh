#!/bin/sh
# Fails unless every tool that the flow, the checks and the sign-off call is on PATH.
set -eu
for tool in gatesyn laypnr poppy eqcheck signoff openroad sta verilator yosys klayout; do
    command -v "$tool" > /dev/null || { echo "missing tool: $tool"; exit 1; }
done
