#!/usr/bin/env bash
# Tool presence check for CI
set -euo pipefail

# Check the tools that the image provides
# These come with the machine and are not installed by the project.
flow_home=${FLOW_HOME:-/opt/orfs/flow}
absent=()
for tool in python3 verilator openroad gatesyn laypnr eqcheck poppy signoff; do
  command -v "$tool" >/dev/null || absent+=("$tool")
done
[ -d "$flow_home/platforms/asap7/lib/NLDM" ] || absent+=("the ASAP7 kit in $flow_home/platforms/asap7")
[ -f "$flow_home/Makefile" ] || absent+=("the layout flow in $flow_home")
if [ ${#absent[@]} -gt 0 ]; then
  echo "ci: FAIL, missing from this machine: ${absent[*]}"
  exit 1
fi
echo "ci: every tool is present"
