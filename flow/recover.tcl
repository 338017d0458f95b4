# ===========================================================================
# recover.tcl
# Leakage recovery by Vt swaps on the routed block
# ===========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. scripts load_design.tcl]

# load_design.tcl sets two threads for the census scripts, so the stage
# sets its own count again.
set_thread_count [census_setting NUM_CORES 4]
set started [clock seconds]

set odb_file     [census_setting RECOVER_ODB $::env(RESULTS_DIR)/6_final.odb]
set sdc_file     [census_setting RECOVER_SDC [file rootname $odb_file].sdc]
set results_dir  $::env(RECOVER_RESULTS_DIR)
set reports_dir  $::env(RECOVER_REPORTS_DIR)
file mkdir $results_dir $reports_dir
set report       $reports_dir/8_recover.rpt
set cells_file   $reports_dir/8_recover_cells.tsv
file delete -force $report

proc note {text} {
  puts "recover.tcl: $text"
  set channel [open $::report a]
  puts $channel $text
  close $channel
}

proc elapsed {} {
  set seconds [expr {[clock seconds] - $::started}]
  return [format "%d:%02d" [expr {$seconds / 60}] [expr {$seconds % 60}]]
}

# ---------------------------------------------------------------------------
# Design, Liberty and constraints
# ---------------------------------------------------------------------------
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $odb_file
read_sdc $sdc_file
source $::env(PLATFORM_DIR)/setRC.tcl

set ::clock_tree_built 1
read_sdc $::env(FUNCTIONAL_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] free_scan_enable.tcl]

note "database    $odb_file"
note "constraints $sdc_file, then $::env(FUNCTIONAL_SDC)"

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# RECOVER_SPEF serves every corner, as in eco.tcl; RECOVER_SPEF_SLOW and
# the like replace it for one corner.
set corners $::env(CORNERS)
set spef_corners {}
foreach corner $corners {
  set spef [census_setting RECOVER_SPEF_[string toupper $corner] [census_setting RECOVER_SPEF ""]]
  if {$spef eq ""} continue
  read_spef -corner $corner $spef
  lappend spef_corners $corner
  note "parasitics  $corner: $spef"
}
# Without SPEF the global routes are estimated. replace_cell drops the
# estimate of the swapped cell's output net, and estimating again takes a
# minute, so the estimate is written as SPEF and read back: swaps then
# keep their nets' parasitics as with extracted SPEF.
if {[llength $spef_corners] == 0} {
  if {![grt::have_routes]} {
    error "recover.tcl: no SPEF given and $odb_file holds no global routes"
  }
  set estimate $reports_dir/8_recover_estimate.spef
  estimate_parasitics -global_routing -spef_file $estimate
  foreach corner $corners {
    set spef [file rootname $estimate]_$corner.spef
    read_spef -corner $corner $spef
    file delete $spef
  }
  note "parasitics  estimated from the global routes at every corner (no SPEF given),\
      through estimate_parasitics -global_routing -spef_file"
} elseif {[llength $spef_corners] != [llength $corners]} {
  error "recover.tcl: SPEF for $spef_corners only, not for every corner of $corners"
}

# ---------------------------------------------------------------------------
# Activity
# ---------------------------------------------------------------------------
# One activity serves the figures before and after the swaps.
set activity [census_setting RECOVER_ACTIVITY ""]
set scope    [census_setting RECOVER_ACTIVITY_SCOPE crsic_tb/dut]
if {$activity ne "" && [file isfile $activity]} {
  switch -glob -- $activity {
    *.vcd - *.vcd.gz { read_vcd -scope $scope $activity }
    *.saif - *.saif.gz { read_saif -scope $scope $activity }
    default { source $activity }
  }
  note "activity    $activity (scope $scope)"
} else {
  set_power_activity -input -activity 0.1 -duty 0.5
  set reason [expr {$activity eq "" ? "RECOVER_ACTIVITY not set" : "$activity is missing"}]
  note "activity    no workload file ($reason): the default of 0.1 transitions a cycle\
      and duty 0.5 on every input (set_power_activity -input), propagated by OpenSTA"
}

# ---------------------------------------------------------------------------
# Margins and steps
# ---------------------------------------------------------------------------
# The closure ECO's margins, so that the recovery undoes none of its work
set setup_margin  [census_setting RECOVER_SETUP_MARGIN $::env(ECO_SETUP_MARGIN)]
set hold_margin   [census_setting RECOVER_HOLD_MARGIN $::env(ECO_HOLD_MARGIN)]
set setup_corners [census_setting RECOVER_SETUP_CORNERS slow]
set hold_corners  [census_setting RECOVER_HOLD_CORNERS "fast typical"]
set steps         [census_setting RECOVER_STEPS "160 80 40 20 10 5 2"]
set power_corners [census_setting RECOVER_POWER_CORNERS "typical slow"]
set undo_share    0.3
set max_passes    6

note "margins     setup $setup_margin ps at $setup_corners, hold $hold_margin ps at $hold_corners"
note "power       report_power at $power_corners"
note "steps       $steps ps of setup slack above the margin"

set checks {}
foreach corner $setup_corners { lappend checks [list $corner max $setup_margin] }
foreach corner $hold_corners  { lappend checks [list $corner min $hold_margin] }

# ---------------------------------------------------------------------------
# Reports before and after
# ---------------------------------------------------------------------------
proc power_figures {corner} {
  set file [file join $::env(RECOVER_REPORTS_DIR) .power_$corner.rpt]
  report_power -corner $corner -digits 6 > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  file delete $file
  if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]
      || ![regexp -line {^Macro\s+\S+\s+\S+\s+(\S+)} $text -> macro_leakage]} {
    error "recover.tcl: no Total or Macro line in report_power -corner $corner"
  }
  return [list $internal $switching $leakage $total [expr {$leakage - $macro_leakage}]]
}

proc picoseconds {seconds} {
  return [sta::time_sta_ui $seconds]
}

proc worst_slacks {corner min_max} {
  set ends [find_timing_paths -path_delay $min_max -scenes $corner \
      -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
  set tns 0.0
  foreach end $ends {
    set tns [expr {$tns + [picoseconds [$end slack]]}]
  }
  set worst [lindex [find_timing_paths -path_delay $min_max -scenes $corner -sort_by_slack] 0]
  set slack [expr {$worst eq "" ? "none" : [picoseconds [$worst slack]]}]
  return [list $slack $tns [llength $ends]]
}

proc census_now {} {
  foreach flavour {SLVT LVT RVT} {
    dict set figures $flavour [list 0 0.0]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[census_kind $master] ne "logic"} continue
    set vt [census_vt [$master getName]]
    if {$vt eq ""} continue
    lassign [dict get $figures $vt] count area
    dict set figures $vt [list [incr count] [expr {$area + [census_area $master]}]]
  }
  return $figures
}

proc unannotated_drivers {} {
  set file [file join $::env(RECOVER_REPORTS_DIR) .annotation.rpt]
  report_parasitic_annotation > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  file delete $file
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
    error "recover.tcl: no count in report_parasitic_annotation"
  }
  return $count
}

proc snapshot {} {
  set state [dict create census [census_now]]
  foreach corner $::power_corners {
    dict set state power $corner [power_figures $corner]
  }
  foreach corner $::env(CORNERS) {
    dict set state setup $corner [worst_slacks $corner max]
    dict set state hold $corner [worst_slacks $corner min]
  }
  dict set state slew [sta::max_slew_violation_count]
  dict set state cap [sta::max_capacitance_violation_count]
  return $state
}

note "\n== before the swaps ([elapsed])"
set before [snapshot]
set electrical_before [census_electrical_violators $::env(RECOVER_REPORTS_DIR)]
note "[llength $electrical_before] pins over their slew or capacitance limit"
set unannotated [unannotated_drivers]
note "$unannotated drivers without parasitics"

# ---------------------------------------------------------------------------
# Cells and their slower twins
# ---------------------------------------------------------------------------
# The tree's buffers, inverters, dummy loads and any other cell on a clock
# net keep their masters. Clock gates are recovered with the flops behind
# them, since their delay moves every path of those flops.
set block   [ord::get_db_block]
set network [census_clock_network $block [census_setting CLOCK_PORT clk]]
array set excluded {}
foreach group {buffers loads other} {
  foreach inst [dict get $network $group] {
    set excluded([$inst getName]) 1
  }
}

proc flops_behind {gate} {
  set flops {}
  set nets [census_output_nets $gate]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[census_is_flop $master]} {
        lappend flops [$inst getName]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
        lappend nets {*}[census_output_nets $inst]
      }
    }
  }
  return $flops
}

array set gate_flops {}
foreach gate [dict get $network gates] {
  set gate_flops([$gate getName]) [flops_behind $gate]
}

array set sta_cell {}
foreach cell [get_cells *] {
  set sta_cell([[sta::sta_to_db_inst $cell] getName]) $cell
}

array set location {}
array set cause {}
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[census_kind $master] ne "logic"} continue
  set name [$inst getName]
  set vt [census_vt [$master getName]]
  if {$vt ni {SLVT LVT}} continue
  if {[info exists excluded($name)]} {
    set cause($name) "clock tree"
    continue
  }
  # The input delay cells are chosen for setup at SS and hold at FF
  # together (flow/port_clock.tcl), and are marked dont_touch for that.
  if {[$inst isDoNotTouch]} {
    set cause($name) "dont_touch"
    continue
  }
  if {[census_vt_twin [$master getName] slower] eq ""} {
    set cause($name) "no slower twin"
    continue
  }
  set location($name) [$inst getLocation]
  set sequential($name) [expr {[census_is_flop $master] || [info exists gate_flops($name)]}]
  lappend candidates $name
}
note "\n[llength $candidates] SLVT and LVT cells may be swapped; [llength [array names cause]] are kept:\
    clock tree, dont_touch or no slower twin ([elapsed])"

# ---------------------------------------------------------------------------
# Slack through a cell
# ---------------------------------------------------------------------------
# The worst slack over the cell's pins, at any corner. Through a clock gate
# it is also the worst of the flops behind it.
proc property_ps {pin property} {
  set value [get_property $pin $property]
  return [expr {[string is double -strict $value] ? $value : 1e30}]
}

proc pin_slacks {name} {
  if {[info exists ::slack_cache($name)]} {
    return $::slack_cache($name)
  }
  set setup 1e30
  set hold  1e30
  foreach pin [get_pins -of_objects $::sta_cell($name)] {
    set setup [expr {min($setup, [property_ps $pin slack_max])}]
    if {$::sequential($name)} {
      set hold [expr {min($hold, [property_ps $pin slack_min])}]
    }
  }
  set ::slack_cache($name) [list $setup $hold]
  return $::slack_cache($name)
}

proc cell_slacks {name} {
  lassign [pin_slacks $name] setup hold
  if {[info exists ::gate_flops($name)]} {
    foreach flop $::gate_flops($name) {
      if {![info exists ::sequential($flop)]} { set ::sequential($flop) 1 }
      lassign [pin_slacks $flop] flop_setup flop_hold
      set setup [expr {min($setup, $flop_setup)}]
      set hold  [expr {min($hold, $flop_hold)}]
    }
  }
  return [list $setup $hold]
}

# ---------------------------------------------------------------------------
# Endpoints under a margin
# ---------------------------------------------------------------------------
# Every endpoint of a check under its margin, keyed by corner, check and
# pin. An endpoint that was already under its margin may not get worse.
proc margin_state {} {
  set state [dict create]
  foreach check $::checks {
    lassign $check corner min_max margin
    foreach end [find_timing_paths -path_delay $min_max -scenes $corner \
        -group_path_count 1000000 -endpoint_path_count 1 -slack_max $margin] {
      set key "$corner $min_max [get_full_name [$end pin]]"
      set slack [picoseconds [$end slack]]
      if {![dict exists $state $key] || $slack < [dict get $state $key]} {
        dict set state $key $slack
      }
    }
  }
  return $state
}

proc pin_instance {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    return ""
  }
  return [[$iterm getInst] getName]
}

# Cells of this round on a path, with their delay on it
proc path_swaps {end} {
  set found [dict create]
  set previous_instance ""
  set previous_arrival 0.0
  foreach point [get_property $end points] {
    set pin [$point pin]
    set arrival [picoseconds [$point arrival]]
    set instance [pin_instance $pin]
    if {$instance ne "" && $instance eq $previous_instance && [dict exists $::round $instance]} {
      set delay [expr {$arrival - $previous_arrival}]
      if {![dict exists $found $instance] || $delay > [dict get $found $instance]} {
        dict set found $instance $delay
      }
    }
    set previous_instance $instance
    set previous_arrival $arrival
  }
  return $found
}

proc pins_swaps {pins} {
  set found {}
  foreach pin $pins {
    set instance [pin_instance $pin]
    if {$instance ne "" && [dict exists $::round $instance]} {
      lappend found $instance
    }
  }
  return $found
}

# Cells of this round on the nets of some pins, drivers and loads alike
proc net_swaps {pins} {
  set found {}
  set seen [dict create]
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach other [$net getITerms] {
      set name [[$other getInst] getName]
      if {[dict exists $::round $name]} { lappend found $name }
    }
  }
  return $found
}

proc clock_pins {end} {
  set pins [[$end path] pins]
  set clock_path [$end target_clk_path]
  if {$clock_path ne "NULL"} {
    lappend pins {*}[$clock_path pins]
  }
  return $pins
}

# The swaps to undo for one endpoint. Setup takes back every swap on the
# launch clock path, then the slowest cells of the data path, each
# counted at undo_share of its delay, until the deficit is covered. Hold
# takes back every swap on the data path, both clock paths and the
# endpoint's own cell. Where the path holds no swap, the swaps on its
# nets' other pins go. The wide choice takes every swap on any net of the
# endpoint's fan-in and clock paths.
proc undo_choice {end min_max deficit wide} {
  if {$wide} {
    set pins [concat [clock_pins $end] [sta::find_fanin_pins [list [$end pin]] 1 0 0 0 0 0]]
    return [lsort -unique [net_swaps $pins]]
  }
  set swaps [path_swaps $end]
  set names {}
  if {$min_max eq "min"} {
    set names [concat [dict keys $swaps] [pins_swaps [clock_pins $end]]]
  } else {
    foreach name [pins_swaps [[$end path] pins]] {
      if {![dict exists $swaps $name]} { lappend names $name }
    }
    set recovered 0.0
    foreach {name delay} [lsort -stride 2 -index 1 -real -decreasing $swaps] {
      lappend names $name
      set recovered [expr {$recovered + $::undo_share * $delay}]
      if {$recovered >= $deficit} break
    }
  }
  if {[llength $names] == 0} {
    set points {}
    foreach point [get_property $end points] {
      lappend points [$point pin]
    }
    set names [net_swaps $points]
  }
  return [lsort -unique $names]
}

proc swap {name master} {
  replace_cell $::sta_cell($name) $master
}

proc undo {name why} {
  swap $name [dict get $::round $name]
  dict unset ::round $name
  set ::cause($name) $why
  dict incr ::undone $why
}

# Misses after the round's swaps, undone pass by pass. Path objects die
# with the next path search or swap, so each miss is traced as soon as it
# is found. A miss with nothing to undo on its paths, or any miss from
# the fourth pass on, is traced wide. Misses that even the wide choice
# cannot trace to a swap of this round are left for the record.
proc settle {before electrical} {
  for {set pass 1} {$pass <= $::max_passes} {incr pass} {
    set choices {}
    set count 0
    set wide 0
    foreach check $::checks {
      lassign $check corner min_max margin
      set why [expr {$min_max eq "max" ? "setup margin" : "hold margin"}]
      foreach end [find_timing_paths -path_delay $min_max -scenes $corner \
          -group_path_count 1000000 -endpoint_path_count 1 -slack_max $margin] {
        set key "$corner $min_max [get_full_name [$end pin]]"
        set floor $margin
        if {[dict exists $before $key]} {
          set floor [expr {min($margin, [dict get $before $key])}]
        }
        set slack [picoseconds [$end slack]]
        if {$slack >= $floor - 0.1} continue
        incr count
        set names {}
        if {$pass < 4} {
          set names [undo_choice $end $min_max [expr {$floor - $slack}] 0]
        }
        if {[llength $names] == 0} {
          set names [undo_choice $end $min_max [expr {$floor - $slack}] 1]
          incr wide
        }
        foreach name $names {
          lappend choices $name $why
        }
      }
    }

    # slew and capacitance limits: every swap on the net of a new violator
    foreach pin_name [census_electrical_violators $::env(RECOVER_REPORTS_DIR)] {
      if {$pin_name in $electrical} continue
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
      if {$pin eq ""} continue
      incr count
      foreach name [net_swaps [list $pin]] {
        lappend choices $name "slew or capacitance limit"
      }
    }

    if {$count == 0} {
      note "  pass $pass: no misses ([elapsed])"
      return
    }
    set names [lsort -unique [dict keys $choices]]
    note [format "  pass %d: %d misses (%d traced wide), %d swaps to undo (%s)" \
        $pass $count $wide [llength $names] [elapsed]]
    if {[llength $names] == 0} {
      note "  $count misses not traced to a swap of this round, kept"
      return
    }
    foreach {name why} $choices {
      if {[dict exists $::round $name]} {
        undo $name $why
      }
    }
  }
  note "  misses left after $::max_passes passes: every other swap of the round is undone"
  foreach name [dict keys $::round] {
    undo $name "setup margin"
  }
}

# ---------------------------------------------------------------------------
# Rounds
# ---------------------------------------------------------------------------
# Each round steps every cell with enough slack one flavour slower (SLVT
# to LVT, LVT to RVT), so that an SLVT cell with slack to spare reaches
# RVT over two rounds.
note "\n== rounds"
note [format "%-6s %6s %9s %8s %8s %8s %8s %7s" round "ps" open swapped setup hold electric elapsed]
set round_number 0
array set blocked {}
foreach step $steps {
  incr round_number
  array unset ::slack_cache
  set before_round [margin_state]
  set ::round  [dict create]
  set ::undone [dict create]
  set open 0
  set chosen {}
  foreach name $candidates {
    if {[info exists cause($name)]} continue
    set master [[$block findInst $name] getMaster]
    set twin [census_vt_twin [$master getName] slower]
    if {$twin eq ""} continue
    incr open
    lassign [cell_slacks $name] setup hold
    if {$setup < $setup_margin + $step} {
      set blocked($name) "setup margin"
      continue
    }
    if {$sequential($name) && $hold < $hold_margin} {
      set blocked($name) "hold margin"
      continue
    }
    unset -nocomplain blocked($name)
    lappend chosen $name [$master getName] $twin
  }

  # Every slack is read before the first swap: a read after a swap
  # updates the timing, once for each cell.
  foreach {name master twin} $chosen {
    dict set ::round $name $master
    swap $name $twin
  }
  set swapped [dict size $::round]
  note "  round $round_number: $swapped swaps ([elapsed])"

  # A swap must keep the parasitics of its nets.
  if {[unannotated_drivers] > $unannotated} {
    error "recover.tcl: the swaps of round $round_number left drivers without parasitics"
  }
  settle $before_round $electrical_before
  note [format "%-6d %6s %9d %8d %8d %8d %8d %7s" $round_number $step $open $swapped \
      [expr {[dict exists $::undone "setup margin"] ? [dict get $::undone "setup margin"] : 0}] \
      [expr {[dict exists $::undone "hold margin"] ? [dict get $::undone "hold margin"] : 0}] \
      [expr {[dict exists $::undone "slew or capacitance limit"] ? [dict get $::undone "slew or capacitance limit"] : 0}] \
      [elapsed]]
}
array unset ::slack_cache

# ---------------------------------------------------------------------------
# Check of the edits
# ---------------------------------------------------------------------------
# A swap must leave the cell where it was, with its size.
set moved 0
foreach name [array names location] {
  if {[[$block findInst $name] getLocation] ne $location($name)} {
    incr moved
    note "moved: $name"
  }
}
if {$moved} {
  error "recover.tcl: $moved swapped cells moved"
}

note "\n== after the swaps ([elapsed])"
set after [snapshot]

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
set census_before [dict get $before census]
set census_after  [dict get $after census]

note "\n== power (report_power -corner, mW; cell leakage is the total less the SRAMs')"
note [format "%-8s %-7s %10s %10s %10s %10s %10s" corner state internal switching leakage total "cell leak"]
foreach corner $power_corners {
  foreach state {before after} {
    set milliwatts {}
    foreach watts [dict get [set $state] power $corner] {
      lappend milliwatts [expr {$watts * 1e3}]
    }
    note [format "%-8s %-7s %10.2f %10.2f %10.4f %10.2f %10.4f" $corner $state {*}$milliwatts]
  }
}
foreach corner $power_corners {
  lassign [dict get $before power $corner] - - leakage_before - cells_before
  lassign [dict get $after power $corner] - - leakage_after - cells_after
  if {$cells_before > 0} {
    note [format "leakage at %s: %.1f%% less in all, %.1f%% less in the cells" $corner \
        [expr {100.0 * (1 - $leakage_after / $leakage_before)}] [expr {100.0 * (1 - $cells_after / $cells_before)}]]
  }
}

note "\n== Vt census (logic cells as scripts/vt_census.tcl counts them)"
foreach state {before after} {
  set figures [set census_$state]
  set count 0
  set area 0.0
  foreach flavour {SLVT LVT RVT} {
    lassign [dict get $figures $flavour] cells cell_area
    incr count $cells
    set area [expr {$area + $cell_area}]
  }
  set totals($state) [list $count $area]
}
note [format "%-6s %-7s %9s %7s %12s %7s" Vt state cells share "area um2" share]
foreach flavour {SLVT LVT RVT} {
  foreach state {before after} {
    lassign [dict get [set census_$state] $flavour] cells area
    lassign $totals($state) count total_area
    note [format "%-6s %-7s %9d %6.1f%% %12.1f %6.1f%%" $flavour $state $cells \
        [expr {100.0 * $cells / $count}] $area [expr {100.0 * $area / $total_area}]]
  }
}

note "\n== worst slack (find_timing_paths per corner, ps; TNS and endpoints under 0 ps)"
note [format "%-8s %-6s %-7s %9s %11s %9s" corner check state worst TNS endpoints]
foreach corner $corners {
  foreach check {setup hold} {
    foreach state {before after} {
      lassign [dict get [set $state] $check $corner] worst tns count
      note [format "%-8s %-6s %-7s %9s %11.2f %9d" $corner $check $state \
          [expr {$worst eq "none" ? "none" : [format %.2f $worst]}] $tns $count]
    }
  }
}
note [format "pins over the slew limit: %d before, %d after; over the capacitance limit: %d before, %d after" \
    [dict get $before slew] [dict get $after slew] [dict get $before cap] [dict get $after cap]]

# ---------------------------------------------------------------------------
# Cells not recovered
# ---------------------------------------------------------------------------
# Every logic cell left below RVT, by hierarchy and cause. The hierarchy
# is the first two levels of the cell's name, without indices. Synthesis
# and repair cells of the flat netlist have no hierarchy in their names,
# so they count under the first named cell that they drive.
proc name_hierarchy {name} {
  set levels [split [regsub -all {\[\d+\]} [string map {\\ ""} $name] ""] .]
  if {[llength $levels] > 2} {
    return [join [lrange $levels 0 1] .]
  } elseif {[llength $levels] == 2} {
    return [lindex $levels 0]
  }
  return ""
}

proc hierarchy_of {inst} {
  set queue [list $inst]
  set seen [dict create [$inst getName] 1]
  while {[llength $queue] && [dict size $seen] < 200} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set name [$current getName]
    if {[info exists ::owner($name)]} {
      return $::owner($name)
    }
    set hierarchy [name_hierarchy $name]
    if {$hierarchy ne ""} {
      return $hierarchy
    }
    foreach net [census_output_nets $current] {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[dict exists $seen [$load getName]]} continue
        dict set seen [$load getName] 1
        lappend queue $load
      }
    }
  }
  return "(unnamed)"
}

set rows [dict create]
set channel [open $cells_file w]
puts $channel "instance\tmaster\tcause\thierarchy"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[census_kind $master] ne "logic"} continue
  set vt [census_vt [$master getName]]
  if {$vt ni {SLVT LVT}} continue
  set name [$inst getName]
  if {[info exists cause($name)]} {
    set why $cause($name)
  } elseif {[info exists blocked($name)]} {
    set why $blocked($name)
  } else {
    set why "setup margin"
  }
  if {$why eq "clock tree"} {
    set prefix "(clock network)"
  } else {
    set prefix [hierarchy_of $inst]
    set ::owner($name) $prefix
  }
  dict update rows [list $prefix $why] row {
    if {![info exists row]} { set row {SLVT 0 LVT 0} }
    dict incr row $vt
  }
  puts $channel "$name\t[$master getName]\t$why\t$prefix"
}
close $channel

set table {}
dict for {key row} $rows {
  lappend table [list {*}$key [dict get $row SLVT] [dict get $row LVT]]
}
set table [lsort -command {apply {{a b} {
  expr {([lindex $b 2] + [lindex $b 3]) - ([lindex $a 2] + [lindex $a 3])}
}}} $table]
note "\n== cells left below RVT, by hierarchy and cause (all of them in [file tail $cells_file])"
note "A cell without hierarchy in its name counts under the first named cell that it drives."
note [format "%-44s %-26s %7s %7s" hierarchy cause SLVT LVT]
foreach row [lrange $table 0 59] {
  note [format "%-44s %-26s %7d %7d" {*}$row]
}
if {[llength $table] > 60} {
  note "[expr {[llength $table] - 60}] smaller groups not listed"
}

# ---------------------------------------------------------------------------
# Database
# ---------------------------------------------------------------------------
write_db $results_dir/6_1_fill.odb
note "\nwritten $results_dir/6_1_fill.odb ([elapsed])"
