# TOP-LEVEL TESTBENCH
# Built the way the sign-off builds it (Verilator --binary --timing), then run once for each
# plusargs line from the project root with +period_ns appended.

BENCH_DIR := build/bench
BENCH_TOP := ldpc_dec_tb
BENCH_SOURCES := tb/ldpc_dec_tb.sv $(wildcard tb/*.svh)
BENCH_BIN := $(BENCH_DIR)/obj/$(BENCH_TOP)
BENCH_JOBS ?= 3
BENCH_PERIOD_NS ?= 1.0

# RTL files as design.json lists them (else all of rtl/), and the macro and cell models
BENCH_DESIGN ?= design.json
BENCH_RTL ?= $(shell python3 -c 'import json; \
  print(" ".join(json.load(open("$(BENCH_DESIGN)"))["files"]))' 2>/dev/null)
ifeq ($(strip $(BENCH_RTL)),)
override BENCH_RTL := $(wildcard rtl/*.sv)
endif
BENCH_MODELS ?= $(wildcard models/*.sv)

# Runs, one a line; design.json carries the same list and wins when it has one.
define BENCH_RUNS
+test=workload +reg_period_ns=1.2
+test=stalls +seed=1 +reg_period_ns=1.2
+test=stalls +seed=2 +faults=13,46 +reg_period_ns=1.2
+test=regs
+test=malformed +reg_period_ns=1.2
+test=during_frame +reg_period_ns=1.2
+test=core_reset +seed=1 +reg_period_ns=1.8
+test=core_reset +seed=2
+test=reg_reset +seed=2
+test=reset_start +seed=3 +verilator+rand+reset+2 +verilator+seed+3
endef
export BENCH_RUNS

define BENCH_LIST
import json, os
runs = os.environ["BENCH_RUNS"].strip().splitlines()
try:
    runs = json.load(open(os.environ["BENCH_DESIGN"]))["bench"]["plusargs"] or runs
except (OSError, KeyError, TypeError, ValueError):
    pass
print("\n".join(runs))
endef
export BENCH_LIST BENCH_DESIGN

# One run: its log, its wall time and its verdict. Verilator's closing report lines start
# with "- " and are skipped when the last line is read.
define BENCH_ONE
args="$$1"
name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g')
log="$(BENCH_DIR)/logs/$$name.log"
start=$$(date +%s.%N)
timeout 300 $(BENCH_BIN) $$args +period_ns=$(BENCH_PERIOD_NS) > "$$log" 2>&1
end=$$(date +%s.%N)
last=$$(grep -v '^- ' "$$log" | tail -n 1)
verdict=FAIL
if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$$log"; then verdict=pass; fi
printf '%-4s %7.2f s  %s\n' $$verdict $$(echo "$$end - $$start" | bc) "$$name" > "$$log.result"
cat "$$log.result"
grep '^FIGURE' "$$log" || true
endef
export BENCH_ONE

.PHONY: bench bench-build bench-icarus

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_SOURCES) $(BENCH_RTL) $(BENCH_MODELS)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  -Itb -Irtl -I. -j $(BENCH_JOBS) --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj \
	  -o $(BENCH_TOP) \
	  $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { grep -m 20 '%Error' $(BENCH_DIR)/build.log; exit 1; }

bench: $(BENCH_BIN)
	@rm -rf $(BENCH_DIR)/logs && mkdir -p $(BENCH_DIR)/logs
	@python3 -c "$$BENCH_LIST" | xargs -d '\n' -P $(BENCH_JOBS) -I{} bash -c "$$BENCH_ONE" _ {}
	@cat $(BENCH_DIR)/logs/*.result | awk '{ total += $$2; if ($$1 != "pass") failed++ } \
	  END { printf "bench: %d runs, %d failed, %.1f s of run time\n", NR, failed, total; \
	        exit failed > 0 }'

# Four-state smoke run: reset from random inputs, X checks on the outputs, register access
bench-icarus: $(BENCH_SOURCES) $(BENCH_RTL) $(BENCH_MODELS)
	@mkdir -p $(BENCH_DIR)/icarus
	iverilog -g2012 -o $(BENCH_DIR)/icarus/$(BENCH_TOP).vvp -s $(BENCH_TOP) \
	  $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES) > $(BENCH_DIR)/icarus/build.log 2>&1 \
	  || { grep -m 20 'error' $(BENCH_DIR)/icarus/build.log; exit 1; }
	vvp -n $(BENCH_DIR)/icarus/$(BENCH_TOP).vvp +test=reset_start +seed=3 +quick \
	  +period_ns=$(BENCH_PERIOD_NS) | tee $(BENCH_DIR)/icarus/reset_start.log
	@grep -v '^- ' $(BENCH_DIR)/icarus/reset_start.log | grep -v 'finish called' | tail -n 1 \
	  | grep -qx 'BENCH PASS'
