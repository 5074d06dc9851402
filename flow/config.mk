# -----------------------------------------------------------------------------
# config.mk
# ORFS settings for the maracayo_ckc block
# -----------------------------------------------------------------------------

export DESIGN_NAME     = maracayo_ckc
export DESIGN_NICKNAME = maracayo_ckc
export PLATFORM        = asap7

FLOW_DIR    := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
export FLOW_DIR

# DONT_USE_CELLS is given on make's command line by flow.mk, because the
# platform's config.mk overwrites any value set here.

# -----------------------------------------------------------------------------
# Sources and constraints
# -----------------------------------------------------------------------------

FLOW_SOURCES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/design.json'))['files']))")
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(FLOW_SOURCES))

# SDC_FILE is unset once the tree is built, so the path is kept under a name
# of its own for post_cts.tcl.
FLOW_SDC        ?= $(FLOW_DIR)/constraints/maracayo_ckc_func.sdc
export FLOW_SDC
export SDC_FILE  = $(FLOW_SDC)

FAKERAMS               = fakeram7_64x256 fakeram7_64x28
export ADDITIONAL_LEFS = $(foreach ram,$(FAKERAMS),$(PLATFORM_DIR)/lef/$(ram).lef)
export ADDITIONAL_LIBS = $(foreach ram,$(FAKERAMS),$(LIB_DIR)/$(ram).lib)

# -----------------------------------------------------------------------------
# Corners and parasitics
# -----------------------------------------------------------------------------

# Synthesis maps at SS. The fakeram views are typical only and serve every
# corner. The stages up to routing repair at SS and FF; the timing ECO and
# the clock trim, which judge the routed wires, load TT as well, so that they
# see each corner that sign-off checks (flow.mk).
export CORNER                = WC
export CORNERS               = slow fast
export SLOW_LIB_FILES        = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES        = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES     = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# LVT first, so flops and clock buffers are LVT; SLVT is allowed for speed.
export ASAP7_USE_VT          = LVT SLVT

export LAYER_PARASITICS_FILE = $(FLOW_DIR)/scripts/rc.tcl

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 0

# The SDC sets the period through a variable, which ORFS does not parse.
export ABC_CLOCK_PERIOD_IN_PS = 941

# The stock FAx1/HAxp5 adder map and ABC inside synth give slow logic at this clock.
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc

# Every unpacked array becomes flip-flops (the SRAMs are macros). Arrays whose
# entries have clock gates of their own are otherwise inferred as memories
# with a write port per clock, which memory_map leaves unmapped.
export SYNTH_SLANG_ARGS       = --no-implicit-memories

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# Die and core come from the synthesized area (floorplan_size.py, run by flow.mk).
FLOORPLAN_SIZE_MK = $(WORK_HOME)/maracayo_ckc_floorplan.mk
-include $(FLOORPLAN_SIZE_MK)

export PIN_ORDER_FILE      = $(FLOW_DIR)/pin_order.txt
export FOOTPRINT_TCL       = $(FLOW_DIR)/scripts/place_pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/place_macros.tcl

# Rows stop four rows short of each macro. The pin channels and hold bands
# beyond that are kept sparse by place_macros.tcl.
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08

export PDN_TCL             = $(FLOW_DIR)/scripts/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/scripts/place_slices.tcl
export SLICE_SITES_FILE    = $(RESULTS_DIR)/slice_sites.txt

# Stage metrics cost about half a minute each. path_classes.tcl reports timing.
export SKIP_REPORT_METRICS = 1

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# The placer packs cells up to its target, and the tree's hold cells then
# filled those bins to 80-85%, where r07's detailed route left most of its
# 42,689 violations, while a third of the free area stayed empty. A lower
# target and a site of padding on each side in global placement spread the
# logic over that area and leave room for pin access on M2. The detailed
# placer gets no padding, since the fixed slice registers abut.
export PLACE_DENSITY          = 0.55
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export GPL_TIMING_DRIVEN      = 1

# Routability mode never reached its target on this block and took 15 of its
# 21 minutes. Without it, global routing found no overflow and 7% less wire.
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_DETAIL_PLACE_TCL   = $(FLOW_DIR)/scripts/release_blockages.tcl

# The port buffers are inserted by the hook and fixed on the sites next to
# their pins, since the global placer left some of ORFS's own 128 um away
# (runs/r16_make_signoff, section 11).
export DONT_BUFFER_PORTS      = 1
export PRE_GLOBAL_PLACE_TCL   = $(FLOW_DIR)/scripts/port_buffers.tcl

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

# Chains are stitched after detailed placement. From there on the functional
# SDC leaves scan_en and test_mode free, so that repair buffers the scan enable
# and hold repair covers the shift paths. Earlier stages keep both at 0,
# because synthesis writes the SDC that they read.
SCAN_FREE_GOALS = run do-4% do-5% do-6% do-cts do-route do-finish
ifneq ($(filter $(SCAN_FREE_GOALS),$(MAKECMDGOALS)),)
export SCAN_FREE = 1
endif

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# Timing repair runs in the hook, after the SDC is read again with the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_DIR)/scripts/pre_cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/scripts/post_cts.tcl

# Large buffers keep the insertion delay of a tree over 13,000 flops short.
# post_cts.tcl then balances the clock gates' subtrees and the free leaves
# into a 22 ps window, and hangs each SRAM on the tree where its input slacks
# meet.
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L

# post_cts.tcl walks each scan chain again by clock leaf before the hold
# repair, so that neighbours on a chain share a leaf. With the tree builder's
# tree it halved the tree's hold cells but cost about 20 ps of setup after
# global-route repair (runs/r12_grt_probes). With the scripted tree it cut
# them from 7,316 to 2,724 and setup after global route stayed met
# (runs/r18_clock_tree, section 8).
export SCAN_LEAF_ORDER        = 1

# Hold is repaired with 10 ps to spare, since sign-off times each corner alone.
export HOLD_SLACK_MARGIN      = 10

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# Signals stay on M2 to M7, and M8 and M9 carry only power.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Macro pins leave west on M4 before any guide climbs.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/pre_grt.tcl

# With strips over the whole pin edge, overflow fell from 570 gcells to 1
# over the stock 30 extra iterations and reached none after about 35. With
# strips over the pin bands alone it reached none after about 20 (r05).
export GLOBAL_ROUTE_ARGS    = -congestion_iterations 60 -congestion_report_iter_step 5 -verbose

# -----------------------------------------------------------------------------
# Finishing
# -----------------------------------------------------------------------------

# The final report's drop analysis needs the M8 and M9 resistances in rc.tcl.
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/rc.tcl
