# ===========================================================================
# eco.tcl
# Timing, slew and clock repair on the routed block
# ===========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. scripts load_design.tcl]
set eco_stage [census_setting ECO_STAGE 6_final]
load_design $eco_stage.odb $eco_stage.sdc
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

# Input delay cells from flows before port_clock.tcl connected their
# supplies come without them.
census_connect_supplies

set eco_dir     $::env(ECO_RESULTS_DIR)
set eco_reports $::env(ECO_REPORTS_DIR)
file mkdir $eco_dir $eco_reports
set ::eco_report $eco_reports/[expr {$::env(ECO_TRIAL) ? "7_eco_trial.rpt" : "7_eco.rpt"}]
file delete -force $::eco_report

proc eco_note {text} {
  puts "eco.tcl: $text"
  set channel [open $::eco_report a]
  puts $channel $text
  close $channel
}

proc eco_um {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc eco_pin_xy {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    set bterm [sta::sta_to_db_port [sta::pin_port $pin]]
    return [lrange [[lindex [$bterm getBPins] 0] getBBox] 0 1]
  }
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ---------------------------------------------------------------------------
# Timing as sign-off sees it
# ---------------------------------------------------------------------------
# Functional SDC with the tree built, scan_en freed as in the flow, and the
# extracted wires of the routed block at every corner. Nets that the edits
# create have no parasitics until the block is extracted again.
set ::clock_tree_built 1
read_sdc $::env(FUNCTIONAL_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] free_scan_enable.tcl]

# A trial on the global-route database (ECO_STAGE=5_1_grt) reads the
# global routes' estimate instead.
if {$eco_stage eq "6_final"} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
} else {
  estimate_parasitics -global_routing
}
set_dont_use $::env(DONT_USE_CELLS)

proc eco_timing {title} {
  eco_note "\n== timing $title"
  report_worst_slack -max >> $::eco_report
  report_worst_slack -min >> $::eco_report
  report_tns >> $::eco_report
  foreach corner $::env(CORNERS) {
    report_checks -path_delay max -scenes $corner -group_path_count 5 \
        -format end >> $::eco_report
    report_checks -path_delay min -scenes $corner -group_path_count 5 \
        -format end >> $::eco_report
  }
  report_check_types -max_slew -max_capacitance -violators -digits 1 \
      -max_count 40 >> $::eco_report
}

eco_timing "before the edits"

# ---------------------------------------------------------------------------
# Vt swaps
# ---------------------------------------------------------------------------
# Setup and hold misses are first repaired by swapping cells of their data
# paths to a faster or slower Vt of the same footprint. The flavours share
# every LEF shape (scripts/vt_masters.tcl), so the wires stay as they are.
# Clock cells are left to the steps below. One flavour step is taken to
# change a cell's delay by a quarter, and each pass swaps the slowest cells
# of a path until that covers its deficit.
set swap_share  0.25
set swap_passes 8
set setup_checks [list [list slow max $::env(ECO_SETUP_MARGIN)]]
set hold_checks  {}
foreach corner {fast typical} {
  lappend hold_checks [list $corner min $::env(ECO_HOLD_MARGIN)]
}

set network [census_clock_network $block clk]
array set clock_cell {}
foreach group {buffers loads gates other} {
  foreach inst [dict get $network $group] {
    set clock_cell([$inst getName]) 1
  }
}

proc eco_ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# data path cells with their delays on the path
proc eco_path_cells {end} {
  set cells [dict create]
  set previous ""
  set previous_arrival 0.0
  foreach point [get_property $end points] {
    set arrival [eco_ps [$point arrival]]
    set iterm [sta::sta_to_db_pin [$point pin]]
    set name [expr {$iterm eq "NULL" ? "" : [[$iterm getInst] getName]}]
    if {$name ne "" && $name eq $previous && ![info exists ::clock_cell($name)]} {
      dict set cells $name [expr {$arrival - $previous_arrival}]
    }
    set previous $name
    set previous_arrival $arrival
  }
  return $cells
}

# endpoints under their margins, as corner check pin -> slack
proc eco_misses {checks} {
  set misses [dict create]
  foreach check $checks {
    lassign $check corner min_max margin
    foreach end [find_timing_paths -path_delay $min_max -scenes $corner \
        -group_path_count 1000000 -endpoint_path_count 1 -slack_max $margin] {
      dict set misses "$corner $min_max [get_full_name [$end pin]]" [eco_ps [$end slack]]
    }
  }
  return $misses
}

# Swaps for every endpoint under its margin, in one direction. Returns
# instance -> new master.
proc eco_choose_swaps {checks direction} {
  set chosen [dict create]
  foreach check $checks {
    lassign $check corner min_max margin
    foreach end [find_timing_paths -path_delay $min_max -scenes $corner \
        -group_path_count 1000000 -endpoint_path_count 1 -slack_max $margin] {
      set deficit [expr {$margin - [eco_ps [$end slack]]}]
      set gain 0.0
      set cells [eco_path_cells $end]
      foreach {name delay} [lsort -stride 2 -index 1 -real -decreasing $cells] {
        if {$gain >= $deficit} break
        if {[dict exists $chosen $name]} {
          set gain [expr {$gain + $::swap_share * $delay}]
          continue
        }
        set inst [$::block findInst $name]
        set twin [census_vt_twin [[$inst getMaster] getName] $direction]
        if {$twin eq ""} continue
        dict set chosen $name $twin
        set gain [expr {$gain + $::swap_share * $delay}]
      }
    }
  }
  return $chosen
}

# The input delay cells are marked dont_touch against the flow's repairs,
# so the mark is lifted for the swap alone.
array set sta_cell {}
foreach cell [get_cells *] {
  set sta_cell([[sta::sta_to_db_inst $cell] getName]) $cell
}

proc eco_swap {name master} {
  set inst [$::block findInst $name]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  replace_cell $::sta_cell($name) $master
  $inst setDoNotTouch $kept
}

# Swaps that moved an endpoint of the other check under its margin, or
# further under it, are taken back: every swap of the pass on that
# endpoint's data path.
proc eco_undo_swaps {swaps checks before} {
  set undone 0
  foreach check $checks {
    lassign $check corner min_max margin
    foreach end [find_timing_paths -path_delay $min_max -scenes $corner \
        -group_path_count 1000000 -endpoint_path_count 1 -slack_max $margin] {
      set key "$corner $min_max [get_full_name [$end pin]]"
      set floor [expr {[dict exists $before $key] ? min($margin, [dict get $before $key]) : $margin}]
      if {[eco_ps [$end slack]] >= $floor - 0.1} continue
      foreach name [dict keys [eco_path_cells $end]] {
        if {![dict exists $swaps $name]} continue
        eco_swap $name [lindex [dict get $swaps $name] 0]
        dict unset swaps $name
        incr undone
      }
    }
  }
  return [list $undone $swaps]
}

set swapped [dict create]
foreach {title checks others direction} [list \
    setup $setup_checks $hold_checks faster \
    hold $hold_checks $setup_checks slower] {
  eco_note "\n== Vt swaps for $title"
  for {set pass 1} {$pass <= $swap_passes} {incr pass} {
    set chosen [eco_choose_swaps $checks $direction]
    set misses [dict size [eco_misses $checks]]
    if {[dict size $chosen] == 0} {
      eco_note "pass $pass: $misses endpoints under the margin, no swap left on their paths"
      break
    }
    set others_before [eco_misses $others]
    set swaps [dict create]
    dict for {name twin} $chosen {
      set master [[[$block findInst $name] getMaster] getName]
      dict set swaps $name [list $master $twin]
      eco_swap $name $twin
    }
    lassign [eco_undo_swaps $swaps $others $others_before] undone swaps
    dict for {name change} $swaps {
      if {[dict exists $swapped $name]} {
        dict set swapped $name [list [lindex [dict get $swapped $name] 0] [lindex $change 1]]
      } else {
        dict set swapped $name $change
      }
    }
    eco_note [format "pass %d: %d endpoints under the margin, %d swaps, %d taken back" \
        $pass $misses [dict size $chosen] $undone]
    if {[dict size $swaps] == 0} break
  }
}

set flavour_changes [dict create]
dict for {name change} $swapped {
  lassign $change from to
  if {$from eq $to} continue
  dict incr flavour_changes "[census_vt $from] -> [census_vt $to]"
}
eco_note "\n== Vt swaps kept: [dict size $swapped] cells"
dict for {change count} $flavour_changes {
  eco_note [format "%-14s %6d" $change $count]
}
eco_timing "after the Vt swaps"

# ---------------------------------------------------------------------------
# Clock slew at the registers
# ---------------------------------------------------------------------------
# A tree net that reaches sinks far from its driver breaks the clock slew
# limit at the far end, whatever the driver's size. Its pins beyond the
# reach move to a new buffer at their centre, one for each side. A net
# with nothing that far gets a stronger driver instead. The limit is the
# typical corner's; the search reads the slow corner's slew against a
# limit scaled to it.
set clock_slew_slow $::env(ECO_CLOCK_SLEW_SLOW)
set clock_reach     $::env(ECO_CLOCK_REACH)
set clock_buffer    $::env(ECO_CLOCK_BUFFER)

eco_note "\n== clock sinks over $clock_slew_slow ps at the slow corner"
array set slow_sinks {}
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $clock_slew_slow} {
    set net [get_nets -of_objects $pin]
    lappend slow_sinks([get_full_name $net]) $pin
    eco_note [format "%-60s %6.1f ps  net %s" [get_full_name $pin] $slew [get_full_name $net]]
  }
}

# A faster Vt of the net's driver keeps the wires, so it is tried before a
# buffer. It moves that branch's arrival by a few picoseconds, which the
# clock report and sign-off then judge.
foreach net_name [lsort [array names slow_sinks]] {
  set net [get_nets $net_name]
  set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction==output"]]
  set name [[sta::sta_to_db_inst $driver] getName]
  set master [get_property $driver ref_name]
  set twin [census_vt_twin $master faster]
  if {![string match BUF* $master] || $twin eq ""} continue
  eco_swap $name $twin
  set worst 0.0
  foreach pin $slow_sinks($net_name) {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  if {$worst > $clock_slew_slow} {
    eco_swap $name $master
    eco_note [format "%s: driver %s as %s still gives %.1f ps, kept as %s" $net_name $name $twin $worst $master]
    continue
  }
  unset slow_sinks($net_name)
  eco_note [format "%s: driver %s %s -> %s, worst sink %.1f ps" $net_name $name $master $twin $worst]
}

# ---------------------------------------------------------------------------
# Port registers clocked early
# ---------------------------------------------------------------------------
# Port budgets count from the mean arrival at the registers behind the
# ports, so one register clocked far earlier than the rest eats the skew
# limit. Each such register gets a small buffer ahead of its clock pin.
# Arrivals here are the slow corner's late ones, 5% above sign-off's
# midpoint.
set port_skew_aim     $::env(ECO_PORT_SKEW_AIM)
set port_clock_buffer $::env(ECO_PORT_CLOCK_BUFFER)

# Registers behind the ports, traced through buffers and inverters (the
# scan flops have only QN)
proc eco_is_register {inst} {
  return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}]
}
proc eco_is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}
proc eco_output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}
proc eco_input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  return NULL
}

set port_registers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] in {clk scan_en}} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[$bterm getIoType] eq "INPUT"} {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[eco_is_register $inst]} {
          lappend port_registers $inst
        } elseif {[eco_is_buffer $inst]} {
          lappend nets [[eco_output_iterm $inst] getNet]
        }
      }
    } else {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[eco_is_register $inst]} {
          lappend port_registers $inst
        } elseif {[eco_is_buffer $inst]} {
          lappend nets [[eco_input_iterm $inst] getNet]
        }
      }
    }
  }
}
set port_clock_pins {}
foreach inst [lsort -unique $port_registers] {
  lappend port_clock_pins [get_pins [$inst getName]/CLK]
}

set arrivals {}
foreach pin $port_clock_pins {
  dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
}
set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
eco_note [format "\n== %d port registers, mean clock arrival %.1f ps" [dict size $arrivals] $mean]

# ---------------------------------------------------------------------------
# Slew and capacitance
# ---------------------------------------------------------------------------
# The driver of a net with a pin over its limit gets a faster Vt first.
# Swaps that move a hold endpoint under its margin are taken back.
set electrical [census_electrical_violators $eco_reports]
set drivers [dict create]
foreach pin_name $electrical {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
  if {$pin eq ""} continue
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  if {$driver eq ""} continue
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  set name [$inst getName]
  if {[info exists clock_cell($name)] || [dict exists $drivers $name]} continue
  set twin [census_vt_twin [[$inst getMaster] getName] faster]
  if {$twin ne ""} {
    dict set drivers $name [list [[$inst getMaster] getName] $twin]
  }
}
set hold_before [eco_misses $hold_checks]
dict for {name change} $drivers {
  eco_swap $name [lindex $change 1]
}
lassign [eco_undo_swaps $drivers $hold_checks $hold_before] undone drivers
eco_note [format "\n== %d pins over their slew or capacitance limit: %d drivers swapped to a faster Vt, %d taken back, %d pins left" \
    [llength $electrical] [dict size $drivers] $undone [llength [census_electrical_violators $eco_reports]]]

# ---------------------------------------------------------------------------
# Hold by the capture clock
# ---------------------------------------------------------------------------
# A hold miss with no swap left on its data path is taken on the clock
# side. The clock cells that serve the capture register alone (from its
# clock pin back to the first net with other loads) get a faster Vt,
# nearest the register first, so that this register alone is clocked a
# few picoseconds earlier and the wires stay. A swap that moves another
# endpoint under its margin, or a port register further than the aim
# from the ports' mean, is taken back.
proc eco_own_clock_cells {clock_pin} {
  set cells {}
  set iterm [sta::sta_to_db_pin $clock_pin]
  while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set driver ""
    set loads 0
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      } elseif {[$other isInputSignal]} {
        incr loads
      }
    }
    if {$driver eq "" || $loads != 1 || ![info exists ::clock_cell([$driver getName])]} break
    lappend cells $driver
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$driver findITerm A] }
  }
  return $cells
}

proc eco_worse {before after skip} {
  dict for {key slack} $after {
    if {$key in $skip} continue
    set margin [lindex $::eco_margins([lrange $key 0 1]) 0]
    set floor [expr {[dict exists $before $key] ? min($margin, [dict get $before $key]) : $margin}]
    if {$slack < $floor - 0.1} { return $key }
  }
  return ""
}

foreach check [concat $setup_checks $hold_checks] {
  set eco_margins([lrange $check 0 1]) [lindex $check 2]
}
set all_checks [concat $setup_checks $hold_checks]

eco_note "\n== hold by the capture clock"
set clock_swaps [dict create]
dict for {key slack} [eco_misses $hold_checks] {
  lassign $key corner min_max pin_name
  set end_pin [get_pins $pin_name]
  set register [sta::sta_to_db_inst [get_cells -of_objects $end_pin]]
  set clock_pin [get_pins "[$register getName]/CLK"]
  set clock_name [get_full_name $clock_pin]
  set margin $eco_margins([list $corner $min_max])
  foreach inst [eco_own_clock_cells $clock_pin] {
    set name [$inst getName]
    while {1} {
      set slack [get_property $end_pin slack_min]
      if {$slack >= $margin} break
      set master [[$inst getMaster] getName]
      set twin [census_vt_twin $master faster]
      if {$twin eq ""} break
      set before [eco_misses $all_checks]
      eco_swap $name $twin
      set after [eco_misses $all_checks]
      set worse [eco_worse $before $after [list $key]]
      set gained [expr {[get_property $end_pin slack_min] - $slack}]
      set skew_ok 1
      if {[dict exists $arrivals $clock_name]} {
        set offset [expr {[get_property $clock_pin arrival_max_rise] - $mean}]
        set skew_ok [expr {abs($offset) <= $port_skew_aim}]
      }
      if {$worse ne "" || $gained <= 0 || !$skew_ok} {
        eco_swap $name $master
        eco_note [format "%s: %s -> %s taken back (%s)" $name $master $twin \
            [expr {$worse ne "" ? "moves $worse" : ($skew_ok ? "no gain" : "port skew")}]]
        break
      }
      if {![dict exists $clock_swaps $name]} { dict set clock_swaps $name $master }
      eco_note [format "%s: %s -> %s for %s, hold %+.2f ps" $name $master $twin $pin_name \
          [get_property $end_pin slack_min]]
    }
  }
}
eco_note "clock cells swapped: [dict size $clock_swaps]"
if {[dict size $clock_swaps]} {
  eco_timing "after the clock-side swaps"
}

# ---------------------------------------------------------------------------
# Edits beyond the swaps
# ---------------------------------------------------------------------------
# Buffers, resizing and new wires are used only for what the swaps left.
# Without them the routed block is written as it is, fill included, and
# marked swaps_only, so that the recovery reads the flow's own SPEF. Every
# router pass over this block visits all of its clips (2 h 16 min for one
# ECO pass in run r6), so buffer edits run only with ECO_BUFFERS = 1, and
# what the swaps left stands as a miss for sign-off to judge.
file delete -force $eco_dir/swaps_only
set timing_left [dict size [eco_misses [concat $setup_checks $hold_checks]]]
set early_left 0
dict for {pin_name arrival} $arrivals {
  if {$mean - $arrival > $port_skew_aim} { incr early_left }
}
set electrical_left [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
eco_note [format "\n== left after the swaps: %d endpoints under the margins, %d nets with slow clock sinks, %d early port registers, %d slew or capacitance misses" \
    $timing_left [array size slow_sinks] $early_left $electrical_left]
set edits_left [expr {$timing_left + [array size slow_sinks] + $early_left + $electrical_left}]
if {!$::env(ECO_TRIAL) && ($edits_left == 0 || !$::env(ECO_BUFFERS))} {
  write_db $eco_dir/6_1_fill.odb
  set channel [open $eco_dir/swaps_only w]
  puts $channel "$edits_left items left after the swaps"
  close $channel
  if {$edits_left == 0} {
    eco_note "no buffer edits: the routed block is written with its swaps alone"
  } else {
    eco_note "ECO_BUFFERS is 0: the routed block is written with its swaps alone, $edits_left items left"
  }
  exit
}

# ---------------------------------------------------------------------------
# State before the edits
# ---------------------------------------------------------------------------
# Fill goes first, so that new and resized cells find room. Every other
# instance is recorded with its master, place and connections, so that the
# nets whose pins change can be found afterwards.
remove_fillers

proc eco_instance_state {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] $pins]
}

array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [eco_instance_state $inst]
}
eco_note "instances before the edits: [array size before]"

source $::env(PRE_GLOBAL_ROUTE_TCL)
if {!$::env(ECO_TRIAL)} {
  global_route -start_incremental
}

# ---------------------------------------------------------------------------
# Clock buffers
# ---------------------------------------------------------------------------
set clock_count 0
foreach net_name [lsort [array names slow_sinks]] {
  set net [get_nets $net_name]
  set driver [get_pins -of_objects $net -filter "direction==output"]
  lassign [eco_pin_xy $driver] driver_x driver_y
  set sides {}
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    lassign [eco_pin_xy $pin] x y
    set dx [expr {$x - $driver_x}]
    set dy [expr {$y - $driver_y}]
    if {[eco_um [expr {abs($dx) + abs($dy)}]] <= $clock_reach} continue
    if {abs($dy) >= abs($dx)} {
      set side [expr {$dy > 0 ? "north" : "south"}]
    } else {
      set side [expr {$dx > 0 ? "east" : "west"}]
    }
    dict lappend sides $side [list $pin $x $y]
  }
  if {[dict size $sides] == 0} {
    set inst [get_cells -of_objects $driver]
    set master [get_property $inst ref_name]
    if {[string match BUF* $master]} {
      replace_cell $inst $::env(ECO_CLOCK_DRIVER)
      eco_note "$net_name: no pin beyond $clock_reach um, driver [get_full_name $inst] $master -> $::env(ECO_CLOCK_DRIVER)"
    } else {
      eco_note "$net_name: no pin beyond $clock_reach um and driver $master, left as it is"
    }
    continue
  }
  dict for {side sinks} $sides {
    set loads {}
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
      lassign $sink pin x y
      lappend loads $pin
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $sinks]
    set x [eco_um [expr {$sum_x / $count}]]
    set y [eco_um [expr {$sum_y / $count}]]
    incr clock_count
    insert_buffer -buffer_cell $clock_buffer -load_pins $loads -location [list $x $y] \
        -buffer_name eco_clkbuf_$clock_count -net_name eco_clknet_$clock_count
    eco_note [format "%s: %d pins to the %s behind eco_clkbuf_%d at (%.1f, %.1f)" \
        $net_name $count $side $clock_count $x $y]
  }
}

# ---------------------------------------------------------------------------
# Port register clock buffers
# ---------------------------------------------------------------------------
set port_count 0
dict for {pin_name arrival} $arrivals {
  if {$mean - $arrival <= $port_skew_aim} continue
  set pin [get_pins $pin_name]
  lassign [eco_pin_xy $pin] x y
  incr port_count
  insert_buffer -buffer_cell $port_clock_buffer -load_pins $pin \
      -location [list [eco_um $x] [eco_um $y]] \
      -buffer_name eco_portclk_$port_count -net_name eco_portclknet_$port_count
  eco_note [format "%s at %.1f ps, %.1f ps early: behind eco_portclk_%d" \
      $pin_name $arrival [expr {$mean - $arrival}] $port_count]
}

# ---------------------------------------------------------------------------
# Slew, setup and hold
# ---------------------------------------------------------------------------
# Pin swaps and cloned gates are left out: a swap changes no instance, so
# the comparison below would not see its nets.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)

repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) \
    -skip_pin_swap -skip_gate_cloning -repair_tns 100 -verbose

repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) \
    -skip_pin_swap -skip_gate_cloning -verbose

# ---------------------------------------------------------------------------
# Placement of new and resized cells
# ---------------------------------------------------------------------------
# Unchanged cells are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[lindex $before($name) 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ---------------------------------------------------------------------------
# Nets to route again
# ---------------------------------------------------------------------------
# Every net of a new, removed, resized, moved or reconnected instance loses
# its wires; global routing then gives it new guides.
array set touched {}
array set after {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [eco_instance_state $inst]
  set after($name) 1
  if {[info exists before($name)] && $before($name) eq $state} continue
  foreach {mterm net} [lindex $state 2] { set touched($net) 1 }
  if {[info exists before($name)]} {
    foreach {mterm net} [lindex $before($name) 2] { set touched($net) 1 }
  }
}
set removed 0
foreach name [array names before] {
  if {[info exists after($name)]} continue
  incr removed
  foreach {mterm net} [lindex $before($name) 2] { set touched($net) 1 }
}

set destroyed 0
foreach net_name [array names touched] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
eco_note [format "\n== edits: %d instances now, %d removed, %d clock buffers, %d port clock buffers, %d nets touched, %d wires destroyed" \
    [array size after] $removed $clock_count $port_count [array size touched] $destroyed]

eco_timing "after the edits, new nets without wires"
if {$::env(ECO_TRIAL)} {
  eco_note "trial: the edits are not routed or written"
  exit
}

global_route -end_incremental -congestion_report_file $eco_reports/7_eco_congestion.rpt
write_db $eco_dir/7_eco_edits.odb

# ---------------------------------------------------------------------------
# Detailed routing
# ---------------------------------------------------------------------------
# The router keeps every net that still has wires through its first three
# passes and routes only the new guides; later passes also work on the
# markers that the block already had. Each of those first passes still
# visits every clip, which takes about as long as a full pass (over eight
# minutes for each tenth of it in run r6), so ECO_ROUTE_END_ITERATION
# stays at 0 unless the old markers are to be repaired too.
detailed_route -output_drc $eco_reports/7_eco_route_drc.rpt \
    -output_maze $eco_dir/maze.log \
    -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) -verbose 1

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $eco_dir/6_1_fill.odb
