# ===========================================================================
# vt_masters.tcl
# Footprint match of the LVT, RVT and SLVT cell masters
# ===========================================================================

source [file join [file dirname [info script]] load_design.tcl]

set platform_dir [census_setting PLATFORM_DIR [census_setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]
set tech_lef     [census_setting TECH_LEF $platform_dir/lef/asap7_tech_1x_201209.lef]
set extra_lef    [census_setting VT_MASTERS_EXTRA_LEF ""]
set doctor       [census_setting VT_MASTERS_DOCTOR 0]
set flavours     {R L SL}

census_open [census_setting VT_MASTERS_REPORT $census_build/vt_masters.rpt]

# ---------------------------------------------------------------------------
# Doctored copy
# ---------------------------------------------------------------------------
# VT_MASTERS_DOCTOR=1 reads a copy of the RVT LEF in which the first pin
# rectangle of INVx1_ASAP7_75t_R is one grid step (1 nm) wider, so that
# the check can be seen to fail.
proc doctored_lef {lef} {
    set channel [open $lef]
    set text [read $channel]
    close $channel
    set start [string first "MACRO INVx1_ASAP7_75t_R\n" $text]
    if {$start < 0} {
        error "INVx1_ASAP7_75t_R is not in $lef"
    }
    if {![regexp -indices -start $start {RECT\s+\S+\s+\S+\s+(\S+)} $text -> place]} {
        error "INVx1_ASAP7_75t_R has no rectangle in $lef"
    }
    lassign $place first last
    set x_max [string range $text $first $last]
    set text [string replace $text $first $last [format %.3f [expr {$x_max + 0.001}]]]

    set folder [exec mktemp -d -t vt_masters.XXXXXX]
    set copy $folder/[file tail $lef]
    set channel [open $copy w]
    puts -nonewline $channel $text
    close $channel
    census_say "doctored copy: $copy (INVx1_ASAP7_75t_R, first pin rectangle x max $x_max -> [format %.3f [expr {$x_max + 0.001}]])"
    return $copy
}

# ---------------------------------------------------------------------------
# Signatures
# ---------------------------------------------------------------------------
# Shapes are compared in database units. Obstructions on implant layers
# are the Vt marker itself, so they are compared apart from the others.
proc box_text {box} {
    if {[$box isVia]} {
        set layer "via [[$box getTechVia] getName]"
    } else {
        set layer [[$box getTechLayer] getName]
    }
    return "$layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

proc master_signature {master} {
    set site [$master getSite]
    set pins {}
    set shapes {}
    foreach mterm [$master getMTerms] {
        lappend pins [$mterm getName]
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend boxes [box_text $box]
            }
        }
        lappend shapes [list [$mterm getName] [$mterm getIoType] [$mterm getSigType] [lsort $boxes]]
    }
    set obstructions {}
    set implants {}
    foreach box [$master getObstructions] {
        if {![$box isVia] && [[$box getTechLayer] getType] eq "IMPLANT"} {
            lappend implants [[$box getTechLayer] getName]
        } else {
            lappend obstructions [box_text $box]
        }
    }
    return [dict create \
        size        "[$master getWidth] x [$master getHeight] [$master getType]" \
        site        [expr {$site eq "NULL" ? "none" : [$site getName]}] \
        pins        [lsort $pins] \
        shapes      [lsort -index 0 $shapes] \
        obstruction [lsort $obstructions] \
        implants    [lsort -unique $implants]]
}

census_run VT-MASTERS {
    # -----------------------------------------------------------------------
    # LEFs
    # -----------------------------------------------------------------------
    set lefs {}
    set doctored ""
    foreach flavour $flavours {
        set lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
        if {$doctor && $flavour eq "R"} {
            set lef [doctored_lef $lef]
            set doctored $lef
        }
        lappend lefs $lef
    }
    if {$extra_lef ne ""} {
        lappend lefs $extra_lef
    }
    foreach lef [concat [list $tech_lef] $lefs] {
        if {![file isfile $lef]} {
            error "LEF $lef is missing"
        }
    }

    set db [ord::get_db]
    read_lef $tech_lef
    census_say [format "%-46s %8s %8s" LEF macros read]
    foreach lef $lefs {
        set known [$db getLibs]
        if {[catch {read_lef -library $lef} message]} {
            error "read_lef $lef: $message"
        }
        set libs {}
        foreach lib [$db getLibs] {
            if {$lib ni $known} { lappend libs $lib }
        }

        # Every MACRO of the file must come through the reader.
        set channel [open $lef]
        set written [regexp -all -line -inline {^\s*MACRO\s+(\S+)} [read $channel]]
        close $channel
        set names {}
        foreach {line name} $written { lappend names $name }
        set read_names {}
        foreach lib $libs {
            foreach master [$lib getMasters] {
                lappend read_names [$master getName]
                lappend masters([$master getName]) $master
                set origin([$master getName],$master) [file tail $lef]
            }
        }
        census_say [format "%-46s %8d %8d" [file tail $lef] [llength $names] [llength $read_names]]
        set lost {}
        foreach name $names {
            if {$name ni $read_names} { lappend lost $name }
        }
        if {[llength $lost] || [llength $names] != [llength $read_names]} {
            census_fail "[file tail $lef]: [llength $names] macros in the file, [llength $read_names] read, not read: [lrange $lost 0 5]"
        }
    }
    if {$doctored ne ""} {
        file delete -force [file dirname $doctored]
    }

    # -----------------------------------------------------------------------
    # Families in all three flavours
    # -----------------------------------------------------------------------
    array set family {}
    foreach name [array names masters] {
        if {[regexp {^(.+)_ASAP7_75t_(R|L|SL)$} $name -> base flavour]} {
            dict set family($base) $flavour $masters($name)
        }
    }
    set complete {}
    set partial {}
    foreach base [lsort [array names family]] {
        if {[llength [dict keys $family($base)]] == 3} {
            lappend complete $base
        } else {
            lappend partial "$base ([join [lsort [dict keys $family($base)]] ,])"
        }
    }
    census_say ""
    census_say "[llength $complete] cells in all three flavours, [llength $partial] in fewer"
    foreach line [lrange $partial 0 19] {
        census_say "  fewer: $line"
    }
    if {[llength $complete] == 0} {
        error "no cell found in all three flavours"
    }

    # -----------------------------------------------------------------------
    # Comparison with the RVT master
    # -----------------------------------------------------------------------
    set aspects {size site pins shapes obstruction}
    set labels  {size "size and class" site site pins "pin names" shapes "pin shapes"
                 obstruction obstructions implants "implant layers"}
    foreach aspect [concat $aspects implants] {
        dict set misses $aspect 0
    }
    set reported 0
    foreach base $complete {
        set reference [lindex [dict get $family($base) R] 0]
        set expected  [master_signature $reference]
        foreach flavour $flavours {
            foreach master [dict get $family($base) $flavour] {
                set signature [master_signature $master]
                set name [$master getName]
                foreach aspect $aspects {
                    if {[dict get $signature $aspect] eq [dict get $expected $aspect]} continue
                    dict incr misses $aspect
                    if {[incr reported] <= 40} {
                        census_fail "$name ($origin($name,$master)) and ${base}_ASAP7_75t_R differ in [dict get $labels $aspect]"
                        census_note "  $flavour: [dict get $signature $aspect]"
                        census_note "  R: [dict get $expected $aspect]"
                    }
                }
                set implants [dict get $signature implants]
                if {[llength $implants] == 0} continue
                foreach layer $implants {
                    if {![regexp "^${flavour}VT\[NP\]\$" $layer]} {
                        dict incr misses implants
                        census_fail "$name ($origin($name,$master)): implant layer $layer in a $flavour cell"
                    }
                }
            }
        }
    }
    if {$reported > 40} {
        census_say "[expr {$reported - 40}] more differences not listed"
    }

    census_say ""
    census_say [format "%-22s %8s %10s" check cells differences]
    foreach aspect [concat $aspects implants] {
        census_say [format "%-22s %8d %10d" [dict get $labels $aspect] [llength $complete] [dict get $misses $aspect]]
    }
}
