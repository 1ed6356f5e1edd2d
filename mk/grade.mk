# the 1.25 GHz speed grade: revision C's RTL built again from synthesis with the grade's periods
GRADE = 1250
GRADE_PERIOD_NS = 0.8
GRADE_HOME = build/grade_$(GRADE)
GRADE_DESIGNS = $(GRADE_HOME)/designs

.PHONY: grade-designs
grade-designs: eco-rtl-C
	@$(STAGE) --name grade_$(GRADE)/designs --stamp $(GRADE_HOME)/designs.hash --output $(GRADE_DESIGNS)/osudm_part.json \
	  --input $(ECO_HOME)/C/designs/osudm_part.json $(ECO_HOME)/C/designs/osudm_top.json scripts/grade_designs.py \
	  --setting "PERIOD=$(GRADE_PERIOD_NS)" -- \
	  $(PYTHON) scripts/grade_designs.py --source $(ECO_HOME)/C/designs --out $(GRADE_DESIGNS) \
	    --period-ns $(GRADE_PERIOD_NS) --grade $(GRADE)

# any target of the base flow or its checks on the grade's builds, as make TARGET-1250
GRADE_SIGNOFF_PART = build/signoff/osudm_part_$(GRADE)
GRADE_SIGNOFF_TOP = build/signoff/osudm_top_$(GRADE)
grade_vars = PART_TOML=signoff/osudm_part_$(GRADE).toml TOP_TOML=signoff/osudm_top_$(GRADE).toml PART_FLOW=osudm_part_$(GRADE) TOP_FLOW=osudm_top_$(GRADE) CONSTRAINTS=constraints/grade_$(GRADE) \
	STA_CONSTRAINTS=constraints/grade_$(GRADE) \
	PART_FILES="$(call design_list,$(GRADE_DESIGNS)/osudm_part.json,files)" \
	PART_INCLUDES="$(call design_list,$(GRADE_DESIGNS)/osudm_part.json,inc)" \
	TOP_FILES="$(call design_list,$(GRADE_DESIGNS)/osudm_top.json,files)" \
	TOP_INCLUDES="$(call design_list,$(GRADE_DESIGNS)/osudm_top.json,inc)" \
	PART_BUILD=build/osudm_part_$(GRADE) TOP_BUILD=build/osudm_top_$(GRADE) \
	HANDOFF_HOME=$(HANDOFF_ROOT)/$(GRADE) PART_VIEWS=$(HANDOFF_ROOT)/$(GRADE)/osudm_part \
	PART_SIGNOFF=$(GRADE_SIGNOFF_PART) TOP_SIGNOFF=$(GRADE_SIGNOFF_TOP) \
	PART_OUT=$(GRADE_SIGNOFF_PART) TOP_OUT=$(GRADE_SIGNOFF_TOP) \
	SCAN_BUILD=build/scan_$(GRADE) STA_BUILD=build/sta_$(GRADE) REPORTS=build/reports_$(GRADE)

%-$(GRADE): grade-designs
	$(MAKE) --no-print-directory $* $(grade_vars)
