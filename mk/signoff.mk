# =============================================================================
# signoff.mk : full sign-off and the project's own checks
# =============================================================================

.PHONY: signoff signoff-run signoff-run-b own-checks four-state scan-flush clock-report utilization idle-power \
        idle-power-b

# The signed layout is the post-route ECO stage's variant of VARIANT, or
# its second round's where the base has one (mk/eco.mk), so every check
# below runs on it.
SIGNED         = $(VARIANT)_$(SIGNED_STAGE)
SIGNED_RESULTS = $(FLOW_BUILD)/results/sky130hd/echo_synth/$(SIGNED)
SIGNED_REPORTS = $(FLOW_BUILD)/reports/sky130hd/echo_synth/$(SIGNED)

FINAL_NETLIST = $(SIGNED_RESULTS)/6_final.v
OWN_CHECKS    = $(PROJECT_DIR)/build/own

# No control output unknown after reset, four-state, on the final netlist
four-state: signed
	python3 flow/scripts/four_state.py --netlist $(FINAL_NETLIST) --build $(OWN_CHECKS)/four_state

# Clock insertion delay and skew, in one session for each mode and corner,
# since a session with several corners mixes their latencies. The routed
# extraction serves every corner unless a corner is given its own.
CLOCK_DATABASE     ?= $(SIGNED_RESULTS)/6_final.odb
CLOCK_SPEF         ?= $(SIGNED_RESULTS)/6_final.spef
CLOCK_SPEF_slow    ?= $(CLOCK_SPEF)
CLOCK_SPEF_fast    ?= $(CLOCK_SPEF)
CLOCK_SPEF_typical ?= $(CLOCK_SPEF)

clock-report: signed
	mkdir -p $(SIGNED_REPORTS)/clock $(LOGS)
	spef_slow="$(CLOCK_SPEF_slow)"; spef_fast="$(CLOCK_SPEF_fast)"; spef_typical="$(CLOCK_SPEF_typical)"; \
	failed=""; \
	for mode in func shift; do \
	    for corner in slow fast typical; do \
	        spef=spef_$$corner; \
	        rm -f $(SIGNED_REPORTS)/clock/$$mode.$$corner.rpt; \
	        CLOCK_DATABASE=$(CLOCK_DATABASE) CLOCK_MODE=$$mode CLOCK_CORNER=$$corner \
	        CLOCK_SPEF=$${!spef} CLOCK_VIEWS=$(FLOW_BUILD)/views \
	        CLOCK_REPORT=$(SIGNED_REPORTS)/clock/$$mode.$$corner.rpt \
	        openroad -no_splash -exit -threads $(THREADS) flow/scripts/clock_report.tcl \
	            > $(LOGS)/clock.$$mode.$$corner.log 2>&1 || failed="$$failed $$mode.$$corner"; \
	        echo "$$mode.$$corner  $$(tail -n 1 $(SIGNED_REPORTS)/clock/$$mode.$$corner.rpt 2>/dev/null || echo 'no report')"; \
	    done; \
	done; \
	test -z "$$failed" || { echo "clock-report: failed at$$failed"; exit 1; }

# Utilization of the synthesized netlist and of the layout, both over the
# core area that the macros leave free
UTILIZATION_DB ?= $(SIGNED_RESULTS)/6_final.odb

utilization: signed
	$(OPENROAD_PYTHON) flow/scripts/density.py $(UTILIZATION_DB) \
	    --synthesized $(RESULTS)/1_synth.odb --floorplan $(RESULTS)/2_floorplan.odb \
	    --json $(SIGNED_REPORTS)/utilization.json | tee $(SIGNED_REPORTS)/utilization.rpt

# Scan shift through every chain, four-state, on the final netlist
SCAN_NETLIST ?= $(FINAL_NETLIST)

scan-flush: signed
	mkdir -p $(SIGNED_REPORTS)
	python3 flow/scripts/scan_flush.py $(SCAN_NETLIST) --work $(OWN_CHECKS)/scan_flush | tee $(SIGNED_REPORTS)/scan_flush.rpt

# Idle standard-cell power against full load, each over its own bench window
IDLE_POWER_DATABASE ?= $(SIGNED_RESULTS)/6_final.odb
IDLE_POWER_SPEF     ?= $(SIGNED_RESULTS)/6_final.spef

idle-power: signed
	mkdir -p $(SIGNED_REPORTS)
	python3 flow/scripts/idle_power.py --database $(IDLE_POWER_DATABASE) --spef $(IDLE_POWER_SPEF) \
	    --macro-liberty $(wildcard $(FLOW_BUILD)/views/*_slow.lib) \
	    --out $(OWN_CHECKS)/idle_power/$(SIGNED) --threads 4 | tee $(SIGNED_REPORTS)/idle_power.rpt

# Stepping B's idle power, on its own routed database and extraction
B_RESULTS = $(FLOW_BUILD)/results/sky130hd/echo_synth/b
B_REPORTS = $(FLOW_BUILD)/reports/sky130hd/echo_synth/b

idle-power-b: stepping-b
	mkdir -p $(B_REPORTS)
	python3 flow/scripts/idle_power.py --database $(B_RESULTS)/6_final.odb --spef $(B_RESULTS)/6_final.spef \
	    --macro-liberty $(wildcard $(FLOW_BUILD)/views/*_slow.lib) \
	    --out $(OWN_CHECKS)/idle_power/b --threads 4 | tee $(B_REPORTS)/idle_power.rpt

OWN_CHECK_TARGETS = four-state scan-flush clock-report utilization idle-power stepping-b-check idle-power-b

# The sign-off command first, then every own check, each run even when an
# earlier one failed; the target fails if any of them did.
signoff-run: signed
	signoff run signoff/echo_synth.toml -D variant=$(SIGNED) -j $(THREADS) --out $(SIGNOFF_OUT)/full

# Stepping B, built by its ECO on the signed base, against its own
# configuration
signoff-run-b: stepping-b
	signoff run signoff/echo_synth_b.toml -D base=$(VARIANT) -D signed=$(SIGNED) -j $(THREADS) \
	    --out $(SIGNOFF_OUT)/stepping_b

# A failing own check whose target stands in signoff/pending (dashes as
# underscores, as in clock_report) is a listed miss. A listed check that
# passes fails, so that its row is removed.
own-checks:
	@failed=""; \
	for target in $(OWN_CHECK_TARGETS); do \
	    key=$$(echo $$target | tr - _); \
	    listed=0; grep -q "^$$key[[:space:]]" signoff/pending 2>/dev/null && listed=1; \
	    if $(MAKE) --no-print-directory $$target; then \
	        if [ $$listed = 1 ]; then echo "own check $$target passes but stands in signoff/pending"; failed="$$failed $$target"; fi; \
	    elif [ $$listed = 1 ]; then \
	        echo "own check $$target: listed miss ($$key in signoff/pending)"; \
	    else \
	        failed="$$failed $$target"; \
	    fi; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi

# Both steppings: the base and its post-route ECO, then stepping B on it
signoff: signed stepping-b
	@status=0; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory signoff-run-b || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status
