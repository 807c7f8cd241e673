set script [file normalize [info script]]
set platform $::env(FLOW_HOME)/platforms/asap7
set odb_file $::env(CLOCK_ODB)
set max_insertion 350.0
if {[info exists ::env(CLOCK_MAX_INSERTION)]} {
  set max_insertion $::env(CLOCK_MAX_INSERTION)
}
set max_skew 80.0
if {[info exists ::env(CLOCK_MAX_SKEW)]} {
  set max_skew $::env(CLOCK_MAX_SKEW)
}
set max_slew 100.0
if {[info exists ::env(CLOCK_MAX_SLEW)]} {
  set max_slew $::env(CLOCK_MAX_SLEW)
}

# one corner a run, because pin arrivals with two scenes loaded are the worst of both
if {![info exists ::env(CLOCK_CORNER)]} {
  set status 0
  foreach corner {slow fast} {
    set ::env(CLOCK_CORNER) $corner
    if {[catch {exec openroad -no_init -exit $script 2>@1} output]} {
      set status 1
    }
    puts [join [lsearch -all -inline -regexp [split $output "\n"] {^(clock_check|  )}] "\n"]
  }
  unset ::env(CLOCK_CORNER)
  if {$status} {
    puts "clock_check: FAIL"
    exit 1
  }
  puts "clock_check: PASS"
  exit 0
}
set corner $::env(CLOCK_CORNER)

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

read_db $odb_file
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# parasitics: extracted when a SPEF of the corner is given, the global route when the
# database holds one and CLOCK_GLOBAL_ROUTE is set, else the flow's placement estimate
set spef_name CLOCK_SPEF_[string toupper $corner]
if {[info exists ::env($spef_name)]} {
  read_spef $::env($spef_name)
  set parasitics "SPEF $::env($spef_name)"
} elseif {[info exists ::env(CLOCK_GLOBAL_ROUTE)]} {
  source $platform/setRC.tcl
  estimate_parasitics -global_routing
  set parasitics "global-route estimate"
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate, clock wires as M5"
}

set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macro_masters [$master getName]
    }
  }
}

proc summary {label arrivals} {
  set count [llength $arrivals]
  set sorted [lsort -real $arrivals]
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
  puts [format "  %-10s %6d pins  insertion min %6.1f  max %6.1f  mean %6.1f ps  skew %5.1f ps" \
    $label $count $low $high $mean [expr {$high - $low}]]
  return [list $low $high]
}

# every register and macro clock pin except those of cfg_clk and of the free spare flops, at
# the late arrival of the rising edge; a pin that no clock reaches stays in the set and fails.
# A free spare flop has its clock pin on its group's tie-low, and leaves the set only then.
set configuration_pins [all_registers -clock cfg_clk -clock_pins]
set clock_pins {}
set spare_flops 0
foreach pin [all_registers -clock_pins] {
  set inst [[ord::get_db_block] findInst [get_name [get_cells -of_objects $pin]]]
  if {$inst ne "NULL" && [string match spare_g*_flop [$inst getName]]} {
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL" && [string match spare_g*_low [$net getName]]} {
      incr spare_flops
      continue
    }
  }
  if {$pin ni $configuration_pins} {
    lappend clock_pins $pin
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {[string match -nocase *clk* [get_property $pin lib_pin_name]]} {
        lappend clock_pins $pin
      }
    }
  }
}
set clock_pins [lsort -unique $clock_pins]

set register_arrivals {}
set macro_arrivals {}
set unclocked {}
set latest ""
set earliest ""
foreach pin $clock_pins {
  set arrival [get_property $pin arrival_max_rise]
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {"clk" ni $clocks || ![string is double -strict $arrival] || abs($arrival) > 1e6} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
    lappend macro_arrivals $arrival
  } else {
    lappend register_arrivals $arrival
  }
  if {$latest eq "" || $arrival > [lindex $latest 1]} {
    set latest [list [get_full_name $pin] $arrival]
  }
  if {$earliest eq "" || $arrival < [lindex $earliest 1]} {
    set earliest [list [get_full_name $pin] $arrival]
  }
}

puts "clock_check $corner: $odb_file, $parasitics"
puts "  spare flops with the clock pin on their tie-low, not counted: $spare_flops"
set failed 0

# a SPEF from another database leaves nets partly annotated, and the tree would then be timed
# with missing wires; every clock pin's driver must be annotated and no net only in part
if {[info exists ::env($spef_name)]} {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_count] ||
      ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial_count]} {
    puts "clock_check $corner: FAIL, parasitic annotation report not understood"
    exit 1
  }
  set section ""
  set unannotated {}
  foreach line [split $annotation "\n"] {
    if {[string match "Found * partially *" $line]} {
      set section partial
    } elseif {[string match "Found *" $line]} {
      set section none
    } elseif {$section eq "none" && [regexp {^ (\S+)$} $line -> driver]} {
      dict set unannotated $driver 1
    }
  }
  set leaf_drivers {}
  foreach pin $clock_pins {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set leaf_drivers [get_full_name $driver] 1
    }
  }
  set bare [lmap driver [dict keys $leaf_drivers] {expr {[dict exists $unannotated $driver] ? $driver : [continue]}}]
  puts "  parasitics $unannotated_count unannotated and $partial_count partly annotated drivers, [dict size $leaf_drivers] clock leaf drivers"
  if {$partial_count > 0} {
    puts "clock_check $corner: FAIL, $partial_count drivers only partly annotated, so the SPEF does not match the database"
    set failed 1
  }
  if {[llength $bare]} {
    puts "clock_check $corner: FAIL, [llength $bare] clock leaf drivers without parasitics, first [lindex $bare 0]"
    set failed 1
  }
}
if {[llength $register_arrivals] == 0 || [llength $macro_arrivals] == 0} {
  puts "clock_check $corner: FAIL, [llength $register_arrivals] register and [llength $macro_arrivals] macro clock pins found"
  exit 1
}
summary registers $register_arrivals
summary macros $macro_arrivals
lassign [summary all [concat $register_arrivals $macro_arrivals]] low high
puts [format "  earliest %s %.1f ps" {*}$earliest]
puts [format "  latest   %s %.1f ps" {*}$latest]
if {[llength $unclocked]} {
  puts "clock_check $corner: FAIL, [llength $unclocked] clock pins without a clock arrival, first [lindex $unclocked 0]"
  set failed 1
}

# limits bind at the slow corner only
if {$corner eq "slow"} {
  if {$high > $max_insertion} {
    puts [format "clock_check %s: FAIL, insertion delay %.1f ps over %.1f ps" $corner $high $max_insertion]
    set failed 1
  }
  if {$high - $low > $max_skew} {
    puts [format "clock_check %s: FAIL, skew %.1f ps over %.1f ps" $corner [expr {$high - $low}] $max_skew]
    set failed 1
  }
}
# slew at every pin of the clock network, func and then shift; read_sdc adds to what is
# loaded, so shift's own clocks and case analysis replace those of func
proc clock_network_slew {mode} {
  set worst ""
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew]} {
        continue
      }
      incr count
      if {$worst eq "" || $slew > [lindex $worst 1]} {
        set worst [list [get_full_name $pin] $slew]
      }
    }
  }
  return [list $count {*}$worst]
}
set slews {}
foreach mode {func shift} {
  if {$mode eq "shift"} {
    read_sdc constraints/shift.sdc
  }
  lassign [clock_network_slew $mode] count pin slew
  if {$count == 0} {
    puts "clock_check $corner: FAIL, no slew read on the clock network in $mode"
    set failed 1
    continue
  }
  puts [format "  slew %-5s %6d pins  worst %.1f ps at %s" $mode $count $slew $pin]
  if {$corner eq "slow" && $slew > $max_slew} {
    puts [format "clock_check %s: FAIL, clock slew %.1f ps over %.1f ps in %s at %s" $corner $slew $max_slew $mode $pin]
    set failed 1
  }
}

if {$failed} {
  exit 1
}
puts "clock_check $corner: ok"
