# hold after routing
# The extracted hold slack differs from the global-route estimate, so some endpoints lose
# their margin in routing. Every endpoint under the margin in either mode gets a delay cell
# ahead of it, sized from its miss at FF, where its setup slack allows, and only the new
# cells move. extract_parasitics fills the database but not the timer, so the SPEF is
# written and read back for each corner; until release 1.1 this pass was timed without wires.
source $::env(FLOW_DIR)/modes.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/5_route_hold.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_route_hold.spef
}
report_parasitic_annotation

set margin $::env(ROUTE_HOLD_MARGIN)
set misses {}
foreach mode {func shift} {
  read_mode $mode
  foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_full_name [$path_end pin]]
    set slack [expr {[$path_end slack] * 1e12}]
    if {![dict exists $misses $pin] || $slack < [dict get $misses $pin]} {
      dict set misses $pin $slack
    }
  }
}
read_mode func
utl::info FLW 971 "route hold: [dict size $misses] endpoints under $margin ps"

# the extraction above dropped the detailed router's patches, which another pass restores
if {[dict size $misses] == 0} {
  detailed_route -or_seed $::env(OR_SEED) -droute_end_iter 64 -verbose 1 \
    -output_drc $::env(REPORTS_DIR)/5_route_hold_drc.rpt
  return
}

# about 10, 17, 23 and 31 ps at FF, and three times that at SS
proc hold_cell {deficit} {
  foreach {size delay} {1 10 2 16 3 22 4 30} {
    if {$deficit <= $delay} {
      return [list HB${size}xp67_ASAP7_75t_L $delay]
    }
  }
  return {HB4xp67_ASAP7_75t_L 30}
}

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
set index 0
set skipped 0
dict for {pin slack} $misses {
  lassign [hold_cell [expr {$margin - $slack}]] cell delay
  set setup_path [lindex [find_timing_paths -path_delay max -to [get_pins $pin]] 0]
  if {$setup_path ne "" && [$setup_path slack] * 1e12 < 3 * $delay + 20} {
    incr skipped
    continue
  }
  insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -buffer_name route_hold_$index -net_name route_hold_$index
  incr index
}
utl::info FLW 972 "route hold: $index delay cells, $skipped endpoints left for want of setup slack"

set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend new_cells $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
global_connect

# A fresh session cannot route only the touched nets, because the global router rebuilds its
# guides from the database and they no longer match the wires (the detailed router then
# reports pins not visited on thousands of nets). The block is routed again whole instead.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
source $::env(FASTROUTE_TCL)
global_route
detailed_route -or_seed $::env(OR_SEED) -droute_end_iter 64 -verbose 1 \
  -output_drc $::env(REPORTS_DIR)/5_route_hold_drc.rpt
