# hold in both modes at global route
# Detailed routing and extraction took up to 9 ps of hold from the global-route estimate, so
# the repair here keeps a margin of its own on top of the 8 ps uncertainty, and func is read
# back for the stages that follow.
source $::env(FLOW_DIR)/modes.tcl
global_route -start_incremental
foreach mode {shift func} {
  read_mode $mode
  estimate_parasitics -global_routing
  repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -verbose
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

source $::env(FLOW_DIR)/supplies.tcl
