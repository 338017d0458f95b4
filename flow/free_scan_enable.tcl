# ===========================================================================
# free_scan_enable.tcl
# Frees scan_en in the flow's constraints
# ===========================================================================

# The flow times one SDC with scan_en left free, so that repair also sees the
# shift paths through the scan muxes (above all their hold). Sign-off holds
# scan_en by case analysis in each mode.
unset_case_analysis [get_ports scan_en]

# scan_en is constant in every sign-off mode, so no path from it is timed
# there. Cut them in the flow too, or repair chases them at the functional
# period (the clock gates' SE pins were 250 ps short after the tree).
set_false_path -from [get_ports scan_en]
