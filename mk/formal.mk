MUTANT_PROOF_BUILD ?= build/mutant_proof

# A mutant of the revision B delineator that survives the top's mutant run, against the patched RTL, both from
# zeros and one reset, every output compared in every cycle (abc pdr). $(1) names the run, $(2) is the sed
# expression that makes the mutant from the patched RTL, $(3) the status that sby must give.
define mutant_proof
	@rm -rf $(MUTANT_PROOF_BUILD)/$(1)
	@mkdir -p $(MUTANT_PROOF_BUILD)/$(1)
	cp $(ECO_HOME)/B/rtl/part/delineator.sv $(MUTANT_PROOF_BUILD)/$(1)/delineator.sv
	sed -e 's/^module delineator (/module delineator_mutant (/' -e "$(2)" \
	  $(ECO_HOME)/B/rtl/part/delineator.sv > $(MUTANT_PROOF_BUILD)/$(1)/delineator_mutant.sv
	@cmp -s $(MUTANT_PROOF_BUILD)/$(1)/delineator.sv <(sed -e 's/^module delineator_mutant (/module delineator (/' \
	  $(MUTANT_PROOF_BUILD)/$(1)/delineator_mutant.sv) \
	  && { echo "$(1): the mutant's change matched no line"; exit 1; } || true
	cp tests/formal/delineator_miter.sv $(MUTANT_PROOF_BUILD)/$(1)/
	printf '%s\n' '[options]' 'mode prove' '' '[engines]' 'abc pdr' '' '[script]' \
	  'read_slang delineator.sv delineator_mutant.sv delineator_miter.sv --top delineator_miter' \
	  'prep -top delineator_miter' 'async2sync' 'dffunmap' 'setundef -init -zero' '' '[files]' \
	  delineator.sv delineator_mutant.sv delineator_miter.sv > $(MUTANT_PROOF_BUILD)/$(1)/proof.sby
	@status=0; cd $(MUTANT_PROOF_BUILD)/$(1) && timeout 1800 sby -f proof.sby > sby.log 2>&1 || status=$$?; \
	  result=$$(grep -o 'DONE ([A-Z]*' sby.log | tail -n 1 | cut -c7-); \
	  echo "$(1): sby status $$status, $$result"; \
	  [ "$$result" = "$(3)" ] || { tail -n 5 sby.log; echo "$(1): expected $(3)"; exit 1; }
endef

.PHONY: mutant-proof mutant-proof-bad
# bit 1 of the incremented failure count inverted where a failed header loads it
FAILURE_LOAD = s/^        failures <= header_good ? '0 : fail_failures;
FAILURE_BIT1 = $(FAILURE_LOAD)/        failures <= header_good ? '0 : {~fail_failures[1], fail_failures[0]};/
mutant-proof: eco-rtl-B
	$(call mutant_proof,failure_bit1,$(FAILURE_BIT1),PASS)

# bit 0 inverted in the same place changes the count's sequence, which the proof must show
FAILURE_BIT0 = $(FAILURE_LOAD)/        failures <= header_good ? '0 : {fail_failures[1], ~fail_failures[0]};/
mutant-proof-bad: eco-rtl-B
	$(call mutant_proof,failure_bit0,$(FAILURE_BIT0),FAIL)

# The host port mutant that survives the partition's mutant runs of revisions A and B, which inverts the term of
# the state macro enable that lets a configuration write setting enable write the state row back. The miter holds
# the original and the mutated host port, each with its own state check and state macros, under one configuration
# table. Each macro model keeps one row at a free address and gives free data for the others, so the kept rows
# are compared with the outputs. k-induction with the miter's lemmas decides it in seconds, where abc pdr had
# not finished after 40 minutes. $(1) names the run, $(2) is the tree of the revision, $(3) adds read_slang
# options, $(4) is the status that sby must give.
STATE_ENABLE_FILES = host_port_core.sv host_port_core_mutant.sv sequence_check.sv lookup.sv ram_256x34.sv \
  fakeram7_256x34.sv state_enable_miter.sv
STATE_ENABLE_TERM = s/(config_write_op && clear_spare)));/!(config_write_op \&\& clear_spare)));/

define state_enable_proof
	@rm -rf $(MUTANT_PROOF_BUILD)/$(1)
	@mkdir -p $(MUTANT_PROOF_BUILD)/$(1)
	cp $(2)/rtl/part/host_port_core.sv $(2)/rtl/part/sequence_check.sv $(2)/rtl/part/lookup.sv \
	  $(2)/rtl/common/ram_256x34.sv tests/formal/fakeram7_256x34.sv tests/formal/state_enable_miter.sv \
	  $(MUTANT_PROOF_BUILD)/$(1)/
	sed -e 's/^module host_port_core (/module host_port_core_mutant (/' -e "$(STATE_ENABLE_TERM)" \
	  $(2)/rtl/part/host_port_core.sv > $(MUTANT_PROOF_BUILD)/$(1)/host_port_core_mutant.sv
	@cmp -s $(MUTANT_PROOF_BUILD)/$(1)/host_port_core.sv <(sed -e 's/^module host_port_core_mutant (/module host_port_core (/' \
	  $(MUTANT_PROOF_BUILD)/$(1)/host_port_core_mutant.sv) \
	  && { echo "$(1): the mutant's change matched no line"; exit 1; } || true
	printf '%s\n' '[options]' 'mode prove' 'depth 12' '' '[engines]' 'smtbmc yices' '' '[script]' \
	  'read_slang $(STATE_ENABLE_FILES) --top state_enable_miter $(3)' 'prep -top state_enable_miter' 'async2sync' \
	  'dffunmap' 'setundef -init -zero' '' '[files]' $(STATE_ENABLE_FILES) > $(MUTANT_PROOF_BUILD)/$(1)/proof.sby
	$(call sby_status,$(1),$(4))
endef

# The table clear and the lookup timing that the miter assumes, proved on the front of the partition (table
# clear, input register, compactor, aligner and delineator) with free input words. $(3) is a sed expression
# applied to the delineator, or empty.
LOOKUP_TIMING_FILES = table_clear.sv rx_register.sv compactor.sv aligner.sv delineator.sv lookup_timing.sv

define lookup_timing_proof
	@rm -rf $(MUTANT_PROOF_BUILD)/$(1)
	@mkdir -p $(MUTANT_PROOF_BUILD)/$(1)
	cp $(2)/rtl/part/table_clear.sv $(2)/rtl/part/rx_register.sv $(2)/rtl/part/compactor.sv \
	  $(2)/rtl/part/aligner.sv tests/formal/lookup_timing.sv $(MUTANT_PROOF_BUILD)/$(1)/
	sed -e "$(3)" $(2)/rtl/part/delineator.sv > $(MUTANT_PROOF_BUILD)/$(1)/delineator.sv
	$(if $(3),@cmp -s $(2)/rtl/part/delineator.sv $(MUTANT_PROOF_BUILD)/$(1)/delineator.sv \
	  && { echo "$(1): the change matched no line"; exit 1; } || true)
	printf '%s\n' '[options]' 'mode prove' '' '[engines]' 'abc pdr' '' '[script]' \
	  'read_slang $(LOOKUP_TIMING_FILES) --top lookup_timing' 'prep -top lookup_timing' 'async2sync' 'dffunmap' \
	  'setundef -init -zero' '' '[files]' $(LOOKUP_TIMING_FILES) > $(MUTANT_PROOF_BUILD)/$(1)/proof.sby
	$(call sby_status,$(1),$(4))
endef

define sby_status
	@status=0; cd $(MUTANT_PROOF_BUILD)/$(1) && timeout 1800 sby -f proof.sby > sby.log 2>&1 || status=$$?; \
	  result=$$(grep -o 'DONE ([A-Z]*' sby.log | tail -n 1 | cut -c7-); \
	  echo "$(1): sby status $$status, $$result"; \
	  [ "$$result" = "$(2)" ] || { tail -n 5 sby.log; echo "$(1): expected $(2)"; exit 1; }
endef

.PHONY: mutant-proof-state-enable mutant-proof-state-enable-bad
mutant-proof-state-enable: eco-rtl-B
	$(call lookup_timing_proof,lookup_timing_A,.,,PASS)
	$(call lookup_timing_proof,lookup_timing_B,$(ECO_HOME)/B,,PASS)
	$(call state_enable_proof,state_enable_A,.,,PASS)
	$(call state_enable_proof,state_enable_B,$(ECO_HOME)/B,,PASS)

# Revision C sets spare on every delivered frame, so there the mutant changes the state rows and the proof,
# without the lemma that spare stays clear, must fail. A delineator that also gives lookups from the hunt must
# fail the timing proof.
HUNT_LOOKUP = s/lookup_valid <= passed & (state != HUNT);/lookup_valid <= passed;/
mutant-proof-state-enable-bad: eco-rtl-C
	$(call state_enable_proof,state_enable_C,$(ECO_HOME)/C,-G SPARE_NEVER_SET=0,FAIL)
	$(call lookup_timing_proof,lookup_timing_hunt,.,$(HUNT_LOOKUP),FAIL)

# The counter address mutant of the partition draws, which inverts bit 5 of the address for lookups, write-backs
# and host operations, so that only the table clear keeps its row. The miter holds the original and the mutated
# counter block with their macros, under one table clear, configuration lookup and host port. Each macro model
# keeps one row, the mutant's at the design's row with bit 5 inverted, and the kept rows and the read data are
# compared once the clear has ended. k-induction with the miter's lemmas decides it, on Z3 for the 32-bit sums.
# $(1) names the run, $(2) is the sed expression that makes the mutant, $(3) the sby options, $(4) the engine,
# $(5) adds read_slang options, $(6) the status that sby must give.
COUNTER_ADDRESS_FILES = table_clear.sv lookup.sv host_port_core.sv counters.sv counters_mutant.sv ram_256x64.sv \
  fakeram_256x64.sv counter_address_miter.sv
COUNTER_ADDRESS_LINE = s/: lookup_soon ? soon_label\[7:0\] : decision_deliver ? held_row\[7:0\] : host_row;/
COUNTER_ADDRESS_BIT5 = $(COUNTER_ADDRESS_LINE): (lookup_soon ? soon_label[7:0] : decision_deliver ? held_row[7:0] : host_row) ^ 8'h20;/

define counter_address_proof
	@rm -rf $(MUTANT_PROOF_BUILD)/$(1)
	@mkdir -p $(MUTANT_PROOF_BUILD)/$(1)
	cp rtl/part/table_clear.sv rtl/part/lookup.sv rtl/part/host_port_core.sv rtl/part/counters.sv \
	  rtl/common/ram_256x64.sv tests/formal/fakeram_256x64.sv tests/formal/counter_address_miter.sv \
	  $(MUTANT_PROOF_BUILD)/$(1)/
	sed -e 's/^module counters (/module counters_mutant (/' -e "$(2)" rtl/part/counters.sv \
	  > $(MUTANT_PROOF_BUILD)/$(1)/counters_mutant.sv
	@cmp -s $(MUTANT_PROOF_BUILD)/$(1)/counters.sv <(sed -e 's/^module counters_mutant (/module counters (/' \
	  $(MUTANT_PROOF_BUILD)/$(1)/counters_mutant.sv) \
	  && { echo "$(1): the mutant's change matched no line"; exit 1; } || true
	printf '%s\n' '[options]' $(3) '' '[engines]' '$(4)' '' '[script]' \
	  'read_slang $(COUNTER_ADDRESS_FILES) --top counter_address_miter $(5)' 'prep -top counter_address_miter' \
	  'async2sync' 'dffunmap' 'setundef -init -zero' '' '[files]' $(COUNTER_ADDRESS_FILES) \
	  > $(MUTANT_PROOF_BUILD)/$(1)/proof.sby
	$(call sby_status,$(1),$(6))
endef

.PHONY: mutant-proof-counter-address mutant-proof-counter-address-bad
mutant-proof-counter-address:
	$(call counter_address_proof,counter_address,$(COUNTER_ADDRESS_BIT5),'mode prove' 'depth 12',smtbmc z3,,PASS)

# Bit 5 inverted for host operations alone sends a snapshot to another row than the frames count in. The bad
# run leaves the lemmas out, so that it fails on a compared read or kept row, and is a bounded check, since the
# difference shows only after the 256 cycles of the clear. ABC's PDR had not found it after 15 minutes.
COUNTER_HOST_BIT5 = s/: host_row;$$/: {host_row[7:6], ~host_row[5], host_row[4:0]};/
mutant-proof-counter-address-bad:
	$(call counter_address_proof,counter_host,$(COUNTER_HOST_BIT5),'mode bmc' 'depth 275',smtbmc yices,-G LEMMAS=0,FAIL)

# The realigner mutant of the top draws, which writes the last-word flag of the word queue in every cycle and not
# only on a push. That write lands on a queued word only when the queue holds two words and none leaves, which
# queue_timing shows never happens, on the delineator, configuration lookup and realigner of the partition with
# the stream count from the compactor and free window bytes (ABC's PDR). The miter of the original and mutated
# realigner, each with its output register, then compares the cross-connect link in every cycle under that
# property (k-induction with the miter's lemmas). $(1) names the run, $(2) is the sed expression that makes the
# mutant, $(3) the status that sby must give.
QUEUE_TIMING_FILES = compactor.sv delineator.sv lookup.sv realigner.sv queue_timing.sv
QUEUE_FLAG_FILES = realigner.sv realigner_mutant.sv tx_register.sv realigner_miter.sv
QUEUE_FLAG_LINE = s/^      queue_last\[queue_write\] <= selected_last;$$/
QUEUE_FLAG_EVERY_CYCLE = $(QUEUE_FLAG_LINE)    end\n    begin\n      queue_last[queue_write] <= selected_last;/

define queue_timing_proof
	@rm -rf $(MUTANT_PROOF_BUILD)/$(1)
	@mkdir -p $(MUTANT_PROOF_BUILD)/$(1)
	cp rtl/part/compactor.sv rtl/part/delineator.sv rtl/part/lookup.sv rtl/part/realigner.sv \
	  tests/formal/queue_timing.sv $(MUTANT_PROOF_BUILD)/$(1)/
	printf '%s\n' '[options]' 'mode prove' '' '[engines]' 'abc pdr' '' '[script]' \
	  'read_slang $(QUEUE_TIMING_FILES) --top queue_timing' 'prep -top queue_timing' 'async2sync' 'dffunmap' \
	  'setundef -init -zero' '' '[files]' $(QUEUE_TIMING_FILES) > $(MUTANT_PROOF_BUILD)/$(1)/proof.sby
	$(call sby_status,$(1),PASS)
endef

define queue_flag_proof
	@rm -rf $(MUTANT_PROOF_BUILD)/$(1)
	@mkdir -p $(MUTANT_PROOF_BUILD)/$(1)
	cp rtl/part/realigner.sv rtl/part/tx_register.sv tests/formal/realigner_miter.sv $(MUTANT_PROOF_BUILD)/$(1)/
	sed -e 's/^module realigner (/module realigner_mutant (/' -e "$(2)" rtl/part/realigner.sv \
	  > $(MUTANT_PROOF_BUILD)/$(1)/realigner_mutant.sv
	@cmp -s $(MUTANT_PROOF_BUILD)/$(1)/realigner.sv <(sed -e 's/^module realigner_mutant (/module realigner (/' \
	  $(MUTANT_PROOF_BUILD)/$(1)/realigner_mutant.sv) \
	  && { echo "$(1): the mutant's change matched no line"; exit 1; } || true
	printf '%s\n' '[options]' 'mode prove' 'depth 20' '' '[engines]' 'smtbmc yices' '' '[script]' \
	  'read_slang $(QUEUE_FLAG_FILES) --top realigner_miter' 'prep -top realigner_miter' 'memory_map' 'async2sync' \
	  'dffunmap' 'setundef -init -zero' '' '[files]' $(QUEUE_FLAG_FILES) > $(MUTANT_PROOF_BUILD)/$(1)/proof.sby
	$(call sby_status,$(1),$(3))
endef

.PHONY: mutant-proof-queue-flag mutant-proof-queue-flag-bad
mutant-proof-queue-flag:
	$(call queue_timing_proof,queue_timing)
	$(call queue_flag_proof,queue_flag,$(QUEUE_FLAG_EVERY_CYCLE),PASS)

# The flag written in every cycle at the head of the queue instead changes the flag of a queued word, which the
# bounded part of the proof finds.
QUEUE_FLAG_AT_HEAD = $(QUEUE_FLAG_LINE)&\n    end\n    begin\n      queue_last[queue_read] <= selected_last;/
mutant-proof-queue-flag-bad:
	$(call queue_flag_proof,queue_flag_head,$(QUEUE_FLAG_AT_HEAD),FAIL)

# The host port mutant of the top draws, which also applies the abandon rule in the done phase of an operation.
# The miter holds the original and the mutated core side, each with its own control side on clk_ctrl, which rises
# on every second clk_core edge (tests/formal/ctrl_clock.v, read by Yosys's own reader for its global clock),
# and compares the spine responses, alarms and table ports in every cycle (ABC's PDR). The lookup and ready timing
# that it assumes is proved by lookup_spacing on the front of the partition. $(1) names the run, $(2) is the
# sed expression that makes the mutant, $(3) the status that sby must give.
ABANDON_FILES = host_port_ctrl.sv host_port_core.sv host_port_core_mutant.sv abandon_miter.sv
ABANDON_LINE = s/^  assign abandon = (phase == READ || phase == MODIFY) \&\& modify_op \&\& lookup_soon;/
ABANDON_IN_DONE = $(ABANDON_LINE)  assign abandon = (phase == READ || {phase[1], 1'b0} == MODIFY) \&\& modify_op \&\& lookup_soon;/
LOOKUP_SPACING_FILES = table_clear.sv rx_register.sv compactor.sv aligner.sv delineator.sv lookup_spacing.sv

define abandon_proof
	@rm -rf $(MUTANT_PROOF_BUILD)/$(1)
	@mkdir -p $(MUTANT_PROOF_BUILD)/$(1)
	cp rtl/part/host_port_ctrl.sv rtl/part/host_port_core.sv tests/formal/abandon_miter.sv tests/formal/ctrl_clock.v \
	  $(MUTANT_PROOF_BUILD)/$(1)/
	sed -e 's/^module host_port_core (/module host_port_core_mutant (/' -e "$(2)" rtl/part/host_port_core.sv \
	  > $(MUTANT_PROOF_BUILD)/$(1)/host_port_core_mutant.sv
	@cmp -s $(MUTANT_PROOF_BUILD)/$(1)/host_port_core.sv <(sed -e 's/^module host_port_core_mutant (/module host_port_core (/' \
	  $(MUTANT_PROOF_BUILD)/$(1)/host_port_core_mutant.sv) \
	  && { echo "$(1): the mutant's change matched no line"; exit 1; } || true
	printf '%s\n' '[options]' 'mode prove' 'multiclock on' '' '[engines]' 'abc pdr' '' '[script]' \
	  'read_verilog -formal ctrl_clock.v' 'read_slang $(ABANDON_FILES) --top abandon_miter' 'prep -top abandon_miter' \
	  'setundef -init -zero' '' '[files]' $(ABANDON_FILES) ctrl_clock.v > $(MUTANT_PROOF_BUILD)/$(1)/proof.sby
	$(call sby_status,$(1),$(3))
endef

define lookup_spacing_proof
	@rm -rf $(MUTANT_PROOF_BUILD)/$(1)
	@mkdir -p $(MUTANT_PROOF_BUILD)/$(1)
	cp rtl/part/table_clear.sv rtl/part/rx_register.sv rtl/part/compactor.sv rtl/part/aligner.sv \
	  rtl/part/delineator.sv tests/formal/lookup_spacing.sv $(MUTANT_PROOF_BUILD)/$(1)/
	printf '%s\n' '[options]' 'mode prove' '' '[engines]' 'abc pdr' '' '[script]' \
	  'read_slang $(LOOKUP_SPACING_FILES) --top lookup_spacing' 'prep -top lookup_spacing' 'async2sync' 'dffunmap' \
	  'setundef -init -zero' '' '[files]' $(LOOKUP_SPACING_FILES) > $(MUTANT_PROOF_BUILD)/$(1)/proof.sby
	$(call sby_status,$(1),PASS)
endef

.PHONY: mutant-proof-abandon mutant-proof-abandon-bad
mutant-proof-abandon:
	$(call lookup_spacing_proof,lookup_spacing)
	$(call abandon_proof,abandon_done,$(ABANDON_IN_DONE),PASS)

# An abandon in every done phase of a read-modify-write, with or without a header check, loses the
# acknowledgement of an operation and repeats it, which the spine responses show.
ABANDON_EVERY_DONE = $(ABANDON_LINE)  assign abandon = ((phase == READ || phase == MODIFY) \&\& modify_op \&\& lookup_soon) || (phase == DONE \&\& modify_op);/
mutant-proof-abandon-bad:
	$(call abandon_proof,abandon_every_done,$(ABANDON_EVERY_DONE),FAIL)
