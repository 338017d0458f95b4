# ===========================================================================
# config.mk
# ORFS settings of the crsic block
# ===========================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HOOK_DIR    := $(PROJECT_DIR)/flow

export PLATFORM         = asap7
export DESIGN_NAME      = crsic
export DESIGN_NICKNAME  = crsic

RTL_DIR                ?= $(PROJECT_DIR)/rtl
export VERILOG_FILES    = $(sort $(wildcard $(RTL_DIR)/*.v))
export SDC_FILE         = $(HOOK_DIR)/crsic.sdc

# ORFS drops SDC_FILE after synthesis; the tree step reads it again here.
export FUNCTIONAL_SDC   = $(SDC_FILE)

# ---------------------------------------------------------------------------
# Libraries and corners
# ---------------------------------------------------------------------------
# LVT is named first, so flops, clock buffers, tie, tap and fill cells are
# LVT: faster than RVT, far less leakage than SLVT. Repair may still pick
# SLVT on critical paths.
export ASAP7_USE_VT     = LVT RVT SLVT

MACRO_NAMES             = fakeram_256x128 fakeram_256x64
export ADDITIONAL_LEFS  = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS  = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

# The SRAMs have one typical view, which serves both corners. The cell
# libraries come first so that the SDC is read in ps and fF.
export CORNER           = WC
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
# Yosys's own reader (read_verilog -sv) turns the RTL's immediate assertions
# into formal cells, which synthesis removes (chformal -remove). read_slang
# would drop them too, but it takes a function without 'automatic' as
# static, as Verilog-2005 says, and its callers then all drive its variables.
export SYNTH_HDL_FRONTEND =
export SYNTH_CANONICALIZE_TCL = $(HOOK_DIR)/synth_keep_macros.tcl

# Flat: against keeping the modules, it gave 10% fewer cells and 5% less
# area for the same worst slack before placement.
export SYNTH_HIERARCHICAL = 0

# mapping for speed
export SYNTH_ARGS       = -noabc
export ADDER_MAP_FILE   =
export ABC_AREA         = 0

# scan_en is freed in the flow's copy of the SDC
export POST_SYNTH_TCL   = $(HOOK_DIR)/free_scan_enable.tcl

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
export PRE_FLOORPLAN_TCL   = $(HOOK_DIR)/floorplan.tcl

# Cell area (um2) to size the core with while the netlist lacks its logic
export PLANNED_CELL_AREA  ?=

# The outline of the frozen RTL, kept for its repairs (floorplan.tcl)
export CORE_ROWS          = 821
export CORE_SITES         = 5747

export POST_FLOORPLAN_TCL  = $(HOOK_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(HOOK_DIR)/macro_place.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PDN_TCL             = $(HOOK_DIR)/pdn.tcl

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(HOOK_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL          = $(HOOK_DIR)/pins.tcl
export IO_PLACER_H      = M4 M6
export IO_PLACER_V      = M5 M7
export PLACE_PINS_ARGS  = -min_distance 2 -min_distance_in_tracks

# After the scan swap the cells fill 54% of the rows beside the macros. A
# target 8 points above that lets the placer spread them for routing
# without stretching the datapath.
export PLACE_DENSITY    = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# setup repair after repair_design, before legalisation
export POST_RESIZE_TCL  = $(HOOK_DIR)/place_repair.tcl
export TNS_END_PERCENT  = 100

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
export CTS_BUF_LIST     = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L

# The tree builder left three upper-level nets 145 um long behind one BUFx8,
# and their far sinks reached 187 ps of clock slew at SS (run r5, limit 60
# ps at TT). Wire segments get a buffer every 60 um.
export CTS_BUF_DISTANCE = 60
export PRE_CTS_TCL      = $(HOOK_DIR)/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL     = $(HOOK_DIR)/clock_repair.tcl

# Clock gates are copied so that each drives at most this many flops
# within this span (um) (clock_gates.tcl); port registers get copies and
# buffers of their own (port_clock.tcl).
export CLOCK_GATE_GROUP  = 24
export CLOCK_GATE_SPAN   = 30
export PORT_CLOCK_BUFFER = BUFx4_ASAP7_75t_L

# Candidates, in order of delay at SS, for the one delay cell in front of
# each register that an input port reaches with too little hold slack,
# rst_n's port register among them (port_clock.tcl)
export INPUT_DELAY_CELLS = BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L BUFx2_ASAP7_75t_R \
                           HB2xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_L \
                           HB2xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_R \
                           HB4xp67_ASAP7_75t_R

# Margins of every repair, from the flow's figures against sign-off's. Run
# r4 read -1.8 ps of setup at global routing, and the same database routed
# read -9.7 ps at sign-off (run r5): routed parasitics cost 8 ps. Hold
# paths that the flow left at or above 0 ps at the fast corner read down
# to -4.8 ps at sign-off, and the reset input 19 ps less.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN  = 15

# Slew and capacitance repair aims this many percent under the limits:
# after routing, four pins reached 358.5 ps against 320 at SS (run r5).
# At 20% the worst pin read 259.9 ps at global routing (run r14) and 337.4
# ps on the routed block of the same global route (run r13), 30% more, so
# slew repair aims 30% under.
export SLEW_MARGIN      = 30
export CAP_MARGIN       = 20

# Setup repair after the tree: in run r3 without it, 436 endpoints missed by
# up to 193 ps, most behind unsized cells (a NOR2x1 with a 423 ps slew on
# the stall into the clock-gate enables).
export REPAIR_SETUP_PASSES ?= 50
export REPAIR_HOLD_ROUNDS  ?= 3

# Registers' mean clock arrival less this (ps) is the arrival aimed at on
# the SRAM clock pins (sram_clock.tcl).
export SRAM_CLOCK_LEAD  = 60
export SRAM_CLOCK_BUFFER = BUFx12_ASAP7_75t_L

# ---------------------------------------------------------------------------
# Routing and final report
# ---------------------------------------------------------------------------
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(HOOK_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(HOOK_DIR)/global_route_post.tcl

# Repair after global routing (slew, capacitance, setup and hold with the
# routes' parasitics). It was skipped while the tree missed setup by
# hundreds of picoseconds (runs r1 to r3); with setup repaired after the
# tree (run r4) it has little left to do.
export SKIP_INCREMENTAL_REPAIR = 0
export PRE_FINAL_REPORT_TCL = $(HOOK_DIR)/final_report.tcl

# The platform has no layout of its SRAMs: they stay empty in the GDS, and
# sign-off treats them as black boxes.
export GDS_ALLOW_EMPTY  = fakeram_.*

# ---------------------------------------------------------------------------
# Detailed routing
# ---------------------------------------------------------------------------
# The router works on clips of global-route cells, each with a 2 um halo
# of its surroundings, one colour of a checkerboard at a time, in batches
# of up to 1,024 clips, and keeps every clip's data until its batch has
# been written back. Its memory follows the area of the clips that a
# batch holds, halos included (0.54 to 0.65 MB per um2 in runs r5 and
# r16), not the threads: 40 GB at 20% of the stock first pass at six,
# eight and twelve threads, the same with jemalloc or a fixed glibc mmap
# threshold (runs r4, r5). With the stock clips of 7 cells a batch holds
# 1,024 clips, each 8 um across with its halo, and the pass peaked at
# 47.8 GB (runs r5, r15), more than a 48 GB machine has. Smaller clips
# make it worse, since their halos weigh more (clips of 5: 33 GB at 10%
# of the first pass and 45 GB at 60%, run r16). Larger clips make it
# better: with clips of 14 a batch holds the 290 clips of one colour, 12
# um across with their halos. Run r16 then peaked at 37.4 GB in passes 0
# to 2 and at 39.7 GB in the route as a whole, in pass 3 (stock clips,
# 4,950 markers to repair).
# The route stage therefore starts the router with -single_step_dr,
# which stops after pin access and track assignment, and
# route_passes.tcl then runs the router's own schedule pass by pass,
# with clips of ROUTE_FIRST_CLIP cells in the three passes that route
# every clip. The stage stops before it starts when memory and swap
# together fall short of ROUTE_MEMORY_GB (route_setup.tcl): that peak
# and 10% more.
export DETAILED_ROUTE_ARGS   = -single_step_dr -drc_report_iter_step 5 -verbose 1
export PRE_DETAIL_ROUTE_TCL  = $(HOOK_DIR)/route_setup.tcl
export POST_DETAIL_ROUTE_TCL = $(HOOK_DIR)/route_passes.tcl
export ROUTE_FIRST_CLIP      = 14
export ROUTE_MEMORY_GB       = 44

# The platform has no antenna diode (GRT-0246), so repair after detailed
# routing could only route again, once per round.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# ---------------------------------------------------------------------------
# ECO on the routed block (eco.tcl)
# ---------------------------------------------------------------------------
# The typical corner joins the ECO, because sign-off judges clock slew and
# hold there too.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Clock slew is searched at the slow corner. u_loading.first_1 read 187.0
# ps there and 170.1 ps at TT (run r5), so 75 ps stands for about 68 ps
# at TT, and sinks between 60 and 68 ps at TT are not found (run r6).
export ECO_CLOCK_SLEW_SLOW   = 75
export ECO_CLOCK_REACH       = 50
export ECO_CLOCK_BUFFER      = BUFx12_ASAP7_75t_L
export ECO_CLOCK_DRIVER      = BUFx16f_ASAP7_75t_L

# Port registers more than this (ps) before the mean get a clock buffer;
# the limit is 45.2 ps (5% of the period).
export ECO_PORT_SKEW_AIM     = 35
export ECO_PORT_CLOCK_BUFFER = BUFx4_ASAP7_75t_L

# margins: slew in percent, setup and hold in ps
export ECO_SLEW_MARGIN       = 5
export ECO_SETUP_MARGIN      = 5
export ECO_HOLD_MARGIN       = 4

export ECO_ROUTE_END_ITERATION ?= 0
export ECO_BUFFERS ?= 0
export ECO_TRIAL ?= 0
