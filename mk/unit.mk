# UNIT BENCHES
.PHONY: unit-dec unit-dec-synth

# dec_core against the model, at every LANES of LANES_LIST
unit-dec:
	tb/unit/dec_core_run.sh

# quick Yosys count per unit at the SS corner (build/dec/synth_<unit>.stat)
DEC_UNITS := dec_core lane dec_ctrl shifter msg_mem post_mem deg1_mem

unit-dec-synth:
	mkdir -p build/dec/lib
	for f in $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_SS_*.lib.gz; do \
	  gunzip -c $$f > build/dec/lib/$$(basename $$f .gz); done
	cp $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_*.lib build/dec/lib/
	for unit in $(DEC_UNITS); do \
	  TOP=$$unit LANES=$(LANES) yosys -q -c tb/unit/dec_core_synth.tcl > build/dec/synth_$$unit.log 2>&1 || exit 1; \
	  echo "$$unit $$(grep -E ' cells$$' build/dec/synth_$$unit.stat)"; done
