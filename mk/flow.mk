# SETTINGS
FLOW_DESIGN := ldpc_dec
FLOW_DIR ?= build/flow
FLOW_LANES ?= $(or $(LANES),24)
FLOW_THREADS ?= $(or $(THREADS),4)
FLOW_TIMING_DRIVEN ?= 1
FLOW_SIGNOFF_CONFIG ?= signoff/ldpc_dec.toml

# The RTL list comes from design.json. Macro models are for simulation only, since the
# flow takes the fakeram views from the kit.
FLOW_RTL_MODELS ?= $(wildcard rtl/fakeram*.sv)
FLOW_RTL ?= $(filter-out $(FLOW_RTL_MODELS),$(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(wildcard rtl/*.sv)))

FLOW_ROUTE_RESUME ?= 0
FLOW_ENV = FLOW_ROOT=$(CURDIR) FLOW_LANES=$(FLOW_LANES) FLOW_THREADS=$(FLOW_THREADS) FLOW_TIMING_DRIVEN=$(FLOW_TIMING_DRIVEN) \
	FLOW_ROUTE_RESUME=$(FLOW_ROUTE_RESUME)
FLOW_OPENROAD = openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit
FLOW_LIBRARY := flow/lib/flow.tcl flow/lib/kit.tcl flow/lib/scan.tcl flow/lib/slices.tcl flow/ldpc_dec/config.tcl flow/ldpc_dec/rc.tcl
FLOW_SETUP := $(FLOW_LIBRARY) flow/ldpc_dec/setup.tcl constraints/ldpc_dec.sdc

# STAGE INPUTS
# Each stage is redone when the hash of its inputs changes, never because of file dates:
# the stamp file is rewritten only when its content differs. A stage's hash takes in the
# previous stage's, so a change ripples down the flow.
FLOW_SYNTH_INPUTS = $(FLOW_RTL) flow/ldpc_dec/synth.tcl $(FLOW_LIBRARY)
FLOW_FLOORPLAN_INPUTS = $(FLOW_DIR)/synth/inputs.sha flow/ldpc_dec/floorplan.tcl flow/ldpc_dec/pins.tcl flow/ldpc_dec/pdn.tcl $(FLOW_SETUP)
FLOW_PLACE_INPUTS = $(FLOW_DIR)/floorplan/inputs.sha flow/ldpc_dec/place.tcl flow/lib/test_tree.tcl $(FLOW_SETUP)
FLOW_BACKEND := flow/lib/clocks.tcl flow/lib/clock_tree.tcl flow/lib/extract.tcl flow/lib/scan_order.tcl flow/ldpc_dec/backend.tcl $(FLOW_SETUP)
FLOW_CTS_INPUTS = $(FLOW_DIR)/place/inputs.sha flow/ldpc_dec/cts.tcl $(FLOW_BACKEND)
FLOW_ROUTE_INPUTS = $(FLOW_DIR)/cts/inputs.sha flow/ldpc_dec/route.tcl flow/ldpc_dec/eco_drc.tcl $(FLOW_BACKEND)
FLOW_FINAL_INPUTS = $(FLOW_DIR)/$(FLOW_FINAL_FROM)/inputs.sha flow/ldpc_dec/final.tcl scripts/gds_merge.py $(FLOW_BACKEND)

# Every stage reads the kit from $FLOW_HOME/platforms/asap7; each stage stamp stops at once
# without it.
define flow_stamp
@test -n "$$FLOW_HOME" -a -d "$$FLOW_HOME/platforms/asap7" || { echo "flow: FLOW_HOME must name the OpenROAD flow folder that holds platforms/asap7 (FLOW_HOME='$$FLOW_HOME')"; exit 1; }
@mkdir -p $(@D)
@{ sha256sum $(2) | sed 's/ .*//'; echo "$(3)"; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: $(1) inputs changed"; fi
endef

define flow_run
@mkdir -p $(FLOW_DIR)/$(1)
@echo "flow: $(1)"
@$(FLOW_ENV) FLOW_STAGE=$(1) FLOW_STAGE_DIR=$(FLOW_DIR)/$(1) $(2) > $(FLOW_DIR)/$(1)/$(1).log 2>&1 \
	|| { tail -n 30 $(FLOW_DIR)/$(1)/$(1).log; echo "flow: $(1) failed, see $(FLOW_DIR)/$(1)/$(1).log"; exit 1; }
endef

.PHONY: synth floorplan place cts route eco eco2 eco3 limits vt final flow-checks ci-place check-slices check-slvt check-floorplan \
	check-scan check-placed check-placed-impl check-placed-func check-placed-shift check-faults \
	flow-pictures place-congestion flow-clean FORCE
FORCE:

# SYNTHESIS
$(FLOW_DIR)/synth/inputs.sha: FORCE
	$(call flow_stamp,synth,$(FLOW_SYNTH_INPUTS),LANES=$(FLOW_LANES) $(FLOW_RTL) $(shell yosys -V))

$(FLOW_DIR)/synth/$(FLOW_DESIGN).v: $(FLOW_DIR)/synth/inputs.sha
	@test -n "$(FLOW_RTL)" || { echo "flow: no RTL (design.json or rtl/*.sv)"; exit 1; }
	$(call flow_run,synth,FLOW_RTL="$(FLOW_RTL)" yosys -c flow/ldpc_dec/synth.tcl)

synth: $(FLOW_DIR)/synth/$(FLOW_DESIGN).v

# FLOORPLAN
$(FLOW_DIR)/floorplan/inputs.sha: $(FLOW_DIR)/synth/$(FLOW_DESIGN).v FORCE
	$(call flow_stamp,floorplan,$(FLOW_FLOORPLAN_INPUTS),$(shell openroad -version))

$(FLOW_DIR)/floorplan/$(FLOW_DESIGN).odb: $(FLOW_DIR)/floorplan/inputs.sha
	$(call flow_run,floorplan,FLOW_NETLIST=$(FLOW_DIR)/synth/$(FLOW_DESIGN).v $(FLOW_OPENROAD) flow/ldpc_dec/floorplan.tcl)

floorplan: $(FLOW_DIR)/floorplan/$(FLOW_DESIGN).odb

# PLACEMENT
$(FLOW_DIR)/place/inputs.sha: $(FLOW_DIR)/floorplan/$(FLOW_DESIGN).odb FORCE
	$(call flow_stamp,place,$(FLOW_PLACE_INPUTS),timing_driven=$(FLOW_TIMING_DRIVEN))

$(FLOW_DIR)/place/$(FLOW_DESIGN).odb: $(FLOW_DIR)/place/inputs.sha
	$(call flow_run,place,FLOW_INPUT_DB=$(FLOW_DIR)/floorplan/$(FLOW_DESIGN).odb $(FLOW_OPENROAD) flow/ldpc_dec/place.tcl)

place: $(FLOW_DIR)/place/$(FLOW_DESIGN).odb

# CLOCK TREE
# The tree, the SRAM clock taps, and setup and hold repair.
$(FLOW_DIR)/cts/inputs.sha: $(FLOW_DIR)/place/$(FLOW_DESIGN).odb FORCE
	$(call flow_stamp,cts,$(FLOW_CTS_INPUTS),)

$(FLOW_DIR)/cts/$(FLOW_DESIGN).odb: $(FLOW_DIR)/cts/inputs.sha
	$(call flow_run,cts,FLOW_INPUT_DB=$(FLOW_DIR)/place/$(FLOW_DESIGN).odb $(FLOW_OPENROAD) flow/ldpc_dec/cts.tcl)

cts: $(FLOW_DIR)/cts/$(FLOW_DESIGN).odb

# ROUTING
# Global route, which stops on any overflow, then detailed route. The globally routed
# database is kept beside the routed one.
$(FLOW_DIR)/route/inputs.sha: $(FLOW_DIR)/cts/$(FLOW_DESIGN).odb FORCE
	$(call flow_stamp,route,$(FLOW_ROUTE_INPUTS),)

$(FLOW_DIR)/route/$(FLOW_DESIGN).odb: $(FLOW_DIR)/route/inputs.sha
	$(call flow_run,route,FLOW_INPUT_DB=$(FLOW_DIR)/cts/$(FLOW_DESIGN).odb $(FLOW_OPENROAD) flow/ldpc_dec/route.tcl)

route: $(FLOW_DIR)/route/$(FLOW_DESIGN).odb

# ECO
# Slew, setup and hold repair on the extracted routed database, then detailed routing of
# the changed nets in a session of its own. The session also reroutes the nets whose old
# wires end on a pin beside all of its access points. A routing run that still stops on a
# pin without an access point (DRT-1231, code 3) has added that pin's net to
# reroute_nets.txt, and the session runs again from the placed database, at most
# FLOW_ECO_ROUTE_RUNS times. FLOW_ECO_REROUTE=signal routes every signal net again from
# the global-route guides (about 70 minutes), for when the reruns do not settle.
FLOW_FINAL_FROM ?= vt
FLOW_ECO_ROUTE_RUNS ?= 4
FLOW_ECO_REROUTE ?= changed
FLOW_ECO_INPUTS = $(FLOW_DIR)/route/inputs.sha flow/ldpc_dec/extract.tcl flow/ldpc_dec/eco.tcl \
	flow/ldpc_dec/eco_route.tcl flow/ldpc_dec/eco_drc.tcl $(FLOW_BACKEND)
$(FLOW_DIR)/eco/inputs.sha: $(FLOW_DIR)/route/$(FLOW_DESIGN).odb FORCE
	$(call flow_stamp,eco,$(FLOW_ECO_INPUTS),)

$(FLOW_DIR)/eco/eco_placed.odb: $(FLOW_DIR)/eco/inputs.sha
	$(call flow_run,eco,FLOW_INPUT_DB=$(FLOW_DIR)/route/$(FLOW_DESIGN).odb $(FLOW_OPENROAD) flow/ldpc_dec/extract.tcl)
	@mv $(FLOW_DIR)/eco/eco.log $(FLOW_DIR)/eco/extract.log
	$(call flow_run,eco,FLOW_INPUT_DB=$(FLOW_DIR)/route/$(FLOW_DESIGN).odb $(FLOW_OPENROAD) flow/ldpc_dec/eco.tcl)
	@mv $(FLOW_DIR)/eco/eco.log $(FLOW_DIR)/eco/repair.log

$(FLOW_DIR)/eco/$(FLOW_DESIGN).odb: $(FLOW_DIR)/eco/eco_placed.odb
	@rm -f $(FLOW_DIR)/eco/reroute_nets.txt $(FLOW_DIR)/eco/route_*.log
	@for run in $$(seq $(FLOW_ECO_ROUTE_RUNS)); do \
		echo "flow: eco route, run $$run"; \
		$(FLOW_ENV) FLOW_STAGE=eco FLOW_STAGE_DIR=$(FLOW_DIR)/eco FLOW_ECO_REROUTE=$(FLOW_ECO_REROUTE) \
			$(FLOW_OPENROAD) flow/ldpc_dec/eco_route.tcl \
			> $(FLOW_DIR)/eco/route_$$run.log 2>&1; \
		status=$$?; \
		[ $$status -eq 0 ] && exit 0; \
		tail -n 30 $(FLOW_DIR)/eco/route_$$run.log; \
		[ $$status -eq 3 ] || break; \
	done; \
	echo "flow: eco route failed, see $(FLOW_DIR)/eco/route_*.log"; exit 1

eco: $(FLOW_DIR)/eco/$(FLOW_DESIGN).odb

# SECOND ECO ROUND
# The same repair and routing once more, on the extraction of the first round's routed
# result, which sees what routing the changed nets cost. On R1's routed database the first
# round left -0.6 ps of setup at SS and the second closed it (E3, runs/release.rst).
$(FLOW_DIR)/eco2/inputs.sha: $(FLOW_DIR)/eco/$(FLOW_DESIGN).odb FORCE
	$(call flow_stamp,eco2,$(FLOW_DIR)/eco/inputs.sha,)

$(FLOW_DIR)/eco2/eco_placed.odb: $(FLOW_DIR)/eco2/inputs.sha
	$(call flow_run,eco2,FLOW_INPUT_DB=$(FLOW_DIR)/eco/$(FLOW_DESIGN).odb $(FLOW_OPENROAD) flow/ldpc_dec/extract.tcl)
	@mv $(FLOW_DIR)/eco2/eco2.log $(FLOW_DIR)/eco2/extract.log
	$(call flow_run,eco2,FLOW_INPUT_DB=$(FLOW_DIR)/eco/$(FLOW_DESIGN).odb $(FLOW_OPENROAD) flow/ldpc_dec/eco.tcl)
	@mv $(FLOW_DIR)/eco2/eco2.log $(FLOW_DIR)/eco2/repair.log

$(FLOW_DIR)/eco2/$(FLOW_DESIGN).odb: $(FLOW_DIR)/eco2/eco_placed.odb
	@rm -f $(FLOW_DIR)/eco2/reroute_nets.txt $(FLOW_DIR)/eco2/route_*.log
	@for run in $$(seq $(FLOW_ECO_ROUTE_RUNS)); do \
		echo "flow: eco2 route, run $$run"; \
		$(FLOW_ENV) FLOW_STAGE=eco2 FLOW_STAGE_DIR=$(FLOW_DIR)/eco2 FLOW_ECO_REROUTE=$(FLOW_ECO_REROUTE) \
			$(FLOW_OPENROAD) flow/ldpc_dec/eco_route.tcl \
			> $(FLOW_DIR)/eco2/route_$$run.log 2>&1; \
		status=$$?; \
		[ $$status -eq 0 ] && exit 0; \
		tail -n 30 $(FLOW_DIR)/eco2/route_$$run.log; \
		[ $$status -eq 3 ] || break; \
	done; \
	echo "flow: eco2 route failed, see $(FLOW_DIR)/eco2/route_*.log"; exit 1

eco2: $(FLOW_DIR)/eco2/$(FLOW_DESIGN).odb

# CLOSING ECO ROUND
# A third round that leaves the clock and the routed nets as they are: it sizes cells for
# setup, repairs slew and capacitance only where they are over their limits, and repairs hold
# (FLOW_ECO_ROUND=close in flow/ldpc_dec/eco.tcl). In the clean builds C9 and C10 the second
# round's new buffers on one broadcast net read +50 ps on its estimates and -58.8 and -56.1 ps
# once routed (runs/clock_tree_equal.rst).
$(FLOW_DIR)/eco3/inputs.sha: $(FLOW_DIR)/eco2/$(FLOW_DESIGN).odb FORCE
	$(call flow_stamp,eco3,$(FLOW_DIR)/eco2/inputs.sha,)

$(FLOW_DIR)/eco3/eco_placed.odb: $(FLOW_DIR)/eco3/inputs.sha
	$(call flow_run,eco3,FLOW_INPUT_DB=$(FLOW_DIR)/eco2/$(FLOW_DESIGN).odb $(FLOW_OPENROAD) flow/ldpc_dec/extract.tcl)
	@mv $(FLOW_DIR)/eco3/eco3.log $(FLOW_DIR)/eco3/extract.log
	$(call flow_run,eco3,FLOW_ECO_ROUND=close FLOW_INPUT_DB=$(FLOW_DIR)/eco2/$(FLOW_DESIGN).odb $(FLOW_OPENROAD) flow/ldpc_dec/eco.tcl)
	@mv $(FLOW_DIR)/eco3/eco3.log $(FLOW_DIR)/eco3/repair.log

$(FLOW_DIR)/eco3/$(FLOW_DESIGN).odb: $(FLOW_DIR)/eco3/eco_placed.odb
	@rm -f $(FLOW_DIR)/eco3/reroute_nets.txt $(FLOW_DIR)/eco3/route_*.log
	@for run in $$(seq $(FLOW_ECO_ROUTE_RUNS)); do \
		echo "flow: eco3 route, run $$run"; \
		$(FLOW_ENV) FLOW_STAGE=eco3 FLOW_STAGE_DIR=$(FLOW_DIR)/eco3 FLOW_ECO_REROUTE=$(FLOW_ECO_REROUTE) \
			$(FLOW_OPENROAD) flow/ldpc_dec/eco_route.tcl \
			> $(FLOW_DIR)/eco3/route_$$run.log 2>&1; \
		status=$$?; \
		[ $$status -eq 0 ] && exit 0; \
		tail -n 30 $(FLOW_DIR)/eco3/route_$$run.log; \
		[ $$status -eq 3 ] || break; \
	done; \
	echo "flow: eco3 route failed, see $(FLOW_DIR)/eco3/route_*.log"; exit 1

eco3: $(FLOW_DIR)/eco3/$(FLOW_DESIGN).odb

# LIMIT REPAIR
# Nets with a pin still over its slew or capacitance limit on the extraction of the closing
# round's routed result get buffers for their far clusters of loads, then sizing for setup and
# hold repair, and their changed nets are routed as in the eco rounds
# (flow/ldpc_dec/limits.tcl). Before that, registers more than 55 ps before the tree's latest at
# SS get the tree cell above them swapped in place to its RVT twin. With no pin over a limit and
# no register to trim the design passes through unchanged; with only swaps it is copied on
# without routing.
FLOW_LIMITS_INPUTS = $(FLOW_DIR)/eco3/inputs.sha flow/ldpc_dec/extract.tcl flow/ldpc_dec/limits.tcl \
	flow/ldpc_dec/eco_route.tcl flow/ldpc_dec/eco_drc.tcl $(FLOW_BACKEND)
$(FLOW_DIR)/limits/inputs.sha: $(FLOW_DIR)/eco3/$(FLOW_DESIGN).odb FORCE
	$(call flow_stamp,limits,$(FLOW_LIMITS_INPUTS),)

$(FLOW_DIR)/limits/eco_placed.odb: $(FLOW_DIR)/limits/inputs.sha
	$(call flow_run,limits,FLOW_INPUT_DB=$(FLOW_DIR)/eco3/$(FLOW_DESIGN).odb $(FLOW_OPENROAD) flow/ldpc_dec/extract.tcl)
	@mv $(FLOW_DIR)/limits/limits.log $(FLOW_DIR)/limits/extract.log
	$(call flow_run,limits,FLOW_INPUT_DB=$(FLOW_DIR)/eco3/$(FLOW_DESIGN).odb $(FLOW_OPENROAD) flow/ldpc_dec/limits.tcl)
	@mv $(FLOW_DIR)/limits/limits.log $(FLOW_DIR)/limits/repair.log

$(FLOW_DIR)/limits/$(FLOW_DESIGN).odb: $(FLOW_DIR)/limits/eco_placed.odb
	@rm -f $(FLOW_DIR)/limits/reroute_nets.txt $(FLOW_DIR)/limits/route_*.log
	@if [ -f $(FLOW_DIR)/limits/no_route ]; then \
		echo "flow: limits: $$(cat $(FLOW_DIR)/limits/no_route), nothing to route"; \
		cp $(FLOW_DIR)/limits/eco_placed.odb $@; exit 0; \
	fi; \
	for run in $$(seq $(FLOW_ECO_ROUTE_RUNS)); do \
		echo "flow: limits route, run $$run"; \
		$(FLOW_ENV) FLOW_STAGE=limits FLOW_STAGE_DIR=$(FLOW_DIR)/limits FLOW_ECO_REROUTE=$(FLOW_ECO_REROUTE) \
			$(FLOW_OPENROAD) flow/ldpc_dec/eco_route.tcl \
			> $(FLOW_DIR)/limits/route_$$run.log 2>&1; \
		status=$$?; \
		[ $$status -eq 0 ] && exit 0; \
		tail -n 30 $(FLOW_DIR)/limits/route_$$run.log; \
		[ $$status -eq 3 ] || break; \
	done; \
	echo "flow: limits route failed, see $(FLOW_DIR)/limits/route_*.log"; exit 1

limits: $(FLOW_DIR)/limits/$(FLOW_DESIGN).odb

# VT RECOVERY
# LVT cells with setup slack to spare become RVT in place, on the extraction of the limit
# repair's routed result; no wire changes (flow/ldpc_dec/vt.tcl).
FLOW_VT_INPUTS = $(FLOW_DIR)/limits/inputs.sha flow/ldpc_dec/extract.tcl flow/ldpc_dec/vt.tcl $(FLOW_BACKEND)
$(FLOW_DIR)/vt/inputs.sha: $(FLOW_DIR)/limits/$(FLOW_DESIGN).odb FORCE
	$(call flow_stamp,vt,$(FLOW_VT_INPUTS),)

$(FLOW_DIR)/vt/$(FLOW_DESIGN).odb: $(FLOW_DIR)/vt/inputs.sha
	$(call flow_run,vt,FLOW_INPUT_DB=$(FLOW_DIR)/limits/$(FLOW_DESIGN).odb $(FLOW_OPENROAD) flow/ldpc_dec/extract.tcl)
	@mv $(FLOW_DIR)/vt/vt.log $(FLOW_DIR)/vt/extract.log
	$(call flow_run,vt,FLOW_INPUT_DB=$(FLOW_DIR)/limits/$(FLOW_DESIGN).odb $(FLOW_OPENROAD) flow/ldpc_dec/vt.tcl)

vt: $(FLOW_DIR)/vt/$(FLOW_DESIGN).odb

# The check that ends the route and eco stages must stop on a report with one marker.
.PHONY: check-route-fault
check-route-fault:
	@mkdir -p $(FLOW_DIR)/route_fault
	@printf '  violation type: Short\n    srcs: net:n1 net:n2\n    bbox = ( 10, 10 ) - ( 10.02, 10.07 ) on Layer M2\n' \
		> $(FLOW_DIR)/route_fault/route_drc.rpt
	@echo 'source flow/ldpc_dec/eco_drc.tcl; route_drc_check $(FLOW_DIR)/route_fault/route_drc.rpt 1' \
		> $(FLOW_DIR)/route_fault/check.tcl
	@tclsh $(FLOW_DIR)/route_fault/check.tcl > $(FLOW_DIR)/route_fault/check.log 2>&1; \
	if [ $$? -ne 0 ] && grep -q "left 1 violations" $(FLOW_DIR)/route_fault/check.log; then \
		echo "caught  one marker by route_drc_check: $$(head -n 1 $(FLOW_DIR)/route_fault/check.log)"; \
	else \
		echo "MISSED  one marker by route_drc_check, see $(FLOW_DIR)/route_fault/check.log"; exit 1; \
	fi

# FINAL
# Fill, the final database, netlist and DEF, and the GDS merged with the cells' layouts.
$(FLOW_DIR)/final/inputs.sha: $(FLOW_DIR)/$(FLOW_FINAL_FROM)/$(FLOW_DESIGN).odb FORCE
	$(call flow_stamp,final,$(FLOW_FINAL_INPUTS),)

$(FLOW_DIR)/final/$(FLOW_DESIGN).odb: $(FLOW_DIR)/final/inputs.sha
	$(call flow_run,final,FLOW_INPUT_DB=$(FLOW_DIR)/$(FLOW_FINAL_FROM)/$(FLOW_DESIGN).odb $(FLOW_OPENROAD) flow/ldpc_dec/final.tcl)

$(FLOW_DIR)/final/$(FLOW_DESIGN).gds: $(FLOW_DIR)/final/$(FLOW_DESIGN).odb
	$(call flow_run,gds,$(PYTHON_EXE) scripts/gds_merge.py $(FLOW_DIR)/final/$(FLOW_DESIGN).def $(FLOW_DIR)/final/$(FLOW_DESIGN).gds)

final: $(FLOW_DIR)/final/$(FLOW_DESIGN).gds

# Overflow of a global route of the placed design, with the cells drawn over it.
place-congestion: place
	$(call flow_run,congestion,FLOW_INPUT_DB=$(FLOW_DIR)/place/$(FLOW_DESIGN).odb $(FLOW_OPENROAD) flow/ldpc_dec/congestion.tcl)
	@grep -A12 'Final congestion report' $(FLOW_DIR)/congestion/congestion.log | tee $(FLOW_DIR)/congestion/congestion.rpt

# CHECKS
# Each check reads CHECK_DB, the placed database unless given.
CHECK_DB ?= $(FLOW_DIR)/place/$(FLOW_DESIGN).odb
FLOW_CHECK = CHECK_DB=$(CHECK_DB) $(FLOW_OPENROAD)

check-slices:
	@$(FLOW_CHECK) scripts/check_slices.tcl 2>&1 | grep -v '^\[' ; exit $${PIPESTATUS[0]}

check-slvt:
	@$(FLOW_CHECK) scripts/check_slvt.tcl 2>&1 | grep -v '^\[' ; exit $${PIPESTATUS[0]}

check-floorplan:
	@$(FLOW_CHECK) scripts/check_floorplan.tcl 2>&1 | grep -v '^\[' ; exit $${PIPESTATUS[0]}

check-scan:
	@$(FLOW_CHECK) scripts/check_scan.tcl 2>&1 | grep -v '^\[' ; exit $${PIPESTATUS[0]}

check-placed-impl check-placed-func check-placed-shift: check-placed-%:
	@CHECK_MODE=$* $(FLOW_CHECK) scripts/check_placed.tcl 2>&1 | grep -v '^\[' ; exit $${PIPESTATUS[0]}

check-placed: check-placed-impl check-placed-func check-placed-shift

flow-checks: check-placed check-floorplan check-scan check-slices check-slvt

# CI
# Synthesis through placement in a folder of its own, placed by wirelength to keep
# within CI's time, then the project's checks and the early sign-off run on it.
FLOW_CI_DIR ?= build/flow/ci
ci-place:
	@$(MAKE) --no-print-directory place FLOW_DIR=$(FLOW_CI_DIR) FLOW_TIMING_DRIVEN=0
	@$(MAKE) --no-print-directory -j 4 flow-checks CHECK_DB=$(FLOW_CI_DIR)/place/$(FLOW_DESIGN).odb
	signoff run $(FLOW_SIGNOFF_CONFIG) -j $(FLOW_THREADS) --early $(FLOW_CI_DIR)/place/$(FLOW_DESIGN).odb --out build/flow/signoff-early

# Every check must fail on a database damaged on purpose.
check-faults: place
	@rm -rf $(FLOW_DIR)/faults
	@$(FLOW_ENV) bash scripts/flow_faults.sh $(FLOW_DIR)/place/$(FLOW_DESIGN).odb $(FLOW_DIR)/faults

# PICTURES
flow-pictures: place
	@$(FLOW_ENV) CHECK_DB=$(FLOW_DIR)/place/$(FLOW_DESIGN).odb $(FLOW_OPENROAD) scripts/flow_picture.tcl \
		> $(FLOW_DIR)/place/picture.txt 2> $(FLOW_DIR)/place/picture.log
	python3 scripts/flow_picture.py $(FLOW_DIR)/place/picture.txt $(FLOW_DIR)/place

flow-clean:
	rm -rf $(FLOW_DIR)/synth $(FLOW_DIR)/floorplan $(FLOW_DIR)/place $(FLOW_DIR)/cts $(FLOW_DIR)/route $(FLOW_DIR)/eco $(FLOW_DIR)/eco2 $(FLOW_DIR)/eco3 $(FLOW_DIR)/limits $(FLOW_DIR)/vt $(FLOW_DIR)/final
