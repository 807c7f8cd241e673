# hold in both modes at global route
# Each endpoint class gets a margin that covers the worst difference between its
# global-route estimate and its extracted hold slack, and func is read back for the stages
# that follow.
source $::env(FLOW_DIR)/modes.tcl
source $::env(FLOW_DIR)/hold.tcl
set margins [dict create \
  scan_leaf $::env(GRT_HOLD_MARGIN_SCAN_LEAF) \
  scan_cross $::env(GRT_HOLD_MARGIN_SCAN_CROSS) \
  sram $::env(GRT_HOLD_MARGIN_SRAM) \
  port $::env(GRT_HOLD_MARGIN_PORT) \
  logic $::env(GRT_HOLD_MARGIN_LOGIC)]
global_route -start_incremental
foreach mode {shift func} {
  read_mode $mode
  estimate_parasitics -global_routing
  hold_repair_classes $margins
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
