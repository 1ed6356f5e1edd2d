.PHONY: fourstate fourstate-part fourstate-top fourstate-bad fourstate-netlist

export FOURSTATE_OUT ?= build/fourstate
export FOURSTATE_DESIGNS ?= designs

fourstate: fourstate-part fourstate-top

fourstate-part:
	bash scripts/fourstate.sh part

fourstate-top:
	bash scripts/fourstate.sh top

# each case must fail on the output named
fourstate-bad:
	bash scripts/fourstate.sh --expect-unknown tx_valid part +skip_reset
	bash scripts/fourstate.sh --expect-unknown spine_rsp_error part +force_unknown
	bash scripts/fourstate.sh --expect-unknown ctrl_phase top +reset_from_start

# the routed partition, outside ci
fourstate-netlist:
	ODB=$(PART_BUILD)/$(PART_SIGNED_STAGE).odb bash scripts/fourstate.sh netlist
