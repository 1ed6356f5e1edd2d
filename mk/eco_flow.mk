ECO_FLOW ?= build/eco_flow
ECO_THREADS ?= $(FLOW_THREADS)
ECO_HANDOFF_HOME ?= $(HANDOFF_ROOT)

# ECO 1 is made on revision A's routed partition, ECO 2 on revision B's
ECO1_START_ODB ?= $(PART_BUILD)/6_1_final.odb
ECO2_START_ODB ?= $(ECO_FLOW)/B/6_1_final.odb
ECO_SIZE_LIMIT = 300

ECO_STAGE_INPUTS = flow/scripts/open.tcl flow/scripts/eco_common.tcl flow/osudm_part/config.mk $(PART_SDC)

# one stage of revision $(1) in $(ECO_FLOW)/$(1): name, script, inputs, output extension, settings
define eco_stage
	@$(STAGE) --name eco_flow/$(1)/$(2) --stamp $(ECO_FLOW)/$(1)/$(2).hash --output $(ECO_FLOW)/$(1)/$(2).$(5) \
	  --input $(4) flow/scripts/$(3).tcl $(ECO_STAGE_INPUTS) \
	  --setting "DONT_USE_CELLS=$(FLOW_DONT_USE)" --setting "THREADS=$(ECO_THREADS)" \
	  --tool openroad -- \
	  $(call orfs,osudm_part,$(ECO_FLOW)/$(1)) NUM_CORES=$(ECO_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	    run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/$(3).tcl RUN_LOG_NAME_STEM=$(2) STAGE_NAME=$(2) $(6)
endef

# synthesis of a patched tree with the base flow's own synthesis, and its netlist as a database
define eco_synthesis
	$(MAKE) --no-print-directory synth-part PART_BUILD=$(ECO_FLOW)/$(1) FLOW_THREADS=$(ECO_THREADS) \
	  PART_FILES="$(call design_list,$(ECO_HOME)/$(1)/designs/osudm_part.json,files)" \
	  PART_INCLUDES="$(call design_list,$(ECO_HOME)/$(1)/designs/osudm_part.json,inc)"
	$(call eco_stage,$(1),1_2_netlist,eco_netlist,$(ECO_FLOW)/$(1)/1_synth.v,odb,ECO_NETLIST=$(abspath $(ECO_FLOW)/$(1)/1_synth.v))
endef

# the patch on the start database, the route of the touched nets, one repair round if timing asks for it,
# then fill and GDS as in the base flow
define eco_layout
	$(call eco_stage,$(1),5_3_eco_patch,eco_patch,$(2) $(ECO_FLOW)/$(1)/1_2_netlist.hash flow/scripts/eco_match.tcl flow/scripts/eco_rectify.tcl,odb,ECO_NAME=$(3) ECO_START_ODB=$(abspath $(2)) ECO_NETLIST_ODB=$(abspath $(ECO_FLOW)/$(1)/1_2_netlist.odb))
	$(call eco_stage,$(1),5_4_eco_route,eco_route,$(ECO_FLOW)/$(1)/5_3_eco_patch.hash,odb,PREVIOUS_STAGE=5_3_eco_patch)
	$(call eco_stage,$(1),5_5_eco_repair,eco_repair,$(ECO_FLOW)/$(1)/5_4_eco_route.hash,odb,PREVIOUS_STAGE=5_4_eco_route ECO_NAME=$(3))
	$(call eco_stage,$(1),6_1_final,final,$(ECO_FLOW)/$(1)/5_5_eco_repair.hash,gds,PREVIOUS_STAGE=5_5_eco_repair)
endef

.PHONY: eco-synth-B eco-synth-C eco1-part eco2-part eco-parts
eco-synth-B: eco-rtl-B
	$(call eco_synthesis,B)

eco-synth-C: eco-rtl-C
	$(call eco_synthesis,C)

eco1-part: eco-synth-B
	$(call eco_layout,B,$(ECO1_START_ODB),eco1)
	$(call budget_swap,$(ECO_FLOW)/B)
	$(call eco_size_check,eco1,$(ECO1_START_ODB),$(ECO_FLOW)/B/6_1_final.odb,--limit $(ECO_SIZE_LIMIT))

eco2-part: eco-synth-C $(if $(filter $(ECO_FLOW)/B/6_1_final.odb,$(ECO2_START_ODB)),eco1-part)
	@test -f $(ECO2_START_ODB) || { echo "eco2-part: no $(ECO2_START_ODB), run make eco1-part first"; exit 1; }
	$(call eco_layout,C,$(ECO2_START_ODB),eco2)
	$(call budget_swap,$(ECO_FLOW)/C)
	$(call eco_size_check,eco2,$(ECO2_START_ODB),$(ECO_FLOW)/C/6_1_final.odb,--limit $(ECO_SIZE_LIMIT))
	$(call eco_size_check,eco1_eco2,$(ECO1_START_ODB),$(ECO_FLOW)/C/6_1_final.odb,--limit $(ECO_SIZE_LIMIT))

eco-parts: eco1-part
	$(MAKE) --no-print-directory eco2-part

# cells added or moved by each ECO on its own start, and by both against revision A, the base placement that
# both revisions inherit; each at most 300
eco_size_check = openroad -exit -no_init -no_splash -threads 1 -python scripts/eco_size.py \
	--name $(1) --start $(2) --eco $(3) $(4) --report $(ECO_FLOW)/size/$(1).txt

.PHONY: eco-size eco-size-bad
eco-size:
	$(call eco_size_check,eco1,$(ECO1_START_ODB),$(ECO_FLOW)/B/6_1_final.odb,--limit $(ECO_SIZE_LIMIT))
	$(call eco_size_check,eco2,$(ECO2_START_ODB),$(ECO_FLOW)/C/6_1_final.odb,--limit $(ECO_SIZE_LIMIT))
	$(call eco_size_check,eco1_eco2,$(ECO1_START_ODB),$(ECO_FLOW)/C/6_1_final.odb,--limit $(ECO_SIZE_LIMIT))
	$(call eco_size_check,swap_A,$(PART_BUILD)/6_1_final.odb,$(PART_BUILD)/6_2_budget_swap.odb,--limit $(ECO_SIZE_LIMIT))
	$(call eco_size_check,swap_B,$(ECO_FLOW)/B/6_1_final.odb,$(ECO_FLOW)/B/6_2_budget_swap.odb,--limit $(ECO_SIZE_LIMIT))
	$(call eco_size_check,swap_C,$(ECO_FLOW)/C/6_1_final.odb,$(ECO_FLOW)/C/6_2_budget_swap.odb,--limit $(ECO_SIZE_LIMIT))
	$(call eco_size_check,signed_C,$(ECO1_START_ODB),$(ECO_FLOW)/C/6_2_budget_swap.odb,--limit $(ECO_SIZE_LIMIT))

# revision B with 301 of revision A's cells shifted by one site, which the check must fail (status 1)
ECO_SIZE_BAD = $(ECO_FLOW)/size/bad
eco-size-bad:
	mkdir -p $(ECO_SIZE_BAD)
	ECO_BAD_START=$(ECO1_START_ODB) ECO_BAD_IN=$(ECO_FLOW)/B/6_1_final.odb ECO_BAD_OUT=$(ECO_SIZE_BAD)/moved.odb \
	  ECO_BAD_MOVES=301 openroad -exit -no_init -no_splash -threads 1 flow/scripts/eco_bad_moves.tcl
	@status=0; $(call eco_size_check,bad,$(ECO1_START_ODB),$(ECO_SIZE_BAD)/moved.odb,--limit $(ECO_SIZE_LIMIT)) \
	    > $(ECO_SIZE_BAD)/check.log 2>&1 || status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "^bad: .* cells added or moved, at most $(ECO_SIZE_LIMIT): FAIL$$" $(ECO_FLOW)/size/bad.txt \
	      && grep -q "^moved: 301$$" $(ECO_FLOW)/size/bad.txt; then \
	    tail -n 1 $(ECO_FLOW)/size/bad.txt; \
	    echo "eco-size-bad: the shifted copy fails the check as expected"; \
	  else \
	    echo "eco-size-bad: the check gave status $$status on the shifted copy, not the expected failure"; exit 1; \
	  fi

# the changed partition's views, in a hand-off folder of its revision
.PHONY: eco1-views eco2-views
eco1-views: eco1-part
	$(MAKE) --no-print-directory handoff-part HANDOFF_HOME=$(ECO_HANDOFF_HOME)/B PART_BUILD=$(ECO_FLOW)/B

eco2-views: eco2-part
	$(MAKE) --no-print-directory handoff-part HANDOFF_HOME=$(ECO_HANDOFF_HOME)/C PART_BUILD=$(ECO_FLOW)/C

# The top keeps its routed database, because the partition's abstract (outline, pins and blockages) is
# frozen by the ECO. Its final stage merges the changed partition's GDS again, and its views and sign-off
# read the partition's views of the revision.
ECO_TOP_START ?= $(TOP_BUILD)

define eco_top
	mkdir -p $(ECO_FLOW)/top_$(1)
	cp $(ECO_TOP_START)/5_2_drt.odb $(ECO_TOP_START)/5_2_drt.hash $(ECO_FLOW)/top_$(1)/
	$(MAKE) --no-print-directory eco-top-final TOP_BUILD=$(ECO_FLOW)/top_$(1) \
	  PART_VIEWS=$(ECO_HANDOFF_HOME)/$(1)/osudm_part FLOW_THREADS=$(ECO_THREADS)
	$(MAKE) --no-print-directory handoff-top TOP_BUILD=$(ECO_FLOW)/top_$(1) HANDOFF_HOME=$(ECO_HANDOFF_HOME)/$(1) \
	  PART_VIEWS=$(ECO_HANDOFF_HOME)/$(1)/osudm_part PART_BUILD=$(ECO_FLOW)/$(1)
endef

.PHONY: eco-top-final eco1-top eco2-top
eco-top-final:
	$(call top_stage,6_1_final,5_2_drt,final,gds,$(PART_VIEWS))
	ln -sf 6_1_final.odb $(TOP_BUILD)/final.odb
	ln -sf 6_1_final.gds $(TOP_BUILD)/final.gds

eco1-top: eco1-views
	$(call eco_top,B)

eco2-top: eco2-views
	$(call eco_top,C)

# sign-off of each revision at both levels; the top's run reads the partition's report, so the partition
# goes first. ECO_SIGNOFF_FLAGS gives --record in a run that writes the record, --release in the release run.
ECO_SIGNOFF_FLAGS ?=
ECO_SIGNOFF_CORES ?= $(ECO_THREADS)
.PHONY: eco1-signoff eco2-signoff eco1-signoff-part eco1-signoff-top eco2-signoff-part eco2-signoff-top
eco1-signoff: eco1-signoff-part
	$(MAKE) --no-print-directory eco1-signoff-top

eco2-signoff: eco2-signoff-part
	$(MAKE) --no-print-directory eco2-signoff-top

eco1-signoff-part:
	$(SIGNOFF) run signoff/osudm_part_eco1.toml -j $(ECO_SIGNOFF_CORES) $(ECO_SIGNOFF_FLAGS) -D eco_start=$(ECO1_START_ODB)

eco1-signoff-top:
	$(SIGNOFF) run signoff/osudm_top_eco1.toml -j $(ECO_SIGNOFF_CORES) $(ECO_SIGNOFF_FLAGS) \
	  -D part_views=$(ECO_HANDOFF_HOME)/B/osudm_part

eco2-signoff-part:
	$(SIGNOFF) run signoff/osudm_part_eco2.toml -j $(ECO_SIGNOFF_CORES) $(ECO_SIGNOFF_FLAGS) -D eco_start=$(ECO2_START_ODB)

eco2-signoff-top:
	$(SIGNOFF) run signoff/osudm_top_eco2.toml -j $(ECO_SIGNOFF_CORES) $(ECO_SIGNOFF_FLAGS) \
	  -D part_views=$(ECO_HANDOFF_HOME)/C/osudm_part

# the [frozen] except lists of the partitions' ECO configurations: the cells that each ECO stage removed
ECO_EXCEPT = $(PYTHON) scripts/eco_except.py
.PHONY: eco-except eco-except-check eco-except-bad
eco-except:
	$(ECO_EXCEPT) $(ECO_FLOW)/B/5_3_eco_patch.rpt signoff/osudm_part_eco1.toml
	$(ECO_EXCEPT) $(ECO_FLOW)/C/5_3_eco_patch.rpt signoff/osudm_part_eco2.toml

eco-except-check:
	$(ECO_EXCEPT) --check $(ECO_FLOW)/B/5_3_eco_patch.rpt signoff/osudm_part_eco1.toml
	$(ECO_EXCEPT) --check $(ECO_FLOW)/C/5_3_eco_patch.rpt signoff/osudm_part_eco2.toml

# a copy of the ECO 1 configuration with one removed cell left out, which the check must fail (status 1)
eco-except-bad:
	mkdir -p $(ECO_FLOW)/size/bad
	awk 'BEGIN { dropped = 0 } /^  "u_delineator\./ && !dropped { dropped = 1; next } { print }' \
	  signoff/osudm_part_eco1.toml > $(ECO_FLOW)/size/bad/osudm_part_eco1.toml
	@status=0; $(ECO_EXCEPT) --check $(ECO_FLOW)/B/5_3_eco_patch.rpt $(ECO_FLOW)/size/bad/osudm_part_eco1.toml \
	    > $(ECO_FLOW)/size/bad/except.log 2>&1 || status=$$?; cat $(ECO_FLOW)/size/bad/except.log; \
	  if [ $$status -eq 1 ] && grep -q "1 removed cells not listed" $(ECO_FLOW)/size/bad/except.log; then \
	    echo "eco-except-bad: the list without one removed cell fails the check as expected"; \
	  else \
	    echo "eco-except-bad: the check gave status $$status on a list without one removed cell, not the expected failure"; exit 1; \
	  fi

# each ECO's added cells in red on its final partition, for the run records
ECO_IMAGE_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
	asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_256x32.lef fakeram7_256x34.lef fakeram_256x64.lef)
# a Python with the klayout module
ECO_IMAGE_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),$(PYTHON))
.PHONY: eco-images
eco-images:
	$(ECO_IMAGE_PYTHON) flow/scripts/eco_image.py $(ECO_FLOW)/B/6_1_final.def $(ECO_FLOW)/size/eco1.txt $(ECO_FLOW)/eco1.png --lef $(ECO_IMAGE_LEFS)
	$(ECO_IMAGE_PYTHON) flow/scripts/eco_image.py $(ECO_FLOW)/C/6_1_final.def $(ECO_FLOW)/size/eco2.txt $(ECO_FLOW)/eco2.png --lef $(ECO_IMAGE_LEFS)
