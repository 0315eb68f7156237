# ============================================================================
# tools.mk : tools, kit files and rules for synthesis and layout
# ============================================================================

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

SYNTH_EXE  := gatesyn
LAYOUT_EXE := laypnr
VIEW_EXE   := openroad

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

PLATFORM_DIR := /opt/orfs/flow/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef
VTS          := LVT RVT SLVT

# Liberty files of every threshold at one corner (SS, TT or FF)
cell_libs = $(foreach vt,$(VTS),$(foreach group,AO_$(vt)_$(1)_nldm_211120.lib.gz \
              INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
              SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib,\
              $(LIB_DIR)/asap7sc7p5t_$(group)))

SS_LIBS    := $(call cell_libs,SS)
TT_LIBS    := $(call cell_libs,TT)
FF_LIBS    := $(call cell_libs,FF)
MACRO_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram7_64x256.lib

TECH_LEF   := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS  := $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
              $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
              $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEFS := $(LEF_DIR)/fakeram_256x128.lef $(LEF_DIR)/fakeram7_64x256.lef
CELL_GDS   := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The smallest cells crowd pin access, and DFFHQx4 has no scan twin. Scan
# flops come in by the swap after the floorplan, not from synthesis.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

export PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS SS_LIBS TT_LIBS FF_LIBS DONT_USE CELL_GDS

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_THREADS ?= 4

# Synthesis of one level into the target's folder, with the arguments top,
# SDC, files, parameters, black boxes, extra Liberty files and RTL folders
define synthesize
	@mkdir -p $(@D)
	SYNTH_TOP='$(1)' SYNTH_SDC='$(2)' SYNTH_FILES='$(3)' SYNTH_PARAMS='$(4)' \
	SYNTH_BLACKBOX='$(5)' SYNTH_EXTRA_LIB='$(MACRO_LIBS) $(6)' SYNTH_DIRS='$(7)' SYNTH_OUT='$(@D)' \
	SYNTH_LIBS='$(SS_LIBS)' SYNTH_DONT_USE='$(DONT_USE)' SYNTH_THREADS=$(SYNTH_THREADS) \
	$(SYNTH_EXE) tools/synth.tcl > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
endef

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# One layout stage, with the arguments script, log and settings
define layout
	@mkdir -p $(@D)
	$(3) BUILD_DIR=$(@D) $(LAYOUT_EXE) -threads $(LAYOUT_THREADS) -no_splash -exit $(1) > $(2) 2>&1 \
	  || (tail -30 $(2); exit 1)
endef

# A layout picture from a placed DEF, with the arguments script, log and
# settings. The viewer's -gui session fails to write images here (GUI-0078),
# while a batch session renders them offscreen. Its runtime folder lies in
# the build folder, since the viewer would otherwise make one under /tmp.
define picture
	@mkdir -p $(@D)
	@mkdir -p -m 700 $(dir $(2))viewer
	$(3) QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(dir $(2))viewer) \
	  $(VIEW_EXE) -no_splash -exit $(1) > $(2) 2>&1 < /dev/null
endef

# ----------------------------------------------------------------------------
# GDS scripts
# ----------------------------------------------------------------------------

# Python with KLayout's module
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)

# A script that reads GDS, with the arguments script, log and its arguments
define gds_script
	@mkdir -p $(@D)
	$(GDS_PYTHON) $(1) $(3) > $(2) 2>&1 || (tail -30 $(2); exit 1)
endef

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp is rewritten only when the hash of its files changes, so a stage
# that depends on it reruns only on a change of content, not of time.
%.stamp: FORCE
	@mkdir -p $(@D)
	@sha1sum $(sort $(STAMP_FILES)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $@"; fi

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# Proves a netlist of a level, the arguments level and netlist, equal to its
# RTL.
define equivalence
	BUILD=$(BUILD) tools/eqcheck.sh $(1) $(2)
endef
