# ===========================================================================
# scan_stitch.tcl
# Stitches the scan flops into 16 chains by location
# ===========================================================================

# Chain i runs from scan_in[i] to scan_out[i], both on the south edge. The
# flops are cut into 16 vertical bands of equal count, west to east. Within
# a band the chain climbs the western half and comes down the eastern one.
# SDFH has only QN, so every stage inverts: patterns are built for it.
set chains 16
set block  [ord::get_db_block]

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list $inst \
            [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
if {[llength $flops] == 0} {
    utl::warn FLW 922 "No scan flops: scan_out stays tied and no chain is built"
    return
}
if {[llength $flops] < $chains} {
    utl::error FLW 921 "Only [llength $flops] scan flops for $chains chains"
}
set flops [lsort -integer -index 1 $flops]

proc output_net {inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]"]
        $pin connect $net
    }
    return $net
}

set count [llength $flops]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last  [expr {($chain + 1) * $count / $chains - 1}]
    set band  [lrange $flops $first $last]
    set half  [expr {[llength $band] / 2}]
    set order [concat \
        [lsort -integer -increasing -index 2 [lrange $band 0 [expr {$half - 1}]]] \
        [lsort -integer -decreasing -index 2 [lrange $band $half end]]]

    set port [$block findBTerm "scan_in\[$chain\]"]
    set net  [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $port connect $net
    }
    foreach entry $order {
        set inst [lindex $entry 0]
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
    }

    # scan_out is tied low in the RTL; its tie cell goes once unused
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tie  [$port getNet]
    $port disconnect
    $port connect $net
    if {$tie ne "NULL" && [llength [$tie getBTerms]] == 0 && [llength [$tie getITerms]] == 1} {
        odb::dbInst_destroy [[lindex [$tie getITerms] 0] getInst]
        odb::dbNet_destroy $tie
    }
    lappend lengths [llength $order]
}

utl::report "Scan: $chains chains, [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
