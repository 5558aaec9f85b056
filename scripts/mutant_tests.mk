# ----------------------------------------------------------------------
# mutant_tests.mk    mutant tests and proofs, and the APB reset test
# ----------------------------------------------------------------------

# Included from the Makefile, which sets BUILD and SHELL.
MUTANT_MAKEFILE := $(firstword $(MAKEFILE_LIST))

# ----------------------------------------------------------------------
# settings
# ----------------------------------------------------------------------
MUTANT_BUILD       = $(BUILD)/x4/mutant_tests
MUTANT_ORIGINAL    = $(MUTANT_BUILD)/original
MUTANT_JOBS       ?= 3
MUTANT_PATCHES    ?= tests/mutants
MUTANT_COPIES     ?= $(MUTANT_BUILD)/mutants
MUTANT_LOGS        = $(MUTANT_COPIES)/logs
MUTANT_MODELS      = $(wildcard rtl/sim/*.sv) $(wildcard tb/models/*.sv)
MUTANT_CASES       = tests/mutant_cases

# The blocks are handed over with the ECO's patched RTL, so every copy
# is rtl/ with the ECO's patches. The design file takes the patched
# files from the ECO's own copy, which maps to rtl/ of each copy here.
MUTANT_ECO         = eco1
MUTANT_ECO_PATCHES = $(sort $(wildcard eco/$(MUTANT_ECO)_*.patch))
MUTANT_DESIGN      = design_x4_$(MUTANT_ECO).json
MUTANT_RTL         = $(shell jq -r '.files[]' $(MUTANT_DESIGN) | sed 's|^$(BUILD)/$(MUTANT_ECO)_x4/rtl/|rtl/|')
MUTANT_PERIOD      = +period_ns=$(shell jq -r '.clocks[0].period_ns' $(MUTANT_DESIGN))

# Statement reordering takes 77 of Verilator's 88 s on this design, and
# -Os most of the C++ build, so both are off. Each build then takes about
# a minute on one thread, and the short runs lose less than that.
MUTANT_VERILATOR = verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                   --x-initial unique --x-assign unique -fno-reorder -MAKEFLAGS OPT_FAST=-O0 -j 1

# ----------------------------------------------------------------------
# tests
# ----------------------------------------------------------------------
# Each test gives its patch in tests/mutants (its own name by default),
# the bench top and its source, the run's plusargs and the error that the
# mutant must raise. Tests of one patch share its copy.
MUTANT_NAMES = dequant_lower_bound quant_reciprocal_42 quant_reciprocal_42_x4

dequant_lower_bound_TOP    = tundra_elenc_x4_tb
dequant_lower_bound_BENCH  = tb/tundra_elenc_x4_tb.sv
dequant_lower_bound_DATA   = $(wildcard $(MUTANT_CASES)/low_bound/*.hex)
dequant_lower_bound_RUN    = +test=apb_regs +seed=15 +cases=$(MUTANT_CASES) +case=low_bound
dequant_lower_bound_KILLED = ^ERROR [0-9.]+ ns: rec_ tile [0-9]+ beat [0-9]+: data

# The QP sweep codes tile g at QP field g, so the fault at QP 42 shows in
# the levels of tile 42, on the released block and on the derivative.
quant_reciprocal_42_TOP       = tundra_elenc_tb
quant_reciprocal_42_BENCH     = tb/tundra_elenc_tb.sv
quant_reciprocal_42_DATA      = $(wildcard $(MUTANT_CASES)/qp_sweep/*.hex)
quant_reciprocal_42_RUN       = +test=apb_regs +seed=20 +cases=$(MUTANT_CASES) +case=qp_sweep
quant_reciprocal_42_KILLED    = ^ERROR [0-9.]+ ns: coef_ tile 42 beat [0-9]+: data

quant_reciprocal_42_x4_PATCH  = quant_reciprocal_42
quant_reciprocal_42_x4_TOP    = tundra_elenc_x4_tb
quant_reciprocal_42_x4_BENCH  = tb/tundra_elenc_x4_tb.sv
quant_reciprocal_42_x4_DATA   = $(quant_reciprocal_42_DATA)
quant_reciprocal_42_x4_RUN    = $(quant_reciprocal_42_RUN)
quant_reciprocal_42_x4_KILLED = $(quant_reciprocal_42_KILLED)

mutant_patch   = $(or $($(1)_PATCH),$(1))
MUTANT_PATCH_NAMES = $(sort $(foreach name,$(MUTANT_NAMES),$(call mutant_patch,$(name))))

# ----------------------------------------------------------------------
# copies and builds
# ----------------------------------------------------------------------

# mutant_copy FOLDER: rtl/ with the ECO's patches
define mutant_copy
rm -rf $(1)
mkdir -p $(1)
cp -r rtl $(1)/rtl
for patch in $(MUTANT_ECO_PATCHES); do patch -p1 --fuzz=0 --forward -d $(1) < $$patch; done
endef

$(MUTANT_ORIGINAL)/rtl.stamp: $(MUTANT_ECO_PATCHES) $(MUTANT_RTL) $(MUTANT_MODELS)
	$(call mutant_copy,$(MUTANT_ORIGINAL))
	touch $@

# the patched RTL with one mutant
$(MUTANT_COPIES)/%/rtl.stamp: $(MUTANT_PATCHES)/%.patch $(MUTANT_ECO_PATCHES) $(MUTANT_RTL) $(MUTANT_MODELS)
	$(call mutant_copy,$(MUTANT_COPIES)/$*)
	patch -p1 --fuzz=0 --forward -d $(MUTANT_COPIES)/$* < $<
	touch $@

# mutant_bench FOLDER, PREFIX, TOP, BENCH, DEPENDENCIES
define mutant_bench
$(1)/$(3)/bench: $(5) $(MUTANT_MODELS) $(4)
	rm -rf $(1)/$(3)
	mkdir -p $(1)
	$(MUTANT_VERILATOR) --Mdir $(1)/$(3) --top-module $(3) -o bench \
	  $(2)rtl/sim/*.sv tb/models/*.sv $(addprefix $(2),$(MUTANT_RTL)) $(4) \
	  > $(1)/$(3).build.log 2>&1
endef

# mutant_run LOG, BENCH, NAME
# Runs start from the project root, where the cases are.
define mutant_run
$(1): $(2) $($(3)_DATA)
	mkdir -p $(MUTANT_LOGS)
	timeout 300 $(2) $($(3)_RUN) $(MUTANT_PERIOD) < /dev/null > $(1) 2>&1 || true
endef

# one build of each bench top in the original and in each copy
mutant_first = $(firstword $(foreach name,$(MUTANT_NAMES),$(if $(filter $(1),$($(name)_TOP)),$(name))))
MUTANT_TOP_NAMES = $(sort $(foreach top,$(sort $(foreach name,$(MUTANT_NAMES),$($(name)_TOP))),$(call mutant_first,$(top))))
$(foreach name,$(MUTANT_TOP_NAMES),$(eval $(call mutant_bench,$(MUTANT_ORIGINAL),$(MUTANT_ORIGINAL)/,$($(name)_TOP),$($(name)_BENCH),$(MUTANT_ORIGINAL)/rtl.stamp)))
$(foreach name,$(MUTANT_NAMES),$(eval $(call mutant_bench,$(MUTANT_COPIES)/$(call mutant_patch,$(name)),$(MUTANT_COPIES)/$(call mutant_patch,$(name))/,$($(name)_TOP),$($(name)_BENCH),$(MUTANT_COPIES)/$(call mutant_patch,$(name))/rtl.stamp)))
$(foreach name,$(MUTANT_NAMES),$(eval $(call mutant_run,$(MUTANT_LOGS)/$(name).original.log,$(MUTANT_ORIGINAL)/$($(name)_TOP)/bench,$(name))))
$(foreach name,$(MUTANT_NAMES),$(eval $(call mutant_run,$(MUTANT_LOGS)/$(name).mutant.log,$(MUTANT_COPIES)/$(call mutant_patch,$(name))/$($(name)_TOP)/bench,$(name))))

MUTANT_RUN_LOGS = $(foreach name,$(MUTANT_NAMES),$(MUTANT_LOGS)/$(name).original.log $(MUTANT_LOGS)/$(name).mutant.log)

# ----------------------------------------------------------------------
# verdict
# ----------------------------------------------------------------------

# mutant_judge NAME: the original must end in BENCH PASS, and the copy in
# BENCH FAIL with the test's error
define mutant_judge
original=$$(grep -h '^BENCH' $(MUTANT_LOGS)/$(1).original.log | tail -n 1 || true); \
mutant=$$(grep -h '^BENCH' $(MUTANT_LOGS)/$(1).mutant.log | tail -n 1 || true); \
error=$$(grep -h -m 1 -E '$($(1)_KILLED)' $(MUTANT_LOGS)/$(1).mutant.log || true); \
if [ "$$original" != "BENCH PASS" ]; then \
  echo "FAIL mutant-tests: $(1): the original RTL gives $${original:-no verdict}, see $(MUTANT_LOGS)/$(1).original.log"; failed=1; \
elif [ "$$mutant" = "BENCH PASS" ]; then \
  echo "FAIL mutant-tests: $(1): the mutant survived, BENCH PASS on the patched copy"; failed=1; \
elif [ "$$mutant" != "BENCH FAIL" ] || [ -z "$$error" ]; then \
  echo "FAIL mutant-tests: $(1): the patched copy gives $${mutant:-no verdict} without the expected error, see $(MUTANT_LOGS)/$(1).mutant.log"; failed=1; \
else \
  echo "PASS mutant-tests: $(1): original BENCH PASS, mutant BENCH FAIL on $$error"; \
fi;
endef

.PHONY: mutant-tests mutant-tests-runs mutant-tests-selftest
mutant-tests-runs: $(MUTANT_RUN_LOGS)

# Builds are kept while their inputs stay the same, and every run is
# made again.
mutant-tests:
	mkdir -p $(MUTANT_BUILD) $(MUTANT_COPIES)
	rm -f $(MUTANT_RUN_LOGS)
	if ! python3 $(MUTANT_CASES)/gen_mutant_cases.py --check > $(MUTANT_BUILD)/cases.log 2>&1; then \
	  cat $(MUTANT_BUILD)/cases.log; \
	  echo "FAIL mutant-tests: the cases in $(MUTANT_CASES) differ from the model"; exit 1; \
	fi
	if ! $(MAKE) --no-print-directory -f $(MUTANT_MAKEFILE) -j $(MUTANT_JOBS) mutant-tests-runs \
	     MUTANT_PATCHES=$(MUTANT_PATCHES) MUTANT_COPIES=$(MUTANT_COPIES) > $(MUTANT_COPIES).make.log 2>&1; then \
	  tail -n 20 $(MUTANT_COPIES).make.log; \
	  echo "FAIL mutant-tests: a copy, build or run could not be made, see $(MUTANT_COPIES).make.log"; exit 1; \
	fi
	failed=0; \
	$(foreach name,$(MUTANT_NAMES),$(call mutant_judge,$(name))) \
	if [ $$failed -ne 0 ]; then exit 1; fi
	echo "PASS mutant-tests: $(words $(MUTANT_NAMES)) of $(words $(MUTANT_NAMES)) mutants killed, each original passes"

# ----------------------------------------------------------------------
# selftest
# ----------------------------------------------------------------------
# mutant-tests runs once with patches that change only a comment of the
# mutated file, so every copy behaves as the original and must be
# reported as a survivor, and once with patches that do not apply.
MUTANT_SELFTEST = $(MUTANT_BUILD)/selftest

mutant-tests-selftest:
	$(MAKE) --no-print-directory -f $(MUTANT_MAKEFILE) $(MUTANT_ORIGINAL)/rtl.stamp
	rm -rf $(MUTANT_SELFTEST)
	mkdir -p $(MUTANT_SELFTEST)/inert $(MUTANT_SELFTEST)/broken
	for name in $(MUTANT_PATCH_NAMES); do \
	  file=$$(sed -n 's|^+++ b/||p' $(MUTANT_PATCHES)/$$name.patch); \
	  mkdir -p $(MUTANT_SELFTEST)/edit/$$(dirname $$file); \
	  sed '2s/$$/ (copy)/' $(MUTANT_ORIGINAL)/$$file > $(MUTANT_SELFTEST)/edit/$$file; \
	  diff -u --label a/$$file --label b/$$file $(MUTANT_ORIGINAL)/$$file $(MUTANT_SELFTEST)/edit/$$file \
	    > $(MUTANT_SELFTEST)/inert/$$name.patch || true; \
	  sed '/^---/!s/^-\(.*\)$$/-\1 missing/' $(MUTANT_PATCHES)/$$name.patch > $(MUTANT_SELFTEST)/broken/$$name.patch; \
	done
	for kind in inert broken; do \
	  if $(MAKE) --no-print-directory -f $(MUTANT_MAKEFILE) mutant-tests MUTANT_PATCHES=$(MUTANT_SELFTEST)/$$kind \
	       MUTANT_COPIES=$(MUTANT_SELFTEST)/$$kind/copies > $(MUTANT_SELFTEST)/$$kind.log 2>&1; then \
	    grep -h '^PASS\|^FAIL' $(MUTANT_SELFTEST)/$$kind.log; \
	    echo "FAIL mutant-tests-selftest: mutant-tests passed with $$kind patches"; exit 1; \
	  fi; \
	  grep -h '^PASS\|^FAIL' $(MUTANT_SELFTEST)/$$kind.log | sed "s/^/$$kind: /" || true; \
	done
	for name in $(MUTANT_NAMES); do \
	  if ! grep -q "^FAIL mutant-tests: $$name: the mutant survived" $(MUTANT_SELFTEST)/inert.log; then \
	    echo "FAIL mutant-tests-selftest: the inert $$name patch was not reported as a survivor"; exit 1; \
	  fi; \
	done
	if ! grep -q '^FAIL mutant-tests: a copy, build or run could not be made' $(MUTANT_SELFTEST)/broken.log; then \
	  echo "FAIL mutant-tests-selftest: the broken patches were not reported as failed copies"; exit 1; \
	fi
	echo "PASS mutant-tests-selftest: inert patches were reported as survivors and broken patches as failed copies"

# ----------------------------------------------------------------------
# equivalent mutant
# ----------------------------------------------------------------------
# No legal APB traffic reaches apb_ready_held on the patched RTL, so a
# SymbiYosys miter proves it equivalent there. The selftest runs the
# same miter on the frozen RTL, where the mutant shows at the ports and
# the miter must fail.
MUTANT_EQUIV          = $(MUTANT_BUILD)/equiv
MUTANT_EQUIV_SELFTEST = $(MUTANT_BUILD)/equiv_selftest
MUTANT_EQUIV_FILES    = tests/mutant_equiv
MUTANT_EQUIV_NAME     = apb_ready_held
MUTANT_EQUIV_JOBS    ?= 2
MUTANT_FROZEN         = $(MUTANT_BUILD)/frozen

# the frozen RTL with one mutant
$(MUTANT_FROZEN)/%/rtl.stamp: $(MUTANT_PATCHES)/%_frozen.patch $(MUTANT_RTL)
	rm -rf $(MUTANT_FROZEN)/$*
	mkdir -p $(MUTANT_FROZEN)/$*
	cp -r rtl $(MUTANT_FROZEN)/$*/rtl
	patch -p1 --fuzz=0 --forward -d $(MUTANT_FROZEN)/$* < $<
	touch $@

# mutant_equiv_run FOLDER, ORIGINAL RTL, MUTANT RTL, TASKS
# The clock gate, synchronizer and front end come from the original's
# folder, and the cell model of the clock gate from tb/models.
define mutant_equiv_run
rm -rf $(1)
mkdir -p $(1)/original $(1)/mutant
cp $(MUTANT_EQUIV_FILES)/apb_if_miter.sv $(MUTANT_EQUIV_FILES)/apb_if_equiv.sby tb/models/ICGx1_ASAP7_75t_L.sv $(1)
cp $(2)/elenc_sync.sv $(2)/elenc_clock_gate.sv $(1)
cp $(2)/elenc_apb_if.sv $(1)/original
cp $(3)/elenc_apb_if.sv $(1)/mutant
status=0; ( cd $(1) && timeout 900 sby -f -j $(MUTANT_EQUIV_JOBS) apb_if_equiv.sby $(4) ) > $(1)/sby.log 2>&1 || status=$$?; echo $$status > $(1)/sby.status
grep -h '\] DONE (\|summary: *\(successful\|failed\|reached\|unreached\)' $(1)/sby.log || true
endef

# mutant_equiv_done FOLDER, TASK, RESULT: the task's closing line, whose
# time stamp sby pads with a space before a one-digit hour
mutant_equiv_done = grep -q -E "^SBY +[0-9:]+ \[apb_if_equiv_$(2)\] DONE \($(3), rc=[0-9]+\)\$$" $(1)/sby.log

.PHONY: mutant-equiv mutant-equiv-selftest
mutant-equiv: $(MUTANT_ORIGINAL)/rtl.stamp $(MUTANT_COPIES)/$(MUTANT_EQUIV_NAME)/rtl.stamp
	$(call mutant_equiv_run,$(MUTANT_EQUIV),$(MUTANT_ORIGINAL)/rtl,$(MUTANT_COPIES)/$(MUTANT_EQUIV_NAME)/rtl,prove bmc cover)
	failed=0; \
	for task in prove bmc cover; do \
	  if ! $(call mutant_equiv_done,$(MUTANT_EQUIV),$$task,PASS); then \
	    echo "FAIL mutant-equiv: the $$task task did not end in PASS, see $(MUTANT_EQUIV)/sby.log"; failed=1; \
	  fi; \
	done; \
	if ! grep -q '\[apb_if_equiv_prove\] summary: successful proof by k-induction' $(MUTANT_EQUIV)/sby.log; then \
	  echo "FAIL mutant-equiv: no proof by induction, see $(MUTANT_EQUIV)/sby.log"; failed=1; \
	fi; \
	if [ "$$(cat $(MUTANT_EQUIV)/sby.status)" != 0 ]; then \
	  echo "FAIL mutant-equiv: sby ended with status $$(cat $(MUTANT_EQUIV)/sby.status)"; failed=1; \
	fi; \
	if [ $$failed -ne 0 ]; then exit 1; fi
	echo "PASS mutant-equiv: $(MUTANT_EQUIV_NAME) is equivalent on the patched RTL, prove, bmc and cover PASS"

# sby ends a failed check with status 2, and any other status is an
# error, a timeout or an undecided proof.
mutant-equiv-selftest: $(MUTANT_FROZEN)/$(MUTANT_EQUIV_NAME)/rtl.stamp
	$(call mutant_equiv_run,$(MUTANT_EQUIV_SELFTEST),rtl,$(MUTANT_FROZEN)/$(MUTANT_EQUIV_NAME)/rtl,prove bmc)
	failed=0; \
	for task in prove bmc; do \
	  if ! $(call mutant_equiv_done,$(MUTANT_EQUIV_SELFTEST),$$task,FAIL); then \
	    echo "FAIL mutant-equiv-selftest: the $$task task did not end in FAIL, see $(MUTANT_EQUIV_SELFTEST)/sby.log"; failed=1; \
	  fi; \
	done; \
	if ! grep -q '\[apb_if_equiv_bmc\] summary: *failed assertion apb_if_miter\.same_' $(MUTANT_EQUIV_SELFTEST)/sby.log; then \
	  echo "FAIL mutant-equiv-selftest: bmc found no difference at the ports"; failed=1; \
	fi; \
	if [ "$$(cat $(MUTANT_EQUIV_SELFTEST)/sby.status)" != 2 ]; then \
	  echo "FAIL mutant-equiv-selftest: sby ended with status $$(cat $(MUTANT_EQUIV_SELFTEST)/sby.status), not 2"; failed=1; \
	fi; \
	if [ $$failed -ne 0 ]; then exit 1; fi
	echo "PASS mutant-equiv-selftest: the miter fails on the frozen RTL with $(MUTANT_EQUIV_NAME)"

# ----------------------------------------------------------------------
# APB reset test
# ----------------------------------------------------------------------
# apb_reset_tb runs on the patched RTL of the original copy and must pass.
# The selftest runs it on the frozen rtl/, where a write set up in the
# last cycle of the APB reset is lost, and requires that error.
APB_RESET_BUILD   = $(BUILD)/x4/apb_reset
APB_RESET_PATCHED = $(APB_RESET_BUILD)/patched
APB_RESET_FROZEN  = $(APB_RESET_BUILD)/frozen
APB_RESET_TOP     = apb_reset_tb
APB_RESET_BENCH   = tests/apb_reset/apb_reset_tb.sv
APB_RESET_LOST    = ^ERROR [0-9.]+ ns: offset 1: write set up in the last pclk cycle of the APB reset was served but lost:

$(eval $(call mutant_bench,$(APB_RESET_PATCHED),$(MUTANT_ORIGINAL)/,$(APB_RESET_TOP),$(APB_RESET_BENCH),$(MUTANT_ORIGINAL)/rtl.stamp))
$(eval $(call mutant_bench,$(APB_RESET_FROZEN),,$(APB_RESET_TOP),$(APB_RESET_BENCH),$(MUTANT_RTL)))

# apb_reset_run TARGET, FOLDER: builds the bench, runs it and sets status
# and verdict
define apb_reset_run
if ! $(MAKE) --no-print-directory -f $(MUTANT_MAKEFILE) $(2)/$(APB_RESET_TOP)/bench > $(2).make.log 2>&1; then \
  tail -n 20 $(2).make.log; \
  echo "FAIL $(1): the bench could not be built, see $(2).make.log"; exit 1; \
fi; \
status=0; \
timeout 300 $(2)/$(APB_RESET_TOP)/bench $(MUTANT_PERIOD) < /dev/null > $(2).log 2>&1 || status=$$?; \
verdict=$$(grep -h '^BENCH' $(2).log | tail -n 1 || true); \
grep -h '^run $(APB_RESET_TOP):' $(2).log || true;
endef

.PHONY: apb-reset-test apb-reset-test-selftest
apb-reset-test:
	mkdir -p $(APB_RESET_BUILD)
	$(call apb_reset_run,apb-reset-test,$(APB_RESET_PATCHED)) \
	if [ $$status -ne 0 ] || [ "$$verdict" != "BENCH PASS" ]; then \
	  grep -h -m 5 '^ERROR\|%Error' $(APB_RESET_PATCHED).log || true; \
	  echo "FAIL apb-reset-test: the patched RTL gives $${verdict:-no verdict} with status $$status, see $(APB_RESET_PATCHED).log"; exit 1; \
	fi
	echo "PASS apb-reset-test: BENCH PASS on the patched RTL"

apb-reset-test-selftest:
	mkdir -p $(APB_RESET_BUILD)
	$(call apb_reset_run,apb-reset-test-selftest,$(APB_RESET_FROZEN)) \
	error=$$(grep -h -m 1 -E '$(APB_RESET_LOST)' $(APB_RESET_FROZEN).log || true); \
	if [ $$status -ne 0 ] || [ "$$verdict" != "BENCH FAIL" ] || [ -z "$$error" ]; then \
	  echo "FAIL apb-reset-test-selftest: the frozen RTL gives $${verdict:-no verdict} with status $$status without the lost write, see $(APB_RESET_FROZEN).log"; exit 1; \
	fi; \
	echo "PASS apb-reset-test-selftest: BENCH FAIL on the frozen RTL with $$error"
