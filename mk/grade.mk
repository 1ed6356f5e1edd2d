# the 1.25 GHz speed grade: revision C's RTL built again from synthesis with the grade's periods
GRADE = 1250
GRADE_PERIOD_NS = 0.8
GRADE_HOME = build/grade_$(GRADE)
GRADE_DESIGNS = $(GRADE_HOME)/designs

# revision C's tree with the grade's own RTL patch, made as the ECO revisions are
GRADE_PATCHES = $(sort $(wildcard grade/$(GRADE)_*.patch))
GRADE_TREE = $(ECO_HOME)/G$(GRADE)

.PHONY: grade-rtl grade-designs
grade-rtl: eco/eco1_rtl.patch eco/eco2_rtl.patch $(GRADE_PATCHES)
	$(call eco_tree,G$(GRADE),$(ECO1_PATCHES) $(ECO2_PATCHES) $(GRADE_PATCHES))

grade-designs: grade-rtl eco-rtl-C
	@$(STAGE) --name grade_$(GRADE)/designs --stamp $(GRADE_HOME)/designs.hash --output $(GRADE_DESIGNS)/osudm_part.json \
	  --input $(ECO_HOME)/C/designs/osudm_part.json $(ECO_HOME)/C/designs/osudm_top.json \
	    $(GRADE_TREE)/designs/osudm_part.json $(GRADE_TREE)/designs/osudm_top.json scripts/grade_designs.py \
	  --setting "PERIOD=$(GRADE_PERIOD_NS)" -- \
	  $(PYTHON) scripts/grade_designs.py --revision $(ECO_HOME)/C/designs --source $(GRADE_TREE)/designs \
	    --out $(GRADE_DESIGNS) --period-ns $(GRADE_PERIOD_NS) --grade $(GRADE)

# any target of the base flow or its checks on the grade's builds, as make TARGET-1250
GRADE_SIGNOFF_PART ?= build/signoff/osudm_part_$(GRADE)
GRADE_SIGNOFF_TOP ?= build/signoff/osudm_top_$(GRADE)
GRADE_PART_BUILD ?= build/osudm_part_$(GRADE)
GRADE_TOP_BUILD ?= build/osudm_top_$(GRADE)
GRADE_HANDOFF ?= $(HANDOFF_ROOT)/$(GRADE)
GRADE_STA ?= build/sta_$(GRADE)
grade_vars = PART_TOML=signoff/osudm_part_$(GRADE).toml TOP_TOML=signoff/osudm_top_$(GRADE).toml PART_FLOW=osudm_part_$(GRADE) TOP_FLOW=osudm_top_$(GRADE) CONSTRAINTS=constraints/grade_$(GRADE) \
	PART_CONSTRAINTS=constraints/grade_$(GRADE) PART_SIGNED_STAGE=6_1_final TOP_LAYOUT_HANDOFF=$(GRADE_HANDOFF) \
	STA_CONSTRAINTS=constraints/grade_$(GRADE) \
	PART_FILES="$(call design_list,$(GRADE_DESIGNS)/osudm_part.json,files)" \
	PART_INCLUDES="$(call design_list,$(GRADE_DESIGNS)/osudm_part.json,inc)" \
	TOP_FILES="$(call design_list,$(GRADE_DESIGNS)/osudm_top.json,files)" \
	TOP_INCLUDES="$(call design_list,$(GRADE_DESIGNS)/osudm_top.json,inc)" \
	PART_BUILD=$(GRADE_PART_BUILD) TOP_BUILD=$(GRADE_TOP_BUILD) TOP_TRUNK_TRIM=1 TOP_CLOCK_STAGE=5_3_trunk_trim \
	HANDOFF_HOME=$(GRADE_HANDOFF) PART_VIEWS=$(GRADE_HANDOFF)/osudm_part \
	PART_SIGNOFF=$(GRADE_SIGNOFF_PART) TOP_SIGNOFF=$(GRADE_SIGNOFF_TOP) \
	PART_OUT=$(GRADE_SIGNOFF_PART) TOP_OUT=$(GRADE_SIGNOFF_TOP) \
	SCAN_BUILD=build/scan_$(GRADE) STA_BUILD=$(GRADE_STA) REPORTS=build/reports_$(GRADE) \
	FOURSTATE_OUT=build/fourstate_$(GRADE) FOURSTATE_DESIGNS=$(GRADE_DESIGNS) BUDGETS_BUILD=build/budgets_$(GRADE)

%-$(GRADE): grade-designs
	$(MAKE) --no-print-directory $* $(grade_vars)

# a revision C whose partition bench has lost its last run, against which the grade's files must fail (status 1)
GRADE_DESIGNS_BAD = $(GRADE_HOME)/designs_bad
.PHONY: grade-designs-bad
grade-designs-bad: grade-rtl eco-rtl-C
	rm -rf $(GRADE_DESIGNS_BAD) && mkdir -p $(GRADE_DESIGNS_BAD)/revision/designs
	$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); d["bench"]["plusargs"].pop(); json.dump(d, open(sys.argv[2], "w"))' \
	  $(ECO_HOME)/C/designs/osudm_part.json $(GRADE_DESIGNS_BAD)/revision/designs/osudm_part.json
	cp $(ECO_HOME)/C/designs/osudm_top.json $(GRADE_DESIGNS_BAD)/revision/designs/
	@status=0; $(PYTHON) scripts/grade_designs.py --revision $(GRADE_DESIGNS_BAD)/revision/designs --source $(GRADE_TREE)/designs \
	    --out $(GRADE_DESIGNS_BAD)/out --period-ns $(GRADE_PERIOD_NS) --grade $(GRADE) > $(GRADE_DESIGNS_BAD)/check.log 2>&1 || status=$$?; \
	  cat $(GRADE_DESIGNS_BAD)/check.log; \
	  if [ $$status -eq 1 ] && grep -q "osudm_part: the bench section differs" $(GRADE_DESIGNS_BAD)/check.log; then \
	    echo "grade-designs-bad: the dropped run fails the check as expected"; \
	  else \
	    echo "grade-designs-bad: status $$status without the expected failure"; exit 1; \
	  fi
