# deliberate test bug: the spare group whose loss leaves a logic cell farthest from every other
# group is deleted from the final database, its cells and its tie-low net, so the spare reach
# goes over its bar and the group numbering has a gap

# the copy must hold its own build folder, because in the checkout build is a link to the
# real results and this script overwrites the final database
set results build/flow/results/asap7/puc/closure
if {[string first [file normalize [pwd]]/ [file normalize $results]] != 0} {
  puts "spare_group_removed: $results is outside [pwd], so nothing is written"
  exit 1
}

read_db $results/7_eco.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# group centres and logic cells, as the floorplan check takes them
set groups {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[regexp {^spare_g(\d+)_\w+$} [$inst getName] -> number]} {
    dict lappend groups $number [list $inst $x $y]
  } else {
    lappend cells [list $x $y]
  }
}
if {[dict size $groups] < 2} {
  puts "spare_group_removed: [dict size $groups] spare groups, nothing to remove"
  exit 1
}
set centres {}
dict for {number members} $groups {
  set xs 0.0
  set ys 0.0
  foreach member $members {
    set xs [expr {$xs + [lindex $member 1]}]
    set ys [expr {$ys + [lindex $member 2]}]
  }
  lappend centres $number [expr {$xs / [llength $members]}] [expr {$ys / [llength $members]}]
}

# without a group, each cell it serves falls to its second-nearest group
set loss {}
foreach cell $cells {
  lassign $cell x y
  set first 1e30
  set second 1e30
  set nearest ""
  foreach {number cx cy} $centres {
    set distance [expr {hypot($x - $cx, $y - $cy)}]
    if {$distance < $first} {
      set second $first
      set first $distance
      set nearest $number
    } elseif {$distance < $second} {
      set second $distance
    }
  }
  if {![dict exists $loss $nearest] || [dict get $loss $nearest] < $second} {
    dict set loss $nearest $second
  }
}
set victim [lindex [lsort -stride 2 -index 1 -real -decreasing $loss] 0]
set reach [expr {[dict get $loss $victim] / double($dbu)}]

# the gates, ties and tie-low net are dont_touch, and odb refuses to destroy them until it is cleared
set low [$block findNet spare_g${victim}_low]
if {$low ne "NULL"} {
  $low setDoNotTouch 0
}
foreach member [dict get $groups $victim] {
  [lindex $member 0] setDoNotTouch 0
  odb::dbInst_destroy [lindex $member 0]
}
if {$low ne "NULL"} {
  odb::dbNet_destroy $low
}
puts [format "spare_group_removed: spare_g%s removed (%d cells), its farthest cell now %.2f um from a group" \
        $victim [llength [dict get $groups $victim]] $reach]

# written beside and renamed over it, so that a hard-linked copy never changes the original
write_db $results/7_eco.fault.odb
file rename -force $results/7_eco.fault.odb $results/7_eco.odb
