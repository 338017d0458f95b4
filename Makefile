# ===========================================================================
# Makefile
# Physical design of crsic through ORFS
# ===========================================================================

FLOW_HOME    ?= /opt/orfs/flow
WORK_HOME    := $(CURDIR)/build/flow
override NUM_CORES := 8
FLOW_VARIANT ?= base

# The platform sets DONT_USE_CELLS with '=', so it is given here. Yosys maps
# every flop to DFFHQx4 otherwise, which has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# A netlist without its logic (the first top) runs in a variant of its own,
# with PLANNED_CELL_AREA (um2) for the core and RTL_DIR at a copy of it.
# ORFS runs its steps one after another: under -j its floorplan stage asks
# for 2_1_floorplan.sdc before the step that writes it.
ORFS_ARGS = -j1 -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(WORK_HOME) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	$(if $(PLANNED_CELL_AREA),PLANNED_CELL_AREA=$(PLANNED_CELL_AREA)) \
	$(if $(RTL_DIR),RTL_DIR=$(RTL_DIR))
ORFS = $(MAKE) --no-print-directory $(ORFS_ARGS) NUM_CORES=$(NUM_CORES)

# The detailed router runs alone on the machine, at 14 threads. Its
# memory follows the clips of a batch, not the threads (flow/config.mk,
# section Detailed routing).
override ROUTE_CORES := 14
ORFS_ROUTE = $(MAKE) --no-print-directory $(ORFS_ARGS) NUM_CORES=$(ROUTE_CORES)

RESULTS = $(WORK_HOME)/results/asap7/crsic/$(FLOW_VARIANT)
REPORTS = $(WORK_HOME)/reports/asap7/crsic/$(FLOW_VARIANT)
OBJECTS = $(WORK_HOME)/objects/asap7/crsic/$(FLOW_VARIANT)

.DEFAULT_GOAL := all

# 'make' runs the flow to GDS, repairs the routed block by ECO, recovers
# leakage by Vt swaps and writes the hand-off views of the result. The
# recovery starts the ECO itself (flow/recover.mk).
.PHONY: all
all: flow
	$(MAKE) --no-print-directory recover
	$(MAKE) --no-print-directory views FLOW_VARIANT=$(RECOVER_VARIANT)

# The stages run one by one, each stamped with its inputs' contents when
# it ends. A stage whose stamp still matches is kept, whatever the dates
# of a new checkout (flow/stages.sh).
STAGES = DONT_USE_CELLS='$(DONT_USE_CELLS)' flow/stages.sh

.PHONY: flow
flow:
	$(STAGES) sync $(RESULTS)
	$(ORFS) synth
	$(STAGES) stamp $(RESULTS) synth
	$(ORFS) floorplan
	$(STAGES) stamp $(RESULTS) floorplan
	$(ORFS) place
	$(STAGES) stamp $(RESULTS) place
	$(ORFS) cts
	$(STAGES) stamp $(RESULTS) cts
	$(ORFS) $(RESULTS)/5_1_grt.odb
	$(STAGES) stamp $(RESULTS) grt
	$(MAKE) --no-print-directory route-stage
	$(STAGES) stamp $(RESULTS) route
	$(MAKE) --no-print-directory finish-stage
	$(STAGES) stamp $(RESULTS) finish

.PHONY: synth floorplan place cts route finish
synth floorplan place cts:
	$(ORFS) $@

route finish:
	$(ORFS) $(RESULTS)/5_1_grt.odb
	$(ORFS_ROUTE) $@

# A route whose stamp is current is kept; otherwise the route stage runs
# from the global route.
.PHONY: route-stage
route-stage:
	if test -f $(RESULTS)/.stamp_route && test -f $(RESULTS)/5_route.odb; then \
		echo "route-stage: the route is current"; \
	else \
		$(ORFS_ROUTE) route; \
	fi

# ORFS judges the final report by its log, which the stamps do not date,
# so a current finish stage is kept here.
.PHONY: finish-stage
finish-stage:
	if test -f $(RESULTS)/.stamp_finish && test -f $(RESULTS)/6_final.gds; then \
		echo "finish-stage: the finish is current"; \
	else \
		$(ORFS_ROUTE) finish; \
	fi

# Swap for a machine with less memory than the route stage asks for (as
# root). The check before detailed routing (flow/route_setup.tcl) asks
# for ROUTE_MEMORY_GB of memory and swap together.
SWAP_FILE ?= /var/cache/swapfile
SWAP_GB   ?= 40

.PHONY: swap
swap:
	@if swapon --show=NAME --noheadings | grep -qx '$(SWAP_FILE)'; then \
		echo "swap: $(SWAP_FILE) is already in use"; \
	else \
		test -f $(SWAP_FILE) || fallocate -l $(SWAP_GB)G $(SWAP_FILE); \
		chmod 600 $(SWAP_FILE); \
		mkswap $(SWAP_FILE) >/dev/null; \
		swapon $(SWAP_FILE); \
	fi
	@swapon --show
	@free -g

# wall time of each step of the variant, from the flow's logs
.PHONY: times
times:
	$(ORFS) elapsed

# global route alone, to judge congestion before detailed routing
.PHONY: grt
grt:
	$(ORFS) $(RESULTS)/5_1_grt.odb

# ---------------------------------------------------------------------------
# Restarts
# ---------------------------------------------------------------------------
# Each stage's database stays in RESULTS. 'make redo-place' clears the
# placement and runs it again from 2_floorplan.odb; later stages follow by
# date. 'make step-3_3_place_gp' reruns one step on its saved input.
.PHONY: redo-synth redo-floorplan redo-place redo-cts redo-route redo-finish
redo-synth redo-floorplan redo-place redo-cts redo-route redo-finish: redo-%:
	$(ORFS) clean_$*
	$(ORFS) $*

.PHONY: step-%
step-%:
	$(ORFS) do-$*

# ---------------------------------------------------------------------------
# ECO on the routed block
# ---------------------------------------------------------------------------
# flow/eco.tcl repairs the routed 6_final.odb of FLOW_VARIANT and writes
# 6_1_fill.odb of the variant ECO_VARIANT, which then gets the flow's own
# final report and GDS. The typical corner joins it (config.mk).
ECO_VARIANT ?= $(FLOW_VARIANT)_eco
ECO_RESULTS  = $(WORK_HOME)/results/asap7/crsic/$(ECO_VARIANT)
ECO_REPORTS  = $(WORK_HOME)/reports/asap7/crsic/$(ECO_VARIANT)

.PHONY: eco eco-trial
eco: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_1_fill.odb: $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef flow/eco.tcl
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	cp $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.sdc $(RESULTS)/1_synth.odb $(RESULTS)/2_floorplan.odb $(ECO_RESULTS)/
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=7_eco \
		CORNERS="slow fast typical" \
		ECO_RESULTS_DIR=$(ECO_RESULTS) ECO_REPORTS_DIR=$(ECO_REPORTS)
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(MAKE) --no-print-directory FLOW_VARIANT=$(ECO_VARIANT) step-6_report step-gds

# the edits alone, reported and not routed
eco-trial:
	mkdir -p $(ECO_REPORTS)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=7_eco_trial \
		CORNERS="slow fast typical" ECO_TRIAL=1 \
		ECO_RESULTS_DIR=$(ECO_RESULTS) ECO_REPORTS_DIR=$(ECO_REPORTS)

include flow/recover.mk

# ---------------------------------------------------------------------------
# Checks and pictures
# ---------------------------------------------------------------------------
.PHONY: check
check:
	$(ORFS) vars
	python3 scripts/check_floorplan.py \
		--odb $(RESULTS)/3_place.odb \
		--synthesized $(RESULTS)/1_synth.odb \
		--settings $(OBJECTS)/vars.sh

.PHONY: report
report:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_report.tcl RUN_LOG_NAME_STEM=3_place_report

# picture of one stage's database, e.g. 'make image IMAGE_STAGE=6_final'
IMAGE_STAGE ?= 3_place

.PHONY: image
image:
	cd $(REPORTS) && QT_QPA_PLATFORM=offscreen \
		LAYOUT_DB=$(RESULTS)/$(IMAGE_STAGE).odb LAYOUT_IMAGE=$(REPORTS)/$(IMAGE_STAGE).png \
		openroad -no_init -exit $(CURDIR)/flow/layout_image.tcl

.PHONY: clean-flow
clean-flow:
	rm -rf $(WORK_HOME)/*/asap7/crsic/$(FLOW_VARIANT)

# ---------------------------------------------------------------------------
# Tests
# ---------------------------------------------------------------------------
# 'make test' is what continuous integration runs: the model's own tests,
# then side by side (two background jobs of the shell, since the sign-off
# tool's own builds break under make's job server) the sign-off tool's
# function checks on the RTL and the flow through global placement, with
# the tool's early checks and the floorplan check on that placement. Each
# step stops the target when it fails. Global placement runs without its
# timing mode here (12 min in CI against 20 min in run r7), which changes
# none of what these checks read, and a plain legalization
# (flow/legalize.tcl) follows, because cells of a global placement still
# lie in the macro halos.
SIGNOFF  = signoff run signoff/crsic.toml -D variant=$(FLOW_VARIANT) -j $(NUM_CORES)
SIGNOFF_FINAL = signoff run signoff/crsic.toml -D variant=$(RECOVER_VARIANT) -j $(SIGNOFF_CORES)
PLACED   = $(RESULTS)/3_place.odb
CI_PLACED = $(RESULTS)/3_ci_place.odb

.PHONY: test model-test cases function early ci-place
test: model-test
	@mkdir -p build
	$(MAKE) --no-print-directory function > build/function.log 2>&1 & checks=$$!; \
	$(MAKE) --no-print-directory ci-place; placed=$$?; \
	wait $$checks; functions=$$?; \
	cat build/function.log; \
	test $$placed -eq 0 && test $$functions -eq 0

ci-place:
	$(ORFS) floorplan
	$(ORFS) GPL_TIMING_DRIVEN=0 $(RESULTS)/3_3_place_gp.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/legalize.tcl RUN_LOG_NAME_STEM=3_ci_place
	$(MAKE) --no-print-directory early PLACED=$(CI_PLACED)
	$(ORFS) vars
	python3 scripts/check_floorplan.py \
		--odb $(CI_PLACED) \
		--synthesized $(RESULTS)/1_synth.odb \
		--settings $(OBJECTS)/vars.sh

model-test:
	python3 model/test_model.py

cases:
	python3 model/make_cases.py

function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/function

early:
	$(SIGNOFF) --early $(PLACED) --out build/signoff/early

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------
# 'make signoff' builds the layout to GDS, repairs and recovers it, then
# runs the whole sign-off, which writes its figures to runs/signoff.csv,
# beside the hand-off views and the project's own checks
# (scripts/own_checks.sh), which need two threads or less. It takes hours.
# Every verdict is printed before the target fails.
SIGNOFF_CORES ?= 12

.PHONY: signoff own-checks
signoff: flow
	$(MAKE) --no-print-directory recover
	@mkdir -p build
	status=0; \
	( $(MAKE) --no-print-directory views FLOW_VARIANT=$(RECOVER_VARIANT) && \
	  RESULTS=$(RECOVER_RESULTS) scripts/own_checks.sh ) > build/views_own_checks.log 2>&1 & side=$$!; \
	$(SIGNOFF_FINAL) --record --out build/signoff/full || status=1; \
	wait $$side || status=1; \
	cat build/views_own_checks.log; \
	exit $$status

own-checks:
	RESULTS=$(RECOVER_RESULTS) scripts/own_checks.sh

include flow/views.mk
