# -----------------------------------------------------------------------------
# eco.mk : synthesis and layout of the revisions on the base database
# -----------------------------------------------------------------------------
# Included by the top Makefile after backend.mk and the revision copies. A
# revision builds in build/REVISION with BUILD set there, from the patched
# copy that make REVISION writes and from the base's final database.

BASE_BUILD   ?= build/balkhash_fle
BASE_RESULTS  = $(abspath $(BASE_BUILD))/results/asap7/balkhash_fle/base
BASE_REPORTS  = $(abspath $(BASE_BUILD))/reports/asap7/balkhash_fle/base
REVISION_RTL  = build/$(1)/rtl/fle_pkg.sv $(filter-out %/fle_pkg.sv,$(sort $(wildcard build/$(1)/rtl/*.sv)))

.PHONY: $(addsuffix _synth,$(REVISIONS)) $(addsuffix _layout,$(REVISIONS)) \
        $(addsuffix _own_checks,$(REVISIONS)) eco_layout

# -----------------------------------------------------------------------------
# Synthesis of the patched RTL
# -----------------------------------------------------------------------------
$(addsuffix _synth,$(REVISIONS)): %_synth: %
	$(MAKE) --no-print-directory synth BUILD=build/$* RTL_FILES="$(call REVISION_RTL,$*)"

# -----------------------------------------------------------------------------
# Layout script on the base's final database
# -----------------------------------------------------------------------------
# The revision script writes its stages as 7_*.odb and leaves 6_1_fill.odb,
# from which the flow's final report and GDS merge run as in the base.
$(addsuffix _layout,$(REVISIONS)): %_layout: %_synth
	$(MAKE) --no-print-directory eco_layout BUILD=build/$* REVISION=$*

# Added logic that a revision synthesises on its own, eco/REVISION/NAME.sv
# with its module NAME, and its delay budget in eco/REVISION/NAME.sdc if any
ECO_LOGIC = $(wildcard eco/$(REVISION)/*.sv)

eco_layout:
	test -f $(BASE_RESULTS)/6_final.odb
	mkdir -p $(RESULTS) $(BUILD_DIR)/reports/asap7/balkhash_fle/base $(BUILD_DIR)/logs
	rm -f $(RESULTS)/7_* $(RESULTS)/6_*
	$(foreach source,$(ECO_LOGIC),ECO_LOGIC_RTL=$(source) ECO_LOGIC_TOP=$(basename $(notdir $(source))) \
	  ECO_LOGIC_SDC=$(wildcard $(basename $(source)).sdc) \
	  ECO_LOGIC_OUT=$(RESULTS)/$(basename $(notdir $(source))).v FLOW_HOME=$(FLOW_HOME) \
	  $(GATESYN) tools/eco_logic.tcl > $(BUILD_DIR)/logs/$(basename $(notdir $(source))).log 2>&1 &&) true
	FLE_ROOT=$(CURDIR) \
	ECO_LOGIC_NETLIST=$(foreach source,$(ECO_LOGIC),$(RESULTS)/$(basename $(notdir $(source))).v) \
	ECO_START_DB=$(BASE_RESULTS)/6_final.odb \
	ECO_START_SDC=$(BASE_RESULTS)/6_final.sdc \
	ECO_BASE_CHAINS=$(BASE_REPORTS)/scan_chains.txt \
	$(LAYOUT) RUN_SCRIPT=$(abspath flow/scripts/$(REVISION).tcl) RUN_LOG_NAME_STEM=7_$(REVISION) run
	test -f $(RESULTS)/6_1_fill.odb
	$(LAYOUT) do-6_report
	$(LAYOUT) do-gds
	mkdir -p $(FINAL_DIR)
	cp $(RESULTS)/6_final.def $(FINAL_DIR)/balkhash_fle.def
	cp $(RESULTS)/6_final.gds $(FINAL_DIR)/balkhash_fle.gds
	cp $(RESULTS)/6_final.odb $(FINAL_DIR)/balkhash_fle.odb

# -----------------------------------------------------------------------------
# Own checks of a revision
# -----------------------------------------------------------------------------
# The floorplan is the base's, which the revisions keep
$(addsuffix _own_checks,$(REVISIONS)): %_own_checks:
	$(MAKE) --no-print-directory own_checks BUILD=build/$* \
	  FLOORPLAN_DEF=$(BASE_RESULTS)/2_floorplan.odb.def
