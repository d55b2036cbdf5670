# FRONT END, INTERFACES AND TOP: UNIT BENCHES, SYNTHESIS COUNT AND TIMING LOOK
RTL_DIR := build/rtl
RTL_LANES_LIST ?= 32 26 24
RTL_JOBS ?= 3
RTL_SOURCES := $(wildcard rtl/*.sv) $(wildcard models/*.sv)
RTL_VERILATOR := verilator --binary --timing -j $(RTL_JOBS) -Wno-fatal -Wno-WIDTH
RTL_UNITS := ldpc_dec frame_seq smp_in side_in fe_mul fe_oct fe_norm fe_scale fe_pack dec_out \
             reg_port reg_file reset_sync sync_2ff clock_gate
PYTHON ?= python3

.PHONY: rtl-lint rtl-unit rtl-top-fe rtl-top-reg rtl-xcheck rtl-synth rtl-sta

# Verilator lint of the whole block at every LANES of RTL_LANES_LIST
rtl-lint:
	for lanes in $(RTL_LANES_LIST); do \
	  verilator --lint-only -GLANES=$$lanes --top-module ldpc_dec $(RTL_SOURCES) || exit 1; done

rtl-unit: rtl-top-fe rtl-top-reg rtl-xcheck

# Two frames through the ports, load writes, decisions and status against the model
rtl-top-fe:
	mkdir -p $(RTL_DIR)
	for lanes in $(RTL_LANES_LIST); do \
	  $(PYTHON) tb/unit/top_gen.py --lanes $$lanes --seed $$lanes --out $(RTL_DIR)/z$$lanes || exit 1; \
	  $(RTL_VERILATOR) --top-module top_fe_tb -GLANES=$$lanes -GDIR='"$(RTL_DIR)/z'$$lanes'"' \
	    --Mdir $(RTL_DIR)/obj_top_fe$$lanes tb/unit/top_fe_tb.sv $(RTL_SOURCES) > $(RTL_DIR)/build_top_fe$$lanes.log 2>&1 || exit 1; \
	  for mode in +full +random; do \
	    $(RTL_DIR)/obj_top_fe$$lanes/Vtop_fe_tb $$mode | tee $(RTL_DIR)/top_fe$$lanes$$mode.log | grep -E '^(PASS|FAIL|ERROR|syndrome)'; \
	    grep -q '^PASS' $(RTL_DIR)/top_fe$$lanes$$mode.log || exit 1; done; done

# Register map and handshake, with each reset cut into every cycle of an access
rtl-top-reg:
	mkdir -p $(RTL_DIR)
	for half in 2.5 2.37; do \
	  $(RTL_VERILATOR) --top-module top_reg_tb -GLANES=$(LANES) -GREG_HALF=$$half --Mdir $(RTL_DIR)/obj_top_reg$$half \
	    tb/unit/top_reg_tb.sv $(RTL_SOURCES) > $(RTL_DIR)/build_top_reg$$half.log 2>&1 || exit 1; \
	  $(RTL_DIR)/obj_top_reg$$half/Vtop_reg_tb | tee $(RTL_DIR)/top_reg$$half.log | grep -E '^(PASS|FAIL|ERROR|[0-9]+ accesses|worst acknowledge)'; \
	  grep -q '^PASS' $(RTL_DIR)/top_reg$$half.log || exit 1; done

# Four-state reset from an unknown power-up state (Icarus)
rtl-xcheck:
	mkdir -p $(RTL_DIR)
	iverilog -g2012 -P top_xcheck_tb.LANES=$(LANES) -o $(RTL_DIR)/top_xcheck.vvp -s top_xcheck_tb \
	  tb/unit/top_xcheck_tb.sv $(RTL_SOURCES) \
	  > $(RTL_DIR)/build_top_xcheck.log 2>&1
	vvp -n $(RTL_DIR)/top_xcheck.vvp | tee $(RTL_DIR)/top_xcheck.log | grep -E '^(PASS|FAIL|ERROR )'
	grep -q '^PASS' $(RTL_DIR)/top_xcheck.log

# Yosys count per unit at the SS corner, dec_core as a black box (build/rtl/synth_<unit>.stat)
rtl-synth:
	mkdir -p $(RTL_DIR)/lib
	for f in $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_SS_*.lib.gz; do \
	  gunzip -c $$f > $(RTL_DIR)/lib/$$(basename $$f .gz); done
	cp $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_*.lib $(RTL_DIR)/lib/
	for unit in $(RTL_UNITS); do \
	  TOP=$$unit LANES=$(LANES) yosys -q -c tb/unit/top_synth.tcl > $(RTL_DIR)/synth_$$unit.log 2>&1 || exit 1; \
	  echo "$$unit $$(grep -E ' cells$$' $(RTL_DIR)/synth_$$unit.stat)"; done

# Worst paths of the unplaced top without dec_core at 1.0 ns (build/rtl/sta_*.rpt)
rtl-sta: rtl-synth
	openroad -no_init -threads $(RTL_JOBS) -exit tb/unit/top_sta.tcl > $(RTL_DIR)/sta.log 2>&1
	cat $(RTL_DIR)/sta_summary.rpt
