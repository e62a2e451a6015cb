# -----------------------------------------------------------------------------
# flow.mk : synthesis, floorplan and placement targets
# -----------------------------------------------------------------------------
# Included by the top Makefile from the project root.

BUILD      ?= build/balkhash_fle
NUM_CORES  ?= 8
FLOW_HOME  ?= /opt/orfs/flow

GATESYN    ?= gatesyn
LAYPNR     ?= /usr/local/bin/laypnr
PYTHON     ?= python3

BUILD_DIR   = $(abspath $(BUILD))
SYNTH_DIR   = $(BUILD_DIR)/synth
RESULTS     = $(BUILD_DIR)/results/asap7/balkhash_fle/base

# Slow corner libraries, macros last
LIB_DIR     = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS   = $(foreach vt,R L SL,$(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
                                  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
                                  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
                                  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
                                  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib) \
              $(foreach name,fakeram7_256x256 fakeram_256x128 fakeregfile_64x64,$(LIB_DIR)/$(name).lib)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
# SYNTH_EXTRA adds sources, for a unit that is not in rtl/ yet, and
# SYNTH_PARAMS overrides top parameters (WINDOW=32) for sizing trials
RTL_FILES      = rtl/fle_pkg.sv $(filter-out rtl/fle_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SYNTH_SOURCES  = $(RTL_FILES) $(SYNTH_EXTRA)
SYNTH_NETLIST  = $(SYNTH_DIR)/balkhash_fle.v
SYNTH_SDC      = $(SYNTH_DIR)/balkhash_fle.sdc
CONSTRAINTS    = $(wildcard flow/constraints/*.sdc)

.PHONY: synth
synth: $(SYNTH_NETLIST) $(SYNTH_SDC)

$(SYNTH_NETLIST): $(SYNTH_SOURCES) $(CONSTRAINTS) tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	SYNTH_RTL="$(SYNTH_SOURCES)" \
	SYNTH_PARAMS="$(SYNTH_PARAMS)" \
	SYNTH_SDC=flow/constraints/flow.sdc \
	SYNTH_OUT=$(SYNTH_DIR) \
	NUM_CORES=$(NUM_CORES) \
	FLOW_HOME=$(FLOW_HOME) \
	$(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E "FLOW-04[0-6]|OUT-012" $(SYNTH_DIR)/synth.log || true

# The layout reads the constraints in place, so the copy only points there
$(SYNTH_SDC): $(CONSTRAINTS)
	mkdir -p $(SYNTH_DIR)
	echo "source $(abspath flow/constraints/flow.sdc)" > $@

# -----------------------------------------------------------------------------
# Layout through detailed placement
# -----------------------------------------------------------------------------
# The open flow's Makefile runs every layout step in laypnr. Its own
# synthesis is bypassed: the netlist is copied in and make is told (-o) never
# to rebuild it, and a new netlist clears the older stages.
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*

LAYOUT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(abspath flow/config.mk) \
         WORK_HOME=$(BUILD_DIR) \
         OPENROAD_EXE=$(LAYPNR) \
         SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) \
         NUM_CORES=$(NUM_CORES) \
         DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
         -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

$(RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST)
	mkdir -p $(RESULTS)
	rm -f $(RESULTS)/1_synth.* $(RESULTS)/2_* $(RESULTS)/3_*
	cp $< $@

$(RESULTS)/1_2_yosys.sdc: $(SYNTH_SDC)
	mkdir -p $(RESULTS)
	cp $< $@

.PHONY: floorplan place
floorplan: $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc
	$(LAYOUT) floorplan
	$(LAYOUT) 2_floorplan.odb.def

place: floorplan
	$(LAYOUT) place
	$(LAYOUT) 3_3_place_gp.odb.def 3_place.odb.def

# Global placement with the scan chains stitched, the last stage that CI runs
.PHONY: place_gp
place_gp: floorplan
	$(LAYOUT) 3_3_place_gp
	$(LAYOUT) 3_3_place_gp.odb.def
	cp $(RESULTS)/3_3_place_gp.odb.def $(BUILD_DIR)/gp.def

# -----------------------------------------------------------------------------
# Checks of the global placement
# -----------------------------------------------------------------------------
# Each check prints a PASS or FAIL line, and any FAIL gives a non-zero exit
GP_DB         = $(RESULTS)/3_3_place_gp.odb
MODE_SDC      = flow/constraints/func.sdc flow/constraints/shift.sdc
CHECKS_DIR    = $(BUILD_DIR)/flow_checks

# The least hold and setup uncertainty of every clock, in ps (specification,
# section 10)
CHECK_UNCERTAINTY = 8 35

FLOW_CHECKS = CHECK_DB=$(GP_DB) CHECK_LIBS="$(SLOW_LIBS)" \
              CHECK_UNCERTAINTY="$(CHECK_UNCERTAINTY)" \
              $(LAYPNR) -no_init -exit flow/scripts/flow_checks.tcl

.PHONY: flow_checks flow_checks_case
flow_checks: place_gp
	mkdir -p $(CHECKS_DIR)
	CHECK_SDC="$(MODE_SDC)" $(FLOW_CHECKS) > $(CHECKS_DIR)/flow_checks.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL)  |^flow checks" $(CHECKS_DIR)/flow_checks.log; exit $$status

# A mode whose constraints name a missing register, and one whose macro clock
# pins have a hold uncertainty alone, must each fail their check
flow_checks_case: place_gp
	mkdir -p $(CHECKS_DIR)
	CHECK_SDC="tests/cases/flow_checks_bad.sdc tests/cases/uncertainty_bad.sdc" $(FLOW_CHECKS) \
	  > $(CHECKS_DIR)/flow_checks_case.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL)  |^flow checks" $(CHECKS_DIR)/flow_checks_case.log; \
	  grep -q "^FAIL  constraints flow_checks_bad" $(CHECKS_DIR)/flow_checks_case.log && \
	  grep -q "^PASS  uncertainty flow_checks_bad" $(CHECKS_DIR)/flow_checks_case.log && \
	  grep -q "^FAIL  uncertainty uncertainty_bad: 16 faults" $(CHECKS_DIR)/flow_checks_case.log && \
	  grep -q "^PASS  constraints uncertainty_bad" $(CHECKS_DIR)/flow_checks_case.log && [ $$status -ne 0 ]

# -----------------------------------------------------------------------------
# Floorplan and scan check
# -----------------------------------------------------------------------------
.PHONY: check_floorplan
# PLACED_DEF=$(BUILD_DIR)/gp.def checks the layout after global placement
PLACED_DEF ?= $(RESULTS)/3_place.odb.def

check_floorplan:
	$(PYTHON) flow/check_floorplan.py \
	  --floorplan-def $(RESULTS)/2_floorplan.odb.def \
	  --placed-def $(PLACED_DEF) \
	  --config flow/config.mk \
	  --lef-dir $(FLOW_HOME)/platforms/asap7/lef

# -----------------------------------------------------------------------------
# Equivalence of the synthesized netlist and the RTL
# -----------------------------------------------------------------------------
# The checker refuses inputs behind a symbolic link or in its own folder, so
# it runs in the real build folder with its inputs one folder below. Reads of
# arrays whose size is not a power of two are x in the reference, so an x
# there may take any value. With two clocks, glitches on clocks and resets
# are not judged (control_rule off).
EQ_DIR    = $(BUILD_DIR)/eqcheck_synth
comma     = ,

.PHONY: equiv_synth
equiv_synth: $(SYNTH_NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top balkhash_fle $(addprefix --lib ,$(SLOW_LIBS)) \
	  -o $(EQ_DIR)/in/ref.v --findings $(EQ_DIR)/in/ref.findings $(SYNTH_SOURCES) > $(EQ_DIR)/ref.log 2>&1
	cp $(SYNTH_NETLIST) $(EQ_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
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
	  echo "control_rule: off"; \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: 1800"; \
	  echo "threads: $(NUM_CORES)"; \
	  echo "report_json: report.json" ) > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; grep "Verdict" eqcheck.log; exit $$status

# -----------------------------------------------------------------------------
# Equivalence of the global-placement netlist and the RTL
# -----------------------------------------------------------------------------
# The netlist holds the scan flops, the stitched chains and the repair
# buffers. Scan shift and the reset bypass are held off, and scan_out is taken
# off the reference and off a copy of the netlist, where it becomes a wire.
# Tap cells have no function and no Liberty view, so they are left out.
#
# golden_x stays dont_care because the reference marks each read of an array
# whose size is not a power of two (fle_inserter's contexts and kick arrays,
# fle_inflight's lock holders) as possibly x, even behind the RTL's index
# guards. With golden_x free the check ended without an answer (exit 2) once
# after 29 min and, with the guards, once after its 600 s budget.
EQ_PLACE_DIR = $(BUILD_DIR)/eqcheck_place

.PHONY: equiv_place
equiv_place: place_gp
	rm -rf $(EQ_PLACE_DIR)
	mkdir -p $(EQ_PLACE_DIR)/in
	( echo "read_db $(GP_DB)"; \
	  echo "write_verilog -remove_cells {TAPCELL*} $(EQ_PLACE_DIR)/gp.v" ) > $(EQ_PLACE_DIR)/write_netlist.tcl
	$(LAYPNR) -no_init -exit $(EQ_PLACE_DIR)/write_netlist.tcl > $(EQ_PLACE_DIR)/write_netlist.log 2>&1
	perl -0pe 's/,\s*scan_out(?=[,)])//; s/^ output( \[\d+:\d+\])? scan_out;/ wire$$1 scan_out;/m' \
	  $(EQ_PLACE_DIR)/gp.v > $(EQ_PLACE_DIR)/in/net.v
	grep -q "^ wire .*scan_out;" $(EQ_PLACE_DIR)/in/net.v
	$(GATESYN) ref --top balkhash_fle $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	  -o $(EQ_PLACE_DIR)/in/ref.v --findings $(EQ_PLACE_DIR)/in/ref.findings $(SYNTH_SOURCES) \
	  > $(EQ_PLACE_DIR)/ref.log 2>&1
	cp -r $(SYNTH_DIR)/stages $(EQ_PLACE_DIR)/in/stages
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
	  echo "budget_wall_s: 1800"; \
	  echo "threads: $(NUM_CORES)"; \
	  echo "report_json: report.json" ) > $(EQ_PLACE_DIR)/job.yaml
	cd $$(realpath $(EQ_PLACE_DIR)) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; grep "Verdict" eqcheck.log; exit $$status

# The deliberately bad floorplan and settings must fail the check
.PHONY: check_floorplan_case
check_floorplan_case:
	! $(PYTHON) flow/check_floorplan.py \
	  --floorplan-def tests/cases/floorplan_bad.def \
	  --placed-def tests/cases/floorplan_bad.def \
	  --config tests/cases/floorplan_bad.mk \
	  --lef-dir $(FLOW_HOME)/platforms/asap7/lef
