# CLOCK TREE CHECK
# A session holds one corner, so each corner and mode gets its own openroad run.
# CHECK_DB, when given, replaces the final database.
CLOCK_DB = $(if $(filter command line environment,$(origin CHECK_DB)),$(CHECK_DB),$(FLOW_DIR)/final/$(FLOW_DESIGN).odb)
CLOCK_DIR ?= build/clocks/$(notdir $(patsubst %/,%,$(dir $(CLOCK_DB))))
CLOCK_PARASITICS ?= extracted
CLOCK_CORNERS ?= slow fast typical
CLOCK_MODES ?= func shift
CLOCK_JOBS ?= 4
CLOCK_RUNS := $(foreach corner,$(CLOCK_CORNERS),$(foreach mode,$(CLOCK_MODES),clocks-$(corner)-$(mode)))
CLOCK_OPENROAD = openroad -no_init -no_splash -threads 1 -exit

.PHONY: check-clocks check-clocks-cts check-clocks-fault check-clocks-insertion-fault check-clocks-slew-fault $(CLOCK_RUNS)

check-clocks:
	@test -f $(CLOCK_DB) || { echo "check-clocks: $(CLOCK_DB) does not exist"; exit 1; }
	@mkdir -p $(CLOCK_DIR)
	@rm -f $(CLOCK_DIR)/*.tsv $(CLOCK_DIR)/*.rpt $(CLOCK_DIR)/summary.txt
	@$(MAKE) --no-print-directory -k -j $(CLOCK_JOBS) $(CLOCK_RUNS) CLOCK_DB=$(CLOCK_DB) CLOCK_DIR=$(CLOCK_DIR); \
	status=$$?; \
	{ head -qn1 $(CLOCK_DIR)/*.tsv 2>/dev/null | head -n1; tail -qn+2 $(CLOCK_DIR)/*.tsv 2>/dev/null; } \
		| cut -f1-8,10-14,16,18-21 | column -t > $(CLOCK_DIR)/summary.txt; \
	cat $(CLOCK_DIR)/summary.txt; \
	exit $$status

$(CLOCK_RUNS): clocks-%:
	@mkdir -p $(CLOCK_DIR)
	@CHECK_DB=$(CLOCK_DB) CHECK_OUT=$(CLOCK_DIR) CHECK_PARASITICS=$(CLOCK_PARASITICS) \
		CHECK_CORNER=$(word 1,$(subst -, ,$*)) CHECK_MODE=$(word 2,$(subst -, ,$*)) \
		$(CLOCK_OPENROAD) scripts/check_clocks.tcl > $(CLOCK_DIR)/$*.log 2>&1; \
	status=$$?; \
	grep -E '^check_clocks|FAIL' $(CLOCK_DIR)/$*.log || echo "check_clocks $*: FAILED, see $(CLOCK_DIR)/$*.log"; \
	exit $$status

# The tree before routing has no wires to extract, so it is measured with placement
# estimates.
check-clocks-cts:
	@$(MAKE) --no-print-directory check-clocks CHECK_DB=$(FLOW_DIR)/cts/$(FLOW_DESIGN).odb CLOCK_PARASITICS=placement

# The placed database has no tree, and the check must say so.
CLOCK_FAULT_DB ?= $(FLOW_DIR)/place/$(FLOW_DESIGN).odb
check-clocks-fault:
	@mkdir -p build/clocks/fault
	@CHECK_DB=$(CLOCK_FAULT_DB) CHECK_OUT=build/clocks/fault $(CLOCK_OPENROAD) scripts/check_clocks.tcl \
		> build/clocks/fault/placed.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] && grep -q "has no clock tree" build/clocks/fault/placed.log; then \
		echo "caught  placed database by check_clocks: $$(grep -m1 'has no clock tree' build/clocks/fault/placed.log | sed 's/^ *//')"; \
	else \
		echo "MISSED  placed database by check_clocks (exit $$status), see build/clocks/fault/placed.log"; \
		exit 1; \
	fi

# A limit tightened below the built tree's insertion must fail the check.
check-clocks-insertion-fault:
	@mkdir -p build/clocks/fault
	@CHECK_DB=$(CLOCK_DB) CHECK_OUT=build/clocks/fault CHECK_CORNER=slow CHECK_INSERTION_MAX_NS=0.1 \
		$(CLOCK_OPENROAD) scripts/check_clocks.tcl > build/clocks/fault/insertion.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] && grep -q "insertion .* exceeds" build/clocks/fault/insertion.log; then \
		echo "caught  insertion over 100 ps by check_clocks: $$(grep -m1 'insertion .* exceeds' build/clocks/fault/insertion.log | sed 's/^ *//')"; \
	else \
		echo "MISSED  insertion over 100 ps by check_clocks (exit $$status), see build/clocks/fault/insertion.log"; \
		exit 1; \
	fi

# A slew limit tightened below the built tree's worst slew at SS must fail the check.
check-clocks-slew-fault:
	@mkdir -p build/clocks/fault
	@CHECK_DB=$(CLOCK_DB) CHECK_OUT=build/clocks/fault CHECK_CORNER=slow CHECK_SLEW_MAX_NS=0.02 \
		$(CLOCK_OPENROAD) scripts/check_clocks.tcl > build/clocks/fault/slew.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] && grep -q "slew .* exceeds" build/clocks/fault/slew.log; then \
		echo "caught  slew over 20 ps at SS by check_clocks: $$(grep -m1 'slew .* exceeds' build/clocks/fault/slew.log | sed 's/^ *//')"; \
	else \
		echo "MISSED  slew over 20 ps at SS by check_clocks (exit $$status), see build/clocks/fault/slew.log"; \
		exit 1; \
	fi

# The stage table that the tree's settings are chosen from (doc/plan.rst, Clock tree). Its
# committed copy is runs/clock_stage_table.txt.
.PHONY: clock-stage-table
clock-stage-table:
	@mkdir -p build/clocks
	@FLOW_ROOT=$(CURDIR) TABLE_OUT=build/clocks/stage_table.txt $(CLOCK_OPENROAD) scripts/clock_stage_table.tcl \
		> build/clocks/stage_table.log 2>&1 || { echo "clock-stage-table: FAILED, see build/clocks/stage_table.log"; exit 1; }
	@cp build/clocks/stage_table.txt runs/clock_stage_table.txt
	@echo "clock-stage-table: runs/clock_stage_table.txt"
