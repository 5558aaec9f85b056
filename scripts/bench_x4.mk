# ----------------------------------------------------------------------
# bench_x4.mk    testbench, coverage and mutants of tundra_elenc_x4
# ----------------------------------------------------------------------

# Included from the Makefile, which sets BUILD and SHELL.
X4_MAKEFILE := $(firstword $(MAKEFILE_LIST))

# ----------------------------------------------------------------------
# generated testbench
# ----------------------------------------------------------------------
X4_BENCH        = tb/tundra_elenc_x4_tb.sv
X4_BENCH_SOURCE = tb/tundra_elenc_tb.sv
X4_SPEC         = doc/spec.rst doc/interface.rst
X4_GENERATE     = tclsh scripts/gen_x4_bench.tcl
X4_BUILD        = $(BUILD)/x4
X4_SELFTEST     = $(X4_BUILD)/selftest

.PHONY: bench-x4-generate bench-x4-check bench-x4-selftest
bench-x4-generate:
	$(X4_GENERATE) $(X4_BENCH_SOURCE) $(X4_SPEC) $(X4_BENCH)

bench-x4-check:
	mkdir -p $(X4_BUILD)
	$(X4_GENERATE) $(X4_BENCH_SOURCE) $(X4_SPEC) $(X4_BUILD)/tundra_elenc_x4_tb.sv
	if ! diff $(X4_BENCH) $(X4_BUILD)/tundra_elenc_x4_tb.sv; then \
	  echo "FAIL bench-x4-check: $(X4_BENCH) is not what the generator writes, make bench-x4-generate writes it again"; exit 1; \
	fi
	echo "PASS bench-x4-check: $(X4_BENCH) is the generator's output"

# One copy of the released bench lacks LATENCY_CYCLES and another declares
# ID_VALUE twice. The generator must refuse both and write nothing.
bench-x4-selftest:
	rm -rf $(X4_SELFTEST)
	mkdir -p $(X4_SELFTEST)
	sed '/localparam int LATENCY_CYCLES/d' $(X4_BENCH_SOURCE) > $(X4_SELFTEST)/missing.sv
	sed '/localparam logic \[31:0\] ID_VALUE/p' $(X4_BENCH_SOURCE) > $(X4_SELFTEST)/duplicated.sv
	for kind in missing duplicated; do \
	  if $(X4_GENERATE) $(X4_SELFTEST)/$$kind.sv $(X4_SPEC) $(X4_SELFTEST)/$$kind.out.sv > $(X4_SELFTEST)/$$kind.log; then \
	    echo "FAIL bench-x4-selftest: the generator took a bench with a $$kind constant"; exit 1; \
	  fi; \
	  cat $(X4_SELFTEST)/$$kind.log; \
	  if [ -e $(X4_SELFTEST)/$$kind.out.sv ]; then \
	    echo "FAIL bench-x4-selftest: the generator wrote a bench from a $$kind constant"; exit 1; \
	  fi; \
	done
	grep -q '^FAIL gen_x4_bench: LATENCY_CYCLES matches 0 times' $(X4_SELFTEST)/missing.log
	grep -q '^FAIL gen_x4_bench: ID_VALUE matches 2 times' $(X4_SELFTEST)/duplicated.log
	echo "PASS bench-x4-selftest: the missing and the duplicated constant were refused"

# ----------------------------------------------------------------------
# late QP
# ----------------------------------------------------------------------
# Two copies of the handed-over RTL, rtl/ with the ECO's patches, make
# the rate control's QP three cycles late. In
# the held copy the read start hold counts the three cycles, so every
# beat must match and no assertion may fire, while the workload may lose
# its tile period and latency. In the control copy the hold does not
# count them, so the forward array's write_after_read must fire, and
# with assertions off a beat must differ.
LATE_QP           = $(X4_BUILD)/late_qp
LATE_QP_THREADS  ?= 3
LATE_QP_HELD     ?= late_qp
LATE_QP_CONTROL  ?= late_qp_control
LATE_QP_RTL       = $(shell jq -r '.files[]' design_x4.json)
LATE_QP_ECO       = $(sort $(wildcard eco/eco1_*.patch))
LATE_QP_MODELS    = $(wildcard rtl/sim/*.sv) $(wildcard tb/models/*.sv)
LATE_QP_PERIOD    = +period_ns=$(shell jq -r '.clocks[0].period_ns' design_x4.json)
LATE_QP_SUSTAINED = +test=apb_regs +seed=15 +case=workload
LATE_QP_MEASURED  = without stalls, limit|cycles per tile, specified|tiles arrived without gaps|tiles without gaps have a latency|^latency [0-9]+ cycles, specified

# A copy for each patch in tests/late_qp, with assertions compiled in
$(LATE_QP)/%/obj/bench: tests/late_qp/%.patch $(LATE_QP_ECO) $(LATE_QP_RTL) $(LATE_QP_MODELS) $(X4_BENCH)
	rm -rf $(LATE_QP)/$*
	mkdir -p $(LATE_QP)/$*
	cp -r rtl $(LATE_QP)/$*/rtl
	for patch in $(LATE_QP_ECO); do patch -p1 --fuzz=0 -d $(LATE_QP)/$* < $$patch; done
	patch -p1 --fuzz=0 -d $(LATE_QP)/$* < $<
	verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique -j $(LATE_QP_THREADS) --Mdir $(LATE_QP)/$*/obj \
	  --top-module tundra_elenc_x4_tb -o bench \
	  $(LATE_QP)/$*/rtl/sim/*.sv tb/models/*.sv $(addprefix $(LATE_QP)/$*/,$(LATE_QP_RTL)) $(X4_BENCH) \
	  > $(LATE_QP)/$*.build.log 2>&1

.PHONY: late-qp late-qp-benches
late-qp-benches: $(LATE_QP)/$(LATE_QP_HELD)/obj/bench $(LATE_QP)/$(LATE_QP_CONTROL)/obj/bench

# Runs start from the project root, where the cases are. The workload
# offers one beat a cycle, so its checks of base beats in flight, latency
# and tile period fail, and it stops after 20 errors. The sustained run
# offers the workload case in the same way with those checks off, so it
# judges every beat.
late-qp:
	$(MAKE) --no-print-directory -f $(X4_MAKEFILE) -j 2 late-qp-benches
	mkdir -p $(LATE_QP)/logs
	rm -f $(LATE_QP)/logs/*.log
	failed=0; \
	{ jq -r '.bench.plusargs[]' design_x4.json; echo "$(LATE_QP_SUSTAINED)"; } > $(LATE_QP)/runs.txt; \
	while read -r plusargs; do \
	  name=$$(echo $$plusargs | sed -e 's/+//g' -e 's/ /,/g'); \
	  log=$(LATE_QP)/logs/held.$$name.log; \
	  timeout 120 $(LATE_QP)/$(LATE_QP_HELD)/obj/bench $$plusargs $(LATE_QP_PERIOD) < /dev/null > $$log 2>&1 || true; \
	  verdict=$$(grep -h '^BENCH' $$log | tail -n 1 || true); \
	  others=$$(grep '^ERROR' $$log | grep -c -v -E '$(LATE_QP_MEASURED)' || true); \
	  grep -h '^run .* errors at\|^FIGURE\|Assertion failed' $$log | sed "s/^/held $$name: /" || true; \
	  if grep -q 'Assertion failed\|%Error' $$log; then \
	    echo "FAIL late-qp: held $$name: an assertion fired or the simulation stopped"; failed=1; \
	  elif [ "$$verdict" = "BENCH PASS" ]; then \
	    :; \
	  elif [ "$$name" = "test=workload" ] && [ "$$verdict" = "BENCH FAIL" ] && [ $$others -eq 0 ]; then \
	    grep '^ERROR' $$log | sed -e 's/^ERROR [0-9.]* ns: //' | sort | uniq -c | sed -E "s/^ *([0-9]+) (.*)/held $$name: \2 (\1 times, a workload figure)/"; \
	  else \
	    echo "FAIL late-qp: held $$name: $${verdict:-no verdict}, $$others errors other than the workload's figures"; failed=1; \
	  fi; \
	done < $(LATE_QP)/runs.txt; \
	for plusargs in "+test=workload" "$(LATE_QP_SUSTAINED)"; do \
	  name=$$(echo $$plusargs | sed -e 's/+//g' -e 's/ /,/g'); \
	  log=$(LATE_QP)/logs/control.$$name.log; \
	  timeout 120 $(LATE_QP)/$(LATE_QP_CONTROL)/obj/bench $$plusargs $(LATE_QP_PERIOD) < /dev/null > $$log 2>&1 || true; \
	  if grep -q 'Assertion failed in tundra_elenc_x4_tb\.dut\.u_core\.u_transpose_fwd\.write_after_read' $$log; then \
	    grep -h -m 1 'Assertion failed' $$log | sed "s/^/control $$name: /"; \
	  else \
	    echo "FAIL late-qp: control $$name: write_after_read did not fire"; failed=1; \
	  fi; \
	done; \
	log=$(LATE_QP)/logs/control.noassert.log; \
	timeout 120 $(LATE_QP)/$(LATE_QP_CONTROL)/obj/bench $(LATE_QP_SUSTAINED) $(LATE_QP_PERIOD) +verilator+noassert \
	  < /dev/null > $$log 2>&1 || true; \
	if grep -q '^ERROR .*: \(coef\|rec\)_ tile [0-9]* beat [0-9]*: data' $$log; then \
	  grep -h -m 1 '^ERROR' $$log | sed "s/^/control without assertions: /"; \
	else \
	  echo "FAIL late-qp: control without assertions: no beat differs"; failed=1; \
	fi; \
	if [ $$failed -ne 0 ]; then exit 1; fi
	echo "PASS late-qp: every beat of the held copy matches, and the control fires write_after_read and corrupts a tile"

# ----------------------------------------------------------------------
# continuous integration
# ----------------------------------------------------------------------
# Beside the released block's function checks and the flow, so the late
# QP builds take two threads each.
.PHONY: ci-function-x4
ci-function-x4:
	$(MAKE) --no-print-directory -f $(X4_MAKEFILE) bench-x4-selftest bench-x4-check
	$(MAKE) --no-print-directory -f $(X4_MAKEFILE) function-checks DESIGN=tundra_elenc_x4 ECO=eco1 THREADS=4
	$(MAKE) --no-print-directory -f $(X4_MAKEFILE) late-qp LATE_QP_THREADS=2
	$(MAKE) --no-print-directory -f $(X4_MAKEFILE) apb-reset-test
	$(MAKE) --no-print-directory -f $(X4_MAKEFILE) apb-reset-test-selftest
	$(MAKE) --no-print-directory -f $(X4_MAKEFILE) mutant-tests
	$(MAKE) --no-print-directory -f $(X4_MAKEFILE) mutant-tests-selftest
	$(MAKE) --no-print-directory -f $(X4_MAKEFILE) mutant-equiv
	$(MAKE) --no-print-directory -f $(X4_MAKEFILE) mutant-equiv-selftest
