#!/usr/bin/env python3
# ============================================================================
# hold_gap.py : ECO session hold slack against sign-off's
# ============================================================================
# Usage: hold_gap.py ECO_REPORT SIGNOFF_TSV
#   ECO_REPORT   the ECO's 6_eco_hold_endpoints.rpt (report_checks -format end,
#                ps, endpoints under 40 ps at the fast corner)
#   SIGNOFF_TSV  sign-off's timing/func/FF/sta.tsv (ns)

import re
import statistics
import sys

END_LINE = re.compile(r"^(\S+)(?:\s+\(\S+\))?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((MET|VIOLATED)\)$")
BAR = 40.0


def read_session(path):
    slacks = {}
    with open(path) as report:
        for line in report:
            line = line.strip()
            match = END_LINE.match(line)
            if match:
                slacks[match.group(1)] = float(match.group(4))
            elif line and not line.startswith(("min_delay", "Endpoint", "---", "Required", "Delay")) \
                    and "Group" not in line and not line.startswith("[WARNING"):
                sys.exit(f"hold_gap: unparsed line in {path}: {line}")
    if not slacks:
        sys.exit(f"hold_gap: no endpoints in {path}")
    return slacks


def read_signoff(path):
    slacks = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[:2] == ["slack", "min"] and fields[2] in ("hold", "output hold"):
                pin = fields[5]
                slacks[pin] = min(slacks.get(pin, 1e9), float(fields[4]) * 1000.0)
    if not slacks:
        sys.exit(f"hold_gap: no hold rows in {path}")
    return slacks


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: hold_gap.py ECO_REPORT SIGNOFF_TSV")
    session = read_session(sys.argv[1])
    signoff = read_signoff(sys.argv[2])

    missing = [pin for pin in session if pin not in signoff]
    if missing:
        sys.exit(f"hold_gap: {len(missing)} session endpoints not in sign-off's table, e.g. {missing[0]}")

    gaps = sorted((signoff[pin] - session[pin], pin) for pin in session)
    values = [gap for gap, _ in gaps]
    print(f"endpoints under {BAR:.0f} ps in the ECO session: {len(gaps)}")
    print(f"sign-off minus session: mean {statistics.mean(values):+.1f} ps, "
          f"median {statistics.median(values):+.1f} ps, worst {values[0]:+.1f} ps, best {values[-1]:+.1f} ps")
    for fraction in (0.01, 0.05):
        index = max(0, int(len(values) * fraction) - 1)
        print(f"{fraction:.0%} of endpoints lose more than {-values[index]:.1f} ps")
    print("worst ten:")
    for gap, pin in gaps[:10]:
        print(f"  {pin:60s} session {session[pin]:6.1f}  sign-off {signoff[pin]:6.1f}  gap {gap:+5.1f}")
    worst = min(signoff.values())
    print(f"sign-off worst hold at FF: {worst:+.1f} ps")


if __name__ == "__main__":
    main()
