#!/bin/bash
# Hand-off LEF and Liberty check on damaged copies of the partition's views
#
#   tests/handoff/check_views_bad.sh [HANDOFF_DIR]
set -u
cd "$(dirname "$0")/../.."
ROOT=$(pwd)
HANDOFF=$(realpath -m "${1:-build/handoff}")
GOOD=$HANDOFF/iotlb_partition
WORK=$ROOT/build/handoff_work/views_bad
PASSED=0
FAILED=0

say() { echo "check_views_bad: $*"; }

for file in iotlb_partition.lef iotlb_partition_slow.lib iotlb_partition_typical.lib iotlb_partition_fast.lib \
            iotlb_partition.v iotlb_partition_func.sdc; do
  [ -s "$GOOD/$file" ] || { say "FAIL: $GOOD/$file is missing, run make handoff first"; exit 1; }
done
rm -rf "$WORK"

# A copy of the good folder, links but for the file damaged (1: damage name, 2: file; its text comes on stdin,
# or no file at all when stdin is empty)
make_copy() {
  local folder=$WORK/$1/iotlb_partition
  mkdir -p "$folder"
  for file in "$GOOD"/*; do
    [ "$(basename "$file")" = "$2" ] || ln -s "$file" "$folder/"
  done
  local text
  text=$(cat)
  [ -n "$text" ] && printf '%s\n' "$text" > "$folder/$2"
}

# Pass only if the check fails for the damage made (1: damage name, 2: pattern of its message)
expect_failure() {
  local name=$1 pattern=$2 log=$WORK/$1.log
  say "== $name"
  VIEWS_WORK=$WORK/work tests/handoff/check_views.sh "$WORK/$name" iotlb_partition > "$log" 2>&1
  local rc=$?
  if [ $rc -eq 0 ]; then
    say "FAIL: $name: the check passed damaged views (see $log)"
    FAILED=$((FAILED + 1))
  elif grep -Eq "$pattern" "$log"; then
    say "PASS: $name: the check failed (exit $rc) and said: $(grep -Em1 "$pattern" "$log" | cut -c1-170)"
    PASSED=$((PASSED + 1))
  else
    say "FAIL: $name: the check failed (exit $rc), but not for the damage made (no /$pattern/ in $log)"
    FAILED=$((FAILED + 1))
  fi
}

# The fast view holds the slow corner's delays, as a view written with several corners loaded does
sed 's/^library *( *"\{0,1\}iotlb_partition_slow"\{0,1\} *)/library (iotlb_partition_fast)/' \
  "$GOOD/iotlb_partition_slow.lib" | make_copy fast_is_slow iotlb_partition_fast.lib
expect_failure fast_is_slow 'FAIL: iotlb_partition Liberty corner order'

# One signal pin left out of the LEF
python3 - "$GOOD/iotlb_partition.lef" <<'PY' | make_copy lef_pin_missing iotlb_partition.lef
import sys
lines = open(sys.argv[1]).read().splitlines()
out, skip, done = [], None, False
for line in lines:
    words = line.split()
    if not done and skip is None and words[:1] == ["PIN"] and words[1] not in ("VDD", "VSS", "clk"):
        skip = words[1]
        continue
    if skip is not None:
        if words[:2] == ["END", skip]:
            skip, done = None, True
        continue
    out.append(line)
print("\n".join(out))
PY
expect_failure lef_pin_missing 'FAIL: iotlb_partition LEF pins'

# An outline one site wider
sed 's/^\( *SIZE \)\([0-9.]*\)/\1999.999/' "$GOOD/iotlb_partition.lef" | make_copy lef_size iotlb_partition.lef
expect_failure lef_size 'FAIL: iotlb_partition LEF size'

# The typical view loses one output pin's group
python3 - "$GOOD/iotlb_partition_typical.lib" <<'PY' | make_copy lib_pin_missing iotlb_partition_typical.lib
import re, sys
text = open(sys.argv[1]).read()
match = re.search(r'\n(\s*)pin\s*\(\s*"?[A-Za-z_][^)"]*"?\s*\)\s*\{[^{}]*direction\s*:\s*output', text)
if not match:
    sys.exit("no output pin group found")
start = match.start() + 1
depth, position = 0, text.index("{", start)
while True:
    if text[position] == "{":
        depth += 1
    elif text[position] == "}":
        depth -= 1
        if depth == 0:
            break
    position += 1
print(text[:start] + text[position + 1:])
PY
expect_failure lib_pin_missing 'FAIL: iotlb_partition Liberty typical pins'

# No typical view at all
: | make_copy lib_missing iotlb_partition_typical.lib
expect_failure lib_missing 'FAIL: iotlb_partition Liberty typical'

say "$PASSED of 5 damaged copies failed as they must, $FAILED did not"
[ $FAILED -eq 0 ] && [ $PASSED -eq 5 ]
