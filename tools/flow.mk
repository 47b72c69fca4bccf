# Layout flow targets: gatesyn for synthesis, laypnr inside OpenROAD-flow-scripts, eqcheck for equivalence
#
#   make kit                 run-time copy of the ASAP7 platform
#   make <level>-synth       build/flow/<level>/synth.v and synth.sdc
#   make <level>-place       floorplan, scan, placement, placed.def, placed.png, timing
#   make <level>-groute      global route of the placed design, for overflow
#   make <level>-final       clock tree, routing, final DEF, GDS and netlist
#   make <level>-views       abstract LEF, Liberty, SPEF, netlist and SDC of a routed level
#   make final-views         the same from the routed databases in the build folder, without the flow
#   make handoff             build/handoff: both levels' views, mode SDCs and kit script, read back, manifest
#   make power-levels        typical-corner power of both routed levels from the workload's SAIF (make power)
#   make integration-figures tables of the integration notes from both routed levels
#   make harq_slice-placed-views  the same of the placed slice, without SPEF
#   make harq_slice-equiv    placed slice netlist against the RTL
#   make flow-place          both levels through placement
#
# <level> is harq_slice or harq_buffer. Flow runs are never started side by side.

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))
FLOW_THREADS ?= 8
GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck
OPENROAD ?= openroad
KIT_DIR := $(FLOW_ROOT)/build/kit/asap7
FLOW_BUILD := $(FLOW_ROOT)/build/flow
LEVELS := harq_slice harq_buffer

# Synthesis command for callers outside tools/, which give it the script and its arguments
export SYNTHESIS_CMD := $(GATESYN)

export FLOW_HOME
export PLATFORM_DIR = $(KIT_DIR)
export NUM_CORES = $(FLOW_THREADS)

# Sources and constraints, from the design's own file list
# RTL_ROOT can point at a copy of the design's rtl/ and designs/, such as an
# earlier commit's, to lay it out with the current flow.
RTL_ROOT ?= $(FLOW_ROOT)
design_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(RTL_ROOT)/designs/$(1).json)
flow_sdc = $(FLOW_ROOT)/constraints/$(1)_flow.sdc

# Slice views that the top reads
# Those of the routed slice, or with SLICE_VIEW_STAGE=placed those of its
# placement, which is as far as CI lays the slice out.
SLICE_VIEW_STAGE ?= final
ROUTED_VIEWS := $(FLOW_BUILD)/harq_slice/views
PLACED_VIEWS := $(FLOW_BUILD)/harq_slice/placed_views
SLICE_VIEWS := $(if $(filter placed,$(SLICE_VIEW_STAGE)),$(PLACED_VIEWS),$(ROUTED_VIEWS))
slice_views_target := $(if $(filter placed,$(SLICE_VIEW_STAGE)),harq_slice-placed-views,harq_slice-views)
SLICE_LEF := $(SLICE_VIEWS)/harq_slice.lef
SLICE_LIBS := $(addprefix $(SLICE_VIEWS)/harq_slice_,SS.lib TT.lib FF.lib)

orfs_results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base
level_env = LEVEL=$(1) RESULTS=$(call orfs_results,$(1)) $(if $(filter harq_buffer,$(1)),BLOCK_VIEWS=$(SLICE_VIEWS))

# The top's repair would buffer nets over the slices and into their pins
# against crosstalk, which no limit asks for, so that part is off there.
orfs_hooks = $(if $(filter harq_buffer,$(1)),PRE_GLOBAL_PLACE_TCL=$(FLOW_ROOT)/tools/repair_parts.tcl \
  PRE_RESIZE_TCL=$(FLOW_ROOT)/tools/repair_parts.tcl)
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk \
  WORK_HOME=$(FLOW_BUILD)/$(1) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) $(call orfs_hooks,$(1)) \
  -o $(call orfs_results,$(1))/1_2_yosys.v -o $(call orfs_results,$(1))/1_2_yosys.sdc

# Content stamps
# A stage runs only when the hash of its inputs' content (files, settings and
# tool versions) differs from the one in its stamp, so dates never count.
# File hashes are sorted, so neither paths nor their order count either.
# Settings are the words of each stage's command line, so that an edit of this
# file elsewhere redoes nothing. The thread count is left out, since the
# results were the same at six and eight threads.
# The stamp is written after the stage succeeds, and removed before it runs.
# $(call stage,STAMP,FILES,SETTINGS,TARGET)
content_hash = { sha256sum $(1) | cut -d' ' -f1 | LC_ALL=C sort; printf '%s\n' $(2); } | sha256sum | cut -d' ' -f1
define stage
	@hash=$$($(call content_hash,$(2),$(3))) || exit 1; \
	if [ -f $(1) ] && [ "$$(cat $(1))" = "$$hash" ]; then \
	  echo "$(notdir $(1)): inputs unchanged, stage skipped"; \
	else \
	  rm -f $(1); \
	  $(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) $(4) && echo "$$hash" > $(1); \
	fi
endef

tool_versions = $$($(GATESYN) --version 2>&1 | head -1) $$($(LAYPNR) --version 2>&1 | head -1)

.PHONY: kit flow-place harq_slice-final harq_buffer-final harq_slice-views harq_slice-placed-views harq_buffer-views harq_slice-equiv \
  harq_slice-eqcheck run-placed-views-harq_slice
.PHONY: $(addsuffix -synth,$(LEVELS)) $(addsuffix -place,$(LEVELS)) $(addsuffix -groute,$(LEVELS))
.PHONY: $(addprefix run-synth-,$(LEVELS)) $(addprefix run-place-,$(LEVELS)) $(addprefix run-final-,$(LEVELS)) $(addprefix run-eco-,$(LEVELS)) run-views-harq_slice run-views-harq_buffer run-equiv-harq_slice

kit:
	$(FLOW_ROOT)/flow/kit_setup.sh $(KIT_DIR)

flow-place: harq_slice-place harq_buffer-place

# Synthesis
# The slice is synthesized alone. At the top it is a black box, timed by the
# Liberty view of its placed layout.
synth_inputs = $(addprefix $(RTL_ROOT)/,$(call design_files,$(1))) $(RTL_ROOT)/designs/$(1).json \
  $(call flow_sdc,$(1)) $(FLOW_ROOT)/tools/synth.tcl $(KIT_DIR)/.source.sha256 \
  $(if $(filter harq_buffer,$(1)),$(SLICE_LIBS))
synth_settings = $(1) $(GATESYN) $(if $(filter harq_buffer,$(1)),harq_slice) $(tool_versions)

harq_slice-synth: kit
	$(call stage,$(FLOW_BUILD)/harq_slice/synth.stamp,$(call synth_inputs,harq_slice),$(call synth_settings,harq_slice),run-synth-harq_slice)

harq_buffer-synth: kit $(slice_views_target)
	$(call stage,$(FLOW_BUILD)/harq_buffer/synth.stamp,$(call synth_inputs,harq_buffer),$(call synth_settings,harq_buffer),run-synth-harq_buffer)

run-synth-harq_buffer: export BLACK_BOXES = harq_slice
run-synth-harq_buffer: export BLOCK_LIBS = $(firstword $(SLICE_LIBS))
$(addprefix run-synth-,$(LEVELS)): run-synth-%:
	mkdir -p $(FLOW_BUILD)/$*
	rm -rf $(FLOW_BUILD)/$*/stages
	$(GATESYN) $(FLOW_ROOT)/tools/synth.tcl $* $(FLOW_BUILD)/$* $(call flow_sdc,$*) \
	  $(addprefix $(RTL_ROOT)/,$(call design_files,$*)) > $(FLOW_BUILD)/$*/synth.log 2>&1 \
	  || (tail -40 $(FLOW_BUILD)/$*/synth.log; exit 1)
	grep -E "FLOW-04[0-2]|PROOF-001" $(FLOW_BUILD)/$*/synth.log || true

# Placement, then the DEF, a picture and the timing of both corners
layout_scripts := $(addprefix $(FLOW_ROOT)/flow/,kit_setup.sh tracks.tcl scan_swap.tcl scan_stitch.tcl \
  libraries.tcl cell_counts.tcl placed_report.tcl picture.tcl spare_cells.tcl)
place_inputs = $(FLOW_BUILD)/$(1)/synth.v $(FLOW_BUILD)/$(1)/synth.sdc $(layout_scripts) \
  $(wildcard $(FLOW_ROOT)/flow/$(1)/*) $(KIT_DIR)/.source.sha256 $(FLOW_HOME)/Makefile \
  $(if $(filter harq_buffer,$(1)),$(SLICE_LEF) $(SLICE_LIBS) $(RTL_ROOT)/rtl/harq_pkg.sv $(FLOW_ROOT)/tools/repair_parts.tcl)
place_settings = $(filter-out NUM_CORES=%,$(call orfs,$(1))) $(OPENROAD) $(tool_versions)

$(addsuffix -place,$(LEVELS)): %-place: %-synth
	$(call stage,$(FLOW_BUILD)/$*/placed.stamp,$(call place_inputs,$*),$(call place_settings,$*),run-place-$*)

# The flow takes 1_2_yosys.v as old (-o), so its database of the netlist is
# removed here to have it read the new one.
$(addprefix run-place-,$(LEVELS)): run-place-%:
	mkdir -p $(call orfs_results,$*)
	cp $(FLOW_BUILD)/$*/synth.v $(call orfs_results,$*)/1_2_yosys.v
	cp $(FLOW_BUILD)/$*/synth.sdc $(call orfs_results,$*)/1_2_yosys.sdc
	rm -f $(call orfs_results,$*)/1_synth.odb $(call orfs_results,$*)/1_synth.sdc
	$(call orfs,$*) clean_floorplan clean_place
	$(call orfs,$*) place
	cd $(FLOW_BUILD)/$* && $(call level_env,$*) \
	  $(LAYPNR) -threads $(FLOW_THREADS) -exit $(FLOW_ROOT)/flow/placed_report.tcl \
	  > placed_report.log 2>&1 || (tail -20 placed_report.log; exit 1)
	grep -E "^(worst slack|tns|Placed:)" $(FLOW_BUILD)/$*/placed_report.log
	cd $(FLOW_BUILD)/$* && QT_QPA_PLATFORM=offscreen $(call level_env,$*) \
	  $(OPENROAD) -no_init -exit $(FLOW_ROOT)/flow/picture.tcl > picture.log 2>&1 \
	  || (tail -20 picture.log; exit 1)

# Clock tree, routing and the final layout
# The placed database goes on through the flow's own stages, then the final
# DEF, GDS and netlist are copied beside the other results for sign-off.
final_inputs = $(call orfs_results,$(1))/3_place.odb $(FLOW_ROOT)/flow/clock_tree.tcl $(if $(filter $(1),$(ECO_LEVELS)),$(FLOW_ROOT)/tools/eco_routed.tcl) \
  $(if $(filter $(1),$(ECO_FAST_LEVELS)),$(FLOW_ROOT)/tools/eco_hold_fast.tcl) \
  $(wildcard $(FLOW_ROOT)/flow/$(1)/*) $(call flow_sdc,$(1)) $(KIT_DIR)/.source.sha256 $(FLOW_HOME)/Makefile
final_settings = $(filter-out NUM_CORES=%,$(call orfs,$(1))) $(tool_versions) \
  $(if $(filter $(1),$(ECO_LEVELS)),ECO_OPTIONS="$(call eco_options,$(1))" ECO_SETUP_MARGIN=$(call eco_setup_margin,$(1)) \
  ECO_HOLD_MARGIN=$(call eco_hold_margin,$(1)) ECO_HOLD_BUFFER_PERCENT=$(ECO_HOLD_BUFFER_PERCENT) \
  $(if $(filter $(1),$(ECO_FAST_LEVELS)),ECO_FAST_HOLD_MARGIN=$(ECO_FAST_HOLD_MARGIN)))

harq_slice-final: harq_slice-place
	$(call stage,$(FLOW_BUILD)/harq_slice/final.stamp,$(call final_inputs,harq_slice),$(call final_settings,harq_slice),run-final-harq_slice)

harq_buffer-final: harq_buffer-place
	$(call stage,$(FLOW_BUILD)/harq_buffer/final.stamp,$(call final_inputs,harq_buffer) $(SLICE_LEF) $(SLICE_LIBS),$(call final_settings,harq_buffer),run-final-harq_buffer)

$(addprefix run-final-,$(LEVELS)): run-final-%:
	$(call orfs,$*) clean_cts clean_route clean_finish
	$(call orfs,$*) cts
	$(call orfs,$*) route
	$(if $(filter $*,$(ECO_LEVELS)),$(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) run-eco-$*)
	$(call orfs,$*) finish
	cp $(call orfs_results,$*)/6_final.def $(FLOW_BUILD)/$*/final.def
	cp $(call orfs_results,$*)/6_final.gds $(FLOW_BUILD)/$*/final.gds
	cp $(call orfs_results,$*)/6_final.v $(FLOW_BUILD)/$*/final.v
	cp $(call orfs_results,$*)/6_final.spef $(FLOW_BUILD)/$*/final.spef
	grep -E "^(worst slack|tns)|DRT-0199|Number of violations" $(FLOW_BUILD)/$*/logs/asap7/$*/base/*.log | tail -20 || true

# Routed-database ECO: the last hold and setup misses are repaired on
# extracted parasitics and routed again, then the flow's fill stage runs again
# on the result before finish. Both corners are repaired in one session.
# slice-23 missed sign-off by 13.0 ps of setup (drain_ready into the clock
# gates of u_drain, which the tree clocks about 190 ps before the mean) and
# 0.4 ps of hold (cfg_level[7]). A session at the slow corner alone undid its
# only round for too little gain, and a following one at the fast corner alone
# mended hold with buffers that left cfg_level[53] 72.8 ps short of setup
# (slice-23e), so the slice's session takes both corners and routes a round
# for any gain, which also lets it move the clocks of late registers. With
# both corners loaded the ECO read -27.0 ps of hold on slice-11, where sign-off
# read +7.8 ps, so the slice's hold aim stays small. The top's session ended
# at +3.6 ps of hold in its own report, where sign-off read -2.3 ps from
# drain_ready into u_drain (top-71), and a round for any gain changed nothing
# (top-71b). With both corners loaded the fast corner takes the slow delays,
# so the top then mends hold in a second session at the fast corner alone.
# That session sees no slow setup: at a 4 ps aim its buffers on the load
# port's inputs left load_tag 43.8 ps short of setup (top-71c), so it aims at
# 2 ps, which reaches only the endpoints that fail or nearly fail (its own
# report read 0.9 ps above sign-off there).
ECO_LEVELS := harq_slice harq_buffer
eco_options = $(if $(filter harq_slice,$(1)),-all_gains)
ECO_FAST_LEVELS := harq_buffer
ECO_FAST_HOLD_MARGIN ?= 2
eco_setup_margin = $(if $(filter harq_slice,$(1)),$(ECO_SLICE_SETUP_MARGIN),$(ECO_SETUP_MARGIN))
eco_hold_margin = $(if $(filter harq_slice,$(1)),$(ECO_SLICE_HOLD_MARGIN),$(ECO_HOLD_MARGIN))
# The slice aims at the setup margin of its own repair. Its hold aim stays
# small, because every port's minimum input delay counts from the mean.
ECO_SLICE_SETUP_MARGIN ?= 15
ECO_SLICE_HOLD_MARGIN ?= 3
# The ECO aims 35 ps above sign-off's setup bar. At 10 ps (its slack read
# 0.3 ps at top-37, and sign-off has read up to 2 ps below the ECO's own
# report) it left the top laid out on the slice with spare cells at +18.8 ps
# (top-58), where top-56 had +37.6 ps. At 35 ps it resized 95 cells and ended
# at +34.4 ps in its own report (top-59).
ECO_SETUP_MARGIN ?= 35
# The ECO ended top-50 at +5.5 ps of hold in its own session, where sign-off
# read -0.9 ps at the fast corner (drain_ready into u_drain), so it aims at
# 12 ps; setup had 38.6 ps to spare there.
ECO_HOLD_MARGIN ?= 12
ECO_HOLD_BUFFER_PERCENT ?= 60

$(addprefix run-eco-,$(LEVELS)): run-eco-%:
	cd $(FLOW_BUILD)/$* && FLOW_ROOT=$(FLOW_ROOT) RESULTS=$(call orfs_results,$*) PLATFORM_DIR=$(KIT_DIR) \
	  LEVEL_SDC=$(call flow_sdc,$*) ECO_SETUP_MARGIN=$(call eco_setup_margin,$*) \
	  ECO_HOLD_MARGIN=$(call eco_hold_margin,$*) ECO_HOLD_BUFFER_PERCENT=$(ECO_HOLD_BUFFER_PERCENT) \
	  ECO_OPTIONS="$(call eco_options,$*)" \
	  $(call level_env,$*) $(LAYPNR) -threads $(FLOW_THREADS) -exit $(FLOW_ROOT)/tools/eco_routed.tcl \
	  > eco.log 2>&1 || (tail -20 eco.log; exit 1)
	grep -E "^(worst slack|tns)" $(FLOW_BUILD)/$*/eco.log
	$(if $(filter $*,$(ECO_FAST_LEVELS)),cd $(FLOW_BUILD)/$* && FLOW_ROOT=$(FLOW_ROOT) RESULTS=$(call orfs_results,$*) \
	  PLATFORM_DIR=$(KIT_DIR) LEVEL_SDC=$(call flow_sdc,$*) \
	  ECO_FAST_HOLD_MARGIN=$(ECO_FAST_HOLD_MARGIN) ECO_HOLD_BUFFER_PERCENT=$(ECO_HOLD_BUFFER_PERCENT) \
	  $(call level_env,$*) $(LAYPNR) -threads $(FLOW_THREADS) -exit $(FLOW_ROOT)/tools/eco_hold_fast.tcl \
	  > eco_fast.log 2>&1 || (tail -20 eco_fast.log; exit 1))
	$(if $(filter $*,$(ECO_FAST_LEVELS)),grep -E "^(worst slack|tns)" $(FLOW_BUILD)/$*/eco_fast.log)
	$(call orfs,$*) do-5_3_fillcell do-5_route do-5_route.sdc

# Global route, for congestion only
$(addsuffix -groute,$(LEVELS)): %-groute:
	cd $(FLOW_BUILD)/$* && $(call level_env,$*) \
	  $(LAYPNR) -threads $(FLOW_THREADS) -exit $(FLOW_ROOT)/flow/global_route.tcl \
	  > global_route.log 2>&1 || (tail -20 global_route.log; exit 1)
	grep -E "GRT-9011|Total overflow|^worst slack|^tns" $(FLOW_BUILD)/$*/global_route.log || true
	cd $(FLOW_BUILD)/$* && python3 $(FLOW_ROOT)/flow/congestion_map.py congestion.rpt placed.def congestion.png $(SLICE_LEF) $(KIT_DIR)/lef/fakeram_256x64.lef

# Slice views from the routed slice, one corner a session
views_inputs = $(call orfs_results,harq_slice)/6_final.odb $(FLOW_ROOT)/flow/write_views.tcl \
  $(FLOW_ROOT)/flow/libraries.tcl $(call flow_sdc,harq_slice) $(KIT_DIR)/.source.sha256

harq_slice-views: harq_slice-final
	$(call stage,$(ROUTED_VIEWS)/views.stamp,$(views_inputs),$(LAYPNR) $(tool_versions),run-views-harq_slice)

# Slice views from the placed slice, with ideal clocks and estimated wires
placed_views_inputs = $(call orfs_results,harq_slice)/3_place.odb $(FLOW_ROOT)/flow/write_views.tcl \
  $(FLOW_ROOT)/flow/libraries.tcl $(call flow_sdc,harq_slice) $(KIT_DIR)/.source.sha256

harq_slice-placed-views: harq_slice-place
	$(call stage,$(PLACED_VIEWS)/views.stamp,$(placed_views_inputs),$(LAYPNR) $(tool_versions),run-placed-views-harq_slice)

run-placed-views-harq_slice:
	mkdir -p $(PLACED_VIEWS)
	for corner in slow typical fast; do \
	  cd $(FLOW_BUILD)/harq_slice && $(call level_env,harq_slice) CORNER_NAME=$$corner VIEW_STAGE=placed \
	    VIEWS=$(PLACED_VIEWS) VIEW_SDC=$(call flow_sdc,harq_slice) SDC_NO_DRIVERS=1 \
	    $(LAYPNR) -threads $(FLOW_THREADS) -exit $(FLOW_ROOT)/flow/write_views.tcl \
	    > $(PLACED_VIEWS)/$$corner.log 2>&1 || { tail -20 $(PLACED_VIEWS)/$$corner.log; exit 1; }; \
	done
	grep -c "cell (\"harq_slice\")" $(addprefix $(PLACED_VIEWS)/harq_slice_,SS.lib TT.lib FF.lib)

run-views-harq_slice run-views-harq_buffer: run-views-%:
	mkdir -p $(FLOW_BUILD)/$*/views
	for corner in slow typical fast; do \
	  cd $(FLOW_BUILD)/$* && $(call level_env,$*) CORNER_NAME=$$corner \
	    VIEWS=$(FLOW_BUILD)/$*/views VIEW_SDC=$(call flow_sdc,$*) SDC_NO_DRIVERS=1 \
	    $(LAYPNR) -threads $(FLOW_THREADS) -exit $(FLOW_ROOT)/flow/write_views.tcl \
	    > $(FLOW_BUILD)/$*/views/$$corner.log 2>&1 || { tail -20 $(FLOW_BUILD)/$*/views/$$corner.log; exit 1; }; \
	done
	grep -c "cell (\"$*\")" $(FLOW_BUILD)/$*/views/$*_SS.lib $(FLOW_BUILD)/$*/views/$*_TT.lib $(FLOW_BUILD)/$*/views/$*_FF.lib

# The top's hand-off views, from its final layout and the slice's views
top_views_inputs = $(call orfs_results,harq_buffer)/6_final.odb $(FLOW_ROOT)/flow/write_views.tcl \
  $(FLOW_ROOT)/flow/libraries.tcl $(call flow_sdc,harq_buffer) $(KIT_DIR)/.source.sha256 $(SLICE_LIBS)

harq_buffer-views: harq_buffer-final
	$(call stage,$(FLOW_BUILD)/harq_buffer/views/views.stamp,$(top_views_inputs),$(LAYPNR) $(tool_versions),run-views-harq_buffer)

# Views of the routed databases that the build folder holds, without the stages before them
# The flow's own stamps carry the checkout's path, so a build folder made from another checkout would
# otherwise place and route both levels again.
.PHONY: final-views
final-views:
	for level in $(LEVELS); do \
	  test -f $(FLOW_BUILD)/$$level/results/asap7/$$level/base/6_final.odb || { echo "no routed database of $$level"; exit 1; }; \
	done
	$(call stage,$(SLICE_VIEWS)/views.stamp,$(views_inputs),$(LAYPNR) $(tool_versions),run-views-harq_slice)
	$(call stage,$(FLOW_BUILD)/harq_buffer/views/views.stamp,$(top_views_inputs),$(LAYPNR) $(tool_versions),run-views-harq_buffer)

# Hand-off folder
# Both levels' views of the routed databases, the constraints of each mode resolved on the layout, and the kit
# set-up script. Every view is read back by the tool that uses it before the manifest is written.
HANDOFF_DIR ?= $(FLOW_ROOT)/build/handoff
HANDOFF_CHECK ?= $(FLOW_ROOT)/build/handoff_check
HANDOFF_MODES := func shift
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
handoff_block_views = $(if $(filter harq_buffer,$(1)),BLOCK_VIEWS=$(HANDOFF_DIR)/harq_slice)

.PHONY: handoff handoff-readback handoff-selftest $(addprefix handoff-files-,$(LEVELS)) $(addprefix handoff-readback-,$(LEVELS))

handoff: kit final-views
	rm -rf $(HANDOFF_DIR) $(HANDOFF_CHECK)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_CHECK)
	$(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) $(addprefix handoff-files-,$(LEVELS))
	cp $(FLOW_ROOT)/flow/kit_setup.sh $(HANDOFF_DIR)/kit_setup.sh
	$(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) handoff-readback
	cd $(FLOW_ROOT) && python3 scripts/handoff_manifest.py $(HANDOFF_DIR) \
	  $(foreach level,$(LEVELS),--database $(level)=$(call orfs_results,$(level))/6_final.odb)
	head -n 12 $(HANDOFF_DIR)/MANIFEST.tsv

# The mode files are read on the routed database with its SPEF, so that the port budgets take this layout's
# clock arrival, and the drivers stay in, since these are the block's own constraints.
$(addprefix handoff-files-,$(LEVELS)): handoff-files-%:
	mkdir -p $(HANDOFF_DIR)/$* $(HANDOFF_CHECK)
	cp $(FLOW_BUILD)/$*/final.gds $(HANDOFF_DIR)/$*/$*.gds
	cp $(addprefix $(FLOW_BUILD)/$*/views/$*,.lef .v .spef _SS.lib _TT.lib _FF.lib) $(HANDOFF_DIR)/$*/
	for mode in $(HANDOFF_MODES); do \
	  cd $(FLOW_BUILD)/$* && env -u SDC_NO_DRIVERS $(call level_env,$*) PLATFORM_DIR=$(KIT_DIR) \
	    SPEF=$(FLOW_BUILD)/$*/views/$*.spef MODE_SDC=$(FLOW_ROOT)/constraints/$*_$$mode.sdc \
	    OUT_SDC=$(HANDOFF_DIR)/$*/$*_$$mode.sdc \
	    $(LAYPNR) -threads $(FLOW_THREADS) -exit $(FLOW_ROOT)/flow/write_mode_sdc.tcl \
	    > $(HANDOFF_CHECK)/$*_$${mode}_write.log 2>&1 || { tail -20 $(HANDOFF_CHECK)/$*_$${mode}_write.log; exit 1; }; \
	done

handoff-readback: $(addprefix handoff-readback-,$(LEVELS))

# LEF and Liberty by the router, with one instance of the block linked against them, then the netlist linked
# against the views of the level below with each mode's SDC read onto it, and the GDS by KLayout.
$(addprefix handoff-readback-,$(LEVELS)): handoff-readback-%:
	mkdir -p $(HANDOFF_CHECK)
	cd $(HANDOFF_CHECK) && LEVEL=$* HANDOFF=$(HANDOFF_DIR) CHECK=views PLATFORM_DIR=$(KIT_DIR) $(call handoff_block_views,$*) \
	  $(LAYPNR) -threads $(FLOW_THREADS) -exit $(FLOW_ROOT)/flow/readback_views.tcl > $*_views.log 2>&1 \
	  || { tail -5 $(HANDOFF_CHECK)/$*_views.log; echo "readback FAIL $*: LEF or Liberty ($(HANDOFF_CHECK)/$*_views.log)"; exit 1; }
	grep -E "^(netlist|lef|liberty|block instance)" $(HANDOFF_CHECK)/$*_views.log
	for mode in $(HANDOFF_MODES); do \
	  log=$(HANDOFF_CHECK)/$*_$${mode}_sdc.log; \
	  cd $(HANDOFF_CHECK) && LEVEL=$* HANDOFF=$(HANDOFF_DIR) CHECK=sdc MODE=$$mode PLATFORM_DIR=$(KIT_DIR) $(call handoff_block_views,$*) \
	    $(LAYPNR) -threads $(FLOW_THREADS) -exit $(FLOW_ROOT)/flow/readback_views.tcl > $$log 2>&1 \
	    || { tail -5 $$log; echo "readback FAIL $*: netlist or $$mode SDC ($$log)"; exit 1; }; \
	  grep -E "^(netlist $*:|sdc |  )" $$log; \
	done
	$(KLAYOUT_PYTHON) $(FLOW_ROOT)/scripts/check_gds.py --gds $(HANDOFF_DIR)/$*/$*.gds --lef $(HANDOFF_DIR)/$*/$*.lef \
	  --top $* $(if $(filter harq_buffer,$*),--contains harq_slice) > $(HANDOFF_CHECK)/$*_gds.log 2>&1 \
	  || { cat $(HANDOFF_CHECK)/$*_gds.log; echo "readback FAIL $*: GDS"; exit 1; }
	cat $(HANDOFF_CHECK)/$*_gds.log

# The readback must fail on a copy of the folder whose slice TT Liberty is cut off halfway.
HANDOFF_SELFTEST := $(FLOW_ROOT)/build/handoff_selftest

handoff-selftest:
	test -f $(HANDOFF_DIR)/MANIFEST.tsv || { echo "no hand-off folder to spoil: run make handoff"; exit 1; }
	rm -rf $(HANDOFF_SELFTEST)
	mkdir -p $(HANDOFF_SELFTEST)/views/harq_slice $(HANDOFF_SELFTEST)/check
	for file in $(HANDOFF_DIR)/harq_slice/*; do ln -s $$file $(HANDOFF_SELFTEST)/views/harq_slice/; done
	rm $(HANDOFF_SELFTEST)/views/harq_slice/harq_slice_TT.lib
	head -c $$(( $$(stat -c %s $(HANDOFF_DIR)/harq_slice/harq_slice_TT.lib) / 2 )) $(HANDOFF_DIR)/harq_slice/harq_slice_TT.lib \
	  > $(HANDOFF_SELFTEST)/views/harq_slice/harq_slice_TT.lib
	if $(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) handoff-readback-harq_slice HANDOFF_DIR=$(HANDOFF_SELFTEST)/views \
	    HANDOFF_CHECK=$(HANDOFF_SELFTEST)/check > $(HANDOFF_SELFTEST)/readback.out 2>&1; then \
	  cat $(HANDOFF_SELFTEST)/readback.out; echo "selftest: the readback passed a truncated Liberty"; exit 1; \
	fi
	grep "readback FAIL" $(HANDOFF_SELFTEST)/readback.out
	grep -E "ERROR|Error" $(HANDOFF_SELFTEST)/check/harq_slice_views.log | head -3
	echo "selftest: the readback fails on the truncated harq_slice_TT.lib"

# Figures of the integration notes
# Clock insertion is measured on each routed level with its SPEF, one corner a session, and the tables go to
# doc/generated, named after LAYOUT_RUN.
INTEGRATION_DIR ?= $(FLOW_ROOT)/build/integration
INTEGRATION_DOC ?= $(FLOW_ROOT)/doc/generated
LAYOUT_RUN ?= the layouts in build/flow
insertion_macros = $(if $(filter harq_buffer,$(1)),harq_slice,fakeram_256x64)
level_chains = $(FLOW_BUILD)/$(1)/reports/asap7/$(1)/base/scan_chains.rpt

.PHONY: integration-figures
integration-figures: final-views
	mkdir -p $(INTEGRATION_DIR)
	for corner in slow fast; do \
	  cd $(FLOW_BUILD)/harq_buffer && env -u SDC_NO_DRIVERS $(call level_env,harq_buffer) PLATFORM_DIR=$(KIT_DIR) CORNER_NAME=$$corner \
	    MACRO_CELLS=$(call insertion_macros,harq_buffer) SPEF=$(FLOW_BUILD)/harq_buffer/views/harq_buffer.spef \
	    MODE_SDC=$(FLOW_ROOT)/constraints/harq_buffer_func.sdc \
	    $(LAYPNR) -threads $(FLOW_THREADS) -exit $(FLOW_ROOT)/flow/clock_insertion.tcl \
	    > $(INTEGRATION_DIR)/harq_buffer.$$corner.log 2>&1 || { tail -20 $(INTEGRATION_DIR)/harq_buffer.$$corner.log; exit 1; }; \
	  cd $(FLOW_BUILD)/harq_slice && env -u SDC_NO_DRIVERS $(call level_env,harq_slice) PLATFORM_DIR=$(KIT_DIR) CORNER_NAME=$$corner \
	    MACRO_CELLS=$(call insertion_macros,harq_slice) SPEF=$(SLICE_VIEWS)/harq_slice.spef \
	    MODE_SDC=$(FLOW_ROOT)/constraints/harq_slice_func.sdc \
	    $(LAYPNR) -threads $(FLOW_THREADS) -exit $(FLOW_ROOT)/flow/clock_insertion.tcl \
	    > $(INTEGRATION_DIR)/harq_slice.$$corner.log 2>&1 || { tail -20 $(INTEGRATION_DIR)/harq_slice.$$corner.log; exit 1; }; \
	done
	grep -h "^INSERTION" $(INTEGRATION_DIR)/*.log
	cd $(FLOW_ROOT) && python3 scripts/integration_figures.py --run "$(LAYOUT_RUN)" --out $(INTEGRATION_DOC) \
	  --top-def $(FLOW_BUILD)/harq_buffer/final.def --slice-def $(FLOW_BUILD)/harq_slice/final.def \
	  --top-lef $(FLOW_BUILD)/harq_buffer/views/harq_buffer.lef --slice-lef $(SLICE_LEF) \
	  --cell-lef $(KIT_DIR)/lef/fakeram_256x64.lef \
	  --top-chains $(call level_chains,harq_buffer) --slice-chains $(call level_chains,harq_slice) \
	  --top-netlist $(FLOW_BUILD)/harq_buffer/views/harq_buffer.v --slice-netlist $(SLICE_VIEWS)/harq_slice.v \
	  --insertion $(foreach level,harq_buffer harq_slice,$(foreach corner,slow fast,$(INTEGRATION_DIR)/$(level).$(corner).log)) \
	  --power-config signoff/harq_buffer.toml

# Power of both routed levels from the workload's activity
# Each slice instance of the simulation gets its own activity on the one slice layout, and the top's own cells
# get the top's. The slices are timing models at the top, so their power comes only from their own runs.
POWER_DIR ?= $(FLOW_ROOT)/build/power
POWER_SAIF ?= $(POWER_DIR)/workload.saif
POWER_TABLE ?= $(FLOW_ROOT)/doc/generated/power.rst
SRAM_POWER_MW ?= 1.2
POWER_SLICES := $(addprefix u_slice,0 1 2 3 4 5 6 7)
core_period_ps = $$(python3 -c 'import json, sys; print(1000 * json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(FLOW_ROOT)/designs/harq_buffer.json)

.PHONY: power-levels
power-levels: final-views
	test -f $(POWER_SAIF) || { echo "no activity: $(POWER_SAIF)"; exit 1; }
	cd $(FLOW_ROOT) && python3 scripts/saif_activity.py --saif $(POWER_SAIF) --scope harq_tb.dut \
	  --netlist $(FLOW_BUILD)/harq_buffer/views/harq_buffer.v --period-ps $(core_period_ps) \
	  --tcl $(POWER_DIR)/harq_buffer.tcl --summary $(POWER_DIR)/harq_buffer.json
	cd $(FLOW_ROOT) && for slice in $(POWER_SLICES); do \
	  python3 scripts/saif_activity.py --saif $(POWER_SAIF) --scope harq_tb.dut.$$slice \
	    --netlist $(SLICE_VIEWS)/harq_slice.v --period-ps $(core_period_ps) \
	    --tcl $(POWER_DIR)/$$slice.tcl --summary $(POWER_DIR)/$$slice.json || exit 1; \
	done
	cd $(FLOW_BUILD)/harq_buffer && env -u SDC_NO_DRIVERS $(call level_env,harq_buffer) PLATFORM_DIR=$(KIT_DIR) \
	  SPEF=$(FLOW_BUILD)/harq_buffer/views/harq_buffer.spef MODE_SDC=$(FLOW_ROOT)/constraints/harq_buffer_func.sdc \
	  ACTIVITY=$(POWER_DIR)/harq_buffer.tcl $(LAYPNR) -threads $(FLOW_THREADS) -exit $(FLOW_ROOT)/flow/power.tcl \
	  > $(POWER_DIR)/harq_buffer.log 2>&1 || { tail -20 $(POWER_DIR)/harq_buffer.log; exit 1; }
	cd $(FLOW_BUILD)/harq_slice && env -u SDC_NO_DRIVERS $(call level_env,harq_slice) PLATFORM_DIR=$(KIT_DIR) \
	  SPEF=$(SLICE_VIEWS)/harq_slice.spef MODE_SDC=$(FLOW_ROOT)/constraints/harq_slice_func.sdc \
	  ACTIVITY="$(addprefix $(POWER_DIR)/,$(addsuffix .tcl,$(POWER_SLICES)))" \
	  $(LAYPNR) -threads $(FLOW_THREADS) -exit $(FLOW_ROOT)/flow/power.tcl \
	  > $(POWER_DIR)/harq_slice.log 2>&1 || { tail -20 $(POWER_DIR)/harq_slice.log; exit 1; }
	cd $(FLOW_ROOT) && python3 scripts/power_table.py --dir $(POWER_DIR) --sram-mw $(SRAM_POWER_MW) \
	  --source "$(LAYOUT_RUN) and the workload run (+test=workload +seed=1)" \
	  --out $(POWER_TABLE)

# Equivalence of the placed slice with its RTL
# The netlist is the placed database's (scan flops, chains and repair
# buffers), written by laypnr. eqcheck refuses paths through links and inputs
# in its working folder, so it runs in the real folder, with its inputs in
# in/ below it. The scan outputs come off both sides, and scan_en and
# test_mode are held at their functional 0. Both sides start from rst_n held
# low, since the slice's registers behind the reset synchronizer have no
# power-up value that the two share. Only exit 0 passes.
EQUIV_DIR := $(FLOW_BUILD)/harq_slice/equiv
EQUIV_BUDGET_S ?= 600
EQUIV_THREADS ?= 4
EQUIV_RESET := rst_n: 0
EQUIV_RESET_CYCLES ?= 4
EQUIV_CONSTANTS := scan_en: 0, test_mode: 0
# Registers without reset keep eqcheck's default. chosen_after_reset, a weaker
# claim, ended with no answer as well.
EQUIV_UNSET_REGISTERS ?= fixed
# The reference holds x where the RTL leaves a value open (x Index and x
# Const in ref_findings.txt): the read of entry 7 of each bank queue's 7-entry
# store (SV-276), which the pointers never reach after a reset, and the
# default arms of multiplexers that no select reaches. Under golden_x: free
# eqcheck must show that no state after the reset gets there, and that search
# used up its budget every time (exit 2 after 240 to 1,291 s), so an x of the
# reference is taken as any value, as gatesyn help ref advises for these
# findings.
EQUIV_GOLDEN_X := dont_care
equiv_libs = $(foreach group,AO INVBUF OA SIMPLE SEQ,$(sort $(wildcard $(KIT_DIR)/lib/NLDM/asap7sc7p5t_$(group)_[RL]VT_SS_nldm_*.lib*))) \
  $(KIT_DIR)/lib/NLDM/fakeram_256x64.lib
equiv_inputs = $(call orfs_results,harq_slice)/3_place.odb $(addprefix $(RTL_ROOT)/,$(call design_files,harq_slice)) \
  $(FLOW_BUILD)/harq_slice/synth.v $(FLOW_ROOT)/flow/write_netlist.tcl $(KIT_DIR)/.source.sha256
equiv_settings = $(EQUIV_BUDGET_S) $(EQUIV_RESET) $(EQUIV_RESET_CYCLES) $(EQUIV_CONSTANTS) $(EQUIV_UNSET_REGISTERS) $(EQUIV_GOLDEN_X) \
  $(notdir $(equiv_libs)) $(tool_versions) $$($(EQCHECK) --version 2>&1 | head -1)

harq_slice-equiv: harq_slice-place
	$(call stage,$(EQUIV_DIR)/equiv.stamp,$(equiv_inputs),$(equiv_settings),run-equiv-harq_slice)

# The project's CI calls the check by this name too
harq_slice-eqcheck: harq_slice-equiv

run-equiv-harq_slice:
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	cd $(FLOW_BUILD)/harq_slice && RESULTS=$(call orfs_results,harq_slice) NETLIST=$(EQUIV_DIR)/in/placed.v \
	  $(LAYPNR) -threads $(EQUIV_THREADS) -exit $(FLOW_ROOT)/flow/write_netlist.tcl > $(EQUIV_DIR)/write_netlist.log 2>&1 \
	  || (tail -20 $(EQUIV_DIR)/write_netlist.log; exit 1)
	python3 -c "$$REMOVE_SCAN_OUT" $(EQUIV_DIR)/in/placed.v $(EQUIV_DIR)/in/net.v
	$(GATESYN) ref --top harq_slice --threads $(EQUIV_THREADS) $(addprefix --lib ,$(equiv_libs)) \
	  --remove-port scan_out --findings $(EQUIV_DIR)/ref_findings.txt -o $(EQUIV_DIR)/in/ref.v \
	  $(addprefix $(RTL_ROOT)/,$(call design_files,harq_slice)) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || (tail -20 $(EQUIV_DIR)/ref.log; exit 1)
	cp -r $(FLOW_BUILD)/harq_slice/stages $(EQUIV_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'harq_slice'"; \
	  echo "verilog_design2_top: 'harq_slice'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(equiv_libs)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $(EQUIV_GOLDEN_X)"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {$(EQUIV_CONSTANTS)}"; \
	  echo "reset: {$(EQUIV_RESET)}"; \
	  echo "reset_cycles: $(EQUIV_RESET_CYCLES)"; \
	  echo "unset_registers: $(EQUIV_UNSET_REGISTERS)"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && status=0 && \
	  { /usr/bin/time -f "eqcheck: %e s wall, %M KB" $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 || status=$$?; } && \
	  tail -5 eqcheck.out && echo "eqcheck: exit $$status" && [ $$status -eq 0 ]

comma := ,
empty :=
space := $(empty) $(empty)

# Scan outputs off a copy of the netlist: the port goes, its bits stay as a wire
define REMOVE_SCAN_OUT
import re, sys
text = open(sys.argv[1]).read()
head, sep, body = text.partition(");")
head = re.sub(r",\s*scan_out\b", "", head, count=1)
head = re.sub(r"\bscan_out\s*,\s*", "", head, count=1)
body, count = re.subn(r"\boutput\s+(\[\d+:\d+\]\s*)scan_out\s*;", r"wire \1scan_out;", body, count=1)
if count != 1:
    sys.exit("no scan_out output in " + sys.argv[1])
open(sys.argv[2], "w").write(head + sep + body)
endef
export REMOVE_SCAN_OUT
