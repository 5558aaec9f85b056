# ----------------------------------------------------------------------
# eco.mk    ECO builds on a frozen routed database
# ----------------------------------------------------------------------

# Included from the Makefile when ECO is set, in place of the frozen
# routing stage. The ECO's script takes the frozen final database and
# writes the routed database, and the frozen flow's extraction, ECO and
# finish stages close it as they close the frozen block. The frozen
# database is made by the frozen build, which redoes nothing when its
# inputs are unchanged.

# ----------------------------------------------------------------------
# patched RTL
# ----------------------------------------------------------------------
ECO_COPY    = $(BUILD)/$(ECO)$(FROZEN_TAG)
ECO_RTL     = $(ECO_COPY)/rtl.stamp
ECO_PATCHES = $(sort $(wildcard eco/$(ECO)_*.patch))

$(ECO_RTL): $(ECO_PATCHES) $(wildcard rtl/*.sv rtl/sim/*.sv)
	rm -rf $(ECO_COPY)/rtl
	mkdir -p $(ECO_COPY)
	cp -r rtl $(ECO_COPY)/rtl
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --fuzz=0 --forward -d $(ECO_COPY) < $$patch; \
	done
	touch $@

.PHONY: eco-rtl
eco-rtl: $(ECO_RTL)

$(STAMPS)/SYNTH.sum: $(ECO_RTL)
bench mutants coverage function-checks: $(ECO_RTL)

# The netlist that sign-off and the own checks compare with the layout
# is the frozen one with the patched modules from the ECO's synthesis
# (eco/splice_modules.py gives the reason).
ECO_MODULES   = $(sort $(basename $(notdir $(shell sed -n 's|^+++ b/||p' $(ECO_PATCHES)))))
ECO_SYNTH    := $(NETLIST)
FROZEN_SYNTH  = $(BUILD)/flow$(FROZEN_TAG)/results/asap7/$(DESIGN)/base/1_2_yosys.v
NETLIST      := $(RESULTS)/1_3_eco_synth.v

# CI judges the ECO's constraints on its own synthesis, which needs no
# layout.
CHECK_DB     ?= $(ECO_SYNTH)

$(NETLIST): $(ECO_SYNTH) $(STAMPS)/START.sum eco/splice_modules.py
	python3 eco/splice_modules.py $(FROZEN_SYNTH) $(ECO_SYNTH) $(ECO_MODULES) > $@.new
	mv -f $@.new $@

# ----------------------------------------------------------------------
# layout
# ----------------------------------------------------------------------
ECO_START        = $(BUILD)/flow$(FROZEN_TAG)/results/asap7/$(DESIGN)/base/6_final.odb
ECO_ROUTE_INPUTS = eco/$(ECO).tcl $(STAGE_TCL)

$(STAMPS)/START.sum: FORCE
	$(MAKE) --no-print-directory DESIGN=$(DESIGN) ECO= finish
	@mkdir -p $(@D)
	@sha256sum $(ECO_START) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# The ECO's netlist comes first, since sign-off compares the layout
# with it.
$(ROUTE_DB): $(NETLIST) $(STAMPS)/START.sum $(STAMPS)/ECO_ROUTE.sum | $(FLOW_BUILD)
	ECO_START=$(ECO_START) $(OPENROAD) eco/$(ECO).tcl 2>&1 | tee $(LOGS)/5_2_$(ECO).log
