# leakage recovery on the routed database
# Setup repair swaps cells to SLVT, which leaks about six times as much as LVT at SS. A
# swapped cell goes back to LVT where every path through its output keeps the guard of setup
# slack at SS in func afterwards. The candidates are taken in batches by falling slack, each
# batch is swapped at once and timed once, and every cell whose output then lies under the
# guard goes back to SLVT, as does one whose output slew rises over the limit given. LVT and SLVT cells
# share their footprint and pins, so no wire changes.
proc leakage_candidates {guard} {
  set db [ord::get_db]
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_SL $master] || [regexp {^(ICG|TAP|FILL|DECAP)} $master]
        || [string match spare_g* [$inst getName]]} {
      continue
    }
    set lvt [$db findMaster [string map {_75t_SL _75t_L} $master]]
    if {$lvt eq "NULL"} {
      continue
    }
    set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}}]
    if {[llength $outputs] != 1 || [[[lindex $outputs 0] getNet] getSigType] eq "CLOCK"} {
      continue
    }
    set pin [get_pins [string map {\\ ""} "[$inst getName]/[[[lindex $outputs 0] getMTerm] getName]"]]
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack >= $guard} {
      lappend candidates [list $inst $pin $slack [$inst getMaster] $lvt]
    }
  }
  return [lsort -real -decreasing -index 2 $candidates]
}

# A batch's failures are often failures only beside another cell of the same batch, which
# falls into the same batch again, so the passes repeat on the cells left, with their slack
# timed again and batches a quarter the size, until a pass takes few.
proc recover_leakage {guard batch slew_limit} {
  set swapped {}
  for {set pass 0} {$pass < 3} {incr pass} {
    set candidates [leakage_candidates $guard]
    set size [expr {max(1, $batch >> (2 * $pass))}]
    set taken 0
    for {set first 0} {$first < [llength $candidates]} {incr first $size} {
      set group [lrange $candidates $first [expr {$first + $size - 1}]]
      foreach entry $group {
        [lindex $entry 0] swapMaster [lindex $entry 4]
      }
      set failed {}
      foreach entry $group {
        lassign $entry inst pin slack slvt lvt
        if {[get_property $pin slack_max] < $guard || [get_property $pin slew_max] > $slew_limit} {
          lappend failed $entry
        } else {
          lappend swapped $inst
          incr taken
        }
      }
      # going back to SLVT only speeds the paths up, so the cells that passed keep the guard
      foreach entry $failed {
        [lindex $entry 0] swapMaster [lindex $entry 3]
      }
    }
    utl::info FLW 954 "leakage pass $pass, batches of $size: $taken of [llength $candidates] SLVT cells with $guard ps of setup slack back to LVT"
    if {$taken < 0.02 * [llength $candidates] || $taken == 0} {
      break
    }
  }
  return $swapped
}
