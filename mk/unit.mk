# UNIT BENCHES
.PHONY: unit-dec unit-dec-synth

# dec_core against the model, at every LANES of LANES_LIST
unit-dec:
	tb/unit/dec_core_run.sh

# quick Yosys count per unit at the SS corner (build/dec/synth_<unit>.stat)
DEC_UNITS := dec_core lane dec_ctrl shifter msg_mem post_mem deg1_mem

unit-dec-synth:
	mkdir -p build/dec/lib
	for f in $(wildcard $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_,$(addsuffix _RVT_SS_*.lib.gz,AO INVBUF OA SIMPLE))); do \
	  gunzip -c $$f > build/dec/lib/$$(basename $$f .gz); done
	cp $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_*.lib build/dec/lib/
	for unit in $(DEC_UNITS); do \
	  TOP=$$unit LANES=$(LANES) yosys -q -c tb/unit/dec_core_synth.tcl > build/dec/synth_$$unit.log 2>&1 || exit 1; \
	  echo "$$unit $$(grep -E ' cells$$' build/dec/synth_$$unit.stat)"; done

# four-state look with Icarus: the one-circulant-a-layer table, one iteration, two frames
DEC_SOURCES := rtl/dec_core.sv rtl/dec_ctrl.sv rtl/lane.sv rtl/shifter.sv rtl/box_plus.sv rtl/msg_mem.sv \
	rtl/post_mem.sv rtl/deg1_mem.sv rtl/clock_gate.sv models/ICGx1_ASAP7_75t_R.sv models/fakeram7_2048x39.sv \
	models/fakeram7_64x256.sv models/fakeram7_256x256.sv

.PHONY: unit-dec-icarus
unit-dec-icarus:
	mkdir -p build/dec/icarus
	python3 tb/unit/dec_core_gen.py --lanes 24 --case small --iterations 1 --out build/dec/icarus/small
	iverilog -g2012 -P dec_core_tb.LANES=24 -s dec_core_tb -o build/dec/icarus/sim tb/unit/dec_core_tb.sv $(DEC_SOURCES)
	vvp -n build/dec/icarus/sim +case=build/dec/icarus/small | tee build/dec/icarus/small.log | grep -E "^(PASS|FAIL|ERROR)"
	grep -q "^PASS" build/dec/icarus/small.log

# quick timing of dec_core alone: the flow's synthesis script on the decoder sources, then
# OpenSTA at SS with a 1.0 ns clock and no wires (build/dec/sta/*.rpt)
DEC_FLOW_RTL := rtl/clock_gate.sv rtl/box_plus.sv rtl/shifter.sv rtl/lane.sv rtl/msg_mem.sv rtl/post_mem.sv \
	rtl/deg1_mem.sv rtl/dec_ctrl.sv rtl/dec_core.sv

.PHONY: unit-dec-sta
unit-dec-sta:
	mkdir -p build/dec/sta
	sed 's|^source .*/config.tcl$$|&\nset design dec_core|' flow/ldpc_dec/synth.tcl > build/dec/sta/synth.tcl
	FLOW_ROOT=$(CURDIR) FLOW_LANES=$(LANES) FLOW_STAGE_DIR=build/dec/sta FLOW_RTL="$(DEC_FLOW_RTL)" \
	  yosys -c build/dec/sta/synth.tcl > build/dec/sta/synth.log 2>&1
	sta -no_init -exit tb/unit/dec_core_sta.tcl | grep -E "^(wns|tns)"
