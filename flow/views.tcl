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
set output $::env(VIEW_WRITE)
if {$output ni {sdc liberty}} {
  error "views: VIEW_WRITE is $output, not liberty or sdc"
}
file mkdir $views/check

# one corner a session, because a view written with both corners loaded takes the slow
# corner's clock-to-output at the fast corner too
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

if {$output eq "sdc"} {
  set mode $::env(VIEW_MODE)
  # the grade's suffix in constraints/grades.tsv: empty for 1.125 GHz, _1200 for 1.2 GHz
  set grade ""
  if {[info exists ::env(VIEW_GRADE)]} {
    set grade $::env(VIEW_GRADE)
  }
  set sdc_file constraints/$mode$grade.sdc
  read_spef $results/$stem.spef
  set ::clock_tree_built 1
  read_sdc $sdc_file

  # port slacks of the block's own constraints, for the read-back of the written file
  set rows [lmap port [get_ports *] {list [get_name $port] [get_property $port slack_max] [get_property $port slack_min]}]
  set table [open $views/check/ports_${mode}_$corner.txt w]
  puts $table [join [lsort -index 0 $rows] "\n"]
  close $table

  # edges that the specification's BUFx2 driver gives each data input, for the timing model
  if {$mode eq "func"} {
    set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
    set rows {}
    foreach port [all_inputs] {
      set name [get_name $port]
      if {$name ni $clock_ports} {
        set pin [sta::find_pin $name]
        lappend rows [list $name [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
      }
    }
    set table [open $views/check/input_slews_$corner.txt w]
    puts $table [join [lsort -index 0 $rows] "\n"]
    close $table
  }

  # The SDC runs as a Tcl script, so it is rewritten command by command: the helper's
  # reference registers become pin names, and the conditions on the session are settled
  # for a built tree with the port drivers in.
  set conditions [interp create -safe]
  $conditions eval {set ::clock_tree_built 1}
  set input [open $sdc_file]
  set pending [split [read $input] "\n"]
  close $input
  set references {}
  set written {}
  set command ""
  while {[llength $pending]} {
    set pending [lassign $pending line]
    append command $line "\n"
    if {![info complete $command]} {
      continue
    }
    set text [string trimright $command "\n"]
    set command ""
    set words [string trim $text]

    if {[regexp {^source\s+/opt/signoff/sdc\.tcl$} $words]} {
      continue
    }

    if {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$} $words -> variable clock]} {
      lassign [at_mean_arrival $clock] clock_option clock_name pin_option pin
      if {$pin_option ne "-reference_pin"} {
        error "views: at_mean_arrival $clock gave no reference register"
      }
      set pin_name [get_full_name $pin]
      set middle [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
      lappend written "# $clock_name budgets count from the register nearest the mean arrival of $clock_name at $tag,"
      lappend written "# picked as the sign-off helper does on $results/$stem.odb with its SPEF:"
      lappend written [format "# %s at %.1f ps against a mean of %.1f ps" $pin_name $middle [mean_clock_arrival $clock]]
      dict set references $variable "-clock $clock_name -reference_pin \[get_pins {$pin_name}\]"
      continue
    }

    if {[regexp {^if\s} $words]} {
      if {[llength $words] != 3} {
        error "views: $sdc_file: if with else branches is not rewritten: $words"
      }
      if {[$conditions eval [list expr [lindex $words 1]]]} {
        set body [split [string trim [lindex $words 2] "\n"] "\n"]
        set pending [concat [lmap body_line $body {regsub {^  } $body_line ""}] $pending]
      }

      # the comment right above a settled condition explains it and goes with it, but the
      # label that opens a longer comment stays
      set first [llength $written]
      while {$first > 0 && [string match "#*" [lindex $written [expr {$first - 1}]]]} {
        incr first -1
      }
      if {[llength $written] - $first > 1} {
        incr first
      }
      set written [lrange $written 0 [expr {$first - 1}]]
      continue
    }

    dict for {variable arguments} $references {
      set text [string map [list "{*}\$$variable" $arguments] $text]
      if {[regexp "\\\$$variable\\M" $text]} {
        error "views: $sdc_file uses \$$variable other than as {*}\$$variable"
      }
    }
    if {[regexp {at_mean_arrival|mean_clock_arrival|clock_arrival|/opt/signoff} $text]} {
      error "views: $sdc_file: not rewritten: $text"
    }
    lappend written $text
  }
  interp delete $conditions

  while {[lindex $written end] eq ""} {
    set written [lrange $written 0 end-1]
  }
  set sdc_view $views/puc_${mode}_$corner.sdc
  set target [open $sdc_view w]
  puts $target [join $written "\n"]
  close $target
  puts "views: $sdc_view written, references [join [dict keys $references] {, }]"
}

if {$output eq "liberty"} {
  # The port driving cell is left out, so that the chip's own driver is not counted twice.
  # Port delays count from the ideal clock at the pins, which is what the model's arcs assume.
  set ::hand_off_view 1
  read_sdc constraints/func.sdc

  # write_timing_model sets the port loads aside but keeps the parasitics reduced with them,
  # so the 10 fF would be counted a second time in every output table; no load is read
  set_load 0 [all_outputs]

  # The model holds each input check as one number, taken here with the edge that the
  # specification's driver gives the port; the driver's delay is left to the chip.
  set slews_file $views/check/input_slews_$corner.txt
  set input [open $slews_file]
  foreach line [split [string trim [read $input]] "\n"] {
    lassign $line name rise fall
    if {[llength $line] != 3 || ![string is double -strict $rise] || ![string is double -strict $fall]} {
      error "views: line not understood in $slews_file: $line"
    }
    set_input_transition -rise $rise [get_ports $name]
    set_input_transition -fall $fall [get_ports $name]
  }
  close $input
  read_spef $results/$stem.spef
  set_propagated_clock [all_clocks]

  set nominal $views/check/puc_${corner}_nominal.lib
  write_timing_model -library_name puc_$corner $nominal

  # write_timing_model sets the derates aside as well, so its arcs are nominal; each arc is
  # moved by what OCV changes in the same figure of the flat timing
  proc port_figures {} {
    set figures {}
    foreach port [get_ports *] {
      set name [get_name $port]
      set pin [sta::find_pin $name]
      foreach rf {rise fall} {
        dict set figures $name setup $rf [get_property $port slack_max_$rf]
        dict set figures $name hold $rf [get_property $port slack_min_$rf]
        dict set figures $name late $rf [get_property $pin arrival_max_$rf]
        dict set figures $name early $rf [get_property $pin arrival_min_$rf]
      }
    }
    foreach clock [all_clocks] {
      set pins [all_registers -clock [get_name $clock] -clock_pins]
      foreach source [get_property $clock sources] {
        foreach rf {rise fall} {
          set early [lmap pin $pins {get_property $pin arrival_min_$rf}]
          set late [lmap pin $pins {get_property $pin arrival_max_$rf}]
          dict set figures [get_full_name $source] insertion_min $rf [tcl::mathfunc::min {*}$early]
          dict set figures [get_full_name $source] insertion_max $rf [tcl::mathfunc::max {*}$late]
        }
      }
    }
    return $figures
  }
  set derated [port_figures]
  unset_timing_derate
  set plain [port_figures]

  # shift of an arc: (figure kind in the flat timing, sign)
  set arc_shift {
    setup_rising {setup -1} setup_falling {setup -1}
    hold_rising {hold -1} hold_falling {hold -1}
    rising_edge {late 1} falling_edge {late 1}
    min_clock_tree_path {insertion_min 1} max_clock_tree_path {insertion_max 1}
  }
  set table_edge {
    rise_constraint rise fall_constraint fall cell_rise rise cell_fall fall
  }

  # The early view takes the early clock-to-output, which the model leaves out, for read_liberty -min.
  set model [open $nominal]
  set lines [split [read $model] "\n"]
  close $model
  foreach view {late early} {
    set file $views/puc_$corner.lib
    set library puc_$corner
    if {$view eq "early"} {
      set file $views/puc_${corner}_min.lib
      set library puc_${corner}_min
    }
    set patched {}
    set pin ""
    set kind ""
    set edge ""
    set related {}
    foreach line $lines {
      if {[regexp {^library \(} $line]} {
        set line "library ($library) \{"
      } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      } elseif {[regexp {^\s*related_pin : "([^"]+)"} $line -> clock_pin]} {
        # one OCV figure a port can move the arcs of one clock only
        dict lappend related $pin $clock_pin
        if {[llength [lsort -unique [dict get $related $pin]]] > 1} {
          error "views: $pin has arcs to [join [lsort -unique [dict get $related $pin]] { and }]"
        }
      } elseif {[regexp {^\s*timing_type : (\w+);} $line -> kind]} {
        if {![dict exists $arc_shift $kind]} {
          error "views: $pin has a $kind arc, which is not moved for OCV"
        }
      } elseif {[regexp {^\s*(\w+)\((?:scalar|template_\d+)\) \{} $line -> table]} {
        set edge [expr {[dict exists $table_edge $table] ? [dict get $table_edge $table] : ""}]
      } elseif {$edge ne "" && [regexp {^(\s*)values\("([^"]+)"\);} $line -> indent numbers]} {
        lassign [dict get $arc_shift $kind] figure sign
        set derated_figure $figure
        if {$view eq "early" && $figure eq "late"} {
          set derated_figure early
        }
        set with_ocv [dict get $derated $pin $derated_figure $edge]
        set without_ocv [dict get $plain $pin $figure $edge]
        foreach value [list $with_ocv $without_ocv] {
          if {![string is double -strict $value] || abs($value) > 1e6} {
            error "views: no OCV figure for the $kind arc of $pin ($edge)"
          }
        }
        set shift [expr {$sign * ($with_ocv - $without_ocv)}]
        set values [lmap value [split $numbers ","] {format %.5f [expr {[string trim $value] + $shift}]}]
        set line "${indent}values(\"[join $values {,}]\");"
        set edge ""
      }
      lappend patched $line
    }
    set target [open $file w]
    puts $target [join $patched "\n"]
    close $target
    puts "views: $file written"
  }

  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/puc.lef

    # fillers, decaps and tap cells have no function, so they stay out of the netlist
    set physical_only {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        set signal_pins [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : 1}}]
        if {[llength $signal_pins] == 0 || [$master getType] eq "CORE_WELLTAP" || [string match ENDCAP* [$master getType]]} {
          lappend physical_only [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical_only $views/puc.v
  }
}
