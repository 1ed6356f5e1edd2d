ECO_HOME = build/eco

# tracked sources of revision A
ECO_SOURCES = $(shell git ls-files rtl tb designs)

# patches of each ECO, in sorted order
ECO1_PATCHES = $(sort $(wildcard eco/eco1_*.patch))
ECO2_PATCHES = $(sort $(wildcard eco/eco2_*.patch))

# A patch must apply exactly, with no fuzz, no question and no reject file, so that any miss stops the revision.
# The tree is built aside and moved into place only when every patch has applied. Its design files then point at
# the copy, so that a sign-off configuration of the revision can name build/eco/REV/designs/osudm_part.json.
define eco_tree
	@test -n "$(ECO_SOURCES)" || { echo "eco/$(1): no tracked files in rtl/, tb/ or designs/"; exit 1; }
	@$(STAGE) --name eco/$(1) --stamp $(ECO_HOME)/$(1).hash --output $(ECO_HOME)/$(1)/designs/osudm_part.json \
	  --input $(ECO_SOURCES) $(2) --tool patch -- \
	  bash -c 'set -e; \
	    rm -rf $(ECO_HOME)/$(1).new; \
	    mkdir -p $(ECO_HOME)/$(1).new; \
	    cp --parents $(ECO_SOURCES) $(ECO_HOME)/$(1).new; \
	    for file in $(2); do \
	      echo "eco/$(1): applying $$file"; \
	      patch -d $(ECO_HOME)/$(1).new -p1 --force --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$file; \
	    done; \
	    sed -i -e "s|\"rtl/|\"$(ECO_HOME)/$(1)/rtl/|g" -e "s|\"tb/|\"$(ECO_HOME)/$(1)/tb/|g" $(ECO_HOME)/$(1).new/designs/*.json; \
	    rm -rf $(ECO_HOME)/$(1); \
	    mv $(ECO_HOME)/$(1).new $(ECO_HOME)/$(1)'
endef

.PHONY: eco-rtl eco-rtl-B eco-rtl-C
eco-rtl: eco-rtl-B eco-rtl-C

# revision B is revision A with ECO 1, and revision C is revision B with ECO 2
eco-rtl-B: eco/eco1_rtl.patch
	$(call eco_tree,B,$(ECO1_PATCHES))

eco-rtl-C: eco/eco1_rtl.patch eco/eco2_rtl.patch
	$(call eco_tree,C,$(ECO1_PATCHES) $(ECO2_PATCHES))
