# ===========================================================================
# vt_census.tcl
# Threshold-voltage mix of the standard cells
# ===========================================================================

source [file join [file dirname [info script]] load_design.tcl]

set slvt_limit 32.0
set rvt_goal   30.0
set flavours   {LVT RVT SLVT}

census_open [census_setting VT_CENSUS_REPORT $census_build/vt_census.rpt]

census_run VT-CENSUS {
    set block [census_load_db [census_setting ODB [census_latest_db]]]

    # ---------------------------------------------------------------------
    # Census of the logic cells
    # ---------------------------------------------------------------------
    # Taps, fill, decap and the SRAMs are left out. Tie cells are logic.
    foreach flavour $flavours {
        dict set cells $flavour 0
        dict set areas $flavour 0.0
        dict set ties  $flavour 0
        dict set flops $flavour 0
    }
    set skipped  [dict create macro 0 fill 0 tap 0 decap 0]
    set unparsed {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set kind   [census_kind $master]
        if {$kind ne "logic"} {
            dict incr skipped $kind
            continue
        }
        set name [$master getName]
        set vt   [census_vt $name]
        if {$vt eq ""} {
            lappend unparsed "[$inst getName] ($name)"
            continue
        }
        dict incr cells $vt
        dict set areas $vt [expr {[dict get $areas $vt] + [census_area $master]}]
        if {[string match TIE* $name]} { dict incr ties $vt }
        if {[census_is_flop $master]} { dict incr flops $vt }
    }

    set total      [tcl::mathop::+ {*}[dict values $cells]]
    set total_area [tcl::mathop::+ {*}[dict values $areas]]
    census_say [format "left out: %d macros, %d fill, %d taps, %d decap" [dict get $skipped macro] \
        [dict get $skipped fill] [dict get $skipped tap] [dict get $skipped decap]]
    if {[llength $unparsed]} {
        census_fail "[llength $unparsed] cells without an LVT, RVT or SLVT suffix, e.g. [lrange $unparsed 0 4]"
    }
    if {$total == 0} {
        error "no logic cells found"
    }

    census_say ""
    census_say [format "%-6s %9s %8s %12s %8s %7s" Vt cells share "area um2" share ties]
    foreach flavour $flavours {
        set count [dict get $cells $flavour]
        set area  [dict get $areas $flavour]
        dict set share $flavour [expr {100.0 * $count / $total}]
        census_say [format "%-6s %9d %7.1f%% %12.1f %7.1f%% %7d" $flavour $count \
            [dict get $share $flavour] $area [expr {100.0 * $area / $total_area}] [dict get $ties $flavour]]
    }
    census_say [format "%-6s %9d %8s %12.1f" total $total "" $total_area]

    # ---------------------------------------------------------------------
    # Clock network
    # ---------------------------------------------------------------------
    set clock_port [census_setting CLOCK_PORT clk]
    set network    [census_clock_network $block $clock_port]
    census_say ""
    census_say "clock network from port $clock_port"
    census_say [format "%-22s %7s %7s %7s %7s" group LVT RVT SLVT total]
    foreach {label group} {"tree buffers" buffers "dummy loads" loads "clock gates" gates "flops on the tree" flops} {
        set counts [dict create LVT 0 RVT 0 SLVT 0]
        foreach inst [dict get $network $group] {
            set vt [census_vt [[$inst getMaster] getName]]
            if {$vt eq ""} {
                census_fail "clock cell [$inst getName] has no Vt suffix"
                continue
            }
            dict incr counts $vt
        }
        census_say [format "%-22s %7d %7d %7d %7d" $label {*}[dict values $counts] \
            [llength [dict get $network $group]]]
    }
    census_say [format "%-22s %7d %7d %7d %7d" "flops, all" {*}[dict values $flops] \
        [tcl::mathop::+ {*}[dict values $flops]]]
    census_say [format "%d SRAM clock pins and %d other cells on the clock network" \
        [llength [dict get $network macros]] [llength [dict get $network other]]]
    foreach inst [lrange [dict get $network other] 0 9] {
        census_note "  other: [$inst getName] ([[$inst getMaster] getName])"
    }

    # ---------------------------------------------------------------------
    # Targets
    # ---------------------------------------------------------------------
    census_say ""
    set slvt [dict get $share SLVT]
    if {$slvt <= $slvt_limit} {
        census_say [format "PASS SLVT share %.1f%% of cells, limit %.0f%%" $slvt $slvt_limit]
    } else {
        census_fail [format "SLVT share %.1f%% of cells, limit %.0f%%" $slvt $slvt_limit]
    }
    set rvt [dict get $share RVT]
    if {$rvt >= $rvt_goal} {
        census_say [format "PASS RVT share %.1f%% of cells, at least %.0f%% after the Vt recovery" $rvt $rvt_goal]
    } else {
        census_fail [format "RVT share %.1f%% of cells, at least %.0f%% after the Vt recovery" $rvt $rvt_goal]
    }
}
