# hold after routing
# Both modes are repaired on extracted wires with a margin beyond the uncertainty, since the
# global-route estimate left hold at FF within 1 ps of its limit. Only the new cells move,
# and only the nets that they touch are routed again.
set platform $::env(PLATFORM_DIR)
source $::env(FLOW_DIR)/closure/modes.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental
foreach mode {func shift} {
  read_mode $mode
  repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -verbose
}
read_mode func

set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend new_cells $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
utl::info FLW 971 "route hold repair: [llength $new_cells] new cells"
if {[llength $new_cells] == 0} {
  global_route -end_incremental
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
  return
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
global_connect

set touched {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -or_seed $::env(OR_SEED) -droute_end_iter 64 -verbose 1 \
  -output_drc $::env(REPORTS_DIR)/5_route_hold_drc.rpt
