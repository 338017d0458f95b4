# ===========================================================================
# global_route_post.tcl
# Input delay cells tuned with global-route parasitics
# ===========================================================================

# Repair at global routing cannot touch the input delay cells, and their
# paths read up to 40 ps worse after the tree's last legalization (run
# r10). Their threshold voltage is chosen again here, with the wires that
# the guides give, which changes no cell's place and no guide.
source [file join [file dirname [info script]] port_clock.tcl]
crsic_retune_input_delays $::env(SETUP_SLACK_MARGIN) $::env(HOLD_SLACK_MARGIN) \
    $::env(REPORTS_DIR)/5_input_delay.rpt
report_worst_slack -max > $::env(REPORTS_DIR)/5_slack_after_tuning.rpt
report_worst_slack -min >> $::env(REPORTS_DIR)/5_slack_after_tuning.rpt
report_tns >> $::env(REPORTS_DIR)/5_slack_after_tuning.rpt
