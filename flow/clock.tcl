# ============================================================================
# clock.tcl : constraints against the built clock tree
# ============================================================================
# The port budgets count from the mean clock arrival, which exists only once
# the tree is built. Read the constraints again now, then repair timing and
# legalize, which the CTS step was told to skip.

set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
