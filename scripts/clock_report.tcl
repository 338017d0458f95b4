# ===========================================================================
# clock_report.tcl
# Clock insertion delay, SRAM and port-register arrivals
# ===========================================================================

source [file join [file dirname [info script]] load_design.tcl]

set corners {slow fast}

census_open [census_setting CLOCK_REPORT $census_build/clock_report.rpt]

# Latency (ps) of the rising edge at a pin, by corner: midway between its
# early and late arrival, so that the SDC's symmetric derates cancel. A
# corner without a propagated arrival of the clock is left out.
proc clock_latencies {pin clock_name} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} { continue }
            if {$clock ne $clock_name} { continue }
            dict lappend found $corner [expr {[$path arrival] * 1e12}]
        }
        $paths finish
    }
    set latencies {}
    dict for {corner times} $found {
        dict set latencies $corner [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
    }
    return $latencies
}

proc clock_statistics {values} {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list [lindex $sorted 0] $mean [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}

census_run CLOCK-REPORT {
    set block [census_load_db [census_setting ODB $census_results/4_cts.odb]]
    source [census_setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/liberty_suppressions.tcl
    census_read_liberty $corners

    # ---------------------------------------------------------------------
    # Constraints
    # ---------------------------------------------------------------------
    # The port budgets of the SDC count from the mean register arrival once
    # a tree exists, which the SDC reads from ::clock_tree_built.
    set clock_port [census_setting CLOCK_PORT clk]
    set network    [census_clock_network $block $clock_port]
    set buffers    [llength [dict get $network buffers]]
    set ::clock_tree_built [expr {$buffers > 0}]
    census_say [format "clock tree: %d buffers and inverters, %d dummy loads, %d clock gates" \
        $buffers [llength [dict get $network loads]] [llength [dict get $network gates]]]
    if {!$::clock_tree_built} {
        census_say "note: no clock tree, arrivals are those of the unbuffered clock net"
    }
    set sdc [census_setting SDC $census_root/flow/crsic.sdc]
    if {![file isfile $sdc]} { error "SDC $sdc is missing" }
    read_sdc $sdc
    census_say "constraints: $sdc"

    set clock_name ""
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            if {[get_full_name $source] eq $clock_port} { set clock_name [get_name $clock] }
        }
    }
    if {$clock_name eq ""} { error "the SDC defines no clock on port $clock_port" }
    set_propagated_clock [all_clocks]

    # ---------------------------------------------------------------------
    # Parasitics
    # ---------------------------------------------------------------------
    # The flow estimates clock wires on M5 (flow/clock_tree.tcl), not with
    # the platform's clock default, so the estimate does the same here.
    set spef [census_setting SPEF ""]
    if {$spef ne ""} {
        if {![file isfile $spef]} { error "SPEF $spef is missing" }
        read_spef $spef
        census_say "parasitics: read_spef $spef"
    } else {
        source [census_setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/setRC.tcl
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
        census_say "parasitics: estimate_parasitics -placement (no SPEF given)"
    }

    # ---------------------------------------------------------------------
    # Register clock pins
    # ---------------------------------------------------------------------
    # latency: register instance name -> corner -> ps
    sta::find_timing
    set registers 0
    set missing   {}
    foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
        set cell [get_cells -of_objects $pin]
        if {![census_is_flop [[sta::sta_to_db_inst $cell] getMaster]]} { continue }
        set name [get_full_name $cell]
        incr registers
        set latencies [clock_latencies $pin $clock_name]
        foreach corner $corners {
            if {![dict exists $latencies $corner]} {
                lappend missing "[get_full_name $pin] ($corner)"
                continue
            }
            dict set latency $name $corner [dict get $latencies $corner]
        }
    }
    if {!$registers} { error "no register clock pins found" }
    if {[llength $missing]} {
        census_fail "[llength $missing] register clock pins without a propagated arrival, e.g. [lrange $missing 0 2]"
    }
    if {![info exists latency]} { error "no propagated clock arrival at any register" }

    census_say ""
    census_say "insertion delay of $clock_name at $registers register clock pins (ps)"
    census_say [format "%-8s %9s %9s %9s %9s" corner min mean max skew]
    foreach corner $corners {
        set values {}
        dict for {name times} $latency {
            if {[dict exists $times $corner]} { lappend values [dict get $times $corner] }
        }
        lassign [clock_statistics $values] low mean high skew
        dict set means $corner $mean
        census_say [format "%-8s %9.1f %9.1f %9.1f %9.1f" $corner $low $mean $high $skew]
    }

    # ---------------------------------------------------------------------
    # SRAM clock pins
    # ---------------------------------------------------------------------
    set macros {}
    foreach cell [get_cells -quiet *] {
        if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} { lappend macros $cell }
    }
    census_say ""
    if {[llength $macros]} {
        census_say "SRAM clock pins against the registers' mean (ps, negative is earlier)"
        census_say [format "%-24s %9s %9s %9s %9s" pin {*}[concat {*}[lmap corner $corners { list $corner $corner-mean }]]]
    } else {
        census_say "no SRAMs in the block"
    }
    foreach cell $macros {
        set name [get_full_name $cell]
        set pins [get_pins -quiet -of_objects $cell -filter "is_clock==1"]
        if {[llength $pins] != 1} {
            census_fail "$name has [llength $pins] clock pins"
            continue
        }
        set pin_name [get_full_name [lindex $pins 0]]
        set latencies [clock_latencies [lindex $pins 0] $clock_name]
        set fields {}
        foreach corner $corners {
            if {![dict exists $latencies $corner]} {
                census_fail "$pin_name has no propagated arrival at $corner"
                lappend fields - -
                continue
            }
            set time [dict get $latencies $corner]
            lappend fields [format %.1f $time] [format %+.1f [expr {$time - [dict get $means $corner]}]]
        }
        census_say [format "%-24s %9s %9s %9s %9s" $pin_name {*}$fields]
    }

    # ---------------------------------------------------------------------
    # Registers on port paths
    # ---------------------------------------------------------------------
    # A register is on a port path when an input reaches its D pin, when a
    # scan input reaches its SI pin (the first flop of a chain), or when it
    # launches a path to an output. scan_en is left out.
    set sources [get_ports -quiet [lsearch -all -inline -not -exact \
        [lmap port [all_inputs -no_clocks] { get_full_name $port }] scan_en]]
    set port_registers {}
    foreach pin [get_fanout -from $sources -endpoints_only -flat] {
        if {[get_property $pin lib_pin_name] ni {D SI}} { continue }
        set name [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $latency $name]} { dict set port_registers $name in 1 }
    }
    foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
        if {[get_property $pin is_port]} { continue }
        set name [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $latency $name]} { dict set port_registers $name out 1 }
    }
    set inputs  0
    set outputs 0
    dict for {name ends} $port_registers {
        if {[dict exists $ends in]} { incr inputs }
        if {[dict exists $ends out]} { incr outputs }
    }
    census_say ""
    census_say "registers on port paths: [dict size $port_registers] ($inputs from inputs, $outputs to outputs)"
    if {![dict size $port_registers]} { census_fail "no register on a port path" }

    # Every port register must lie within 5% of the period of the port
    # registers' own mean arrival, at every corner.
    set period [get_property [get_clocks $clock_name] period]
    set limit [census_setting PORT_SKEW_LIMIT [expr {0.05 * $period}]]
    census_say [format "limit: %.1f ps around the port registers' mean" $limit]
    if {[dict size $port_registers]} {
        census_say [format "%-8s %9s %9s %9s %9s %9s" corner mean-all min-mean max-mean spread worst]
        foreach corner $corners {
            set times {}
            dict for {name ends} $port_registers {
                if {[dict exists $latency $name $corner]} {
                    lappend times [dict get $latency $name $corner]
                }
            }
            lassign [clock_statistics $times] low port_mean high spread
            set below [expr {$low - $port_mean}]
            set above [expr {$high - $port_mean}]
            set worst [expr {max(-$below, $above)}]
            census_say [format "%-8s %+9.1f %+9.1f %+9.1f %9.1f %9.1f" $corner \
                [expr {$port_mean - [dict get $means $corner]}] $below $above $spread $worst]
            if {$worst > $limit} {
                census_fail [format "port registers at %s lie up to %.1f ps from their mean, limit %.1f ps" \
                    $corner $worst $limit]
            }
            dict set port_means $corner $port_mean
        }
        census_note ""
        census_note [format "%-60s %-7s %9s %9s" register ports {*}[lmap corner $corners { list $corner-portmean }]]
        dict for {name ends} $port_registers {
            set fields {}
            foreach corner $corners {
                if {[dict exists $latency $name $corner]} {
                    lappend fields [format %+.1f [expr {[dict get $latency $name $corner] - [dict get $port_means $corner]}]]
                } else {
                    lappend fields -
                }
            }
            census_note [format "%-60s %-7s %9s %9s" $name [join [dict keys $ends] /] {*}$fields]
        }
    }
}
