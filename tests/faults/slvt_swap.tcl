# deliberate test bug: every third LVT cell of the final database swapped to its SLVT twin,
# so the SLVT share rises far over the floorplan limit

# the copy must hold its own build folder, because in the checkout build is a link to the
# real results and this script overwrites the final database
set results build/flow/results/asap7/puc/closure
if {[string first [file normalize [pwd]]/ [file normalize $results]] != 0} {
  puts "slvt_swap: $results is outside [pwd], so nothing is written"
  exit 1
}

read_db $results/7_eco.odb
set block [ord::get_db_block]

set candidates 0
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  # the spare gates and ties are dont_touch, and odb refuses to swap them
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name] || [$inst isDoNotTouch]
      || ![regsub {_L$} $name _SL twin_name]} {
    continue
  }
  set twin [[ord::get_db] findMaster $twin_name]
  if {$twin eq "NULL" || [incr candidates] % 3 != 0} {
    continue
  }
  if {![$inst swapMaster $twin]} {
    puts "slvt_swap: [$inst getName] cannot take $twin_name"
    exit 1
  }
  incr swapped
}
puts "slvt_swap: $swapped of $candidates LVT cells swapped to SLVT"

# written beside and renamed over it, so that a hard-linked copy never changes the original
write_db $results/7_eco.fault.odb
file rename -force $results/7_eco.fault.odb $results/7_eco.odb
