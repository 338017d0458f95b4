# ===========================================================================
# clock_tree.tcl
# Clock wire estimate before tree synthesis
# ===========================================================================

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4
# and up, so M5 (19 ohm/um) is the closer estimate.
set_wire_rc -clock -layer M5
