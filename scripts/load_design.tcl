# ===========================================================================
# load_design.tcl
# Database loading and verdict shared by the census scripts
# ===========================================================================

set census_root    [file normalize [file join [file dirname [info script]] ..]]
set census_results $census_root/build/flow/results/asap7/crsic/base
set census_build   $census_root/build/census
set census_report  ""
set census_failed  {}

set_thread_count 2

proc census_setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# ---------------------------------------------------------------------------
# Report and verdict
# ---------------------------------------------------------------------------
proc census_open {path} {
    file mkdir [file dirname $path]
    set ::census_report [open $path w]
    puts "report: $path"
}

# to the report and the terminal
proc census_say {text} {
    puts $text
    if {$::census_report ne ""} { puts $::census_report $text }
}

# to the report alone
proc census_note {text} {
    if {$::census_report ne ""} { puts $::census_report $text }
}

proc census_fail {text} {
    lappend ::census_failed $text
    census_say "FAIL $text"
}

proc census_finish {name} {
    set verdict [expr {[llength $::census_failed] ? "FAIL" : "PASS"}]
    census_say "$name $verdict"
    if {$::census_report ne ""} { close $::census_report }
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# Runs a script body and ends on its verdict. An error inside the body
# counts as a failure, so that every run still ends on the verdict line.
proc census_run {name body} {
    if {[catch {uplevel #0 $body} message]} {
        census_fail "stopped: [lindex [split $message \n] 0]"
    }
    census_finish $name
}

# ---------------------------------------------------------------------------
# Databases
# ---------------------------------------------------------------------------
# A block already in the session is used as it is, so that a database can be
# changed in memory before a census is sourced.
proc census_load_db {path} {
    set db [ord::get_db]
    if {[$db getChip] ne "NULL" && [[$db getChip] getBlock] ne "NULL"} {
        census_say "database: [[ord::get_db_block] getName], already loaded"
        return [ord::get_db_block]
    }
    if {![file isfile $path]} {
        error "database $path is missing"
    }
    read_db $path
    census_say "database: $path"
    return [ord::get_db_block]
}

# A second database beside the session's own, for reading only
proc census_read_extra_db {path} {
    if {![file isfile $path]} {
        error "database $path is missing"
    }
    set db [odb::dbDatabase_create]
    if {[odb::read_db $db $path] eq "NULL" || [$db getChip] eq "NULL"} {
        error "cannot read $path"
    }
    return [[$db getChip] getBlock]
}

proc census_latest_db {} {
    foreach stage {6_final 5_2_route 4_cts 3_place 2_floorplan} {
        if {[file isfile $::census_results/$stage.odb]} {
            return $::census_results/$stage.odb
        }
    }
    return $::census_results/3_place.odb
}

proc census_area {master} {
    return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# ---------------------------------------------------------------------------
# Cell classes
# ---------------------------------------------------------------------------
proc census_kind {master} {
    set name [$master getName]
    if {[$master isBlock]} { return macro }
    if {[string match FILLER* $name]} { return fill }
    if {[string match TAPCELL* $name]} { return tap }
    if {[string match DECAP* $name]} { return decap }
    return logic
}

# LVT, RVT, SLVT, or empty for a name without the kit's suffix
proc census_vt {name} {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> tag]} {
        return [dict get {L LVT R RVT SL SLVT} $tag]
    }
    return ""
}

# The same cell one flavour slower or faster, with the same size and pins
# and a Liberty cell, or empty. The Vt flavours of a cell share every
# shape of their LEF (scripts/vt_masters.tcl), so a swap keeps the wires.
proc census_vt_twin {name direction} {
    if {[info exists ::census_twins($name,$direction)]} {
        return $::census_twins($name,$direction)
    }
    set twin ""
    set order [dict get {slower {SL L R} faster {R L SL}} $direction]
    if {[regexp {^(.+_ASAP7_75t_)(SL|L|R)$} $name -> stem flavour]} {
        set next [lindex $order [expr {[lsearch $order $flavour] + 1}]]
        set db [ord::get_db]
        set master [$db findMaster $name]
        set other [expr {$next eq "" ? "NULL" : [$db findMaster $stem$next]}]
        if {$other ne "NULL" && [llength [get_lib_cells -quiet */$stem$next]]
                && [$other getWidth] == [$master getWidth]
                && [$other getHeight] == [$master getHeight]} {
            set pins {}
            set other_pins {}
            foreach mterm [$master getMTerms] { lappend pins [$mterm getName] }
            foreach mterm [$other getMTerms] { lappend other_pins [$mterm getName] }
            if {[lsort $pins] eq [lsort $other_pins]} {
                set twin $stem$next
            }
        }
    }
    set ::census_twins($name,$direction) $twin
    return $twin
}

proc census_is_flop {master} {
    return [expr {[$master isSequential] && ![$master isBlock] \
        && ![string match ICG* [$master getName]]}]
}

# ---------------------------------------------------------------------------
# Clock network
# ---------------------------------------------------------------------------
# Follows the clock from its port through buffers, inverters and clock gates.
# Returns a dict of instance lists: buffers, loads (buffers and inverters
# that drive nothing, such as the tree builder's dummy loads), gates, flops,
# macros and other (cells that stop the walk, such as logic on a clock net).
proc census_clock_network {block port_name} {
    set port [$block findBTerm $port_name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "clock port $port_name is missing or unconnected"
    }
    set found [dict create buffers {} loads {} gates {} flops {} macros {} other {}]
    set nets [list [$port getNet]]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {[dict exists $seen [$net getName]]} { continue }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { continue }
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            set name   [$master getName]
            if {[$master isBlock]} {
                dict lappend found macros $inst
            } elseif {[string match ICG* $name]} {
                if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] ne "CLK"} {
                    dict lappend found other $inst
                    continue
                }
                dict lappend found gates $inst
                lappend nets {*}[census_output_nets $inst]
            } elseif {[census_is_flop $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                dict lappend found flops $inst
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} $name]} {
                set outputs [census_output_nets $inst]
                set driven 0
                foreach output $outputs {
                    incr driven [expr {[llength [$output getITerms]] + [llength [$output getBTerms]] - 1}]
                }
                dict lappend found [expr {$driven ? "buffers" : "loads"}] $inst
                lappend nets {*}$outputs
            } else {
                dict lappend found other $inst
            }
        }
    }
    return $found
}

proc census_output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# ---------------------------------------------------------------------------
# Timing
# ---------------------------------------------------------------------------
# The flow's Liberty files by corner. In a flow session they are in the
# environment, otherwise ORFS prints them from the project's configuration.
proc census_liberty_files {corner} {
    set key [string toupper $corner]_LIB_FILES
    if {[census_setting $key ""] ne ""} {
        return $::env($key)
    }
    set flow_home [census_setting FLOW_HOME /opt/orfs/flow]
    set output [exec make --no-print-directory -C $flow_home \
        DESIGN_CONFIG=$::census_root/flow/config.mk \
        WORK_HOME=$::census_build/orfs print-$key 2>@1]
    if {![regexp -line "^$key: (.*)\$" $output -> files] || [llength $files] == 0} {
        error "no $key from ORFS: $output"
    }
    return $files
}

# pins over their slew or capacitance limit, read from the report
proc census_electrical_violators {scratch_dir} {
    set file [file join $scratch_dir .electrical.rpt]
    report_check_types -max_slew -max_capacitance -violators -max_count 1000000 > $file
    set channel [open $file]
    set pins {}
    foreach line [split [read $channel] \n] {
        if {[string match "*(VIOLATED)*" $line]} {
            lappend pins [lindex [regexp -inline {\S+} $line] 0]
        }
    }
    close $channel
    file delete $file
    return [lsort -unique $pins]
}

proc census_read_liberty {corners} {
    if {[llength [get_libs -quiet *]]} {
        census_say "liberty: already loaded"
        return
    }
    define_corners {*}$corners
    foreach corner $corners {
        set files [census_liberty_files $corner]
        foreach file $files {
            if {![file isfile $file]} { error "Liberty file $file is missing" }
            read_liberty -corner $corner $file
        }
        census_say "liberty: $corner, [llength $files] files"
    }
}

# global_connect skips dont_touch cells, so the mark is lifted for it
proc census_connect_supplies {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend held $inst
    }
  }
  global_connect
  foreach inst $held {
    $inst setDoNotTouch 1
  }
}
