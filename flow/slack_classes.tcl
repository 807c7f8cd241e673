# setup endpoints of a stage database under +66 ps at the slow corner, one row an endpoint with
# its worst path's start, slack and class; the classes are those that the 1.2 GHz plan names
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(SLACK_STAGE)
set table $::env(SLACK_TABLE)
set slack_max 66.0
if {[info exists ::env(SLACK_MAX)]} {
  set slack_max $::env(SLACK_MAX)
}
load_design $stage.odb $stage.sdc
if {$stage eq "5_1_grt"} {
  estimate_parasitics -global_routing
} elseif {[string match 6_* $stage] || [string match 7_* $stage]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  if {$stage eq "4_cts"} {
    set_wire_rc -clock -layer M5
  }
  estimate_parasitics -placement
}

proc plain {name} {
  string map {\\ ""} $name
}

# the class of a path by its end and start; the first rule that matches decides
proc path_class {start end} {
  if {[regexp {^u_acc[0-9]+\.u_bank[0-9]+\.u_macro/(wd|wmask|w)} $end]} {
    return bank_write
  }
  if {[regexp {^u_acc[0-9]+\.u_bank[0-9]+\.u_macro/} $start]} {
    return accumulate_read
  }
  if {[regexp {^u_ring_sort\.} $end] || [regexp {^u_ring_sort\.} $start]} {
    return sort
  }
  if {[regexp {^(dep[0-9]_(valid|data))} $start]} {
    return deposit_in
  }
  if {[regexp {^cin_(valid|data)} $start]} {
    return cluster_in
  }
  if {[regexp {^cout_(valid|data)} $end]} {
    return cluster_out
  }
  if {[regexp {^dep[0-9]_ready|^cin_ready} $end]} {
    return ready_out
  }
  if {[regexp {^reg_|^u_register_port\.} $start] || [regexp {^reg_|^u_register_port\.} $end]} {
    return register_port
  }
  if {[regexp {^u_correction\.} $end]} {
    return correction
  }
  if {[regexp {^u_acc[0-9]+\.} $end]} {
    return accumulate_other
  }
  if {[regexp {^u_density\.} $end]} {
    return density
  }
  return other
}

set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $slack_max -sort_by_slack]
set output [open $table w]
puts $output "# $stage, slow corner, $::env(SDC_FILE), setup endpoints under $slack_max ps"
puts $output "class\tslack_ps\tstart\tend"
set rows 0
foreach path $paths {
  set end [plain [get_full_name [get_property $path endpoint]]]
  set start_pin [get_property $path startpoint]
  set start [plain [get_full_name $start_pin]]
  set slack [get_property $path slack]
  puts $output [format "%s\t%.1f\t%s\t%s" [path_class $start $end] $slack $start $end]
  incr rows
}
close $output
puts "slack_classes: $rows endpoints under $slack_max ps written to $table"
if {$rows == 0} {
  puts "slack_classes: note, no endpoint under $slack_max ps"
}
