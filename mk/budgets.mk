BUDGETS_BUILD ?= build/budgets
BUDGET_SESSIONS = func_slow func_fast

.PHONY: top-side-delays top-side-delays-bad
.PRECIOUS: $(BUDGETS_BUILD)/mean_%.tcl

# top side of every partition pin class at SS (max) and FF (min), for the partitions' port budgets
top-side-delays: $(BUDGETS_BUILD)/top_side_delays.txt
	@cat $<

$(BUDGETS_BUILD)/top_side_delays.txt: $(foreach session,$(BUDGET_SESSIONS),$(BUDGETS_BUILD)/$(session).tsv)
	@BUDGET_STEP=table BUDGET_PINS="$^" STA_RESULT=$@ $(STA) -no_splash -exit scripts/top_side_delays.tcl

# the block's mean clock arrival comes from the flat netlists, the pin figures from the top with the
# partitions' timing views
$(BUDGETS_BUILD)/mean_%.tcl: sta-force
	@rm -f $@
	@export BUDGET_STEP=mean; $(call sta_session,top,$*,$@,scripts/top_side_delays.tcl)

$(BUDGETS_BUILD)/%.tsv: $(BUDGETS_BUILD)/mean_%.tcl
	@rm -f $@
	@export BUDGET_STEP=measure BUDGET_MEANS=$< PART_VIEWS=$(PART_VIEWS); \
	  $(call sta_session,top,$*,$@,scripts/top_side_delays.tcl)

# a class whose pattern matches no partition pin, which must stop the script before any figure is written
BUDGETS_BAD = $(BUDGETS_BUILD)/bad
top-side-delays-bad:
	@rm -rf $(BUDGETS_BAD)
	@status=0; export BUDGET_STEP=measure BUDGET_MEANS=$(BUDGETS_BAD)/none.tcl PART_VIEWS=$(PART_VIEWS) \
	    BUDGET_CLASSES='spine_request spine_request_* input check {}'; \
	  ( $(call sta_session,top,func_fast,$(BUDGETS_BAD)/func_fast.tsv,scripts/top_side_delays.tcl) ) || status=$$?; \
	  if [ $$status -ne 0 ] && [ ! -e $(BUDGETS_BAD)/func_fast.tsv ] && \
	    grep -q 'class spine_request: u_part0/spine_request_\* matches no pin' $(BUDGETS_BAD)/func_fast.log; then \
	    echo "top-side-delays-bad: the class that matches no pin fails as expected"; \
	  else \
	    echo "top-side-delays-bad: status $$status, not the expected failure"; exit 1; \
	  fi
