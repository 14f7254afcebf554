#!/usr/bin/env python3
# ============================================================================
# merge_early.py : Liberty view for minimum analysis
# ============================================================================
# Usage: merge_early.py VIEW EARLY_VIEW OUT LIBRARY
#   VIEW        the corner's view (late clock-to-output)
#   EARLY_VIEW  a view written from the early delays alone
#   OUT         the view for a top's minimum (hold) analysis
#   LIBRARY     its library name
#
# write_timing_model keeps one clock-to-output table an edge, from the late
# delays, and one table for each combinational arc. OUT is VIEW with each
# output's clock-to-output, combinational and output transition tables
# taken from EARLY_VIEW, which times the block on the early delays. Input
# setup and hold arcs stay as in VIEW, since a hold constraint counts the
# late capture clock against the early data.

import re
import sys

PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{')
RELATED = re.compile(r'^\s*related_pin\s*:\s*"([^"]+)";')
TYPE = re.compile(r"^\s*timing_type\s*:\s*(\w+);")
TABLE = re.compile(r"^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(")
NUMBERS = re.compile(r'^\s*(index_1|index_2|values)\("([^"]*)"\);\s*$')
LIBRARY = re.compile(r"^library \((\S+)\) \{$")
EDGES = ("rising_edge", "falling_edge", "combinational")


def fail(message):
    print(f"views: {message}")
    sys.exit(1)


def tables(lines):
    """(pin, related pin, timing type, table, index or values) -> line number"""
    found = {}
    pin = related = timing_type = table = None
    for number, line in enumerate(lines):
        match = PIN.match(line)
        if match:
            pin, related, timing_type, table = match.group(1), None, None, None
            continue
        match = RELATED.match(line)
        if match:
            related = match.group(1)
            continue
        match = TYPE.match(line)
        if match:
            timing_type = match.group(1)
            continue
        match = TABLE.match(line)
        if match:
            table = match.group(1)
            continue
        match = NUMBERS.match(line)
        if match and table and timing_type in EDGES:
            key = (pin, related, timing_type, table, match.group(1))
            if key in found:
                fail(f"line {number + 1}: {key} twice")
            found[key] = number
    return found


def main():
    if len(sys.argv) != 5:
        fail("usage: merge_early.py VIEW EARLY_VIEW OUT LIBRARY")
    view, early_view, out, library = sys.argv[1:]
    try:
        late_lines = open(view).read().splitlines()
        early_lines = open(early_view).read().splitlines()
    except OSError as error:
        fail(f"cannot read: {error}")

    late = tables(late_lines)
    early = tables(early_lines)
    if not late:
        fail(f"{view} holds no clock-to-output or combinational table")
    if set(late) != set(early):
        missing = sorted(set(late) ^ set(early))
        fail(f"the views differ in their clock-to-output or combinational tables, e.g. {missing[0]}")

    replaced = 0
    pins = set()
    for key, number in late.items():
        if key[4] != "values":
            if NUMBERS.match(late_lines[number]).group(2) != NUMBERS.match(early_lines[early[key]]).group(2):
                fail(f"{key}: the views index the table differently")
            continue
        late_lines[number] = early_lines[early[key]]
        replaced += 1
        pins.add(key[0])

    match = LIBRARY.match(late_lines[0])
    if not match:
        fail(f"{view} does not open with a library")
    late_lines[0] = f"library ({library}) {{"
    with open(out, "w") as target:
        target.write("\n".join(late_lines) + "\n")
    print(f"views: wrote {out}, {replaced} clock-to-output, combinational and transition tables of {len(pins)} outputs "
          f"from the early delays")


if __name__ == "__main__":
    main()
