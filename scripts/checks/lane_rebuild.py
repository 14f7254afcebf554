#!/usr/bin/env python3
# ============================================================================
# lane_rebuild.py : lane register placement of two builds compared
# ============================================================================

import sys


def read_sites(path):
    sites = {}
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 4:
                raise ValueError(f"{path}:{number}: unparsed line '{line.rstrip()}'")
            name, x, y, orient = fields
            sites[name] = (float(x), float(y), orient)
    return sites


def main():
    if len(sys.argv) != 3:
        print("FAIL lane_rebuild - usage: lane_rebuild.py REFERENCE REBUILT")
        return 1
    reference_path, rebuilt_path = sys.argv[1:]

    try:
        reference = read_sites(reference_path)
        rebuilt = read_sites(rebuilt_path)
    except (OSError, ValueError) as error:
        print(f"FAIL lane_rebuild - cannot run: {error}")
        return 1
    if not reference:
        print(f"FAIL lane_rebuild - {reference_path} lists no register")
        return 1

    # Names on one side only, then sites that moved
    problems = []
    for name in sorted(set(reference) - set(rebuilt)):
        problems.append(f"{name} missing from the rebuild")
    for name in sorted(set(rebuilt) - set(reference)):
        problems.append(f"{name} only in the rebuild")
    for name in sorted(set(reference) & set(rebuilt)):
        if reference[name] != rebuilt[name]:
            before = " ".join(str(value) for value in reference[name])
            after = " ".join(str(value) for value in rebuilt[name])
            problems.append(f"{name} at {after}, was {before}")

    if problems:
        print(f"FAIL lane_rebuild {len(problems)}/{len(reference)} "
              f"registers differ, e.g. {'; '.join(problems[:3])}")
        return 1
    print(f"PASS lane_rebuild {len(reference)} registers on the same sites")
    return 0


if __name__ == "__main__":
    sys.exit(main())
