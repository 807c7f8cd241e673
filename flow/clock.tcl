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
        # the builder's dummy loads drive nothing
        if {$output eq "NULL"} {
          continue
        }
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
# Each gate takes the input net of the buffer that drives the nearest ungated leaf buffer. An
# ICGx4 into the 25 fF SRAM pin takes about as long as two buffer levels, so the gate stands
# in for the branch buffer and the leaf buffer, and its SRAM pin arrives with the registers
# around it. One level lower, the SRAM pins came 50 ps after the registers' mean.
set leaves [ungated_leaf_buffers $port_net]
if {[llength $leaves] == 0} {
  utl::error FLW 934 "no ungated leaf buffer found below clk"
}
foreach entry [concat $::sram_port_gates $::table_gates] {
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
  set branch [[$tap getFirstOutput] getInst]
  if {[string match BUF* [[$branch getMaster] getName]]} {
    set tap [[$branch findITerm A] getNet]
  }
  [$gate findITerm CLK] connect $tap
  utl::info FLW 935 [format "%s on %s, %.1f um from %s" $gate_name [$tap getName] \
    [expr {$nearest_distance / double($dbu)}] [$nearest getName]]
}
detailed_placement

# tree nets spread too wide
# A tree net's wire may add at most 80 ps of slew at SS, the share that the 100 ps clock slew
# target leaves beside the 60 ps of its driver. With the platform's clock wire figures and the
# loads spread along the wire, the Elmore time constant r*L*(c*L/2 + C/2) must stay under
# 80 ps / ln 9 = 36.4 ps, where L is the farthest load from the driver and C the pin load.
# A tree buffer over the bound moves to the centre of its loads where that is enough. Other
# nets have their loads split by halves along the longer side until each group passes from
# its centre. The nearest group that passes from the driver stays on it, and a single load
# stays too, because a buffer beside it would not shorten its wire.
set ::clock_wire_r 0.0514
set ::clock_wire_c 0.1445
set ::clock_tau_max [expr {80.0 / log(9.0)}]
set ::split_cell BUFx12f_ASAP7_75t_SL

proc tree_net_tau {x y loads} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set length 0.0
  set capacitance 0.0
  foreach load $loads {
    lassign $load load_x load_y pin_cap
    set length [expr {max($length, (abs($load_x - $x) + abs($load_y - $y)) / double($dbu))}]
    set capacitance [expr {$capacitance + $pin_cap}]
  }
  return [expr {$::clock_wire_r * $length * ($::clock_wire_c * $length / 2.0 + $capacitance / 2.0)}]
}

proc tree_group_center {loads} {
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    incr sum_x [lindex $load 0]
    incr sum_y [lindex $load 1]
  }
  return [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
}

proc tree_split_groups {loads} {
  lassign [tree_group_center $loads] x y
  if {[llength $loads] == 1 || [tree_net_tau $x $y $loads] <= $::clock_tau_max} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [tree_split_groups [lrange $sorted 0 [expr {$half - 1}]]] \
                 [tree_split_groups [lrange $sorted $half end]]]
}

proc tree_net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [get_pins [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"]]
    set pin_cap [get_property [lindex [get_lib_pins */[[$inst getMaster] getName]/[[$iterm getMTerm] getName]] 0] capacitance]
    lassign [$inst getLocation] x y
    lappend loads [list $x $y $pin_cap $pin]
  }
  return $loads
}

# a copy of a branch buffer on the same input net, for one group of its loads; the edits go
# straight to the database, so the parasitics are estimated again before the next insertion
proc clone_tree_buffer {driver_inst group} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set name "clock_clone_[incr ::clock_clones]"
  set clone [odb::dbInst_create $block [$driver_inst getMaster] $name]
  lassign [tree_group_center $group] x y
  $clone setLocation $x $y
  $clone setPlacementStatus PLACED
  [$clone findITerm A] connect [[$driver_inst findITerm A] getNet]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$clone findITerm Y] connect $net
  foreach load $group {
    set iterm [sta::sta_to_db_pin [lindex $load 3]]
    $iterm disconnect
    $iterm connect $net
  }
}

proc split_wide_tree_nets {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set changed 0
  estimate_parasitics -placement
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|ICG)} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set driver_inst [$driver getInst]
    lassign [$driver_inst getLocation] driver_x driver_y
    set loads [tree_net_loads $net]
    set tau [tree_net_tau $driver_x $driver_y $loads]
    if {[llength $loads] < 2 || $tau <= $::clock_tau_max} {
      continue
    }
    set input_net NULL
    if {[string match BUF* [[$driver_inst getMaster] getName]]} {
      set input_net [[$driver_inst findITerm A] getNet]
    }
    set movable [expr {$input_net ne "NULL" && [llength [$input_net getBTerms]] == 0}]

    # a branch buffer away from the centre of its loads moves there where that is enough; its
    # input net is judged in the next pass
    lassign [tree_group_center $loads] center_x center_y
    if {$movable && [tree_net_tau $center_x $center_y $loads] <= $::clock_tau_max} {
      $driver_inst setLocation $center_x $center_y
      utl::info FLW 937 [format "%s: %d loads, tau %.1f ps, driver moved %.1f um to their centre" [$net getName] \
        [llength $loads] $tau [expr {(abs($center_x - $driver_x) + abs($center_y - $driver_y)) / double($dbu)}]]
      incr changed
      continue
    }

    # The port buffer keeps its place at the pin, so loads that pass together get a repeater
    # halfway to their centre.
    set groups [tree_split_groups $loads]
    if {[llength $groups] == 1} {
      set x [expr {($driver_x + $center_x) / 2.0 / $dbu}]
      set y [expr {($driver_y + $center_y) / 2.0 / $dbu}]
      estimate_parasitics -placement
      insert_buffer -buffer_cell $::split_cell -load_pins [lmap load $loads {lindex $load 3}] -location [list $x $y] \
        -buffer_name clock_repeater -net_name clock_repeater_net
      [[sta::sta_to_db_pin [lindex $loads 0 3]] getNet] setSigType CLOCK
      utl::info FLW 937 [format "%s: %d loads, tau %.1f ps, repeater halfway to their centre" [$net getName] \
        [llength $loads] $tau]
      incr changed
      continue
    }

    # Other groups get a copy of a branch buffer on its input net, so that their loads keep
    # the depth of the tree; behind a clock gate, or the port buffer, they get a buffer.
    set kept ""
    set kept_distance 0
    foreach group $groups {
      lassign [tree_group_center $group] x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {[tree_net_tau $driver_x $driver_y $group] <= $::clock_tau_max && ($kept eq "" || $distance < $kept_distance)} {
        set kept $group
        set kept_distance $distance
      }
    }
    set added 0
    foreach group $groups {
      if {$group eq $kept || [llength $group] == 1} {
        continue
      }
      if {$movable} {
        clone_tree_buffer $driver_inst $group
      } else {
        lassign [tree_group_center $group] x y
        estimate_parasitics -placement
        insert_buffer -buffer_cell $::split_cell -load_pins [lmap load $group {lindex $load 3}] \
          -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
          -buffer_name clock_split_buffer -net_name clock_split_net
        [[sta::sta_to_db_pin [lindex $group 0 3]] getNet] setSigType CLOCK
      }
      incr added
    }
    utl::info FLW 937 [format "%s: %d loads, tau %.1f ps, %d groups, %d %s" [$net getName] \
      [llength $loads] $tau [llength $groups] $added [expr {$movable ? "copies of the driver" : "buffers"}]]
    incr changed $added
  }
  return $changed
}

# table branches
# Each table gate drives its entry gates through buffers, one for every group of at most 16
# entry gates that passes the wire bound from its centre, so every entry gate of a table
# sits at the same depth. An ICGx4 into the eight branch buffers of the density table, spread
# over 72 um, gave 111 ps of slew at SS, so a gate with more than four branch buffers drives
# them through a second level, four to a buffer. The table gate then moves to the centre of
# its loads.
proc table_groups {loads size} {
  set groups {}
  foreach group [tree_split_groups $loads] {
    while {[llength $group] > $size} {
      set xs [lmap load $group {lindex $load 0}]
      set ys [lmap load $group {lindex $load 1}]
      set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                      ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
      set sorted [lsort -integer -index $axis $group]
      set half [expr {[llength $sorted] / 2}]
      lappend groups {*}[table_groups [lrange $sorted 0 [expr {$half - 1}]] $size]
      set group [lrange $sorted $half end]
    }
    lappend groups $group
  }
  return $groups
}

proc buffer_table_groups {net size} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set groups [table_groups [tree_net_loads $net] $size]
  foreach group $groups {
    lassign [tree_group_center $group] x y
    estimate_parasitics -placement
    insert_buffer -buffer_cell $::split_cell -load_pins [lmap load $group {lindex $load 3}] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name table_branch_buffer -net_name table_branch_net
    [[sta::sta_to_db_pin [lindex $group 0 3]] getNet] setSigType CLOCK
  }
  return [llength $groups]
}

foreach entry $::table_gates {
  set gate [$block findInst [lindex $entry 0]]
  set gated [[$gate findITerm GCLK] getNet]
  $gated setSigType CLOCK
  set branches [buffer_table_groups $gated 16]
  set upper 0
  if {$branches > 4} {
    set upper [buffer_table_groups $gated 4]
  }
  $gate setLocation {*}[tree_group_center [tree_net_loads $gated]]
  utl::info FLW 950 "[lindex $entry 0]: $branches branch buffers, $upper above them"
}
detailed_placement

# the buffers that a split adds load their driver's net in turn, so the pass repeats
set ::clock_clones 0
for {set pass 0} {$pass < 4} {incr pass} {
  set changed [split_wide_tree_nets]
  utl::info FLW 938 "tree split pass $pass: $changed buffers moved or added"
  if {$changed == 0} {
    break
  }
}
detailed_placement

# latency after the edits
# The builder balanced the ungated register tree against the gated ones with a chain of
# delay buffers, before the SRAM gates and the moves above loaded that tree. A buffer with a
# single buffer load is taken out while the mid-range of the sinks below it lies later than
# that of the other sinks by more than half its own delay.
proc tree_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
          lappend sinks [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        } else {
          foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $sinks
}

proc remove_late_chain_buffer {} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set all {}
  foreach sink [tree_sinks [[$block findBTerm clk] getNet]] {
    set arrival [get_property [get_pins $sink] arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      dict set all $sink $arrival
    }
  }
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    set input [[$inst findITerm A] getNet]
    if {$output eq "NULL" || $input eq "NULL" || [$output getSigType] ne "CLOCK" || [llength [$input getBTerms]]} {
      continue
    }
    set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      continue
    }
    set below {}
    foreach sink [tree_sinks $output] {
      if {[dict exists $all $sink]} {
        dict set below $sink [dict get $all $sink]
      }
    }
    if {[dict size $below] == 0 || [dict size $below] == [dict size $all]} {
      continue
    }
    set others [lmap {sink arrival} $all {expr {[dict exists $below $sink] ? [continue] : $arrival}}]
    set name [$inst getName]
    set delay [expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
    set late [expr {([tcl::mathfunc::min {*}[dict values $below]] + [tcl::mathfunc::max {*}[dict values $below]]) / 2.0
                    - ([tcl::mathfunc::min {*}$others] + [tcl::mathfunc::max {*}$others]) / 2.0}]
    if {$late > $delay / 2.0} {
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $input
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      utl::info FLW 939 [format "%s taken out: the %d sinks below it are %.1f ps late at mid-range, its delay %.1f ps" \
        $name [dict size $below] $late $delay]
      return 1
    }
  }
  return 0
}

# table gate taps
# The builder balanced its tree without the table branches, which hold two gates and a buffer.
# Each table gate is tried on every net on the way from its first tap to the port buffer. It
# stays on the one that gives the narrowest range of arrivals over its flops and the other
# sinks together, and among those within 2 ps of it, on the one that brings the mid-range
# of its flops nearest to that of the others. The three gates see each other's taps, so the
# choice is made twice.
proc tap_candidates {net} {
  set block [ord::get_db_block]
  set port_net [[[[lindex [[$block findNet clk] getITerms] 0] getInst] findITerm Y] getNet]
  set candidates [list $net]
  while {$net ne $port_net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    lappend candidates $net
  }
  return $candidates
}

proc sink_arrivals {sinks} {
  set arrivals {}
  foreach sink $sinks {
    set arrival [get_property [get_pins $sink] arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      lappend arrivals $arrival
    }
  }
  return $arrivals
}

proc place_table_taps {} {
  set block [ord::get_db_block]
  set all_sinks [tree_sinks [[$block findBTerm clk] getNet]]
  foreach entry $::table_gates {
    set gate [$block findInst [lindex $entry 0]]
    set clock_pin [$gate findITerm CLK]
    set own [tree_sinks [[$gate findITerm GCLK] getNet]]
    set own_set [dict create {*}[concat {*}[lmap sink $own {list $sink 1}]]]
    set others [lmap sink $all_sinks {expr {[dict exists $own_set $sink] ? [continue] : $sink}}]
    if {![dict exists $::table_taps [lindex $entry 0]]} {
      dict set ::table_taps [lindex $entry 0] [tap_candidates [$clock_pin getNet]]
    }
    set tries {}
    foreach candidate [dict get $::table_taps [lindex $entry 0]] {
      $clock_pin disconnect
      $clock_pin connect $candidate
      estimate_parasitics -placement
      set own_arrivals [sink_arrivals $own]
      set other_arrivals [sink_arrivals $others]
      if {[llength $own_arrivals] != [llength $own]} {
        utl::error FLW 951 "[lindex $entry 0] on [$candidate getName]: [llength $own_arrivals] of [llength $own] flops timed"
      }
      lassign [list [tcl::mathfunc::min {*}$own_arrivals] [tcl::mathfunc::max {*}$own_arrivals]] own_min own_max
      lassign [list [tcl::mathfunc::min {*}$other_arrivals] [tcl::mathfunc::max {*}$other_arrivals]] other_min other_max
      set span [expr {max($own_max, $other_max) - min($own_min, $other_min)}]
      set offset [expr {abs(($own_min + $own_max) / 2.0 - ($other_min + $other_max) / 2.0)}]
      lappend tries [list $candidate $span $offset]
      utl::info FLW 952 [format "%s on %s: flops %.1f to %.1f ps, others %.1f to %.1f ps" [lindex $entry 0] \
        [$candidate getName] $own_min $own_max $other_min $other_max]
    }
    set narrowest [tcl::mathfunc::min {*}[lmap try $tries {lindex $try 1}]]
    set near [lmap try $tries {expr {[lindex $try 1] <= $narrowest + 2.0 ? $try : [continue]}}]
    lassign [lindex [lsort -real -index 2 $near] 0] best span offset
    $clock_pin disconnect
    $clock_pin connect $best
    utl::info FLW 953 [format "%s on %s, sink range %.1f ps, mid-range %.1f ps from the others'" [lindex $entry 0] \
      [$best getName] $span $offset]
  }
}

set ::table_taps {}
place_table_taps
place_table_taps
estimate_parasitics -placement
while {[remove_late_chain_buffer]} {
}
detailed_placement

# scan chains by leaf
source $::env(FLOW_DIR)/scan.tcl
scan_restitch_by_leaf 15 15
detailed_placement

# port budgets follow the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
read_sdc $::env(PUC_SDC)
estimate_parasitics -placement

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -verbose
source $::env(FLOW_DIR)/hold.tcl
hold_repair $::env(HOLD_SLACK_MARGIN)
detailed_placement

# hold in shift
# func holds scan_en low by case analysis, so the scan inputs and the resets of the shift
# paths get their hold repair with the shift constraints, and func is read back after it
source $::env(FLOW_DIR)/modes.tcl
read_mode shift
estimate_parasitics -placement
hold_repair $::env(HOLD_SLACK_MARGIN)
detailed_placement
read_mode func

# design repair with scan_mode free
# Both modes hold scan_mode by case analysis, so repair never sees the nets that it holds
# constant, while sign-off checks their slew as well: in the first layout of release 1.2 a
# NAND2x1 behind scan_mode drove five loads at 373 ps at SS, over the 320 ps limit. scan_en
# stays held, because its own tree is built before global route.
unset_case_analysis [get_ports scan_mode]
estimate_parasitics -placement
repair_design_helper
detailed_placement
read_mode func
estimate_parasitics -placement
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
