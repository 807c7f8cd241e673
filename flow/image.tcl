read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(IMAGE_BOXES) w]
set die [$block getDieArea]
puts $out "die 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $out [format "blockage %.3f %.3f %.3f %.3f" {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]]
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    set unit macro
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  } elseif {[string match spare_g* [$inst getName]]} {
    set unit spare
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![string match spare_g*_low [[$iterm getNet] getName]]} {
        set unit spare_used
      }
    }
  } elseif {[regexp {^(u_[a-z_]+)} [$inst getName] -> unit]} {
  } else {
    set unit other
  }
  puts $out [format "%s %.3f %.3f %.3f %.3f" $unit {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]]
}
close $out
