# TIMING CORRELATION
# One openroad session per mode and corner, with only that corner's Liberty loaded,
# at most four at a time on one thread each. CORRELATE_PARASITICS is global (needs the
# route stage's global.odb), placement or spef (SS.spef, TT.spef and FF.spef in
# CORRELATE_SPEF_DIR). CORRELATE_RC replaces the kit's setRC.tcl for the estimates. A
# corner written slow+fast loads both in one session, as the flow's stages do.
CORRELATE_DB ?= $(FLOW_DIR)/route/global.odb
CORRELATE_PARASITICS ?= global
CORRELATE_SPEF_DIR ?=
CORRELATE_RC ?=
CORRELATE_CHECKS ?= signoff
CORRELATE_MODES ?= func shift impl
CORRELATE_CORNERS ?= slow typical fast
CORRELATE_JOBS ?= 4
CORRELATE_NAME ?= $(basename $(notdir $(CORRELATE_DB)))-$(CORRELATE_PARASITICS)
CORRELATE_OUT ?= build/correlation/$(CORRELATE_NAME)

.PHONY: correlation correlation-table rc-fit

correlation:
	@test -f "$(CORRELATE_DB)" || { echo "correlate: no database $(CORRELATE_DB)"; exit 1; }
	@test "$(CORRELATE_JOBS)" -le 4 || { echo "correlate: at most 4 sessions at once"; exit 1; }
	@mkdir -p $(CORRELATE_OUT)
	@rm -f $(CORRELATE_OUT)/*.row $(CORRELATE_OUT)/table.txt
	@index=0; for mode in $(CORRELATE_MODES); do for corner in $(CORRELATE_CORNERS); do \
		index=$$((index + 1)); echo "$$index $$mode $$corner"; done; done | \
	xargs -P $(CORRELATE_JOBS) -L 1 sh -c '\
		label=$$(printf %02d $$0)-$$1-$$2; \
		FLOW_ROOT=$(CURDIR) CORRELATE_DB=$(CORRELATE_DB) CORRELATE_MODE=$$1 CORRELATE_CORNERS="$$(echo $$2 | tr + " ")" \
		CORRELATE_PARASITICS=$(CORRELATE_PARASITICS) CORRELATE_SPEF_DIR=$(CORRELATE_SPEF_DIR) \
		CORRELATE_RC=$(CORRELATE_RC) CORRELATE_CHECKS=$(CORRELATE_CHECKS) CORRELATE_THREADS=1 \
		CORRELATE_ROW=$(CORRELATE_OUT)/$$label.row \
		openroad -no_init -no_splash -threads 1 -exit scripts/correlate.tcl > $(CORRELATE_OUT)/$$label.log 2>&1 \
		|| { echo "correlate: $$label failed, see $(CORRELATE_OUT)/$$label.log"; exit 1; }'
	@$(MAKE) --no-print-directory correlation-table CORRELATE_OUT=$(CORRELATE_OUT)

# Every session must have left its row, or the table is not written.
correlation-table:
	@expected=$$(( $(words $(CORRELATE_MODES)) * $(words $(CORRELATE_CORNERS)) )); \
	found=$$(ls $(CORRELATE_OUT)/*.row 2>/dev/null | wc -l); \
	test $$found -eq $$expected || { echo "correlate: $$found of $$expected sessions left a row in $(CORRELATE_OUT)"; exit 1; }
	@{ printf 'database\tparasitics\tmode\tcorner\tsetup_ps\tsetup_tns_ps\thold_ps\thold_tns_ps\tslew_pins\n'; \
		cat $$(ls $(CORRELATE_OUT)/*.row | sort); } | column -t -s "$$(printf '\t')" | tee $(CORRELATE_OUT)/table.txt

# WIRE RC FIT
# Per-layer R and C of the routed database's nets against an extraction of it, written to
# flow/ldpc_dec/rc.tcl. With RC_FIT_GLOBAL_DB the lengths are those of its global routes,
# so the fit calibrates estimate_parasitics -global_routing itself.
RC_FIT_DB ?= $(FLOW_DIR)/route/$(FLOW_DESIGN).odb
RC_FIT_GLOBAL_DB ?=
RC_FIT_RC ?= flow/ldpc_dec/rc.tcl
RC_FIT_SPEF ?= $(FLOW_DIR)/final/extracted.spef
RC_FIT_RUN ?= $(notdir $(RC_FIT_DB))
RC_FIT_OUT ?= build/correlation/rc_fit

rc-fit:
	@mkdir -p $(RC_FIT_OUT)
	FLOW_ROOT=$(CURDIR) openroad -no_init -no_splash -threads 1 -python scripts/rc_fit.py --db $(RC_FIT_DB) --spef $(RC_FIT_SPEF) \
		--run "$(RC_FIT_RUN)" --kit-rc $(FLOW_HOME)/platforms/asap7/setRC.tcl --work $(RC_FIT_OUT) \
		$(if $(RC_FIT_GLOBAL_DB),--global-db $(RC_FIT_GLOBAL_DB)) --out $(RC_FIT_RC)
