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
include flow/handoff.mk

# CI checks the floorplan, which holds the pins, macros, grid, taps and the
# slice sites; every later stage is checked by make signoff.
PLACED_DB   ?= $(FLOW_RESULTS)/2_floorplan.odb

# Mutants join CI (CI_MUTANTS=1) once every testbench run passes on the RTL
# as Yosys reads it, which the mutants check needs.
CI_MUTANTS  ?= 1

# Scan chains are stitched after detailed placement, so the floorplan that CI
# checks has none and the chains item is skipped there (CHAINS=0). The checks
# of make signoff follow the chains on the stitched and final databases.
CHAINS      ?= 0

# Cells float over the macro halos until they are legalized.
LEGALIZED   ?= 0

.PHONY: model-test model cases bench mutants lanes5 xcheck xcheck-fails starvation-release \
        starvation-release-fails early \
        floorplan-check floorplan-check-fails floorplan-check-chains floorplan-check-chains-fails coverage synth floorplan place route \
        final ci signoff signoff-run floorplan-check-final scan-shift scan-shift-fails slvt slvt-fails slices slices-fails picture unit-picture route-picture \
        handoff handoff-fails handoff-compare handoff-compare-fails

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

# Line and branch coverage of all testbench runs together (at least 90% each)
coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage -j $(THREADS) --out $(SIGNOFF_OUT)/coverage

lanes5:
	$(PYTHON) scripts/bench_lanes5.py --config $(CONFIG) --work build/lanes5 --threads $(THREADS)

xcheck:
	$(PYTHON) scripts/xcheck.py --work build/xcheck

# The check must see an unknown cr_valid when its flop loses the reset.
xcheck-fails:
	$(PYTHON) scripts/xcheck.py --work build/xcheck_fails \
	  --patch tests/cases/xcheck_cr_valid_no_reset.patch --expect-fail

starvation-release:
	$(PYTHON) scripts/starvation_release.py --work build/starvation_release

# The check must see the flag fall early when the starvation condition is
# released at the first trial group of a line instead of its final one.
starvation-release-fails:
	$(PYTHON) scripts/starvation_release.py --work build/starvation_release_fails \
	  --patch tests/cases/starvation_release_last_issued.patch --expect-fail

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

# The chain check must reject a stitched database with one chain broken
# (scripts/break_chain.py moves one scan input to another chain).
STITCHED_DB ?= $(FLOW_RESULTS)/3_place.odb

floorplan-check-chains:
	$(OPENROAD) -python -exit -no_splash scripts/check_floorplan.py \
	  --db $(STITCHED_DB) --config flow/config.mk --chains 1 --legalized 1

floorplan-check-chains-fails:
	@mkdir -p build
	$(OPENROAD) -python -exit -no_splash scripts/break_chain.py $(STITCHED_DB) build/broken_chain.odb
	@if $(OPENROAD) -python -exit -no_splash scripts/check_floorplan.py \
	    --db build/broken_chain.odb --config flow/config.mk --chains 1 --legalized 1 --pending /dev/null \
	    > build/broken_chain.log 2>&1; then \
	  cat build/broken_chain.log; \
	  echo "floorplan-check-chains-fails: the check passed a broken chain"; exit 1; \
	fi
	@grep "chains" build/broken_chain.log
	@grep -q "FAIL chains: chain 3 reaches neither a flop nor scan_out\[3\] after 9 flops" build/broken_chain.log || \
	  { echo "floorplan-check-chains-fails: the check failed for another reason"; exit 1; }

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

# Expected times on six threads from an empty build folder: model-test under
# a minute, bench 1, mutants 4, coverage 2, lanes5 2, xcheck, xcheck-fails,
# starvation-release and starvation-release-fails under a minute together,
# flow-floorplan 8 (synthesis 6, floorplan 2), early 3, the floorplan checks
# seconds: about 20 minutes. Flow stages are kept while their inputs are
# unchanged.
CI_STEPS = model-test bench $(if $(filter 1,$(CI_MUTANTS)),mutants) coverage lanes5 \
           xcheck xcheck-fails starvation-release starvation-release-fails \
           flow-floorplan early floorplan-check floorplan-check-fails

ci:
	$(call run-steps,$(CI_STEPS),ci)

# =============================================================================
# Sign-off
# =============================================================================

# Full rebuild from the RTL to GDS, the whole sign-off run in both modes and
# at every corner, and the project's own checks, each with its bad input:
# floorplan, outline and starting utilization (on the floorplan and on the
# final database), scan chains on the stitched and the final database, the
# LANES=5 bench, the four-state reset check, the starvation release check
# (the flag held until a failing line's final trial group), the scan shift
# simulation on the final netlist, the slice-placement measure and the SLVT
# share after routing, and last the hand-off views with the LEF check's bad
# input, and the models against the database with the comparison's bad input
# (one clock-to-output arc moved by 10 ps). The latency and throughput
# figures come from the bench within signoff-run. Hours on ten threads.
SIGNOFF_STEPS = flow-all signoff-run floorplan-check floorplan-check-fails floorplan-check-final \
                floorplan-check-chains floorplan-check-chains-fails lanes5 xcheck xcheck-fails \
                starvation-release starvation-release-fails scan-shift scan-shift-fails \
                slices slices-fails slvt slvt-fails \
                handoff handoff-fails handoff-compare handoff-compare-fails

signoff:
	rm -rf $(FLOW_WORK)
	$(call run-steps,$(SIGNOFF_STEPS),signoff)

signoff-run:
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) --out $(SIGNOFF_OUT)/maracayo_ckc

floorplan-check-final:
	$(MAKE) --no-print-directory floorplan-check PLACED_DB=$(FLOW_RESULTS)/6_final.odb LEGALIZED=1 CHAINS=1

SCAN_NETLIST ?= $(FLOW_RESULTS)/6_final.v
SCAN_CHAINS  ?= $(FLOW_RESULTS)/scan_chains_cts.txt

# Icarus takes about 15 minutes on one thread for the stitched netlist of
# 13,000 flops, because every shift cycle toggles the whole design.
scan-shift:
	$(PYTHON) scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --work build/scan_shift

# The check must see a mis-ordered chain: two neighbours of chain 5 swapped
# in the chain list.
scan-shift-fails:
	@mkdir -p build
	awk '$$1 == "flop" && $$2 == 5 && $$3 == 100 { held = $$4; next } \
	     $$1 == "flop" && $$2 == 5 && $$3 == 101 { print "flop 5 100", $$4, $$5; \
	       print "flop 5 101", held, $$5; next } { print }' \
	  $(SCAN_CHAINS) > build/scan_chains_swapped.txt
	@if $(PYTHON) scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains build/scan_chains_swapped.txt \
	    --work build/scan_shift_fails > build/scan_shift_fails.log 2>&1; then \
	  tail -5 build/scan_shift_fails.log; \
	  echo "scan-shift-fails: the simulation passed a mis-ordered chain"; exit 1; \
	fi
	@tail -5 build/scan_shift_fails.log
	@grep -q "^scan_shift: chain 5: .* hold another position's bit" build/scan_shift_fails.log || \
	  { echo "scan-shift-fails: the simulation failed for another reason"; exit 1; }

SLVT_DB      ?= $(FLOW_RESULTS)/6_final.odb

slvt:
	$(OPENROAD) -python -exit -no_splash scripts/slvt_share.py --db $(SLVT_DB)

# The check must fail where the share is above its limit: the same database
# against a limit of 1%.
slvt-fails:
	@if $(OPENROAD) -python -exit -no_splash scripts/slvt_share.py --db $(SLVT_DB) --limit 1 \
	    > build/slvt_fails.log 2>&1; then \
	  cat build/slvt_fails.log; echo "slvt-fails: a share above 1% passed"; exit 1; \
	fi
	@tail -2 build/slvt_fails.log
	@grep -q "^FAIL slvt: [0-9.]*% SLVT of [0-9]* cells (limit 1%)" build/slvt_fails.log || \
	  { echo "slvt-fails: the check failed for another reason"; exit 1; }

# Scripted registers within 1 um of their sites after routing (at least 95%)
SLICE_DB     ?= $(FLOW_RESULTS)/6_final.odb

slices:
	$(OPENROAD) -python -exit -no_splash flow/scripts/slice_report.py \
	  $(SLICE_DB) $(FLOW_RESULTS)/slice_sites.txt --limit 95

# The measure must fail where every site is moved 2 um east.
slices-fails:
	@mkdir -p build
	awk '/^#/ || NF != 5 { print; next } { $$3 = $$3 + 2.0; print }' \
	  $(FLOW_RESULTS)/slice_sites.txt > build/slice_sites_moved.txt
	@if $(OPENROAD) -python -exit -no_splash flow/scripts/slice_report.py \
	    $(SLICE_DB) build/slice_sites_moved.txt --limit 95 > build/slices_fails.log 2>&1; then \
	  tail -3 build/slices_fails.log; echo "slices-fails: moved sites passed"; exit 1; \
	fi
	@grep "SLICES FAIL" build/slices_fails.log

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

# Placement coloured by unit, with the macros framed and the pins enlarged
UNIT_PICTURE_DB ?= $(FLOW_RESULTS)/6_final.odb
UNIT_PICTURE    ?= runs/pictures/units.png

unit-picture:
	@mkdir -p build $(dir $(UNIT_PICTURE))
	$(OPENROAD) -python -exit -no_splash flow/scripts/unit_boxes.py \
	  $(UNIT_PICTURE_DB) build/unit_boxes.txt
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/scripts/unit_picture.py \
	  build/unit_boxes.txt $(UNIT_PICTURE) 900

# The routed layout: the signal metals of the final GDS, with the SRAM outlines
# from the final database
ROUTE_PICTURE ?= runs/pictures/routed.png

route-picture:
	@mkdir -p build $(dir $(ROUTE_PICTURE))
	$(OPENROAD) -python -exit -no_splash flow/scripts/layout_boxes.py \
	  $(FLOW_RESULTS)/6_final.odb build/route_boxes.txt $(FLOW_RESULTS)/slice_sites.txt
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/scripts/gds_picture.py \
	  $(FLOW_RESULTS)/6_final.gds $(ROUTE_PICTURE) 1200 build/route_boxes.txt
