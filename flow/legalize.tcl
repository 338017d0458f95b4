# ===========================================================================
# legalize.tcl
# Legalized copy of the global placement for the CI checks
# ===========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc

detailed_placement
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/3_ci_place.odb
