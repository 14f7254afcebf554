# ============================================================================
# final_report.tcl : supply strap resistance for the final drop analysis
# ============================================================================

# The platform gives M8 and M9 no resistance, which stops the drop analysis
# of the final report (PSM-0021). The values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-10
