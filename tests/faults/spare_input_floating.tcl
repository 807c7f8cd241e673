# deliberate test bug: input B of the NAND2 of spare group 00 is taken off the group's tie-low
# and left on no net, as a metal-only change that frees the wrong pin would leave it

# the copy must hold its own build folder, because in the checkout build is a link to the
# real results and this script overwrites the final database
set results build/flow/results/asap7/puc/closure
if {[string first [file normalize [pwd]]/ [file normalize $results]] != 0} {
  puts "spare_input_floating: $results is outside [pwd], so nothing is written"
  exit 1
}

read_db $results/7_eco.odb
set block [ord::get_db_block]

set inst [$block findInst spare_g00_nand2]
if {$inst eq "NULL"} {
  puts "spare_input_floating: no spare_g00_nand2 in $results/7_eco.odb"
  exit 1
}
set pin [$inst findITerm B]
set net [$pin getNet]
if {$net eq "NULL" || [$net getName] ne "spare_g00_low"} {
  puts "spare_input_floating: spare_g00_nand2/B is not on spare_g00_low"
  exit 1
}

# odb refuses to disconnect a pin of a dont_touch cell or net, so the flags are cleared for
# the cut and set again, to leave the tie rule as the only one broken
$inst setDoNotTouch 0
$net setDoNotTouch 0
$pin disconnect
$inst setDoNotTouch 1
$net setDoNotTouch 1
puts "spare_input_floating: spare_g00_nand2/B taken off spare_g00_low"

# written beside and renamed over it, so that a hard-linked copy never changes the original
write_db $results/7_eco.fault.odb
file rename -force $results/7_eco.fault.odb $results/7_eco.odb
