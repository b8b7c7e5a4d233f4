.PHONY: formal formal-bad formal-mutants

FORMAL_DIR ?= build/formal
FORMAL_TIMEOUT ?= 1500
FORMAL_OUT = $(abspath $(FORMAL_DIR))
PYTHON ?= python3

# proofs as config:task, each passing only with a complete proof
FORMAL_PROOFS = booth_row:proof booth_zero:yices booth_zero:z3 coef_enable:proof coef_enable:proof_z3 \
  read_enable:proof read_enable:proof_z3

# the same checks on mutants that outputs do show, each of which must end in a counterexample
FORMAL_BAD = booth_row:bad coef_enable:bad read_enable:bad

formal-mutants:
	mkdir -p $(FORMAL_OUT)
	$(PYTHON) tests/formal/mutants.py $(FORMAL_OUT)/mutants
	@for config in $(sort $(foreach run,$(FORMAL_PROOFS) $(FORMAL_BAD),$(firstword $(subst :, ,$(run))))); do \
	  sed -e 's|@ROOT@|$(CURDIR)|g' -e 's|@MUTANTS@|$(FORMAL_OUT)/mutants|g' tests/formal/$$config.sby \
	    > $(FORMAL_OUT)/$$config.sby || exit 1; \
	done

# sby returns 0 only for PASS, so a failed, unknown, timed-out or crashed proof fails the target
formal: formal-mutants
	@failed=""; \
	for run in $(FORMAL_PROOFS); do \
	  config=$${run%%:*}; task=$${run#*:}; \
	  start=$$(date +%s); \
	  ( cd $(FORMAL_OUT) && timeout $(FORMAL_TIMEOUT) sby -f $$config.sby $$task ) > $(FORMAL_OUT)/$${config}_$$task.log 2>&1; \
	  status=$$?; \
	  echo "$$run: exit $$status, $$(( $$(date +%s) - start )) s, $$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' $(FORMAL_OUT)/$${config}_$$task.log | tail -1)"; \
	  [ $$status -eq 0 ] || failed="$$failed $$run"; \
	done; \
	[ -z "$$failed" ] || { echo "FAIL: formal:$$failed"; exit 1; }; \
	echo "formal: every proof passed"

# a bad run passes only with a counterexample, sby's exit code 2
formal-bad: formal-mutants
	@failed=""; \
	for run in $(FORMAL_BAD); do \
	  config=$${run%%:*}; task=$${run#*:}; \
	  start=$$(date +%s); \
	  ( cd $(FORMAL_OUT) && timeout $(FORMAL_TIMEOUT) sby -f $$config.sby $$task ) > $(FORMAL_OUT)/$${config}_$$task.log 2>&1; \
	  status=$$?; \
	  echo "$$run: exit $$status, $$(( $$(date +%s) - start )) s, $$(grep -o 'failed assertion.*' $(FORMAL_OUT)/$${config}_$$task.log | head -1)"; \
	  [ $$status -eq 2 ] || failed="$$failed $$run"; \
	done; \
	[ -z "$$failed" ] || { echo "FAIL: formal-bad, no counterexample from:$$failed"; exit 1; }; \
	echo "formal-bad: every bad input gave a counterexample"
