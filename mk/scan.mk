SCAN_BUILD ?= build/scan
SCAN_SHIFT = $(PYTHON) scripts/scan_shift.py --platform $(FLOW_HOME)/platforms/asap7
SCAN_PART_NETLIST = $(SCAN_BUILD)/osudm_part/osudm_part.v
SCAN_TOP_NETLIST = $(SCAN_BUILD)/osudm_top/osudm_top.v
SCAN_CUT = $(SCAN_BUILD)/osudm_part_cut

.PHONY: scan-part scan-top scan-part-cut

# netlists of the final databases
$(SCAN_PART_NETLIST): $(PART_BUILD)/$(PART_SIGNED_STAGE).odb scripts/scan/write_netlist.tcl
	mkdir -p $(@D)
	SCAN_ODB=$< SCAN_NETLIST=$@ openroad -exit -no_init -threads 2 scripts/scan/write_netlist.tcl

$(SCAN_TOP_NETLIST): $(TOP_BUILD)/6_1_final.odb scripts/scan/write_netlist.tcl
	mkdir -p $(@D)
	SCAN_ODB=$< SCAN_NETLIST=$@ openroad -exit -no_init -threads 2 scripts/scan/write_netlist.tcl

# shift through every chain
scan-part: $(SCAN_PART_NETLIST)
	$(SCAN_SHIFT) --top osudm_part --out $(SCAN_BUILD)/osudm_part $(SCAN_PART_NETLIST)

# icarus would take about twenty minutes on the full block, so the top uses verilator
scan-top: $(SCAN_TOP_NETLIST) $(SCAN_PART_NETLIST)
	$(SCAN_SHIFT) --simulator verilator --top osudm_top --out $(SCAN_BUILD)/osudm_top $(SCAN_TOP_NETLIST) $(SCAN_PART_NETLIST)

# one chain cut on a copy of the netlist, which the shift must report as a failed chain (status 1),
# not pass and not stop on an error of its own
scan-part-cut: $(SCAN_PART_NETLIST)
	mkdir -p $(SCAN_CUT)
	$(PYTHON) scripts/scan/cut_chain.py $(SCAN_PART_NETLIST) $(SCAN_CUT)/osudm_part.v
	@status=0; $(SCAN_SHIFT) --top osudm_part --out $(SCAN_CUT) $(SCAN_CUT)/osudm_part.v || status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "shift FAIL" $(SCAN_CUT)/scan_shift.rpt; then \
	    echo "scan-part-cut: the cut chain fails the shift as expected"; \
	  else \
	    echo "scan-part-cut: the shift check gave status $$status on a cut chain, not a shift failure"; exit 1; \
	  fi

SCAN_INPUTS = $(PYTHON) scripts/scan_inputs.py --liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_INPUTS_BUILD = $(SCAN_BUILD)/inputs
SCAN_TAPPED = $(SCAN_INPUTS_BUILD)/osudm_part_tapped

.PHONY: scan-inputs-part scan-inputs-top scan-inputs-bad

# scan links carry no functional path while scan_en is low, which the setup false paths to the scan links rely on
scan-inputs-part: $(SCAN_PART_NETLIST)
	$(SCAN_INPUTS) --top osudm_part --report $(SCAN_INPUTS_BUILD)/osudm_part.rpt $(SCAN_PART_NETLIST)

scan-inputs-top: $(SCAN_TOP_NETLIST) $(SCAN_PART_NETLIST)
	$(SCAN_INPUTS) --top osudm_top --report $(SCAN_INPUTS_BUILD)/osudm_top.rpt $(SCAN_TOP_NETLIST) $(SCAN_PART_NETLIST)

# one scan input also wired to the D pin of a scan flop, which the check must report as a failure (status 1)
scan-inputs-bad: $(SCAN_PART_NETLIST)
	mkdir -p $(SCAN_TAPPED)
	$(PYTHON) scripts/scan/tap_scan_in.py $(SCAN_PART_NETLIST) $(SCAN_TAPPED)/osudm_part.v
	@status=0; $(SCAN_INPUTS) --top osudm_part --report $(SCAN_TAPPED)/scan_inputs.rpt $(SCAN_TAPPED)/osudm_part.v \
	    >$(SCAN_TAPPED)/scan_inputs.log || status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "^scan_in\[3\] reaches .*/D (.*), which is not the SI pin of a scan flop$$" \
	      $(SCAN_TAPPED)/scan_inputs.rpt && tail -n 1 $(SCAN_TAPPED)/scan_inputs.rpt | grep -qx "scan inputs FAIL"; then \
	    grep "^scan_in\[3\] reaches" $(SCAN_TAPPED)/scan_inputs.rpt; \
	    echo "scan-inputs-bad: the tapped scan input fails the check as expected"; \
	  else \
	    echo "scan-inputs-bad: the check gave status $$status on a tapped scan input, not the expected failure"; exit 1; \
	  fi
