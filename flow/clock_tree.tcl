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
# Each table entry has a gate of its own, which drives only that entry's flops. Left on the
# tree, each gate got a small tree of three buffers below it, so the gates leave the tree like
# the SRAM port gates and are hung on it by flow/clock.tcl. Each gate is placed at the centre
# of its flops first. An ICGx1 took about 100 ps into its 10 to 16 flops, 40 to 70 ps after
# the other registers, and an LVT ICGx2 gave its flops 87 ps of clock slew at TT, over
# sign-off's 60 ps, so the entry gates take the port gates' SLVT ICGx4.
set entry_gate_master $port_gate_master
set ::table_gates {}
foreach inst [$block getInsts] {
  if {![regexp {\.g_\w+_entry\\?\[\d+\\?\]\.u_gate\.u_icg$} [$inst getName]]} {
    continue
  }
  set gate_clock [$inst findITerm CLK]
  set gated [[$inst findITerm GCLK] getNet]
  set sum_x 0
  set sum_y 0
  set sinks 0
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr sinks
    }
  }
  $inst setLocation [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]
  lappend ::table_gates [list [$inst getName] [[$gate_clock getNet] getName]]
  $gate_clock disconnect
  $inst swapMaster $entry_gate_master
}
utl::info FLW 944 "[llength $::table_gates] table entry gates taken off the tree"
if {[llength $::table_gates] != 224} {
  utl::error FLW 945 "expected 224 table entry gates, found [llength $::table_gates]"
}
detailed_placement
