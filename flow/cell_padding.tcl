# ===========================================================================
# cell_padding.tcl
# Placement padding for masters with poor pin access
# ===========================================================================

# The first router pass on run r7's global-route database left 33,324
# markers, 61% on M2 (end-of-line keep-out, rechecks and shorts at the
# pins). Counted per master (scripts/route_markers.tcl), the scan flop
# took 10,657 of them (339 per thousand instances), and a few complex
# gates took 400 to 1,800 per thousand, against 40 to 90 for the common
# inverters, XNORs and majority gates. A free site on each side of these
# masters leaves their neighbours' pins off the M2 tracks that their own
# pins need. The padding holds at every legalization from the tree on.
set padded_masters {}
foreach pattern {SDFHx1 AO221x1 OA222x2 AO32x1 OA211x2 AOI211x1 OR4x1 OA22x2} {
  foreach master [get_lib_cells -quiet */${pattern}_ASAP7_75t_*] {
    lappend padded_masters [get_name $master]
  }
}
if {![llength $padded_masters]} { error "cell_padding.tcl: no master to pad" }
set_placement_padding -masters [lsort -unique $padded_masters] -left 1 -right 1
