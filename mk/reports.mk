REPORTS = build/reports

PART_START_ODB ?= $(PART_BUILD)/2_1_floorplan.odb
PART_FINAL_ODB ?= $(PART_BUILD)/$(PART_SIGNED_STAGE).odb
TOP_START_ODB ?= $(TOP_BUILD)/2_1_floorplan.odb
TOP_FINAL_ODB ?= $(TOP_BUILD)/6_1_final.odb

# whole sign-off runs of each level, in their default folders
PART_SIGNOFF ?= build/signoff/osudm_part
TOP_SIGNOFF ?= build/signoff/osudm_top

UTILIZATION_PCT = 46
SLVT_MAX_PCT = 35
IR_DROP_MAX_PCT = 3

check_cells = openroad -exit -no_init -no_splash -threads 1 -python scripts/check_cells.py

.PHONY: util-part util-top slvt-part slvt-top ir-sum

util-part:
	$(check_cells) utilization --odb $(PART_START_ODB) --final $(PART_FINAL_ODB) \
	  --target $(UTILIZATION_PCT) --report $(REPORTS)/util_part.txt

# the top holds the routed partitions
util-top:
	$(check_cells) utilization --odb $(TOP_START_ODB) --block osudm_part=$(PART_FINAL_ODB) \
	  --target $(UTILIZATION_PCT) --report $(REPORTS)/util_top.txt

slvt-part:
	$(check_cells) slvt --odb $(PART_FINAL_ODB) --limit $(SLVT_MAX_PCT) --report $(REPORTS)/slvt_part.txt

slvt-top:
	$(check_cells) slvt --odb $(TOP_FINAL_ODB) --block osudm_part=$(PART_FINAL_ODB) \
	  --limit $(SLVT_MAX_PCT) --report $(REPORTS)/slvt_top.txt

# the drops of the partition and the top add on each rail
ir-sum:
	$(PYTHON) scripts/check_ir_sum.py --level $(PART_SIGNOFF) --level $(TOP_SIGNOFF) \
	  --limit $(IR_DROP_MAX_PCT) --report $(REPORTS)/ir_sum.txt

# each check once on a bad input, where it must fail
# the routed partition stands in for its floorplan, the whole partition in SLVT for its layout, and
# a copy of its sign-off folder with 1.6% of drop on each rail for the partition twice over
BAD = $(REPORTS)/bad

.PHONY: util-bad slvt-bad ir-sum-bad checks-bad
checks-bad: util-bad slvt-bad ir-sum-bad

expect_fail = status=0; $(1) || status=$$?; \
	if [ $$status -eq 1 ] && grep -q "$(3)" $(2); then echo "$@: fails on the bad input as it must"; \
	else echo "$@: status $$status on a bad input, not a failure"; exit 1; fi

util-bad:
	$(call expect_fail,$(check_cells) utilization --odb $(PART_FINAL_ODB) --target $(UTILIZATION_PCT) \
	  --report $(BAD)/util_part.txt,$(BAD)/util_part.txt,^starting utilization.*FAIL$$)

$(BAD)/slvt_part.odb: $(PART_FINAL_ODB) scripts/bad/slvt_swap.tcl
	mkdir -p $(@D)
	BAD_ODB_IN=$< BAD_ODB_OUT=$@ openroad -exit -no_init -no_splash -threads 1 scripts/bad/slvt_swap.tcl

slvt-bad: $(BAD)/slvt_part.odb
	$(call expect_fail,$(check_cells) slvt --odb $< --limit $(SLVT_MAX_PCT) --report $(BAD)/slvt_part.txt,$(BAD)/slvt_part.txt,^SLVT .*FAIL$$)

ir-sum-bad:
	rm -rf $(BAD)/ir_part
	$(PYTHON) scripts/bad/ir_level.py $(PART_SIGNOFF) $(BAD)/ir_part --percent 1.6
	$(call expect_fail,$(PYTHON) scripts/check_ir_sum.py --level $(BAD)/ir_part --level $(BAD)/ir_part \
	  --limit $(IR_DROP_MAX_PCT) --report $(BAD)/ir_sum.txt,$(BAD)/ir_sum.txt,^VDD over all levels.*FAIL$$)

# the nets with the least slew margin at SS and FF, on the sign-off parasitics
SLEW_NETS = 10
slew_session = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(PART_FLOW)/config.mk WORK_HOME=$(abspath $(REPORTS)/slew_work) \
	PROJECT_ROOT=$(PROJECT_ROOT) NUM_CORES=1 SLEW_CORNER=$(1) SLEW_ODB=$(abspath $(PART_FINAL_ODB)) \
	SLEW_SPEF=$(abspath $(PART_SIGNOFF))/parasitics/$(1).spef SLEW_SDC=$(abspath $(PART_CONSTRAINTS))/osudm_part/func.sdc \
	SLEW_NETS=$(SLEW_NETS) SLEW_REPORT=$(abspath $(REPORTS))/slew_part_$(1).txt \
	run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/slew_margins.tcl RUN_LOG_NAME_STEM=slew_$(1)

.PHONY: slew-part
slew-part:
	mkdir -p $(REPORTS)
	$(call slew_session,SS)
	$(call slew_session,FF)

# the worst setup endpoints at SS of each level, on the sign-off parasitics
PATHS_COUNT = 5
PATHS_LOOP_SHARE ?= 0.1
paths_session = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(flow_$(1))/config.mk WORK_HOME=$(abspath $(REPORTS)/paths_work) \
	PROJECT_ROOT=$(PROJECT_ROOT) NUM_CORES=1 PATHS_ODB=$(abspath $(2)) PATHS_SPEF=$(if $(PATHS_PLACED),,$(abspath $(3))/parasitics/SS.spef) \
	PATHS_SDC=$(abspath $(call level_constraints,$(1)))/$(1)/func.sdc PATHS_BLOCK_LIBS="$(4)" PATHS_COUNT=$(PATHS_COUNT) \
	PATHS_LOOP_SHARE=$(PATHS_LOOP_SHARE) \
	PATHS_REPORT=$(abspath $(REPORTS))/paths_$(1)$(if $(PATHS_PLACED),_placed).txt \
	run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/setup_paths.tcl RUN_LOG_NAME_STEM=paths_$(1)

.PHONY: paths-part paths-top paths-placed-part paths-part-bad
paths-part:
	mkdir -p $(REPORTS)
	$(call paths_session,osudm_part,$(PART_FINAL_ODB),$(PART_SIGNOFF),)

# the position loop held to nine tenths of the period, which no layout meets, must fail the list (status 2 from make)
paths-part-bad:
	mkdir -p $(REPORTS)/bad
	@status=0; $(MAKE) --no-print-directory paths-part PATHS_LOOP_SHARE=0.9 REPORTS=$(REPORTS)/bad > $(REPORTS)/paths_bad.log 2>&1 || status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "^position loop: worst .* at least .*: FAIL$$" $(REPORTS)/bad/paths_osudm_part.txt; then \
	    grep "^position loop:" $(REPORTS)/bad/paths_osudm_part.txt; echo "paths-part-bad: the loop margin fails as expected"; \
	  else \
	    echo "paths-part-bad: status $$status without the expected loop failure"; exit 1; \
	  fi

# the same classes on the placed partition, before the clock tree
paths-placed-part: PATHS_PLACED = 1
paths-placed-part:
	mkdir -p $(REPORTS)
	$(call paths_session,osudm_part,$(PART_PLACED_ODB),,)

paths-top:
	mkdir -p $(REPORTS)
	$(call paths_session,osudm_top,$(TOP_FINAL_ODB),$(TOP_SIGNOFF),$(abspath $(PART_VIEWS))/osudm_part_SS.lib)

# the two paths into the state macro's spare write-back flop that ECO 2 changed, with the ECO cells on them,
# on a revision's sign-off parasitics (REPORTS, PART_BUILD and PART_SIGNOFF as for paths-part)
.PHONY: eco-paths
eco-paths:
	mkdir -p $(REPORTS)
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(PART_FLOW)/config.mk WORK_HOME=$(abspath $(REPORTS)/paths_work) \
	  PROJECT_ROOT=$(PROJECT_ROOT) NUM_CORES=1 PATHS_ODB=$(abspath $(PART_FINAL_ODB)) \
	  PATHS_SPEF=$(abspath $(PART_SIGNOFF))/parasitics/SS.spef \
	  PATHS_SDC=$(abspath $(PART_CONSTRAINTS))/osudm_part/func.sdc PATHS_REPORT=$(abspath $(REPORTS))/eco_paths.txt \
	  run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/eco_paths.tcl RUN_LOG_NAME_STEM=eco_paths
