# ===========================================================================
# clock_repair.tcl
# SRAM clocks, port budgets and repair on the built tree
# ===========================================================================

# The port delays count from the registers' mean clock arrival, which exists
# only now: read the SDC again with the tree marked as built, and free
# scan_en as before the tree. read_sdc creates the clock anew, so it is
# propagated again.
set ::clock_tree_built 1
read_sdc $::env(FUNCTIONAL_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] free_scan_enable.tcl]

source [file join [file dirname [info script]] sram_clock.tcl]
source [file join [file dirname [info script]] clock_gates.tcl]
source [file join [file dirname [info script]] port_clock.tcl]

# Port registers onto the mean arrival (port_clock.tcl). The second round
# corrects the first one's wire estimate.
estimate_parasitics -placement
foreach round {1 2} {
  crsic_balance_port_nodes [crsic_port_nodes] clk $::env(REPORTS_DIR)/4_port_clock_$round.rpt
  estimate_parasitics -placement
}

# the mean arrival has moved; read the budgets again
read_sdc $::env(FUNCTIONAL_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] free_scan_enable.tcl]
estimate_parasitics -placement

lassign [crsic_port_spread [crsic_port_registers]] count mean low port_mean high
set report [open $::env(REPORTS_DIR)/4_port_clock_2.rpt a]
puts $report [format "port registers %d: %+.1f to %+.1f ps around the registers' mean %.1f ps, their own mean %+.1f ps" \
    $count $low $high $mean $port_mean]
close $report

# SRAM clock pins onto the register tree (set aside in clock_tree.tcl)
crsic_hang_srams $::crsic_sram_clock_pins clk $::env(SRAM_CLOCK_LEAD) \
    $::env(REPORTS_DIR)/4_sram_clock.rpt

estimate_parasitics -placement
crsic_input_delays $::env(INPUT_DELAY_CELLS) $::env(SETUP_SLACK_MARGIN) $::env(HOLD_SLACK_MARGIN) \
    $::env(REPORTS_DIR)/4_input_delay.rpt

set report [open $::env(REPORTS_DIR)/4_sram_clock.rpt a]
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name=~fakeram*"] -filter "name==clk"] {
  puts $report [format "%-28s arrival %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
close $report
report_clock_skew > $::env(REPORTS_DIR)/4_clock_skew_pre_repair.rpt
report_worst_slack -max > $::env(REPORTS_DIR)/4_slack_pre_repair.rpt
report_worst_slack -min >> $::env(REPORTS_DIR)/4_slack_pre_repair.rpt
report_tns >> $::env(REPORTS_DIR)/4_slack_pre_repair.rpt
report_checks -path_delay max -group_path_count 5 -format end >> $::env(REPORTS_DIR)/4_slack_pre_repair.rpt

# Setup repair is bounded by REPAIR_SETUP_PASSES (0 skips it), so that a
# tree that misses by far still reaches routing, where its paths can be
# read. Hold is repaired at both corners without giving up setup: with
# -allow_setup_violations it cost 40 ps of setup (runs r7 and r8).
if {$::env(REPAIR_SETUP_PASSES) > 0} {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) \
      -repair_tns $::env(TNS_END_PERCENT) -max_passes $::env(REPAIR_SETUP_PASSES) -verbose
}

source [file join [file dirname [info script]] hold_cells.tcl]

# One call visits each failing endpoint once (RSZ-0064 with misses left),
# so it is called again while the total hold slack still improves.
proc crsic_hold_tns {} {
  return [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
}
set hold_before [crsic_hold_tns]
for {set round 1} {$round <= $::env(REPAIR_HOLD_ROUNDS)} {incr round} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
  set hold_after [crsic_hold_tns]
  puts "clock_repair.tcl: hold round $round, hold TNS [format %.1f $hold_before] -> [format %.1f $hold_after] ps"
  if {$hold_after >= 0 || $hold_after <= $hold_before} { break }
  set hold_before $hold_after
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# repair and legalization moved the paths around the input delay cells
crsic_retune_input_delays $::env(SETUP_SLACK_MARGIN) $::env(HOLD_SLACK_MARGIN) \
    $::env(REPORTS_DIR)/4_input_delay_tuned.rpt
report_worst_slack -max > $::env(REPORTS_DIR)/4_slack_post_repair.rpt
report_worst_slack -min >> $::env(REPORTS_DIR)/4_slack_post_repair.rpt
report_tns >> $::env(REPORTS_DIR)/4_slack_post_repair.rpt
