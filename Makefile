# -----------------------------------------------------------------------------
# Makefile : build, test and sign-off of balkhash_fle
# -----------------------------------------------------------------------------
SHELL  := /bin/bash
TOP     = balkhash_fle
CONFIG  = signoff/$(TOP).toml

.DEFAULT_GOAL := test

include tools/flow.mk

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
# Sign-off
# -----------------------------------------------------------------------------
.PHONY: signoff-function early ci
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
PICTURE_DEF ?= $(RESULTS)/3_place.odb.def
PICTURE     ?= $(BUILD)/layout.png

.PHONY: picture
picture:
	QT_QPA_PLATFORM=offscreen DEF=$(abspath $(PICTURE_DEF)) PNG=$(abspath $(PICTURE)) \
	  RESOLUTION=0.25 FLOW_HOME=$(FLOW_HOME) openroad -no_init -exit flow/scripts/picture.tcl
