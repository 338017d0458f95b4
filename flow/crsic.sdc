# ===========================================================================
# crsic.sdc
# Functional-mode constraints of crsic
# ===========================================================================

# ---------------------------------------------------------------------------
# Clock clk
# ---------------------------------------------------------------------------
create_clock -name clk -period 904 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAMs have a typical view only, which is used at every corner, so their
# own delays carry twice the margin of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# ---------------------------------------------------------------------------
# Test mode
# ---------------------------------------------------------------------------
# scan_en is held low in functional operation: the scan flops take D and the
# clock gates follow their functional enables.
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ingress, west edge
set ingress_inputs [get_ports {in_valid in_data[*] in_tag[*]}]
set_input_delay  {*}$outside -max 588 $ingress_inputs
set_input_delay  {*}$outside -min 0   $ingress_inputs
set_output_delay {*}$outside -max 588 [get_ports in_ready]
set_output_delay {*}$outside -min 0   [get_ports in_ready]

# egress, east edge
set egress_outputs [get_ports {out_valid out_data[*] out_tag[*]}]
set_input_delay  {*}$outside -max 362 [get_ports out_ready]
set_input_delay  {*}$outside -min 0   [get_ports out_ready]
set_output_delay {*}$outside -max 362 $egress_outputs
set_output_delay {*}$outside -min 0   $egress_outputs

# reset and test, south edge
set test_inputs [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay  {*}$outside -max 588 $test_inputs
set_input_delay  {*}$outside -min 0   $test_inputs
set_output_delay {*}$outside -max 588 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out[*]}]
