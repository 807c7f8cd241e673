# the two stages of every synchronizer: each first stage by name, and the flop that it feeds
proc scan_synchronizer_stages {block} {
  set stages {}
  foreach inst [$block getInsts] {
    if {![regexp {(^|[./])stage1_q} [$inst getName]]} {
      continue
    }
    dict set stages [$inst getName] 1
    set nets [list [[$inst findITerm QN] getNet]]
    for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        foreach pin [$net getITerms] {
          if {![$pin isInputSignal]} {
            continue
          }
          set load [$pin getInst]
          if {[[$load getMaster] isSequential]} {
            dict set stages [$load getName] 1
          } elseif {[regexp {^(INV|BUF|HB)} [[$load getMaster] getName]]} {
            lappend next [[$load findITerm Y] getNet]
          }
        }
      }
      set nets $next
    }
  }
  return $stages
}

proc scan_swap_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm scan_en] getNet]
  set swapped 0
  set kept {}
  set synchronizers [scan_synchronizer_stages $block]

  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $master_name -> edge size vt]} {
      if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $master_name]} {
        lappend kept "[$inst getName] ($master_name)"
      }
      continue
    }
    if {[dict exists $synchronizers [$inst getName]]} {
      lappend kept "[$inst getName] ($master_name)"
      continue
    }

    # DFFHQN and SDFH both give QN = !D with SE low, so the swap keeps the logic;
    # swapMaster refuses masters with more pins, so the flop is made again under its name
    set scan_master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      utl::error FLW 901 "no scan flop for [$inst getName] ($master_name)"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
  }

  utl::info FLW 902 "scan: $swapped flops swapped to scan flops, [llength $kept] sequential cells left as they are"
  foreach name $kept {
    puts "  not scanned: $name"
  }
  return $swapped
}

# clock port behind a clock pin, through gates and buffers
proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

proc scan_is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# net that an input port reaches after any port buffer
proc scan_input_net {block port} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block ${port}_net]
    $bterm connect $net
    return $net
  }
  set loads {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      lappend loads $pin
    }
  }
  if {[llength $loads] == 1 && [scan_is_buffer [[lindex $loads 0] getInst]]} {
    return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}

# hand the load of an output port's tie cell over to a chain's last flop
proc scan_drive_output {block port net} {
  set tie_net [[$block findBTerm $port] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [$tie_net getFirstOutput]
    if {$driver eq "NULL" || ![scan_is_buffer [$driver getInst]]} {
      break
    }
    set tie_net [[[$driver getInst] findITerm A] getNet]
  }
  set driver [$tie_net getFirstOutput]
  if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 903 "$port is not driven by a tie cell, so it cannot take a scan chain"
  }
  set tie [$driver getInst]
  foreach pin [$tie_net getITerms] {
    if {[$pin getInst] ne $tie} {
      $pin disconnect
      $pin connect $net
    }
  }
  foreach bterm [$tie_net getBTerms] {
    $bterm disconnect
    $bterm connect $net
  }
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $tie_net
}

proc scan_output_net {block inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]_scan_qn]
    $pin connect $net
  }
  return $net
}

# serpentine over one column: north along its west half, back south along its east half
proc scan_column_order {flops} {
  set by_x [lsort -real -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -real -increasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -real -decreasing -index 2 [lrange $by_x $half end]]
  set order {}
  foreach entry [concat $west $east] {
    lappend order [lindex $entry 0]
  }
  return $order
}

proc scan_connect_chain {block index flops} {
  set net [scan_input_net $block "scan_in\[$index\]"]
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [scan_output_net $block $inst]
  }
  scan_drive_output $block "scan_out\[$index\]" $net
}

proc scan_stitch_chains {core_chains cfg_chain} {
  set block [ord::get_db_block]
  set core_flops {}
  set cfg_flops {}

  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_g* [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set entry [list $inst $x $y]
    set root [scan_clock_root [$inst findITerm CLK]]
    switch -- $root {
      clk {
        lappend core_flops $entry
      }
      cfg_clk {
        lappend cfg_flops $entry
      }
      default {
        utl::error FLW 904 "scan flop [$inst getName] has no clock from clk or cfg_clk"
      }
    }
  }

  # columns of equal count from west to east, so chain k ends under column k
  set by_x [lsort -real -index 1 $core_flops]
  set count [llength $by_x]
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {($chain * $count) / $core_chains}]
    set last [expr {(($chain + 1) * $count) / $core_chains - 1}]
    set column [scan_column_order [lrange $by_x $first $last]]
    scan_connect_chain $block $chain $column
    utl::info FLW 905 "scan chain $chain on clk: [llength $column] flops"
  }

  set column [scan_column_order $cfg_flops]
  scan_connect_chain $block $cfg_chain $column
  utl::info FLW 906 "scan chain $cfg_chain on cfg_clk: [llength $column] flops"
}

# chains again after the clock tree
# Each chain hop between flops of one leaf sees almost no skew, while a hop between leaves
# sees the difference of their arrivals and needs hold delay. The flops are therefore taken
# leaf by leaf, with the leaves in a serpentine over columns from west to east, and the order
# is cut into chains of equal length.
proc scan_leaf_of {inst} {
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    utl::error FLW 907 "scan flop [$inst getName] has an undriven clock pin"
  }
  return [$driver getInst]
}

proc scan_nearest_order {flops x y} {
  set order {}
  while {[llength $flops]} {
    set best 0
    set best_distance -1
    set index 0
    foreach entry $flops {
      set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set entry [lindex $flops $best]
    set flops [lreplace $flops $best $best]
    lappend order [lindex $entry 0]
    lassign [lrange $entry 1 2] x y
  }
  return $order
}

# leaves as {leaf x y flops} in columns of about equal flop count from west to east; each
# column runs north along its west half and back south along its east half, so that a chain
# starts and ends at the south edge, beside its scan ports
proc scan_leaf_order {leaves columns} {
  set by_x [lsort -integer -index 1 $leaves]
  set total 0
  foreach leaf $by_x {
    incr total [llength [lindex $leaf 3]]
  }
  set order {}
  set column {}
  set filled 0
  set index 0
  foreach leaf $by_x {
    lappend column $leaf
    incr filled [llength [lindex $leaf 3]]
    if {$filled >= (($index + 1) * $total) / $columns || $leaf eq [lindex $by_x end]} {
      set half [expr {[llength $column] / 2}]
      lappend order {*}[lsort -integer -increasing -index 2 [lrange $column 0 [expr {$half - 1}]]]
      lappend order {*}[lsort -integer -decreasing -index 2 [lrange $column $half end]]
      set column {}
      incr index
    }
  }
  return $order
}

# buffers that fed only scan inputs lose their loads
proc scan_remove_idle_buffers {block names} {
  set removed 0
  while {[llength $names]} {
    set next {}
    foreach name [lsort -unique $names] {
      set net [$block findNet $name]
      if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 1} {
        continue
      }
      set driver [lindex [$net getITerms] 0]
      set inst [$driver getInst]
      if {![$driver isOutputSignal] || ![scan_is_buffer $inst]} {
        continue
      }
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      if {$input ne "NULL"} {
        lappend next [$input getName]
      }
    }
    set names $next
  }
  return $removed
}

# the scan input net after the port buffer, and the input pin of the buffer nearest the
# last flop on the way to the scan output
proc scan_chain_ends {block index} {
  set input_net [scan_input_net $block "scan_in\[$index\]"]
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set load ""
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![scan_is_buffer [$driver getInst]]} {
      break
    }
    set load [[$driver getInst] findITerm A]
    set net [$load getNet]
  }
  set driver [$net getFirstOutput]
  if {$load eq "" || $driver eq "NULL" || ![string match SDF* [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 908 "scan_out\[$index\] is not driven by a scan flop through a port buffer"
  }
  return [list $input_net $load]
}

proc scan_restitch_by_leaf {core_chains cfg_chain} {
  set block [ord::get_db_block]
  set domains [dict create clk {} cfg_clk {}]
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_g* [$inst getName]]} {
      continue
    }
    set root [scan_clock_root [$inst findITerm CLK]]
    if {![dict exists $domains $root]} {
      utl::error FLW 904 "scan flop [$inst getName] has no clock from clk or cfg_clk"
    }
    lassign [$inst getLocation] x y
    dict lappend domains $root [list $inst $x $y [scan_leaf_of $inst]]
  }

  set ends {}
  for {set chain 0} {$chain <= $cfg_chain} {incr chain} {
    dict set ends $chain [scan_chain_ends $block $chain]
  }
  set scan_nets {}
  foreach entry [concat [dict get $domains clk] [dict get $domains cfg_clk]] {
    set pin [[lindex $entry 0] findITerm SI]
    if {[$pin getNet] ne "NULL"} {
      dict set scan_nets [[$pin getNet] getName] 1
    }
    $pin disconnect
  }

  set hops 0
  foreach {root chains first_chain} [list clk $core_chains 0 cfg_clk 1 $cfg_chain] {
    set groups {}
    foreach entry [dict get $domains $root] {
      dict lappend groups [lindex $entry 3] [lrange $entry 0 2]
    }
    set leaves {}
    dict for {leaf flops} $groups {
      set sum_x 0
      set sum_y 0
      foreach entry $flops {
        incr sum_x [lindex $entry 1]
        incr sum_y [lindex $entry 2]
      }
      lappend leaves [list $leaf [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}] $flops]
    }
    set order {}
    set x 0
    set y 0
    foreach leaf [scan_leaf_order $leaves $chains] {
      set flops [scan_nearest_order [lindex $leaf 3] $x $y]
      lappend order {*}$flops
      lassign [[lindex $flops end] getLocation] x y
    }

    set count [llength $order]
    for {set chain 0} {$chain < $chains} {incr chain} {
      set index [expr {$first_chain + $chain}]
      lassign [dict get $ends $index] net port_load
      set flops [lrange $order [expr {($chain * $count) / $chains}] [expr {(($chain + 1) * $count) / $chains - 1}]]
      set previous ""
      foreach inst $flops {
        [$inst findITerm SI] connect $net
        if {$previous ne "" && [scan_leaf_of $previous] ne [scan_leaf_of $inst]} {
          incr hops
        }
        set net [scan_output_net $block $inst]
        set previous $inst
      }
      $port_load disconnect
      $port_load connect $net
      utl::info FLW 905 "scan chain $index on $root: [llength $flops] flops"
    }
    utl::info FLW 910 "$root: [llength $leaves] leaves, [llength $order] flops"
  }
  set removed [scan_remove_idle_buffers $block [dict keys $scan_nets]]
  utl::info FLW 911 "scan chains by leaf: $hops hops between leaves, $removed idle buffers removed"
}
