# ==============================================================================
#  Makefile  Build, test and sign-off targets of stint_fde
# ==============================================================================

PYTHON         ?= python3
SIGNOFF_CONFIG := signoff/stint_fde.toml
SIGNOFF_CORES  ?= 8

include flow/flow.mk


.PHONY: all views vectors check-vectors model-test unit-test span-test bench mutants \
        early ci signoff clean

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

early: $(FLOW_BUILD)/detail_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/detail_place.odb --out build/signoff/early -j $(SIGNOFF_CORES)

signoff: place
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES)

# ------------------------------------------------------------------------------
#  Continuous integration
# ------------------------------------------------------------------------------

ci: check-vectors model-test unit-test span-test schedule bench mutants place early check-floorplan

clean: flow-clean
	rm -rf build/signoff build/span
