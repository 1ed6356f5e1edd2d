SHELL := /bin/bash
export TMPDIR := /tmp

PYTHON ?= python3
SIGNOFF ?= signoff
LEVELS := osudm_part osudm_top

include flow.mk
include $(sort $(wildcard mk/*.mk))

.PHONY: all ci ci-function ci-flow-part ci-flow-top ci-grade test model model-test function early-part early-top floorplan-check

PART_TOML ?= signoff/osudm_part.toml
TOP_TOML ?= signoff/osudm_top.toml

all: place-part

# checks that run on every landing; the function checks and the flow run side by side
ci:
	$(MAKE) -j 4 ci-function ci-flow-part ci-flow-top ci-grade
	$(MAKE) eco-bench

ci-function: model-test function fourstate fourstate-bad

ci-flow-part: floorplan-check early-part

ci-flow-top: early-top

# the 1.25 GHz grade: its bench at the grade's period, and its partition through global placement
ci-grade: grade-designs
	$(SIGNOFF) run signoff/osudm_part_1250.toml --only lock,design,bench -j 2 --out build/signoff/ci_part_1250
	$(SIGNOFF) run signoff/osudm_top_1250.toml --only lock,design,bench -j 2 --out build/signoff/ci_top_1250
	$(MAKE) --no-print-directory ci-flow-part-1250

model-test:
	$(PYTHON) -m pytest -q model

function:
	$(SIGNOFF) run signoff/osudm_top.toml --only lock,design,bench,coverage,mutants -j 4
	$(SIGNOFF) run signoff/osudm_part.toml --only lock,design,bench,coverage,mutants -j 4

floorplan-check: gpl-part
	openroad -exit -no_init -python scripts/check_floorplan.py $(PART_GPL_ODB)

early-part: gpl-part
	$(SIGNOFF) run $(PART_TOML) --early $(PART_GPL_ODB)

early-top: synth-top
	$(SIGNOFF) run $(TOP_TOML) --early $(TOP_BUILD)/1_synth.v

# murphi models of the host accesses, outside ci
model:
	bash model/murphi/run.sh

test: ci

# every level rebuilt to GDS and judged, with the project's own checks; hours, outside ci
.PHONY: signoff handoff
signoff:
	bash scripts/full_signoff.sh

# the lanes on their own, from the same scripts: revisions A, B and C, or the 1.25 GHz grade
.PHONY: signoff-abc signoff-1250
signoff-abc:
	SIGNOFF_LEVELS="part top eco" bash scripts/full_signoff.sh
signoff-1250:
	SIGNOFF_LEVELS=grade bash scripts/full_signoff.sh

# every revision's views: A from the base flow, B and C from the ECO stages on A's and B's routed partition
handoff: handoff-part handoff-top
	$(MAKE) --no-print-directory eco1-top
	$(MAKE) --no-print-directory eco2-top
