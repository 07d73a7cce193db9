#!/usr/bin/env bash
# ============================================================================
# manifest.sh: sizes and hashes of the hand-off views
# ============================================================================
set -euo pipefail

handoff=build/handoff
signoff=$1

(
    echo "# Written by flow/handoff/manifest.sh"
    for level in rqs qbank; do
        verdict=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' \
            "$signoff/$level/report.json")
        echo "# Sign-off verdict of $level: $verdict"
    done
    echo "# sha256, bytes, file"
    cd $handoff
    find gds lef lib netlist sdc spef -type f | LC_ALL=C sort | while read -r file; do
        printf "%s  %12d  %s\n" "$(sha256sum "$file" | cut -d' ' -f1)" "$(stat -c %s "$file")" "$file"
    done
) > $handoff/manifest.txt.tmp
mv $handoff/manifest.txt.tmp $handoff/manifest.txt
