# hold in shift at global route, with func read back for the stages that follow
source $::env(FLOW_DIR)/closure/modes.tcl
read_mode shift
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
global_route -end_incremental
read_mode func
estimate_parasitics -global_routing

source $::env(FLOW_DIR)/supplies.tcl
