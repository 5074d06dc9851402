# -----------------------------------------------------------------------------
# Makefile
# Model, testbench, flow and sign-off targets
# -----------------------------------------------------------------------------

PYTHON      ?= python3
SIGNOFF     ?= signoff
OPENROAD    ?= openroad
THREADS     ?= 2

CONFIG      := signoff/maracayo_ckc.toml
SIGNOFF_OUT := build/signoff

include flow/flow.mk

PLACED_DB   ?= $(FLOW_RESULTS)/3_3_place_gp.odb

# Mutants join CI (CI_MUTANTS=1) once every testbench run passes on the RTL
# as Yosys reads it, which the mutants check needs.
CI_MUTANTS  ?= 1

# Scan chains are stitched after detailed placement, so the globally placed
# database that CI checks has none, and the chains item stays open there under
# its pending row. CHAINS=0 leaves the item out.
CHAINS      ?= 1

# Cells float over the macro halos until they are legalized.
LEGALIZED   ?= 0

.PHONY: model-test model cases bench mutants lanes5 xcheck xcheck-fails early \
        floorplan-check floorplan-check-fails synth floorplan place route \
        final ci signoff signoff-run floorplan-check-final scan-shift slvt picture

# =============================================================================
# Model
# =============================================================================

# A discovery that finds no test passes in unittest, so the count is checked.
model-test:
	@mkdir -p build
	$(PYTHON) -m unittest discover -s model/tests -t . > build/model_test.log 2>&1; \
	  status=$$?; cat build/model_test.log; \
	  test $$status -eq 0 && grep -q "^Ran [1-9]" build/model_test.log

# Murphi models take minutes each, so they stay out of CI.
model:
	$(PYTHON) model/murphi/run.py

cases:
	$(PYTHON) model/gen_cases.py

# =============================================================================
# Testbench
# =============================================================================

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench -j $(THREADS) --out $(SIGNOFF_OUT)/bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants -j $(THREADS) --out $(SIGNOFF_OUT)/mutants

lanes5:
	$(PYTHON) scripts/bench_lanes5.py --config $(CONFIG) --work build/lanes5 --threads $(THREADS)

xcheck:
	$(PYTHON) scripts/xcheck.py --work build/xcheck

# The check must see an unknown cr_valid when its flop loses the reset.
xcheck-fails:
	$(PYTHON) scripts/xcheck.py --work build/xcheck_fails \
	  --patch tests/cases/xcheck_cr_valid_no_reset.patch --expect-fail

# =============================================================================
# Physical flow
# =============================================================================

synth: flow-synth

floorplan: flow-floorplan

place: flow-place

route: flow-route

final: flow-all

# =============================================================================
# Placed-design checks
# =============================================================================

early:
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_DB) -j $(THREADS) --out $(SIGNOFF_OUT)/early

floorplan-check:
	$(OPENROAD) -python -exit -no_splash scripts/check_floorplan.py \
	  --db $(PLACED_DB) --config flow/config.mk --chains $(CHAINS) --legalized $(LEGALIZED)

# The check must reject a pin on the north edge.
floorplan-check-fails:
	@mkdir -p build
	@if $(OPENROAD) -python -exit -no_splash scripts/check_floorplan.py \
	    --def tests/cases/floorplan_north_pin.def --config flow/config.mk --chains 0 --pending /dev/null \
	    > build/floorplan_north_pin.log 2>&1; then \
	  cat build/floorplan_north_pin.log; \
	  echo "floorplan-check-fails: the check passed a pin on the north edge"; exit 1; \
	fi
	@cat build/floorplan_north_pin.log
	@grep -q "FAIL pins: rd_data\[0\] is on the north edge" build/floorplan_north_pin.log || \
	  { echo "floorplan-check-fails: the check failed for another reason"; exit 1; }

# =============================================================================
# Step lists
# =============================================================================

# Runs every step of $(1) even after a failure, prints "$(2)-step NAME passed"
# or "failed" for each and fails at the end if any step failed.
define run-steps
	@mkdir -p build; passed=0; failed=0; \
	for step in $(1); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); result=passed; \
	  else \
	    failed=$$((failed + 1)); result=failed; \
	  fi; \
	  echo "$(2)-step $$step $$result $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "$(2): $$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

# =============================================================================
# CI
# =============================================================================

# Expected times on two threads: model-test under a minute, bench
# and lanes5 2 minutes each, flow-place-gp 18 to 25 minutes from a clean build
# (synthesis 5, floorplan 2, global placement 11 to 16), early 5 minutes,
# xcheck and xcheck-fails under a minute together, the floorplan checks
# seconds. That is about 35 minutes cold. Flow stages are kept while their
# inputs are unchanged, which brings a landing that touches no RTL or flow
# file near 15.
CI_STEPS = model-test bench $(if $(filter 1,$(CI_MUTANTS)),mutants) lanes5 \
           xcheck xcheck-fails flow-place-gp early floorplan-check floorplan-check-fails

ci:
	$(call run-steps,$(CI_STEPS),ci)

# =============================================================================
# Sign-off
# =============================================================================

# Full rebuild from the RTL and the whole sign-off run, which take hours.
SIGNOFF_STEPS = flow-all signoff-run floorplan-check-final lanes5 xcheck xcheck-fails \
                scan-shift slvt

signoff:
	rm -rf $(FLOW_WORK)
	$(call run-steps,$(SIGNOFF_STEPS),signoff)

signoff-run:
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) --out $(SIGNOFF_OUT)/maracayo_ckc

floorplan-check-final:
	$(MAKE) --no-print-directory floorplan-check PLACED_DB=$(FLOW_RESULTS)/6_final.odb LEGALIZED=1 CHAINS=1

SCAN_NETLIST ?= $(FLOW_RESULTS)/6_final.v
SCAN_CHAINS  ?= $(FLOW_RESULTS)/scan_chains.txt

# Icarus takes about 15 minutes on one thread for the stitched netlist of
# 13,000 flops, because every shift cycle toggles the whole design.
scan-shift:
	$(PYTHON) scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --work build/scan_shift

SLVT_DB      ?= $(FLOW_RESULTS)/6_final.odb

slvt:
	$(OPENROAD) -python -exit -no_splash scripts/slvt_share.py --db $(SLVT_DB)

# =============================================================================
# Layout picture
# =============================================================================

PICTURE_DB    ?= $(FLOW_RESULTS)/3_place.odb
PICTURE       ?= runs/pictures/placed.png
PYTHON_EXE    ?= python3

picture:
	@mkdir -p build $(dir $(PICTURE))
	$(OPENROAD) -python -exit -no_splash flow/scripts/layout_boxes.py \
	  $(PICTURE_DB) build/layout_boxes.txt $(FLOW_RESULTS)/slice_sites.txt
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/scripts/layout_picture.py \
	  build/layout_boxes.txt $(PICTURE) 800
