# deliberate test bug: one register clock pin moved onto the clock root net, ahead of the
# tree, in the final database, so its insertion delay falls far below the rest

# the copy must hold its own build folder, because in the checkout build is a link to the
# real results and this script overwrites the final database
set results build/flow/results/asap7/puc/closure
if {[string first [file normalize [pwd]]/ [file normalize $results]] != 0} {
  puts "clock_root_tap: $results is outside [pwd], so nothing is written"
  exit 1
}

read_db $results/7_eco.odb
set block [ord::get_db_block]

# root net: the output of the port buffer behind clk
set port_loads [[[$block findBTerm clk] getNet] getITerms]
if {[llength $port_loads] != 1} {
  puts "clock_root_tap: clk drives [llength $port_loads] pins, expected the port buffer only"
  exit 1
}
set root [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
set register [$block findInst {u_ingest0.deposit_energy\[7\]$_DFF_P_}]
if {$register eq "NULL" || $root eq "NULL"} {
  puts "clock_root_tap: register or clock root not found"
  exit 1
}
set pin [$register findITerm CLK]
puts "clock_root_tap: [$register getName]/CLK from [[$pin getNet] getName] to [$root getName]"
$pin disconnect
$pin connect $root

# written beside and renamed over it, so that a hard-linked copy never changes the original
write_db $results/7_eco.fault.odb
file rename -force $results/7_eco.fault.odb $results/7_eco.odb
