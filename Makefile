# ==============================================================================
#  Makefile  Build, test and sign-off targets of stint_fde
# ==============================================================================

PYTHON         ?= python3
SIGNOFF_CONFIG := signoff/stint_fde.toml
SIGNOFF_CORES  ?= 8

include flow/flow.mk


.PHONY: all views vectors check-vectors model-test unit-test span-test bench coverage mutants \
        early ci signoff signoff-command signoff-checks clock-reports crossing-skew check-final gate-reset gate-scan \
        check-loop clean

all: place

# ------------------------------------------------------------------------------
#  Reference model and vectors
# ------------------------------------------------------------------------------

vectors:
	$(PYTHON) model/generate_vectors.py

check-vectors:
	$(PYTHON) model/generate_vectors.py --check
	$(PYTHON) scripts/gen_twiddle.py --check
	@mkdir -p build/check
	$(PYTHON) scripts/gen_reciprocal.py --output build/check/fde_reciprocal.sv
	cmp build/check/fde_reciprocal.sv rtl/fde_reciprocal.sv

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider model/test_model.py

performance:
	$(PYTHON) model/performance.py

# ------------------------------------------------------------------------------
#  RTL tests of the project's own
# ------------------------------------------------------------------------------

unit-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/unit

span-test:
	$(PYTHON) tests/span/run_span.py

schedule:
	$(PYTHON) scripts/schedule.py --excess-span 8
	$(PYTHON) scripts/schedule.py --excess-span 16
	$(PYTHON) scripts/schedule.py --excess-span 24

# ------------------------------------------------------------------------------
#  Sign-off command
# ------------------------------------------------------------------------------

# The sign-off configuration names the run-time SRAM view copies.
views: $(flow_views)

bench: views
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench -j $(SIGNOFF_CORES)

mutants: views
	signoff run $(SIGNOFF_CONFIG) --only mutants --out build/signoff/mutants -j $(SIGNOFF_CORES)

coverage: views
	signoff run $(SIGNOFF_CONFIG) --only coverage --out build/signoff/coverage -j $(SIGNOFF_CORES)

early: $(FLOW_BUILD)/detail_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/detail_place.odb --out build/signoff/early -j $(SIGNOFF_CORES)

# ------------------------------------------------------------------------------
#  Sign-off
# ------------------------------------------------------------------------------

# The command, then the project's own checks of what it does not measure:
# insertion delay and skew for each mode and corner, the skew across the
# divided-clock crossings, the floorplan and scan
# targets on the final layout, the regeneration loop, four-state simulations
# of reset and of the divided clock phase, and a shift through every scan
# chain. Run it with -k to see every miss.
CHECK_CORNERS  = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
CHECKS         = build/checks
clock_reports  = $(foreach mode,func scan,$(foreach corner,$(CHECK_CORNERS),$(CHECKS)/clock_$(mode)_$(corner).rpt))
crossing_reports = $(foreach mode,func scan,$(foreach corner,$(CHECK_CORNERS),$(CHECKS)/crossing_$(mode)_$(corner).rpt))

# The project's own checks run whatever the sign-off command's verdict, each
# of them whatever the others give (-k), and the target fails if either part
# failed.
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-command || status=1; \
	$(MAKE) -k --no-print-directory signoff-checks || status=1; \
	exit $$status

# A run after a change that moves the main figures writes them into
# runs/signoff.csv with SIGNOFF_FLAGS=--record; the record check of any other
# run compares them.
SIGNOFF_FLAGS ?=

signoff-command: gds
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/full

# Each own check is a prerequisite of its own, so that with -k every one runs
# whatever another gives.
gate_checks = gate-reset-synth gate-reset-final gate-scan-final gate-phase-synth gate-phase-final
.PHONY: $(gate_checks)
signoff-checks: clock-reports crossing-skew check-final check-loop $(gate_checks)

gate-reset-synth:
	$(MAKE) gate-reset GATE_NETLIST=$(FLOW_BUILD)/synth.v
gate-reset-final:
	$(MAKE) gate-reset GATE_NETLIST=$(FLOW_BUILD)/final.v
gate-scan-final:
	$(MAKE) gate-scan SCAN_NETLIST=$(FLOW_BUILD)/final.v
gate-phase-synth:
	$(MAKE) gate-phase PHASE_NETLIST=$(FLOW_BUILD)/synth.v
gate-phase-final:
	$(MAKE) gate-phase PHASE_NETLIST=$(FLOW_BUILD)/final.v

GATE_NETLIST  ?= $(FLOW_BUILD)/synth.v
SCAN_NETLIST  ?= $(FLOW_BUILD)/stitch.v
PHASE_NETLIST ?= $(FLOW_BUILD)/final.v

gate-reset: $(GATE_NETLIST)
	$(PYTHON) tests/gate/run_reset.py $(GATE_NETLIST) --build $(CHECKS)/reset

gate-scan: $(SCAN_NETLIST)
	$(PYTHON) tests/gate/run_scan.py $(SCAN_NETLIST) --build $(CHECKS)/scan

.PHONY: gate-phase
gate-phase: $(PHASE_NETLIST)
	$(PYTHON) tests/gate/run_phase.py $(PHASE_NETLIST) --build $(CHECKS)/phase_$(basename $(notdir $(PHASE_NETLIST))) --jobs 3

check-loop:
	$(PYTHON) scripts/check_loop.py --build $(CHECKS)/loop --jobs 4

clock-reports: $(clock_reports)

define clock_report
$(CHECKS)/clock_$(1)_$(2).rpt: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/handoff/stint_fde_$(2).spef scripts/clock_report.tcl scripts/pin_arrival.tcl constraints/$(1).sdc
	@mkdir -p $(CHECKS)
	CLOCK_DB=$(FLOW_BUILD)/final.odb CLOCK_MODE=$(1) CLOCK_CORNER=$(2) CLOCK_SPEF=$(FLOW_BUILD)/handoff/stint_fde_$(2).spef \
	    CLOCK_REPORT=$$@.new $(OPENROAD) -no_init -no_splash -threads $(NUM_CORES) -exit scripts/clock_report.tcl
	mv $$@.new $$@
endef
$(foreach mode,func scan,$(foreach corner,$(CHECK_CORNERS),$(eval $(call clock_report,$(mode),$(corner)))))

crossing-skew: $(CHECKS)/crossing_skew.rpt

# one corner a session, see scripts/crossing_skew.tcl
define crossing_report
$(CHECKS)/crossing_$(1)_$(2).rpt: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/handoff/stint_fde_$(2).spef scripts/crossing_skew.tcl scripts/pin_arrival.tcl constraints/$(1).sdc
	@mkdir -p $(CHECKS)
	CROSSING_DB=$(FLOW_BUILD)/final.odb CROSSING_MODE=$(1) CROSSING_CORNER=$(2) CROSSING_SPEF=$(FLOW_BUILD)/handoff/stint_fde_$(2).spef \
	    CROSSING_REPORT=$$@.new $(OPENROAD) -no_init -no_splash -threads $(NUM_CORES) -exit scripts/crossing_skew.tcl
	mv $$@.new $$@
endef
$(foreach mode,func scan,$(foreach corner,$(CHECK_CORNERS),$(eval $(call crossing_report,$(mode),$(corner)))))

$(CHECKS)/crossing_skew.rpt: $(crossing_reports)
	cat $^ > $@

$(FLOW_BUILD)/handoff/crossing_skew.rpt: $(CHECKS)/crossing_skew.rpt
	@mkdir -p $(@D)
	cp $< $@

handoff: $(FLOW_BUILD)/handoff/crossing_skew.rpt

check-final: $(FLOW_BUILD)/final.odb
	$(OPENROAD) -python -no_splash -exit scripts/check_floorplan.py $(FLOW_BUILD)/final.odb flow/settings.mk

# ------------------------------------------------------------------------------
#  Pictures
# ------------------------------------------------------------------------------

# Cells by unit with the data flow, and the clk_smp tree, from one database.
PICTURE_ODB ?= $(FLOW_BUILD)/clock_tree.odb
PICTURES    ?= runs

.PHONY: pictures
pictures: $(PICTURE_ODB)
	@mkdir -p $(PICTURES)
	$(OPENROAD) -python -no_splash -exit scripts/placement_units.py $(PICTURE_ODB) $(PICTURES)/placement_units.png
	$(OPENROAD) -python -no_splash -exit scripts/clock_tree_picture.py $(PICTURE_ODB) $(PICTURES)/clock_tree.png

# ------------------------------------------------------------------------------
#  Continuous integration
# ------------------------------------------------------------------------------

# CI places the block in a build of its own, with global placement not timing
# driven, and legalizes the stitched database without repair, because repair
# after such a placement runs for over half an hour. The early sign-off and the
# floorplan and scan check then judge that database, which gives no slack
# figure. The flow, the project's tests and the sign-off function checks run
# side by side on CI_CORES threads in all, each part with its log in
# $(CI_BUILD)/logs. The unit and span benches build on two threads.
CI_BUILD          ?= build/ci
CI_CORES          ?= 8
CI_FLOW_CORES     ?= 3
CI_FLOW            = $(CI_BUILD)/flow
ci_signoff_cores   = $(shell expr $(CI_CORES) - $(CI_FLOW_CORES) - 2)

.PHONY: ci-layout ci-tests ci-signoff

define ci_part
	@mkdir -p $(CI_BUILD)/logs
	@start=$$(date +%s); \
	if $(2) > $(CI_BUILD)/logs/$(1).log 2>&1; then \
	  echo "ci: $(1) passed in $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -n 30 $(CI_BUILD)/logs/$(1).log; \
	  echo "ci: $(1) FAILED after $$(( $$(date +%s) - start )) s, see $(CI_BUILD)/logs/$(1).log"; \
	  exit 1; \
	fi
endef

ci: views
	@test $(ci_signoff_cores) -ge 1 || { echo "CI_CORES must exceed CI_FLOW_CORES by 3 or more"; exit 1; }
	$(MAKE) --no-print-directory -j 3 ci-layout ci-tests ci-signoff

ci-layout:
	$(call ci_part,flow,$(MAKE) FLOW_BUILD=$(CI_FLOW) PLACE_TIMING_DRIVEN=0 NUM_CORES=$(CI_FLOW_CORES) $(CI_FLOW)/stitch.odb)
	$(call ci_part,legalize,FLOW_BUILD=$(CI_FLOW) FLOW_VIEWS=$(CI_FLOW)/views FLOW_INPUT=stitch FLOW_STAGE=legal \
	    $(OPENROAD) -no_init -no_splash -threads $(CI_FLOW_CORES) -exit flow/detail_place.tcl)
	$(call ci_part,early,signoff run $(SIGNOFF_CONFIG) --early $(CI_FLOW)/legal.odb --out $(CI_BUILD)/early -j $(CI_FLOW_CORES))
	$(call ci_part,floorplan,$(OPENROAD) -python -no_splash -exit scripts/check_floorplan.py $(CI_FLOW)/legal.odb flow/settings.mk)

ci-tests:
	$(call ci_part,check-vectors,$(MAKE) check-vectors)
	$(call ci_part,model-test,$(MAKE) model-test)
	$(call ci_part,schedule,$(MAKE) schedule)
	$(call ci_part,unit-test,$(MAKE) unit-test)
	$(call ci_part,span-test,$(MAKE) span-test)

ci-signoff:
	$(call ci_part,bench,$(MAKE) bench SIGNOFF_CORES=$(ci_signoff_cores))
	$(call ci_part,coverage,$(MAKE) coverage SIGNOFF_CORES=$(ci_signoff_cores))
	$(call ci_part,mutants,$(MAKE) mutants SIGNOFF_CORES=$(ci_signoff_cores))

clean: flow-clean
	rm -rf build/signoff build/span
