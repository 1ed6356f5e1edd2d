# every revision and level in a folder of its own: build/handoff/A/osudm_part, build/handoff/B/osudm_top, ...
HANDOFF_ROOT = build/handoff
HANDOFF_HOME ?= $(HANDOFF_ROOT)/A
HANDOFF_PART = $(HANDOFF_HOME)/osudm_part
HANDOFF_TOP = $(HANDOFF_HOME)/osudm_top
HANDOFF_CORNERS = SS TT FF

PART_FINAL_ODB ?= $(PART_BUILD)/$(PART_SIGNED_STAGE).odb
PART_FINAL_GDS ?= $(PART_BUILD)/$(PART_SIGNED_STAGE).gds
TOP_FINAL_ODB ?= $(TOP_BUILD)/6_1_final.odb
TOP_FINAL_GDS ?= $(TOP_BUILD)/6_1_final.gds

# the partition is handed over with the budgets of its sign-off
PART_HANDOFF_SDC = $(PART_SDC) $(addprefix $(PART_CONSTRAINTS)/osudm_part/,grade.tcl func.sdc shift.sdc)

# timing views of the blocks placed in each level, by corner
handoff_blocks_osudm_part =
handoff_blocks_osudm_top = $(abspath $(PART_VIEWS))/osudm_part_$(1).lib

# one OpenROAD thread a session, so that the three corners can run side by side under make -j 3
handoff_session = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(flow_$(1))/config.mk \
	CONSTRAINTS_ROOT=$(abspath $(CONSTRAINTS)) \
	WORK_HOME=$(abspath $(HANDOFF_HOME)/work/$(1)) \
	PROJECT_ROOT=$(PROJECT_ROOT) \
	NUM_CORES=1 \
	HANDOFF_ODB=$(abspath $(2)) \
	HANDOFF_DIR=$(abspath $(HANDOFF_HOME)/$(1)) \
	HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
	$(foreach corner,$(HANDOFF_CORNERS),HANDOFF_$(corner)_LIBS="$(call handoff_blocks_$(1),$(corner))") \
	run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/$(3).tcl RUN_LOG_NAME_STEM=$(4) $(5)

HANDOFF_PART_FILES = $(HANDOFF_PART)/osudm_part.gds \
	$(HANDOFF_PART)/osudm_part.lef \
	$(HANDOFF_PART)/osudm_part.v \
	$(HANDOFF_CORNERS:%=$(HANDOFF_PART)/osudm_part_%.spef) \
	$(HANDOFF_CORNERS:%=$(HANDOFF_PART)/osudm_part_%.lib) \
	$(HANDOFF_PART)/osudm_part_func.sdc \
	$(HANDOFF_PART)/osudm_part_shift.sdc \
	$(HANDOFF_PART)/views.rpt

.PHONY: handoff-part handoff-top clean-handoff
handoff-part: $(HANDOFF_PART_FILES)

$(HANDOFF_PART)/osudm_part.gds: $(PART_FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

# abstract, netlist and parasitics
$(HANDOFF_PART)/osudm_part.lef $(HANDOFF_PART)/osudm_part.v $(HANDOFF_CORNERS:%=$(HANDOFF_PART)/osudm_part_%.spef) &: \
		$(PART_FINAL_ODB) flow/scripts/handoff_layout.tcl
	@mkdir -p $(HANDOFF_PART)
	$(call handoff_session,osudm_part,$(PART_FINAL_ODB),handoff_layout,layout) || \
	  { rm -f $(HANDOFF_PART)/osudm_part.lef $(HANDOFF_PART)/osudm_part.v $(HANDOFF_PART)/osudm_part_*.spef; exit 1; }

# timing views, a session for each corner
$(HANDOFF_PART)/osudm_part_%.lib: $(HANDOFF_PART)/osudm_part_%.spef flow/scripts/handoff_timing.tcl \
		$(PART_HANDOFF_SDC) scripts/sort_liberty_arcs.py scripts/clock_tree_paths.py
	$(call handoff_session,osudm_part,$(PART_FINAL_ODB),handoff_timing,timing_$*,HANDOFF_CORNER=$* \
	  HANDOFF_SDC=$(abspath $(PART_CONSTRAINTS))/osudm_part/func.sdc \
	  HANDOFF_SINKS=$(abspath $(HANDOFF_HOME))/work/osudm_part/osudm_part_$*.sinks) || \
	  { rm -f $@; exit 1; }
	$(PYTHON) scripts/clock_tree_paths.py --view $@ --sinks $(HANDOFF_HOME)/work/osudm_part/osudm_part_$*.sinks || \
	  { rm -f $@; exit 1; }
	$(PYTHON) scripts/sort_liberty_arcs.py $@ || { rm -f $@; exit 1; }

# constraints of each mode, with the port budgets' reference registers written out
$(HANDOFF_PART)/osudm_part_%.sdc: $(HANDOFF_PART)/osudm_part_SS.spef flow/scripts/handoff_sdc.tcl \
		$(PART_HANDOFF_SDC)
	$(call handoff_session,osudm_part,$(PART_FINAL_ODB),handoff_sdc,sdc_$*,HANDOFF_MODE=$* \
	  HANDOFF_SDC=$(abspath $(PART_CONSTRAINTS))/osudm_part/$*.sdc) || \
	  { rm -f $@; exit 1; }

$(HANDOFF_PART)/views.rpt: $(HANDOFF_CORNERS:%=$(HANDOFF_PART)/osudm_part_%.lib) scripts/check_views.py
	$(PYTHON) scripts/check_views.py $(foreach corner,$(HANDOFF_CORNERS),--view $(corner) $(HANDOFF_PART)/osudm_part_$(corner).lib) \
	  --report $@ || { rm -f $@; exit 1; }

# top, timed with the partition's views of each corner
HANDOFF_TOP_FILES = $(HANDOFF_TOP)/osudm_top.gds \
	$(HANDOFF_TOP)/osudm_top.lef \
	$(HANDOFF_TOP)/osudm_top.v \
	$(HANDOFF_CORNERS:%=$(HANDOFF_TOP)/osudm_top_%.spef) \
	$(HANDOFF_CORNERS:%=$(HANDOFF_TOP)/osudm_top_%.lib) \
	$(HANDOFF_TOP)/osudm_top_func.sdc \
	$(HANDOFF_TOP)/osudm_top_shift.sdc \
	$(HANDOFF_TOP)/views.rpt

handoff-top: $(HANDOFF_TOP_FILES)

# the merged layout, which holds the partitions
$(HANDOFF_TOP)/osudm_top.gds: $(TOP_FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP)/osudm_top.lef $(HANDOFF_TOP)/osudm_top.v $(HANDOFF_CORNERS:%=$(HANDOFF_TOP)/osudm_top_%.spef) &: \
		$(TOP_FINAL_ODB) flow/scripts/handoff_layout.tcl
	@mkdir -p $(HANDOFF_TOP)
	$(call handoff_session,osudm_top,$(TOP_FINAL_ODB),handoff_layout,layout) || \
	  { rm -f $(HANDOFF_TOP)/osudm_top.lef $(HANDOFF_TOP)/osudm_top.v $(HANDOFF_TOP)/osudm_top_*.spef; exit 1; }

$(HANDOFF_TOP)/osudm_top_%.lib: $(HANDOFF_TOP)/osudm_top_%.spef $(PART_VIEWS)/osudm_part_%.lib \
		flow/scripts/handoff_timing.tcl $(TOP_SDC) \
		scripts/sort_liberty_arcs.py scripts/clock_tree_paths.py
	$(call handoff_session,osudm_top,$(TOP_FINAL_ODB),handoff_timing,timing_$*,HANDOFF_CORNER=$* \
	  HANDOFF_SDC=$(abspath $(CONSTRAINTS))/osudm_top/func.sdc \
	  HANDOFF_SINKS=$(abspath $(HANDOFF_HOME))/work/osudm_top/osudm_top_$*.sinks) || \
	  { rm -f $@; exit 1; }
	$(PYTHON) scripts/clock_tree_paths.py --view $@ --sinks $(HANDOFF_HOME)/work/osudm_top/osudm_top_$*.sinks \
	  --block-view $(PART_VIEWS)/osudm_part_$*.lib || { rm -f $@; exit 1; }
	$(PYTHON) scripts/sort_liberty_arcs.py $@ || { rm -f $@; exit 1; }

$(HANDOFF_TOP)/osudm_top_%.sdc: $(HANDOFF_TOP)/osudm_top_SS.spef $(PART_VIEWS)/osudm_part_SS.lib $(PART_VIEWS)/osudm_part_FF.lib \
		flow/scripts/handoff_sdc.tcl $(TOP_SDC)
	$(call handoff_session,osudm_top,$(TOP_FINAL_ODB),handoff_sdc,sdc_$*,HANDOFF_MODE=$* \
	  HANDOFF_SDC=$(abspath $(CONSTRAINTS))/osudm_top/$*.sdc) || \
	  { rm -f $@; exit 1; }

# the top's netlist instantiates the partition, whose netlist comes from the partition's views
$(HANDOFF_TOP)/views.rpt: $(HANDOFF_CORNERS:%=$(HANDOFF_TOP)/osudm_top_%.lib) $(HANDOFF_TOP)/osudm_top.v \
		$(HANDOFF_TOP)/osudm_top.lef $(PART_VIEWS)/osudm_part.v scripts/check_views.py
	$(PYTHON) scripts/check_views.py $(foreach corner,$(HANDOFF_CORNERS),--view $(corner) $(HANDOFF_TOP)/osudm_top_$(corner).lib) \
	  --setup --netlist $(HANDOFF_TOP)/osudm_top.v --lef $(HANDOFF_TOP)/osudm_top.lef --block $(PART_VIEWS)/osudm_part.v \
	  --report $@ || { rm -f $@; exit 1; }

clean-handoff:
	rm -rf $(HANDOFF_ROOT)

# which views of revisions B and C differ from revision A's, file by file, a SPEF's date line left out; a missing
# view fails
HANDOFF_REVISIONS = B C
.PHONY: handoff-diff
handoff-diff:
	@status=0; mkdir -p $(HANDOFF_ROOT); : > $(HANDOFF_ROOT)/diff.rpt; \
	for level in osudm_part osudm_top; do \
	  for file in $$(cd $(HANDOFF_ROOT)/A/$$level 2>/dev/null && ls *.gds *.lef *.v *.lib *.spef *.sdc 2>/dev/null); do \
	    line="$$level/$$file:"; \
	    for rev in $(HANDOFF_REVISIONS); do \
	      if [ ! -f $(HANDOFF_ROOT)/$$rev/$$level/$$file ]; then line="$$line $$rev missing"; status=1; \
	      elif cmp -s <(grep -a -v '^\*DATE ' $(HANDOFF_ROOT)/A/$$level/$$file) <(grep -a -v '^\*DATE ' $(HANDOFF_ROOT)/$$rev/$$level/$$file); then \
	        line="$$line $$rev equal"; \
	      else line="$$line $$rev differs"; fi; \
	    done; \
	    echo "$$line" >> $(HANDOFF_ROOT)/diff.rpt; \
	  done; \
	done; \
	[ -s $(HANDOFF_ROOT)/diff.rpt ] || { echo "handoff-diff: no views of revision A in $(HANDOFF_ROOT)/A"; status=1; }; \
	cat $(HANDOFF_ROOT)/diff.rpt; exit $$status

# revision B's views without its partition LEF, which the comparison must report as missing (status 1)
HANDOFF_DIFF_BAD = build/handoff_diff_bad
.PHONY: handoff-diff-bad
handoff-diff-bad:
	rm -rf $(HANDOFF_DIFF_BAD)
	mkdir -p $(HANDOFF_DIFF_BAD)/B
	ln -s $(abspath $(HANDOFF_ROOT))/A $(HANDOFF_DIFF_BAD)/A
	cp -r $(HANDOFF_ROOT)/B/osudm_part $(HANDOFF_ROOT)/B/osudm_top $(HANDOFF_DIFF_BAD)/B/
	rm $(HANDOFF_DIFF_BAD)/B/osudm_part/osudm_part.lef
	@status=0; $(MAKE) --no-print-directory handoff-diff HANDOFF_ROOT=$(HANDOFF_DIFF_BAD) HANDOFF_REVISIONS=B \
	    > $(HANDOFF_DIFF_BAD)/diff.log 2>&1 || status=$$?; \
	  if [ $$status -ne 0 ] && grep -qx "osudm_part/osudm_part.lef: B missing" $(HANDOFF_DIFF_BAD)/diff.rpt; then \
	    echo "handoff-diff-bad: the missing view fails the comparison as expected"; \
	  else \
	    echo "handoff-diff-bad: status $$status without the expected missing view"; exit 1; \
	  fi

# how far each Liberty arc and the area of revisions B and C move against revision A's view, per level and
# corner (a report, which judges nothing; it stops on a view that it cannot read)
.PHONY: handoff-arcs
handoff-arcs:
	@mkdir -p $(HANDOFF_ROOT); : > $(HANDOFF_ROOT)/arcs.rpt; \
	for level in osudm_part osudm_top; do \
	  for rev in $(HANDOFF_REVISIONS); do \
	    for corner in $(HANDOFF_CORNERS); do \
	      $(PYTHON) scripts/liberty_arcs_diff.py $(HANDOFF_ROOT)/A/$$level/$${level}_$$corner.lib \
	        $(HANDOFF_ROOT)/$$rev/$$level/$${level}_$$corner.lib >> $(HANDOFF_ROOT)/arcs.rpt || exit 1; \
	    done; \
	  done; \
	done; \
	cat $(HANDOFF_ROOT)/arcs.rpt

# the view check on bad inputs, each of which must fail it (status 1) with its own message: the partition's
# SS and TT views given the other way round, and its FF view with the max and min clock tree paths swapped, as
# the top's views of release 1.1.1 stood
VIEWS_BAD = build/views_bad
.PHONY: views-bad
views-bad: $(HANDOFF_CORNERS:%=$(HANDOFF_PART)/osudm_part_%.lib)
	rm -rf $(VIEWS_BAD)
	mkdir -p $(VIEWS_BAD)
	sed -e 's/timing_type : max_clock_tree_path;/timing_type : swapped_clock_tree_path;/' \
	    -e 's/timing_type : min_clock_tree_path;/timing_type : max_clock_tree_path;/' \
	    -e 's/timing_type : swapped_clock_tree_path;/timing_type : min_clock_tree_path;/' \
	    $(HANDOFF_PART)/osudm_part_FF.lib > $(VIEWS_BAD)/osudm_part_FF.lib
	@status=0; $(PYTHON) scripts/check_views.py --view SS $(HANDOFF_PART)/osudm_part_TT.lib \
	    --view TT $(HANDOFF_PART)/osudm_part_SS.lib --view FF $(HANDOFF_PART)/osudm_part_FF.lib --setup \
	    --report $(VIEWS_BAD)/corners.rpt > /dev/null || status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "^FAIL .* arcs are no faster at TT than at SS" $(VIEWS_BAD)/corners.rpt; then \
	    echo "views-bad: the SS and TT views given the other way round fail as expected"; \
	  else \
	    echo "views-bad: status $$status on the SS and TT views given the other way round, not the expected failure"; exit 1; \
	  fi
	@status=0; $(PYTHON) scripts/check_views.py --view SS $(HANDOFF_PART)/osudm_part_SS.lib \
	    --view TT $(HANDOFF_PART)/osudm_part_TT.lib --view FF $(VIEWS_BAD)/osudm_part_FF.lib \
	    --report $(VIEWS_BAD)/tree.rpt > /dev/null || status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "^FAIL FF view: clk_core rising min clock tree path .* above the max" $(VIEWS_BAD)/tree.rpt; then \
	    echo "views-bad: the swapped clock tree paths fail as expected"; \
	  else \
	    echo "views-bad: status $$status on the swapped clock tree paths, not the expected failure"; exit 1; \
	  fi
