# SETTINGS
HANDOFF_DB ?= build/flow/final/ldpc_dec.odb
HANDOFF_DIR ?= build/handoff
HANDOFF_THREADS ?= 2
PYTHON_EXE ?= python3
HANDOFF_NAME := ldpc_dec

# Each view is written in an OpenROAD session of its own, logged under log/.
define handoff_run
@mkdir -p $(HANDOFF_DIR)/log
@test -f $(HANDOFF_DB) || { echo "handoff: $(HANDOFF_DB) does not exist"; exit 1; }
@echo "handoff: $(1)"
@FLOW_ROOT=$(CURDIR) FLOW_THREADS=$(HANDOFF_THREADS) HANDOFF_VIEW=$(1) HANDOFF_DB=$(HANDOFF_DB) HANDOFF_DIR=$(HANDOFF_DIR) \
	openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/ldpc_dec/views.tcl > $(HANDOFF_DIR)/log/$(1).log 2>&1 \
	|| { tail -n 20 $(HANDOFF_DIR)/log/$(1).log; echo "handoff: $(1) failed, see $(HANDOFF_DIR)/log/$(1).log"; exit 1; }
endef

.PHONY: handoff handoff-gds handoff-lef handoff-lib handoff-netlist handoff-spef handoff-sdc \
	handoff-def handoff-ss handoff-ff handoff-check handoff-faults final-gds

# LAYOUT
handoff-def:
	$(call handoff_run,def)

handoff-gds: handoff-def
	@echo "handoff: gds"
	@$(PYTHON_EXE) scripts/gds_merge.py $(HANDOFF_DIR)/$(HANDOFF_NAME).def $(HANDOFF_DIR)/$(HANDOFF_NAME).gds \
		> $(HANDOFF_DIR)/log/gds.log 2>&1 \
		|| { grep -v '^Warning' $(HANDOFF_DIR)/log/gds.log | tail -n 20; echo "handoff: gds failed, see $(HANDOFF_DIR)/log/gds.log"; exit 1; }

handoff-lef:
	$(call handoff_run,lef)

# NETLIST AND CONSTRAINTS
handoff-netlist:
	$(call handoff_run,netlist)

# The SDC session reads the slow corner's SPEF, whose parasitics place the port budgets.
handoff-sdc: handoff-ss
	$(call handoff_run,sdc)

# TIMING AND PARASITICS
# One session for each corner writes its SPEF and then its Liberty model from it.
handoff-ss handoff-ff: handoff-%:
	$(call handoff_run,$*)

handoff-lib: handoff-ss handoff-ff
handoff-spef: handoff-ss handoff-ff
	@for corner in ss ff; do test -s $(HANDOFF_DIR)/$(HANDOFF_NAME)_$$corner.spef \
		|| { echo "handoff: no $(HANDOFF_NAME)_$$corner.spef, the database has no signal wiring"; exit 1; }; done

# ALL VIEWS
handoff: handoff-gds handoff-lef handoff-lib handoff-netlist handoff-spef handoff-sdc
	@$(MAKE) --no-print-directory handoff-check

handoff-check:
	$(PYTHON_EXE) scripts/check_views.py $(HANDOFF_DIR) $(HANDOFF_NAME)

# Damaged inputs for the merge and the view check, each of which must fail.
handoff-faults:
	bash scripts/check_views.sh $(HANDOFF_DIR) $(HANDOFF_DIR)/faults

# FINAL STAGE
FINAL_DEF ?= $(FLOW_DIR)/final/$(HANDOFF_NAME).def
FINAL_GDS ?= $(FLOW_DIR)/final/$(HANDOFF_NAME).gds
final-gds:
	$(PYTHON_EXE) scripts/gds_merge.py $(FINAL_DEF) $(FINAL_GDS)
