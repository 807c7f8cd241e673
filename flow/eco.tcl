set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(ECO_RESULTS)
set record $results/7_eco_changes.txt
set_thread_count 8

# libraries of both corners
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

read_db $results/6_final.odb
set ::clock_tree_built 1
set ::env(PUC_SDC) constraints/func.sdc
set ::env(PUC_SHIFT_SDC) constraints/shift.sdc
source $::env(FLOW_DIR)/modes.tcl
read_mode func
set block [ord::get_db_block]
# extraction drops the detailed router's patches from the wires, so the routed database's
# own SPEF is read here, and the database is written before any extraction
read_spef $results/6_final.spef

# violating endpoints of the routed database, in both modes and at both corners
proc violations {delay} {
  set found {}
  foreach path_end [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 100000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_full_name [$path_end pin]]
    set slack [expr {[$path_end slack] * 1e12}]
    if {![dict exists $found $pin] || $slack < [dict get $found $pin]} {
      dict set found $pin $slack
    }
  }
  return $found
}

set lines {}
set hold {}
set setup {}
foreach mode {func shift} {
  read_mode $mode
  dict for {pin slack} [violations min] {
    lappend lines [format "hold  %-5s %8.1f ps  %s" $mode $slack $pin]
    if {![dict exists $hold $pin] || $slack < [dict get $hold $pin]} {
      dict set hold $pin $slack
    }
  }
  dict for {pin slack} [violations max] {
    lappend lines [format "setup %-5s %8.1f ps  %s" $mode $slack $pin]
    dict set setup $pin $slack
  }
}
read_mode func

set channel [open $record w]
puts $channel "eco on $results/6_final.odb with its SPEF, both corners"
if {[llength $lines] == 0} {
  puts $channel "no endpoint misses setup or hold in func or shift; the database is written unchanged"
} else {
  puts $channel [join $lines "\n"]
}
flush $channel

# a hold delay cell ahead of each missing data pin; a setup miss goes to the repairer
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set swaps 0
if {[llength $lines]} {
  # new nets get the platform's wire estimate until the block is extracted again, and the
  # global router must be set up before the repairer swaps a cell (a swap calls back into it)
  source $platform/setRC.tcl
  set_global_routing_layer_adjustment M2-M7 0.25
  set_routing_layers -clock M4-M7
  set_routing_layers -signal M2-M7
  global_route -start_incremental
  if {[dict size $hold]} {
    remove_fillers
  }
  set index 0
  dict for {pin slack} $hold {
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins [get_pins $pin] \
      -buffer_name eco_hold_$index -net_name eco_hold_$index
    puts $channel [format "HB1xp67_ASAP7_75t_L ahead of %s (hold %.1f ps)" $pin $slack]
    incr index
  }

  # setup misses take threshold swaps only, which keep every cell's footprint
  if {[dict size $setup]} {
    repair_timing -setup -setup_margin 1 -sequence vt_swap -match_cell_footprint -verbose
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $before $name] && [dict get $before $name] ne [[$inst getMaster] getName]} {
        puts $channel "[dict get $before $name] swapped to [[$inst getMaster] getName] at $name"
        incr swaps
      }
    }
  }
}

set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend new_cells $inst
  }
}
puts $channel "[llength $new_cells] new cells"
close $channel
utl::info FLW 951 "eco: [llength $lines] violating endpoints, [llength $new_cells] new cells"

# a swapped cell loses the wires of its nets in the database (six opens around two swaps
# in clean-5), so swaps are routed again like new cells
if {[llength $new_cells] || $swaps} {
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
  global_connect

  # the block is routed again whole, as after the route stage's hold cells
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion
  global_route
  detailed_route -or_seed 7 -droute_end_iter 64 -verbose 1 -output_drc $results/7_eco_drc.rpt
}
if {[dict size $hold]} {
  filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx10_ASAP7_75t_SL}
  global_connect
  check_placement
}

write_db $results/7_eco.odb
write_def $results/7_eco.def
write_verilog $results/7_eco.v
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/7_eco.spef
