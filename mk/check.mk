# =============================================================================
# check.mk : the test command of continuous integration
# =============================================================================

.PHONY: check model-test function-checks early-check

SIGNOFF_OUT = build/signoff

# Model unit tests
model-test:
	python3 -m pytest -q tests/test_model.py

# Bench on the RTL, its coverage, and the mutants that it must catch
function-checks:
	signoff run signoff/echo_synth.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/function

# Constraints and taps of the placed database in every mode and corner
early-check: ci-flow
	signoff run signoff/echo_synth.toml --early $(RESULTS)/3_place.odb -j $(THREADS) --out $(SIGNOFF_OUT)/early

check: model-test function-checks proofs ci-flow early-check
