# ----------------------------------------------------------------------
# mutant_tests.mk    tests that kill the derivative's surviving mutants
# ----------------------------------------------------------------------

# Included from the Makefile, which sets BUILD and SHELL.
MUTANT_MAKEFILE := $(firstword $(MAKEFILE_LIST))

# ----------------------------------------------------------------------
# settings
# ----------------------------------------------------------------------
MUTANT_BUILD    = $(BUILD)/x4/mutant_tests
MUTANT_ORIGINAL = $(MUTANT_BUILD)/original
MUTANT_JOBS    ?= 3
MUTANT_PATCHES ?= tests/mutants
MUTANT_COPIES  ?= $(MUTANT_BUILD)/mutants
MUTANT_LOGS     = $(MUTANT_COPIES)/logs
MUTANT_RTL      = $(shell jq -r '.files[]' design_x4.json)
MUTANT_MODELS   = $(wildcard rtl/sim/*.sv) $(wildcard tb/models/*.sv)
MUTANT_PERIOD   = +period_ns=$(shell jq -r '.clocks[0].period_ns' design_x4.json)
MUTANT_CASES    = tests/mutant_cases

# Statement reordering takes 77 of Verilator's 88 s on this design, and
# -Os most of the C++ build, so both are off. Each build then takes about
# a minute on one thread, and the short runs lose less than that.
MUTANT_VERILATOR = verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                   --x-initial unique --x-assign unique -fno-reorder -MAKEFLAGS OPT_FAST=-O0 -j 1

# ----------------------------------------------------------------------
# tests
# ----------------------------------------------------------------------
# Each test is named after its patch in tests/mutants and gives the
# bench top, its source, the run's plusargs and the error that the
# mutant must raise.
MUTANT_NAMES = dequant_lower_bound apb_ready_held

dequant_lower_bound_TOP    = tundra_elenc_x4_tb
dequant_lower_bound_BENCH  = tb/tundra_elenc_x4_tb.sv
dequant_lower_bound_DATA   = $(wildcard $(MUTANT_CASES)/low_bound/*.hex)
dequant_lower_bound_RUN    = +test=apb_regs +seed=15 +cases=$(MUTANT_CASES) +case=low_bound
dequant_lower_bound_KILLED = ^ERROR [0-9.]+ ns: rec_ tile [0-9]+ beat [0-9]+: data

apb_ready_held_TOP    = apb_reset_tb
apb_ready_held_BENCH  = tests/apb_reset/apb_reset_tb.sv
apb_ready_held_DATA   =
apb_ready_held_RUN    =
apb_ready_held_KILLED = ^ERROR [0-9.]+ ns: offset 1: write set up in the last pclk cycle of the APB reset completed by pready alone took effect

# ----------------------------------------------------------------------
# copies and builds
# ----------------------------------------------------------------------

# a copy of rtl/ with one patch
$(MUTANT_COPIES)/%/rtl.stamp: $(MUTANT_PATCHES)/%.patch $(MUTANT_RTL) $(MUTANT_MODELS)
	rm -rf $(MUTANT_COPIES)/$*
	mkdir -p $(MUTANT_COPIES)/$*
	cp -r rtl $(MUTANT_COPIES)/$*/rtl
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

$(foreach name,$(MUTANT_NAMES),$(eval $(call mutant_bench,$(MUTANT_ORIGINAL),,$($(name)_TOP),$($(name)_BENCH),$(MUTANT_RTL))))
$(foreach name,$(MUTANT_NAMES),$(eval $(call mutant_bench,$(MUTANT_COPIES)/$(name),$(MUTANT_COPIES)/$(name)/,$($(name)_TOP),$($(name)_BENCH),$(MUTANT_COPIES)/$(name)/rtl.stamp)))
$(foreach name,$(MUTANT_NAMES),$(eval $(call mutant_run,$(MUTANT_LOGS)/$(name).original.log,$(MUTANT_ORIGINAL)/$($(name)_TOP)/bench,$(name))))
$(foreach name,$(MUTANT_NAMES),$(eval $(call mutant_run,$(MUTANT_LOGS)/$(name).mutant.log,$(MUTANT_COPIES)/$(name)/$($(name)_TOP)/bench,$(name))))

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
	echo "PASS mutant-tests: $(words $(MUTANT_NAMES)) mutants killed, each original passes"

# ----------------------------------------------------------------------
# selftest
# ----------------------------------------------------------------------
# mutant-tests runs once with patches that change only a comment of the
# mutated file, so both copies behave as the original and must be
# reported as survivors, and once with patches that do not apply.
MUTANT_SELFTEST = $(MUTANT_BUILD)/selftest

mutant-tests-selftest:
	rm -rf $(MUTANT_SELFTEST)
	mkdir -p $(MUTANT_SELFTEST)/inert $(MUTANT_SELFTEST)/broken
	for name in $(MUTANT_NAMES); do \
	  file=$$(sed -n 's|^+++ b/||p' $(MUTANT_PATCHES)/$$name.patch); \
	  mkdir -p $(MUTANT_SELFTEST)/edit/$$(dirname $$file); \
	  sed '2s/$$/ (copy)/' $$file > $(MUTANT_SELFTEST)/edit/$$file; \
	  diff -u --label a/$$file --label b/$$file $$file $(MUTANT_SELFTEST)/edit/$$file \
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
