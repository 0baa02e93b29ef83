#!/usr/bin/env bash
# Fails on the first run of CI when a tool that the flow calls is missing.
missing=0
for tool in python3 signoff gatesyn laypnr eqcheck poppy verilator openroad make sha256sum taskset; do
  command -v "$tool" > /dev/null || { echo "missing tool: $tool"; missing=1; }
done
exit $missing
