# checksums of every final layout (scripts/db_checksums.py): the DEF, GDS and database of revision A's partition
# and top, and of the partitions and tops of revisions B and C, so that a run record can say which layouts its
# figures came from
CHECKSUMS = build/full_signoff/checksums.txt
CHECKSUM_ENTRIES = \
	$(foreach level,part_A:$(PART_BUILD) top_A:$(TOP_BUILD) part_B:$(ECO_FLOW)/B top_B:$(ECO_FLOW)/top_B \
	  part_C:$(ECO_FLOW)/C top_C:$(ECO_FLOW)/top_C,$(call checksum_entries,$(level)))
# LABEL:FOLDER gives the final stage's DEF, GDS and database
checksum_entries = $(word 1,$(subst :, ,$(1)))_def=$(word 2,$(subst :, ,$(1)))/6_1_final.def \
	$(word 1,$(subst :, ,$(1)))_gds=$(word 2,$(subst :, ,$(1)))/6_1_final.gds \
	$(word 1,$(subst :, ,$(1)))_odb=$(word 2,$(subst :, ,$(1)))/6_1_final.odb
# CHECKSUMS_REF names sums written by another run, which these must equal
CHECKSUMS_REF ?=

.PHONY: checksums checksums-bad
checksums:
	$(PYTHON) scripts/db_checksums.py $(CHECKSUM_ENTRIES) --out $(CHECKSUMS) $(if $(CHECKSUMS_REF),--check $(CHECKSUMS_REF))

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

# a small picture of revision A's signed-off partition, for the README and the run records
.PHONY: part-image
part-image:
	$(ECO_IMAGE_PYTHON) flow/scripts/layout_image.py $(PART_BUILD)/6_1_final.def $(PART_BUILD)/final.png --lef $(ECO_IMAGE_LEFS)
