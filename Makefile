# ============================================================================
# Makefile : build targets of BUCKSAW-SRSE
# ============================================================================

SHELL := /bin/bash

BUILD          ?= build
LAYOUT_THREADS ?= 8

include tools/tools.mk

.PHONY: help flow
help:
	@echo "targets: model cases bench units flow synth-tile place-tile synth-top place-top check-tile check-top early-tile early-top signoff-function signoff-mutants ci"

flow: place-tile place-top

# ============================================================================
# srse_tile
# ============================================================================

TILE       := $(BUILD)/srse_tile
TILE_TOP   := srse_tile
TILE_RTL   ?= rtl/srse_pkg.sv rtl/srse_tile.sv
TILE_LIBS  ?= rtl
TILE_FLOW  := $(wildcard flow/lib/*.tcl) flow/srse_tile/setup.tcl
TILE_SDC   := constraints/srse_tile_func.sdc constraints/srse_tile_shift.sdc
TILE_VIEWS := $(TILE)/views/srse_tile.lef $(TILE)/views/srse_tile_ss.lib \
              $(TILE)/views/srse_tile_tt.lib $(TILE)/views/srse_tile_ff.lib

.PHONY: synth-tile place-tile lanes-tile
synth-tile: $(TILE)/1_synth.v $(TILE)/synth/srse_tile.v
place-tile: $(TILE)/synth/srse_tile.v $(TILE)/4_place.odb $(TILE_VIEWS) doc/images/srse_tile_placed.png

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

$(TILE)/synth.stamp: STAMP_FILES = $(TILE_RTL) $(wildcard $(addsuffix /*.sv,$(TILE_LIBS))) \
                                   $(TILE_SDC) tools/synth.tcl
$(TILE)/1_synth.v: $(TILE)/synth.stamp
	$(call synthesize,$(TILE_TOP),constraints/srse_tile_func.sdc,$(TILE_RTL),$(TILE_PARAMS),,,$(TILE_LIBS))
	@cmp -s $(@D)/synth.v $@ || cp $(@D)/synth.v $@
	@touch $@

$(TILE)/synth/srse_tile.v: $(TILE)/1_synth.v
	@mkdir -p $(@D)
	cp $< $@

# Cell counts for one lane and for two, in folders of their own.
lanes-tile:
	$(MAKE) $(TILE)/lanes1/1_synth.v TILE=$(TILE)/lanes1 TILE_PARAMS=LANES=1
	$(MAKE) $(TILE)/lanes2/1_synth.v TILE=$(TILE)/lanes2 TILE_PARAMS=LANES=2

$(TILE)/netlist.stamp: STAMP_FILES = $(TILE)/1_synth.v
$(TILE)/netlist.stamp: $(TILE)/1_synth.v

# ---------------------------------------------------------------------------
# Layout stages
# ---------------------------------------------------------------------------

$(TILE)/floorplan.stamp: STAMP_FILES = $(TILE_FLOW) $(TILE_SDC) flow/srse_tile/floorplan.tcl
$(TILE)/2_floorplan.odb: $(TILE)/netlist.stamp $(TILE)/floorplan.stamp
	$(call layout,flow/srse_tile/floorplan.tcl,$(TILE)/2_floorplan.log)

$(TILE)/pdn.stamp: STAMP_FILES = $(TILE_FLOW) flow/srse_tile/pdn.tcl
$(TILE)/3_pdn.odb: $(TILE)/2_floorplan.odb $(TILE)/pdn.stamp
	$(call layout,flow/srse_tile/pdn.tcl,$(TILE)/3_pdn.log)

$(TILE)/place.stamp: STAMP_FILES = $(TILE_FLOW) $(TILE_SDC) flow/srse_tile/place.tcl
$(TILE)/4_place.odb: $(TILE)/3_pdn.odb $(TILE)/place.stamp
	$(call layout,flow/srse_tile/place.tcl,$(TILE)/4_place.log)

# ---------------------------------------------------------------------------
# Views for the top
# ---------------------------------------------------------------------------

# Each Liberty view in a session of its own, the abstract with the slow one.
$(TILE)/views/srse_tile.lef $(TILE)/views/srse_tile_ss.lib &: $(TILE)/4_place.odb flow/srse_tile/views.tcl $(TILE_SDC)
	$(call layout,flow/srse_tile/views.tcl,$(TILE)/views_ss.log,VIEW_CORNER=SS)

$(TILE)/views/srse_tile_tt.lib: $(TILE)/4_place.odb flow/srse_tile/views.tcl $(TILE_SDC)
	$(call layout,flow/srse_tile/views.tcl,$(TILE)/views_tt.log,VIEW_CORNER=TT)

$(TILE)/views/srse_tile_ff.lib: $(TILE)/4_place.odb flow/srse_tile/views.tcl $(TILE_SDC)
	$(call layout,flow/srse_tile/views.tcl,$(TILE)/views_ff.log,VIEW_CORNER=FF)

# ---------------------------------------------------------------------------
# Checks and pictures
# ---------------------------------------------------------------------------

doc/images/srse_tile_placed.png: $(TILE)/4_place.odb flow/picture.tcl
	@mkdir -p $(@D)
	$(call picture,flow/picture.tcl,$(TILE)/picture.log,LEVEL=srse_tile DEF=$(TILE)/4_place.def IMAGE=$@)

# CHECK_DEF holds another layout to the same targets.
.PHONY: check-tile
check-tile: $(TILE)/4_place.odb
	LEVEL=srse_tile DEF=$(or $(CHECK_DEF),$(TILE)/4_place.def) \
	  $(LAYOUT_EXE) -no_splash -exit flow/check_floorplan.tcl

# ============================================================================
# srse_top
# ============================================================================

TOP       := $(BUILD)/srse_top
TOP_TOP   := srse_top
TOP_RTL   ?= rtl/srse_pkg.sv rtl/srse_top.sv
TOP_LIBS  ?= rtl
TOP_FLOW  := $(wildcard flow/lib/*.tcl) flow/srse_top/setup.tcl
TOP_SDC   := constraints/srse_top_func.sdc constraints/srse_top_shift.sdc

.PHONY: synth-top place-top check-top
synth-top: $(TOP)/1_synth.v $(TOP)/synth/srse_top.v
place-top: $(TOP)/synth/srse_top.v $(TOP)/4_place.odb doc/images/srse_top_placed.png

$(TOP)/synth.stamp: STAMP_FILES = $(TOP_RTL) $(wildcard $(addsuffix /*.sv,$(TOP_LIBS))) \
                                  $(TOP_SDC) tools/synth.tcl
$(TOP)/1_synth.v: $(TOP)/synth.stamp $(TILE)/views/srse_tile_ss.lib
	$(call synthesize,$(TOP_TOP),constraints/srse_top_func.sdc,$(TOP_RTL),,srse_tile,$(TILE)/views/srse_tile_ss.lib,$(TOP_LIBS))
	@cmp -s $(@D)/synth.v $@ || cp $(@D)/synth.v $@
	@touch $@

$(TOP)/synth/srse_top.v: $(TOP)/1_synth.v
	@mkdir -p $(@D)
	cp $< $@

$(TOP)/netlist.stamp: STAMP_FILES = $(TOP)/1_synth.v
$(TOP)/netlist.stamp: $(TOP)/1_synth.v

$(TOP)/floorplan.stamp: STAMP_FILES = $(TOP_FLOW) $(TOP_SDC) flow/srse_top/floorplan.tcl $(TILE_VIEWS)
$(TOP)/2_floorplan.odb: $(TOP)/netlist.stamp $(TOP)/floorplan.stamp $(TILE_VIEWS)
	$(call layout,flow/srse_top/floorplan.tcl,$(TOP)/2_floorplan.log,TILE_VIEWS='$(TILE_VIEWS)')

$(TOP)/pdn.stamp: STAMP_FILES = $(TOP_FLOW) flow/srse_top/pdn.tcl
$(TOP)/3_pdn.odb: $(TOP)/2_floorplan.odb $(TOP)/pdn.stamp
	$(call layout,flow/srse_top/pdn.tcl,$(TOP)/3_pdn.log,TILE_VIEWS='$(TILE_VIEWS)')

$(TOP)/place.stamp: STAMP_FILES = $(TOP_FLOW) $(TOP_SDC) flow/srse_top/place.tcl
$(TOP)/4_place.odb: $(TOP)/3_pdn.odb $(TOP)/place.stamp
	$(call layout,flow/srse_top/place.tcl,$(TOP)/4_place.log,TILE_VIEWS='$(TILE_VIEWS)')

doc/images/srse_top_placed.png: $(TOP)/4_place.odb flow/picture.tcl
	@mkdir -p $(@D)
	$(call picture,flow/picture.tcl,$(TOP)/picture.log,LEVEL=srse_top DEF=$(TOP)/4_place.def IMAGE=$@ TILE_VIEWS='$(TILE_VIEWS)')

check-top: $(TOP)/4_place.odb
	LEVEL=srse_top DEF=$(or $(CHECK_DEF),$(TOP)/4_place.def) TILE_VIEWS='$(TILE_VIEWS)' \
	  $(LAYOUT_EXE) -no_splash -exit flow/check_floorplan.tcl

# ============================================================================
# Model, cases and testbench
# ============================================================================

.PHONY: model cases bench bench-tile-unit bench-spine-unit bench-io-unit units

model:
	python3 model/srse_model.py --selftest
	python3 model/srse_model.py --schedule

cases:
	python3 model/gen_cases.py

bench:
	tests/run_bench.sh

bench-tile-unit:
	tests/unit/tile/run.sh

bench-spine-unit:
	tests/unit/spine/run.sh

bench-io-unit:
	tests/unit/io/run.sh

units: bench-tile-unit bench-spine-unit bench-io-unit

# ============================================================================
# Sign-off
# ============================================================================

SIGNOFF := signoff

.PHONY: signoff-function signoff-mutants early-tile early-top ci

signoff-function:
	$(SIGNOFF) run signoff/srse_tile.toml --only lock,design,bench
	$(SIGNOFF) run signoff/srse_top.toml --only lock,design,bench,mutants

signoff-mutants:
	$(SIGNOFF) run signoff/srse_top.toml --only mutants
	$(SIGNOFF) run signoff/srse_tile.toml --only mutants

early-tile: $(TILE)/4_place.odb
	$(SIGNOFF) run signoff/srse_tile.toml --early $(TILE)/4_place.def

early-top: $(TOP)/4_place.odb
	$(SIGNOFF) run signoff/srse_top.toml --early $(TOP)/4_place.def

# ============================================================================
# Continuous integration
# ============================================================================

ci: model signoff-function flow check-tile check-top early-tile early-top
