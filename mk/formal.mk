# MUTANT PROOFS
# Each job compares the original and the mutated module (formal/mutants), named after the
# sign-off's draw number. reg_port and table_port prove the port contracts that m90 assumes,
# msg_queue the queue contract that m104 assumes, and m103_decoder, m103_status and
# m103_frontend the three contracts that m103 assumes. A contract that no job proves in full is
# listed in FORMAL_OPEN, and the target fails while the list is not empty.
FORMAL_TIMEOUT ?= 900
FORMAL_OPEN :=
FORMAL_JOBS := m10:10 m22:22 m90:90 reg_port: table_port: m103:103 m103_decoder: m103_status: m103_frontend: msg_queue: m104:104

.PHONY: mutant-proofs mutant-proofs-fault mutant-proofs-fold-fault mutant-proofs-contract-fault \
        mutant-proofs-m103-fault mutant-proofs-m103-decoder-fault mutant-proofs-m103-status-fault \
        mutant-proofs-m103-frontend-fault

mutant-proofs:
	@mkdir -p build/formal
	@failed=0; \
	for entry in $(FORMAL_JOBS); do \
	  formal/mutants/run.sh $${entry%%:*} $(FORMAL_TIMEOUT) $${entry#*:} || failed=1; \
	done; \
	if [ $$failed -ne 0 ]; then echo "mutant-proofs: not every job proved"; exit 1; fi; \
	if [ -n "$(FORMAL_OPEN)" ]; then echo "mutant-proofs: every job proved, assumed without proof: $(FORMAL_OPEN)"; exit 1; fi; \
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

# A decoder that may read the degree-one store in any phase loses its read to the mutant's extra
# load reads, so the m103 job must fail once both read rules are dropped. Only the base case is
# run, since the induction step would fail on the damaged invariants as well.
mutant-proofs-m103-fault:
	@mkdir -p build/formal/m103_fault
	@grep -v "assume (!idle" formal/mutants/m103_miter.sv > build/formal/m103_fault/m103_miter.sv
	@! grep -q "assume (!idle" build/formal/m103_fault/m103_miter.sv || { echo "mutant-proofs-m103-fault: damage not applied"; exit 1; }
	@sed -e 's#^\.\./\.\./#$(CURDIR)/#' -e 's#/m103/#/m103_fault/#' \
	  -e 's#^m103_miter\.sv#$(CURDIR)/build/formal/m103_fault/m103_miter.sv#' \
	  -e 's#^m103_#$(CURDIR)/formal/mutants/m103_#' -e 's#^mode prove#mode bmc#' \
	  formal/mutants/m103.sby > build/formal/m103_fault/m103_fault.sby
	@SBY_FILE=$(CURDIR)/build/formal/m103_fault/m103_fault.sby DIFFER_FILE=m103.differ \
	  formal/mutants/run.sh m103_fault $(FORMAL_TIMEOUT) 103 | tee build/formal/m103_fault/result.txt
	@if grep -q "failed with a counterexample" build/formal/m103_fault/result.txt; then \
	  echo "mutant-proofs-m103-fault: caught"; else echo "mutant-proofs-m103-fault: not caught"; exit 1; fi

# A run monitor that misses the first degree-one read of a run is false, so the m103_decoder
# job must fail with a counterexample within eight steps.
mutant-proofs-m103-decoder-fault:
	@mkdir -p build/formal/m103_decoder_fault
	@sed 's/read_1 <= read_1 || d1_read;/read_1 <= read_1 || (d1_read \&\& read_1);/' \
	  formal/mutants/m103_decoder.sv > build/formal/m103_decoder_fault/m103_decoder.sv
	@grep -q "d1_read && read_1" build/formal/m103_decoder_fault/m103_decoder.sv || { echo "mutant-proofs-m103-decoder-fault: damage not applied"; exit 1; }
	@sed -e 's#^\.\./\.\./#$(CURDIR)/#' \
	  -e 's#^m103_decoder\.sv#$(CURDIR)/build/formal/m103_decoder_fault/m103_decoder.sv#' \
	  -e 's#^mode prove#mode bmc#' -e 's#^depth 3#depth 8#' \
	  formal/mutants/m103_decoder.sby > build/formal/m103_decoder_fault/m103_decoder_fault.sby
	@SBY_FILE=$(CURDIR)/build/formal/m103_decoder_fault/m103_decoder_fault.sby \
	  formal/mutants/run.sh m103_decoder_fault $(FORMAL_TIMEOUT) | tee build/formal/m103_decoder_fault/result.txt
	@if grep -q "failed with a counterexample" build/formal/m103_decoder_fault/result.txt; then \
	  echo "mutant-proofs-m103-decoder-fault: caught"; else echo "mutant-proofs-m103-decoder-fault: not caught"; exit 1; fi

# Without the rule that decode_start comes only in the load phase, a run can start outside the
# decode phase, so the m103_status job must fail with a counterexample.
mutant-proofs-m103-status-fault:
	@mkdir -p build/formal/m103_status_fault
	@grep -v "if (decode_start) assume (phase_load);" formal/mutants/m103_status.sv \
	  > build/formal/m103_status_fault/m103_status.sv
	@! grep -q "assume (phase_load)" build/formal/m103_status_fault/m103_status.sv || { echo "mutant-proofs-m103-status-fault: damage not applied"; exit 1; }
	@sed -e 's#^\.\./\.\./#$(CURDIR)/#' \
	  -e 's#^m103_status\.sv#$(CURDIR)/build/formal/m103_status_fault/m103_status.sv#' \
	  formal/mutants/m103_status.sby > build/formal/m103_status_fault/m103_status_fault.sby
	@SBY_FILE=$(CURDIR)/build/formal/m103_status_fault/m103_status_fault.sby \
	  formal/mutants/run.sh m103_status_fault $(FORMAL_TIMEOUT) | tee build/formal/m103_status_fault/result.txt
	@if grep -q "failed with a counterexample" build/formal/m103_status_fault/result.txt; then \
	  echo "mutant-proofs-m103-status-fault: caught"; else echo "mutant-proofs-m103-status-fault: not caught"; exit 1; fi

# A contract that keeps LLRs out of the first 29 cycles of the load phase is false, because the
# first LLR of a frame can reach fe_pack in the 29th, so the m103_frontend job must fail on the
# contract assertion. The invariant that holds the pipeline empty early in the load phase goes
# with the damage. The counterexample is some 260 steps deep, so only the base case is run, and
# with abc bmc3, which is much faster than smtbmc at that depth.
mutant-proofs-m103-frontend-fault:
	@mkdir -p build/formal/m103_frontend_fault
	@sed -e 's/logic \[3:0\] load_age;/logic [5:0] load_age;/' \
	  -e "/load_age/s/4'd8/6'd29/g" -e "/load_age/s/4'd\([01]\)/6'd\1/g" \
	  -e "/if (load_age < 6'd29)/,/slot < load_age));/d" \
	  formal/mutants/m103_frontend.sv > build/formal/m103_frontend_fault/m103_frontend.sv
	@grep -q "load_age == 6'd29 && !push_q" build/formal/m103_frontend_fault/m103_frontend.sv \
	  && ! grep -q "load_age < " build/formal/m103_frontend_fault/m103_frontend.sv \
	  || { echo "mutant-proofs-m103-frontend-fault: damage not applied"; exit 1; }
	@sed -e 's#^\.\./\.\./#$(CURDIR)/#' \
	  -e 's#^m103_frontend\.sv#$(CURDIR)/build/formal/m103_frontend_fault/m103_frontend.sv#' \
	  -e 's#^mode prove#mode bmc#' -e 's#^depth 3#depth 270#' -e 's#^smtbmc yices#abc bmc3#' \
	  formal/mutants/m103_frontend.sby > build/formal/m103_frontend_fault/m103_frontend_fault.sby
	@SBY_FILE=$(CURDIR)/build/formal/m103_frontend_fault/m103_frontend_fault.sby \
	  formal/mutants/run.sh m103_frontend_fault $(FORMAL_TIMEOUT) | tee build/formal/m103_frontend_fault/result.txt
	@line=$$(grep -n "load_age == 6'd29 && !push_q" build/formal/m103_frontend_fault/m103_frontend.sv | cut -d: -f1); \
	if grep -q "failed with a counterexample.*m103_frontend\.sv:$$line\." build/formal/m103_frontend_fault/result.txt; then \
	  echo "mutant-proofs-m103-frontend-fault: caught"; else echo "mutant-proofs-m103-frontend-fault: not caught"; exit 1; fi
