#!/bin/sh
# team tools on PATH, each by its version
status=0
for tool in gatesyn laypnr poppy eqcheck; do
    if ! command -v "$tool" > /dev/null; then
        echo "not on this machine: $tool"
        status=1
    elif ! "$tool" --version > /dev/null 2>&1; then
        echo "does not start: $tool"
        status=1
    fi
done
exit $status
