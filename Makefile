# ============================================================================
# Makefile : build targets of BUCKSAW-SRSE
# ============================================================================

SHELL := /bin/bash

BUILD          ?= build
LAYOUT_THREADS ?= 8

include tools/tools.mk

.PHONY: help flow route
help:
	@echo "targets: model cases bench units flow route synth-tile place-tile route-tile synth-top place-top route-top"
	@echo "         check-tile check-top check-final-tile check-final-top check-clocks-tile check-clocks-top"
	@echo "         flat-timing scan-shift fourstate tap-latency early-tile early-top handoff check-handoff"
	@echo "         ir-top ir-top-selftest formal-window formal-ingress formal-engine"
	@echo "         signoff-function signoff-mutants signoff ci"

flow: place-tile place-top
route: route-tile route-top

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
              $(TILE)/views/srse_tile_tt.lib $(TILE)/views/srse_tile_ff.lib \
              $(TILE)/views/srse_tile_ss.latency $(TILE)/views/srse_tile_ff.latency

.PHONY: synth-tile place-tile route-tile lanes-tile
synth-tile: $(TILE)/1_synth.v $(TILE)/synth/srse_tile.v
place-tile: $(TILE)/synth/srse_tile.v $(TILE)/4_place.odb doc/images/srse_tile_placed.png
route-tile: place-tile $(TILE)/8_final.odb $(TILE_VIEWS)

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
$(TILE)/netlist.stamp: $(TILE)/1_synth.v $(TILE)/synth/srse_tile.v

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

# From the clock tree on, each stage times the slow and the fast corner.
$(TILE)/cts.stamp: STAMP_FILES = $(TILE_FLOW) $(TILE_SDC) flow/srse_tile/cts.tcl
$(TILE)/5_cts.odb: $(TILE)/4_place.odb $(TILE)/cts.stamp
	$(call layout,flow/srse_tile/cts.tcl,$(TILE)/5_cts.log,FAST_CORNER=1)

$(TILE)/groute.stamp: STAMP_FILES = $(TILE_FLOW) $(TILE_SDC) flow/srse_tile/groute.tcl
$(TILE)/6_groute.odb: $(TILE)/5_cts.odb $(TILE)/groute.stamp
	$(call layout,flow/srse_tile/groute.tcl,$(TILE)/6_groute.log,FAST_CORNER=1)

$(TILE)/route.stamp: STAMP_FILES = $(TILE_FLOW) $(TILE_SDC) flow/srse_tile/route.tcl
$(TILE)/7_route.odb: $(TILE)/6_groute.odb $(TILE)/route.stamp
	$(call layout,flow/srse_tile/route.tcl,$(TILE)/7_route.log,FAST_CORNER=1)

# The last slew, clock and timing misses are mended on the routed database.
$(TILE)/eco.stamp: STAMP_FILES = $(TILE_FLOW) $(TILE_SDC) flow/srse_tile/eco.tcl
$(TILE)/7_eco.odb: $(TILE)/7_route.odb $(TILE)/eco.stamp
	$(call layout,flow/srse_tile/eco.tcl,$(TILE)/7_eco.log,FAST_CORNER=1)

$(TILE)/final.stamp: STAMP_FILES = $(TILE_FLOW) $(TILE_SDC) flow/srse_tile/final.tcl
$(TILE)/8_final.odb $(TILE)/final/srse_tile.def $(TILE)/final/srse_tile.gds &: $(TILE)/7_eco.odb $(TILE)/final.stamp
	$(call layout,flow/srse_tile/final.tcl,$(TILE)/8_final.log,FAST_CORNER=1)

# ---------------------------------------------------------------------------
# Views for the top
# ---------------------------------------------------------------------------

# Each Liberty view in a session of its own, the abstract with the slow one.
$(TILE)/views/srse_tile.lef $(TILE)/views/srse_tile_ss.lib $(TILE)/views/srse_tile_ss.latency &: $(TILE)/8_final.odb flow/srse_tile/views.tcl $(TILE_SDC)
	$(call layout,flow/srse_tile/views.tcl,$(TILE)/views_ss.log,VIEW_CORNER=SS)

$(TILE)/views/srse_tile_tt.lib: $(TILE)/8_final.odb flow/srse_tile/views.tcl $(TILE_SDC)
	$(call layout,flow/srse_tile/views.tcl,$(TILE)/views_tt.log,VIEW_CORNER=TT)

$(TILE)/views/srse_tile_ff.lib $(TILE)/views/srse_tile_ff.latency &: $(TILE)/8_final.odb flow/srse_tile/views.tcl $(TILE_SDC)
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

.PHONY: synth-top place-top route-top check-top
synth-top: $(TOP)/1_synth.v $(TOP)/synth/srse_top.v
place-top: $(TOP)/synth/srse_top.v $(TOP)/4_place.odb doc/images/srse_top_placed.png
route-top: place-top $(TOP)/8_final.odb doc/images/srse_top_routed.png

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
$(TOP)/netlist.stamp: $(TOP)/1_synth.v $(TOP)/synth/srse_top.v

$(TOP)/floorplan.stamp: STAMP_FILES = $(TOP_FLOW) $(TOP_SDC) flow/srse_top/floorplan.tcl $(TILE_VIEWS)
$(TOP)/floorplan.stamp: $(TILE_VIEWS)
$(TOP)/2_floorplan.odb: $(TOP)/netlist.stamp $(TOP)/floorplan.stamp $(TILE_VIEWS)
	$(call layout,flow/srse_top/floorplan.tcl,$(TOP)/2_floorplan.log,TILE_VIEWS='$(TILE_VIEWS)')

$(TOP)/pdn.stamp: STAMP_FILES = $(TOP_FLOW) flow/srse_top/pdn.tcl
$(TOP)/3_pdn.odb: $(TOP)/2_floorplan.odb $(TOP)/pdn.stamp
	$(call layout,flow/srse_top/pdn.tcl,$(TOP)/3_pdn.log,TILE_VIEWS='$(TILE_VIEWS)')

$(TOP)/place.stamp: STAMP_FILES = $(TOP_FLOW) $(TOP_SDC) flow/srse_top/place.tcl
$(TOP)/4_place.odb: $(TOP)/3_pdn.odb $(TOP)/place.stamp
	$(call layout,flow/srse_top/place.tcl,$(TOP)/4_place.log,TILE_VIEWS='$(TILE_VIEWS)')

TOP_STAGE_ENV = FAST_CORNER=1 TILE_VIEWS='$(TILE_VIEWS)' TILE_GDS=$(TILE)/final/srse_tile.gds

$(TOP)/cts.stamp: STAMP_FILES = $(TOP_FLOW) $(TOP_SDC) flow/srse_top/cts.tcl
$(TOP)/5_cts.odb: $(TOP)/4_place.odb $(TOP)/cts.stamp
	$(call layout,flow/srse_top/cts.tcl,$(TOP)/5_cts.log,$(TOP_STAGE_ENV))

$(TOP)/groute.stamp: STAMP_FILES = $(TOP_FLOW) $(TOP_SDC) flow/srse_top/groute.tcl
$(TOP)/6_groute.odb: $(TOP)/5_cts.odb $(TOP)/groute.stamp
	$(call layout,flow/srse_top/groute.tcl,$(TOP)/6_groute.log,$(TOP_STAGE_ENV))

$(TOP)/route.stamp: STAMP_FILES = $(TOP_FLOW) $(TOP_SDC) flow/srse_top/route.tcl
$(TOP)/7_route.odb: $(TOP)/6_groute.odb $(TOP)/route.stamp
	$(call layout,flow/srse_top/route.tcl,$(TOP)/7_route.log,$(TOP_STAGE_ENV))

$(TOP)/eco.stamp: STAMP_FILES = $(TOP_FLOW) $(TOP_SDC) flow/srse_top/eco.tcl
$(TOP)/7_eco.odb: $(TOP)/7_route.odb $(TOP)/eco.stamp
	$(call layout,flow/srse_top/eco.tcl,$(TOP)/7_eco.log,$(TOP_STAGE_ENV))

$(TOP)/final.stamp: STAMP_FILES = $(TOP_FLOW) $(TOP_SDC) flow/srse_top/final.tcl $(TILE)/final/srse_tile.gds
$(TOP)/final.stamp: $(TILE)/final/srse_tile.gds
$(TOP)/8_final.odb $(TOP)/final/srse_top.def $(TOP)/final/srse_top.gds &: $(TOP)/7_eco.odb $(TOP)/final.stamp
	$(call layout,flow/srse_top/final.tcl,$(TOP)/8_final.log,$(TOP_STAGE_ENV))

# Each stage repeats exactly at a fixed thread count: these are the counts
# of the layouts that went to sign-off (runs/tile_route.rst run H,
# runs/top_route.rst run F), the top's from the clock tree on at 6.
TILE_STAGES := $(addprefix $(TILE)/,2_floorplan.odb 3_pdn.odb 4_place.odb 5_cts.odb 6_groute.odb \
                 7_route.odb 7_eco.odb 8_final.odb final/srse_tile.def final/srse_tile.gds) $(TILE_VIEWS)
TOP_EARLY   := $(addprefix $(TOP)/,2_floorplan.odb 3_pdn.odb 4_place.odb)
TOP_LATE    := $(addprefix $(TOP)/,5_cts.odb 6_groute.odb 7_route.odb 7_eco.odb 8_final.odb \
                 final/srse_top.def final/srse_top.gds)
$(TILE_STAGES) $(TOP_EARLY): override LAYOUT_THREADS := 8
$(TOP_LATE): override LAYOUT_THREADS := 6

doc/images/srse_top_routed.png: $(TOP)/8_final.odb flow/picture.tcl
	@mkdir -p $(@D)
	$(call picture,flow/picture.tcl,$(TOP)/picture_routed.log,LEVEL=srse_top DEF=$(TOP)/final/srse_top.def IMAGE=$@ RESOLUTION=0.5 TILE_VIEWS='$(TILE_VIEWS)')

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
# Tap read latency and four-state runs
# ============================================================================

.PHONY: tap-latency fourstate

# NETLIST=synth or NETLIST=final runs that pair of netlists in place of the RTL.
tap-latency:
	$(if $(NETLIST),NETLIST=1 TOP_NETLIST=$(TOP)/$(NETLIST)/srse_top.v TILE_NETLIST=$(TILE)/$(NETLIST)/srse_tile.v) \
	  LATENCY_BUILD=$(BUILD)/latency tests/latency/run.sh

fourstate:
	FOURSTATE_BUILD=$(BUILD)/fourstate tools/fourstate.sh

# ============================================================================
# Scan shift
# ============================================================================

TILE_NETLIST ?= $(TILE)/final/srse_tile.v
TOP_NETLIST  ?= $(TOP)/final/srse_top.v

.PHONY: scan-shift scan-netlists
scan-shift:
	TILE_NETLIST=$(TILE_NETLIST) TOP_NETLIST=$(TOP_NETLIST) SCAN_BUILD=$(BUILD)/scan tools/scan_shift.sh

# Netlists from the stitched placement, for a check before routing
scan-netlists:
	SCAN_BUILD=$(BUILD)/scan tools/scan_netlists.sh

# ============================================================================
# Flat timing and clock trees
# ============================================================================

FLAT      := $(BUILD)/flat
FLAT_FROM ?= final

# Netlists and SPEF of the placed, final and sign-off runs, tile first. A
# sign-off run's SPEF names its corner, which CORNER stands for.
FLAT_placed_FILES  := $(FLAT)/placed/srse_tile.v $(FLAT)/placed/srse_top.v \
                      $(FLAT)/placed/srse_tile.spef $(FLAT)/placed/srse_top.spef
FLAT_final_FILES   := $(TILE)/final/srse_tile.v $(TOP)/final/srse_top.v \
                      $(TILE)/final/srse_tile.spef $(TOP)/final/srse_top.spef
FLAT_signoff_FILES := $(BUILD)/signoff/srse_tile/layout/final.v $(BUILD)/signoff/srse_top/layout/final.v \
                      $(BUILD)/signoff/srse_tile/parasitics/CORNER.spef \
                      $(BUILD)/signoff/srse_top/parasitics/CORNER.spef
FLAT_FILES := $(FLAT_$(FLAT_FROM)_FILES)
FLAT_TREE  := $(if $(filter placed,$(FLAT_FROM)),0,1)
FLAT_DEPS  := $(if $(filter final,$(FLAT_FROM)),$(TILE)/8_final.odb $(TOP)/8_final.odb,$(filter-out %CORNER.spef,$(FLAT_FILES)))

.PHONY: flat-timing
flat-timing: $(FLAT_DEPS)
	@mkdir -p $(FLAT)/$(FLAT_FROM)
	@status=0; for corner in SS FF; do \
	  files="$(FLAT_FILES)"; set -- $${files//CORNER/$$corner}; \
	  log=$(FLAT)/$(FLAT_FROM)/timing_$$corner.log; \
	  CORNER=$$corner TILE_NETLIST=$$1 TOP_NETLIST=$$2 TILE_SPEF=$$3 TOP_SPEF=$$4 CLOCK_TREE=$(FLAT_TREE) $(TOP_CLOCK_LIMITS) \
	    $(LAYOUT_EXE) -threads $(LAYOUT_THREADS) -no_splash -exit flow/flat_timing.tcl > $$log 2>&1 \
	    || { tail -30 $$log; status=1; }; \
	  echo "flat timing $$corner: $$log"; \
	done; exit $$status

# A placed level's netlist and its parasitics estimated from the placement
$(FLAT)/placed/%.v $(FLAT)/placed/%.spef: $(BUILD)/%/4_place.odb flow/flat_timing.tcl
	$(call layout,flow/flat_timing.tcl,$(@D)/export_$*.log,EXPORT_DB=$< EXPORT_NETLIST=$(@D)/$*.v EXPORT_SPEF=$(@D)/$*.spef)

# The sign-off limits set no clock limits, so they are set here: skew at 5%
# of the core_clk period and latency 20 to 30% over the first trees. The
# bank branch is built for a 70 ps lead at SS, held within 20 ps; at FF the
# same branch leads by less, and must lead by at least 20 ps. A tile's pin
# leads by the tile's mean register latency at that corner, within the skew
# limit.
TILE_CLOCK_LIMITS := CLOCK_SKEW_PS=40 CLOCK_LATENCY_PS=600
TOP_CLOCK_LIMITS  := CLOCK_SKEW_PS=40 CLOCK_LATENCY_PS=900
TILE_LEAD_SS      := 50 90
TILE_LEAD_FF      := 20 90
TOP_LEAD_SS        = $$(awk '{ print $$1 - 40, $$1 + 40 }' $(TILE)/views/srse_tile_ss.latency)
TOP_LEAD_FF        = $$(awk '{ print $$1 - 40, $$1 + 40 }' $(TILE)/views/srse_tile_ff.latency)

# CHECK_DB holds another database to the same limits.
.PHONY: check-clocks-tile check-clocks-top
check-clocks-tile: $(TILE)/5_cts.odb
	@status=0; \
	LEVEL=srse_tile DB=$(or $(CHECK_DB),$<) CORNER=SS MACRO_LEAD_PS='$(TILE_LEAD_SS)' $(TILE_CLOCK_LIMITS) \
	  $(LAYOUT_EXE) -no_splash -exit flow/check_clocks.tcl || status=1; \
	LEVEL=srse_tile DB=$(or $(CHECK_DB),$<) CORNER=FF MACRO_LEAD_PS='$(TILE_LEAD_FF)' $(TILE_CLOCK_LIMITS) \
	  $(LAYOUT_EXE) -no_splash -exit flow/check_clocks.tcl || status=1; \
	exit $$status

check-clocks-top: $(TOP)/5_cts.odb $(TILE)/views/srse_tile_ss.latency $(TILE)/views/srse_tile_ff.latency
	@status=0; \
	LEVEL=srse_top DB=$(or $(CHECK_DB),$<) CORNER=SS MACRO_LEAD_PS="$(TOP_LEAD_SS)" $(TOP_CLOCK_LIMITS) \
	  TILE_VIEWS='$(TILE_VIEWS)' $(LAYOUT_EXE) -no_splash -exit flow/check_clocks.tcl || status=1; \
	LEVEL=srse_top DB=$(or $(CHECK_DB),$<) CORNER=FF MACRO_LEAD_PS="$(TOP_LEAD_FF)" $(TOP_CLOCK_LIMITS) \
	  TILE_VIEWS='$(TILE_VIEWS)' $(LAYOUT_EXE) -no_splash -exit flow/check_clocks.tcl || status=1; \
	exit $$status

# ============================================================================
# Equivalence
# ============================================================================

.PHONY: equiv-tile equiv-top
equiv-tile: $(TILE)/synth/srse_tile.v $(TILE)/8_final.odb
	$(call equivalence,srse_tile,$(TILE)/synth/srse_tile.v)
	$(call equivalence,srse_tile,$(TILE)/final/srse_tile.v)

equiv-top: $(TOP)/synth/srse_top.v $(TOP)/8_final.odb
	$(call equivalence,srse_top,$(TOP)/synth/srse_top.v)
	$(call equivalence,srse_top,$(TOP)/final/srse_top.v)

# ============================================================================
# Hand-off views
# ============================================================================

# The views are copied or written from the final stage of each level, into
# a folder of their own. HANDOFF_TILE and HANDOFF_TOP take them from the
# level folders of another run.
HANDOFF         := $(BUILD)/handoff
HANDOFF_TILE    ?= $(TILE)
HANDOFF_TOP     ?= $(TOP)
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES   := func shift

handoff_files = $(addprefix $(HANDOFF)/$(1),$(foreach corner,$(HANDOFF_CORNERS),_$(corner).$(2)))

HANDOFF_TILE_FILES := $(HANDOFF)/srse_tile.lef $(call handoff_files,srse_tile,lib) \
                      $(HANDOFF)/srse_tile.gds $(HANDOFF)/srse_tile.v $(call handoff_files,srse_tile,spef) \
                      $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/srse_tile_$(mode).sdc)
HANDOFF_TOP_FILES  := $(HANDOFF)/srse_top.gds $(HANDOFF)/srse_top.v $(call handoff_files,srse_top,spef) \
                      $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/srse_top_$(mode).sdc)
HANDOFF_FILES      := $(HANDOFF_TILE_FILES) $(HANDOFF_TOP_FILES)

HANDOFF_CHECKS := $(foreach level,srse_tile srse_top,$(foreach mode,$(HANDOFF_MODES),\
                    $(HANDOFF)/logs/timing_$(level)_$(mode).pass)) \
                  $(HANDOFF)/logs/gds_srse_tile.pass $(HANDOFF)/logs/gds_srse_top.pass

.PHONY: handoff check-handoff
handoff: $(HANDOFF)/manifest.txt check-handoff
check-handoff: $(HANDOFF_CHECKS)

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

$(HANDOFF)/srse_tile.lef $(call handoff_files,srse_tile,lib): $(HANDOFF)/%: $(HANDOFF_TILE)/views/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/srse_tile.gds $(HANDOFF)/srse_tile.v: $(HANDOFF)/%: $(HANDOFF_TILE)/8_final.odb
	@mkdir -p $(@D)
	cp $(HANDOFF_TILE)/final/$* $@

# The top's final stage has merged the tiles' GDS into its own.
$(HANDOFF)/srse_top.gds $(HANDOFF)/srse_top.v: $(HANDOFF)/%: $(HANDOFF_TOP)/8_final.odb
	@mkdir -p $(@D)
	cp $(HANDOFF_TOP)/final/$* $@

# The kit has one set of extraction rules, so every corner gets the same
# extraction under its own name.
$(call handoff_files,srse_tile,spef): $(HANDOFF_TILE)/8_final.odb
	@mkdir -p $(@D)
	cp $(HANDOFF_TILE)/final/srse_tile.spef $@

$(call handoff_files,srse_top,spef): $(HANDOFF_TOP)/8_final.odb
	@mkdir -p $(@D)
	cp $(HANDOFF_TOP)/final/srse_top.spef $@

# Each mode's constraints resolved on the final database, without the
# layout flow's settings
HANDOFF_SDC_ENV = HANDOFF_DIR=$(HANDOFF) MODE=$* SDC_OUT=$@

$(HANDOFF)/srse_tile_%.sdc: $(HANDOFF_TILE)/8_final.odb constraints/srse_tile_%.sdc flow/handoff.tcl
	@mkdir -p $(HANDOFF)/logs
	$(call layout,flow/handoff.tcl,$(HANDOFF)/logs/sdc_srse_tile_$*.log,$(HANDOFF_SDC_ENV) LEVEL=srse_tile LEVEL_DIR=$(HANDOFF_TILE))

$(HANDOFF)/srse_top_%.sdc: $(HANDOFF_TOP)/8_final.odb constraints/srse_top_%.sdc flow/handoff.tcl \
                           $(HANDOFF)/srse_tile_ss.lib $(HANDOFF)/srse_tile_ff.lib
	@mkdir -p $(HANDOFF)/logs
	$(call layout,flow/handoff.tcl,$(HANDOFF)/logs/sdc_srse_top_$*.log,$(HANDOFF_SDC_ENV) LEVEL=srse_top LEVEL_DIR=$(HANDOFF_TOP))

# Name, size, checksum and contents of every view
$(HANDOFF)/manifest.txt: $(HANDOFF_FILES)
	@{ printf '%-22s %11s  %-64s  %s\n' file bytes sha256 contents; \
	  for path in $^; do \
	    file=$$(basename $$path); stem=$${file%.*}; corner=$${stem##*_}; corner=$${corner^^}; \
	    case $$file in \
	      *.lef)       text="tile abstract, signal pins on the east edge, supply pins on M6" ;; \
	      *.lib)       text="tile timing model at $$corner" ;; \
	      *_func.sdc)  text="functional mode constraints" ;; \
	      *_shift.sdc) text="scan shift mode constraints" ;; \
	      *.spef)      text="parasitics for $$corner, the kit's single extraction" ;; \
	      *.v)         text="final netlist" ;; \
	      srse_tile.gds) text="tile layout, SRAMs as empty cells" ;; \
	      srse_top.gds)  text="top layout with the four tiles merged" ;; \
	    esac; \
	    printf '%-22s %11d  %s  %s\n' $$file $$(stat -c %s $$path) $$(sha256sum $$path | cut -d' ' -f1) "$$text"; \
	  done; } > $@.new && mv $@.new $@

# ---------------------------------------------------------------------------
# Read-back
# ---------------------------------------------------------------------------

# A fresh session a mode: kit, SRAM and tile views, the netlist linked, the
# corner parasitics and the mode's constraints, timed at every corner.
$(HANDOFF)/logs/timing_srse_tile_%.pass: $(HANDOFF)/srse_tile.v $(call handoff_files,srse_tile,spef) \
                                          $(HANDOFF)/srse_tile_%.sdc flow/handoff.tcl
	$(call layout,flow/handoff.tcl,$(basename $@).log,LEVEL=srse_tile HANDOFF_DIR=$(HANDOFF) MODE=$*)
	@touch $@

$(HANDOFF)/logs/timing_srse_top_%.pass: $(HANDOFF)/srse_tile.lef $(call handoff_files,srse_tile,lib) \
                                         $(HANDOFF)/srse_top.v $(call handoff_files,srse_top,spef) \
                                         $(HANDOFF)/srse_top_%.sdc flow/handoff.tcl
	$(call layout,flow/handoff.tcl,$(basename $@).log,LEVEL=srse_top HANDOFF_DIR=$(HANDOFF) MODE=$*)
	@touch $@

# A tile holds 16 fakeram_256x128 and 12 fakeram7_64x256, the top four tiles.
GDS_TILE_COUNTS := --macro fakeram_256x128=16 --macro fakeram7_64x256=12
GDS_TOP_COUNTS  := --block srse_tile=4 --macro fakeram_256x128=64 --macro fakeram7_64x256=48
KIT_GDS         := $(wildcard $(PLATFORM_DIR)/gds/*.gds)

$(HANDOFF)/logs/gds_srse_tile.pass: $(HANDOFF)/srse_tile.gds flow/check_gds.py
	$(call gds_script,flow/check_gds.py,$(basename $@).log,$< srse_tile $(GDS_TILE_COUNTS) --kit-gds $(KIT_GDS))
	@touch $@

# The merged tile must match the tile's own GDS.
$(HANDOFF)/logs/gds_srse_top.pass: $(HANDOFF)/srse_top.gds $(HANDOFF)/srse_tile.gds flow/check_gds.py
	$(call gds_script,flow/check_gds.py,$(basename $@).log,$< srse_top $(GDS_TOP_COUNTS) --block-gds $(HANDOFF)/srse_tile.gds --kit-gds $(KIT_GDS))
	@touch $@

# ============================================================================
# Sign-off
# ============================================================================

SIGNOFF := signoff

.PHONY: signoff-function signoff-mutants early-tile early-top check-final-tile check-final-top signoff ci

signoff-function:
	$(SIGNOFF) run signoff/srse_tile.toml --only lock,design,bench,coverage
	$(SIGNOFF) run signoff/srse_top.toml --only lock,design,bench,mutants,coverage

signoff-mutants:
	$(SIGNOFF) run signoff/srse_top.toml --only mutants
	$(SIGNOFF) run signoff/srse_tile.toml --only mutants

early-tile: $(TILE)/4_place.odb
	$(SIGNOFF) run signoff/srse_tile.toml --early $(TILE)/4_place.def

early-top: $(TOP)/4_place.odb
	$(SIGNOFF) run signoff/srse_top.toml --early $(TOP)/4_place.def

# The gate on a routed level: constraints that match, no unconstrained
# endpoint, legal macros, connected supplies, routed nets, and router
# violations or negative slack only where signoff/pending lists them.
check-final-tile: $(TILE)/8_final.odb
	LEVEL=srse_tile LEVEL_DIR=$(TILE) $(LAYOUT_EXE) -threads $(LAYOUT_THREADS) -no_splash -exit flow/check_final.tcl

check-final-top: $(TOP)/8_final.odb
	LEVEL=srse_top LEVEL_DIR=$(TOP) TILE_VIEWS='$(TILE_VIEWS)' \
	  $(LAYOUT_EXE) -threads $(LAYOUT_THREADS) -no_splash -exit flow/check_final.tcl

# Both levels from a clean checkout to GDS, the whole sign-off of each, the
# tile first, and the project's own checks. Every step runs whatever the
# one before it gave, and the target fails at the end when either sign-off
# run exits with an error (SIGNOFF FAIL or ERROR) or an own check fails.
signoff: route check-final-tile check-final-top equiv-tile equiv-top
	@status=0; \
	$(SIGNOFF) run signoff/srse_tile.toml -j 4 || { echo "srse_tile sign-off exited with $$?"; status=1; }; \
	$(SIGNOFF) run signoff/srse_top.toml -j 4 || { echo "srse_top sign-off exited with $$?"; status=1; }; \
	$(MAKE) -k check-tile check-top check-clocks-tile check-clocks-top flat-timing scan-shift fourstate \
	  ir-top ir-top-selftest || status=1; \
	$(MAKE) tap-latency NETLIST=final || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Drop at the top with each tile's current on its straps
# ----------------------------------------------------------------------------

# A second reading of the top's drop beside sign-off's, which places each
# tile's current at the centres of its strap pins: this one gives the same
# layout, bump points and powers to the layout tool's solver, which spreads
# each tile's current along its straps.
# It reads the instance powers of the top's last whole sign-off run, and its
# self-test must fail at five times those powers.
# Each tile adds the power of the tile's own sign-off run, as sign-off does.
TOP_POWER ?= $(BUILD)/signoff/srse_top/power/instances.tsv
TILE_REPORT ?= $(BUILD)/signoff/srse_tile/report.json
IR_TOP_ENV = DEF=$(TOP)/final/srse_top.def TILE_LEF=$(TILE)/views/srse_tile.lef \
             POWER=$(TOP_POWER) VOLTS=0.7 LIMIT_PCT=2.5 SOURCES=signoff/srse_top.power.toml \
             MACRO_MW="srse_tile $$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' $(TILE_REPORT))"

# Proof that the window's cut order leaves every cut word in place, for a
# mutant that only reorders the cut (runs/mutants.rst, Tile draw).
.PHONY: formal-window formal-ingress formal-engine
formal-window:
	FORMAL_BUILD=$(BUILD)/formal tests/formal/run.sh

formal-ingress:
	FORMAL_BUILD=$(BUILD)/formal tests/formal/run_ingress.sh

formal-engine:
	FORMAL_BUILD=$(BUILD)/formal tests/formal/run_engine.sh

# The top's supply bumps as the drop check's feed points: a committed
# fragment of the top's sign-off configuration, written from the M9 straps
# of the top's final layout.
.PHONY: bump-sources
bump-sources: $(TOP)/8_final.odb
	python3 flow/bump_sources.py $(TOP)/final/srse_top.def signoff/srse_top.power.toml

.PHONY: ir-top ir-top-selftest
ir-top: $(TOP)/final/srse_top.def $(TILE)/views/srse_tile.lef
	@$(IR_TOP_ENV) OUT=$(BUILD)/ir_top $(LAYOUT_EXE) -threads 4 -no_splash -exit flow/ir_top.tcl \
	  > $(BUILD)/ir_top.log 2>&1; status=$$?; \
	grep '^resistance\|^powers\|^pass\|^FAIL\|failed$$\|rror' $(BUILD)/ir_top.log; exit $$status

ir-top-selftest: $(TOP)/final/srse_top.def $(TILE)/views/srse_tile.lef
	@if $(IR_TOP_ENV) SCALE=5 OUT=$(BUILD)/ir_top_selftest $(LAYOUT_EXE) -threads 4 -no_splash -exit \
	    flow/ir_top.tcl > $(BUILD)/ir_top_selftest.log 2>&1; then \
	  echo "FAIL  the drop check passed at five times the powers"; exit 1; \
	elif grep -q '^FAIL  VDD drop' $(BUILD)/ir_top_selftest.log; then \
	  grep '^FAIL\|^pass' $(BUILD)/ir_top_selftest.log; echo "pass  the drop check fails at five times the powers"; \
	else \
	  tail -5 $(BUILD)/ir_top_selftest.log; echo "FAIL  the drop check stopped without a verdict"; exit 1; \
	fi

# ============================================================================
# Continuous integration
# ============================================================================

ci: model bench signoff-function route check-tile check-top check-final-tile check-final-top \
    equiv-tile equiv-top scan-shift early-tile early-top
