# ===========================================================================
# macro_place.tcl
# SRAM placement along the data flow
# ===========================================================================

set block       [ord::get_db_block]
set core        [$block getCoreArea]
set core_x      [ord::dbu_to_microns [$core xMin]]
set core_y      [ord::dbu_to_microns [$core yMin]]
set core_width  [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]

proc macros_named {pattern count} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    if {[llength $found] != $count} {
        utl::error FLW 901 "Expected $count macros $pattern, found [llength $found]"
    }
    return [lmap entry [lsort -index 0 $found] { lindex $entry 1 }]
}

proc macro_size {inst} {
    set master [$inst getMaster]
    return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# x and y from the core's lower-left corner. The SRAM pins sit on the M4
# tracks when y is on the 48 nm grid, which is taken towards the core's
# middle so that the macro stays inside.
proc put_macro {inst x y orientation} {
    global core_x core_y core_height
    set grid 0.048
    set height [lindex [macro_size $inst] 1]
    set north [expr {$y + $height / 2 > $core_height / 2}]
    set y [expr {$core_y + $y}]
    if {$north} {
        set y [expr {floor($y / $grid + 1e-6) * $grid}]
    } else {
        set y [expr {ceil($y / $grid - 1e-6) * $grid}]
    }
    place_macro -macro_name [$inst getName] -exact \
        -location [list [expr {$core_x + $x}] $y] -orientation $orientation
    $inst setPlacementStatus LOCKED
}

set tones     [macros_named u_tone_p* 2]
set estimates [macros_named u_est_c*  3]
set residuals [macros_named u_res_c*  3]

# Every pin edge (all pins are on the left edge in R0) keeps 12 um to the
# next macro or the core edge: the 2 um halo plus 10 um of rows for the
# hold buffers that the 50 ps SRAM hold needs.
set channel 12.0

# ---------------------------------------------------------------------------
# Tone memories
# ---------------------------------------------------------------------------
# Back to back on the north edge of the west third, above the window: port 0
# faces the ingress pins (R0), port 1 faces the solver (MY).
lassign [macro_size [lindex $tones 0]] tone_width tone_height
set tone_y [expr {$core_height - $tone_height}]
put_macro [lindex $tones 0] $channel $tone_y R0
put_macro [lindex $tones 1] [expr {$channel + $tone_width}] $tone_y MY
set tone_east [expr {$channel + 2 * $tone_width}]

# ---------------------------------------------------------------------------
# Estimate and residual memories
# ---------------------------------------------------------------------------
# Estimates on the north edge of the east half, residuals on the south edge.
# Each residual memory stands under the pin channel of its cell's estimate
# memory, 2 um aside, so that no column of the core is closed by both rows.
# All face west to the filter. The east strip keeps room for the egress
# registers and the out_* pins.
set east_strip 12.0
set offset     2.0
set x [expr {$core_width - $east_strip}]
foreach estimate [lreverse $estimates] residual [lreverse $residuals] {
    lassign [macro_size $estimate] estimate_width estimate_height
    lassign [macro_size $residual] residual_width residual_height
    set x [expr {$x - $estimate_width}]
    put_macro $estimate $x [expr {$core_height - $estimate_height}] R0
    set x [expr {$x - $offset - $residual_width}]
    put_macro $residual $x 0 R0
    set x [expr {$x - $offset}]
}

set estimate_west [expr {$x + 2 * $offset + $residual_width}]
if {$estimate_west - $tone_east < 2 * $channel} {
    utl::error FLW 902 "Core too narrow for the SRAM rows ([format %.1f $core_width] um)"
}
if {$estimate_west < $core_width / 2} {
    utl::warn FLW 903 [format "Estimate memories reach %.1f um west of the core's middle" \
        [expr {$core_width / 2 - $estimate_west}]]
}
