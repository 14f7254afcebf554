# Derates of the case: cells and wires 0.95 early / 1.05 late
set_timing_derate -early 0.95
set_timing_derate -late 1.05
