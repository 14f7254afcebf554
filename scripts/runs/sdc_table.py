# ============================================================================
# sdc_table.py : hand-off port delays as a datasheet table
# ============================================================================
# Usage: sdc_table.py VIEWS_DIR. Reads the functional hand-off SDC of each
# corner and the reference arrivals in VIEWS_DIR's work folder, and prints
# the rows of the integration datasheet's port delay table in ps.

import re
import sys

views = sys.argv[1]
corners = ("SS", "TT", "FF")


def arrivals(corner):
    found = {}
    with open(f"{views}_work/func-{corner}.arrivals") as lines:
        for line in lines:
            clock, _pin, late, early = line.rstrip("\n").split("\t")
            found[clock] = (float(late), float(early))
    return found


def port_delays(corner):
    with open(f"{views}/hinge_slice_func_{corner}.sdc") as sdc:
        text = sdc.read()
    found = {}
    pattern = r"^set_(input|output)_delay\s+-clock (\S+) -(max|min) (\S+)\s+(.+)$"
    for kind, clock, bound, value, target in re.findall(pattern, text, re.M):
        found[(kind, clock, target.strip(), bound)] = float(value)
    return found


rows = (
    ("``s_axis_*`` input", "input", "clk", "$stream_inputs"),
    ("``m_axis_*`` output", "output", "clk", "$stream_outputs"),
    ("``ring_in_*`` input", "input", "ring_clk", "$ring_inputs"),
    ("``ring_out_*`` output", "output", "ring_clk", "$ring_outputs"),
    ("``scan_in[0]`` input", "input", "ring_clk", "[get_ports {scan_in[0]}]"),
    ("``scan_in[7:1]`` input", "input", "clk", "$clk_scan_inputs"),
    ("``scan_out`` output", "output", "clk", "[get_ports {scan_out[*]}]"),
)

table = {"clk reference, late / early": [], "ring_clk reference, late/early": []}
for label, *_ in rows:
    table[label] = []

for corner in corners:
    reference = arrivals(corner)
    table["clk reference, late / early"].append(reference["clk"])
    table["ring_clk reference, late/early"].append(reference["ring_clk"])
    delays = port_delays(corner)
    for label, kind, clock, target in rows:
        table[label].append((delays[(kind, clock, target, "max")], delays[(kind, clock, target, "min")]))

for label, pairs in table.items():
    cells = [f"{late:,.1f} / {early:,.1f}" for late, early in pairs]
    print(f"{label:31s} {cells[0]:21s} {cells[1]:21s} {cells[2]}")
