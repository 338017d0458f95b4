# ===========================================================================
# clock_repair.tcl
# Port budgets and repair on the built tree
# ===========================================================================

# The port delays count from the registers' mean clock arrival, which exists
# only now: read the SDC again with the tree marked as built, and free
# scan_en as before the tree.
set ::clock_tree_built 1
read_sdc $::env(FUNCTIONAL_SDC)
source [file join [file dirname [info script]] free_scan_enable.tcl]

estimate_parasitics -placement
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -repair_tns $::env(TNS_END_PERCENT) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
