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
REVISIONS = eco1 eco2

define revision_copy
	rm -rf $(2)/rtl $(2)/tb $(2)/model $(2)/design.json
	mkdir -p $(2)
	cp -r rtl tb model $(2)/
	for patch in $(3); do patch -p1 -s -d $(2) < $$patch || exit 1; done
	sed -e 's#"\(rtl\|tb\|model\)/#"$(2)/\1/#' -e 's#"tb"#"$(2)/tb"#' design.json > $(2)/design.json
endef

.PHONY: $(REVISIONS) $(addsuffix _bench,$(REVISIONS)) $(addsuffix _bench_base,$(REVISIONS))

$(REVISIONS):
	$(call revision_copy,$@,build/$@,eco/$@/rtl.patch eco/$@/bench.patch)

$(addsuffix _bench,$(REVISIONS)): %_bench: %
	bash build/$*/tb/run.sh $(abspath build/$*/bench)

$(addsuffix _bench_base,$(REVISIONS)): %_bench_base:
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

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------
.PHONY: signoff signoff-function early ci

# The whole layout, every check of the sign-off command, then the project's
# own scripts, which run even when the command fails
# SIGNOFF_FLAGS=--record writes runs/signoff.csv from the run
SIGNOFF_FLAGS ?=

signoff: final
	status=0; \
	signoff run $(CONFIG) -j $(NUM_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory own_checks || status=1; \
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
