# ===========================================================================
# route_markers.tcl
# Detailed-route markers by rule, layer, place and master
# ===========================================================================
#
#   env ODB=... DRC=... [MARKERS_REPORT=...] openroad -no_init -exit scripts/route_markers.tcl
#
# DRC is the router's report (5_route_drc.rpt). A marker counts against
# every instance that its box touches, and each master's count is given
# per thousand of its instances, so that masters with poor pin access
# stand out from common ones.

source [file join [file dirname [info script]] load_design.tcl]

census_open [census_setting MARKERS_REPORT $census_build/route_markers.rpt]

proc markers_read {path} {
    if {![file isfile $path]} { error "marker report $path is missing" }
    set file [open $path]
    set markers {}
    set type ""
    set unread 0
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*violation type:\s*(.+?)\s*$} $line -> type]} { continue }
        if {[regexp {^\s*srcs:} $line]} { continue }
        if {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} \
                $line -> x0 y0 x1 y1 layer]} {
            lappend markers [list $type $layer $x0 $y0 $x1 $y1]
            continue
        }
        if {[string trim $line] ne ""} { incr unread }
    }
    close $file
    if {$unread} { error "$unread lines of $path not understood" }
    return $markers
}

proc markers_top {counts limit} {
    set rows {}
    dict for {key value} $counts { lappend rows [list $key $value] }
    return [lrange [lsort -integer -decreasing -index 1 $rows] 0 [expr {$limit - 1}]]
}

census_run ROUTE-MARKERS {
    set block [census_load_db [census_setting ODB [census_latest_db]]]
    set markers [markers_read [census_setting DRC ""]]
    census_say "markers: [llength $markers]"
    set dbu [$block getDbUnitsPerMicron]

    # -----------------------------------------------------------------------
    # Rule and layer
    # -----------------------------------------------------------------------
    set by_rule [dict create]
    set by_layer [dict create]
    foreach marker $markers {
        lassign $marker type layer
        dict incr by_rule "$layer $type"
        dict incr by_layer $layer
    }
    census_say ""
    census_say "by layer: [join [lmap row [markers_top $by_layer 20] { join $row = }] {, }]"
    census_say ""
    census_say [format "%-40s %8s" "layer and rule" markers]
    foreach row [markers_top $by_rule 20] {
        census_say [format "%-40s %8d" {*}$row]
    }

    # -----------------------------------------------------------------------
    # Instances on a 5 um grid
    # -----------------------------------------------------------------------
    set step [expr {5 * $dbu}]
    set masters [dict create]
    set macros {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set box [$inst getBBox]
        if {[$master isBlock]} {
            lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            continue
        }
        set kind [census_kind $master]
        if {$kind in {fill tap}} { continue }
        dict incr masters [$master getName]
        for {set gx [expr {[$box xMin] / $step}]} {$gx <= [$box xMax] / $step} {incr gx} {
            for {set gy [expr {[$box yMin] / $step}]} {$gy <= [$box yMax] / $step} {incr gy} {
                lappend grid($gx,$gy) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$master getName]]
            }
        }
    }

    # -----------------------------------------------------------------------
    # Markers by place and by master
    # -----------------------------------------------------------------------
    set near_macro 0
    set hits [dict create]
    set tiles [dict create]
    set margin [expr {10 * $dbu}]
    foreach marker $markers {
        lassign $marker type layer x0 y0 x1 y1
        set x0 [expr {round($x0 * $dbu)}]
        set y0 [expr {round($y0 * $dbu)}]
        set x1 [expr {round($x1 * $dbu)}]
        set y1 [expr {round($y1 * $dbu)}]
        foreach macro $macros {
            lassign $macro mx0 my0 mx1 my1
            if {$x1 >= $mx0 - $margin && $x0 <= $mx1 + $margin && $y1 >= $my0 - $margin && $y0 <= $my1 + $margin} {
                incr near_macro
                break
            }
        }
        dict incr tiles "[expr {$x0 / (2 * $step)}],[expr {$y0 / (2 * $step)}]"
        set touched [dict create]
        set gx [expr {(($x0 + $x1) / 2) / $step}]
        set gy [expr {(($y0 + $y1) / 2) / $step}]
        if {![info exists grid($gx,$gy)]} { continue }
        foreach entry $grid($gx,$gy) {
            lassign $entry ix0 iy0 ix1 iy1 name
            if {$x1 >= $ix0 && $x0 <= $ix1 && $y1 >= $iy0 && $y0 <= $iy1} {
                dict set touched $name 1
            }
        }
        foreach name [dict keys $touched] { dict incr hits $name }
    }
    census_say ""
    census_say [format "within 10 um of an SRAM: %d of %d markers (%.1f%%)" $near_macro [llength $markers] \
        [expr {100.0 * $near_macro / max(1, [llength $markers])}]]

    census_say ""
    census_say "densest 10 um tiles (lower left corner in um, markers)"
    foreach row [markers_top $tiles 10] {
        lassign $row key count
        lassign [split $key ,] tx ty
        census_say [format "  %7.1f %7.1f %6d" [expr {$tx * 10.0}] [expr {$ty * 10.0}] $count]
    }

    census_say ""
    census_say [format "%-28s %9s %9s %12s" master instances markers "per 1000"]
    set rates {}
    dict for {name count} $hits {
        set population [dict get $masters $name]
        lappend rates [list $name $population $count [expr {1000.0 * $count / $population}]]
    }
    # masters with fewer than 100 instances are left out of the rates
    set common [lmap row $rates { expr {[lindex $row 1] >= 100 ? $row : [continue]} }]
    foreach row [lrange [lsort -real -decreasing -index 3 $common] 0 24] {
        census_say [format "%-28s %9d %9d %12.1f" {*}$row]
    }
    census_say ""
    census_say "most markers in all"
    foreach row [lrange [lsort -integer -decreasing -index 2 $rates] 0 14] {
        census_say [format "%-28s %9d %9d %12.1f" {*}$row]
    }
}
