# hold repair by endpoint class
# The platform bars every xp67 cell, the hold delay cells among them, so hold repair used to
# string BUFx2 cells. HB4xp67 gives about 30 ps at FF for 1.4 times the area of a BUFx2,
# which gives 12 ps, so the repair takes the HB cells while it runs.
set ::hold_delay_cells [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]

# Repair puts its cell at the first driver of the path whose loads miss. For a path from an
# input port that is the port net, whose only load is the port buffer, so the delay also
# landed on every branch with no hold problem (dep1_valid). Port nets that feed only a port
# buffer are held while the repair runs, and the cell goes on the branch behind the buffer.
proc hold_port_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach port [all_inputs -no_clocks] {
    set net [[$block findBTerm [get_name $port]] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set buffered 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set buffered 0
      }
    }
    if {$buffered} {
      lappend nets [get_nets [string map {\\ ""} [$net getName]]]
    }
  }
  return $nets
}

# hold endpoints by class: scan inputs fed by a flop of the same leaf or of another, SRAM
# inputs, and the first register level behind the input ports; every other endpoint is a
# functional pin
proc hold_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return port
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc hold_clock_leaf {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return ""
  }
  return [[$clock getNet] getFirstOutput]
}

proc hold_pin {inst iterm} {
  get_pins [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"]
}

# register and SRAM inputs that an input port reaches through logic alone; scan_en and
# scan_mode are constant in both modes
proc hold_port_endpoints {} {
  set block [ord::get_db_block]
  set nets {}
  foreach port [all_inputs -no_clocks] {
    if {[get_name $port] in {scan_en scan_mode}} {
      continue
    }
    set net [[$block findBTerm [get_name $port]] getNet]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  set seen {}
  set endpoints {}
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential]} {
          lappend endpoints [hold_pin $inst $iterm]
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $endpoints
}

proc hold_endpoint_classes {} {
  set classes [dict create scan_leaf {} scan_cross {} sram {} port {}]
  set taken {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![regexp {clk$} [[$iterm getMTerm] getName]]} {
          set pin [hold_pin $inst $iterm]
          dict lappend classes sram $pin
          dict set taken [get_full_name $pin] 1
        }
      }
      continue
    }
    if {![string match SDF* [$master getName]] || [string match spare_g* [$inst getName]]} {
      continue
    }
    set iterm [$inst findITerm SI]
    set source [hold_source [$iterm getNet]]
    if {$source eq "" || $source eq "port"} {
      continue
    }
    set source_leaf [hold_clock_leaf $source]
    if {$source_leaf eq ""} {
      continue
    }
    set class [expr {[hold_clock_leaf $inst] eq $source_leaf ? "scan_leaf" : "scan_cross"}]
    set pin [hold_pin $inst $iterm]
    dict lappend classes $class $pin
    dict set taken [get_full_name $pin] 1
  }
  foreach pin [hold_port_endpoints] {
    if {![dict exists $taken [get_full_name $pin]]} {
      dict lappend classes port $pin
      dict set taken [get_full_name $pin] 1
    }
  }
  return $classes
}

# one hold repair with the delay cells free and the port nets held
proc hold_repair {margin} {
  unset_dont_use $::hold_delay_cells
  set port_nets [hold_port_nets]
  set_dont_touch $port_nets
  repair_timing -hold -hold_margin $margin -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
  unset_dont_touch $port_nets
  set_dont_use $::hold_delay_cells
}

# Each class is repaired in a pass of its own, with the hold checks of every other endpoint
# set false, so every class gets its own margin and a cell serves only the loads of its class.
proc hold_repair_classes {margins} {
  set classes [hold_endpoint_classes]
  set listed {}
  dict for {class pins} $classes {
    foreach pin $pins {
      dict set listed [get_full_name $pin] 1
    }
  }
  set rest {}
  foreach pin [concat [all_registers -data_pins] [all_outputs]] {
    if {![dict exists $listed [get_full_name $pin]]} {
      lappend rest $pin
    }
  }
  dict set classes logic $rest
  foreach class {scan_leaf scan_cross sram port logic} {
    set others {}
    dict for {other pins} $classes {
      if {$other ne $class} {
        lappend others {*}$pins
      }
    }
    utl::info FLW 946 [format "hold class %s: %d endpoints, margin %.1f ps" $class \
      [llength [dict get $classes $class]] [dict get $margins $class]]
    set_false_path -hold -to $others
    hold_repair [dict get $margins $class]
    unset_path_exceptions -hold -to $others
  }
}
