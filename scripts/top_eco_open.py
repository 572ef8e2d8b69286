#!/usr/bin/env python3
"""Read the flow's final report of a routed top ECO pass and say whether anything is left open.

The report (6_finish.rpt) comes from the flow's final report stage, which extracts the routed layout with the
platform's rules and times it. This script reads its violation counts (max slew, max capacitance, max fanout,
setup and hold) and its worst setup slack.

Exit status:
  0  something is open: another post-route pass is needed
  1  nothing is open
  2  the report can't be read, or a count or the worst slack is missing or unparsed (never taken as clean)
"""

import re
import sys

COUNTS = {
    "max slew violation count": "slew",
    "max cap violation count": "capacitance",
    "max fanout violation count": "fanout",
    "setup violation count": "setup",
    "hold violation count": "hold",
}


def main(argv):
    if len(argv) != 2:
        print("usage: top_eco_open.py REPORT", file=sys.stderr)
        return 2
    path = argv[1]
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        print(f"top_eco_open: ERROR: can't read {path}: {error}")
        return 2
    found = {}
    for label, name in COUNTS.items():
        matches = re.findall(rf"^{re.escape(label)} (\S+)\s*$", text, re.MULTILINE)
        if len(matches) != 1 or not re.fullmatch(r"[0-9]+", matches[0]):
            print(f"top_eco_open: ERROR: '{label}' is missing, repeated or unparsed in {path}")
            return 2
        found[name] = int(matches[0])
    worst = re.findall(r"^worst slack max (\S+)\s*$", text, re.MULTILINE)
    if len(worst) != 1 or not re.fullmatch(r"-?[0-9]+(\.[0-9]+)?", worst[0]):
        print(f"top_eco_open: ERROR: 'worst slack max' is missing, repeated or unparsed in {path}")
        return 2
    worst_setup = float(worst[0])
    summary = ", ".join(f"{name} {count}" for name, count in found.items())
    if any(found.values()) or worst_setup < 0:
        print(f"top_eco_open: OPEN in {path}: violations {summary}; worst setup slack {worst_setup} ps")
        return 0
    print(f"top_eco_open: nothing open in {path}: violations {summary}; worst setup slack {worst_setup} ps")
    return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
