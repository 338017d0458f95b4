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
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(WORK_HOME) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	$(if $(PLANNED_CELL_AREA),PLANNED_CELL_AREA=$(PLANNED_CELL_AREA)) \
	$(if $(RTL_DIR),RTL_DIR=$(RTL_DIR))

RESULTS = $(WORK_HOME)/results/asap7/crsic/$(FLOW_VARIANT)
REPORTS = $(WORK_HOME)/reports/asap7/crsic/$(FLOW_VARIANT)
OBJECTS = $(WORK_HOME)/objects/asap7/crsic/$(FLOW_VARIANT)

.DEFAULT_GOAL := all

# 'make' runs the flow to GDS and writes the hand-off views
.PHONY: all
all:
	$(ORFS) finish
	$(MAKE) --no-print-directory views

.PHONY: synth floorplan place cts route finish
synth floorplan place cts route finish:
	$(ORFS) $@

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
# the sign-off tool's function checks on the RTL, the flow through
# placement, the tool's early checks on that database and the floorplan
# check. Each step stops the target when it fails. The floorplan check
# reads the legalized database, because cells of a global placement still
# lie in the macro halos.
SIGNOFF  = signoff run signoff/crsic.toml -D variant=$(FLOW_VARIANT) -j $(NUM_CORES)
PLACED   = $(RESULTS)/3_place.odb

.PHONY: test model-test cases function early
test: model-test function
	$(ORFS) $(PLACED)
	$(MAKE) --no-print-directory early
	$(ORFS) vars
	python3 scripts/check_floorplan.py \
		--odb $(PLACED) \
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
# 'make signoff' builds the layout to GDS and the hand-off views, then runs
# the whole sign-off and the project's own checks (scripts/own_checks.sh).
# It takes hours. Both verdicts are printed before the target fails.
.PHONY: signoff own-checks
signoff: all
	status=0; \
	$(SIGNOFF) --out build/signoff/full || status=1; \
	RESULTS=$(RESULTS) scripts/own_checks.sh || status=1; \
	exit $$status

own-checks:
	RESULTS=$(RESULTS) scripts/own_checks.sh

include flow/views.mk
