# =============================================================================
# check.mk : the test command of continuous integration
# =============================================================================

.PHONY: check model-test function-checks early-check reset-order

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

# One-domain resets against crossing paths skewed by whole cycles, on the
# RTL. The bench forces nets inside the design, which sign-off's benches
# cannot hold, since they also run on netlists and on mutated flat copies,
# so it runs here with the activity runs' clock gate and SRAM models.
RESET_ORDER_BUILD = build/reset_order
RESET_ORDER_RUNS  = ring core

reset-order:
	rm -rf $(RESET_ORDER_BUILD) && mkdir -p $(RESET_ORDER_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
	    -Wno-TIMESCALEMOD --x-initial unique --x-assign unique --build-jobs $(THREADS) \
	    --top-module reset_order_tb --Mdir $(RESET_ORDER_BUILD)/obj -o bench \
	    tb/idle_power_models.sv $(RTL_FILES) tb/reset_order_tb.sv > $(RESET_ORDER_BUILD)/build.log 2>&1 \
	    || { tail -n 20 $(RESET_ORDER_BUILD)/build.log; echo "reset-order: the bench does not build"; exit 1; }
	@for run in $(RESET_ORDER_RUNS); do \
	    log=$(RESET_ORDER_BUILD)/$$run.log; \
	    status=0; timeout 300 $(RESET_ORDER_BUILD)/obj/bench +reset=$$run > $$log 2>&1 || status=$$?; \
	    if [ $$status -ne 0 ] || grep -q 'BENCH FAIL' $$log || ! grep -qx 'BENCH PASS' $$log; then \
	        tail -n 20 $$log; echo "reset-order: run $$run failed"; exit 1; \
	    fi; \
	    echo "reset-order: run $$run passed"; \
	done

check: model-test function-checks reset-order proofs ci-flow early-check
