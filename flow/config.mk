# ==============================================================================
# config.mk : place and route settings for bfer
# ==============================================================================

export DESIGN_NAME     = bfer
export DESIGN_NICKNAME = bfer
export PLATFORM        = asap7

FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
export KIT_DIR ?= $(PROJECT_DIR)/build/kit

export SDC_FILE  ?= $(PROJECT_DIR)/constraints/bfer.sdc
export NUM_CORES ?= 8

# ==============================================================================
# Libraries and corners
# ==============================================================================

# Steps that read a single corner take the slow one.
export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

MACROS = fakeram_256x64 fakeram_256x128 fakeram7_2048x39

export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Both corners come from the kit set-up: the end-of-life slow one, and the
# fast one with the clock gates' arcs as sign-off times them.
SLOW_CELL_LIBS = $(foreach vt,LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ, \
                   $(KIT_DIR)/lib/asap7sc7p5t_$(group)_$(vt)_SS_eol.lib))

FAST_CELL_LIBS = $(foreach vt,LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ, \
                   $(KIT_DIR)/lib/asap7sc7p5t_$(group)_$(vt)_FF.lib))

export SLOW_LIB_FILES = $(SLOW_CELL_LIBS) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(FAST_CELL_LIBS) $(ADDITIONAL_LIBS)

# The platform sets its own list after this file is read, so the list is
# forced. DFFHQx4 has no scan twin and must never be chosen by repair.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# ==============================================================================
# Floorplan
# ==============================================================================

# The outline was frozen with the RTL, from the floorplan that 62% starting
# utilization at an aspect of 1.8:1 gave the frozen netlist. It is fixed by
# coordinates, so that a later netlist moves neither the die, the pins nor
# the grid.
export DIE_AREA  = 0 0 434.979 243.452
export CORE_AREA = 2.052 2.160 432.972 241.380

export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# The macros are placed by the floorplan script, which also sets their halos.
# Without this the macro placer may add 10 um soft blockages around every
# macro, which close the channels.
export MACRO_PLACE_HALO = 0 0

export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export PRE_TAPCELL_TCL    = $(FLOW_DIR)/scan_swap.tcl
export PDN_TCL            = $(FLOW_DIR)/pdn.tcl

# ==============================================================================
# Placement
# ==============================================================================

# Macros take most of the core, so cells fill under a fifth of the free rows
# on average. This density lets them gather near their macro pins and ports
# while leaving the channels room to route.
export PLACE_DENSITY = 0.55

# The pins are fixed just before the stock pin placement, so that the first
# global placement runs without them exactly as it did in release 1.0. The
# floorplan keeps the edge constraints of release 1.0, which the placer
# reads, and the fixed pins lie within them.
export IO_CONSTRAINTS       = $(FLOW_DIR)/pin_edges.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl

# ==============================================================================
# Clock tree
# ==============================================================================

# Repair waits for the hook, which reads the SDC again once the tree exists.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/cts.tcl
export FLOW_CONSTRAINTS       = $(SDC_FILE)

# Clock nets above the leaves, and the port nets through global routing
export PRE_CTS_TCL          = $(PROJECT_DIR)/tools/clock_layers.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_hooks.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/port_release.tcl

# The tree is built of SLVT buffers. They cut the insertion delay by a
# tenth, and with it the 13 % spread between early and late clock arrival
# that hold repair pays for at every port and between branches.
CLOCK_BUFFERS = $(foreach size,x4 x6f x8 x10 x12f x16f x24,BUF$(size)_ASAP7_75t_SL)

# Without a bound the tree builder spends skew on setup, which 1,400 clock
# gates turn into hold buffers.
export CTS_ARGS = -max_skew 40 -buf_list {$(CLOCK_BUFFERS)}

# The core tree's middle after the tree, on placement estimates, for the
# signed-off middle of release 1.0 (279.0 ps at SS_eol). Repair and routing
# took 11.5 ps off the estimate on the layouts A1 to A7 of record R21.
export CLOCK_MIDDLE_PS = 290.5

# ==============================================================================
# Timing repair and routing
# ==============================================================================

# Hold is repaired three times, and each repair pads only the ends that
# miss its margin. After the tree the kit's delay cells pad ends to 8 ps. The
# repair on global routes, which may use buffers alone, pads nothing: a
# margin of -1000 ps leaves every end to the repair after routing. That one
# pads ends short of 11.5 ps on exact extraction, in a session of both
# corners. Its port budgets count from a reference register chosen for both
# corners at once, and it reads the header inputs up to 3.4 ps better than
# sign-off (record R13). The hold ECO after routing (tools/hold_eco.tcl)
# then times each sign-off mode at the fast corner alone, on the parasitics
# of sign-off's extractor, and pads the ends short of 10.8 ps there, which
# sign-off reads about 0.4 ps lower (record R17).
# Padding every end to the margin at each stage took 8,080 cells in
# release 1.0 (record R12).
export HOLD_SLACK_MARGIN  = -1000
export CTS_HOLD_MARGIN    = 8
export ROUTE_HOLD_MARGIN  = 11.5
export ROUTE_SETUP_MARGIN = 20
export ECO_HOLD_MARGIN    = 10.8

# Before the hold ECO, delay cells come off the worst paths of the ends that
# are short of the first setup slack at SS_eol, and the ECO adds none on the
# worst paths of the ends short of the second (record R21). A delay cell
# there costs 25 to 45 ps.
export TRIM_SETUP_MARGIN  = 15
export TRIM_KEEP_MARGIN   = 45
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7

# ==============================================================================
# Detailed routing and final report
# ==============================================================================

export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/tools/route_repair.tcl
export PRE_FINAL_REPORT_TCL  = $(FLOW_DIR)/power_layers.tcl
