# SIGN-OFF
# Everything is rebuilt to GDS, sign-off runs every check, and the project's own
# scripts measure what sign-off does not: lane slices after routing, the SLVT share,
# utilization of the L, the chains traced and shifted, a four-state reset, and the
# clock tree. Every part runs; the target fails if any of them failed.
SIGNOFF_OUT ?= build/signoff/ldpc_dec
# --record writes the run's main figures into runs/signoff.csv, for the record check.
SIGNOFF_FLAGS ?=
SIGNOFF_FINAL_DB = $(FLOW_DIR)/final/$(FLOW_DESIGN).odb
SIGNOFF_OWN = check-slices check-slvt check-floorplan check-scan check-clocks netsim-scan netsim-reset

.PHONY: signoff signoff-own power-sources
signoff: final
	@failed=0; \
	$(MAKE) --no-print-directory signoff-own || failed=1; \
	signoff run $(FLOW_SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) | tee $(SIGNOFF_OUT).log; \
	test $${PIPESTATUS[0]} -eq 0 || failed=1; \
	exit $$failed

signoff-own:
	@mkdir -p build/signoff
	@failed=""; \
	for check in $(SIGNOFF_OWN); do \
		$(MAKE) --no-print-directory $$check CHECK_DB=$(SIGNOFF_FINAL_DB) NETLIST=$(FLOW_DIR)/final/$(FLOW_DESIGN).v \
			|| failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-own: failed:$$failed"; exit 1; fi; \
	echo "signoff-own: all passed"

# Feed points on the M9 supply pins for the drop analysis, written into the configuration.
power-sources:
	@CHECK_DB=$(SIGNOFF_FINAL_DB) POWER_SOURCES_OUT=signoff/power_sources.toml $(FLOW_OPENROAD) scripts/power_sources.tcl 2>&1 | grep -v '^\['; exit $${PIPESTATUS[0]}
