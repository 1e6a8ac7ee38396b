FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
SRAM        := RM_IHPSG13_1P_64x64_c2_bm_bist

export DESIGN_NAME     = foix_elx
export DESIGN_NICKNAME = foix_elx
export PLATFORM        = ihp-sg13g2

# SOURCES
# The sources are design.json's list, or every file in rtl/ while that list is empty. ORFS reads
# this file in every sub-make, so each value is computed once (:=).
VERILOG_FILES := $(shell python3 -S -c "import json; print(' '.join('$(PROJECT_DIR)/' + name for name in json.load(open('$(PROJECT_DIR)/design.json'))['files']))")
ifeq ($(strip $(VERILOG_FILES)),)
VERILOG_FILES := $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
endif
export VERILOG_FILES
export SDC_FILE   = $(PROJECT_DIR)/constraints/flow.sdc
export FLOW_SDC   = $(SDC_FILE)
export FLOW_DIR

# LIBRARIES
# Both corners carry the SRAM's own view, so repair sees its arcs at each. The SRAM Liberty is the
# run-time copy that the top Makefile writes with a usable A_DOUT load limit.
SRAM_VIEWS = $(PROJECT_DIR)/build/flow/views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS  = $(PLATFORM_DIR)/gds/$(SRAM).gds
export SLOW_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_VIEWS)/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_VIEWS)/$(SRAM)_fast_1p32V_m55C.lib
export TYP_LIB_FILES   = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_VIEWS)/$(SRAM)_typ_1p20V_25C.lib
export LIB_FILES       = $(SLOW_LIB_FILES)
export CORNERS         = slow fast
export LOAD_ADDITIONAL_FILES = 0

# RUN
export NUM_CORES = 4
export OR_SEED   = 1

# AREA RECOVERY
# Shared ties, a tree sized to its loads and planned fan-out (doc/plan.rst, section Area
# recovery). Off, the flow is that of release 1.2.
export AREA_RECOVERY ?= 0

# SYNTHESIS
export SYNTH_HDL_FRONTEND    = slang
export SYNTH_HIERARCHICAL    = 0
export ABC_AREA              = 1
export ABC_CLOCK_PERIOD_IN_PS = 7142
export REMOVE_ABC_BUFFERS    = 1

# FLOORPLAN
# Core from 45% starting utilization (cells and macros over the core):
#   scan-inserted cells at RTL freeze (floorplan, after scan_replace)   376,300 um2
#   ten SRAMs, 10 x 784.48 x 64.36                                       504,891 um2
#   core area (376,300 + 504,891) / 0.45                               1,958,202 um2
#   at 1.6:1: 1,770.0 x 1,106.3 um
# The macro arrangement needs 2 x 784.48 + 150 = 1,718.96 um of width, which 1.6:1 already gives,
# so the ratio stays. The core was sized on an earlier netlist with 384,735 um2 of cells, rounded
# down to the site (0.48 um) and row (3.78 um) grid: 1,775.52 x 1,107.54 um (1.603:1), which
# leaves a 206.56 um spine. The frozen netlist starts at 44.8% on it, 0.4% of area more than 45%
# gives, which is within one row and a dozen sites, so the outline is kept. The margins (21 sites,
# 3 rows) keep the pins clear of the core: die 1,795.68 x 1,130.22 um (2.0295 mm2).
export CORE_WIDTH  = 1775.52
export CORE_HEIGHT = 1107.54
export CORE_MARGIN_X = 10.08
export CORE_MARGIN_Y = 11.34
DIE_AREA  := 0 0 $(shell echo "$(CORE_WIDTH) + 2 * $(CORE_MARGIN_X)" | bc) $(shell echo "$(CORE_HEIGHT) + 2 * $(CORE_MARGIN_Y)" | bc)
CORE_AREA := $(CORE_MARGIN_X) $(CORE_MARGIN_Y) $(shell echo "$(CORE_WIDTH) + $(CORE_MARGIN_X)" | bc) $(shell echo "$(CORE_HEIGHT) + $(CORE_MARGIN_Y)" | bc)
export DIE_AREA CORE_AREA
export MACRO_CHANNEL   = 80
export MACRO_GAP       = 10
export MOUTH_CLEARANCE = 60
export SPINE_MIN_WIDTH = 150
export COPY_MIN_SPACING = 50
export UTILIZATION_BAND = 40 50
export OUTLINE_RATIO_BAND = 1.55 1.70

export MAKE_TRACKS         = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL       = $(FLOW_DIR)/route.tcl
export FOOTPRINT_TCL       = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/rows.tcl
export POST_TAPCELL_TCL    = $(FLOW_DIR)/capture.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER   = Metal2
export MAX_ROUTING_LAYER   = Metal5

# WIRE RC
# Layer and via RC fitted to the kit's extraction of a routed run, at each corner with sign-off's
# capacitance spread, in place of the platform's (run 022).
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/set_rc.tcl

# PLACEMENT
# The routability mode inflated the cells by 120% (GPL-1012) for congestion over the macro column
# that no cell move relieves, and then diverged (GPL-0305), so placement is by wire length alone.
export PLACE_DENSITY          = 0.50
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scan_chains.tcl
ifeq ($(AREA_RECOVERY),1)
export PRE_RESIZE_TCL         = $(FLOW_DIR)/fanout.tcl
endif
export PRE_DETAIL_PLACE_TCL   = $(FLOW_DIR)/detail_place.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/place.tcl

# CLOCK TREE
# Left to choose, the tree builder takes buf_16 at every level: 1,174 of them, 53,000 um2 and
# half of the cell growth after placement (run 039). It builds with buf_8 here, and its buffers
# are then sized to their loads (flow/clock_sizing.tcl): 0.19 ns at the slow corner on the
# placement estimate, and a guard at 0.21 ns after balancing and repair, for sign-off's 150 ps at
# register clock pins at the typical corner (0.22 ns at the slow corner read 154 ps once routed,
# run 042). Leaves take up to eight sinks within 100 um, and
# repeaters stand up to 200 um apart, which dropped about 60 trunk buffers and lowered the
# balancing target by 0.11 ns in the trials of run 042.
export CTS_BUF_LIST           = sg13g2_buf_4 sg13g2_buf_8
ifeq ($(AREA_RECOVERY),1)
export CTS_CLUSTER_SIZE       = 8
export CTS_CLUSTER_DIAMETER   = 100
export CTS_BUF_DISTANCE       = 200
export CLOCK_SIZING_SLEW      = 0.19
export CLOCK_GUARD_SLEW       = 0.21
else
export CTS_CLUSTER_SIZE       = 6
export CTS_BUF_DISTANCE       = 100
endif
export PRE_CTS_TCL            = $(FLOW_DIR)/clock_branches.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/clock.tcl
# Slew and load are repaired with 20% of margin: on the routed base of run 037, sign-off read
# 0.646 ns against 0.595 at SRAM data inputs (9% over) and 339 fF against 300 on fanout buffers
# (13% over), on nets that the repair had judged within the limits on the global routes.
export SLEW_MARGIN            = 20
export CAP_MARGIN             = 20
# Hold is repaired to 0.07 ns of margin. Run 040 repaired to 0.1 ns and signed off at +0.100 ns,
# so the margin reached sign-off whole; the 0.03 ns given up saves hold buffers for the area band.
ifeq ($(AREA_RECOVERY),1)
export HOLD_SLACK_MARGIN      = 0.07
else
export HOLD_SLACK_MARGIN      = 0.1
endif
export SETUP_SLACK_MARGIN     = 0.25

# ROUTING
# Setup and hold are repaired after the tree, and again on the global routes, whose detours the
# placement estimate does not see. On the old layer adjustments that repair put its buffers into a
# full spine (591 global-route cells over capacity around pair 3 in run 024, detailed routing
# stalled at about 800 shorts in run 034); with those of flow/route.tcl the global route has room
# for them and the detailed route converges (run 036). The closure stage repairs on the extracted
# wires after routing (make closure).
# Before detailed routing, a net that reaches two channels gets a buffer at the mouth of each
# channel other than its driver's. Antennas are repaired after detailed routing, on the wires: a
# diode at each gate pin that breaks a rule and its net routed again (flow/route_finish.tcl), and
# the stage stops on any violation that the router leaves (flow/route_check.tcl).
export GLOBAL_ROUTE_ARGS       = -congestion_iterations 20 -congestion_report_iter_step 5 -verbose -allow_congestion
export PRE_GLOBAL_ROUTE_TCL    = $(FLOW_DIR)/global_route.tcl
export SKIP_INCREMENTAL_REPAIR = 0
export SKIP_ANTENNA_REPAIR     = 1
export POST_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/antennas.tcl
export PRE_DETAIL_ROUTE_TCL    = $(FLOW_DIR)/mouth_buffers.tcl
export POST_DETAIL_ROUTE_TCL   = $(FLOW_DIR)/route_finish.tcl
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# FINISHING
# Plain fill only: the kit's decap cells break M1.b.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

