# ===========================================================================
# views.mk
# Hand-off views of crsic for chip integration
# ===========================================================================

VIEW_DESIGN ?= crsic
VIEW_ODB    ?= $(RESULTS)/6_final.odb
VIEW_GDS    ?= $(RESULTS)/6_final.gds
VIEW_SDC    ?= $(CURDIR)/flow/crsic.sdc
VIEW_SHIFT_SDC ?= $(CURDIR)/flow/crsic_shift.sdc
VIEW_DIR    ?= $(CURDIR)/build/views

VIEW_BASE     = $(VIEW_DIR)/$(VIEW_DESIGN)
VIEW_LOGS     = $(VIEW_DIR)/logs
VIEW_PLATFORM = $(FLOW_HOME)/platforms/asap7

# ---------------------------------------------------------------------------
# Liberty of each corner
# ---------------------------------------------------------------------------
# The cell libraries are the platform's lists as ORFS resolves them for the
# design's ASAP7_USE_VT. The SRAMs' typical view serves every corner.
orfs_value = $(shell $(ORFS) print-$(1) | sed -n 's/^$(1): //p')

VIEW_CELL_LIBS_ss = WC_NLDM_LIB_FILES
VIEW_CELL_LIBS_tt = TC_NLDM_LIB_FILES
VIEW_CELL_LIBS_ff = BC_NLDM_LIB_FILES

# ---------------------------------------------------------------------------
# Sessions
# ---------------------------------------------------------------------------
# One OpenROAD session a corner, run in the log folder, where OpenRCX also
# leaves its files. The ss session extracts the SPEF and writes the
# corner-free views, so tt and ff wait for it. Sessions run one at a time
# on two threads. Only the script's own lines and errors are shown; the
# whole output is in the log.
VIEW_ENV = VIEW_ODB=$(abspath $(VIEW_ODB)) VIEW_DIR=$(abspath $(VIEW_DIR)) \
	VIEW_SDC=$(abspath $(VIEW_SDC)) VIEW_SHIFT_SDC=$(abspath $(VIEW_SHIFT_SDC)) VIEW_GDS=$(if $(VIEW_GDS),$(abspath $(VIEW_GDS))) \
	PLATFORM_DIR=$(VIEW_PLATFORM) RCX_RULES=$(VIEW_PLATFORM)/rcx_patterns.rules

view_session = cd $(VIEW_LOGS) && $(VIEW_ENV) $(1) \
	openroad -no_init -no_splash -threads 2 -exit -log $(2).log $(CURDIR)/flow/views.tcl \
	> /dev/null; status=$$?; grep -E '^views:|ERROR' $(VIEW_LOGS)/$(2).log; exit $$status

view_libs = VIEW_LIBS="$(call orfs_value,$(VIEW_CELL_LIBS_$(1))) $(call orfs_value,ADDITIONAL_LIBS)"

VIEW_LAYOUT = $(addprefix $(VIEW_BASE),.lef .v _lvs.v .sdc)
VIEW_FILES  = $(VIEW_LAYOUT) $(addprefix $(VIEW_BASE),_ss.lib _tt.lib _ff.lib _shift.sdc) \
	$(if $(VIEW_GDS),$(VIEW_BASE).gds)

$(VIEW_LOGS):
	mkdir -p $@

$(VIEW_BASE)_ss.lib $(VIEW_LAYOUT) &: $(VIEW_ODB) $(VIEW_SDC) flow/views.tcl | $(VIEW_LOGS)
	rm -f $(VIEW_BASE).spef
	$(call view_session,VIEW_CORNER=ss $(call view_libs,ss),views_ss)

$(VIEW_BASE)_tt.lib $(VIEW_BASE)_ff.lib: $(VIEW_BASE)_%.lib: $(VIEW_BASE)_ss.lib \
		$(VIEW_ODB) $(VIEW_SDC) flow/views.tcl
	$(call view_session,VIEW_CORNER=$* $(call view_libs,$*),views_$*)

$(VIEW_BASE)_shift.sdc: $(VIEW_ODB) $(VIEW_SHIFT_SDC) flow/views.tcl | $(VIEW_LOGS)
	$(call view_session,VIEW_SHIFT=1 $(call view_libs,ss),views_shift)

$(VIEW_BASE).gds: $(VIEW_GDS) | $(VIEW_LOGS)
	cp $< $@

# ---------------------------------------------------------------------------
# All views, checked
# ---------------------------------------------------------------------------
.PHONY: views
.NOTPARALLEL: views
views: $(VIEW_FILES)
	$(call view_session,VIEW_CHECK=1,views_check)

# the check alone, on the views in VIEW_DIR, for instance a copy with a
# fault put in by hand
.PHONY: views-check
views-check: | $(VIEW_LOGS)
	$(call view_session,VIEW_CHECK=1,views_check)
