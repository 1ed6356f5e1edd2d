# checksums of every final layout (scripts/db_checksums.py): the DEF, GDS and database of revision A's partition
# and top, of the partitions and tops of revisions B and C and of the 1.25 GHz grade, then every output of the
# ECO stages, so that a run record can say which layouts its figures came from and where two runs part
CHECKSUMS = build/full_signoff/checksums.txt
# CHECKSUM_LEVELS names the levels of make signoff (SIGNOFF_LEVELS) whose layouts a run built; with fewer than
# all four, only theirs are compared
CHECKSUM_LEVELS ?= part top eco grade
checksum_folders_part = part_A:$(PART_BUILD)
checksum_folders_top = top_A:$(TOP_BUILD)
checksum_folders_eco = part_B:$(ECO_FLOW)/B top_B:$(ECO_FLOW)/top_B part_C:$(ECO_FLOW)/C top_C:$(ECO_FLOW)/top_C
checksum_folders_grade = part_1250:$(GRADE_PART_BUILD) top_1250:$(GRADE_TOP_BUILD)
checksum_signed_part = part_A:$(PART_BUILD)
checksum_signed_eco = part_B:$(ECO_FLOW)/B part_C:$(ECO_FLOW)/C
CHECKSUM_ENTRIES = \
	$(foreach level,$(foreach levels,$(CHECKSUM_LEVELS),$(checksum_folders_$(levels))),$(call checksum_entries,$(level))) \
	$(foreach level,$(foreach levels,$(CHECKSUM_LEVELS),$(checksum_signed_$(levels))),$(call checksum_signed,$(level))) \
	$(if $(filter eco,$(CHECKSUM_LEVELS)),$(foreach revision,B C,$(foreach file,$(ECO_STAGE_OUTPUTS),eco_$(revision)/$(file)=$(ECO_FLOW)/$(revision)/$(file))))
CHECKSUM_PARTIAL = $(if $(filter-out $(CHECKSUM_LEVELS),part top eco grade),--given-only)
# LABEL:FOLDER gives the final stage's DEF, GDS and database
checksum_entries = $(word 1,$(subst :, ,$(1)))_def=$(word 2,$(subst :, ,$(1)))/6_1_final.def \
	$(word 1,$(subst :, ,$(1)))_gds=$(word 2,$(subst :, ,$(1)))/6_1_final.gds \
	$(word 1,$(subst :, ,$(1)))_odb=$(word 2,$(subst :, ,$(1)))/6_1_final.odb
# LABEL:FOLDER gives the signed-off partition's DEF, GDS and database
checksum_signed = $(word 1,$(subst :, ,$(1)))_signed_def=$(word 2,$(subst :, ,$(1)))/6_2_budget_swap.def \
	$(word 1,$(subst :, ,$(1)))_signed_gds=$(word 2,$(subst :, ,$(1)))/6_2_budget_swap.gds \
	$(word 1,$(subst :, ,$(1)))_signed_odb=$(word 2,$(subst :, ,$(1)))/6_2_budget_swap.odb
ECO_STAGE_OUTPUTS = 1_synth.v 1_synth_stat.txt 1_2_netlist.odb \
	5_3_eco_patch.rpt 5_3_eco_patch.odb 5_4_eco_route.rpt 5_4_eco_route.spef 5_4_eco_route.odb \
	5_5_eco_repair.rpt 5_5_eco_repair.spef 5_5_eco_repair.odb scan_chains.txt
# the committed sums of the layouts whose figures the README gives; a final DEF or GDS that differs fails
CHECKSUMS_REF ?= runs/layout_checksums.txt

.PHONY: checksums checksums-bad
checksums:
	$(PYTHON) scripts/db_checksums.py $(CHECKSUM_ENTRIES) --out $(CHECKSUMS) $(if $(CHECKSUMS_REF),--check $(CHECKSUMS_REF) $(CHECKSUM_PARTIAL))

# the partition's sums against a reference whose top sum has one digit changed, which must fail (status 1)
CHECKSUMS_BAD = build/full_signoff/checksums_bad
checksums-bad:
	mkdir -p $(CHECKSUMS_BAD)
	$(PYTHON) scripts/db_checksums.py part_A_def=$(PART_BUILD)/6_1_final.def --out $(CHECKSUMS_BAD)/good.txt
	awk '$$1 == "part_A_def" { $$2 = (substr($$2, 1, 1) == "0" ? "1" : "0") substr($$2, 2) } { print }' \
	  $(CHECKSUMS_BAD)/good.txt > $(CHECKSUMS_BAD)/changed.txt
	@status=0; $(PYTHON) scripts/db_checksums.py part_A_def=$(PART_BUILD)/6_1_final.def --out $(CHECKSUMS_BAD)/again.txt \
	    --check $(CHECKSUMS_BAD)/changed.txt > $(CHECKSUMS_BAD)/check.log 2>&1 || status=$$?; cat $(CHECKSUMS_BAD)/check.log; \
	  if [ $$status -eq 1 ] && grep -q "^differs: part_A_def:" $(CHECKSUMS_BAD)/check.log; then \
	    echo "checksums-bad: the changed sum fails the check as expected"; \
	  else \
	    echo "checksums-bad: the check gave status $$status on a changed sum, not the expected failure"; exit 1; \
	  fi

# a small picture of revision A's signed-off partition from its GDS, for the README and the run records
# the FakeRAM macros are empty cells in the GDS, so their outlines and pins come from the kit's LEF
PART_IMAGE_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram7_256x32.lef fakeram7_256x34.lef fakeram_256x64.lef)
.PHONY: part-image
part-image:
	$(ECO_IMAGE_PYTHON) scripts/gds_image.py $(PART_BUILD)/$(PART_SIGNED_STAGE).gds $(PART_BUILD)/final.png 300 --lef $(PART_IMAGE_LEFS)
