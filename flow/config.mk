export DESIGN_NAME = drx
export PLATFORM = ihp-sg13g2

DRX_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
DRX_HOOKS = $(DRX_ROOT)/flow/scripts
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist

# placement and repair repeat exactly only at a fixed thread count
export NUM_CORES = 8

# design
RTL_DIR ?= $(DRX_ROOT)/rtl
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
export SDC_FILE = $(DRX_ROOT)/constraints/func.sdc
export FUNC_SDC = $(SDC_FILE)

# the flow leaves scan_en free, so that shift paths are timed and get hold repair
export SCAN_EN_FREE = 1

# macros, slow and fast views
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export CORNERS = slow fast
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)

# synthesis
export SYNTH_HDL_FRONTEND = slang
# the speed script: the area script mapped the correlators' 19-bit adders as ripple chains of about 4 ns
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 7273
export REMOVE_ABC_BUFFERS = 1

# floorplan: the outline follows the synthesized area, so CORE_UTILIZATION is not set
export PRE_FLOORPLAN_TCL = $(DRX_HOOKS)/outline.tcl
export UTILIZATION_TARGET = 53
# cell growth from synthesis to routing, derived in the specification's outline estimate
export GROWTH_ALLOWANCE = 19.5
# the specification's die area goal, which the outline never exceeds
export DIE_AREA_GOAL = 5010000
export POST_FLOORPLAN_TCL = $(DRX_HOOKS)/scan_replace.tcl
export IO_CONSTRAINTS = $(DRX_HOOKS)/pins.tcl
export MACRO_PLACEMENT_TCL = $(DRX_HOOKS)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(DRX_HOOKS)/clock_roots.tcl
export PDN_TCL = $(DRX_HOOKS)/pdn.tcl
export MAKE_TRACKS = $(DRX_HOOKS)/tracks.tcl

# signals on Metal2 to Metal5, with the global routing adjustment of each layer in fastroute.tcl
# Metal1 carries the rails and the cells' own pins, and TopMetal1 the supply straps
export FASTROUTE_TCL = $(DRX_HOOKS)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(DRX_HOOKS)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(DRX_HOOKS)/buffering.tcl
export DRX_SIZING_RATIO = 6
export POST_DETAIL_PLACE_TCL = $(DRX_HOOKS)/supplies.tcl

# clock tree
# the kit's fanout limit of 8 binds clock nets too, so leaf clusters hold 8 sinks at most
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 50
# repeaters 500 um apart, since at 200 um the core tree takes 15 levels and 0.5 ns more insertion
export CTS_BUF_DISTANCE = 500
export PRE_CTS_TCL = $(DRX_HOOKS)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DRX_HOOKS)/post_cts.tcl
export SETUP_SLACK_MARGIN = 0.05
# the tree stage repairs with the expected loss at global route as its margin
export CTS_SETUP_MARGIN = 0.45
export CTS_TNS_END_PERCENT = 50
# repair works at the slow corner, where an SRAM input allows 0.595 ns; the typical and fast views allow 0.8 and 0.64 times that
export SLEW_MARGIN = 20
# global routing underestimates the long read-data nets
export CAP_MARGIN = 25
# sign-off reads fast-corner hold up to 0.18 ns below the flow's estimate
export HOLD_SLACK_MARGIN = 0.1

# routing and finishing, with no decap among the fill cells
export PRE_GLOBAL_ROUTE_TCL = $(DRX_HOOKS)/antennas.tcl
export POST_GLOBAL_ROUTE_TCL = $(DRX_HOOKS)/antenna_margin.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export SKIP_REPORT_METRICS = 1

# routed ECO, against extracted parasitics
export ECO_HOLD_MARGIN = 0.05
