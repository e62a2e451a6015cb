# -----------------------------------------------------------------------------
# views.mk : hand-off views of a routed revision
# -----------------------------------------------------------------------------
# Included by the top Makefile after backend.mk. BUILD names the revision
# (build/balkhash_fle, later build/eco1 and build/eco2), whose final folder
# must hold the routed database and GDS. Nothing earlier is rebuilt.

VIEWS_DIR     = $(BUILD_DIR)/views
VIEWS_DB      = $(FINAL_DIR)/balkhash_fle.odb
VIEWS_CORNERS = ss tt ff
VIEWS_MODES   = func shift
VIEWS_OUTPUT  = cmd_valid
VIEWS_INPUT   = cmd_ready
VIEWS_RULES   = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# Each corner's cell libraries, macros last. The macros have typical views
# only, which serve at every corner.
views_libs = $(foreach vt,R L SL,$(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
                                 $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
                                 $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
                                 $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
                                 $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib) \
             $(foreach name,fakeram7_256x256 fakeram_256x128 fakeregfile_64x64,$(LIB_DIR)/$(name).lib)
VIEWS_LIBS_ss = $(call views_libs,SS)
VIEWS_LIBS_tt = $(call views_libs,TT)
VIEWS_LIBS_ff = $(call views_libs,FF)

VIEWS_FILES = $(VIEWS_DIR)/balkhash_fle.gds \
              $(VIEWS_DIR)/balkhash_fle.lef \
              $(VIEWS_DIR)/balkhash_fle.v \
              $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/balkhash_fle_$(corner).spef \
                                                $(VIEWS_DIR)/balkhash_fle_$(corner).lib) \
              $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/balkhash_fle_$(mode).sdc)

VIEWS_SESSION = VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) $(LAYPNR) -no_init -threads $(NUM_CORES) -exit

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
.PHONY: views views_check
views: $(VIEWS_FILES)
	$(MAKE) --no-print-directory views_check

$(VIEWS_DIR)/balkhash_fle.gds: $(FINAL_DIR)/balkhash_fle.gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# Abstract, netlist and every corner's parasitics come from one session
$(VIEWS_DIR)/balkhash_fle.lef $(VIEWS_DIR)/balkhash_fle.v $(VIEWS_CORNERS:%=$(VIEWS_DIR)/balkhash_fle_%.spef) &: \
    $(VIEWS_DB) flow/scripts/views_layout.tcl flow/scripts/final_pre.tcl
	mkdir -p $(VIEWS_DIR)
	VIEWS_RULES=$(VIEWS_RULES) VIEWS_CORNERS="$(VIEWS_CORNERS)" \
	  $(VIEWS_SESSION) flow/scripts/views_layout.tcl > $(VIEWS_DIR)/layout.log 2>&1 || \
	  (tail -20 $(VIEWS_DIR)/layout.log; exit 1)

# One session a corner, with only that corner's libraries
$(VIEWS_DIR)/balkhash_fle_%.lib: $(VIEWS_DIR)/balkhash_fle_%.spef flow/scripts/views_timing.tcl \
    flow/constraints/views.sdc flow/constraints/common.sdc
	VIEWS_CORNER=$* VIEWS_LIBS="$(VIEWS_LIBS_$*)" VIEWS_OUTPUT=$(VIEWS_OUTPUT) \
	  VIEWS_SDC=$(abspath flow/constraints/views.sdc) \
	  $(VIEWS_SESSION) flow/scripts/views_timing.tcl > $(VIEWS_DIR)/timing_$*.log 2>&1 || \
	  (tail -20 $(VIEWS_DIR)/timing_$*.log; exit 1)
	test -s $@

# One session a mode, at both sign-off corners
$(VIEWS_DIR)/balkhash_fle_%.sdc: flow/constraints/%.sdc flow/constraints/common.sdc flow/scripts/views_sdc.tcl \
    $(VIEWS_DIR)/balkhash_fle_ss.spef $(VIEWS_DIR)/balkhash_fle_ff.spef
	VIEWS_MODE=$* VIEWS_SDC=$(abspath flow/constraints/$*.sdc) \
	  VIEWS_SLOW_LIBS="$(VIEWS_LIBS_ss)" VIEWS_FAST_LIBS="$(VIEWS_LIBS_ff)" \
	  $(VIEWS_SESSION) flow/scripts/views_sdc.tcl > $(VIEWS_DIR)/sdc_$*.log 2>&1 || \
	  (tail -20 $(VIEWS_DIR)/sdc_$*.log; exit 1)
	test -s $@

# -----------------------------------------------------------------------------
# Checks of the views
# -----------------------------------------------------------------------------
VIEWS_CHECK = $(PYTHON) flow/check_views.py \
              --def $(FINAL_DIR)/balkhash_fle.def \
              --open-layers M1 M2 M3 M4 \
              --constant scan_en scan_mode \
              --output $(VIEWS_OUTPUT) \
              --input $(VIEWS_INPUT)

views_check:
	$(VIEWS_CHECK) --lef $(VIEWS_DIR)/balkhash_fle.lef --netlist $(VIEWS_DIR)/balkhash_fle.v \
	  $(foreach corner,$(VIEWS_CORNERS),--liberty $(corner)=$(VIEWS_DIR)/balkhash_fle_$(corner).lib) \
	  | tee $(VIEWS_DIR)/check.log; exit $${PIPESTATUS[0]}

# -----------------------------------------------------------------------------
# Bad views, each of which must fail its check
# -----------------------------------------------------------------------------
# The abstract loses the pin hit_valid and gains an M2 shape over the
# keep-out, the typical model loses the pin miss_valid, and the fast model is
# the slow one, as when several corners shared a session
VIEWS_CASES = $(VIEWS_DIR)/cases

.PHONY: views_check_case
views_check_case:
	mkdir -p $(VIEWS_CASES)
	sed -e '/^  PIN hit_valid$$/,/^  END hit_valid$$/d' \
	    -e '/^  OBS$$/a\    LAYER M2 ;\n      RECT 115 140 120 150 ;' \
	  $(VIEWS_DIR)/balkhash_fle.lef > $(VIEWS_CASES)/balkhash_fle.lef
	sed -e '/^    pin("miss_valid") {$$/,/^    }$$/d' \
	  $(VIEWS_DIR)/balkhash_fle_tt.lib > $(VIEWS_CASES)/balkhash_fle_tt.lib
	$(VIEWS_CHECK) --lef $(VIEWS_CASES)/balkhash_fle.lef --netlist $(VIEWS_DIR)/balkhash_fle.v \
	  --liberty ss=$(VIEWS_DIR)/balkhash_fle_ss.lib \
	  --liberty tt=$(VIEWS_CASES)/balkhash_fle_tt.lib \
	  --liberty ff=$(VIEWS_DIR)/balkhash_fle_ss.lib > $(VIEWS_CASES)/check.out; \
	  status=$$?; cat $(VIEWS_CASES)/check.out; [ $$status -ne 0 ] && \
	  for check in "lef pins" "lef keep-out open" "liberty tt ports" "clock-to-output late" "clock-to-output early"; do \
	    grep -q "^FAIL  $$check " $(VIEWS_CASES)/check.out || exit 1; \
	  done
