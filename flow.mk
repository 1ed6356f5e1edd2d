PROJECT_ROOT := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
FLOW_THREADS = 8

PART_BUILD ?= build/osudm_part
TOP_BUILD ?= build/osudm_top

# a speed grade names its own flow settings and mode constraints, which include the base ones
PART_FLOW ?= osudm_part
TOP_FLOW ?= osudm_top
CONSTRAINTS ?= constraints

# the partition's sign-off, hand-off views and reports take the budgets derived from the routed top, while
# revision A's layout stages keep those under which it was built, so that they rebuild the same database
PART_CONSTRAINTS ?= constraints/derived_1125
level_constraints = $(if $(filter osudm_part,$(1)),$(PART_CONSTRAINTS),$(CONSTRAINTS))

# the signed-off partition of revisions A, B and C: each revision's final layout with the threshold swaps that
# the partition's budgets need (eco/budget_swaps.txt), placement and wires unchanged. A grade whose final
# layout meets its budgets sets PART_SIGNED_STAGE to 6_1_final
PART_SIGNED_STAGE ?= 6_2_budget_swap
BUDGET_SWAPS ?= eco/budget_swaps.txt

flow_configs = $(sort flow/$(1)/config.mk flow/$(2)/config.mk)
flow_osudm_part = $(PART_FLOW)
flow_osudm_top = $(TOP_FLOW)

design_list = $(shell $(PYTHON) -c 'import json, os, sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2]) or []) if os.path.exists(sys.argv[1]) else "")' $(1) $(2))
PART_FILES ?= $(call design_list,designs/osudm_part.json,files)
TOP_FILES ?= $(call design_list,designs/osudm_top.json,files)
PART_INCLUDES ?= $(call design_list,designs/osudm_part.json,inc)
TOP_INCLUDES ?= $(call design_list,designs/osudm_top.json,inc)

# DFFHQx4 has no scan twin. The platform's own list is replaced on the command line, where it wins
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# synthesis maps to LVT and RVT, and SLVT comes only from timing repair, to stay under the 35% cap
SYNTH_DONT_USE = $(FLOW_DONT_USE) *_ASAP7_75t_SL

STAGE = $(PYTHON) scripts/stage_hash.py

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/config.mk \
	CONSTRAINTS_ROOT=$(abspath $(CONSTRAINTS)) \
	WORK_HOME=$(abspath $(2)) \
	LEVEL_DIR=$(abspath $(2)) \
	PROJECT_ROOT=$(PROJECT_ROOT) \
	NUM_CORES=$(FLOW_THREADS)

orfs_part = $(call orfs,$(PART_FLOW),$(PART_BUILD)) \
	PART_FILES="$(abspath $(PART_FILES))" \
	VERILOG_INCLUDE_DIRS="$(abspath $(PART_INCLUDES))"

orfs_top = $(call orfs,$(TOP_FLOW),$(TOP_BUILD)) \
	TOP_FILES="$(abspath $(TOP_FILES))" \
	VERILOG_INCLUDE_DIRS="$(abspath $(TOP_INCLUDES))"

PART_GPL_ODB = $(PART_BUILD)/3_2_scan_stitch.odb
PART_PLACED_ODB = $(PART_BUILD)/3_3_detail_place.odb

mode_constraints = $(addprefix $(CONSTRAINTS)/$(1)/,grade.tcl func.sdc shift.sdc) \
	$(addprefix constraints/$(1)/,func_mode.sdc shift_mode.sdc common.sdc)
PART_SDC = $(call mode_constraints,osudm_part) constraints/osudm_part/clock_drive.tcl
TOP_SDC = $(call mode_constraints,osudm_top)
PART_CONFIGS = $(call flow_configs,osudm_part,$(PART_FLOW))
TOP_CONFIGS = $(call flow_configs,osudm_top,$(TOP_FLOW))

# synthesis
# ORFS judges its steps by file dates, so its synthesis is cleaned first whenever the stamp calls for a run
define synthesis
	@test -n "$(4)" || { echo "$(1): no RTL file list (designs/$(1).json)"; exit 1; }
	@$(STAGE) --name $(1)/1_synth --stamp $(2)/1_synth.hash --output $(2)/1_synth.v \
	  --input $(4) $(7) $(5) \
	  --setting "DONT_USE_CELLS=$(SYNTH_DONT_USE)" --setting "THREADS=$(FLOW_THREADS)" \
	  --tool yosys --tool openroad -- \
	  bash -c '$(3) DONT_USE_CELLS="$(SYNTH_DONT_USE)" clean_synth && $(3) DONT_USE_CELLS="$(SYNTH_DONT_USE)" $(6) && \
	    cp $(2)/results/asap7/$(1)/base/1_2_yosys.v $(2)/1_synth.v && \
	    cp $(2)/reports/asap7/$(1)/base/synth_stat.txt $(2)/1_synth_stat.txt && \
	    cp -n $(2)/1_synth_stat.txt $(2)/1_synth_stat.first.txt'
endef

.PHONY: synth-part synth-top
synth-part:
	$(call synthesis,osudm_part,$(PART_BUILD),$(orfs_part),$(PART_FILES),$(PART_SDC),synth,$(PART_CONFIGS))

# the top stops at the netlist until the partition has an abstract for its database
synth-top:
	$(call synthesis,osudm_top,$(TOP_BUILD),$(orfs_top),$(TOP_FILES),$(TOP_SDC),$(abspath $(TOP_BUILD))/results/asap7/osudm_top/base/1_2_yosys.v,$(TOP_CONFIGS))

# partition stages, each reading the previous one's database
PART_STAGE_INPUTS = flow/scripts/open.tcl flow/scripts/layout_image.py $(PART_CONFIGS) $(PART_SDC)

define part_stage
	@$(STAGE) --name osudm_part/$(1) --stamp $(PART_BUILD)/$(1).hash --output $(PART_BUILD)/$(1).$(4) \
	  --input $(PART_BUILD)/$(2).hash flow/scripts/$(3).tcl $(PART_STAGE_INPUTS) \
	  --setting "DONT_USE_CELLS=$(FLOW_DONT_USE)" --setting "THREADS=$(FLOW_THREADS)" \
	  --tool openroad -- \
	  $(orfs_part) DONT_USE_CELLS="$(FLOW_DONT_USE)" run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/$(3).tcl \
	    RUN_LOG_NAME_STEM=$(1) STAGE_NAME=$(1) PREVIOUS_STAGE=$(2)
endef

.PHONY: floorplan-part gpl-part place-part
floorplan-part: synth-part
	$(call part_stage,2_1_floorplan,1_synth,floorplan,odb)
	$(call part_stage,2_2_macro_place,2_1_floorplan,macro_place,odb)
	$(call part_stage,2_3_pin_place,2_2_macro_place,pin_place,odb)
	$(call part_stage,2_4_pdn,2_3_pin_place,pdn,odb)
	$(call part_stage,2_5_scan_swap,2_4_pdn,scan_swap,odb)

gpl-part: floorplan-part
	$(call part_stage,3_1_global_place,2_5_scan_swap,global_place,odb)
	$(call part_stage,3_2_scan_stitch,3_1_global_place,scan_stitch,odb)

place-part: gpl-part
	$(call part_stage,3_3_detail_place,3_2_scan_stitch,detail_place,odb)
	$(call part_stage,3_4_report,3_3_detail_place,report,rpt)

# clock trees, routing and the final layout
.PHONY: cts-part route-part final-part
cts-part: place-part
	$(call part_stage,4_1_cts,3_3_detail_place,cts,odb)

route-part: cts-part
	$(call part_stage,5_1_grt,4_1_cts,global_route,odb)
	$(call part_stage,5_2_drt,5_1_grt,detail_route,odb)

final-part: route-part
	$(call part_stage,6_1_final,5_2_drt,final,gds)
	$(if $(filter 6_2_budget_swap,$(PART_SIGNED_STAGE)),$(call budget_swap,$(PART_BUILD)))

# the threshold swaps on a final layout in folder $(1)
define budget_swap
	@$(STAGE) --name $(1)/6_2_budget_swap --stamp $(1)/6_2_budget_swap.hash --output $(1)/6_2_budget_swap.gds \
	  --input $(1)/6_1_final.hash flow/scripts/budget_swap.tcl flow/scripts/open.tcl $(BUDGET_SWAPS) $(PART_CONFIGS) \
	  --setting "THREADS=$(FLOW_THREADS)" --tool openroad --tool klayout -- \
	  $(call orfs,$(PART_FLOW),$(1)) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/budget_swap.tcl \
	    RUN_LOG_NAME_STEM=6_2_budget_swap STAGE_NAME=6_2_budget_swap PREVIOUS_STAGE=6_1_final \
	    BUDGET_SWAPS=$(abspath $(BUDGET_SWAPS))
endef

# top stages, with the partition read from its hand-off views
# The layout stages read the views of revision A's final layout, on which the top was placed and routed. The
# final stage merges the signed-off partition of PART_VIEWS, whose abstract is the same
PART_VIEWS ?= build/handoff/A/osudm_part
TOP_LAYOUT_HANDOFF ?= build/handoff/layout
TOP_LAYOUT_VIEWS ?= $(TOP_LAYOUT_HANDOFF)/osudm_part
view_files = $(addprefix $(1)/,osudm_part.lef osudm_part_SS.lib osudm_part_FF.lib osudm_part.gds)
PART_VIEW_FILES = $(call view_files,$(PART_VIEWS))
top_stage_inputs = flow/scripts/open.tcl flow/scripts/top_open.tcl flow/scripts/layout_image.py $(TOP_CONFIGS) $(TOP_SDC) \
	$(call view_files,$(1))
TOP_STAGE_INPUTS = $(call top_stage_inputs,$(TOP_LAYOUT_VIEWS))

# name, previous stage, script, output extension, and the partition views of the final stage
define top_stage
	@$(STAGE) --name osudm_top/$(1) --stamp $(TOP_BUILD)/$(1).hash --output $(TOP_BUILD)/$(1).$(4) \
	  --input $(TOP_BUILD)/$(2).hash flow/scripts/$(3).tcl $(call top_stage_inputs,$(or $(5),$(TOP_LAYOUT_VIEWS))) \
	  --setting "DONT_USE_CELLS=$(FLOW_DONT_USE)" --setting "THREADS=$(FLOW_THREADS)" \
	  --tool openroad -- \
	  $(orfs_top) PART_VIEW_DIR=$(abspath $(or $(5),$(TOP_LAYOUT_VIEWS))) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	    run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/$(3).tcl \
	    RUN_LOG_NAME_STEM=$(1) STAGE_NAME=$(1) PREVIOUS_STAGE=$(2)
endef

# views of the final layout, for the top's layout stages
.PHONY: handoff-part-layout
handoff-part-layout:
	$(MAKE) --no-print-directory handoff-part HANDOFF_HOME=$(TOP_LAYOUT_HANDOFF) PART_SIGNED_STAGE=6_1_final

.PHONY: floorplan-top place-top cts-top route-top final-top
floorplan-top: synth-top handoff-part-layout
	$(call top_stage,2_1_floorplan,1_synth,top_floorplan,odb)
	$(call top_stage,2_2_pin_place,2_1_floorplan,top_pin_place,odb)
	$(call top_stage,2_3_pdn,2_2_pin_place,top_pdn,odb)
	$(call top_stage,2_4_scan_swap,2_3_pdn,top_scan_swap,odb)

place-top: floorplan-top
	$(call top_stage,3_1_global_place,2_4_scan_swap,top_global_place,odb)
	$(call top_stage,3_2_scan_stitch,3_1_global_place,top_scan_stitch,odb)
	$(call top_stage,3_3_detail_place,3_2_scan_stitch,top_detail_place,odb)
	$(call top_stage,3_4_report,3_3_detail_place,top_report,rpt)

cts-top: place-top
	$(call top_stage,4_1_cts,3_3_detail_place,top_cts,odb)

route-top: cts-top
	$(call top_stage,5_1_grt,4_1_cts,top_global_route,odb)
	$(call top_stage,5_2_drt,5_1_grt,top_detail_route,odb)

# a grade that sets TOP_TRUNK_TRIM trims its trunks on the routed top: sta sessions of one corner each time every
# trunk repeater's swap alone and then the chosen swaps together on the whole block, and the stage applies them
# if they lower the offsets
TOP_TRUNK_TRIM ?=
TOP_ROUTED_STAGE = $(if $(TOP_TRUNK_TRIM),5_3_trunk_trim,5_2_drt)

.PHONY: trim-top
trim-top: route-top
	@$(STAGE) --name osudm_top/5_3_trunk_trim --stamp $(TOP_BUILD)/5_3_trunk_trim.hash --output $(TOP_BUILD)/5_3_trunk_trim.odb \
	  --input $(TOP_BUILD)/5_2_drt.hash flow/scripts/top_trunk_trim.tcl flow/scripts/trunk_trim_sta.tcl $(TOP_STAGE_INPUTS) \
	    $(addprefix $(TOP_LAYOUT_VIEWS)/,osudm_part.v osudm_part_SS.spef osudm_part_FF.spef) \
	  --setting "DONT_USE_CELLS=$(FLOW_DONT_USE)" --setting "THREADS=$(FLOW_THREADS)" \
	  --tool openroad --tool sta -- \
	  $(orfs_top) PART_VIEW_DIR=$(abspath $(TOP_LAYOUT_VIEWS)) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	    TRIM_SLOW_LIBS="$(call sta_libs,func_slow,osudm_part osudm_top)" TRIM_FAST_LIBS="$(call sta_libs,func_fast,osudm_part osudm_top)" \
	    TRIM_SDC=$(abspath $(CONSTRAINTS))/osudm_top/func.sdc \
	    run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/top_trunk_trim.tcl RUN_LOG_NAME_STEM=5_3_trunk_trim \
	    STAGE_NAME=5_3_trunk_trim PREVIOUS_STAGE=5_2_drt

# the sign-off configuration names the final layout without its stage number
final-top: $(if $(TOP_TRUNK_TRIM),trim-top,route-top)
	$(MAKE) --no-print-directory handoff-part
	$(call top_stage,6_1_final,$(TOP_ROUTED_STAGE),final,gds,$(PART_VIEWS))
	ln -sf 6_1_final.odb $(TOP_BUILD)/final.odb
	ln -sf 6_1_final.gds $(TOP_BUILD)/final.gds

# clock arrivals at the partition pins, one corner a session, on the routed top or an earlier stage
TOP_CLOCK_STAGE ?= 5_2_drt
.PHONY: clocks-top
clocks-top:
	$(foreach corner,slow fast,$(orfs_top) PART_VIEW_DIR=$(abspath $(TOP_LAYOUT_VIEWS)) CORNERS=$(corner) \
	  run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/top_clock_report.tcl RUN_LOG_NAME_STEM=clocks_$(corner) \
	  STAGE_NAME=clocks PREVIOUS_STAGE=$(TOP_CLOCK_STAGE) &&) true

.PHONY: clean-flow
clean-flow:
	rm -rf $(PART_BUILD) $(TOP_BUILD)
