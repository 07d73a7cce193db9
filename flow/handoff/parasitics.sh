#!/usr/bin/env bash
# ============================================================================
# parasitics.sh: one level's sign-off parasitics for the hand-off
# ============================================================================
set -euo pipefail

level=$1
run=$2
out=build/handoff/spef

# The run must have judged the database and GDS that the other views come from
for built in build/$level/6_final.odb build/$level/6_final.gds; do
    judged=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["inputs"].get(sys.argv[2], ""))' \
        "$run/report.json" "$built")
    if [ "$judged" != "$(sha256sum "$built" | cut -d' ' -f1)" ]; then
        echo "parasitics.sh: $run did not judge the current $built; run its sign-off again" >&2
        exit 1
    fi
done

mkdir -p $out
for pair in SS:slow TT:typical FF:fast; do
    cp "$run/parasitics/${pair%%:*}.spef" "$out/${level}_${pair##*:}.spef"
done
