# Layout flow targets: gatesyn for synthesis, laypnr inside OpenROAD-flow-scripts
#
#   make kit                 run-time copy of the ASAP7 platform
#   make <level>-synth       build/flow/<level>/synth.v and synth.sdc
#   make <level>-place       floorplan, scan, placement, placed.def, placed.png, timing
#   make <level>-groute      global route of the placed design, for overflow
#   make harq_slice-views    abstract LEF and Liberty of the placed slice
#   make flow-place          both levels through placement
#
# <level> is harq_slice or harq_buffer. Flow runs are never started side by side.

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))
FLOW_THREADS ?= 8
GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
OPENROAD ?= openroad
KIT_DIR := $(FLOW_ROOT)/build/kit/asap7
FLOW_BUILD := $(FLOW_ROOT)/build/flow
LEVELS := harq_slice harq_buffer

export FLOW_HOME
export PLATFORM_DIR = $(KIT_DIR)
export NUM_CORES = $(FLOW_THREADS)

# Sources and constraints, from the design's own file list
design_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FLOW_ROOT)/designs/$(1).json)
flow_sdc = $(FLOW_ROOT)/constraints/$(1)_flow.sdc

# Slice views that the top reads
SLICE_VIEWS := $(FLOW_BUILD)/harq_slice/views
SLICE_LEF := $(SLICE_VIEWS)/harq_slice.lef
SLICE_LIBS := $(addprefix $(SLICE_VIEWS)/harq_slice_,SS.lib TT.lib FF.lib)

orfs_results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base
level_env = LEVEL=$(1) RESULTS=$(call orfs_results,$(1)) $(if $(filter harq_buffer,$(1)),BLOCK_VIEWS=$(SLICE_VIEWS))
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk \
  WORK_HOME=$(FLOW_BUILD)/$(1) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) \
  -o $(call orfs_results,$(1))/1_2_yosys.v -o $(call orfs_results,$(1))/1_2_yosys.sdc

.PHONY: kit flow-place harq_slice-views
.PHONY: $(addsuffix -synth,$(LEVELS)) $(addsuffix -place,$(LEVELS)) $(addsuffix -groute,$(LEVELS))

kit:
	$(FLOW_ROOT)/flow/kit_setup.sh $(KIT_DIR)

flow-place: harq_slice-place harq_buffer-place

# Synthesis
# The slice is synthesized alone. At the top it is a black box, timed by the
# Liberty view of its placed layout.
$(addsuffix -synth,$(LEVELS)): %-synth: kit
	$(MAKE) -f $(FLOW_MAKEFILE) $(FLOW_BUILD)/$*/synth.v

$(FLOW_BUILD)/harq_slice/synth.v: $(call design_files,harq_slice)
$(FLOW_BUILD)/harq_buffer/synth.v: $(call design_files,harq_buffer) $(SLICE_LIBS)
$(FLOW_BUILD)/harq_buffer/synth.v: export BLACK_BOXES = harq_slice
$(FLOW_BUILD)/harq_buffer/synth.v: export BLOCK_LIBS = $(firstword $(SLICE_LIBS))

$(FLOW_BUILD)/%/synth.v: $(FLOW_ROOT)/constraints/%_flow.sdc $(FLOW_ROOT)/tools/synth.tcl $(KIT_DIR)/.source.sha256
	mkdir -p $(@D) $(call orfs_results,$*)
	$(GATESYN) $(FLOW_ROOT)/tools/synth.tcl $* $(@D) $(call flow_sdc,$*) \
	  $(addprefix $(FLOW_ROOT)/,$(call design_files,$*)) > $(@D)/synth.log 2>&1 \
	  || (tail -40 $(@D)/synth.log; exit 1)
	grep -E "FLOW-04[0-2]|PROOF-001" $(@D)/synth.log || true
	cp $(@D)/synth.v $(call orfs_results,$*)/1_2_yosys.v
	cp $(@D)/synth.sdc $(call orfs_results,$*)/1_2_yosys.sdc

# Placement, then the DEF, a picture and the timing of both corners
# Any change of the netlist or of the layout's scripts and settings redoes the
# floorplan and the placement.
layout_scripts := $(addprefix $(FLOW_ROOT)/flow/,kit_setup.sh tracks.tcl scan_swap.tcl scan_stitch.tcl)
layout_inputs = $(FLOW_BUILD)/$(1)/synth.v $(layout_scripts) $(wildcard $(FLOW_ROOT)/flow/$(1)/*)

$(addsuffix -place,$(LEVELS)): %-place: %-synth
	$(MAKE) -f $(FLOW_MAKEFILE) $(FLOW_BUILD)/$*/placed.def

$(FLOW_BUILD)/harq_slice/placed.def: $(call layout_inputs,harq_slice)
$(FLOW_BUILD)/harq_buffer/placed.def: $(call layout_inputs,harq_buffer) $(SLICE_LEF) $(SLICE_LIBS)

# The flow takes 1_2_yosys.v as old (-o), so its database of the netlist is
# removed here to have it read the new one.
$(FLOW_BUILD)/%/placed.def:
	rm -f $(call orfs_results,$*)/1_synth.odb $(call orfs_results,$*)/1_synth.sdc
	$(call orfs,$*) clean_floorplan clean_place
	$(call orfs,$*) place
	cd $(@D) && $(call level_env,$*) \
	  $(LAYPNR) -threads $(FLOW_THREADS) -exit $(FLOW_ROOT)/flow/placed_report.tcl \
	  > $(@D)/placed_report.log 2>&1 || (tail -20 $(@D)/placed_report.log; exit 1)
	grep -E "^(worst slack|tns|Placed:)" $(@D)/placed_report.log
	cd $(@D) && QT_QPA_PLATFORM=offscreen $(call level_env,$*) \
	  $(OPENROAD) -no_init -exit $(FLOW_ROOT)/flow/picture.tcl > $(@D)/picture.log 2>&1 \
	  || (tail -20 $(@D)/picture.log; exit 1)

# Global route, for congestion only
$(addsuffix -groute,$(LEVELS)): %-groute:
	cd $(FLOW_BUILD)/$* && $(call level_env,$*) \
	  $(LAYPNR) -threads $(FLOW_THREADS) -exit $(FLOW_ROOT)/flow/global_route.tcl \
	  > $(FLOW_BUILD)/$*/global_route.log 2>&1 || (tail -20 $(FLOW_BUILD)/$*/global_route.log; exit 1)

# Slice views, one corner a session
harq_slice-views: $(SLICE_LEF)

$(SLICE_LEF) $(SLICE_LIBS) &: $(FLOW_BUILD)/harq_slice/placed.def $(FLOW_ROOT)/flow/write_views.tcl
	mkdir -p $(SLICE_VIEWS)
	for corner in slow typical fast; do \
	  cd $(FLOW_BUILD)/harq_slice && RESULTS=$(call orfs_results,harq_slice) CORNER_NAME=$$corner \
	    VIEWS=$(SLICE_VIEWS) VIEW_SDC=$(call flow_sdc,harq_slice) SDC_NO_DRIVERS=1 \
	    $(LAYPNR) -threads $(FLOW_THREADS) -exit $(FLOW_ROOT)/flow/write_views.tcl \
	    > $(SLICE_VIEWS)/$$corner.log 2>&1 || { tail -20 $(SLICE_VIEWS)/$$corner.log; exit 1; }; \
	done
