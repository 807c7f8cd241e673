# ECO 1 on the base's routed database, in the metal and via layers only
# Round 0 connects spares in place of the zero test; a later round mends the hold misses that
# the timing of the round before lists, with spare buffers. Every touched net loses its wires
# and is routed again incrementally; no cell is added, removed, moved or resized.
set platform $::env(FLOW_HOME)/platforms/asap7
set input $::env(ECO1_INPUT)
set output $::env(ECO1_OUTPUT)
set round $::env(ECO1_ROUND)
set record [open $::env(ECO1_RECORD) a]
set_thread_count 8

suppress_message STA 1212
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib*] {
        read_liberty -corner $corner $file
      }
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
}
read_db $input
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# spare groups and their free cells
proc group_centres {} {
  set sums {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_g(\d+)_} [$inst getName] -> group]} {
      continue
    }
    lassign [$inst getLocation] x y
    dict lappend sums $group [list $x $y]
  }
  set centres {}
  dict for {group points} $sums {
    set xs 0
    set ys 0
    foreach point $points {
      incr xs [lindex $point 0]
      incr ys [lindex $point 1]
    }
    dict set centres $group [list [expr {$xs / [llength $points]}] [expr {$ys / [llength $points]}]]
  }
  return $centres
}

proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# free spare cells of a kind, nearest first to x y
proc free_spares {kind x y} {
  set block [ord::get_db_block]
  set found {}
  dict for {group centre} [group_centres] {
    set inst [$block findInst spare_g${group}_$kind]
    if {$inst eq "NULL" || ![is_free $inst]} {
      continue
    }
    lassign $centre cx cy
    lappend found [list $inst [expr {hypot($cx - $x, $cy - $y)}]]
  }
  lmap entry [lsort -real -index 1 $found] {lindex $entry 0}
}

set ::touched {}
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] $net
  }
}

# An input of a spare moves from its tie-low onto a signal net. The spare and its tie-low
# are dont_touch, which odb enforces on every connection, so both are released for the edit
# and held again after it.
proc connect_input {inst pin net} {
  set iterm [$inst findITerm $pin]
  set low [$iterm getNet]
  touch $low
  $inst setDoNotTouch 0
  $low setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $low setDoNotTouch 1
  $inst setDoNotTouch 1
  touch $net
}

proc output_net {inst name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $inst setDoNotTouch 0
  [$inst findITerm Y] connect $net
  $inst setDoNotTouch 1
  touch $net
  return $net
}

proc port_source {port} {
  set block [ord::get_db_block]
  set driver [[[$block findBTerm $port] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "eco1: $port is not driven by a port buffer"
  }
  return [[$driver getInst] findITerm A]
}

source $platform/setRC.tcl
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7
global_route -start_incremental

if {$round == 0} {
  # zero test: cout_valid = valid & (data[63] | data[15:0] != 0), four NOR4 into a NAND4
  set valid_pin [port_source cout_valid]
  set valid_net [$valid_pin getNet]
  set sources {}
  set energy_bits {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}
  foreach bit [concat $energy_bits 63] {
    dict set sources $bit [[port_source "cout_data\[$bit\]"] getNet]
  }

  # the groups nearest the output stage: the drivers of the nets and the cout_valid buffer
  set xs 0
  set ys 0
  set count 0
  foreach net [concat [dict values $sources] [list $valid_net]] {
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    incr xs $x
    incr ys $y
    incr count
  }
  set hub_x [expr {$xs / $count}]
  set hub_y [expr {$ys / $count}]
  puts $record [format "round 0: output stage centred at %.1f %.1f um" [expr {$hub_x / double($dbu)}] [expr {$hub_y / double($dbu)}]]

  set nor4 [lrange [free_spares nor4 $hub_x $hub_y] 0 3]
  set nand4 [lindex [free_spares nand4 $hub_x $hub_y] 0]
  set or2 [lindex [free_spares or2 $hub_x $hub_y] 0]
  set and2 [lindex [free_spares and2 $hub_x $hub_y] 0]
  if {[llength $nor4] != 4 || $nand4 eq "" || $or2 eq "" || $and2 eq ""} {
    error "eco1: not enough free spares near the output stage"
  }

  set quarter 0
  foreach inst $nor4 {
    foreach pin {A B C D} bit [lrange $energy_bits [expr {4 * $quarter}] [expr {4 * $quarter + 3}]] {
      connect_input $inst $pin [dict get $sources $bit]
    }
    set zero_net [output_net $inst eco1_zero_$quarter]
    connect_input $nand4 [lindex {A B C D} $quarter] $zero_net
    incr quarter
  }
  set nonzero_net [output_net $nand4 eco1_nonzero]
  connect_input $or2 A [dict get $sources 63]
  connect_input $or2 B $nonzero_net
  set keep_net [output_net $or2 eco1_keep]
  connect_input $and2 A $valid_net
  connect_input $and2 B $keep_net
  set send_net [output_net $and2 eco1_send]

  # the cout_valid buffer takes the gated valid
  touch $valid_net
  $valid_pin disconnect
  $valid_pin connect $send_net
  foreach inst [concat $nor4 [list $nand4 $or2 $and2]] {
    puts $record "round 0: [$inst getName] ([[$inst getMaster] getName]) used"
  }
} else {
  # a spare buffer ahead of each hold miss of the round before
  set index 0
  set channel [open $::env(ECO1_MISSES)]
  foreach line [split [read $channel] "\n"] {
    if {![regexp {^hold\s+\S+\s+(\S+)\s+ps\s+(\S+)$} $line -> slack pin]} {
      continue
    }
    # an output port is mended at its port buffer
    if {[regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name]} {
      set inst [$block findInst [string map {\\ ""} $inst_name]]
      if {$inst eq "NULL"} {
        error "eco1: no instance for $pin"
      }
      set iterm [$inst findITerm $pin_name]
    } else {
      set iterm [port_source $pin]
      set inst [$iterm getInst]
    }
    lassign [$inst getLocation] x y
    set buffer ""
    foreach kind {buf0 buf1} {
      set candidates [free_spares $kind $x $y]
      if {[llength $candidates]} {
        set buffer [lindex $candidates 0]
        break
      }
    }
    if {$buffer eq ""} {
      error "eco1: no free spare buffer for $pin"
    }
    set net [$iterm getNet]
    connect_input $buffer A $net
    set delayed [output_net $buffer eco1_hold_${round}_$index]
    $iterm disconnect
    $iterm connect $delayed
    puts $record "round $round: [$buffer getName] ahead of $pin (hold $slack ps)"
    incr index
  }
  close $channel
}

dict for {name net} $::touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts $record "round $round: [dict size $::touched] nets routed again: [lsort [dict keys $::touched]]"
flush $record
global_route -end_incremental -allow_congestion
detailed_route -or_seed 7 -droute_end_iter 64 -verbose 1 -output_drc $output.drc.rpt
check_antennas -report_file $output.antenna.rpt

# the database is written before extraction, which drops the router's patches
write_db $output.odb
write_def $output.def
write_verilog $output.v
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $output.spef
close $record
