# ldpc_dec: RTL, bench, flow and sign-off
SHELL := /bin/bash
LANES ?= 24
THREADS ?= 8

.DEFAULT_GOAL := help

include $(sort $(wildcard mk/*.mk))

.PHONY: help lock ci-function ci

help:
	@echo "make ci        what CI runs: lock, design, bench, coverage and mutants, then the flow to global placement and its checks"
	@echo "make signoff   the flow to GDS, every sign-off check, and the project's own scripts on the final design"
	@echo "make cts route eco final   the stages after placement; make handoff writes the hand-off views"
	@echo "make bench     the top-level testbench on RTL"
	@echo "make place     synthesis, floorplan and placement"
	@echo "make ci-place  the flow to placement as CI runs it, the project's checks and signoff --early"
	@echo "make flow-checks check-faults   the project's placed-design checks, and each on a damaged copy"
	@echo "make place-congestion flow-pictures   global route of the placed design, layout pictures"
	@echo "make model-test cases cycles   model unit tests, case generator check, cycle model"

# SIGN-OFF GROUPS THAT NEED ONLY SOURCES
lock:
	signoff lock

# Lock, design, bench, coverage and mutants on RTL, as CI runs them.
ci-function:
	signoff run signoff/ldpc_dec.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/ci-function

ci:
	bash .ci/run
