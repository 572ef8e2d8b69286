#!/bin/bash
# Show scripts/top_eco_open.py deciding on small stand-ins for the flow's final report: a clean report (nothing
# open), a report with one slew violation and one with negative setup slack (open), and reports with a count
# missing, repeated or unparsed (error, never clean)
set -u
script="$(dirname "$0")/../../scripts/top_eco_open.py"
work=$(mktemp -d)
status=0
clean() {
  cat <<'REPORT'
finish report_worst_slack
--------------------------------------------------------------------------
worst slack max 16.67

finish max_slew_violation_count
--------------------------------------------------------------------------
max slew violation count 0

finish max_fanout_violation_count
--------------------------------------------------------------------------
max fanout violation count 0

finish max_cap_violation_count
--------------------------------------------------------------------------
max cap violation count 0

finish setup_violation_count
--------------------------------------------------------------------------
setup violation count 0

finish hold_violation_count
--------------------------------------------------------------------------
hold violation count 0
REPORT
}
expect() {
  local want=$1 name=$2
  python3 "$script" "$work/$name.rpt" > "$work/$name.log" 2>&1
  local got=$?
  if [ "$got" -ne "$want" ]; then
    echo "FAIL: $name: top_eco_open.py exited $got, expected $want"; cat "$work/$name.log"; status=1
  else
    echo "PASS: $name: exit $got ($(head -1 "$work/$name.log"))"
  fi
}
clean > "$work/clean.rpt"; expect 1 clean
clean | sed 's/^max slew violation count 0/max slew violation count 1/' > "$work/slew.rpt"; expect 0 slew
clean | sed 's/^hold violation count 0/hold violation count 3/' > "$work/hold.rpt"; expect 0 hold
clean | sed 's/^worst slack max 16.67/worst slack max -0.40/' > "$work/setup.rpt"; expect 0 setup
clean | grep -v '^hold violation count' > "$work/missing.rpt"; expect 2 missing
{ clean; echo "max slew violation count 0"; } > "$work/repeated.rpt"; expect 2 repeated
clean | sed 's/^max cap violation count 0/max cap violation count n\/a/' > "$work/unparsed.rpt"; expect 2 unparsed
clean | sed 's/^worst slack max 16.67/worst slack max INF/' > "$work/slack.rpt"; expect 2 slack
expect 2 absent
rm -rf "$work"
[ $status -eq 0 ] && echo "top_eco_open: every case decided as expected"
exit $status
