#!/usr/bin/env python3
# ============================================================================
# final_floorplan.py : outline, pin and macro lines of check_placed
# ============================================================================
# check_placed.tcl, run on the final database, does the measuring. Only its
# outline, pin side and macro lines are judged here.

import re
import sys

LINES = {
    "utilization": "outline",
    "pin_sides": "pin sides",
    "macro_orientation": "macros legal, R0 or MY",
}


def main():
    if len(sys.argv) != 2:
        print("FAIL final_floorplan - usage: final_floorplan.py CHECK_PLACED_LOG")
        return 1
    try:
        with open(sys.argv[1]) as log:
            lines = log.read().splitlines()
    except OSError as error:
        for name in LINES:
            print(f"FAIL {name} - cannot run: {error}")
        return 1

    failed = 0
    for name, title in LINES.items():
        found = [line for line in lines if re.match(rf"(PASS|FAIL) {re.escape(title)}\b", line)]
        if not found:
            print(f"FAIL {name} - check_placed.tcl printed no '{title}' line, see {sys.argv[1]}")
            failed += 1
            continue
        verdict, detail = found[0][:4], found[0][5 + len(title):].strip(" :")
        count = re.match(r"(\d+) found, (.*)", detail)
        if name == "utilization":
            match = re.search(r"starting utilization ([\d.]+%)", detail)
            figure = match.group(1) if match else "-"
            detail = count.group(2) if count else detail
        elif count:
            figure, detail = f"{count.group(1)} faults", count.group(2)
        else:
            figure = "0 faults"
        if verdict == "PASS":
            print(f"PASS {name} {figure} {detail}".rstrip())
        else:
            print(f"FAIL {name} {figure} {detail}")
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
