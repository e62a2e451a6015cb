# -----------------------------------------------------------------------------
# flow.mk : synthesis, floorplan and placement targets
# -----------------------------------------------------------------------------
# Included by the top Makefile from the project root.

BUILD      ?= build/balkhash_fle
NUM_CORES  ?= 4
FLOW_HOME  ?= /opt/orfs/flow

GATESYN    ?= gatesyn
LAYPNR     ?= /usr/local/bin/laypnr
PYTHON     ?= python3

BUILD_DIR   = $(abspath $(BUILD))
SYNTH_DIR   = $(BUILD_DIR)/synth
RESULTS     = $(BUILD_DIR)/results/asap7/balkhash_fle/base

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

# -----------------------------------------------------------------------------
# Floorplan and scan check
# -----------------------------------------------------------------------------
.PHONY: check_floorplan
check_floorplan:
	$(PYTHON) flow/check_floorplan.py \
	  --floorplan-def $(RESULTS)/2_floorplan.odb.def \
	  --placed-def $(RESULTS)/3_place.odb.def \
	  --config flow/config.mk \
	  --lef-dir $(FLOW_HOME)/platforms/asap7/lef

# -----------------------------------------------------------------------------
# Equivalence of the synthesized netlist and the RTL
# -----------------------------------------------------------------------------
# The checker refuses inputs behind a symbolic link or in its own folder, so
# it runs in the real build folder with its inputs one folder below. Some RTL
# reads can pass the end of an array, which is x in the reference, so an x
# there may take any value. With two clocks, glitches on clocks and resets
# are not judged (control_rule off).
LIB_DIR   = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_LIBS   = $(foreach vt,R L SL,$(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
                                $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
                                $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
                                $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
                                $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib) \
            $(foreach name,fakeram7_256x256 fakeram_256x128 fakeregfile_64x64,$(LIB_DIR)/$(name).lib)
EQ_DIR    = $(BUILD_DIR)/eqcheck_synth
comma     = ,

.PHONY: eqcheck_synth
eqcheck_synth: $(SYNTH_NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top balkhash_fle $(addprefix --lib ,$(EQ_LIBS)) \
	  -o $(EQ_DIR)/in/ref.v --findings $(EQ_DIR)/in/ref.findings $(SYNTH_SOURCES) > $(EQ_DIR)/ref.log 2>&1
	cp $(SYNTH_NETLIST) $(EQ_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	( echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'balkhash_fle'"; \
	  echo "verilog_design2_top: 'balkhash_fle'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQ_LIBS),'$(lib)'))]"; \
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

# The deliberately bad floorplan and settings must fail the check
.PHONY: check_floorplan_case
check_floorplan_case:
	! $(PYTHON) flow/check_floorplan.py \
	  --floorplan-def tests/cases/floorplan_bad.def \
	  --placed-def tests/cases/floorplan_bad.def \
	  --config tests/cases/floorplan_bad.mk \
	  --lef-dir $(FLOW_HOME)/platforms/asap7/lef
