# ===========================================================================
# views.tcl
# Hand-off views of the block, one corner a session
# ===========================================================================

set started  [clock seconds]
set view_dir [file normalize $::env(VIEW_DIR)]
set odb_file [file normalize $::env(VIEW_ODB)]

proc say {text} {
    puts "views: $text"
}

proc read_text {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

# lines of a file that match an extended regular expression
proc count_lines {pattern file} {
    if {[catch {exec grep -c -E -- $pattern $file} count options]} {
        # grep exits with 1 when nothing matches
        lassign [dict get $options -errorcode] kind process status
        if {$kind ne "CHILDSTATUS" || $status != 1} { error "grep on $file: $count" }
        return 0
    }
    return $count
}

# Cells without a signal pin (fill, decap, tap) have no Liberty view and
# no place in a logic netlist.
proc physical_only_masters {} {
    set names {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set signal 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} {
                    set signal 1
                    break
                }
            }
            if {!$signal} { lappend names [$master getName] }
        }
    }
    return $names
}

# {nets routed}: signal nets with two pins or more, and those with wires
proc routed_nets {block} {
    set nets 0
    set routed 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getITermCount] + [$net getBTermCount] < 2} continue
        incr nets
        if {[$net getWire] ne "NULL"} { incr routed }
    }
    return [list $nets $routed]
}

# the names in list that reference lacks
proc absent {list reference} {
    set names {}
    foreach name $list {
        if {$name ni $reference} { lappend names $name }
    }
    return $names
}

proc first_few {names} {
    return "[lrange $names 0 5][expr {[llength $names] > 6 ? " ..." : ""}]"
}

# ===========================================================================
# Check of the written views
# ===========================================================================
if {[info exists ::env(VIEW_CHECK)] && $::env(VIEW_CHECK)} {
    read_db $odb_file
    set block  [ord::get_db_block]
    set design [$block getName]
    set ports  {}
    foreach bterm [$block getBTerms] { lappend ports [$bterm getName] }
    set failed 0

    proc fail {text} {
        incr ::failed
        say "FAIL $text"
    }

    # ---------------------------------------------------------------------
    # Files
    # ---------------------------------------------------------------------
    lassign [routed_nets $block] nets routed
    set files [list $design.lef $design.v ${design}_lvs.v $design.sdc ${design}_shift.sdc \
        ${design}_ss.lib ${design}_tt.lib ${design}_ff.lib]
    if {$routed > 0} {
        lappend files $design.spef
    } else {
        say "no $design.spef expected: [file tail $odb_file] has no routing"
    }
    if {$::env(VIEW_GDS) ne ""} {
        lappend files $design.gds
    } else {
        say "no $design.gds expected: VIEW_GDS is empty"
    }
    set present {}
    foreach name $files {
        set file [file join $view_dir $name]
        if {![file exists $file]} {
            fail "$name is missing"
        } elseif {[file size $file] == 0} {
            fail "$name is empty"
        } else {
            lappend present $name
        }
    }

    # ---------------------------------------------------------------------
    # Abstract
    # ---------------------------------------------------------------------
    if {"$design.lef" in $present} {
        read_lef -library [file join $view_dir $design.lef]
        set master [[ord::get_db] findMaster $design]
        if {$master eq "NULL"} {
            fail "$design.lef holds no macro $design"
        } else {
            set pins {}
            foreach mterm [$master getMTerms] { lappend pins [$mterm getName] }
            set missing [absent $ports $pins]
            set extra   [absent $pins $ports]
            if {[llength $missing] || [llength $extra]} {
                fail "$design.lef pins differ from the database: missing {[first_few $missing]}, extra {[first_few $extra]}"
            }
            set die [$block getDieArea]
            if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
                fail "$design.lef is [$master getWidth] x [$master getHeight], the die [$die dx] x [$die dy]"
            }
            set layers {}
            foreach box [$master getObstructions] {
                set layer [[$box getTechLayer] getName]
                if {$layer ni $layers} { lappend layers $layer }
            }
            say "$design.lef: [llength $pins] pins ([llength $ports] in the database), obstructions on $layers"
        }
    }

    # ---------------------------------------------------------------------
    # Timing models
    # ---------------------------------------------------------------------
    set inputs  {}
    set outputs {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] eq "clk"} continue
        switch [$bterm getIoType] {
            INPUT  { lappend inputs  [$bterm getName] }
            OUTPUT { lappend outputs [$bterm getName] }
        }
    }

    foreach corner {ss tt ff} {
        set name ${design}_$corner.lib
        if {$name ni $present} continue
        set text [read_text [file join $view_dir $name]]
        if {![regexp {^\s*library\s*\(\s*"?([^")\s]+)"?\s*\)} $text -> library]} {
            fail "$name has no library statement"
            continue
        }
        if {$library ne "${design}_$corner"} {
            fail "$name holds library $library, not ${design}_$corner"
            continue
        }
        read_liberty [file join $view_dir $name]
        set cell [[sta::find_liberty $library] find_liberty_cell $design]
        if {$cell eq "NULL"} {
            fail "$name has no cell $design"
            continue
        }

        set bits {}
        set iterator [$cell liberty_port_iterator]
        while {[$iterator has_next]} {
            set port [$iterator next]
            if {[$port is_bus]} {
                set members [$port member_iterator]
                while {[$members has_next]} { lappend bits [[$members next] name] }
                $members finish
            } else {
                lappend bits [$port name]
            }
        }
        $iterator finish
        set missing [absent $ports $bits]
        set extra   [absent $bits $ports]
        if {[llength $missing] || [llength $extra]} {
            fail "$name ports differ from the database: missing {[first_few $missing]}, extra {[first_few $extra]}"
        }

        # Inputs without a check and outputs without an arc are listed, not
        # failed: a port held by case analysis (scan_en) has none.
        set count [dict create setup 0 hold 0 output 0 tree 0 combinational 0]
        set checked {}
        set driven  {}
        foreach arcs [$cell timing_arc_sets] {
            set from [$arcs from]
            set from [expr {$from eq "NULL" ? "" : [$from name]}]
            set to   [[$arcs to] name]
            switch -glob -- [$arcs role] {
                setup              { dict incr count setup; lappend checked $to }
                hold               { dict incr count hold }
                combinational      { dict incr count combinational; lappend driven $to }
                "*clock tree path" { dict incr count tree }
                default {
                    if {$from eq "clk"} {
                        dict incr count output
                        lappend driven $to
                    }
                }
            }
        }
        foreach kind {setup hold output} {
            if {[dict get $count $kind] == 0} { fail "$name has no $kind arc from clk" }
        }
        say [format "%s: library %s, cell %s, %d ports; clk arcs: %d setup, %d hold, %d to outputs, %d latency; %d combinational" \
            $name $library $design [llength $bits] [dict get $count setup] [dict get $count hold] \
            [dict get $count output] [dict get $count tree] [dict get $count combinational]]
        set unchecked [absent $inputs $checked]
        set undriven  [absent $outputs $driven]
        if {[llength $unchecked]} {
            say "$name: [llength $unchecked] inputs without a setup arc: [first_few $unchecked]"
        }
        if {[llength $undriven]} {
            say "$name: [llength $undriven] outputs without an arc: [first_few $undriven]"
        }
    }

    # ---------------------------------------------------------------------
    # Netlists
    # ---------------------------------------------------------------------
    set physical [physical_only_masters]
    set logic_cells 0
    set all_cells   0
    foreach inst [$block getInsts] {
        incr all_cells
        if {[[$inst getMaster] getName] ni $physical} { incr logic_cells }
    }
    foreach {name expected} [list $design.v $logic_cells ${design}_lvs.v $all_cells] {
        if {$name ni $present} continue
        set file [file join $view_dir $name]
        if {[count_lines "^module $design\\>" $file] != 1} {
            fail "$name has no module $design"
            continue
        }
        set cells [count_lines {^\s+\S+\s+(\\\S+|\S+)\s+\((\.|\);)} $file]
        if {$cells != $expected} {
            fail "$name has $cells instances, the database $expected"
        }
        say "$name: $cells instances"
    }

    # ---------------------------------------------------------------------
    # Parasitics, constraints, layout
    # ---------------------------------------------------------------------
    if {"$design.spef" in $present} {
        set file [file join $view_dir $design.spef]
        set spef_nets [count_lines {^\*D_NET } $file]
        if {[count_lines "^\\*DESIGN \"$design\"" $file] != 1 || $spef_nets == 0} {
            fail "$design.spef has no nets of $design"
        }
        say "$design.spef: $spef_nets nets ($routed routed signal nets in the database)"
    }
    if {"$design.sdc" in $present} {
        set file [file join $view_dir $design.sdc]
        set clocks [count_lines {^create_clock } $file]
        set delays [count_lines {^set_(input|output)_delay } $file]
        if {$clocks == 0 || $delays == 0} {
            fail "$design.sdc has $clocks clocks and $delays port delays"
        }
        say "$design.sdc: $clocks clocks, $delays port delays"
    }
    if {"${design}_shift.sdc" in $present} {
        set file [file join $view_dir ${design}_shift.sdc]
        set clocks [count_lines {^create_clock .*-period 10000(\.0+)? } $file]
        set held [count_lines {^set_case_analysis 1 .*scan_en} $file]
        if {$clocks != 1 || $held != 1} {
            fail "${design}_shift.sdc has $clocks clocks of 10 ns and $held case analyses holding scan_en at 1"
        }
        say "${design}_shift.sdc: clock of 10 ns, scan_en held at 1"
    }
    if {"$design.gds" in $present} {
        set size [file size [file join $view_dir $design.gds]]
        if {$size != [file size $::env(VIEW_GDS)]} {
            fail "$design.gds is $size bytes, $::env(VIEW_GDS) [file size $::env(VIEW_GDS)]"
        }
        say "$design.gds: $size bytes"
    }

    if {$failed} {
        utl::error FLW 960 "$failed view checks failed"
    }
    say "all views of [file tail $odb_file] pass"
    exit
}

# ===========================================================================
# Shift-mode constraints
# ===========================================================================
# The SDC of the shift mode, written as the ss session writes the
# functional one, with the slow corner's Liberty for its library queries.
if {[info exists ::env(VIEW_SHIFT)] && $::env(VIEW_SHIFT)} {
    source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
    foreach file $::env(VIEW_LIBS) {
        read_liberty $file
    }
    read_db $odb_file
    set design [[ord::get_db_block] getName]
    if {[regexp {^(\d+)_} [file tail $odb_file] -> stage] && $stage >= 4} {
        set ::clock_tree_built 1
    }
    read_sdc $::env(VIEW_SHIFT_SDC)
    if {[info exists ::clock_tree_built]} {
        set_propagated_clock [all_clocks]
    }
    write_sdc -no_timestamp [file join $view_dir ${design}_shift.sdc]
    say "${design}_shift.sdc from [file tail $::env(VIEW_SHIFT_SDC)]"
    exit
}

# ===========================================================================
# One corner
# ===========================================================================
set corner $::env(VIEW_CORNER)
if {$corner ni {ss tt ff}} {
    utl::error FLW 961 "VIEW_CORNER is '$corner', not ss, tt or ff"
}

# The flow's stage number leads the file name (6_final.odb).
if {![regexp {^(\d+)_} [file tail $odb_file] -> stage]} {
    utl::error FLW 964 "No flow stage in the name of [file tail $odb_file]"
}

# ---------------------------------------------------------------------------
# Libraries and database
# ---------------------------------------------------------------------------
# Only this corner's Liberty is loaded. With several corners in a session
# the model takes the slow corner's delays, and a fast view made that way
# hides hold misses.
if {[llength $::env(VIEW_LIBS)] == 0} {
    utl::error FLW 962 "No Liberty files for corner $corner"
}
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach file $::env(VIEW_LIBS) {
    read_liberty $file
}
read_db $odb_file
set block  [ord::get_db_block]
set design [$block getName]

set physical [physical_only_masters]
set used [dict create]
foreach inst [$block getInsts] {
    dict set used [[$inst getMaster] getName] 1
}
set unmodelled {}
foreach master [dict keys $used] {
    if {$master ni $physical && [llength [get_lib_cells -quiet */$master]] == 0} {
        lappend unmodelled $master
    }
}
if {[llength $unmodelled]} {
    utl::error FLW 963 "No Liberty cell at corner $corner for [lsort $unmodelled]"
}

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
set spef [file join $view_dir $design.spef]
lassign [routed_nets $block] nets routed
if {$routed > 0 && $corner eq "ss"} {
    say "$routed of $nets signal nets routed: extracting with [file tail $::env(RCX_RULES)]"
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
} elseif {$routed > 0} {
    if {![file exists $spef]} {
        utl::error FLW 965 "$spef is missing: the ss session extracts it"
    }
    say "$routed of $nets signal nets routed: reading $design.spef"
    read_spef $spef
} else {
    say "no routing in [file tail $odb_file]: parasitics estimated from placement, no SPEF"
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}

# ---------------------------------------------------------------------------
# Abstract and netlists
# ---------------------------------------------------------------------------
# The abstract blocks every layer the block uses over its whole area, so the
# top level routes across it only on the layers above. An abstract of the
# real shapes would invite top-level wires into the gaps between the
# block's own, at spacings the top level can't check.
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers [file join $view_dir $design.lef]
    write_verilog -remove_cells $physical [file join $view_dir $design.v]

    # all cells with their supply pins, for LVS against the GDS
    write_verilog -include_pwr_gnd [file join $view_dir ${design}_lvs.v]
}

# ---------------------------------------------------------------------------
# Timing model
# ---------------------------------------------------------------------------
# Port budgets count from the registers' mean clock arrival, which exists
# once the tree is built (clock_repair.tcl).
if {$stage >= 4} {
    set ::clock_tree_built 1
}

# write_timing_model adds the driving cell of clk to every arc, so the model
# is made from a copy of the SDC without set_driving_cell.
set model_sdc [file join $view_dir logs ${design}_model_$corner.sdc]
set kept    ""
set command ""
set dropped 0
foreach line [split [read_text $::env(VIEW_SDC)] \n] {
    append command $line \n
    if {![info complete $command]} continue
    if {[regexp {^\s*set_driving_cell\M} $command]} {
        incr dropped
    } else {
        append kept $command
    }
    set command ""
}
if {[regexp -line {^[^#]*set_driving_cell} $kept]} {
    utl::error FLW 966 "set_driving_cell inside a block of [file tail $::env(VIEW_SDC)]: it stays in the copy"
}
set channel [open $model_sdc w]
puts -nonewline $channel $kept
close $channel
say "[file tail $model_sdc]: [file tail $::env(VIEW_SDC)] less $dropped set_driving_cell"

read_sdc $model_sdc
if {$stage >= 4} {
    set_propagated_clock [all_clocks]
}
write_timing_model -library_name ${design}_$corner -cell_name $design \
    [file join $view_dir ${design}_$corner.lib]
say [format "worst slack at %s without driving cells: setup %.1f, hold %.1f" $corner \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# The whole SDC read over the copy gives the ports back their driving cells.
if {$corner eq "ss"} {
    read_sdc $::env(VIEW_SDC)
    if {$stage >= 4} {
        set_propagated_clock [all_clocks]
    }
    write_sdc -no_timestamp [file join $view_dir $design.sdc]
}

say "$corner session: [expr {[clock seconds] - $started}] s"
