# SETTINGS
HANDOFF_DB ?= build/flow/final/ldpc_dec.odb
HANDOFF_DIR ?= build/handoff
HANDOFF_THREADS ?= 2
PYTHON_EXE ?= python3
HANDOFF_NAME := ldpc_dec
HANDOFF_CORNERS := ss ff tt
HANDOFF_MODES := func shift

# Each view is written in an OpenROAD session of its own, logged under log/.
# Arguments: view, output folder, database.
define handoff_run
@mkdir -p $(2)/log
@test -f $(3) || { echo "handoff: $(3) does not exist"; exit 1; }
@echo "handoff: $(1)"
@FLOW_ROOT=$(CURDIR) FLOW_THREADS=$(HANDOFF_THREADS) HANDOFF_VIEW=$(1) HANDOFF_DB=$(3) HANDOFF_DIR=$(2) \
	openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/ldpc_dec/views.tcl > $(2)/log/$(1).log 2>&1 \
	|| { tail -n 20 $(2)/log/$(1).log; echo "handoff: $(1) failed, see $(2)/log/$(1).log"; exit 1; }
endef

.PHONY: handoff handoff-gds handoff-lef handoff-lib handoff-netlist handoff-spef handoff-sdc \
	handoff-def $(HANDOFF_CORNERS:%=handoff-%) $(HANDOFF_MODES:%=handoff-sdc-%) handoff-slices \
	handoff-check handoff-faults final-gds integration-tables integration-faults

# LAYOUT
handoff-def:
	$(call handoff_run,def,$(HANDOFF_DIR),$(HANDOFF_DB))

handoff-gds: handoff-def
	@echo "handoff: gds"
	@$(PYTHON_EXE) scripts/gds_merge.py $(HANDOFF_DIR)/$(HANDOFF_NAME).def $(HANDOFF_DIR)/$(HANDOFF_NAME).gds \
		> $(HANDOFF_DIR)/log/gds.log 2>&1 \
		|| { grep -v '^Warning' $(HANDOFF_DIR)/log/gds.log | tail -n 20; echo "handoff: gds failed, see $(HANDOFF_DIR)/log/gds.log"; exit 1; }

handoff-lef:
	$(call handoff_run,lef,$(HANDOFF_DIR),$(HANDOFF_DB))

# NETLIST AND CONSTRAINTS
handoff-netlist:
	$(call handoff_run,netlist,$(HANDOFF_DIR),$(HANDOFF_DB))

# The SDC sessions read the slow corner's SPEF, whose parasitics place the port budgets.
$(HANDOFF_MODES:%=handoff-sdc-%): handoff-sdc-%: handoff-ss
	$(call handoff_run,sdc-$*,$(HANDOFF_DIR),$(HANDOFF_DB))

handoff-sdc: $(HANDOFF_MODES:%=handoff-sdc-%)

# TIMING AND PARASITICS
# One session for each corner writes its SPEF and then its Liberty model from it.
$(HANDOFF_CORNERS:%=handoff-%): handoff-%:
	$(call handoff_run,$*,$(HANDOFF_DIR),$(HANDOFF_DB))

handoff-lib: $(HANDOFF_CORNERS:%=handoff-%)
handoff-spef: $(HANDOFF_CORNERS:%=handoff-%)
	@for corner in $(HANDOFF_CORNERS); do test -s $(HANDOFF_DIR)/$(HANDOFF_NAME)_$$corner.spef \
		|| { echo "handoff: no $(HANDOFF_NAME)_$$corner.spef, the database has no signal wiring"; exit 1; }; done

# SLICES
handoff-slices:
	@mkdir -p $(HANDOFF_DIR)/log
	@echo "handoff: slices"
	@$(MAKE) --no-print-directory check-slices CHECK_DB=$(HANDOFF_DB) FLOW_THREADS=$(HANDOFF_THREADS) \
		> $(HANDOFF_DIR)/log/slices.log 2>&1 \
		|| { cat $(HANDOFF_DIR)/log/slices.log; echo "handoff: slices failed, see $(HANDOFF_DIR)/log/slices.log"; exit 1; }

# ALL VIEWS
handoff: handoff-gds handoff-lef handoff-lib handoff-netlist handoff-spef handoff-sdc handoff-slices
	@$(MAKE) --no-print-directory handoff-check

handoff-check:
	$(PYTHON_EXE) scripts/check_views.py $(HANDOFF_DIR) $(HANDOFF_NAME)

# Damaged inputs for the merge and the view check, each of which must fail.
handoff-faults:
	bash scripts/check_views.sh $(HANDOFF_DIR) $(HANDOFF_DIR)/faults

# INTEGRATION TABLES
# Figures for doc/integration.rst from a final database and the sign-off report of the
# same run. The run names go into the tables in place of paths, so both must be given.
INTEGRATION_DB ?= $(HANDOFF_DB)
INTEGRATION_SIGNOFF ?= build/signoff/ldpc_dec
INTEGRATION_DIR ?= build/integration
INTEGRATION_OUT ?= doc/integration_tables.rst
INTEGRATION_RUN ?=
INTEGRATION_SIGNOFF_RUN ?=
INTEGRATION_VIEWS := layout $(foreach corner,slow fast typical,$(foreach mode,$(HANDOFF_MODES),arrival-$(corner)-$(mode)))

.PHONY: $(INTEGRATION_VIEWS:%=integration-%)
$(INTEGRATION_VIEWS:%=integration-%): integration-%:
	@test -n "$(INTEGRATION_RUN)" || { echo "integration: give INTEGRATION_RUN, the run that made $(INTEGRATION_DB)"; exit 1; }
	$(call handoff_run,$*,$(INTEGRATION_DIR),$(INTEGRATION_DB))

integration-tables: $(INTEGRATION_VIEWS:%=integration-%)
	@test -n "$(INTEGRATION_SIGNOFF_RUN)" || { echo "integration: give INTEGRATION_SIGNOFF_RUN, the sign-off run in $(INTEGRATION_SIGNOFF)"; exit 1; }
	$(PYTHON_EXE) scripts/integration_tables.py --figures $(INTEGRATION_DIR) --database $(INTEGRATION_DB) \
		--signoff $(INTEGRATION_SIGNOFF) --run $(INTEGRATION_RUN) --signoff-run $(INTEGRATION_SIGNOFF_RUN) \
		--out $(INTEGRATION_OUT)

# The generator on a database that the report was not made from, on an arrival 5 ps off the
# report's, and on a figures folder without its chains, each of which must fail.
INTEGRATION_TABLES = $(PYTHON_EXE) scripts/integration_tables.py --signoff $(INTEGRATION_SIGNOFF) --run fault \
	--signoff-run fault --out $(INTEGRATION_DIR)/faults/tables.rst
integration-faults:
	@rm -rf $(INTEGRATION_DIR)/faults; mkdir -p $(INTEGRATION_DIR)/faults/figures
	@cp $(INTEGRATION_DIR)/*.tsv $(INTEGRATION_DIR)/faults/figures/
	@awk -F'\t' -v OFS='\t' '$$1 == "clk" { $$6 += 5 } { print }' $(INTEGRATION_DIR)/arrival-slow-func.tsv \
		> $(INTEGRATION_DIR)/faults/figures/arrival-slow-func.tsv
	@failed=0; \
	check() { if grep -q -- "$$2" $(INTEGRATION_DIR)/faults/$$1.log && ! grep -q "wrote" $(INTEGRATION_DIR)/faults/$$1.log; \
		then echo "caught  $$1: $$(grep -m1 -- "$$2" $(INTEGRATION_DIR)/faults/$$1.log)"; \
		else echo "MISSED  $$1, see $(INTEGRATION_DIR)/faults/$$1.log"; failed=1; fi; }; \
	$(INTEGRATION_TABLES) --figures $(INTEGRATION_DIR) --database $(INTEGRATION_DIR)/pins.tsv > $(INTEGRATION_DIR)/faults/other_database.log 2>&1; \
	check other_database "was not made from this database"; \
	$(INTEGRATION_TABLES) --figures $(INTEGRATION_DIR)/faults/figures --database $(INTEGRATION_DB) > $(INTEGRATION_DIR)/faults/arrival_off.log 2>&1; \
	check arrival_off "clk func SS: mean arrival .* in the report"; \
	rm $(INTEGRATION_DIR)/faults/figures/chains.tsv; \
	$(INTEGRATION_TABLES) --figures $(INTEGRATION_DIR)/faults/figures --database $(INTEGRATION_DB) > $(INTEGRATION_DIR)/faults/no_chains.log 2>&1; \
	check no_chains "chains.tsv is missing"; \
	exit $$failed

# FINAL STAGE
FINAL_DEF ?= $(FLOW_DIR)/final/$(HANDOFF_NAME).def
FINAL_GDS ?= $(FLOW_DIR)/final/$(HANDOFF_NAME).gds
final-gds:
	$(PYTHON_EXE) scripts/gds_merge.py $(FINAL_DEF) $(FINAL_GDS)
