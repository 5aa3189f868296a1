#!/bin/bash
# Fail when a tool that the build runs is missing, and print the versions
status=0
for tool in gatesyn laypnr poppy eqcheck signoff verilator openroad yosys; do
  if command -v $tool >/dev/null; then
    echo "tools: $tool $($tool --version 2>&1 | head -1)"
  else
    echo "tools: $tool is not installed"
    status=1
  fi
done
exit $status
