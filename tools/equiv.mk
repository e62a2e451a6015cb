# -----------------------------------------------------------------------------
# equiv.mk : eqcheck of the routed netlists against the RTL
# -----------------------------------------------------------------------------
# Included by the top Makefile after flow.mk, backend.mk and eco.mk.

# -----------------------------------------------------------------------------
# Routed netlist of a revision
# -----------------------------------------------------------------------------
# The job has the form of equiv_place, on the netlist that laypnr writes from
# final/balkhash_fle.odb without the taps, fillers and decaps. A revision's
# final database comes from the base's by the layout edit, so its synthesis
# stages serve as hints only. Only the checker's own exit 0 passes.
EQ_FINAL_DIR     = $(BUILD_DIR)/eqcheck_final
EQ_FINAL_DB     ?= $(FINAL_DIR)/balkhash_fle.odb
EQ_FINAL_STAGES ?= $(SYNTH_DIR)/stages
EQ_FINAL_BUDGET ?= 3600
EQ_FINAL_RSS_GB ?= 13

.PHONY: equiv_final $(addprefix equiv_final_,$(REVISIONS))
equiv_final:
	test -f $(EQ_FINAL_DB)
	test -d $(EQ_FINAL_STAGES)
	rm -rf $(EQ_FINAL_DIR)
	mkdir -p $(EQ_FINAL_DIR)/in
	NETLIST_DB=$(EQ_FINAL_DB) NETLIST_OUT=$(EQ_FINAL_DIR)/final.v \
	  $(LAYPNR) -no_init -exit tools/final_netlist.tcl > $(EQ_FINAL_DIR)/write_netlist.log 2>&1
	perl -0pe 's/,\s*scan_out(?=[,)])//; s/^ output( \[\d+:\d+\])? scan_out;/ wire$$1 scan_out;/m' \
	  $(EQ_FINAL_DIR)/final.v > $(EQ_FINAL_DIR)/in/net.v
	grep -q "^ wire .*scan_out;" $(EQ_FINAL_DIR)/in/net.v
	$(GATESYN) ref --top balkhash_fle $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	  -o $(EQ_FINAL_DIR)/in/ref.v --findings $(EQ_FINAL_DIR)/in/ref.findings $(SYNTH_SOURCES) \
	  > $(EQ_FINAL_DIR)/ref.log 2>&1
	cp -r $(EQ_FINAL_STAGES) $(EQ_FINAL_DIR)/in/stages
	( echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'balkhash_fle'"; \
	  echo "verilog_design2_top: 'balkhash_fle'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk', 'ref_clk']"; \
	  echo "constants: {scan_en: 0, scan_mode: 0}"; \
	  echo "control_rule: off"; \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: $(EQ_FINAL_BUDGET)"; \
	  echo "budget_rss_gb: $(EQ_FINAL_RSS_GB)"; \
	  echo "threads: $(NUM_CORES)"; \
	  echo "report_json: report.json" ) > $(EQ_FINAL_DIR)/job.yaml
	cd $$(realpath $(EQ_FINAL_DIR)) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; grep "Verdict" eqcheck.log; echo "eqcheck exit $$status"; exit $$status

# make equiv_final_eco1 takes the patched copy that make eco1 writes
$(addprefix equiv_final_,$(REVISIONS)): equiv_final_%: %
	$(MAKE) --no-print-directory equiv_final BUILD=build/$* RTL_FILES="$(call REVISION_RTL,$*)"
