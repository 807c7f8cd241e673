set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# port buffer
# The port's BUFx2 driver took 50 ps into the long wire to the root, so a buffer at the pin
# takes that wire instead.
set clock_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2.0 / $dbu}]
set port_y [expr {[$clock_box yMax] / double($dbu) + 1.0}]
insert_buffer -net clk -buffer_cell BUFx12f_ASAP7_75t_SL -location [list $port_x $port_y] \
  -buffer_name clk_port_buffer -net_name clk_port
set port_buffer [[lindex [[$block findNet clk] getITerms] 0] getInst]
set port_net [[$port_buffer findITerm Y] getNet]

# leaf buffers of the ungated register tree
proc ungated_leaf_buffers {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
          continue
        }
        set output [[$inst findITerm Y] getNet]
        set registers 0
        foreach load [$output getITerms] {
          if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]
              && ![string match ICG* [[[$load getInst] getMaster] getName]]} {
            incr registers
          }
        }
        if {$registers > 0} {
          lappend leaves $inst
        } else {
          lappend next $output
        }
      }
    }
    set nets $next
  }
  return $leaves
}

# SRAM port gates
# Each gate takes the input net of the nearest ungated leaf buffer, so that the gate stands in
# for one buffer level and its SRAM pin arrives with the registers around it.
set leaves [ungated_leaf_buffers $port_net]
if {[llength $leaves] == 0} {
  utl::error FLW 934 "no ungated leaf buffer found below clk"
}
foreach entry $::sram_port_gates {
  lassign $entry gate_name old_net
  set gate [$block findInst $gate_name]
  lassign [$gate getLocation] gate_x gate_y
  set nearest ""
  set nearest_distance 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $gate_x) + abs($leaf_y - $gate_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  set tap [[$nearest findITerm A] getNet]
  [$gate findITerm CLK] connect $tap
  utl::info FLW 935 [format "%s on %s, %.1f um from %s" $gate_name [$tap getName] \
    [expr {$nearest_distance / double($dbu)}] [$nearest getName]]
}
detailed_placement

# port budgets follow the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
read_sdc $::env(PUC_SDC)
estimate_parasitics -placement

repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -repair_tns $::env(TNS_END_PERCENT) -verbose
detailed_placement
check_placement -verbose

# trunk rule
# Nets of the tree that drive only buffers and gates get double spacing on M4 to M7 at the
# default width. Double width on M4 and M5 left about 250 LEF58_RECTONLY markers that
# detailed routing did not clear, and on M6 and M7 it breaks the deck's M6.W.3 and M7.W.3
# (no line-end edge at an even multiple of the minimum width), which the router does not
# know. The rule is assigned after repair because repair_timing can stop on tree nets that
# carry a rule (ODB-0445).
create_ndr -name clock_trunk -spacing {M4:M7 *2}
set trunks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && $net ne $port_net} {
    continue
  }
  set loads 0
  set inner 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    if {![regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      set inner 0
    }
  }
  if {$loads > 0 && $inner} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunks
  }
}
utl::info FLW 936 "clock_trunk rule on $trunks nets"

source $::env(FLOW_DIR)/supplies.tcl
