proc fail {message} {
  puts "clock_power: FAIL, $message"
  exit 1
}

proc plain {name} {
  string map {\\ {}} $name
}

set odb_file $::env(CLOCK_POWER_ODB)
if {![file readable $odb_file]} {
  fail "database $odb_file not found"
}

# slow-corner libraries, for the clock pin capacitance
suppress_message STA 1212
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*] {
      read_liberty $file
    }
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

read_db $odb_file
set block [ord::get_db_block]

proc pin_capacitance {iterm} {
  set master [[$iterm getInst] getMaster]
  set key [$master getName]/[[$iterm getMTerm] getName]
  if {![info exists ::capacitance($key)]} {
    set port [get_lib_pins -quiet */$key]
    if {[llength $port] != 1} {
      fail "no Liberty pin for $key"
    }
    set ::capacitance($key) [$port capacitance [sta::cmd_scene] max]
  }
  return $::capacitance($key)
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# walk every clock from its port; each instance keeps its clock, the nearest gate above it
# and the capacitance of its clock pin
proc walk {net clock gate} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [plain [$inst getName]]
    # a macro takes its read and write clocks from two port gates
    if {[[$inst getMaster] isBlock]} {
      append name /[[$iterm getMTerm] getName]
    }
    if {[info exists ::clock_of($name)]} {
      fail "$name is reached twice on the clock network"
    }
    set master [[$inst getMaster] getName]
    set ::clock_of($name) $clock
    set ::gate_above($name) $gate
    set ::cell($name) $master
    set ::load($name) [pin_capacitance $iterm]
    if {[[$inst getMaster] isBlock]} {
      set ::kind($name) macro
    } elseif {[regexp {^ICG} $master]} {
      set ::kind($name) gate
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set ::kind($name) buffer
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      set ::kind($name) register
    } else {
      fail "$name ($master) takes the clock on pin [[$iterm getMTerm] getName]"
    }
    lappend ::below($gate) $name
    set next [output_net $inst]
    set ::dangling($name) [expr {$next eq "NULL"}]
    if {$::kind($name) eq "gate"} {
      if {$next eq "NULL"} {
        fail "gate $name drives nothing"
      }
      walk $next $clock $name
    } elseif {$::kind($name) eq "buffer" && $next ne "NULL"} {
      walk $next $clock $gate
    }
  }
}

set root_buffers {}
foreach port {clk cfg_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "clock port $port not found"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    lappend root_buffers [plain [[$iterm getInst] getName]]
  }
  walk [$bterm getNet] $port ""
}

# gates by what they drive: entry gates by name, table gates over entry gates, SRAM port
# gates over macro pins alone
set entry_pattern {\.g_(density|reciprocal|area)_entry\[[0-9]+\]\.u_gate\.u_icg$}
set entry_gates {}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {[regexp $entry_pattern $name]} {
    if {![info exists kind($name)] || $kind($name) ne "gate"} {
      fail "entry gate $name is not on the clock network"
    }
    lappend entry_gates $name
  }
}
set entry_gate_count $::env(CLOCK_POWER_ENTRY_GATES)
if {[llength $entry_gates] != $entry_gate_count} {
  fail "[llength $entry_gates] entry gates found, $entry_gate_count expected"
}

set table_gates {}
foreach name $entry_gates {
  set upper $gate_above($name)
  if {$upper ne "" && $upper ni $table_gates} {
    lappend table_gates $upper
  }
  set registers 0
  foreach sink $below($name) {
    if {$kind($sink) eq "register"} {
      incr registers
    } elseif {$kind($sink) ne "buffer"} {
      fail "entry gate $name drives $sink ($cell($sink))"
    }
  }
  if {$registers == 0} {
    fail "entry gate $name drives no register"
  }
}
set table_gate_names $::env(CLOCK_POWER_TABLE_GATES)
foreach name $table_gates {
  if {$name ni $table_gate_names} {
    fail "entry gates are clocked from $name, which is not a table gate"
  }
}
foreach name $table_gate_names {
  if {![info exists kind($name)]} {
    fail "table gate $name not found on the clock network"
  }
  if {$name ni $table_gates} {
    fail "table gate $name clocks no entry gate"
  }
}

# classes
proc gate_class {gate} {
  if {$gate eq ""} {
    return tree
  }
  return $::gate_class($gate)
}

foreach name [array names kind] {
  if {$kind($name) ne "gate"} {
    continue
  }
  if {$name in $entry_gates} {
    set gate_class($name) entry
  } elseif {$name in $table_gates} {
    set gate_class($name) table
  } else {
    set sinks [lmap sink $below($name) {expr {$kind($sink) eq "buffer" ? [continue] : $kind($sink)}}]
    if {[llength $sinks] && [lsort -unique $sinks] eq "macro"} {
      set gate_class($name) sram
    } else {
      set gate_class($name) tree
    }
  }
}

# the instance count lets the summing step find a power table that lost lines
set classes_file $::env(CLOCK_POWER_CLASSES)
set classes [open $classes_file w]
puts $classes "# [file normalize $odb_file] [llength [$block getInsts]]"
puts $classes "instance\tclass\tclock\tcell\tclock_pin_f"
foreach name [lsort [array names kind]] {
  set above [gate_class $gate_above($name)]
  switch $kind($name) {
    gate {
      set class [dict get {tree tree_gate sram sram_port_gate table table_gate entry entry_gate} $gate_class($name)]
    }
    buffer {
      if {$name in $root_buffers} {
        set class port_buffer
      } elseif {$dangling($name)} {
        set class [dict get {tree tree_dummy_load sram tree_dummy_load table branch_dummy_load entry entry_leaf_buffer} $above]
      } else {
        set class [dict get {tree tree_buffer sram tree_buffer table branch_buffer entry entry_leaf_buffer} $above]
      }
    }
    register {
      set class [dict get {tree register sram register table register entry table_flop} $above]
    }
    macro {
      set class macro
    }
  }
  if {$clock_of($name) eq "cfg_clk" && $class ni {register macro}} {
    set class cfg_clk_tree
  }
  dict incr count $class
  puts $classes [join [list $name $class $clock_of($name) $cell($name) $load($name)] \t]
}
close $classes

puts "clock_power: $odb_file"
puts "  table gates [llength $table_gates] [join [lsort $table_gates] {, }]"
foreach class [lsort [dict keys $count]] {
  puts [format "  %-18s %6d" $class [dict get $count $class]]
}
puts "clock_power: classes written to $classes_file"
