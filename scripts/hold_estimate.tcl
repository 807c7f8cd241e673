proc fail {message} {
  puts stderr "hold_estimate: FAIL: $message"
  exit 1
}

proc plain {name} {
  string map {\\ ""} $name
}

set started [clock seconds]
set project [file dirname [file dirname [file normalize [info script]]]]

# inputs
foreach name {FLOW_HOME HOLD_ESTIMATE_ODB HOLD_ESTIMATE_CSV} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set platform $::env(FLOW_HOME)/platforms/asap7
set odb_file $::env(HOLD_ESTIMATE_ODB)
set csv_file $::env(HOLD_ESTIMATE_CSV)
set spef_file ""
if {[info exists ::env(HOLD_ESTIMATE_SPEF)] && $::env(HOLD_ESTIMATE_SPEF) ne ""} {
  set spef_file $::env(HOLD_ESTIMATE_SPEF)
}
set prior_file ""
if {[info exists ::env(HOLD_ESTIMATE_PRIOR_ODB)] && $::env(HOLD_ESTIMATE_PRIOR_ODB) ne ""} {
  set prior_file $::env(HOLD_ESTIMATE_PRIOR_ODB)
}
foreach path [list $odb_file $spef_file $prior_file $project/flow/modes.tcl \
                $project/constraints/func.sdc $project/constraints/shift.sdc $platform/setRC.tcl] {
  if {$path ne "" && ![file isfile $path]} {
    fail "missing $path"
  }
}
if {![file isdirectory [file dirname [file normalize $csv_file]]]} {
  fail "no folder for $csv_file"
}
file delete -force $csv_file

# cells of the earlier database, so that cells added since can be found on a path
set prior_cells {}
if {$prior_file ne ""} {
  set prior_db [odb::dbDatabase_create]
  odb::read_db $prior_db $prior_file
  if {[$prior_db getChip] eq "NULL" || [[$prior_db getChip] getBlock] eq "NULL"} {
    fail "$prior_file holds no block"
  }
  foreach inst [[[$prior_db getChip] getBlock] getInsts] {
    dict set prior_cells [plain [$inst getName]] 1
  }
  odb::dbDatabase_destroy $prior_db
}

# libraries of both corners, as the flow reads them
suppress_message STA 1212
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib*]
      if {[llength $files] != 1} {
        fail "[llength $files] Liberty files for $group $vt $tag in $platform/lib/NLDM, one expected"
      }
      read_liberty -corner $corner [lindex $files 0]
    }
  }
  foreach macro {fakeregfile_128x64 fakeram_256x64} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

read_db $odb_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$odb_file holds no block"
}
if {$prior_file ne ""} {
  set added 0
  foreach inst [$block getInsts] {
    if {![dict exists $prior_cells [plain [$inst getName]]]} {
      incr added
    }
  }
  if {$added == [llength [$block getInsts]]} {
    fail "no cell of $odb_file is in $prior_file, so the two are not of one design"
  }
}
set ::clock_tree_built 1
set ::env(PUC_SDC) $project/constraints/func.sdc
set ::env(PUC_SHIFT_SDC) $project/constraints/shift.sdc
source $project/flow/modes.tcl

# parasitics
if {$spef_file ne ""} {
  read_spef -corner slow $spef_file
  read_spef -corner fast $spef_file
  set parasitics "SPEF $spef_file at both corners"

  # only drivers without loads (unused inputs, clock tree dummy loads) may lack parasitics
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_count] ||
      ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial_count]} {
    fail "parasitic annotation report not understood"
  }
  if {$partial_count > 0} {
    fail "$partial_count drivers only partly annotated, so $spef_file does not match $odb_file"
  }
  set loaded 0
  foreach line [split $annotation "\n"] {
    if {![regexp {^ (\S+)$} $line -> driver]} {
      continue
    }
    set pin [get_pins -quiet $driver]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $driver] ne ""} {
      set net [get_nets -quiet $driver]
    } else {
      fail "unannotated driver $driver is neither a pin nor a port"
    }
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      incr loaded
      if {$loaded == 1} {
        set first_loaded $driver
      }
    }
  }
  if {$loaded > 0} {
    fail "$loaded unannotated drivers have loads, first $first_loaded"
  }
} else {
  if {![grt::have_routes]} {
    fail "$odb_file holds no global route, and no SPEF was given"
  }
  source $platform/setRC.tcl
  estimate_parasitics -global_routing
  set parasitics "global-route estimate"
}

# macro masters and the clock leaf of every register
set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      dict set macro_masters [$master getName] 1
    }
  }
}
set clock_leaf {}
foreach pin [all_registers -clock_pins] {
  set cell [get_full_name [get_cells -of_objects $pin]]
  set net [get_nets -quiet -of_objects $pin]
  set leaf ""
  if {$net ne ""} {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] == 1} {
      set leaf [get_full_name [get_cells -of_objects $drivers]]
    } elseif {[llength [get_ports -quiet -of_objects $net]] == 1} {
      set leaf "port:[get_full_name [get_ports -of_objects $net]]"
    }
  }
  if {$leaf eq ""} {
    fail "no single driver on the clock net of [get_full_name $pin]"
  }
  dict set clock_leaf $cell $leaf
}
if {[dict size $clock_leaf] == 0} {
  fail "no register clock pins found"
}

# class, start, leaves and the cells added since the prior database on one path
proc describe {path_end} {
  global macro_masters clock_leaf prior_cells prior_file
  set pin [$path_end pin]
  set start [get_property $path_end startpoint]
  set start_name [get_full_name $start]
  set start_cell ""
  if {![$start is_top_level_port]} {
    set start_cell [get_full_name [get_cells -of_objects $start]]
  }
  set end_cell ""
  set end_master ""
  set capture_leaf ""
  if {![$pin is_top_level_port]} {
    set end_object [get_cells -of_objects $pin]
    set end_cell [get_full_name $end_object]
    set end_master [get_property $end_object ref_name]
    if {[dict exists $clock_leaf $end_cell]} {
      set capture_leaf [dict get $clock_leaf $end_cell]
    }
  }
  set launch_leaf ""
  if {$start_cell ne "" && [dict exists $clock_leaf $start_cell]} {
    set launch_leaf [dict get $clock_leaf $start_cell]
  }

  if {[dict exists $macro_masters $end_master]} {
    set class 3
  } elseif {[$start is_top_level_port]} {
    set class 4
  } elseif {$end_cell ne "" && [get_property $pin lib_pin_name] eq "SI" && $launch_leaf ne ""} {
    set class [expr {$launch_leaf eq $capture_leaf ? 1 : 2}]
  } else {
    set class 5
  }

  # each added cell counts from its input to the next pin after its output, so a chain of
  # them counts from the first input to the pin that the last one drives
  set new_cells 0
  set new_delay 0.0
  if {$prior_file ne ""} {
    set points {}
    foreach point [get_property $path_end points] {
      set point_pin [get_property $point pin]
      set cell ""
      if {![$point_pin is_top_level_port]} {
        set cell [plain [get_full_name [get_cells -of_objects $point_pin]]]
      }
      lappend points [list $cell [get_property $point_pin direction] [get_property $point arrival]]
    }
    set count [llength $points]
    for {set index 0} {$index < $count} {incr index} {
      lassign [lindex $points $index] cell direction arrival
      if {$cell eq "" || $direction ne "input" || [dict exists $prior_cells $cell]} {
        continue
      }
      set next [expr {$index + 1}]
      while {$next < $count && [lindex $points $next 0] eq $cell} {
        incr next
      }
      if {$next >= $count} {
        fail "added cell $cell ends the path to [get_full_name $pin]"
      }
      incr new_cells
      set new_delay [expr {$new_delay + [lindex $points $next 2] - $arrival}]
    }
  }
  return [list $class $start_name $launch_leaf $capture_leaf $new_cells $new_delay]
}

# worst path of every endpoint over all path groups
proc worst_paths {delay scene describe_paths} {
  set worst {}
  foreach path_end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 10000000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 1e9] {
    set name [get_full_name [$path_end pin]]
    set slack [expr {[$path_end slack] * 1e12}]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      fail "slack $slack at $name not understood"
    }
    if {[dict exists $worst $name] && [lindex [dict get $worst $name] 0] <= $slack} {
      continue
    }
    set details {}
    if {$describe_paths} {
      set details [describe $path_end]
    }
    dict set worst $name [list $slack {*}$details]
  }
  return $worst
}

# written under another name first, so that a failed run leaves no table behind
set partial_file $csv_file.partial
set channel [open $partial_file w]
puts $channel "mode,endpoint,class,hold_fast,hold_slow,setup_slow,startpoint,launch_leaf,capture_leaf,new_cells,new_delay"
# The modes are read only now, because the port budgets follow the mean clock arrival that
# the SDC measures with the parasitics loaded when it is read.
# In shift the timer holds the clock arc of every clock gate as constant (scan_en ties SE to
# 1), so only sinks without a gate have hold paths there. The scan inputs behind the gates
# are timed in func, where their hold checks stay active.
set counts {}
foreach mode {func shift} {
  read_mode $mode
  set hold_fast [worst_paths min fast 1]
  set hold_slow [worst_paths min slow 0]
  set setup_slow {}
  if {$mode eq "func"} {
    set setup_slow [worst_paths max slow 0]
  }
  if {[dict size $hold_fast] == 0} {
    fail "no hold endpoint at the fast corner in $mode"
  }
  dict for {name record} $hold_fast {
    lassign $record slack class start launch_leaf capture_leaf new_cells new_delay
    set slow ""
    if {[dict exists $hold_slow $name]} {
      set slow [format %.3f [lindex [dict get $hold_slow $name] 0]]
    }
    set setup ""
    if {[dict exists $setup_slow $name]} {
      set setup [format %.3f [lindex [dict get $setup_slow $name] 0]]
    }
    set fields [list $mode $name $class [format %.3f $slack] $slow $setup $start $launch_leaf $capture_leaf \
                  $new_cells [format %.3f $new_delay]]
    foreach field $fields {
      if {[regexp {[,"\n]} $field]} {
        fail "name $field cannot go into a CSV field"
      }
    }
    puts $channel [join $fields ","]
  }
  dict set counts $mode [dict size $hold_fast]
}
close $channel
file rename -force $partial_file $csv_file

puts "hold_estimate: $odb_file with $parasitics, [dict get $counts func] endpoints in func and\
      [dict get $counts shift] in shift, [expr {[clock seconds] - $started}] s; table in $csv_file"
