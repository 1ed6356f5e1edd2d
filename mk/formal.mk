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
