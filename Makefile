# -----------------------------------------------------------------------------
# Makefile : build, test and sign-off of balkhash_fle
# -----------------------------------------------------------------------------
SHELL  := /bin/bash
TOP     = balkhash_fle
CONFIG  = signoff/$(TOP).toml

.DEFAULT_GOAL := test

include tools/flow.mk
include tools/backend.mk
include tools/views.mk
include tools/checks.mk

# -----------------------------------------------------------------------------
# Function
# -----------------------------------------------------------------------------
.PHONY: test bench lint model
test: bench

bench:
	bash tb/run.sh build/bench

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module $(TOP) \
	  $(RTL_FILES) model/fakeram7_256x256.sv model/fakeram_256x128.sv \
	  model/fakeregfile_64x64.sv model/icg_cell.sv

# Chain queue of the command port, from reset to the depth in the task
.PHONY: formal_chain formal_chain_prove formal_chain_cover
formal_chain:
	bash tests/formal/run.sh $(abspath build/formal) bmc

formal_chain_prove:
	bash tests/formal/run.sh $(abspath build/formal) prove

formal_chain_cover:
	bash tests/formal/run.sh $(abspath build/formal) cover

# Mutant 11 against rtl/ at the ports after reset, by the equivalence checker
.PHONY: equiv_mutant11
equiv_mutant11:
	bash tools/equiv_mutant.sh $(abspath build/equiv_mutant11) balkhash_fle.sv 522 \
	  'chain_valid & chain_ready' "chain_valid & 1'b1"

# Mutant 0 against rtl/ at the ports after reset, by the equivalence checker
.PHONY: equiv_mutant0
equiv_mutant0:
	bash tools/equiv_mutant.sh $(abspath build/equiv_mutant0) fle_coalesce.sv 677 \
	  '.enable      (slot_write |' '.enable      ((slot == 2) | slot_write |' 1800 2

# The protocol models run outside CI
model:
	bash model/murphi/run.sh build/model

# -----------------------------------------------------------------------------
# Revisions eco1 and eco2
# -----------------------------------------------------------------------------
# A revision is a copy of rtl/, tb/ and model/ under build/, with the patches
# of its folder in eco/ applied, and a design description that names the copy.
# The base sources are never patched. A copy with the bench patch alone runs
# the revision's bench on the base RTL. A new copy leaves the revision's
# synthesis and layout in place.
#
# REVISIONS holds the revisions whose layout script exists, and only these
# go to the layout, make signoff, the edit and DRC reports and the views.
# PATCH_REVISIONS holds a revision that has its patches but no layout yet.
REVISIONS       = eco1 eco2
PATCH_REVISIONS =
ALL_REVISIONS   = $(REVISIONS) $(PATCH_REVISIONS)

define revision_copy
	rm -rf $(2)/rtl $(2)/tb $(2)/model $(2)/design.json
	mkdir -p $(2)
	cp -r rtl tb model $(2)/
	for patch in $(3); do patch -p1 -s -d $(2) < $$patch || exit 1; done
	sed -e 's#"\(rtl\|tb\|model\)/#"$(2)/\1/#' -e 's#"tb"#"$(2)/tb"#' design.json > $(2)/design.json
endef

.PHONY: $(ALL_REVISIONS) $(addsuffix _bench,$(ALL_REVISIONS)) $(addsuffix _bench_base,$(ALL_REVISIONS))

$(ALL_REVISIONS):
	$(call revision_copy,$@,build/$@,eco/$@/rtl.patch eco/$@/bench.patch $(wildcard eco/$@/model.patch))

# The protocol models that a revision's model patch changes, run on its copy:
# make eco1_model
MODELS_eco1 = window
MODELS_eco2 = pipeline

.PHONY: $(addsuffix _model,$(ALL_REVISIONS))
$(addsuffix _model,$(ALL_REVISIONS)): %_model: %
	MODELS="$(MODELS_$*)" bash build/$*/model/murphi/run.sh $(abspath build/$*/model_run)

$(addsuffix _bench,$(ALL_REVISIONS)): %_bench: %
	bash build/$*/tb/run.sh $(abspath build/$*/bench)

$(addsuffix _bench_base,$(ALL_REVISIONS)): %_bench_base:
	$(call revision_copy,$*,build/$*_base,eco/$*/bench.patch)
	bash build/$*_base/tb/run.sh $(abspath build/$*_base/bench)

# Deliberate faults in the RTL of a revision, each of which a run of its bench
# must catch
ECO_CASES = eco1_threshold_above eco2_clear_only

eco1_threshold_above_RUN = test=coalesce
eco2_clear_only_RUN      = test=sweeps

.PHONY: eco_cases $(addprefix case_,$(ECO_CASES))
eco_cases: $(addprefix case_,$(ECO_CASES))

$(addprefix case_,$(ECO_CASES)): case_%:
	$(call revision_copy,$*,build/cases/$*,$(foreach part,rtl bench,eco/$(firstword $(subst _, ,$*))/$(part).patch) tests/cases/eco/$*.patch)
	bash build/cases/$*/tb/run.sh $(abspath build/cases/$*/bench) | tee build/cases/$*/runs.txt; \
	if grep -q '^FAIL  $($*_RUN) ' build/cases/$*/runs.txt; then \
	  echo "PASS  $*: $($*_RUN) fails"; \
	else \
	  echo "FAIL  $*: $($*_RUN) passes"; exit 1; \
	fi

# Synthesis and layout of a revision, make eco2_layout
include tools/eco.mk

# Synthesis alone of a revision without layout, make REVISION_synth
.PHONY: $(addsuffix _synth,$(PATCH_REVISIONS))
$(addsuffix _synth,$(PATCH_REVISIONS)): %_synth: %
	$(MAKE) --no-print-directory synth BUILD=build/$* RTL_FILES="$(call REVISION_RTL,$*)"

# Equivalence of a routed netlist and its RTL, make equiv_final_eco1
include tools/equiv.mk

# -----------------------------------------------------------------------------
# Surviving mutants shown invisible
# -----------------------------------------------------------------------------
# Mutant 14 of the sign-off draw on a miter of the released synchroniser and
# epoch counter and a copy with the one change. Mutant 0 on the released
# coalescing unit beside the mutant's hold mask of slot 2, by reachability
# with the register files' read data free, once the lines that read the
# masks have been found to be the three that the proof covers. The miter of
# the two whole coalescing units (make mutant_proof_hold_gate) ended without
# an answer at its 25-minute limit on commit 188911e, so it fails.
MUTANT_PROOFS = hold_gate_invariant tick_sync

.PHONY: mutant_proofs $(addprefix mutant_proof_,$(MUTANT_PROOFS) hold_gate)
mutant_proofs: $(addprefix mutant_proof_,$(MUTANT_PROOFS))

$(addprefix mutant_proof_,$(MUTANT_PROOFS) hold_gate): mutant_proof_%:
	$(PYTHON) tests/formal/mutant_miter.py $* --out build/formal/$*

# Survivors 1 and 3 of the sign-off draw: the cycles, over every bench run,
# in which each mutated expression would differ from the RTL, beside a
# companion condition that the bench reaches (counts only; not in make test)
.PHONY: mutant_reach
mutant_reach:
	$(PYTHON) tests/formal/mutant_reach.py build/mutant_reach

# Mutant 0's proof must fail on a unit that reads a slot's mask in a fourth
# place, and on one whose slots turn invalid as their check starts, so that
# the requeue register may load the mask of an empty slot
MUTANT_CASES = build/cases/mutant_proof
.PHONY: mutant_proof_cases
mutant_proof_cases:
	rm -rf $(MUTANT_CASES)
	mkdir -p $(MUTANT_CASES)
	sed '$$i\  assign hold_seen = slot_hold[2];' rtl/fle_coalesce.sv > $(MUTANT_CASES)/extra_read.sv
	sed 's/else if (check_complete & (retire_ptr_q == CHECK_PTR_W.(slot)))/else if (c1_valid_q \& (retire_ptr_q == CHECK_PTR_W'\''(slot)))/' \
	  rtl/fle_coalesce.sv > $(MUTANT_CASES)/early_clear.sv
	[ $$(diff rtl/fle_coalesce.sv $(MUTANT_CASES)/extra_read.sv | grep -c '^>') -eq 1 ]
	[ $$(diff rtl/fle_coalesce.sv $(MUTANT_CASES)/early_clear.sv | grep -c '^>') -eq 1 ]
	$(PYTHON) tests/formal/mutant_miter.py hold_gate_invariant --source $(MUTANT_CASES)/extra_read.sv \
	  --out $(MUTANT_CASES)/extra_read > $(MUTANT_CASES)/extra_read.out 2>&1; \
	  status=$$?; cat $(MUTANT_CASES)/extra_read.out; \
	  [ $$status -ne 0 ] && grep -q "are not the ones that the proof reads" $(MUTANT_CASES)/extra_read.out
	$(PYTHON) tests/formal/mutant_miter.py hold_gate_invariant --source $(MUTANT_CASES)/early_clear.sv \
	  --out $(MUTANT_CASES)/early_clear > $(MUTANT_CASES)/early_clear.out 2>&1; \
	  status=$$?; tail -4 $(MUTANT_CASES)/early_clear.out; \
	  [ $$status -ne 0 ] && grep -q "DONE (FAIL" $(MUTANT_CASES)/early_clear.out

# Size and timing of a revision's layout edit, from its edit log, its timing
# report and its sign-off run's frozen figures: make eco1_report
ECO_REPORTS = build/$(1)/reports/asap7/balkhash_fle/base
ECO_REPORT  = $(PYTHON) flow/eco_report.py --revision $(1) \
              --edits $(call ECO_REPORTS,$(1))/eco_edits.txt \
              --timing $(call ECO_REPORTS,$(1))/eco_timing.rpt \
              --report build/signoff/$(TOP)-$(1)/report.json

.PHONY: $(addsuffix _report,$(REVISIONS)) eco_report_case
$(addsuffix _report,$(REVISIONS)): %_report:
	$(call ECO_REPORT,$*) --config signoff/revision_$*.toml | tee build/$*/eco_report.txt; \
	  exit $${PIPESTATUS[0]}

# The eco1 report against a limit of 10 added instances must fail
eco_report_case:
	mkdir -p build/cases
	sed 's/^max    = 150$$/max    = 10/' signoff/revision_eco1.toml > build/cases/revision_eco1_small.toml
	grep -q '^max    = 10$$' build/cases/revision_eco1_small.toml
	$(call ECO_REPORT,eco1) --config build/cases/revision_eco1_small.toml > build/cases/eco_report.out; \
	  status=$$?; cat build/cases/eco_report.out; \
	  [ $$status -ne 0 ] && grep -q '^added .* OVER$$' build/cases/eco_report.out

# Which of a revision's added and resized instances lie in the windows that
# its sign-off run's DRC deck checked: make eco1_drc_cover. DRC_RUNS adds the
# drc folders of runs with other draws (signoff run ... --only drc --seed N).
DRC_RUNS ?=

.PHONY: $(addsuffix _drc_cover,$(REVISIONS))
$(addsuffix _drc_cover,$(REVISIONS)): %_drc_cover:
	$(PYTHON) flow/drc_cover.py --drc build/signoff/$(TOP)-$*/drc $(DRC_RUNS) \
	  --edits $(call ECO_REPORTS,$*)/eco_edits.txt --def build/$*/final/balkhash_fle.def \
	  | tee build/$*/drc_cover.txt; exit $${PIPESTATUS[0]}

# How a revision's views differ from the base's, once both are built:
# make eco1_views_compare
.PHONY: $(addsuffix _views_compare,$(REVISIONS))
$(addsuffix _views_compare,$(REVISIONS)): %_views_compare:
	$(PYTHON) flow/compare_views.py --base build/$(TOP)/views --revision build/$*/views \
	  | tee build/$*/views/compare.txt; exit $${PIPESTATUS[0]}

# The comparison must fail on eco1's views with one table taken out of the
# SS model: make views_compare_case, once both sets of views are built
.PHONY: views_compare_case
views_compare_case:
	rm -rf build/cases/views_compare
	mkdir -p build/cases/views_compare
	cp build/eco1/views/balkhash_fle.lef build/eco1/views/balkhash_fle.v build/cases/views_compare/
	awk '!done && /^ *rise_transition\(/ {skip = 1} !skip {print} skip && /^ *}/ {skip = 0; done = 1}' \
	  build/eco1/views/balkhash_fle_ss.lib > build/cases/views_compare/balkhash_fle_ss.lib
	! cmp -s build/eco1/views/balkhash_fle_ss.lib build/cases/views_compare/balkhash_fle_ss.lib
	$(PYTHON) flow/compare_views.py --base build/$(TOP)/views --revision build/cases/views_compare \
	  --corners ss > build/cases/views_compare/compare.out; \
	  status=$$?; cat build/cases/views_compare/compare.out; \
	  [ $$status -ne 0 ] && grep -q "^FAIL  liberty ss: attributes or tables of pin" build/cases/views_compare/compare.out

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------
# The base and the revisions of REVISIONS to GDS, then for each in turn, the
# revisions first: every check of the sign-off command, the project's own scripts, the
# edit report of a revision and the hand-off views, which run even when the
# command fails; last, how each revision's views differ from the base's.
# SIGNOFF_FLAGS=--record writes each revision's rows of runs/signoff.csv, and
# SIGNOFF_FLAGS=--release adds the release bars. SIGNOFF_JOBS threads a run.
# SIGNOFF_PARALLEL runs that many revisions side by side: a run's own process
# holds about 10 GB, and two runs at 7 threads reached 45 GB together.
SIGNOFF_VARIANTS  = $(REVISIONS) base
SIGNOFF_FLAGS    ?=
SIGNOFF_JOBS     ?= $(NUM_CORES)
SIGNOFF_PARALLEL ?= 1

.PHONY: signoff signoff-function early ci $(addprefix signoff_,$(SIGNOFF_VARIANTS))

signoff: final $(addsuffix _layout,$(REVISIONS))
	status=0; \
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_PARALLEL) --output-sync=target \
	  $(addprefix signoff_,$(SIGNOFF_VARIANTS)) || status=1; \
	$(MAKE) --no-print-directory -k $(addsuffix _views_compare,$(REVISIONS)) || status=1; \
	exit $$status

# One revision, once its layout is built: make signoff_eco1
variant_build = $(if $(filter base,$(1)),build/$(TOP),build/$(1))

$(addprefix signoff_,$(SIGNOFF_VARIANTS)): signoff_%:
	status=0; \
	signoff run $(CONFIG) -D variant=$* -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory $(if $(filter base,$*),own_checks,$*_own_checks) || status=1; \
	$(if $(filter base,$*),,$(MAKE) --no-print-directory $*_report || status=1;) \
	$(if $(filter base,$*),,$(MAKE) --no-print-directory $*_drc_cover || status=1;) \
	$(MAKE) --no-print-directory views BUILD=$(call variant_build,$*) || status=1; \
	exit $$status

signoff-function:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/function

early: place
	signoff run $(CONFIG) --early $(RESULTS)/3_place.odb.def

ci:
	bash flow/ci.sh

.PHONY: clean
clean:
	rm -rf build/$(TOP) build/bench build/model build/signoff

# -----------------------------------------------------------------------------
# Pictures
# -----------------------------------------------------------------------------
PICTURE_DEF        ?= $(RESULTS)/3_place.odb.def
PICTURE            ?= $(BUILD)/layout.png
PICTURE_RESOLUTION ?= 0.25
PICTURE_WIDTH      ?=

# PICTURE_WIDTH=480 PICTURE_RESOLUTION=0.5 gives the README's picture
.PHONY: picture
picture:
	QT_QPA_PLATFORM=offscreen DEF=$(abspath $(PICTURE_DEF)) PNG=$(abspath $(PICTURE)) \
	  RESOLUTION=$(PICTURE_RESOLUTION) FLOW_HOME=$(FLOW_HOME) openroad -no_init -exit flow/scripts/picture.tcl
	$(if $(PICTURE_WIDTH),convert $(PICTURE) -resize $(PICTURE_WIDTH)x -colors 128 $(PICTURE))

# -----------------------------------------------------------------------------
# Power density map, which places the keep-out
# -----------------------------------------------------------------------------
MAP_DEF ?= $(RESULTS)/3_place.odb.def
MAP_DIR  = $(BUILD)/power_map
LEF_DIR  = $(FLOW_HOME)/platforms/asap7/lef

.PHONY: power_map
power_map:
	mkdir -p $(MAP_DIR)
	DEF=$(abspath $(MAP_DEF)) SDC=$(abspath flow/constraints/func.sdc) FLOW_HOME=$(FLOW_HOME) \
	  POWER_REPORT=$(abspath $(MAP_DIR))/instances.txt \
	  openroad -no_init -exit flow/scripts/power_report.tcl > $(MAP_DIR)/power.log 2>&1
	$(PYTHON) flow/power_map.py --def $(MAP_DEF) --power $(MAP_DIR)/instances.txt \
	  --lef $(foreach flavour,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	        $(foreach macro,fakeram7_256x256 fakeram_256x128 fakeregfile_64x64,$(LEF_DIR)/$(macro).lef) \
	  --macro-mw fakeram7_256x256=6 fakeram_256x128=4 fakeregfile_64x64=2 \
	  --pgm $(MAP_DIR)/map.pgm | tee $(MAP_DIR)/summary.txt
