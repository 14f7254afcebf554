# ============================================================================
# global_place.tcl : supply pins of the cells added in placement
# ============================================================================
# Timing-driven placement keeps the buffers that it adds, and the stock flow
# connects their supply pins only at the end. Connect them here, so that the
# placed database can be checked.

global_connect
