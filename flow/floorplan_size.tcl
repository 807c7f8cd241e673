# core size for the netlist and the spare groups
# The placer adds the spares after the floorplan, so the utilization setting is scaled here
# to give the specification's starting utilization over the netlist and the spares together.
source $::env(FLOW_DIR)/spares.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set netlist_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set netlist_area [expr {$netlist_area + $area}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  }
}

set target $::env(CORE_UTILIZATION)
set spare_area 0.0
for {set pass 0} {$pass < 3} {incr pass} {
  set core_area [expr {100.0 * ($netlist_area + $spare_area) / $target}]
  set groups [spare_group_estimate [expr {$core_area - $macro_area}]]
  set spare_area [expr {$groups * [spare_group_area]}]
}
set ::env(CORE_UTILIZATION) [format %.4f [expr {$target * $netlist_area / ($netlist_area + $spare_area)}]]
utl::info FLW 973 [format "core for %.0f um2 of netlist and %d spare groups (%.1f um2) at %s%%: utilization setting %s" \
  $netlist_area $groups $spare_area $target $::env(CORE_UTILIZATION)]
