set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(ECO_RESULTS)
set record $results/7_eco_changes.txt
set round 0
if {[info exists ::env(ECO_ROUND)]} {
  set round $::env(ECO_ROUND)
}
# a later round starts from the database of the round before, with its extracted wires
set start 6_final
if {$round > 0} {
  set start 7_eco
}
set_thread_count 8
# setup under this slack (ps) takes threshold swaps: the 1.2 GHz grade's target of +10 ps
# with a margin (ECO_SETUP_TARGET in the Makefile); a setup miss is under it too
set setup_target 1
if {[info exists ::env(ECO_SETUP_TARGET)]} {
  set setup_target $::env(ECO_SETUP_TARGET)
}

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

read_db $results/$start.odb
set ::clock_tree_built 1
# the constraints that the flow closes under, those of the faster grade (Makefile)
set ::env(PUC_SDC) $::env(PUC_FLOW_SDC)
set ::env(PUC_SHIFT_SDC) $::env(PUC_FLOW_SHIFT_SDC)
source $::env(FLOW_DIR)/modes.tcl
read_mode func
set block [ord::get_db_block]
# extraction drops the detailed router's patches from the wires, so the routed database's
# own SPEF is read here, and the database is written before any extraction
read_spef $results/$start.spef

# leakage recovery, ahead of the search for violations, which then sees its swaps; the guard
# of 25 ps leaves 15 ps over the 1.2 GHz grade's setup target of +10 ps (5 ps over the 20 ps
# of the 1.125 GHz grade before release 1.4)
source $::env(FLOW_DIR)/power.tcl
set leakage_swaps {}
if {$round == 0} {
  set leakage_swaps [recover_leakage 25 200 250]
}

# endpoints of the routed database under a slack (ps), in both modes and at both corners
proc violations {delay slack_max} {
  set found {}
  foreach path_end [find_timing_paths -path_delay $delay -slack_max $slack_max -group_path_count 100000 \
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
  dict for {pin slack} [violations min 0] {
    lappend lines [format "hold  %-5s %8.1f ps  %s" $mode $slack $pin]
    if {![dict exists $hold $pin] || $slack < [dict get $hold $pin]} {
      dict set hold $pin $slack
    }
  }
  dict for {pin slack} [violations max $setup_target] {
    lappend lines [format "setup %-5s %8.1f ps  %s" $mode $slack $pin]
    dict set setup $pin $slack
  }
}
read_mode func

set channel [open $record [expr {$round == 0 ? "w" : "a"}]]
puts $channel "eco round $round on $results/$start.odb with its SPEF, both corners"
puts $channel "[llength $leakage_swaps] cells from SLVT back to LVT for leakage, no wire changed"
if {[llength $lines] == 0} {
  puts $channel "no endpoint misses hold or is under $setup_target ps of setup in func or shift; the database is written unchanged"
} else {
  puts $channel [join $lines "\n"]
}
flush $channel

# a delay cell ahead of each missing data pin, where its setup slack allows; a setup miss
# goes to the repairer
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set swapped {}
if {[llength $lines]} {
  # new nets get the platform's wire estimate until the block is extracted again, and the
  # global router must be set up before the repairer swaps a cell (a swap calls back into it);
  # the incremental route takes the nets that the edits touch, and only those
  source $platform/setRC.tcl
  set_global_routing_layer_adjustment M2-M7 0.25
  set_routing_layers -clock M4-M7
  set_routing_layers -signal M2-M7
  global_route -start_incremental
  if {[dict size $hold]} {
    remove_fillers
  }
  # setup under the target takes threshold swaps only, which keep every cell's footprint; they
  # go first, so that the delay cells are timed with the swaps in
  if {[dict size $setup]} {
    repair_timing -setup -setup_margin $setup_target -sequence vt_swap -match_cell_footprint -verbose
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $before $name] && [dict get $before $name] ne [[$inst getMaster] getName]} {
        puts $channel "[dict get $before $name] swapped to [[$inst getMaster] getName] at $name"
        lappend swapped $inst
      }
    }
  }

  # Each hold miss takes the first cell of the list that gives the pin hold_keep of hold
  # slack and leaves it setup_keep of setup slack, both as timed in this session with the
  # routed wires of every other net (shift setup has over 600 ps to spare). The hold gain of a
  # cell is timed in func and taken for the pin's worst miss in either mode. Timed so, the
  # gain was up to 10.3 ps (mean 3.1 ps) more than on the extracted wires after the route in
  # eco-hold-test-3, most on the cluster SRAM write data pins, hence hold_keep. A pin that no
  # cell mends keeps its miss, and the record lists the cells tried.
  set candidates {BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
  set setup_keep 5
  set hold_keep 11
  set ::eco_hold_index [expr {10000 * $round}]
  proc mend_hold {pins candidates setup_keep hold_keep channel} {
    set block [ord::get_db_block]
    dict for {pin slack} $pins {
      set hold_before [get_property [get_pins $pin] slack_min]
      set name eco_hold_$::eco_hold_index
      incr ::eco_hold_index
      set placed ""
      set kept ""
      set tried {}
      foreach cell $candidates {
        if {$placed eq ""} {
          insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -buffer_name $name -net_name $name
          # the cell is found as the driver of the pin, since insert_buffer may add to the names
          foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction==output"] {
            set instance [get_cells -of_objects $driver]
            if {[get_property $instance ref_name] eq $cell} {
              set placed [get_full_name $instance]
            }
          }
          if {$placed eq "" || [$block findInst $placed] eq "NULL"} {
            error "eco: the $cell ahead of $pin is not found"
          }
        } else {
          replace_cell $placed $cell
        }
        set gain [expr {[get_property [get_pins $pin] slack_min] - $hold_before}]
        set setup_after [get_property [get_pins $pin] slack_max]
        lappend tried [format "%s hold %+.1f setup %.1f" $cell [expr {$slack + $gain}] $setup_after]
        if {$setup_after < $setup_keep} {
          break
        }
        if {$slack + $gain >= $hold_keep} {
          set kept $cell
          break
        }
      }
      if {$kept eq ""} {
        # remove_buffers strips every buffer when its argument matches none, so the name is
        # checked first
        if {[$block findInst $placed] eq "NULL"} {
          error "eco: $placed is not in the block"
        }
        remove_buffers $placed
        puts $channel [format "no delay cell ahead of %s (hold %.1f ps): %s" $pin $slack [join $tried {; }]]
        flush $channel
        continue
      }
      puts $channel [format "%s ahead of %s (hold %.1f ps; with it hold %+.1f ps, setup %.1f ps)" \
                       $kept $pin $slack [expr {$slack + $gain}] $setup_after]
      flush $channel
    }
  }

  # A pin that misses in shift alone can have no hold check in func, where its slack reads
  # infinite before and after the cell, and the gain is then not a number (eco-hold-test-15
  # stopped so). Such pins are mended with shift read, and func is read back after them.
  set func_timed {}
  set shift_timed {}
  dict for {pin slack} $hold {
    set func_slack [get_property [get_pins $pin] slack_min]
    if {[string is double -strict $func_slack] && abs($func_slack) < 1e6} {
      dict set func_timed $pin $slack
    } else {
      dict set shift_timed $pin $slack
    }
  }
  mend_hold $func_timed $candidates $setup_keep $hold_keep $channel
  if {[dict size $shift_timed]} {
    read_mode shift
    puts $channel "[dict size $shift_timed] hold misses without a func hold check, timed in shift"
    flush $channel
    mend_hold $shift_timed $candidates $setup_keep $hold_keep $channel
    read_mode func
  }
}

set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend new_cells $inst
  }
}
puts $channel "[llength $new_cells] new cells"
flush $channel
utl::info FLW 951 "eco: [llength $lines] violating endpoints, [llength $new_cells] new cells"

# Only the new cells move, and only the nets of new and swapped cells are routed again
# (a swapped cell loses the wires of its nets, six opens in clean-5): every other wire
# stays, so that the hold and setup slack of untouched paths stays as extracted. A whole
# new route moved the hold slack of untouched endpoints by up to 7 ps (eco-hold-test-1).
if {[llength $new_cells] || [llength $swapped]} {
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

  set touched {}
  foreach inst [concat $new_cells $swapped] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 952 "eco: [dict size $touched] nets routed again"
  puts $channel "[dict size $touched] nets routed again, every other wire kept"
  global_route -end_incremental -allow_congestion
  detailed_route -or_seed 7 -droute_end_iter 64 -verbose 1 -output_drc $results/7_eco_drc.rpt
}
close $channel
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

