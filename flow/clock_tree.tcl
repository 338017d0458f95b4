# ===========================================================================
# clock_tree.tcl
# Before tree synthesis: clock wire estimate, SRAM clock pins set aside
# ===========================================================================

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4
# and up, so M5 (19 ohm/um) is the closer estimate.
set_wire_rc -clock -layer M5

# The tree builder puts macros on a tree of their own, which clocks them far
# from the registers. The SRAM clock pins are taken off the clock net here,
# the tree is built for the registers alone, and clock_repair.tcl hangs the
# SRAMs on a branch of that tree (sram_clock.tcl).
set ::crsic_sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram_* [[$inst getMaster] getName]]} { continue }
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "clock_tree.tcl: [$inst getName] has no connected clk pin"
  }
  lappend ::crsic_sram_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
if {[llength $::crsic_sram_clock_pins] != 8} {
  error "clock_tree.tcl: [llength $::crsic_sram_clock_pins] SRAM clock pins found, 8 expected"
}
puts "clock_tree.tcl: SRAM clock pins set aside: $::crsic_sram_clock_pins"

# ---------------------------------------------------------------------------
# Port registers and clock gates
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] clock_gates.tcl]
source [file join [file dirname [info script]] port_clock.tcl]

set port_registers [crsic_port_registers]
puts "clock_tree.tcl: [dict size $port_registers] port registers"
crsic_place_reset_register

crsic_clone_clock_gates $::env(CLOCK_GATE_GROUP) $::env(CLOCK_GATE_SPAN) $port_registers $::env(REPORTS_DIR)/4_clock_gates.rpt
crsic_port_buffers clk $port_registers $::env(CLOCK_GATE_GROUP) $::env(PORT_CLOCK_BUFFER)
puts "clock_tree.tcl: [llength [crsic_port_nodes]] port clock nodes"

# The clock-gate copies load each enable net many times over.
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

source [file join [file dirname [info script]] cell_padding.tcl]
