#!/bin/bash
# Run one stage of 'make signoff' and record its wall time
# usage: scripts/stage_time.sh NAME COMMAND...
# Appends "name,start,end,seconds,status" to build/stage_times.csv (UTC times) and exits with the command's status.
set -u
name=$1; shift
record=${STAGE_TIMES:-build/stage_times.csv}
mkdir -p "$(dirname "$record")"
[ -s "$record" ] || echo "stage,start_utc,end_utc,seconds,status" > "$record"
start=$(date -u +%s)
"$@"
status=$?
end=$(date -u +%s)
echo "$name,$(date -u -d @$start +%FT%TZ),$(date -u -d @$end +%FT%TZ),$((end - start)),$status" >> "$record"
echo "stage $name: $((end - start)) s, status $status"
exit $status
