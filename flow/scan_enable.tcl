# scan_en reaches every scan flop and clock gate. In func it is held by case analysis, so
# repair never buffers it, and the antenna checker spent over ten minutes on its 7,033 pins
# in one thread. It gets a two-level tree here, by location, before global routing.
proc scan_enable_groups {net tile limit} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set tiles {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set key [list [expr {$x / int($tile * $dbu)}] [expr {$y / int($tile * $dbu)}]]
    dict lappend tiles $key [list $x $y $iterm]
  }
  set groups {}
  dict for {key members} $tiles {
    set members [lsort -integer -index 0 $members]
    for {set first 0} {$first < [llength $members]} {incr first $limit} {
      lappend groups [lrange $members $first [expr {$first + $limit - 1}]]
    }
  }
  return $groups
}

proc scan_enable_level {net tile limit cell} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  # odb and the timer escape brackets in names differently, so both sides drop the escapes
  set pins {}
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    dict set pins [string map {\\ ""} [get_full_name $pin]] $pin
  }
  set inserted 0
  foreach group [scan_enable_groups $net $tile $limit] {
    set loads {}
    set sum_x 0
    set sum_y 0
    foreach member $group {
      lassign $member x y iterm
      lappend loads [dict get $pins [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
      incr sum_x $x
      incr sum_y $y
    }
    set center [list [expr {$sum_x / double([llength $group]) / $dbu}] [expr {$sum_y / double([llength $group]) / $dbu}]]
    insert_buffer -load_pins $loads -buffer_cell $cell -location $center -buffer_name scan_enable_buffer \
      -net_name scan_enable
    incr inserted
  }
  return $inserted
}

# regions by halves of the branch buffers along the longer side, at most eight to a region
proc scan_enable_regions {members limit} {
  if {[llength $members] <= $limit} {
    return [list $members]
  }
  set xs [lmap member $members {lindex $member 0}]
  set ys [lmap member $members {lindex $member 1}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set sorted [lsort -integer -index $axis $members]
  set half [expr {[llength $sorted] / 2}]
  return [concat [scan_enable_regions [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [scan_enable_regions [lrange $sorted $half end] $limit]]
}

proc scan_enable_members {net} {
  set members {}
  foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    lappend members [list $x $y $pin]
  }
  return $members
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_enable [[$block findBTerm scan_en] getNet]
set leaves [scan_enable_level $scan_enable 8.0 32 BUFx4f_ASAP7_75t_L]
set branches [scan_enable_level $scan_enable 40.0 24 BUFx12f_ASAP7_75t_L]

set regions [scan_enable_regions [scan_enable_members $scan_enable] 8]
foreach region $regions {
  set sum_x 0
  set sum_y 0
  foreach member $region {
    incr sum_x [lindex $member 0]
    incr sum_y [lindex $member 1]
  }
  set count [llength $region]
  insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -load_pins [lmap member $region {lindex $member 2}] \
    -location [list [expr {$sum_x / double($count) / $dbu}] [expr {$sum_y / double($count) / $dbu}]] \
    -buffer_name scan_enable_region -net_name scan_enable_region
}

# The root at the port cannot drive the regions across the die on one net (333 ps of slew at
# the farthest region), so each half of the regions gets a buffer at its centre first.
set halves [scan_enable_regions [scan_enable_members $scan_enable] 2]
foreach half $halves {
  set sum_x 0
  set sum_y 0
  foreach member $half {
    incr sum_x [lindex $member 0]
    incr sum_y [lindex $member 1]
  }
  set count [llength $half]
  insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -load_pins [lmap member $half {lindex $member 2}] \
    -location [list [expr {$sum_x / double($count) / $dbu}] [expr {$sum_y / double($count) / $dbu}]] \
    -buffer_name scan_enable_half -net_name scan_enable_half
}

# root buffer at the port
set box [[$block findBTerm scan_en] getBBox]
insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -load_pins [lmap member [scan_enable_members $scan_enable] {lindex $member 2}] \
  -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
  -buffer_name scan_enable_root -net_name scan_enable_root
utl::info FLW 941 "scan_en tree: $leaves leaf, $branches branch, [llength $regions] region and [llength $halves] half buffers and a root buffer"

detailed_placement
source $::env(FLOW_DIR)/supplies.tcl
