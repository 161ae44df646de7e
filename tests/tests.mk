.PHONY: mutant-tests proofs proofs-selftest

# MUTANT TESTS
# Each patch mutates a copy of the patched RTL the way a surviving or undrawn
# mutant does. Both tests must pass on the patched RTL, and each must fail on
# its own mutated copy.
MUTANT_TESTS := $(BUILD)/mutant_tests

$(MUTANT_TESTS)/%/rtl: tests/mutants/%.patch $(ECO)/design.json FORCE
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(ECO)/rtl $@
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(@D) < $<

mutant-tests: $(MUTANT_TESTS)/scrub_slot_reset/rtl $(MUTANT_TESTS)/pass_gate_reset/rtl
	tests/mutants/run.sh $(ECO)/rtl $(MUTANT_TESTS)/rtl scrub_phase gate_reset
	! tests/mutants/run.sh $(MUTANT_TESTS)/scrub_slot_reset/rtl $(MUTANT_TESTS)/scrub_slot_reset scrub_phase
	grep -q '^TEST FAIL scrub_phase:' $(MUTANT_TESTS)/scrub_slot_reset/scrub_phase.log
	! tests/mutants/run.sh $(MUTANT_TESTS)/pass_gate_reset/rtl $(MUTANT_TESTS)/pass_gate_reset gate_reset
	grep -q '^TEST FAIL gate_reset:' $(MUTANT_TESTS)/pass_gate_reset/gate_reset.log
	@echo "MUTANT TESTS PASS: both tests pass on the patched RTL and fail on their mutants"

# PROOFS
# Every harness must end with PASS. The proofs run outside CI, since they take
# several minutes. They read the patched RTL, from copies of the harnesses.
PROOFS := $(BUILD)/proofs
PROOF_HARNESSES := $(ECO)/proofs

proofs: $(ECO)/design.json
	rm -rf $(PROOF_HARNESSES)
	mkdir -p $(PROOF_HARNESSES)
	cp tests/proofs/*.sby tests/proofs/*.sv tests/proofs/*.v $(PROOF_HARNESSES)/
	sed -i 's|^\.\./\.\./rtl/|$(abspath $(ECO))/rtl/|' $(PROOF_HARNESSES)/*.sby
	! grep -n 'rtl/' $(PROOF_HARNESSES)/*.sby | grep -v '$(abspath $(ECO))/rtl/'
	tests/proofs/check.sh $(PROOFS) $(PROOF_HARNESSES)/*.sby

# The check must fail on a proof with a counterexample and on a time-out.
proofs-selftest:
	@mkdir -p $(PROOFS)_selftest
	! tests/proofs/check.sh $(PROOFS)_selftest tests/proofs/selftest/phase_error_stuck.sby > $(PROOFS)_selftest/wrong.txt
	grep '^PROOF FAIL phase_error_stuck: status FAIL' $(PROOFS)_selftest/wrong.txt
	! PROOF_TIMEOUT=5 tests/proofs/check.sh $(PROOFS)_selftest tests/proofs/dropped_roads_reset.sby > $(PROOFS)_selftest/slow.txt
	grep '^PROOF FAIL dropped_roads_reset: stopped after the 5 s time-out' $(PROOFS)_selftest/slow.txt
	grep '^PROOF FAIL dropped_roads_reset: status missing' $(PROOFS)_selftest/slow.txt
	@echo "PROOFS SELFTEST PASS"
