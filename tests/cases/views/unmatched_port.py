#!/usr/bin/env python3
# ============================================================================
# unmatched_port.py : hand-off constraints naming a port that is not there
# ============================================================================

import sys

source, target = sys.argv[1:3]
text = open(source).read()
if "get_ports {s_axis_tvalid " not in text:
    sys.exit(f"fault: no s_axis_tvalid query in {source}")
text = text.replace("get_ports {s_axis_tvalid ", "get_ports {s_axis_valid ", 1)
print("fault: s_axis_tvalid named s_axis_valid in the stream inputs")

with open(target, "w") as output:
    output.write(text)
