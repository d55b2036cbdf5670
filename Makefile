# ldpc_dec: RTL, bench, flow and sign-off
SHELL := /bin/bash
LANES ?= 24
THREADS ?= 8

.DEFAULT_GOAL := help

include $(sort $(wildcard mk/*.mk))

.PHONY: help lock ci-function ci

help:
	@echo "make ci        what CI runs: lock, design, bench and mutants, then the flow to global placement and its checks"
	@echo "make bench     the top-level testbench on RTL"
	@echo "make place     synthesis, floorplan and placement"
	@echo "make signoff   every level from a clean build to GDS, then signoff and the project's own checks"

# SIGN-OFF GROUPS THAT NEED ONLY SOURCES
lock:
	signoff lock

# Lock, design, bench and mutants on RTL, as CI runs them.
ci-function:
	signoff run signoff/ldpc_dec.toml --only lock,design,bench,mutants -j $(THREADS) --out build/signoff/ci-function

ci:
	bash .ci/run
