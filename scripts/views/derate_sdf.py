#!/usr/bin/env python3
# ============================================================================
# derate_sdf.py : SDF delays scaled by the constraints' derates
# ============================================================================

import re
import sys

DERATE = re.compile(r"^set_timing_derate\s+(?P<flags>(?:-\w+\s+)+)(?P<value>[\d.]+)(?:\s+\[get_lib_cells \{(?P<cells>[^}]+)\}\])?\s*$")
TRIPLE = re.compile(r"\((-?[\d.]+)?::(-?[\d.]+)?\)")
CELLTYPE = re.compile(r'^\s*\(CELLTYPE "([^"]+)"\)')


def fail(message):
    print(f"views: {message}")
    sys.exit(1)


def read_derates(path):
    # {kind: {side: factor}}, kind "cell", "net" or a library cell's name
    derates = {"cell": {"early": 1.0, "late": 1.0}, "net": {"early": 1.0, "late": 1.0}}
    for line in open(path).read().splitlines():
        if not line.startswith("set_timing_derate"):
            continue
        match = DERATE.match(line)
        if not match:
            fail(f"derate not handled: {line}")
        flags = match["flags"].split()
        sides = [flag[1:] for flag in flags if flag in ("-early", "-late")]
        kinds = [flag[1:-6] for flag in flags if flag in ("-cell_delay", "-net_delay")]
        if len(sides) != 1 or len(sides) + len(kinds) != len(flags):
            fail(f"derate not handled: {line}")
        factor = float(match["value"])
        if match["cells"]:
            if kinds != ["cell"]:
                fail(f"derate not handled: {line}")
            for cell in match["cells"].split():
                derates.setdefault(cell.split("/")[-1], {"early": 1.0, "late": 1.0})[sides[0]] = factor
        else:
            for kind in kinds or ["cell", "net"]:
                derates[kind][sides[0]] = factor
    return derates


def scale(line, factors, early_only):
    # With early_only, both values are the early delay, so that a timing
    # model written from them gives the early clock-to-output
    def scaled(match):
        low, high = match.groups()
        if early_only:
            value = f"{float(low if low is not None else high) * factors['early']:.6f}"
            return f"({value}::{value})"
        low = "" if low is None else f"{float(low) * factors['early']:.6f}"
        high = "" if high is None else f"{float(high) * factors['late']:.6f}"
        return f"({low}::{high})"
    return TRIPLE.sub(scaled, line)


def unconditional_first(lines):
    # An IOPATH without COND applies to every arc between its pins, the
    # conditional ones too, so where the writer puts it after a COND entry
    # of the same pins (a cell with a default arc beside its conditional
    # ones, as XNOR2), the reader gives that conditional arc the default
    # arc's delay. Within each ABSOLUTE block the entries without COND
    # (IOPATH, and INTERCONNECT in the top's block) are written first, so
    # that every conditional entry then sets its own arc.
    result = []
    index = 0
    while index < len(lines):
        line = lines[index]
        result.append(line)
        index += 1
        if line.strip() != "(ABSOLUTE":
            continue
        plain, conditional = [], []
        while index < len(lines) and lines[index].strip() != ")":
            entry = [lines[index]]
            depth = lines[index].count("(") - lines[index].count(")")
            index += 1
            while depth > 0:
                if index == len(lines):
                    fail(f"unclosed entry in ABSOLUTE block: {entry[0].strip()}")
                entry.append(lines[index])
                depth += lines[index].count("(") - lines[index].count(")")
                index += 1
            (conditional if entry[0].lstrip().startswith("(COND") else plain).extend(entry)
        if index == len(lines):
            fail("unclosed ABSOLUTE block")
        result.extend(plain + conditional)
    return result


def main():
    if len(sys.argv) not in (4, 5) or (len(sys.argv) == 5 and sys.argv[4] != "early"):
        fail("usage: derate_sdf.py EVALUATED_SDC NOMINAL_SDF DERATED_SDF [early]")
    evaluated, nominal, derated = sys.argv[1:4]
    early_only = len(sys.argv) == 5
    try:
        derates = read_derates(evaluated)
        lines = open(nominal).read().splitlines()
    except OSError as error:
        fail(f"cannot read: {error}")
    lines = unconditional_first(lines)

    # Cell delays take their library cell's derate where one is set, wires
    # the net derate. Timing checks are left out, so that the timer computes
    # them from the slews, since a written check holds one slew's value.
    celltype = None
    counts = {"cell": 0, "net": 0}
    depth = 0
    with open(derated, "w") as target:
        for line in lines:
            if depth or line.lstrip().startswith("(TIMINGCHECK"):
                depth += line.count("(") - line.count(")")
                continue
            found = CELLTYPE.match(line)
            if found:
                celltype = found.group(1)
            if "(INTERCONNECT" in line:
                line = scale(line, derates["net"], early_only)
                counts["net"] += 1
            elif "(IOPATH" in line:
                line = scale(line, derates.get(celltype, derates["cell"]), early_only)
                counts["cell"] += 1
            elif TRIPLE.search(line):
                fail(f"unparsed delay line: {line.strip()}")
            target.write(line + "\n")
    if not counts["cell"] or not counts["net"]:
        fail(f"{nominal} holds no cell or wire delay")
    named = ", ".join(f"{kind} {factors['early']}/{factors['late']}" for kind, factors in sorted(derates.items()))
    kind = "early delays in both values" if early_only else "early/late"
    print(f"views: {counts['cell']} cell and {counts['net']} wire delays derated ({kind}: {named})")


if __name__ == "__main__":
    main()
