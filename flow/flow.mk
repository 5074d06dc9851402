# -----------------------------------------------------------------------------
# flow.mk
# Physical flow targets through OpenROAD-flow-scripts
# -----------------------------------------------------------------------------

# Included by the top Makefile, so the default goal is left as it was.
FLOW_DEFAULT_GOAL := $(.DEFAULT_GOAL)

FLOW_HOME      ?= /opt/orfs/flow
FLOW_CONFIG    := $(CURDIR)/flow/config.mk
FLOW_WORK      := $(CURDIR)/build/flow
FLOW_STAMPS    := $(FLOW_WORK)/stamps
FLOW_RESULTS   := $(FLOW_WORK)/results/asap7/maracayo_ckc/base
FLOW_REPORTS   := $(FLOW_WORK)/reports/asap7/maracayo_ckc/base
FLOW_PYTHON    ?= python3
FLOW_PLATFORM  := $(FLOW_HOME)/platforms/asap7

# Six threads on every machine up to scan stitching, so that placement repeats
# from run to run and CI fits a small machine. The stages from the clock tree
# on run on ten, a count that is pinned as well.
FLOW_THREADS      := 6
FLOW_LATE_THREADS := 10

# The platform overwrites DONT_USE_CELLS, so the list is given on make's command
# line. DFFHQx4 has no scan twin, and synthesis would map every flop to it.
FLOW_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*

FLOW_SDC       ?= $(CURDIR)/flow/constraints/maracayo_ckc_func.sdc

FLOW_ORFS_ARGS  = DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) \
                  NUM_CORES=$(FLOW_THREADS) FLOW_SDC=$(FLOW_SDC) \
                  DONT_USE_CELLS='$(FLOW_DONT_USE)'
FLOW_ORFS       = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile $(FLOW_ORFS_ARGS)
FLOW_LATE_ARGS  = $(subst NUM_CORES=$(FLOW_THREADS),NUM_CORES=$(FLOW_LATE_THREADS),$(FLOW_ORFS_ARGS))
FLOW_ORFS_LATE  = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile $(FLOW_LATE_ARGS)

# Arguments that each stage's hash covers
$(foreach stage,synth floorplan place-gp place scan,$(eval FLOW_ARGS_$(stage) = $$(FLOW_ORFS_ARGS)))
$(foreach stage,cts grt route finish,$(eval FLOW_ARGS_$(stage) = $$(FLOW_LATE_ARGS)))

FLOW_SOURCES   := $(shell $(FLOW_PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# -----------------------------------------------------------------------------
# Stage inputs
# -----------------------------------------------------------------------------

FLOW_SYNTH_INPUTS   = design.json $(FLOW_SOURCES) $(FLOW_SDC) flow/scripts/rc.tcl

FLOW_FLOOR_INPUTS   = $(FLOW_STAMPS)/synth flow/pin_order.txt \
                      flow/scripts/floorplan_size.py flow/scripts/pin_order.py \
                      flow/scripts/place_pins.tcl flow/scripts/scan_swap.tcl \
                      flow/scripts/place_macros.tcl flow/scripts/pdn.tcl \
                      flow/scripts/place_slices.tcl

FLOW_GP_INPUTS      = $(FLOW_STAMPS)/floorplan flow/scripts/port_buffers.tcl \
                      flow/scripts/port_sites.tcl
FLOW_PLACE_INPUTS   = $(FLOW_STAMPS)/place-gp flow/scripts/release_blockages.tcl
FLOW_SCAN_INPUTS    = $(FLOW_STAMPS)/place flow/scripts/scan_stitch.tcl \
                      flow/scripts/port_sites.tcl
FLOW_CTS_INPUTS     = $(FLOW_STAMPS)/scan flow/scripts/pre_cts.tcl flow/scripts/post_cts.tcl
FLOW_GRT_INPUTS     = $(FLOW_STAMPS)/cts flow/scripts/pre_grt.tcl
FLOW_ROUTE_INPUTS   = $(FLOW_STAMPS)/grt flow/scripts/route_chunk.tcl flow/scripts/route_chunks.sh
FLOW_ECO_INPUTS     = $(FLOW_STAMPS)/route flow/scripts/eco.tcl flow/scripts/eco_loop.sh \
                      flow/scripts/corners.tcl
FLOW_TRIM_INPUTS    = $(FLOW_STAMPS)/eco flow/scripts/clock_trim.tcl flow/scripts/corners.tcl
FLOW_FINISH_INPUTS  = $(FLOW_STAMPS)/trim

# -----------------------------------------------------------------------------
# Stage runner
# -----------------------------------------------------------------------------

# A stage runs again when the hash of its inputs' content differs from the one
# stored beside its result. Dates are ignored. The hash covers the ORFS
# arguments and the settings of config.mk up to the banner of the next stage,
# without comments, so a later stage's setting leaves the earlier stages standing.
# $(1) stage, $(2) inputs, $(3) result, $(4) next banner in config.mk, $(5) commands
define flow-stage
	@mkdir -p $(FLOW_STAMPS)
	@for input in $(2); do \
	  test -f $$input || { echo "flow-$(1): input $$input is missing"; exit 1; }; \
	done; \
	hash=$$( { echo "$(FLOW_ARGS_$(1))"; \
	  sed -e '/^# $(4)$$/,$$d' -e 's/[#].*//' -e '/^[[:space:]]*$$/d' \
	    -e 's/[[:space:]][[:space:]]*/ /g' flow/config.mk; cat $(2); } \
	  | sha256sum | cut -c1-64 ); \
	if [ -f $(3) ] && [ "$$(cat $(FLOW_STAMPS)/$(1) 2>/dev/null)" = "$$hash" ]; then \
	  echo "flow-$(1): inputs unchanged, $(notdir $(3)) kept"; \
	else \
	  rm -f $(FLOW_STAMPS)/$(1); \
	  start=$$(date +%s); \
	  $(5) || exit 1; \
	  test -f $(3) || { echo "flow-$(1): $(3) was not written"; exit 1; }; \
	  echo "$$hash" > $(FLOW_STAMPS)/$(1); \
	  echo "flow-$(1): $$(( $$(date +%s) - start )) s" | tee -a $(FLOW_WORK)/stage_times.log; \
	fi
endef

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

.PHONY: flow-synth flow-floorplan flow-place-gp flow-place flow-scan flow-cts flow-grt flow-route \
        flow-eco flow-trim flow-all flow-timing flow-slices flow-skew

flow-synth:
	$(call flow-stage,synth,$(FLOW_SYNTH_INPUTS),$(FLOW_RESULTS)/1_synth.odb,Floorplan,\
	  $(FLOW_ORFS) clean_synth && $(FLOW_ORFS) synth)

flow-floorplan: flow-synth
	$(FLOW_PYTHON) flow/scripts/pin_order.py $(FLOW_WORK)/pin_order.txt
	@cmp -s $(FLOW_WORK)/pin_order.txt flow/pin_order.txt || \
	  { echo "flow/pin_order.txt differs from flow/scripts/pin_order.py's output"; exit 1; }
	$(call flow-stage,floorplan,$(FLOW_FLOOR_INPUTS),$(FLOW_RESULTS)/2_floorplan.odb,Placement,\
	  $(FLOW_PYTHON) flow/scripts/floorplan_size.py \
	    --stat $(FLOW_REPORTS)/synth_stat.txt \
	    --liberty $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	    --lef $(FLOW_PLATFORM)/lef/fakeram7_64x256.lef $(FLOW_PLATFORM)/lef/fakeram7_64x28.lef \
	    --output $(FLOW_WORK)/maracayo_ckc_floorplan.mk \
	    --record $(FLOW_REPORTS)/floorplan_size.txt && \
	  $(FLOW_ORFS) do-floorplan)

flow-place-gp: flow-floorplan
	$(call flow-stage,place-gp,$(FLOW_GP_INPUTS),$(FLOW_RESULTS)/3_3_place_gp.odb,Scan,\
	  $(FLOW_ORFS) do-3_1_place_gp_skip_io && \
	  $(FLOW_ORFS) do-3_2_place_iop && \
	  $(FLOW_ORFS) do-3_3_place_gp)

flow-place: flow-place-gp
	$(call flow-stage,place,$(FLOW_PLACE_INPUTS),$(FLOW_RESULTS)/3_5_place_dp.odb,Scan,\
	  $(FLOW_ORFS) do-3_4_place_resized && \
	  $(FLOW_ORFS) do-3_5_place_dp)

# The stitched database stands in for ORFS's 3_place.odb, which the tree reads.
flow-scan: flow-place
	$(call flow-stage,scan,$(FLOW_SCAN_INPUTS),$(FLOW_RESULTS)/3_place.odb,Clock tree,\
	  $(FLOW_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/scan_stitch.tcl \
	    RUN_LOG_NAME_STEM=3_6_scan && \
	  cp $(FLOW_RESULTS)/3_6_scan.odb $(FLOW_RESULTS)/3_place.odb && \
	  cp $(FLOW_RESULTS)/3_6_scan.sdc $(FLOW_RESULTS)/3_place.sdc)

flow-cts: flow-scan
	$(call flow-stage,cts,$(FLOW_CTS_INPUTS),$(FLOW_RESULTS)/4_cts.odb,Routing,\
	  $(FLOW_ORFS_LATE) do-cts)

# Global routing is a stage of its own, so that congestion and timing can be
# judged before the hour of detailed routing.
flow-grt: flow-cts
	$(call flow-stage,grt,$(FLOW_GRT_INPUTS),$(FLOW_RESULTS)/5_1_grt.odb,Finishing,\
	  $(FLOW_ORFS_LATE) do-5_1_grt)

# Detailed routing runs in chunks that each write a database, so that a route
# stopped with the machine goes on from its last chunk (route_chunks.sh). Each
# chunk runs single router steps for about FLOW_ROUTE_MINUTES after its first
# step (route_chunk.tcl). The route runs on twelve threads, a count pinned as
# well: r07's first pass peaked at 29.4 GB. The chunk settings and the thread
# count are part of the stage's hash. The stage ends after one chunk for now,
# because a later chunk's check step ran over an hour on r07.
FLOW_ROUTE_THREADS    := 12
FLOW_ROUTE_CHUNKS     := 1
FLOW_ROUTE_MINUTES    := 120
FLOW_ROUTE_MAX_STEPS  := 40
FLOW_ROUTE_ARGS        = $(subst NUM_CORES=$(FLOW_THREADS),NUM_CORES=$(FLOW_ROUTE_THREADS),$(FLOW_ORFS_ARGS))
FLOW_ORFS_ROUTE        = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile $(FLOW_ROUTE_ARGS)
FLOW_ARGS_route        = $(FLOW_ROUTE_ARGS) ROUTE_CHUNKS=$(FLOW_ROUTE_CHUNKS) \
                         ROUTE_MINUTES=$(FLOW_ROUTE_MINUTES) \
                         ROUTE_MAX_STEPS=$(FLOW_ROUTE_MAX_STEPS)

flow-route: flow-grt
	$(call flow-stage,route,$(FLOW_ROUTE_INPUTS),$(FLOW_RESULTS)/5_route.odb,Finishing,\
	  bash flow/scripts/route_chunks.sh $$hash $(FLOW_RESULTS) $(FLOW_ROUTE_CHUNKS) \
	    $(FLOW_ROUTE_MINUTES) $(FLOW_ROUTE_MAX_STEPS) $(FLOW_ORFS_ROUTE) && \
	  $(FLOW_ORFS_LATE) do-5_3_fillcell do-5_route do-5_route.sdc)

# The stages on the routed database load the three corners that sign-off
# checks, where the stages before them repair at SS and FF (config.mk).
FLOW_ROUTED_CORNERS = CORNERS='slow typical fast'

# The timing ECO reads a copy of the routed database, 5_4_routed.odb, taken
# whenever the route stage has a new result. eco_loop.sh judges it on its
# extraction and, when setup, hold, slew, capacitance or fanout misses at
# any corner, runs passes of SLVT swaps (exact, no wire moves) and of repair
# with a reroute, until it is clean, a pass gains nothing with no
# electrical miss left, or FLOW_ECO_PASSES have run. Its result replaces
# 5_route.odb for the finishing stage.
FLOW_ECO_RUN    = $(FLOW_ORFS_LATE) $(FLOW_ROUTED_CORNERS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl
FLOW_ECO_PASSES = 3
FLOW_ARGS_eco   = $(FLOW_LATE_ARGS) $(FLOW_ROUTED_CORNERS) ECO_PASSES=$(FLOW_ECO_PASSES)

flow-eco: flow-route
	@cmp -s $(FLOW_STAMPS)/route $(FLOW_STAMPS)/route.eco_base 2>/dev/null || { \
	  cp $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_4_routed.odb && \
	  cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_RESULTS)/5_4_routed.sdc && \
	  cp $(FLOW_STAMPS)/route $(FLOW_STAMPS)/route.eco_base; }
	$(call flow-stage,eco,$(FLOW_ECO_INPUTS),$(FLOW_RESULTS)/5_5_eco.odb,end of file,\
	  rm -f $(FLOW_RESULTS)/5_5_eco.odb $(FLOW_RESULTS)/5_5_eco.sdc $(FLOW_RESULTS)/5_4_eco.decision && \
	  bash flow/scripts/eco_loop.sh $(FLOW_RESULTS) $(FLOW_ECO_PASSES) $(FLOW_ECO_RUN) && \
	  test -f $(FLOW_RESULTS)/5_5_eco.odb && \
	  cp $(FLOW_RESULTS)/5_5_eco.odb $(FLOW_RESULTS)/5_route.odb && \
	  cp $(FLOW_RESULTS)/5_5_eco.sdc $(FLOW_RESULTS)/5_route.sdc)

# The clock spread trim swaps clock cells to their SLVT twins on the ECO's
# database (clock_trim.tcl): the plan step extracts and chooses the swaps,
# the apply step makes them on a database read afresh. Its result replaces
# 5_route.odb for the finishing stage.
FLOW_TRIM_RUN   = $(FLOW_ORFS_LATE) $(FLOW_ROUTED_CORNERS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/clock_trim.tcl
FLOW_ARGS_trim  = $(FLOW_LATE_ARGS) $(FLOW_ROUTED_CORNERS)

flow-trim: flow-eco
	$(call flow-stage,trim,$(FLOW_TRIM_INPUTS),$(FLOW_RESULTS)/5_6_trim.odb,end of file,\
	  rm -f $(FLOW_RESULTS)/5_6_trim.odb $(FLOW_RESULTS)/5_6_trim.swaps && \
	  $(FLOW_TRIM_RUN) TRIM_STEP=plan RUN_LOG_NAME_STEM=5_6_trim_plan && \
	  test -f $(FLOW_RESULTS)/5_6_trim.swaps && \
	  $(FLOW_TRIM_RUN) TRIM_STEP=apply RUN_LOG_NAME_STEM=5_6_trim_apply && \
	  test -f $(FLOW_RESULTS)/5_6_trim.odb && \
	  cp $(FLOW_RESULTS)/5_6_trim.odb $(FLOW_RESULTS)/5_route.odb && \
	  cp $(FLOW_RESULTS)/5_6_trim.sdc $(FLOW_RESULTS)/5_route.sdc)

flow-all: flow-trim
	$(call flow-stage,finish,$(FLOW_FINISH_INPUTS),$(FLOW_RESULTS)/6_final.gds,end of file,\
	  $(FLOW_ORFS_LATE) do-finish && $(FLOW_ORFS_LATE) do-gds)

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

FLOW_REPORT_DB  ?= 3_place
FLOW_REPORT_SDC ?= 2_floorplan

flow-timing:
	$(FLOW_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/path_classes.tcl \
	  RUN_LOG_NAME_STEM=path_classes_$(FLOW_REPORT_DB) \
	  CLASS_DB=$(FLOW_REPORT_DB).odb CLASS_SDC=$(FLOW_REPORT_SDC).sdc

# Arrival spread over the flops and the SRAM clock pins of a database after
# the tree (FLOW_REPORT_DB), with placement or global-route parasitics
FLOW_SKEW_PARASITICS ?= placement

flow-skew:
	$(FLOW_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/clock_skew.tcl \
	  RUN_LOG_NAME_STEM=clock_skew_$(FLOW_REPORT_DB) \
	  SKEW_DB=$(FLOW_REPORT_DB).odb SKEW_SDC=$(FLOW_REPORT_DB).sdc \
	  SKEW_PARASITICS=$(FLOW_SKEW_PARASITICS)

flow-slices:
	openroad -python -exit -no_splash flow/scripts/slice_report.py \
	  $(FLOW_RESULTS)/$(FLOW_REPORT_DB).odb $(FLOW_RESULTS)/slice_sites.txt

.DEFAULT_GOAL := $(FLOW_DEFAULT_GOAL)
