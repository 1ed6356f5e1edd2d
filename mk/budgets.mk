BUDGETS_BUILD ?= build/budgets
BUDGET_SESSIONS = func_slow func_fast

.PHONY: top-side-delays top-side-delays-bad
.PRECIOUS: $(BUDGETS_BUILD)/mean_%.tcl

# the partition's budgets, and the top's own at its ports
BUDGET_PART_LIMITS ?= $(PART_CONSTRAINTS)/osudm_part/grade.tcl
BUDGET_TOP_LIMITS ?= $(CONSTRAINTS)/osudm_top/grade.tcl
BUDGET_WITHIN = TOP SIDE WITHIN THE PARTITION BUDGETS

# top side of every partition pin class at SS (max) and FF (min), against the partition's port budgets
top-side-delays: $(BUDGETS_BUILD)/top_side_delays.txt
	@cat $<
	@grep -qx '$(BUDGET_WITHIN)' $<

$(BUDGETS_BUILD)/top_side_delays.txt: $(foreach session,$(BUDGET_SESSIONS),$(BUDGETS_BUILD)/$(session).tsv) \
		$(BUDGET_PART_LIMITS) $(BUDGET_TOP_LIMITS)
	@BUDGET_STEP=table BUDGET_PINS="$(filter %.tsv,$^)" BUDGET_PART_LIMITS=$(BUDGET_PART_LIMITS) \
	  BUDGET_TOP_LIMITS=$(BUDGET_TOP_LIMITS) STA_RESULT=$@ $(STA) -no_splash -exit scripts/top_side_delays.tcl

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
	@test -f $(BUDGETS_BUILD)/func_slow.tsv || { echo "top-side-delays-bad: no measurement, run make top-side-delays first"; exit 1; }
	@printf 'source %s\nset rx_input [expr {$$rx_input - 150}]\n' $(abspath $(BUDGET_PART_LIMITS)) > $(BUDGETS_BAD)/short_rx.tcl
	@BUDGET_STEP=table BUDGET_PINS="$(BUDGET_SESSIONS:%=$(BUDGETS_BUILD)/%.tsv)" BUDGET_PART_LIMITS=$(BUDGETS_BAD)/short_rx.tcl \
	  BUDGET_TOP_LIMITS=$(BUDGET_TOP_LIMITS) STA_RESULT=$(BUDGETS_BAD)/short_rx.txt $(STA) -no_splash -exit scripts/top_side_delays.tcl \
	  > $(BUDGETS_BAD)/short_rx.log 2>&1 || { echo "top-side-delays-bad: the table step failed, see $(BUDGETS_BAD)/short_rx.log"; exit 1; }
	@if grep -q '^  SS  rx .*top port.*OVER by' $(BUDGETS_BAD)/short_rx.txt && ! grep -qx '$(BUDGET_WITHIN)' $(BUDGETS_BAD)/short_rx.txt; then \
	    echo "top-side-delays-bad: rx_* against a budget 150 ps short fails as expected"; \
	  else \
	    echo "top-side-delays-bad: rx_* against a budget 150 ps short was not reported over it"; exit 1; \
	  fi
