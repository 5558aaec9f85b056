# ----------------------------------------------------------------------
# checks.mk    own checks beside sign-off, and their selftests
# ----------------------------------------------------------------------

# Included from the Makefile, which sets BUILD, RESULTS, NETLIST,
# FLOW_HOME, CHECK_DB and, for each DESIGN, DESIGN_TAG and FUNC_SDCS.
# Every check prints one PASS or FAIL line with its figure, which is also
# kept in build/checks/results (build/checks_x4 for the derivative), with
# the log beside it. The scripts take the design's top from DESIGN.

# ----------------------------------------------------------------------
# inputs and settings
# ----------------------------------------------------------------------
CHECKS          = $(BUILD)/checks$(DESIGN_TAG)
CHECK_RESULTS   = $(CHECKS)/results
SELFTEST        = $(CHECKS)/selftest
CHECK_THREADS  ?= 3
CHECK_OPENROAD  = openroad -exit -no_init -threads $(CHECK_THREADS)

FINAL_DB       ?= $(RESULTS)/6_final.odb
FINAL_NETLIST  ?= $(RESULTS)/6_final.v
SCAN_CHAINS    ?= $(RESULTS)/scan_chains.txt
VT_DESIGN      ?= $(FINAL_DB)
CLOCK_DB       ?= $(FINAL_DB)

# the specification's leakage budget
SLVT_LIMIT_PCT  = 32

# run_check RESULT, TAG, COMMAND: keeps the check's PASS or FAIL line,
# and fails on a FAIL, on a missing line or on a non-zero exit
define run_check
mkdir -p $(CHECK_RESULTS)
rc=0; $(3) > $(CHECKS)/$(1).log 2>&1 || rc=$$?; \
grep -E '^(PASS|FAIL) $(2) ' $(CHECKS)/$(1).log > $(CHECK_RESULTS)/$(1).txt \
  || echo "FAIL $(2) no result line, see $(CHECKS)/$(1).log" > $(CHECK_RESULTS)/$(1).txt; \
cat $(CHECK_RESULTS)/$(1).txt; \
test $$rc -eq 0 && grep -q '^PASS' $(CHECK_RESULTS)/$(1).txt
endef

# ----------------------------------------------------------------------
# simulation models
# ----------------------------------------------------------------------
# The platform ships RVT models only. They are renamed at run time to the
# LVT and SLVT cells of the netlist, and flop and latch outputs get 10 ps,
# so that zero-delay clock buffers after clock tree synthesis cannot let
# a flop see its neighbour's new value at the same edge. Taps, fillers and
# decaps get empty modules.
PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/asap7
CELL_SOURCES    = $(foreach group,SIMPLE INVBUF AO OA,$(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_$(group)_RVT_TT_201020.v) \
                  $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
MACRO_MODELS    = rtl/sim/fakeregfile_128x64.sv rtl/sim/fakeram7_64x256.sv
CELL_MODELS     = $(CHECKS)/cells/asap7_L.v $(CHECKS)/cells/asap7_SL.v $(CHECKS)/cells/physical.v
SIM_MODELS      = $(MACRO_MODELS) $(CELL_MODELS)

$(CHECKS)/cells/asap7_%.v: $(CELL_SOURCES)
	mkdir -p $(dir $@)
	cat $^ | sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' \
	             -e 's/^\(\s*buf\) (\(QN\?\),/\1 #0.01 (\2,/' > $@

$(CHECKS)/cells/physical.v: $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_*.lef)
	mkdir -p $(dir $@)
	awk '/^MACRO/ { name = $$2 } /^ *CLASS CORE (SPACER|WELLTAP)/ { print "module " name " ();\nendmodule" }' $^ > $@

.PHONY: sim-models
sim-models: $(CELL_MODELS)

# ----------------------------------------------------------------------
# four-state simulation
# ----------------------------------------------------------------------
.PHONY: four-state four-state-final four-state-selftest
four-state: $(CELL_MODELS)
	$(call run_check,four_state,four_state,tclsh scripts/four_state_sim.tcl $(NETLIST) $(CHECKS)/four_state/synth $(SIM_MODELS))

four-state-final: $(CELL_MODELS)
	$(call run_check,four_state_final,four_state,tclsh scripts/four_state_sim.tcl $(FINAL_NETLIST) $(CHECKS)/four_state/final $(SIM_MODELS))

# The flop behind src_ready is left without a value, which must show.
four-state-selftest: $(CELL_MODELS)
	mkdir -p $(SELFTEST)
	tclsh scripts/break_check_inputs.tcl unknown_flop $(NETLIST) $(SELFTEST)/unknown_flop.v src_ready_held
	if tclsh scripts/four_state_sim.tcl $(SELFTEST)/unknown_flop.v $(SELFTEST)/four_state \
	     $(SIM_MODELS) > $(SELFTEST)/four_state.log; then \
	  echo "FAIL four_state-selftest: passed a netlist with an unknown flop"; exit 1; \
	fi
	grep '^FAIL four_state .*outputs:.* src_ready' $(SELFTEST)/four_state.log
	echo "PASS four_state-selftest: the unknown src_ready was found"

# ----------------------------------------------------------------------
# scan shift simulation
# ----------------------------------------------------------------------
.PHONY: scan-shift scan-shift-selftest scan-shift-gate-selftest
scan-shift: $(CELL_MODELS)
	$(call run_check,scan_shift,scan_shift,tclsh scripts/scan_shift_sim.tcl $(FINAL_NETLIST) $(SCAN_CHAINS) $(CHECKS)/scan_shift $(SIM_MODELS))

# Two neighbours of chain 3 trade places in the chain file, which leaves
# the chain's length and parity alone, so only the flop checks see it.
scan-shift-selftest: $(CELL_MODELS)
	mkdir -p $(SELFTEST)
	tclsh scripts/break_check_inputs.tcl swap_chain $(SCAN_CHAINS) $(SELFTEST)/swapped_chains.txt 3
	if tclsh scripts/scan_shift_sim.tcl $(FINAL_NETLIST) $(SELFTEST)/swapped_chains.txt \
	     $(SELFTEST)/scan_shift $(SIM_MODELS) > $(SELFTEST)/scan_shift.log; then \
	  echo "FAIL scan_shift-selftest: passed a chain file with two flops swapped"; exit 1; \
	fi
	grep '^FAIL scan_shift .*FLOP chain 3 position 1[01] ' $(SELFTEST)/scan_shift.log
	echo "PASS scan_shift-selftest: the swapped flops were found"

# The clock gate of one word of the inverse transposition array gets its
# test enable tied low, so its flops shift only when the gate's functional
# enable happens to be high. The RTL tests cannot see this, because the
# RTL has no scan chains.
SCAN_GATE = u_transpose_inv/g_row[0].g_column[0].u_word_gate

scan-shift-gate-selftest: $(CELL_MODELS)
	mkdir -p $(SELFTEST)
	tclsh scripts/break_check_inputs.tcl tie_test_enable $(FINAL_NETLIST) $(SELFTEST)/tied_test_enable.v '$(SCAN_GATE)'
	if tclsh scripts/scan_shift_sim.tcl $(SELFTEST)/tied_test_enable.v $(SCAN_CHAINS) \
	     $(SELFTEST)/scan_shift_gate $(SIM_MODELS) > $(SELFTEST)/scan_shift_gate.log; then \
	  echo "FAIL scan_shift-gate-selftest: passed a netlist with a clock gate's test enable tied low"; exit 1; \
	fi
	grep '^FAIL scan_shift .*flop_errors=[1-9]' $(SELFTEST)/scan_shift_gate.log
	echo "PASS scan_shift-gate-selftest: the clock gate that does not open in shift was found"

# ----------------------------------------------------------------------
# threshold mix
# ----------------------------------------------------------------------
.PHONY: vt-share vt-share-selftest
vt-share:
	$(call run_check,vt_share,vt_share,VT_DESIGN=$(VT_DESIGN) VT_LIMIT_PCT=$(SLVT_LIMIT_PCT) $(CHECK_OPENROAD) scripts/check_vt_share.tcl)

# every third LVT cell of the synthesized netlist made SLVT
vt-share-selftest:
	mkdir -p $(SELFTEST)
	tclsh scripts/break_check_inputs.tcl slvt $(NETLIST) $(SELFTEST)/slvt.v
	if VT_DESIGN=$(SELFTEST)/slvt.v VT_LIMIT_PCT=$(SLVT_LIMIT_PCT) $(CHECK_OPENROAD) \
	     scripts/check_vt_share.tcl > $(SELFTEST)/vt_share.log; then \
	  echo "FAIL vt_share-selftest: passed a netlist over the SLVT limit"; exit 1; \
	fi
	grep '^FAIL vt_share slvt=' $(SELFTEST)/vt_share.log
	echo "PASS vt_share-selftest: the SLVT excess was found"

# ----------------------------------------------------------------------
# utilization and clock tree
# ----------------------------------------------------------------------
.PHONY: clocks clocks-selftest
clocks:
	$(call run_check,clocks,clocks,CLOCK_DB=$(CLOCK_DB) $(CHECK_OPENROAD) scripts/check_clocks.tcl)

# one register moved from its leaf to the clock root
clocks-selftest:
	mkdir -p $(SELFTEST)
	CLOCK_DB=$(CLOCK_DB) BROKEN_DB=$(SELFTEST)/broken_clock.odb $(CHECK_OPENROAD) scripts/break_clock_tree.tcl \
	  > $(SELFTEST)/break_clock_tree.log 2>&1
	grep '^break:' $(SELFTEST)/break_clock_tree.log
	if CLOCK_DB=$(SELFTEST)/broken_clock.odb $(CHECK_OPENROAD) scripts/check_clocks.tcl \
	     > $(SELFTEST)/clocks.log 2>&1; then \
	  echo "FAIL clocks-selftest: passed a database with a register on the clock root"; exit 1; \
	fi
	grep '^FAIL clocks' $(SELFTEST)/clocks.log | grep -F -f $(SELFTEST)/broken_clock.odb.pin
	echo "PASS clocks-selftest: the moved register was found"

# ----------------------------------------------------------------------
# constraints
# ----------------------------------------------------------------------
# The design's functional constraints are copied with the acknowledge
# register of the APB crossing misnamed in each file, and the constraint
# check must fail on the copy and name it. Like the check, this reads
# the placed database as it stands and never rebuilds it.
MISNAMED_SDC    = $(SELFTEST)/$(firstword $(FUNC_SDCS))

.PHONY: constraints-selftest
constraints-selftest:
	test -f $(CHECK_DB)
	mkdir -p $(SELFTEST)/constraints
	for file in $(FUNC_SDCS); do \
	  sed -e 's|u_regs/acknowledge\$$\*|u_regs/acknowledgement$$*|g' \
	      -e 's|constraints/|$(SELFTEST)/constraints/|g' $$file > $(SELFTEST)/$$file; \
	done
	grep -c -H 'u_regs/acknowledgement' $(addprefix $(SELFTEST)/,$(FUNC_SDCS)) | grep -v ':0$$'
	if CHECK_DB=$(CHECK_DB) CHECK_MODE=func CHECK_SDC=$(MISNAMED_SDC) $(CHECK_OPENROAD) \
	     scripts/check_constraints.tcl > $(SELFTEST)/constraints.log 2>&1; then \
	  echo "FAIL constraints-selftest: passed constraints with a misnamed crossing register"; exit 1; \
	fi
	grep -E '^(FAIL|        ).*u_regs/acknowledgement' $(SELFTEST)/constraints.log
	echo "PASS constraints-selftest: the misnamed register was found"

# ----------------------------------------------------------------------
# all own checks
# ----------------------------------------------------------------------
# Every check runs, and the target fails after the last when any failed.
OWN_CHECKS      = four-state four-state-final scan-shift vt-share clocks
OWN_SELFTESTS   = four-state-selftest scan-shift-selftest scan-shift-gate-selftest vt-share-selftest clocks-selftest
TOP_MAKEFILE   := $(firstword $(MAKEFILE_LIST))

.PHONY: own-checks own-checks-selftest
own-checks: $(CELL_MODELS)
	rm -f $(CHECK_RESULTS)/*.txt
	failed=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(TOP_MAKEFILE) $$check || failed=1; \
	done; \
	echo "own checks:"; \
	cat $(CHECK_RESULTS)/*.txt; \
	exit $$failed

own-checks-selftest: $(CELL_MODELS)
	failed=0; \
	for check in $(OWN_SELFTESTS); do \
	  $(MAKE) --no-print-directory -f $(TOP_MAKEFILE) $$check || failed=1; \
	done; \
	exit $$failed
