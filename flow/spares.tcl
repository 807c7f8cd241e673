# spare groups for metal-only changes
# Every group holds the same mix, so that a change can be served from whichever group lies
# nearest. The library has no multiplexer, so the AO22 with one of the inverters on its
# select serves as one.
set ::spare_mix {
  nand2 NAND2x1_ASAP7_75t_L  nor2 NOR2x1_ASAP7_75t_L  and2 AND2x2_ASAP7_75t_L  or2 OR2x2_ASAP7_75t_L
  inv0 INVx1_ASAP7_75t_L  inv1 INVx1_ASAP7_75t_L  buf0 BUFx2_ASAP7_75t_L  buf1 BUFx2_ASAP7_75t_L
  nand4 NAND4xp75_ASAP7_75t_L  nor4 NOR4xp75_ASAP7_75t_L  aoi22 AOI22xp5_ASAP7_75t_L
  oai22 OAI22xp5_ASAP7_75t_L  xor2 XOR2xp5_ASAP7_75t_L  ao22 AO22x1_ASAP7_75t_L
  flop SDFHx1_ASAP7_75t_L  tielo TIELOx1_ASAP7_75t_L  tiehi TIEHIx1_ASAP7_75t_L
}

# the group is drawn in three rows of about 2.4 um, which fit between the sort's strips
set ::spare_rows {
  {flop nand4 tielo tiehi}
  {nor4 nand2 nor2 and2 or2 inv0}
  {aoi22 oai22 xor2 ao22 buf0 buf1 inv1}
}

# reach from a logic cell to the centre of its nearest group, in um; the units where late
# changes are most likely get twice the density of groups, so their reach is 1/sqrt(2) of it
set ::spare_reach 17.0
set ::spare_dense_units {u_correction u_register_port u_event_control}

proc spare_is_spare {inst} {
  string match spare_g* [$inst getName]
}

proc spare_group_area {} {
  set db [ord::get_db]
  set area 0.0
  foreach {kind master} $::spare_mix {
    set cell [$db findMaster $master]
    set area [expr {$area + [$cell getWidth] * [$cell getHeight]}]
  }
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  expr {$area / double($dbu * $dbu)}
}

# Groups are placed by reach, after global placement, so the floorplan reserves room for an
# estimate: on the placement of release 1.2, 46 groups covered 14,415 um2 of core outside the
# macros, one group to 313 um2.
proc spare_group_estimate {logic_core_um2} {
  expr {int(ceil($logic_core_um2 / 313.0))}
}

# Global placement leaves some cells over a macro, where detailed placement takes them out
# again; they are left out here, and the final database is judged by the floorplan check.
proc spare_logic_cells {block} {
  set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [spare_is_spare $inst]
        || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set covered 0
    foreach macro $macros {
      if {$x > [$macro xMin] && $x < [$macro xMax] && $y > [$macro yMin] && $y < [$macro yMax]} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend cells [list [$inst getName] $x $y]
    }
  }
  return $cells
}

# free site intervals of each row line, with macros, taps, blockages and placed spares taken
# out; a line is split into several rows by the macros, and every row is one site high
proc spare_cut {intervals shape} {
  set cut {}
  foreach interval $intervals {
    lassign $interval left right
    if {[lindex $shape 2] <= $left || [lindex $shape 0] >= $right} {
      lappend cut $interval
      continue
    }
    if {[lindex $shape 0] > $left} {
      lappend cut [list $left [lindex $shape 0]]
    }
    if {[lindex $shape 2] < $right} {
      lappend cut [list [lindex $shape 2] $right]
    }
  }
  return $cut
}

proc spare_free_rows {block} {
  set lines {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend lines [$box yMin] [list $row [$box xMin] [$box xMax]]
  }
  set ys [lsort -integer [dict keys $lines]]
  set bottom [lindex $ys 0]
  set height [[[lindex [dict get $lines $bottom] 0 0] getSite] getHeight]
  set shapes {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [spare_is_spare $inst]} {
      set box [$inst getBBox]
      lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set filed {}
  foreach shape $shapes {
    set first [expr {max(0, ([lindex $shape 1] - $bottom) / $height)}]
    set last [expr {([lindex $shape 3] - 1 - $bottom) / $height}]
    for {set r $first} {$r <= $last} {incr r} {
      dict lappend filed [expr {$bottom + $r * $height}] $shape
    }
  }
  set free {}
  foreach y $ys {
    set segments [lsort -integer -index 1 [dict get $lines $y]]
    set intervals [lmap segment $segments {lrange $segment 1 2}]
    if {[dict exists $filed $y]} {
      foreach shape [dict get $filed $y] {
        if {[lindex $shape 1] < $y + $height && [lindex $shape 3] > $y} {
          set intervals [spare_cut $intervals $shape]
        }
      }
    }
    lappend free [list [lindex $segments 0 0] $y $intervals]
  }
  return $free
}

proc spare_row_width {kinds} {
  set db [ord::get_db]
  set width 0
  foreach kind $kinds {
    incr width [[$db findMaster [dict get $::spare_mix $kind]] getWidth]
  }
  return $width
}

proc spare_fits {intervals start width} {
  foreach interval $intervals {
    if {$start >= [lindex $interval 0] && $start + $width <= [lindex $interval 1]} {
      return 1
    }
  }
  return 0
}

# a site for a group near x y: consecutive rows with one site-aligned x that fits each of
# them, searched outward from the target
proc spare_find_site {rows x y} {
  set widths [lmap kinds $::spare_rows {spare_row_width $kinds}]
  set site [[[lindex $rows 0 0] getSite] getWidth]
  set origin [lindex [[lindex $rows 0 0] getOrigin] 0]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set count [llength $::spare_rows]
  set middle [expr {$x - [lindex $widths 0] / 2}]
  set middle [expr {$origin + (($middle - $origin) / $site) * $site}]
  set nearest 0
  set best [expr {1 << 60}]
  for {set index 0} {$index < [llength $rows]} {incr index} {
    set distance [expr {abs([lindex $rows $index 1] - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $index
    }
  }
  set nearest [expr {$nearest - $count / 2}]
  for {set shift 0} {$shift < 60} {incr shift} {
    foreach first [lsort -unique [list [expr {$nearest - $shift}] [expr {$nearest + $shift}]]] {
      if {$first < 0 || $first + $count > [llength $rows]} {
        continue
      }
      for {set offset 0} {$offset < 20 * $dbu} {incr offset $site} {
        foreach start [lsort -unique [list [expr {$middle - $offset}] [expr {$middle + $offset}]]] {
          set fits 1
          for {set r 0} {$r < $count} {incr r} {
            if {![spare_fits [lindex $rows [expr {$first + $r}] 2] $start [lindex $widths $r]]} {
              set fits 0
              break
            }
          }
          if {$fits} {
            return [list $first $start]
          }
        }
      }
    }
  }
  return ""
}

proc spare_place_group {block rows index first start} {
  set db [ord::get_db]
  set low_name [format spare_g%02d_low $index]
  set low [odb::dbNet_create $block $low_name]
  $low setSigType SIGNAL
  set insts {}
  for {set r 0} {$r < [llength $::spare_rows]} {incr r} {
    lassign [lindex $rows [expr {$first + $r}]] row bottom intervals
    set x $start
    foreach kind [lindex $::spare_rows $r] {
      set master [$db findMaster [dict get $::spare_mix $kind]]
      set inst [odb::dbInst_create $block $master [format spare_g%02d_%s $index $kind]]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $bottom
      $inst setPlacementStatus FIRM
      incr x [$master getWidth]
      dict set insts $kind $inst
    }
  }

  # every input on the group's tie-low, every output open
  # The supply pins are connected here as well, because global_connect skips a dont_touch
  # cell (ODB-0383) and would leave the gates and ties of every group unpowered.
  set power [$block findNet VDD]
  set ground [$block findNet VSS]
  if {$power eq "NULL" || $ground eq "NULL"} {
    utl::error FLW 975 "no VDD or VSS net for the spare groups"
  }
  [[dict get $insts tielo] findITerm L] connect $low
  dict for {kind inst} $insts {
    foreach iterm [$inst getITerms] {
      switch [[$iterm getMTerm] getSigType] {
        POWER {$iterm connect $power}
        GROUND {$iterm connect $ground}
      }
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    if {$kind ne "flop"} {
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1
  return $insts
}

proc spare_centre {insts} {
  set xs 0
  set ys 0
  dict for {kind inst} $insts {
    set box [$inst getBBox]
    incr xs [expr {([$box xMin] + [$box xMax]) / 2}]
    incr ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [expr {$xs / [dict size $insts]}] [expr {$ys / [dict size $insts]}]
}

# Groups go where the farthest logic cell lies from every group placed so far, first over the
# dense units at their shorter reach and then over the whole core, until every cell is in
# reach. Each centre is taken from the group as placed, since its site can lie a few um away.
proc spare_insert {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells [spare_logic_cells $block]
  set dense {}
  foreach cell $cells {
    foreach unit $::spare_dense_units {
      if {[string match ${unit}.* [lindex $cell 0]] || [string match ${unit}/* [lindex $cell 0]]} {
        lappend dense $cell
      }
    }
  }

  set rows [spare_free_rows $block]
  set centres {}
  set index 0
  foreach {set reach} [list $dense [expr {$::spare_reach / sqrt(2.0)}] $cells $::spare_reach] {
    set limit [expr {$reach * $dbu}]
    set distance [lrepeat [llength $set] 1e30]
    foreach centre $centres {
      lassign $centre cx cy
      set i 0
      foreach cell $set {
        set d [expr {hypot([lindex $cell 1] - $cx, [lindex $cell 2] - $cy)}]
        if {$d < [lindex $distance $i]} {
          lset distance $i $d
        }
        incr i
      }
    }
    while {[llength $set]} {
      set far 0
      set worst -1
      set i 0
      foreach d $distance {
        if {$d > $worst} {
          set worst $d
          set far $i
        }
        incr i
      }
      if {$worst <= $limit} {
        break
      }
      lassign [lindex $set $far] name x y
      set site [spare_find_site $rows $x $y]
      if {$site eq ""} {
        utl::error FLW 971 "no free site for a spare group near $name"
      }
      set insts [spare_place_group $block $rows $index {*}$site]
      set rows [spare_free_rows $block]
      set centre [spare_centre $insts]
      lappend centres $centre
      incr index
      lassign $centre cx cy
      set i 0
      foreach cell $set {
        set d [expr {hypot([lindex $cell 1] - $cx, [lindex $cell 2] - $cy)}]
        if {$d < [lindex $distance $i]} {
          lset distance $i $d
        }
        incr i
      }

      # a cell whose nearest free site lies beyond its reach is served by that group, so
      # that the search does not return to it
      if {[lindex $distance $far] > $limit} {
        lset distance $far 0
      }
    }
  }
  utl::info FLW 972 [format "%d spare groups of %d cells, %.1f um2" $index [expr {[llength $::spare_mix] / 2}] \
                       [expr {$index * [spare_group_area]}]]
  return $index
}
