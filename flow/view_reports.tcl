set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(FLOW_HOME)]} {
  set platform $::env(FLOW_HOME)/platforms/asap7
}
set results build/flow/results/asap7/puc/closure
if {[info exists ::env(VIEW_RESULTS)]} {
  set results $::env(VIEW_RESULTS)
}
set stem 7_eco
if {[info exists ::env(VIEW_STEM)]} {
  set stem $::env(VIEW_STEM)
}
set views build/views
if {[info exists ::env(VIEWS_DIR)]} {
  set views $::env(VIEWS_DIR)
}
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set label "view_reports $mode $corner"

# libraries of the corner
suppress_message STA 1212
set tag [dict get {slow SS fast FF} $corner]
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib*] {
      read_liberty $file
    }
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

read_db $results/$stem.odb
read_spef $results/$stem.spef
set sdc_view $views/puc_${mode}_$corner.sdc
read_sdc $sdc_view

# read-back: every port's slacks as under the block's own constraints
set expected_file $views/check/ports_${mode}_$corner.txt
set input [open $expected_file]
set expected {}
foreach line [split [string trim [read $input]] "\n"] {
  if {[llength $line] != 3} {
    puts "$label: FAIL, line not understood in $expected_file: $line"
    exit 1
  }
  dict set expected [lindex $line 0] [lrange $line 1 2]
}
close $input
set largest 0.0
set differing {}
foreach port [get_ports *] {
  set name [get_name $port]
  set slacks [list [get_property $port slack_max] [get_property $port slack_min]]
  if {![dict exists $expected $name]} {
    lappend differing "$name (not in $expected_file)"
    continue
  }
  foreach slack $slacks original [dict get $expected $name] {
    if {$slack eq $original} {
      continue
    }
    if {[string is double -strict $slack] && [string is double -strict $original] &&
        abs($slack) < 1e6 && abs($original) < 1e6 && abs($slack - $original) <= 0.01} {
      set largest [expr {max($largest, abs($slack - $original))}]
    } else {
      lappend differing "$name ($slack against $original)"
    }
  }
  dict unset expected $name
}
if {[dict size $expected]} {
  lappend differing "[dict size $expected] ports of $expected_file missing, first [lindex [dict keys $expected] 0]"
}
if {[llength $differing]} {
  puts "$label: FAIL, [llength $differing] port slacks differ from constraints/$mode.sdc, first [lindex $differing 0]"
  exit 1
}
puts [format "%s: %s reads back with every port slack of constraints/%s.sdc (largest difference %.3f ps)" \
  $label $sdc_view $mode $largest]

set report $views/puc_${mode}_${corner}_timing.rpt
set failures {}
proc section {title} {
  set output [open $::report a]
  puts $output "\n==== $title\n"
  close $output
}

set output [open $report w]
puts $output "puc timing, mode $mode, corner $tag"
puts $output "database $results/$stem.odb, parasitics $results/$stem.spef, constraints $sdc_view"
close $output

# path groups
set groups [lsearch -all -inline -not -exact [sta::path_group_names] unconstrained]
if {$mode eq "func"} {
  foreach required {forwarding_loop forwarding_read} {
    if {$required ni $groups} {
      lappend failures "path group $required is not defined by constraints/func.sdc"
    }
  }
}
foreach group $groups {
  section "group $group, worst setup path"
  report_checks -path_delay max -path_group [list $group] -group_path_count 1 -fields {slew cap fanout} -digits 1 >> $report
  section "group $group, worst hold path"
  report_checks -path_delay min -path_group [list $group] -group_path_count 1 -fields {slew cap fanout} -digits 1 >> $report
}

# interfaces
set interfaces {
  deposits {dep?_*}
  "clusters in" {cin_*}
  "clusters out" {cout_*}
  "register port" {reg_*}
  scan {scan_*}
}
dict for {interface pattern} $interfaces {
  set inputs [get_ports -quiet -filter "direction == input" $pattern]
  set outputs [get_ports -quiet -filter "direction == output" $pattern]
  if {[llength $inputs]} {
    section "$interface, from inputs, worst setup path"
    report_checks -path_delay max -from $inputs -group_path_count 1 -fields {slew cap fanout} -digits 1 >> $report
    section "$interface, from inputs, worst hold path"
    report_checks -path_delay min -from $inputs -group_path_count 1 -fields {slew cap fanout} -digits 1 >> $report
  }
  if {[llength $outputs]} {
    section "$interface, to outputs, worst setup path"
    report_checks -path_delay max -to $outputs -group_path_count 1 -fields {slew cap fanout} -digits 1 >> $report
    section "$interface, to outputs, worst hold path"
    report_checks -path_delay min -to $outputs -group_path_count 1 -fields {slew cap fanout} -digits 1 >> $report
  }
}

section "clock insertion delay and skew"
report_clock_latency -digits 1 >> $report
report_clock_skew -digits 1 >> $report

# the specification counts insertion and skew at the late arrival of the rising edge, over
# every register and SRAM clock pin, where report_clock_latency takes the early arrival for
# its minimum
set macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {[string match -nocase *clk* [get_property $pin lib_pin_name]]} {
        lappend macro_clock_pins $pin
      }
    }
  }
}
set output [open $report a]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set pins [all_registers -clock $name -clock_pins]
  foreach pin $macro_clock_pins {
    if {$name in [lmap pin_clock [get_property $pin clocks] {get_name $pin_clock}]} {
      lappend pins $pin
    }
  }
  set arrivals {}
  set unclocked 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      lappend arrivals $arrival
    } else {
      incr unclocked
    }
  }
  set arrivals [lsort -real $arrivals]
  puts $output [format "%s: %d clock pins, late arrival of the rising edge %.1f to %.1f ps, skew %.1f ps" \
    $name [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
  if {$unclocked} {
    # OpenSTA passes no edge through a clock gate whose SE is held at 1, as in shift
    puts $output "$name: $unclocked more clock pins behind gates get no clock edge in OpenSTA"
  }
}
close $output

# clock-gating checks of the two table gate levels
set gate_levels {
  "table gates" {\.u_(table|reciprocal|area)_gate\.u_icg$}
  "table entry gates" {\.g_\w+_entry\\?\[\d+\\?\]\.u_gate\.u_icg$}
}
set output [open $report a]
foreach {level pattern} $gate_levels {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend pins [get_pins [string map {\\ ""} "[$inst getName]/ENA"]]
    }
  }
  if {[llength $pins] == 0} {
    lappend failures "no $level found"
    continue
  }
  set setup [lmap pin $pins {get_property $pin slack_max}]
  set hold [lmap pin $pins {get_property $pin slack_min}]
  set timed [lmap slack [concat $setup $hold] {expr {[string is double -strict $slack] && abs($slack) < 1e6 ? $slack : [continue]}}]
  if {[llength $timed] != 2 * [llength $pins]} {
    puts $output [format "%s: %d enable pins, %d of %d checks timed" $level [llength $pins] [llength $timed] [expr {2 * [llength $pins]}]]
  } else {
    puts $output [format "%s: %d enable pins, worst clock-gating setup slack %.1f ps, hold slack %.1f ps" $level \
      [llength $pins] [tcl::mathfunc::min {*}$setup] [tcl::mathfunc::min {*}$hold]]
  }
  close $output
  section "$level, worst clock-gating setup path"
  report_checks -path_delay max -to $pins -group_path_count 1 -fields {slew cap fanout} -digits 1 >> $report
  section "$level, worst clock-gating hold path"
  report_checks -path_delay min -to $pins -group_path_count 1 -fields {slew cap fanout} -digits 1 >> $report
  set output [open $report a]
}
close $output

section "slew, capacitance and fanout"
report_check_types -max_slew -max_capacitance -max_fanout -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report

# neither the kit nor the SDC limits fanout, so only the largest is given
set widest ""
set widest_fanout 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set fanout [llength [lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "INPUT" ? 1 : [continue]}}]]
  if {$fanout > $widest_fanout} {
    set widest [$net getName]
    set widest_fanout $fanout
  }
}
set output [open $report a]
puts $output "largest fanout of a signal net: $widest_fanout ([string map {\\[ [ \\] ]} $widest])"
close $output

section "summary"
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1 >> $report

puts [format "%s: %s written, setup %.1f ps, hold %.1f ps" $label $report \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
foreach failure $failures {
  puts "$label: FAIL, $failure"
}
if {[llength $failures]} {
  exit 1
}
