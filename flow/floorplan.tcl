# ===========================================================================
# floorplan.tcl
# Core and die size from the synthesized area
# ===========================================================================

# Core size
#
# The core is sized from the synthesized netlist, before scan, taps and
# repair, so that cells and macros fill 54% of it:
#
#   core area  A = (cell area + macro area) / 0.54
#   height     H = sqrt(A / 1.4), rounded up to whole rows (0.27 um)
#   width      W = 1.4 * H, rounded to whole sites (0.054 um)
#
# The die adds 5 rows (1.35 um) above and below the core and 1.4 times that
# (35 sites, 1.89 um) at each side, so the die keeps the core's 1.4:1.
#
# First synthesis of the full RTL (194,840 cells):
#   A = (27,328.7 + 9,129.1) / 0.54 = 67,514 um2
#   H = sqrt(67,514 / 1.4) = 219.6 -> 814 rows = 219.780 um
#   W = 1.4 * 219.780 = 307.692 um (5698 sites), core 67,624.5 um2, 53.9%
#   die 311.472 x 222.480 um
#
# The first top has the ports and SRAMs but hardly any logic. Such a netlist
# is sized with the planned cell area (PLANNED_CELL_AREA, um2) instead.
#
# The outline of the frozen RTL (821 rows of 5747 sites, die 314.118 x
# 224.370 um) stays fixed for later repairs of the RTL, because chip
# integration has placed it. CORE_ROWS and CORE_SITES give it.
set utilization 0.54
set aspect      1.4
set row_height  0.27
set site_width  0.054
set margin_y    1.35
set margin_x    [expr {$aspect * $margin_y}]

set block [ord::get_db_block]
set cell_area  0.0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macro_count
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set synthesized_area $cell_area
if {[env_var_exists_and_non_empty PLANNED_CELL_AREA]} {
    set cell_area $::env(PLANNED_CELL_AREA)
}

set core_area [expr {($cell_area + $macro_area) / $utilization}]
set rows      [expr {int(ceil(sqrt($core_area / $aspect) / $row_height))}]
set sites     [expr {round($aspect * $rows * $row_height / $site_width)}]

# A fixed outline (CORE_ROWS, CORE_SITES) overrides the sizing
if {[env_var_exists_and_non_empty CORE_ROWS]} {
    set rows  $::env(CORE_ROWS)
    set sites $::env(CORE_SITES)
}
set height [expr {$rows * $row_height}]
set width  [expr {$sites * $site_width}]

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
    [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 \
    [expr {2 * $margin_x + $width}] [expr {2 * $margin_y + $height}]]

utl::report [format "Floorplan: synthesized cell area %.1f um2, sized with %.1f um2" \
    $synthesized_area $cell_area]
utl::report [format "Floorplan: %d macros, %.1f um2" $macro_count $macro_area]
utl::report [format "Floorplan: core %.3f x %.3f um (%d rows, %d sites), %.1f um2, utilization %.1f%%" \
    $width $height $rows $sites [expr {$width * $height}] \
    [expr {100 * ($cell_area + $macro_area) / ($width * $height)}]]
utl::report "Floorplan: core $::env(CORE_AREA), die $::env(DIE_AREA)"
