# deliberate test bug: the 200th flop of chain 7 swapped to its falling-edge twin (SDFL for
# SDFH), as a sizing step that mixes up the two would leave it; the chain still traces, so
# only the shift simulation sees that one bit is lost

# the copy must hold its own build folder, because in the checkout build is a link to the
# real results and this script overwrites the final database
set results build/flow/results/asap7/puc/closure
if {[string first [file normalize [pwd]]/ [file normalize $results]] != 0} {
  puts "scan_negedge_flop: $results is outside [pwd], so nothing is written"
  exit 1
}

read_db $results/7_eco.odb
set block [ord::get_db_block]

# next scan flop behind a net, through buffers, inverters and the hold cells of the scan path
proc next_scan_flop {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
    set next {}
    foreach current $nets {
      foreach pin [$current getITerms] {
        set inst [$pin getInst]
        set master [[$inst getMaster] getName]
        set terminal [[$pin getMTerm] getName]
        if {[string match SDF* $master] && $terminal eq "SI"} {
          return $inst
        }
        if {[regexp {^(BUF|HB|INV)} $master] && $terminal eq "A"} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  return NULL
}

set net [[$block findBTerm {scan_in[7]}] getNet]
for {set position 1} {$position <= 200} {incr position} {
  set flop [next_scan_flop $net]
  if {$flop eq "NULL"} {
    puts "scan_negedge_flop: chain 7 ends before flop $position"
    exit 1
  }
  set net [[$flop findITerm QN] getNet]
}

set name [[$flop getMaster] getName]
if {![regsub {^SDFH} $name SDFL twin_name]} {
  puts "scan_negedge_flop: [$flop getName] is $name, not a rising-edge scan flop"
  exit 1
}
set twin [[ord::get_db] findMaster $twin_name]
if {$twin eq "NULL" || ![$flop swapMaster $twin]} {
  puts "scan_negedge_flop: [$flop getName] cannot take $twin_name"
  exit 1
}
puts "scan_negedge_flop: [$flop getName] from $name to $twin_name"

# written beside and renamed over it, so that a hard-linked copy never changes the original
write_db $results/7_eco.fault.odb
file rename -force $results/7_eco.fault.odb $results/7_eco.odb
