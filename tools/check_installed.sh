#!/usr/bin/env bash
# The team tools and the open tools that the flow calls; a missing one stops the run.
status=0
for tool in signoff gatesyn laypnr poppy eqcheck verilator openroad yosys klayout; do
    if ! command -v "$tool" >/dev/null; then
        echo "not installed: $tool"
        status=1
    fi
done
exit $status
