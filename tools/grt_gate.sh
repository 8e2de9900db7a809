#!/usr/bin/env bash
# Counts the congested places that the last global route of a stage log left, from its congestion report.
# laypnr keeps the markers of an earlier route in the report when the last incremental route stored none,
# and says so with GRT-1279; those markers are then not this route's.
set -euo pipefail
log=$1
report=$2

test -f "$log" || { echo "grt gate: no log $log"; exit 2; }
last_write=$(grep -n "congestion_report_file" "$log" | tail -1 | cut -d: -f1)
test -n "$last_write" || { echo "grt gate: no congestion report written in $log"; exit 2; }

if tail -n +"$last_write" "$log" | grep -q "GRT-1279"; then
    echo "grt gate: the last global route stored no congestion markers (GRT-1279), 0 congested places"
    exit 0
fi
edges=0
if test -f "$report"; then
    edges=$(grep -c "violation type" "$report" || true)
fi
# An edge over the adjusted capacity that still has free tracks only eats into the flow's own reserve on
# M5 to M7 (a twentieth of their tracks); laypnr says so in the last route's GRT-9010 line. Such edges
# pass and are counted; an edge without a free track fails.
if test "$edges" -gt 0; then
    last=$(tail -n +"$last_write" "$log" | grep "GRT-9010" | tail -1 || true)
    if echo "$last" | grep -q "all have free tracks"; then
        echo "grt gate: $edges gcell edges over the adjusted capacity, all with free tracks, so no overflow"
        exit 0
    fi
fi
echo "grt gate: $edges congested places in the global route"
test "$edges" -eq 0
