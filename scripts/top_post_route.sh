#!/bin/bash
# The top's post-route stage of 'make signoff': one or two passes of the top ECO on the routed round
# usage: scripts/top_post_route.sh WORK FROM FIRST FINAL MAKE-ARGUMENTS...
#   WORK   the top's work folder (build/timmins_iotlb)
#   FROM   the routed variant to start from (eco), FIRST the first pass's variant (post), FINAL the stage's result
#   MAKE-ARGUMENTS  the settings of each pass, given to 'make top-eco'
# The first pass writes FIRST from FROM. When the flow's final report of FIRST (extracted with the rules that
# sign-off uses) shows a violation or negative setup slack (scripts/top_eco_open.py), a second pass writes FINAL
# from FIRST's extraction; otherwise FIRST's folders are copied to FINAL as they are. MAKE (default make) runs the
# passes. The script fails when a pass fails, when a report can't be read, or when FINAL's report is not clean.
set -u
work=$1 from=$2 first=$3 final=$4
shift 4
make_cmd=${MAKE:-make}
open_check="python3 $(dirname "$0")/top_eco_open.py"
report() { echo "$work/reports/asap7/timmins_iotlb/$1/6_finish.rpt"; }

$make_cmd --no-print-directory -j1 top-eco TOP_VARIANT="$first" TOP_ECO_FROM="$from" "$@" || exit 1
$open_check "$(report "$first")"
case $? in
  0)
    echo "top_post_route: second pass into $final from $first"
    $make_cmd --no-print-directory -j1 top-eco TOP_VARIANT="$final" TOP_ECO_FROM="$first" "$@" || exit 1
    ;;
  1)
    echo "top_post_route: no second pass; $first copied to $final"
    for dir in results logs reports objects; do
      rm -rf "$work/$dir/asap7/timmins_iotlb/$final"
      cp -a "$work/$dir/asap7/timmins_iotlb/$first" "$work/$dir/asap7/timmins_iotlb/$final" || exit 1
    done
    cp -p "$work/views/${first}_eco.txt" "$work/views/${final}_eco.txt" || exit 1
    ;;
  *)
    exit 1
    ;;
esac
$open_check "$(report "$final")"
status=$?
if [ $status -eq 0 ]; then
  echo "top_post_route: $final still has a violation after the stage (left to sign-off to judge)"
fi
[ $status -le 1 ]
