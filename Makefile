# ----------------------------------------------------------------------
# Makefile    build targets of tundra_elenc and its derivative
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# settings
# ----------------------------------------------------------------------
FLOW_HOME  ?= /opt/orfs/flow
THREADS    ?= 8
BUILD       = build

# make DESIGN=tundra_elenc_x4 builds the four-lane derivative in folders
# of its own. Its synthesis settings extend the released block's, and
# its constraints read the released ones under the core instance, so
# its hand-off gets a plain SDC of each mode written by the timer.
DESIGN     ?= tundra_elenc
ifeq ($(DESIGN),tundra_elenc)
  DESIGN_TAG     =
  DESIGN_CONFIGS = flow/config.mk
  FUNC_SDCS      = constraints/tundra_elenc_func.sdc
  HANDOFF_SDC    = source
else ifeq ($(DESIGN),tundra_elenc_x4)
  DESIGN_TAG     = _x4
  DESIGN_CONFIGS = flow/config.mk flow/config_x4.mk
  FUNC_SDCS      = constraints/tundra_elenc_x4_func.sdc constraints/tundra_elenc_x4_core.sdc \
                   constraints/tundra_elenc_func.sdc
  HANDOFF_SDC    = plain
else
  $(error DESIGN is tundra_elenc or tundra_elenc_x4, not $(DESIGN))
endif

# Each block is handed over as ECO 1 on its frozen routed database, so
# the targets build the ECO unless ECO is empty, in folders of their own
# (eco/eco.mk). The ECO's synthesis reads the files that its patches
# change from a patched copy. With ECO= the targets build the frozen
# block, and the flow's stage targets (place, cts, route and so on) are
# the frozen block's.
ECO        ?= eco1
FROZEN_TAG := $(DESIGN_TAG)
ifneq ($(ECO),)
  DESIGN_TAG := $(DESIGN_TAG)_$(ECO)
endif

DESIGN_CONFIG   = $(lastword $(DESIGN_CONFIGS))
DESIGN_JSON     = design$(DESIGN_TAG).json
DESIGN_SETTINGS = flow/settings/$(DESIGN).tcl
SIGNOFF_CONFIG  = signoff/$(DESIGN)$(if $(ECO),_$(ECO)).toml
SIGNOFF_OUT     = $(BUILD)/signoff$(DESIGN_TAG)

FLOW_BUILD  = $(BUILD)/flow$(DESIGN_TAG)
LOGS        = $(FLOW_BUILD)/logs
REPORTS     = $(FLOW_BUILD)/reports

SHELL       = /bin/bash
.SHELLFLAGS = -o pipefail -ec

export FLOW_HOME FLOW_BUILD DESIGN

.PHONY: all
all: place

$(FLOW_BUILD):
	mkdir -p $@ $(LOGS) $(REPORTS)

# ----------------------------------------------------------------------
# synthesis
# ----------------------------------------------------------------------
RESULTS     = $(FLOW_BUILD)/results/asap7/$(DESIGN)/base
NETLIST     = $(RESULTS)/1_2_yosys.v
SYNTH_STAT  = $(FLOW_BUILD)/reports/asap7/$(DESIGN)/base/synth_stat.txt

# DFFHQx4 has no scan twin, so flops map to DFFHQN and are swapped to SDFH later
DONT_USE    = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS        = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=$(CURDIR)/$(DESIGN_CONFIG) \
              WORK_HOME=$(CURDIR)/$(FLOW_BUILD) \
              NUM_CORES=$(THREADS) \
              DONT_USE_CELLS="$(DONT_USE)" \
              $(if $(ECO),DESIGN_JSON=$(CURDIR)/$(DESIGN_JSON))

# ----------------------------------------------------------------------
# content stamps
# ----------------------------------------------------------------------
# A stage is redone when the content of its inputs changes, not their
# dates: a checkout or a pull rewrites dates alone. Each stage depends
# on a stamp that holds the checksums of its scripts and constraints,
# and the stamp is rewritten only when they differ, so make sees a new
# date on it only then. The netlist gets a stamp of its own content, so
# that synthesis run again to the same netlist redoes nothing below it.
STAMPS      = $(BUILD)/stamps$(DESIGN_TAG)
STAGE_TCL   = flow/setup.tcl $(DESIGN_SETTINGS) $(FUNC_SDCS)

SYNTH_INPUTS      = $(DESIGN_CONFIGS) flow/synth_canonicalize.tcl $(DESIGN_JSON) \
                    $(FUNC_SDCS) \
                    $(shell jq -r '.files[]' $(DESIGN_JSON)) \
                    $(foreach d,$(shell jq -r '.inc[]' $(DESIGN_JSON)),$(wildcard $(d)/*))
FLOORPLAN_INPUTS  = flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl $(STAGE_TCL)
GPL_INPUTS        = flow/global_place.tcl flow/pins.tcl flow/scan_enable_tree.tcl $(STAGE_TCL)
STITCH_INPUTS     = flow/scan_stitch.tcl flow/scan_trace.tcl $(STAGE_TCL)
DPL_INPUTS        = flow/detail_place.tcl flow/scan_enable_clustered.tcl $(STAGE_TCL)
CTS_INPUTS        = flow/cts.tcl flow/scan_reorder.tcl flow/clock_balance.tcl $(STAGE_TCL)
CTS_REPAIR_INPUTS = flow/cts_repair.tcl $(STAGE_TCL)
GRT_INPUTS        = flow/global_route.tcl $(STAGE_TCL)
DRT_INPUTS        = flow/detail_route.tcl $(STAGE_TCL)
ECO_INPUTS        = flow/extract.tcl flow/eco.tcl flow/eco_hold.tcl $(STAGE_TCL)
FINISH_INPUTS     = flow/finish.tcl flow/scan_trace.tcl $(STAGE_TCL)
GDS_INPUTS        = $(GDS_LEFS) $(GDS_CELLS)

# settings that live in this file count too
SYNTH_SETTINGS    = $(DONT_USE)
GDS_SETTINGS      = $(GDS_LEFS) $(GDS_CELLS)

$(STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $($(*)_INPUTS) /dev/null; echo '$($(*)_SETTINGS)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "stamp $*: inputs changed"; fi

# the netlist's own content, for the stages below synthesis
$(STAMPS)/NETLIST.sum: $(NETLIST)
	@mkdir -p $(@D)
	@sha256sum $(NETLIST) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# Synthesis runs when its sources change; the flow's own make, which
# goes by dates, is then told to start afresh. It runs with one job,
# because its rule names 1_2_yosys.v and 1_2_yosys.sdc as separate
# targets of one recipe, which a parallel make, as in make ci, would run
# twice at once on the same files.
$(NETLIST): $(STAMPS)/SYNTH.sum
	mkdir -p $(LOGS) $(REPORTS)
	$(ORFS) clean_synth > /dev/null
	$(ORFS) -j 1 synth 2>&1 | tee $(LOGS)/1_synth.log
	tclsh scripts/synth_units.tcl $(SYNTH_STAT) > $(REPORTS)/synth_units.txt

.PHONY: synth FORCE
synth: $(NETLIST)
	@cat $(REPORTS)/synth_units.txt

# ----------------------------------------------------------------------
# floorplan and placement
# ----------------------------------------------------------------------
OPENROAD    = openroad -exit -no_init -threads $(THREADS)

$(RESULTS)/2_floorplan.odb: $(STAMPS)/NETLIST.sum $(STAMPS)/FLOORPLAN.sum | $(FLOW_BUILD)
	NETLIST=$(NETLIST) $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log

$(RESULTS)/3_1_global_place.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/GPL.sum
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(LOGS)/3_1_global_place.log

# Scan chains are stitched by location between global and detailed placement.
$(RESULTS)/3_2_scan_stitch.odb: $(RESULTS)/3_1_global_place.odb $(STAMPS)/STITCH.sum
	$(OPENROAD) flow/scan_stitch.tcl 2>&1 | tee $(LOGS)/3_2_scan_stitch.log

$(RESULTS)/3_place.odb: $(RESULTS)/3_2_scan_stitch.odb $(STAMPS)/DPL.sum
	$(OPENROAD) flow/detail_place.tcl 2>&1 | tee $(LOGS)/3_place.log

.PHONY: floorplan global-place scan place
floorplan:    $(RESULTS)/2_floorplan.odb
global-place: $(RESULTS)/3_1_global_place.odb
scan:         $(RESULTS)/3_2_scan_stitch.odb
place:        $(RESULTS)/3_place.odb

# ----------------------------------------------------------------------
# clock tree, routing and final views
# ----------------------------------------------------------------------
CTS_TREE_DB  = $(RESULTS)/4_1_cts_tree.odb
CTS_DB       = $(RESULTS)/4_cts.odb
GRT_DB       = $(RESULTS)/5_1_grt.odb
ROUTE_DB     = $(RESULTS)/5_2_route.odb
ECO_DB       = $(RESULTS)/5_3_eco.odb
FINAL_DB     = $(RESULTS)/6_final.odb
GDS          = $(RESULTS)/6_final.gds
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
KLAYOUT_LYT  = $(FLOW_BUILD)/objects/asap7/$(DESIGN)/base/klayout.lyt
GDS_LEFS     = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
               $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
               $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
               $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
               $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
GDS_CELLS    = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
               $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

# the trees, the pclk balance and the scan order, then repair in a
# session of its own
$(CTS_TREE_DB): $(RESULTS)/3_place.odb $(STAMPS)/CTS.sum
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/4_1_cts_tree.log

$(CTS_DB): $(CTS_TREE_DB) $(STAMPS)/CTS_REPAIR.sum
	$(OPENROAD) flow/cts_repair.tcl 2>&1 | tee $(LOGS)/4_cts.log

$(GRT_DB): $(CTS_DB) $(STAMPS)/GRT.sum
	$(OPENROAD) flow/global_route.tcl 2>&1 | tee $(LOGS)/5_1_grt.log

ifeq ($(ECO),)
$(ROUTE_DB): $(GRT_DB) $(STAMPS)/DRT.sum
	$(OPENROAD) flow/detail_route.tcl 2>&1 | tee $(LOGS)/5_2_route.log
else
include eco/eco.mk
endif

# hold buffers where the settings ask for them, then threshold swaps,
# on the extracted routed design
$(ECO_DB): $(ROUTE_DB) $(STAMPS)/ECO.sum
	$(OPENROAD) flow/extract.tcl 2>&1 | tee $(LOGS)/5_3_extract.log
	$(OPENROAD) flow/eco_hold.tcl 2>&1 | tee $(LOGS)/5_3_hold.log
	$(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/5_3_eco.log

$(FINAL_DB): $(ECO_DB) $(STAMPS)/FINISH.sum
	$(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOGS)/6_finish.log

# The layout technology is a run-time copy whose LEF paths count from
# the DEF's folder, or the stream loses its vias. The SRAMs have no GDS.
$(GDS): $(FINAL_DB) $(STAMPS)/GDS.sum
	mkdir -p $(dir $(KLAYOUT_LYT))
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(KLAYOUT_LYT) --lef-files $(GDS_LEFS) --reference-dir $(RESULTS)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(DESIGN) \
	  -rd in_def=$(RESULTS)/6_final.def -rd in_files="$(GDS_CELLS)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(KLAYOUT_LYT) -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOGS)/6_gds.log

.PHONY: cts global-route route eco finish gds rebuild
cts:          $(CTS_DB)
global-route: $(GRT_DB)
route:        $(ROUTE_DB)
eco:          $(ECO_DB)
finish:       $(FINAL_DB)
gds:          $(GDS)

# synthesis to GDS, with the channel check on the result
rebuild: $(GDS)
	$(MAKE) --no-print-directory check-m7-channel

# ----------------------------------------------------------------------
# hand-off views
# ----------------------------------------------------------------------
# make handoff-views builds the views alone, which the full sign-off
# compares with the committed ones, so it runs them first. make handoff
# adds the sign-off excerpts and needs that run.
include scripts/handoff.mk

signoff-full: handoff-views

# ----------------------------------------------------------------------
# reserved M7 channel
# ----------------------------------------------------------------------
M7_DB       ?= $(FINAL_DB)
BROKEN_M7_DB = $(FLOW_BUILD)/selftest/broken_m7_channel.odb

# Both read the database as it stands and never rebuild it, since its
# chain reaches back to synthesis.
.PHONY: check-m7-channel check-m7-selftest
check-m7-channel:
	test -f $(M7_DB)
	CHECK_DB=$(M7_DB) $(OPENROAD) scripts/check_m7_channel.tcl 2>&1 | tee $(LOGS)/check_m7_channel.log

# The check must fail on a copy of the database with one M7 wire in the channel.
check-m7-selftest:
	test -f $(M7_DB)
	mkdir -p $(dir $(BROKEN_M7_DB))
	CHECK_DB=$(M7_DB) BROKEN_DB=$(BROKEN_M7_DB) $(OPENROAD) scripts/break_m7_channel.tcl > $(LOGS)/break_m7_channel.log 2>&1
	if CHECK_DB=$(BROKEN_M7_DB) $(OPENROAD) scripts/check_m7_channel.tcl > $(LOGS)/check_m7_selftest.log 2>&1; then \
	  echo "M7 channel check passed a wire in the channel"; exit 1; \
	fi
	grep '^FAIL' $(LOGS)/check_m7_selftest.log
	echo "M7 channel check rejected the wire in the channel"

# ----------------------------------------------------------------------
# full sign-off
# ----------------------------------------------------------------------
# RECORD=1 also writes the run's figures to runs/signoff.csv, and
# RELEASE=1 judges the release bars, with nothing open.
.PHONY: signoff-full
signoff-full: $(GDS)
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/full -j $(THREADS) \
	  $(if $(RECORD),--record) $(if $(RELEASE),--release)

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
	  CHECK_DB=$(CHECK_DB) CHECK_MODE=$$mode \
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
	signoff run $(SIGNOFF_CONFIG) --early $(CHECK_DB) --out $(SIGNOFF_OUT)/early -j $(THREADS)

# The checks read the database only, so they run side by side.
.PHONY: early
early: $(CHECK_DB)
	$(MAKE) --no-print-directory -j 3 check-constraints check-floorplan signoff-early

# ----------------------------------------------------------------------
# pictures
# ----------------------------------------------------------------------
# each design's picture for the README
PICTURE_DB ?= $(FINAL_DB)
ifeq ($(DESIGN),tundra_elenc)
  PICTURE  ?= doc/layout.png
else
  PICTURE  ?= doc/layout_x4.png
endif

.PHONY: layout-picture
layout-picture: $(PICTURE)

$(PICTURE): $(PICTURE_DB) scripts/layout_picture.tcl scripts/layout_picture.py
	mkdir -p $(FLOW_BUILD)/picture $(dir $@)
	LAYOUT_DB=$< LAYOUT_SHAPES=$(FLOW_BUILD)/picture/shapes.txt $(OPENROAD) scripts/layout_picture.tcl > $(LOGS)/layout_picture.log 2>&1
	klayout -zz -r scripts/layout_picture.py -rd shapes=$(FLOW_BUILD)/picture/shapes.txt -rd png=$@

# ----------------------------------------------------------------------
# reports
# ----------------------------------------------------------------------
# hold cells of repair, and the clock skew between scan chain neighbours
REPORT_DB ?= $(FINAL_DB)

.PHONY: scan-hold-report
scan-hold-report:
	test -f $(REPORT_DB)
	REPORT_DB=$(REPORT_DB) REPORT_SPEF=$(RESULTS)/6_final.spef REPORT_CHAINS=$(RESULTS)/scan_chains.txt \
	  $(OPENROAD) scripts/scan_hold_report.tcl > $(LOGS)/scan_hold_report.log 2>&1
	grep -E '^(hold|standard|neighbours)' $(LOGS)/scan_hold_report.log | tee $(REPORTS)/scan_hold_report.txt
	test $$(wc -l < $(REPORTS)/scan_hold_report.txt) -eq 5

# ----------------------------------------------------------------------
# model and vectors
# ----------------------------------------------------------------------
PYTHON     ?= python3

.PHONY: model-test vectors
model-test:
	$(PYTHON) -m pytest -q tests/test_model.py
	$(PYTHON) model/gen_cases.py --check

# rewrites tests/cases from the generator
vectors:
	$(PYTHON) model/gen_cases.py

# ----------------------------------------------------------------------
# function
# ----------------------------------------------------------------------
SIGNOFF     = signoff run $(SIGNOFF_CONFIG)

.PHONY: bench mutants coverage function-checks
bench:
	$(SIGNOFF) --only lock,design,bench --out $(SIGNOFF_OUT)/bench -j 4

mutants:
	$(SIGNOFF) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/mutants -j $(THREADS)

coverage:
	$(SIGNOFF) --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/coverage -j 4

# the bench, coverage and mutants in one run, as CI takes them
function-checks:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function -j $(THREADS)

# the derivative's generated bench and the late QP runs
include scripts/bench_x4.mk
include scripts/mutant_tests.mk

# ----------------------------------------------------------------------
# own checks
# ----------------------------------------------------------------------
include scripts/checks.mk

# ----------------------------------------------------------------------
# sign-off from a clean checkout
# ----------------------------------------------------------------------
# Synthesis to GDS, the hand-off views, the sign-off command, the own
# checks and the sign-off excerpts of the hand-off. The own checks run
# even when the command fails, so both verdicts are kept.
# /usr/bin/time gives the wall time and the largest single process.
SIGNOFF_TIME = $(SIGNOFF_OUT)/full_time.txt

.PHONY: signoff signoff-steps
signoff:
	mkdir -p $(SIGNOFF_OUT)
	rc=0; /usr/bin/time -v -o $(SIGNOFF_TIME) $(MAKE) --no-print-directory signoff-steps || rc=$$?; \
	grep -E 'Elapsed \(wall clock\)|Maximum resident set size' $(SIGNOFF_TIME); exit $$rc

signoff-steps:
	$(MAKE) --no-print-directory rebuild
	failed=0; \
	$(MAKE) --no-print-directory signoff-full || failed=1; \
	$(MAKE) --no-print-directory own-checks || failed=1; \
	$(MAKE) --no-print-directory handoff-reports handoff-compare || failed=1; \
	$(MAKE) --no-print-directory scan-hold-report || failed=1; \
	exit $$failed

# ----------------------------------------------------------------------
# continuous integration
# ----------------------------------------------------------------------
# The function checks of each block and the flows through global
# placement run side by side, four threads to each block's function
# checks and six to the flows, which run one block after the other. The
# ECOs' constraints are judged on their synthesis.
.PHONY: ci ci-flow ci-flows ci-function
ci:
	$(MAKE) --no-print-directory -j 3 ci-function ci-function-x4 ci-flows

ci-flows:
	$(MAKE) --no-print-directory ci-flow ECO= THREADS=6
	$(MAKE) --no-print-directory ci-flow ECO= THREADS=6 DESIGN=tundra_elenc_x4
	$(MAKE) --no-print-directory constraints-selftest ECO= DESIGN=tundra_elenc_x4
	$(MAKE) --no-print-directory signoff-early ECO=eco1 THREADS=6
	$(MAKE) --no-print-directory signoff-early ECO=eco1 DESIGN=tundra_elenc_x4 THREADS=6

# The function checks judge the ECO's patched RTL, which the blocks are
# handed over with.
ci-function:
	$(MAKE) --no-print-directory model-test
	$(MAKE) --no-print-directory function-checks ECO=eco1 THREADS=4

ci-flow: $(CHECK_DB)
	$(MAKE) --no-print-directory -j 4 check-constraints check-floorplan signoff-early check-floorplan-selftest
