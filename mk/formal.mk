# MUTANT PROOFS
# Each job compares the original and the mutated module (formal/mutants), named after the
# sign-off's draw number. reg_port and table_port prove the port contracts that m90 assumes,
# and msg_queue the queue contract that m104 assumes.
FORMAL_TIMEOUT ?= 900
FORMAL_JOBS := m10:10 m22:22 m90:90 reg_port: table_port: m103:103 msg_queue: m104:104

.PHONY: mutant-proofs mutant-proofs-fault mutant-proofs-fold-fault mutant-proofs-contract-fault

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

# An opt pass ahead of the pairing folds the start-state assumption to a constant, and run.sh
# must stop such a job. The copy of m22 here runs opt_clean before the pairing.
mutant-proofs-fold-fault:
	@mkdir -p build/formal/fold
	@sed -e 's#^\.\./\.\./#$(CURDIR)/#' -e 's#^miter#$(CURDIR)/formal/mutants/miter#' \
	  -e 's#/m22/#/fold/#' -e 's#^flatten$$#flatten\nopt_clean#' formal/mutants/m22.sby > build/formal/fold/fold.sby
	@grep -q "^opt_clean" build/formal/fold/fold.sby || { echo "mutant-proofs-fold-fault: damage not applied"; exit 1; }
	@SBY_FILE=$(CURDIR)/build/formal/fold/fold.sby formal/mutants/run.sh fold $(FORMAL_TIMEOUT) 22 \
	  | tee build/formal/fold/result.txt; \
	if grep -q "start-state assumption folded" build/formal/fold/result.txt; then \
	  echo "mutant-proofs-fold-fault: caught"; else echo "mutant-proofs-fold-fault: not caught"; exit 1; fi

# A queue contract that never counts a load of entry 3 is false, so its job must not prove.
mutant-proofs-contract-fault:
	@mkdir -p build/formal/contract
	@sed 's/else if (msg_load\[i\] && lanes_enable)/else if (msg_load[i] \&\& lanes_enable \&\& i != 3)/' \
	  formal/mutants/msg_queue.sv > build/formal/contract/msg_queue.sv
	@grep -q "i != 3" build/formal/contract/msg_queue.sv || { echo "mutant-proofs-contract-fault: damage not applied"; exit 1; }
	@sed -e 's#^\.\./\.\./#$(CURDIR)/#' -e 's#^msg_queue\.sv#$(CURDIR)/build/formal/contract/msg_queue.sv#' \
	  formal/mutants/msg_queue.sby > build/formal/contract/contract.sby
	@SBY_FILE=$(CURDIR)/build/formal/contract/contract.sby formal/mutants/run.sh contract $(FORMAL_TIMEOUT); \
	if [ $$? -ne 0 ]; then echo "mutant-proofs-contract-fault: caught"; \
	else echo "mutant-proofs-contract-fault: not caught"; exit 1; fi
