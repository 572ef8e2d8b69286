#!/bin/bash
# Hand-off LEF abstract and Liberty check of both levels (tests/handoff/check_views.py says what it checks)
#
#   tests/handoff/check_views.sh [HANDOFF_DIR] [DESIGN...]
set -u
cd "$(dirname "$0")/../.."
ROOT=$(pwd)
HANDOFF=$(realpath -m "${1:-build/handoff}")
shift $(( $# > 0 ? 1 : 0 ))
DESIGNS=("$@")
[ ${#DESIGNS[@]} -eq 0 ] && DESIGNS=(iotlb_partition timmins_iotlb)
WORK=${VIEWS_WORK:-$ROOT/build/handoff_work/views}/$(basename "$HANDOFF")
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
TECH_LEF=$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef
mkdir -p "$WORK"

say() { echo "check_views: $*"; }
FAILED=0
for design in "${DESIGNS[@]}"; do
  say "== $design"
  # The outline is the flow configuration's die area; the top's follows from the handed-off partition's size.
  outline=$(make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$ROOT/flow/$design/config.mk" \
    WORK_HOME="$WORK/orfs_print" PARTITION_LEF="$HANDOFF/iotlb_partition/iotlb_partition.lef" print-DIE_AREA 2>&1 |
    sed -n 's/^DIE_AREA: 0 0 \([0-9.]*\) \([0-9.]*\)$/\1 \2/p')
  if [ -z "$outline" ]; then
    say "FAIL: $design: the flow configuration gave no die area"
    FAILED=$((FAILED + 1))
    continue
  fi
  python3 tests/handoff/check_views.py --folder "$HANDOFF/$design" --design "$design" --outline "$outline" \
    --tech-lef "$TECH_LEF" --work "$WORK" || FAILED=$((FAILED + 1))
done
if [ $FAILED -eq 0 ]; then
  say "PASS: ${DESIGNS[*]}"
else
  say "FAIL: $FAILED of ${#DESIGNS[@]} levels"
fi
[ $FAILED -eq 0 ]
