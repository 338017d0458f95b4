# ===========================================================================
# port_clock.tcl
# Port registers: own clock branch, reset register and its delay cell
# ===========================================================================
# The port budgets count from the registers' mean clock arrival, and every
# port register must lie within 45.2 ps of the port registers' mean at SS.
# The stock tree left them from -61.9 to +36.8 ps (run r8), because they
# hung on whatever leaf lay nearest, 300 um apart on the west and east
# edges. Before the tree, each group of port registers gets a clock node
# of its own (a clone of its clock gate, or a buffer where the registers
# run free). After the tree, each node's input is moved to the tree net
# that puts its registers at the mean arrival of all registers.

# Port registers by name: west, east, reset or chain. A register is a port
# register when an input other than clk and scan_en reaches its D or SI
# pin, or when it launches a path to an output.
proc crsic_port_registers {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]

  set inputs {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if {$name in {clk scan_en}} { continue }
    lappend inputs $port
  }
  set insts {}
  set chain_starts {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    switch [get_property $pin lib_pin_name] {
      D  { lappend insts $inst }
      SI { lappend chain_starts $inst }
    }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {[get_property $pin is_port]} { continue }
    lappend insts [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  }

  set reset [crsic_reset_register]
  set registers [dict create]
  foreach inst $insts {
    if {![[$inst getMaster] isSequential]} { continue }
    set name [$inst getName]
    if {$inst eq $reset} {
      dict set registers $name reset
      continue
    }
    lassign [$inst getLocation] x y
    dict set registers $name [expr {$x < $middle ? "west" : "east"}]
  }

  # The first flop of each scan chain takes scan_in, so it counts as a
  # port register although it lies anywhere in the core.
  foreach inst $chain_starts {
    if {![dict exists $registers [$inst getName]]} {
      dict set registers [$inst getName] chain
    }
  }
  return $registers
}

# The reset's port register. rst_n also reaches in_ready and out_valid
# through logic, which are port registers of their own sides.
proc crsic_reset_register {} {
  foreach pin [get_fanout -from [get_ports rst_n] -endpoints_only -flat] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[string match {u_reset.port_reset_n*} [$inst getName]]} { return $inst }
  }
  error "port_clock.tcl: rst_n reaches no register u_reset.port_reset_n"
}

# ---------------------------------------------------------------------------
# Before the tree
# ---------------------------------------------------------------------------
# The reset register and every cell on the paths from rst_n to it go
# beside the rst_n pin, so that the path is short and its delay is set by
# one cell (crsic_reset_delay). The input buffer and the gate that also
# feed in_ready and out_valid come along, since those registers lie 150
# um away on either side in any case. Detailed placement after the tree
# legalizes them.
proc crsic_place_reset_register {} {
  set block [ord::get_db_block]
  set port [$block findBTerm rst_n]
  set box [$port getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {max([$core xMin], min([$core xMax] - 8 * $dbu, $px))}]
  set y [expr {max([$core yMin] + 2 * $dbu, min([$core yMax] - 5 * $dbu, $py))}]

  set register [crsic_reset_register]
  set d_pin [get_pins "[$register getName]/D"]
  set ahead [get_cells -quiet [get_fanin -to $d_pin -flat -only_cells]]
  set behind [get_cells -quiet [get_fanout -from [get_ports rst_n] -flat -only_cells]]
  set path {}
  foreach cell $ahead {
    if {[lsearch -exact $behind $cell] < 0} { continue }
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL" && $inst ne $register} { lappend path $inst }
  }
  lappend path $register

  set step 0
  foreach inst $path {
    $inst setLocation [expr {$x + $step}] $y
    $inst setPlacementStatus PLACED
    incr step [expr {2 * $dbu}]
  }
  puts "port_clock.tcl: [join [lmap inst $path { $inst getName }] {, }] placed beside rst_n"
}

# Free-running port registers get a buffer per group; gated ones got clones
# of their gate (clock_gates.tcl). Both carry the property crsic_port_clock.
proc crsic_port_buffers {clock_port port_registers limit buffer_cell} {
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm $clock_port] getNet]
  set master [[ord::get_db] findMaster $buffer_cell]
  if {$master eq "NULL"} { error "port_clock.tcl: no cell $buffer_cell" }

  set groups [dict create]
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set name [[$iterm getInst] getName]
    if {[dict exists $port_registers $name]} {
      dict lappend groups [dict get $port_registers $name] $iterm
    }
  }
  set index 0
  dict for {kind iterms} $groups {
    foreach part [crsic_split_by_location $iterms $limit] {
      set name "port_clk_tap_$index"
      set buffer [crsic_clock_node $master $name [dict create A $clock_net] Y ${name}_net $part]
      odb::dbStringProperty_create $buffer crsic_port_clock $kind
      incr index
    }
  }
}

# the port clock nodes, {node kind}, by their property
proc crsic_port_nodes {} {
  set nodes {}
  foreach inst [[ord::get_db_block] getInsts] {
    set property [odb::dbStringProperty_find $inst crsic_port_clock]
    if {$property ne "NULL"} { lappend nodes [list $inst [$property getValue]] }
  }
  if {![llength $nodes]} { error "port_clock.tcl: no port clock node in the database" }
  return $nodes
}

# ---------------------------------------------------------------------------
# After the tree
# ---------------------------------------------------------------------------
proc crsic_node_input {node} {
  foreach name {CLK A} {
    set iterm [$node findITerm $name]
    if {$iterm ne "NULL"} { return $iterm }
  }
  error "port_clock.tcl: [$node getName] has no clock input"
}

proc crsic_node_output {node} {
  foreach name {GCLK Y} {
    set iterm [$node findITerm $name]
    if {$iterm ne "NULL"} { return $iterm }
  }
  error "port_clock.tcl: [$node getName] has no clock output"
}

# registers below a node, through the tree's buffers
proc crsic_node_registers {node} {
  set found {}
  set nets [list [[crsic_node_output $node] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend nets $output }
      }
    }
  }
  return $found
}

proc crsic_mean_arrival {insts pin_name} {
  set sum 0.0
  set n 0
  foreach inst $insts {
    set a [crsic_pin_arrival [get_pins "[$inst getName]/$pin_name"]]
    if {$a eq ""} { continue }
    set sum [expr {$sum + $a}]
    incr n
  }
  if {!$n} { return "" }
  return [expr {$sum / $n}]
}

# Moves each node's input to the tree net that brings its registers to
# the mean arrival of all registers. The wire to the node is estimated at
# wire_ps_per_um, and a net farther than reach_um costs 1 ps per um more.
proc crsic_balance_port_nodes {nodes clock_port report_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set wire_ps_per_um 0.3
  set reach_um 30.0

  set target [lindex [crsic_register_mean] 0]
  set candidates [crsic_tree_nets $clock_port]
  if {![llength $candidates]} { error "port_clock.tcl: no clock tree buffer found" }

  set report [open $report_file w]
  puts $report [format "target (mean register arrival) %.1f ps" $target]
  puts $report [format "%-48s %-6s %5s %9s %9s %9s %8s" node kind flops before input new_input dist_um]
  foreach entry $nodes {
    lassign $entry node kind
    set registers [crsic_node_registers $node]
    set input [crsic_node_input $node]
    set input_pin [get_pins "[$node getName]/[[$input getMTerm] getName]"]
    set before [crsic_mean_arrival $registers CLK]
    set input_arrival [crsic_pin_arrival $input_pin]
    if {$before eq "" || $input_arrival eq ""} {
      error "port_clock.tcl: [$node getName] has no clock arrival"
    }
    set wanted [expr {$target - ($before - $input_arrival)}]
    lassign [$node getLocation] nx ny
    set best ""
    set best_cost 1e30
    foreach candidate $candidates {
      lassign $candidate net arrival x y
      set dist [expr {(abs($x - $nx) + abs($y - $ny)) / double($dbu)}]
      set predicted [expr {$arrival + $wire_ps_per_um * $dist}]
      set cost [expr {abs($predicted - $wanted) + max(0.0, $dist - $reach_um)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $net $predicted $dist]
      }
    }
    lassign $best net predicted dist
    $input disconnect
    $input connect $net
    puts $report [format "%-48s %-6s %5d %9.1f %9.1f %9.1f %8.1f" \
      [$node getName] $kind [llength $registers] $before $input_arrival $predicted $dist]
  }
  close $report
}

# port registers' arrival against the mean of all registers
proc crsic_port_spread {port_registers} {
  set block [ord::get_db_block]
  set mean [lindex [crsic_register_mean] 0]
  set offsets {}
  dict for {name kind} $port_registers {
    set a [crsic_pin_arrival [get_pins "$name/CLK"]]
    if {$a ne ""} { lappend offsets [expr {$a - $mean}] }
  }
  set offsets [lsort -real $offsets]
  set port_mean [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
  return [list [llength $offsets] $mean [lindex $offsets 0] $port_mean [lindex $offsets end]]
}

# Delay cells in front of each register pin that an input port reaches
# with less hold slack than the margin. With 5% OCV on both clock ends of
# some 500 ps of tree, an input path must take about 92 to 216 ps at SS
# (run r6), far more than the input buffer and the wire beside the port.
# Hold repair after the tree did not lengthen these paths (RSZ-0064 on
# every in_data register once the ingress registers sat at the mean
# arrival, run r9), and on rst_n it strung three BUFx2 (run r6). Each pin
# gets the first candidate, in order of delay, that leaves both margins
# at every corner, or else the one with the best of the two, and a second
# cell in series when hold still falls short with setup to spare. A cell
# that does not improve on the pin without it is taken out again. The
# cells sit beside the register, so the wires are judged as they were,
# and they and their nets are kept from later repair.
proc crsic_delay_score {pin setup_margin hold_margin} {
  set setup [get_property $pin slack_max]
  set hold  [get_property $pin slack_min]
  return [list [expr {min($setup - $setup_margin, $hold - $hold_margin)}] $setup $hold]
}

# Puts one cell of the first master between the register pin and its net,
# tries each master, and keeps the best or removes the cell again.
proc crsic_try_delay_cell {register iterm pin masters name setup_margin hold_margin} {
  set block [ord::get_db_block]
  lassign [crsic_delay_score $pin $setup_margin $hold_margin] base_score setup hold
  set old_net [$iterm getNet]
  set inst [odb::dbInst_create $block [lindex $masters 0] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $iterm disconnect
  $iterm connect $net
  [$inst findITerm A] connect $old_net
  [$inst findITerm Y] connect $net
  lassign [$register getLocation] x y
  $inst setLocation [expr {max([[$block getCoreArea] xMin], $x - [$block getDbUnitsPerMicron])}] $y
  $inst setPlacementStatus PLACED

  set best ""
  set best_score -1e30
  foreach master $masters {
    $inst swapMaster $master
    set result [crsic_delay_score $pin $setup_margin $hold_margin]
    if {[lindex $result 0] > $best_score} {
      set best_score [lindex $result 0]
      set best [concat $master $result]
    }
    if {[lindex $result 0] >= 0} { break }
  }
  if {$best_score <= $base_score} {
    [$inst findITerm A] disconnect
    [$inst findITerm Y] disconnect
    odb::dbInst_destroy $inst
    $iterm disconnect
    odb::dbNet_destroy $net
    $iterm connect $old_net
    return [list "" $base_score $setup $hold]
  }
  lassign $best master score setup hold
  $inst swapMaster $master
  return [list [$master getName] $score $setup $hold]
}

proc crsic_input_delays {cells setup_margin hold_margin report_file} {
  set masters {}
  foreach cell $cells {
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} { error "port_clock.tcl: no delay cell $cell" }
    lappend masters $master
  }

  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {clk scan_en}} { lappend inputs $port }
  }
  set pins {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    if {[get_property $pin lib_pin_name] ni {D SI}} { continue }
    set slack [get_property $pin slack_min]
    if {$slack < $hold_margin} {
      lappend pins [list [sta::sta_to_db_inst [get_cells -of_objects $pin]] [get_property $pin lib_pin_name] $slack]
    }
  }

  set report [open $report_file w]
  puts $report [format "%-56s %-4s %9s %-42s %9s %9s" register pin hold_ps cells setup_ps hold_ps]
  set index 0
  foreach entry $pins {
    lassign $entry register pin_name before
    set iterm [$register findITerm $pin_name]
    set pin [get_pins "[$register getName]/$pin_name"]
    set chosen {}
    foreach step {1 2} {
      lassign [crsic_try_delay_cell $register $iterm $pin $masters input_delay_$index \
          $setup_margin $hold_margin] cell score setup hold
      if {$cell eq ""} { break }
      lappend chosen $cell
      incr index
      if {$hold >= $hold_margin || $setup <= $setup_margin} { break }
    }
    puts $report [format "%-56s %-4s %9.1f %-42s %9.1f %9.1f" [$register getName] $pin_name $before \
        [expr {[llength $chosen] ? [join $chosen +] : "none"}] $setup $hold]
  }
  puts $report "delay cells: $index"

  # The choice above saw the new nets without wires. Once the cells are
  # legal and every wire is estimated, each cell is chosen again by swaps
  # alone, which leave the wires as they are: the last cell of a pin first.
  detailed_placement
  estimate_parasitics -placement
  puts $report ""
  puts $report "after legalization, with wires"
  puts $report [format "%-56s %-4s %-42s %9s %9s" register pin cells setup_ps hold_ps]
  foreach entry $pins {
    lassign $entry register pin_name
    set pin [get_pins "[$register getName]/$pin_name"]
    set cells {}
    set iterm [$register findITerm $pin_name]
    while {1} {
      set driver ""
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} { set driver [$other getInst] }
      }
      if {$driver eq "" || ![string match input_delay_* [$driver getName]]} { break }
      lappend cells $driver
      set iterm [$driver findITerm A]
    }
    foreach inst $cells {
      set best [$inst getMaster]
      set best_score [lindex [crsic_delay_score $pin $setup_margin $hold_margin] 0]
      foreach master $masters {
        $inst swapMaster $master
        set score [lindex [crsic_delay_score $pin $setup_margin $hold_margin] 0]
        if {$score > $best_score} {
          set best_score $score
          set best $master
        }
      }
      $inst swapMaster $best
    }
    lassign [crsic_delay_score $pin $setup_margin $hold_margin] score setup hold
    puts $report [format "%-56s %-4s %-42s %9.1f %9.1f" [$register getName] $pin_name \
        [join [lmap inst [lreverse $cells] { [$inst getMaster] getName }] +] $setup $hold]
  }
  close $report

  # Cells made by dbInst_create have no supply nets until this, and
  # global_connect skips dont_touch cells.
  global_connect

  # kept from repair once all are in, since a kept net cannot be reconnected
  for {set i 0} {$i < $index} {incr i} {
    set inst [[ord::get_db_block] findInst input_delay_$i]
    if {$inst eq "NULL"} { continue }
    $inst setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
  }
  estimate_parasitics -placement
  puts "port_clock.tcl: $index input delay cells"
}

# Chooses the threshold voltage of each input delay cell again, so that
# no cell moves and no wire changes, once repair has reshaped the paths
# around them (at the end of the tree step and at global routing).
proc crsic_retune_input_delays {setup_margin hold_margin report_file} {
  set block [ord::get_db_block]

  # register pin at the end of each chain of delay cells
  set pins [dict create]
  foreach inst [$block getInsts] {
    if {![string match input_delay_* [$inst getName]]} { continue }
    set chain [list $inst]
    set iterm ""
    set next $inst
    while {1} {
      set net [[$next findITerm Y] getNet]
      set load [lindex [lmap other [$net getITerms] { expr {[$other isInputSignal] ? $other : [continue]} }] 0]
      if {$load eq "" || ![string match input_delay_* [[$load getInst] getName]]} {
        set iterm $load
        break
      }
      set next [$load getInst]
    }
    if {$iterm eq ""} { continue }
    dict lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $inst
  }

  set report [open $report_file w]
  puts $report [format "%-64s %9s %9s %9s %9s" pin setup_ps hold_ps setup_ps hold_ps]
  set swaps 0
  dict for {pin_name insts} $pins {
    set pin [get_pins $pin_name]
    lassign [crsic_delay_score $pin $setup_margin $hold_margin] - setup_before hold_before

    # every combination of flavours of the pin's cells, at most three each
    set choices {{}}
    foreach inst $insts {
      regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} base
      set flavours {}
      foreach suffix {L R SL} {
        set master [[ord::get_db] findMaster ${base}_ASAP7_75t_$suffix]
        if {$master ne "NULL" && [$master getWidth] == [[$inst getMaster] getWidth]} {
          lappend flavours $master
        }
      }
      set longer {}
      foreach choice $choices {
        foreach master $flavours { lappend longer [concat $choice [list $master]] }
      }
      set choices $longer
      $inst setDoNotTouch 0
    }
    set best [lmap inst $insts { $inst getMaster }]
    set best_score [lindex [crsic_delay_score $pin $setup_margin $hold_margin] 0]
    foreach choice $choices {
      foreach inst $insts master $choice { $inst swapMaster $master }
      set score [lindex [crsic_delay_score $pin $setup_margin $hold_margin] 0]
      if {$score > $best_score} {
        set best_score $score
        set best $choice
      }
    }
    foreach inst $insts master $best {
      if {$master ne [$inst getMaster]} { incr swaps }
      $inst swapMaster $master
      $inst setDoNotTouch 1
    }
    lassign [crsic_delay_score $pin $setup_margin $hold_margin] - setup hold
    puts $report [format "%-64s %9.1f %9.1f %9.1f %9.1f" $pin_name $setup_before $hold_before $setup $hold]
  }
  puts $report "pins: [dict size $pins], cells swapped: $swaps"
  close $report
  puts "port_clock.tcl: input delay cells of [dict size $pins] pins chosen again, $swaps swapped"
}
