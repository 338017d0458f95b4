# ===========================================================================
# global_route.tcl
# Layer capacity and hold cells for global routing
# ===========================================================================

# M2 holds the pin access of every cell. With the platform's flat 0.25,
# global routing filled M2 to 46% while M5 to M7 carried 12% of the wire,
# and the detailed router's first pass left 33,500 of its 55,694 markers
# on M2 (run r1). Less M2 and more of the upper layers are offered, so
# that long connections climb.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.15

# the repair after global routing may use delay cells too
source [file join [file dirname [info script]] hold_cells.tcl]

# the same padding at the legalizations after repair
source [file join [file dirname [info script]] cell_padding.tcl]
