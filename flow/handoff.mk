# -----------------------------------------------------------------------------
# handoff.mk
# Hand-off views built from the final database
# -----------------------------------------------------------------------------

HANDOFF_DIR       := $(CURDIR)/build/handoff
HANDOFF_WORK      := $(HANDOFF_DIR)/work
HANDOFF_COMPARE   := $(HANDOFF_DIR)/compare
HANDOFF_MODEL_SDC := $(HANDOFF_WORK)/maracayo_ckc_model.sdc

# View name and the flow's corner
HANDOFF_CORNERS   := ss:slow ff:fast
HANDOFF_MODES     := func shift

HANDOFF_INPUTS     = $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.gds \
                     $(FLOW_RESULTS)/6_final.spef flow/pin_order.txt \
                     $(foreach mode,$(HANDOFF_MODES),flow/constraints/maracayo_ckc_$(mode).sdc)

# OpenROAD runs through the flow's own make, so that the corner libraries and
# the fill and tap cells are the flow's, on four threads a session. The views
# are of functional mode, so SCAN_FREE=0 keeps scan_en and test_mode low as in
# sign-off.
HANDOFF_THREADS   := 4
HANDOFF_ARGS       = $(subst NUM_CORES=$(FLOW_THREADS),NUM_CORES=$(HANDOFF_THREADS),$(FLOW_ORFS_ARGS)) \
                     SCAN_FREE=0 HANDOFF_DIR=$(HANDOFF_DIR)
HANDOFF_RUN        = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile $(HANDOFF_ARGS) run

HANDOFF_CHECK_ARGS = --pin-order flow/pin_order.txt \
                     --lef $(HANDOFF_DIR)/maracayo_ckc.lef \
                     --gds $(HANDOFF_DIR)/maracayo_ckc.gds \
                     --netlist $(HANDOFF_DIR)/maracayo_ckc.v \
                     --physical-netlist $(HANDOFF_DIR)/maracayo_ckc_physical.v \
                     --liberty $(HANDOFF_DIR)/maracayo_ckc_ss.lib $(HANDOFF_DIR)/maracayo_ckc_ff.lib \
                     --spef $(HANDOFF_DIR)/maracayo_ckc_ss.spef $(HANDOFF_DIR)/maracayo_ckc_ff.spef \
                     --sdc $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/maracayo_ckc_$(mode).sdc)

# =============================================================================
# Views
# =============================================================================

handoff:
	@for input in $(HANDOFF_INPUTS); do \
	  test -s $$input || { echo "handoff: $$input is missing or empty"; exit 1; }; \
	done
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_WORK)

# GDS
	cp $(FLOW_RESULTS)/6_final.gds $(HANDOFF_DIR)/maracayo_ckc.gds

# The kit's RCX rules hold a single process corner, so the flow's extraction
# of the final database serves as the SPEF of both corners.
	for pair in $(HANDOFF_CORNERS); do \
	  cp $(FLOW_RESULTS)/6_final.spef $(HANDOFF_DIR)/maracayo_ckc_$${pair%%:*}.spef || exit 1; \
	done

# LEF and netlists
	$(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_views.tcl RUN_LOG_NAME_STEM=handoff_views

# Constraints by mode
	for mode in $(HANDOFF_MODES); do \
	  $(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_$$mode \
	    HANDOFF_MODE=$$mode HANDOFF_MODE_SDC=$(CURDIR)/flow/constraints/maracayo_ckc_$$mode.sdc || exit 1; \
	done

# The models are written without a driving cell on clk and ring_clk, because
# write_timing_model adds the clock port's driving cell to every arc. The
# rest of the functional SDC stands as it is.
	{ echo "# Functional constraints without a driving cell on the clock ports"; \
	  sed 's/^\(set_driving_cell .*\) \[all_inputs\]$$/\1 [all_inputs -no_clocks]/' \
	    flow/constraints/maracayo_ckc_func.sdc; } > $(HANDOFF_MODEL_SDC)
	@test "$$(grep -c '^set_driving_cell .*\[all_inputs -no_clocks\]$$' $(HANDOFF_MODEL_SDC))" = 1 || \
	  { echo "handoff: no driving cell on all_inputs in maracayo_ckc_func.sdc to take off the clocks"; exit 1; }
	@! grep -n 'set_input_transition' $(HANDOFF_MODEL_SDC) || \
	  { echo "handoff: maracayo_ckc_func.sdc sets an input transition, which must stay off the clocks"; exit 1; }

# Timing models
	for pair in $(HANDOFF_CORNERS); do \
	  $(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_model.tcl \
	    RUN_LOG_NAME_STEM=handoff_model_$${pair%%:*} HANDOFF_CORNER=$${pair#*:} \
	    HANDOFF_MODEL_SDC=$(HANDOFF_MODEL_SDC) \
	    HANDOFF_LIB=$(HANDOFF_DIR)/maracayo_ckc_$${pair%%:*}.lib || exit 1; \
	done

	$(PYTHON) flow/scripts/handoff_check.py $(HANDOFF_CHECK_ARGS) > $(HANDOFF_WORK)/check.log 2>&1; \
	  status=$$?; cat $(HANDOFF_WORK)/check.log; test $$status -eq 0

# The LEF check must reject an abstract with rd_data[0] moved to the north edge.
HANDOFF_HEIGHT = $(shell awk '$$1 == "SIZE" { print $$4; exit }' $(HANDOFF_DIR)/maracayo_ckc.lef 2>/dev/null)

handoff-fails:
	@test -s $(HANDOFF_DIR)/maracayo_ckc.lef || { echo "handoff-fails: no abstract, run make handoff"; exit 1; }
	awk '/^  PIN rd_data\[0\]$$/ { moving = 1 } \
	     moving && $$1 == "RECT" { print "        RECT", $$2, $(HANDOFF_HEIGHT) - 0.2, $$4, $(HANDOFF_HEIGHT), ";"; moving = 0; next } \
	     { print }' $(HANDOFF_DIR)/maracayo_ckc.lef > $(HANDOFF_WORK)/moved_pin.lef
	@if $(PYTHON) flow/scripts/handoff_check.py --pin-order flow/pin_order.txt \
	    --lef $(HANDOFF_WORK)/moved_pin.lef > $(HANDOFF_WORK)/moved_pin.log 2>&1; then \
	  cat $(HANDOFF_WORK)/moved_pin.log; \
	  echo "handoff-fails: the check passed an abstract with a pin on the north edge"; exit 1; \
	fi
	@cat $(HANDOFF_WORK)/moved_pin.log
	@grep -q "^FAIL lef: rd_data\[0\] is on the north edge" $(HANDOFF_WORK)/moved_pin.log || \
	  { echo "handoff-fails: the check failed for another reason"; exit 1; }

# =============================================================================
# Models against the database
# =============================================================================

# The database that the models are compared with, by default the flow's own
HANDOFF_RESULTS ?= $(FLOW_RESULTS)

# $(1) corner pairs, $(2) folder for the figures
define handoff-database
	for pair in $(1); do \
	  $(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_compare.tcl \
	    RUN_LOG_NAME_STEM=handoff_compare_$${pair%%:*} HANDOFF_CORNER=$${pair#*:} \
	    HANDOFF_MODEL_SDC=$(HANDOFF_MODEL_SDC) HANDOFF_RESULTS=$(HANDOFF_RESULTS) \
	    HANDOFF_FIGURES=$(2)/database_$${pair%%:*}.txt || exit 1; \
	done
endef

handoff-compare:
	@for view in $(HANDOFF_MODEL_SDC) $(HANDOFF_DIR)/maracayo_ckc_ss.lib $(HANDOFF_DIR)/maracayo_ckc_ff.lib; do \
	  test -s $$view || { echo "handoff-compare: $$view is missing, run make handoff"; exit 1; }; \
	done
	rm -rf $(HANDOFF_COMPARE)
	mkdir -p $(HANDOFF_COMPARE)
	$(call handoff-database,$(HANDOFF_CORNERS),$(HANDOFF_COMPARE))
	$(PYTHON) flow/scripts/handoff_compare.py --sdc $(HANDOFF_MODEL_SDC) \
	  --corner ss $(HANDOFF_DIR)/maracayo_ckc_ss.lib $(HANDOFF_COMPARE)/database_ss.txt \
	  --corner ff $(HANDOFF_DIR)/maracayo_ckc_ff.lib $(HANDOFF_COMPARE)/database_ff.txt \
	  > $(HANDOFF_COMPARE)/compare.txt 2>&1; \
	  status=$$?; cat $(HANDOFF_COMPARE)/compare.txt; test $$status -eq 0

# The comparison must fail on a copy of the SS model with one clock-to-output
# arc 10 ps later, and for that arc. The arc is taken at the worst pin of the
# first output group that passes at SS with the model as written; where no
# output group passes, a moved arc can't be told from the others and the
# target fails.
HANDOFF_PLANTED := $(HANDOFF_WORK)/planted

handoff-compare-fails:
	@for view in $(HANDOFF_MODEL_SDC) $(HANDOFF_DIR)/maracayo_ckc_ss.lib; do \
	  test -s $$view || { echo "handoff-compare-fails: $$view is missing, run make handoff"; exit 1; }; \
	done
	rm -rf $(HANDOFF_PLANTED)
	mkdir -p $(HANDOFF_PLANTED)
	$(call handoff-database,ss:slow,$(HANDOFF_PLANTED))
	-$(PYTHON) flow/scripts/handoff_compare.py --sdc $(HANDOFF_MODEL_SDC) \
	  --corner ss $(HANDOFF_DIR)/maracayo_ckc_ss.lib $(HANDOFF_PLANTED)/database_ss.txt \
	  > $(HANDOFF_PLANTED)/as_written.txt 2>&1
	@grep -q "^handoff compare: " $(HANDOFF_PLANTED)/as_written.txt || \
	  { cat $(HANDOFF_PLANTED)/as_written.txt; echo "handoff-compare-fails: the comparison of the model as written did not finish"; exit 1; }
	@awk '$$1 == "ss" && $$2 == "output" && ($$8 < 0 ? -$$8 : $$8) <= $$9 { print $$3, $$10; exit }' \
	  $(HANDOFF_PLANTED)/as_written.txt > $(HANDOFF_PLANTED)/arc.txt
	@test -s $(HANDOFF_PLANTED)/arc.txt || \
	  { grep "^FAIL" $(HANDOFF_PLANTED)/as_written.txt; echo "handoff-compare-fails: no output group passes at SS with the model as written"; exit 1; }
	read group pin < $(HANDOFF_PLANTED)/arc.txt && \
	  $(PYTHON) flow/scripts/handoff_shift_arc.py --pin "$$pin" --ps 10 \
	    $(HANDOFF_DIR)/maracayo_ckc_ss.lib $(HANDOFF_PLANTED)/maracayo_ckc_ss.lib
	@if $(PYTHON) flow/scripts/handoff_compare.py --sdc $(HANDOFF_MODEL_SDC) \
	    --corner ss $(HANDOFF_PLANTED)/maracayo_ckc_ss.lib $(HANDOFF_PLANTED)/database_ss.txt \
	    > $(HANDOFF_PLANTED)/planted.txt 2>&1; then \
	  cat $(HANDOFF_PLANTED)/planted.txt; \
	  echo "handoff-compare-fails: the comparison passed a model with an arc moved by 10 ps"; exit 1; \
	fi
	@grep "^FAIL\|^handoff compare:" $(HANDOFF_PLANTED)/planted.txt
	@read group pin < $(HANDOFF_PLANTED)/arc.txt && \
	  grep "^FAIL" $(HANDOFF_PLANTED)/planted.txt | grep -v -x -F -f $(HANDOFF_PLANTED)/as_written.txt \
	    > $(HANDOFF_PLANTED)/new_failures.txt; \
	  test "$$(wc -l < $(HANDOFF_PLANTED)/new_failures.txt)" -eq 1 && \
	  grep -q -F "FAIL ss: output $$group differs by +" $(HANDOFF_PLANTED)/new_failures.txt && \
	  grep -q -F " ps at $$pin (" $(HANDOFF_PLANTED)/new_failures.txt || \
	  { echo "handoff-compare-fails: the comparison failed for another reason"; exit 1; }
