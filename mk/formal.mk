# MUTANT PROOFS
# Each job compares the original and the mutated module (formal/mutants). reg_port and
# table_port prove the port contracts that m90 assumes.
FORMAL_TIMEOUT ?= 900
FORMAL_JOBS := m10:10 m20:20 m90:90 reg_port: table_port: m103:103 m108:108

.PHONY: mutant-proofs mutant-proofs-fault

mutant-proofs:
	@mkdir -p build/formal
	@failed=0; \
	for entry in $(FORMAL_JOBS); do \
	  formal/mutants/run.sh $${entry%%:*} $(FORMAL_TIMEOUT) $${entry#*:} || failed=1; \
	done; \
	if [ $$failed -ne 0 ]; then echo "mutant-proofs: not every job proved"; exit 1; fi; \
	echo "mutant-proofs: all proved"

# A slot counter that stops at 13 changes oct_start, so this job must fail with a counterexample.
mutant-proofs-fault:
	@mkdir -p build/formal
	@formal/mutants/run.sh fault $(FORMAL_TIMEOUT) fault; code=$$?; \
	if [ $$code -eq 2 ]; then echo "mutant-proofs-fault: caught"; else echo "mutant-proofs-fault: not caught"; exit 1; fi
