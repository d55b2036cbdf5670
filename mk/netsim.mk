# GATE-LEVEL SIMULATION
# Icarus runs of a flat netlist with cell models built from the kit's Liberty files. Each
# target takes NETLIST=path and never builds the netlist itself.
NETLIST ?= build/flow/final/ldpc_dec.v
NETSIM_DIR ?= build/netsim

.PHONY: netsim-scan netsim-reset netsim-faults netsim-netlist

netsim-scan:
	python3 scripts/netsim_scan.py --netlist $(NETLIST) --out $(NETSIM_DIR)/scan

netsim-reset:
	python3 scripts/netsim_reset.py --netlist $(NETLIST) --out $(NETSIM_DIR)/reset

# A netlist of a placed or later database, for runs ahead of the final stage
NETSIM_DB ?= build/flow/place/ldpc_dec.odb

netsim-netlist:
	@test -f $(NETSIM_DB) || { echo "netsim-netlist: $(NETSIM_DB) does not exist"; exit 1; }
	@mkdir -p $(NETSIM_DIR)/netlist
	printf 'read_db %s\nwrite_verilog %s\n' $(NETSIM_DB) $(NETSIM_DIR)/netlist/ldpc_dec.v > $(NETSIM_DIR)/netlist/write.tcl
	openroad -no_init -no_splash -threads 1 -exit $(NETSIM_DIR)/netlist/write.tcl > $(NETSIM_DIR)/netlist/write.log 2>&1 \
	  || { tail -n 20 $(NETSIM_DIR)/netlist/write.log; exit 1; }
	@echo "netsim-netlist: $(NETSIM_DIR)/netlist/ldpc_dec.v from $(NETSIM_DB)"

# FAULT CASES
# Each run must fail, and for the reason given: a nonzero exit alone could also come from
# a missing netlist or tool.
define netsim_fault
@echo "netsim-faults: $(1)"
@if $(2) > $(NETSIM_DIR)/faults/$(1).log 2>&1; then \
  echo "netsim-faults: $(1) passed on a damaged netlist"; exit 1; fi
@grep -E '$(3)' $(NETSIM_DIR)/faults/$(1).log | head -n 3
@grep -qE '$(3)' $(NETSIM_DIR)/faults/$(1).log || \
  { tail -n 5 $(NETSIM_DIR)/faults/$(1).log; echo "netsim-faults: $(1) failed, but not on its fault"; exit 1; }
endef

netsim-faults:
	@mkdir -p $(NETSIM_DIR)/faults
	$(call netsim_fault,cell-model,python3 scripts/netsim_scan.py --netlist $(NETLIST) \
	  --out $(NETSIM_DIR)/faults/cell-model --fault model,^CELLS FAIL SDFH)
	$(call netsim_fault,scan-cut,python3 scripts/netsim_scan.py --netlist $(NETLIST) \
	  --out $(NETSIM_DIR)/faults/scan-cut --fault cut,FAIL chain 3 breaks after)
	$(call netsim_fault,scan-enable,python3 scripts/netsim_scan.py --netlist $(NETLIST) \
	  --out $(NETSIM_DIR)/faults/scan-enable --fault enable,^SCAN FAIL chain 3 cycle)
	$(call netsim_fault,reset-sync,python3 scripts/netsim_reset.py --netlist $(NETLIST) \
	  --out $(NETSIM_DIR)/faults/reset-sync --fault sync,^RESET FAIL (s_smp_tready|s_side_tready|m_dec_tvalid|m_dec_tlast|reg_ack|reg_rdata):)
	@echo "netsim-faults: every fault case failed as expected"
