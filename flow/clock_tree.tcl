# the platform estimates clock wire at 51 ohm/um; the tree is routed on M4 to M7, so M5
# (19 ohm/um) is the nearer figure for both the builder and the repair that follows
set_wire_rc -clock -layer M5

# The SRAM clock pins leave the tree together with their port gates, and flow/clock.tcl hangs
# each gate on the register tree once it is built. With the pins alone taken off, the builder
# balanced the unloaded gates against the deep gated branches and put 20 delay buffers ahead
# of each (708 ps at the bank clock pins).
# An ICGx1 took 151 ps and a 314 ps slew into a 25 fF SRAM clock pin, so the port gates are
# sized up to the SLVT x4 gate of the same function.
set block [ord::get_db_block]
set port_gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
set ::sram_port_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || ![string match -nocase *clk [[$iterm getMTerm] getName]]} {
      continue
    }
    set gate [[$net getFirstOutput] getInst]
    set gate_clock [$gate findITerm CLK]
    if {![string match ICG* [[$gate getMaster] getName]] || $gate_clock eq "NULL"} {
      utl::error FLW 933 "[$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
    }
    lappend ::sram_port_gates [list [$gate getName] [[$gate_clock getNet] getName]]
    $gate_clock disconnect
    $gate swapMaster $port_gate_master
  }
}
utl::info FLW 931 "[llength $::sram_port_gates] SRAM port gates taken off the tree"
if {[llength $::sram_port_gates] != 18} {
  utl::error FLW 932 "expected 18 SRAM port gates, found [llength $::sram_port_gates]"
}

# table entry gates
# Each table entry has a gate of its own, which drives only that entry's flops and hangs
# below its table's gate. Each entry gate is placed at the centre of its flops. An ICGx1 took
# about 100 ps into its 10 to 16 flops, and an LVT ICGx2 gave its flops 87 ps of clock slew
# at TT, over sign-off's 60 ps, so the entry gates take the port gates' SLVT ICGx4.
proc load_centre {net} {
  set sum_x 0
  set sum_y 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr loads
    }
  }
  return [list [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]]
}

set entry_gates 0
foreach inst [$block getInsts] {
  if {![regexp {\.g_\w+_entry\\?\[\d+\\?\]\.u_gate\.u_icg$} [$inst getName]]} {
    continue
  }
  $inst setLocation {*}[load_centre [[$inst findITerm GCLK] getNet]]
  $inst swapMaster $port_gate_master
  incr entry_gates
}
utl::info FLW 944 "$entry_gates table entry gates placed at their flops"
if {$entry_gates != 224} {
  utl::error FLW 945 "expected 224 table entry gates, found $entry_gates"
}

# table gates
# The table gates leave the tree with their entry gates below them, because the builder
# put a tree of its own below each gate; flow/clock.tcl builds the branch to the entry gates
# and hangs each table gate on the register tree. Each table gate is placed at the centre of
# its entry gates.
set ::table_gates {}
foreach inst [$block getInsts] {
  if {![regexp {\.u_(table|reciprocal|area)_gate\.u_icg$} [$inst getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal] && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      utl::error FLW 947 "[$inst getName] drives [[$iterm getInst] getName], which is not an entry gate"
    }
  }
  $inst setLocation {*}[load_centre $gated]
  set gate_clock [$inst findITerm CLK]
  lappend ::table_gates [list [$inst getName] [[$gate_clock getNet] getName]]
  $gate_clock disconnect
  $inst swapMaster $port_gate_master
}
utl::info FLW 948 "[llength $::table_gates] table gates taken off the tree"
if {[llength $::table_gates] != 3} {
  utl::error FLW 949 "expected 3 table gates, found [llength $::table_gates]"
}
detailed_placement

# spare flops stay off the tree, with their clock pins on their group's tie-low
foreach inst [$block getInsts] {
  if {![string match spare_g*_flop [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || ![string match spare_g*_low [$net getName]]} {
    utl::error FLW 974 "spare flop [$inst getName] has its clock pin off its tie-low"
  }
}
