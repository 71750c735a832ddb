# Testbench build and runs in Verilator: make bench, or make -f tb/bench.mk bench

BENCH_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BENCH_OUT    ?= $(BENCH_ROOT)/build/bench
BENCH_DESIGN ?= designs/arf_top.json
BENCH_JOBS   ?= 2
CASES_DIR    ?= tests/cases

# sources
BENCH_JSON   = $(BENCH_ROOT)/$(BENCH_DESIGN)
BENCH_RTL   := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BENCH_JSON)"))["files"]))')
BENCH_TB    := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BENCH_JSON)"))["bench"]["files"]))')
BENCH_SRAM  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_KIT   := $(foreach size,512x64 256x32 64x64,$(BENCH_SRAM)/RM_IHPSG13_1P_$(size)_c2_bm_bist.v) \
               $(BENCH_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
BENCH_CELLS := tb/cells/sg13g2_slgcp_1.v rtl/cells/sg13g2_tiehi.v rtl/cells/sg13g2_tielo.v
BENCH_SIM   := $(BENCH_OUT)/obj/arf_tb

# A run passes when its last line is BENCH PASS and nothing reports a failure, an error
# or a failed assertion; Verilator's closing report lines start with "- ".
BENCH_VERDICT = [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && \
                ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' $$log

BENCH_PERIOD = $$(python3 -c 'import json; print(json.load(open("$(BENCH_JSON)"))["clocks"][0]["period_ns"])')

.PHONY: bench bench-build sweep bench-counters

bench-build: $(BENCH_SIM)

# The kit's SRAM models need FUNCTIONAL for their behavioural view.
$(BENCH_SIM): $(addprefix $(BENCH_ROOT)/,$(BENCH_RTL) $(BENCH_TB) $(BENCH_CELLS)) $(BENCH_KIT)
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
	mkdir -p $(BENCH_OUT)
	cd $(BENCH_ROOT) && verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_JOBS) \
	  --top-module arf_tb --timescale 1ns/1ps +define+FUNCTIONAL \
	  --Mdir $(BENCH_OUT)/obj -o arf_tb \
	  $(BENCH_KIT) $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_TB) > $(BENCH_OUT)/build.log 2>&1 \
	  || { tail -30 $(BENCH_OUT)/build.log; exit 1; }

# The runs of the design's bench list, one line each, then the totals
bench: $(BENCH_SIM)
	@cd $(BENCH_ROOT) && period=$(BENCH_PERIOD); \
	python3 -c 'import json; print("\n".join(json.load(open("$(BENCH_JSON)"))["bench"]["plusargs"]))' > $(BENCH_OUT)/runs.txt; \
	passed=0; failed=0; number=0; \
	while read -r plusargs; do \
	  number=$$((number + 1)); \
	  log=$(BENCH_OUT)/run$$number.log; \
	  $(BENCH_SIM) +verilator+seed+1 +verilator+rand+reset+1 $$plusargs +cases=$(CASES_DIR) +period_ns=$$period > $$log 2>&1; \
	  status=$$?; \
	  if $(BENCH_VERDICT); then \
	    passed=$$((passed + 1)); echo "PASS $$plusargs"; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "FAIL $$plusargs: $$(grep -m 1 -E 'ERROR|BENCH FAIL|%Error|Assertion failed' $$log || echo "exit status $$status, no BENCH PASS")"; \
	  fi; \
	done < $(BENCH_OUT)/runs.txt; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Seed sweep with random input gaps and output stalls over every run kind
SEEDS ?= $(shell seq 1 30)
KINDS ?= $(notdir $(patsubst %/,%,$(wildcard $(BENCH_ROOT)/$(CASES_DIR)/*/)))

sweep: $(BENCH_SIM)
	@cd $(BENCH_ROOT) && period=$(BENCH_PERIOD); \
	mkdir -p $(BENCH_OUT)/sweep; passed=0; failed=0; \
	for kind in $(KINDS); do \
	  for seed in $(SEEDS); do \
	    log=$(BENCH_OUT)/sweep/$$kind.$$seed.log; \
	    $(BENCH_SIM) +verilator+seed+$$seed +verilator+rand+reset+1 +test=$$kind +seed=$$seed +gaps=1 +stalls=1 \
	      +cases=$(CASES_DIR) +period_ns=$$period > $$log 2>&1; \
	    status=$$?; \
	    if $(BENCH_VERDICT); then \
	      passed=$$((passed + 1)); \
	    else \
	      failed=$$((failed + 1)); \
	      echo "FAIL $$kind seed $$seed: $$(grep -m 1 -E 'ERROR|BENCH FAIL|%Error|Assertion failed' $$log || echo "exit status $$status, no BENCH PASS")"; \
	    fi; \
	  done; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Unit bench of the core's BLOCKS and DROPPED counters, since the top's runs never reach the BLOCKS wrap
COUNTERS_OUT := $(BENCH_OUT)/counters
COUNTERS_SOURCES := tb/cells/sg13g2_slgcp_1.v rtl/arf_clock_gate.sv rtl/arf_sync.sv rtl/arf_control.sv \
                    tb/unit/arf_counters_tb.sv

bench-counters:
	@mkdir -p $(COUNTERS_OUT)
	cd $(BENCH_ROOT) && verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module arf_counters_tb --Mdir $(COUNTERS_OUT) -o arf_counters_tb \
	  $(COUNTERS_SOURCES) > $(COUNTERS_OUT)/build.log 2>&1 || { tail -30 $(COUNTERS_OUT)/build.log; exit 1; }
	$(COUNTERS_OUT)/arf_counters_tb
