# =============================================================================
# eco.mk : repair after routing and the stepping B ECO
# =============================================================================

.PHONY: eco eco2 signed stepping-b stepping-b-check

# The detailed router's result depends on its thread count, so both ECOs run
# on a count of their own, whatever THREADS is: twelve, as the route stage
# of the recorded base ran (eight up to run base7c_eco).
ECO_THREADS = 12
ECO_ROUTE   = MIN_ROUTING_LAYER=met1 MAX_ROUTING_LAYER=met4 ECO_VIEWS=$(FLOW_BUILD)/views \
              ECO_THREADS=$(ECO_THREADS) openroad -no_splash -exit flow/scripts/eco_route.tcl

ECO_INPUTS        = flow/scripts/eco_route.tcl flow/scripts/clock_repair.tcl flow/scripts/layer_rc.tcl flow/scripts/route_layers.tcl flow/scripts/pre_global_route.tcl \
                    flow/scripts/tie_padding.tcl flow/sdc/echo_synth.sdc
STEPPING_B_INPUTS = $(ECO_INPUTS) eco/sample_bus.tcl eco/sample_bus_guides.tcl flow/sdc/echo_synth_b.sdc flow/pins/echo_synth_b.pins \
                    flow/scripts/pins.tcl

# A second round on the ECO stage's variant, with hand edits of its own
# (eco/edits/VARIANT.tcl), where the base has them
ECO2_EDITS       = $(wildcard eco/edits/$(VARIANT).tcl)
ECO_HASH        := $(call stage_hash,eco,,$(FINAL_HASH),$(ECO_INPUTS))
ECO2_HASH       := $(if $(ECO2_EDITS),$(call stage_hash,eco2,,$(ECO_HASH),$(ECO_INPUTS) $(ECO2_EDITS)),none)
# The signed stage: the second round where there is one
SIGNED_STAGE    := $(if $(ECO2_EDITS),eco2,eco)
SIGNED_HASH     := $(if $(ECO2_EDITS),$(ECO2_HASH),$(ECO_HASH))
STEPPING_B_HASH := $(call stage_hash,stepping_b,,$(SIGNED_HASH),$(STEPPING_B_INPUTS))

ifneq ($(filter failed,$(ECO_HASH) $(ECO2_HASH) $(STEPPING_B_HASH)),)
$(error an ECO input is missing; see the message above)
endif

# -----------------------------------------------------------------------------
# ECO stage
# -----------------------------------------------------------------------------

# eco_stage: flow variant written, SDC, edit script of the repair session,
# settings of the repair and guides sessions, each possibly empty, the routed database to start from,
# VARIANT's unless given, and the stage's hash. The routed database is
# extracted and timed in one session, repaired and routed globally in a
# second, given fresh guides for its changed nets from a global route of the
# whole design in a third, and routed in detail in a fourth, which is run
# again with more nets to reroute while it ends with status 3 (DRT-1231). The
# flow's own final report and GDS steps then finish the new variant, which
# also takes its base's synthesized netlist for sign-off, since an ECO that
# only repairs changes no logic.
# Extraction and routing never share a session (Run record: post-route ECO
# stage).
#
# Each phase leaves a marker phase.NAME.done in the variant's results when
# it ends, and the route phase writes a database after its first detailed
# route and after each antenna round (5_eco_route.N.odb). The stage starts
# again from the first phase without a marker, and the route phase from its
# newest database, as long as the folder's eco_stage.key (the variant built
# from and the stage's hash) is the stage's own; otherwise the folder is
# emptied. A phase that runs drops the markers of the phases after it. So a
# session that ends during the stage loses only the phase, or the detailed
# route, that it was in.
ECO_ATTEMPTS = 4
# eco_phase: variant, phase; skips a finished phase, and drops the markers
# of the phases after it ahead of a run. eco_phase_end closes it.
ECO_LATER_timing = repair guides route final after
ECO_LATER_repair = guides route final after
ECO_LATER_guides = route final after
ECO_LATER_route  = final after
ECO_LATER_final  = after
ECO_LATER_after  =
eco_phase = test -f $(FLOW_BUILD)/results/sky130hd/echo_synth/$(1)/phase.$(2).done || { \
	rm -f $(foreach later,$(ECO_LATER_$(2)),$(FLOW_BUILD)/results/sky130hd/echo_synth/$(1)/phase.$(later).done) && \
	echo "eco: $(1) phase $(2)" && 
eco_phase_end = touch $(FLOW_BUILD)/results/sky130hd/echo_synth/$(1)/phase.$(2).done; }

define eco_stage
	key="$(VARIANT) $(6)"; dir=$(FLOW_BUILD)/results/sky130hd/echo_synth/$(1); \
	if [ "$$(cat $$dir/eco_stage.key 2>/dev/null)" != "$$key" ]; then \
	    rm -rf $$dir $(FLOW_BUILD)/reports/sky130hd/echo_synth/$(1) && mkdir -p $$dir && echo "$$key" > $$dir/eco_stage.key; \
	else \
	    echo "eco: $(1) goes on from$$(cd $$dir && ls phase.*.done 5_eco_route.*.odb 2>/dev/null | tr '\n' ' ' | sed 's/^/ /')"; \
	fi
	mkdir -p $(FLOW_BUILD)/results/sky130hd/echo_synth/$(1) $(FLOW_BUILD)/reports/sky130hd/echo_synth/$(1) \
	    $(FLOW_BUILD)/logs/sky130hd/echo_synth/$(1)
	$(call eco_phase,$(1),timing) \
	ECO_PHASE=timing ECO_INPUT=$(or $(5),$(RESULTS)/6_final.odb) ECO_SDC=$(2) \
	    ECO_REPORTS=$(FLOW_BUILD)/reports/sky130hd/echo_synth/$(1)/eco_before \
	    $(ECO_ROUTE) > $(FLOW_BUILD)/logs/sky130hd/echo_synth/$(1)/eco_before.log 2>&1 && \
	$(call eco_phase_end,$(1),timing)
	$(call eco_phase,$(1),repair) \
	rm -f $(FLOW_BUILD)/results/sky130hd/echo_synth/$(1)/5_eco_route.* && \
	$(4) ECO_PHASE=repair ECO_INPUT=$(or $(5),$(RESULTS)/6_final.odb) ECO_SDC=$(2) ECO_EDIT_TCL=$(3) \
	    ECO_OUTPUT=$(FLOW_BUILD)/results/sky130hd/echo_synth/$(1)/5_eco_repair.odb \
	    ECO_SPEF_slow=$(FLOW_BUILD)/reports/sky130hd/echo_synth/$(1)/eco_before/6_final.slow.spef \
	    ECO_SPEF_fast=$(FLOW_BUILD)/reports/sky130hd/echo_synth/$(1)/eco_before/6_final.fast.spef \
	    ECO_REPORTS=$(FLOW_BUILD)/reports/sky130hd/echo_synth/$(1)/eco_repair \
	    $(ECO_ROUTE) > $(FLOW_BUILD)/logs/sky130hd/echo_synth/$(1)/eco_repair.log 2>&1 && \
	$(call eco_phase_end,$(1),repair)
	$(call eco_phase,$(1),guides) \
	$(4) ECO_PHASE=guides ECO_SDC=$(2) \
	    ECO_INPUT=$(FLOW_BUILD)/results/sky130hd/echo_synth/$(1)/5_eco_repair.odb \
	    ECO_GUIDES=$(FLOW_BUILD)/results/sky130hd/echo_synth/$(1)/eco.guide \
	    ECO_REPORTS=$(FLOW_BUILD)/reports/sky130hd/echo_synth/$(1)/eco_guides \
	    $(ECO_ROUTE) > $(FLOW_BUILD)/logs/sky130hd/echo_synth/$(1)/eco_guides.log 2>&1 && \
	$(call eco_phase_end,$(1),guides)
	$(call eco_phase,$(1),route) \
	dir=$(FLOW_BUILD)/results/sky130hd/echo_synth/$(1); reports=$(FLOW_BUILD)/reports/sky130hd/echo_synth/$(1)/eco_route; \
	logs=$(FLOW_BUILD)/logs/sky130hd/echo_synth/$(1); mkdir -p $$reports; \
	for attempt in $$(seq $(ECO_ATTEMPTS)); do \
	    status=0; \
	    round=$$(ls $$dir | sed -n 's/^5_eco_route\.\([0-9]*\)\.odb$$/\1/p' | sort -n | tail -n 1); \
	    input=$$dir/5_eco_repair.odb; reroute=$$reports/reroute_nets.txt; \
	    if [ -n "$$round" ]; then input=$$dir/5_eco_route.$$round.odb; reroute=$$reports/reroute_nets.$$round.txt; fi; \
	    log=$$logs/eco_route.$$(( $$(ls $$logs | sed -n '/^eco_route\.[0-9]*\.log$$/p' | wc -l) + 1 )).log; \
	    echo "eco: $(1) route from $$(basename $$input), log $$(basename $$log)"; \
	    ECO_PHASE=route ECO_SDC=$(2) \
	        ECO_GUIDES=$$dir/eco.guide ECO_INPUT=$$input ECO_RESUME_ROUND=$$round \
	        ECO_CHECKPOINT=$$dir/5_eco_route ECO_OUTPUT=$$dir/6_1_fill.odb \
	        ECO_REROUTE=$$reroute ECO_REPORTS=$$reports \
	        $(ECO_ROUTE) > $$log 2>&1 || status=$$?; \
	    test $$status -eq 3 || break; \
	done; \
	test $$status -eq 0 && \
	$(call eco_phase_end,$(1),route)
	$(call eco_phase,$(1),final) \
	cp $(FLOW_BUILD)/results/sky130hd/echo_synth/$(1)/5_eco_repair.sdc $(FLOW_BUILD)/results/sky130hd/echo_synth/$(1)/6_1_fill.sdc && \
	cp $(RESULTS)/1_2_yosys.v $(FLOW_BUILD)/results/sky130hd/echo_synth/$(1)/1_2_yosys.v && \
	$(ORFS) FLOW_VARIANT=$(1) do-6_report do-gds && \
	$(call eco_phase_end,$(1),final)
	$(call eco_phase,$(1),after) \
	ECO_PHASE=timing ECO_INPUT=$(FLOW_BUILD)/results/sky130hd/echo_synth/$(1)/6_final.odb ECO_SDC=$(2) \
	    ECO_REPORTS=$(FLOW_BUILD)/reports/sky130hd/echo_synth/$(1)/eco_after \
	    $(ECO_ROUTE) > $(FLOW_BUILD)/logs/sky130hd/echo_synth/$(1)/eco_after.log 2>&1 && \
	$(call eco_phase_end,$(1),after)
	cat $(FLOW_BUILD)/reports/sky130hd/echo_synth/$(1)/eco_before/timing.rpt \
	    $(FLOW_BUILD)/reports/sky130hd/echo_synth/$(1)/eco_repair/changes.rpt \
	    $(FLOW_BUILD)/reports/sky130hd/echo_synth/$(1)/eco_after/timing.rpt
endef

# The repair after detailed routing, on extracted parasitics, written as
# the flow variant VARIANT_eco
eco: $(STAMPS)/eco.$(ECO_HASH)

$(STAMPS)/eco.$(ECO_HASH): | $(STAMPS)/final.$(FINAL_HASH)
	rm -f $(STAMPS)/eco.*
	$(call eco_stage,$(VARIANT)_eco,flow/sdc/echo_synth.sdc,,,,$(ECO_HASH))
	touch $@

# The second round: the edits of eco/edits/VARIANT.tcl on the ECO stage's
# variant, with ECO_REPAIR=edit (no repair_design and no SRAM output
# buffer, timing repair only where slack falls under its margins), written
# as the flow variant VARIANT_eco2. The edits name the cells and nets that
# the first round left over a limit (Run record: closure of the routed
# base, section 23).
eco2: $(STAMPS)/eco2.$(ECO2_HASH)

$(STAMPS)/eco2.$(ECO2_HASH): | $(STAMPS)/eco.$(ECO_HASH)
	@test -n "$(ECO2_EDITS)" || { echo "eco2: no eco/edits/$(VARIANT).tcl"; exit 1; }
	rm -f $(STAMPS)/eco2.*
	$(call eco_stage,$(VARIANT)_eco2,flow/sdc/echo_synth.sdc,$(PROJECT_DIR)/$(ECO2_EDITS),ECO_REPAIR=edit,$(FLOW_BUILD)/results/sky130hd/echo_synth/$(VARIANT)_eco/6_final.odb,$(ECO2_HASH))
	touch $@

# The signed layout's stage
signed: $(SIGNED_STAGE)

# -----------------------------------------------------------------------------
# Stepping B
# -----------------------------------------------------------------------------

# The sample bus moved to the north edge on the signed database of VARIANT
# (the post-route ECO stage's variant), written as the flow variant b, with
# the pins of flow/pins/echo_synth_b.pins
STEPPING_B_START = $(SIGNED_RESULTS)/6_final.odb
STEPPING_B_FINAL = $(FLOW_BUILD)/results/sky130hd/echo_synth/b/6_final.odb

stepping-b: $(STAMPS)/stepping_b.$(STEPPING_B_HASH)

$(STAMPS)/stepping_b.$(STEPPING_B_HASH): | $(STAMPS)/$(SIGNED_STAGE).$(SIGNED_HASH)
	rm -f $(STAMPS)/stepping_b.*
	$(call eco_stage,b,flow/sdc/echo_synth_b.sdc,$(PROJECT_DIR)/eco/sample_bus.tcl,ECO_GUIDES_TCL=$(PROJECT_DIR)/eco/sample_bus_guides.tcl,$(STEPPING_B_START),$(STEPPING_B_HASH))
	$(OPENROAD_PYTHON) eco/check_places.py $(STEPPING_B_START) $(STEPPING_B_FINAL)
	touch $@

# Flops, clock cells, macros and the other pins in their signed places, and
# the sample bus through the north corridor
stepping-b-check: stepping-b
	$(OPENROAD_PYTHON) eco/check_places.py $(STEPPING_B_START) $(STEPPING_B_FINAL)
