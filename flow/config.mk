export DESIGN_NAME = puc
export DESIGN_NICKNAME = puc
export PLATFORM = asap7

PROJECT_DIR ?= $(CURDIR)
export FLOW_DIR = $(PROJECT_DIR)/flow

# synthesis
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
# every stage closes under the constraints of the faster grade (PUC_FLOW_SDC in the Makefile)
PUC_FLOW_SDC ?= constraints/func_1200.sdc
PUC_FLOW_SHIFT_SDC ?= constraints/shift_1200.sdc
export SDC_FILE = $(PROJECT_DIR)/$(PUC_FLOW_SDC)
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# the area script maps for delay; the speed script left the accumulate add as a ripple of
# MAJ cells, because ABC does not see the SRAM clock-to-output ahead of it
export ABC_AREA = 1
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# timing corners for every stage after synthesis; the SRAM views are typical only, so both
# corners read the same file and the SDC derates it
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
export CORE_UTILIZATION ?= 52
export CORE_ASPECT_RATIO = 0.6667
export CORE_MARGIN = 2
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan_size.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export SORT_DENSITY ?= 0.45

# placement
# extraction gave a 104-load repair buffer 16% more slew than the global-route estimate
# (353 ps against 305 ps at FF, over the 320 ps limit), so repair aims 20% under the limit
export SLEW_MARGIN = 20
export PLACE_DENSITY ?= 0.70
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/supplies.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# clock tree and repair
# one SLVT buffer size for the whole tree; the trunk rule is set by flow/clock.tcl after repair
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12f_ASAP7_75t_SL \
                  -root_buf BUFx16f_ASAP7_75t_SL -apply_ndr none
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
export PUC_SHIFT_SDC = $(PROJECT_DIR)/$(PUC_FLOW_SHIFT_SDC)
# setup is repaired to 20 ps at the estimates of the tree and global-route stages, the
# release target, and hold repair keeps it
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 0
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/clock.tcl
export PUC_SDC = $(PROJECT_DIR)/$(PUC_FLOW_SDC)

# global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scan_enable.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
# hold margins by endpoint class, the worst difference between the global-route estimate
# and the extracted hold slack at FF in release 1.0, plus 1 ps
export GRT_HOLD_MARGIN_SCAN_LEAF = 10
export GRT_HOLD_MARGIN_SCAN_CROSS = 22
export GRT_HOLD_MARGIN_SRAM = 24
export GRT_HOLD_MARGIN_PORT = 9
export GRT_HOLD_MARGIN_LOGIC = 22

# detailed route
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route.tcl
export ROUTE_HOLD_MARGIN = 7

# final
export GDS_ALLOW_EMPTY = fake.*
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final.tcl

# run control
export OR_SEED = 7
export SKIP_REPORT_METRICS = 1

