# ----------------------------------------------------------------------
# handoff.mk    hand-off views, sign-off excerpts and their checks
# ----------------------------------------------------------------------

# Included from the Makefile, which sets DESIGN, HANDOFF_SDC, BUILD,
# FLOW_BUILD, RESULTS, GDS, FINAL_DB, LOGS and OPENROAD. Every file is
# named after DESIGN. The views need the final database, so in a
# clean checkout make handoff builds the layout first, and the excerpts
# need the full sign-off run, which it runs when none is there. Stages are
# redone only when their inputs' content changes. RESULTS=DIR points the
# targets at another copy of 6_final.odb, .spef, .v and .gds, which is
# then used as it stands.

# ----------------------------------------------------------------------
# views
# ----------------------------------------------------------------------
# GDS, abstract with the reserved M7 channel open, Liberty models at SS
# and FF, netlist, SPEF, the constraints of both modes and the scan chain
# order. Each view is a session of its own. The kit has one set of RC
# rules, so the SPEF of both corners is the same extraction.
HANDOFF          = $(BUILD)/handoff$(DESIGN_TAG)
HANDOFF_WORK     = $(FLOW_BUILD)/handoff
HANDOFF_INPUTS   = $(FINAL_DB) $(RESULTS)/6_final.spef $(RESULTS)/6_final.v $(GDS)
HANDOFF_RUN      = HANDOFF_DIR=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_RESULTS=$(RESULTS) \
                   $(OPENROAD) flow/handoff.tcl
HANDOFF_MODES    = func shift

.PHONY: handoff-inputs handoff-views
handoff-inputs: $(if $(filter command line,$(origin RESULTS)),,$(GDS))
	for file in $(HANDOFF_INPUTS); do \
	  test -f $$file || { echo "hand-off: missing $$file"; exit 1; }; \
	done

# The constraints of each mode go first, since the timing models are
# written from the functional one. HANDOFF_SDC in the Makefile says how:
# the released block's are handed over as they stand, and the
# derivative's, which read the released ones through Tcl procedures,
# are written out plain by the timer from the final netlist.
define handoff_sdc_source
cp $(foreach mode,$(HANDOFF_MODES),constraints/$(DESIGN)_$(mode).sdc) $(HANDOFF)/
endef

define handoff_sdc_plain
for mode in $(HANDOFF_MODES); do \
  HANDOFF_VIEW=sdc HANDOFF_MODE=$$mode $(HANDOFF_RUN) 2>&1 | tee $(LOGS)/7_handoff_sdc_$$mode.log; \
done
endef

# Each timing model is written without the derates, timed against the
# layout at every signal port, and given the port's margin: setup at SS,
# hold at FF.
COMPARE_WORK     = $(HANDOFF_WORK)/compare
COMPARE_RUN      = COMPARE_WORK=$(COMPARE_WORK) COMPARE_RESULTS=$(RESULTS)
STA              = sta -exit -no_init -no_splash

handoff-views: handoff-inputs
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF) $(HANDOFF_WORK) $(LOGS)
	EDGE_DB=$(FINAL_DB) EDGE_OUT=$(HANDOFF_WORK)/edge_shapes.txt \
	  openroad -python -exit scripts/edge_shapes.py 2>&1 | tee $(LOGS)/7_handoff_edge.log
	HANDOFF_VIEW=lef  $(HANDOFF_RUN) 2>&1 | tee $(LOGS)/7_handoff_lef.log
	$(handoff_sdc_$(HANDOFF_SDC))
	for corner in slow:ss fast:ff; do \
	  IFS=: read corner tag <<< "$$corner"; \
	  HANDOFF_VIEW=$$corner $(HANDOFF_RUN) 2>&1 | tee $(LOGS)/7_handoff_$$tag.log; \
	  $(COMPARE_RUN) COMPARE_STEP=block COMPARE_CORNER=$$corner \
	    $(OPENROAD) scripts/compare_views.tcl > $(LOGS)/7_compare_block_$$tag.log 2>&1 || \
	    { tail -5 $(LOGS)/7_compare_block_$$tag.log; exit 1; }; \
	  $(COMPARE_RUN) COMPARE_STEP=model COMPARE_CORNER=$$corner \
	    COMPARE_MODEL=$(HANDOFF_WORK)/$(DESIGN)_$${tag}_plain.lib COMPARE_MARGINS=$(COMPARE_WORK)/margins_$$tag.txt \
	    $(STA) scripts/compare_views.tcl > $(LOGS)/7_margins_$$tag.log 2>&1 || \
	    { tail -5 $(LOGS)/7_margins_$$tag.log; exit 1; }; \
	  python3 scripts/model_margins.py $(HANDOFF_WORK)/$(DESIGN)_$${tag}_plain.lib \
	    $(COMPARE_WORK)/margins_$$tag.txt $(HANDOFF)/$(DESIGN)_$$tag.lib; \
	done
	cp $(GDS) $(HANDOFF)/$(DESIGN).gds
	cp $(RESULTS)/6_final.v $(HANDOFF)/$(DESIGN).v
	cp $(RESULTS)/6_final.spef $(HANDOFF)/$(DESIGN)_ss.spef
	cp $(RESULTS)/6_final.spef $(HANDOFF)/$(DESIGN)_ff.spef
	ls -l $(HANDOFF)

# ----------------------------------------------------------------------
# sign-off reports
# ----------------------------------------------------------------------
# The verdict and excerpts of setup, hold, IR drop, DRC and LVS, from a
# sign-off run that judged the same GDS and database.
HANDOFF_SIGNOFF ?= $(SIGNOFF_OUT)/full

.PHONY: handoff-signoff-run handoff-reports
handoff-signoff-run: handoff-inputs
	test -f $(HANDOFF_SIGNOFF)/report.json || $(MAKE) --no-print-directory signoff-full
	test -f $(HANDOFF_SIGNOFF)/report.json

handoff-reports: handoff-signoff-run
	python3 scripts/signoff_excerpts.py $(HANDOFF_SIGNOFF) $(HANDOFF)/signoff $(GDS) $(FINAL_DB)

# ----------------------------------------------------------------------
# timing models against sign-off
# ----------------------------------------------------------------------
# Slack at every signal port from the Liberty models against sign-off's
# own, setup at SS and hold at FF. It fails where a model reads better
# by more than 1 ps, and must fail on the models without margins.
COMPARE_SIGNOFF  = COMPARE_SIGNOFF=$(HANDOFF_SIGNOFF)/timing/func/$$upper/sta.tsv

.PHONY: handoff-compare handoff-compare-selftest
handoff-compare: handoff-signoff-run
	mkdir -p $(HANDOFF)/signoff
	failed=0; \
	for corner in slow:ss:SS fast:ff:FF; do \
	  IFS=: read corner tag upper <<< "$$corner"; \
	  test -f $(COMPARE_WORK)/block_$$tag.txt || { echo "no block timing of $$tag, run make handoff-views"; exit 1; }; \
	  $(COMPARE_RUN) COMPARE_STEP=model COMPARE_CORNER=$$corner COMPARE_MODEL=$(HANDOFF)/$(DESIGN)_$$tag.lib \
	    $(COMPARE_SIGNOFF) $(STA) scripts/compare_views.tcl > $(COMPARE_WORK)/model_$$tag.txt 2>&1 || failed=1; \
	  grep -q '^PASS views_' $(COMPARE_WORK)/model_$$tag.txt || failed=1; \
	done; \
	cat $(COMPARE_WORK)/model_ss.txt $(COMPARE_WORK)/model_ff.txt > $(HANDOFF)/signoff/views_against_signoff.txt; \
	grep -E '^(PASS|FAIL|worst|median|ports|inputs|signal)' $(HANDOFF)/signoff/views_against_signoff.txt; \
	exit $$failed

handoff-compare-selftest: handoff-signoff-run
	for corner in slow:ss:SS fast:ff:FF; do \
	  IFS=: read corner tag upper <<< "$$corner"; \
	  if $(COMPARE_RUN) COMPARE_STEP=model COMPARE_CORNER=$$corner \
	       COMPARE_MODEL=$(HANDOFF_WORK)/$(DESIGN)_$${tag}_plain.lib \
	       $(COMPARE_SIGNOFF) $(STA) scripts/compare_views.tcl > $(COMPARE_WORK)/selftest_$$tag.txt 2>&1; then \
	    echo "the comparison passed the $$tag model without margins"; exit 1; \
	  fi; \
	  grep '^FAIL views_' $(COMPARE_WORK)/selftest_$$tag.txt | cut -c1-160; \
	done
	echo "the comparison rejected both models without margins"

# ----------------------------------------------------------------------
# constraints against their source
# ----------------------------------------------------------------------
# The plain SDC of each mode must time the final layout as the flow's
# own constraints do in OpenROAD on the database, both with SS and FF
# loaded: the same constraints held by the timer and every path end with
# the same check, startpoint and slack to 0.001 ps. OpenSTA alone then
# reads the plain file with the netlist. It orders the graph apart and
# may keep another of two paths a few fs apart, so its ends must have
# the same checks, with slacks within STA_TOLERANCE ps. The selftest
# moves one input's budget by 1 ps in a copy of the functional file,
# and the comparison must fail on it.
SDC_COMPARE      = $(HANDOFF_WORK)/sdc_compare
SDC_COMPARE_RUN  = SDC_RESULTS=$(RESULTS)
STA_TOLERANCE    = 0.01

# sdc_compare MODE, FILE, TOOL, NAME, REFERENCE: one session, its lines in
# SDC_COMPARE/NAME.log
define sdc_compare
$(SDC_COMPARE_RUN) SDC_MODE=$(1) SDC_FILE=$(2) SDC_OUT=$(SDC_COMPARE)/$(4) $(if $(5),SDC_REFERENCE=$(SDC_COMPARE)/$(5)) \
  $(3) scripts/compare_sdc.tcl > $(SDC_COMPARE)/$(4).log 2>&1
endef

.PHONY: handoff-sdc-compare handoff-sdc-compare-selftest
handoff-sdc-compare: handoff-inputs
	test "$(HANDOFF_SDC)" = plain || { echo "$(DESIGN) hands over its constraints as they stand"; exit 1; }
	mkdir -p $(SDC_COMPARE)
	failed=0; \
	for mode in $(HANDOFF_MODES); do \
	  test -f $(HANDOFF)/$(DESIGN)_$$mode.sdc || { echo "no $(HANDOFF)/$(DESIGN)_$$mode.sdc, run make handoff-views"; exit 1; }; \
	  $(call sdc_compare,$$mode,constraints/$(DESIGN)_$$mode.sdc,$(OPENROAD),source_$$mode) || \
	    { tail -5 $(SDC_COMPARE)/source_$$mode.log; exit 1; }; \
	  $(call sdc_compare,$$mode,$(HANDOFF)/$(DESIGN)_$$mode.sdc,$(OPENROAD),plain_$$mode,source_$$mode) || failed=1; \
	  $(call sdc_compare,$$mode,$(HANDOFF)/$(DESIGN)_$$mode.sdc,SDC_TOLERANCE=$(STA_TOLERANCE) $(STA),plain_sta_$$mode,source_$$mode) || \
	    failed=1; \
	done; \
	for name in $(foreach mode,$(HANDOFF_MODES),source_$(mode) plain_$(mode) plain_sta_$(mode)); do \
	  grep -h -E '^(PASS|FAIL|held|openroad|sta|  )' $(SDC_COMPARE)/$$name.log || echo "FAIL $$name no result line"; \
	done | tee $(SDC_COMPARE)/summary.txt; \
	test $$(grep -c '^PASS sdc_' $(SDC_COMPARE)/summary.txt) -eq $$(( 2 * $(words $(HANDOFF_MODES)) )) || failed=1; \
	exit $$failed

handoff-sdc-compare-selftest: handoff-inputs
	test -f $(SDC_COMPARE)/source_func/ends.txt || { echo "no source timing, run make handoff-sdc-compare"; exit 1; }
	mkdir -p $(SDC_COMPARE)/altered
	sed -E '/ -max .*\[get_ports \{src_valid\}\]$$/ s/^set_input_delay 470\.000 /set_input_delay 469.000 /' \
	  $(HANDOFF)/$(DESIGN)_func.sdc > $(SDC_COMPARE)/altered/$(DESIGN)_func.sdc
	test $$(diff $(HANDOFF)/$(DESIGN)_func.sdc $(SDC_COMPARE)/altered/$(DESIGN)_func.sdc | grep -c '^>') -eq 1
	if $(call sdc_compare,func,$(SDC_COMPARE)/altered/$(DESIGN)_func.sdc,SDC_TOLERANCE=$(STA_TOLERANCE) $(STA),altered_func,source_func); then \
	  echo "the comparison passed an SDC with one input budget moved by 1 ps"; exit 1; \
	fi
	grep -E '^(FAIL sdc_|  )' $(SDC_COMPARE)/altered_func.log
	echo "the comparison rejected the SDC with the src_valid budget moved by 1 ps"

# ----------------------------------------------------------------------
# hand-off
# ----------------------------------------------------------------------
# views, then what needs the sign-off run, which is looked for first, the
# plain constraints against their source, and the trial chip top
.PHONY: handoff
handoff: handoff-inputs handoff-signoff-run
	$(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory handoff-reports
	$(MAKE) --no-print-directory handoff-compare
	$(MAKE) --no-print-directory handoff-compare-selftest
	$(if $(filter plain,$(HANDOFF_SDC)),$(MAKE) --no-print-directory handoff-sdc-compare)
	$(if $(filter plain,$(HANDOFF_SDC)),$(MAKE) --no-print-directory handoff-sdc-compare-selftest)
	$(MAKE) --no-print-directory trial-top
	$(MAKE) --no-print-directory trial-top-selftest

# ----------------------------------------------------------------------
# committed views
# ----------------------------------------------------------------------
# The abstract and the Liberty models are committed in views/ from a
# fresh build, and sign-off's rebuilt check holds them to it.
VIEWS            = $(DESIGN).lef $(DESIGN)_ss.lib $(DESIGN)_ff.lib

.PHONY: views-update
views-update: handoff-views
	cp $(addprefix $(HANDOFF)/,$(VIEWS)) views/

# ----------------------------------------------------------------------
# trial chip top
# ----------------------------------------------------------------------
# Two copies of the abstract stacked as the chip places them, with the
# frame-memory bus across both channels, routed from the abstract and the
# technology LEF alone. The checks read the router's report and log and
# the routed database, and print one PASS or FAIL line each. The router
# runs on four threads beside the flow's own runs.
TRIAL            = $(BUILD)/trial_top$(DESIGN_TAG)
TRIAL_LEF       ?= $(HANDOFF)/$(DESIGN).lef
TRIAL_UNCUT_LEF ?= $(HANDOFF_WORK)/$(DESIGN)_uncut.lef
TRIAL_OPENROAD   = openroad -exit -no_init -threads 4
TRIAL_TAGS       = drc access clearance m7 bus

# trial_route FOLDER, LEF, SETTINGS: routes the trial top and keeps the
# router's own lines in FOLDER/summary.txt
define trial_route
rm -rf $(1)
mkdir -p $(1)
rc=0; TRIAL_LEF=$(2) TRIAL_DIR=$(1) $(3) $(TRIAL_OPENROAD) flow/trial_top.tcl > $(1)/route.log 2>&1 || rc=$$?; \
awk '/GRT-0018|GRT-0303|#macro(GenAp|ValidPlanarAp|ValidViaAp|NoAp)/ { print; next } \
     /DRT-0073|[Nn]o access point/ { access++; if (access <= 3) print; next } \
     /Number of violations/ { violations = $$0 } /DRT-0267/ { time = $$0 } \
     /^Total wire length =/ { wires = $$0 } /^Total number of vias =/ { vias = $$0 } \
     END { print violations; print wires; print vias; print time; print "pin access warnings: " access + 0 }' \
  $(1)/route.log > $(1)/summary.txt; \
echo "router exit status: $$rc" >> $(1)/summary.txt; \
cat $(1)/summary.txt
endef

# trial_check FOLDER, DB: runs the checks and keeps their lines in
# FOLDER/checks.txt, with a FAIL line for each missing one; true only
# when every check passed
define trial_check
rc=0; TRIAL_DB=$(2) TRIAL_DRC=$(1)/drc.rpt TRIAL_LOG=$(1)/route.log \
  $(TRIAL_OPENROAD) scripts/check_trial_top.tcl > $(1)/checks.log 2>&1 || rc=$$?; \
rm -f $(1)/checks.txt; \
for tag in $(TRIAL_TAGS); do \
  grep -E "^(PASS|FAIL) $$tag " $(1)/checks.log >> $(1)/checks.txt || \
    echo "FAIL $$tag no result line, see $(1)/checks.log" >> $(1)/checks.txt; \
done; \
cat $(1)/checks.txt; \
test $$rc -eq 0 && ! grep -q '^FAIL' $(1)/checks.txt
endef

# trial_metal DB, SHIFT: the top's M4 and M5 wires against the block's
# own shapes near its outline, moved by SHIFT (DX,DY in nm)
TRIAL_EDGE_SHAPES ?= $(HANDOFF_WORK)/edge_shapes.txt
comma             = ,

define trial_metal
TRIAL_DB=$(1) EDGE_SHAPES=$(TRIAL_EDGE_SHAPES) TRIAL_SHIFT_NM=$(2) \
  openroad -python -exit scripts/check_trial_metal.py 2>&1 | grep -E '^(PASS|FAIL|  M[45] )'
endef

.PHONY: trial-top trial-metal trial-top-selftest
trial-top:
	test -f $(TRIAL_LEF)
	$(call trial_route,$(TRIAL)/abstract,$(TRIAL_LEF))
	$(call trial_check,$(TRIAL)/abstract,$(TRIAL)/abstract/trial_top.odb)
	grep -q '^router exit status: 0$$' $(TRIAL)/abstract/summary.txt
	$(MAKE) --no-print-directory trial-metal

trial-metal:
	test -f $(TRIAL)/abstract/trial_top.odb
	test -f $(TRIAL_EDGE_SHAPES)
	$(call trial_metal,$(TRIAL)/abstract/trial_top.odb,0$(comma)0) | tee $(TRIAL)/abstract/metal.txt
	grep -q '^PASS metal ' $(TRIAL)/abstract/metal.txt

# The checks must fail on the same top with the uncut abstract, whose
# pins lie under the obstructions, on a route stopped after the router's
# first pass, on the routed top with one bus net moved off the channel,
# and, for the metal check, on the block's shapes moved by 100 nm west
# and 96 nm north, onto the top's wires.
trial-top-selftest:
	test -f $(TRIAL_UNCUT_LEF)
	$(call trial_route,$(TRIAL)/uncut,$(TRIAL_UNCUT_LEF))
	if $(call trial_check,$(TRIAL)/uncut,$(TRIAL)/uncut/trial_top.odb); then \
	  echo "trial top checks passed the uncut abstract"; exit 1; \
	fi
	grep -E '^FAIL (drc|access|clearance) ' $(TRIAL)/uncut/checks.txt
	$(call trial_route,$(TRIAL)/first_pass,$(TRIAL_LEF),TRIAL_PASSES=1)
	if $(call trial_check,$(TRIAL)/first_pass,$(TRIAL)/first_pass/trial_top.odb); then \
	  echo "trial top checks passed a route stopped after its first pass"; exit 1; \
	fi
	grep -E '^FAIL drc ' $(TRIAL)/first_pass/checks.txt
	test -f $(TRIAL)/abstract/trial_top.odb || $(MAKE) --no-print-directory trial-top
	rm -rf $(TRIAL)/moved_bus
	mkdir -p $(TRIAL)/moved_bus
	TRIAL_DB=$(TRIAL)/abstract/trial_top.odb BROKEN_DB=$(TRIAL)/moved_bus/trial_top.odb \
	  $(TRIAL_OPENROAD) scripts/break_trial_top.tcl > $(TRIAL)/moved_bus/break.log 2>&1
	cp $(TRIAL)/abstract/drc.rpt $(TRIAL)/abstract/route.log $(TRIAL)/moved_bus/
	if $(call trial_check,$(TRIAL)/moved_bus,$(TRIAL)/moved_bus/trial_top.odb); then \
	  echo "trial top checks passed a bus net off the channel"; exit 1; \
	fi
	grep -E '^FAIL m7 ' $(TRIAL)/moved_bus/checks.txt
	grep -E '^FAIL bus ' $(TRIAL)/moved_bus/checks.txt
	if $(call trial_metal,$(TRIAL)/abstract/trial_top.odb,-100$(comma)96) > $(TRIAL)/abstract/metal_selftest.txt; then \
	  echo "the metal check passed block shapes moved onto the top's wires"; exit 1; \
	fi
	grep '^FAIL metal ' $(TRIAL)/abstract/metal_selftest.txt
	echo "trial top checks rejected the uncut abstract, the first pass, the bus net off the channel and the moved block shapes"
