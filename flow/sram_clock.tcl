# ===========================================================================
# sram_clock.tcl
# Hang each SRAM's clock pin on an early branch of the register tree
# ===========================================================================
# Sourced by clock_repair.tcl once the register tree is built, with clocks
# propagated and parasitics estimated. The target arrival at an SRAM's clock
# pin is the registers' mean clock arrival less SRAM_CLOCK_LEAD (ps): an
# early SRAM clock gives its read data, the slowest launch in the block,
# more of the cycle, and widens the hold window at its inputs, which the
# registers launch later than it is clocked.

proc crsic_pin_arrival {pin} {
  set a [get_property $pin arrival_max_rise]
  if {$a eq "" || $a eq "INF" || $a eq "-INF"} { return "" }
  return $a
}

# registers' mean clock arrival (ps) and their count
proc crsic_register_mean {} {
  set sum 0.0
  set n 0
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
    set a [crsic_pin_arrival $pin]
    if {$a eq ""} { continue }
    set sum [expr {$sum + $a}]
    incr n
  }
  if {$n == 0} { error "sram_clock.tcl: no register clock arrival found" }
  return [list [expr {$sum / $n}] $n]
}

# Buffer outputs of the free-running tree, {net arrival x y name}: from
# the clock port through buffers and inverters only, leaving out the port
# clock nodes' own branches (port_clock.tcl). A branch behind a clock gate
# would clock its loads only while that gate is enabled.
proc crsic_tree_nets {clock_port} {
  set block [ord::get_db_block]
  set found {}
  set seen [dict create]
  set front [list [[$block findBTerm $clock_port] getNet]]
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    if {[dict exists $seen [$net getName]]} { continue }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV)} $master]} { continue }
      if {[odb::dbStringProperty_find $inst crsic_port_clock] ne "NULL"} { continue }
      set output [$inst findITerm Y]
      if {[$output getNet] eq "NULL"} { continue }
      if {[string match BUF* $master]} {
        set a [crsic_pin_arrival [get_pins "[$inst getName]/Y"]]
        if {$a ne ""} {
          lassign [$inst getLocation] x y
          lappend found [list [$output getNet] $a $x $y [$inst getName]]
        }
      }
      lappend front [$output getNet]
    }
  }
  return $found
}

proc crsic_hang_srams {pins clock_port lead_ps report_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [crsic_register_mean] mean n
  set target [expr {$mean - $lead_ps}]

  set candidates [crsic_tree_nets $clock_port]
  if {[llength $candidates] == 0} { error "sram_clock.tcl: no clock tree buffer found" }

  set fh [open $report_file w]
  puts $fh "# SRAM clock pins hung on the register tree (sram_clock.tcl)"
  puts $fh [format "registers: %d, mean clock arrival %.1f ps, lead %.1f ps, target %.1f ps" \
              $n $mean $lead_ps $target]
  puts $fh [format "%-20s %-44s %10s %10s %10s" sram driver arrival_ps distance_um cost]

  # Each SRAM gets a buffer of its own beside its clock pin, so that the
  # long wire to the macro hangs on that buffer and not on a tree net. Its
  # input joins the tree net whose arrival, with the buffer's delay and the
  # wire to it, lies nearest the target.
  set master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
  if {$master eq "NULL"} { error "sram_clock.tcl: no cell $::env(SRAM_CLOCK_BUFFER)" }
  set buffer_ps 30.0
  set wire_ps_per_um 0.3
  set reach_um 40.0
  set index 0
  foreach entry $pins {
    lassign $entry inst_name old_net
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm clk]
    set box [$iterm getBBox]
    set macro [$inst getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]

    # buffer just outside the macro's edge nearest the pin, legalized later
    set gap [expr {int(3.0 * $dbu)}]
    if {$px - [$macro xMin] < [$macro xMax] - $px} {
      set bx [expr {[$macro xMin] - $gap}]
    } else {
      set bx [expr {[$macro xMax] + $gap}]
    }
    set name "sram_clkbuf_$index"
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $bx $py
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "sram_clk_$index"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    incr index

    set best ""
    set best_cost 1e30
    foreach c $candidates {
      lassign $c tree_net a x y driver
      set dist [expr {(abs($x - $bx) + abs($y - $py)) / double($dbu)}]
      set arrival [expr {$a + $buffer_ps + $wire_ps_per_um * $dist}]
      set cost [expr {abs($arrival - $target) + max(0.0, $dist - $reach_um)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $tree_net $arrival $dist $driver]
      }
    }
    lassign $best tree_net arrival dist driver
    [$buffer findITerm A] connect $tree_net
    puts $fh [format "%-20s %-44s %10.1f %10.1f %10.1f" $inst_name $driver $arrival $dist $best_cost]
  }
  close $fh
  puts "sram_clock.tcl: report in $report_file"
}
