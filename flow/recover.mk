# ===========================================================================
# recover.mk
# Leakage recovery by Vt swaps after the routed ECO
# ===========================================================================

# ---------------------------------------------------------------------------
# Vt recovery on the routed ECO variant
# ---------------------------------------------------------------------------
# flow/recover.tcl swaps cells of the ECO variant that have slack to a
# slower Vt of the same footprint and writes 6_1_fill.odb of
# RECOVER_VARIANT, which then gets the flow's own final report and GDS.
# No cell moves, so the routing stands as it is.
RECOVER_VARIANT      ?= $(FLOW_VARIANT)_eco_recover
RECOVER_RESULTS       = $(WORK_HOME)/results/asap7/crsic/$(RECOVER_VARIANT)
RECOVER_REPORTS       = $(WORK_HOME)/reports/asap7/crsic/$(RECOVER_VARIANT)
RECOVER_CORES        ?= 4
RECOVER_ACTIVITY     ?=

.PHONY: recover
recover: $(RECOVER_RESULTS)/6_final.gds

# An ECO of swaps alone (ECO_RESULTS/swaps_only) keeps every wire, so the
# recovery reads its database with the routed block's own SPEF and the
# ECO variant needs no final report of its own. After buffer edits the
# ECO variant's final report writes the 6_final.odb and 6_final.spef read
# here, ahead of its GDS.
$(RECOVER_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/6_1_fill.odb flow/recover.tcl scripts/load_design.tcl
	mkdir -p $(RECOVER_RESULTS) $(RECOVER_REPORTS)
	cp $(ECO_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_synth.sdc $(ECO_RESULTS)/1_synth.odb $(ECO_RESULTS)/2_floorplan.odb $(RECOVER_RESULTS)/
	if test -f $(ECO_RESULTS)/swaps_only; then \
		source=$(ECO_RESULTS)/6_1_fill; spef=$(RESULTS)/6_final.spef; \
	else \
		$(MAKE) --no-print-directory eco || exit 1; \
		source=$(ECO_RESULTS)/6_final; spef=$(ECO_RESULTS)/6_final.spef; \
	fi; \
	$(MAKE) --no-print-directory $(ORFS_ARGS) NUM_CORES=$(RECOVER_CORES) FLOW_VARIANT=$(RECOVER_VARIANT) \
		run RUN_SCRIPT=$(CURDIR)/flow/recover.tcl RUN_LOG_NAME_STEM=8_recover \
		CORNERS="slow fast typical" \
		RECOVER_ODB=$$source.odb RECOVER_SPEF=$$spef \
		RECOVER_ACTIVITY='$(RECOVER_ACTIVITY)' \
		RECOVER_RESULTS_DIR=$(RECOVER_RESULTS) RECOVER_REPORTS_DIR=$(RECOVER_REPORTS)
	cp $(ECO_RESULTS)/6_1_fill.sdc $(RECOVER_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/6_1_fill.sdc $(RECOVER_RESULTS)/6_final.sdc

$(RECOVER_RESULTS)/6_final.gds: $(RECOVER_RESULTS)/6_1_fill.odb
	$(MAKE) --no-print-directory FLOW_VARIANT=$(RECOVER_VARIANT) step-6_report step-gds

# ---------------------------------------------------------------------------
# Footprints of the Vt flavours
# ---------------------------------------------------------------------------
# 'make vt-masters VT_MASTERS_DOCTOR=1' reads a copy of the RVT LEF with
# one pin widened, on which the check must fail.
.PHONY: vt-masters
vt-masters:
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		openroad -no_init -no_splash -exit scripts/vt_masters.tcl
