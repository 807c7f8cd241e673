set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(FLOW_HOME)]} {
  set platform $::env(FLOW_HOME)/platforms/asap7
}
set views build/views
if {[info exists ::env(VIEWS_DIR)]} {
  set views $::env(VIEWS_DIR)
}
set work build/model_check
if {[info exists ::env(MODEL_CHECK_DIR)]} {
  set work $::env(MODEL_CHECK_DIR)
}
set corner $::env(MODEL_CHECK_CORNER)
set late_view $views/puc_$corner.lib
if {[info exists ::env(MODEL_CHECK_LIBERTY)]} {
  set late_view $::env(MODEL_CHECK_LIBERTY)
}
set early_view $views/puc_${corner}_min.lib
if {[info exists ::env(MODEL_CHECK_LIBERTY_MIN)]} {
  set early_view $::env(MODEL_CHECK_LIBERTY_MIN)
}
set label "model_check $corner"

# Tolerance in ps on every slack, model against flat. The OCV shift of each arc is taken at
# the port's own load, so 5% of what the 10 fF costs the port buffer is missing: 1.3 ps at
# SS (BUFx2, 20 ps edge, 26.6 ps from 1.44 to 11.52 fF), 0.6 ps at FF. The load table is
# linear to 0.1 ps between 5.76 and 11.52 fF. The model takes the port net as a lumped load,
# so the wire delay that the 10 fF adds behind the net's resistance is missing: 0.69 R C,
# 3.5 ps for a net of up to 5 fF (25 um of M4 at 20 ohm/um). The sum is 4.9 ps. A port whose
# buffer stands farther from its pin can fail for that reason alone.
set tolerance 5.0

# one corner a session
suppress_msg 1010
set tag [dict get {slow SS fast FF} $corner]
foreach file [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${tag}_nldm_2*.lib*] {
  read_liberty $file
}
foreach view [list $late_view $early_view] {
  if {![file readable $view]} {
    puts "$label: FAIL, no model $view"
    exit 1
  }
}
read_liberty -max $late_view
read_liberty -min $early_view
read_verilog scripts/model_check/context.v
link_design puc_context

# Port constraints of the flat session: clocks, budgets, drivers and loads. Its derates and
# the exceptions on inner registers stay behind, because the model already carries them.
set flat_sdc $work/flat_$corner.sdc
if {![file readable $flat_sdc]} {
  puts "$label: FAIL, no flat constraints $flat_sdc"
  exit 1
}
set input [open $flat_sdc]
set lines [split [read $input] "\n"]
close $input
set kept 0
set left 0
set constant_ports {}
set command ""
foreach line $lines {
  append command $line "\n"
  if {![info complete $command] || [string match {*\\} $line]} {
    continue
  }
  set text [string trim $command]
  set command ""
  if {$text eq "" || [string match "#*" $text]} {
    continue
  }
  if {![regexp {^(\w+)} $text -> name]} {
    puts "$label: FAIL, line not understood in $flat_sdc: $text"
    exit 1
  }
  set inner [regexp {get_(cells|pins|nets|lib_cells)} $text]
  if {$name in {current_design group_path set_timing_derate} ||
      ($inner && $name in {set_max_delay set_min_delay set_false_path set_multicycle_path})} {
    incr left
    continue
  }
  if {$inner || $name ni {create_clock set_clock_uncertainty set_propagated_clock set_input_delay
                          set_output_delay set_load set_driving_cell set_case_analysis set_false_path}} {
    puts "$label: FAIL, no rule for this command of $flat_sdc: [string range $text 0 100]"
    exit 1
  }
  if {$name eq "set_case_analysis"} {
    foreach port [get_ports [lindex [regexp -inline {get_ports \{([^\}]*)\}} $text] 1]] {
      lappend constant_ports [get_name $port]
    }
  }
  eval $text
  incr kept
}
set_propagated_clock [all_clocks]

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# flat figures
set flat_file $work/flat_$corner.txt
if {![file readable $flat_file]} {
  puts "$label: FAIL, no flat timing $flat_file"
  exit 1
}
set input [open $flat_file]
set flat {}
foreach line [split [string trim [read $input]] "\n"] {
  if {[string match "#*" $line]} {
    set flat_source [string trim [string range $line 1 end]]
    continue
  }
  if {[llength $line] != 4 || [lindex $line 1] ni {input output}} {
    puts "$label: FAIL, line not understood in $flat_file: $line"
    exit 1
  }
  dict set flat [lindex $line 0] [lrange $line 1 3]
}
close $input

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

# Clock pins are left out, because their slack is the worst of every path that they clock.
# rst_n and cfg_rst_n reach only their synchronizers, where the block's SDC bounds them by
# set_max_delay; the model keeps them as plain setup arcs, so they are listed, not compared.
set classes {
  dep?_* deposits
  cin_* "clusters in"
  cout_* "clusters out"
  reg_* "register port"
  scan_in* scan
  scan_out* scan
}
set figure_names {input {setup hold} output {"late clock-to-output" "early clock-to-output"}}
set worst {}
set rows {}
set failures {}
set compared 0
set skipped {}
foreach port [get_ports *] {
  set name [get_name $port]
  if {![dict exists $flat $name]} {
    lappend failures "$name has no flat figures"
    continue
  }
  lassign [dict get $flat $name] direction flat_max flat_min
  dict unset flat $name
  if {$name in $clock_ports || $name in $constant_ports || $name in {rst_n cfg_rst_n}} {
    lappend skipped $name
    continue
  }
  set class ""
  foreach {pattern title} $classes {
    if {[string match $pattern $name]} {
      set class $title
      break
    }
  }
  if {$class eq ""} {
    lappend failures "$name belongs to no port class"
    continue
  }
  set model_slacks [list [get_property $port slack_max] [get_property $port slack_min]]
  foreach figure [dict get $figure_names $direction] flat_slack [list $flat_max $flat_min] model_slack $model_slacks {
    if {![finite $flat_slack] && ![finite $model_slack]} {
      continue
    }
    if {![finite $flat_slack] || ![finite $model_slack]} {
      lappend failures "$name $figure is timed on one side only (flat $flat_slack, model $model_slack)"
      continue
    }
    incr compared
    set difference [expr {$model_slack - $flat_slack}]
    lappend rows [format "%-14s %-22s %-16s %10.3f %10.3f %+8.3f" $class $figure $name $flat_slack $model_slack $difference]
    set key [list $class $figure]
    if {![dict exists $worst $key] || abs($difference) > abs([lindex [dict get $worst $key] 0])} {
      dict set worst $key [list $difference $name]
    }
    if {abs($difference) > $tolerance} {
      lappend failures [format "%s %s differs by %+.1f ps (flat %.1f, model %.1f)" \
        $name $figure $difference $flat_slack $model_slack]
    }
  }
}
if {[dict size $flat]} {
  lappend failures "[dict size $flat] ports of the flat timing are not in the context, first [lindex [dict keys $flat] 0]"
}

set table [open $work/compare_$corner.txt w]
puts $table [join $rows "\n"]
close $table

puts "$label: $late_view (-max) and $early_view (-min)"
puts "$label: against $flat_source"
puts "$label: $kept constraints of the flat session kept, $left on inner objects left out"
puts [format "  %-14s %-22s %10s  %s" class figure "model-flat" "worst port"]
foreach class [lsort -unique [dict values $classes]] {
  foreach figure {setup hold "late clock-to-output" "early clock-to-output"} {
    if {[dict exists $worst [list $class $figure]]} {
      lassign [dict get $worst [list $class $figure]] difference name
      puts [format "  %-14s %-22s %+8.1f ps  %s" $class $figure $difference $name]
    }
  }
}
puts "  not compared: [join [lsort $skipped] {, }]"

# insertion delay of each clock as the model gives it
set input [open $late_view]
set model_text [read $input]
close $input
set tree_pattern {pin\("PORT"\).*?timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}
foreach clock_port $clock_ports {
  set delays {}
  foreach kind {min max} {
    if {[regexp [string map [list PORT $clock_port KIND $kind] $tree_pattern] $model_text -> delay]} {
      lappend delays $delay
    }
  }
  if {[llength $delays] != 2} {
    lappend failures "no insertion delay of $clock_port in $late_view"
    continue
  }
  puts [format "  insertion delay at %s in the model: %.1f to %.1f ps (rising edge)" $clock_port {*}$delays]
}

if {$compared == 0} {
  lappend failures "no figure compared"
}
foreach failure [lrange $failures 0 19] {
  puts "$label: $failure"
}
if {[llength $failures] > 20} {
  puts "$label: [expr {[llength $failures] - 20}] more"
}
if {[llength $failures]} {
  puts [format "%s: FAIL, %d of %d figures over %.1f ps" $label [llength $failures] $compared $tolerance]
  exit 1
}
puts [format "%s: PASS, %d figures within %.1f ps" $label $compared $tolerance]
