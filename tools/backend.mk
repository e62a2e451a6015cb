# -----------------------------------------------------------------------------
# backend.mk : clock tree, routing, finishing and final files
# -----------------------------------------------------------------------------
# Included by the top Makefile after flow.mk, whose LAYOUT call it shares.
# Each stage leaves its database in RESULTS, and the open flow's Makefile
# reruns a stage only when the database before it is newer.

FINAL_DIR = $(BUILD_DIR)/final

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
.PHONY: cts
cts: place
	$(LAYOUT) cts
	$(LAYOUT) 4_cts.odb.def

# -----------------------------------------------------------------------------
# Global and detailed routing
# -----------------------------------------------------------------------------
.PHONY: grt route
grt: cts
	$(LAYOUT) grt
	$(LAYOUT) 5_1_grt.odb.def

route: grt
	$(LAYOUT) route

# Detailed routing saves the full route as 5_2_route_full.odb and repairs
# timing on it (tools/route_repair.tcl). This reruns that repair alone, and
# the stages after it.
.PHONY: route_repair
route_repair:
	rm -f $(RESULTS)/5_3_* $(RESULTS)/5_route.* $(RESULTS)/6_*
	$(LAYOUT) RUN_SCRIPT=$(abspath tools/route_repair.tcl) RUN_LOG_NAME_STEM=5_2_route_repair run
	$(LAYOUT) route

# -----------------------------------------------------------------------------
# Fill, final report and GDS merge
# -----------------------------------------------------------------------------
.PHONY: finish
finish: route
	$(LAYOUT) finish

# -----------------------------------------------------------------------------
# Final files for sign-off
# -----------------------------------------------------------------------------
# The final report writes the DEF before it extracts parasitics
.PHONY: final
final: finish
	mkdir -p $(FINAL_DIR)
	cp $(RESULTS)/6_final.def $(FINAL_DIR)/balkhash_fle.def
	cp $(RESULTS)/6_final.gds $(FINAL_DIR)/balkhash_fle.gds
	cp $(RESULTS)/6_final.odb $(FINAL_DIR)/balkhash_fle.odb
