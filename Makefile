# ----------------------------------------------------------------------
# Makefile    build targets of tundra_elenc
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# settings
# ----------------------------------------------------------------------
FLOW_HOME  ?= /opt/orfs/flow
THREADS    ?= 8
BUILD       = build
FLOW_BUILD  = $(BUILD)/flow
LOGS        = $(FLOW_BUILD)/logs
REPORTS     = $(FLOW_BUILD)/reports

SHELL       = /bin/bash
.SHELLFLAGS = -o pipefail -ec

export FLOW_HOME FLOW_BUILD

.PHONY: all
all: place

$(FLOW_BUILD):
	mkdir -p $@ $(LOGS) $(REPORTS)

# ----------------------------------------------------------------------
# synthesis
# ----------------------------------------------------------------------
RESULTS     = $(FLOW_BUILD)/results/asap7/tundra_elenc/base
NETLIST     = $(RESULTS)/1_2_yosys.v
SYNTH_STAT  = $(FLOW_BUILD)/reports/asap7/tundra_elenc/base/synth_stat.txt

# DFFHQx4 has no scan twin, so flops map to DFFHQN and are swapped to SDFH later
DONT_USE    = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS        = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
              WORK_HOME=$(CURDIR)/$(FLOW_BUILD) \
              NUM_CORES=$(THREADS) \
              DONT_USE_CELLS="$(DONT_USE)"

# The flow's own make knows the sources, so it is asked every time and
# leaves the netlist untouched when nothing changed.
$(NETLIST): FORCE | $(FLOW_BUILD)
	$(ORFS) synth 2>&1 | tee $(LOGS)/1_synth.log
	tclsh scripts/synth_units.tcl $(SYNTH_STAT) > $(REPORTS)/synth_units.txt

.PHONY: synth FORCE
synth: $(NETLIST)
	@cat $(REPORTS)/synth_units.txt

# ----------------------------------------------------------------------
# floorplan and placement
# ----------------------------------------------------------------------
OPENROAD    = openroad -exit -no_init -threads $(THREADS)
STAGE_TCL   = flow/setup.tcl constraints/tundra_elenc_func.sdc

$(RESULTS)/2_floorplan.odb: $(NETLIST) flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl $(STAGE_TCL) | $(FLOW_BUILD)
	NETLIST=$(NETLIST) $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log

$(RESULTS)/3_1_global_place.odb: $(RESULTS)/2_floorplan.odb flow/global_place.tcl flow/pins.tcl flow/scan_enable_tree.tcl $(STAGE_TCL)
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(LOGS)/3_1_global_place.log

$(RESULTS)/3_place.odb: $(RESULTS)/3_1_global_place.odb flow/detail_place.tcl $(STAGE_TCL)
	$(OPENROAD) flow/detail_place.tcl 2>&1 | tee $(LOGS)/3_place.log

.PHONY: floorplan global-place place
floorplan:    $(RESULTS)/2_floorplan.odb
global-place: $(RESULTS)/3_1_global_place.odb
place:        $(RESULTS)/3_place.odb

# ----------------------------------------------------------------------
# checks
# ----------------------------------------------------------------------
# The checks read the globally placed database unless CHECK_DB names another.
CHECK_DB   ?= $(RESULTS)/3_1_global_place.odb
MODES       = func shift
BROKEN_DB   = $(FLOW_BUILD)/selftest/broken_floorplan.odb

.PHONY: check-constraints check-floorplan check-floorplan-selftest signoff-early
check-constraints: $(CHECK_DB)
	for mode in $(MODES); do \
	  CHECK_DB=$(CHECK_DB) CHECK_SDC=constraints/tundra_elenc_$$mode.sdc \
	    $(OPENROAD) scripts/check_constraints.tcl 2>&1 | tee $(LOGS)/check_constraints_$$mode.log; \
	done

check-floorplan: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# The check must fail on a floorplan with a moved macro and a pin on the wrong edge.
check-floorplan-selftest: $(RESULTS)/2_floorplan.odb
	mkdir -p $(dir $(BROKEN_DB))
	CHECK_DB=$< BROKEN_DB=$(BROKEN_DB) $(OPENROAD) scripts/break_floorplan.tcl > $(LOGS)/break_floorplan.log 2>&1
	if CHECK_DB=$(BROKEN_DB) $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan_selftest.log 2>&1; then \
	  echo "floorplan check passed a broken floorplan"; exit 1; \
	fi
	grep -c '^FAIL' $(LOGS)/check_floorplan_selftest.log
	echo "floorplan check rejected the broken floorplan"

signoff-early: $(CHECK_DB)
	signoff run signoff/tundra_elenc.toml --early $(CHECK_DB) --out $(BUILD)/signoff/early -j $(THREADS)

# The checks read the database only, so they run side by side.
.PHONY: early
early: $(CHECK_DB)
	$(MAKE) --no-print-directory -j 3 check-constraints check-floorplan signoff-early

# ----------------------------------------------------------------------
# pictures
# ----------------------------------------------------------------------
PICTURE_DB ?= $(RESULTS)/3_place.odb

.PHONY: layout-picture
layout-picture: doc/layout.png

doc/layout.png: $(PICTURE_DB) scripts/layout_picture.tcl scripts/layout_picture.py
	mkdir -p $(FLOW_BUILD)/picture
	LAYOUT_DB=$< LAYOUT_SHAPES=$(FLOW_BUILD)/picture/shapes.txt $(OPENROAD) scripts/layout_picture.tcl > $(LOGS)/layout_picture.log 2>&1
	klayout -zz -r scripts/layout_picture.py -rd shapes=$(FLOW_BUILD)/picture/shapes.txt -rd png=$@

# ----------------------------------------------------------------------
# continuous integration
# ----------------------------------------------------------------------
.PHONY: ci
ci: $(CHECK_DB)
	$(MAKE) --no-print-directory -j 4 check-constraints check-floorplan signoff-early check-floorplan-selftest
