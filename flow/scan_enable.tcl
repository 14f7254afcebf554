# ============================================================================
# scan_enable.tcl : scan enable released for buffering
# ============================================================================
# The functional SDC holds scan_en at 0, and a port under case analysis gets
# neither a port buffer nor slew repair, which left its 8,081 SE pins on one
# unbuffered net. The case is released in the port buffering and resizing
# sessions only, so that the net gets a buffer tree like any other input.

unset_case_analysis [get_ports scan_en]
