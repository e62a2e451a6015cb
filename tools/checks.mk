# -----------------------------------------------------------------------------
# checks.mk : scan shift, reset and layout checks of the project
# -----------------------------------------------------------------------------
# Included by the top Makefile after flow.mk. Every path can be given on the
# command line, for a build other than the final one.

SIMULATOR      ?= tools/fourstate.sh
FINAL_DIR      ?= $(BUILD_DIR)/final
CHECK_NETLIST  ?= $(RESULTS)/6_final.v
CHECK_CHAINS   ?= $(BUILD_DIR)/reports/asap7/balkhash_fle/base/scan_chains.txt
CHECK_DEF      ?= $(FINAL_DIR)/balkhash_fle.def
CHECK_SPEF     ?= $(wildcard $(RESULTS)/6_final.spef)
FLOORPLAN_DEF  ?= $(RESULTS)/2_floorplan.odb.def
OWN_CHECKS_DIR ?= $(BUILD_DIR)/own_checks

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
SCAN_SHIFT = SIMULATOR=$(abspath $(SIMULATOR)) \
             bash signoff/scan_shift.sh $(CHECK_NETLIST) $(CHECK_CHAINS) $(OWN_CHECKS_DIR)/scan_shift

RESET_X = SIMULATOR=$(abspath $(SIMULATOR)) \
          bash signoff/reset_x.sh $(CHECK_NETLIST) $(OWN_CHECKS_DIR)/reset_x

LAYOUT_CHECKS = FLOW_HOME=$(FLOW_HOME) $(PYTHON) signoff/layout_checks.py \
                --def $(CHECK_DEF) \
                --floorplan-def $(FLOORPLAN_DEF) \
                --sdc flow/constraints/func.sdc \
                $(if $(CHECK_SPEF),--spef $(CHECK_SPEF)) \
                --work $(OWN_CHECKS_DIR)/layout_checks

.PHONY: scan_shift reset_x layout_checks own_checks
scan_shift:
	$(SCAN_SHIFT)

reset_x:
	$(RESET_X)

layout_checks:
	$(LAYOUT_CHECKS)

# Every check runs, and any failure fails the target
own_checks:
	status=0; \
	$(SCAN_SHIFT) || status=1; \
	$(RESET_X) || status=1; \
	$(LAYOUT_CHECKS) || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# Bad inputs, each of which must fail its check
# -----------------------------------------------------------------------------
CASES_DIR = $(OWN_CHECKS_DIR)/cases

.PHONY: scan_shift_case reset_x_case layout_checks_case own_checks_cases

# Chain 0 with the scan inputs of positions 3 and 7 exchanged: positions 3 to
# 6 close into a loop and the chain shows four flops fewer
scan_shift_case:
	mkdir -p $(CASES_DIR)
	$(PYTHON) tests/cases/netlist_fault.py $(CHECK_NETLIST) $(CASES_DIR)/swapped_links.v \
	  swap-links --chains $(CHECK_CHAINS) --chain 0 --positions 3 7
	SIMULATOR=$(abspath $(SIMULATOR)) \
	  bash signoff/scan_shift.sh $(CASES_DIR)/swapped_links.v $(CHECK_CHAINS) $(CASES_DIR)/scan_shift \
	  > $(CASES_DIR)/scan_shift.out; \
	  status=$$?; grep -v "  PASS$$" $(CASES_DIR)/scan_shift.out | grep -v "^POSITION"; \
	  [ $$status -ne 0 ] && grep -q "^chain 0 .* FAIL" $(CASES_DIR)/scan_shift.out

# The register behind host_out_last loads its own output, so it never leaves
# its unknown start value
reset_x_case:
	mkdir -p $(CASES_DIR)
	$(PYTHON) tests/cases/netlist_fault.py $(CHECK_NETLIST) $(CASES_DIR)/lost_reset.v \
	  drop-reset --port host_out_last
	SIMULATOR=$(abspath $(SIMULATOR)) \
	  bash signoff/reset_x.sh $(CASES_DIR)/lost_reset.v $(CASES_DIR)/reset_x > $(CASES_DIR)/reset_x.out; \
	  status=$$?; grep -E "^(FIGURE|reset_x|FAIL)" $(CASES_DIR)/reset_x.out; \
	  [ $$status -ne 0 ] && grep -q "^UNKNOWN  host_out_last" $(CASES_DIR)/reset_x.out

layout_checks_case:
	mkdir -p $(CASES_DIR)
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) signoff/layout_checks.py \
	  --def tests/cases/layout_checks_bad.def \
	  --floorplan-def tests/cases/layout_checks_bad.def \
	  --sdc tests/cases/layout_checks_bad.sdc \
	  --work $(CASES_DIR)/layout_checks > $(CASES_DIR)/layout_checks.out; \
	  status=$$?; cat $(CASES_DIR)/layout_checks.out; [ $$status -ne 0 ] && \
	  for check in slvt outline utilisation keep_out_cells keep_out_wires "clock core_clk"; do \
	    grep -q "^FAIL  $$check " $(CASES_DIR)/layout_checks.out || exit 1; \
	  done

own_checks_cases: scan_shift_case reset_x_case layout_checks_case
