#!/usr/bin/env bash
# Stops when a tool that the flow and its checks call is not on the PATH.
status=0
for tool in signoff gatesyn laypnr poppy eqcheck verilator openroad klayout python3 make; do
  if ! command -v "$tool" >/dev/null; then
    echo "missing tool: $tool"
    status=1
  fi
done
exit $status
