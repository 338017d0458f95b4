# ===========================================================================
# place_repair.tcl
# Setup repair after global placement
# ===========================================================================

# Setup is repaired on the global placement, so that the detailed placer
# then legalizes the new and resized cells. Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -verbose
