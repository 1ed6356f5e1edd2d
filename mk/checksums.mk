# checksums of every final database (scripts/db_checksums.py): revision A's partition and top, and the
# partitions and tops of revisions B and C, so that a run record can say which databases its figures came from
CHECKSUMS = build/full_signoff/checksums.txt
CHECKSUM_ENTRIES = \
	part_A=$(PART_BUILD)/6_1_final.odb part_A_gds=$(PART_BUILD)/6_1_final.gds \
	top_A=$(TOP_BUILD)/6_1_final.odb top_A_gds=$(TOP_BUILD)/6_1_final.gds \
	part_B=$(ECO_FLOW)/B/6_1_final.odb part_B_gds=$(ECO_FLOW)/B/6_1_final.gds \
	top_B=$(ECO_FLOW)/top_B/6_1_final.odb top_B_gds=$(ECO_FLOW)/top_B/6_1_final.gds \
	part_C=$(ECO_FLOW)/C/6_1_final.odb part_C_gds=$(ECO_FLOW)/C/6_1_final.gds \
	top_C=$(ECO_FLOW)/top_C/6_1_final.odb top_C_gds=$(ECO_FLOW)/top_C/6_1_final.gds
# CHECKSUMS_REF names sums written by another run, which these must equal
CHECKSUMS_REF ?=

.PHONY: checksums checksums-bad
checksums:
	$(PYTHON) scripts/db_checksums.py $(CHECKSUM_ENTRIES) --out $(CHECKSUMS) $(if $(CHECKSUMS_REF),--check $(CHECKSUMS_REF))

# the partition's sums against a reference whose top sum has one digit changed, which must fail (status 1)
CHECKSUMS_BAD = build/full_signoff/checksums_bad
checksums-bad:
	mkdir -p $(CHECKSUMS_BAD)
	$(PYTHON) scripts/db_checksums.py part_A=$(PART_BUILD)/6_1_final.odb --out $(CHECKSUMS_BAD)/good.txt
	awk '$$1 == "part_A" { $$2 = (substr($$2, 1, 1) == "0" ? "1" : "0") substr($$2, 2) } { print }' \
	  $(CHECKSUMS_BAD)/good.txt > $(CHECKSUMS_BAD)/changed.txt
	@status=0; $(PYTHON) scripts/db_checksums.py part_A=$(PART_BUILD)/6_1_final.odb --out $(CHECKSUMS_BAD)/again.txt \
	    --check $(CHECKSUMS_BAD)/changed.txt > $(CHECKSUMS_BAD)/check.log 2>&1 || status=$$?; cat $(CHECKSUMS_BAD)/check.log; \
	  if [ $$status -eq 1 ] && grep -q "^differs: part_A:" $(CHECKSUMS_BAD)/check.log; then \
	    echo "checksums-bad: the changed sum fails the check as expected"; \
	  else \
	    echo "checksums-bad: the check gave status $$status on a changed sum, not the expected failure"; exit 1; \
	  fi

# a small picture of revision A's signed-off partition, for the README and the run records
.PHONY: part-image
part-image:
	$(ECO_IMAGE_PYTHON) flow/scripts/layout_image.py $(PART_BUILD)/6_1_final.def $(PART_BUILD)/final.png --lef $(ECO_IMAGE_LEFS)
