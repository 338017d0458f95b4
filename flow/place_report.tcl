# ===========================================================================
# place_report.tcl
# Timing and congestion of the placed block
# ===========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# ---------------------------------------------------------------------------
# Timing with the functional SDC
# ---------------------------------------------------------------------------
# The flow's copy leaves scan_en free; reading the functional SDC on top
# holds it low again, as sign-off does in mode func.
read_sdc $::env(FUNCTIONAL_SDC)
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_place_timing.rpt
file delete -force $report
report_worst_slack -max >> $report
report_tns -max >> $report
report_checks -path_delay max -scenes slow -format slack_only >> $report
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
    -format end >> $report
report_checks -path_delay max -scenes slow -group_path_count 3 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# ---------------------------------------------------------------------------
# Congestion
# ---------------------------------------------------------------------------
# Global routing on the placement, before the clock tree, for the overflow
# only. Nothing is written back.
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/3_place_congestion.rpt
