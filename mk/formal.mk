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
